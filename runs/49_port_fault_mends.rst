Runs 49 and 50: the mends of faults found at the ports, a new outline and sign-off
===================================================================================

Tests at the ports found eleven faults in the RTL of commit 4204e40 (``doc/design_review.rst``, rows L21 to L29 and L31) and one in the hand-off (L30). Each has a bench test that fails on commit 4204e40 and passes on commit 16d1b52, and each mend went into one layout. The flow of commit 4204e40, built again on this machine at four threads from an empty folder, gives run 44's figures to the hundredth of a picosecond (-1,849.84 ps final WNS), so run 44 stands as the before column.

Run 49: routing did not converge
--------------------------------

Run 49 builds commit 40a1406 (all mends but L31) at eight threads. Synthesis gives 150,898 cells against 135,713, mostly from the 13 field slots of L27 (about 10,000) and the length digits of L22 (about 5,700). Placement reaches -1,768 ps. Global routing reports no overflow but warns that the parser's east end asks for more than detailed routing can fill::

    [WARNING GRT-9012] 17% of the die asks for more than detailed routing can fill, up to 141% near (249.7, 120.8) um.

The router started from 383,549 markers (run 44: 28,208) and still had 1,296 after 24 passes, so the run was stopped. The cells fill about 42% of the free rows, but the placer packs each bin to the density target of 0.70. Two trials of the L31 netlist on the same outline, at densities of 0.60 and 0.52, gave no such warning and routed to 0 markers in about five minutes. At 0.60 placement reached -1,700 ps and at 0.52 -1,737 ps, so the flow takes 0.60 (commit 2db9609).

The placed utilization of the trials was 66.4 to 66.6%, outside the floorplan check's 62 +- 4%, since the frozen outline was sized for the smaller RTL. The RTL is frozen again at commit cb18c85, and the outline is derived again from its synthesis at 62%: 706.536 by 141.480 um, against 694.332 by 138.780 um (``doc/specification.rst``, Floorplan).

Run 50: the new outline
-----------------------

Run 50 builds commit 2db9609 from an empty folder at eight threads, through the views. The router reached 0 markers in its sixth pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 44
     - Run 50
   * - Cells in the flat netlist
     - 135,713
     - 152,962
   * - Utilization at the floorplan, after the ECO stage
     - 61.66%, 64.53%
     - 61.79%, 64.61%
   * - Placed WNS, TNS
     - -1,823 ps, -5.47 us
     - -1,725 ps, -5.41 us
   * - Final WNS, TNS
     - -1,850 ps, -5.77 us
     - -1,664 ps, -5.82 us
   * - Hold at FF
     - +7.02 ps
     - +7.12 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - Clock insertion, skew
     - 496.0 ps, 33.1 ps
     - 504.9 ps, 35.5 ps
   * - Context offsets
     - -75.6 to -34.1 ps
     - -81.7 to +2.6 ps
   * - Context fetch, worst bank after the ECO stage
     - +122.0 ps (bank 2)
     - +134.8 ps (bank 0)
   * - Hold buffers, SLVT share
     - 1.02%, 19.34%
     - 0.71%, 17.38%

Worst setup slack of each unit's registers, slow corner, in ps, from a probe of the placed database (estimated wires) and of the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - Unit
     - Placed
     - Final
   * - Delimiter
     - -1,725
     - -1,664
   * - Converter lanes
     - -653
     - -1,000
   * - Checksum
     - -731
     - -874
   * - Advance copies at the top
     - -443
     - -456
   * - Field capture
     - -509
     - -259
   * - Session engine
     - -198
     - -244
   * - Parser registers
     - -161
     - -225
   * - Context
     - -106
     - -206
   * - Record assembly
     - -77
     - -159
   * - Ring
     - +4
     - -130

Field capture is new among the misses. It now takes numbers from the lanes (L27) and picks every group twice (L31), about 6,900 cells against 3,300. The ECO stage repairs only the worst paths, so units outside the delimiter lose margin after routing.

Own checks on run 50: equivalence of the routed netlist passes (exit 0, ``make equivalence``), the scan shift passes through all 16 chains (21,761 flops, ``make scan-shift``), the four-state check passes (``make xcheck``), the hold-buffer, synchronizer-placement and floorplan checks pass, and the clock tree check fails on insertion (504.9 ps against 380). The early sign-off check on the placed design passes its 5 checks, ``sdc`` and ``constrained`` among them.

Hand-off views
--------------

``make views`` now writes ``fse_func.sdc`` and ``fse_shift.sdc``. The shift view gives its port delays as numbers against the tree (for example ``set_input_delay 5000.0000 -clock [get_clocks {scan_clk}] -max -add_delay -reference_pin [get_pins {u_fifo.u_ram3.u_macro/rclk}]``). Both views, written on a rebuild of commit 4204e40 with the flow of commit 4d39ffb, were read into a timer with the netlist view and without the sign-off helper. ``doc/scan.rst`` is written by ``make scan-listing`` from run 50's stitched chains.

Sign-off
--------

A whole sign-off run on run 50 (``signoff run signoff/fse.toml -D build=... --record -j 5``, commit 16d1b52) was stopped after 2 hours 47 minutes, while the audit of func at SS was running (the audit of shift at SS had taken over an hour). Before that it reported these checks::

    PASS  size, design, structure, coverage, equiv, bench, crossings, lvs, gatesim, grid, drc, mutants,
          power, placement, ir, electrical, parasitics, corners, macros
    FAIL  rtl          7 of 8 items passed: nothing fails under the pending row fse:rtl:registers: remove the row
    FAIL  slack        35 of 39 items passed
          fail hold/func/FF: -0.004457 ns, ring_in_frame[42] to u_ring.in_frame[42]$_DFF_P_/D; 16 of 47545 endpoints miss
          fail setup/func/SS: -1.6465 ns, u_parse.u_delimiter.s6_session[2]$_DFFE_PP_/QN to
               u_parse.u_delimiter.out_parse_piece[0]$_DFFE_PP_/D; 8669 of 47586 endpoints miss

The RTL match now proves every register (the ring counters' halves are under ``[[retimed]]``), so its pending row is removed. Mutants catch 27 of 30 (90%) and 15 of 20 in control (75%). Static IR drop is 1.82% on VDD and 1.77% on VSS, and DRC ran on 213 of the die's 1,065 windows. Setup misses at SS, TT and FF (-1.647, -1.034 and -0.712 ns). Hold at FF misses on 16 ``ring_in_frame`` inputs by up to 4.5 ps: sign-off times them from the mean ``ring_clk`` arrival at ``u_ring.u_sync_ingress_ready.meta``, 44 ps ahead of the clock at their flops, and the flow's own hold report after the ECO stage (+7.12 ps) does not show them. That cause was not found, and both misses are listed in ``signoff/pending``. The pending list that this run read was the earlier one, so it names the hold miss as new.

The clocks, sdc, constrained, exceptions, routing, goals and levels checks did not report, and the run wrote no ``runs/signoff.csv``. The early check on the placed design passes ``sdc`` and ``constrained``.
