Run 45: ninth delimiter attempt, by unit synthesis
==================================================

The ninth attempt builds on the eighth (run 31). It takes the hold of S6 by S7's pass logic onto registers, gives the compaction of fields into lanes and slots a stage of its own (S8), and shortens S7's pass loop, the choice of the entering piece and the tag match of S4. The delimiter's depth falls by about 60 ps in a build for speed, but it still misses 740.7 ps by about 0.3 ns there and by about 0.5 ns in the balanced build at the clock, which is worse than the eighth attempt in that build. It is not good enough and is not taken. The candidate, the eighth attempt under it and its specification changes are kept as ``runs/45_delimiter_attempt9.patch``, written by ``git diff`` against commit 113ca5e.

Changes
-------

* S7 reads its segment from one of two slots, and S6 fills the other while it is free. S6 holds only while both slots are full (``queue_other_full``), and the pass logic only chooses which slot S7 reads next, so the hold of S6 and S7 by an extra pass now comes from registers. The output timing of every pass is that of the eighth attempt.
* S8 takes the reports, the byte masks and the compaction of lanes and slots from S7. It reads the segment from the slot that S7 has just left, which S6 cannot fill again before the end of the cycle, so only the pass bounds and the counts from the pass start are new registers. The delimiter is one stage longer: the tag-10 latency goes from 15 to 16 cycles, which is the limit, each stage table keeps a piece for 17 advances in seven entries, the session and record tables count their age in five bits, and the lookahead drains for 14 advances after an ingress reset. ``doc/specification.rst`` gives the new stage table and derivation (in the patch).
* S7 counts lanes, slots and events from byte 0, because every field of a segment lies at or after its start. The loop keeps the count before the pass and the limits in registers, so it compares and selects instead of counting from each pass start.
* The window sum and the continued tag of the next segment are formed for the fetched piece, each table entry and the loop piece beside the session compares, which then only choose one.
* S4 matches tags on the raw bytes, without the byte count. A code is only read where the tag lies whole inside the beat, or behind an SOH inside it.

Further changes were built and dropped, because the build for speed came out slower than the committed RTL (919, 904 and 930 ps at seeds 1 to 3):

.. list-table::
   :header-rows: 1

   * - Change
     - Period, build for speed (ps)
     - Regression
   * - Body sums and the length check as one adder each in S6
     - 988 (seed 1)
     - 6 seeds at 2 and 8 lanes
   * - The same, with the decoders' sum and length check moved into S5
     - 1,049 (seed 1), S5 the worst group
     - not run
   * - SOH search registered in S5
     - 957, 946, 966
     - 3 seeds at 2 and 8 lanes
   * - SOH search registered, and S7's counts formed on both slots before the slot choice
     - 957, 1,014, 938
     - 3 seeds at 2 and 8 lanes
   * - SOH search registered, and the body sums as one adder
     - 968, 975, 976
     - not run

The spread between seeds of one text reaches 100 ps (934 to 1,032 ps for the eighth attempt), so changes of 30 to 50 ps could not be told apart.

Results
-------

Unit synthesis of ``fse_delimiter`` alone with eight lanes, the slow-corner libraries and the flow's dont-use list, with a clock of 740.7 ps, 20 ps of setup uncertainty and the ports at 0 ps from the clock. The script and constraints are in the build folder, not in the repository. The eighth attempt was built again with the same script for the before column. Its registers match run 31 (6,289), but its cells and slacks do not (run 31 gave 65,358 cells and -401 ps at seed 1), because run 31's options were not recorded. The balanced build gives the kind of figure that earlier runs quote. The build for speed keeps the same clock but seeks its own period where the clock is out of reach, so its slacks are set against the same required time and compare the depth.

.. list-table::
   :header-rows: 1

   * - Figure, seeds 1 to 5
     - Eighth attempt
     - Ninth attempt
   * - Balanced build, worst slack by the layout estimate (ps)
     - -468, -363, -435, -489, -448 (mean -441)
     - -462, -534, -545, -505, -513 (mean -512)
   * - Balanced build, worst slack of the timing report (ps)
     - -602, -630, -611, -737, -587 (mean -634)
     - -653, -707, -659, -752, -617 (mean -678)
   * - Balanced build, cells (mean)
     - 60,115
     - 70,975
   * - Registers
     - 6,289
     - 8,366
   * - Build for speed, period by the layout estimate (ps)
     - 1,032, 1,000, 974, 934, 972 (mean 982)
     - 919, 904, 930, 927, 951 (mean 926)
   * - Build for speed, worst slack at 740.7 ps (ps)
     - -396, -332, -350, -312, -313 (mean -341)
     - -294, -324, -291, -344, -324 (mean -315)

Worst path by group in the build for speed, seed 1 (slack in ps):

.. list-table::
   :header-rows: 1

   * - Group
     - Eighth attempt
     - Ninth attempt
   * - S6 loop into its state
     - -396 (``s6_decoder_position`` to ``entry_window``)
     - -293 (``s6_soh`` to ``table_piece``)
   * - S6 into S7
     - -371
     - -294 (``s6_soh`` to ``queue_slot``)
   * - Reports and compaction into the outputs
     - -394 (S7)
     - -175 (S8)
   * - Choice of the entering piece
     - -384 (``wait_full`` to ``continued_class``)
     - not the worst path into any register, the loop's paths into ``entry_window`` are worse (-251)
   * - Hold from the S7 pass logic into S6
     - -346
     - none, the hold is a register
   * - S7 pass loop
     - -317
     - -282 (``queue_read`` to ``other_base``)
   * - S5 into S6 and the wait buffer
     - -366
     - -266
   * - S4 into S5
     - -310 (``in_bytes`` to ``s5_decode_first``)
     - -242 (``in_data`` to ``s5_decode_first``)

The worst paths of seed 1 in the build for speed:

.. code-block:: text

   eighth: Endpoint entry_window[10]$_DFFE_PP_/D, slack -396.4461, from s6_decoder_position[1]$_DFFE_PP_/CLK
   eighth: Endpoint out_body_mask[22]$_DFFE_PP_/D, slack -394.2802, from s7_pass_start[4]$_DFFE_PP_/CLK
   ninth:  Endpoint queue_slot[0][1374]$_DFFE_PP_/D, slack -293.5827, from s6_soh[31]$_DFFE_PP_/CLK
   ninth:  Endpoint table_piece[4][15]$_DFFE_PP_/D, slack -292.8672, from s6_soh[31]$_DFFE_PP_/CLK

In the balanced build the clock is out of reach, and synthesis then aims every path at what it finds in reach and builds the loop slower than for speed, so the groups move together and the larger design comes out worse there. Its worst path at seed 1 runs from ``epoch`` through the hunt and the segment end into the enables of the S6 input registers (-653 ps).

Regression and bench
--------------------

A unit regression runs the committed delimiter of ``main`` and the candidate side by side in Verilator on the same random FIX traffic: one to eight sessions, segments of 1 to 300 bytes, beats of 0 to 32 bytes with empty closing beats, two bubbles at each switch, commands that open and close sessions, data fields that hold SOH, ``=`` and digits, garbled messages, pieces of an older epoch that force hunts, and in half the seeds messages dense with short numeric fields. The advance is dropped in about one cycle of ten. The stream of passes (every output of the delimiter) must be the same, and every pass must come exactly the pipeline's two extra cycles after the committed one, so no beat takes more or fewer cycles. The parse piece is compared where the context writes it, less the field and value offset of a piece in tag mode and its data count when no data field is pending, which the parser never reads. Over the 200 seeds of 30,000 bytes, 34,359 of 285,230 beats start inside a tag, 2,582 hold a data length, its data and a CheckSum tag, and 1,844 hold two CheckSum tags. The committed delimiter against itself at eight lanes passed 20 seeds with no offset. The harness is not kept in the repository.

The candidate passed 200 seeds of 30,000 bytes at each of 2, 5, 8 and 10 lanes, with every pass at the same offset of two cycles:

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

Eight of nine one-line mutants of the candidate failed, each run on 20 seeds: a lane limit one higher (2 lanes, 20 of 20), a second-event limit one higher (8 lanes, 20 of 20), the lane base taken one position late (2 lanes, 20 of 20), no leading-zero check on tags (8 lanes, 20 of 20), S6 filling a slot that S7 still reads (8 lanes, 20 of 20), S8 reading the other slot (8 lanes, 20 of 20), a pass mask one byte long (2 lanes, 20 of 20) and a window one byte long for a data piece on entry (8 lanes, 18 of 20). A stage table kept for 3 advances in place of 17 survived all 20 seeds, because the harness writes the context back as soon as a pass leaves the delimiter.

The project bench passed 12 of 12 with the patch, with a beat rate of 102. Its tag-10 records took 19.9 to 23.9 core cycles from the TCP accept to ``rec_valid``, against bounds of 21.7 to 27.7 that include the crossing. The four-state reset check of the whole block (the simulation of ``make xcheck``, run by hand into the build folder) passed with 2,741 samples and none unknown.

Not run
-------

There is no layout, equivalence, scan or sign-off run of the candidate. The whole block was synthesized once with the flow's script, to count it: 161,408 cells and 24,769 registers against 148,004 and 22,555 for the eighth attempt (13,404 cells and 1,762 um\ :sup:`2` more), so the frozen outline would hold more than its 62% of cells. The context pipeline model has not been run with 17 advances and seven entries. The regression fixes ``MAX_BODY`` and the epoch for each seed, and writes the context back as the pass leaves the delimiter rather than at the pipeline's distance, so it does not check the table life. The bench checks the new latency and table figures only on its own traffic. The bench runs at eight lanes, where no beat reaches the lane limit.

Why it is not good enough
-------------------------

* It misses 740.7 ps by about 0.3 ns in the build for speed and by about 0.5 ns in the balanced build. The S6 loop from the SOH marks into the parse state and into S7, the S7 pass loop, S5's decoders and S4's tag marks all lie within about 50 ps of each other, so each needs about a quarter less depth.
* It takes the last cycle of the tag-10 latency, so no further stage is left to split S4 and S5.
* It is about 10,900 cells and 2,077 registers larger than the eighth attempt, mostly the second slot of S7 and the per-candidate sums.
* S6 still holds its own input registers, in the same cycle, for the second segment of a beat. The committed delimiter does the same.

The beat waits three cycles in the lookahead's wait stage for its fetch, so the byte classes and tag marks of S4 could be formed there without latency, which would leave S4 and S5 to the decoders and take their sum and length check out of S6. In S6 the field starts, the end of the beat and each length's segment end could then be selected from candidates per SOH rank of the window end, which no attempt has built yet.
