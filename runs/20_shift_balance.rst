Runs 20 to 24 and 26: shift clock balance, shift setup repair and slew rounds
=============================================================================

Run 17 left five misses outside the delimiter's loop: the scan outputs over their func bound, the ``ring_out_`` ports over their shift bound, the port skew of the scan registers in shift, 59 pins over the slew limit and one unbuffered scan input. Runs 18 and 19 had tried wider port bounds, which moved placement and did not route clean. Runs 20 to 22 leave placement and routing alone instead. They rebuild only the scan stage and the ECO stage on run 16's routed database, whose earlier stages were kept because their inputs only gained settings that those stages do not read. Run 23 is the sign-off command's whole run on run 22, and run 24 follows from what it found.

Note that a 5,000 ps bound, as runs 18 and 19 tried it, would also have broken the specification's longest bound of 1.0 ns (``max_delay_ns`` in ``signoff/fse.limits.toml``), which the sdc check holds every ``set_max_delay`` to. The bounds stay at 1,000 ps.

Cause
-----

The scan stage's own report on run 16 shows where the shift misses come from. In func ``scan_clk`` carries no clock, so design repair had buffered its net with four ``BUFx2`` cells about 90 um apart, and the ``core_clk`` mux, which sits at the trunk 311 um from the west pins, took ``scan_clk`` 767 ps after the pin. The ``tcp_clk`` and ``ring_clk`` muxes are near the pins and their trees are short:

.. code-block:: text

   scan_hold: before balance, register mean 1053.3 ps, core_clk port registers 1089.1 ps, tcp_clk port registers 235.6 ps, ring_clk port registers 203.5 ps
   scan_hold:   scan_out[15] -765.6 ps
   scan_hold:   scan_out[14] -694.1 ps

Hold repair then put about 20 delay cells on each of the two scan outputs, and those cells made ``scan_out[15]`` miss its func bound by 1.31 ns. The ``ring_out_`` misses in shift are wire: the ring node's output register stands at the west end, about 650 um from its ports, which the func budget of 2.0 ns in a 5 ns period allows and nothing repaired for the 1,000 ps shift bound.

The slew misses come from the ECO stage's second pass, which sizes its buffers on estimated wires. In the crowded parser region (x 120 to 155 um, y 89 to 92 um) the router detoured some of them, up to 55 fF of wire on a 20 um net.

Fixes
-----

* The scan stage (``flow/scan_hold.tcl``) makes every buffer between the ``scan_clk`` pin and a mux input an SLVT ``BUFx16f``, then adds ``HB4xp67`` delay cells in front of the ``scan_clk`` input of the ``tcp_clk`` and ``ring_clk`` muxes until those chains' port registers reach the mean register arrival at SS. It buffers every scan input that meets a flop, and it repairs setup under the shift constraints before hold (``doc/clocking.rst``, Shift mode).
* The ECO stage repairs slew on a fresh extraction after its second pass, for up to three rounds, and then puts an SLVT ``BUFx12f`` in place of each buffer that still drives a pin over the limit.

Run 20 had the balance and two slew rounds. Run 21 added the shift setup repair and a 10% slew margin in the rounds, which added more cells and ended with the same three pins. Run 22 is commit 388a9e9: no margin, three rounds and the upsizing step.

.. code-block:: text

   scan_hold: after balance, register mean 708.6 ps, core_clk port registers 708.9 ps, tcp_clk port registers 717.1 ps, ring_clk port registers 686.4 ps
   scan_hold: 1 scan inputs given a buffer
   scan_hold: after setup repair in shift, worst slack max 30.8
   scan_hold:   scan_out[15] -155.2 ps
   scan_hold:   scan_out[14] -127.8 ps
   eco: 36 pins over their slew limit before slew round 1
   eco: 7 pins over their slew limit before slew round 2
   eco: 2 pins over their slew limit before slew round 3
   eco: load_slew67122 BUFx2_ASAP7_75t_SL becomes BUFx12f_ASAP7_75t_SL

The delay cells shrink to about half at FF, where the register trees shrink to about three quarters, so at FF the two short trees' port registers stay about 0.2 ns ahead of the mean, and hold repair still puts about five delay cells on each of the two scan outputs. Setup repair in shift took 914 buffers to repeat the 60 ``ring_out_`` wires (run 21), so the scan stage now adds 1,337 cells against 413.

Results
-------

The figures come from the flow's own reports at SS (setup, slew) and FF (hold), and ``scan_out[15]`` from a timing run on the final database with the func constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
     - Run 20
     - Run 21
     - Run 22
   * - Shift hold at ``scan_out[15]`` before repair
     - -765.6 ps
     - -172.3 ps
     - -155.2 ps
     - -155.2 ps
   * - Func setup at ``scan_out[15]``
     - -1,307 ps (sign-off)
     - +117.6 ps
     - -
     - +149.4 ps
   * - Shift setup, worst
     - -669 ps
     - -
     - +30.8 ps
     - +30.8 ps
   * - Pins over the slew limit after the ECO stage
     - 61 (59 in sign-off)
     - 3
     - 3
     - 0
   * - Setup WNS, TNS after the ECO stage
     - -1,900.7 ps, -6.54 us
     - -1,902.6 ps, -6.54 us
     - -1,961.5 ps, -6.69 us
     - -1,970.9 ps, -6.64 us
   * - Hold at FF after the ECO stage
     - +5.37 ps
     - +5.62 ps
     - +3.33 ps
     - +6.11 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

Setup in func is 70 ps worse than in run 16. The worst path is still the delimiter's loop (``s6_session`` into ``table_piece``), and the ECO stage's repair works on a netlist that the scan stage has changed, so this is the spread between builds that run 07 describes rather than a new path. The worst fetch bank has +114.9 ps (bank 3).

The own checks on run 22: scan shift passes on all 16 chains, the routed netlist is proved equal to the RTL (exit 0), synchronizer placement, floorplan and scan targets pass, hold buffers are 0.72% of the cell area at FF with the twelve balancing cells counted, and SLVT is 17.68% of the cells. The clock tree check still fails, with an insertion delay of 521.2 ps and a skew of 68.7 ps (518.5 and 71.0 ps in run 16), because the func trees are untouched.

Run 23: whole sign-off of run 22
--------------------------------

Run 23 is ``signoff run signoff/fse.toml -j 6 -D build=build/r22 --record`` on run 22's database at commit 388a9e9, both modes and all three corners. It took 2 hours 48 minutes on six cores, with the flow's run 24 and a unit synthesis beside it for part of the time.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2723 s
   PASS  mutants      2 of 2 items passed, 2869 s
   FAIL  electrical   11 of 14 items passed, 3257 s
   OPEN  slack        32 of 39 items passed, 3268 s
   PASS  lvs          7 of 7 items passed, 3373 s
   PASS  rtl          7 of 7 items passed, 4002 s
   FAIL  clocks       16 of 17 items passed, 8652 s
   PASS  ir           2 of 2 items passed, 9341 s
   PASS  routing      6 of 6 items passed, 9781 s
   SIGNOFF FAIL fse (not signed off): 25 passed; failed: clocks, electrical; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes as in run 17, and the RTL match now passes in the whole run with the three enum arrays listed. The clocks check fails only on its pending row, because the port skew in shift now passes at every corner:

.. code-block:: text

   port_skew/shift/SS/scan_clk pass 0.037683 ns (at most 0.5), u_ring.in_frame[26]$_DFF_P_/CLK at 0.6472, mean 0.6849; 0 of 32 port registers over
   port_skew/shift/TT/scan_clk pass 0.087475 ns (at most 0.5), u_ring.ring_out_frame[52]$_DFFE_PP_/CLK at 0.4509, mean 0.5384
   port_skew/shift/FF/scan_clk pass 0.11735 ns (at most 0.5), u_ring.ring_out_frame[52]$_DFFE_PP_/CLK at 0.3435, mean 0.4608

The port buffer rule passes too, and its pending row fails in the same way. Both rows are removed. Slew is down to three pins at SS, outputs of hold delay cells that run over the limit by up to 35 ps, and passes at TT and FF. The scan outputs meet their func bound, and the ``ring_out_`` outputs in shift are down from 63 over to two:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst hold67632/Y 0.355 ns (at most 0.32), hold67696/Y 0.3476 ns (at most 0.32)
   fail output_setup/func/SS: -0.32311 ns (at least 0), u_reset.u_rst_sync_core.rst_sync$_DFF_PP1_/QN to rec_valid; 2 of 611 endpoints miss
   fail output_setup/shift/SS: -0.04722 ns (at least 0), u_ring.ring_out_frame[55]$_DFFE_PP_/QN to ring_out_frame[55]; 2 of 611 endpoints miss
   fail setup/func/SS: -1.933 ns (at least 0), u_parse.u_delimiter.s6_session[5]$_DFFE_PP_/QN to u_parse.u_delimiter.table_piece[1][38]$_DFFE_PP_/D; 10895 of 44394 endpoints miss

The ``rec_valid`` miss is new in this form, and run 24 follows from it. Static IR drop is 1.79% on each rail as before (12.5 mV at ``u_fifo.u_ram0``), and DRC, LVS and the router's opens and shorts pass on the changed layout.

Run 24: shift repair without slower cells
-----------------------------------------

Run 23 (above) found ``rec_valid`` 0.32 ns short at SS. The path runs from the core reset synchronizer through five large buffers and the reset gate to the port, about 600 um, and it was already 170 ps short in run 16's own timing. In run 22 every cell of it had moved to a slower threshold (``DFFASRHQNx1_ASAP7_75t_L`` to ``_R``, ``BUFx6f_ASAP7_75t_SL`` to ``_R`` and the like), because setup repair under the shift constraints, where the path has ten times the time, traded its threshold swaps there. Run 24 (commit c81949f) lets that repair only add buffers and size cells up, with a 100 ps margin for the wires to come, and rebuilds the scan and ECO stages.

.. list-table::
   :header-rows: 1

   * - Figure (flow, SS)
     - Run 22
     - Run 24
   * - Func setup at ``rec_valid``, ``desc_valid``
     - -335.6 ps, -46.6 ps
     - -171.1 ps, +27.2 ps
   * - Func setup at ``scan_out[15]``
     - +149.4 ps
     - +130.8 ps
   * - Shift setup at the ``ring_out_`` ports
     - -65.3 ps (``ring_out_frame[55]``)
     - -108.2 ps (``ring_out_frame[20]``)
   * - Pins over the slew limit after the ECO stage
     - 0
     - 2
   * - Setup WNS, TNS after the ECO stage
     - -1,970.9 ps, -6.64 us
     - -1,916.2 ps, -6.58 us
   * - Hold at FF after the ECO stage
     - +6.11 ps
     - +4.87 ps
   * - Router markers
     - 0
     - 0

The shift repair reached +57.5 ps before routing and added 1,210 cells (787 buffers). After routing the ``ring_out_`` paths still miss: on the worst, a ``BUFx2`` that the ECO stage's slew repair put in drives its input net through 57 fF of detoured wire and takes 283 ps. The same detours in the parser region leave two pins over the slew limit, one behind a driver that is not a buffer. These are the routability limits that run 13 describes, and the bound on the ``ring_out_`` ports in shift stays open.

The own checks on run 24: scan shift passes on all 16 chains, the routed netlist is proved equal to the RTL (exit 0), synchronizer placement and the floorplan and scan targets pass, hold buffers are 0.72% of the cell area and SLVT 17.64% of the cells, and the clock tree check fails at 519.9 ps of insertion and 72.1 ps of skew. Run 26 is the sign-off command's timing and electrical checks on run 24 (``--only slack,electrical -j 6``, 25 minutes):

.. code-block:: text

   fail setup/func/SS: -1.8836 ns (at least 0), u_parse.u_delimiter.s6_session[5]$_DFFE_PP_/QN to u_parse.u_delimiter.loop_piece[14]$_DFFE_PP_/D; 10820 of 44394 endpoints miss
   fail output_setup/func/SS: -0.15984 ns (at least 0), u_reset.u_rst_sync_core.rst_sync$_DFF_PP1_/QN to rec_valid; 1 of 611 endpoints miss
   fail output_setup/shift/SS: -0.080612 ns (at least 0), u_ring.ring_out_frame[20]$_DFFE_PP_/QN to ring_out_frame[20]; 3 of 611 endpoints miss
   fail slew/func/SS: 5 pins over; worst load_slew68051/A 0.4314 ns (at most 0.32), load_slew68009/A 0.3686 ns (at most 0.32)

Against run 23, setup in func is 50 ps better at SS (-1.884 ns), ``rec_valid`` is 163 ps better and ``desc_valid`` passes, while the ``ring_out_`` bound in shift misses by 81 ps instead of 47 and five pins at SS (two at TT and FF) are over the slew limit instead of three, all behind the detoured wires named above. Hold passes at +4.3 ps.
