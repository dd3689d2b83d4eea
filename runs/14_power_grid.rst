Runs 14 to 16: power grid, clock trunk and a second ECO pass
=============================================================

Static IR drop was the one layout limit that the sign-off command failed by a wide margin on run 08's database: 5.67% on VDD and 5.78% on VSS against 2%, with the worst point at the centre of the ingress register file ``u_fifo.u_ram3``:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 4227 s
           fail drop/VDD: 5.6691 % (at most 2), 39.7 mV at u_fifo.u_ram3.u_macro (29.452, 34.224)
           fail drop/VSS: 5.7806 % (at most 2), 40.5 mV at u_fifo.u_ram3.u_macro (29.452, 33.84)

The voltage file of that check gives two causes. The analysis draws each macro's current at its centre, on the M4 supply pin there, so the current of a register file (1.7 mA) left through the few cuts where one 0.12 um M5 strap crossed the middle pins. The five register-file centres read 20 to 40 mV of drop, the 256x128 SRAMs about 11 mV and the 256x64 SRAMs about 15 mV. Apart from the macros, the cells themselves read up to 21 mV (3%) near the west edge, between M7 straps 21.6 um apart that were only 0.288 um wide.

Grid trials
-----------

The grid of run 13's routed layout was ripped up and rebuilt in variants, and the router's own static analysis was run on each with the instance powers of the sign-off's run and the feed points of ``scripts/power_sources.py``. The router's analysis reads higher than the sign-off command's (8.18% against 5.67% on the same grid), so only the ratios between variants count.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Worst point
   * - As built (M6 and M7 0.288 um, M7 every 21.6 um)
     - 8.18%
     - 8.08%
     - register file centre
   * - M6 0.576 um, M7 1.152 um
     - 4.94%
     - 5.06%
     - register file centre; cells 1.2%
   * - The same, with M5 every 1.08 um over the register files
     - 3.37%
     - 2.97%
     - register file centre
   * - M6 and M7 0.576 um, M7 every 10.8 um, register-file M5 0.12 um every 1.08 um
     - 3.05%
     - 2.46%
     - register file centre
   * - The same, register-file M5 0.216 um every 1.08 um
     - 1.82%
     - 1.98%
     - register file centre
   * - The same, register-file M5 0.12 um every 0.54 um
     - 2.26%
     - 1.98%
     - register file centre

Two variants that gave the register files M6 straps of their own every 2.16 um cut the core grid's M6 over them and left the west column fed through narrow paths (18% to 26%); they were dropped. The fifth variant went into ``flow/pdn.tcl`` (commit 1ed5a48). Its first floorplan warned that three rail segments beside the register files had no via up (PDN-0257), because the register files' grid took the core straps away up to the rows' cut line. That grid now has half the rows' halo (commit f59cff7), and the warning is gone.

Run 14: the new grid
--------------------

Run 14 is the whole flow of commit f59cff7 on eight threads, with the sign-off of run 13 running beside it. Placement is the same as run 13's, since the grid lies above the cells. Detailed routing took 22 rounds and 11 minutes against 8 rounds and 6 minutes, and ended clean. The router's analysis of the final layout, again with the sign-off's instance powers from run 08's database, gives 1.82% on VDD and 1.98% on VSS, as in the trial. The sign-off command has not judged this grid yet.

Run 14 also had 253 pins over the slew limit after the ECO stage, against 85 in run 13. The buffers that the ECO stage puts in before its incremental route got longer wires than estimated. A second repair pass on the extracted wires of the first, tried on run 14's database, took this to 98 pins with setup and hold within 3 ps (commit dd6b16d).

Run 15: a clock trunk on M6 and M7
----------------------------------

Tracing the slowest ``core_clk`` register of run 13 showed that the clock reaches the root buffer at the centre after 186 ps: two repeaters carry it from the west pin to the root mux, which the placer puts beside the root buffer at the centre. From there five tree levels and a leaf take another 326 ps, where the plan budgets 210. Trials of the tree stage on run 14's placement gave these insertion delays and skews:

.. list-table::
   :header-rows: 1

   * - Tree stage trial
     - Estimated wires
     - After global routing
   * - As in the flow
     - 486.9 ps, 36.9 ps
     - 592.0 ps, 108.8 ps
   * - Leaf clusters of 12 sinks and 20 um
     - 523.4 ps, 47.4 ps
     - -
   * - A slew aim of 40 ps
     - 483.4 ps, 57.2 ps
     - -
   * - Trunk nets (west pin to the third level below the mux) at double width on M6 and M7
     - -
     - 537.5 ps, 110.8 ps
   * - The same, and the other clock nets on M4 and M5
     - -
     - 573.0 ps, 119.3 ps
   * - The same, and the router's own tree repair
     - -
     - 596.8 ps, 115.6 ps

The trunk rule went into the flow for run 15, with a hook in ``tools/`` for the router's layer ranges, since OpenROAD has no command for a single net's layers. The detailed router kept the trunk on M6 and M7 but drew it at single width, in short north-south and east-west steps, and the gain did not survive routing:

.. list-table::
   :header-rows: 1

   * - ``core_clk`` insertion, skew
     - Run 14
     - Run 15
   * - Tree stage (estimated wires)
     - 487.4 ps, 37.8 ps
     - 442.1 ps, 35.4 ps
   * - After routing
     - 513.0 ps, 101.5 ps
     - 527.4 ps, 106.1 ps
   * - After the ECO stage
     - 517.8 ps, 71.0 ps
     - 529.5 ps, 71.0 ps

The trunk rule and its hook were taken out again (commits 3c307da and d3f3e90). Run 15's ECO stage also ran the second pass, with slew repaired before hold, and 166 of its 228 pins over the slew limit were the outputs of delay cells that the hold repair had added after the slew repair. The second pass now repairs hold first.

Run 16: the second ECO pass
---------------------------

Run 16 is the flow of commit 3c307da: run 14's layout up to the scan hold stage, which its inputs leave unchanged, and the ECO stage with its second pass. The second pass added 155 cells and routed clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 13
     - Run 14
     - Run 16
   * - Setup WNS, TNS after routing
     - -1,945 ps, -6.46 us
     - -1,936 ps, -6.52 us
     - (run 14's)
   * - Setup WNS, TNS after the ECO stage
     - -1,918 ps, -6.45 us
     - -1,900 ps, -6.53 us
     - -1,901 ps, -6.54 us
   * - Hold after the ECO stage (fast corner)
     - +7.22 ps
     - +5.94 ps
     - +5.37 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
     - 0, 0
   * - Pins over their slew limit after the ECO stage
     - 85
     - 253
     - 61
   * - ``core_clk`` insertion, skew after the ECO stage
     - 511.6 ps, 81.6 ps
     - 517.8 ps, 71.0 ps
     - 518.5 ps, 71.0 ps
   * - Hold-buffer area share, SLVT share
     - 0.99%, 17.5%
     - 0.71%, 17.65%
     - 0.73%, 17.74%
   * - Worst fetch bank after the ECO stage
     - +136 ps (bank 6)
     - +111.2 ps (bank 7)
     - +111.3 ps (bank 7)
   * - Static IR drop, router's own analysis
     - -
     - 1.82% VDD, 1.98% VSS
     - -

Of the 61 pins over the slew limit, 42 are inputs of buffers that slew repair put in and 10 of buffers that setup repair put in. Run 16's routed netlist passes the scan shift run (16 chains, 20,166 flops) and the floorplan, hold-area and synchronizer checks. Its clock tree misses the insertion and skew limits by about as much as run 13's.
