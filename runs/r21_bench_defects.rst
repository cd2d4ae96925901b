.. ============================================================================
.. r21_bench_defects.rst   Bench cases of five defects, before and after
.. ============================================================================

=============================================
Run r21 Bench: Five Defects of Commit 57936df
=============================================

1. Cases
========

Five faults of commit ``57936df`` break rules of the Interface
Specification or of the standards that its section 3.3 names. The bench of
commit ``f98fc65`` checks each one at the ports, in two of its twelve runs,
since the bench may have no more runs. Its transmit-bus monitor also checks
in every run that a beat and its controls stay until taken, a core reset
included.

=================================== ====== ==================================================
Case                                 Run    Stimulus
=================================== ====== ==================================================
Held transmit beat at a core reset   reset  every beat of an FCP_RSP, the first and last of an
                                     core   FCP_XFER_RDY and the last of an ERSP, held by
                                            ``tx_ready`` while ``core_rst_n`` falls for 20 ns
AHB write caught by a core reset     reset  lower-half and upper-half template writes and a
                                     core   MAX_BURST write, reset 0 to 14 hclk cycles after
                                            the address phase in quarter-cycle steps
FCP_RSP with error                   review six exchanges: offset mismatch (RSP_CODE 03h),
                                            descriptor over the burst and early end of
                                            sequence (01h), both orders, one with a residual,
                                            each resent by REQUEUE
ERSP completion entry                review five exchanges with distinct CID, SQ head and
                                            status bytes, reads and writes, data merged after
                                            POST_STATUS, each resent by REQUEUE
Response kind after eight OPENs      review an ERSP entry meeting its tag in an FCP context,
                                            and the mirror case
=================================== ====== ==================================================

2. Commit 57936df
=================

The bench of ``f98fc65`` was run on the RTL of ``57936df`` with ``signoff
run signoff/griffin_xae.toml --only lock,design,bench``. All twelve runs
failed, most of them on ERSP payloads and on the eight-beat FCP_RSP that the
mended specification gives.

::

  FAIL  bench        0 of 12 items passed, 136 s

Runs ``review`` and ``reset_core`` were repeated with ``+error_limit=2000``
to see every case. Every case failed, with lines such as these:

::

  FCP_RSP with error, offset mismatch: RSP_CODE 03h, response 1: FCP_RSP of 7 beats,
    8 expected (IS 3.3)
  FCP_RSP with error, descriptor longer than the burst: RSP_CODE 01h, response 1:
    FCP_RSP of 7 beats, 8 expected (IS 3.3)
  ERSP of a read exchange, response 1: ERSP payload against IS 3.3: byte 24 (SQHD) 00,
    e7 expected; byte 25 (SQHD) 00, 91 expected; byte 28 (CID) 02, 5c expected; ...
  ERSP entry meeting its tag in a context of the other kind, sent as FCP_RSP (IS 3.3:
    a response entry gives the response of the context it reads): xid 40 sent ERSP ...
  FCP_RSP entry meeting its tag in a context of the other kind, sent as ERSP (IS 3.3:
    ...): xid 41 sent FCP_RSP ...
  lower-half template write ended with ERROR at a core reset 3.00 hclk cycles after
    its address phase: an upper-half write after the walk committed the lower half ...
  upper-half template write ended with ERROR at a core reset 3.25 hclk cycles after
    its address phase: entry 134 reads 0xd447667b1785c3a3, 0x2bb89984e87a3c5c expected
  FCP_RSP beat 2 held by tx_ready across a core reset, released after 24 link cycles:
    the held beat was withdrawn or changed 6 link cycles into the hold, against IS 1.4

All ten held-beat cases failed the same way. The caught writes failed at 3
points of the lower-half sweep and 7 of the upper-half sweep (3.25, then
3.75 to 5.00 hclk cycles). The MAX_BURST sweep passed on that RTL. A
core reset returns MAX_BURST to its reset value, so where such a write
ends with OKAY the check accepts either value, which makes it the weaker
of the three sweeps.

3. After the mends
==================

With the mended RTL (merge ``5a7c6d1`` of the frame builder, ``8b8e10e`` of
the transmit port and AHB bridge), ``make test`` passes:

::

  PASS  bench        18 of 18 items passed, 157 s
  figures: bench_xfer_rdy_link_cycles=6 bench_merge_cycles_per_kdesc=1000 ...

A first run failed ``reset_core`` on three held-beat cases whose held beat
was the last of its frame: the bench expected an abort beat after it. The
frame has ended once that beat is taken, so no abort beat follows it, and
the bench and Interface Specification 6 were corrected to say so
(``f98fc65``). The figures are those of release 1.2 and run r19.

``signoff run ... --only lock,design,bench,coverage,mutants -j 3`` on
``f98fc65`` passed coverage and mutants, with the survivors of run r19
(specification section 12).

4. The scan_out strobe
======================

Commit ``8a8f31e`` adds an assertion to the bench's scan flush: scan_out
is strobed only in scan_clk cycles that begin with ``scan_en`` at 1, the
rule that the shift SDC's multicycle from ``scan_en`` to ``scan_out``
rests on. A copy of the bench that raises ``scan_en`` 1 ns after a rising
edge, in the cycle of the first strobe, fails it:

::

  fail run/test=capture: BENCH FAIL: 1 errors in test capture, after: ERROR 2521.123 ns:
    scan flush: scan_out strobed in the scan_clk cycle in which scan_en rose (IS 5)
