Bench, mutants and coverage
===========================

These runs judged the top-level testbench ``qrr_tb`` on the RTL. The
sign-off runs used ``--only`` with a folder of their own, so they are no
sign-off; the Verilator runs used the bench's own build at seed 1.

=====  ==========================================  ==========================  ==================================
Run    What                                        Commit                      Result
=====  ==========================================  ==========================  ==================================
V1     twelve runs, Verilator                      9b752e7                     11 of 12 pass; short_packets fails
V2     twelve runs, Verilator                      9b752e7 with the table fix  12 of 12 pass, 2.7 s CPU
M1     ``--only mutants`` on the top               35e74fa                     26 of 30, 18 of 20 control
C1     ``--only coverage`` on the top              35e74fa                     98.8 % lines, 98.0 % branches
M2     ``--only mutants`` on the top               369d094                     28 of 30, 20 of 20 control
C2     ``--only coverage`` on the top              369d094                     99.8 % lines, 99.5 % branches
V3     twelve runs at +period_ns 6.4 and 0.941     369d094                     12 of 12 pass at both, 7.2 s
=====  ==========================================  ==========================  ==================================

V1: the table refused packet number 2^60 - 1
--------------------------------------------

``short_packets`` started a connection at 2^60 - 2 and got a drop marker for
its second packet, number 2^60 - 1, which the specification allows. The
table set the error flag when the next number was already 2^60 - 1. It now
sends that number and sets the error flag for the following packet (commit
9b752e7), and V2 passes.

M1 to M2: survivors
-------------------

Of M1's survivors, a packet counter stuck at 0 in bit 13 was caught by a
workload long enough that every counter passes 8,192, and a lane falling
asleep early was caught by the idle run's check of when each lane sleeps.
Two survivors remain in M2:
a read-data term of the register port during a
core reset, and one port reset synchronizer stage stuck at 1, which only
moves a ready's rise by a cycle that the interface leaves free.

Lane whole run S1: the clock period in a partition
--------------------------------------------------

In the lane's whole sign-off run the bench failed four runs and the clock
check::

   fail clock/clk: period_ns is 0.941176; the runs applied 0.1385, 0.1403 ns

The sign-off command appends the first clock's period, which in a partition
is the core clock. The bench took it as ref_clk's period, so the PLL model
ran the core at 0.941 / 6.8 = 0.138 ns. The bench now takes a period under
2 ns as the core clock and derives ref_clk from the PLL's reset ratio of 34/5
(commit 369d094); V3 passes at both periods. The lane has not been judged in
a whole run since, so its bench rows stay in ``signoff/pending``.
