Clocking
========

The block has three functional clocks. Each enters at the west edge and passes a root mux (``fse_clock_mux``) that selects ``scan_clk`` in shift mode, so every tree starts at a mux output. ``make cts`` builds the trees on the placed design, hangs the macros on them, schedules the context macros early and repairs setup and hold with the slow (SS) and fast (FF) libraries loaded together. The same figures are measured again on the routed and extracted design after ``make eco``.

Every figure in this chapter comes from one run, made on 2026-12-20 from the placed database of the full-size RTL (184,481 cells after placement), with the flow scripts as they stand here. A figure marked 4_cts was read after the clock tree stage on placement estimates, and one marked 6_final after the ECO stage on extracted parasitics. Latencies are late arrivals at the slow corner with the 5% late derate, in ps.

Building the trees
------------------

The tree builder gets the SLVT buffers ``BUFx4``, ``BUFx8``, ``BUFx12`` and ``BUFx16f``, a ``BUFx24`` at the root and a skew bound of 40 ps. Copies of gates in the clock network are not allowed, so the root muxes stay as the netlist has them and the equivalence check pairs them directly. Clock wires are estimated with the M5 resistance and capacitance, which is far lower than the platform's default for clocks. Note that the estimate prices the trunk by the layers on which it will be routed, whatever that setting says.

The tree builder moves the ``core_clk`` mux to the centre of its sinks, drives it from the west pin through three repeaters, and builds a balanced tree from there. This is the trunk-to-centre structure of the specification, but on the layers and with the non-default rule that the tool chooses. The M7 double-width trunk is not drawn by hand.

.. list-table:: Trees as built (4_cts)
   :header-rows: 1
   :widths: 16 20 16 12 36

   * - Clock
     - Sinks
     - Buffers
     - Levels
     - Latency by the tree builder, without derate
   * - ``core_clk``
     - 23,360 registers, 35 macro pins
     - 693
     - 11
     - 410.5 to 417.5 ps
   * - ``tcp_clk``
     - 635 registers, 5 macro pins
     - 14
     - 4
     - 130.1 to 135.2 ps
   * - ``ring_clk``
     - 204 registers
     - 24
     - 7
     - 242.7 to 244.9 ps

Macro clocks
------------

The macro clock pins are taken off the clock nets before the tree is built, because the tree builder would otherwise give the macros a tree of their own, clocked well ahead of the registers. After the tree is built, each macro gets an SLVT ``BUFx12`` of its own, placed beside the tree buffer whose input net feeds it. A plain macro is fed from the input net of its nearest leaf buffer, so it arrives with the registers. A macro clock pin loads 25 fF, as much as a whole leaf cluster, so a macro is never put directly on a leaf net.

A plain macro that still arrives more than 20 ps after the mean register latency is fed from one stage further up. This catches the lower macro of each stacked pending-range pair, whose pin lies between the two macros, far from the rows.

Skew schedule
-------------

The context macros (``u_context.u_ctx_bank*``) are clocked about 50 ps early. The target is the mean register latency less 50 ps, with the mean taken over every eighth ``core_clk`` register. Each context macro's clock buffer is tried on the input nets of the tree buffers one to five stages above its leaf, and kept at the stage where it arrives latest without passing the target by more than 5 ps. The wire from a far tree buffer can cost more than the stages that it skips, so the highest stage is not always the earliest. ``BUFx12`` padding buffers are then added in front of the pin (``insert_buffer -load_pins``) while the macro arrives more than 10 ps ahead of its target. No other offset is used, and every offset must stay within 100 ps.

The table lists each context macro (under ``u_context``) with its latency and its offset from the mean register latency of the same report: 443.5 ps at 4_cts and 474.0 ps at 6_final. All values are in ps.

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
     - 388.5
     - -55.1
     - 402.0
     - -71.9
     - Fetch path, bank input hold
   * - ``u_ctx_bank0_lo``
     - 390.9
     - -52.6
     - 387.9
     - -86.1
     - Fetch path, bank input hold
   * - ``u_ctx_bank1_hi``
     - 389.2
     - -54.3
     - 402.6
     - -71.4
     - Fetch path, bank input hold
   * - ``u_ctx_bank1_lo``
     - 381.1
     - -62.4
     - 392.6
     - -81.3
     - Fetch path, bank input hold
   * - ``u_ctx_bank2_hi``
     - 421.3
     - -22.2
     - 465.8
     - -8.1
     - Fetch path, bank input hold
   * - ``u_ctx_bank2_lo``
     - 444.3
     - +0.8
     - 476.5
     - +2.5
     - Fetch path, bank input hold
   * - ``u_ctx_bank3_hi``
     - 388.1
     - -55.5
     - 410.1
     - -63.9
     - Fetch path, bank input hold
   * - ``u_ctx_bank3_lo``
     - 381.4
     - -62.2
     - 404.8
     - -69.2
     - Fetch path, bank input hold
   * - ``u_ctx_bank4_hi``
     - 382.1
     - -61.5
     - 400.6
     - -73.4
     - Fetch path, bank input hold
   * - ``u_ctx_bank4_lo``
     - 380.1
     - -63.4
     - 346.2
     - -127.7
     - Fetch path, bank input hold
   * - ``u_ctx_bank5_hi``
     - 385.7
     - -57.8
     - 396.6
     - -77.4
     - Fetch path, bank input hold
   * - ``u_ctx_bank5_lo``
     - 381.4
     - -62.1
     - 375.6
     - -98.4
     - Fetch path, bank input hold
   * - ``u_ctx_bank6_hi``
     - 393.0
     - -50.5
     - 380.3
     - -93.7
     - Fetch path, bank input hold
   * - ``u_ctx_bank6_lo``
     - 385.8
     - -57.7
     - 397.1
     - -76.9
     - Fetch path, bank input hold
   * - ``u_ctx_bank7_hi``
     - 386.9
     - -56.7
     - 404.6
     - -69.4
     - Fetch path, bank input hold
   * - ``u_ctx_bank7_lo``
     - 386.5
     - -57.0
     - 404.1
     - -69.9
     - Fetch path, bank input hold

The reason is the same for every entry. The context bank read starts the fetch path, the block's longest, so an early clock gives that path the time, and the same offset meets hold on the bank inputs without delay cells. ``build/fse/reports/skew_schedule.txt`` holds the schedule as the clock tree stage wrote it.

Bank 2 reaches only -22 and +1 ps, because no tree buffer within five stages of its leaves lies near enough to arrive earlier. After routing, the register latency grows by about 30 ps more than the context branches do, so every offset widens, and bank 4 (low half) passes the 100 ps limit at -127.7 ps. The ECO stage does not tune the schedule again.

Checking the tree
-----------------

You check the result with ``make layout-checks``, which runs ``scripts/clock_tree.py`` on ``build/fse/reports/final_clock_sinks.txt`` and the schedule. Insertion delay is the latest latency of any ``core_clk`` register or unscheduled macro pin, and skew is the spread of those latencies. Both are taken with the same late derate, so the early and late derates do not add to the skew. The limits are 380 ps of insertion delay and 60 ps of skew. Each scheduled offset is measured from the mean register latency of the same report, and it must stay within 100 ps and carry a reason in the schedule. The timer's own ``report_clock_skew`` is written beside the sinks in ``final_clock.txt``, and it also counts the difference between the early and the late derate.

.. list-table:: Results against the limits
   :header-rows: 1
   :widths: 40 14 23 23

   * - Item
     - Limit
     - 4_cts
     - 6_final
   * - ``core_clk`` insertion delay
     - 380 ps
     - 486.3 ps
     - 510.4 ps
   * - ``core_clk`` skew, scheduled set excluded
     - 60 ps
     - 50.5 ps
     - 78.1 ps
   * - Mean ``core_clk`` register latency
     -
     - 443.5 ps
     - 474.0 ps
   * - Largest context offset
     - 100 ps
     - -63.4 ps
     - -127.7 ps
   * - Hold buffers at FF, share of cell area
     - 7%
     - 0.27% (974 cells)
     - 0.38% (1,458 cells)

The insertion delay misses its limit at this size. The current RTL has about twice the planned cells, so the tree has 11 levels for 23,360 registers on a die 720 um long, and the trunk to the centre takes about 110 ps before the mux. On the routed design the skew misses too. The extracted clock wires widen the spread of the registers alone from 20 to 60 ps, and the FIFO read clocks (``rclk``) arrive 18 ps ahead of the earliest register. Run the stage again, and read this table anew, once the register count and the die length come down to the plan.
