Run 09: whole sign-off on the routed design of run 08
=====================================================

The sign-off command ran on run 08's routed database (commit 20ffbdc, 134,765 cells in the flat netlist, 35 macros), with both modes and all corners of ``signoff/fse.toml``, two cores (``-j 2``) and the time-outs doubled. Two earlier starts of the same run were stopped by a memory guard at 1.0 to 2.5 GB free, because placement trials and other jobs shared the machine. The third start ran alone and reached the end of every check but the ones below in 2 hours 10 minutes, with at least 9.6 GB free at all times.

It was then stopped in the DRC check. The DRC check cuts the GDS into 196 windows and runs the deck on each, and each window took about 9 minutes on one core, so the check alone needs about 15 core-hours at this size. It had finished 43 windows when it was stopped, and it was not run to the end in this session. A second start of the DRC check alone on eleven cores was stopped after a few minutes for the same reason.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 122 s
   PASS  design       14 of 14 items passed, 131 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 186 s
   PASS  equiv        6 of 6 items passed, 1101 s
           note: compared only with scan_en = 0, test_mode = 0
   PASS  crossings    7 of 7 items passed, 2212 s
           note: mode shift only shifts scan chains, and was not searched
   PASS  lvs          7 of 7 items passed, 3824 s
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  coverage     3 of 3 items passed, 4052 s
   PASS  bench        18 of 18 items passed, 4201 s
   PASS  placement    4 of 4 items passed, 5769 s
   PASS  power        6 of 6 items passed, 6754 s
           note: the power of fakeram_256x128, fakeram_256x64, fakeregfile_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  grid         7 of 7 items passed, 7030 s

The times are from the start of the run. The crossing check passed on the routed design, which the review table's row S6 had left open. In the 43 DRC windows that finished, the deck's own markers were mostly via-to-metal rules (V5.M6.AUX.2, V4.M5.AUX.2, V2.M3.AUX.2) and metal spacing (M4.S.5, M5.S.5). Whether these lie beyond a stock block's classes, which is what the check judges, was not reached.

The checks after the DRC check were then started apart on the same database (``--only`` with the static IR drop, timing, slack, clocks, electrical limits, constraint checks, gate-level simulation, mutants and goals, three cores). When this record was written, 60 minutes in, only gate-level simulation had given its verdict:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 2762 s

Its timing runs had written their reports, which give these worst slacks (ns) before the check's verdict:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
   * - func, SS
     - -3.111
     - +0.024
   * - func, TT
     - -2.144
     - +0.015
   * - func, FF
     - -1.641
     - +0.007
   * - shift, TT
     - +0.219
     - -0.514

The func figures agree with the flow's (-3.146 ns after the ECO stage). The shift hold miss is new: five paths from the ingress Gray write pointer (``u_fifo.wr_gray[3..6]``) into the first flops of their synchronizers miss by 0.51 ns. In shift mode every functional clock is ``scan_clk``, so these crossings become paths of one clock, and the shift constraints do not waive their hold as the func constraints do. The synchronizer flops are not on a chain, so shifting does not depend on them, but the miss stands until the shift constraints or the flow deal with it. The other checks of this run, and the DRC check, were not reached in this session.

Completion on the same database
-------------------------------

The checks that the whole run had not reached were run later on the same database, in three parts, each alone on the machine or beside light work. The shift constraints of commit 7d83aeb, which drop the hold check of the crossings in shift, were in place for the second and third parts. The mutant check ran in CI on the RTL of this run (commit d498377: 26 of 30 and 16 of 20).

.. code-block:: text

   --only drc -j 10 (32 minutes)
   PASS  drc          3 of 3 items passed, 1936 s
           note: the deck ran on 196 of the die's 980 windows; --seed draws others
           note: 131382 markers lie in 12 rules that stock blocks break too, and are not judged

   --only rtl,...,slack,electrical -j 3
   FAIL  electrical   6 of 13 items passed, 4128 s
           fail slew/func/SS: 53 pins over; worst load_slew22448/A 0.7962 ns (at most 0.32),
                u_session.desc_data[142]$_DFFE_PP_/SE 0.7268 ns (at most 0.32)
           fail port_buffers: 6 ports meet logic with no buffer or pad between: desc_ready,
                desc_valid, rec_ready, rec_valid, tcp_ready and 1 more
   PASS  parasitics   3 of 3 items passed, 4152 s
   FAIL  slack        28 of 39 items passed, 4158 s
           fail setup/func/SS: -3.1112 ns (at least 0); 12122 of 44362 endpoints miss
           fail output_setup/func/SS: -0.097159 ns, u_reset.u_rst_sync_core.rst_sync to rec_valid
           fail output_hold/shift/SS: -0.38885 ns, u_ingress.in_data[86] to scan_out[14]
           fail hold/shift/SS: -0.063455 ns, scan_in[1] to u_fifo.beat_data[54] SI
   PASS  corners      11 of 11 items passed, 4160 s
   PASS  rtl          7 of 7 items passed, 4586 s

   --only macros,ir,routing,clocks,sdc,constrained,exceptions,levels,goals,record -j 3
   PASS  macros       15 of 15 items passed, 3191 s
   FAIL  ir           0 of 2 items passed, 4227 s
           fail drop/VDD: 5.6691 % (at most 2), 39.7 mV at u_fifo.u_ram3.u_macro (29.452, 34.224)
           fail drop/VSS: 5.7806 % (at most 2), 40.5 mV at u_fifo.u_ram3.u_macro (29.452, 33.84)

The third part had given no verdict yet on routing, clocks, the three constraint checks (sdc, constrained, exceptions), levels, goals and record when this record was written: its constraint audit of one mode and corner takes over 40 minutes on one core. With the new shift constraints the hold misses at the synchronizers and the ring bridge are gone, and what remains in shift are the scan ports (the same items at TT and FF). The slew misses lie on the scan_en tree and on the scan clock inputs of the root muxes, which both modes hold constant, so the flow never repaired them. Each miss stands in ``signoff/pending``; the flow mends the scan port hold, the handshake buffers and the test nets since runs 11 and 13, which the sign-off command has not judged yet. The DRC check needed 32 minutes on ten cores. The estimate of 15 core-hours above came from windows that ran while the machine was short of memory.
