Run 25: seventh delimiter attempt, by unit synthesis
====================================================

This attempt takes the step that runs 07 and 12 named and none of the six attempts completed: the lane, slot and event cuts and the compaction of fields into lanes and slots leave the per-beat loop and get a register stage of their own. It brings the delimiter from about -1.9 ns to about -0.55 ns in unit synthesis, the best so far, and it keeps the throughput rules, but it still misses the period and grows the delimiter by 13,900 cells. It is not taken into the frozen RTL. The candidate is kept as ``runs/25_delimiter_attempt7.patch`` against commit d64a6d8, so that the figures below can be rebuilt.

Structure
---------

The loop in S6 now runs once per segment of a beat, where a segment ends only where the committed design spends an extra cycle anyway: the settle of a length value continued from the previous beat, and a data field that starts after its length in the same beat. Inside the loop the entry state is one register chosen at the clock edge before, the data window comes from that register, a hunt applies last, the header order of each position is worked out from the beat alone and corrected against the window threshold, the cut is chosen from five length sources, and the body counts against every possible cut are computed ahead, so that only selects follow the field starts.

A new stage S7 holds the segment's per-position arrays and cuts it into passes at the lane, long-slot, other-slot and second-event limits, then reports the events, masks and values and compacts the fields into lanes and slots for each pass. While a segment has passes left, S7 holds S4 to S6 through the existing wait buffer, so the cycles that each beat takes are those of the committed design, one cycle later.

The delimiter is one stage longer, so every later stage moves by one and the write-back merge moves from S13 to S14. The tag-10 latency goes from 14 to 15 cycles against the limit of 16. Following the derivation in ``doc/specification.rst`` (Context and bypass), a released piece now reaches the bank 15 advances later, so each stage table keeps a piece for 16 advances, and at one switch every three advances it needs seven entries instead of six. The patch changes those figures in the delimiter, the parser, the checksum and the shared package, and the lookahead's drain after a reset from 12 to 13 advances.

Results
-------

Unit synthesis of ``fse_delimiter`` alone with eight lanes, the slow-corner LVT cells and the flow's dont-use list, at 740.7 ps with 20 ps of setup uncertainty, three seeds each:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed (d64a6d8)
     - Candidate
   * - Worst slack at 740.7 ps
     - -1,949, -1,860, -1,829 ps
     - -549, -553, -616 ps
   * - Cells
     - 52,208, 51,773, 51,920
     - 66,132, 65,843, 65,771
   * - Registers
     - 4,409
     - 6,817
   * - Worst path at a 1,800 ps clock
     - 2,506 ps, 78 cells, ``s6_session`` to ``table_piece``
     - 1,836 ps, 51 cells, the S6 loop

The worst groups of the candidate at 740.7 ps (one seed) are all near -0.5 ns: the hold from S7's pass logic onto the enables of S6 and S7 (-549 ps), the S6 loop (-537 ps), the S7 outputs (-486 ps), S5 into the wait buffer (-483 ps). The S7 pass loop itself reaches -316 ps.

A unit regression ran the committed delimiter and the candidate side by side in Verilator on the same random FIX traffic (one to eight sessions, segments of 1 to 300 bytes, beats of 0 to 32 bytes, data fields holding SOH, ``=`` and digits, garbled messages, stored states of an older epoch that force hunts), 200 seeds of 30,000 bytes at each of 2, 5, 8 and 10 lanes. The stream of passes was the same in every seed, and no beat took more cycles than with the committed design. Two groups of bits are left out of that compare: the parse piece on a pass that is not its segment's last, which the context never writes back, and three fields of a tag-state piece that the parser never reads. The harness was seen to fail on six hand-made mutants of the candidate, and the committed design against itself showed no difference. With the patch, the project bench passes all twelve runs with a beat rate of 102. The bench and the first seed's unit synthesis were run again from the committed patch on commit 70b7b82, with the same results (12 of 12, beat rate 102; -548.6 ps, 66,132 cells, 6,817 registers).

Why it is not taken
-------------------

* It misses the period by about 0.55 ns. The loop is still 39 to 42 cells deep against the twelve LVT levels of the stage rule, because the window arithmetic, the field classes and the length checks are still computed inside it.
* The hold from S7 is combinational. A hold taken from a register needs the first pass end of a segment one stage earlier, which costs a second copy of the S7 arrays (about 2,400 flops).
* It adds 13,900 cells to a delimiter that is already about 52,000 against a share of 14,000, and it adds a pipeline stage, which changes the plan's stage table and needs the review that the plan's changes get.
* The specification's stage table, latency and table figures and the context pipeline model are not updated, and the model has not been run with seven entries. There is no whole-block synthesis, layout, equivalence or sign-off run of it.

Note that the bench runs at eight lanes, where no beat of 32 bytes reaches the lane limit, so a mutant of the lane limit passes the bench. Only the unit regression at two and five lanes covers the lane cut.

What remains is to take the window sum, the field classes and the length checks out of the loop in the same table form that header order and the cut now have, and to give S7 a registered pass count.
