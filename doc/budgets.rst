Yonne-QRR timing budgets
========================

The lanes and the table are hardened on their own, so each one is timed
against port budgets that stand in for the top around it. This document
gives the first budgets, planned from the top's own figures, the budgets that
replaced them once the top was routed (section *Budgets from the routed
top*), and the bounds that the constraints put on the clock-domain
crossings. The partitions' constraints (``constraints/qrr_lane_func.sdc``,
``constraints/qrr_table_func.sdc`` and the flow's and shift mode's copies)
and their sign-off configurations carry the budgets from the routed top.

How a budget is counted
-----------------------

At every level a port delay counts from the mean clock arrival at that
level's own registers, which the constraints take from the sign-off command's SDC procedure
``at_mean_arrival``. An input budget is the time from that mean edge to the
moment the data is stable at the pin. An output budget is the time that the
outside needs between the pin and the next mean edge. The partition's own
share of the cycle is what is left:

.. math::

   \text{internal} = T - U - \text{budget}

with the period :math:`T` = 941 ps and the setup uncertainty :math:`U` =
30 ps. The first budgets set every minimum delay to 0 ps, which leaves each
level to meet hold on its own with no help from the outside; the budgets from
the routed top keep that except where the top needs more.

Planning figures
----------------

The first budgets were derived from the top's figures and these estimates of the top's
own wiring. The cell figures were read from the SS Liberty with the 5% late
derate. The route figures are the floorplan's distances, buffered with
``BUFx4_ASAP7_75t_L`` about every 100 um. Every figure here is a planning
estimate, and the flat timing run over both levels is what checks it.

======================================  ======  ============================================================
Quantity                                Value   Source
======================================  ======  ============================================================
Period                                  941 ps  1.0625 GHz
Setup uncertainty                       30 ps   specification
Clock to output of a top flop           70 ps   ``DFFHQNx2_ASAP7_75t_L`` at SS, 3.5 fF
One buffer stage into 30 fF             80 ps   ``BUFx4_ASAP7_75t_L`` at SS (78 to 88 ps)
Slice to lane pin, over the table       125 ps  about 190 um on M7, two stages
Lane to table across the channel        15 ps   10 um channel
ACK slice to table pin                  70 ps   about 115 um down the channel, one stage
Top port buffer and gate at a seal pin  50 ps   input buffer, or the port reset gate on ``seal_rspL_tready``
Clock offset between levels             30 ps   the sign-off port-skew window at ASAP7
======================================  ======  ============================================================

The clock offset counts once on every path between levels, always in the
direction that hurts: a partition's registers may see the edge up to 30 ps
before or after the top's mean.

Lane ports, first budgets
-------------------------

Each lane port faces one of three neighbours: a top register slice in the
south strip, the table across the channel, or the die's north edge.

Slice ports (``ingress_*``, ``egress_*``, control, sleep and reset). The
top's slice flop launches at 70 ps and its wire over the table takes 125 ps.
With the 30 ps offset the data is at the lane's pin after 225 ps, so the
budget is 300 ps and the lane keeps 611 ps for its flop next to the port.
Outputs to a slice see the same wire, the slice's input multiplexer and
setup, about 210 ps, so they get the same 300 ps.

Seal ports (``seal_req_*``, ``seal_rsp_*``). These go straight to the die
edge with no top register in between, so the lane inherits the specification's
470 ps. The top adds its port buffer, or the gate that holds
``seal_rspL_tready`` low in reset (50 ps), and the offset (30 ps). That gives
550 ps, and we round up to 580 ps to leave room for the top's buffering. The
lane keeps 331 ps, which is ample for a flop next to the port (70 ps to
output and one buffer, about 150 ps).

Table ports (``lane_req_*``, ``lane_rsp_*``). Here two partitions share one
cycle, so the cycle is split between them. A lane request leaves a flop next
to the lane's pin, which needs about 150 ps. We give the lane 250 ps, so the
lane's output budget is 941 - 30 - 250 = 661 ps, rounded to 660 ps. The
table's response is registered at the bank and then crosses the crossbar to
the lane's pins, up to 250 um away, so the table gets the larger share:
551 ps, which makes the table's output budget 360 ps. The other side of each
split follows:

* Table request input: lane's 250 ps + channel 15 ps + offset 30 ps = 295 ps,
  taken as 320 ps.
* Lane response input: table's 551 ps + channel 15 ps + offset 30 ps = 596
  ps, taken as 600 ps.

As a check, the request path is 251 + 15 + 591 + 30 = 887 ps and the response
path 551 + 15 + 311 + 30 = 907 ps, both within the 911 ps that remain after
the uncertainty.

==========================================  =========  =======  =======  ========
Lane ports                                  Neighbour  In       Out      Internal
==========================================  =========  =======  =======  ========
``ingress_*``, ``egress_*``                 slice      300 ps   300 ps   611 ps
``cfg_enable``, ``cfg_tag_drop``            top        300 ps   300 ps   611 ps
``idle``, ``sleep_req``, ``sleep_ack``      top        300 ps   300 ps   611 ps
``rst_n``                                   top        300 ps            611 ps
``seal_req_*``, ``seal_rsp_*``              die edge   580 ps   580 ps   331 ps
``lane_req_*`` (``lane_req_ready`` in)      table      600 ps   660 ps   311 ps in, 251 ps out
``lane_rsp_*``                              table      600 ps            311 ps
==========================================  =========  =======  =======  ========

Table ports, first budgets
--------------------------

The ACK slice sits at the north end of the channel between lanes 1 and 2, so
its data reaches the table's north edge after 70 + 70 + 30 = 170 ps, and the
``ack_*`` ports get 300 ps. The register access port enters the table's south
edge a short way from the top's staging registers (about 140 ps) and gets
300 ps too, as do the sleep and reset ports.

==========================================  =========  =======  =======  ========
Table ports                                 Neighbour  In       Out      Internal
==========================================  =========  =======  =======  ========
``lane_req_*`` (``lane_req_ready`` out)     lanes      320 ps   360 ps   591 ps in, 551 ps out
``lane_rsp_*``                              lanes               360 ps   551 ps
``ack_*``                                   slice      300 ps   300 ps   611 ps
``cfg_*``                                   top        300 ps   300 ps   611 ps
``idle``, ``sleep_req``, ``sleep_ack``      top        300 ps   300 ps   611 ps
``rst_n``                                   top        300 ps            611 ps
==========================================  =========  =======  =======  ========

Scan shift
----------

In ``shift`` the tester's 100 MHz ``ref_clk`` runs on every tree, and the
top's test ports have 3.0 ns each way. A partition's scan ports are reached
from the south edge across the table, about 300 ps of buffered wire, and the
core and reference trees differ in insertion delay by a few hundred
picoseconds. Every partition port therefore gets 4.0 ns in ``shift``, which
still leaves the partition 5.97 ns of the 10 ns cycle.

``test_mode`` and ``scan_en`` are held by case analysis in both sign-off
modes (0 in ``func``, 1 in ``shift``) and so carry no budget there. The
implementation flow's constraints leave them free, so that the shift paths
are repaired for hold. There the partitions time the test ports with the
300 ps control budget on their clock, and the top times ``scan_en`` and the
scan ports with 300 ps on ``ref_clk``, because the 941 ps crossing bound into
the core tree also covers them. ``test_mode`` is static, and the flow gives
it no delay at all.

In ``func`` a scan input has no clock, yet the timer still sees its path into
the first scan pin of each chain. Each level bounds it like an asynchronous
input (see below).

Top level
---------

The top takes the specification's figures as they stand: ingress 420 ps,
egress 380 ps, seal and ACK streams 470 ps, each against the mean arrival of
``core_clk`` at the top's registers, and the register port 2.5 ns against
``reg_clk``. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output
carries 10 fF, at both levels.

``core_clk_out`` is a generated clock on its own port, so sign-off sees its
real arrival at the pin. ``core_rst_out_n`` is timed against it, at the pin,
with the seal streams' 470 ps (the largest of the partners' shares) in
``func`` and 3.0 ns in ``shift``.

The stream budgets against the mean arrival assume that the edge at
``core_clk_out`` lies within the 30 ps port-skew window of that mean. The
sign-off command does not measure the offset, so the functional constraints
time every stream port a second time (``-add_delay``), with the same budget,
against ``core_clk_out`` at its pin. That is the edge the partners really use,
so the stream ports hold wherever the forwarded edge lands. For example, if the forwarded edge leaves the pin 40 ps after
the mean, an egress output gains 40 ps of setup against it and an ingress
input loses 40 ps, and the second set of delays shows both.

The flow's constraints carry the same second set, so that placement and every
repair work on those paths too (the first layouts left them out and read the
seal ports as met by 2 ps where sign-off found them 37.5 ps short, run S12).
They differ from sign-off's constraints in two ways only. Their minimum input
delays are 25 ps lower, a hold margin for the repair, and the flow times both
corners in one session, where the forwarded clock's latency mixes the corners,
so it reads these paths a little pessimistic. Sign-off loads one corner at a
time.

Crossings and asynchronous inputs
---------------------------------

The three clocks are asynchronous, and each crossing is bounded with
``set_max_delay -ignore_clock_latency`` and cut for hold, in ``func`` only.
The bound is one period of the capturing clock, so that a handshake's held
data settles within one cycle of the clock that takes it. The delay counts
from the launching register's clock pin, with the core clock's 70 ps source
latency included, so a path out of the core domain has 70 ps less than the
bound.

=========================================  ============  ================================
Paths                                      Bound         Why
=========================================  ============  ================================
``ref_clk``, ``reg_clk`` to ``core_clk``   941 ps        one core period
``core_clk`` to ``reg_clk``                5.0 ns        one ``reg_clk`` period
``reg_clk`` to ``ref_clk``                 6.4 ns        one ``ref_clk`` period
``ref_clk`` to ``reg_clk``                 5.0 ns        one ``reg_clk`` period
``rst_core_n``, ``rst_ref_n``,             941 ps        recovery at the synchronizers
``rst_reg_n``
``rst_reg_n`` to ``reg_ack``               5.0 ns        ``reg_ack`` falls at once in reset,
                                                         and the master samples it on
                                                         ``reg_clk``
``u_pll/lock``                             941 ps        synchronized where it is read
``scan_in`` in ``func``, at every level    941 ps        no clock while ``scan_en`` is low
=========================================  ============  ================================

In ``shift`` there is one clock, and the resets are ordinary inputs on it
with the 3.0 ns test budget, because the reset synchronizers are bypassed
and the tester drives the resets.

Budgets from the routed top
---------------------------

The first budgets rested on the planning figures above, and the routed top
took more than they allowed: on top T45, 31 of the 120 port groups that
``make budgets-report`` judges lay outside them, and on T48 (with lane L6
and table B6) 20 (*Partition port budgets from the routed top T45*, section
Top T48). The groups outside at SS took 349 to 708 ps where 300, 320 or 580
ps was planned, since the slices' and the seal ports' wires cross the table
and the lanes on M7 with repeaters, and at FF the top needed the lanes' seal
request outputs held up to 28.5 ps after the mean edge and the table's
register responses 12.4 ps. Flat timing met both (setup +11.2 ps, hold +7.0
ps) only because the partitions' own paths at those ports were shorter than
their budgets allowed.

The budgets now in the constraints are derived from T48's figures, each
group's worst copy at SS and FF in both modes (*Checks across the levels*,
section Port budgets), by these rules:

* Maximum delay: the top's figure plus 20 ps, rounded up to 10 ps, where
  that is larger than the first budget; else the first budget stands. The
  20 ps cover the top's change when its partitions are built again, since
  the partitions' pins and the top's floorplan stay where they are.
* Minimum delay: the top's figure less 10 ps, rounded down to 10 ps, where
  that is below 0 ps; else 0 ps. A negative minimum makes the partition hold
  its outputs past the edge or take inputs that come before it.
* Shift mode keeps 4.0 ns as its maximum. Its minimum follows the same rule
  and is taken as the functional one of the group, which is the lower of the
  two wherever either is below 0 ps.

======================  =====  ===========  ===========  ========  ========  ============
Group                   Dir.   T48 at SS    T48 at FF    Max       Min       Internal
======================  =====  ===========  ===========  ========  ========  ============
``ingress_*``           in     475.5        77.6         500       0         411
``ingress_tready``      out    521.0        77.3         550       0         361
``egress_*``            out    464.5        27.9         490       0         421
``egress_tready``       in     349.0        107.8        370       0         541
``cfg_enable``          in     502.7        103.0        530       0         381
``cfg_tag_drop``        out    263.4        52.4         300       0         611
``idle``                out    538.6        71.7         560       0         351
``sleep_req``           in     377.5        70.6         400       0         511
``sleep_ack``           out    362.9        26.8         390       0         521
``rst_n``               in     399.4        80.5         420       0         491
``seal_req_tready``     in     642.2        3.7          670       -10       241
``seal_req_*``          out    661.5        -28.5        690       -40       221
``seal_rsp_*``          in     707.6        17.0         730       0         181
``seal_rsp_tready``     out    546.5        -1.8         580       -20       331
``lane_req_*``          out    424.8        39.6         660       0         251
``lane_req_ready``      in     381.5        63.0         600       0         311
``lane_rsp_*``          in     475.8        19.7         600       0         311
======================  =====  ===========  ===========  ========  ========  ============

Lane ports (ps). "Internal" is what the maximum leaves the lane: 941 - 30 -
maximum. The lane's seal request outputs must now both leave within 221 ps
of the mean edge at SS and hold for 40 ps after it at FF (48 ps with the
hold uncertainty), and the seal response inputs must reach their registers
within 181 ps.

======================  =====  ===========  ===========  ========  ========  ============
Group                   Dir.   T48 at SS    T48 at FF    Max       Min       Internal
======================  =====  ===========  ===========  ========  ========  ============
``lane_req_*``          in     211.0        38.8         320       0         591
``lane_req_ready``      out    162.4        44.8         360       0         551
``lane_rsp_*``          out    285.6        10.7         360       0         551
``ack_*``               in     384.0        90.2         410       0         501
``ack_tready``          out    357.9        20.5         380       0         531
``cfg_*``               in     361.6        37.6         390       0         521
``cfg_*``               out    425.7        -12.4        450       -30       461
``idle``                out    205.7        80.7         300       0         611
``sleep_req``           in     277.6        89.2         300       0         611
``sleep_ack``           out    179.1        77.2         300       0         611
``rst_n``               in     282.1        92.4         310       0         601
======================  =====  ===========  ===========  ========  ========  ============

Table ports (ps). In shift, the lane's seal request outputs keep -40 ps,
its ``seal_req_tready`` input -10 ps and its ``seal_rsp_tready`` output
-20 ps, and the table's register outputs -30 ps; every other shift minimum is
0 ps.

The table-to-lane split of the first budgets stands: the table's responses
took 285.6 ps of their 360 ps and the lanes' requests 424.8 ps of 660 ps,
both inside.

Loads and input slews
~~~~~~~~~~~~~~~~~~~~~

``make port-loads`` reads the routed top at SS with the partitions as their
timing views and gives, for each partition output, the load on its net in
the top (pins and wire), and for each input the slew that reaches it
(*Checks across the levels*, section Loads at the partitions' outputs). On
T48 the lanes' seal request outputs drove up to 20.8 fF and their egress
outputs 15.6 fF, and the table's responses to the lanes up to 30.0 fF,
against the 10 fF of the first constraints. Each output group that drove
more than 10 fF now carries its worst load rounded up to 5 fF:

=================================================  =======  ===========
Outputs                                            T48      Constraint
=================================================  =======  ===========
lane ``seal_req_*``                                20.8 fF  25 fF
lane ``egress_*``                                  15.6 fF  20 fF
table ``lane_rsp_*``, ``idle``                     30.0 fF  30 fF
table ``cfg_*`` outputs                            22.1 fF  25 fF
table ``ack_tready``, ``scan_out*``                18.4 fF  20 fF
table ``lane_req_ready*``, ``sleep_ack``           14.5 fF  15 fF
every other output                                 8.9 fF   10 fF
=================================================  =======  ===========

Every input is still driven from ``BUFx4_ASAP7_75t_L`` in the partitions'
constraints. The slews that the top gives are larger where a partition's
output drives another partition's input across the channel (up to 217 ps at
the lanes' ``lane_rsp_*`` inputs on T48) and at the table's ``ack_*`` and
``cfg_*`` inputs (up to 230 ps), against some 20 ps from the buffer. A
driving cell cannot stand for a slew that comes from the wire, so the
partitions' own timing does not see these slews; only flat timing over both
levels does, and the report lists them without judging them.

The partitions' flow constraints and sign-off's carry the same budgets and
loads.

Budgets in the top's flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The top is closed against the partitions' timing views, which give the
partitions' real delays, so on its own its repair stops once a whole path
meets and its share grows into whatever the partition leaves. The top's flow
constraints therefore hold each budgeted partition pin to its budget once
the clock tree is built (``constraints/qrr_top.sdc``, section Partition
port budgets). ``scripts/partition_budgets.py`` writes the budgets and loads
of the two sign-off configurations into ``constraints/qrr_top_budgets.tcl``,
and ``make budgets-file`` fails when the committed file differs from what
it would write.

Each budgeted input of a partition copy gets an output delay and each
budgeted output an input delay, counted from the copy's clock pin:

.. math::

   D_{in} = T - U - B_{in} - A + m, \qquad D_{out} = A' + T - U - B_{out} + m

where :math:`B` is the budget's maximum, :math:`m` = 15 ps the margin, and
:math:`A` and :math:`A'` the time from the clock pin to the partition's
mean register arrival. The flow's timer reads the pin about 12% earlier as a
capture than as a launch, while it times the data and the top's own clocks
as flat timing does, so :math:`A` and :math:`A'` differ and were calibrated
against flat timing of the routed tops T54 and T58 on lane L11 and table
B7:

==============  ==================  ==================  ==================
Partition       :math:`A` at SS     :math:`A'` at SS    At FF (minimum)
==============  ==================  ==================  ==================
lane            176 ps              128 ps              116 ps
table           255 ps              220 ps              170 ps
==============  ==================  ==================  ==================

Each output also gets a minimum input delay of :math:`A_{FF} + 2H -
B_{min}`, with the hold uncertainty :math:`H` = 8 ps counted on both
sides as the budgets report counts it. It holds at FF; at SS the flow's
timer reads it some 100 ps short, and the flow pads those paths for it
too. Paths from one budgeted pin to another are cut, since each partition's
own path stands behind its budget, and paths from the forwarded clock into
the partitions' inputs stay, since they bind the lanes' seal inputs. The
loads of the partitions' outputs are held to the figures above with
``set_max_capacitance``, which the flow's timer compares with the whole net,
the output pin's own capacitance in the view included.

The calibration holds for the partitions that it was measured on. A
partition built again changes its clock tree, and its figures must then be
measured again: flat timing of the new top gives the mean, and the flow's
timer the pin's early and late arrival.

On the routed top T62 every group but one lies inside its budget, and every
partition output within its load. Lane 0's ``sleep_req`` input takes 430.1
ps at SS against 400: the register that drives it stands where placement put
it before the budgets bind, and the repair after the tree brings the path
no closer (*Partition port budgets from the routed top T45*, section Top
T62).
