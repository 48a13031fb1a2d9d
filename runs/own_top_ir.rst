Top IR with the partitions' current along their straps, top T30
================================================================

``make top-ir`` solves the static drop of each top rail with OpenROAD's
``analyze_power_grid`` on the routed top (DEF), the kit's technology and cell
LEFs and the PLL's LEF. The top cells draw the power of the top's sign-off
power run (``instances.tsv``). Each partition copy draws the ``power_mw`` of
its own level's last whole sign-off run, spread evenly along its M6 supply
straps, and a missing or empty figure fails the check. The rails are fed at
the bump feed points of the top's sign-off configuration, with the layer
resistances that the sign-off command takes (M8 and M9 at 0.401 ohm per
square), at 0.7 V. Each rail is judged against the top's 1.5% share.

How the solver shares an instance's power
-----------------------------------------

We measured it on a probe in ``build/own_ir/probe``: a 40 x 30 um block with
three VDD pin shapes on M6, 30, 3 and 10 um long, each joined by one V6 via to
one M7 strap that is fed at its end, and 0.7 W on the block. ``write_pg_spice``
shows one current sink for the whole instance, on a node of its own that is
tied by 1 mOhm to the middle of every pin shape. The via currents were 16.6,
427.3 and 556.1 mA, so the share of a shape follows the resistance of the grid
behind it, and is neither equal per shape nor in proportion to length.

Cutting the straps in a copy of the partition's LEF therefore does not spread
the current. It only adds more 1 mOhm ties, and all 864 pieces of the table's
VDD straps become shorted through the one sink node. On T30 that model
(``TOP_IR_MODE=cut``, VDD only) gave 7.36 mV (1.05%), below the spread figure,
because the ties carry current across the table.

The check places loads along the straps instead. The run-time copy of each
partition's LEF (``build/own/top_ir/inputs/lef``) loses its VDD and VSS pins
and gains one load cell for each rail, a block whose only pin shape is one
piece of a strap. The script adds every strap to the net as an M6 wire, puts a
load over each piece and gives it the copy's power times the piece's share of
that rail's strap length. A second probe, six loads on one strap, gave six
equal sinks, each tied only to the middle of its own piece.

======================  =======================  ============================
Partition               Straps on each rail      Pieces on each strap
======================  =======================  ============================
``qrr_lane`` (L5)       24 of 86.13 um           8 of 10.766 um
``qrr_table`` (B4)      24 of 380.97 um          36 of 10.583 um
======================  =======================  ============================

Figures on T30
--------------

The run read ``/var/cache/yonne-qrr/T30/final.def``, the partitions' LEFs of
L5 and B4, and the ``instances.tsv`` of the top's whole sign-off run S6 (a
copy kept in ``build/own_ir``), 24.13 mW in 45,669 top cells. The table drew
80.05 mW from its whole run S5. The lane's whole run was under way and had no
report yet, so the lane drew the 28.70 mW of its ``--only power,ir`` run on L5
(``build/signoff/lane_ir``). The call was ``make top-ir`` with these inputs
given as ``TOP_IR_*`` variables, once as the check and once with
``TOP_IR_MODE=point``, which is the sign-off command's model at the same power.

::

   VDD         8.21 mV  1.173 %  pass  at clkbuf_leaf_0__06979_ M1 327.618 387.450
   VSS        14.04 mV  2.006 %  fail  at load_slew28815 M1 393.714 387.720
   VDD_PLL     6.05 mV  0.865 %  pass  at u_pll M1 183.388 28.580
   VSS_PLL     6.05 mV  0.865 %  pass  at u_pll M1 211.388 28.580
   TOP IR FAIL

=========  ===========================  ===========================  ===========================
Rail       Spread (the check)           Point (sign-off model)       Sign-off S6
=========  ===========================  ===========================  ===========================
VDD        8.21 mV, 1.17%, pass,        37.9 mV, 5.41%, fail,        37.8 mV, 5.40%,
           top cell (327.6, 387.5)      ``u_table`` (197.6, 181.0)   ``u_table``
VSS        14.04 mV, 2.01%, fail,       14.0 mV, 2.00%, fail,        12.6 mV, 1.79%,
           top cell (393.7, 387.7)      ``u_lane3`` (344.8, 319.2)   ``u_table``
VDD_PLL    6.05 mV, 0.86%, pass         6.05 mV, 0.86%, pass         12.1 mV, 1.73%
VSS_PLL    6.05 mV, 0.86%, pass         6.05 mV, 0.86%, pass         12.1 mV, 1.73%
=========  ===========================  ===========================  ===========================

Spread, the greatest current in one top segment falls from 8.9 mA (M8 beside
the table's sink node, point model) to 2.5 mA, and the table's worst load lies
5.28 mV below the supply. The VDD miss of S6 is the point model's.

The point model reproduces S6 once the inputs match. S6 gave the lanes no
power, and with the lanes at 0 W (a hand-edited partition table in
``build/own_ir/signoff_like``) the point run gave VDD 37.8 mV (5.40%) and
VSS 12.56 mV (1.79%), both at ``u_table`` (197.6, 181.0), as S6 did. On the
PLL rails S6 solves 6.0 mW, because it adds the limits file's ``macro_mw``
of 3.0 mW for ``qrr_pll`` to the 3.0 mW that ``instances.tsv`` already gives
the PLL from its Liberty leakage. At that power our 6.05 mV would be 12.1 mV,
S6's figure. We count the PLL once.

VSS misses the share in both models. Its feed points span 42 to 358 um in x
and y on the 395.28 um die, where the VDD ones span 17 to 383 um, and its
worst nodes lie in the strip outside that square: 14.04 mV in the north-east
corner, 13.29 mV at the west end of ``u_lane0`` (12.5, 365.1) and 11.58 mV in
the south-west corner. Along the north edge the lanes draw their current
inside that strip.

Failures seen
-------------

The check stopped on each of these inputs, through make (exit 2) or, for
the second and the last, through the helper or the script alone (exit 1):

- The default inputs, while the lane's whole run had no report::

     FAIL no power_mw for qrr_lane in build/signoff/qrr_lane/report.json ([Errno 2] No such file or directory: 'build/signoff/qrr_lane/report.json')

- A lane report without the figure (the ``lane_l5`` run, timing only)::

     FAIL no power_mw for qrr_lane in build/signoff/lane_l5/report.json ('power_mw')

- A copy of the configuration without ``sources.VSS``::

     FAIL build/own_ir/bad_no_vss.toml gives no [power] sources for VSS

- A copy with the first VSS feed point moved 5 um off its M9 strap::

     TOP IR ERROR: feed point M9 53.28 42.0 is on no VSS wire

- The layout ``build/qrr_top/final.def`` while it was being rebuilt, against
  S6's power::

     TOP IR ERROR: 19862 of 45669 powered instances are not in the layout

The VSS miss above also ends the check with exit 2.

Not modelled
------------

The partitions' own grids and power maps are not read. A copy's current
enters its straps evenly by length, although the table's memories draw
62.5 of its 80.05 mW in their own places, and the drop inside a partition
belongs to its own 0.5% share. The loads add no resistance, the bumps and
package none either, and current density is not judged. Power is each run's
workload at TT. The check was run on T30 only, and the lane's figure is that
of its power run on L5, not of a whole run.

Top T37
-------

``make top-ir`` on T37 (M8 and M9 straps at 2.0 um every 10.8 um), with the
top's power from its whole run S9 and the partitions' from S7 (lane, 28.75 mW)
and S8 (table, 80.37 mW):

::

   VDD         9.11 mV  1.301 %  pass  at load_slew44901 M1 393.282 393.390
   VSS        14.39 mV  2.056 %  fail  at load_slew44893 M1 393.282 393.120
   VDD_PLL     0.00 mV  0.000 %  pass  at u_pll M1 183.388 28.580
   VSS_PLL     0.00 mV  0.000 %  pass  at u_pll M1 211.388 28.580
   TOP IR FAIL

The denser straps did not lower the VSS drop: its worst node is the
north-east corner, about 60 um from the nearest VSS bump, outside the square
that the VSS bumps span. The PLL rails read 0 because the PLL's views no
longer carry its 3 mW (the sign-off configuration adds it) and this check
takes the PLL's power from ``instances.tsv`` alone; on T37 the check does not
judge the PLL rails, and the sign-off run's figure stands for them.

Top T42
-------

``make -k top-ir`` on T42 (the bump grids of both rails centred on the die
together, feed points on every strap under a pad, M8 and M9 as on T37), with
the top's power from its whole run S12 and the partitions' from S10 (lane,
28.75 mW) and S11 (table, 80.53 mW). The check now adds the configuration's
macro power, so the PLL's 3 mW is in:

::

   VDD         5.56 mV  0.794 %  pass  at load_slew9167 M1 102.168 386.370
   VSS         4.36 mV  0.622 %  pass  at load_slew9167 M1 102.168 386.640
   VDD_PLL    25.85 mV  3.693 %  fail  at u_pll M1 183.388 28.580
   VSS_PLL    25.85 mV  3.693 %  fail  at u_pll M1 211.388 28.580
   TOP IR FAIL

Both core rails now lie within the top's 1.5% share; the north-east corner,
which had VSS's worst drop (2.06% on T37), is within 10 um of a VSS bump.
The worst nodes sit at the north end of the channel between lanes 0 and 1. The PLL rails read the same
25.85 mV as sign-off's S12 (25.9 mV): the supply straps from the PLL's pins
are 0.544 um wide since T40, against 2 um before, to keep M7's width rule.
