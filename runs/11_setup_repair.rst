Run 11: setup repair in every stage
===================================

Run 08 repaired no setup at placement, and its clock and ECO stages left alone any clock that missed by over a tenth of its period, which ``core_clk`` always did. No stage therefore repaired setup on ``core_clk``. A repair of run 08's placement (``repair_timing -setup``, six threads, 79 s) took the worst slack from -4,595 to -1,833 ps and TNS from -21.7 to -6.5 us, and its path reports showed three causes that repair could not reach:

.. code-block:: text

   u_parse.g_lane[6].u_lane.s9_negative -> u_parse.u_checksum.s8_piece[0]    -1,305 ps
     about 40 full-adder and majority cells in one chain, then 900 ps of checksum logic
   epoch[4] -> u_session.table_entry[2][125]                                 -383 ps
     220 ps of inverters across the die before the epoch compare
   u_delimiter.s6_session[0] -> u_delimiter.loop_piece[3]                    -1,833 ps

The synthesis bound on paths into the parser had taken in every parser register, so the converter lanes' weighted sums into the checksum and the slot registers were built for 3.2 ns. The bound now covers the delimiter alone (commit 9ffbd23). The epoch register drove the parser and the session engine across the die, so each now takes a copy a cycle late (commit 45d17f7). Placement repairs setup, and the clock and ECO stages repair every clock (commit a254701). Run 11 is the whole flow of commit a254701 with eight threads, with the ECO stage's second routing round of commit 0d26236 (the first ECO stage left one short between two untouched nets, and extraction stopped).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 11
   * - Synthesized cells (flat)
     - 134,765
     - 137,426
   * - Setup WNS, TNS at placement
     - -4,595 ps, -21.7 us
     - -1,780 ps, -5.70 us
   * - Setup WNS, TNS after routing
     - -
     - -1,986 ps, -6.54 us
   * - Setup WNS, TNS after the ECO stage
     - -3,146 ps, -13.2 us
     - -1,943 ps, -6.54 us
   * - Hold after the ECO stage (fast corner)
     - +5.75 ps
     - +7.24 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - SLVT share after the ECO stage
     - 25.1%
     - 17.7%
   * - Hold-buffer area share
     - 0.49%
     - 0.83%
   * - Worst fetch bank after the ECO stage
     - +188 ps
     - +99 ps (bank 6)
   * - ``core_clk`` insertion, skew
     - 474.0, 54.9 ps
     - 521.6, 93.1 ps
   * - Pins over their slew limit after the ECO stage
     - 8
     - 385
   * - Utilization after the ECO stage
     - 63.7%
     - 64.4%

Worst slack by unit at placement, before and after setup repair (the parser's own registers are those of ``u_parse`` outside its delimiter, lanes and checksum):

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 08, no repair
     - Run 08 placement, repaired
     - Run 11
   * - Delimiter
     - -4,595
     - -1,833
     - -1,780
   * - Checksum
     - -2,761
     - -1,305
     - -1,082
   * - Parser's own registers
     - -2,155
     - -1,631
     - -1,068
   * - Ring
     - -1,362
     - -434
     - -583
   * - Record assembly
     - -1,354
     - -424
     - -438
   * - Session engine
     - -1,276
     - -383
     - -293
   * - Context
     - -1,183
     - -387
     - -282
   * - Lookahead
     - -864
     - -215
     - -130
   * - Capture
     - -720
     - -189
     - -152

In run 11 the session engine's paths start at ``u_session.step_fresh`` and run through about 30 levels of the sequence check before they cross the die to the counters, record assembly and the write-back. Commit 51ccc7a takes these outputs from registers or short logic. The checksum and slot paths still start at the converter lanes' weighted sum, which is formed and used in one cycle.

The new stage between routing and the ECO stage found 89 shift hold misses on run 11's routed design, 2 at the scan outputs (-597 and -526 ps at the fast corner) and the rest under 21 ps, and left none with 801 delay cells. The clock tree got worse: the tree stage's setup repair now moves and resizes cells of every path, and the skew after the ECO stage rose from 55 to 93 ps. The ECO stage's setup repair also left 385 pins over their slew limit, because no design-rule repair followed it. Commit 0d26236 repairs design rules after each setup repair.
