IR sum, first attempt
=====================

``make ir-sum`` could not give a sum yet, and fails. Three things stand in
the way, and one figure was measured.

No bump sources at the top
--------------------------

``signoff/qrr_top.toml`` has no ``[power] sources``, so the top's sign-off
run would feed its grid over all its M9 pins rather than from the 50 um bump
grids of the floorplan, and its drop would mean little. The check says so::

   FAIL bumps      signoff/qrr_top.toml gives no [power] sources for VDD
   FAIL bumps      signoff/qrr_top.toml gives no [power] sources for VSS
   FAIL bumps      signoff/qrr_top.toml gives no [power] sources for VDD_PLL
   FAIL bumps      signoff/qrr_top.toml gives no [power] sources for VSS_PLL

The grid part of the script was tried on two made-up configurations in
``build/own/``: 64 bumps a rail of two feed points each on a 50 um pitch,
``VSS`` offset by 25 um in both directions, passed, and the same with
``VSS`` offset in one direction only failed::

   FAIL bumps      VSS bumps stand 25.0 to 25.0 um from the nearest VDD bump, expected 35.4 um (half a pitch in both directions)

The partitions' power ran the core 6.8 times too fast
------------------------------------------------------

The IR check needs the workload's power. A partition's configuration runs
the top's bench with ``+period_ns`` set to the partition's clock, 0.941 ns,
and the bench takes that as the period of ``ref_clk``, so the PLL model ran
the core at 138.5 ps. The first idle power run of the lane failed on it::

   fail period/clk: the workload test=idle runs clk at 0.13853 ns, and the mode func signs it off at 0.94118 ns

The whole sign-off runs of the lane and the table read the same
configuration, so their power and IR checks will fail the same way. Our
runs pass ``+period_ns=6.4`` ahead of it, and the lane then ran at
0.94118 ns.

The lane's own drop
-------------------

``make power-run-qrr_lane-workload`` (the sign-off command with
``--only power,ir`` on ``build/qrr_lane/final.def``) gave, at the workload's
28.79 mW at TT (17.46 mW of it standard cells, 11.33 mW the two register
files):

=====  =========  ==========================================  =====================
Rail   Drop       Worst                                       Lane's share
=====  =========  ==========================================  =====================
VDD    1.052%     7.37 mV at ``u_buffer_high.u_macro``        0.5%, exceeded
VSS    1.061%     7.43 mV at ``u_buffer_high.u_macro``        0.5%, exceeded
=====  =========  ==========================================  =====================

The lane is fed over its 24 M6 pin shapes of each rail. Its worst drop lies
at the register file in the north-east corner and is already twice the
partition's share, so with the top at its 1.5% the sum would be 2.55% on
both rails.

The table's own drop, from ``make power-run-qrr_table-workload`` at its
workload's 80.09 mW, is 0.813% on VDD (5.69 mV) and 0.767% on VSS (5.37 mV),
both at ``clkbuf_4_2__f_clk`` (159.7, 45.6), also above the 0.5% share.

Not run
-------

The top's drop. The top has neither bump sources nor a power run.

Second pass: top S6 with bump sources, lane L5 and table B4
-----------------------------------------------------------

``make ir-sum IR_RUN_qrr_top=build/signoff/qrr_top
IR_RUN_qrr_lane=build/signoff/lane_ir IR_RUN_qrr_table=build/signoff/qrr_table``
read the top's whole run S6 (bumps as sources), the lane's ``--only
power,ir`` run on L5 and the table's whole run S5:

=======  ==========  ========  ========  ========  =======
Rail     Where       Top %     Own %     Sum %     Verdict
=======  ==========  ========  ========  ========  =======
VDD      lanes       0.070     0.569     0.639     pass
                     to 0.100            to 0.669
VSS      lanes       0.015     0.593     0.608     pass
                     to 0.035            to 0.628
VDD      u_table     5.455     0.598     6.052     fail
VSS      u_table     1.788     0.746     2.534     fail
VDD_PLL  top         1.730     (none)    1.730     pass
VSS_PLL  top         1.730     (none)    1.730     pass
=======  ==========  ========  ========  ========  =======

The top's own drop lies almost all at the table, and on VDD three times as
far as on VSS, although the grid is the same for both nets; the cause is not
found yet. The check also fails the bumps: the feed points are snapped to the
nearest M8 and M9 straps of each net, up to 10.8 um from the bump's place on
the 50 um grid, so the bump places that the check derives from them stand 4 to
47 um apart, and the VSS ones 20.7 to 37.5 um from the nearest VDD one, where
35.4 um is planned.

Fifth pass: top S15 with lane S13 and table S11
-----------------------------------------------

``make ir-sum`` with ``IR_RUN_qrr_top``, ``IR_RUN_qrr_lane`` and
``IR_RUN_qrr_table`` pointed at the whole runs S15 (T45), S13 (L6) and S11
(B6) passes. The bumps were grouped from the feed points as 63 for VDD (932
points), 64 for VSS (860) and one of four points for each PLL rail. The
top's solve draws 216.0 mW on each core rail, against 195.5 mW for the
partition copies by their own runs.

::

   VDD      u_lane0      0.265   0.309   0.574   2.00  2.16 mV at u_buffer_low.u_macro  pass
   VSS      u_lane0      0.223   0.318   0.540   2.00  2.22 mV at clkbuf_macro_0  pass
   VDD      u_table      0.191   0.323   0.514   2.00  2.26 mV at clkbuf_5_2__f_clk  pass
   VDD      top          0.738   0.000   0.738   2.00  5.16 mV at load_slew10188  pass
   VSS      top          0.702   0.000   0.702   2.00  4.91 mV at clock_trunk_u_lane0_0  pass
   VDD_PLL  top          0.923       -   0.923   2.00  6.46 mV at u_pll  pass
   IR SUM PASS

The other lanes sum to 0.431 to 0.555% on VDD and 0.459 to 0.539% on VSS,
and the table to 0.478% on VSS. Each level also meets its own share: the
lane 0.309% and 0.318% and the table 0.323% and 0.297% against 0.5%, the
top 0.923% at most against 1.5%. The PLL's own drop is in no run.

S24, S22 and S23 (T48, L6, B6)
------------------------------

``make ir-sum`` on the whole runs S24 (top), S22 (lane) and S23 (table):
IR SUM PASS. The worst sums are VDD 0.873%, VSS 0.734% and the PLL's rails
0.923%, each at the top, whose own drop is now largest at the lane repeaters
under lane 1 (6.11 mV at ``lane_repeater_u_lane1_654``; 0.54% on T47). At the
partitions' copies the sums are at most 0.548% (VSS, lane 3) and 0.504% (VDD,
the table).

Release 1.1: S46, S44 and S45 (T50, L7, B7)
-------------------------------------------

``make ir-sum`` inside release run R3::

   rail     where        top %   own %   sum %  limit  worst
   VDD      u_lane0      0.255   0.394   0.649   2.00  2.76 mV at clkbuf_macro_0  pass
   VSS      u_lane0      0.233   0.295   0.528   2.00  2.07 mV at u_buffer_low.u_macro  pass
   VDD      u_table      0.182   0.464   0.646   2.00  3.25 mV at clkbuf_4_1__f_clk  pass
   VSS      u_table      0.192   0.416   0.608   2.00  2.91 mV at clkbuf_4_1__f_clk  pass
   VDD      top          0.822   0.000   0.822   2.00  5.75 mV at lane_repeater_u_lane1_624  pass
   VSS      top          0.676   0.000   0.676   2.00  4.73 mV at lane_repeater_u_lane3_1426  pass
   VDD_PLL  top          0.923       -   0.923   2.00  6.46 mV at u_pll  pass
   VSS_PLL  top          0.923       -   0.923   2.00  6.46 mV at u_pll  pass
   IR SUM PASS

(lanes 1 to 3 left out here; their sums lie between 0.449 and 0.633 %.)

Mended RTL: S52, S50 and S51 (T53, L10, B7)
-------------------------------------------

``make ir-sum`` inside run R5::

   rail     where        top %   own %   sum %  limit  worst
   VDD      u_lane0      0.261   0.311   0.572   2.00  2.18 mV at output1175  pass
   VSS      u_lane0      0.238   0.326   0.564   2.00  2.28 mV at output1107  pass
   VDD      u_table      0.182   0.464   0.646   2.00  3.24 mV at clkbuf_4_1__f_clk  pass
   VSS      u_table      0.192   0.416   0.608   2.00  2.91 mV at clkbuf_4_1__f_clk  pass
   VDD      top          0.836   0.000   0.836   2.00  5.85 mV at lane_repeater_u_lane1_624  pass
   VSS      top          0.690   0.000   0.690   2.00  4.83 mV at lane_repeater_u_lane3_1426  pass
   VDD_PLL  top          0.923       -   0.923   2.00  6.46 mV at u_pll  pass
   VSS_PLL  top          0.923       -   0.923   2.00  6.46 mV at u_pll  pass
   IR SUM PASS

(lanes 1 to 3 left out here; their sums lie between 0.433 and 0.564 %.)

RF-5 and the budgets in the top's flow: S68, S66 and S67 (T62, L11, B7)
-----------------------------------------------------------------------

``make ir-sum`` inside run R7::

   rail     where        top %   own %   sum %  limit  worst
   VDD      u_lane0      0.261   0.440   0.701   2.00  3.08 mV at clkbuf_macro_0  pass
   VSS      u_lane0      0.238   0.327   0.565   2.00  2.29 mV at output1174  pass
   VDD      u_table      0.182   0.464   0.646   2.00  3.24 mV at clkbuf_4_1__f_clk  pass
   VSS      u_table      0.192   0.416   0.608   2.00  2.91 mV at clkbuf_4_1__f_clk  pass
   VDD      top          0.835   0.000   0.835   2.00  5.85 mV at lane_repeater_u_lane1_626  pass
   VSS      top          0.704   0.000   0.704   2.00  4.93 mV at lane_repeater_u_lane1_641  pass
   IR SUM PASS

(lanes 1 to 3 and the PLL's rails left out here; the lanes' sums lie
between 0.483 and 0.684 %, the PLL's rails at 0.923 %.) The lane's own
drop rose from 0.311 to 0.440 % on VDD with L11, within its 0.5 % share.
