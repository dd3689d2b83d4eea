Run 12: sixth delimiter attempt, by unit synthesis
==================================================

This attempt synthesized ``fse_delimiter`` alone at 740.7 ps with the slow-corner LVT cells and eight lanes, as run 07 did, and built on the fourth attempt's planned pass boundaries. It reached about -700 ps, the best so far, but the candidate is not in the repository, because it breaks the specification's throughput rules in rare beats and grows the delimiter by a third. The committed delimiter stays.

The candidate keeps the ports, ``fse_parse`` and the pipeline depth, so the tag-10 latency stays at 14 cycles. Its main steps are these:

- The pass state is a register, and the state of the next pass is chosen when a pass ends, so no state select stands in front of the loop.
- A BodyLength split across beats is completed when the beat enters S6, so that sum leaves the loop.
- The body count is subtracted for every value it may count from before the choice, and header-order checks and the last field before each position are worked out per position from the beat alone.
- Priority searches are written as one-hot merges.
- A data length and its data in one beat take one extra cycle again (the fourth attempt took two).

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Registers
     - Worst slack at 740.7 ps
     - Worst path at a 1,800 ps clock
   * - Committed
     - 52,070
     - 4,413
     - -1,923 ps
     - 85 levels
   * - Fourth attempt (run 07)
     - 61,550
     - 4,983
     - -1,132 ps
     - 61 levels
   * - Sixth attempt
     - 68,818
     - 4,983
     - -701 ps (-698 with another seed)
     - 45 to 47 levels

The committed figures differ from run 07's by up to 60 ps, which is the spread of the synthesis between runs of the same text. The candidate passed the twelve runs of the bench with a beat rate of 102 and the unit regression of run 07 (100 seeds at 2, 5, 8 and 10 lanes).

It was not taken for three reasons:

- A beat that holds a data length, its data and the message's CheckSum field takes two extra cycles, where the specification allows one for a data length whose data starts in the same beat.
- Pass boundaries are planned from the beat alone, so some beats that hold no more numeric values than there are lanes take an extra cycle: a tag continued from the previous beat, a data-length or unknown tag counted as a possible message end, and bytes inside a data field that look like field starts. On clean FIX traffic this costs 0.20% more cycles, and on the stress traffic of the unit regression 4.66%. The requirement of one beat a cycle for such beats does not allow it.
- It is 16,700 cells larger than the committed delimiter, which is already about 52,000 cells against a share of 14,000.

The bench did not catch the first two cases. It has no beat with a data length, its data and a CheckSum field together, and its workload has no continued tags at a beat start, which is a weakness of the bench.

What is left is the same step that run 07 named: the end of a data pass and the state after every possible pass end worked out ahead of the loop and taken from registers, the decimal conversion of the data length and the ``max_body`` check moved out of S6, and a stage of its own for the compaction. None of the six attempts reached the period, the best by 0.7 ns alone, so the delimiter's miss stands in ``signoff/pending`` with its best figure and cause.
