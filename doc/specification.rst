Pyrrhotite-FSE specification
============================

Pyrrhotite-FSE (``fse``) is the FIX tag=value session engine of the order-gateway chip. It takes the in-order TCP payload of 2,048 client sessions from the TCP offload engine to the north, parses each FIX message, checks its checksum, body length and sequence number, and sends one fixed binary record for each accepted order to the risk gate to the south. Resend and session-level descriptors go back north to the transmit path, whose journal is in DRAM. A register ring on its own clock carries configuration, session commands and counters.

The block is one flat hardened level on ASAP7, built for a 1,350 MHz core clock. It takes one 32-byte beat per core cycle (43.2 GB/s) whenever a beat holds no more numeric values than there are converter lanes.

What you see at the ports and registers is in ``interface.rst``. This chapter gives the structure behind it and the sizes and margins that the layout is built to.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 14 24 14 20 28

   * - Clock
     - Source
     - Period
     - Uncertainty (setup / hold)
     - Modes
   * - ``core_clk``
     - chip PLL, west pin
     - 740.7 ps
     - 20 / 8 ps
     - func
   * - ``tcp_clk``
     - offload engine, west pin
     - 1,000 ps
     - 30 / 8 ps
     - func
   * - ``ring_clk``
     - register ring, west pin
     - 5,000 ps
     - 100 / 8 ps
     - func
   * - ``scan_clk``
     - test pin, west
     - 10,000 ps
     - 100 / 8 ps
     - shift

The three functional clocks are asynchronous to each other. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1: a clock mux at the root of each functional clock selects ``scan_clk``, every clock gate is open, the reset synchronizers are held inactive, and every scan flop shifts. Capture is not a signed-off mode.

The sizing parameter is ``CONVERTER_LANES``, a parameter of ``fse`` (8 planned, 2 to 10 accepted). Its default in the RTL is the value that brings the first synthesis nearest 80,000 cells.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - Unit
     - Clock
     - Function
   * - ``fse_ingress``
     - tcp
     - Input register, segment start, byte count limit, SOH mask, FIFO write side.
   * - ``fse_fifo``
     - tcp, core
     - 128 x 320-bit FIFO in five register files, Gray pointers through two-flop synchronizers, a pair of show-ahead head registers on the core side.
   * - ``fse_lookahead``
     - core
     - FIFO read, session commands, context fetch at the FIFO read, switch bubbles, three-cycle wait stage.
   * - ``fse_parse``
     - core
     - Holds the delimiter network, the converter lanes and the checksum.
   * - ``fse_delimiter``
     - core
     - SOH and ``=`` marks, field boundaries, data-length masking, tag conversion, framing checks, field slots and lane assignment.
   * - ``fse_converter``
     - core
     - One lane each: ASCII decimal to binary, with partial values carried across beats and segments.
   * - ``fse_checksum``
     - core
     - Byte sum and body length, carried across beats and segments, checked at the message end.
   * - ``fse_context``
     - core
     - Eight banks of session context and pending resend ranges, bank mux, write-back merge, context clear.
   * - ``fse_session``
     - core
     - One-cycle sequence check, gap handling, descriptor queue.
   * - ``fse_record``
     - core
     - Open record register, held-record slots, spill and reload, release, output queue.
   * - ``fse_ring``
     - ring, core
     - Ring node, handshake bridge, ring-domain and core-domain registers and counters.
   * - ``fse_reset``
     - all
     - Reset synchronizers of every domain and their copies in the partner domains.

Core pipeline
-------------

Stages are counted in core cycles from the cycle in which a beat is read from the FIFO.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Stage
     - Unit
     - Work
   * - S0
     - lookahead
     - FIFO read, fetch issue for a new segment
   * - S1 to S3
     - lookahead, context
     - Bank read, bank mux registered midway, wait stage
   * - S4 to S6
     - delimiter
     - Marks, boundaries, tags, slots, lanes
   * - S7 to S9
     - converters, checksum
     - Values, byte sum, body length, message verdict
   * - S10
     - session
     - Sequence check and descriptors
   * - S11 to S13
     - record
     - Record assembly, release, output queue, write-back merge

A beat whose CheckSum field closes a valid order reaches ``rec_valid`` 14 cycles after its FIFO read, against the limit of 16. The fetch starts in the FIFO read cycle of a segment's first beat even when the FIFO is otherwise empty, so the three-cycle fetch is hidden by the wait stage and a switch costs at most two cycles.

The whole pipeline advances together. S0 to S3 hold for an extra parser pass (more numeric values than lanes, two message ends in one beat, a data length whose data starts in the same beat), while the later stages drain. The whole pipeline stops while both record output registers are full, while the spare slot for the next order is still being found, and while more than four descriptors wait. The session engine and record assembly work out these waits for the next cycle, and the advance is registered once for each region of the pipeline (lookahead and FIFO, context, parser, parser table, field capture, session engine and record assembly). Every stall therefore comes from a register and adds no logic depth to the stages it holds, and every region moves in the same cycles while no single net carries the stop across the die.

The delimiter hands each pass to the converter lanes and to 13 field slots. Numeric values reach field capture through their lanes, so the slots carry text alone, four long slots of 15 bytes for ClOrdID, Symbol and TestReqID and nine short slots of two bytes for the other text tags. A short text field takes at least four bytes of a beat, or three where its value starts in the next beat, and a field continued from the last beat can take just its SOH, so a beat holds at most nine. Field capture keeps only the last ClOrdID and the last Symbol or TestReqID of a message. The delimiter therefore gives no long slot to an earlier one that a later field of the same group follows before the next BeginString, CheckSum, length or bad tag, nor to a field between a message end and the next BeginString. A pass holds parts of two messages at most, so four long slots suffice, and no beat takes an extra pass for its text fields.

Record assembly acts on each S10 verdict in the same cycle. The session engine compares the received number with the expected number of each piece that it may start from, and chooses between the results after the compares. Record assembly knows first whether a message's slot was reassigned, so it cancels the release or the close of a lost message itself, and no path runs from one unit to the other and back within the cycle. The pieces for the write-back leave both units from registers, and the counters take the message and record events a cycle late.

Context and bypass
~~~~~~~~~~~~~~~~~~

A session's 256-bit context is split into pieces, one for each stage that owns a part of its state: the parse state for the delimiter, the partial value for the converters, the partial sum and length for the checksum, the sequence state for the session engine, and the slot of the open record for record assembly. Each piece travels with the segment's first beat to its stage. The write-back merge at S13 assembles the pieces that the segment's last beat left behind and writes the whole entry.

A short segment can bring a session back before its pieces are in the bank (A, B, A with a one-beat B). Each stage therefore keeps the pieces that it released in a table of six entries, each for 15 pipeline advances, and takes its own newest copy when the session returns. The figure 15 follows from the stage positions: a piece released at stage *s* is in the bank 13 - *s* + 1 advances later, and a fetch that read the bank just before that write reaches stage *s* another *s* advances later, which is 14 advances for every stage. One more advance is kept as margin. A switch costs at least three advances (two bubbles and a beat), so at most five sessions leave a stage within 15 advances. An assertion checks that no table overflows. The context pipeline model (``models.rst``) checks this rule cycle by cycle, including the case in which session A returns while its first bank read still finds the old entry.

A session command is a slot of its own. A write (``SESSION_OPEN`` or ``SESSION_CLOSE``) resets the pieces of its session in every stage, but a read changes no piece and loads none into the delimiter, the converters or the checksum, so the slot after any command fetches the context again. A slot goes without a fetch only when a beat of its session is one or two slots ahead. The session engine and record assembly resume their working piece for any slot of the session at the sequence check, a command included, because such a slot need not have been fetched.

A read and a write-back to the same single-port bank in one cycle cost the second switch cycle. Sessions are spread over the banks by the low three bits of the session number.

Rules from the models
~~~~~~~~~~~~~~~~~~~~~

The two Murphi models (``models.rst``) decided the rules below, and every one is built. The message rules are stated in ``interface.rst``, and each counterexample is a scenario of the bench.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule
     - State
   * - Opening a session clears a gap that was pending when it closed.
     - built
   * - SequenceReset-Reset is decided before the sequence verdict and never opens a gap.
     - built
   * - The engine takes a message only while the descriptor queue has room for two descriptors.
     - built
   * - A LOGOUT descriptor, reason 0 or 1, closes the session.
     - built
   * - A Logout above E is answered with its LOGOUT descriptor and opens no gap.
     - built
   * - A TestRequest above E is answered with a HEARTBEAT descriptor without advancing E.
     - built
   * - A lost message (garbled, or an order whose slot was reassigned) clears the pending-gap flag, so the next message above E sends a new RESEND_REQUEST.
     - built
   * - A switch costs exactly two bubbles, a fetch read wins over a write-back to the same bank, and each stage table keeps a released piece for 15 of its own advances in six entries.
     - built

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 14 36 30

   * - Store
     - Size
     - Macros
     - Clocks
   * - Ingress FIFO
     - 128 x 320
     - 5 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - write ``tcp_clk``, read ``core_clk``
   * - Session context
     - 2,048 x 256
     - 16 x ``fakeram_256x128`` (16.72 x 84 um), 8 banks of two
     - ``core_clk``
   * - Pending resend ranges
     - 2,048 x 64
     - 8 x ``fakeram_256x64`` (16.72 x 42 um), one a bank
     - ``core_clk``
   * - Held records
     - 512 x 384
     - 6 x ``fakeram_256x128``, 2 deep by 3 wide
     - ``core_clk``

A FIFO entry holds the 256 payload bits, the session (11), first and last (2), the byte count (6) and the SOH mask (32), 307 of its 320 bits. Every macro sits behind a wrapper (``fse_sram_256x128``, ``fse_sram_256x64``, ``fse_regfile_128x64``) and has a model of the project's own in ``models/``. The macros have a typical timing view only (218 ps clock to output, 50 ps setup and hold), so sign-off derates them by 10% and their figures are estimates. For IR, each ``fakeram_256x128`` draws 2.0 mW and each smaller macro 1.2 mW.

The context macros have no reset. After ``core_rst_n`` the engine writes all 256 words of every bank in parallel (256 cycles), closing every session, before it takes a beat.

The held-record macros have no write mask. The open record of the current session is assembled in a 384-bit register, and its slot is written whole (one word to each of three macros in one cycle) when its session switches away mid-message, and read back when the session returns.

Resets
------

Each domain has an asynchronous, active-low reset pin. In its own domain the pin goes through ``fse_reset_sync`` (asynchronous assert, synchronous deassert, two flops with asynchronous clear, held inactive in ``shift``), and the result forces that domain's port handshakes inactive at once. The core reset pin has two more synchronizers of its own, placed beside ``desc_valid`` and ``rec_valid``, which force those two handshakes, because one flop at the west end is too far from both ports for their output budget. All three release in the same cycle unless the pin's release meets a clock edge, when one may release a cycle after the others. Every other flop has a synchronous reset, registered once per region, because no ASAP7 scan flop has an asynchronous reset.

The halves of a crossing are reset together. Each reset therefore also reaches its partner domains, where it passes through two more flops for both edges, so it asserts and deasserts synchronously there and a running partner never sees an asynchronous change. In the ingress domain, ``tcp_ready`` after a core reset comes from a ``tcp_clk`` flop. What each reset does at the ports, and when it ends, is in ``interface.rst``.

After ``tcp_rst_n`` alone, the core increments an 8-bit epoch number. A session whose parse state carries another epoch hunts for its next BeginString, so the bytes that the offload engine lost are never joined to a new message. The hunt keeps each session's place between fields. The epoch wraps after 256 ingress resets. A session idle across exactly 256 of them would then keep its old parse state, which is accepted.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - From
     - To
     - Scheme
   * - ``tcp_clk``
     - ``core_clk``
     - FIFO data in the register files, Gray write pointer through two-flop synchronizers
   * - ``core_clk``
     - ``tcp_clk``
     - Gray read pointer through two-flop synchronizers
   * - ``ring_clk``
     - ``core_clk``
     - Request toggle through a synchronizer, request frame held stable
   * - ``core_clk``
     - ``ring_clk``
     - Acknowledge toggle through a synchronizer, response held stable
   * - reset pins
     - own domain
     - Reset synchronizer
   * - each reset
     - partner domains
     - Reset synchronizer followed by two flops

Each synchronizer is the wrapper ``fse_sync``: two flops with nothing between them, placed together. Each Gray pointer bit changes at most once per source period. Every crossing path is bounded by ``set_max_delay -ignore_clock_latency`` of its source clock's period (1.0 ns at most) with ``set_false_path -hold``. There are no clock groups and no other false paths. The rule of nothing between the flops follows Part 1 of the series on synchronizers (level, edge-detecting and pulse), sections "The basic two flip-flop synchronizer" and "No logic in front of the synchronizer". The two-flop depth rests on the resolution-time argument of the encyclopedia article *Synchronizer*, section "Metastability and Reliability", and on *Clock Domain Crossing and Synchronizers (Part 2): Best Practices*, section "Using Synchronizers to Reduce the Risk of Metastability". A toggle synchronizer carries each ring request and acknowledge, so a request cannot be lost however the two clocks line up, and the frame that it qualifies is held stable from before the toggle until the acknowledge returns. Each toggle is cleared only by the reset of the domain that receives it, as that reset is seen in the sending domain: the request toggle by the core reset and the acknowledge toggle by the ring reset. The flip that a reset causes then reaches a receiver that is already idle, and it is absorbed there instead of being taken as a request or an answer.

Throughput and latency
----------------------

The sustained workload prints ``FIGURE beat_rate_pct N``, where N is 100 times the beats read from the FIFO divided by the core cycles in which a beat was readable, less two cycles for each session switch. The counters ``BEATS``, ``WAIT_CYCLES`` and ``SWITCHES`` give the three numbers, and the testbench checks the first and the last against the traffic it sent. The target is 100.

The ingress FIFO fills in legal traffic. With four-beat segments and two-cycle switches the core takes four beats in six cycles, 900 beats a microsecond, against the 1,000 that ``tcp_clk`` brings, and ``tcp_ready`` then falls. With segments of six beats or more the core keeps up.

The tag-10 latency is counted from the cycle in which the beat that holds the CheckSum field is read from the FIFO, to the first cycle of ``rec_valid``. The limit is 16 cycles when nothing waits ahead, and the pipeline takes 14.

Floorplan
---------

The die has a 5:1 outline with its long axis east to west, between the TCP offload engine to the north and the risk gate to the south. The core is sized for 62% utilization, counting the synthesized cells with their scan flops, the tap cells and the macros.

The macros cover 37,920 um\ :sup:`2`: 22 ``fakeram_256x128`` of 1,404 um\ :sup:`2`, 8 ``fakeram_256x64`` of 702 um\ :sup:`2` and 5 register files of 281 um\ :sup:`2`. The plan's estimate of about 12,000 um\ :sup:`2` of standard cells gave a core of 80,500 um\ :sup:`2`, about 634 by 127 um.

The outline is fixed at RTL freeze from the frozen RTL's synthesis (commit cb18c85). Its cells cover 19,881 um\ :sup:`2`, the scan flops add 1,586 um\ :sup:`2` and the taps about 130 um\ :sup:`2`, so with the macros 59,520 um\ :sup:`2` stand in the core. At 62% and 5:1 the core is 702.216 by 137.160 um (96,316 um\ :sup:`2`, 508 rows), and with the 2.16 um margin the die is 706.536 by 141.480 um, 99,961 um\ :sup:`2` (4.994:1). The floorplan stage computes this outline from the netlist, and its report gives 61.79% for the frozen RTL.

The 84 um macros stand in one row along the south edge. The row holds 26 columns of 16.72 um (16 context macros, 6 held-record macros, and the 8 pending-range macros stacked two high) in pairs whose pin edges face a shared channel of 8 to 10 um: 435 um of macros and 130 um of channels, 565 um in all. The fakeram pins lie on the west edge on M4, so each pair is a mirrored (MY) macro, the channel, and an R0 macro. Channels carry no logic, and signals leave the pins over the macros on M5 to M7, since the macros block only M1 to M4. The floorplan script checks the row against the outline and reports what is left for the datapath at the west end. A band about 40 um tall runs along the north edge above the row.

From west to east: the datapath region at full height, where the 256-bit beat lies along the short axis, with the five register files in two columns, the ``tcp_`` pins on the north edge above it, and the clock, reset, scan and ``ring_in_`` pins on the west edge; then the session engine in the band, under the ``desc_`` pins, with context banks 0 to 7 and their pending-range macros in the row below; then the six held-record macros at the east end, under the record assembly, with the ``rec_`` pins on the south edge below them and ``ring_out_`` on the east edge.

The fetch sends the address east along the row, reads the bank, and brings the entry west through the bank mux chain, registered once midway, to the wait stage ahead of the delimiter. Each half of the bank mux (banks 0 to 3 and 4 to 7) is registered in the band above the middle of its four banks, where a placement region holds the half register and its 4:1 mux gates. Without it the placer pulls the register toward the sequence store at the east end, which the register also feeds, and the mux spreads over the whole row. This read-compare-writeback loop spans the bank row, about 450 um each way, and is the longest in the block.

Clock tree
----------

``core_clk`` enters at the west edge. A trunk on M7 with a double-width rule and strong repeaters runs to the centre, and a balanced tree along the long axis feeds local trees of SLVT buffers and clock gates. The budget at the slow corner with derates is 30 ps for the root mux, 110 ps to the centre, 110 ps of distribution and 100 ps of leaves, 350 ps against the 380 ps limit, with skew under 60 ps. The SRAM clock pins hang on the register tree, not on a macro tree of their own.

Scheduled skew is used only on the context macros and the sequence-loop flops. The context macros are clocked about 50 ps early, which shortens the fetch path and meets their hold. Every offset stays within 100 ps and is listed in ``clocking.rst`` with its reason and its measured latency. ``tcp_clk`` and ``ring_clk`` have small local trees.

Power grid
----------

The grid is a mesh up to M7, with the block's supply pins on M7 under the chip's M8 and M9. Signals stay on M1 to M7. The chip's M8 straps run east to west across the block, VDD and VSS alternating every 12 um, so each rail has a strap every 24 um. Static IR drop is analysed with each rail fed only at the crossings of its M8 straps with the block's M7 pins of the same rail, at the typical corner, with the workload's activity and the macro powers above. The limit is 2% of the supply for each rail, and it is this block's share: the chip grid above M7 has its own.

.. list-table:: Grid straps
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of each rail (um)
   * - M1, M2
     - east to west, on the cell rails
     - 0.018
     - 0.54
   * - M5
     - north to south
     - 0.12
     - 5.4
   * - M5 over the register files
     - north to south
     - 0.216
     - 1.08
   * - M6
     - east to west
     - 0.576
     - 10.8
   * - M7 (the block's supply pins)
     - north to south
     - 0.576
     - 10.8

The SRAMs' M4 supply pins join the M5 straps where these cross them. The register files get M5 straps of their own at a fifth of the pitch, because the analysis draws a macro's whole current at its centre and a register file has only 8.36 um of width for straps to cross its pins. With M7 straps every 10.8 um and the chip's M8 straps every 24 um, VDD has 384 feed points and VSS 320.

Scan
----

Every functional flop is a scan flop, except the flops of the reset synchronizers and of ``fse_sync``, which must not be disturbed by shift and would break their structure. The flops are swapped after the floorplan, and 16 chains are stitched by location after the first global placement. Each chain stays in one clock domain, and no chain ends on a synchronizer's first stage. ``scan_en`` is buffered as a tree. ``scan_out`` is tied low in the RTL and joined to the chains at stitching. In shift every crossing becomes a path of ``scan_clk`` between trees of different depth. These paths keep the bound of their crossing and drop their hold check, as in ``func``. The scan shift run (``make scan-shift``) holds every first synchronizer stage and every scan flop's D unknown and must still read every chain out clean, which shows that no shifted bit depends on them. The tester times the scan ports from the mean ``scan_clk`` arrival, so a stage between routing and the ECO stage balances the three trees for shift, puts a buffer on every scan input that meets a flop, and repairs setup and hold under the shift constraints (``clocking.rst``, Shift mode).

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Budget
   * - Logic per core stage
     - About 12 LVT levels after a flop (about 530 ps), or a macro read plus 200 um of wire and a 4:1 mux
   * - Placed setup at SS with scan, gates, OCV and uncertainty
     - No worse than -37 ps (5% of the period), or the path goes back to the RTL
   * - ``core_clk`` insertion and skew
     - 380 ps and 60 ps, scheduled set excluded
   * - Hold buffers at FF
     - Under 7% of standard-cell area, planned near 4%
   * - SLVT cells
     - At most 32% of cells
   * - Static IR drop
     - 2% of the supply on each rail
   * - Utilization at RTL freeze
     - 62% (cells, taps and macros over the core)
