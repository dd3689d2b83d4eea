Run 41: whole sign-off on run 40
================================

Run 41 is ``signoff run signoff/fse.toml -D build=build/r40 -j 6 --record`` on run 40, the whole flow of commit 85fcb05 built in an empty build folder (``38_output_sizing.rst``). It covers both modes and all three corners and took 2 hours 28 minutes on six cores, with placement and bench runs of RTL candidates beside it for part of the time. At least 8.6 GB of memory stayed free.

The verdict is SIGNOFF OPEN with 27 checks passed and one open:

.. code-block:: text

   OPEN  slack        36 of 39 items passed, 3588 s
   fail setup/func/SS: -1.8635 ns (at least 0), u_parse.u_delimiter.s6_session[6]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[13]$_DFFE_PP_/D; 12314 of 44396 endpoints miss, by 7167 ns in all
   fail setup/func/TT: -1.1733 ns (at least 0), epoch_parse[4]$_DFF_P_/QN to u_parse.u_delimiter.loop_piece[11]$_DFFE_PP_/D; 7224 of 44396 endpoints miss, by 3560 ns in all
   fail setup/func/FF: -0.80965 ns (at least 0), epoch_parse[4]$_DFF_P_/QN to u_parse.u_delimiter.table_piece[3][13]$_DFFE_PP_/D; 4021 of 44396 endpoints miss, by 2122 ns in all
   SIGNOFF OPEN fse (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passes: lock, size, structure, design, the bench (18 of 18), placement, coverage, the grid, equivalence, gate-level simulation, LVS, DRC, macros, mutants, crossings, power, electrical, parasitics, the corners, the RTL match, clocks, exceptions, the constraint checks, static IR drop, routing and goals. Some of their figures:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Static IR drop
     - 1.794% on VDD and 1.802% on VSS (limit 2%), 12.6 mV at ``u_fifo.u_ram0``
   * - DRC
     - 0 violations in 258 rules on 196 of the die's 980 windows; 141,359 markers in the 16 rules that stock blocks break too
   * - LVS
     - 0 shorts, 0 of 168,661 nets open, 0 of 981 ports without a label
   * - Mutants
     - 86.7% (26 of 30) and 90% (18 of 20) of the control mutants
   * - Coverage
     - 98.55% of lines and 97.34% of branches
   * - Hold at FF
     - +4.4 ps
   * - Power
     - 273.8 mW

The figures went into ``runs/signoff.csv``. Compared with the last whole run (run 23 on run 22), the output budget of ``desc_valid``, the slew limits and the shift hold now pass, and setup in func at SS is the only miss. The antenna check reports that the kit has no antenna rules, and the flow's own antenna report has 0 violations. The own scripts on run 40: the scan shift run and equivalence were run on run 38, whose database run 40 repeats, and the layout checks on run 40 fail only on the clock tree's insertion delay (529.5 ps against 380).
