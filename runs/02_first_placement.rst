Run 02: first full-size placement
=================================

This run took the first complete RTL (commit 2b6d122) through synthesis, floorplan, scan swap, placement, chain stitching and repair with the flow of commit d4ebdf1, at 740.7 ps with eight converter lanes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak memory
     - Result
   * - Synthesis (flat)
     - 70 to 106 s
     - 1.4 GB
     - 168,706 cells, 24,199 flops, 21,241 um2
   * - Floorplan, pins, grid, scan swap
     - 13 to 16 s
     - 0.5 GB
     - Die 719.82 x 144.18 um (4.99:1), utilization 61.78%
   * - Placement, stitching, repair, trial global route
     - 164 to 166 s
     - 1.5 GB
     - 184,481 cells, 4,465 taps, 63% utilization, no overflow

The macro row is 561.6 um long, in 13 facing pairs with 9.72 um channels, and leaves 148.9 um for the datapath at the west end. 24,143 flops were swapped for scan flops and 56 synchronizer flops were left out. The 16 chains are 14 on ``core_clk`` (about 1,667 flops each), one on ``tcp_clk`` (613) and one on ``ring_clk`` (194).

Timing at the slow corner with 5% derates, 10% on the macros, and ideal clocks:

.. code-block:: text

   wns max -3973.54
   tns max -32858297.94
   Startpoint: u_parse.u_delimiter.s6_session[4]
   Endpoint:   u_parse.u_delimiter.out_parse_piece[34]
   cells_SL 15158 (8.2%)   slvt_share: PASS

Diagnosis
---------

The worst path runs 134 cells deep through the delimiter's last stage, which walks all 32 byte positions of the beat through chained scans to form the parse state carried to the next beat. Placement cannot mend that. Three crossing bounds also failed: the own-domain reset synchronizer's loaded output in front of the partner synchronizers (-436 ps and -145 ps), and an adder on the held ring frame in front of its core capture (-295 ps). ``tcp_clk`` had +217 ps and ``ring_clk`` +1,900 ps.

Fix
---

The crossing bounds were fixed in the RTL (commit 0e29971): each partner synchronizer now takes a reset synchronizer of its own, and the adder moved behind the capture register. The delimiter is being restructured with log-depth boundary scans and tag decoding after compaction (run 01).

Not checked: hold with a clock tree, which was not built yet (hold at the ``tcp_`` inputs read -4.3 ps with ideal clocks), and the bench on this netlist.
