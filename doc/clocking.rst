Clocking
========

The block has three functional clocks. Each enters at the west edge and passes a root mux (``fse_clock_mux``) that selects ``scan_clk`` in shift mode, so every tree starts at a mux output. ``make cts`` builds the trees on the placed design, hangs the macros on them, schedules the context macros early and repairs setup and hold with the slow (SS) and fast (FF) libraries loaded together. ``make eco`` measures the macro clocks again on the routed and extracted design and brings back those that have drifted.

Every figure in this chapter comes from run 10 (``runs/10_clock_retune.rst``). A figure marked 4_cts was read after the clock tree stage on placement estimates, and one marked 6_final after the ECO stage on extracted parasitics. Latencies are late arrivals at the slow corner with the 5% late derate, in ps.

Building the trees
------------------

The tree builder gets the SLVT buffers ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f``, a ``BUFx24`` at the root and a skew bound of 40 ps. Copies of gates in the clock network are not allowed, so the root muxes stay as the netlist has them and the equivalence check pairs them directly. Clock wires are estimated with the M5 resistance and capacitance. Note that the estimate prices the trunk by the layers on which it will be routed, whatever that setting says.

The tree builder drives the ``core_clk`` mux from the west pin through two repeaters and builds a balanced tree from it. A hand-placed trunk on M6 and M7, with the double-width rule of the plan, was tried and left out: the router drew it at single width and dropped parts of it to M3 and M4, and the routed insertion delay came out at 559 ps, against 492 ps with the tool's tree. Note that M7 runs north to south on this platform, so an east-west trunk lies on M6. Run 15 tried the trunk again as a rule on the tree's own nets, from the west pin down to the third level below the root mux, with the router held to M6 and M7. The router kept the layers but drew the nets at single width in short north-south and east-west steps, and the insertion delay after the ECO stage came out 12 ps later than without the rule (``runs/14_power_grid.rst``). Run 36 records a trunk of ``BUFx24`` cells along the band with nine taps, with the mux held beside its pin. None of its variants arrived earlier than the tool's tree. On routed and extracted wires a repeated clock wire costs 0.38 to 0.65 ps/um here, and the farthest registers lie at least 736 um from the pin, so the insertion limit of 380 ps does not look reachable with the pin on the west edge.

.. list-table:: Trees as built (4_cts)
   :header-rows: 1
   :widths: 20 24 14 12

   * - Clock
     - Sinks
     - Buffers
     - Levels
   * - ``core_clk``
     - 19,369 registers and macro pins
     - 409
     - 10
   * - ``tcp_clk``
     - 637
     - 17
     - 4
   * - ``ring_clk``
     - 206
     - 11
     - 4

At 6_final ``tcp_clk`` reaches its registers in 122.9 to 155.3 ps and ``ring_clk`` in 191.6 to 227.4 ps.

Macro clocks
------------

The macro clock pins are taken off the clock nets before the tree is built, because the tree builder would otherwise give the macros a tree of their own, clocked well ahead of the registers. After the tree is built, each macro gets an SLVT ``BUFx12`` of its own, placed beside the tree buffer whose input net feeds it. A macro clock pin loads 25 fF, as much as a whole leaf cluster, so a macro is never put directly on a leaf net.

A plain macro is tried on the input nets of the first three tree buffers above its leaf and kept where it arrives nearest the mean register latency. This raises the lower macro of each stacked pending-range pair, whose pin lies between the two macros, far from the rows. Branches are never taken more than three levels up, because a branch near the root loads a net that thousands of registers share and makes them all later.

Skew schedule
-------------

The context macros (``u_context.u_ctx_bank*``) are clocked about 50 ps early. The target is the mean register latency less 50 ps, with the mean taken over every eighth ``core_clk`` register and measured again after the plain and the context macros are fed. Each context macro's clock buffer is tried one to three stages above its leaf and kept at the stage where it arrives latest without passing the target by more than 5 ps. ``BUFx12`` padding buffers are then added in front of the pin while the macro arrives more than 10 ps ahead of its target.

Routing delays the registers more than the macro branches, so the offsets widen after the tree stage. The ECO stage therefore measures every eighth register on the extracted parasitics first. A context macro beyond 85 ps (the 100 ps limit less a 15 ps guard) gets padding buffers toward -50 ps, and a plain macro outside the spread of the registers gets padding toward the mean. A late macro loses its last padding buffer or is fed from one level further up. In run 10 the ECO stage padded three context macros (bank1_lo at -85.0, bank2_hi at -90.4 and bank7_hi at -86.9 ps) and eleven plain macros. No other offset is used. The same check runs a second time on the extracted wires of the ECO stage's second pass, because the repairs and reroutes after the first check moved some macros by 20 ps or more, and a macro that it makes later gets its inputs' hold repaired again. In run 24, with one check, three plain macros stood 9 to 25 ps ahead of the earliest register and set a skew of 72.1 ps. With both checks run 36 measured 57.4 ps (``runs/36_clock_trunk_and_macro_check.rst``).

The table lists each context macro (under ``u_context``) with its latency and its offset from the mean register latency of the same report: 445.9 ps at 4_cts and 472.9 ps at 6_final. ``build/fse/reports/skew_schedule.txt`` holds the schedule as the last stage wrote it. All values are in ps.

.. list-table:: Context macro offsets
   :header-rows: 1
   :widths: 20 12 12 12 12 32

   * - Macro
     - Latency (4_cts)
     - Offset (4_cts)
     - Latency (6_final)
     - Offset (6_final)
     - Reason
   * - ``u_ctx_bank0_hi``
     - 390.9
     - -55.1
     - 407.9
     - -65.1
     - Fetch path, bank input hold
   * - ``u_ctx_bank0_lo``
     - 389.7
     - -56.2
     - 425.1
     - -47.8
     - Fetch path, bank input hold
   * - ``u_ctx_bank1_hi``
     - 397.9
     - -48.1
     - 413.3
     - -59.6
     - Fetch path, bank input hold
   * - ``u_ctx_bank1_lo``
     - 399.5
     - -46.4
     - 405.5
     - -67.5
     - Fetch path, bank input hold
   * - ``u_ctx_bank2_hi``
     - 389.7
     - -56.3
     - 401.2
     - -71.7
     - Fetch path, bank input hold
   * - ``u_ctx_bank2_lo``
     - 395.0
     - -50.9
     - 409.7
     - -63.2
     - Fetch path, bank input hold
   * - ``u_ctx_bank3_hi``
     - 434.4
     - -11.5
     - 435.7
     - -37.2
     - Fetch path, bank input hold
   * - ``u_ctx_bank3_lo``
     - 433.8
     - -12.1
     - 436.2
     - -36.7
     - Fetch path, bank input hold
   * - ``u_ctx_bank4_hi``
     - 412.6
     - -33.3
     - 425.3
     - -47.6
     - Fetch path, bank input hold
   * - ``u_ctx_bank4_lo``
     - 421.8
     - -24.1
     - 432.2
     - -40.7
     - Fetch path, bank input hold
   * - ``u_ctx_bank5_hi``
     - 416.4
     - -29.5
     - 400.0
     - -73.0
     - Fetch path, bank input hold
   * - ``u_ctx_bank5_lo``
     - 405.6
     - -40.4
     - 421.0
     - -51.9
     - Fetch path, bank input hold
   * - ``u_ctx_bank6_hi``
     - 433.6
     - -12.4
     - 438.0
     - -35.0
     - Fetch path, bank input hold
   * - ``u_ctx_bank6_lo``
     - 422.3
     - -23.6
     - 433.9
     - -39.0
     - Fetch path, bank input hold
   * - ``u_ctx_bank7_hi``
     - 392.6
     - -53.4
     - 403.9
     - -69.1
     - Fetch path, bank input hold
   * - ``u_ctx_bank7_lo``
     - 400.2
     - -45.7
     - 391.4
     - -81.5
     - Fetch path, bank input hold

The reason is the same for every entry. The context bank read starts the fetch path, so an early clock gives that path the time, and the same offset meets hold on the bank inputs without delay cells.

Shift mode
----------

In shift the three root muxes pass ``scan_clk`` to their trees, and the tester times the scan ports from the mean ``scan_clk`` arrival at the registers. Every chain stays in one clock domain, but the port registers of the ``tcp_clk`` and ``ring_clk`` chains sit on short trees and the ``core_clk`` mux lies at the trunk, 311 um from the west pins. The scan stage (``make scan-hold``, ``flow/scan_hold.tcl``) therefore balances the three trees for shift on the routed design, before it repairs timing under the shift constraints:

* Every buffer between the ``scan_clk`` pin and a mux input becomes an SLVT ``BUFx16f``. In func ``scan_clk`` carries no clock, so design repair had buffered that net with small cells, and the ``core_clk`` mux took ``scan_clk`` 767 ps after the pin.
* ``HB4xp67`` delay cells go in front of the ``scan_clk`` input of the ``tcp_clk`` and ``ring_clk`` muxes, one at a time, until the port registers of those chains reach the mean register arrival at SS. The delay sits on the mux input that only shift uses, so func timing does not change.
* Setup is then repaired under the shift constraints, which bound every functional port to 1,000 ps, and hold at the scan ports. The setup repair only adds buffers and sizes cells up, because the threshold swaps that it made for shift slowed func paths (run 22, ``rec_valid``).

.. list-table:: Scan clock arrival at SS before and after balancing (run 20, ps)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Registers
     - Before
     - Buffers strengthened
     - Delay cells added
   * - Mean of every eighth register
     - 1,053.3
     - 686.1
     - 708.6
   * - Port registers of the ``core_clk`` chains
     - 1,089.1
     - 708.0
     - 708.9
   * - Port registers of the ``tcp_clk`` chain
     - 235.6
     - 190.5
     - 717.1 (six cells)
   * - Port registers of the ``ring_clk`` chain
     - 203.5
     - 158.7
     - 686.4 (six cells)

The delay cells shrink to about half at FF, where the register trees shrink to about three quarters, so at FF the ``tcp_clk`` and ``ring_clk`` port registers stay about 200 ps ahead of the mean. Hold repair at the scan outputs takes up that difference with about five delay cells on each of the two ports, where run 16 needed about 20. Note that the hold-area check counts the twelve balancing cells as hold buffers.

Checking the tree
-----------------

You check the result with ``make layout-checks``, which runs ``scripts/clock_tree.py`` on ``build/fse/reports/final_clock_sinks.txt`` and the schedule. Insertion delay is the latest latency of any ``core_clk`` register or unscheduled macro pin, and skew is the spread of those latencies. Both are taken with the same late derate, so the early and late derates do not add to the skew. Each scheduled offset is measured from the mean register latency of the same report, and it must stay within 100 ps and carry a reason in the schedule. The timer's own ``report_clock_skew`` is written beside the sinks in ``final_clock.txt``, and it also counts the difference between the early and the late derate and the scheduled macros.

.. list-table:: Results against the limits (run 10)
   :header-rows: 1
   :widths: 40 14 23 23

   * - Figure
     - Limit
     - 4_cts
     - 6_final
   * - Insertion delay
     - 380
     - 461.1
     - 491.6
   * - Skew
     - 60
     - 46.8
     - 60.8
   * - Context offsets within 100 ps
     - 16 of 16
     - 16 of 16
     - 16 of 16

The insertion delay misses its limit. The farthest registers lie about 690 um from the west pin, which takes about 300 ps of routed wire and repeaters before any fan-out, and the distribution below the mux takes about 270 ps against the 110 ps of the plan. Routing alone widens the spread of the registers from about 19 ps at 4_cts to about 60 ps, so the skew lies at its limit and moves by about 10 ps from run to run (54.9 ps in run 08, 60.8 ps in run 10).
