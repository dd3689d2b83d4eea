Run 31: eighth delimiter attempt, by unit synthesis
===================================================

The eighth attempt keeps the structure of the seventh (run 25): the S6 loop runs once per segment of a beat, the new stage S7 cuts passes and compacts fields, the tag-10 latency is 15 of the allowed 16 cycles, and each beat takes the cycles that the committed design gives it. It takes the rest of the arithmetic out of the head of the S6 loop, shortens the S7 reports and trims S7's registers. In unit synthesis the delimiter goes from about -0.56 ns to about -0.40 ns with 650 fewer cells than the seventh attempt, so it still misses the period by about 0.4 ns. It is not taken. The candidate is kept as ``runs/31_delimiter_attempt8.patch`` (against commit 47b6368, and it applies to commit 122832b), which holds the seventh attempt too.

Changes
-------

* The window end and the room left in the body come from two registers beside the entry piece. Their sums are formed ahead for every candidate the loop can select (the five cut sources, the three decoders, the lead value, the settled value and the kept piece), so the loop no longer adds or subtracts 17-bit values.
* The check that a data field runs past the body becomes one compare of the body length left against the room.
* The class, the equal-sign check and the five-digit limit of a tag that the next beat continues are worked out as that beat enters S6, for each set of digits the leaving beat can hand on, and S6 reads them from three registers.
* The settle of a length continued from the previous beat is formed for each count of lead digits from the low bits of the count and saturates by a bound, in place of a 34-bit multiply.
* S4 marks the fields that take a decoder, so S5 starts at the rank count.
* S7 reports the event, the BeginString and CheckSum starts and the decoded digits by one compare against the pass end, and five register arrays that other registers already implied are removed (528 registers).

Results
-------

Unit synthesis of ``fse_delimiter`` alone with eight lanes, the slow-corner LVT cells and the flow's dont-use list, at 740.7 ps with 20 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed
     - Seventh attempt (run 25)
     - Eighth attempt
   * - Worst slack, seeds 1 to 5 (ps)
     - -1,949, -1,860, -1,829 (three seeds)
     - -549, -553, -616, -541, -544
     - -401, -403, -429, -418, -361
   * - Cells, mean
     - 51,967
     - 66,004
     - 65,358
   * - Registers
     - 4,409
     - 6,817
     - 6,289
   * - Shortest period with the period left free
     - -
     - 1,119 and 1,132 ps
     - 1,010 and 1,011 ps

Worst path by group at 740.7 ps, seed 1 (slack in ps, cells on the path):

.. list-table::
   :header-rows: 1

   * - Group
     - Seventh attempt
     - Eighth attempt
   * - Hold from the S7 pass logic into the S7 input registers
     - -549 (32)
     - -375 (30)
   * - Hold into the S6 input registers
     - -434 (31)
     - -398 (29)
   * - S6 loop into the loop piece
     - -525 (41)
     - -401 (36)
   * - S6 into S7
     - -522 (41)
     - -401 (36)
   * - S7 outputs
     - -486 (34)
     - -363 (28)
   * - S5 into the wait buffer
     - -483 (35)
     - -331 (26)
   * - S7 pass loop
     - -316 (26)
     - -329 (27)
   * - S4 into S5
     - -304 (23)
     - -330 (26)

Where the period is out of reach, synthesis relaxes every group toward the worst one, so these group figures do not give each group's own depth, and they move by up to 70 ps between seeds.

The unit regression of run 25 (the candidate against the committed delimiter on the same random FIX traffic, with the reference read from the committed RTL) passed 200 seeds of 30,000 bytes at each of 2, 5, 8 and 10 lanes, with no beat slower and the same pass counts as run 25. The committed design against itself at 8 lanes (50 seeds) showed no difference. Five of seven one-line mutants of the candidate failed 20 of 20 seeds. Two survived: a settle bound moved from 1,310 to 1,311, which only a continued length of exactly 1,311 shows and the random traffic never made, and a window change in a case that cannot occur, because a length without a decoder never sets a pending data field. The project bench passed 12 of 12 with the patch on commit 47b6368, with a beat rate of 102.

Why it is not taken
-------------------

* It misses the period by 0.36 to 0.43 ns alone. S5, the S6 loop, S6 into S7 and the S7 reports all lie within about 70 ps of each other, so each of them needs to lose about a third of its depth.
* The stall from the S7 pass logic into S6 and S7 is still combinational, which the specification's rule that every stall comes from a register does not allow. A registered stall needs either the pass counts in S6 behind its field classes (about 15 more levels on a path that is already among the worst) or a second copy of the S7 registers (about 4,000 cells). A stall from counts over the rest of the pass was built and passed 30-seed sweeps, but it left the unit at -582 to -695 ps, so it was dropped.
* It is still about 13,400 cells larger than the committed delimiter.
* It has had no whole-block synthesis, layout, equivalence, four-state check or sign-off run, the context pipeline model has not been run with seven table entries, and the specification's stage table and latency are not updated.

The harness fixes ``MAX_BODY`` and the epoch for each seed, so a register write or an epoch step with beats in flight is not covered, and it writes the context back 0 to 5 cycles after a segment ends rather than at the pipeline's distance. The bench runs at eight lanes, where no beat reaches the lane limit, so only the regression at two and five lanes covers the lane cut.
