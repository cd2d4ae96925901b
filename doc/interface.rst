.. ============================================================================
.. interface.rst   Griffin-XAE ports, formats and registers
.. ============================================================================

=====================================
Griffin-XAE Interface Specification
=====================================

Griffin-XAE merges the data-frame descriptors of two Fibre Channel ports into
the contexts of 2,048 exchanges, queues the exchanges that are owed a
transfer-ready or a response, and sends those frames with their CRC. This
document gives what is seen at the ports and registers, fully enough to verify
the block from. Bit 0 is the least significant bit of every field. Reserved
fields are written as zero and read as zero.

1. Ports
========

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below. Every reset is active low,
asserted and released at any time, and synchronized inside the block on both
edges (section 6).

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``core_clk``                  in    1      core clock, 1.0 GHz
``link_clk``                  in    1      link clock, 900 MHz, asynchronous
``hclk``                      in    1      AHB clock, 400 MHz, asynchronous
``scan_clk``                  in    1      tester clock, 100 MHz, shift and hclk capture
``core_rst_n``                in    1      core domain reset
``link_rst_n``                in    1      link domain reset
``hresetn``                   in    1      AHB domain reset
``test_mode``                 in    1      0 in functional mode, 1 in shift and capture
``scan_en``                   in    1      1 in shift, 0 in capture
``test_occ_core_en``          in    1      core clock controller takes part in capture
``test_occ_link_en``          in    1      link clock controller takes part in capture
``scan_in[15:0]``             in    16     scan chain inputs, read only while ``scan_en`` is 1
``scan_out[15:0]``            out   16     scan chain outputs, 0 while ``scan_en`` is 0
============================ ===== ====== ==========================================

In functional mode ``test_mode``, ``scan_en``, ``test_occ_core_en`` and
``test_occ_link_en`` must be 0 and ``scan_clk`` may be stopped.

1.2 Payload pass-through (core_clk)
-----------------------------------

The receive DMA's payload bus crosses the block in exactly two core_clk
cycles: a word presented at edge *n* appears at ``pld_out_*`` after edge
*n* + 2. There is no ready, and the stages have no reset, so a word also
passes while ``core_rst_n`` is low. ``pld_out_data`` holds its last value
while ``pld_out_valid`` is 0.

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``pld_in_valid``              in    1      word valid
``pld_in_data[575:0]``        in    576    payload word
``pld_out_valid``             out   1      word valid, two cycles later
``pld_out_data[575:0]``       out   576    payload word, two cycles later
============================ ===== ====== ==========================================

1.3 Descriptor ingress (link_clk)
---------------------------------

A descriptor is accepted on a link_clk edge where ``desc_valid`` and
``desc_ready`` are both 1. The source must hold ``desc_valid`` and
``desc_data`` until then. ``desc_ready`` is 0 while ``link_rst_n`` or
``core_rst_n`` is in effect, during the context walk after a core reset, and
while the crossing FIFO (8 entries) is full.

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``desc_valid``                in    1      descriptor valid
``desc_ready``                out   1      descriptor accepted when both are 1
``desc_data[95:0]``           in    96     descriptor (section 2.1)
============================ ===== ====== ==========================================

1.4 Transmit bus (link_clk)
---------------------------

A beat is taken on a link_clk edge where ``tx_valid`` and ``tx_ready`` are
both 1. The block holds a beat and its controls until it is taken. A frame is
a run of beats from one with ``tx_sof`` to one with ``tx_eof``. At least one
cycle with ``tx_valid`` at 0 separates two frames. ``tx_ready`` may be held at
0 for any time.

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``tx_valid``                  out   1      beat valid
``tx_ready``                  in    1      beat taken when both are 1
``tx_data[63:0]``             out   64     two 32-bit frame words, the first in [63:32]
``tx_sof``                    out   1      first beat of a frame
``tx_eof``                    out   1      last beat of a frame
``tx_half``                   out   1      with ``tx_eof``: only [63:32] is part of the frame
``tx_abort``                  out   1      with ``tx_eof``: the frame ends with an abort delimiter
``tx_port``                   out   1      FC port that sends the frame, constant over a frame
============================ ===== ====== ==========================================

An aborted frame ends with one beat in which ``tx_eof`` and ``tx_abort`` are
1 and ``tx_data`` is 0. The link side must discard such a frame. A frame can
also be cut by a link reset, after which ``tx_valid`` falls without an end
beat (section 6).

1.5 Command interface (core_clk)
--------------------------------

Commands are accepted on a core_clk edge where ``cmd_valid`` and
``cmd_ready`` are both 1. Completion records are sent on a core_clk edge where
``cmd_cpl_valid`` and ``cmd_cpl_ready`` are both 1. The block holds
``cmd_cpl_valid`` and ``cmd_cpl_data`` until the record is taken, or until a
core reset removes it (section 6). The command processor must be able to
take completions while ``cmd_ready`` is 0, because a completion can be what
frees the command path.

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``cmd_valid``                 in    1      command valid
``cmd_ready``                 out   1      command accepted when both are 1
``cmd_data[127:0]``           in    128    command (section 2.3)
``cmd_cpl_valid``             out   1      completion record valid
``cmd_cpl_ready``             in    1      completion taken when both are 1
``cmd_cpl_data[31:0]``        out   32     completion record (section 2.4)
============================ ===== ====== ==========================================

1.6 AHB-Lite slave (hclk)
-------------------------

The slave follows the AMBA 3 AHB-Lite Protocol Specification, with the
subset below. Only 32-bit transfers (``ahb_hsize`` = 3'b010) are supported.
Any other size ends with an ERROR response and has no effect. ``ahb_htrans``
IDLE and BUSY get a zero-wait OKAY response. Bursts are accepted as
sequences of single transfers.

============================ ===== ====== ==========================================
Port                          Dir   Width  Function
============================ ===== ====== ==========================================
``ahb_hsel``                  in    1      slave select
``ahb_haddr[11:0]``           in    12     byte address (section 4)
``ahb_htrans[1:0]``           in    2      transfer type
``ahb_hwrite``                in    1      1 for a write
``ahb_hsize[2:0]``            in    3      transfer size
``ahb_hwdata[31:0]``          in    32     write data, in the data phase
``ahb_hready``                in    1      previous transfer on the bus has ended
``ahb_hreadyout``             out   1      this slave's transfer has ended
``ahb_hresp``                 out   1      0 OKAY, 1 ERROR
``ahb_hrdata[31:0]``          out   32     read data
============================ ===== ====== ==========================================

Every accepted NONSEQ or SEQ transfer crosses to core_clk, so it takes
several wait states. A transfer that reaches the core domain while it is
in reset, or during the context walk after a core reset, ends with the
two-cycle ERROR response and has no effect. One whose access was made
before the reset ends with OKAY, however late its response. The end of the walk reaches the slave through a synchronizer,
so a transfer whose address phase comes within 3 hclk cycles of it may still
end with ERROR. ``ahb_hreadyout`` is 1 while ``hresetn`` is low.

2. Formats
==========

2.1 Descriptor
--------------

A descriptor stands for one received FCP_DATA or FC-NVMe data frame, whose
payload has already gone to host memory over the payload bus.

========== ================ ======================================================
Bits        Field            Meaning
========== ================ ======================================================
[10:0]      ``xid``          exchange ID (RX_ID), 0 to 2,047
[12:11]     ``kind``         0 data frame, 1 data frame that ends its sequence,
                             2 and 3 reserved
[13]        ``port``         FC port that received the frame
[15:14]     reserved
[31:16]     ``length``       payload bytes in the frame, 0 to 65,535
[63:32]     ``offset``       relative offset of the payload (F_CTL relative offset)
[79:64]     ``ox_id``        OX_ID of the frame
[95:80]     reserved
========== ================ ======================================================

2.2 Exchange context
--------------------

Each exchange has one 128-bit context, held in bank ``xid[2:0]`` at row
``xid[10:3]``. Counts are 22 bits wide, so the largest transfer of one
exchange is 4,194,303 bytes, which OPEN checks. Every merged byte adds to
``bytes_received`` and to the offset that the next frame must carry alike,
so one field serves as both.

========== ==================== ==================================================
Bits        Field                Meaning
========== ==================== ==================================================
[21:0]      ``bytes_received``   payload bytes merged so far, and the relative
                                 offset that the next frame must carry; for an
                                 FC-NVMe read, the read's transferred length
                                 from OPEN (section 3.2)
[22]        ``offset_error``     FCP: the first error was a frame whose offset
                                 was not ``bytes_received``
[43:23]     reserved             0
[65:44]     ``burst_remaining``  bytes still owed in the current burst
[87:66]     ``residual``         bytes of the transfer not received yet
[103:88]    ``ox_id``            initiator's OX_ID, set by OPEN
[109:104]   ``rport``            remote-port index, selects the header template
[110]       ``port``             FC port of the exchange
[111]       ``nvme``             1 for FC-NVMe, 0 for FCP
[112]       ``write``            1 when the exchange expects write data
[113]       ``open``             set by OPEN, cleared only by a context walk
[114]       ``status_posted``    set by POST_STATUS
[115]       ``error``            a frame broke the offset, length or sequence rules
[123:116]   ``status``           status from POST_STATUS: the SCSI status, or
                                 bits [7:0] of the FC-NVMe status field
[124]       ``rsp_queued``       the response has been queued
[127:125]   ``tag``              incarnation, advanced by every OPEN that is not
                                 rejected
========== ==================== ==================================================

An FC-NVMe exchange needs no ``residual`` once its status is posted, since
no further transfer-ready is queued and its response reports no residual.
POST_STATUS of an FC-NVMe exchange therefore writes the rest of the
completion into bits [43:22] and [87:66], which no later operation changes.

========== ==================== ==================================================
Bits        Field                Meaning (FC-NVMe, ``status_posted`` set)
========== ==================== ==================================================
[37:22]     ``command_id``       command identifier of the NVMe command
[43:38]     ``status_high``      bits [13:8] of the status field (SCT, CRD, M)
[81:66]     ``sq_head``          submission queue head pointer
[82]        ``status_dnr``       bit 14 of the status field (DNR)
[87:83]     reserved             0
========== ==================== ==================================================

2.3 Command
-----------

The command processor opens exchanges, posts their status and asks for a
frame to be sent again.

========== ================== ======================================================
Bits        Field              Meaning
========== ================== ======================================================
[3:0]       ``opcode``         1 OPEN, 2 POST_STATUS, 3 REQUEUE, others rejected
[14:4]      ``xid``            exchange ID
[15]        ``port``           OPEN: FC port of the exchange
[31:16]     ``ox_id``          OPEN: initiator's OX_ID
[37:32]     ``rport``          OPEN: remote-port index
[38]        ``nvme``           OPEN: 1 for FC-NVMe
[39]        ``write``          OPEN: 1 when write data is expected
[47:40]     ``status``         POST_STATUS: SCSI status, or bits [7:0] of the
                               FC-NVMe status field (SC)
[54:48]     ``status_upper``   POST_STATUS, FC-NVMe: bits [14:8] of the status
                               field (SCT, CRD, M, DNR)
[63:55]     reserved
[95:64]     ``length``         OPEN: transfer length in bytes, at most 4,194,303.
                               For an FCP read (``nvme`` 0, ``write`` 0) it is the
                               residual that the FCP_RSP reports. For an FC-NVMe
                               read (``nvme`` 1, ``write`` 0) it is the number of
                               read data bytes sent to the host for the command,
                               which the ERSP reports as its transferred length
[79:64]     ``command_id``     POST_STATUS, FC-NVMe: command identifier
[95:80]     ``sq_head``        POST_STATUS, FC-NVMe: submission queue head pointer
[96]        ``frame``          REQUEUE: 0 the transfer-ready, 1 the response
[127:97]    reserved
========== ================== ======================================================

Fields that an opcode does not use are ignored. The status field is that of
the NVMe completion queue entry without its phase tag. The effect of each
command on the exchange's context is given in section 3.2.

2.4 Completion record
---------------------

A completion record is sent for every response frame, whether it was sent or
cut, for every cut transfer-ready frame, and for every rejected command. An
entry dropped because an OPEN replaced its context returns none.

========== ================ ======================================================
Bits        Field            Meaning
========== ================ ======================================================
[10:0]      ``xid``          exchange ID
[12:11]     ``kind``         0 FCP_XFER_RDY, 1 FCP_RSP, 2 FC-NVMe ERSP,
                             3 rejected command
[13]        ``cut``          the frame was cut by a link reset and not sent
[17:14]     ``opcode``       kind 3: opcode of the rejected command, else 0
[18]        ``port``         FC port of the frame, or 0 for kind 3
[21:19]     ``tag``          the ``tag`` of the frame's ready-queue entry, or 0 for
                             kind 3
[31:22]     reserved
========== ================ ======================================================

2.5 Ready-queue entry
---------------------

The ready queue holds one 28-bit entry for each frame that an exchange is
owed. Its order is the order in which operations leave stage D5.

========== ================ ======================================================
Bits        Field            Meaning
========== ================ ======================================================
[10:0]      ``xid``          exchange ID
[12:11]     ``kind``         0 FCP_XFER_RDY, 1 FCP_RSP, 2 FC-NVMe ERSP
[18:13]     ``rport``        remote-port index
[19]        ``port``         FC port
[22:20]     ``tag``          the context's ``tag`` after the operation that
                             queued the entry
[27:23]     reserved
========== ================ ======================================================

3. Operation
============

3.1 Descriptor merge
--------------------

Descriptors and commands are merged in the order in which they are accepted at
stage D0. When a descriptor and a command are both waiting, D0 takes them in
turn, so the order between a descriptor and a command that arrive in the same
cycle is free. A descriptor reaches D0 through the two-flop synchronizer of
the crossing FIFO. A command accepted before a descriptor, or less than 2
core_clk cycles after it, is therefore applied first. On an otherwise idle
block, a command accepted more than 3 core_clk cycles after a descriptor is
applied after it. Between the two the order is free. Each operation sees the
result of every earlier one on the same exchange. A descriptor is applied to
its exchange's context as follows, with ``end`` the frame's end of sequence
(``kind`` = 1).

#. A descriptor is dropped, and counted in DESC_DROPPED, when ``kind`` is 2
   or 3, the exchange is not open, it expects no write data, its
   ``rsp_queued`` is set, or ``ox_id`` or ``port`` differ from the context.
   The context does not change.
#. A descriptor with ``offset`` equal to ``bytes_received`` and ``length``
   at most ``burst_remaining`` is merged. ``length`` is added to
   ``bytes_received`` and taken from ``burst_remaining``, and from
   ``residual`` unless the exchange is FC-NVMe with ``status_posted`` set.
   If ``end`` is 1 and ``burst_remaining`` is not zero afterwards, ``error``
   is set. The descriptor is counted in DESC_MERGED.
#. Any other descriptor sets ``error``, changes no count, and is counted in
   DESC_ERRORS. On an FCP exchange whose ``error`` was clear, it sets
   ``offset_error`` too when its ``offset`` is not ``bytes_received``.
#. After rule 2, if ``burst_remaining`` has become zero: when
   ``status_posted`` is set, the response is queued and ``rsp_queued`` is
   set. Otherwise, when ``residual`` is not zero, a new burst of
   min(MAX_BURST, ``residual``) bytes is written to ``burst_remaining`` and
   an FCP_XFER_RDY is queued.

A zero-length descriptor that matches rule 2 is merged and changes no count.
The response is FCP_RSP when ``nvme`` is 0 and FC-NVMe ERSP when it is 1.

3.2 Commands
------------

The commands act on the context as follows.

OPEN
   Rejected when ``length`` is over 4,194,303. Otherwise the whole context is
   written: ``open`` set, ``ox_id``, ``rport``, ``port``, ``nvme`` and
   ``write`` from the command, ``bytes_received`` zero, or ``length``
   for an FC-NVMe read (``nvme`` 1, ``write`` 0), ``residual`` =
   ``length``, every flag and ``status`` zero, and ``tag`` one more than
   before, modulo 8. When
   ``write`` is 1 and ``length`` is not zero, the first burst of
   min(MAX_BURST, ``length``) bytes is written to ``burst_remaining`` and
   the first FCP_XFER_RDY is queued. Otherwise ``burst_remaining`` is zero.
   OPEN of an exchange that is already open replaces its context. A frame
   that the old context still has queued is then sent whole from the old
   context or not at all (section 3.3).
POST_STATUS
   Rejected when the exchange is not open or ``status_posted`` is already set.
   Otherwise ``status`` is written and ``status_posted`` set. On an FC-NVMe
   exchange ``command_id``, ``sq_head`` and the upper status bits are
   written too (section 2.2). When
   ``burst_remaining`` is zero, the response is queued and ``rsp_queued`` set.
   Otherwise the descriptor that ends the burst queues it (rule 4 above), and
   no further transfer-ready is queued for the exchange.
REQUEUE
   With ``frame`` = 0, rejected unless the exchange is open, ``rsp_queued`` is
   clear and ``burst_remaining`` is not zero. It queues FCP_XFER_RDY again and
   is meant for a transfer-ready that was cut. The frame shows the burst that
   is current when it is built (section 3.3). Once the burst's data has
   merged, that is the next burst, or a BURST_LEN of 0 after the last burst.
   With ``frame`` = 1, rejected unless ``rsp_queued`` is set. It queues the
   response again. The context does not change.

A rejected command changes no context, queues nothing and returns a
completion record of kind 3. Each is counted in CMD_REJECTED.

3.3 Frames
----------

The frame builder takes ready-queue entries in order, reads the exchange's
context and the header template of its ``rport``, and sends the frame. It
reads the context only once every earlier operation on the exchange has
passed D4, so a frame carries every merge and command accepted before its
entry was queued. Every field of a frame, its port and ``rport`` included,
comes from that one read of the context.

An OPEN that replaces a context ends the frames that the old context still
has queued. An entry queued before the OPEN gives either its whole frame
from the old context, when the builder read that context before the OPEN
took effect, or no frame. Which of the two happens depends on the queue and
on ``tx_ready``, and cannot be chosen at the ports. An entry that gives no
frame returns no completion record and is counted in STALE_DROPPED, and the
entries behind it keep their order. A record of an old frame can still
arrive after the OPEN. It carries the old ``tag``, by which the command
processor tells it from the records of the new exchange.

The builder tells the two cases apart by comparing the entry's ``tag`` with
the ``tag`` of the context that it reads. The tag is three bits wide, so the
compare is exact while fewer than 8 OPENs of the exchange are applied from
the operation that queued the entry up to the builder's read. Beyond that,
an entry can meet its own tag again in a later context, and then gives a
whole frame from that context. A response entry gives the response of the
context that it reads, FCP_RSP when that context's ``nvme`` is 0 and ERSP
when it is 1, whatever ``kind`` the entry holds, and its completion record
has the same kind. A response entry whose context has no
response queued (``rsp_queued`` clear) is always dropped. So no frame mixes
fields of two contexts, and no response is sent for an exchange whose status
has not been posted.

Each frame is a 24-byte header, a payload and the CRC. The
header is built from the template words of the exchange's ``rport`` (section
4.3), as below, where ``T0`` to ``T3`` are the four template words and
``W`` is the template word that holds TYPE and F_CTL: ``T1`` for FCP and
``T3`` for FC-NVMe.

====== ================================================================
Beat    Contents, ``tx_data[63:0]``
====== ================================================================
0       {R_CTL, ``T0[55:0]``}: R_CTL is 8'h05 for FCP_XFER_RDY, 8'h07 for a response
1       ``W``
2       {``ox_id``, 5'b0, ``xid``, ``T2[31:0]``}
====== ================================================================

The payloads follow. Fields are big-endian. FCP_XFER_RDY and FCP_RSP follow
Fibre Channel Protocol for SCSI, Fourth Version (FCP-4), clauses 9.3 and 9.5.
FC-NVMe ERSP follows Fibre Channel NVMe (FC-NVMe), clause on the Extended
Response IU.

====== ===================================================================
Frame   Payload beats after the header
====== ===================================================================
XFER    3: {``bytes_received`` as 32 bits, ``burst_remaining`` as 32 bits};
        4: {32'h0, CRC}. Five beats, the last with ``tx_half`` = 0.
RSP     3: 64'h0; 4: {16'h0, FLAGS, ``status``, ``residual`` as 32 bits};
        5: 64'h0; 6: {CRC, 32'h0} with ``tx_half`` = 1. Seven beats.
RSP,    3 and 4 as RSP; 5: {32'h0, 32'd8}; 6: {24'h0, RSP_CODE, 32'h0};
error   7: {CRC, 32'h0} with ``tx_half`` = 1. Eight beats.
ERSP    3: {32'h8, 32'h0}; 4: {``bytes_received`` as 32 bits, 32'h0};
        5: 64'h0; 6: {SQHD, 16'h0, CID, STATUS};
        7: {CRC, 32'h0} with ``tx_half`` = 1. Eight beats.
====== ===================================================================

FLAGS has bit 3 (FCP_RESID_UNDER) set when ``residual`` is not zero, and bit
0 (FCP_RSP_LEN_VALID) set when ``error`` is set. Every other bit is zero. A
response with ``error`` set carries FCP_RSP_LEN = 8 in bytes 20 to 23 and
an 8-byte FCP_RSP_INFO, whose RSP_CODE (byte 3) is 8'h03 (FCP_DATA
parameter mismatch with FCP_DATA_RO) when ``offset_error`` is set and
8'h01 (FCP_DATA length different from FCP_BURST_LEN) otherwise.

The ERSP's bytes 16 to 31 are the NVMe completion queue entry, which is
little-endian. Its command-specific dwords are zero. SQHD is ``sq_head``,
CID is ``command_id``, each with its low byte first, and STATUS is the
16-bit status word {``status_dnr``, ``status_high``, ``status``, 1'b0} with
its low byte first, so the phase tag is 0. Bytes 8 to 11, the
transferred data length, are ``bytes_received``: for a write, the data
merged; for a read, whose data pass outside the block and merge nothing
(section 3.1, rule 1), the length that OPEN gave. The ERSP reports an
exchange's ``error`` by its transferred length alone. The response
sequence number (bytes 4 to 7) and the submission queue identifier (bytes
26 and 27) are sent as zero, because the context has no room for them.

The CRC is the FC CRC-32 of Fibre Channel Framing and Signaling (FC-FS-5),
clause on the CRC. It covers the header and payload bytes in transmit order,
``tx_data[63:56]`` of beat 0 first. With the bytes taken in that order, the
CRC word equals the standard reflected CRC-32 (polynomial 32'h04C11DB7,
initial value all ones, result inverted) whose least significant byte goes
first, in the most significant byte of the CRC word ([63:56] in a response,
[31:24] in FCP_XFER_RDY). A CRC-32 taken over the frame with its CRC word
leaves the residue 32'h2144DF1C.

The link side sends a frame only once its ``tx_sof`` beat is in the transmit
FIFO. While link_clk is not faster than core_clk, beats of one frame follow
each other without a gap unless ``tx_ready`` is 0. With a faster link_clk
the frame builder cannot keep up, and gaps inside a frame may occur. One idle cycle follows every frame, so a stream of
FCP_XFER_RDY frames takes six link_clk cycles a frame.

3.4 Sustained rates
-------------------

With no bank conflict and the ready queue not full, the block merges one
descriptor a core_clk cycle. A descriptor reaches the ready queue within seven
core_clk cycles of leaving the crossing FIFO. A stream of FCP_XFER_RDY frames
leaves at one frame every six link_clk cycles.

3.5 Requests that meet
----------------------

Where two requests meet on one exchange or resource, the outcome is as below.

================================== =============================================
Requests                            Outcome
================================== =============================================
two operations on one exchange      applied in D0 order, each on the result of
                                    the one before, at one a cycle
descriptor and command, same cycle  taken in turn at D0, order free; of
                                    POST_STATUS and the burst's last descriptor,
                                    the second queues the response, once
frame read and merge, one exchange  the frame waits until every operation before
                                    its entry has passed D4
OPEN against a queued frame of the  the frame is sent whole from the old context
same exchange                       or not at all, and a frame not sent is
                                    counted in STALE_DROPPED
merge, frame, write-back, one bank  served one a cycle; none is lost, only
                                    delayed, and merges stay in order
ready queue full                    D0 takes no operation; nothing is dropped
frame builder and AHB, template     the builder reads a frame's words in one
                                    run; an AHB write is seen by every frame whose
                                    run starts after the write has ended
two AHB writes, one register        applied in bus order
counter event and AHB write         the write (clear) wins, the event is lost
================================== =============================================

4. Registers
============

4.1 Register map
----------------

The registers below lie in the core domain. Offsets are byte addresses in
``ahb_haddr``. A read of an offset not listed returns 0 and a write to it has
no effect. Both end with an OKAY response.

======= ================= ====== ============ ===========================================
Offset   Name              Type   Reset        Function
======= ================= ====== ============ ===========================================
0x000    ID                RO     0x58414531   block identifier
0x004    STATUS            RO     0x00000001   [0] contexts ready (walk ended)
0x008    MAX_BURST         RW     0x00010000   [21:0] largest burst in bytes; a write
                                               of 0 is ignored
0x00C    REVISION          RO     0x00001300   [15:8] base-layer release, [7:0] metal
                                               revision (section 4.2)
0x020    DESC_MERGED       RC     0            descriptors merged
0x024    DESC_DROPPED      RC     0            descriptors dropped (rule 1)
0x028    DESC_ERRORS       RC     0            descriptors that set ``error`` (rule 3)
0x02C    XFER_SENT         RC     0            FCP_XFER_RDY frames sent whole
0x030    RSP_SENT          RC     0            FCP_RSP and ERSP frames sent whole
0x034    FRAMES_CUT        RC     0            frames cut by a link reset
0x038    CMD_REJECTED      RC     0            commands rejected
0x03C    STALE_DROPPED     RC     0            ready-queue entries that gave no frame
                                               because an OPEN replaced their context
                                               (section 3.3)
0x040    MBIST_CONTROL     RW     0x000003FF   [9:0] SELECT, [31] START (section 4.4)
0x044    MBIST_STATUS      RO     0            [0] BUSY, [1] DONE, [2] FAIL,
                                               [25:16] MEMORY_FAIL
0x048    MBIST_FAIL        RO     0            first failure: [7:0] ROW,
                                               [12] BACKGROUND, [18:16] ELEMENT,
                                               [27:24] MEMORY, [31] VALID
0x04C    MBIST_CYCLES      RO     0            core cycles of the last run phase
0x050    MBIST_FAIL_BITS0  RO     0            failing bits [31:0] of the first failure
0x054    MBIST_FAIL_BITS1  RO     0            failing bits [63:32]
0x058    MBIST_FAIL_BITS2  RO     0            failing bits [95:64]
0x05C    MBIST_FAIL_BITS3  RO     0            failing bits [127:96]
======= ================= ====== ============ ===========================================

RC counters are 32 bits and wrap. A write of any value clears one. A counter
counts an event only while the core domain is out of reset. Counters are not
ordered against each other. A dropped entry, for example, can be counted
before a frame queued ahead of it is counted as sent, since sent frames are
counted only once the link side has taken them.

4.2 Revision
------------

REVISION tells software which layout of the block it runs on. RELEASE
([15:8]) is the release of the base layers, with the major number in
[15:12] and the minor number in [11:8], so release 1.3 reads 0x13. METAL
([7:0]) is the metal revision of that release, 0 in release 1.3. Each METAL
bit is taken from a tie-high or a tie-low cell that stays in the base
layers, so a metal-only change of the block can set it to 0 or 1 and a new
metal revision is read here. Bits [31:16] read 0. A write to REVISION has
no effect and ends with an OKAY response.

4.3 Header templates
--------------------

The template store holds four 64-bit words for each of the 64 remote ports,
256 words in all, at offsets 0x800 to 0xFFF. Word ``w`` of remote port ``r``
is entry 4``r`` + ``w``, at offset 0x800 + 8 x (4``r`` + ``w``). Its bits
[31:0] are at the lower offset and bits [63:32] at the upper one. A write to
a lower half is held in a staging register, and a write to an upper half
writes its entry with the staged lower half. One staging register serves the
whole store, so a write to an upper half commits the lower half last written
to any entry. A read returns the selected half of the entry. The store and
the staging register have no reset.

4.4 Memory test
---------------

The memory test (MBIST) runs March C- with a solid and a checkerboard
background over every word of the SRAMs that SELECT names, one memory at a
time, at speed on core_clk. The Griffin-XAE Specification, section 16, gives
the algorithm, the fault classes that it detects, the run time and the test
program. The memories are numbered as below, and bit m of SELECT and of
MEMORY_FAIL stands for memory m.

======== =================== ======= ======
Memory    SRAM                Words   Bits
======== =================== ======= ======
0 to 7    context bank 0..7   256     128
8         template store      256     64
9         ready queue         64      28
======== =================== ======= ======

A write to MBIST_CONTROL while BUSY is 0 sets SELECT. When it also has
START = 1 and a SELECT other than 0, it starts the test with the new SELECT.
BUSY then reads 1, and DONE, FAIL, MEMORY_FAIL, MBIST_FAIL, MBIST_CYCLES and
MBIST_FAIL_BITS0 to 3 read 0, from the response of that write until the
test ends. A write while BUSY is 1 has no effect, and START reads 0.

The test first lets the block finish the operations that it holds and send
its queued frames, with ``desc_ready`` and ``cmd_ready`` at 0, then runs,
and then frees the in-flight table and clears every context by the
256-cycle walk. The wait has no bound while the link holds frames back, and
a core reset then ends the test.
BUSY falls and DONE rises in the same cycle, when the block takes traffic
again. MBIST_CYCLES then holds the cycles of the run phase, exactly 20N for
each selected memory of N words plus 4 (47,364 for all ten). MEMORY_FAIL bit
m is 1 when a read of memory m differed from the expected word, FAIL is the
OR of MEMORY_FAIL, and a selected memory whose bit is 0 passed.

MBIST_FAIL and MBIST_FAIL_BITS0 to 3 describe the first failing read of the
run. VALID is 1 when there was one. MEMORY and ROW give the word, ELEMENT
the March element (1 to 5) and BACKGROUND the background (0 solid, 1
checkerboard) of the read. A failing-bits register holds 1 at each bit that
was read wrong, and 0 above the memory's width.

While BUSY is 1, STATUS bit 0 reads 0, and a template store access is not
passed to the store: a write is dropped and a read returns 0, both with
OKAY. Every other register is read and written as usual, and no transfer
ends with ERROR because of the test, since only the walk after a core reset
gives ERROR (section 1.6). Exchanges that were open at the start are closed
afterwards. Every descriptor taken from the ingress FIFO between the start
and DONE is dropped and counted in DESC_DROPPED. The counters and MAX_BURST
keep their values. The template store holds the test's last pattern, so
every template must be rewritten before an exchange is opened. A core reset
stops the test and returns every MBIST register to its reset value. A link
reset or an AHB reset leaves the test running.

5. Clock controllers and test
=============================

Each of core_clk and link_clk passes a clock controller (OCC). In functional
mode it passes the port's clock. In shift mode (``test_mode`` = 1,
``scan_en`` = 1) every flop of the block is clocked by ``scan_clk``. In
capture mode (``test_mode`` = 1, ``scan_en`` = 0) each enabled controller
gives exactly two pulses of its port's clock, counted after ``scan_en`` has
fallen, and a disabled one gives none. When both are enabled, the link
controller starts only after the core controller has finished. hclk flops
are clocked by ``scan_clk`` in both test modes, so in capture they take every
rising edge of ``scan_clk`` while ``scan_en`` is 0.

The controllers count edges of core_clk and link_clk, so both clocks must run
at their specified periods through shift and capture. hclk is not used in
the test modes. Through the shift and capture of every pattern the tester
must keep to the rules below.

#. ``test_mode`` is 1, and ``core_rst_n``, ``link_rst_n`` and ``hresetn``
   are held high. In the test modes each reset port acts on its domain
   directly, without its synchronizer.
#. ``scan_en`` changes only while ``scan_clk`` is low. The controllers retime
   it through a latch that is open while ``scan_clk`` is low, so a change at
   another time takes effect at the next falling edge of ``scan_clk`` and
   adds no clock edge. It changes no later than 6 ns after a rising edge of
   ``scan_clk``, so that it has settled at every scan flop and clock gate
   before capture starts, four core_clk cycles after its fall, and before
   the next shift edge after its rise.
#. ``test_occ_core_en`` and ``test_occ_link_en`` are set to the domains of
   the next capture at least one ``scan_clk`` cycle before ``scan_en`` falls,
   and are held until ``scan_en`` has risen again. Earlier in shift they may
   change at any time, because shift holds both controllers cleared.
#. ``scan_en`` stays low across at least two rising edges of ``scan_clk``.
#. ``scan_out`` is strobed only in ``scan_clk`` cycles that begin with
   ``scan_en`` at 1, so after a capture ``scan_clk`` has no rising edge in
   the cycle in which ``scan_en`` rises, and the first bit is strobed in the
   next cycle.

Each controller reads its enable at the third edge of its own clock after
the retimed ``scan_en`` has fallen. The core enable also holds back the link
controller's start through a two-flop synchronizer on link_clk, whose output
is read from the fourth link_clk edge on. Both reads are safe once the
enables have settled before ``scan_en`` falls, so the lead of one
``scan_clk`` cycle is margin. It also keeps the enables static through
capture, as the capture constraints assume.

With ``scan_en`` low across two rising edges of ``scan_clk``, the retimed
``scan_en`` is low for at least one and a half ``scan_clk`` periods (15 ns). The core controller needs six core_clk
cycles from the fall of the retimed ``scan_en`` to its second pulse, and the
link controller five and a half link_clk cycles from the core done flag to
the end of its second pulse. That is 6 x 1.0 + 5.5 x 1.111 = 12.1 ns at the
specified periods, or 14.2 ns when each of the two synchronizers on the way
takes one more cycle to resolve. A shorter window cuts the link pulses.

To return to functional mode, the three resets are asserted while
``test_mode`` is still 1 and held for at least four ``scan_clk`` cycles, which
fills the reset synchronizers. Then ``test_mode``, ``scan_en`` and both
enables are set to 0, and the resets are released no sooner than their
minimum lengths (section 6) later.

6. Resets
=========

Each reset is synchronized into every clock domain that it reaches, on both
its falling and its rising edge, through three flops. The table gives the
domains that each reset reaches and its minimum length, which covers three
cycles of the slowest of those domains with margin for the handshakes that
it clears.

============== =================================== ==================
Reset           Domains reached                     Minimum length
============== =================================== ==================
``core_rst_n``  core_clk, link_clk, hclk            20 ns
``link_rst_n``  link_clk                            10 ns
``hresetn``     hclk, core_clk                      20 ns
============== =================================== ==================

No port accepts a transfer while the logic behind it is in reset.

Core reset alone
   Both crossing FIFOs are emptied and every context is cleared by a walk of
   256 core_clk cycles over all banks in parallel. ``desc_ready`` and
   ``cmd_ready`` stay 0 until the walk has ended. A frame whose start beat
   is offered is in flight. A beat offered on the transmit bus stays there
   until it is taken, and a frame in flight is then ended with an abort
   beat, unless the beat taken was its last. No completion is returned and nothing is counted for a frame in
   flight, even one whose last beat is taken during the reset. Queued frames
   and completions are lost. MAX_BURST and the counters return to their
   reset values. AHB transfers that reach the core domain end with ERROR
   until the walk has ended. The payload stages are not reset.
Link reset alone
   ``desc_ready`` and ``tx_valid`` are 0 while the link domain is in reset.
   No accepted descriptor and no queued frame is lost, because the crossing
   FIFOs take the core reset only. A frame whose first beat was taken before
   the reset is cut: the rest of it is discarded, it is counted in
   FRAMES_CUT, and a completion record with ``cut`` = 1 is returned for it.
   Frames after it are sent normally.
AHB reset alone
   The AHB slave returns to idle with ``ahb_hreadyout`` at 1. A transfer in
   progress gets no response, and a write may or may not have taken effect.
   Registers keep their values.

An access in the first cycle after a reset has ended is served normally
once the port's ready is 1.
