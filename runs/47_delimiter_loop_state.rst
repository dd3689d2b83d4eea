Run 47: a delimiter loop that selects its exit state, by unit synthesis
======================================================================

This attempt aims at the per-beat loop itself. The loop carries the parse state of a session from one segment to the next and picks the state after the segment from arrays that S6 forms from the beat alone, while the field classes, events, pass cuts and compaction move to two new stages behind it. The loop alone goes from 89 to 66 cells, but the delimiter still misses 740.7 ps by 1.9 to 2.3 ns in unit synthesis and has about twice the committed cell count, so it is not taken. The candidate and its specification changes are kept as ``runs/47_delimiter_loop_state.patch``, written by ``git diff`` against commit 113ca5e. It was built beside the ninth attempt (run 45) and does not use its structure.

What decides a field start
--------------------------

A field starts after an SOH at or above the end of the data window, or at the start of a segment in tag mode. Reading the committed S6 against the specification, the parts of the entry state fall into two groups.

.. list-table::
   :header-rows: 1

   * - Entry state
     - Why
   * - ``mode``, ``data_count`` in data mode
     - The window end, so the first field start.
   * - ``data_pending`` and ``data_count``
     - The window of the data field that opens the segment.
   * - ``tag_count`` and ``tag_digits``
     - Class and ``=`` of a continued tag, which decide whether the tag is a data length or opens a window.
   * - ``field`` and ``data_count`` in value mode
     - A data length continued across beats settles into the length of the next window.
   * - ``field_index``
     - A data-length tag in the first or second field after BeginString is a framing fault and opens no window.
   * - ``body_known`` and ``body_left``
     - The data-past check switches the window off.
   * - ``epoch``
     - The hunt after an ingress reset.
   * - ``value_offset``, the digit sum of a continued tag
     - Only slot offsets and the checksum. They do not move a field start.

Lane and slot counts, events and the BodyLength and CheckSum reports are not part of the piece. Header order and the data-past check move field starts only in beats that hold a framing or data-past fault. Taking such a fault back into the entry state through a register would cost that beat a cycle. The specification allows no extra cycle for a beat with one message end and no more numeric values than lanes, so both stay in the loop state. The loop state is therefore the whole piece less nothing that matters, and the gain has to come from what the loop computes, not from what it carries.

Structure
---------

The loop in S6 runs once per segment of a beat. A segment ends only where the committed design spends an extra cycle anyway: after a valid data length whose data starts in the same beat, and at the settle of a length continued from the previous beat. Inside a segment every SOH above the window delimits a field, so the state after the segment depends on the entry state only through the first field after the window and the header order of that field, the first two fields being the only ones whose header order the entry state sets. S6 forms these arrays from the beat:

- the next field start after every position and the header order of every field when all SOHs delimit;
- for every first field (32 positions) and header order (3 values), the length field whose data ends the segment, the field after it, the header order of the last field and the last BodyLength;
- the first field after a data window of every length up to 31 bytes, for a data field at the beat start;
- the class of the last field of the beat for each header order.

The loop works out the first field from the window length by one lookup, without adding the window start to the count, and selects among these. A data length continued across beats is carried multiplied by 10 to 10\ :sup:`5` (saturated at 17 bits), so its settle is one addition, and a continued tag is classified by comparing the piece against the prefix of each tag of interest. The beat's session is compared with the loop's as the beat enters S6, into a register.

S7 classifies the fields of the segment from the registered entry state and plans the end of the first pass. S8 cuts the remaining passes at the lane, long-slot, other-slot and second-event limits from a register, compacts fields into lanes and slots, and holds S4 to S7 from the flop ``pass_hold`` while the segment has passes left. The wait buffer ahead of S6 and ``parse_hold`` work as before. The tag-10 latency goes from 14 to 16 cycles. A released piece is in the bank 15 - *s* + 1 advances after it leaves stage *s*, so each stage table keeps it for 17 advances in seven entries, the bypass ages of the session engine and record assembly widen to five bits, and the lookahead drains 14 advances after an ingress reset.

Results
-------

Unit synthesis of ``fse_delimiter`` alone with eight lanes, the slow-corner libraries and the flow's dont-use list, at 740.7 ps with 20 ps of setup uncertainty and the register policy of the flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Committed (113ca5e)
     - This attempt
   * - Worst slack, seeds 1 to 5 (ps)
     - -1,937, -2,029, -1,856, -1,867, -2,209
     - -2,251, -1,870, -2,191, -2,014, -2,125
   * - Cells, mean
     - 49,535
     - 105,409
   * - Registers
     - 4,477 to 4,480
     - 8,797
   * - Loop alone, other registers bounded at 5,000 ps, seed 1
     - -2,090 ps, 89 cells
     - -1,638 ps, 66 cells
   * - Period with the period left free, seeds 1 and 2
     - 4,397 ps (seed 1)
     - 3,738 and 3,738 ps

Worst path by register group at 740.7 ps, seed 1 (slack in ps, cells on the path):

.. list-table::
   :header-rows: 1

   * - Group
     - Committed
     - This attempt
   * - Loop registers from loop registers
     - -1,923 (89)
     - -1,745 (69)
   * - Loop registers from the S6 beat registers
     - -1,927 (88)
     - -2,248 (96)
   * - S6 into S7
     - -
     - -2,250 (96)
   * - S7 into the pass registers and ``pass_hold``
     - -
     - -1,948 (73)
   * - S8 pass loop
     - -
     - -1,904 (71)
   * - Outputs
     - -1,929 (88)
     - -1,519 (35)
   * - Into S6 from S5 and the table
     - -1,756 (36)
     - -1,797 (77)

Where the period is out of reach, synthesis relaxes every group toward the worst one, so the group figures say more by their cell counts than by their slack. The free-period figures do not match the arrival times of the fixed-clock runs (about 2.6 to 3.0 ns), and are given as the tool printed them.

A build that kept the names of the loop's intermediate signals traced the last loop path from the hunt decision through the data-past compare (27 cells), the window end and the field end of a head field under a window, to the body count left (69 cells). The arrays that the loop reads are formed in S6 by serial scans from the beat registers, which makes the beat-to-loop path (96 cells) the worst of the unit.

Bench and regression
--------------------

The project bench passed 12 of 12 with the patch, with ``FIGURE beat_rate_pct 102``. Its latency case measured 20.54 core cycles from the tag-10 beat to ``rec_valid`` against its bound of 21.70 (the bench's figure includes the ingress crossing).

A unit regression ran the committed delimiter and the candidate side by side in Verilator on the same random FIX traffic: one to eight sessions, segments of 1 to 300 bytes, beats of 0 to 32 bytes, some beats cut at an SOH, data fields holding SOH, ``=`` and digits, garbled messages (header order faults, data lengths past the body, BeginString inside a message, bad tags), sessions of an older epoch that hunt, epoch steps after a drain, session commands, random stalls, and the context written back 6 advances after each design's own output and read 4 advances before its input. It compares the stream of passes and the output cycle of each pass within each epoch period. Both designs passed 100 seeds of 30,000 bytes at each of 2, 5, 8 and 10 lanes, with no pass later or earlier than with the committed design. The committed design against itself passed 6 seeds before the candidate was built.

Two parts of the parse piece are left out of the compare: the fields that its mode never reads (``field`` and ``value_offset`` in tag mode, ``data_count`` in tag mode without a pending window and in value mode outside the two length fields, the tag digits in value and data mode), which differ because the committed design resets them at every pass cut and the candidate at every segment, and the piece of a pass that is not its segment's last, which the context never writes.

Six hand-made mutants of the candidate were run on 10 seeds at 2 and 8 lanes each:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Seeds failed
   * - Header order correction of the first field
     - 9 of 20
   * - Other-slot limit at six
     - 11 of 20
   * - Continued tag class without the lead length
     - 20 of 20
   * - Partial value scaling, a shift of 5 taken as saturated
     - 0 of 20
   * - Data window at a beat start one byte short
     - 0 of 20
   * - Last BodyLength equal to the second field taken
     - 0 of 20

The three survivors change the state only in rare combinations: a length continued across three beats whose middle digits sum past five, a data field that starts a beat and ends in an SOH followed by a field whose header order or class matters, and a BodyLength as the second field of a segment. The random traffic does not reach them often enough, which is a weakness of the harness.

Why it is not taken
-------------------

* It misses the period by 1.9 to 2.3 ns alone, no better than the committed delimiter. The loop is shorter, but still 66 to 69 cells against the twelve LVT levels of the stage rule, and S7 and the S8 pass loop are 71 to 96 cells because their classification and pass planning were moved there unchanged.
* It is about 105,000 cells, twice the committed delimiter, because of the arrays formed for every first field and header order.
* The arrays the loop reads are still formed in S6, so their scans stand on the beat-to-loop path.
* The context pipeline model has not been run with seven entries and 17 advances, and there is no whole-block synthesis, layout, equivalence or sign-off run.

What would be next is to form those arrays in S5 from the beat and register them, to move the data-past compare and the field end of a head field out of the loop by carrying the body room left after the data window, and to rank the pass cuts in S7 so that S8 only selects.
