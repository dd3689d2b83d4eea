Models
======

The sequence rules of the session engine and the context pipeline that feeds it are the block's ordering and replay rules, so both are model-checked in Murphi before their RTL is written. The message model follows one session between the counterparty, the engine and the transmit path, with lost messages. The pipeline model follows the context of three sessions through the core pipeline cycle by cycle, with its banks, stage tables and write-back merge. Rumur checks both.

Running the models
------------------

You run both models with ``make model``, which calls ``model/run.sh``. The script needs the Debian package ``rumur`` and a C compiler. For each model it generates the verifier's C in ``build/model``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on four threads for at most five minutes. It fails when a tool is missing, when a model reports an error or a named case that was never reached, and when a run does not finish in time. The verifier's whole output, with the trace of any error, is kept in ``build/model/<model>.log``. ``make model`` is not part of CI.

.. list-table:: Results of ``make model`` on this machine
   :header-rows: 1
   :widths: 22 34 22 22

   * - Model
     - File
     - States
     - Check time
   * - Message model
     - ``model/fix_messages.m``
     - 190,747
     - 1 s
   * - Pipeline model
     - ``model/context_pipeline.m``
     - 4,431,359
     - 100 s

The whole of ``make model`` takes about two minutes, most of it in the pipeline model.

Message model
-------------

The engine keeps the expected number E of the session, whether the session is open, and a pending-gap flag with the end of the pending range. It applies the rules of the interface specification, section "Sessions and sequence numbers", with the decisions listed below. The transmit path turns each descriptor into one message to the counterparty. The host opens the session before each Logon, keeping E and clearing the gap state, and closes it after the counterparty has disconnected.

The counterparty logs on, sends orders, Heartbeat, TestRequest, ResendRequest, SequenceReset-Reset (NewSeqNo one or two above its next number) and Logout, and logs on again after a Logout. On a ResendRequest it resends from BeginSeqNo with PossDupFlag ``Y``, orders as they were and every other message as a GapFill. It repeats a Logon, Logout, ResendRequest or TestRequest only after a timeout, and sends a Heartbeat after a timeout otherwise. A timeout can only happen while nothing is in flight. A message can be lost on its way to the engine, which stands for a garbled message and for an order whose slot was taken by another session. Both links keep their order.

The model fails when:

- an order is released south twice or out of MsgSeqNum order,
- a descriptor leaves outside a session, that is before the LOGON, after the LOGOUT, or as a second LOGON,
- the counterparty receives a message that its state does not expect, such as a LOGOUT that it did not ask for, a ResendRequest before the answer to its Logon, or a ResendRequest for numbers that it never sent,
- a Logon, Logout, ResendRequest or TestRequest that reached the engine is still unanswered when the counterparty times out,
- a state is reached from which no quiet state with every order delivered can be reached (an order that the counterparty gave up with a SequenceReset-Reset need not be delivered).

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Sessions
     - 1
   * - Counterparty MsgSeqNum
     - 1 to 8, new traffic up to 5, the rest for timeouts and one reconnect
   * - Lost messages
     - 2 at most
   * - Link to the engine, link to the counterparty
     - 2 messages each
   * - Descriptor queue
     - 2
   * - Start
     - E = 1, with or without one order from an earlier connection that never arrived

With new traffic up to 6, three lost messages and every link and queue three deep, the model has 4,804,319 states, takes 49 s and finds no error. It is kept at the smaller size so that ``make model`` stays short.

The model leaves out the engine's own outbound numbering and the journal. A ResendRequest from the counterparty stands for any gap in our messages, and the transmit path answers it with one resent message. Logon with ResetSeqNumFlag, message content and the other sessions are left out as well. A session shares nothing with another except the held-record slots, whose effect is the lost order.

Pipeline model
--------------

Stages are numbered from the FIFO read (cycle 0). The bank read starts at the read and its data arrive at stage 3. The parse state is used at stage 4, the partial digits and the partial sum at stage 7, the sequence state at stage 10 and the record slot at stage 11. The merge at stage 13 writes a whole entry into the session's bank. Sessions A and C share bank 0 and B has bank 1. Every stage advances in every cycle.

A beat of the same session as the beat before it uses the stage's working copy. The first beat of a run takes the stage's own table entry for its session when the stage holds one, and otherwise the bank copy that its fetch brought. The stage then stores the piece of the session that it leaves in its table. An entry is kept until the twelfth cycle after that session's last beat passed the stage, which is when the last fetch that read the bank before the merge wrote the entry arrives. The merge writes from the last beat of a run only. The stalls are the switch cycle (a beat of another session is never read in the cycle after a beat) and the bank conflict (the read waits while the merge writes the same bank).

Each piece is a counter that every beat at its stage advances. The model keeps every copy as its distance from the newest value (the ghost), capped at one, so that a copy is either the newest or older. To keep the states down it forgets a table entry or an idle count that no fetch can need, which is safe because a table entry is never older than any other copy. It fails when:

- a stage uses an older piece,
- the merge writes an older piece while no later run of the session has passed that stage,
- a stage table holds an older piece or overflows,
- more releases are alive at one stage than ``DISTINCT_SIZE``, counted as if every session were different,
- a beat of another session waits more than two cycles to be read, or a beat of the same session waits at all.

It names these cases and fails when one is never reached: a return after a one-beat run (A, B, A), a return across two other sessions (A, B, C, A), a switch after an empty FIFO, a switch held by a bank conflict, a stage bypass that gives a newer piece than the bank, a full distinct-session count, and the timeline with one beat of A at cycle 0, B at 3 to 5 and A again at 8.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Sessions
     - 3, in 2 banks
   * - Stages
     - 0 to 13
   * - Pieces
     - 4, with one piece for the digits and the sum, which share stage 7 and its rule
   * - Stage table
     - 2 entries by session, enough for 3 sessions
   * - Distinct-session count
     - 6
   * - Empty FIFO
     - at most one cycle beyond the switch cycle, except before the first beat

The stage tables need six entries each in the RTL. Releases at one stage are at least two cycles apart because of the switch cycle, and each is kept for at most ten cycles after its release, so six are alive at most. The model reaches six and fails with five. A longer count is safe but needs more entries. Kept for 15 cycles after its release, a stage needs eight entries with one switch cycle (the model fails with seven) and six with two.

The model leaves out the values themselves, since a copy is only the newest or older. Session C carries no data, because it shares its bank with A and every case that fails for C fails for A with the two names exchanged. A session's segment is never interrupted by an empty FIFO, and in mid-traffic the FIFO stays empty for at most one cycle beyond the switch cycle. The held-record store, the stop of the whole pipeline and the hold of stages 0 to 3 for an extra parser pass are left out. A stop of the whole pipeline must also stop the table counts. A hold of stages 0 to 3 delays a fetched beat on its way to the stages beyond and so lengthens the time that an entry must be kept, by one cycle for each hold that a beat can meet. The register ring's command that opens a session is read like a beat, so the beat rules cover it.

Rules decided
-------------

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Model
     - Rule for the specification
   * - Message
     - A LOGOUT descriptor (reason 0 or 1) closes the session, and a closed session discards its bytes until the host opens it again.
   * - Message
     - A Logout above E is answered with its LOGOUT descriptor and opens no gap. The gap is requested after the next Logon.
   * - Message
     - Opening the session clears a gap that was pending when it closed.
   * - Message
     - A lost message, that is a garbled message or an order whose slot was taken, clears the pending-gap flag, so the next message above E sends a new RESEND_REQUEST.
   * - Message
     - SequenceReset-Reset is checked before the sequence verdict and never opens a gap.
   * - Message
     - A TestRequest above E is answered with a HEARTBEAT descriptor without advancing E, like a ResendRequest.
   * - Message
     - The engine takes a message only while the descriptor queue has room for two descriptors.
   * - Message
     - No rule reads the begin of the pending range, so only its end needs storing.
   * - Pipeline
     - A stage keeps a released piece until the twelfth cycle after its session's last beat passed the stage, at every stage.
   * - Pipeline
     - A stage that holds an entry for the arriving session uses it without comparing ages, since an entry is never older than the bank copy.
   * - Pipeline
     - A beat of another session is never read in the cycle after a beat. With this one switch cycle a bank conflict costs at most one more.
   * - Pipeline
     - If every switch costs two cycles instead, the fetch must be able to start in either of them. With the fetch tied to the read, a conflict makes the cost three cycles.
   * - Pipeline
     - The merge writes an entry only from the last beat of a run.
   * - Pipeline
     - Each stage table has six entries.

Counterexamples and bench tests
-------------------------------

Each counterexample below was fixed by the rule above that it names. The six message counterexamples are scenarios of the bench's ``sequence`` run under these names. The three pipeline counterexamples are not named scenarios: the ``switch`` run plays one-beat returns and runs on one bank, but it has not been checked to reproduce each of these timelines cycle for cycle.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Counterexample
     - Bench test
   * - Order 1 of an earlier connection never arrived. Logon 2 gave LOGON and RESEND_REQUEST(1), order 3 was lost, and Logout 4 was answered. The counterparty resent 1 to 4 after its Logout, the resent order 3 was lost too, and the resent GapFill 4 above E gave a RESEND_REQUEST after the LOGOUT.
     - ``resend_after_logout``
   * - After Logon 1 a SequenceReset-Reset 2 was garbled, and Logout 4 above E gave LOGOUT and then RESEND_REQUEST(2).
     - ``logout_above_expected``
   * - Order 1 of an earlier connection was missing, and its gap was still pending when Logout 5 closed the session. After the next Logon above E no RESEND_REQUEST left, and order 1 was never delivered.
     - ``logout_during_gap``
   * - Order 2 was lost and RESEND_REQUEST(2) left. The resent order 2 was lost as well, and the resent order 3 and GapFill 4 above E sent no new request, so order 2 was never delivered.
     - ``resent_order_dropped``
   * - TestRequest 2 was garbled and SequenceReset-Reset 3 (NewSeqNo 4) arrived above E. A gap step at the new E sent RESEND_REQUEST(4), for a number the counterparty had not sent.
     - ``reset_above_expected``
   * - A SequenceReset-Reset was garbled, and the TestRequest above E that followed was discarded and later resent as a GapFill, so it was never answered.
     - ``test_request_above_expected``
   * - One beat of A at cycle 0, B at 3 to 5 and A at 8, with each piece kept for as many cycles as its stage lies behind the fetch. The parse stage dropped A's piece after cycle 11, and A used the old bank copy at 12.
     - ``return_eight_cycles_later``
   * - One beat of A at cycle 0, B at 10 and A at 12, with the count one cycle short. A's fetch read the bank before the merge wrote A at 13, and the parse stage dropped A's piece after cycle 15, before A arrived at 16.
     - ``return_before_writeback``
   * - Without the switch cycle, one beat each of C, A, C and A in cycles 0 to 3, then A. A beat of C waiting from cycle 13 was held for three cycles by merges into bank 0 in cycles 13, 14 and 15.
     - ``one_beat_runs_same_bank``

Checks seen to fail
-------------------

Each check was seen to fail on a changed copy of its model.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Failure
   * - A ResendRequest above E is not forwarded
     - ResendRequest never answered
   * - A resent order below E is released
     - order delivered twice
   * - For a Logon above E, the RESEND_REQUEST leaves before the LOGON
     - descriptor outside a session
   * - Each of the first six message rules above undone in turn
     - the failure of its counterexample
   * - The stages never use their tables
     - stale piece used
   * - The distinct-session count is five
     - table too small for distinct sessions
   * - The switch cycle is dropped, with the FIFO kept full and twelve distinct entries
     - switch costs more than two cycles

Names used by the design review
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Name
     - Model
     - What covers it
   * - ``sequence``
     - message
     - The named cases "Logon above expected", "Reset above expected" and "crossing ResendRequests", with the delivery and liveness checks
   * - ``slots``
     - message
     - The named case "message lost during a gap", with the liveness check
   * - ``switches``
     - pipeline
     - The named returns (one-beat run, two other sessions, eight cycles later) and the bypass case, with the stale-piece check
   * - ``latency``
     - pipeline
     - The named case "switch after an empty FIFO", with the switch-cost check
