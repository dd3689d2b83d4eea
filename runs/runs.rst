Runs
====

Each row is one run of the flow. Runs of the sign-off command's function checks have records of their own (run 03). Figures are from the run's own reports, at the slow corner for setup and the fast corner for hold. A dash means the run did not reach the stage that gives the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - GR overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - 2b6d122
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 23,719
     - ``01_first_synthesis.rst``
   * - 02
     - 2b6d122
     - placement
     - -3,974
     - -32,858
     - -4.3 (ideal clocks)
     - 0
     - -
     - 63,171 (with macros)
     - ``02_first_placement.rst``
   * - 04
     - f4b0848
     - GDS
     - -2,454
     - -14,286
     - +8.6
     - 0
     - 0
     - 17,643 (synthesis)
     - ``04_first_route.rst``
   * - 05
     - 838cce0
     - ECO (routed)
     - -2,633
     - -14,510
     - +7.5
     - 0
     - 0
     - 17,642 (synthesis)
     - ``05_route_after_fixes.rst``
   * - 06
     - 838cce0 (flow 5d266ef)
     - placement (trials)
     - -4,134
     - -19,943
     - -3.0 (ideal clocks)
     - 0 (trial route)
     - -
     - 54,839 with macros (synthesis)
     - ``06_placement_trials.rst``
   * - 07
     - 838cce0 (delimiter trials)
     - unit synthesis
     - -1,163 (delimiter alone)
     - -
     - -
     - -
     - -
     - -
     - ``07_delimiter_attempts.rst``
   * - 08
     - 20ffbdc
     - GDS
     - -3,146
     - -13,249
     - +5.75
     - 0
     - 0
     - 54,846 with macros (synthesis)
     - ``08_route_with_fetch_regions.rst``
   * - 10
     - 24b482d
     - ECO (routed)
     - -3,150
     - -13,341
     - +7.81
     - 0
     - 0
     - 54,846 with macros (synthesis)
     - ``10_clock_retune.rst``
   * - 09
     - 20ffbdc (run 08's database)
     - sign-off, stopped in DRC
     - -
     - -
     - -
     - -
     - 43 of 196 windows run
     - -
     - ``09_whole_signoff.rst``
   * - 11
     - a254701 (ECO stage of 0d26236)
     - GDS
     - -1,943
     - -6,540
     - +7.24
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``11_setup_repair.rst``
   * - 12
     - 3e92681 (delimiter trials)
     - unit synthesis
     - -701 (delimiter alone)
     - -
     - -
     - -
     - -
     - -
     - ``12_delimiter_attempt6.rst``
   * - 13
     - e5c8202 (RTL trials, not routed)
     - placement, routing stopped
     - -1,835 (placement)
     - -5,996 (placement)
     - -
     - 0
     - about 1,700 (stopped)
     - -
     - ``13_rtl_timing_and_congestion.rst``
   * - 13
     - 16188b3
     - GDS
     - -1,918
     - -6,447
     - +7.22
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``13_rtl_timing_and_congestion.rst``
   * - 14
     - f59cff7
     - GDS
     - -1,900
     - -6,530
     - +5.94
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``14_power_grid.rst``
   * - 15
     - dd6b16d
     - GDS
     - -1,920
     - -6,524
     - +5.07
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``14_power_grid.rst``
   * - 16
     - 3c307da
     - GDS
     - -1,901
     - -6,536
     - +5.37
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``14_power_grid.rst``
   * - 17
     - c3af69d (run 16's database)
     - whole sign-off
     - -1,869
     - -6,378
     - +4.9
     - 0
     - 0 (sign-off DRC)
     - -
     - ``17_whole_signoff.rst``
   * - 18
     - c3af69d with wider port bounds and scan-input buffers (not committed)
     - ECO stage, stopped
     - -1,972 (routing)
     - -6,634 (routing)
     - -
     - 0
     - 1,671 (ECO)
     - 59,600 (routing)
     - ``17_whole_signoff.rst``
   * - 19
     - c3af69d with wider port bounds (not committed)
     - detailed routing
     - -1,775 (placement)
     - -5,781 (placement)
     - -
     - 0
     - 67
     - 59,386 (placement)
     - ``17_whole_signoff.rst``
   * - 20
     - d64a6d8 with the scan stage's balance and two slew rounds (not committed), from run 16's routing
     - GDS
     - -1,903
     - -6,537
     - +5.62
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``20_shift_balance.rst``
   * - 21
     - as run 20 with setup repair in shift and a slew margin (not committed), from run 16's routing
     - GDS
     - -1,962
     - -6,691
     - +3.33
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``20_shift_balance.rst``
   * - 22
     - 388a9e9, from run 16's routing
     - GDS
     - -1,971
     - -6,644
     - +6.11
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``20_shift_balance.rst``
   * - 23
     - 388a9e9 (run 22's database)
     - whole sign-off
     - -1,933
     - -6,468
     - +5.4
     - 0
     - 0 (sign-off DRC)
     - 21,742 (cells)
     - ``20_shift_balance.rst``
   * - 24
     - c81949f, from run 16's routing
     - GDS (views, own checks)
     - -1,916
     - -6,578
     - +4.87
     - 0
     - 0
     - 55,084 with macros (synthesis)
     - ``20_shift_balance.rst``
   * - 25
     - d64a6d8 with ``runs/25_delimiter_attempt7.patch``
     - unit synthesis of the delimiter
     - -549
     - -
     - -
     - -
     - -
     - 66,132 cells (delimiter alone)
     - ``25_delimiter_attempt7.rst``
   * - 26
     - c81949f (run 24's database)
     - sign-off slack and electrical
     - -1,884
     - -6,436
     - +4.3
     - 0
     - -
     - -
     - ``20_shift_balance.rst``
   * - 27
     - 852c77f with a ring output region (not committed)
     - detailed routing, stopped at round 11
     - -1,922 (placement)
     - -6,646 (placement)
     - -
     - 0
     - 4,163
     - -
     - ``27_reset_copies_and_padding.rst``
   * - 28
     - 852c77f, four placement variants
     - placement (one variant routed)
     - -1,757 to -1,843
     - -
     - -
     - 0
     - 0 (padded variant)
     - -
     - ``27_reset_copies_and_padding.rst``
   * - 29
     - ac5c91a
     - GDS
     - -1,812
     - -7,107
     - +7.20
     - 0
     - 0
     - 59,794 with macros
     - ``27_reset_copies_and_padding.rst``
   * - 30
     - ac5c91a (run 29's database)
     - sign-off slack and electrical
     - -1,784
     - -6,988
     - -31.3 (shift)
     - 0
     - -
     - -
     - ``27_reset_copies_and_padding.rst``
   * - 31
     - 47b6368 with ``runs/31_delimiter_attempt8.patch``
     - unit synthesis of the delimiter
     - -401
     - -
     - -
     - -
     - -
     - 65,509 cells (delimiter alone)
     - ``31_delimiter_attempt8.rst``
   * - 32
     - 122832b
     - GDS
     - -1,892
     - -7,297
     - +5.04
     - 0
     - 0
     - 59,485 with macros
     - ``27_reset_copies_and_padding.rst``
   * - 33
     - 122832b (run 32's database)
     - sign-off slack and electrical
     - -1,864
     - -7,167
     - +4.4
     - 0
     - -
     - -
     - ``27_reset_copies_and_padding.rst``
   * - 34
     - acc1cd7
     - GDS
     - -2,074
     - -7,122
     - +7.39
     - 0
     - 0
     - 59,809 with macros
     - ``27_reset_copies_and_padding.rst``
   * - 35
     - acc1cd7 (run 34's database)
     - sign-off slack and electrical
     - -2,039
     - -6,964
     - -44.5 (shift)
     - 0
     - -
     - -
     - ``27_reset_copies_and_padding.rst``
   * - 36
     - 5a5a23a's ECO stage on run 32's scan database
     - GDS without views (own checks)
     - -1,892
     - -7,297
     - +5.04
     - 0
     - 0
     - 59,489 with macros
     - ``36_clock_trunk_and_macro_check.rst``
   * - 37
     - 5a5a23a (run 36's database)
     - sign-off slack and electrical (clocks not ended)
     - -1,864
     - -7,167
     - +4.4
     - 0
     - -
     - -
     - ``36_clock_trunk_and_macro_check.rst``
   * - 38
     - 85fcb05's ECO stage on run 32's scan database
     - GDS and views (equivalence, scan shift and own checks)
     - -1,892
     - -7,297
     - +5.04
     - 0
     - 0
     - 59,489 with macros
     - ``38_output_sizing.rst``
   * - 39
     - 85fcb05 (run 38's database)
     - sign-off slack and electrical
     - -1,864
     - -7,167
     - +4.4
     - 0
     - -
     - -
     - ``38_output_sizing.rst``
   * - 40
     - 85fcb05, whole flow in an empty build folder
     - GDS and views (own checks)
     - -1,892
     - -7,297
     - +5.04
     - 0
     - 0
     - 59,489 with macros
     - ``38_output_sizing.rst``
   * - 41
     - 85fcb05 (run 40's database)
     - whole sign-off, both modes, three corners
     - -1,864
     - -7,167
     - +4.4
     - 0
     - 0
     - -
     - ``41_whole_signoff.rst``
   * - 42
     - 0d3b793, ee8ec34 and b93abe2, candidates on 2587621
     - placement, each alone
     - -1,975 to -1,801
     - -6,602 to -5,848
     - -
     - -
     - -
     - -
     - ``42_paths_outside_delimiter.rst``
   * - 43
     - 2e84dfc
     - views; ``slack,electrical`` sign-off
     - -1,854
     - -5,784
     - +7.01
     - 0
     - 0
     - 59,801 with macros
     - ``43_advance_regions.rst``
   * - 44
     - f3d13cd
     - views; ``slack,electrical`` sign-off
     - -1,850
     - -5,769
     - +7.02
     - 0
     - 0
     - 59,873 with macros
     - ``43_advance_regions.rst``
   * - 45
     - ninth delimiter attempt on 113ca5e
     - unit synthesis of the delimiter, one whole-block synthesis
     - -0.3 to -0.5 ns alone
     - -
     - -
     - -
     - -
     - -
     - ``45_delimiter_attempt9.rst``
   * - 46
     - parser candidates on 4dcc2bf
     - placement
     - -1,936 (second step)
     - -5,870
     - -
     - -
     - -
     - -
     - ``46_parser_paths.rst``
   * - 47
     - delimiter candidate on 113ca5e
     - unit synthesis of the delimiter
     - -1.9 to -2.3 ns alone
     - -
     - -
     - -
     - -
     - -
     - ``47_delimiter_loop_state.rst``
   * - 48
     - tenth delimiter attempt on 113ca5e
     - unit synthesis of the delimiter, one whole-block synthesis
     - -0.30 to -0.35 ns alone
     - -
     - -
     - -
     - -
     - -
     - ``48_delimiter_attempt10.rst``
   * - 49
     - 40a1406
     - detailed routing, stopped at 24 passes
     - -1,768 at placement
     - -5,577 at placement
     - -
     - 0 (17% of the die over what detailed routing fills)
     - 1,296 and not falling
     - 61,223 with macros, placed
     - ``49_port_fault_mends.rst``
   * - 50
     - 2db9609
     - views; whole sign-off
     - -1,664
     - -5,822
     - +7.12
     - 0
     - 0
     - 62,233 with macros
     - ``49_port_fault_mends.rst``
   * - 51
     - b5c2021
     - ECO stage, stopped
     - -1,981 at placement, -2,193 after routing
     - -6,731 at placement
     - -
     - 0
     - -
     - 61,823 with macros, placed
     - ``51_length_data_mends.rst``
   * - 52
     - 11534a1
     - views; sign-off
     - -1,789
     - -6,502
     - +7.03
     - 0
     - 0
     - 62,381 with macros
     - ``51_length_data_mends.rst``
   * - 53
     - d785476
     - views; sign-off
     - -1,710
     - -6,548
     - +5.29
     - 0
     - 0
     - 62,429 with macros
     - ``53_data_decoders.rst``

RTL freeze
----------

The RTL is frozen at commit 16188b3, whose RTL is that of commit a254701 (run 11). The changes for setup that run 13 tried and could not route are not part of it, and the delimiter's per-beat loop keeps its miss, which seven attempts (runs 06, 07, 12 and 25) did not close. The freeze fixes the outline at 694.332 by 138.780 um (96,359 um\ :sup:`2`, 5.003:1), which the floorplan stage derives from the frozen RTL's synthesis at 62% utilization (``doc/specification.rst``, Floorplan). A later RTL change needs a reason from a report, a review row or a failing test, and its run record names it. Commit 852c77f is such a change: it gives ``desc_valid`` and ``rec_valid`` reset synchronizers of their own, for review row L14 and the ``rec_valid`` miss of run 26 (``27_reset_copies_and_padding.rst``). The outline stays that of the freeze, which the settings now hold (commit 45f0ca9). The run 13 changes were tried again on top of it (run 34) and taken out again (commit 4ee3cfa).

The RTL is frozen again at commit cb18c85, after the mends of review rows L21 to L31, which make its synthesis about 17,000 cells larger. The outline is derived again from it at 62% (706.536 by 141.480 um, 4.994:1), and the floorplan stage's report gives 61.79% (run 50). Commit 11534a1 changes the frozen RTL for review rows L32 to L35, about 1,200 cells in synthesis, and keeps the outline, at which the floorplan stage gives 62.01% (run 52). Commit d785476 changes it for review row L36, about 2,000 cells fewer in synthesis, and keeps the outline, at which the floorplan stage gives 61.98% (run 53).
