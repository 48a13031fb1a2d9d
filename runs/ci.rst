CI wall time
============

``make ci`` is the test command that ``.ci/run`` calls. It aims at 20
minutes. Run C1 timed its parts one at a time from an empty build folder, and
run C2 timed the whole of ``.ci/run`` from a fresh clone after the changes
below. Both ran on a shared 15-core machine, held to 4 threads.

======  ===========================================  ============  =============================
Run     What                                         Wall time     Threads
======  ===========================================  ============  =============================
C1      ``make ci-function`` (sign-off ``-j 4``)     75 min 24 s   4
C1      ``make ci-flow``                             55 s          3, beside ``ci-function``
C2      ``.ci/run``, fresh clone, empty build        41 min 30 s   4 cores (``taskset``), of 15
======  ===========================================  ============  =============================

C1: the bench is compiled three times in a row
----------------------------------------------

The function checks (lock, design, bench, coverage and mutants) took 75
minutes, and the layout side (the lane's synthesis, placement, equivalence
proof and floorplan check) under a minute. The sign-off command builds the
bench three times, for the bench runs, for line coverage and for the mutants.
At ``-j 4`` it compiled them one after another::

   coverage/line0   10:56:23 to 11:19:49
   bench            11:19:49 to 11:42:52
   mutants/bench0   11:42:52 to 12:05:43

Each build is held up by one file, ``Vbench_qrr_tb__6.cpp`` (18 MB), which
compiles on one core for about 23 minutes while the rest of the build is done
in the first minute. That file is the bench's main ``initial`` block: the
simulator inlines every task of ``qrr_tb`` into it, which gives one coroutine
of 250,000 lines. The runs themselves are short. The bench runs and
coverage took under a minute, and the 108 mutant runs 5.5 minutes.

Before the change, ``make ci`` ran its four parts in series: the function
checks, then the lane's flow, then the table's placement, the views, the
top's synthesis and the three early sign-off runs, then the lane's scan shift
and the four-state check. The serial sum of C1's figures and C2's layout side
is about 85 minutes on 4 threads. The whole serial target was not timed.

Changes
-------

* ``make ci`` runs ``ci-function``, ``ci-flow``, ``ci-early`` and
  ``ci-own`` as one graph under ``make -j CI_JOBS`` (``nproc`` unless set),
  with ``--keep-going`` so that every check reports. It fails if any of them
  fails. The table's placement, the views and the top's synthesis run beside
  the lane's flow. Each level's early sign-off starts as soon as its own
  placement or netlist is there, and the scan shift and four-state checks
  start once the lane is placed and the top synthesized.
* The function checks run with ``-j 12``. At that setting the sign-off
  command compiles the three builds side by side (seen in a probe, three
  compilers at once), so their 23 minutes are paid once.
* ORFS is called with ``-j 1``. Under a parallel make it asked for
  ``2_1_floorplan.sdc``, which no rule names, before the floorplan step had
  written it, and both placements failed in the first attempt at C2.
* ``.ci/run`` sets ``FLOW_HOME``, ``PDK_ROOT``, ``TMPDIR`` and
  ``QT_QPA_PLATFORM`` itself, installs ``make``, ``python3``, ``perl`` and
  ``patch`` where they are missing, and prints the cores and the wall time.

Nothing was dropped. Every bench run, the 50 drawn mutants, coverage, the
lane's flow with its hard checks, the equivalence proof, the floorplan and
scan check, the three early sign-off runs, the scan shift and both
four-state runs are still in ``make ci``.

C2: the whole of CI from a fresh clone
--------------------------------------

``.ci/run`` ran from a fresh clone of commit 09c8f2b with an empty build
folder, an empty ``HOME`` and only ``PATH`` in its environment, held by
``taskset`` to 4 of the machine's 15 cores (so ``nproc`` and ``CI_JOBS``
were 4), at the same time as other engineers' sign-off runs. Every check
passed and it ended with ``ci: exit 0 after 2490 s``.

==================================================  ==================
Part                                                Finished after
==================================================  ==================
Lane synthesized, placed, equivalence proved        2 min 5 s
Table placed, top synthesized on the placed views   5 min 38 s
Early sign-off of the lane, top and table           7 to 9 min 17 s
Scan shift of the lane, four-state RTL and netlist  8 min 58 s
Bench builds (bench, mutants, coverage), together   33 to 36 min
Function checks and all of CI                       41 min 30 s
==================================================  ==================

The three bench builds now overlap, so CI takes about one build and the
runs, not three builds. It is still over 20 minutes. The three compilers
shared 4 cores with the layout side for the first 9 minutes and with other
users' jobs, and each took 31 to 36 minutes where C1's took 23. With a free
core for each build the same graph would take one build (about 23 minutes)
and the runs (about 6), near 30 minutes, whatever the core count. Only a
smaller main block of the bench, whose tasks are inlined into one function,
would bring that below 20 minutes, and the bench was not changed here.

The lock check was N/A in the clone, which has no copy of the locked limits
beside it. It passed in C1.

C3 ran ``.ci/run`` the same way (a fresh clone, an empty HOME, four of the 15
cores) on commit 26e9a22, the commit after the top's fifth pass, while a
whole sign-off run of the top held most of the machine: exit 0 after
2,368 s (39.5 min).

C4 ran ``.ci/run`` the same way (a fresh clone, an empty HOME, four of the 15
cores) on commit a94393e, with the reset and crossing runs now in the bench,
while the whole sign-off run S16 of the top held most of the machine: exit 0
after 3,621 s (60.4 min). The bench's builds ran beside S16's own three
builds of the same bench, so this says little about the time on a free
machine; 20 minutes is still not reached.

C5 ran ``.ci/run`` from a fresh clone of commit f74f49e with an empty HOME,
held to three of the 15 cores (``CI_JOBS=3``), while the release run R1 held
most of the machine. It failed: ``ci: exit 2 after 3645 s``. Everything but
coverage passed (the lane's flow, equivalence, the floorplan and scan check,
the three early runs, scan shift, both four-state runs, and the bench and
mutants in the function checks); the sign-off command stopped the coverage
build after its 60-minute limit (``make had not finished after 60
minutes``), with the instrumented main block still compiling on a starved
core. This is a real miss of CI on three cores beside another large run,
and it stays on record. Its cause is the same single-file compile as in C1:
the bench's main block, with every task inlined into it, compiles on one
core.

C7 ran ``.ci/run`` the same way (a fresh clone, an empty HOME, four of the 15
cores) on commit 8b831f9, where each bench run goes on in a process of its
own, while the lane's whole sign-off run S22 held most of the machine: every
check passed and it ended with ``ci: exit 0 after 1176 s`` (19.6 minutes).
The function checks' three builds of the bench no longer wait on one file:
coverage passed after 698 s, the bench runs after 722 s and the mutants after
1,174 s of the sign-off run. Nothing was dropped: every bench run, the 50
drawn mutants, coverage and the layout side are still in ``make ci``. The 20
minutes aimed at are met, on one run beside another large one.

C8 ran ``.ci/run`` the same way (a fresh clone, an empty HOME, four of the 15
cores, the rest of the machine mostly idle but for the hand-off build) on
commit 6db5089, the records of the signed-off layouts: every check passed and
it ended with ``ci: exit 0 after 1149 s`` (19.2 minutes).

C9 ran ``.ci/run`` the same way (a fresh clone, an empty HOME, four of the 15
cores) on commit 6ed8b46, with the derived port budgets and the north clock
run, beside the release runs S29 and S30: every check passed and it ended
with ``ci: exit 0 after 913 s`` (15.2 minutes).

C10 ran it the same way on commit 74af0fe, the head after the eighth pass's
records, with the machine otherwise idle: every check passed and it ended
with ``ci: exit 0 after 1073 s`` (17.9 minutes).


C11 ran it the same way on commit f356cce, the head after the ninth pass's
records and the flat clock arrival report, beside the release run S49 on
ten other cores: every check passed and it ended with ``ci: exit 0 after
922 s`` (15.4 minutes).

C12 ran it the same way on commit 9e00990, the release 1.1 records, with the
machine otherwise idle: every check passed and it ended with ``ci: exit 0
after 984 s`` (16.4 minutes).

C13 ran it the same way on commit 3e5fe05, with the mended RTL of faults RF-1
to RF-4, the new bench checks and the lane unit bench in ``make ci``, beside
the whole sign-off run S50 on twelve other cores: every check passed and it
ended with ``ci: exit 0 after 988 s`` (16.5 minutes).

C14 ran it the same way on commit 971532a, the release 1.2 records, with the
machine otherwise idle: every check passed and it ended with ``ci: exit 0
after 1056 s`` (17.6 minutes).

C15 ran it on commit 1eb133c, with the mended rewrite of RF-5, the growth
cases in the bench and the lane unit bench, and the budgets-file check in
``make ci``, with ``CI_JOBS=3`` on three cores beside the whole sign-off run
S62 of run R6 on twelve others: every check passed and it ended with ``ci:
exit 0 after 1420 s`` (23.7 minutes).

C16 ran it the same way on commit 332551b, the code of release 1.3 (the
top's flow with the budgets and loads after the tree, and the bench model's
contention rule), with ``CI_JOBS=3`` beside the whole sign-off run S68 on
twelve other cores: every check passed and it ended with ``ci: exit 0 after
1392 s`` (23.2 minutes).
