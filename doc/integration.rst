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
``flow/handoff.mk``). The target first empties the folder and then calls one
rule for each kind of view. It fails when an input is missing or empty, when
a view comes out missing, empty or without its header, when the PLL's
committed views differ from what their generator writes, and when a layout
or partition view that it reads is not the file that the level's last
sign-off run judged (by the checksums in that run's report).
``MANIFEST.tsv`` lists each view with its checksum and each level's last
sign-off verdict.

The LEF, Liberty and SDC views of the top are written by a rule for their
own file in ``build/handoff/``, in a session of the layout tool each.

============================  ==================  =============================================  ===========================================
View                          Rule                Built from                                     Note
============================  ==================  =============================================  ===========================================
``qrr_top.gds``               ``handoff-gds``     the top's merged ``final.gds``, checked        the PLL is its abstract: outline, pins
                                                  against each partition's own ``final.gds``     and labels, no drawn metal
``qrr_top.lef``               file rule           ``build/qrr_top/6_final.odb``                  every layer blocked over the die, pins
                                                                                                 open, supplies on M9 and the PLL pair on M7
``qrr_top_{ss,tt,ff}.lib``    file rule           ``6_final.odb``, the top's sign-off SPEF, the  functional mode, one session a corner,
                                                  functional SDC without its driving cells       no driving cell on any arc
``qrr_top_{func,shift}.sdc``  file rule           the sign-off SDC of the mode, read on the      at_mean_arrival calls resolved, library
                                                  final top at all three corners                 names removed so any corner's views read it
``qrr_{top,lane,table}.v``    ``handoff-copies``  the last sign-off run's ``layout/final.v``
``LEVEL_{ss,tt,ff}.spef``     ``handoff-copies``  the last sign-off run's ``parasitics``         ASAP7 has one RC set, so the three
                                                                                                 corners' files are the same
``qrr_pll.lef``,              ``handoff-pll``     ``views/qrr_pll_views.py``                     from the PLL's data-sheet figures
``qrr_pll_*.lib``
``MANIFEST.tsv``              ``handoff``         the views above and each level's sign-off      checksums and verdicts
                                                  report
============================  ==================  =============================================  ===========================================

The reports that go with the views are made by the project's own checks
(*Checks across the levels*) into ``build/own/``. They read the final
netlists and parasitics of each level's last whole sign-off run, which
``FINAL_NETLIST_LEVEL`` and ``FINAL_SPEF_LEVEL`` in ``checks/own.mk`` can
point elsewhere. ``make handoff`` does not copy them.

=====================  =========================  ====================================  ==========================================
Report                 Target                     Built from                            Output
=====================  =========================  ====================================  ==========================================
Flat timing            ``make flat-timing``       every level's final netlist and       ``build/own/flat/SESSION/``: worst paths,
                                                  parasitics, the top's SDC of each     endpoints, ports and summary per session
                                                  mode
Port budgets           ``make budgets-report``    the flat timing results and the       ``build/own/budgets/port_budgets.txt``
                                                  partitions' sign-off configurations
PLL pin timing         ``make pll-pins``          the top's final netlist and           ``build/own/pll/SESSION/sta.log``
                                                  parasitics, the partitions' views
Clock arrivals         ``make clock-arrivals``    every level's final netlist and       ``build/own/clock/CORNER.tsv``
                                                  parasitics, read flat, at SS, TT
                                                  and FF
IR sum                 ``make ir-sum``            each level's sign-off IR results      printed
Idle power ratio       ``make idle-power``        each level's idle and workload        printed
                                                  power runs
=====================  =========================  ====================================  ==========================================

Measured at hand-off
~~~~~~~~~~~~~~~~~~~~

The release's layouts, its sign-off runs, the items that stay open and its
figures of timing, IR drop, idle power and the PLL's pins are given in the
README, section Status. The figures below are the further ones that chip
integration needs, each with the run that made it.

=============================  ==========================================  =========================================
Figure                         Value                                       Run
=============================  ==========================================  =========================================
Flat timing, ``shift``         setup +4,813.3 ps, hold +5.6 ps             ``make flat-timing`` in R7, on S66 to
                                                                           S68
PLL configuration pins,        setup margin 9,632 ps at SS, hold margin    ``make pll-pins`` in R7
``shift``                      14.1 ps at FF
Idle and workload power        8.95 mW idle, 112.10 mW workload,           ``make idle-power`` in R7, workload
                               standard cells at TT                        from S66 to S68
Port skew, ``core_clk``, TT    31.8 ps, against 47.1 ps                    S68 (``clocks``)
=============================  ==========================================  =========================================

The hand-off views were built in run R7's build folder, from these layouts
and runs (``runs/handoff.rst``, section Hand-off views of release 1.3).

Estimates
~~~~~~~~~

These figures are estimates, because they rest on views that were not
characterized:

* all timing through the SRAMs and register files, whose ``fakeram`` views
  are typical only (derated by 10% at every corner). That covers the
  partitions' own slack, their timing views in the top, the flat timing and
  the port budgets, wherever a path starts or ends at a macro,
* everything at the PLL's pins (its 70 ps source latency, 120 ps setup and
  40 ps hold, pin loads), which comes from its data sheet and not from its
  layout. The PLL pin timing rests on these alone, and every absolute core
  clock arrival below includes the 70 ps,
* the PLL's supply current (3 mW) in the IR figures of ``VDD_PLL`` and
  ``VSS_PLL``, and the macros' power (the specification's full-load figures)
  in those of ``VDD`` and ``VSS``.

The hand-off GDS has no drawn metal inside the PLL, so DRC and LVS of the
block say nothing about the PLL itself.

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

The stream budgets below count from the edge at ``core_clk_out``. The
block's port registers are built to see the core clock at about the time
that edge leaves the block, at every corner. The functional constraints time
every stream port twice, against the mean clock arrival at the port
registers and against ``core_clk_out`` at its pin, so each port holds its
budget wherever the forwarded edge lands (*Yonne-QRR timing budgets*,
section Top level). The chip's clock tree from ``core_clk_out`` to a
partner's registers should be balanced so that those registers see the edge
at the time it leaves the block. Any insertion delay that remains comes out
of that partner's share.

The table gives the late arrival at the driver of ``core_clk_out`` and each
port register group's mean late arrival less that arrival, in ps. A negative
figure means that the group sees the edge first. The figures come from
``make clock-arrivals`` on the netlists and sign-off parasitics of S66 to
S68 (T62, L11 and B7), read flat, so that the lanes' seal port registers and
the table's registers are measured themselves.

====================================  ======  ======  ======
Port register group                   SS      TT      FF
====================================  ======  ======  ======
``core_clk_out`` driver, arrival      661     502     412
Top registers, mean                   -52     -39     -32
Ingress slices                        -37     -27     -20
Egress slices                         -36     -29     -26
ACK slice                             -61     -24     -3
Seal-response synchronizers           -22     0       +11
Lane 0 seal port registers            -81     -46     -26
Lane 1 seal port registers            -78     -43     -23
Lane 2 seal port registers            -76     -41     -20
Lane 3 seal port registers            -75     -42     -22
Table registers                       -74     -44     -27
====================================  ======  ======  ======

In S68 every stream port meets its budget against ``core_clk_out``, and
against the port registers' mean, in every mode and at every corner. The
least margins at the stream ports in the sign-off's timing tables of
``func`` are +92.7 ps for setup at SS at an output (``seal_req2_tuser[63]``),
+37.8 ps for output hold at FF (``egress3_tkeep[4]``), +0.4 ps for setup at
SS at an input (``ack_tvalid`` into ``ack_wake``, the block's worst path)
and +20.7 ps for hold at FF at an input (``ack_tvalid`` into the ACK slice).
The sign-off's port-skew check, which compares the port registers with
their own mean, passes with 25.6 ps at SS, 31.8 ps at TT and 35.4 ps at FF
against a 47.1 ps window (5% of the period).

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
output. Every edge here is the one at the ``core_clk_out`` pin. At its ports a
partner must meet these rules:

* Its interface registers are clocked from ``core_clk_out`` of the same
  block, and any insertion delay of its tree beyond that pin counts in its
  share.
* An input to the block must be stable at the block's pin no later than the
  share after the edge, and must not change before the edge. The block needs
  no hold time beyond it.
* An output of the block is stable at its pin 941 - 30 - share ps after the
  edge at the latest (531 ps for egress, 491 ps for ingress ``tready``,
  441 ps for the seal and ACK streams), and does not change before the edge.
  The partner's wiring and setup must fit in the share, and its wiring's
  minimum delay must cover its flops' hold time and any insertion delay of
  its tree.
* ``core_rst_out_n`` is timed like a seal stream output (470 ps), and with
  3.0 ns in ``shift``.

For example, the MAC captures ``egress0_tdata`` on the next edge and has
380 ps for the wire from the block's east edge, its input buffering, any
clock insertion beyond ``core_clk_out`` and its flops' setup. The 30 ps
setup uncertainty, which holds the PLL's jitter, is the block's and not the
partner's.

Each block input is timed as driven by ``BUFx4_ASAP7_75t_L``, and each
output with a 10 fF load. A larger load must be buffered on the chip side.
The partitions' own port budgets are internal to the block and do not bind
the partners.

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

==================  ===========================  ========  ==============================================
Port                Domain                       Length    Effect when asserted alone
==================  ===========================  ========  ==============================================
``rst_core_n``      core (``core_clk``)          16 ns     lanes, table, slices and core registers reset;
                                                           every stream stops, ``core_rst_out_n`` falls,
                                                           the PLL and ``PLL_CONFIG`` run on
``rst_ref_n``       reference (``ref_clk``)      16 ns     ``PLL_CONFIG`` back to its reset value, the core
                                                           held in reset until the PLL has relocked
``rst_reg_n``       register port (``reg_clk``)  16 ns     register front end reset, ``reg_ack`` low;
                                                           streams and the core run on
``core_rst_out_n``  output, on ``core_clk_out``  (output)  low while the core is held in reset
==================  ===========================  ========  ==============================================

Each reset input is active low and asserted asynchronously, and must stay low
for at least 16 ns with ``ref_clk`` and ``reg_clk`` running. That is two and
a half ``ref_clk`` periods, the slowest clock that a reset must clear. While
a domain is in reset its ports accept nothing. The *Yonne-QRR specification*
(section Resets) derives the length and gives what each reset does alone in
full. The testbench runs ``reset_core``, ``reset_ref`` and ``reset_reg``
assert each reset alone in mid-traffic or mid-access, with an access in the
first cycle after it ends, and ``reset_random`` asserts them alone and
together at the minimum length from random start states.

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

=============  ===========================================================  ======
Net            Supply                                                       Bumps
=============  ===========================================================  ======
VDD, VSS       core supply, from bumps under 16 um pads on a 50 um grid     63, 64
               for each rail, the two grids offset by half a pitch in both
               directions, landing on the top's M9 straps
VDD_PLL        PLL supply, from a bump of its own just north of the PLL     1
               halo, fed to the PLL's four M7 supply fingers
VSS_PLL        PLL ground, from a bump of its own just north of the PLL     1
               halo, fed the same way
=============  ===========================================================  ======

VDD_PLL and VSS_PLL are nets of their own, separate from VDD and VSS in the
block and in its LVS, and must stay so at chip level. No core strap crosses
the PLL or its halo. The PLL takes 3 mW. The bump counts are those of the
top's sign-off configuration (``[power] sources``) as ``make ir-sum`` groups
them on run S68.

Static IR drop is held to 2% of the supply on each rail, counted from the
bumps, so the package and the bumps themselves are outside that figure. The
drops of the two levels add, so the specification shares the 2% out as 1.5%
for the top's grid and 0.5% inside each partition, and each level's sign-off
holds it to its share. ``make ir-sum`` adds the top's drop at each
partition copy to that partition's own worst drop. On the whole runs S68
(top), S66 (lane) and S67 (table) of run R7, with each level's
workload power at TT:

=======  ==========  ==============  ==============  ==============
Rail     Where       Top, 1.5%       Partition,      Sum, 2%
                                     0.5%
=======  ==========  ==============  ==============  ==============
VDD      lanes       0.122 to 0.261  0.440           0.562 to 0.701
VSS      lanes       0.157 to 0.238  0.327           0.483 to 0.565
VDD      table       0.182           0.464           0.646
VSS      table       0.192           0.416           0.608
VDD      top cells   0.835           (none)          0.835
VSS      top cells   0.704           (none)          0.704
VDD_PLL  PLL         0.923           (none)          0.923
VSS_PLL  PLL         0.923           (none)          0.923
=======  ==========  ==============  ==============  ==============

Figures in % of 0.7 V, each column under its limit. Over the partitions the
worst sums lie over lane 0 (VDD 0.701%) and the table (VSS 0.608%); the
worst of all are the top's own cells (VDD 0.835% and VSS 0.704%, each at a
repeater under lane 1). The PLL's own drop is
in no run, since its views are a black box, so its rails carry the top's
drop alone. The macros' and the PLL's currents are estimates (see
Estimates above).

The block's power on the sustained workload is reported at sign-off. The
specification limits its standard-cell power with all streams idle to 15%
of that figure, which the block meets by gating the lanes' and the table's
clocks at the root while they sleep (see `Measured at hand-off`_).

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

The access crosses into the core or the reference domain and back. After
``rst_reg_n`` ends, and after an access whose domain entered reset while it
waited, the block takes no new access for a while (*Yonne-QRR interface
specification*, section Registers). An access to a domain that is in reset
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
carries the same clock. ``test_mode`` and ``scan_en`` are held at 1 while the
chains shift, and capture uses the same clock with ``scan_en`` low. There is
no at-speed capture. In shift every other input and output is timed with
3.0 ns outside the block in each direction, counted from the mean arrival of the
shift clock at the top's registers (561 ps after ``ref_clk`` at SS in the
flat timing of run R7).

The block has full scan in 50 chains of at most 1,000 flops each. Only the
first stages of the synchronizers and the asynchronous reset synchronizers
stay off them. Every scan flop has only an inverted output, so a chain of odd
length inverts its data. Each partition chain has its own pair of ports.

======  ===========================  ======  =====  ================  ==================
Level   Ports                        Chains  Flops  Lengths           Inverting chains
======  ===========================  ======  =====  ================  ==================
lane L  ``scan_in[8L]`` to           8       7,282  910 (6), 911 (2)  ``8L+3``, ``8L+7``
        ``scan_in[8L+7]``
table   ``scan_in[32]`` to ``[41]``  10      8,041  804 (9), 805 (1)  ``41``
top     ``scan_in[42]`` to ``[49]``  8       4,029  503 (3), 504 (5)  ``42``, ``44``, ``47``
======  ===========================  ======  =====  ================  ==================

``scan_out[k]`` ends the chain that ``scan_in[k]`` starts. The top's chain
from ``scan_in[42]`` starts on the reference tree and holds the two lock-up
latches, where it passes to the register port's tree and then to the core's. The figures are from ``make scan-shift-qrr_top`` in
run R7 on the final layouts T62, L11 and B7, which traced every chain and shifted a
random stream through all 50 in simulation (41,198 flops, 1,831 shifts,
pass). The longest chain is 911 flops, so a full load takes 911 shifts
(9.11 us).

The tester must hold ``rst_core_n``, ``rst_ref_n`` and ``rst_reg_n`` high
while the chains shift: the shift mode's constraints hold them there and
give them no recovery or removal check. They should stay high through
capture too, so that capture sees the functional logic. Every shift input,
the register port's included, meets its 0 ps hold minimum in run S68.

In functional use ``test_mode`` and ``scan_en`` must be tied low and
``scan_in`` tied to 0.
