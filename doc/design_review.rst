Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second review of the plan followed with six more cases. Each fault below was worked through a concrete case, and each is fixed in the specification. The last column names the bench run, model or layout run that covers it. Every bench run named passes at commit 76d6026.

Bench runs are named by their ``+test=`` plusarg (``tb/fse_tb.sv``). Model names refer to ``models.rst``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A, B, A with a one-beat B: A's context was read before A's last beat updated it, so A's second segment carried a stale partial sum, partial price digits and expected MsgSeqNum.
     - serious
     - Bypass at the point of use. Each stage keeps its released pieces for 15 advances and takes its own newest copy. The write-back writes whole entries.
     - Pipeline model; run ``switch``
   * - R2
     - 513 sessions each with an order split across segments deadlocked on 512 slots, and an abandoned partial order held its slot for good.
     - serious
     - Wait only while a complete record waits for ``rec_ready``, else reassign or drop without consuming the MsgSeqNum. A BeginString inside an open message frees its slot.
     - Message model; run ``slots``
   * - R3
     - With the FIFO empty the fetch started only when the beat became readable, and the context arrived after the two-cycle switch allowance.
     - serious
     - Fetch in the FIFO read cycle with a fixed three-cycle latency behind a wait stage. Tag-10 latency counted from the FIFO read.
     - Pipeline model; run ``latency``
   * - R4
     - The held-record macros have no write mask, so writing OrderQty and then Price into one word lost OrderQty.
     - serious
     - Open record in a 384-bit register, slot written whole at a mid-order switch, reloaded on return.
     - Runs ``switch`` and ``slots``
   * - R5
     - A Logon with ``95=5`` and ``96=a<SOH>b=c`` was split at the SOH inside the data.
     - serious
     - The delimiter decodes data-length tags and masks SOH and ``=`` inside the data.
     - Run ``rawdata``
   * - R6
     - ``tcp_rst_n`` alone with pointers 42 and 40 made the core re-read 216 old beats. ``core_rst_n`` alone re-read 40. ``tcp_ready`` stayed high into reset.
     - serious
     - Each reset reaches the partner domain. Either reset empties the FIFO with both pointers at 0 until both sides and the clear are done. Handshakes forced inactive at once. Open messages discarded to the next BeginString by the epoch.
     - Runs ``tcp_reset`` and ``core_reset``
   * - R7
     - ``ring_rst_n`` alone reset the request toggle, which the core took as a phantom write. ``core_rst_n`` alone repeated the last access.
     - serious
     - Either reset resets both bridge halves. The node answers core registers with not-ready during reset and clear. The end of the ring reset is stated at the port.
     - Run ``ring_reset``
   * - R8
     - A counterparty ResendRequest above the expected number, during our own pending gap, was never forwarded.
     - serious
     - Message type decoded before the sequence verdict. ResendRequest, Logon and Logout above E are served without advancing E.
     - Message model; run ``sequence``
   * - R9
     - The macro row with the register files in it did not fit the core, and a 10 um channel had 364 tracks for 523 nets.
     - serious
     - Register files in the datapath region, 26 columns in 13 pairs with 8 to 10 um channels, no logic in channels, pins over the macros on M5 to M7, row checked by the floorplan script.
     - ``scripts/check_floorplan.py`` passes on run 04 (row 574.5 um in a 688.5 um core, 15 channels of 8 to 10 um, none holding cells), and global route has no overflow
   * - R10
     - A west-entry tree summed to about 425 ps at SS in LVT, over the 380 ps insertion limit.
     - serious
     - SLVT clock cells, an M7 double-width trunk, and a per-segment budget of 30, 110, 110 and 100 ps.
     - ``scripts/clock_tree.py`` on run 04: insertion 465 ps, over the limit, and still open
   * - R11
     - Fifteen LVT levels at SS needed SLVT on nearly half of every path, past the 32% cap.
     - serious
     - About twelve LVT levels per stage, SLVT only where a path needs it.
     - ``scripts/slvt_share.py`` on run 04: 10.3% SLVT, but setup is still 2,454 ps short in the delimiter, which is open
   * - R12
     - 4,348 macro inputs each short of hold at FF took 7.9% of cell area in buffers.
     - serious
     - Context macros clocked about 50 ps early, HB-class delay cells for hold, SRAM clocks on the register tree.
     - ``scripts/hold_area.py`` on run 04: 0.45% of cell area
   * - R13
     - Bank 0 lay 360 um from a registered 2:1 at the centre behind four mux levels, 45 ps over the period.
     - serious
     - Fetch mux chain registered once midway, three-cycle fetch, early context-macro clock.
     - Not yet quoted: the fetch path is hidden behind the delimiter's worse paths in every run so far
   * - R14
     - The unit estimates added up to 76,000 cells, so the lane rule alone would have picked 9 lanes.
     - minor
     - The allowance for wrappers, synchronizers, gates and scan is stated, and the first synthesis count sets the lanes.
     - First synthesis record
   * - R15
     - The plan said the FIFO fills only when the core stalls, but four-beat segments with two-cycle switches drain 900 beats a microsecond against 1,000 arriving.
     - minor
     - Statement corrected. ``tcp_ready`` back-pressure is legal traffic.
     - Run ``backpressure``
   * - S1
     - A one-beat A at cycle 0, B three beats at 3 to 5, A back at 8: A's bank read still found the old entry, and the delimiter's bypass copy had expired at cycle 8, before A needed it at 12.
     - serious
     - Each stage keeps a released piece until its merged entry is written and every fetch that read the bank before that write has passed the stage: 15 advances at every stage.
     - Pipeline model; run ``switch``
   * - S2
     - 512 clients going silent mid-order held every slot, and every other session's orders were dropped again and again.
     - serious
     - Slots have an owner. With none free the oldest incomplete slot in rotating order is reassigned, and the loser discards its message without consuming its number.
     - Run ``slots``
   * - S3
     - ``95=99999999`` masked the rest of the connection, including every later BeginString, and a reconnection could not clear the parse state.
     - serious
     - A data length past the body end garbles the message and stops the masking. BodyLength is limited by ``MAX_BODY``. Opening a session through the ring clears its parse state.
     - Run ``rawdata``
   * - S4
     - After ``core_rst_n`` alone the cleared contexts lost the expected numbers, and a resend with PossDup released the day's orders again.
     - serious
     - Sessions stay closed after the clear until the host opens each through the ring with its expected number.
     - Run ``core_reset``
   * - S5
     - A Logon above the expected number was treated as a gap and never answered. SequenceReset-Reset above E left E unchanged.
     - serious
     - Logon above E is answered, then the gap is requested. SequenceReset-Reset sets E to NewSeqNo whatever its MsgSeqNum.
     - Message model; run ``sequence``
   * - S6
     - ``core_rst_n`` falling 10 ps before a ``tcp_clk`` edge changed ``tcp_ready`` asynchronously while the offload engine sampled it, and ``tcp_rst_n`` asserted asynchronously into the running core.
     - serious
     - A reset entering a partner domain passes through two more flops for both edges. ``tcp_ready`` after a core reset comes from a ``tcp_clk`` flop.
     - Run ``core_reset`` passes; the sign-off crossing check passed in the func mode on a trial layout, and has not run on run 04
   * - L1
     - Found in the core-control area cut: an order that also carries tag 7, 16, 36 or 112 has the later of the two values in its Price, OrderQty or Symbol field, because those tags share storage in the open record.
     - minor
     - None. The shared storage saves about 300 flops, and orders do not carry those tags. The rule is stated in ``interface.rst``.
     - Not tested
   * - M1
     - Found by the message model: a counterparty that resends after its own Logout, or a Logout above E, made the engine send a RESEND_REQUEST after its LOGOUT, and a gap pending at close was never requested again.
     - serious
     - A LOGOUT closes the session, a Logout above E opens no gap, and opening a session clears the gap.
     - Message model; run ``sequence``, scenarios ``resend_after_logout``, ``logout_above_expected``, ``logout_during_gap``
   * - M2
     - Found by the message model: a resent order lost again while its gap was pending left the gap flag set, so no new request followed and the order was never delivered.
     - serious
     - A lost message clears the pending-gap flag.
     - Message model; run ``sequence``, scenario ``resent_order_dropped``
   * - M3
     - Found by the message model: a TestRequest above E was discarded and later replaced by a GapFill, so it was never answered.
     - minor
     - Answer a TestRequest above E with HEARTBEAT without advancing E.
     - Message model; run ``sequence``, scenario ``test_request_above_expected``
   * - M4
     - Found by the pipeline model: with each piece kept only as many cycles as its stage lies behind the fetch, A at 0, B at 3 to 5 and A at 8 used a stale parse piece at 12.
     - serious
     - Keep released pieces for 15 advances at every stage (the second review's case 1).
     - Pipeline model; run ``switch``
   * - L2
     - Found by the extended bench: a two-byte MsgType cut by a beat after its first byte was taken as the one-byte type, so ``DX`` was released as a NewOrderSingle.
     - serious
     - The capture stage continues a short text field from the first short slot as it does a long one.
     - Run ``sequence``
   * - L3
     - Found by the extended bench: a SESSION_EXPECTED or SESSION_STATE read of a session with an open message wrote the parser's initial pieces back to the bank, and the message was lost when the session returned after another's traffic.
     - serious
     - A read command never writes its session's context back.
     - Run ``sequence``
   * - L4
     - Found by the fetch report of run 05: each half register of the fetch mux also feeds the sequence store at the east end, so the placer spread the 4:1 mux over the whole row. Bank 3 read through 640 um of wire and missed by 546 ps at placement and 985 ps after routing.
     - serious
     - Each half register and its mux gates are held in a region above the middle of their four banks, as the fetch plan places them (``flow/place.tcl``).
     - Run 06: worst bank +146 ps at placement; ``flow/fetch_paths.tcl`` quotes every bank after placement and the ECO stage
   * - L5
     - Found by the placement listing of run 06: the parser's miss made synthesis aim every core path at about three times the period, so the session engine, context and record, which meet 740.7 ps when built alone, missed by about 2 ns at placement.
     - serious
     - Synthesis bounds the paths into the parser's registers apart from the clock, so the other units are built for the period (``tools/synth.tcl``). The parser itself still misses.
     - Run 06: those units' misses at placement fell by 0.6 to 1.0 ns
   * - L6
     - Found by the sign-off run on run 08's database: in shift every clock is ``scan_clk``, so the Gray pointer crossings became paths of one clock between trees 0.5 ns apart (hold -0.51 ns), and the tester, which times the scan ports from the mean ``scan_clk`` arrival, saw ``scan_out`` of the ``tcp_clk`` chain 0.33 ns early.
     - serious
     - The shift constraints bound the crossings and drop their hold check as ``func`` does, and the scan shift run holds the first synchronizer stages and every scan flop's D unknown to show that no shifted bit depends on them. A stage between routing and the ECO stage repairs hold under the shift constraints.
     - ``make scan-shift`` on run 13; run 13: 20 shift hold misses before the stage, none after; not yet judged by sign-off
   * - L7
     - Found by the sign-off run on run 08's database: static IR drop of 5.7% on each rail at the ingress register files at the west end, against 2%.
     - serious
     - M6 and M7 straps widened to 0.576 um, M7 every 10.8 um, and M5 straps 0.216 um every 1.08 um over the register files (``flow/pdn.tcl``), since the analysis draws a macro's current at its centre.
     - Run 14: 1.82% VDD and 1.98% VSS in the router's own analysis (8.18% on the old grid); sign-off ``ir`` on run 16's database (run 17): 1.79% on each rail, 12.5 mV at the register file ``u_fifo.u_ram0``
   * - L8
     - Found by run 11's path reports: setup repair never ran on ``core_clk``, because placement had none and the tree and ECO stages left alone a clock that misses by over a tenth of its period.
     - serious
     - Every stage repairs setup on every clock, and synthesis bounds only the delimiter's registers.
     - Run 11: routed WNS from -3,146 to -1,943 ps
   * - L9
     - Found while working through a mutant that survives (``u_ingress.in_first`` stuck at 0): a beat with ``tcp_first`` that follows a beat of the same session without ``tcp_last`` costs one extra core cycle, so 402 such beats took 803 cycles with no switch. The interface does not say whether a segment may start before the last one ended.
     - minor
     - The interface now requires the offload engine to end a segment with ``tcp_last`` before the same session's next ``tcp_first``. A beat that breaks the rule starts a new segment and loses nothing, and it takes the extra cycle outside the beat-rate rule. The RTL is unchanged.
     - Not in the bench, which sends only framed segments; the mutant survives in the sign-off's mutant check (run 17 and commit bc411bd), since within the rule it changes nothing at the ports
   * - L10
     - Found by run 17: the ports that carry nothing in a mode are bounded to 1,000 ps there, and the scan outputs in func (2.31 ns through the hold buffers that shift needs) and the ``ring_out_`` ports in shift (1.67 ns over about 650 um) miss the bound.
     - minor
     - The bounds stay at 1,000 ps, because the specification caps every bound at 1.0 ns (the 5,000 ps of runs 18 and 19 would have broken it). The scan stage balances the three trees for shift, which takes the hold cells at ``scan_out`` from about 20 to 5 a port, and repairs setup under the shift constraints, which repeats the ``ring_out_`` wires.
     - Run 22: ``scan_out[15]`` +149.4 ps in func and shift setup +30.8 ps before routing; sign-off ``slack`` on run 22's database (run 23): the scan outputs pass, and two ``ring_out_`` outputs miss by up to 0.047 ns in shift (0.081 ns on run 24, run 26); on run 32 (run 33) every ``ring_out_`` output meets the bound
   * - L11
     - Found by run 17: 59 pins over the slew limit at SS, most of them inputs of repair buffers. The worst ends a 34 um net from a ``BUFx3`` that the ECO stage's second pass added.
     - minor
     - The ECO stage repairs slew on fresh extractions for up to three rounds after its second pass, then upsizes each buffer that still drives a pin over the limit.
     - Run 22: no pin over the limit in the flow's report; sign-off ``electrical`` on run 22's database (run 23): 3 pins over at SS, by up to 35 ps, none at TT and FF; on run 24 (run 26): 5 at SS and 2 at TT and FF, behind detoured wires in the parser region; on run 32 (run 33): none, while run 34, another netlist, had 4 at up to 0.621 ns (run 35)
   * - L12
     - Found by run 17: ``scan_in[15]`` meets the SI pin of its chain's first flop with no buffer, because the stitch joins each scan input straight to its chain.
     - minor
     - The scan stage buffers every scan input that meets a flop, after routing, so placement does not change.
     - Run 22: one scan input buffered; sign-off ``electrical`` on run 22's database (run 23): passes
   * - L13
     - Found by run 17: in shift the 32 scan port registers sit on three trees behind the root muxes, and the last flop of the ring chain is clocked 0.70 ns before their mean at SS, against a port skew limit of 0.5 ns.
     - minor
     - The scan stage strengthens the ``scan_clk`` buffers in front of the root muxes and delays the ``scan_clk`` input of the ``tcp_clk`` and ``ring_clk`` muxes up to the mean register arrival at SS (``doc/clocking.rst``, Shift mode).
     - Run 22: the port registers of each domain within 23 ps of the register mean at SS, on average, in the scan stage's report; sign-off ``clocks`` on run 22's database (run 23): 0.038 ns at SS, 0.087 ns at TT, 0.117 ns at FF, passes
   * - L14
     - Found by run 23: ``rec_valid`` misses its 300 ps output budget by 0.32 ns at SS. The port gate takes the core reset synchronizer's output directly, and the synchronizer stands at the west end, about 600 um from the port. Setup repair under the shift constraints had also moved that path onto slower cells.
     - minor
     - The shift repair only adds buffers and sizes cells up (run 24). ``desc_valid`` and ``rec_valid`` are forced from core reset synchronizers of their own, which the placer puts beside their logic (commit 852c77f).
     - Sign-off ``slack`` on run 29's database (run 30): ``rec_valid`` and ``desc_valid`` meet their budget at every corner; on run 32 (run 33) ``desc_valid`` misses by 0.112 ns at SS behind two ``INVx1`` cells that setup repair left on a 16 um path, which row L18 keeps open
   * - L15
     - Found by run 27 and run 28's trial A: after any RTL change the parser's synthesis moves, and a spot of the parser region packed to the placer's density of 0.70 kept 29 router markers (x 165 to 171 um, y 112 to 124 um). The trial route at placement warned of edges at 131% there.
     - serious
     - Every cell is padded by one site on each side in placement, so the router reaches the pins of dense logic (commit 7897652). The die keeps the outline of the RTL freeze, which the floorplan stage had derived anew from each synthesis (commit 45f0ca9).
     - Runs 29, 32 and 34: no edge over 115% in the trial route, 0 router markers after 9 or 10 rounds
   * - L16
     - Found by run 30: the raw core reset reaches the three core reset synchronizers, which the placer puts 400 to 480 um from the west pin, through about 25 small buffers, 0.331 ns past the one-period bound, so the copies could release more than a cycle apart.
     - minor
     - Each reset synchronizer farther than 80 um from its gate gets a chain of ``BUFx12f`` repeaters, kept from later repair (commit 122832b).
     - Sign-off ``slack`` on run 32 (run 33): recovery passes
   * - L17
     - Found by run 30: in shift ``scan_in[14]`` misses hold by 31 ps at SS. The SDC picks the register that the scan ports are timed from when it is read, and the scan stage read it before the ``scan_clk`` balance.
     - minor
     - The scan stage reads the shift constraints again after the balance (commit 122832b). Because the ECO stage after it repairs func alone and moves the clocks, the scan stage also repairs the scan inputs' hold against an arrival 40 ps earlier than the constraint gives (commit f3d13cd).
     - Run 33: shift hold passes; runs 35 and 43 left ``scan_in[14]`` 44 ps and ``scan_in[15]`` 17 ps short. Run 44, with the guard: shift hold passes in sign-off
   * - L18
     - Found by runs 30 and 35: setup repair took a handshake port's buffer out again (``desc_ready``), and on another netlist ``ring_in_valid`` met logic with no buffer. On run 32 ``desc_valid`` misses its output budget by 0.112 ns behind undersized inverters.
     - minor
     - The handshake port buffers are kept from repair (commit 122832b), and ``ring_in_valid`` and ``ring_out_valid`` are among them (commit f3d13cd). The ECO stage sizes the cells on the worst path of every output that misses its budget (commit 85fcb05).
     - Run 33: the port buffer check passes. Runs 38 and 39: ``desc_valid`` from -132 to +93 ps in the flow, and it passes in sign-off. Run 43 failed the port buffer check at ``ring_in_valid``, and run 44 passes it
   * - L19
     - Found by run 43: three ``HB1xp67`` hold cells drive held-record and resend macro inputs about 88 um away over the macro. The flow's extraction read their slew at 300 to 310 ps and sign-off's at 322 to 341 ps, against the limit of 320 ps.
     - minor
     - The ECO stage repairs slew to 288 ps, 90% of the limit (commit f3d13cd).
     - Run 44: the sign-off slew checks pass at every corner and mode
   * - L20
     - Found by runs 40 and 42: one stall register in the session engine drove the advance of the whole pipeline across the die, so record assembly, the context, the session engine and the ring node missed by 0.39 to 0.53 ns at placement.
     - serious
     - The session engine and record assembly work out the next cycle's wait, and the advance is registered once for each region of the pipeline (commit 4dcc2bf, ``doc/specification.rst``, Pipeline).
     - Runs 43 and 44: those units within 0.15 ns at placement; the bench's log lines are the same as before the change, apart from the simulator's run-time lines. The seven advance copies miss by up to 482 ps at placement, which stays open
   * - L21
     - Found at the ports: a beat that holds the BodyLength of one message, or its continued digits, and the start of the next lost a message. The delimiter reported one BodyLength a pass, and the checksum stage gave it to the starting message, so three Heartbeats cut 13, 22, 32 and 29 bytes left E at 1 with a RESEND_REQUEST.
     - serious
     - The delimiter reports the starting message's BodyLength apart from the ending one's, and the checksum stage follows each message with its own (commit 607611f).
     - Bench run ``garbled``, section "BodyLength and next message", with a cut at every byte
   * - L22
     - Found at the ports: a BodyLength or data length of six to ten digits (``9=00000020``, ``354=000000007``) garbled a valid message, because the delimiter ended a value only at five digits or fewer.
     - minor
     - Length values take up to 10 digits, the last five kept and a non-zero digit ahead of them reported as bad, also across a beat end (commits 836ab9a and 7c9035d).
     - Bench run ``rawdata``, lengths of 6 to 10 digits in and across beats
   * - L23
     - Found at the ports: ten short Heartbeats in ten beats to a closed session counted 14 in ``CLOSED_BEATS``, one for each parser pass.
     - minor
     - A closed beat is counted on its first pass alone (commit 7d82b0a).
     - Bench run ``sequence``, beats with two message ends, a data length with its data and eight numeric fields
   * - L24
     - Found at the ports: SESSION_STATE reads racing a session's traffic changed its descriptors and records. The lookahead skipped the fetch for a slot after a command of the same session, and record assembly reloaded its held record without looking at the slot at the sequence check, but a read loads no stage's pieces.
     - serious
     - The slot after any command fetches the context again, and record assembly resumes its working piece for any slot of the session at the sequence check (commits d9a70f1, 327e304 and 2ea35f3, ``doc/specification.rst``, Context and bypass).
     - Bench run ``switch``, reads of SESSION_STATE and SESSION_EXPECTED racing the same traffic that a set of sessions without reads gets
   * - L25
     - Found at the ports: a data length in a message whose BodyLength is not a number, or in a tail after SESSION_OPEN or an ingress reset, opened a data window of up to MAX_BODY bytes that hid the next BeginString, and the next ten orders were lost.
     - minor
     - A data length opens a window only inside a message whose BodyLength is known (commit a4d825e, ``doc/interface.rst``, Length-prefixed data).
     - Bench run ``rawdata``, the three cases with tags 95 and 354
   * - L26
     - Found at the ports: after an ingress reset a session with no message open lost its next message, because the epoch hunt put every session into the middle of a value, so an ``8=`` first after the reset was not a field start.
     - serious
     - The hunt keeps the session's field position and closes only an open message (commit 5786701).
     - Bench run ``tcp_reset``, sessions idle and between fields across an idle ingress reset
   * - L27
     - Found at the ports: beats of three long text fields, or of seven numeric values on eight lanes, took two core cycles, so such traffic ran at 854 to 910 beats a microsecond with ``tcp_ready`` falling. The delimiter cut a pass for more than two long or six other slots, and numeric values took slots too. The workload offered no such beat, so its figure did not show it.
     - serious
     - Numeric values reach field capture through their lanes, the slots carry text alone, and 13 slots (four long) cover any beat (commits eed1a49 and 864a7e3, ``doc/specification.rst``, Pipeline). The workload offers beats of 0 to 8 numeric values and of three or more long text fields (commit 403b1e7).
     - Bench run ``workload``: 102%, and ``tcp_ready`` high throughout at the full rate for both kinds of beat
   * - L28
     - Found at the ports: NewSeqNo never reached an order's Price field, and a Price followed by NewSeqNo in one beat was lost, against the shared-storage rule of the interface.
     - minor
     - Record assembly keeps the Price group's value whichever of tags 44, 7 and 36 it came from, and the sequence check takes NewSeqNo from a select of its own (commits 2933843 and ddc0bb0).
     - Bench run ``sequence``, each order of Price and tags 7, 16 and 36 in and across beats
   * - L29
     - Found at the ports: a ring reset within about 1.1 ns before a ``ring_clk`` edge repeated the last core access. The ring half cleared its request toggle at the first edge of the reset, and the core half saw the flip before its own copy of the reset had made it idle. A repeated SESSION_OPEN rewound a live session.
     - serious
     - The request toggle is cleared only by the core reset as seen in the ring domain, as the acknowledge toggle is by the ring reset (commit 1552b4b, ``doc/specification.rst``, Crossings).
     - Bench run ``ring_reset``, 16 resets from 10 to 1,135 ps before a ring edge after a counter write and after a SESSION_OPEN
   * - L30
     - Found in the hand-off: the views held the functional SDC alone, the shift constraints read only with the sign-off installation's helper, and the chain listing that the interface names did not exist.
     - minor
     - ``make views`` writes the shift-mode SDC with its port delays as numbers and the chain listing, and ``make scan-listing`` writes ``doc/scan.rst`` from the stitched layout (commit 4d39ffb).
     - Run 49: both SDC views read into a timer without the helper
   * - L31
     - Found at the ports: when one message ends and the next starts in one beat and both hold a field of the same group (MsgSeqNum, MsgType, Symbol and the rest), field capture kept one value a group, so the ending message lost its own. Short messages (``8=F``) then closed a session for a MsgSeqNum too low.
     - serious
     - Field capture picks each group's last value apart for the ending and the starting message, and the session engine and record assembly take each message's own (commit 0856fb5).
     - Bench run ``garbled``, short messages cut at every position with three BeginStrings
   * - L32
     - Found at the ports: when length-prefixed data ended with an SOH, the delimiter marked the fields after the message end at positions outside the data window, not at those whose previous byte lies outside it. The SOH after such data read as an empty tag, and the ClOrdID, Symbol or TestReqID after it lost its slot (order ``95=3|96=ab||55=SYMBOLX|...``).
     - serious
     - The marks read the byte before the position, as field starts do (commit 56bae5f).
     - Bench run ``rawdata``, an order and a TestRequest whose data ends with an SOH, at every first-beat size
   * - L33
     - Found at the ports: the field after a data length opened the data window whatever its tag, so a BeginString right after a cut message's EncodedTextLen was taken as data and the next message was lost.
     - serious
     - A field with tag 8 after a data length is a BeginString and ends the open message as garbled (commits 56bae5f and 11534a1, ``doc/interface.rst``, Length-prefixed data).
     - Bench run ``garbled``, data lengths of 1, 6 and 11 to 13 followed by a BeginString, at every cut
   * - L34
     - Found at the ports: a data length carried to the next pass kept 16 bits, so 65,539 ended at a beat end became 3 and a message whose data ran past its body was taken.
     - serious
     - The parse piece carries 17 bits, the context entry's spare bit (commit 56bae5f).
     - Bench run ``garbled``, data lengths of 65,536 and above in 5 to 10 digits, cut at every beat end
   * - L35
     - Found at the ports: the three value decoders went to the first three BodyLength, data-length and CheckSum tags of a beat, tags inside data included, so a valid message's own CheckSum had none and the message was garbled.
     - serious
     - A pass that reaches a field without a decoder is cut before it, and the beat is framed again from there for the next pass (a redo), so every such value is decoded at up to two extra cycles for each further three (commit 56bae5f). Row L36 replaces this mend.
     - Bench run ``rawdata``, Signatures holding CheckSum and data-length tags at every first-beat size
   * - L36
     - Found at the ports: with the mend of L35, tags inside data still took the three decoders, and the redo for a real field after them cost two core cycles. On commit 30a763c a stream of beats such as ``89=|10=|10=|10=|58=yyyyyy|93=12|``, inside a Signature, ran at 2.95 core cycles a beat, and a CheckSum beat holding such data reached ``rec_valid`` up to 8.9 core cycles later than the same beat with plain data, past the tag-10 bound after beats of such data.
     - serious
     - Two such tags lie at least three bytes apart, so every group of three bytes has a decoder of its own, and every such field of a beat is decoded in its first pass, inside data or not. The redo is removed (commit d785476, ``doc/interface.rst``, Converted fields).
     - Bench run ``rawdata``, sections "tags before length" (sessions 1210 and 1211) and "length, tagged data" (1220 and 1221), each against its plain twin; bench run ``latency``, session 1500, CheckSum beats of such data after 0 to 3 beats of it and alone in a segment, each within one core cycle of its plain twin; at 8 and at 2 converter lanes
