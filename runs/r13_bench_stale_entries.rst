.. ============================================================================
.. r13_bench_stale_entries.rst   Stale ready-queue entries on the bench
.. ============================================================================

=============================================
Run r13 Bench: Stale Ready-Queue Entries
=============================================

1. Cases
========

Release 1.0 builds a frame from the port and remote port of its ready-queue
entry and from every other field of the context that it reads, with no
check that an OPEN has not replaced the context in between. The testbench
adds directed cases for that defect to run ``review`` and reopen traffic to
runs ``random``. Each case checks the outcome at the
ports: which frames leave, on which port, with which header template, OX_ID,
offset, burst, status and residual, which completion records return, and
STALE_DROPPED at 0x03C.

=========================================== ==================================================
Case (run ``review``)                        Stimulus
=========================================== ==================================================
REQUEUE of a transfer-ready, then OPEN       gap of 1 to 4 cycles, with the same and with
                                             another port and remote port
REQUEUE of a response, then OPEN             as above, FCP_RSP and ERSP
POST_STATUS, then OPEN                       as above, the response queued by POST_STATUS
descriptor, then OPEN                        the descriptor queues a transfer-ready or a
                                             response, OPEN 1 to 10 cycles later at D0
entries behind a stalled transmit bus        ``tx_ready`` held at 0, eight exchanges reopened
                                             while their entries wait
entries behind a full ready queue            the queue filled behind ``tx_ready`` at 0, then
                                             the waiting entries' exchanges reopened
=========================================== ==================================================

The random runs reopen exchanges that have frames queued, with another port
and remote port at times. The workload and merge runs reopen nothing.

2. Release 1.0
==============

The bench was run on the release 1.0 RTL with ``signoff run
signoff/griffin_xae.toml --only design,bench``. Runs ``review`` and both
``random`` runs failed, and every other run passed with its figures
unchanged (6 link cycles a transfer-ready, 1,000 core cycles per 1,000
descriptors).

::

  FAIL  bench        15 of 18 items passed, 214 s
        fail run/test=review: BENCH FAIL: 40 errors in test review
        fail run/test=random,seed=1: BENCH FAIL: 40 errors in test random
        fail run/test=random,seed=2,link_ns=0.95: BENCH FAIL: 40 errors in test random

Run ``review`` stops at 40 errors, so it was repeated with
``+error_limit=2000`` to see every case. A few of its lines for each case:

::

  REQUEUE of a transfer-ready, OPEN 1 cycles later, other port and rport: xid 1401 sent
    FCP_XFER_RDY on port 1, template of rport 1, OX_ID 8579, offset 0, burst 2500, owed
    FCP_XFER_RDY on port 0, template of rport 4, OX_ID 8579, offset 0, burst 2500
  REQUEUE of a transfer-ready, OPEN 1 cycles later, other port and rport: STALE_DROPPED
    went from 0 to 0, 1 entries dropped
  REQUEUE of a transfer-ready, OPEN 1 cycles later, same port and rport: xid 1409 sent a
    frame that is not owed: FCP_XFER_RDY on port 1, template of rport 1, OX_ID 8581,
    offset 0, burst 2500
  REQUEUE of a response, OPEN 2 cycles later, same port and rport: xid 1422 sent a frame
    that is not owed: FCP_RSP on port 0, template of rport 3, OX_ID 858e, status 00,
    residual 5002
  REQUEUE of a response, OPEN 2 cycles later, same port and rport: completion record for
    a dropped frame: xid 1422 kind 1 cut 0 opcode 0 port 0 (0x00000d8e)
  POST_STATUS, OPEN 1 cycles later, other port and rport: xid 1441 sent a frame that is
    not owed: FCP_RSP on port 1, template of rport 3, OX_ID 85a1, status 00, residual 600
  descriptor queues FCP_XFER_RDY, OPEN 6 cycles later at D0, other port and rport: xid
    1464 sent FCP_XFER_RDY on port 0, template of rport 4, OX_ID 85b8, offset 0, burst
    1024, owed FCP_XFER_RDY on port 1, template of rport 5, OX_ID 85b8, offset 0, burst 1024
  entries behind a stalled transmit bus: STALE_DROPPED went from 0 to 0, 8 entries dropped
  entries behind a full ready queue: xid 1492 sent FCP_XFER_RDY on port 0, template of
    rport 4, OX_ID 05d4, offset 0, burst 300, owed FCP_XFER_RDY on port 1, template of
    rport 5, OX_ID 45d4, offset 0, burst 300

The random runs showed the same faults in reopen traffic:

::

  ERROR 3956.343 ns: frame kind 0 for xid 376 on port 1 with OX_ID 4d82 is not wholly
    from the incarnation that queued it (2 of 2)
  ERROR 2726.131 ns: frame kind 0 for xid 570 on port 0 with OX_ID 467d is not wholly
    from the incarnation that queued it (3 of 3)

Every REQUEUE, POST_STATUS and stalled-queue case failed: mixed frames (the
old port and template with the new OX_ID, offset and burst), fresh
responses (the new OX_ID, status 0, the residual of the new length) with
their completion records, and STALE_DROPPED reading 0, since release 1.0
has no register at 0x03C. The descriptor rounds passed where the OPEN
reached D0 first (the descriptor is then dropped by rule 1 and owes no
frame) and where the gap was 8 to 10 cycles (the old frame was read, and
sent whole, before the OPEN). The existing case of an OPEN right behind a
REQUEUE of the same exchange failed as well, on the REQUEUE's frame:
``frame kind 0 for xid 900 is not owed``.

At this commit the bench's own bookkeeping of the directed responses left
two exchanges of the review run's closing traffic open (``traffic did not
drain ... 2 exchanges active``), a fault of the bench.

3. Release 1.1
==============

The reference model then took the outcome of the specification (commit
``ae326e9``), and the RTL of commit ``cf2ba50`` was run with it. All 18
bench items passed:

::

  PASS  design       14 of 14 items passed, 17 s
  PASS  bench        18 of 18 items passed, 170 s
  figures: bench_xfer_rdy_link_cycles=6 bench_merge_cycles_per_kdesc=1000

The review run dropped 46 stale entries, among them the REQUEUE's entry in
each round of an OPEN 1 to 4 cycles behind it. Its descriptor rounds put
the OPEN first in 8 rounds, 1 to 4 cycles behind the descriptor in 4 and
further behind in 6. In the full-queue case an entry can be read before its
OPEN is taken and then leaves whole from the old context (one did in the
first run). In the case of eight OPENs behind a waiting entry, the
transfer-ready left whole from the last context and the response was
dropped. The random runs reopened 106 and 111 exchanges and dropped 16
and 97 entries.

The first runs of the final model on the new RTL failed in two checks of
the bench itself, which were wrong and were changed: a descriptor round
whose old ERSP is sent whole owes its completion record, and in the
full-queue case an entry can be read before its OPEN is taken.

4. The final bench on release 1.0
=================================

With the final bench every run fails on the release 1.0 RTL, most on
completion records without the tag that the model now expects, for
example ``completion record not owed: xid 749 kind 2 cut 0 opcode 0 port 0
tag 0``. The review run then waits for records that never match and ends at
the watchdog (300,000 ns) before it reaches the new cases, so the case of
eight OPENs behind a waiting entry was not run on release 1.0. Section 2
holds the release 1.0 results of the cases.
