Idle power of the whole block: T42, L6 and B6
=============================================

``make idle-power`` now sums the routed top with the four lanes and the
table. Each level's idle figure comes from the sign-off command's power check
alone (``make power-run-LEVEL-idle``, ``--only power``) on a copy of its
final layout in our own build folder: top T42, lane L6 and table B6. The idle
run counts over the bench's quiet window (``FIGURE idle_start_ns`` to
``FIGURE idle_end_ns``, 20 us with every partition asleep). The workload
figures come from the power checks of the whole runs on the same layouts
(S12 for T42, S13 for L6, S11 for B6), given as
``POWER_RUN_LEVEL_workload``. Their ``final.def`` hashes match those of the
idle runs, which the script checks. All figures are at the typical corner.

::

   level      copies   idle mW   work mW  ratio %
   qrr_top         1     8.779    19.425    45.19
   qrr_lane        4     0.086    17.420     0.49
   qrr_table       1     0.179    18.020     0.99

   level      group                cells   idle mW   work mW
   qrr_top    clock_root               6     0.009     0.015
   qrr_top    forwarded_clock          1     0.007     0.007
   qrr_top    clock_tree             567     3.420     3.699
   qrr_top    other               191690     5.343    15.703

   sum                   9.301   107.126     8.68  limit 15%, levels qrr_top, qrr_lane, qrr_table
   IDLE POWER PASS

==========================  ==========================  ==========================
Idle ratio                  Before                      After
==========================  ==========================  ==========================
Levels                      lanes (L4) and table (B3)   top T42, lanes L6, table B6
Idle, standard cells        0.485 mW                    9.301 mW
Workload, standard cells    87.42 mW                    107.13 mW
Ratio                       0.55%, FAIL (top missing)   8.68%, PASS
==========================  ==========================  ==========================

The top draws almost all of the idle power. Its own cells stay at 45% of
their workload figure, because the root gates stop only the partitions'
clocks. The top's 4,060 flops (stream slices, control and status registers,
sleep controllers) still see every edge and draw 5.23 mW, nearly all of it
clock-pin power (5.81 mW in the workload). The top's clock tree draws
3.42 mW, since nearly all of its 567 buffers feed those flops and few lie
behind the root gates. The ingress slices draw 1.92 mW idle (2.25 mW in the
workload), the egress slices 1.75 mW (2.02 mW) and the control and status
registers 1.07 mW. The root multiplexer and the five root gates
(``u_core_clock_mux``, ``u_lane*_clock_gate``, ``u_table_clock_gate``) draw
9 uW, and the forwarded clock's port buffer 7 uW. Leakage is 0.13 mW at the
top, 0.34 mW in a lane with its register files and most of the table's idle
figure.

The script takes each level's standard-cell power as ``power_mw`` less
``macro_power_mw`` and ``pad_power_mw``. It checks that the cells in
``power/instances.tsv`` add up to the same figure, that the idle run is
``test=idle`` and counts exactly the quiet window that its own bench log
prints, and that the workload run is ``test=workload`` over its whole length.
It fails when a level of the block has no runs.

Failures seen
-------------

* A copy of the top's idle report with ``power_mw`` raised by 10 mW:
  ``standard cells add up to 8.779 mW in power/instances.tsv against
  18.779 mW; only 2 of 3 levels measured``.
* ``POWER_LEVELS="qrr_lane qrr_table"``: ``no runs given for qrr_top; only
  2 of 3 levels measured``.
* The same runs with ``--limit 8``: ``ratio 8.68% above 8%``.
* The first version of the new test-name check read ``test=idle,`` and
  rejected the idle runs, whose name is ``test=idle +period_ns=6.4``.

Not measured
------------

The workload runs were not repeated in our folder. Their power checks are
those of the whole runs S11, S12 and S13, copied before the top is rebuilt.
In S12 the lane counted by its Liberty only and the table with its own run,
but the script subtracts every macro's power, so the top's cell figure does
not depend on it. The lane's power is that of ``u_lane0`` and counts for all
four copies. Glitch power is left out, as the check notes. The PLL's 3 mW is
macro power and is not part of the ratio. The idle runs took 24 minutes (top), 31 minutes (lane, beside the
top's run, on one core) and 27 minutes (table), most of it compiling the
bench's netlist file on one thread.

Idle power of the whole block: T48, L6 and B6
---------------------------------------------

``make idle-power`` with the idle runs ``make power-run-LEVEL-idle`` on the
release run R1's build (T48, L6, B6) and the workload figures of the whole
runs S24, S22 and S23 on the same build (``make idle-power-signoff`` runs the
same steps inside ``make signoff``)::

   level      copies   idle mW   work mW  ratio %
   qrr_top         1     8.469    20.464    41.38
   qrr_lane        4     0.086    17.420     0.49
   qrr_table       1     0.179    17.894     1.00

   level      group                cells   idle mW   work mW
   qrr_top    clock_root               7     0.008     0.019
   qrr_top    forwarded_clock          1     0.007     0.007
   qrr_top    clock_tree             360     3.113     3.132
   qrr_top    other               194312     5.340    17.307

   sum                   8.991   108.041     8.32  limit 15%, levels qrr_top, qrr_lane, qrr_table
   IDLE POWER PASS

Against T42 (8.68%), the top's clock tree has 360 buffers where it had 567
and draws 3.11 mW idle (3.42 mW); the rest of the top is as before.

Release 1.1: T50, L7 and B7
---------------------------

``make idle-power-signoff`` inside release run R3, with the workload figures
of its whole runs S46, S44 and S45::

   level      copies   idle mW   work mW  ratio %
   qrr_top         1     8.497    21.097    40.28
   qrr_lane        4     0.101    17.605     0.57
   qrr_table       1     0.171    18.310     0.93

   level      group                cells   idle mW   work mW
   qrr_top    clock_root               6     0.011     0.020
   qrr_top    forwarded_clock          1     0.007     0.007
   qrr_top    clock_tree             335     2.883     2.905
   qrr_top    other               194572     5.596    18.164

   sum                   9.070   109.828     8.26  limit 15%, levels qrr_top, qrr_lane, qrr_table
   IDLE POWER PASS

Mended RTL: T53, L10 and B7
---------------------------

``make idle-power-signoff`` inside run R5, with the workload figures of its
whole runs S52, S50 and S51::

   level      copies   idle mW   work mW  ratio %
   qrr_top         1     8.901    21.347    41.70
   qrr_lane        4     0.120    18.280     0.66
   qrr_table       1     0.171    18.370     0.93

   level      group                cells   idle mW   work mW
   qrr_top    clock_root               6     0.008     0.017
   qrr_top    forwarded_clock          1     0.007     0.007
   qrr_top    clock_tree             375     3.281     3.301
   qrr_top    other               192393     5.605    18.021

   sum                   9.553   112.835     8.47  limit 15%, levels qrr_top, qrr_lane, qrr_table
   IDLE POWER PASS

RF-5 and the budgets in the top's flow: T62, L11 and B7
-------------------------------------------------------

``make idle-power-signoff`` inside run R7, with the workload figures of its
whole runs S68, S66 and S67::

   level      copies   idle mW   work mW  ratio %
   qrr_top         1     8.341    20.621    40.45
   qrr_lane        4     0.109    18.277     0.60
   qrr_table       1     0.171    18.368     0.93

   level      group                cells   idle mW   work mW
   qrr_top    clock_root               7     0.010     0.020
   qrr_top    forwarded_clock          1     0.008     0.008
   qrr_top    clock_tree             322     2.670     2.691
   qrr_top    other               196828     5.653    17.902

   sum                   8.948   112.099     7.98  limit 15%, levels qrr_top, qrr_lane, qrr_table
   IDLE POWER PASS
