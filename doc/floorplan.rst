Yonne-QRR floorplan
===================

The block is laid out as a square top with the four lanes in a row along its
north edge, the connection table under them across the full width, and a
south strip under the table that holds the PLL, the clocking, the register
port and the stream slices. Each partition is hardened on its own and placed
into the top as a block, and the scripts in ``flow/`` place the macros, pins
and supply grid of each level by query from the netlist.

Outlines
--------

An outline is sized so that standard cells, taps, macros and the hold buffers
still to come fill the specification's utilization of the core. The cell area
is taken from the placed design, which already holds the scan flops and the
buffers that placement adds. We count hold buffers before the outline is
fixed: every macro input driven by logic gets five ``BUFx2_ASAP7_75t_L``
(0.0729 um² each). Inputs tied to a constant, such as the register files'
write mask, need none, so a lane counts 78 driven inputs on each register
file rather than all 142.

The core sits 1.08 um inside the die on every side. Its width is a whole
number of sites (0.054 um) and its height a whole number of rows (0.27 um).

.. list-table:: Partition outlines (lane run P2, table run P3)
   :header-rows: 1

   * - Item
     - Lane
     - Table
   * - Synthesized cells (area without macros)
     - 31,821 (4,536 um²)
     - 32,538 (4,371 um²)
   * - Placed cells, scan flops and placement buffers in
     - 34,664 (5,332 um²)
     - 41,907 (6,077 um²)
   * - Taps
     - 1,610 (47 um²)
     - 9,725 (284 um²)
   * - Macros
     - 2 x 234.1 = 468 um²
     - 12 x 1,404.5 + 4 x 351.1 = 18,258 um²
   * - Hold buffers
     - 5 x 156 = 780 (57 um²)
     - 5 x 1,824 = 9,120 (665 um²)
   * - Target utilization
     - 54%
     - 52%
   * - Die
     - 88.29 x 130.41 um
     - 383.16 x 128.52 um
   * - Core
     - 86.13 x 128.25 um (11,046 um²)
     - 381.00 x 126.36 um (48,139 um²)
   * - Utilization placed, with hold buffers
     - 52.9%, 53.4%
     - 51.1%, 52.5%
   * - Aspect (height to width)
     - 1.48
     - (none)

For the lane, 5,332 um² of cells, 47 um² of taps, 468 um² of register files
and 57 um² of hold buffers make 5,904 um², which needs 10,933 um² of core at
54%. The core is made as tall as the 1:1.5 limit allows, since the lanes'
width sets the width of the whole block: 86.13 x 128.25 um gives 11,046 um².
The table takes the width of the lane row, so only its height is free. Its
6,077 um² of cells, 284 um² of taps, 18,258 um² of macros and 665 um² of hold
buffers make 25,284 um², which at 52% needs 48,623 um²; 126.36 um of height
gives 48,139 um², which is 52.5% with the hold buffers and within the check's
3 points.

Stage of the utilization target
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The utilization targets size an outline at placement, before the clock tree
and the hold buffers are inserted. The *Yonne-QRR specification* states them
in section Levels and sizes, where utilization "is also counted with the hold
buffers still to come". Its section Outlines derives the outlines "from the
placed cell area" with the hold buffers counted, section RTL freeze fixes
them with the RTL, and its verification plan holds the placed design to the
targets. Nothing there applies the figure to a routed layout. The clock tree,
the hold buffers and the repairs after placement come once the outline is
fixed, and the target does not bound them.

The floorplan check therefore judges utilization on the placed layout, by the
rule the outlines were sized with. The placed figure must be at most the
target, and with the projected hold buffers it must lie within 3 points of
it. A routed layout only reports its utilization. On the layouts of the
fourth pass (``make final-floorplan``, record *Floorplan targets on the final
partitions*) the figures are:

==========  ======  ======  =================  ===================
Level       Target  Placed  With hold buffers  Routed, information
==========  ======  ======  =================  ===================
Lane L6     54%     52.0%   52.5%              54.8%
Table B6    52%     51.3%   52.7%              52.9%
==========  ======  ======  =================  ===================

Note that the routed lane holds 313.6 um² more cell area than its placed
layout, against 56.9 um² of projected hold buffers, because the clock tree
and the timing repairs add buffers too. The routed figure is therefore
expected to lie somewhat above the target, and the outlines stay as frozen.

The planned outlines (72 x 105 um and 324 x 130 um) rested on 22,000 and
20,000 cells. The first synthesis gave about 31,000 cells a lane and 33,000 to
37,000 for the table, most of them flops with their enable logic, so both
partitions grew.

The top is then fixed by the lane row. Four lanes and three 10 um channels
are 4 x 88.29 + 3 x 10 = 383.16 um wide; with 6.06 um on each side the
square is 395.28 um. From north to south it holds 19.8 um for the seal
streams to reach the lane pins and for their port buffers, the lanes
(130.41 um), a 10 um channel, the table (128.52 um), a 10 um channel and the
south strip, which takes the remaining 96 um. Up to T46 the north strip was
9 um and the south strip 107 um; the 9 um left no room for a buffer at each
seal port. The channels are within the 12 um limit for plain channels.

==================  ==========================  =====================
Region              Place                       Size
==================  ==========================  =====================
Top                 die                         395.28 x 395.28 um
Lanes 0 to 3        north edge, west to east    88.29 x 130.41 um
Channels            between lanes and rows      10 um
Table               under the lanes             383.16 x 128.52 um
South strip         under the table             395.28 x 96 um
``qrr_pll``         south edge, centre          36 x 28 um, 8 um halo
==================  ==========================  =====================

These figures come from the first synthesis of the RTL and stand until RTL
freeze, when they are derived again from the frozen netlists.

Lane
----

The two register files of the header-protection buffer sit in the north
corners of the lane, beside the seal ports. Their pins lie on the west edge
of the macro in R0, so the file in the west corner is mirrored (MY) and both
face the centre of the lane, where the mask engine and the egress logic
stand. The file that holds the low half of each beat takes the west corner.
Rows are cut 2 um around each file.

The seal request and response pins take the middle of the north edge. The
south edge faces the table and carries, from west to east, ingress, clock,
reset, control and scan, the table request and response, and egress. Pins
are on M5 along the north and south edges, one track apart.

Table
-----

The 16 macros stand in one row 15 um above the south edge, bank b under lane
b. A bank is two facing pairs, DCID low beside DCID high, then key beside live
state. The west macro of each pair is mirrored so that the two share one pin
channel of 12 um, and the pairs stand 4 um apart back to back. The strip under
the row carries the register access port's wires from the south pins to the
pin channels; with the row on the edge itself and 6 um channels, global
routing overflowed at the south pins. The crossbar and the ACK decoder are
placed in the 25 um of logic rows above the macros, under the lane pins.

Each lane's request and response pins take the table's north edge under that
lane's own table port, in the same order, so that the connections run
straight across the channel. The ACK stream enters under the channel between
lanes 1 and 2, and the register access port, clock, reset, sleep and scan
enter on the south edge.

Top
---

The lanes, the table and the PLL are placed by query from their masters, the
lanes in the order of their instance names, each on a site column where its
M5 pins lie on the top's M5 tracks. The lanes' south edge, where their
densest pins are, stands midway between two M6 tracks, since wires on a track
along that edge overlapped the lanes' blockage. The PLL stands at the centre
of the south edge with its pins facing north. No row remains within 8 um of it,
and the top's supply straps on every layer are cut back to the edge of that
halo. Routing blockages on M7 to M9 keep the top's wires off the PLL and its
halo, and on M1 to M6 off the halo's west, east and south strips. The PLL's
M5 pins are reached from the north, through vias to M6, which the PLL's
view leaves open over its pin band.

Over a partition only M7 is free, and it runs north and south, so the top's
wires run east and west only in the south strip, the channels and the strip
above the lanes. The 6 um strips between the die edge and the ends of the
table and the lane row, the channel between the table and the lanes and the
channels between the lanes keep their rows but lie under placement
blockages, all but the north end of the channel between lanes 1 and 2. Cells
placed there drew the streams between the edge slices and the lanes along
the channels, and global routing overflowed. Only fixed cells stand there,
each with a tap cell on its row and the blockage cut round them: the lanes'
clock trunks; a repeater under each lane pin on the south edge that leads to
the top's logic or to the table, packed in rows just below the lanes' halo
under that pin group, so that no such net runs to the strip above the lanes
and back; and the ECO's relays, one on each net whose pins span over 200 um
from north to south, in the channel's middle row. In the strip above the lanes a 14.8 um band at the die edge
holds the seal ports' buffers, and the 5 um over the lanes is blocked like
the channels.

Ingress enters on the west edge and egress leaves on the east edge, inside
the south strip, each lane's stream in its own 20 um of the edge. Each slice
stands in a region halfway along the way from its port to its lane's pins,
which runs east or west along the south strip in the lane's band and then
north over the table. The ingress slice keeps its port's reset synchronizer.
A slice beside its port left the far lanes a second cycle of about 500 um
(lane 3's ingress, lane 0's egress) and a first cycle of a few microns; placed
halfway, no cycle is much over 270 um. A region is 20 um tall and three times
its cells' area wide, and stays north of the PLL's halo and the root clock
region. The seal-response synchronizers
stand in the strip above their lanes, under the seal pins, and the ACK slice
with its synchronizer at the north end of the channel between lanes 1 and 2,
under the ACK pins. Each lane's
seal streams enter on the north edge directly above that lane, and the ACK
stream above the channel between lanes 1 and 2. The register port, clocks,
resets and test pins are on the south edge, west and east of the PLL's halo.

Clock distribution
------------------

The core clock leaves the PLL at the centre of the south edge and passes the
root multiplexer. The tree builder then buffers it to the top's registers,
the table's clock gate and the forwarded clock's port buffer in the south
strip. Every stream partner times its ports against ``core_clk_out``, so each
port register group must see the clock at about the time that edge leaves the
block, at every corner. That holds only where the two paths are built alike,
from buffers with short wires between them, because a buffer's delay grows
from FF to SS by about half while a wire's stays put.

The lanes' registers are the port registers of the seal streams, and they
stand north of the table, where no top cell can go. In the first layouts the
tree's last buffer stood in the south strip and reached each lane's pin over
140 um of unbuffered M7 across the table. About 110 ps of that stretch did not
scale with the corner. The lanes' registers were 140 ps ahead of
``core_clk_out`` at SS and 48 ps ahead at FF (run S12), and no pin latency
could balance both corners, since moving one moved the other too.

Each lane's clock gate stands beside the PLL with the root multiplexers, so
that its enable sees almost no insertion delay. From the gate a trunk of
``BUFx12f_ASAP7_75t_L`` buffers, at most 80 um apart, runs along the south
strip to the foot of the nearer side strip (lanes 0 and 1 on the west, 2 and
3 on the east), up the side strip and along the channel between the table and
the lanes to the lane's clock pin (``flow/qrr_top/clock_trunk.tcl``). The two
lanes on one side keep 1.8 um apart. The trunk is built ahead of the tree and
every buffer of it is fixed, because the tree builder gathers movable clock
buffers towards their sinks: up to T46 it had put the gate and the south
strip's trunk buffers back at the root or at the strip's foot, and the gate
drove up to 240 um of bare wire (about 80 ps at SS and 55 ps at FF). The tree
builder balances a lane's pin by the insertion delay of the lane's timing
view, and a latency set on the pin (``CTS_PIN_LATENCY``) is built as skew on
top of that; the forwarded clock's port buffer carries one as well.

The tree and the trunks are built of LVT buffers only, as are the
partitions' own trees. A tree of LVT and SLVT buffers mixed (T45) drifted
apart between the corners, because an LVT buffer slows from FF to SS by about
1.76 times and an SLVT buffer by about 1.61 times: branches balanced at FF
with different shares of each came up to 80 ps apart at SS (egress slices 2
and 3 against 0 and 1), and the port skew was 62.6 ps at SS against 17.5 ps
at FF.

The table's clock pin is reached in the south strip. The registers at the
north end of the channel between lanes 1 and 2 (the ACK slice, the ACK port's
reset synchronizer, the lanes' reset registers and the ACK wake flag, 177 in
all) have a run of their own (``flow/qrr_top/north_trunk.tcl``). Once the
tree is built they leave it, and the tree buffers left without a load go. A
run of ``BUFx12f_ASAP7_75t_L`` buffers, at most 80 um apart and fixed, goes
from the core clock multiplexer along the south strip, up the middle of the
west strip, along the middle of the channel under the lanes and up the
channel between lanes 1 and 2, and ends in eight ``BUFx8_ASAP7_75t_L`` leaves
of at most 24 registers each. Buffers beside the multiplexer, at the run's
start, bring the registers' mean arrival to the mean of the whole clock at
the slow corner (five on T50, which left them 0.6 ps before it in the
placement's estimate). The tree had reached them over the table through 253
um of bare wire and two more runs of 115 and 206 um over the lanes, so that
they stood 45 ps before the mean at SS and 40 ps after it at FF (T49), and
the hold of the ACK inputs failed by 27 to 31 ps at FF while their setup kept
only 20 ps at SS. The seal-response synchronizers in the strip above the
lanes (eight registers) are still fed over the partitions. Their ports meet,
but the same drift applies to them.

Mean clock arrival in ps, from ``make clock-arrivals`` on the sign-off
parasitics of each layout (run S12 for T42, folder so_t45 for T45, folder
so_t47f for T47, whose layout is the same), when that target still read the
partitions as their timing views; it now reads them flat and measures their
registers, and the final layout's figures are in the integration notes
(*Yonne-QRR integration notes*, section Clocks). A lane's registers see their
pin's edge after the lane's own tree, which its timing view gives as about
155 ps at SS, 120 ps at TT and 100 ps at FF; the last four rows add those
figures to the pin's arrival and subtract the forwarded clock's.

==============================  ========  ========  ========  ========  ========  ========  ========  ========  ========
Group                           T42 SS    T42 TT    T42 FF    T45 SS    T45 TT    T45 FF    T47 SS    T47 TT    T47 FF
==============================  ========  ========  ========  ========  ========  ========  ========  ========  ========
``core_clk_out`` driver         748       566       462       814       651       563       688       538       452
Top registers, mean             685       527       436       778       616       528       634       497       420
Ingress slices                  700       537       444       783       624       536       649       509       430
Egress slices                   701       539       447       813       640       545       649       510       432
ACK slice                       706       556       468       815       646       548       640       506       427
Seal-response synchronizers     708       557       468       810       640       542       633       500       422
Table pin                       396       311       263       459       379       336       346       275       236
Lane 0 pin                      436       358       313       631       509       445       454       362       310
Lane 1 pin                      466       381       333       596       483       423       462       368       315
Lane 2 pin                      446       366       320       613       491       426       464       370       317
Lane 3 pin                      433       360       318       665       520       443       462       368       314
Lane 0 registers less fwd.      -156      -88       -49       -28       -22       -18       -79       -56       -42
Lane 1 registers less fwd.      -127      -65       -28       -63       -48       -40       -71       -50       -37
Lane 2 registers less fwd.      -146      -80       -42       -46       -40       -37       -69       -48       -35
Lane 3 registers less fwd.      -160      -85       -44       +6        -11       -20       -71       -50       -38
==============================  ========  ========  ========  ========  ========  ========  ========  ========  ========

On T42 the lanes' registers ran 127 to 160 ps ahead of the forwarded clock at
SS and 28 to 49 ps at FF. On T45 they lay between 63 ps ahead and 6 ps behind
at SS and 18 to 40 ps ahead at FF, but only because each lane's gate drove
its long bare wire, whose delay grew steeply with the corner, and the
mixed-threshold tree let the slices drift 93 ps apart at SS. On T47 the four
lanes' pins lie within 10 ps of each other at every corner and the port
register groups within 16 ps of each other, and the lanes' registers run 69
to 79 ps ahead of the forwarded clock at SS and 35 to 42 ps at FF. Sign-off
meets every port check on T47 at every corner (trial T47f), where T42 missed
the seal ports by 37.5 ps and 34.5 ps. The forwarded clock still leaves about
40 ps after the slices' mean at SS and 22 ps at FF, whatever latency its port
buffer is given.

Layers and supply
-----------------

The partitions route on M1 to M6. Their rails are on M1 and M2, with straps on
M5 (0.12 um every 5.4 um) and M6 (0.288 um every 5.4 um); the M6 straps are
the partition's supply pins. The register files and SRAMs join the M5
straps from their M4 supply bars.

The top routes on M1 to M7. Where top cells stand it has the same rails and
M5 and M6 straps, and over everything M7 straps (0.544 um every 10.8 um) that
land on the partitions' M6 pins, M8 and M9 straps (1.6 um every 21.6 um), and
its supply pins on M9. The vias from M6 to M7 and from M8 to M9 have a wider
cut pitch (0.078 and 0.114 um) than the grid generator's default, which
breaks the via spacing rules. The PLL's supply pair, ``VDD_PLL`` and
``VSS_PLL``, stays separate: a strap from each of the PLL's supply pins runs
north through the halo to its edge, where the net's own bump lands.

Scan
----

Every flop except the synchronizers' first stages and the asynchronous reset
synchronizers is replaced by the scan flop of the same drive and threshold
after the floorplan. After a first global placement the chains are stitched
by location: the clock trees are put one after another, smallest first, each
in a serpentine order over the core, and that order is cut into equal
chains. Where a chain passes from one tree to the next, a lock-up latch
(``DLLx1_ASAP7_75t_L``) clocked by the tree of the flop before it holds the
bit through the high phase. Each chain's output passes an AND gate with
``test_mode``. The chains of the final layouts are given in the *Yonne-QRR
integration notes*, section Scan.

Checks
------

``make check-floorplan-LEVEL`` holds the placed DEF and the flow's settings to
the targets above: utilization with the hold buffers, aspect, the square top
and its channels, the macros' keep-outs and the PLL's halo, pin sides, macro
orientation, full scan and the chains, the routing layers and the SLVT share.
``make final-floorplan-LEVEL`` holds the final DEF to the same targets, except
that it judges utilization on the placed DEF that the final layout was routed
from and prints the routed figure as information.
