.. ============================================================================
.. design_review.rst   Griffin-XAE design review findings
.. ============================================================================

==========================
Griffin-XAE Design Review
==========================

Griffin-XAE merges Fibre Channel data-frame descriptors into exchange
contexts, queues the exchanges owed a transfer-ready or a response, and sends
those frames. Its plan, the Griffin-XAE Specification, was reviewed before
any design work by reviewers who had no part in it and read only the
requirements and the plan. They worked concrete cases through the plan and
recomputed its budgets, and reported only faults they could show, each with
its failing case. The plan was then fixed, and no requirement was eased.
Later changes to the architecture were reviewed the same way. The tables give
each failing case, its severity, the fix and the testbench run, model or
sign-off check that covers it. A cover marked planned has not been run yet.

1. Plan review
==============

The findings on the plan are listed below, for ordinary operation (DR-01 to
DR-05), limits, errors and mode changes (DR-06 to DR-10) and budgets (DR-11
to DR-13).

======  ========  ========================================  ========================================  ==============================
ID      Severity  Failing case                              Fix                                       Covered by
======  ========  ========================================  ========================================  ==============================
DR-01   high      A write exchange is opened, but nothing   An OPEN that expects write data queues    Testbench run review: OPEN,
                  queues its first FCP_XFER_RDY, because    the first FCP_XFER_RDY through D4 and     first transfer-ready, then
                  only descriptors and posted status        D5.                                       data, for FCP and FC-NVMe
                  reached the ready queue and no data can                                             writes.
                  arrive before the transfer-ready. Every
                  write stalls.

DR-02   high      With the in-flight table full, a D1 hit   An entry is held from a hit until that    Murphi pipeline model
                  reads no bank, its entry drains in the    operation's D4 write, a drain frees only  (model/pipeline.m). Testbench
                  same cycle, and D4 gives it to another    an unheld entry, and D1 admits a miss     run full: the table full with
                  exchange. The hit then reads the wrong    only while free entries outnumber the     40 exchanges of one bank.
                  context at D2, or its D4 write            misses in D1 to D4.
                  overwrites another exchange's entry.

DR-03   medium    A command writes status into a table      Commands enter at D0 as operations        Murphi pipeline model
                  entry while a descriptor of the same      beside descriptors, with the same         (model/pipeline.m). Testbench
                  exchange is in D2. D4 then writes the     lookup, forwarding and D4 write.          run review: status posted in
                  context back from the older copy, the                                               every cycle around a burst's
                  status is lost and the FCP_RSP reports                                              last descriptors.
                  GOOD. An OPEN racing first-burst data
                  loses bytes the same way.

DR-04   medium    Five reserved D5 pushes and three         D5 is the only writer and its pushes own  Murphi pipeline model
                  unreserved command pushes overfill the    the SRAM port, the register stage         (model/pipeline.m). Testbench
                  ready queue, and all of them claim the    refills in the other cycles, and a queue  run full: the ready queue
                  single port of the 64x28 SRAM in the      place is reserved for every operation in  filled by descriptors and
                  same cycles. Entries are dropped.         flight.                                   commands at once.

DR-05   low       Both throughput goals fail as first       Both figures are counted between          Testbench runs workload (6.00
                  worded. Counted from the first pop,       steady-state events 1,000 descriptors or  link cycles a frame) and merge
                  1,000 merges take 1,003 cycles, and a     100 frames apart, and the runs fail on    (1,000 core cycles), and the
                  frame window that includes the first      any gap beyond those stated.              sign-off check goals.
                  frame's latency gives 6.1 link cycles a
                  frame.

DR-06   high      A 4.0 ns budget on the scan and test      scan_in and scan_out are gated by         Sign-off checks sdc,
                  ports cannot be met in func and capture.  scan_en at the ports and the OCC enables  constrained and exceptions in
                  scan_in reaches a core_clk scan input     are held by case analysis, so these       all three modes (early run on
                  whose setup is timed whatever scan_en     ports are constant outside shift and are  the placed database); slack
                  holds, and scan_out is launched by        timed only there. Chain hops between      planned on the routed design.
                  core_clk.                                 domains are bounded with a written
                                                            reason.

DR-07   high      A link reset alone flushes both crossing  The FIFOs' storage and pointers take the  Testbench runs reset_link and
                  FIFOs. Eight accepted descriptors are     core reset only, and a link reset holds   reset_min: a link reset alone
                  lost and their exchange is never queued   desc_ready and tx_valid low. A cut frame  in mid-traffic, across the
                  again, and a half-sent frame or an        is discarded whole, reported to the core  beats of a frame and the
                  unreported response leaves an exchange    and counted, and its completion record    phases of a descriptor
                  ID that is never freed.                   says so. A core reset ends a frame in     acceptance.
                                                            flight with an abort delimiter.

DR-08   medium    Holding HREADYOUT low in reset breaks     HREADYOUT is high during hresetn. A       Testbench runs ahb, reset_core
                  the AMBA rule, and a transfer caught by   transfer ends with the two-cycle ERROR    and reset_ahb: AHB accesses
                  a core reset ends OKAY with no effect     response and no effect when a core reset  during and right after each
                  once the core is back.                    comes before the core has made the        reset.
                                                            access, and with OKAY otherwise.

DR-09   medium    A core reset clears the payload stage     The payload stages have no reset and      Testbench run reset_core, with
                  valids, so beats that the receive DMA     pass data through a core reset in         the payload bus checked word
                  sends during the reset, which it cannot   exactly two cycles.                       by word through the reset in
                  hold back, never reach pld_out.                                                     every run.

DR-10   medium    scan_en can switch the OCC select while   The select is retimed through a DLLx1     OCC pulse netlist simulation
                  scan_clk is high, which adds a third      latch on scan_clk, so it changes only     (planned) with scan_en
                  edge at every core and link flop, and no  while scan_clk is low.                    switching 4 ns after a
                  clock-gating check times that select.                                               scan_clk edge, both ways.

DR-11   high      Clocks entering at the north edge, an     One 3:1 select level, SLVT clock          Own skew and insertion script
                  OCC there and two select levels give 353  buffers, the OCCs at the centre of the    (planned) on the routed
                  to 466 ps of insertion in capture to the  outline and the payload stages 60 um in   design, all modes and corners,
                  payload flops at the far corners,         from their edges. Insertion is budgeted   and the sign-off check clocks.
                  against 350 ps.                           for each mode.

DR-12   high      The SRAM field draws 35.5 mW in about     Each bump pad is fed as points along the  Sign-off check ir at SS, with
                  190 x 84 um (2.2 W/mm2). With one feed    M9 straps under it, M8 and M9 are         the SRAM powers of the limits
                  point per bump at a 50 um pitch and no    widened over the field and sparse M7      (planned on the routed
                  M6 or M7 straps its drop is 3.7 to 5.0%,  straps are added. About 2.4% is           design).
                  against 3%.                               estimated.

DR-13   medium    The back end adds 7,000 to 12,000 cells   Synthesis aims at about 38,000 cells,     Run records r01 and r02:
                  and the in-flight range moves only about  and INFLIGHT_ENTRIES is set from the      36,995 and 38,374 cells at
                  9,400, so sizing to 48,000 at synthesis   first placement with an allowance for     synthesis, 38,182 placed at 18
                  places at 55,000 to 60,000.               the tree and hold buffers.                entries. Sign-off check size
                                                                                                      (planned).
======  ========  ========================================  ========================================  ==============================

Two budget findings needed no change. The SRAM read path was re-estimated at
up to 680 ps, which holds once the banks are flipped so that read data leaves
at the north end of each pin column, and 16 chains of 800 flops hold the scan
flops even with 24 in-flight entries.

2. Review of later changes
==========================

The review of later architecture changes found the five cases below, each
with what was decided. The decisions are carried into the Griffin-XAE
Interface Specification (sections 2.2, 2.4, 3.1, 3.2 and 6) and the Griffin-XAE
Specification (sections 3.3 and 7).

======  ========  ========================================  ========================================  ==============================
ID      Severity  Failing case                              Decision                                  Covered by
======  ========  ========================================  ========================================  ==============================
SR-1    high      OPEN carries the initiator's OX_ID and    The context is laid out bit-exact with    Testbench run review: two
                  the remote-port index, but no storage     ox_id, rport, port and 22-bit counts.     exchanges of one remote port
                  kept them, so a frame built later could   The largest transfer is 4,194,303 bytes,  with different OX_IDs, OPEN
                  neither fill in OX_ID nor select its      and OPEN rejects a longer one.            beyond 4,194,303 bytes, and
                  header template.                                                                    every frame header against the
                                                                                                      reference model.

SR-2    high      An entry drained during a frame read of   An entry is freed in any cycle in which   Assertion no_idle_entry in
                  it stayed allocated after the read,       it is clean and unheld, and an assertion  xae_inflight and the clean-
                  because only a drain could free it. Such  checks it.                                entry invariant of
                  entries accumulate until D1 admits no                                               model/pipeline.m. Testbench
                  miss, and merging stops.                                                            run full: frame reads racing
                                                                                                      write-backs, then a stream
                                                                                                      that needs every entry.

SR-3    high      A link reset cut an FCP_XFER_RDY frame,   Every cut frame, the transfer-ready       Testbench runs reset_link and
                  which was discarded without any report,   included, returns a completion record     random: link resets across
                  so the initiator never received it and    with cut = 1, and the REQUEUE command     every beat of both frame
                  the exchange waited for ever.             queues that frame again.                  kinds, cut completions, then
                                                                                                      REQUEUE.

SR-4    high      An asynchronously asserted reset can      Every reset is synchronized on both       Testbench runs reset_link and
                  land inside a flop's setup window, so a   edges through three flops before it       reset_min: resets at minimum
                  link reset could corrupt a descriptor in  reaches any logic, and each minimum       length, alone and together,
                  the crossing FIFO that the reset must     length includes those cycles.             across every phase of a
                  keep.                                                                               crossing. Sign-off check
                                                                                                      crossings (planned).

SR-5    high      Posted status could queue the response    The status is stored in the context, and  Testbench run review:
                  while the burst's last descriptor was     the response is queued only when          POST_STATUS in every cycle
                  still in the pipeline, so the response    burst_remaining is zero, by whichever of  around the burst's last
                  overtook it and carried a stale           POST_STATUS and the burst's last          descriptors, checked against
                  residual.                                 descriptor comes second.                  the reference model.
======  ========  ========================================  ========================================  ==============================

3. Review of release 1.1
========================

Release 1.1 drops a ready-queue entry whose context an OPEN has replaced.
The change alters the merge pipeline's contract with the frame builder, so
it was reviewed by a reviewer who had no part in it and read only the
requirements, the two specifications and the change. The reviewer worked
the cases below through the RTL and ran the frame builder with the merge
pipeline in a harness of their own. The first version of the change took
the frame's port and remote port from the entry and returned no tag in
completion records. The table gives what each finding changed.

======  ========  ========================================  ========================================  ==============================
ID      Severity  Failing case                              Fix                                       Covered by
======  ========  ========================================  ========================================  ==============================
RR-1    high      The tag wraps after eight OPENs. With     The frame takes every field, port and     Testbench run review: eight
                  tx_ready at 0, an FCP_XFER_RDY entry of   remote port included, from the one        OPENs of an exchange behind
                  tag 1 waits while its exchange is opened  context read, so an aliased entry gives   its waiting transfer-ready
                  eight more times without write data. The  a whole frame of the later context. A     and response. Murphi run
                  ninth context has tag 1 again, and the    response entry whose context has no       exchange_tagwrap (1-bit tag,
                  frame leaves with the entry's port and    response queued is dropped. The bound is  entry routing) fails as
                  remote port and the ninth OPEN's OX_ID    stated, and the command processor need    recorded.
                  and offsets. The command processor        not keep it to avoid mixed frames.
                  cannot see the window, which tx_ready
                  stretches without limit.

RR-2    medium    The bound's window was stated as from     The window runs from the operation that   Testbench assertion on every
                  the push at D5 to the context request.    queued the entry, at D3, to the cycle     entry, counted from its
                  OPENs taken in the five cycles before     the context is sampled (the table copy    queuing to its frame or drop,
                  the push count too, and a read can see    or the bank grant) (Griffin-XAE           a longer window.
                  an OPEN taken after its request when a    Specification 3.5).
                  write-back goes first.

RR-3    medium    A response of the old context is sent     Completion records carry the entry's tag  Testbench: completion records
                  whole after the OPEN, and its record      in bits [21:19] (Interface                compared with their tag in
                  {xid, kind 1} cannot be told from one of  Specification 2.4).                       every run. Murphi run
                  the new exchange.                                                                   exchange_cpltag fails as
                                                                                                      recorded.

RR-4    medium    Interface section 3.2 said that frames    Reworded: such a frame is sent whole      Testbench run review: descriptor
                  the old context still has queued are not  from the old context or not at all.       rounds with an OPEN 8 to 10
                  sent, while an entry read before the                                                cycles later, where the old
                  OPEN gives its whole old frame.                                                     frame is sent whole.

RR-5    medium    The outcome was stated by an internal     The interface states both outcomes as     Testbench reference model,
                  event (the builder's context request),    allowed at the ports. The design          which accepts the whole old
                  which the queue and tx_ready move and     specification keeps the request rule      frame or a drop and counts
                  the ports cannot see.                     (an OPEN taken before the request always  drops against STALE_DROPPED.
                                                            wins).

RR-6    low       A stale slot costs four core cycles, so   Stated in Griffin-XAE Specification 3.5.  Workload run (6.00 link
                  frames between stale entries start 7 or   The transfer-ready rate is for a stream   cycles, no stale entry). The
                  8 cycles apart against 5.                 without stale entries.                    rate with stale entries is
                                                                                                      not measured.

RR-7    low       STALE_DROPPED shows a drop two cycles     Counters are stated as not ordered        Testbench compares
                  after it, and can count before an         against each other (Interface             STALE_DROPPED only once the
                  earlier frame is counted as sent.         Specification 4.1), and the design        traffic has drained.
                                                            specification gives the two cycles.

RR-8    low       With TAG_CHECK = 0 the unreset stale      The stale flag is generated only with     make equiv-release, 3,385 of
                  flag of a slot could start at 1, so the   TAG_CHECK = 1. The check is kept as a     3,385 partitions proved;
                  equivalence with release 1.0 held only    make target, and the bench shows the      make equiv-release-bad fails
                  after reset. Nothing showed that          shipped setting unchanged where no        as required.
                  TAG_CHECK = 1 behaves as release 1.0      exchange is reopened.
                  without reopens.
======  ========  ========================================  ========================================  ==============================

The reviewer found no fault in these cases: an OPEN of the same exchange in
D1 to D4, or at D0 in the cycle of the request, while the builder reads the
context (the read waits while the exchange is in D1 to D4, and a table copy
or bank read returns one whole context); consecutive and interleaved stale
slots (the template run and the emission drop a stale slot together and
never step onto a slot in use); a link reset with stale entries before or
behind the cut frame (a stale slot sends no beat, so cut records and
FRAMES_CUT are unchanged); a core reset alone with stale entries (slots,
pointers and the event are reset, and the walk clears every tag); and the
counter's clear against an event, width and decode.

4. Review of release 1.2
========================

Release 1.2 adds spare cells, the REVISION register and the metal-only ECO
stage. Its plan (Griffin-XAE Specification, section 15), the RTL, the
spare placement, the spare check and the ECO stage were reviewed by a
reviewer who had no part in them and read only the requirements, the two
specifications and the change. The reviewer worked the cases below on the
routed database of run r16 with scripts of their own. The table gives what
each finding changed.

======  ========  ========================================  ========================================  ==============================
ID      Severity  Failing case                              Fix                                       Covered by
======  ========  ========================================  ========================================  ==============================
ER-1    medium    The ECO's acceptance ran the sign-off     make metal-eco also runs the own checks   The qualification runs of the
                  command alone. A change that adds a       of the clocks, threshold voltages,        ECO stage (runs/r18_eco.rst).
                  clock sink by metal was accepted without  unknowns after reset, clock controllers,
                  a skew, insertion or slew measurement,    scan chains and port arcs on the ECO's
                  and the scan, reset and controller        layout, and a change is accepted only
                  checks never ran on the ECO's layout.     when they pass too (Specification 15.3).
                                                            The qualification changes are not
                                                            released, so make signoff of release
                                                            1.2 runs none of them.

ER-2    medium    The ECO started from whatever             The base layers of release 1.2's routed   make metal-eco on a database
                  build/flow/final.odb held, and its        database are recorded as a cell count     with one cell moved stops
                  frozen check compared the result with     and a SHA-256 over every cell's name,     before any edit.
                  that same file. After a later change to   master, place and orientation
                  the spare placement and a rebuild, a      (signoff/release_1_2.base_layers, from
                  metal change would pass against base      run r18). The stage refuses a starting
                  layers that are not those of the masks.   database that differs.

ER-3    medium    check-spares passed run r16's database,   check-spares fails when a spare or        make check-spares-bad: one
                  whose 1,988 spare supply pins were on no  revision cell has a supply pin on no      revision cell's VDD open
                  net, and CI could not see it.             net of its kind.                          fails open_supply_pins.

ER-4    low       The specification said no point of the    Reworded with the edge figure (up to 41   Specification 15.1;
                  core was more than 20 um from a lattice   um) and the sites placed at registers     check-spares measures the
                  site. Points along the west and east      that no lattice site reaches.             farthest register.
                  edges are up to 30 and 41 um from one.

ER-5    low       A comment in the spare script said each   The comment and the text now say what     Reading.
                  further unit stands two rows higher (it   the script does.
                  is four), and the specification said the
                  weighted registers count four times
                  (they count five).
======  ========  ========================================  ========================================  ==============================

The reviewer found these sound: REVISION is read-only, every METAL bit's
tie cell drives real read logic, and the open tie cell of each bit stands
0.16 to 0.54 um from the used one; the 16 revision tie cells are RVT and
dont_touch, out of reach of the scan stitching's tie repair; no register's
nearest whole cluster lies across a macro; the qualification change that
uses a spare flop left the clock skew and the worst hold at FF unchanged;
the frozen check fails a filler cell turned in place; and the structure
check fails a spare input left open. Two weaknesses stand: a fix that
needs two or three spare flops finds its second unit up to 47.5 um away
for some bank registers, and a used spare flop is not scanned, so the
pattern generator must treat its output as unknown in capture.

5. Review of the release 1.3 plan
=================================

Release 1.3 adds the memory test (Griffin-XAE Specification, section 16,
and Interface Specification 4.4). Its plan was reviewed before any RTL was
written, by a reviewer who had no part in it and read only the requirements,
the plan and the two specifications, for about ten minutes. The table gives
each finding and what it changed. The last column names the test or run
that must show the fix.

======  ========  ========================================  ========================================  ==============================
ID      Severity  Failing case                              Fix                                       Covered by
======  ========  ========================================  ========================================  ==============================
MR-1    high      A stuck-at on bank 2's functional         None in this release. The collars sit at  No test. The gap is stated in
                  address leg, between the D1 register and  the macros and the SRAM pin paths stay    Specification 16.3 and in the
                  the walk select, is not seen by the       as they are timed, as the release         integration notes' open items.
                  memory test, which drives the other leg,  requires. A scan bypass of the macros
                  nor by scan, since the macro's inputs     would cover these nets but puts a select
                  are unobservable. The same holds for the  on the most critical read paths. The
                  read data's way from Q to D2. About       plan states the gap, which release 1.2
                  2,200 nets are covered by neither.        already had.

MR-2    high      Descriptors of an open exchange wait in   Every descriptor taken from the ingress   Testbench: descriptors waiting
                  the ingress FIFO at the start. After      FIFO between the start and DONE is        in the ingress FIFO at the
                  DONE software opens the exchange again,   dropped and counted in DESC_DROPPED.      start are counted as dropped,
                  and the old descriptors merge into the                                              and a new OPEN after DONE
                  new context or set its error bit.                                                   merges new data cleanly.

MR-3    medium    An FCP_RSP waits in the transmit FIFO     The wait phase ends only when the         Testbench: start with a
                  through the test while the link is in     transmit FIFO is empty and every          response queued and the link
                  reset. The restore clears the tag, a new  completion has been returned.             in reset; the completion comes
                  OPEN reuses tag 1, and the late                                                     before DONE.
                  completion retires the new exchange.

MR-4    medium    With the link down and 12 frames queued   The wait is bounded at about 0.7 us       Testbench: a core reset during
                  the wait phase never ends, and BUSY,      while tx_ready is 1 and has no bound      the wait phase returns every
                  desc_ready and cmd_ready stay stuck.      while the link holds frames back. A core  MBIST register to its reset
                                                            reset then ends the test, as the          value.
                                                            specifications state.

MR-5    medium    The AHB slave gives ERROR while the       Only the walk after a core reset gives    Testbench: MBIST_STATUS reads
                  synchronized contexts-ready flag is 0,    ERROR. The existing synchronizer carries  with OKAY through every phase,
                  which the test holds at 0, so every       that walk's flag alone, so no crossing    the restore walk included.
                  status poll during the test would end     is added. Interface 1.6 reworded.
                  with ERROR.

MR-6    medium    Averaged over all ten memories the power  The memory-test configuration is also     The memory-test power and IR
                  run sees 0.86 accesses a cycle, lighter   run over one bank's test and over the     runs over the three windows.
                  than the workload, so it cannot show the  restore walk, whose bounds the
                  bank at full rate or the restore walk's   testbench prints.
                  eight writes a cycle.

MR-7    medium    An exchange merged just before the start  The restore empties every bank's          Testbench: an exchange merged
                  sits dirty in the in-flight table and in  write-back register and frees every       just before the start reads
                  a write-back register, which writes it    table entry, dirty or not, before the     closed after DONE.
                  back after the walk, so it is open after  walk.
                  DONE.

MR-8    low       The test program allowed a core reset in  Step 6 asks for every template to be      Reading; the testbench checks
                  place of rewriting the templates, but     rewritten.                                that a template reads the
                  the store has no reset and would send                                               test's pattern after the
                  the test's pattern as a header.                                                     test.
======  ========  ========================================  ========================================  ==============================

The reviewer found the cycle count (47,364 for all ten memories) and the
fault-class table sound, including the claims for bits of one word at odd
and even distance.
