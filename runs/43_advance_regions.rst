Runs 43 and 44: the run 42 candidates together, through routing and sign-off
=============================================================================

Run 42 built four RTL candidates for the paths outside the delimiter, each alone and only as far as placement. This run takes all four into the RTL in the order of run 42's list (the advance registered once per region, the lane and checksum lookups from registers, the captured fields selected by slot pairs, and the FIFO head held in a pair of registers), and builds the whole flow from an empty build folder at eight threads, commit 2e84dfc. The patches applied together without a conflict. The figures below are better than run 40's at every stage, so the candidates are taken.

The bench is now built with assertions on (commit 2e84dfc). That checks the parser's rule that long text tags sit only in slots 0 and 1, on which the capture select relies. With one slot assertion reversed, all twelve runs fail with ``Assertion failed in fse_tb.dut.u_parse.g_number[2].g_numeric.short_slot_field``.

Placement by unit
-----------------

Worst setup slack of the endpoints of each unit at placement, slow corner, in ps. The run 40 column is from run 42.

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 40
     - Run 43
   * - Delimiter
     - -1,880.5
     - -1,823.3
   * - Parser registers and lanes
     - -1,094.4
     - -711.2
   * - Checksum
     - -1,172.2
     - -603.1
   * - Advance copies at the top
     - -
     - -481.9
   * - Session engine
     - -396.2
     - -144.8
   * - Context
     - -413.0
     - -129.8
   * - Capture
     - -184.0
     - -57.8
   * - Record assembly
     - -533.7
     - -55.4
   * - Ring node
     - -386.3
     - -0.5
   * - FIFO, lookahead
     - -98.0, -82.7
     - meet
   * - Endpoints that miss
     - -
     - 6,148
   * - TNS
     - -6.65 us
     - -5.47 us

The worst advance copy, ``advance[3]``, is reached from ``u_parse.out_slots`` through about 740 ps of the wait logic in the session engine and record assembly, and then through eight repeaters on about 420 ps of wire. Three of the seven copies miss by more than 250 ps.

Whole flow
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40
     - Run 43
   * - Flat cells after synthesis
     - 136,361
     - 135,713
   * - WNS, TNS at placement
     - -1,880.5 ps, -6.65 us
     - -1,823.3 ps, -5.47 us
   * - WNS, TNS after routing
     - -
     - -1,898.6 ps, -5.85 us
   * - WNS, TNS after the ECO stage
     - -1,891.5 ps, -7.30 us
     - -1,853.9 ps, -5.78 us
   * - Hold at FF after the ECO stage
     - +5.04 ps
     - +7.01 ps
   * - Router markers, antenna violations
     - 0, 0
     - 0, 0
   * - Utilization after the ECO stage
     - 64.12%
     - 64.46%
   * - SLVT share
     - 18.18%
     - 19.23%
   * - Hold buffers at FF
     - 0.95%
     - 1.02%
   * - ``core_clk`` insertion, skew
     - 529.5 ps, 57.4 ps
     - 489.2 ps, 30.2 ps
   * - Context fetch, worst bank
     - +134.7 ps (bank 3)
     - +141.5 ps (bank 2)

The routed netlist is proved equal to the RTL (``make equivalence``, exit 0), its scan shift passes on all 16 chains (20,034 flops), the four-state reset check passes (2,741 samples, none unknown), and the bench passes its twelve runs with a beat rate of 102. Every line of its twelve logs is the same as on commit 113ca5e, apart from the simulator's run-time lines. Of the own layout checks only the clock tree's insertion delay fails.

Sign-off
--------

``signoff run signoff/fse.toml --only slack,electrical -j 4`` on run 43 took 31 minutes. Setup in func is better than on run 40, and three checks that passed there now fail:

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst hold80860/Y 0.3409 ns (at most 0.32), hold80871/Y 0.3231 ns (at most 0.32)
   fail port_buffers: 1 ports meet logic with no buffer or pad between: ring_in_valid
   fail hold/shift/SS: -0.017334 ns (at least 0), scan_in[15] to u_ring.in_frame[15]$_DFF_P_/SI; 1 of 43768 endpoints miss
   fail setup/func/SS: -1.8241 ns (at least 0), u_parse.u_delimiter.loop_session[3]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[0]$_DFFE_PP_/D; 8193 of 44132 endpoints miss, by 5618 ns in all

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Run 39 (run 38's database)
     - Run 43
   * - Setup in func at SS, TT, FF
     - -1.864, -1.173, -0.810 ns
     - -1.824, -1.160, -0.801 ns
   * - Endpoints that miss at SS, their sum
     - 12,314, 7,167 ns
     - 8,193, 5,618 ns
   * - Hold in shift at SS
     - passes
     - -17.3 ps at ``scan_in[15]``
   * - Slew at SS
     - passes
     - 3 pins over, the worst 341 ps against 320
   * - Port buffers
     - passes
     - ``ring_in_valid`` has none

Each of the three new failures is a weakness that review rows L17 and L18 and run 38 had already named, which this netlist happens to expose:

* The three slew pins are ``HB1xp67`` hold cells that drive a macro input about 88 um away over the macro. The flow's own extraction reads them at 300 to 310 ps, under the limit, and sign-off at 322 to 341 ps.
* ``ring_in_valid`` is the port that L18 left without a kept buffer.
* ``scan_in[15]`` met hold in shift with 5 ps of margin when the scan stage repaired it, but the ECO stage repairs func alone, and its clock changes moved the reference register, so the flow's own view of the final database reads -10 ps there.

Run 44 repeats the flow with three fixes to the flow (commit f3d13cd): the ECO stage repairs slew to 288 ps, 90% of the limit; the scan stage repairs the scan inputs' hold against an arrival 40 ps earlier than the constraint gives; and ``ring_in_valid`` and ``ring_out_valid`` get kept buffers like the other handshake ports.

Run 44
------

Run 44 is the whole flow on commit f3d13cd at eight threads in an empty build folder. Synthesis gives the same netlist as run 43 (135,713 cells), and placement the same figures. The scan stage found 12 shift hold misses against the guard, the worst -92.2 ps, and none after its repair.

.. code-block:: text

   eco: 29 pins over their slew limit before slew round 1
   eco: 24 cells added by slew round 1
   eco: 0 pins over their slew limit before slew round 2

``signoff run signoff/fse.toml --only slack,electrical -j 4`` on run 44 passes the electrical checks, 13 of 13, and leaves setup in func as the only miss:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1794 s
   OPEN  slack        36 of 39 items passed, 1797 s
         fail setup/func/SS: -1.8171 ns (at least 0), u_parse.u_delimiter.s6_session[7]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[0]$_DFFE_PP_/D; 8306 of 44132 endpoints miss, by 5605 ns in all
   figures: period_ns=0.7407 setup_slack_ns=-1.8171 hold_slack_ns=0.006998

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 40 (sign-off run 41)
     - Run 44
   * - WNS, TNS after routing
     - -
     - -1,903.5 ps, -5.83 us
   * - WNS, TNS after the ECO stage
     - -1,891.5 ps, -7.30 us
     - -1,849.8 ps, -5.77 us
   * - Hold at FF after the ECO stage
     - +5.04 ps
     - +7.02 ps
   * - Router markers, antenna violations, overflow
     - 0, 0, 0
     - 0, 0, 0
   * - Utilization after the ECO stage
     - 64.12%
     - 64.53%
   * - SLVT share, hold buffers at FF
     - 18.18%, 0.95%
     - 19.34%, 1.02%
   * - ``core_clk`` insertion, skew
     - 529.5 ps, 57.4 ps
     - 496.0 ps, 33.1 ps
   * - Context fetch, worst bank
     - +134.7 ps (bank 3)
     - +122.0 ps (bank 2)
   * - Sign-off setup in func at SS, TT, FF
     - -1.864, -1.173, -0.810 ns
     - -1.817, -1.158, -0.804 ns
   * - Sign-off endpoints that miss at SS, their sum
     - 12,314, 7,167 ns
     - 8,306, 5,605 ns
   * - Sign-off hold
     - +4.4 ps
     - +7.0 ps

Run 44's routed netlist is proved equal to the RTL (``make equivalence``, exit 0), its scan shift passes on all 16 chains, and of the own layout checks only the clock tree's insertion delay fails. The whole sign-off then ran on run 44 (``signoff run signoff/fse.toml -D build=... -j 6 --record``). Its timing audits ran far longer than in run 41 (70 minutes for shift at SS alone), so it was stopped after 2 hours 34 minutes, before the clock, constraint, macro, routing, antenna and goal checks reported and before it wrote its figures to ``runs/signoff.csv``. Up to then it passes lock, size, structure, design, the bench, coverage, the grid, equivalence, gate-level simulation, LVS, power, DRC (196 of 980 windows), placement, crossings, electrical, parasitics, the corners and static IR drop (1.80% on VDD, 1.81% on VSS). Setup in func stays open as above, and two checks fail:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 2981 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   FAIL  rtl          5 of 6 items passed, 3723 s
         fail registers: 2898 of 19236 registers' next states differ from the RTL: u_parse.u_delimiter.emitted, u_parse.u_delimiter.loop_piece[0], ...

The new RTL changed the draw of mutants. The bench now checks what a restarted segment and a session command cost at the FIFO read (run ``latency``) and that the event counters carry into their high half (run ``registers``), and ``signoff run --only mutants`` on commit ac0b418 then catches 27 of 30 (90%) and 15 of 20 control mutants (75%). Three survivors of the first draw are not caught: a capture mask bit past the end of a value, which writes zero over zero padding, the record reset of a state whose slot is not held, and a delimiter event position that lands inside the CheckSum's own digits for half of its 26 positions. The first two were judged from the specification and the RTL, not by a run.

The RTL match leaves 2,854 delimiter registers and the ring's ``count_full`` unproved. The ring counters are unpacked arrays whose flops synthesis names by element, like the field codes that ``[[retimed]]`` already lists, so they are added there. The delimiter's RTL did not change and passed this check on run 40, and the cause for its registers is not found. The flow's own equivalence run proves the whole routed netlist equal to the RTL, and the check stays open in ``signoff/pending``. A run of the rtl check alone after the ``[[retimed]]`` change (``--only rtl -j 6``) had not finished after an hour and was stopped, so whether the change clears the check is not known.

Left open
---------

The delimiter's loop still sets the WNS, with about 3,300 of the endpoints that miss at placement. The advance copies now miss by up to 482 ps at placement, against 258 ps with the control candidate alone, because their logic starts at the parser's output registers and ends at the west end of the die. The capture select's slot rule is checked by the bench's assertions but not by the sign-off command's bench run, which by its help builds the bench with ``--binary --timing`` only.
