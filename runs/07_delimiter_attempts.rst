Run 07: fourth and fifth delimiter attempts, by unit synthesis
==============================================================

These runs synthesized ``fse_delimiter`` alone at 740.7 ps with the slow-corner LVT cells and eight lanes, to judge two more ways of shortening its per-beat loop before any layout. Neither reached the aim, and neither candidate is in the repository. The committed delimiter of commit 838cce0 stays.

The fourth attempt kept the committed structure and moved work out of the loop: the data window got a pass of its own and was held in registers, the pass ends were planned one stage earlier from the beat alone, and the serial scans became log-depth scans. The fifth attempt set out to compute the state after the beat for every possible entry state ahead of the loop, so that the loop only selects one. Its trial builds, with the loop cut open, showed that the stage after the loop alone misses by 1.7 ns (77 cells deep) and the two stages before it by about 0.4 ns each, before any table of candidates is added, so it was not built.

.. list-table::
   :header-rows: 1

   * - Version
     - Cells
     - Registers
     - Worst slack at 740.7 ps
     - Worst path at a 1,800 ps clock
   * - Committed
     - 49,984
     - 4,409
     - -1,984 ps
     - 2,772 ps, 87 levels
   * - Fourth attempt, window pass only
     - 49,730
     - 4,436
     - -1,804 ps
     - 2,470 ps
   * - Fourth attempt, planned pass ends
     - 59,792
     - 4,979
     - -1,163 ps
     - 1,985 ps, 61 levels
   * - Fifth attempt, loop cut open (not a parser)
     - -
     - -
     - -1,676 ps in the stage after the loop
     -
   * - Fifth attempt, two register stages added behind every output, with retiming
     - 53,552
     - 7,793
     - -1,297 ps
     -

The synthesis relaxes the whole clock when one path misses by far, so the 740.7 ps figures of close versions differ by up to 300 ps. The 1,800 ps column compares the real depth.

The best version of the fourth attempt passed the unit regression (100 seeds at 2, 5, 8 and 10 lanes) and the twelve runs of the bench, with a beat rate of 102. It was not taken: it is 10,000 cells larger, still about 50 levels deep in the loop and in the stage before it, and it gives a beat in which a data length and its data start together two extra cycles, where the specification allows one.

The cause is the same in every attempt. After the loop's state is known, the work that draws the field starts, classifies each field, counts the numeric values and cuts the pass at the lane limit is about 50 levels, and the compaction of lanes and slots after it is as deep again. Precomputing the state after each possible pass end in the stage before the loop, and compacting in a stage of its own, is the step that none of the attempts completed. With the tag-10 latency of 16 cycles, of which the pipeline takes 14, two more stages are available for it.
