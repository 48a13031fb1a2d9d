Idle power, partitions only
===========================

``make power-run-qrr_lane-idle`` and ``power-run-qrr_lane-workload`` ran the
sign-off command's power check alone on the routed lane
(``build/qrr_lane/final.def``, the same layout in both runs) with the top's
bench, ``u_lane0`` as its final netlist with parasitics and the rest of the
design as RTL, at the typical corner. The idle window was 6,676.4 to
26,676.4 ns of the ``idle`` run, in which every partition is asleep. The
workload counts over its whole run (101.8 us).

==========================  ===========  ============
Figure (mW)                 ``idle``     ``workload``
==========================  ===========  ============
power                       1.744        28.792
macros                      1.658        11.331
standard cells              0.086        17.460
of which clock              0.002        3.607
of which sequential         0.024        8.596
of which combinational      0.061        5.258
leakage, cells and macros   0.344        0.317
==========================  ===========  ============

With the lane's clock stopped at its root gate, its cells draw only leakage.
The same two runs on the routed table (``build/qrr_table/final.def``) gave
0.141 mW idle against 17.576 mW of standard cells (80.09 mW in all with its
16 macros). ``make idle-power`` still fails, because the top has no runs::

   qrr_lane        4     0.086    17.460     0.49
   qrr_table       1     0.141    17.576     0.80
   sum                   0.485    87.417     0.55  limit 15%, levels qrr_lane, qrr_table
   IDLE POWER FAIL: build/own/power/qrr_top-idle/report.json is missing

The idle figure of the whole block is not known from these 0.55%. The top's slices,
control registers, sleep controllers and its ungated clock tree keep running
in idle and are likely most of it. The workload run took 25 minutes on two
threads, most of it compiling the bench. The idle run took 37 minutes, since
it was paused while the flat sessions ran.

Failures seen
-------------

The first idle run passed the bench the lane's own clock period and failed
on it (see *IR sum, first attempt*). The script itself failed on the
workload run given as its own idle run (ratio 100%) and on a limit
tightened to 0.4%::

   IDLE POWER FAIL: ratio 0.49% above 0.4%

Each power check also reports ``fail pending/*``, because
``signoff/pending`` still lists ``qrr_*:power`` while the power check now
passes. The script leaves that bookkeeping item out and judges the others.
