Yonne-QRR interface specification
==================================

Yonne-QRR (``qrr_top``) rewrites the short headers of replayed QUIC 1-RTT
packets for one 400GbE port. This document gives everything that is visible
at its ports and registers, fully enough to verify the block from. The widths
and field positions are also in ``rtl/qrr_pkg.sv``.

Byte and bit order
------------------

Every stream carries bytes in wire order starting at bit 0: byte *k* of a beat
is ``tdata[8k+7:8k]``. ``tkeep`` bit *k* qualifies byte *k*. Every beat is full
(``tkeep`` all ones) except the last beat of a packet, whose ``tkeep`` is a
contiguous run of ones starting at bit 0, or 0 where a broken packet's request
on ``seal_reqL`` ends with an empty beat. Multi-byte protocol fields (packet
numbers, varints) are big-endian on the wire, as in RFC 9000. A register
field that holds bytes (DCID, key) holds byte 0 in bits [7:0] of its first
word.

All stream ports use the AXI4-Stream handshake: a beat transfers on a rising
edge of ``core_clk`` where ``tvalid`` and ``tready`` are both high. A sender
never withdraws ``tvalid`` or changes the beat before it transfers.

Top-level ports
---------------

L is 0 to 3. Every stream port is timed to ``core_clk``, which leaves the
block on ``core_clk_out``.

================================  =====  =====  ======================================================
Port                              Dir    Width  Meaning
================================  =====  =====  ======================================================
``ingressL_tdata``                in     128    packet bytes from the replay engine
``ingressL_tkeep``                in     16     byte qualifiers
``ingressL_tlast``                in     1      last beat of a packet
``ingressL_tuser``                in     32     ingress sideband, see below
``ingressL_tvalid``               in     1
``ingressL_tready``               out    1
``egressL_tdata``                 out    128    header-protected packet to the MAC
``egressL_tkeep``                 out    16
``egressL_tlast``                 out    1
``egressL_tuser``                 out    17     [15:0] sequence number, [16] drop marker
``egressL_tvalid``                out    1
``egressL_tready``                in     1
``seal_reqL_tdata``               out    128    rebuilt packet to the AEAD engine
``seal_reqL_tkeep``               out    16
``seal_reqL_tlast``               out    1
``seal_reqL_tuser``               out    79     seal request sideband, see below
``seal_reqL_tvalid``              out    1
``seal_reqL_tready``              in     1
``seal_rspL_tdata``               in     128    sealed packet from the AEAD engine
``seal_rspL_tkeep``               in     16
``seal_rspL_tlast``               in     1
``seal_rspL_tuser``               in     4      tag echoed from the request
``seal_rspL_tvalid``              in     1
``seal_rspL_tready``              out    1
``ack_tdata``                     in     64     opened ACK frames from the AEAD engine
``ack_tkeep``                     in     8
``ack_tlast``                     in     1
``ack_tuser``                     in     10     connection index
``ack_tvalid``                    in     1
``ack_tready``                    out    1
``reg_req``                       in     1      register request (reg_clk)
``reg_write``                     in     1      1 for a write
``reg_addr``                      in     16     byte address, bits [1:0] ignored
``reg_wdata``                     in     32
``reg_ack``                       out    1      register acknowledge (reg_clk)
``reg_rdata``                     out    32     read data, valid while reg_ack is high
``ref_clk``                       in     1      156.25 MHz reference; 100 MHz shift clock
``reg_clk``                       in     1      200 MHz register port clock
``rst_core_n``                    in     1      core reset, asynchronous assertion
``rst_ref_n``                     in     1      reference domain reset
``rst_reg_n``                     in     1      register port reset
``core_clk_out``                  out    1      ungated core clock for the stream partners
``core_rst_out_n``                out    1      low while the core is held in reset (core_clk_out)
``test_mode``                     in     1      1 in scan test
``scan_en``                       in     1      1 while chains shift
``scan_in``                       in     50     chain inputs
``scan_out``                      out    50     chain outputs, 0 unless test_mode is 1
================================  =====  =====  ======================================================

Sidebands
---------

The start flag of ingress ``tuser`` is read on every beat, and the other
fields on the first beat of a packet only.

=========  ============================================================
Bits       Field
=========  ============================================================
[0]        start of packet; 1 on the first beat, 0 on the others
[16:1]     sequence number (port-wide, consecutive from 0, modulo 2^16)
[26:17]    connection index
[31:27]    captured header length in bytes (1 + old DCID length + old packet number length)
=========  ============================================================

Seal request ``tuser`` is constant over a packet.

=========  ============================================================
Bits       Field
=========  ============================================================
[9:0]      connection index
[69:10]    full packet number (60 bits)
[74:70]    new header length in bytes (1 + DCID length + packet number length)
[78:75]    tag, echoed on the seal response
=========  ============================================================

Seal response ``tuser[3:0]`` is the tag, read on the first beat. Egress
``tuser`` is constant over a packet.

Packets
-------

An ingress packet is a captured short-header packet: the first byte, the old
DCID, the old truncated packet number, the payload and a 16-byte tag
placeholder at the end. Its length is 1 to 255 bytes beyond the header and
placeholder, so a packet has at most 19 beats. The replay engine deals whole
packets to lanes in sequence order per lane, and the port's sequence numbers
are consecutive over all four lanes. Beats before the first start-of-packet
beat after a reset are dropped. A beat with the start flag set in the middle
of a packet ends the broken packet, which leaves on egress as a drop marker
with its own sequence number, and starts a new packet. The broken packet still
takes its packet number, and the part of it already sent on ``seal_reqL``
ends with ``tlast`` at the break; its seal response is discarded.

The lane rebuilds the packet as follows and sends it on ``seal_reqL``:

1. First byte: bits 7 to 6 are 01, the spin bit (5) and key phase bit (2) are
   copied from the captured first byte, the reserved bits (4 and 3) are 0,
   and bits 1 to 0 are the new packet number length minus one.
2. The new DCID (0 to 20 bytes) from the connection table.
3. The packet number truncated to its encoded length (1 to 4 bytes): the
   fewest bytes L whose range 2^(8L) is more than twice the unacknowledged
   count (RFC 9000 section 17.1), that is L bytes while the count is below
   2^(8L-1). The count is the packet number minus the largest acknowledged,
   or the packet number plus one before any ACK.
4. PADDING bytes (0x00), as many as make the packet number length plus the
   payload length at least 4.
5. The payload, unchanged.
6. The 16-byte tag placeholder, unchanged.

The AEAD engine returns the packet with the same length on ``seal_rspL``,
in the order the lane sent them, and echoes the tag. The lane then applies
header protection as in RFC 9001 section 5.4: the sample is the 16 bytes that
start 4 bytes after the first packet number byte, the mask is AES-128 of the
sample under the connection's header-protection key, the first byte is XORed
with mask byte 0 masked to its 5 low bits, and the packet number bytes are
XORed with mask bytes 1 onwards. The result leaves on ``egressL`` with the
sequence number and drop flag 0.

A packet whose connection is invalid or in error leaves on egress as a drop
marker: a single beat with ``tlast`` 1, ``tkeep`` 0, ``tdata`` 0 and the drop
flag set. It is not sent to the AEAD engine. Each lane keeps ingress order on
egress, drop markers included.

A seal response whose tag does not match the oldest packet that the lane has
at the AEAD engine is dropped whole and counted in ``TAG_DROP_COUNT``. The
lane keeps waiting for the matching response.

ACK frames
----------

``ack`` carries one ACK frame per packet (transfer), with the connection
index in ``tuser`` on the first beat. The block reads the frame type (0x02 or
0x03) and the Largest Acknowledged varint (1, 2, 4 or 8 bytes) from the first
two beats and discards the rest of the frame. A frame of another type, or one
whose Largest Acknowledged is at or above the connection's next packet
number, or to an invalid connection, is ignored and counted in
``ACK_IGNORED_COUNT``. Otherwise largest acknowledged becomes the larger of
its old value and the frame's, and the acknowledged flag is set.

Ordering and latency
--------------------

* The table assigns packet numbers in sequence order over the port: every
  later packet of a connection carries a larger packet number. Each lane
  request is granted only when its sequence number is the next to grant.
* Without contention, a lane's request reaches the lane's state back in the
  lane at most 8 cycles after the lane raised it.
* An ACK's final beat, accepted at ``ack`` in cycle *t*, is seen by the next
  packet of that connection whose request is granted in cycle *t* + 7 or later.
* Lane requests, ACK frames and register commands to one live word are
  applied atomically, one at a time. The order of an ACK and a register
  command against lane requests is free. No update is lost.

Registers
---------

A register access is a four-phase handshake on ``reg_clk``. The master raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable. The
block raises ``reg_ack``, with ``reg_rdata`` for a read. The master then drops
``reg_req``, and the block drops ``reg_ack``. Addresses 0x0000 to 0x0FFF
reach the core registers and 0x1000 to 0x1FFF the reference registers. An
access to a domain that is in reset completes with no effect and read data 0.
A domain counts as in reset until its release has crossed to ``reg_clk``
(two to three ``reg_clk`` cycles), so an access right after a reset ends can
still complete that way. After ``rst_reg_n`` ends, and after an access whose
domain entered reset while it waited, the block takes no new access for 63
``reg_clk`` cycles (315 ns). An address that is not in the map reads 0 and
ignores writes.

Core registers (``core_clk``), cleared by the core reset (except STATUS bit 1, which only a write of 1 or ``rst_core_n`` clears):

=======  ===================  ====  ===========================================================
Address  Name                 Type  Fields
=======  ===================  ====  ===========================================================
0x0000   CAPABILITY           RO    [3:0] AES cycles per round, [7:4] lanes (4), [11:8] banks (4), [31:16] version 0x0001
0x0004   CONTROL              RW    [3:0] lane enable (reset 0xF), [4] sleep enable (reset 1, clearing it wakes every sleeping partition at once)
0x0008   STATUS               RO    [0] PLL locked, [1] lock was lost (W1C), [2] table ready, [7:4] lane asleep, [8] table asleep
0x0010   PKT_COUNT0..3        RO    packets sent on egress L (not drop markers), at 0x0010 + 4L
0x0020   DROP_COUNT0..3       RO    drop markers sent on egress L, at 0x0020 + 4L
0x0030   TAG_DROP_COUNT       RO    seal responses dropped on a tag mismatch, all lanes
0x0034   ACK_IGNORED_COUNT    RO    ACK frames ignored
0x0038   ACK_COUNT            RO    ACK frames applied
0x0100   TABLE_CMD            RW    write: [1:0] command (0 read, 1 write, 2 initialize), [25:16] connection; starts it.
                                    read: [31] busy, [30] last command refused, the other bits 0
0x0104   TABLE_FLAGS          RW    [4:0] DCID length, [8] connection valid, [9] connection error (RO), [10] acknowledged
0x0110   TABLE_DCID0..4       RW    DCID bytes 0 to 19, at 0x0110 + 4k
0x0130   TABLE_KEY0..3        RW    header-protection key bytes 0 to 15, at 0x0130 + 4k
0x0140   TABLE_PN_LO/HI       RW    next packet number [31:0], [59:32] at 0x0144
0x0148   TABLE_LARGEST_LO/HI  RW    largest acknowledged [31:0], [59:32] at 0x014C
=======  ===================  ====  ===========================================================

Reference registers (``ref_clk``), cleared by ``rst_ref_n``:

=======  ===================  ====  ===========================================================
0x1000   PLL_CONFIG           RW    [6:0] feedback divider (reset 34), [11:8] reference divider (reset 5)
=======  ===================  ====  ===========================================================

A write that changes ``PLL_CONFIG`` puts the core into reset at once, and the
PLL pins follow two ``ref_clk`` cycles later. A write of the same value does
nothing. The core leaves reset once the PLL's lock has been steady for four
``ref_clk`` cycles. STATUS bit 1 is set when the core is held for the PLL (a
loss of lock, a ``PLL_CONFIG`` change or ``rst_ref_n``) after it has run since
``rst_core_n`` was last released, so software can see afterwards why the core
was reset. A hold that begins while ``rst_core_n`` is low does not set it.

A lane whose enable bit is 0 finishes the packet it is taking and then takes
no new one (its ingress ready stays low, and up to two beats wait in the top's
slice) until the bit is set again. That packet's request is granted only once
every earlier sequence number has been granted, so it can wait for another
disabled lane until that lane is enabled again.

The counters are 32 bits and wrap. Table commands act on one connection
atomically. A read copies the connection's whole state into the staging
registers (0x0104 to 0x014C). A write sets DCID, key, DCID length and the
valid flag from the staging registers and leaves packet number, largest
acknowledged and the error flag unchanged. An initialize is accepted only
while the connection is invalid, and it writes every field from the staging
registers, sets the valid flag and clears the error flag. With the
acknowledged flag 0 the staged largest acknowledged must be 0, because a later
ACK keeps the larger of it and the frame's value, and a stale value would make
the packet numbers shorter than RFC 9000 allows. An initialize of a
valid connection is refused and changes nothing. Staging writes are ignored
while a command is busy, and command code 3 does nothing. A new command written while
one is busy is ignored. A command written before table ready (``STATUS`` bit
2) stays busy and runs once table ready rises.

Connection state
----------------

A lane request whose unacknowledged count (packet number minus largest
acknowledged, or packet number plus one before any ACK) would reach 2^31 sets
the connection's error flag, and that packet and every later one of the
connection leave as drop markers. The request that gets packet number
2^60 - 1 is sent and sets the error flag, and the next packet number stays
2^60 - 1, so every later packet of the connection leaves as a drop marker.
After every core reset the table writes zero into the whole state of all
1,024 connections before it accepts any stream or register access
(``STATUS`` table ready), so every connection is invalid with next packet
number 0. Software sets every connection up again as a new session with a new
key. A write that makes such a connection valid without an initialize starts
it at packet number 0.

Clocks, resets and sleep
------------------------

``core_clk`` is 6.8 times ``ref_clk`` from the PLL. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, and
must stay asserted for at least 16 ns (two and a half ``ref_clk`` cycles). While a
domain is in reset, its ports accept nothing (``tready`` and ``reg_ack`` low).
The core is held in reset while ``rst_core_n`` is low, until the PLL is locked,
and again from any loss of lock, assertion of ``rst_ref_n`` or change of
``PLL_CONFIG`` until the PLL has relocked. ``core_rst_out_n`` shows it.

A partition that has been idle for 16 cycles with sleep enabled is put to
sleep. It first drops every ready that it drives. It wakes on a valid at the
input of, or a beat held in, its ingress slice (lanes), or the ACK slice or a
pending table command (table). The table runs whenever any lane runs. The
first transfer after a wake waits at most 2 cycles, and the latency bounds
above include that wait.

Partition ports
---------------

The partitions' port lists are in ``rtl/qrr_lane.sv`` and
``rtl/qrr_table.sv``. Each stream enters or leaves a partition at a flop next
to its port, and ``rst_n`` is a synchronous reset in the partition's clock
domain, re-registered inside before use.

* ``lane_req``: valid and ready. The lane raises ``lane_req_valid`` with the
  connection and sequence number of the first beat of a packet and holds them
  until ``lane_req_ready``. A lane has at most one request outstanding.
* ``lane_rsp``: ``lane_rsp_valid`` is high for one cycle with the fields, and
  the lane always accepts it. ``lane_rsp_drop`` is 1 when the connection is
  invalid or in error, and the lane then sends a drop marker. ``lane_rsp_pn``
  is the packet number assigned to this packet.
* ``cfg_req`` and ``cfg_rsp``: one table command at a time. ``cfg_req_valid``
  is held with its fields until ``cfg_req_ready``. ``cfg_rsp_valid`` is high
  for one cycle when the command is done, with the connection's state after a
  read and ``cfg_rsp_refused`` for a refused initialize.
* ``cfg_ready`` is high once the table has cleared the valid flags after
  reset. ``cfg_ack_applied``, ``cfg_ack_ignored`` and ``cfg_tag_drop`` are
  one-cycle event pulses for the counters.
* Sleep: ``idle`` is registered and follows the partition's state one cycle
  late. It is high in the cycle after one in which the partition held no
  packet, request or command anywhere, so it is still high in the cycle in
  which a first beat sits in the port flop. On ``sleep_req`` the partition
  drops every ready that it drives, and raises ``sleep_ack`` once its
  pipelines are empty. ``sleep_ack`` does not depend on ``idle``. The top
  closes the partition's clock gate only while ``sleep_ack`` is high. When
  ``sleep_req`` falls (the gate opens at the same edge), ``sleep_ack`` falls and the
  readies return on the next cycle. ``sleep_req`` may fall at any time,
  including before ``sleep_ack`` has risen.
* Scan: ``scan_in`` and ``scan_out`` are the chain ends. In the RTL
  ``scan_out`` is tied low, and the chains are stitched in the layout.
