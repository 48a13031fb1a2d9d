Top IR drop and the partitions' supply pins, top T42
====================================================

The whole run S12 on top T42 failed the IR check on the core rails, VDD
2.80% and VSS 2.09% at the table's centre, against the top's 1.5%. This
record reads the check's own outputs of S12 (``ir/VDD.current.csv``,
``ir/VSS.current.csv``, the voltage files and the generated scripts beside
them), changes the partitions' abstracts and repeats the IR check alone on
copies of T42 with the new abstracts (run S12b).

Where the partitions' current enters
------------------------------------

The check gives each hardened partition its own run's power as one sink,
and the sink is tied to the middle of every supply pin shape of its
abstract. The partitions' abstracts gave each M6 strap as one pin shape
across the whole block, so all of the table's current entered the top grid
in one column, at x = 197.613 um on each of its 24 straps. The voltage file
has one row for the instance, at that column::

   u_table,VDD,M1,197.6130,180.9870,0.680400
   u_table,VSS,M1,197.6130,180.6030,0.014635

In ``VDD.current.csv`` the M6 segments leaving those 24 nodes carry 115.0 mA,
which is the table's 80.53 mW at 0.7 V, and the M6 to M7 vias under the
table carry 115.9 mA in all, 76.8 mA of it at the one landing 1.2 um east of
the column::

   M6,197.6130,178.2870,M6,198.8240,178.2870,3.396e-03
   M6,198.8240,178.2870,M7,198.8240,178.2870,2.736e-03

=================  ==============
Landing x (um)     V6 current
=================  ==============
15.2 to 144.8      0.004 to 0.28 mA each
188.0              15.7 mA
198.8              76.8 mA
209.6              12.7 mA
220.4 to 382.4     0.005 to 2.4 mA each
=================  ==============

The lanes drew nothing in S12: the lane's own run had not judged that GDS
when the top ran, so the check took the lane's Liberty power, which is zero
(its note: "the power of qrr_lane, qrr_pll is only what Liberty and
power.macro_mw state"). The 2.80% is therefore the table's 115 mA alone.

The pending rows called this a fault of the check. It is not. The check
does what the abstract says, and the abstract put the whole strap's current
at its middle. It also explains why VDD read higher than VSS on the same
grid. The VSS tie falls within the VSS landing at x = 197.48 um, while the
VDD tie lies 1.2 um from the nearest VDD landing, so 5.4 mV of the VDD drop
sits in that short piece of 0.288 um M6. Following the largest current from
the tie to a feed point and adding I times R segment by segment gives 19.9 mV
on VDD (M8 7.5, M6 5.4, M7 3.6, M9 2.5, vias 0.9) and 14.1 mV on VSS (M8 9.2,
M7 3.7, vias 1.2). These are close to the check's 19.6 and 14.6 mV.

A stronger top grid
-------------------

Passing with whole-strap pins would mean cutting the top's share of the VDD
path from 14.5 mV to about 5 mV, since the 5.4 mV in the partition's M6
cannot be changed from the top. That is M8 and M9 near their densest, about
2 um every 4.2 um for each rail against every 10.8 um today, and M7 over the
table about three times as dense. Even with both, the estimate stays near
11 mV (1.6%) with the lanes unpowered. The M7 tracks over the table also
carry every top route that climbs to the lanes. We did not take this way,
because it sizes the grid for a concentration of current that the layout
does not have.

Supply pins in pieces
---------------------

``flow/write_views.tcl`` now writes each M6 supply strap of a partition as
pieces at most 10.8 um apart (the top's M7 pitch). The pieces overlap by
0.6 um, which is more than an M7 strap is wide, so every landing of a top
strap lies whole in one piece wherever a copy is placed. The metal is the
same and the M6 blockage is unchanged, so the abstract is as true of the
layout as before. The lane gets 8 pieces a strap and the table 36. A small
OpenROAD probe (``pdngen`` with an M6 to M7 macro grid) made one whole 4 x 7
via array under a strap that crossed two overlapping pieces, but only a
4 x 3 array where two pieces merely abutted under it, hence the overlap.
The probe ran in OpenROAD, not in the tool that builds the top.

S12b is ``signoff run --only ir`` on copies of T42, lane L6 and table B6,
with the new LEFs, the lane's report of S13 and the table's of S11, so that
every copy drew its own run's power (215 mW in the solve, against 100 mW in
S12)::

   pass drop/VDD 0.75357 % (at most 1.5), 5.27 mV at load_slew9167 (102.168, 386.37)
   pass drop/VSS 0.61143 % (at most 1.5), 4.28 mV at load_slew9167 (102.168, 386.64)

The table's current now enters at all 840 landings. Column currents run from
1.9 to 6.9 mA (3.3 mA mean), and the largest segment current fell from
8.9 mA to 2.2 mA.

==========  ========================  ========================  ========================
Rail        S12 (whole straps,        S12b (pieces, own-run     own spread check
            lanes at 0 W)             power in every copy)      (``make top-ir``, T42)
==========  ========================  ========================  ========================
VDD         2.80%, ``u_table``        0.754%, top cell          0.794%, same cell
VSS         2.09%, ``u_table``        0.611%, top cell          0.622%, same cell
VDD_PLL     3.69%                     3.69%                     3.69%
==========  ========================  ========================  ========================

The check ties all pieces of one copy to one sink, so the copy behaves as if
its own grid were ideal, and more current goes to the pieces that the top
feeds best. At the table the end columns take about 3.5 times what the
middle ones take. The voltage row of each copy is that common node, 0.19% at
the table and up to 0.27% at lane 0. The own spread check, which loads the
straps evenly by length, reads 0.30% on the table's straps and up to 0.47%
on the lanes'. The sum below is therefore optimistic by up to about 0.2
points, well inside its margin. The partitions' own runs still feed their
straps along their whole length, so the M6 between two landings is counted
at neither level. By estimate this is under 0.05%.

IR sum
------

``make ir-sum`` now reads the whole sign-off runs by default and holds the
sum to the specification's 2%, which is no longer a variable. It fails when
a partition run judged another GDS than the one the top read, and when a
core rail's solve in the top run drew less than the partition copies' own
power. On S12 with the lane's S13 and the table's S11 it fails on the
latter::

   FAIL power      VDD: the top's solve draws 100.0 mW, less than the 195.5 mW of the partition copies alone, so some copy drew less than its own run

On S12b with the same partition runs::

   VDD      u_lane0      0.265   0.309   0.575   2.00  2.16 mV at u_buffer_low.u_macro  pass
   VDD      u_table      0.191   0.323   0.514   2.00  2.26 mV at clkbuf_5_2__f_clk  pass
   VDD      top          0.754   0.000   0.754   2.00  5.27 mV at load_slew9167  pass
   VSS      top          0.611   0.000   0.611   2.00  4.28 mV at load_slew9167  pass
   VDD_PLL  top          3.693       -   3.693   2.00  25.9 mV at u_pll  FAIL
   IR SUM FAIL: 2 problems

With a copy of the lane's report whose GDS digest was altered, it failed
each lane copy ("is not a run on the qrr_lane GDS that the top run read").

PLL supply fingers
------------------

Each PLL supply pin is now four 0.544 um M7 fingers, 0.64 um apart
(``views/qrr_pll_views.py``). ``flow/qrr_top/pll_supply.tcl`` already straps
every shape of a pin, and now stops if a finger's strap comes within 0.5 um
of a core strap. ``scripts/bump_sources.py`` gives every finger's strap its
own feed point at its north end. On T42 with the fingers the nearest core
M7 straps stand 0.83 um (``VDD_PLL``) and 0.58 um (``VSS_PLL``) away across,
and start 2.2 um north of the halo's edge. The top was not rebuilt. On a
copy of T42's DEF with the three extra straps of each pin drawn in by hand,
the own check (``make top-ir-rail-VDD_PLL``, ``-VSS_PLL``) read 6.46 mV
(0.92%) on each PLL rail, against 25.85 mV with one finger. The guard
passed on that copy. It failed as it should on a copy with one ``VSS_PLL``
strap moved under a ``VDD`` strap and drawn up to its end.

Not run or not checked
----------------------

- No top was rebuilt with the new partition LEFs or the PLL fingers. Until
  one is, the sign-off's ``macros`` check will find the LEFs differ from
  those the layout was made with. DRC, LVS and the LEF checks on the rebuilt
  top are open.
- S12b ran the IR check alone (``--only ir``). Its power came from the
  top's workload on the T42 netlist, with the lane and table at their own
  runs' figures.
- The partition LEFs were written with OpenROAD's ``write_abstract_lef`` in
  the flow's own view session on L6 and B6, at TT only (the flow writes it
  once for each corner, the same each time). The TT timing view came out
  identical to the committed one.
- The PLL's own drop is in no run, so its rails carry the top's drop alone.
