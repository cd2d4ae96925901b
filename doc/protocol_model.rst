.. ============================================================================
.. protocol_model.rst   Murphi models of the exchange protocol and pipeline
.. ============================================================================

=========================================
Griffin-XAE Protocol and Pipeline Models
=========================================

Two explicit-state models, written in Murphi and checked with Rumur, cover the
ordering rules of the block before and beside its RTL. ``model/exchange.m``
holds the messages between an initiator, the command processor and the
engine. ``model/pipeline.m`` holds the merge pipeline D0 to D5, cycle by
cycle, with the in-flight table, one bank port, the frame builder's context
reads and the ready queue. Both are run by ``make model``, outside CI.

1. Exchange message model
=========================

1.1 Contents
------------

Each exchange is a write of 0 to 3 byte units with MAX_BURST of 2 units, so
a transfer can need two bursts and a burst two descriptors. The initiator
sends FCP_CMND, and after each FCP_XFER_RDY sends the burst as descriptors of
one unit, the last with ``kind`` = 1. The command processor sends OPEN,
posts status once at any time after OPEN, and answers every cut completion
with REQUEUE of that frame. The engine applies the rules of interface
sections 3.1 and 3.2 atomically, in D0 order, taking the descriptor FIFO and
the command FIFO in either order. The frame builder reads the context when it
takes a ready-queue entry. The link side takes a frame's first beat, then its
last beat, and up to two link resets cut the frame whose first beat was taken
(interface sections 2.4 and 6).

The command processor can also abandon an exchange once its OPEN has been
sent, before or after the response completion, and give the exchange ID to
a new initiator. The new initiator's OPEN replaces the context while frames
of the old incarnation may still wait in the command FIFO, the ready queue
or the transmit FIFO. The old initiator has gone away. Its descriptors that
reach D0 after the new OPEN carry the old ``ox_id`` and are dropped by rule
1 of interface section 3.1, and its frames are discarded on the link once
they have been sent. Their completions still return to the command
processor.

Every OPEN adds 1 to the context's ``tag``, modulo ``TAGS``, and every
ready-queue entry takes the tag of the context after the operation that
queued it. When the frame builder reads the context for an entry whose tag
differs, it drops the entry with no frame and no completion, and the entries
behind it keep their order. Besides the tag, the model counts the OPENs of
each exchange exactly. This count, the incarnation, is carried on every
descriptor, entry, frame and completion in place of the fields that tell two
initiators apart (``ox_id``, ``port`` and ``rport``). The design holds no
such count, and only the checks read it. A frame carries two of them, one
for its port and ``rport`` template and one for the fields that it reads from
the context. The RTL takes both from the context, so they can differ only in
the configurations that take the port and ``rport`` from the entry, as
release 1.0 did. A response entry whose context has no response queued is
dropped as well.

The sizes below are those of the run. Two exchanges share every queue.

=================== ======= ==============================================
Constant             Value   Meaning
=================== ======= ==============================================
``EXCHANGES``        2       exchanges open at once
``MAX_LENGTH``       3       largest transfer, in descriptor units
``MAX_BURST``        2       MAX_BURST, in descriptor units
``DESC_DEPTH``       2       descriptor FIFO places
``CMD_DEPTH``        2       command FIFO places
``CPL_DEPTH``        2       completion FIFO places
``RQ_DEPTH``         2       ready-queue places
``TX_DEPTH``         2       frames in the transmit FIFO
``LINK_RESETS``      2       link resets in one run
``REOPENS``          1       exchanges abandoned in one run, exchange 0 only
``TAGS``             8       tag modulus, as in the RTL
=================== ======= ==============================================

Only exchange 0 is abandoned. The two exchanges are alike, so with one
reopen this loses no case. With one reopen, at most one OPEN falls between
an entry's push and its context read, so the tag never wraps in the run and
the compare is exact. In the design the compare is exact while fewer than
``TAGS`` accepted OPENs of one exchange fall between the two
(``exchange_tagwrap`` shows the aliasing).

Six constants choose a rule, and each is 1 in the design configuration.
``TAG_COMPARE`` = 0 gives the release 1.0 frame builder, which reads the
context with no tag compare. ``ROUTE_FROM_CONTEXT`` = 0 takes the frame's
port and ``rport`` from the entry, as release 1.0 did, and
``RSP_NEEDS_QUEUED`` = 0 sends a response entry whatever the context's
``rsp_queued``. ``CPL_TAGGED`` = 1 lets the command processor discard every
completion of an abandoned incarnation by the tag that the record carries
(section 4.7). ``STATUS_WAITS_BURST`` and ``CUT_XFER_REPORTED`` are
described in section 4.6.

1.2 Checks
----------

A message that its receiver does not expect stops the run. The checks are:

* Every frame is checked as its first beat leaves, so a cut frame is
  checked too. Its port and ``rport`` template must belong to the same
  incarnation as its ``ox_id``, offset, burst, ``bytes_received``,
  ``residual`` and status. A response must come from an incarnation whose
  status has been posted.
* The initiator takes an FCP_XFER_RDY only when it has no burst open, and
  its offset and burst length must be those of the next burst.
* The initiator takes one response only, after every descriptor it sent has
  been merged: ``bytes_received`` equals the bytes sent and ``residual`` the
  rest (no status overtakes the last descriptor).
* The initiator's checks apply to frames of the current incarnation. A
  frame of an abandoned incarnation may still be sent whole if it was built
  before the OPEN that replaced it, and it must then pass the first check.
* The command processor takes a completion only for an open exchange, never
  a rejection, and never a completion for a transfer-ready sent whole.
* At most one response of each incarnation of an exchange is queued or in
  flight, and none once the current initiator has taken its response.
* From every reachable state, a state can still be reached in which the
  current incarnation of both exchanges has ended, with the response
  received and its completion taken, and the descriptor, command,
  completion, ready and transmit queues are all empty (liveness, in
  Rumur's sense). An abandoned incarnation need not end, but each of its
  entries must be dropped or sent and each of its completions taken. This
  covers deadlock, the recovery of every cut frame, and stale entries left
  in the queue.

2. Pipeline cycle model
=======================

2.1 Contents
------------

One rule is one core_clk cycle. Its parameters choose the operation that D0
takes (none, or one for exchange 0 or 1), whether D4 finds a frame owed,
whether the frame builder takes the next entry, and which dirty entry
drains. Both exchanges lie in one bank. The context is abstracted to a
counter that every operation increments, so a forwarding error shows as a
wrong value. Counters and the ready queue's order tags are kept relative to the
committed value and to the next pop, so equal histories give one state, and
idle fields are undefined.

The stages do the work below, which is the plan's with the decisions of
section 4.

======= ==================================================================
Stage    Work in the model
======= ==================================================================
D0       takes an operation only while the ready-queue SRAM has a place for
         it and for every operation in D0 to D5
D1       looks the exchange up in D2 to D4 and in the table. A miss is
         admitted only while free entries outnumber the misses in D2 to D4,
         and then issues the bank read if it wins the port
D2       selects the D3 loop (same exchange in D3), the D4 result, the table
         entry, or the bank data
D3       checks its input against the reference value and increments it
D4       writes the entry (the D1 hit's, the exchange's, or a free one) dirty
D5       pushes the frame entry into the ready-queue SRAM
======= ==================================================================

The bank port serves one request a cycle. A drain wins when the table has
``DRAIN_FREE`` free entries or fewer, and otherwise reads win, the D1 read
before the frame read. A drain in the cycle of a D4 write to the same entry
leaves it dirty. The frame builder pops the register stage, waits while an
operation of its exchange is in D0 to D4, then reads the table on a hit
(holding the entry until the data cycle ends) or the bank on a miss. The
register stage refills from the SRAM only in a cycle without a D5 push.

``D1_NEVER_STALLS`` = 1 gives the RTL's admission instead. D0 takes an
operation straight into D1, and only while the table has a free entry for it
beyond the misses already in D1 to D4. A D1 read then always wins the bank
port, and the model stops if an operation ever stays in D1. No accepted
operation waits ahead of D1, so the stage D0 of the rows above holds nothing
in these runs.

The sizes below are those of the run.

=================== ======= ==============================================
Constant             Value   Meaning
=================== ======= ==============================================
``EXCHANGES``        2       exchanges, in one bank
``ENTRIES``          2       in-flight entries (1 in ``pipeline_full``)
``RQ_REGS``          2       ready-queue register stage
``RQ_SRAM``          4       ready-queue SRAM places
``DRAIN_FREE``       1       free entries at which drains win the port
``VALUES``           8       context counter modulus
``D1_NEVER_STALLS``  0       1 for the RTL's admission (``pipeline_rtl``)
=================== ======= ==============================================

2.2 Checks
----------

The checks are:

* Ownership: at most one entry per exchange, and the entry read by D2, written
  by D4 or read by the frame builder belongs to the operation's exchange.
* Data: every D3 input equals the value after all earlier operations on the
  exchange. A frame reads the committed value, after every operation that D0
  took before its entry was pushed. The entry, or the bank when the exchange
  has no entry, always holds the latest value.
* Order: D4 applies the operations of one exchange in D0 order, and the
  frame builder pops entries in D5 order. No D5 push finds the SRAM full.
* Deadlock and leaks: no valid entry is clean and unheld, and from every
  state the pipeline, the queue and the table can still all empty
  (liveness).

3. Results
==========

The command run was ``make model``, which calls
``make -C model BUILD=<checkout>/build/model``. It generates each
configuration from the two sources by setting constants, runs ``rumur
--deadlock-detection off``, compiles with ``cc -O2 -mcx16 ... -lpthread``
and runs the verifier under a 290 s limit. The design configurations run on
two threads and must pass. Each configuration that puts back a replaced rule
runs on one thread, for the shortest trace, and must stop with its recorded
error. Rumur was 2025.02.02 from the distribution package, and the whole
run took 4 min 1 s of wall time, compiles included.

The design configurations gave the figures below.

====================== ========== ============ ======= ======================
Run                     States     Rules fired  Time    Result
====================== ========== ============ ======= ======================
``exchange``            1,348,297  4,485,127    30 s    no error
``pipeline``            267,611    1,634,397    53 s    no error
``pipeline_full``       68,987     393,117      11 s    no error
``pipeline_rtl``        64,665     377,985      12 s    no error
``pipeline_rtl_full``   2,609      11,757       0 s     no error
====================== ========== ============ ======= ======================

The replaced rules gave the errors below, each within 30 s.

======================== =================================================
Run                       First error
======================== =================================================
``exchange_status``       response overtakes the data
``exchange_cutxfer``      liveness "every exchange ends" violated
``exchange_notag``        frame mixes two incarnations
``exchange_notag_read``   response without posted status
``exchange_tagwrap``      frame mixes two incarnations
``exchange_cpltag``       response completed before status
``pipeline_leak``         invariant "no clean unheld entry" failed
``pipeline_d1hold``       D2 reads an entry of another exchange
``pipeline_stagehold``    D4 finds no free entry
``pipeline_command``      merge reads a wrong context
``pipeline_overflow``     ready queue overflow
``pipeline_framewait``    frame misses an operation queued before it
``pipeline_d1reserve``    liveness "pipeline and table empty" violated
``pipeline_rtl_nowait``   frame misses an operation queued before it
======================== =================================================

4. Decisions and findings
=========================

The rules below were not fixed by the plan or by the interface
specification, or were found wrong as written. Each finding names the
configuration that shows it, and each is a scenario in
``tests/cases/model_counterexamples.txt``.

4.1 Entry hold
--------------

The hold must start in the cycle of the D1 lookup itself
(``pipeline_d1hold``). With a hold that starts a cycle later, an operation
on A hits A's entry in D1 in the cycle that the entry drains. The drain frees
it, and the operation's D2 reads an entry that is free or already another
exchange's. This is the review's full-table case, and the D1 hold closes it.

Every operation in D2 to D4 must hold its exchange's entry, not only one that
hit the table in D1 (``pipeline_stagehold``, one entry). An operation on A
that matched an older operation on A in D4 finds no entry yet, so it holds
none and counts as no miss. The older operation's entry drains and is freed,
a miss on B is admitted against it, and the later D4 write for A then takes
the entry that was reserved for B. B's D4 finds no free entry.

4.2 Freeing
-----------

A drain that frees only an unheld entry leaks entries (``pipeline_leak``).
The frame builder reads A's entry on a hit while the entry drains. The drain
leaves it valid because it is held, and when the read ends the entry is
valid, clean and unheld, and no later event frees it. With 2,048 exchanges
such entries fill the table and D1 stops admitting misses. The design frees
an entry in every cycle that ends with it clean and unheld.

4.3 Commands
------------

A command written into the context outside the pipeline breaks D0 order
(``pipeline_command``). A descriptor on A is taken at D0 and a command on A
is written one cycle later, before the descriptor's bank read, so the
descriptor merges a context that already holds the later command. Commands
pass D0 to D4 like descriptors, and the design configuration then passes for
a command in every cycle around a descriptor of the same exchange, the
review's case of a command while the descriptor is in D2 among them.

4.4 Ready queue
---------------

A reservation that counts the register stage and the SRAM together overflows
the SRAM (``pipeline_overflow``). Five operations owed a frame leave D5 on
consecutive cycles. Every cycle has a push, so the register stage never
refills, and the fifth push finds the four SRAM places full while the
register stage is empty. Only SRAM places may be reserved, because a D5
push always goes to the SRAM.

A reservation taken at D1 deadlocks with the frame builder
(``pipeline_d1reserve``). The builder waits to read A while a later operation
on A sits in D1, which waits for a queue place, and the queue cannot drain
because the builder is waiting. The place is therefore reserved when D0 takes
the operation, as interface section 3.5 states ("D0 takes no operation").

4.5 Frame reads
---------------

A frame that waits only while its exchange is in D1 to D4 can miss an
operation that D0 took before the frame's entry was pushed
(``pipeline_framewait``, one entry). A descriptor on A queues a frame. A miss
on B stalls in D1 for a free entry, and the next descriptor on A waits behind
it in D0. The builder reads A's context without it. The builder waits while
A is anywhere in D0 to D4, which keeps the promise of interface section 3.3,
and the reservation at D0 keeps this wait from deadlocking.

The RTL holds the frame read only while its exchange is in D1 to D4, and
``pipeline_rtl`` shows that this is enough for its admission. D0 takes an
operation only with a free entry left for it, and a D1 read never loses the
bank port, so D1 never stalls and an operation taken at D0 is in D1 one
cycle later. An operation in D0 in the cycle of the frame's request was
therefore taken after the frame's entry was pushed, and the frame may carry
it or not. Both RTL configurations pass with the wait on D1 to D4, and the
model never finds D1 stalled. With no wait at all the same admission stops
with "frame misses an operation queued before it" (``pipeline_rtl_nowait``),
so the check is live in these runs. The counterexample of
``pipeline_framewait`` needs an operation that D0 has taken and D1 cannot
pass, which the RTL's admission does not allow.

4.6 Message rules
-----------------

Without reopens, the message model passes with the rules of interface
sections 3.1, 3.2, 2.4 and 6 as written. Reopens need the rules of section
4.7 besides. Two replaced rules show why the written rules are needed:

* POST_STATUS that queues the response at once (``exchange_status``). The
  command processor opens A for one unit and posts status before any data.
  The response is queued beside the FCP_XFER_RDY and reaches the initiator
  before its data, with ``bytes_received`` of 0.
* No completion for a cut FCP_XFER_RDY (``exchange_cutxfer``). A link reset
  cuts A's first FCP_XFER_RDY, the command processor never learns of it, and
  A never ends.

4.7 Replaced contexts
---------------------

Release 1.0 builds a frame from the port and ``rport`` of its entry and the
other fields from the context that it reads, with no check that the context
is still the one that the entry was queued for. The message model without
the tag compare shows both faults of that release:

* Mixed frame (``exchange_notag``). The command processor opens A for one
  unit, so A's first FCP_XFER_RDY is queued. It then abandons A and opens
  it again with no data before the builder takes the entry. The builder
  reads the new context, and the frame leaves with the port and ``rport``
  of the first incarnation and the ``ox_id``, offset and burst of the
  second.
* Fresh response (``exchange_notag_read``, exchanges without write data).
  The processor opens A, posts status and abandons A, and the new OPEN is
  taken after the POST_STATUS has queued the response. The builder reads
  the new context and sends a response whose status was never posted.

With the tag compare both entries are dropped, and the design configuration
passes. Temporary assertions showed that its run reaches every case of the
defect: a stale transfer-ready and a stale response dropped, both also
after a REQUEUE, a frame of the old incarnation sent whole because the
builder read the context before the replacing OPEN, an old descriptor
dropped by rule 1, and the new incarnation ended.

A tag of 1 bit aliases after two OPENs (``exchange_tagwrap``, two reopens,
port and ``rport`` from the entry). An entry of incarnation 1 waits while A
is opened twice more with no data, and incarnation 3 has the same tag, so
the entry gives a mixed frame. The 3-bit tag of the RTL is therefore exact
only while fewer than 8 accepted OPENs of one exchange fall between an
entry's push and its context read. The RTL takes port and ``rport`` from the
context for this reason, so that an aliased entry gives a whole frame of the
later incarnation and no mixed one. That design was not run with two
reopens, which the state space does not allow (section 5).

Without a tag in the completion record, the command processor cannot tell a
completion of the abandoned incarnation from one of the new, except before
it has sent the new OPEN. With ``CPL_TAGGED`` = 0 (``exchange_cpltag``),
A's response of the first incarnation is built and sent whole before the
new OPEN reaches D0. Its completion then arrives after the new OPEN was
sent, and the processor takes it as the end of the new incarnation before
that incarnation has posted status. Release 1.1 therefore puts the entry's
tag into bits [21:19] of the completion record (interface section 2.4), and
the design configuration discards completions by it.

4.8 Changes to other documents
------------------------------

The findings need the changes below, which the models contain.

* The plan's D1 reservation moves to D0 and counts SRAM places only.
* An entry is held by every operation of its exchange in D2 to D4 and by a
  frame read, from the D1 lookup, and is freed whenever it is clean and
  unheld.
* The frame builder waits while its exchange is in D0 to D4, or in D1 to D4
  where D0 takes only what D1 can pass at once, as in the RTL.
* The context carries a 3-bit ``tag`` in bits [127:125] and the ready-queue
  entry a copy of it in bits [22:20]. The frame builder drops an entry
  whose tag differs from the context's.
* A frame's port and ``rport`` come from the context, and a response entry
  whose context has no response queued is dropped.
* The completion record carries the entry's tag in bits [21:19], so that
  the command processor can tell a completion of an abandoned incarnation
  (section 4.7).

5. What the models leave out
============================

The models leave out the following:

* Core reset, the context walk and abort beats. The message model has no
  AHB, no counters and no core reset, and link resets only cut frames.
* ``ox_id`` and ``port`` mismatches other than those between two
  incarnations, reserved ``kind`` values, read exchanges, and a rejected
  OPEN. A new incarnation is assumed to differ from the old one in
  ``ox_id`` or ``port``, so that rule 1 drops the old initiator's
  descriptors. The STALE_DROPPED counter is not modelled.
* Reopens: one a run, of exchange 0 only. The reopen raises the message
  model from 81,733 states to 1,348,297. Two reopens of exchange 0 reached
  more than 11 million states, and the liveness proof had not ended when
  the run was stopped at 150 s on four threads.
* Timing of the context read. The message model reads the context in one
  step at any point after the entry's push. The pipeline model checks that
  the RTL's read sees exactly the operations of its exchange that passed
  D4, which is a prefix of D0 order holding every operation taken before
  the entry's push, so the one-step read stands for it. Which outcome
  occurs in the RTL for a given spacing of REQUEUE and OPEN (a whole old
  frame or a drop) is not decided by either model.
* Crossing FIFO timing. Descriptor and command FIFOs are plain queues, and
  the engine applies one operation at a time in the message model.
* In the pipeline model, the meaning of the context (only an operation
  count), which operation is a command, and which frame kind is owed. The
  frame builder's template reads and transmit side are left out, and its
  context read takes two cycles.
* Sizes: 2 exchanges in one bank, 1 or 2 entries instead of 16, and 4 SRAM
  places instead of 64. The SRAM reservation allows at most four operations
  in D0 to D5 at once, so the pipeline never holds five. ``RQ_SRAM`` = 5 was
  run once and passed with 988,479 states in 214 s on two threads, which is
  too close to the five-minute limit to keep. ``DRAIN_FREE`` is 1 because
  the plan's value of 2 would make drains always win in a table of 2.
* Counter aliasing: a value wrong by a multiple of 8 would pass.
* In the RTL configurations, entries are still allocated at the D4 write and
  drains still win the port over frame reads only by ``DRAIN_FREE``, as in
  the plan, while the RTL allocates at the D1 lookup. Only the admission and
  the D1 priority follow the RTL.

6. Counterexamples in the testbench
===================================

Each counterexample is written as a scenario in
``tests/cases/model_counterexamples.txt``. The table gives the testbench run
that drives the same situation at the ports. Three of them can be seen only
inside the design, and the testbench cannot reach there, so the RTL
assertions named in the table stand for them while the runs drive the
situation.

================================== ================================ ================================
Counterexample                      Testbench run                    Inside the design
================================== ================================ ================================
status_before_last_descriptor       review (status in every cycle    
                                    around a burst's end)
cut_transfer_ready_requeued         reset_link, random (cut frames,  
                                    cut completions, REQUEUE)
frame_read_leaves_clean_entry       full (frame reads racing         ``no_idle_entry``
                                    write-backs, then every entry)
hit_on_draining_entry               full (40 exchanges of one bank)  ``unique_xid``
stage_hit_steals_reserved_entry     full                             ``table_never_full``
status_while_descriptor_in_d2       review                           
ready_queue_pushes_back_to_back     full (queue filled by            ``queue_no_overflow``
                                    descriptors and commands)
frame_waits_for_operation_in_d0     full, review                     none
full_queue_with_frame_waiting       full                             
reopen_mixes_frame                  review (REQUEUE, descriptor and
                                    stalled-bus cases with another
                                    port and rport), random
reopen_fresh_response               review (REQUEUE of a response
                                    and POST_STATUS, each with an
                                    OPEN 1 to 4 cycles later)
tag_wraps_after_eight_opens         review (eight OPENs behind a
                                    waiting transfer-ready and
                                    response)
completion_of_old_response          review (descriptor rounds whose
                                    old ERSP is sent whole), random
================================== ================================ ================================

The RTL holds a frame read back while its exchange is in D1 to D4, not D0
to D4 as the model's fix has it. ``pipeline_rtl`` and ``pipeline_rtl_full``
check that difference (section 4.5). The review run adds the case at the
ports. An OPEN is taken one to four cycles after a REQUEUE of the same
exchange, before the REQUEUE's entry reaches D5. The builder reads the
context for that entry only after the OPEN has passed D4, even without the
wait, so this case still passes with the wait removed from the RTL. The
full run fails then, in its streams over 24 exchanges of one bank. With the
tag compare of release 1.1 the REQUEUE's entry carries the old tag and is
always dropped, and only the OPEN's own transfer-ready is sent.
