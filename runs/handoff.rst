Hand-off views of top T42
=========================

``make handoff`` ran on the routed top T42 with lane L6 and table B6, each
level's netlist and parasitics taken from its last whole sign-off run (top
S12, lane S13, table S11). The build folder held copies of those layouts and
runs, and the hand-off target read them through its default variables. The
whole target took 45 s on two threads.

::

   qrr_lane: 4 placed, 358225 shapes and 472241 instances of 167 cells, as in build/qrr_lane/final.gds
   qrr_table: 1 placed, 901817 shapes and 1064584 instances of 187 cells, as in build/qrr_table/final.gds
   qrr_pll: 1 placed, abstract (0,0;36,28), 235/0 1, 50/2 14, 50/251 14, 70/2 2, 70/251 2
   qrr_lane   last sign-off run: SIGNOFF PASS
   qrr_table  last sign-off run: SIGNOFF PASS
   qrr_top    last sign-off run: SIGNOFF FAIL
   HANDOFF PASS: 23 views in build/handoff

Every layout and partition view that the target read has the checksum that
the last sign-off run of its level recorded. The top's run S12 failed, so
these views are of the best routed top, not of a signed-off one. In the
Liberty sessions only ``reg_addr[0]`` and ``reg_addr[1]`` were left without
parasitics, two inputs that nothing reads.

The merged GDS that the flow writes holds each library cell's shapes once
for every GDS that held it (three times over for cells used in the top and
in both partitions). The copies lie on top of each other and change no
geometry, so the hand-off GDS compares library cells by their extent and
the partitions by their own shapes and instances.

Hand-off views of the signed-off top T48
----------------------------------------

``make handoff`` ran again in a fresh clone of commit 3315393 on the release
run R1's build (top T48, lane L6, table B6), each level's netlist and
parasitics taken from its whole sign-off run on that build (top S24, lane
S22, table S23), all three SIGNOFF PASS::

   qrr_lane: 4 placed, 358225 shapes and 472241 instances of 167 cells, as in build/qrr_lane/final.gds
   qrr_table: 1 placed, 901817 shapes and 1064584 instances of 187 cells, as in build/qrr_table/final.gds
   HANDOFF GDS PASS: build/handoff/qrr_top.gds
   qrr_lane   last sign-off run: SIGNOFF PASS
   qrr_table  last sign-off run: SIGNOFF PASS
   qrr_top    last sign-off run: SIGNOFF PASS
   HANDOFF PASS: 23 views in build/handoff

These are the views of a signed-off block. None of them is committed.

Hand-off views of release 1.1
-----------------------------

``make handoff`` ran in release run R3's clone of commit 0de9849 and its
build folder (top T50, lane L7, table B7), each level's netlist and
parasitics taken from R3's whole sign-off runs (top S46, lane S44, table
S45), all three SIGNOFF PASS::

   qrr_lane: 4 placed, 353489 shapes and 470709 instances of 187 cells, as in build/qrr_lane/final.gds
   qrr_table: 1 placed, 904135 shapes and 1069849 instances of 191 cells, as in build/qrr_table/final.gds
   qrr_pll: 1 placed, abstract (0,0;36,28), 235/0 1, 50/2 14, 50/251 14, 70/2 2, 70/251 8
   HANDOFF GDS PASS: build/handoff/qrr_top.gds
   qrr_lane   last sign-off run: SIGNOFF PASS
   qrr_table  last sign-off run: SIGNOFF PASS
   qrr_top    last sign-off run: SIGNOFF PASS
   qrr_top.gds             229,302,502 bytes  e63506c4603bac17
   HANDOFF PASS: 23 views in build/handoff

These are the views of release 1.1. None of them is committed.

Hand-off views of release 1.2
------------------------------

``make handoff`` ran in the project's build folder of run R5 at commit
3e5fe05 (top T53, lane L10, table B7), each level's netlist and parasitics
taken from R5's whole sign-off runs (top S52, lane S50, table S51), all three
SIGNOFF PASS. The target took 55 s::

   qrr_lane: 4 placed, 365011 shapes and 481624 instances of 178 cells, as in build/qrr_lane/final.gds
   qrr_table: 1 placed, 904135 shapes and 1069849 instances of 191 cells, as in build/qrr_table/final.gds
   qrr_pll: 1 placed, abstract (0,0;36,28), 235/0 1, 50/2 14, 50/251 14, 70/2 2, 70/251 8
   HANDOFF GDS PASS: build/handoff/qrr_top.gds
   qrr_lane   last sign-off run: SIGNOFF PASS
   qrr_table  last sign-off run: SIGNOFF PASS
   qrr_top    last sign-off run: SIGNOFF PASS
   qrr_top.gds             229,762,430 bytes  a339d4aa4fec3cc5
   HANDOFF PASS: 23 views in build/handoff

These are the views of release 1.2. None of them is committed.

Hand-off views of release 1.3
------------------------------

``make handoff`` ran in the project's build folder of run R7 at commit
332551b (top T62, lane L11, table B7), each level's netlist and parasitics
taken from R7's whole sign-off runs (top S68, lane S66, table S67), all three
SIGNOFF PASS::

   qrr_lane: 4 placed, 364300 shapes and 479852 instances of 181 cells, as in build/qrr_lane/final.gds
   qrr_table: 1 placed, 904135 shapes and 1069849 instances of 191 cells, as in build/qrr_table/final.gds
   qrr_pll: 1 placed, abstract (0,0;36,28), 235/0 1, 50/2 14, 50/251 14, 70/2 2, 70/251 8
   HANDOFF GDS PASS: build/handoff/qrr_top.gds
   qrr_lane   last sign-off run: SIGNOFF PASS
   qrr_table  last sign-off run: SIGNOFF PASS
   qrr_top    last sign-off run: SIGNOFF PASS
   qrr_top.gds             233,373,530 bytes  581014a88d1ea2c6
   HANDOFF PASS: 23 views in build/handoff

These are the views of release 1.3. None of them is committed.

Failures seen
-------------

A missing database and an empty netlist each stopped the target before any
view was written::

   HANDOFF FAIL: input build/qrr_top/absent.odb is missing or empty
   HANDOFF FAIL: input build/scratch/empty.v is missing or empty

On a copy of the hand-off folder with ``qrr_top_tt.lib`` emptied, and the
lane's DEF given in place of the top's, the check failed on both::

   fail build/qrr_lane/final.def is not the build/qrr_top/final.def that the last qrr_top sign-off run judged
   fail view qrr_top_tt.lib is missing or empty
   HANDOFF FAIL: 2 problems

Not checked
-----------

The hand-off GDS was not run through DRC or LVS again. It differs from the
judged ``final.gds`` only by the PLL's outline, pin and label shapes. The
database being newer than the judged DEF was not tried as a failure. The
top's Liberty was not read back into a timing run against the top's own
sign-off figures.
