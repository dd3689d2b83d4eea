Run 48: tenth delimiter attempt, by unit synthesis
===================================================

The tenth attempt builds on the ninth (run 45). A beat waits three cycles in the lookahead's wait stage for its context fetch, so the marks that depend on the beat alone are now formed there and travel beside it to the delimiter. S4 and S5 then take the length decoders, and S5 also finds what S6 used to scan for in each beat. S6 no longer reads the SOH mask on its critical paths, but the delimiter still misses 740.7 ps by 0.30 to 0.35 ns in the build for speed, which is no better than the ninth attempt, and the loops that set the period (S6 from its pass start and entry piece, and S7) are unchanged. The balanced build is 40 to 80 ps better than the ninth attempt's by the layout estimate. It is not good enough. The candidate, with the ninth and eighth attempts under it and its specification changes, is kept as ``runs/48_delimiter_attempt10.patch``, written by ``git diff`` against commit 113ca5e.

Changes
-------

* The lookahead marks the beat in its wait stage, one step per cycle: byte classes and tags (code, digit run, tag framing) in the first cycle, the fields that take a decoder in the second, and the picks of the three decoders with their value starts in the third. The marks are formed by functions of ``fse_parse_pkg`` (``mark_bytes``, ``mark_tags``, ``mark_decoders``, ``mark_picks``) and reach the delimiter as ``in_marks``. The latency and the throughput are those of the ninth attempt.
* S4 takes the digits at each decoder's value start and pairs them, and reads the digits at the beat start. S5 adds up the decoded values and checks them against ``max_body``, which S6 did before.
* Ahead of S6, the entering beat (from S5 or the wait buffer) is scanned for the next SOH at or after every position and the two free positions before every position. S5 also gives the one-hot position of each decoder, the SOH that ends its value and the body end that a BodyLength value gives. S6 reads all of these from registers.
* The SOH search of S5 starts from a default (the final version). Without it synthesis warned that ``s6_value_stop`` and ``s6_body_end`` may carry an unknown into the netlist, because the search had a path, never taken, that left its result unset.
* ``doc/specification.rst`` gives the marks in the stage table and the unit table.

Three further changes were built and dropped, because the build for speed came out slower than the first version (926, 917, 922, 916 and 933 ps at seeds 1 to 5), the candidate before the default of the SOH search:

.. list-table::
   :header-rows: 1

   * - Change
     - Period, build for speed (ps)
     - Worst slack at 740.7 ps (ps)
     - Regression
   * - A copy of ``wait_full`` for the choice of the entering piece and a copy of ``queue_read`` for the S7 counts
     - 943, 936 (seeds 1 and 2)
     - -419, -320
     - 10 seeds at 8 lanes
   * - The binary value of the beat-start digits moved from S4 into S5
     - 976, 974, 961, 964, 964 (mean 968)
     - -361, -333, -312, -351, -385 (mean -348)
     - 10 seeds at 8 lanes
   * - The same, with the first cut of S7 found by a prefix OR and its counts gathered by an OR
     - 966, 962, 976, 976, 1,000 (mean 976)
     - -374, -315, -348, -343, -312 (mean -338)
     - 10 seeds at 8 lanes

The spread between seeds of one text is 40 to 80 ps here and reached 100 ps in run 45, so the register copies, with two seeds, could not be told apart from the first version. The second and third changes have the longer period at every seed. Moving the binary value into S5 took S4 off the top of the list but left S7 and S6 slower, which shows how the groups move together while the clock is out of reach.

Results
-------

Unit synthesis of ``fse_delimiter`` alone with eight lanes, the slow-corner libraries and the flow's dont-use list, with a clock of 740.7 ps, 20 ps of setup uncertainty and the ports at 0 ps from the clock, by the script and constraints of run 45, which are kept in the build folder and not in the repository. The marks reach the delimiter from lookahead registers, so an input delay of 0 ps is the real case for ``in_marks``. The ninth attempt's figures are those of run 45.

.. list-table::
   :header-rows: 1

   * - Figure, seeds 1 to 5
     - Ninth attempt
     - Tenth attempt, first version
     - Tenth attempt, final version
   * - Balanced build, worst slack by the layout estimate (ps)
     - -462, -534, -545, -505, -513 (mean -512)
     - -456, -388, -416, -427, -469 (mean -431)
     - -512, -462, -444, -448, -477 (mean -469)
   * - Balanced build, worst slack of the timing report (ps)
     - -653, -707, -659, -752, -617 (mean -678)
     - -722, -605, -554, -651, -674 (mean -641)
     - -640, -578, -635, -638, -571 (mean -612)
   * - Balanced build, cells (mean)
     - 70,975
     - 70,199
     - 70,152
   * - Registers
     - 8,366
     - 9,453
     - 9,453
   * - Build for speed, period by the layout estimate (ps)
     - 919, 904, 930, 927, 951 (mean 926)
     - 926, 917, 922, 916, 933 (mean 923)
     - 966, 970, 990, 955, 978 (mean 972)
   * - Build for speed, worst slack at 740.7 ps (ps)
     - -294, -324, -291, -344, -324 (mean -315)
     - -279, -280, -300, -319, -320 (mean -300)
     - -337, -374, -329, -354, -368 (mean -352)
   * - Build for speed, cells (mean)
     - not recorded
     - 73,855
     - 73,737

The two texts of the tenth attempt differ only in the default of one search in S5, which lies on none of the worst paths, yet the build for speed moved by 50 ps in the mean and the worst groups changed order. The figures of one text therefore carry an error of about 50 ps beyond the spread between seeds, and the tenth attempt cannot be told apart from the ninth.

The lookahead, which is the same in both texts, was synthesized alone in the same way (balanced build at the clock), to count the marks and time their paths. Its worst paths run from ``wait_decodes`` to ``wait_marks``, the decoder picks, and from ``stage`` to ``wait_tags``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lookahead of the ninth attempt, seed 1
     - Tenth attempt, seeds 1 to 5
   * - Cells
     - 4,348
     - 12,858, 12,636, 12,535, 12,549, 12,882 (mean 12,692)
   * - Registers
     - 1,291
     - 2,642
   * - Worst slack by the layout estimate (ps)
     - +16
     - +1, +6, +2, +1, +1
   * - Worst slack of the timing report (ps)
     - 0
     - -14, -1, -16, -3, -12

The marks add about 8,300 cells and 1,351 registers to the lookahead. The decode marks of the last wait register (64 bits) have no reader in the whole block and are counted here only because the unit keeps its outputs.

The whole block was synthesized once with the flow's script, to count it: 168,732 cells, 27,178 registers and 59,600 um\ :sup:`2` of cells, against 161,408 cells, 24,769 registers and 58,394 um\ :sup:`2` for the ninth attempt by the same script (7,324 cells, 2,409 registers and 1,206 um\ :sup:`2` more). Its estimate misses the clock by 416 ps, with the worst path from a converter lane into the checksum table, because the script bounds the paths into the delimiter apart.

Worst path by group in the build for speed, seed 1 (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Ninth attempt
     - Tenth attempt, final version
   * - S6 loop into its state
     - -293 (``s6_soh`` to ``table_piece``)
     - -337 (``pass_start`` to ``loop_piece``), -326 to ``entry_piece``
   * - S6 into S7
     - -294 (``s6_soh`` to ``queue_slot``)
     - -336 (``pass_start`` to ``queue_slot``)
   * - Choice of the entering piece
     - not the worst path into any register
     - not the worst path into any register
   * - Hold of the S6 input registers by the second segment of a beat
     - not listed
     - -291 (``pass_start`` to ``s6_second_position``)
   * - S7 pass loop
     - -282 (``queue_read`` to ``other_base``)
     - -311 (``queue_read`` to ``other_base``)
   * - Reports and compaction into the outputs
     - -175 (S8)
     - -138 (``s8_read`` to ``out_check_value``)
   * - S4, the beat-start digits
     - -242 (S4 tag marks)
     - -333 (``in_marks`` to ``s5_lead_value``)
   * - S4, the decoder digits
     - -266 (S5 decoders)
     - -282 (``in_marks`` to ``s5_decoder_pairs``)

.. code-block:: text

   Endpoint loop_piece[6]$_DFFE_PP_/D, slack -336.9454, from pass_start[4]$_SDFFE_PP0P_/CLK
   Endpoint queue_slot[1][1367]$_DFFE_PP_/D, slack -336.2729, from pass_start[4]$_SDFFE_PP0P_/CLK
   Endpoint s5_lead_value[15]$_DFFE_PP_/D, slack -333.0845, from in_marks[438]

The S6 paths now start at ``pass_start`` and the entry piece, not at ``s6_soh``, because the SOH scans are registers. In the first version at the same seed the order was S4 (-279), S7 (-267) and S6 (-254).

With the period left free, the build for speed of the first version reports 1,760 ps at seeds 1 and 2, against 1,810 ps for the ninth attempt at seed 1. These figures are far from the periods of the layout estimate above and from run 31's 1,010 ps, whose options were not recorded, so they are given only as a comparison between the two attempts.

Regression and bench
--------------------

The unit regression of run 45 runs the committed delimiter of ``main`` and the candidate side by side in Verilator on the same random FIX traffic. Its wrapper gives the candidate the marks of ``mark_beat``, the same package functions that the lookahead applies in three steps, in the cycle of the beat, which is what the lookahead's registers give the delimiter. Every pass must come exactly two cycles after the committed one, as for the ninth attempt.

Both texts passed 200 seeds of 30,000 bytes at each of 2, 5, 8 and 10 lanes, with every pass at the same offset of two cycles. The counts of passes are those of run 45, because the traffic and the outputs are the same.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Seeds passed
     - Passes compared
   * - 2
     - 200 of 200
     - 372,602
   * - 5
     - 200 of 200
     - 351,714
   * - 8
     - 200 of 200
     - 351,558
   * - 10
     - 200 of 200
     - 351,558

Seven of eight one-line mutants of the first version failed, each run on 20 seeds: no leading-zero check in ``mark_tags`` (8 lanes, 20 of 20), a late BodyLength given to a decoder one rank too late in ``mark_picks`` (8 lanes, 20 of 20), the SOH of byte 31 left out of the next-SOH scan (8 lanes, 20 of 20), a body end one byte late (8 lanes, 20 of 20), a decoder placed at its position without its valid bit (8 lanes, 20 of 20), BodyLength marked in place of BeginString in the free-position scan (8 lanes, 20 of 20) and a lane limit one higher after a cut (2 lanes, 13 of 20). The second free position taken without the check that a first one lies before it survived all 20 seeds. That mutant cannot change an output: without a first free position the scan gives position 0, which never lies above the window.

The project bench passed 12 of 12 with both texts, with a beat rate of 102. Its 16 tag-10 records took 19.9 to 23.9 core cycles from the TCP accept to ``rec_valid``, against bounds of 21.7 to 27.7 that include the crossing, as in run 45.

Not run
-------

There is no layout, equivalence, scan or sign-off run of the candidate. The regression checks the marks through the package functions in one step, so only the bench checks that the three wait registers of the lookahead line up with the beat. The marks' registers have no reset, like the wait stage's data registers that they follow. The four-state reset check of the whole block (the simulation of ``make xcheck``, run by hand into the build folder) passed with 2,741 samples and none unknown. The context pipeline model and the table life are as unchecked as in run 45. The check of ``max_body`` on decoded values moved from S6 to S5, so a change of ``max_body`` while beats are in flight takes effect a cycle earlier for them. The regression fixes ``MAX_BODY`` for each seed and does not see this.

Why it is not good enough
-------------------------

* The delimiter still misses 740.7 ps by about 0.35 ns in the build for speed and by about 0.47 ns in the balanced build by the layout estimate. Moving the beat's own work out of S4 to S6 did not shorten the loops that set the period: the S6 loop from its pass start and entry piece, and the S7 pass loop. The beat-start digits of S4 now lie with them, within about 55 ps.
* The marks leave the lookahead's paths at the clock with no margin (-16 to -1 ps on the timing report), so placement will likely add a miss there.
* The whole block is 7,324 cells and 2,409 registers larger than with the ninth attempt, which was already too large for the frozen outline.
* S6 still holds its own input registers for the second segment of a beat, and the hold now also reaches the new scan registers.
* The selection of field starts, the beat end and each length's segment end from candidates per SOH rank of the window end was not built. The S6 loop now starts at ``pass_start`` and the entry piece, and this selection is the change that would shorten it.
