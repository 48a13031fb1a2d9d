Clock trees, routing and sign-off
=================================

These runs took the placed levels on through the clock tree, global and
detailed routing, fill and the GDS merge (``make finish-LEVEL``, 3 or 4
threads), then wrote the partitions' views and ran the sign-off command on
each level. The runs table in *Runs* gives every run's figures. A partition
takes under four minutes from synthesis to GDS, the top about eight.

The flow
--------

Every step from the tree on reads the slow and the fast corner, with the
memories' single views in both. The tree is built from the clock port with
its skew bounded to 30 ps, the clock wires estimated with M5's resistance.
Timing is repaired in the tree step's own hook, after the constraints are
read again, so that the port budgets count from the built tree's mean
arrival. Hold is repaired to a margin of 12 ps, because flat timing across a
partition reads its hold a few picoseconds worse than the partition alone.
The memories' clock pins are taken off the tree builder's macro tree and
each gets its own copy of the nearest leaf buffer, driven from that buffer's
input, so that a memory is clocked with the registers beside it (see run
B1). The partitions route on M2 to M6, the top on M2 to M7, and the merged
GDS takes the memories and the PLL as empty cells. The views of a
partition are written from its routed database with extracted wires, one
session a corner, from its constraints without the driving cells.

Lane
----

The first route (L1) stopped before global routing::

   [ERROR DRT-0073] No access point for u_buffer_low.u_macro/rdata_out[0] (fakeregfile_64x64).
   416 pins have none ... 416 pins of blocks lie on no track of their layer

The register files had been placed exactly on the row grid, which put their
M4 pins between the M4 tracks (48 nm pitch from 12 nm). The macro scripts now
move each macro's origin by less than one pitch so that its pins lie on the
tracks of their layer, and the lane routed clean in run L2. Runs L3 and L4
took the RTL that registers every lane port. In L3 both register files hung
on leaf nets of the tree, and in L4 each of their four clock pins has a
buffer of its own. Run L4 is the lane that the top reads and that sign-off
run S1 judged.

==========================  ======  ======  ======
Figure                      L2      L3      L4
==========================  ======  ======  ======
Setup WNS at SS (ps)        +19.8   +24.6   +25.3
Hold WNS at FF (ps)         +10.5   +8.3    +10.8
Cells                       37,342  36,631  35,948
Router markers              0       0       0
==========================  ======  ======  ======

Table
-----

After the first tree (B1) hold missed by 405 ps at the memories' write data::

   38.1  175.4 ^ clkbuf_leaf_0_clk/Y (BUFx12f_ASAP7_75t_L)
  416.5  592.0 ^ g_bank[0].u_bank.u_live.u_macro/clk (fakeram_256x128)
        -405.4   slack (VIOLATED)

All four memories of bank 0 had been joined to one leaf net, and each memory
clock pin loads 25 fF against half a femtofarad for a flop, so the leaf's edge
arrived 400 ps late. With a buffer for each memory the tree step ended at
+12.1 ps setup and +12.0 ps hold (B2), but global routing overflowed::

   [WARNING GRT-1285] 2981 nets must cross the edge of the area from (0.0, 0.0) to (163.0, 128.5) um,
   but at these settings the router counts 2285 tracks across it
   [INFO GRT-9011] Tightest area (176.7, 1.1) (179.0, 3.4) um: 153% of what detailed routing can fill

The macro row stood flush on the south edge, where the register access port
enters with about 900 pins, so those wires had to pass the gaps between the
macros. The row now stands 15 um above the core's south edge, and each pin
channel shared by two macros is 12 um wide instead of 6. Run B3 still
overflowed by 28,579 tracks in global routing (mostly M6 over the crossbar,
with the router's note that such dies mostly close), and detailed routing
then finished with no marker, at +42.9 ps setup and +4.9 ps hold. The table's
utilization with the projected hold buffers is 52.6% against the 52% target,
and every floorplan and scan target still passes.

Top
---

The top's slices stand in regions by their port edges (``flow/qrr_top/
regions.tcl``): each lane's ingress slice in its 20 um band of the west edge
with the port's reset synchronizer, each egress slice in the same band of
the east edge, the seal-response synchronizers in the strip above their
lanes, and the ACK slice with its synchronizer at the north end of the
channel between lanes 1 and 2, under the ACK pins. The scan chains are now
cut from one serpentine order of all three trees, smallest tree first, into
eight chains of 504 flops. Chain 0 passes from the reference tree to the
register tree and on to the core tree through two lock-up latches
(``DLLx1_ASAP7_75t_L``, each clocked by the tree of the flop before it). The
floorplan and scan check passes every target, chain balance included.

The placed top first missed by 535 ps (T4). Most of the worst paths were
test paths that the implementation constraints timed at functional budgets,
since they leave ``test_mode`` free:

* the raw reset through each reset synchronizer's bypass multiplexer (input
  A2) to the port readies, from the south strip to the die edges
  (-535 ps at ``seal_rsp0_tready``);
* ``test_mode`` itself through the same bypasses and into the root
  multiplexers' select, whose clock-gating hold check read -3,037 ps after
  the tree;
* ``scan_en`` and the scan inputs bounded by the crossing bound of one core
  period.

These now have the shift budget of 3 ns (bypasses, scan ports) and one tester
period (``test_mode``), and the root multiplexers no gating check, in the
implementation constraints only. Synthesis had also relaxed the whole core
clock behind the bypass path (its estimate fell from a 165 ps miss to 42 ps
once the bypass was bounded), which had slowed the counters of the register
block. After these changes the tree step ended at +3.9 ps setup and +12.0 ps
hold (T8), while the placed figure stayed at -242 ps. The placed figure
counts the partitions' outputs from an ideal clock edge, so it holds their
own clock latency (about 155 ps in the lane's view) against them, which the
tree gives back.

Routing the top then took several runs:

* T9 stopped at the PLL's pins (``DRT-0073``, 14 pins). Its view blocked M6
  over the whole PLL, so its M5 pins could be left only by a planar wire,
  which the router did not find. The view's generator now leaves M6 open over
  the pin band and half a pin step beyond; its Liberty is unchanged.
* T11 overflowed by 237,068 tracks: placement had put cells into the 6 um
  strips between the die edge and the ends of the table and lane row, which
  they can leave only north or south, since a partition leaves only M7,
  which runs north and south. Those rows are now cut (they were also too
  short for taps).
* T12 (125,285) and T13 (46,492, after the repair of global routing) moved
  the hot spot into the channel between the table and the lanes and then
  into the channels between the lanes, where placement put the buffers of the
  streams between the edge slices and the lanes. Their rows are now cut too,
  all but the north end of the channel between lanes 1 and 2.
* T14 routed with 365 markers, 116 of them shorts along the lanes' south
  edge, and extraction refused the layout (``RCX-0577``). The lanes' south
  edge lay 6 nm below an M6 track, so wires on that track overlapped the
  lanes' blockage. The lanes now stand 176 nm above a multiple of 192 nm,
  midway between two M6 tracks and 20 nm from the nearest M4 track.
* T16 routed with 34 markers (metal spacing), an overflow of 75, and a
  merged GDS.

T16's worst setup figure, -587 ps, was the forwarded clock's own port, which
the constraints compared with the core clock at the pin as if it were data;
the port now has an output delay and, in the implementation constraints
only, a false path (T18 is the same layout). The worst
real setup path runs from the table's response to lane 3 (-74.9 ps)::

   765.2 1107.4 v u_table/lane_rsp_dcid[542] (qrr_table)
   178.8 1286.2 v wire27607/Y (BUFx2_ASAP7_75t_SL)
        -74.9   slack (VIOLATED)

The repair's buffer on that net stands outside the channel, whose rows are
cut, so the net leaves the 10 um hop between the table and the lane. Hold
missed by 39.9 ps at ``u_ingress_slice3.skid_data``, an ingress port's path
into a slice register clocked 52 ps after the mean arrival, after detailed
routing had moved the tree's wires. T19 repairs timing once more on the
extracted wires after detailed routing (the router's own post-route repair,
a hook in ``tools/``), which met hold (+3.1 ps) for a setup figure of -79.8 ps
and 2,711 more cells. T17 and T20 tried soft blockages in place of the cut
rows, in all channels and in the channel between the table and the lanes
only; the repair's buffers filled the channels and global routing failed
again (20,716 and more tracks of overflow). T21 rebuilt T19 from an empty
stage folder with the same figures.

Sign-off run S3 (below) then found two faults of the flow itself:

* OpenROAD's ``check_placement`` crashed on T21 (a vector range check),
  whose rows had been cut across the whole core width under the table, the
  lanes and the channel. Run T23 kept the rows under hard placement
  blockages made after the taps, with the taps and end caps inside them
  removed; it placed (-789 ps with ideal clocks), but its global route
  overflowed by 4.2 million tracks after the repair, with 13,301 nets to
  cross out of the south strip. The cut rows are back in the flow, and the
  crash is open.
* The scan exclusion of the synchronizers' first stages (``*stage[0]*``)
  had never matched, since the database escapes the brackets of a name, so
  those flops were scan flops on the chains, and two of them fed the lock-up
  latches (``crossings`` failed). The replacement and the floorplan check now
  read names and patterns literally, the replacement fails when an exclusion
  matches nothing, and the check fails on any excluded flop in a chain (seen
  to fail on T23's placement with ``*stage[1]*`` added to the exclusions).
  Nine first stages stay off the chains, which hold 4,023 flops in chains of
  502 and 503 in T23. No routed top has this fix yet: the top's GDS and
  database are still T21's.

Sign-off
--------

Run S1 was the whole sign-off run of the lane (L4), both modes at every
corner, and took 111 minutes on 3 jobs, most of it in the bench's
simulations on a shared machine. Every layout, timing and deck check passed
(setup +31.9 ps at SS, hold +10.5 ps at FF, no router or DRC marker,
utilization 54.8%). It failed on the bench: four bench runs fail on the RTL,
which also stopped coverage and the mutants, the gate-level runs fail the
same way, the workload runs the clock at 0.139 ns so there is no power or IR
figure, and two inputs are unread. The tb/ folder was being extended in the
working tree during the run.

A whole run of the table and of the top did not fit into this pass after
S1, so runs S2 (table, layout B3) and S3 (top, layout T21) took every logic,
layout, deck and timing check but ``drc``, ``power`` and ``ir``, in both
modes at every corner; the bench, coverage, mutants, gate-level runs, drc,
power, IR drop, goals and the record were not run at these levels. S2 passed
them all but the table's four unread ACK keep bits. S3 failed as the pending
list states: slew at the table's responses to the lanes, setup (-133.9 ps),
hold at ports that enter a lane or a slice register directly (-22.1 ps at
FF), removal of the core reset's por synchronizer in shift (-62.9 ps), 28
spacing markers at the PLL's pin tips, and the two flow faults above. It also
failed two constraints of this pass: an input delay on ``u_pll/lock``, an
inner pin (``sdc``), and false paths to ``core_clk_out``, which match no path
in sign-off's timer (``exceptions``). Both are out of the sign-off
constraints again; the implementation constraints keep them, since the
flow's timer needs them. Neither fix has been judged yet.

The report excerpts are in ``signoff_qrr_lane.txt``, ``signoff_qrr_table.txt``
and ``signoff_qrr_top.txt`` beside this record, and every miss stands in the
sign-off pending list with its figure.

The picture ``qrr_top_routed.png`` was the routed top of T19, and is now that of T30, drawn by
``make picture-final-qrr_top`` (WIDTH=640) without the supply grid.

Second pass: partition grids, the top's channels, tree and repair
-----------------------------------------------------------------

Partitions
~~~~~~~~~~

The lane's whole sign-off run S4 (layout L4) passed every check but static
IR drop: 1.05% on VDD and 1.06% on VSS against the partition's 0.5% share,
worst at the register file in the north-east corner. The file's 0.7 mW came
through its M4 supply bars from the one or two core M5 straps (5.4 um pitch)
that cross its 8.36 um width. Both partitions now put M5 straps at a 1.08 um
pitch over every macro, joined to the M6 straps (``flow/partition_pdn.tcl``).
Layouts L5 and B4 were built with it from the frozen RTL, routed clean and
met setup and hold at every corner (L5 +26.5 ps and +10.3 ps, B4 +48.4 ps and
+11.1 ps). ``signoff run --only power,ir`` then read:

==============  ==========  ==========  =========================================
Layout          VDD         VSS         Worst place
==============  ==========  ==========  =========================================
L4 (run S4)     1.052%      1.061%      the north-east register file
L5              0.569%      0.593%      ``clkbuf_macro_0``, top row beside that file
B4              0.598%      0.746%      a cell between macro pairs (VDD), a clock
                                        buffer under the macro row (VSS)
==============  ==========  ==========  =========================================

Both still exceed the 0.5% share; they stand in the pending list.

Top
~~~

Run S3 and T23 left five faults at the top, each traced to a cause:

* OpenROAD's ``check_placement`` crashes on T21's rows, which were cut across
  the whole core under the table, the lanes and the channel (read again on
  T21's DEF: a vector range error; T23's placement, whose rows were kept,
  passed). The channels and end strips now keep their rows under hard
  placement blockages made after the taps (``flow/qrr_top/blockages.tcl``).
  The first try, T24, stopped at the placement check (DPL-0033) on the 6,943
  taps and end caps under the blockages; they are removed there.
* The router's repair buffered nets into and over the hardened blocks
  against switching neighbours (T23: 54,079 buffers at global routing, then
  an overflow of 4.2 million tracks). That repair is off at the top (a tool
  setting, ``tools/noise_cures_off.tcl``).
* The 28 spacing markers at the PLL's pin tips came from the PLL view's
  blockage standing 0.048 um from each M5 pin and 0.064 um from each M7
  supply pin, where the kit asks 0.072 um of wide metal. The view now leaves
  0.120 and 0.096 um.
* Removal of the core reset's por synchronizer in shift (-62.9 ps): the
  reset ports are held high while the chains shift, which the shift mode now
  states by case analysis and the integration notes ask of the tester.
* Ports straight into a lane or a slice register missed hold at FF by up
  to 22 ps (func) and 27 ps (shift) at sign-off where the flow read them met.
  The flow's stream inputs now get a minimum delay of -25 ps (-40 ps in T24
  and T25, which cost 15,351 hold buffers in T25).

T24 routed with no router marker, the first top to do so, but with -606.8
ps: the placed design's constraints carried the pre-tree latency of the
partitions' clock pins through the tree, so the repairs timed the wrong
clocks. T24b rebuilt it from the tree with that latency removed once the
tree stands: 0 markers, hold +0.3 ps, setup -287.4 ps. Its worst paths were
the streams between the edge slices and the far lanes, whose 470 um wires the
flow's repair had left whole: the tree step's repair took the target for out
of reach and stopped early.

T25 to T27 then rebuilt the top on the views of L5 and B4:

* T25 cut wires at 150 um after placement. Its tree step ended at -418.9 ps
  and -87.6 ps, and global routing failed (GRT-0232) in the strip above lane
  3 after 6,980 and 8,371 hold buffers (the -40 ps port margin).
* T26 took the pre-tree latency off the partitions' pins before the tree
  (the builder timed them as ideal and left them out of its balance). The
  tree then reached the lanes' pins with the top's registers, so the lanes'
  registers came 131 ps after the top's (``report_clock_latency
  -include_internal_latency``: 700 ps at ``u_lane1/clk`` against 569 ps at
  the slices). After the tree: -401.6 ps and -120.9 ps.
* T27 built the pins' latency into the tree as skew (``-latency_as_skew``).
  Its worst path was a response from the table to lane 3 that crossed a
  chain of 20 repair buffers outside the blocked channel (-405.4 ps), timed
  against the ref_clk to core_clk bound that the free ``test_mode`` makes.
  The nets from partition to partition now stay as the partitions drive
  them, and that bound no longer passes a partition's pins.

T28 placed at -300.4 ps with ideal clocks and routed at -148.8 ps setup
(SS) and -10.9 ps hold (FF), with 73 router markers in the strip above lane
3, where 640 hold buffers stood at the seal request outputs: the tree had
put the lanes' pins 226 ps before the top's registers at FF, where the
lanes' own trees take 90 ps, so the lanes' outputs came early. The worst
setup path is the ingress of lane 3 from its slice on the west edge, through
a chain of 17 repair buffers that stand together near the slice. T29 gives
the pins half the views' insertion delays.
T29 placed at -152.0 ps and ended the tree step at -198.2 ps and -88.5 ps,
but global routing failed (GRT-0232) at the same place, 145% of the tracks
near (334.0, 388.7) um: 193 output port buffers, 147 hold buffers, the seal
ports' reset synchronizer of lane 3 and lane 3's root clock gate stand there,
in the 9 um strip above the lane. The root clock gates were meant to stand
beside the PLL. T29 was discarded, and the constraints went back to T28's
figures.

T30 is T28 with the root clock multiplexers and gates in a region just north
of the PLL's halo (``flow/qrr_top/regions.tcl``). It routed with no router
marker, at -239.9 ps setup and -21.4 ps hold in the flow's report (T28:
-148.8 ps, -10.9 ps and 73 markers), and is the top that sign-off judged.
The global router still found the strip above lane 3 at 129% of its tracks
(GRT-9011), and the detailed router cleared it.

Sign-off of the second pass
~~~~~~~~~~~~~~~~~~~~~~~~~~~

==========  ===========  ==========================================================
Run         Layout       Result
==========  ===========  ==========================================================
S4          lane L4      whole, 54 min: every check passes but IR (1.05%)
S5          table B4     whole, 65 min: every check passes but mutants (25 of 30)
                         and IR (0.75%, pending)
S6          top T30      whole, 112 min: 25 checks pass, DRC, LVS, routing, bench,
                         gate-level runs, mutants and coverage among them; slack,
                         electrical, IR and levels fail
(none)      lane L5      ``--only power,ir``: 0.57% and 0.59%, still over 0.5%;
                         ``--only parasitics`` for the flat timing
(none)      table B4     ``--only power,ir``: 0.60% and 0.75% (before S5)
==========  ===========  ==========================================================

S6's misses, each in the pending list: setup -224.8 ps between lane 2 and
its egress slice on the east edge and -325.4 ps from lane 3 to its seal
request ports (the lanes' clock pins stand early, so their outputs leave
late); hold -34.6 ps at FF on the table's responses, whose nets keep no
repair buffer; 669 pins over the slew limit on chains of repair buffers; IR
drop with the bumps as sources of 5.40% (VDD) and 1.79% (VSS) at the table
and 1.73% on each PLL rail; and the lane's GDS of L5, which no run of its
own has judged. The excerpts are ``signoff_qrr_lane.txt`` (S4),
``signoff_qrr_table.txt`` (S5) and ``signoff_qrr_top.txt`` (S6).

A bench extension for the table's surviving mutants was drafted, but the
mutant run that would confirm it had not finished its build when the pass
ended, so none of it is in the bench; the pending list gives what each
survivor needs.

Scan shift on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-shift-qrr_top`` ran with ``BUILD`` pointed at a scratch folder
whose top ``placed.def`` was the routed DEF of T28 and then of T30, beside
the placed lane L5 and table B4. On T28 the trace stopped at the top's first
lock-up latch (the chain from ``scan_in[42]`` broken, 415 flops on no chain),
because it did not pass a latch; it now passes D to Q. On T30 the simulation
then passed: 50 chains, 40,616 flops, 1,795 shifts. With the latch's output
left open in a copy of that netlist, the trace fails again on the same chain.

Third pass: partition grids, the top's tree and repair
------------------------------------------------------

Partitions
~~~~~~~~~~

The worst drop of both partitions sat at clock buffers at row ends beside
the macros (L5: ``clkbuf_macro_0`` at 76.1 127.2 um; B4: clock buffers beside
the live macro of bank 1 and in the channel between banks 1 and 2). The core
M5 straps stop 2 um from a macro and the rows 2 um from it, so those row ends
hung on the 0.018 um M1 and M2 rails up to 5.4 um from the next strap. The
core M5 straps now come every 2.7 um (``flow/partition_pdn.tcl``), and both
partitions were rebuilt (L6, B5); both route with no router marker.

The table's crossbar responses left through output buffers up to 60 fF of
wire from their pins (B4: 890 ps at ``lane_rsp_dcid[546]`` in the table's
own timing, 653 ps in its SS view at the least load), which the top then
counted as 669 slew misses. Sign-off's own check of the table does not limit
slew at ports, so the table's constraints now give its outputs the kit's
320 ps (B5: no output of the SS view over 320 ps).

==========  =================  ==========  ==========  ============================
Layout      Whole run          VDD         VSS         Verdict
==========  =================  ==========  ==========  ============================
L6          S7, 65 min         0.309%      0.318%      every check passed; FAIL only
                                                       on the lane's IR pending row,
                                                       which no longer covered a
                                                       failure (removed since)
B5          S8                 see S8      see S8      see the sign-off table
==========  =================  ==========  ==========  ============================

Top
~~~

S6's top misses were traced as follows, each on T30 with the project's own
timing of the sign-off constraints (one corner loaded):

* The tree builder already balances a hardened block's clock pin by the
  insertion delay of its timing view, and builds a latency set on the pin as
  skew on top of it. The placement constraints' pre-tree latency (the whole
  insertion delay) was so counted twice: at SS the lanes' pins came 320 ps
  before the slices where 145 ps were due, the table's 505 ps where 255 were.
  The latency is now replaced before the tree (``CTS_PIN_LATENCY``).
* The seal request outputs of lane 3 ran through an output buffer and five
  hold buffers 400 um from the lane's pin (83 fF on the pin, -240 ps): the
  strip above the lane held 320 port buffers. The top's ports now get none.
* The repair after placement sized 10,152 cells down, among them buffers on
  the long stream wires into HB1xp67 delay cells (7,000 in T30), which gave
  the ingress of lane 3 a chain of 30 cells (-151 ps). No repair of the top
  sizes down now.

T31 to T37 then tried these and their follow-ups:

* T31 (lanes' skew -55 ps, table -15 ps): every output missed by about
  330 ps, because ``core_clk_out`` without its port buffer hung on the root
  net and reached the port 680 ps before the slices. The internal paths
  were at worst -85 ps. A buffer at the port, which the builder balances
  like a register, cured it from T32 on.
* The last stretch of each lane's clock is wire over the table, which scales
  less across corners than the registers' buffers, so no one skew balances
  both corners. With none (T32) the lanes' registers came about 80 ps late
  at FF; the hold buffers at the seal response ports crowded the strip above
  the lanes, and detailed routing did not converge (about 260 markers after
  24 iterations, stopped). -40 ps (T33) overflowed global routing there
  (285% near 286, 383 um). -55 ps stays: the lanes' registers come about
  100 ps early at SS and 30 ps early at FF.
* T34 (-55 ps, port buffer, M8 and M9 straps at 2.0 um every 10.8 um)
  routed with 0 markers at -174.5 ps in the flow. Sign-off (``--only
  slack,electrical``): setup -255.1 ps at SS, output setup met, output hold
  -17.9 ps at SS, hold -3.0 ps at FF and -20.6 ps in shift, 376 slew pins.
* T35, with the flow's stream hold margin at 15 ps instead of 25, was worse
  at sign-off (setup -353 ps, 400 hold misses in shift) and was discarded.
* T36 opened the channel between the table and the lanes to cells; global
  routing overflowed at the west end (979 nets across an edge of 1,216
  tracks) and it was discarded.
* In T34, 5,300 of the repair's buffers stood in the 9 um strip above the
  lanes: buffers for the lanes' south-edge pins, which face the blocked
  channel, were legalized there, 130 um from their pins, and their wires ran
  back along the strip and down the east end strip (lane 1 to its egress
  slice, -255 ps). T37 blocks that strip but for a 4 um band at the die edge
  and the regions of the seal reset synchronizers and the ACK slice.

T37 routed with no router marker at +0.4 ps setup and -26.8 ps hold in the
flow, with 35,882 cells against T34's 39,750. Sign-off (``--only
slack,electrical``, then the whole run S9): setup -42.6 ps at SS (283
endpoints, lane 1 to its egress slice) and met at TT and FF, output setup
met, output hold -20.2 ps at SS (134 endpoints, the lanes' seal request
ports), hold -28.9 ps at FF (76 endpoints, the ACK inputs into the ACK
slice), which the repair after routing left, and 191 slew pins (T34: 376).
The own floorplan check then found 34.2% of the top's cells SLVT against
25%. T38, which kept the repairs' buffers and inverters LVT and swapped no
thresholds, placed at -728.6 ps and was -274.2 ps after global routing, and
was stopped there: without SLVT the repairs do not close the long streams.
A threshold recovery on the routed database, by slack, is the next step for
that item.

Fourth pass: slices halfway, the table's rail, the forwarded clock, ECO
-----------------------------------------------------------------------

The build folder was empty at the start of this pass. Lane L6 and table B5
were rebuilt from their commits at 6 threads and came out with the recorded
figures (L6: +29.0 ps and +11.1 ps; B5: +24.4 ps and +9.6 ps); T37's
placement also came out exactly (-288.69 ps). The lane's whole run S10 on L6
signed off (SIGNOFF PASS).

* T39 took T37 with the PLL's supply pins at 0.544 um and the M8 and M9
  straps at 2.0 um every 6.2 um, for the VSS drop at the north-east corner.
  It placed at -767.4 ps and global routing stopped with an overflow of
  7,542 (310% near 288, 383 um, the strip above lane 2). A placement with the
  PLL pins alone (trial E1) came out exactly as T37's, so the denser grid was
  what moved the placement, and it was dropped. The PLL pins stayed: the
  2 um pins broke M7's maximum width (M7.W.2), the one DRC marker of S9.
* The placed miss of T37 is mostly the placement's wire model. A separate
  study routed T37's global-route database and compared each stage on the
  same endpoint (``u_lane3/ingress_tdata[27]``): -288.7 ps placed, -276.7
  after the tree step's netlist with ideal clocks, -247.6 with the built
  tree, -6.3 ps detail-routed and extracted. About 256 ps come from the wire
  model, which puts the platform's low-layer mean (32 ohm/um) on nets that
  route on M6 and M7: over 200 um it gives 2.21 times the extracted wire
  delay, under 50 um 1.03 times. A model correlated to the extraction (18
  ohm/um, 0.16 fF/um) placed the same netlist at -65.6 ps but routed at
  -126.1 ps with 37 router markers, because the optimistic ideal clocks at
  placement (lane-launched paths about 150 ps, ACK input paths about 220 ps)
  were then no longer covered by the pessimistic wires. It was not adopted.
* T40 (trial E2) put each stream slice halfway between its port and its
  lane's pins, so that neither cycle is much over 270 um. It placed at
  -80.3 ps at one endpoint (lane 3's egress ready, the next at +23.1 ps) and
  routed at -19.9 ps with hold at -0.3 ps in the flow, 34,599 cells,
  4,252 um² and an overflow of 31. Sign-off (``--only slack,electrical``):
  hold passes at every corner, setup -35.6 ps at SS (385 endpoints: the seal
  response and ready inputs into the lanes and the ACK inputs), output hold
  -29.3 ps at SS (17 seal request outputs), 97 slew pins and 113 ports
  without a buffer. The stream ports are also timed against the forwarded
  clock at its pin, and that edge came 115 ps after the registers' mean at
  SS and 63 ps at FF: the tree balances the port buffer's input like a
  register's clock pin, and the buffer's own delay comes on top.
* B6, the table with its rows' keep-out at 2.27 um under the macros: the
  last row's VSS rail had been 0.04 um from the grid's keep-out and had no
  vias for 24 to 35 um under each macro (S8's 0.716%). A trial build read
  0.297% VSS and 0.323% VDD. Rebuilt at 6 threads: +20.0 ps setup, +5.5 ps
  hold, 50,907 cells.
* T41, T40's floorplan on B6's views, placed at -39.7 ps (one endpoint, lane
  3's egress ready) and routed with no marker. The first ECO stage put a
  buffer at 773 ports (it counted a port that meets a partition pin as
  unbuffered) and then one at 235 ports with two more at 24 seal request
  outputs; both times detailed routing after the ECO left over 300 markers
  in the strip above lane 2 and extraction stopped (RCX-0577). The ECO now
  takes a partition pin like a buffer, as sign-off does, and has no seal
  output rule: the forwarded clock's port buffer gets its input 100 ps early
  in the tree instead (``CTS_PIN_LATENCY``).
* T42 is T41 with the forwarded clock's port buffer taking its edge 100 ps
  early in the tree and the ECO leaving the ports that run straight to a
  partition's pin. Placed at -39.7 ps (one endpoint, lane 3's egress ready),
  routed with no marker, then the ECO: 358 port buffers, the routed repair
  again, and no threshold swap, since 12.1% of the cells are SLVT (the
  recovery by slack, which never had to act, was later taken out of the
  stage). In the
  flow it ends at +2.0 ps setup and -0.3 ps hold with 34,450 cells. Sign-off
  (``--only slack,electrical``): hold met at every corner; setup -37.5 ps at
  SS (150 endpoints, the seal response inputs into the lanes), output hold
  -34.5 ps at SS (16 seal request outputs), both against the forwarded clock;
  84 slew pins at SS on wires across the table and the lanes; 251 ports that
  run straight to a partition's pin without a buffer. The forwarded clock's
  edge now comes 100 ps earlier at SS (0.750 ns against T40's 0.849 ns at the
  port), but the lanes' pins came earlier too (lane 0 at 0.390 ns), so the
  seal ports gained nothing. The lanes' early clock at SS, set by their
  wire-heavy last stretch and the -55 ps pin skew, is what still stands.
  T42 rebuilt from its commit came out with exactly the trial's figures.

The whole run S12 on T42 confirmed the ``--only`` figures: slack, electrical
and IR open, drc passing (the M7 width marker gone), the ACK slice's port
skew within its window, and 25 checks passing. Its IR check, retried as a
'tool:' row, still puts each partition's power at the middle of its supply
pins (VDD 2.80% and VSS 2.09% at the table's centre), and it shows the PLL's
rails at 3.69%: the narrowed M7 straps from its supply pins. Its levels item
failed on the lane, whose GDS a later top build had merged again after the
lane's run S10.

E5 tried T42 with the lanes' pin skew at -30 ps in place of -55 ps, to clock
the lanes later at SS. The flow read +5.1 ps and +3.8 ps, but sign-off read
setup -29.1 ps at SS on 313 endpoints, output hold -35.2 ps at SS on 81, a
shift hold miss of -8.6 ps at FF and 105 slew pins, all worse than T42, and
it was discarded: the tree moved as a whole rather than the lanes alone.

Fifth pass: the lanes' clock round the table
--------------------------------------------

Sign-off run S12 had the seal ports missing at SS only (setup -37.5 ps on
150 seal inputs into the lanes, output hold -34.5 ps on 16 seal request
outputs), both against ``core_clk_out``. The mean clock arrivals on T42
(``make clock-arrivals`` on S12's parasitics) show the cause:

==================  =======  =======  =======
Arrival (ps)        SS       TT       FF
==================  =======  =======  =======
``core_clk_out``    748.0    565.8    461.5
Top registers       685.2    526.6    436.0
Lane pins           433-466  358-381  313-333
==================  =======  =======  =======

With the lane's own tree (152 to 181 ps at SS, 117 to 136 at TT, 98 to 110 at
FF in its view) the lanes' registers ran about 140 ps ahead of the forwarded
clock at SS and 48 ps at FF. Taken as buffer delay that grows by the top
tree's SS to FF ratio (1.57) plus fixed wire delay, the lanes' path held
about 110 ps more of fixed delay, which is the last stretch of M7 over the
table from a buffer in the south strip to the lane's pin.

The lanes' clock now runs round the table through buffers
(``flow/qrr_top/clock_trunk.tcl``, see the floorplan document, section Clock
distribution). Trials on T42's placement, tree step only (``ctsarr`` probe,
placement parasitics, sign-off's functional constraints):

======  ==============================================  ===========================
Trial   Change                                          Lane registers at SS
======  ==============================================  ===========================
T43a    trunk from each gate where the placer put it,   no result: 26 trunk cells
        45 um steps, 11 to 14 buffers                   under placement blockages
T43b    gate moved under the table's end, 80 um steps,  pins at mean + 0 to +80;
        lanes' pin latency 0                            registers 240 ps late
T43c    lanes -230 ps, forwarded clock -100 ps          registers at mean -25 ps;
                                                        tree latency 900 ps
T43d    lanes -205, forwarded -160; a buffer beside     registers at mean +14 to
        the gate (a long gate output had cost 270 ps)   +49, forwarded at mean +73
======  ==============================================  ===========================

At FF the lanes of T43d came 22 to 46 ps before the forwarded clock, against
24 to 59 ps at SS: the two paths now move together across the corners.

The flow's constraints gained the stream budgets against the forwarded clock
that sign-off's carry. In a session with ``test_mode`` free, ``ref_clk``
reaches the core through the root multiplexer, and the timer paired it with
the forwarded clock at a common edge 32 ns out (-967 ps at ``ack_wake``),
which took the repair's effort; those pairs are cut, since the partners run on
the forwarded clock in functional mode only.

T43, the whole flow from synthesis with lanes at -215 ps: routed at +11.4 ps
setup (SS) and -4.6 ps hold (FF) in the flow, no router marker, 41,393 cells.
Sign-off (``--only slack,electrical``, folder so_t43):

=============================  ============================  ============================
Item                           T42 (S12)                     T43
=============================  ============================  ============================
Setup, func                    -37.5 ps, 150 seal inputs     -9.1 ps, 1 endpoint
                                                             (``rst_ref_n`` bound)
Output hold, func              -34.5 ps, 16 seal outputs     met
Hold, shift                    met                           -9.0 ps, 9 ends at
                                                             ``reg_addr`` (SS)
Slew pins (SS, TT, FF)         84, 19, 16                    63, 28, 28
Ports without a buffer         251                           15 (``scan_in``)
Cells                          34,450                        41,393
Hold buffers                   9,952                         16,921
=============================  ============================  ============================

The hold buffers grew, where a fall was expected. The forwarded clock leaves
the port 73 ps after the registers' mean at SS, and the flow now times every
stream output against it, so outputs launched at the mean are padded for
hold against the later edge; that reading of the count was not traced
further. The whole run S14 on T43 stopped at its placement check: 15 trunk
buffers stood in rows whose tap cells the blockages had removed. Each trunk
buffer in a strip or the channel now gets a tap cell beside it.

T45 is T43 with those tap cells, the partitions' abstracts with their supply
straps in pieces (so that the IR check spreads a partition's current over the
straps where the top lands) and the PLL's supply pins as four fingers each.
Its placement came out exactly as T43's (same placed report). Routed at
+6.6 ps setup and +1.7 ps hold in the flow, 40,960 cells, no router marker.
Sign-off (``--only slack,electrical``, folder so_t45): setup -13.3 ps at SS on
two endpoints (``u_lane0/egress_tdata[13]`` to lane 0's egress slice, about
300 um away, now that the lanes are no longer clocked early), shift hold
-11.5 ps at SS on 20 ``reg_addr`` inputs of the register port, 81 slew pins
at SS (14 at TT, 12 at FF) and 17 ``scan_in`` ports without a buffer. The
seal ports meet at every corner. The clock arrivals of T45 are in the
floorplan document (section Clock distribution).

Own checks on T45 (top from the whole run S15, lane from S13, table from
S11): flat timing setup -15.1 ps in func at SS (``u_lane0/output931``, the
same egress path), hold +4.8 ps in func at FF (-0.007 ps on T42), shift
passes; the PLL's pins pass in both modes (hold margin 10.4 ps); 69 of the
partitions' port groups lie outside their budgets (58 on T42), since the
budgets were not derived again. The whole run S15 found the port skew at SS
over its window: the egress slices' registers came 63 ps after the port
registers' mean (``u_egress_slice3``), where T42 had them within it. The tree
of T45 waits for the lanes' trunks (mean insertion 778 ps at SS against
685 ps), and the slices spread further from the mean.

The tree's thresholds and the lanes' gates (T46, T47)
------------------------------------------------------

S15 left three misses at the top that all came from the clock tree: port
skew at SS, lane 0's egress into its slice, and shift hold at the register
port. The tree of T45 mixed LVT and SLVT buffers, 27 to 29 stages deep. We
split each slice register's clock path into its LVT, SLVT and wire shares on
the S15 parasitics (a probe in the timer, one register at a time): from FF to
SS an LVT stage grew by 1.76 times, an SLVT stage by 1.61 times and the wire
not at all. The branches were balanced at FF, so those with the larger LVT
share came late at SS.

===================  ==========  ==========  ============  =============
Group (T45, S15)     SS mean     FF mean     LVT at SS     SLVT at SS
===================  ==========  ==========  ============  =============
Egress slice 0       772 ps      536 ps      157 ps        460 ps
Egress slice 2       855 ps      555 ps      307 ps        418 ps
Ingress slice 1      771 ps      534 ps      169 ps        448 ps
ACK slice            815 ps      548 ps      389 ps        251 ps
===================  ==========  ==========  ============  =============

T46 builds the tree of LVT buffers only (``CTS_BUF_LIST``), from T45's
placement. The slices then spread over 39 ps at SS (778 to 817 ps) and 44 ps
at FF, where T45 spread 93 ps at SS. But seal request outputs of lane 2
missed setup by 308 ps in the flow's report: six hold buffers on each, placed
130 um away, because lane 2's pin came 60 ps early. Reading the trunks showed
why: the tree builder had moved each lane's clock gate back beside the PLL
(the clock root region keeps it there, as the specification asks), so the
gate drove 170 to 240 um of bare wire to the first trunk buffer at the side
strip's foot (about 80 ps at SS, 55 at FF, slew 216 ps). This was true of T43
and T45 as well. Fixing the gate where the trunk script put it broke the
region check (T46b); starting the trunk at the gate with buffers along the
south strip was undone by the tree builder, which gathered those movable
buffers at the strip's foot (T46c). Every trunk buffer is now fixed, stepped
clear of the strip's tap cells.

T47 is built from synthesis with that trunk, the lanes and the table 10.8 um
further south (the strip above the lanes 19.8 um, with a 14.8 um band at the
edge for port buffers), a buffer on every port that reaches a partition pin
with none (691 on T47, against 17 ports unbuffered on T45), and the register
port timed in the flow's constraints against the tester's clock as shift
sign-off does. With the trunk buffered, the tree builder places each lane's
pin by the view's insertion delay and the requested latency exactly: the
lanes' registers stood 105 ps before the slices' mean at SS with -110 ps
(T47a) and with -80 ps (T47b), where the whole tree moved later instead. The
trials from the placed T47a, rebuilt from the tree:

=====  ========================  ==============  ========  =============  =============
Trial  Lanes, forwarded clock    Flow setup, SS  Hold, FF  Lanes - mean   Fwd - mean
=====  ========================  ==============  ========  =============  =============
T47a   -110, -160                -32.8 ps        +4.9 ps   -105 / -42     +45 / +26
T47b   -80, -160                 -31.4 ps        +4.7 ps   -105 / -46     +45 / +24
T47d   0, -160                   -61.4 ps        +2.7 ps   (not taken)    (not taken)
T47e   0, -220                   -61.4 ps        +2.7 ps   (not taken)    (not taken)
T47f   -30, -220                 +6.4 ps         +4.8 ps   -33 / -17      +40 / +22
=====  ========================  ==============  ========  =============  =============

Latencies are in ps; the last two columns give SS / FF in ps. The lanes' figures add the view's insertion (155 ps at SS, 100 ps at FF) to
the pin's arrival. T47d and T47e came out the same to the picosecond, so the
latency on the forwarded clock's port buffer does nothing that we could see;
the forwarded clock stays about 40 ps after the slices' mean at SS. T47d and
T47e first stopped in the ECO's legalization, where a buffer that the repair
had resized stayed locked over its neighbour; the ECO now lets resized cells
move. T47c (the old 9 um strip, lanes at -110 ps) was stopped unfinished.

Sign-off on trial T47f (``--only slack,electrical``, folder so_t47f): every
slack item met (setup +12.6 ps at SS on ``ack_tdata[0]``, hold +3.8 ps at FF,
shift hold +17.9 ps at SS), every port meets a buffer, and 99 slew pins at SS
remain (17 at TT, 10 at FF), most of them at lane 0's egress outputs, which
the lane's boundary drivers feed across the table.

Own checks on T47, on the parasitics of folder so_t47f with S13 and S11:
flat timing passes in both modes (setup +12.6 ps, hold +3.8 ps); the PLL's
pins pass in both modes (setup margin 6,035 ps, hold margin 15.6 ps, against
10.4 ps on T45); 20 of 120 partition port groups lie outside their budgets
(31 on T45); the floorplan and scan targets pass on T47's final DEF (8
chains of 502 to 503 flops, 2 lock-up latches, SLVT 4.3% against 11.3% on
T45, since the tree is LVT now); scan shift passes through all 50 chains
(40,616 flops). T47 placed at -81.5 ps (ideal clocks, estimated wires), over
the -47 ps aimed at for placement and worse than T45's +26.0 ps; its 13
failing ends are lane 2's sleep counter (``u_lane2_sleep.idle_count``), fed
from the lane's idle output, and the repairs after the tree closed them. It
routed at +6.4 ps.
The idle ratio was not measured again.

The whole run S16 on T47 (commit a94393e, 109 min at -j 12, beside CI run
C4) gives SIGNOFF OPEN: 28 checks pass and only ``electrical`` is open, on
its pending row. Against S15 on T45:

=========================  ==========================  ==========================
Item                       S15 (T45)                   S16 (T47)
=========================  ==========================  ==========================
Setup, worst               -13.3 ps at SS, 2 ends      +12.6 ps at SS
Hold, worst                -11.5 ps at SS in shift     +3.8 ps at FF
Port skew at SS            62.6 ps (window 47.1 ps)    13.4 ps
Slew pins (SS, TT, FF)     81, 14, 12                  99, 17, 10
Ports without a buffer     17                          0
IR drop, VDD and VSS       0.74 %, 0.70 %              0.54 %, 0.54 %
IR drop, PLL rails         0.92 %                      0.92 %
Cells, of them hold        40,960, 16,462              40,030, 15,928
Verdict                    FAIL (clocks, ir)           OPEN (electrical)
=========================  ==========================  ==========================

The slew pins rose by 18 at SS: 79 of the 99 are the lanes' outputs, most of
them lane 0's egress, which the lane's boundary buffers drive across the
table, and the other 20 are top buffers that drive across it. ``make ir-sum``
on S16 with S13 and S11 passes (VDD 0.563 %, VSS 0.549 %, the PLL's rails
0.923 %). The bench, with the reset and crossing runs, its mutants and
coverage pass on the top; the partitions' runs S13 and S11 predate those
runs and were not made again.
