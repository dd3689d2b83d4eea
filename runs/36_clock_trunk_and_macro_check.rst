Run 36: a core_clk trunk, and a second check of the macro clocks
==================================================================

The core clock tree misses both of its limits: 519.9 ps of insertion against 380 ps and 72.1 ps of skew against 60 ps after the ECO stage of run 24. This record covers a study of a designed trunk, which did not shorten the tree, and the change that the study led to, which brings skew within its limit.

Where the time goes
-------------------

The clock path to the latest register of run 24, at the slow corner with derates:

.. list-table::
   :header-rows: 1

   * - Cell
     - Place (um)
     - Arrival at its input (ps)
   * - Port buffer ``BUFx24``
     - (2, 15)
     - 22.7
   * - Two repair buffers
     - (97, 56), (192, 89)
     - 67.9, 116.5
   * - Root mux ``u_core_clock_mux.u_select``
     - (311, 99)
     - 171.1
   * - Root buffer and five tree levels
     - 311, 216, 141, 191, 111, 147
     - 201.4 to 466.8
   * - Register in the delimiter
     - (128, 90)
     - 519.9

The placer leaves the mux beside its pin, and the tree builder moves it to the middle of its sinks at x 311 um, so the clock runs 300 um east before the tree begins and the tree then comes back west. Below the root the levels zig-zag where the builder's clusters mix the datapath region with the band. In run 24 the registers spread over only 47.5 ps (472.4 to 519.9 ps). The skew of 72.1 ps came from plain macros that the ECO stage had padded in steps of 33 to 42 ps and never measured again: ``u_record.u_hold_row0_col1`` at 447.8 ps, ``u_record.u_hold_row1_col1`` at 454.9 ps and ``u_fifo.u_ram0`` at 463.7 ps.

The routed and extracted clock wire costs 0.58 to 0.65 ps/um on M6 with plain spacing in the band (a ``BUFx24`` every 104 um, 61 to 68 ps a hop), and 0.38 ps/um on the best hops of run 24. The farthest registers lie at least 736 um from the ``core_clk`` pin, so the wire alone costs 280 to 330 ps, and with the port, the mux and one tree below a tap the insertion comes to about 430 to 480 ps. The plan's budget of 110 ps to the centre assumes 0.31 ps/um. With the pin on the west edge and single-width wires, 380 ps does not look reachable on this floorplan.

Trunk trials
------------

These ran at four threads on the flow of commit 47b6368. The figures at the tree stage and after routing are from the flow's sink report and ``scripts/clock_tree.py``, and the ECO figures from the ECO stage's own sample of every eighth register.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tree stage insertion, skew (ps)
     - After routing (ps)
     - Result
   * - Committed tree
     - 487.4, 37.8
     - 513.0, 101.5 (run 24)
     - 519.9, 72.1 after the ECO stage
   * - Mux held beside its pin, tree by the builder
     - 509.9, 36.8
     - not run
     - 22 ps later at the tree stage
   * - Mux held, ``BUFx24`` trunk along the band with nine taps, builder below the taps only
     - 686.1, 35.6
     - 660.9, 88.3
     - the tree stage pads early taps on an estimate that prices the trunk 30 to 45% slower than routed
   * - Core and scan clock pins moved up to the band
     - 626, 43
     - not extracted
     - 129 router markers in the parser region, dropped
   * - Trunk with double spacing, taps balanced again on extracted wires in the ECO stage
     - 681.0, 45.3
     - 606.1, 142.9
     - registers at 494 ps on average, but 45 router markers in the parser region after the ECO stage's second pass, then 974, stopped
   * - Double spacing only east of the parser region
     - 681.0, 45.3
     - 646.8, 131.0
     - registers at 547 ps on average, later than the committed tree; setup -2,025 ps at routing, and in shift the setup after repair fell from +57.5 to -7.8 ps

No trunk variant came out earlier than the committed tree, and every one cost setup at the tree stage (-1,853 to -1,869 ps against -1,818 ps), so the trunk is not taken.

Second check of the macro clocks
--------------------------------

The ECO stage now measures the register mean again on the wires of its second pass and brings every macro clock back into the registers' range, and the context macros back to their scheduled offset, with the same padding and feed moves as its first check. The check is a procedure that the stage calls twice. A macro whose clock the second check delays gets its inputs' hold repaired again before the changes are routed: without that, run 36's first build left ``u_record.u_hold_row1_col1`` 5.1 ps short of hold at FF. The check could also remove a padding buffer and then read its name, and it walked the list of instances while changing it, which stopped the stage twice in the trials, so the name is now kept first and the macros are listed before any change.

Run 36 is the ECO stage of this change on run 32's scan database (``flow/eco.tcl`` with eight threads, from ``5_scan.odb`` and ``5_route.spef`` of run 32).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32 (one check)
     - Run 36 (two checks)
   * - ``core_clk`` insertion, skew (``scripts/clock_tree.py``)
     - 529.5 ps, 63.6 ps
     - 529.5 ps, 57.4 ps
   * - Registers in the ECO stage's sample
     - -
     - 486.5 ps on average, -14.1 to +42.5 ps
   * - Context-macro offsets
     - within 100 ps
     - -70.7 to -22.1 ps
   * - Final WNS, TNS
     - -1,891.5 ps, -7.297 us
     - -1,891.5 ps, -7.297 us
   * - Hold at FF
     - +5.04 ps
     - +5.04 ps (-3.36 ps without the last hold round)
   * - Router markers, pins over the slew limit
     - 0, 0
     - 0, 0
   * - Hold-buffer share, SLVT share
     - 0.94%, 18.19%
     - 0.95%, 18.18%

The second check padded ``u_record.u_hold_row1_col1`` once more (at -16.7 ps) and moved one other macro. Run 36's routed netlist was proved equal to the RTL (``make equivalence``, exit 0), its scan shift run passes on all 16 chains, and the floorplan, synchronizer and hold-area checks pass.

Run 37 is ``signoff run signoff/fse.toml -D build=build/r29e --only slack,electrical,clocks -j 6`` on run 36's database. Slack and electrical took 33 minutes each in parallel. Only two items fail:

.. code-block:: text

   fail setup/func/SS: -1.8635 ns (at least 0), u_parse.u_delimiter.s6_session[6]$_DFFE_PP_/QN to u_parse.u_delimiter.out_parse_piece[13]$_DFFE_PP_/D; 12314 of 44396 endpoints miss, by 7167 ns in all
   fail output_setup/func/SS: -0.11176 ns (at least 0), u_session.desc_valid$_DFFE_PP_/QN to desc_valid; 1 of 611 endpoints miss, by 0.1118 ns in all

Setup is -1.173 ns at TT and -0.810 ns at FF. Slew, the ``ring_out_`` bound in shift, recovery and shift hold pass, so the pending rows for slew and for the shift outputs are removed. The clocks check of run 37 had not ended when this record was written, so it is not counted here.

Not run on run 36: the whole sign-off (DRC, LVS, IR and the function checks were last run whole on run 22), the views and the GDS. The ECO stage ran from the command line with the flow's environment rather than through ``make``, and a later edit changed only the format of one of its log lines. The trunk trials ran at four threads on the flow of commit 47b6368 and were judged from the ECO stage's own sample, not from the clock check, and one of them (double spacing only east of the parser region) did not finish its ECO stage.
