Runs 20 to 23: shift clock balance, shift setup repair and slew rounds
======================================================================

Run 17 left five misses outside the delimiter's loop: the scan outputs over their func bound, the ``ring_out_`` ports over their shift bound, the port skew of the scan registers in shift, 59 pins over the slew limit and one unbuffered scan input. Runs 18 and 19 had tried wider port bounds, which moved placement and did not route clean. Runs 20 to 22 leave placement and routing alone instead. They rebuild only the scan stage and the ECO stage on run 16's routed database, whose earlier stages were kept because their inputs only gained settings that those stages do not read. Run 23 is the sign-off command's whole run on run 22.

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
