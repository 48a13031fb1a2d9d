Floorplan targets on the final partitions
=========================================

``make final-floorplan-qrr_lane`` and ``final-floorplan-qrr_table`` ran the
floorplan check on the routed partitions (``build/qrr_lane/final.def`` and
``build/qrr_table/final.def``, the layouts that the lane's whole sign-off run
and the flat timing read). The wrapper took 40,771 fill and decap cells out
of the lane and 89,602 out of the table before the check.

=====================  ==================================  ==================================
Item                   ``qrr_lane``                        ``qrr_table``
=====================  ==================================  ==================================
Utilization            54.8% (target 54%), FAIL            52.1% (target 52%), FAIL
With hold buffers      55.4%                               53.4%
Cell area              5,590.6 um² cells and taps,         6,806.8 um² cells and taps,
                       468.2 um² macros                    18,258.2 um² macros
Aspect                 1:1.48 (88.29 x 130.41 um), pass    (none)
SLVT share             1,687 of 35,948 cells, 4.7%, pass   4,801 of 47,098 cells, 10.2%, pass
Keep-outs, pins,       pass                                pass
orientation, scan,
layers
=====================  ==================================  ==================================

Both utilization items fail only on the check's rule that a layout may not
lie above its target. That rule was written for placed layouts, whose hold
buffers are still to come. The routed lane holds its clock tree and hold
buffers and lies 0.8 points above 54%, the table 0.1 points above 52%, and
both lie inside the 3 points that the check allows for the projection. The
"with hold buffers" figure counts five buffers for each driven macro input a
second time on a layout that already has them, so it overstates the final
figure.

``make final-floorplan-qrr_top`` ran on the top's routed layouts of runs
T16 and T19 (``final.def``, 161,379 fill and decap cells left out of T19).
With the floorplan check as it stood first, T16 met every target. The check
was then extended to fail a flop that its exclusions keep off the chains
(the first stages of synchronizers) yet lies on one, and with that version
both T16 and T19 fail the chains item:

==================  ================================================
Item                ``qrr_top``, run T19
==================  ================================================
Outline             395.28 x 395.28 um, square
Channels            widest 10.21 um between the 5 partitions (limit 12 um)
PLL                 no object within its 8 um halo, south edge at 1.08 um,
                    0.25 um off the centre
Scan                4,032 scan flops, 8 chains of 504, 2 lock-up latches,
                    FAIL: the chain from ``scan_in[42]`` holds the first
                    stages of ``u_ref_target.u_req_sync``,
                    ``u_pll_config.u_lock_sync``,
                    ``u_reg_port.u_core_ack_sync`` and
                    ``u_reg_port.u_core_reset_sync``, among others
Layers              no shape above M7 (signals) or M9 (supplies)
SLVT share          6,605 of 37,698 cells, 17.5% (limit 25%)
==================  ================================================

The SLVT shares of the three levels, 4.7%, 10.2% and 17.5%, are all within
the 25% cap.


Final layouts of the second pass
--------------------------------

``make final-floorplan-qrr_lane``, ``-qrr_table`` and ``-qrr_top`` on the
routed lane L5, table B4 and top T30 (the check's own output):

=====================  ==========================  ==========================  ==========================
Item                   ``qrr_lane`` (L5)           ``qrr_table`` (B4)          ``qrr_top`` (T30)
=====================  ==========================  ==========================  ==========================
Utilization            54.9% (target 54%), FAIL    52.1% (target 52%), FAIL    (none)
With hold buffers      55.4%                       53.5%                       (none)
Aspect, outline        1:1.48, pass                (none)                      395.28 um square, pass
Channels               (none)                      (none)                      widest 10.21 um, pass
PLL halo and place     (none)                      (none)                      pass
Scan                   8 chains of 892 to 893,     10 chains of 804 to 805,    8 chains of 502 to 503,
                       pass                        pass                        2 lock-up latches, no
                                                                               excluded flop, pass
Layers                 pass                        pass                        pass
SLVT share             4.4%, pass                  6.3%, pass                  14.4%, pass
=====================  ==========================  ==========================  ==========================

The utilization items fail only on the rule that a layout may not lie above
its target: the routed lane lies 0.9 points above 54% and the table 0.1
points above 52%, both within the 3 points that the check allows. The
outlines are frozen as they are (see the specification, RTL freeze). T28,
the top before the root clock region, passed the same items.

Final layouts L6, B5 and T37
----------------------------

``make -k final-floorplan`` on the layouts of the third pass (whole runs S7
and S8, and the top of run S9):

=====================  ==========================  ==========================  ==========================
Item                   ``qrr_lane`` (L6)           ``qrr_table`` (B5)          ``qrr_top`` (T37)
=====================  ==========================  ==========================  ==========================
Utilization            54.8% (target 54%), FAIL    52.7% (target 52%), FAIL    (none)
With hold buffers      55.4%                       54.1%                       (none)
Aspect, outline        1:1.48, pass                (none)                      395.28 um square, pass
Channels               (none)                      (none)                      widest 10.21 um, pass
PLL halo and place     (none)                      (none)                      pass
Scan                   8 chains of 892 to 893,     10 chains of 804 to 805,    8 chains of 502 to 503,
                       pass                        pass                        2 lock-up latches, pass
Layers                 pass                        pass                        pass
SLVT share             4.8%, pass                  8.7%, pass                  34.2%, FAIL
=====================  ==========================  ==========================  ==========================

The top's SLVT share rose from 14.4% (T30) to 34.2% (12,259 of 35,882
cells): its repairs now price area low against period and size nothing
down, and they chose SLVT buffers. No top run since limits them to LVT; the
miss stands in the pending list.

Final layouts L6, B6 and T42
----------------------------

``make final-floorplan-qrr_lane``, ``-qrr_table`` and ``-qrr_top`` on the
layouts of the fourth pass (the lane's whole run S10, the table's rebuild
with its rows' keep-out at 2.27 um, and the top with the slices halfway and
the ECO stage):

=====================  ==========================  ==========================  ==========================
Item                   ``qrr_lane`` (L6)           ``qrr_table`` (B6)          ``qrr_top`` (T42)
=====================  ==========================  ==========================  ==========================
Utilization            54.8% (target 54%), FAIL    52.9% (target 52%), FAIL    (none)
With hold buffers      55.4%                       54.3%                       (none)
Aspect, outline        1:1.48, pass                (none)                      395.28 um square, pass
Channels               (none)                      (none)                      widest 10.21 um, pass
PLL halo and place     (none)                      (none)                      pass
Scan                   8 chains of 892 to 893,     10 chains of 804 to 805,    8 chains of 502 to 503,
                       pass                        pass                        2 lock-up latches, pass
Layers                 pass                        pass                        pass
SLVT share             4.8%, pass                  13.2%, pass                 12.1%, pass
=====================  ==========================  ==========================  ==========================

With the slices halfway along the streams the top's repairs need far fewer
SLVT buffers, and its share fell from 34.2% (T37) to 12.1% (4,179 of 34,450
cells). The ECO stage's threshold recovery by slack found it under its 24%
aim on T40 and T42 and swapped nothing, so it was taken out of the stage. The table's utilization rose by 0.2 points with B6's
rows. Both partitions still fail only on the rule that a routed layout may
not lie above its target.

Utilization at placement: L6, B6 and T42
----------------------------------------

The utilization target sizes an outline at placement, with the hold buffers
projected, and does not bound the routed layout (*Yonne-QRR floorplan*,
section Outlines). The check had judged the routed partitions by the placed
rule, so both failed although their outlines were sized as planned. The rule
now runs the floorplan check on each partition's placed DEF
(``build/LEVEL/placed.def``, written by the same flow run as ``final.def``)
and takes its utilization item as the verdict. The final DEF reports its
utilization as information and is judged on every other item.

``make final-floorplan-qrr_lane``, ``-qrr_table`` and ``-qrr_top`` ran on
copies of lane L6, table B6 and top T42 in our own build folder::

   PASS utilization            placed 52.0%, with 780 hold buffers 52.5%, target 54% within 3 points
   INFO utilization            routed 54.8%, target 54% judged on the placed layout
   PASS utilization            placed 51.3%, with 9120 hold buffers 52.7%, target 52% within 3 points
   INFO utilization            routed 52.9%, target 52% judged on the placed layout

=====================  ==========================  ==========================
Utilization            Before                      After
=====================  ==========================  ==========================
Lane L6                routed 54.8%, FAIL          placed 52.0%, with hold
                                                   buffers 52.5%, PASS
                                                   (routed 54.8%)
Table B6               routed 52.9%, FAIL          placed 51.3%, with hold
                                                   buffers 52.7%, PASS
                                                   (routed 52.9%)
=====================  ==========================  ==========================

Every other item passed on the three final layouts with the same figures as
in the previous section, and the top has no utilization target. All three
rules now pass.

The changed rule was seen to fail on a doctored copy of the lane's placed
DEF that holds 1,000 more ``SDFHx1_ASAP7_75t_L`` (given as
``PLACED_DEF_qrr_lane``)::

   FAIL utilization            placed 55.3%, with 780 hold buffers 55.8%, target 54% within 3 points

The check cannot tell whether a placed DEF is the one that its final DEF was
routed from. Both files are written into the level's build folder by one
flow run, and a placed DEF from another run of the same outline would pass
unnoticed.

Final top T45
-------------

``make final-floorplan-qrr_top`` on the final DEF of T45, the DEF that the
whole run S15 judged (same checksum), with the abstracts of L6 and B6:

::

   PASS chains                 8 chains (planned 8) over 4023 of 4023 scan flops, 2 lock-up latches
   PASS chain_balance          lengths 502 to 503, spread 0.2%, limits 1000 flops and 10%
   PASS slvt_share             4638 of 40960 cells SLVT, 11.3%, limit 25%
   qrr_top: every floorplan and scan target met

The square, the channels (widest 10.21 um), the keep-outs, the PLL's halo
and place, the pin sides, the macros' orientation, full scan and the routing
layers pass as on T42. The SLVT share fell from 12.1% to 11.3%.

``make scan-shift-qrr_top`` then ran on the final layouts instead of the
placed ones: a scratch build folder held links named ``placed.def`` to the
final DEFs of T45, L6 and B6 (each the DEF of its level's last whole run),
and the simulator ran with two threads. The trace found 8 lane chains of 892
or 893 flops, 10 table chains of 804 or 805 and the top's 8 chains of 502 or
503, 16 of them inverting (every chain of odd length). The simulation
passed::

   chain scan_in[42] -> scan_out[42] length 502 pass: 1293 bits unloaded
   chain scan_in[49] -> scan_out[49] length 503 pass: 1292 bits unloaded
   SCAN SHIFT PASS: 50 chains, 40616 flops, 1795 shifts

Not checked: the trace does not report which chain holds the lock-up
latches. The chain from ``scan_in[42]`` starts on the reference tree and
ends on the core's, and the latches feed a register port flop and an
ingress slice flop, which places both in it, but that was read from the
netlist by hand.

Release 1.1: L7, B7 and T50
---------------------------

``make final-floorplan`` inside release run R3: every item passes at every
level. The lane is placed at 52.2 % (52.7 % with its 780 hold buffers) and
routed at 55.3 %, the table at 51.3 % (52.7 % with 9,120 hold buffers) and
52.9 %; the SLVT share is 7.9 % of the lane's cells, 12.8 % of the table's
and 9.0 % of the top's; the chains are 8 (lane, 892 to 893 flops), 10
(table, 804 to 805) and 8 (top, 502 to 503, two lock-up latches); the top's
widest channel is 10.21 um.

Mended RTL: L10, B7 and T53
---------------------------

``make final-floorplan`` inside run R5: every item passes at every level.
The lane is placed at 53.0 % (53.5 % with its 780 hold buffers) and routed
at 56.2 %, the table at 51.3 % (52.7 % with 9,120 hold buffers) and 52.9 %;
the SLVT share is 11.3 % of the lane's cells, 12.8 % of the table's and
12.2 % of the top's; the chains are 8 (lane, 910 to 911 flops over 7,282),
10 (table, 804 to 805) and 8 (top, 503 to 504 over 4,029, two lock-up
latches); the top's widest channel is 10.21 um.

RF-5 and the budgets in the top's flow: L11, B7 and T62
-------------------------------------------------------

``make final-floorplan`` inside run R7: every item passes at every level.
The lane is placed at 53.1 % (53.6 % with its 780 hold buffers) and routed
at 56.5 %, the table at 51.3 % (52.7 % with 9,120 hold buffers) and 52.9 %;
the SLVT share is 8.3 % of the lane's cells, 12.8 % of the table's and
13.4 % of the top's; the chains are 8 (lane, 910 to 911 flops over 7,282),
10 (table, 804 to 805) and 8 (top, 503 to 504 over 4,029, two lock-up
latches); the top's widest channel is 10.21 um.
