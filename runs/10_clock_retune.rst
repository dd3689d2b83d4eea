Run 10: macro clocks retuned after routing
==========================================

This run repeated run 08 from its placement with the clock stage and ECO stage of commit 24b482d and four threads (placement came out the same as with eight). The ECO stage now measures the registers on the extracted parasitics and brings back each macro clock that has left its window, and the schedule is written from each stage's own latencies. ``doc/clocking.rst`` gives the schedule of this run in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 10
   * - ``core_clk`` buffers, levels
     - -
     - 409, 10
   * - Insertion, 4_cts / 6_final
     - - / 474.0 ps
     - 461.1 / 491.6 ps
   * - Skew, 4_cts / 6_final
     - - / 54.9 ps
     - 46.8 / 60.8 ps
   * - Context offsets beyond 100 ps after the ECO stage
     - 3 (-115.0 to -123.3 ps)
     - 0 (-35.0 to -81.5 ps)
   * - Macro clocks padded by the ECO stage
     - -
     - 14 (3 context, 11 plain)
   * - Setup WNS, TNS after the ECO stage
     - -3,146 ps, -13.2 us
     - -3,150 ps, -13.3 us
   * - Hold after the ECO stage
     - +5.75 ps
     - +7.81 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - SLVT share
     - 25.1%
     - 25.2%
   * - Worst fetch bank
     - +188 ps
     - +189 ps

Every context offset now stays within its limit after routing. The insertion delay still misses by about 110 ps and the skew lies at its limit. Routing widens the register spread from about 19 ps to about 60 ps whichever tree is built, so the skew moves by about 10 ps between runs of the same tree. A hand-placed trunk on M6 and M7 was tried in two routed trials before this run and was worse (insertion 559 ps): the router drew the double-width rule at single width and dropped parts of the trunk to M3 and M4.

The sign-off command's whole run (run 09) was made on run 08's database, not on this one.
