Run 38: sizing on the output paths in the ECO stage
===================================================

In run 37 ``desc_valid`` missed its 300 ps output budget by 0.112 ns at SS. The register ``u_session.desc_valid`` lies 16 um from its pin, so the miss is not wire. Setup repair works from the worst endpoint down, and with the delimiter's loop at -1.9 ns it stops long before it reaches the output ports, so the path kept the small cells that synthesis and the first repair gave it. Its worst path ran through three ``INVx1`` cells driving 9 to 17 fF.

Fix
---

The ECO stage now sizes the cells on the worst path of every output that misses its budget, after the slew drivers are upsized and before the last hold round (commit 85fcb05). Each cell on the path that is not a register and not kept from repair tries every drive of its own function and threshold voltage, and keeps the one that gives the port the best slack. This repeats for at most three rounds a port, and the changed cells are legalized and routed again like the other ECO passes. From the ECO log of run 40, which repeats run 38:

.. code-block:: text

   eco: _147373_ INVx1_ASAP7_75t_SL becomes INVx4_ASAP7_75t_SL, desc_valid at -99.1 ps
   eco: rebuffer11945 INVx1_ASAP7_75t_SL becomes INVx11_ASAP7_75t_SL, desc_valid at -21.6 ps
   eco: rebuffer11946 INVx1_ASAP7_75t_SL becomes INVx11_ASAP7_75t_SL, desc_valid at 39.5 ps
   eco: _171495_ AND2x2_ASAP7_75t_SL becomes AND2x4_ASAP7_75t_SL, desc_valid at 55.6 ps
   eco: load_slew43034 BUFx3_ASAP7_75t_R becomes BUFx12f_ASAP7_75t_R, desc_valid at 93.1 ps
   eco: output desc_valid from -132.0 to 93.1 ps
   eco: 0 router DRC markers after pass outputs

Run 38 is this ECO stage on run 32's scan database, run through ``make`` at eight threads. Run 39 is ``signoff run signoff/fse.toml --only slack,electrical -j 6`` on run 38. Run 40 is the whole flow from synthesis to the views on commit 85fcb05 at eight threads in an empty build folder on another machine, and it gives the same figures as runs 32 and 38 at every stage (placement WNS -1,880.50 ps, final WNS -1,891.54 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 36
     - Runs 38 and 40
   * - ``desc_valid`` in the flow, SS
     - -132.0 ps
     - +93.1 ps
   * - ``desc_valid`` in sign-off, SS
     - -0.112 ns (run 37)
     - passes (run 39)
   * - Final WNS, TNS
     - -1,891.5 ps, -7.297 us
     - -1,891.5 ps, -7.297 us
   * - Hold at FF
     - +5.04 ps
     - +5.04 ps
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Utilization after the ECO stage
     - 64.12%
     - 64.12%

In run 39 the electrical checks pass 13 of 13 and every output budget passes. Only setup in func fails:

.. code-block:: text

   fail setup/func/SS: -1.8635 ns (at least 0), u_parse.u_delimiter.s6_session[6]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[13]$_DFFE_PP_/D; 12314 of 44396 endpoints miss, by 7167 ns in all

Setup is -1.173 ns at TT and -0.810 ns at FF, and hold at FF is +4.4 ps. The pending row for ``desc_valid`` is removed. Run 38's routed netlist was proved equal to the RTL (``make equivalence``, exit 0), its scan shift run passes on all 16 chains (20,166 flops), and of the own layout checks only the clock tree's insertion delay fails (529.5 ps against 380), as before.

Left open
---------

The flow's own view still reports the slew of ``hold68602/Y`` at 323 ps against 320 ps, as in run 36, while sign-off's electrical check passes. The sizing only reaches ports whose path the worst-path report names, so a second failing path into the same port is mended only if the first round moves it up to the worst. The ``ring_in_valid`` port buffer is still not kept from repair (review row L18). The whole sign-off was not run on runs 38 or 40; it last ran whole on run 22.
