Yonne-QRR integration notes
===========================

Yonne-QRR is delivered as one hard block for each 400GbE port of the chip.
It takes packets from the replay engine on its west edge, sends them to the
MAC's transmit buffer on its east edge, and exchanges packets and ACK frames
with the AEAD engine on its north edge. Its clocks, resets, register port,
scan ports and the PLL's supply pads are on the south edge. The ports, stream
formats and registers are given in the *Yonne-QRR interface specification*.
These notes give what the chip must provide around the block.

The outline is a square of 395.28 um (*Yonne-QRR floorplan*, section
Outlines), derived from the placed partitions and frozen at RTL freeze.

Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff/`` from the final
databases and the last sign-off run of each level, so it runs after ``make
signoff``. The inputs are make variables (``HANDOFF_*`` in
``flow/handoff.mk``). The target first empties the folder, and it fails when
an input is missing or empty, when a view comes out missing, empty or without
its header, when the PLL's committed views differ from what their generator
writes, and when a layout or partition view that it reads is not the file
that the level's last sign-off run judged (by the checksums in that run's
report). ``MANIFEST.tsv`` lists each view with its checksum and each level's
last sign-off verdict.

=========================  ==============================================  ==========================================
View                       Built from                                      Note
=========================  ==============================================  ==========================================
``qrr_top.gds``            the top's merged ``final.gds``, checked         the PLL is its abstract: outline, pins
                           against each partition's own ``final.gds``      and labels, no drawn metal
``qrr_top.lef``            ``build/qrr_top/6_final.odb``                   every layer blocked over the die, pins
                                                                           open, supplies on M9 and the PLL pair on M7
``qrr_top_{ss,tt,ff}.lib`` ``6_final.odb``, the top's sign-off SPEF, the   functional mode, one session a corner,
                           functional SDC without its driving cells        no driving cell on any arc
``qrr_top_{func,shift}``   the sign-off SDC of the mode, read on the       at_mean_arrival calls resolved, library
``.sdc``                   final top at all three corners                  names removed so any corner's views read it
``qrr_{top,lane,table}``   the last sign-off run's ``layout/final.v``
``.v``
``LEVEL_{ss,tt,ff}.spef``  the last sign-off run's ``parasitics``          ASAP7 has one RC set, so the three
                                                                           corners' files are the same
``qrr_pll.lef``,           ``views/qrr_pll_views.py``                      from the PLL's data-sheet figures
``qrr_pll_*.lib``
=========================  ==============================================  ==========================================

The top's Liberty has arcs for the register port (``reg_clk``) and the
``ref_clk`` pins only. The stream ports are timed to ``core_clk``, which starts
at the PLL's output inside the block, and Liberty cannot relate them to the
generated clock on ``core_clk_out``. Their timing at chip level is the
partner budgets below, against ``core_clk_out``, as the sign-off constraints
give them.

These figures are estimates, because they rest on views that were not
characterized:

* all timing through the SRAMs and register files, whose ``fakeram`` views
  are typical only (derated by 10% at every corner),
* everything at the PLL's pins (its 70 ps source latency, 120 ps setup and
  40 ps hold, pin loads), which come from its data sheet, not from its
  layout,
* the PLL's supply current (3 mW) in the IR figures.

Clocks
------

===================  =====  ==============================  =====================================
Port                 Dir    Frequency                       Use
===================  =====  ==============================  =====================================
``ref_clk``          in     156.25 MHz (100 MHz in scan)    PLL reference and configuration
``reg_clk``          in     200 MHz                         register port
``core_clk_out``     out    1.0625 GHz                      clock of the stream partners
===================  =====  ==============================  =====================================

The three clocks are asynchronous to each other, and the chip needs no phase
relation between ``ref_clk`` and ``reg_clk``. Both must run whenever a reset is
asserted, because the block's flops take their reset on clock edges.

The block makes ``core_clk`` with its own PLL at 6.8 times ``ref_clk``, and
drives an ungated copy on ``core_clk_out``. Each stream partner (replay
engine, AEAD engine, MAC and ACK source) must clock its interface registers
from the ``core_clk_out`` of the same block. Each of the two blocks on the chip
has its own clock, and the two are not related.

The edge at ``core_clk_out`` is within the sign-off port-skew window of the
mean clock arrival at the block's port registers, so the stream budgets below
count from that edge. The chip's clock tree from ``core_clk_out`` to a
partner's registers should be balanced so that those registers see the edge at
the time it leaves the block. Any insertion delay that remains comes out of
that partner's share.

``core_clk_out`` runs whenever the PLL runs, including while the block sleeps.
Its frequency is not guaranteed while ``core_rst_out_n`` is low, because the
PLL may be out of lock then, and the clock may stop. A ``PLL_CONFIG`` setting
that gives a clock above 1.0625 GHz is outside sign-off.

Stream ports
------------

L is 0 to 3. All stream ports use the AXI4-Stream handshake on
``core_clk_out``.

==========================  =====  =============  =======================  ===============
Interface                   Side   Partner        Ports                    Partner's share
==========================  =====  =============  =======================  ===============
Ingress (``tready`` too)    West   replay engine  ``ingressL_*``           420 ps
Egress (``tready`` too)     East   MAC            ``egressL_*``            380 ps
Seal request and response   North  AEAD engine    ``seal_reqL_*``,         470 ps
                                                  ``seal_rspL_*``
ACK frames                  North  AEAD engine    ``ack_*``                470 ps
==========================  =====  =============  =======================  ===============

The partner's share is the part of the 941 ps cycle that the partner and the
chip's wiring may take, from the edge at ``core_clk_out`` to the block's pin
for an input, and from the block's pin to the partner's capture edge for an
output. The block needs no hold time beyond the edge from the partners, and
its outputs do not change before the edge. Each block input is timed as
driven by ``BUFx4_ASAP7_75t_L``, and each output with a 10 fF load. A larger
load must be buffered on the chip side.

The partners must follow these rules, which the block relies on:

* The replay engine deals whole packets to the four lanes and numbers the
  port's packets consecutively from 0 over all four lanes, with no gap. Each
  lane gets its packets in sequence order. The table grants packet numbers in
  sequence order, so a missing sequence number stops all four lanes.
* The replay engine sends each packet with its captured header unprotected
  and with a 16-byte tag placeholder at the end.
* The AEAD engine returns each lane's packets in the order the lane sent them,
  at the same length, with the tag from ``seal_reqL_tuser`` echoed in
  ``seal_rspL_tuser``, and overwrites the placeholder with the real tag.
* The MAC restores sequence order from the sequence number in
  ``egressL_tuser`` and accepts drop markers (one beat, ``tkeep`` 0, drop flag
  set), which stand for refused packets. Each lane's egress keeps its ingress
  order.
* The ACK source sends one ACK frame per transfer, with the connection index
  in ``ack_tuser``.
* No sender withdraws ``tvalid`` before its beat transfers. While a
  partition sleeps, the top's slice on each stream into it still takes beats
  until it holds two, and a beat waiting there wakes the partition. The wake
  term is registered beside the slice, and the first transfer into the woken
  partition waits at most 2 cycles after it rises. The latency bounds of the
  *Yonne-QRR interface specification* (section Ordering and latency) include
  that wait.

Resets
------

==================  ===========================  ==============================================
Port                Domain                       Effect when asserted alone
==================  ===========================  ==============================================
``rst_core_n``      core (``core_clk``)          lanes, table, slices and core registers reset
``rst_ref_n``       reference (``ref_clk``)      ``PLL_CONFIG`` reset, core held until relock
``rst_reg_n``       register port (``reg_clk``)  register front end reset
``core_rst_out_n``  output, on ``core_clk_out``  low while the core is held in reset
==================  ===========================  ==============================================

Each reset input is active low and asserted asynchronously, and must stay low
for at least 16 ns with ``ref_clk`` and ``reg_clk`` running. The
*Yonne-QRR specification* (section Resets) gives the reason for this length
and what each reset does alone.

``core_rst_out_n`` is low whenever the core is in reset, from any cause:
``rst_core_n``, power-up until the PLL first locks, a loss of lock,
``rst_ref_n`` or a change of ``PLL_CONFIG``, in each case until the PLL has
relocked. It falls asynchronously and rises on a ``core_clk_out`` edge.

At power-up the chip should:

1. Bring up VDD and VDD_PLL, and start ``ref_clk`` and ``reg_clk``.
2. Hold all three resets low for at least 16 ns.
3. Release them in any order. The core stays in reset until the PLL locks at
   its reset setting.
4. Let the partners leave reset when ``core_rst_out_n`` rises.
5. Read ``STATUS`` until table ready (bit 2) is 1. Core registers read 0
   while the core is in reset, and table ready rises a little over 256 core
   cycles after it leaves reset, once the table has cleared all
   connections.
6. Set up each connection with an initialize command, then start the replay
   at sequence number 0.

After ``core_rst_out_n`` falls
------------------------------

The block's whole port state is gone after a core reset. The partners must
therefore be in reset whenever the core is. Use ``core_rst_out_n`` for their
reset, asserted asynchronously and released on ``core_clk_out``. Driving
them from ``rst_core_n`` alone is enough only on a chip that never asserts
``rst_ref_n`` alone, never changes ``PLL_CONFIG`` during traffic and accepts
that a loss of lock leaves the partners out of step.

=================  ==========================================================
Partner            What it must do
=================  ==========================================================
Replay engine      Drop any packet in progress. Once ``core_rst_out_n`` rises,
                   restart at sequence number 0 with whole packets.
AEAD engine        Empty its queues for this port's four lanes and return no
                   response for a packet sent before the reset.
MAC                Clear its reorder state for this port and expect sequence
                   number 0 next. Discard any partial packet.
ACK source         Discard any partial frame.
Software           Read ``STATUS`` bit 1 to learn whether the lock was lost,
                   wait for table ready, and set up each connection again as
                   a new session.
=================  ==========================================================

A new session means new keys as well as new packet numbers. The reset clears
each connection's valid flag, and a connection set up again with its old key
and a lower packet number would repeat AEAD nonces.

If a partner is not reset, the block limits the damage: ingress drops beats
until a start-of-packet beat, and a seal response whose tag does not match is
dropped and counted in ``TAG_DROP_COUNT``. These guards do not make a missed
reset safe.

Power
-----

=============  ==========================================================
Net            Supply
=============  ==========================================================
VDD, VSS       core supply, from bumps on a 50 um grid for each rail, the
               two grids offset by half a pitch in both directions
VDD_PLL        PLL supply, from a bump of its own just north of the PLL halo
VSS_PLL        PLL ground, from a bump of its own just north of the PLL halo
=============  ==========================================================

VDD_PLL and VSS_PLL are separate nets from VDD and VSS in the block and must
stay so at chip level. The PLL takes 3 mW. The block's static IR drop is held
to 2% of the supply on each rail, counted from the bumps, so the package and
the bumps themselves are outside that figure. The block's power on the
sustained workload is reported at sign-off. The specification limits its
standard-cell power with all streams idle to 15% of that figure, which the
block meets by gating the lanes' and the table's clocks at the root while they
sleep.

Register port
-------------

The register port runs on ``reg_clk``. Its signals are timed with 2.5 ns
outside the block in each direction.

==============  =====  =====  ===============================================
Port            Dir    Width  Meaning
==============  =====  =====  ===============================================
``reg_req``     in     1      request, held until ``reg_ack`` rises
``reg_write``   in     1      1 for a write
``reg_addr``    in     16     byte address, bits [1:0] ignored
``reg_wdata``   in     32     write data
``reg_ack``     out    1      acknowledge
``reg_rdata``   out    32     read data, valid while ``reg_ack`` is high
==============  =====  =====  ===============================================

An access is a four-phase handshake:

1. The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable.
2. The block raises ``reg_ack``, with ``reg_rdata`` for a read.
3. The master drops ``reg_req``.
4. The block drops ``reg_ack``, and the master may start the next access.

The access crosses into the core or the reference domain and back, so it
takes a few ``reg_clk`` cycles. An access to a domain that is in reset
completes with no effect and reads 0, so the master needs no time-out while
``rst_reg_n`` is high. While ``rst_reg_n`` is low, ``reg_ack`` stays low and
the master must not start an access. An access that ``rst_reg_n`` interrupts
may or may not have taken effect and should be repeated. The register map is
in the *Yonne-QRR interface specification*, section Registers.

Scan
----

================  =====  =====  ============================================
Port              Dir    Width  Meaning
================  =====  =====  ============================================
``test_mode``     in     1      1 in scan test, bypasses the PLL
``scan_en``       in     1      1 while the chains shift
``scan_in``       in     50     chain inputs
``scan_out``      out    50     chain outputs, 0 unless ``test_mode`` is 1
``ref_clk``       in     1      shift clock, 100 MHz
================  =====  =====  ============================================

In scan test the tester drives ``ref_clk`` at 100 MHz, which the block puts
on all of its clock trees in place of the PLL's output, and ``core_clk_out``
carries the same clock. The scan ports are timed with 3.0 ns outside the
block in each direction. The block has full scan in 50 chains, 8 for each
lane, 10 for the table and 8 for the top, of at most 1,000 flops each. The
lane chains hold 892 or 893 flops and the table chains 804 or 805. The top's
own chains hold 502 or 503 flops (placement run T23), and the *Yonne-QRR
specification* (section Modes and scan) gives them all. The longest chain is
893 flops, so a full load takes 893 shifts. The tester must hold
``rst_core_n``, ``rst_ref_n`` and ``rst_reg_n`` high while the chains shift:
the shift mode's constraints hold them there and give them no recovery or
removal check. They should stay high through capture too, so that capture
sees the functional logic.

In functional use ``test_mode`` and ``scan_en`` must be tied low and
``scan_in`` tied to 0.
