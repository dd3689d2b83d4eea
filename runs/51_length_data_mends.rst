Runs 51 and 52: the mends of four faults with length-prefixed data
====================================================================

Tests at the ports found four faults in the delimiter of commit 8d52d2a, the RTL of run 50, all with length-prefixed data (``doc/design_review.rst``, rows L32 to L35). Each has a bench section that fails on commit 8d52d2a and passes on commit 76d6026 (bench runs ``rawdata`` and ``garbled``). The mends went into one layout. The same runs carry a flow change for the hold miss of sign-off on run 50 at the ``ring_in_frame`` inputs.

Mends and their cost
--------------------

Three mends add almost nothing: the marks of fields after a message end read the byte before each position (L32), a tag 8 after a data length is a BeginString (L33), and a carried data length keeps 17 bits, in the context entry's one spare bit (L34).

For L35 the first mend gave every BodyLength, data-length and CheckSum tag of a beat a decoder of its own. Such tags start at least three bytes apart, so eight decoders cover any beat. Synthesis then gave 161,985 cells in the flat netlist, over the ceiling of 160,000, with the delimiter at 64,226 cells against 55,594. The mend that was kept leaves three decoders and cuts a pass before a field that has none. The last stage then has its beat framed again from the cut (a redo, one bubble cycle) while the next beat waits, so the next three such fields get the decoders. It costs about 1,200 cells. The synthesis of the same RTL at three and five decoders, without the redo, gave 155,509 and 158,576 cells.

Run 51: the BeginString test in the pass loop
---------------------------------------------

Run 51 builds commit b5c2021 at eight threads. Placement reached -1,981 ps against run 50's -1,725 ps, and routing -2,193 ps. The worst paths run, as before, from the pass state through the window and the field marks to the next pass state. The new test for a BeginString at the pass start took the class of a continued tag, which the tag decode forms late, into the pending flag at the head of that loop. Commit 11534a1 reads a continued tag 8 from the carried digits and the first byte instead, and run 51 was stopped in the ECO stage.

Run 52
------

Run 52 builds commit 11534a1 from an empty folder at eight threads, through the views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 50
     - Run 52
   * - Cells in the flat netlist
     - 152,962
     - 155,259
   * - Utilization at the floorplan, after the ECO stage
     - 61.79%, 64.61%
     - 62.01%, 64.77%
   * - Placed WNS, TNS
     - -1,725 ps, -5.41 us
     - -1,765 ps, -5.87 us
   * - Final WNS, TNS
     - -1,664 ps, -5.82 us
     - -1,789 ps, -6.50 us
   * - Hold at FF in the flow
     - +7.12 ps
     - +7.03 ps
   * - Router markers, antenna
     - 0, 0
     - 0, 0
   * - Clock insertion, skew
     - 504.9 ps, 35.5 ps
     - 515.4 ps, 32.7 ps
   * - Context offsets
     - -81.7 to +2.6 ps
     - -71.1 to +13.8 ps
   * - Context fetch, worst bank after the ECO stage
     - +134.8 ps (bank 0)
     - +84.7 ps (bank 0)
   * - Hold buffers, SLVT share
     - 0.71%, 17.38%
     - 0.60%, 19.24%

The worst paths after routing are still those of the delimiter's per-beat loop. No probe of the slack by unit was made on run 52.

The ring inputs
---------------

Sign-off on run 50 missed hold at FF by 4.5 ps on 16 ``ring_in_frame`` inputs. It times a port from the register nearest the mean arrival of its clock at each corner alone, and at FF that was a ring synchronizer flop 44 ps ahead of the ``ring_in_frame`` flops, while the ECO stage, with both corners loaded, reported them above +7 ps. The ECO stage now repairs the ring inputs' hold against an arrival 50 ps earlier than the constraint gives and restores the constraint before its final report (commit b5c2021, ``ring_input_hold_guard`` in ``flow/settings.tcl``). A ring input has 3 ns for setup.

Checks on run 52
----------------

The sign-off command ran on run 52 in three parts, one after another or side by side as memory allowed, since a whole run on run 50 had not ended in 2 hours 47 minutes: the logic, layout, deck and timing checks at five jobs (from 20:03), the lock, design, bench and coverage checks at commit 76d6026, which adds the bench sections, and the mutant, gate-level simulation and goal checks. Its lines::

    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 99 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  lvs          7 of 7 items passed, 1139 s
    PASS  grid         7 of 7 items passed, 1864 s
    PASS  crossings    7 of 7 items passed, 2644 s
    PASS  drc          3 of 3 items passed, 3007 s
            note: the deck ran on 213 of the die's 1065 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 3148 s
    PASS  power        6 of 6 items passed, 3799 s
    FAIL  electrical   7 of 13 items passed, 5960 s
            fail slew/func/SS: 1 pins over; worst load_slew84568/A 0.479 ns (at most 0.32)
    PASS  parasitics   3 of 3 items passed, 5968 s
    FAIL  slack        36 of 40 items passed, 5972 s
            fail pending/hold/func/FF: nothing fails under the pending row fse:slack:hold/func/FF: remove the row
            fail setup/func/SS: -1.7701 ns (at least 0), ...; 10815 of 47748 endpoints miss
            fail setup/func/TT: -1.1437 ns (at least 0), ...
            fail setup/func/FF: -0.81725 ns (at least 0), ...
    PASS  corners      11 of 11 items passed, 5973 s
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        18 of 18 items passed, 1040 s
    PASS  coverage     3 of 3 items passed, 1063 s
    figures: bench_beat_rate_pct=102
    PASS  gatesim      24 of 24 items passed, 2458 s
    PASS  mutants      2 of 2 items passed, 3721 s
    ERROR goals        0 of 1 items passed, 0 s
            error bench_beat_rate_pct: this run measured no figure bench_beat_rate_pct

Hold at FF now passes in func, with +6.2 ps at the worst endpoint, so the ring inputs' pending row is removed. Coverage is 99.7% of lines and 98.7% of branches. The mutant checks catch 27 of 30 and 17 of 20. Survivors 6, 15, 23, 106 and 107 are those of run 50, and survivor 108 (a bit of the parser's table age inverted) is new. None of them has a new test yet. The goal check was run apart from the bench, which measures the figure, so it could not judge it: the bench part gave 102% against the goal of 100%, and the goal check itself did not pass.

The pin over its slew limit is the input of a repair buffer, 21.6 um east of the BUFx12f that drives it near the north edge. The router took that net down through the band and back, and the ECO stage's final report shows the pin at 496 ps against its own limit of 288 ps. The stage upsizes the driver of such a pin but does not route its net again, so the miss is in ``signoff/pending``.

The macro check passed after 9,271 s. The placement, routing, static IR drop, clock, constraint and exception checks had not reported at 23:00, three hours after the first part started, and were left running, so their results on run 52 are not recorded here and ``runs/signoff.csv`` was not written.

Of the own checks on run 52, ``make equivalence`` exits 0, ``make scan-shift`` passes (16 chains, 21,838 flops), ``make xcheck`` passes, the floorplan, synchronizer placement, hold-area and SLVT checks pass, and only the clock tree check fails (insertion 515.4 ps against 380). No ECO was made on run 52's routed database.
