Yonne-QRR specification
=======================

Yonne-QRR (``qrr_top``) rewrites the headers of replayed QUIC 1-RTT packets
for one 400GbE port of the test appliance, which carries two of these blocks.
The replay engine deals captured packets onto four ingress streams. For each
packet a rewrite lane looks up the connection in a shared connection table,
builds a new short header with the new destination connection ID (DCID) and
the next packet number, and sends the packet to the neighbouring AEAD engine,
which seals the payload. When the sealed packet comes back, the lane applies
header protection and passes the packet on its own egress stream to the MAC,
which restores sequence order over the four lanes.

The block is built in ASAP7 at 1.0625 GHz as three levels: the lane partition
``qrr_lane`` (four instances, ``u_lane0`` to ``u_lane3``), the table partition
``qrr_table`` (``u_table``) and the top ``qrr_top``, which holds the hard PLL,
the clock and reset logic, the register port and the register slices on the
streams. Everything seen at the ports and registers is given in the
*Yonne-QRR interface specification*. This document explains how the design
meets that contract and derives its sizes, margins and budgets.

How a packet flows
------------------

A lane accepts one 128-bit beat per cycle and starts one packet every 12
cycles at its mask engine setting. The steps are:

1. **Ingress.** Beats enter a 16-beat flop FIFO. On the first beat the lane
   takes the connection index and sequence number from ``tuser`` and raises a
   request to the table. Beats that arrive before a start-of-packet beat are
   dropped.
2. **Connection state.** The table grants the request when its sequence
   number is the next one to grant, reads the connection's static state (DCID,
   DCID length, header-protection key) and increments the live packet number
   atomically. Without contention the state is back in the lane at most 8
   cycles after the request, which the 16-beat FIFO covers at one beat per
   cycle.
3. **Rewrite.** The lane strips the captured header, whose length is in
   ``tuser``, and builds the new header: first byte, new DCID and the packet
   number in the fewest bytes that RFC 9000 (section 17.1) allows against the
   largest acknowledged. A byte shifter realigns the payload behind it. Where
   the new packet number and the payload together are shorter than 4 bytes,
   PADDING bytes (0x00) are inserted in front of the payload.
4. **Seal.** The packet leaves on ``seal_reqL`` with the connection, the full
   packet number, the new header length and a 4-bit tag in ``tuser``. A
   context FIFO keeps the key, packet-number offset and length, sequence
   number and tag of each packet at the AEAD engine.
5. **Header protection.** The AEAD engine returns the lane's packets in
   order, same length, with the tag echoed. Sealed beats are written into the
   header-protection buffer, the two ``qrr_regfile_64x64`` side by side as 64
   entries of 128 bits. The 16-byte sample is captured as it streams in, and
   the AES-128 engine computes the mask from it and the connection's key.
6. **Egress.** The head of the packet is read back, masked as in RFC 9001
   section 5.4 and sent on ``egressL`` with its sequence number. The buffer
   works cut-through, so it holds the AES latency and egress back-pressure,
   not whole packets.

Ingress packets carry the captured packet's 16-byte tag field as a
placeholder at the end, which the AEAD engine overwrites. Sealing therefore
never lengthens a packet, and a packet whose old and new headers have the same
length keeps its beat count from ingress to egress.

A packet whose connection is invalid or in error is not sent for sealing. It
takes a marker entry in the context FIFO, which needs no seal response, and
leaves on egress as a one-beat drop marker in its place in the lane's order.
The MAC's reorder buffer therefore never waits for a sequence number that was
refused, and each lane's egress keeps its ingress order.

Ingress packets
~~~~~~~~~~~~~~~

An ingress packet is a captured short-header packet as it was sent: the first
byte, the old DCID, the old truncated packet number, the payload of 1 to 255
bytes and the 16-byte tag placeholder. The first beat's ``tuser`` carries the
start-of-packet flag, the port-wide sequence number, the connection index and
the captured header length (1 + old DCID length + old packet number length),
which is all the lane needs to find the payload. The field positions are in
the *Yonne-QRR interface specification*, section Sidebands.

The start flag is checked on each beat. A beat that comes before the first
start-of-packet beat after a reset is dropped, so a replay engine that was not
reset with the core cannot make the lane take a mid-packet beat as a header.
A beat with the flag set in the middle of a packet ends the broken packet,
which leaves as a drop marker with its own sequence number so that the MAC's
reorder buffer never waits for it, and the flagged beat starts a new packet.

Worked example
~~~~~~~~~~~~~~

Take packet 517 of the port, dealt to lane 2, for connection 37. The capture
has a 4-byte packet number and a one-byte payload (a PING frame), short
enough to need padding. The replay engine delivers the captured header with
header protection removed, since it gives the header length in ``tuser``.

The ingress packet is 30 bytes in two beats:

=====  ===========  ==========================================================
Beat   Bytes        Content
=====  ===========  ==========================================================
0      0            first byte 0x63 (short header, spin bit 1, 4-byte packet number)
0      1 to 8       old DCID, 8 bytes
0      9 to 12      old packet number, 4 bytes
0      13           PING frame (0x01)
0      14 to 15     tag placeholder bytes 0 and 1
1      0 to 13      tag placeholder bytes 2 to 15, ``tkeep`` 0x3FFF, ``tlast`` 1
=====  ===========  ==========================================================

The first beat's ``tuser`` is 0x684A040B: start of packet 1, sequence number
517, connection 37, captured header length 13 (1 + 8 + 4).

Connection 37 lives in bank 1 (index bits [1:0]) at macro address 9 (bits
[9:2]). Its live word holds next packet number 8,002 and largest acknowledged
7,990, and its new DCID is 8 bytes. The unacknowledged count is
8,002 - 7,990 = 12, which needs 1 byte (a count below 128 fits in one byte).
The lane gets packet number 8,002 and the table stores 8,003.

The new header is 10 bytes: first byte 0x60 (spin bit copied, reserved bits
0, packet number length 1), the new DCID and packet number byte 0x42 (8,002
modulo 256). The packet number and payload make only 2 bytes, so the lane
inserts 2 PADDING bytes. The seal request is 29 bytes:

=====  ===========  ==========================================================
Beat   Bytes        Content
=====  ===========  ==========================================================
0      0            first byte 0x60
0      1 to 8       new DCID
0      9            packet number 0x42
0      10 to 11     PADDING (0x00 0x00)
0      12           PING frame (0x01)
0      13 to 15     tag placeholder bytes 0 to 2
1      0 to 12      tag placeholder bytes 3 to 15, ``tkeep`` 0x1FFF, ``tlast`` 1
=====  ===========  ==========================================================

Its ``tuser`` carries connection 37, packet number 8,002, new header length
10 and the lane's next tag.

The packet number starts at byte 9, so the header-protection sample is bytes
13 to 28, which is the whole sealed tag and ends on the packet's last byte.
Without the padding the packet would be 27 bytes and the sample would run 2
bytes past its end. When the sealed packet returns, the lane XORs the first
byte with mask byte 0 masked to its 5 low bits and byte 9 with mask byte 1,
and sends the 29 bytes on ``egress2`` with sequence number 517 and the drop
flag 0. Had connection 37 been invalid, egress would instead carry one beat
with ``tkeep`` 0, ``tlast`` 1 and ``tuser`` 0x10205 (sequence number 517,
drop flag set).

Throughput
~~~~~~~~~~

The mask engine sets the packet rate. AES-128 takes 10 rounds, and each
packet adds 2 cycles around them, so a lane starts a packet every 2 + 10 / r
cycles, where r is AES rounds per cycle. At the
chosen r = 1 that is 12 cycles, 88.5 Mpps per lane and 354 Mpps for the
port. At r = 0.5, the slowest setting accepted, it is 22 cycles and 193 Mpps.
A beat per cycle is 136 Gb/s per lane, so packets of up to 12 beats keep the
packet rate binding.

The setting is the parameter ``AES_CYCLES_PER_ROUND`` of ``qrr_lane`` (1 or
2), reported in ``CAPABILITY``, and it is 1. The first synthesis of the lane
gave 31,135 cells at 1 and 31,578 at 2 (*Cell counts at the first synthesis*,
section Mask engine speed), so 1 came nearer the 22,000-cell estimate. Neither
came near it. The mask engine is only about 5,300 of a lane's cells, so its
speed cannot close a gap of 9,000 cells.

The header-protection buffer holds 64 beats. The sample ends at byte 40 at
the latest (a 20-byte DCID and a 4-byte packet number), so it is complete with
the third beat, and the mask follows 10 x ``AES_CYCLES_PER_ROUND`` cycles
later. At most 23 beats arrive before the head of a packet can leave, which
leaves the rest of the buffer for egress back-pressure.

Connection table
----------------

The table holds 1,024 connections in four banks. Bank b holds the connections
whose index has bits [1:0] = b, at macro address bits [9:2]. Each bank has
four macros: DCID bytes 0 to 15 (``fakeram_256x128``), DCID bytes 16 to 19
(``fakeram7_256x32``), the header-protection key (``fakeram_256x128``) and the
live word (``fakeram_256x128``). The live word is:

=========  ====================================
Bits       Field
=========  ====================================
[59:0]     next packet number
[119:60]   largest acknowledged
[120]      acknowledged flag
[125:121]  DCID length
[126]      connection valid
[127]      connection error
=========  ====================================

Sixty-bit packet numbers last over a century at the full packet rate.

Six requesters share the banks through a crossbar: the four lanes, the ACK
decoder and the register access port. A lane request reads the static macros
and performs an atomic read-modify-write of the live word (next packet number
plus one). An ACK frame performs an atomic read-modify-write of largest
acknowledged, which becomes the larger of the old and new values. A register
command is one atomic bank operation.

Sequence order
~~~~~~~~~~~~~~

The MAC sends packets in sequence order, and RFC 9000 section 12.3 requires
every later packet of a connection to carry a larger packet number. The table
therefore grants lane requests in sequence-number order. Its front end holds
each lane's head request and a counter of the next sequence number to grant
(reset to 0), and in each cycle grants the lane whose held request carries
that number. Because the replay engine numbers the port's packets
consecutively and deals them to each lane in order, the next number is always
at the head of some lane or not yet sent, so the order cannot deadlock. ACK
frames and register commands are not ordered against lane requests.

For example, if packet 42 of a connection reaches idle lane 1 while packet 41
is still queued in busy lane 0, lane 1's request waits in the front end until
41 has been granted. Packet 41 gets packet number N and packet 42 gets N + 1,
in the order the MAC will send them.

Table pipeline
~~~~~~~~~~~~~~

The bank pipeline is given cycle by cycle in the *Connection table pipeline*
document. In outline:

* An operation is an atomic read-modify-write of one live word in a
  four-stage bank pipeline: issue and buffer look-up, static macro access,
  read-modify-write, and the crossbar register. Each bank issues at most one
  operation a cycle, in the priority order reset sweep, ACK update, register
  command, lane request.
* The live macro is single-port, so each bank keeps its recently used live
  words in a small, fully associative write-back buffer of flops. A hit costs
  no macro read. Lane increments and ACK maxima merge in the buffer, and dirty
  entries are written back in any cycle in which the live macro is not read.
  One connection used by all four lanes with one ACK per packet then needs at
  most 8 macro cycles in 12.
* An entry is allocated when its operation issues, so the next operation on
  the same connection reads the newer word from the buffer. This is the only
  bypass in the table.
* The response is registered at the bank and again at the table's port for
  its lane, which keeps the crossbar's fan-out to four lanes to one cycle. If
  global routing overflows there, the response goes to two beats, which the
  8-cycle bound allows, before any outline grows.
* An ACK's final beat, accepted at ``ack`` in cycle *t*, is seen by the next
  packet of that connection granted in cycle *t* + 7 or later. The top's ACK
  slice takes 1 cycle, or 3 when the table has to be woken (its registered
  wake term and the 2-cycle wait), and the table makes an ACK visible to
  grants 1 cycle after its final beat reaches the table's port, so the worst
  case is *t* + 4.

The invariants are: no update is lost, no packet number repeats, largest
acknowledged never decreases, grants follow sequence order, the pipeline
cannot deadlock, and the buffer and the macro never both hold a newer value of
one word.

Encoding limits
~~~~~~~~~~~~~~~

The table enforces the limits of the packet-number encoding. An ACK whose
Largest Acknowledged is at or above the next packet number is ignored and
counted. A lane request whose unacknowledged count would reach 2^31 sets the
connection's error flag, and that packet and all later ones of the connection
leave as drop markers. The packet that gets number 2^60 - 1 is still sent and
sets the flag, so every later one is dropped. Before any
ACK the unacknowledged count is the packet number plus one. The lane uses L bytes
while the count is below 2^(8L-1), which is the rule of RFC 9000 section 17.1
(a range more than twice the count), so 4 bytes cover every count below 2^31
and the limit matches the encoder exactly.

Register commands
~~~~~~~~~~~~~~~~~

A table write changes the DCID, key, DCID length and valid flag and leaves
the packet number, largest acknowledged and error flag alone. Only an
initialize command writes those fields, and only while the connection is
invalid. Software can therefore change a DCID during traffic without rolling
back a packet number that the lanes have moved on since it read the word.

Reset sweep
~~~~~~~~~~~

Reset empties the write-back buffers but leaves the macros as they were, and
at power-up their valid flags are random. After every core reset each bank
therefore writes zero into all 256 of its connections, one a cycle, before it
accepts any other operation, so all connections are invalid. ``STATUS`` table
ready rises when the sweep is done, a little over 256 cycles after the core
leaves reset. Software then sets up each connection again as a new session
with an initialize command.

Protocol models
~~~~~~~~~~~~~~~

The grant order and the bank pipeline are model-checked in Murphi
(``make model``, outside CI). One model covers the
messages between the lanes, the ACK decoder, the register port and the banks,
with sequence-ordered grants, and treats a message that a state does not
expect as an error. The other follows one bank's pipeline and write-back
buffer cycle by cycle, with only the stalls and bypasses stated above. Both
run at two lanes, the ACK decoder, the register port and two connections in
one bank, and check ownership, data, order and deadlock. Each counterexample
becomes a bench case. The *Connection table protocol models* document gives
the models, their limits and their runs in full.

Both models pass (8,809,443 states in 50 s and 5,535,532 states in 137 s,
section Results there), and each fails on two planted faults. They found one
fault in the plan. With only the valid flag cleared after a core reset, a
register write that makes a connection valid takes up the packet number left
in the live macro, which is undefined after power-up and can be stale after a
reset, so it can repeat. The reset sweep therefore writes zero into the whole
live word, as in `Reset sweep`_, and a connection made valid by a write
without an initialize starts at packet number 0. Against the pipeline as the
*Connection table pipeline* document gives it, no counterexample was found,
and the planted faults show that the forward from X to R and the rule that an
entry in R or X cannot be replaced are both needed.

The models' writer had to decide three points that the documents left open:

* The second pass of an initialize issues in cycle *a* + 3 at the earliest.
  A later time gives the same result, since nothing can change an invalid
  connection's word between the passes.
* A lane may raise its next request in the cycle after its grant, before the
  previous response. The lane RTL now waits for the previous response, which
  is one of the behaviours the model allows.
* Every operation reads the live word.

To finish within five minutes the pipeline model has one buffer entry rather
than four, one ACK frame and two register commands a run, no read commands
and no core reset after the power-up sweep. Neither model counts the latency
bounds in cycles, which are left to the RTL's assertions and the bench.

Clocks
------

=============  ==========================================  ========  ================================================
Clock          Source                                      Period    Domain
=============  ==========================================  ========  ================================================
``core_clk``   ``qrr_pll`` pin ``clk_out``, 6.8 x ref_clk  0.941 ns  lanes, table, slices, control and status
``ref_clk``    port ``ref_clk``, 156.25 MHz                6.4 ns    PLL configuration registers
``reg_clk``    port ``reg_clk``, 200 MHz                   5.0 ns    register port front end
=============  ==========================================  ========  ================================================

The three clocks are asynchronous to each other. Every crossing uses
``qrr_sync`` (two stages at least), a request and acknowledge handshake with
held data, or a Gray-coded pointer.

The PLL multiplies by 34 / 5 (``PLL_CONFIG`` reset values). Its output has a
70 ps source latency, and its lock output is asynchronous.

Clock for the partners
~~~~~~~~~~~~~~~~~~~~~~

Every stream port is timed to ``core_clk``, which exists only inside the
block. The block therefore drives ``core_clk_out``, an ungated copy taken
from the balanced top tree, and the replay engine, AEAD engine, MAC and ACK
source are clocked from it. A second PLL on ``ref_clk`` would not serve,
because at a ratio of 34 / 5 it can lock in five alignments 188 ps apart.

The edge at ``core_clk_out`` is within the sign-off port-skew window of the
mean arrival at the port registers. The port registers are the top's stream
slices and, for the seal streams, the lanes' flops next to their north ports,
whose arrival is balanced through the lanes' clock pins. The external budgets
in `Timing plan`_ count from that edge. In ``shift`` the output carries the
shift clock like the rest of the core tree.

Sleep and idle power
~~~~~~~~~~~~~~~~~~~~

The chassis power budget assumes the ports are idle between test runs, so
standard-cell power with every stream idle must be at most 15% of the power
under the sustained workload. We meet this by gating ``core_clk`` at the
root. Next to the PLL, one ``qrr_clock_gate`` per lane and one for the
table gate the clock before it leaves the south strip. The ingress, egress and
ACK slices, the control and status registers and the sleep controller stay on
the ungated clock. In idle, the remaining power is the leakage of all cells, the
ungated tree to those units and their few registers.

A gate closes only through a sleep handshake, so that a closed partition
never holds a stale ready:

1. A partition's ``idle`` output has been high for 16 cycles, and sleep is
   enabled in ``CONTROL``. The top raises ``sleep_req``.
2. The partition drops every ready that it drives. Once its pipelines are
   empty it raises ``sleep_ack``, and only then does the gate close. A
   stream's sender or the top's slice holds any beat that arrives.
3. A lane wakes on a valid at the input of its ingress slice or a beat held in
   that slice. The table wakes on the same terms for the ACK slice, on a
   pending table command, and whenever any lane runs. The wake term also
   cancels a sleep request that has not yet closed the gate. Each wake term
   is registered beside its slice, because the slices sit away from the
   sleep controllers beside the gates in the south strip, so the term
   crosses the strip in a cycle of its own.
4. The top opens the gate and drops ``sleep_req`` at the same edge. The readies return on the
   next cycle, and the first transfer waits at most 2 cycles after the
   registered term rises. The 8-cycle and
   7-cycle latency bounds include that wait.

A lane with packets at the AEAD engine is not idle, so seal responses need no
wake term. The held-beat term matters for a short packet that arrives just as
its lane goes to sleep. The slice takes both beats of a two-beat packet, the
valid at its input falls, and without the term the packet would wait for the
next packet on that lane while the ordered grants stop the other lanes too.

The wake-term flops beside the slices and the enable flops of the sleep
controllers beside the gates are all clocked on the balanced top tree, so
they are ordinary registers. The gates sit at almost no insertion delay, so
each enable path loses the tree's latency (about 100 ps) and is timed as an
ordinary path, with about 690 ps of slack by estimate. Before the wake terms
were registered, ``ack_tvalid`` at the north edge ran through OR gates to the
table's sleep controller in the south strip and missed setup by 540 ps in
placement run T3 (*Synthesis to placement*, section T2 and T3: top).

In ``shift`` each gate is held open by its test enable, and while the core is
in reset all root gates are held open so that the synchronous resets act.

Resets
------

The block has three reset inputs, ``rst_core_n``, ``rst_ref_n`` and
``rst_reg_n``, all active low. Each is asserted asynchronously and released
through a ``qrr_reset_sync`` in its own domain. Every other flop that is
reset has a synchronous reset, because no ASAP7 scan flop has an asynchronous
one, and the partitions register ``rst_n`` again before use.

The stream readies must fall at once in reset, so each is gated by a reset
synchronizer. Each group of stream ports (the ingress port of each lane, the
seal response port of each lane and the ACK port) has a synchronizer of its
own on the core's reset hold, placed beside its ports, nine in all. With one
core synchronizer in the south strip, the gated readies at the north edge
took 930 ps against 471 ps allowed in placement run T2, because the reset
crossed the die to every edge.

Minimum length
~~~~~~~~~~~~~~

Each reset must stay asserted for at least 16 ns, two and a half ``ref_clk``
cycles. A synchronous-reset flop takes its reset value by the second rising
edge of its clock after assertion, because one edge passes the re-registered
reset and the next loads the flop. The slowest clock that a reset must clear
is ``ref_clk``, for ``rst_ref_n`` and the PLL configuration registers. An
assertion at any phase sees its second rising ``ref_clk`` edge within
12.8 ns, and 16 ns leaves 3.2 ns for the asynchronous assertion path and the
reset's spread. The same length spans at least three ``reg_clk`` edges and 17
``core_clk`` edges. One figure for all three resets keeps the chip's reset
controller simple. The core's reset can last longer than the input, because
the core is also held until the PLL is locked.

Each reset alone
~~~~~~~~~~~~~~~~

Any reset can be asserted alone, at any time. While a domain is in reset its
ports accept nothing (``tready`` and ``reg_ack`` low), and the handshakes that
cross into it restart cleanly when it leaves reset.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - What it clears
     - What the rest of the block sees
   * - ``rst_core_n``
     - Lanes, table, slices, core registers, sleep controller and the core
       side of each crossing. The table runs its reset sweep after release.
     - All streams stop (``tready`` and ``tvalid`` low). A register access
       to a core address completes with no effect and reads 0.
       ``PLL_CONFIG`` and the PLL are untouched. ``core_rst_out_n`` falls.
   * - ``rst_ref_n``
     - ``PLL_CONFIG`` returns to 34 and 5, and the core is held in reset
       until the PLL has relocked.
     - The core behaves as for ``rst_core_n``, and ``core_rst_out_n``
       falls. An access to ``PLL_CONFIG`` completes with no effect and reads 0.
   * - ``rst_reg_n``
     - The register front end. An access in progress is abandoned.
     - ``reg_ack`` stays low. Streams, the core registers and the PLL run
       on. A write that had already crossed into its domain takes effect, and
       one that had not is lost, so software repeats the access.

A stream beat offered in the first cycle after a reset ends waits until
``tready`` rises, which happens only once the logic behind the port has left
reset. A register access is taken as the *Yonne-QRR interface specification*,
section Registers, gives for the time after a reset. Until the reset sweep is done the table accepts no lane request, ACK
frame or table command. Ingress beats may wait in the lane FIFO meanwhile, or
be held off by ``tready``, and none is lost.

Core held in reset
~~~~~~~~~~~~~~~~~~

A core running on an unlocked PLL is outside sign-off, because any period
under 941 ps can corrupt live words, packet numbers and handshake states
without notice. The core is therefore held in reset:

* while ``rst_core_n`` is low,
* from power-up until the PLL's first lock,
* from any loss of lock, assertion of ``rst_ref_n`` or change of
  ``PLL_CONFIG``, until the PLL has relocked.

The hold is asserted asynchronously from any of these causes and released
through the core reset synchronizer on ``core_clk``. A flop held in
synchronous reset sees a constant input, so an out-of-range clock during the
hold does no harm. If the clock stops while the PLL is out of lock, the flops
take their reset on the first edges after relock, which come before the
release has passed the core reset synchronizer. A change of ``PLL_CONFIG`` is
a write that changes its value. The reference domain withdraws the core's run
permission at once on such a write and moves the PLL's pins two ``ref_clk``
cycles later, so the core is already in reset when the PLL's clock is
disturbed. The permission returns only after the synchronized lock has been
high for four ``ref_clk`` cycles with the pins equal to ``PLL_CONFIG``.
``rst_ref_n`` withdraws it in the same way.

The PLL's views give no delay from a change on its configuration pins to the
fall of lock. The four-cycle wait assumes that lock falls within four
``ref_clk`` cycles of such a change, which the testbench's PLL model does and
the PLL's data must confirm. A lock output that stays high longer could end
the hold before the PLL has settled.

``STATUS`` bit 1 records a hold for the PLL (a loss of lock, a ``PLL_CONFIG``
change or ``rst_ref_n``) that begins after the core has run since
``rst_core_n`` was last released. It is cleared by
writing 1 and by ``rst_core_n`` only. The hold that the loss itself causes does
not clear it, so software can read it once the core is back.

``core_rst_out_n`` is low exactly while the core is held in reset. It falls
asynchronously with the hold and rises on a ``core_clk_out`` edge, so the
partners see the core's whole reset, whatever its cause.

Partners and integration
~~~~~~~~~~~~~~~~~~~~~~~~

``rst_core_n`` resets the whole port. A core reset in mid-traffic would
otherwise leave the partners out of step: the AEAD engine would return a
packet sent before the reset, and the lane would pair it with the next
packet's context. The replay engine, the AEAD engine's lane queues, the MAC's
reorder state and the ACK source are therefore reset together with the core,
from ``core_rst_out_n`` (or from ``rst_core_n`` where the chip never resets
the core for another cause), and the replay engine restarts at sequence
number 0. The *Yonne-QRR integration notes* give the partners' side.

Two guards limit the damage when this rule is broken. Each ingress drops beats
until one with the start-of-packet flag. A seal response whose tag does not
match the oldest packet that the lane has at the AEAD engine, or that arrives
when the lane has none there, is dropped whole and counted in
``TAG_DROP_COUNT``. A response that arrives while its lane sleeps waits at the
port until the lane wakes, and is then dropped and counted. Each seal request
takes the lane's next tag modulo 16 and a drop marker takes none. A lane's
context FIFO has fewer than 16 entries, so the tags of its packets at the
AEAD engine are distinct.

Modes and scan
--------------

The modes are ``func`` and ``shift``. In ``shift`` (``test_mode`` 1,
``scan_en`` 1) the PLL is bypassed at the root. ``qrr_clock_mux`` cells put
``ref_clk``, driven at 100 MHz by the tester, on the ``core_clk`` and
``reg_clk`` trees, so all flops shift on one 10 ns clock. In ``test_mode``
the core's reset does not wait for the PLL's lock, which has no meaning while
the PLL is bypassed, and the reset synchronizers pass their input straight
through. Capture uses the same clock with ``scan_en`` low, and there is no
at-speed capture.

The clock multiplexers and the reset synchronizers' test bypass are built
from two kit cells (``INVx1_ASAP7_75t_L`` and ``AO22x2_ASAP7_75t_L``) rather
than left to synthesis. The multiplexer that synthesis mapped kept a
consensus term, through which ``ref_clk`` and the raw resets still reached
the core flops in the timer with ``test_mode`` held at 0.

The three trees still differ in insertion delay by hundreds of picoseconds.
Each chain therefore stays within one tree, or takes a lock-up latch
(``DLLx1_ASAP7_75t_L``) where it changes tree. The crossing exceptions apply
in ``func`` only, so ``shift`` times each chain link for hold. Note that an
ASAP7 ICG held enabled by case analysis passes no edge in the timer, so the
``shift`` constraints leave the clock gates' test enable free instead.

Every flop is on a chain (full scan) except the first stages of synchronizers
and the reset synchronizers. Each chain holds at most 1,000 flops, and the
chains of a level are balanced within 10%. The chains are stitched by location
after a first global placement, and ``scan_out`` is ANDed with ``test_mode``,
so it is constant in ``func``. The table has 10 chains because its synthesis
gave 8,041 scan flops, 41 more than eight full chains hold. Each partition
chain has a scan port of its own at the top, which adds the top's own 8 chains
to make 50. The chains as stitched in the final layouts, with their lengths
and ports, are given in the *Yonne-QRR integration notes*, section Scan.

Levels and sizes
----------------

==============  =========  =========================================  ===========  ====================
Level           Instances  Macros                                     Utilization  Outline
==============  =========  =========================================  ===========  ====================
``qrr_lane``    4          2 x ``fakeregfile_64x64``                  54%          88.29 x 130.41 um
``qrr_table``   1          12 x ``fakeram_256x128``,                  52%          383.16 x 128.52 um
                           4 x ``fakeram7_256x32``
``qrr_top``     1          ``qrr_pll`` and the partitions             (none)       395.28 x 395.28 um
==============  =========  =========================================  ===========  ====================

The cell counts below are from the first synthesis of the complete RTL
(*Cell counts at the first synthesis*) and from the later runs of the
*Synthesis to placement* record. The top's counts are its own cells, with
the partitions and the PLL as blocks.

==============  =======  ===============  ===============  ============
Level           Planned  First synthesis  Later synthesis  Placed
==============  =======  ===============  ===============  ============
``qrr_lane``    22,000   31,135           31,821 (P2)      34,630 (P4)
``qrr_table``   20,000   36,676           32,325 (P5)      41,663 (P5)
``qrr_top``     10,000   13,686           16,751 (T3)      32,291 (T3)
==============  =======  ===============  ===============  ============

At the first synthesis the four lanes, the table and the top come to about
175,000 cells (174,902) against the plan's 118,000. Every level is far above
its estimate, the lane by 42%, the table by 83% and the top by 37%. Most of
the difference is flops and the cells that hold them. In the lane, 7,137
flops, about 6,200 inverters on their inverted outputs and 5,942 AO32 cells
that hold their enables make up 19,000 of the 31,135 cells, and the ingress
FIFO (2,518 flops), the context FIFO (1,364) and the request stage (1,160)
hold most of the flops. The table's 8,045 registers are above all the banks'
response registers and write-back buffers, and most of the top's 4,035 are
in its two-entry stream slices. No logic was cut or padded to reach a size.
Each level's ``cells`` limit is a ceiling at twice its estimate (44,000,
40,000 and 20,000), and every synthesized count above lies under it.

Utilization is the area of standard cells, taps and macros over the core
area, and it is also counted with the hold buffers still to come. The macros
are 16.72 x 84 um (``fakeram_256x128``), 8.36 x 42 um (``fakeram7_256x32``)
and 8.36 x 28 um (``fakeregfile_64x64``), from their LEF views.

Outlines
~~~~~~~~

The outlines are derived in the *Yonne-QRR floorplan* (section Outlines) from
the placed cell area, which already holds the scan flops and the buffers that
placement adds, with the hold buffers counted. They are frozen with the RTL
(see `RTL freeze`_). The plan's 72 x 105 um lane and 324 x 130 um table
rested on 22,000 and 20,000 cells and grew with the counts above.

Lane
   The die is 88.29 x 130.41 um (11,513.9 um²) and the core 86.13 x
   128.25 um (11,046 um²). The placed lane of layout L6 fills it to 52.0%,
   52.5% with the hold buffers counted, against the target of 54%. Routed,
   with its clock tree and hold buffers in, it fills 54.8%. The aspect is
   1.48. The lane is made as tall as the 1:1.5 limit
   allows, because the lanes' width sets the width of the whole block.

Table
   The die is 383.16 x 128.52 um (49,243.7 um²), the width of the lane row,
   and the core 381.00 x 126.36 um (48,139 um²). The placed table of layout
   B6 fills it to 51.3%, 52.7% with the hold buffers counted, against the
   target of 52%, and the routed one to 52.9%. The macros fill one row 84 um
   high along the south edge, bank b under lane b.

Top
   The die is a 395.28 um square (156,246 um²): four lanes and three 10 um
   channels across, 6.06 um at each side, and from north to south 9 um for
   the seal streams, the lanes, a 10 um channel, the table, a 10 um channel
   and the 107 um south strip.

The floorplan check holds the placed partitions to their targets (see
`Verification plan`_). A placed layout may not lie above its target, and with
the hold buffers counted it must lie within 3 points of it. The target sizes
the outline at placement, so a routed layout's utilization is reported and
not judged (*Yonne-QRR floorplan*, section Outlines).

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 2dab7b5, the last change to ``rtl/``, together
with the outlines above. It mends the five faults RF-1 to RF-5 of the
*Yonne-QRR design review* in the lane's rewrite and the register crossings. A later RTL change needs a reason from a report, a review or
a failing test, and is recorded with it in the design review table.

Hold buffers
~~~~~~~~~~~~

Each macro input driven by logic needs about 50 ps of hold at the FF corner,
which we count as five ``BUFx2_ASAP7_75t_L`` (0.0729 um² each). The table's
macros have 1,824 such inputs (138 on each ``fakeram_256x128``, 42 on each
``fakeram7_256x32``), so 9,120 buffers and 665 um². A lane's register files
have their write masks tied, so only 78 inputs of each are driven, which
gives 780 buffers and 57 um². The buffers are counted in the outlines above.

Floorplan
---------

The top is a square. Routing over a partition is possible only on M7, which
runs north to south in ASAP7, so all east-west top-level route runs in a
strip along the south edge. The regions, from north to south, are:

==================  ===============================================  =========================
Region              Place                                            Size
==================  ===============================================  =========================
Lanes 0 to 3        a row along the north edge, west to east         88.29 x 130.41 um each
Channels            between the lanes, and above and below the       10 um
                    table
Table               full width under the lanes                       383.16 x 128.52 um
South strip         under the table                                  395.28 x 107 um
``qrr_pll``         south edge, centre, pins facing north            36 x 28 um, 8 um halo
==================  ===============================================  =========================

The lane row sets the width. Four lanes and three channels are
4 x 88.29 + 3 x 10 = 383.16 um, which the table matches, and 6.06 um on each
side make the 395.28 um square (the plan had 336 um). From north to south the
square holds 9 um for the seal streams to reach the lane pins, the lanes, a
10 um channel, the table, a 10 um channel and the south strip, which takes
the remaining 107 um. The channels are inside the 12 um limit for plain
channels.

We place the streams from the data flow:

* The seal streams enter each lane's north edge straight from the die edge.
  With 226 request and 151 response signals, a lane has 377 seal pins on an
  88.29 um edge.
* Ingress enters on the west edge and egress leaves on the east edge, both
  inside the south strip, each lane's stream in its own 20 um of the edge.
  Each register slice sits halfway along its stream's way from the port to
  the lane's pins. A stream runs east-west in the strip on M4 and M6 and
  climbs over the table on M7 to the lane's south edge.
* Each lane's south edge carries its table request and response, ingress and
  egress, about 800 pins on 88.29 um.
* The ACK slice sits at the north end of the channel between lane 1 and lane
  2, and the ACK stream continues down that channel to the table's north
  edge.
* The register access port enters the table's south edge.

The plan put each slice under its lane's x-range. That left the run along
the strip on the port side of the path, which has only the cycle less the
external budget (491 ps for ingress, 531 ps for egress, see `Budgets at a
glance`_). In placement run T2 lane 0's egress slice, at the west end, drove
``egress0_tdata`` across the die to the east edge and missed setup by 306 ps
(*Synthesis to placement*, section T2 and T3: top). With each slice at its
port edge instead, the whole run fell in the cycle from the slice to the
lane, up to 500 um for the far lanes, which missed by 289 ps at placement
and by 43 ps at sign-off (runs T37 and S9). Halfway along, each side of the
slice takes at most about 270 um, which the port side's budget holds. The
top's floorplan scripts place the slices (*Yonne-QRR floorplan*, section
Top).

The busiest cut of the south strip is just east of lane 0's x-range, where
ingress to lanes 1 to 3 (3 x 179 signals) and egress from lane 0 (164) pass,
701 signals in all. The strip's 107 um holds 2,229 M4 tracks (48 nm pitch)
and 1,671 M6 tracks (64 nm), so the streams use under a fifth of them. Over
the table, each lane's 343 ingress and egress signals climb on M7, about a
quarter of the 1,379 M7 tracks over the lane's 88.29 um. The table's
crossbar, with about 440 signals to each lane across the 10 um channel, is
the place most likely to congest.

Inside the table the macros are faced in pairs so that two macros share one
pin channel, and the crossbar and the ACK decoder sit in the logic rows above
them, under the lane pins. Inside a lane the two register files sit near the
north edge beside the seal ports, with pins facing the lane's centre. The PLL
and its halo take 52 x 44 um in the middle of the south strip. The root clock
multiplexers and gates sit beside it.

The placement scripts, pin and macro placement and the layer plan are in the
*Yonne-QRR floorplan* document.

Power
-----

The partitions route on M1 to M6 with power straps on M5 and M6. The top
routes on M1 to M7 and carries power on M8 and M9, joined to the partitions'
M6 straps through M7. No M8 or M9 stripe crosses the PLL or its halo.

Power bumps are modelled as source points on the straps under 16 um pads.
Each rail has its own 50 um bump grid, one bump per 2,500 um² of its rail and
about 45 a rail on the die, and the VDD and VSS grids are offset by half a
pitch in both directions. Alternating VDD and VSS on one 50 um grid would give
each bump twice the area to feed and about double the drop.

The PLL has its own supply pair, ``VDD_PLL`` and ``VSS_PLL``, each from a bump
of its own just north of the halo and taken out of the core grids. They stay
separate nets in LVS.

Static IR drop is limited to 2% of the supply on each rail. Because the drops
of the two levels add, the limit is shared out as 1.5% at the top and 0.5%
inside each partition. The partitions are small and fed from straps above
them, so most of the drop lies in the top's grid. Our own script adds the
levels' drops on each rail and checks the sum.

Macro power for the IR analysis, at full load:

==========================  =========  ==========  ================
Macro                       Per macro  Count       Total
==========================  =========  ==========  ================
``fakeram_256x128``         1.6 mW     12          19.2 mW
``fakeram7_256x32``         0.5 mW     4           2.0 mW
``fakeregfile_64x64``       0.7 mW     8           5.6 mW
``qrr_pll`` (own supply)    3 mW       1           3 mW
==========================  =========  ==========  ================

A bank's four macros draw 5.3 mW in about 60 x 84 um, so the table's macro
row is the densest load on the grid.

Timing plan
-----------

Setup is closed at SS, 0.63 V, 100 C, and setup and hold are both closed at SS
and FF. Cells and nets get 5% derates early and late, and the typical-only
``fakeram`` views get 10%. Setup uncertainty is 30 ps, which includes the
PLL's jitter, and hold uncertainty is 8 ps. Timing that rests on the
``fakeram`` views is an estimate.

Budgets at a glance
~~~~~~~~~~~~~~~~~~~

Each external budget counts from the edge at ``core_clk_out`` (for the
stream ports) or from the port clock. Inputs are driven by
``BUFx4_ASAP7_75t_L`` and outputs carry 10 fF. The internal share is
the period less the external budget and the setup uncertainty, before
derates.

==========================  =====  ========  ========  ============  ==============
Interface                   Side   Clock     External  Internal      Minimum (hold)
==========================  =====  ========  ========  ============  ==============
Ingress (ready too)         West   core_clk  420 ps    491 ps        0 ps
Egress (ready too)          East   core_clk  380 ps    531 ps        0 ps
Seal request and response   North  core_clk  470 ps    441 ps        0 ps
ACK frames                  North  core_clk  470 ps    441 ps        0 ps
Register port               South  reg_clk   2.5 ns    2.47 ns       0 ps
Test ports in ``shift``     South  ref_clk   3.0 ns    6.97 ns       0 ps
==========================  =====  ========  ========  ============  ==============

The West and East figures apply to the ready signals as well, because both
partners register them. Each stream enters or leaves a level at a flop next to
its port. The top's slices make each ingress or egress path one cycle from
the die edge to the slice and one cycle from the slice to the lane. The
slices sit at their port edges (see `Floorplan`_), so the run along the
south strip and the climb over the table get the second cycle.

The partitions' port budgets are derived from these in the *Yonne-QRR
timing budgets* document, which also gives the bounds on the crossings.

Deepest logic
~~~~~~~~~~~~~

The AES round is the deepest logic. A round (composite-field S-box,
MixColumns and AddRoundKey, with the load and last-round multiplexers) is
about 800 ps deep in LVT at SS, against about 750 ps available once the
uncertainty, the derates and the flop overheads are taken from 941 ps. The
key-expansion loop is as deep. The plan therefore put the AES engine and key
expansion in SLVT, which brings a round near 650 ps, and kept the rest of the
lane in LVT. The AES state and key registers need no reset.

Synthesis takes both libraries and uses SLVT where the timing needs it. A
run that kept the AES engine as a module of its own counted 5,337 cells in
it, 2,178 of them SLVT, and 590 SLVT cells in the rest of the lane. The lane
as synthesized flat has 2,491 SLVT cells of 31,135, 8% (*Cell counts at the
first synthesis*), and the placed lane of run P4 has 3,356 of 34,630, 9.7%,
in the floorplan check, at +43.9 ps of placed slack. SLVT is limited to
25% of the cells at each level, and the table and the top of runs P5 and T3
pass the floorplan check's SLVT limit as well.

Other paths
~~~~~~~~~~~

* Crossings are bounded by ``set_max_delay -ignore_clock_latency`` with
  ``set_false_path -hold``, never a clock group, and apply in ``func`` only.
* The PLL's configuration pins are driven by ``ref_clk`` flops beside the
  PLL, and need 120 ps setup and 40 ps hold at its pins.
* The root clock gates' enables are timed as ordinary paths (see `Sleep and
  idle power`_).
* The crossbar response is registered at the bank and at the lane's port.
* Flat timing across both levels, with each level's final netlist and
  extracted parasitics, is checked by our own script.

Verification plan
-----------------

The reference model is written in SystemVerilog from this document and the
*Yonne-QRR interface specification*. The self-checking top-level testbench
``qrr_tb`` checks every output against it, including packet-number order
against sequence order within each connection, and it is written by an
engineer other than the RTL's author. Assertions check the 8-cycle state
latency and the 7-cycle ACK-to-packet latency. The stream partners in the
testbench are clocked from ``core_clk_out``.

Bench runs
~~~~~~~~~~

Each run is selected with ``+test=NAME`` and may take ``+seed=N``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it does
   * - ``workload``
     - Sustained workload: all four lanes busy with random connections,
       packets of at most 12 beats and ACKs flowing. It prints ``FIGURE
       packet_interval_cycles`` (lane-cycles per packet) and ``FIGURE
       aes_rounds_per_cycle`` (from ``CAPABILITY``), and gives the activity
       for power.
   * - ``idle``
     - Set-up, then all streams quiet for a long window. It prints
       ``FIGURE idle_start_ns`` and ``FIGURE idle_end_ns``, the window for the
       idle power ratio.
   * - ``one_connection``
     - One connection in all four lanes with one ACK per packet, at the
       packet-rate target.
   * - ``long_packets``
     - Long packets with equal old and new header lengths at one beat per
       cycle, then lane 0 alone at full rate with headers that shrink, keep
       their length or grow, alone, in turn and in a random mix, each held
       to its beat count in cycles a packet. Headers that grow by 16 to 23
       bytes, in turn with shrinking ones and in a random mix, are held to
       the sum over their packets of the packet interval, the ingress beats
       or the seal request beats, whichever is largest.
   * - ``short_packets``
     - The shortest legal packets at every packet-number length, a
       connection initialized near 2^31 unacknowledged, an ACK at or above the
       next packet number, packets to an invalid connection, and drop markers
       keeping lane order.
   * - ``sleep_wake``
     - Every partition sleeps, then a one-beat ACK and a single packet
       arrive. A two-beat packet arrives as its lane goes to sleep, and an ACK
       as the table goes to sleep. The 8-cycle and 7-cycle bounds are checked
       after wake.
   * - ``register_traffic``
     - A DCID change by register write during traffic of that connection in
       all four lanes, with no packet number repeated, and an initialize
       refused on a valid connection.
   * - ``reset_core``
     - Starts from a random state. ``rst_core_n`` alone in mid-traffic at
       its minimum length, with a
       beat waiting on every stream port and a register access in the first
       cycle after it ends, the table's valid flags cleared, and the partners
       restarting at sequence 0.
   * - ``reset_ref``
     - ``rst_ref_n`` alone in mid-traffic with a non-default PLL setting and
       the same first-cycle accesses, then a ``PLL_CONFIG`` change and a loss
       of lock, each in traffic. The core is held in reset until relock, and
       ``core_rst_out_n`` shows it.
   * - ``reset_reg``
     - ``rst_reg_n`` alone in mid-access at its minimum length while the
       streams run on, and an access to each register domain in the first
       cycle after it ends. Then ``rst_reg_n``, ``rst_core_n`` and
       ``rst_ref_n`` swept in fine steps through register transfers, with
       the core clock at its own period, at 4 ns and at 96 ns.
   * - ``reset_random``
     - Starts from a random state (``+verilator+rand+reset+2``) and brings
       the block up with each reset alone at minimum length, in random
       order. Then resets alone and together in random traffic, and each
       reset in each cycle of every register transfer between clocks and of
       a ``PLL_CONFIG`` write with its relock.
   * - ``guards``
     - Ingress beats before a start-of-packet flag, a seal response with a
       wrong tag, and ACK frames of another type or to an invalid connection.
       Then breaks after one to three beats for every captured header length
       against DCIDs of 0, 8 and 20 bytes, each broken packet's partial seal
       request checked byte for byte (every run checks those it meets).

Reset and crossing cases
~~~~~~~~~~~~~~~~~~~~~~~~

The table below maps each reset case of `Resets`_ to the bench run that
covers it. Every run named here is one of the twelve runs of the sign-off
bench, so it runs at the top and in both partitions' sign-off
configurations. "Asserted" means that the bench fails the run when the rule
is broken. "Reached" means that the run puts the block in that state, but no
check looks at the state itself, so only the checks that follow (data,
counters, recovery) would see a fault there.

The result column refers to the bench of the whole sign-off runs S66 to
S68 of run R7 on commit 332551b, at every level, recorded in *Runs*. All
twelve runs passed there in the top's, the lane's and the table's
configurations.

.. list-table::
   :header-rows: 1
   :widths: 26 12 46 16

   * - Case
     - Run
     - Check
     - Result
   * - ``rst_core_n`` alone in mid-traffic
     - ``reset_core``
     - Asserted: readies low at every core edge while ``core_rst_out_n`` is
       low, ``tvalid`` outputs low from the fourth edge, valid flags cleared,
       counters, and every packet after the reset against the model.
     - Pass, S66 to S68
   * - ``rst_ref_n`` alone in mid-traffic
     - ``reset_ref``
     - Asserted: as for ``rst_core_n``, with ``PLL_CONFIG`` back at 34 and
       5 and the core period checked against that setting once the core
       runs.
     - Pass, S66 to S68
   * - ``rst_reg_n`` alone in mid-access
     - ``reset_reg``
     - Asserted: ``reg_ack`` low in reset, the register map unchanged, and
       ingress beats taken while ``rst_reg_n`` is low.
     - Pass, S66 to S68
   * - An access on every input port in the first cycle after ``rst_core_n``
       ends
     - ``reset_core``
     - Asserted: a beat waits at that edge on each ingress, seal response
       and ACK port, offered from the edge at which the reset was asserted.
       Each is taken exactly once after the reset: the packets leave as drop
       markers, the ACK is ignored and the four seal responses are counted in
       ``TAG_DROP_COUNT``. The register access in that cycle (a ``CONTROL``
       write after one reset, a ``CAPABILITY`` read after the others)
       completes, a read with 0 or the register's value.
     - Pass, S66 to S68
   * - The same after ``rst_ref_n`` ends
     - ``reset_ref``
     - Asserted: as for ``rst_core_n``, with a ``PLL_CONFIG`` read ahead of
       the ``CAPABILITY`` read.
     - Pass, S66 to S68
   * - A register access to each domain in the first cycle after
       ``rst_reg_n`` ends
     - ``reset_reg``
     - Asserted: a ``PLL_CONFIG`` read and a core register read complete
       with the register's value.
     - Pass, S66 to S68
   * - The output ports (egress, seal request) after each reset
     - ``reset_core``, ``reset_ref``
     - Reached: the MAC and the AEAD engine may raise their readies from the
       first edge after ``core_rst_out_n`` rises, apart from their random
       stalls. No output port has a beat to offer then, and the first packets
       are checked against the model.
     - Runs pass, S66 to S68
   * - Each reset alone at 16 ns from a random start state
     - ``reset_random``
     - Asserted: the block comes up after the three resets, one at a time
       in random order, and every later check holds. The checks start four
       core clock edges after the PLL first locks (see the limits below).
     - Pass, S66 to S68
   * - All three resets together at 16 ns from a random start state
     - ``reset_core``, every run, ``reset_random``
     - Asserted: the bring-up of every run, which ``reset_core`` makes from
       a random start, and rounds of two or three resets in traffic in
       ``reset_random``.
     - Pass, S66 to S68
   * - Each reset in each cycle of a register transfer (``CAPABILITY`` and
       ``PLL_CONFIG`` reads, a staging register write), through the
       request and acknowledge of both crossings
     - ``reset_random``
     - Asserted on the outcome: the access completes unless ``rst_reg_n``
       cut it off, reads 0 or the value, a write is kept or lost as
       `Each reset alone`_ allows, and the next access is answered normally.
       Reached only: the handshake state that each reset meets. The reset
       moves in steps of 0.9 ns for ``rst_core_n`` on a core access and
       2.5 ns otherwise, from the request until both handshakes are idle
       again, so it falls in every cycle of every clock that the transfer
       passes through. A second ``rst_core_n`` or ``rst_ref_n`` pulse, in
       each cycle after the first ends, meets the targets just after their
       own reset.
     - Pass, S66 to S68
   * - Each reset in each cycle of a ``PLL_CONFIG`` write, its pin change,
       the relock and the lock synchronizers
     - ``reset_random``
     - Asserted on the outcome: ``PLL_CONFIG`` holds the written value, or
       the old one after ``rst_reg_n``, or 34 and 5 after ``rst_ref_n``, and
       the core runs again at that setting. Reached only: the state of the
       lock synchronizers and the relock counter that each reset meets (one
       reset per ``ref_clk`` cycle after the write).
     - Pass, S66 to S68
   * - A loss of lock in traffic, the core held until relock
     - ``reset_ref``
     - Asserted: ``core_rst_out_n`` falls within three ``ref_clk`` cycles of
       the fall of lock, stays low while the PLL is unlocked, and rises no
       earlier than four ``ref_clk`` cycles after the relock. ``STATUS`` bit
       1 reads 1 when the core is back and clears on writing 1.
     - Pass, S66 to S68
   * - A ``PLL_CONFIG`` change in traffic, the core held until relock
     - ``reset_ref``
     - Asserted: ``core_rst_out_n`` is low when the write is acknowledged and
       whenever lock falls after a change of the pins, and rises only as for
       a loss of lock.
     - Pass, S66 to S68

The handshake states are reached, not asserted, because the bench does not
look inside the block. We counted them once with a probe that is not part of
the bench, in one simulator run of ``reset_random`` from a random start on
commit feba628. Each of the three resets met all seven states of the
register port's sequence. Each register target met its five handshake
states under every reset, and its two states just after its own reset
(acknowledge high, request not yet seen low) under the reset that clears it.
In the PLL configuration block the resets met the relock count at zero,
counting and at four, the first cycle of run permission, and the pins before
and after they follow ``PLL_CONFIG``. Sign-off does not repeat this count, so
a change of the bench or of the RTL can lose a state without any failure.

The loss of lock comes from the testbench's PLL model, which drops its lock
on a request from the bench and relocks after 32 ``ref_clk`` cycles. The
frozen model of the PLL has no way to lose lock, so the sign-off
configurations use the testbench's model.

These limits of the checks are known:

* The hold follows a loss of lock through the two-stage lock synchronizer
  and the run permission register, three ``ref_clk`` cycles at most. The
  core can therefore run that long on an unlocked clock, whereas `Core held
  in reset`_ asks for the hold at once. Both PLL models stop their clock when
  lock falls, so the bench never runs the core on an unlocked clock, and the
  three-cycle bound is what it asserts.
* The release bound of four ``ref_clk`` cycles after relock allows a count
  one cycle short. A copy of the RTL that releases after one cycle of
  synchronized lock passes, and one that releases at once fails.
* Two reset paths of the register port could be removed without a failure
  in any run: the return to the done state on a reference reset while the
  port waits for the acknowledge, and the reset value 1 of the synchronized
  core acknowledge. With a reset of at least 16 ns the target's acknowledge
  has fallen before the port looks again, so neither path changes an
  outcome that the bench can see.
* From a random start the core hold can be low from power-up on. The reset
  synchronizers then see no falling edge in simulation and clear on the
  first core clock edge, where a flop in silicon is held without one. The
  readies in reset are therefore judged from the fourth core edge after
  power-up, and ``reset_random`` starts its checks four core edges after the
  first lock. A synchronizer that failed to clear on those first edges
  would go unseen.
* The stream partners are reset from ``core_rst_out_n`` as the integration
  rule asks, apart from the sources primed for the first-cycle case, which
  ignore it. The AEAD engine's request side keeps to ``core_rst_out_n`` even
  then, so a seal request that a lane still drives in the first edges of the
  reset is dropped by the engine, as it would be by a partner in reset.
* In S68's mutants a port reset synchronizer with its first stage stuck
  at 1 (lane 2's ingress) survived, as in the earlier runs. By our reading of the RTL it lets the
  ready rise one edge early only after a hold shorter than one core clock
  cycle, since after a longer one the slice behind the port keeps its own
  ready low for longer. No reset of the specified length shows it, and this
  reading has not been proved.
* gatesim starts every run from all ones as well. For ``reset_random`` its
  own plusarg may override that start with a random one. This has not been
  checked.

The throughput goal holds ``packet_interval_cycles`` to at most
2 + 10 / ``aes_rounds_per_cycle``, which is 12 at the chosen setting and 22
at the slowest accepted one.

Bars
~~~~

The benches must cover 90% of the RTL's lines and branches, and catch 85% of
30 mutants over all modules and 70% of 20 more in control logic. A surviving
mutant gets a better test. The bench also runs on the synthesized and the
final netlists, from three random start states and from all ones. Mutants run
in CI from the first landing whose bench passes, and coverage from RTL freeze
on.

Own scripts
~~~~~~~~~~~

Sign-off covers the bench, coverage, mutants, equivalence, crossings, timing
in both modes at both corners, port skew, electrical rules, the layout checks,
static IR drop, DRC and LVS at each level. Our own short scripts cover the
rest, and each is seen to fail once on a bad input.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Script
     - What it checks
     - Bar
   * - Scan shift
     - A simulation that loads, unloads and compares each chain.
     - all chains
   * - Four-state
     - A short four-state simulation of the top after reset.
     - no control output unknown
   * - Flat timing
     - Each level's final netlist with its extracted parasitics, setup at SS
       and hold at FF, in both modes.
     - no negative slack
   * - Idle power ratio
     - Standard-cell power in the ``idle`` window against ``workload``.
     - at most 15%
   * - IR sum
     - Static drop of the top and of each partition, added for each rail,
       with the bumps as sources.
     - at most 2%
   * - Floorplan
     - Utilization and aspect, channels, the square top, keep-outs and the
       PLL halo, pin sides, macro orientation, chains, routing layers and the
       SLVT share of each level, on the placed design and the flow's settings.
     - the targets above
   * - PLL pin timing
     - Configuration setup and hold against ``ref_clk`` and the output
       latency, from the routed top, in both modes.
     - 120 ps, 40 ps, 70 ps

What has run
~~~~~~~~~~~~

The layouts on record, the sign-off runs and the project's own checks that
have run, with their results against the targets, are given in the README,
section Status. Every run is listed in the *Runs* record.
