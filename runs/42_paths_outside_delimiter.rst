Run 42: RTL candidates for the paths outside the delimiter, at placement
========================================================================

Outside the delimiter's loop the checksum, the parser's own registers, record assembly, the context, the session engine, the ring node and the capture unit miss the clock at placement by 0.1 to 1.2 ns (run 40). Three candidates, each against commit 2587621, address these paths. None of them is taken yet: they were built only as far as placement, and the delimiter, whose synthesis moves with any RTL change, came out up to 94 ps worse with the largest of them. They are kept as patches beside this record, with ``git diff`` of their source commits as the generator, and each applies to commit 4bee343 with ``git apply``.

Candidates
----------

``42_control_paths.patch`` registers the pipeline advance at the top in seven copies, one per region. The session engine and record assembly give the wait of the next cycle under exactly the conditions that the committed design waits on, with the push, the slot take, the freed slot, the lost flag and ``desc_ready`` joining in the last gates, so the stall register no longer drives the whole pipeline across the die. The sequence verdict compares the received number with the expected one for every source piece and chooses after the compares, the stale flags come from registers, the write-back pieces leave both units from registers, the context's write pieces get one copy for each half of the bank row, and the ring counters count in halves. The message, duplicate, too-low and record events reach the counters a cycle later, and an event that meets a register write is still added to the written value. The specification's pipeline paragraph is updated in the patch.

``42_capture_select.patch`` selects each captured field through a tree of slot pairs and looks for a tag group only in the slots that can hold it. That rests on the delimiter placing long text tags only in slots 0 and 1, which the parser asserts, but the bench builds without assertions, so it does not check that.

``42_lane_checksum.patch`` takes the lanes' value errors and the released converter fractions off the S7 lookups, so the piece that S9 releases reaches the lookup without the part that S9 computes, and S8 takes that part from a register.

``42_capture_fifo_head.patch`` goes on top of the capture select: the lookahead decides its slot without ``take``, and the FIFO head is held in a pair of registers that load on registered state. It passed the bench but was not placed.

Results
-------

Each candidate alone was synthesized and placed with the flow of its source commit (``make place``, slow corner), and the worst setup slack of the endpoints was grouped by unit. Figures in ps:

.. list-table::
   :header-rows: 1

   * - Unit
     - Run 40
     - Control paths
     - Capture select
     - Lanes and checksum
   * - Delimiter
     - -1,880.5
     - -1,974.7
     - -1,801.3
     - -1,851.6
   * - Checksum
     - -1,172.2
     - -928.8
     - -1,027.2
     - -714.6
   * - Parser registers and lanes
     - -1,094.4
     - -921.4
     - -1,125.5
     - -786.7
   * - Record assembly
     - -533.7
     - -77.6
     - -556.3
     - -474.1
   * - Context
     - -413.0
     - +11.4
     - -473.1
     - -399.5
   * - Session engine
     - -396.2
     - -79.6
     - -454.4
     - -306.0
   * - Ring node
     - -386.3
     - -25.4
     - -391.4
     - -193.7
   * - Capture
     - -184.0
     - -183.9
     - -82.7
     - -163.9
   * - FIFO
     - -98.0
     - -83.6
     - -133.7
     - -81.5
   * - Lookahead
     - -82.7
     - -16.9
     - -252.0
     - -36.9
   * - Advance copies at the top
     - -
     - -258.4
     - -
     - -
   * - WNS, TNS
     - -1,880.5, -6.65 us
     - -1,974.7, -5.85 us
     - -1,801.3, -6.60 us
     - -1,851.6, -6.39 us
   * - Flat cells
     - 136,361
     - 139,012
     - 132,324
     - 136,491

The control candidate passes the twelve runs of the bench with a beat rate of 102, and the same bench passed on each of the other candidates' source commits. The control candidate's log lines of the bench are the same as those of the committed design, and its four-state reset check passes.

Units that a candidate does not touch move by up to 350 ps between these placements, because synthesis and placement move with any change, so only large moves in a candidate's own units count. The control candidate's own units gain 300 to 450 ps, but its seven advance registers miss by 246 to 258 ps at the west end: an exact wait depends on the same cycle's verdict, which arrives about 700 ps after the clock at the session engine, and the copies for the lookahead, the context and the parser then need about 250 ps of wire. The lookahead and the FIFO are held back by ``take``, which reaches them from the stall registers at x 560 to 610 um, 420 to 590 ps after the clock, and fans out to about 1,550 enables.

Not run
-------

None of the candidates was taken through the clock tree, routing or the ECO stage, none was checked for equivalence or by the sign-off command, the candidates were not combined, and ``42_capture_fifo_head.patch`` was not placed. The specification's stage tables are updated only where a patch says so.

The four patches were later taken together into the RTL and built through routing and sign-off (runs 43 and 44, ``43_advance_regions.rst``).
