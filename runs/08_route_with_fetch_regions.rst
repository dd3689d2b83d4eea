Run 08: routed design with the fetch regions, synchronizer pairs, synthesis aim and message rules
================================================================================================

This run took commit 20ffbdc through the whole flow with eight threads: the RTL with the four message rules of the message model, the synthesis bound on paths into the parser, the fetch mux regions and the synchronizer pairs of run 06. Other jobs shared the machine, so the routing stage took longer than in run 05.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 08
   * - Cells in the flat netlist
     - 134,834
     - 134,765
   * - Setup WNS at placement
     - -3,466 ps
     - -4,595 ps
   * - Setup WNS after the clock tree
     - -3,050 ps
     - -3,634 ps
   * - Setup WNS, TNS after the ECO stage
     - -2,633 ps, -14.5 us
     - -3,146 ps, -13.2 us
   * - Failing endpoints after the ECO stage
     - 14,812
     - 11,857
   * - Hold after the ECO stage (fast)
     - +7.5 ps
     - +5.75 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - Worst fetch bank after the ECO stage
     - bank 3, -985 ps
     - bank 1, +188 ps
   * - ``core_clk`` insertion, skew
     - 483 ps, 65.1 ps
     - 474 ps, 54.9 ps
   * - Context offsets beyond 100 ps
     - 2
     - 3
   * - Hold buffers at FF
     - 0.61%
     - 0.49%
   * - SLVT share after the ECO stage
     - 10.0%
     - 25.1%
   * - Synchronizer pairs within 10 um
     - every pair, by chance
     - every pair
   * - Utilization after the ECO stage
     - -
     - 63.7%

Worst slack by unit after the ECO stage, read from every failing endpoint on the extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 05
     - Run 08
   * - Delimiter
     - -2,633 ps
     - -3,146 ps
   * - Parser glue (slot numbers and text, converter piece table)
     - -2,338 ps
     - -2,547 ps
   * - Checksum
     - -2,234 ps
     - -1,964 ps
   * - Context
     - -1,610 ps
     - -886 ps
   * - Session engine
     - -1,598 ps
     - -887 ps
   * - Record assembly
     - -1,576 ps
     - -870 ps
   * - Register ring
     - -1,544 ps
     - -848 ps
   * - Converter lanes
     - -1,221 ps
     - -839 ps
   * - Capture, lookahead, FIFO read
     - -646, -511, -322 ps
     - -374, -324, -242 ps

The units outside the parser gained 0.3 to 0.7 ns, and the fetch path now meets with 188 ps after routing. The parser got the loose aim that the bound gives it and lost about 0.5 ns, and it sets the WNS. The clock tree stage's setup repair resized 58,979 cells this time, 44,533 of them to another threshold voltage, which is where the SLVT share rose from 7.1% at placement to 25.1%.

The own checks on the routed design: the floorplan and scan check passes (16 chains, 20,150 scan flops, utilization 63.7% against 62% within 4 points), the synchronizer check passes with every pair together, the hold-buffer check passes at 0.49%, and the scan shift simulation passes through all 16 chains. The clock check fails on insertion (474 ps) and on three context offsets of -115.0, -115.2 and -123.3 ps. The sign-off command's whole run on this database is run 09.
