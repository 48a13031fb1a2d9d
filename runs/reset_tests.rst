Reset and crossing tests
========================

These runs decided the reset and clock-crossing cases of the verification
plan (*Yonne-QRR specification*, section Reset and crossing cases). The
simulator runs were made on the worktree's RTL and bench at commit feba628
or just before it, with scratch copies where a fault was planted. The
sign-off runs judged the bench, the mutants and the coverage alone
(``--only bench,mutants,coverage``, four jobs), each with a folder of its
own, so they are no sign-off.

Extra seal responses counted after a reset
------------------------------------------

With the stream partners primed on the edge at which ``rst_core_n`` or
``rst_ref_n`` was asserted, the simulator read::

   ERROR: qrr_tb_model_pkg.sv:44: register TAG_DROP_COUNT (0030): read 00000006, expected 00000004 under mask ffffffff

and ``reset_ref`` also stalled the MAC::

   ERROR: qrr_tb_model_pkg.sv:44: MAC: no delivery for 4000 cycles, waiting for sequence 6; lane heads 11 -1 8 7

A probe on the seal request ports showed the cause. The AEAD model sets
``req_tready`` one edge ahead, and on the assertion edge it still saw
``core_rst_out_n`` high. On the first core edge inside the reset it took a
request beat that the lanes were still driving (lanes 1 and 2 a last beat,
lane 3 a middle one, with ``core_rst_out_n`` at 0). A primed model skipped
its own reset, so it kept those beats. The two complete requests were sealed
and returned after the reset, and the lanes, which no longer had those
packets at the engine, dropped and counted them. That is what the
specification's guard asks for, so the RTL was right and the bench expected
only its four stray responses. Lane 3's partial request stayed in the
model's buffer and joined the next request, which is what stalled the MAC.

We fixed the bench (commit b0b357b). The primed AEAD model now drops any
request beat at an edge where ``core_rst_out_n`` is low, as an engine reset
from ``core_rst_out_n`` would, and only its response side ignores the
reset. The partners are now primed on the assertion edge itself, so the
beats wait through the whole reset. The reset is then held for 16 ns. Before
this it was held three core cycles plus 12 ns, about 14.8 ns, which is under
the minimum length.

====================  ===============================  ===============
Bench seeds 1 3 5 7   Old model, primed at assertion   Fixed model
====================  ===============================  ===============
``reset_core``        3 of 4 fail (6, 5, 5 against 4)  4 of 4 pass
``reset_ref``         4 of 4 fail (TAG_DROP_COUNT 5    4 of 4 pass
                      or MAC stall)
====================  ===============================  ===============

A scratch RTL copy whose tag drop also needs a packet at the engine still
fails ``reset_core`` on the fixed bench (``TAG_DROP_COUNT`` 0 against 4).

Readies in reset from a random start
------------------------------------

From the simulator's random start 13, ``reset_core`` failed at its first
core edge (221 ns)::

   ERROR: qrr_tb_model_pkg.sv:44: lane 3: ingress tready 1, seal_rsp tready 1 while core_rst_out_n is low

The core hold was low from power-up on, so lane 3's port reset
synchronizers saw no falling edge and kept their random start until the
first core clock edge. This is the same limit of the simulation that
``reset_random`` already works around. The bring-up of every run now judges
the readies in reset from the fourth core edge after power-up (commit
feba628). Random starts 7, 13, 21, 33, 40, 50, 60 and 70 of ``reset_core``
then pass. A scratch copy of the top with the reset gate taken off lane 3's
``seal_rsp_tready`` still fails from start 13.

Handshake states
----------------

A probe that is not part of the bench counted the state that each reset
assertion met in one run of ``reset_random`` (commit feba628, random start
7). Every reset met all seven states of the register port (``IDLE`` to
``DONE``). The core target met its seven states under ``rst_core_n`` and
``rst_ref_n`` and six under ``rst_reg_n``, which does not clear it, and the
reference target met seven under ``rst_ref_n`` and five under the others.

Sign-off runs
-------------

The top's configuration ran first, on commit feba628, in the folder
``so_bench_top``. It started at 18:05 and ended at about 20:10 on 24
December 2026. The report's lines::

   PASS  bench        16 of 16 items passed, 7376 s
   PASS  coverage     3 of 3 items passed, 7378 s
   PASS  mutants      2 of 2 items passed, 7708 s
           note: survivor 29 (all): rtl/qrr_reset_sync.sv:14: u_reset.g_port_reset[2].u_sync.stage[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 2)
   SIGNOFF PARTIAL qrr_top (not signed off): 3 passed; not run: lock, design, gatesim, ...

==============================  ===================  ======  ====================
Figure                          ``so_bench_top``     Bar     Before (S15, on main)
==============================  ===================  ======  ====================
Bench runs passing              12 of 12             all     12 of 12
Mutants, all modules            29 of 30 (96.7%)     85%     93.3%
Mutants, control logic          20 of 20 (100%)      70%     100%
Line coverage                   1269 of 1269 (100%)  90%     99.8%
Branch coverage                 559 of 559 (100%)    90%     99.5%
==============================  ===================  ======  ====================

Two mutants were set aside by rule (31 and 32, a RAM's idle pins or scan
mode) and redrawn, and two others were proved equivalent. The one survivor,
lane 2's ingress reset synchronizer with its first stage stuck at 1, had no
proof within the check's time. By our reading of the RTL, it lets the port's
ready rise one core edge early only after a hold shorter than one core clock
cycle. After any longer hold the register slice behind the port has cleared
its own ready, which rises later than the synchronizer. A reset of the
specified 16 ns therefore cannot show it, so no bench run can catch it
without breaking the specification's minimum length. This reading has not
been proved. The survivor is within the bar, and the plan lists it.

Not run or not checked
----------------------

* The same check in the lane's and the table's configurations
  (``so_bench_lane`` and ``so_bench_table``) was not run. The top's run
  took about two hours at four jobs, most of it in compiling the bench,
  and the two partition runs did not fit in the time left. The
  bench runs that they would judge are the same twelve runs, but their
  mutant draws and coverage cover the partition's RTL alone. Whether those
  stay at their bars on commit feba628 is not known.
* gatesim, on the synthesized and final netlists, was not run.
* The handshake states were counted in one simulator run with a probe,
  not in sign-off.
* Both fixes were seen to fail once on a bad input only in the simulator
  (the runs above), not in sign-off.

Register crossings under reset (RF-3, RF-4)
-------------------------------------------

Each register target now asserts that the held access is still from the edge
at which its synchronizer may first have caught the request until it copies
it, and that its read data is still while its acknowledge is high, its own
reset included. ``reset_reg`` ends with a sweep: ``rst_reg_n`` through a
``PLL_CONFIG`` write in 0.5 ns steps and through a ``CAPABILITY`` read in
0.25 ns steps, ``rst_core_n`` (0.3 ns) and ``rst_ref_n`` (1.1 ns) through a
read, and ``rst_reg_n`` again through a read with the core clock at 4 ns and
at 96 ns, each step checking that ``PLL_CONFIG`` ends old or new and a read
returns its value or 0. The whole run takes 1.6 s in the sign-off command's
build.

=========================================  ======================================================
RTL                                        ``reset_reg`` (and ``reset_random``)
=========================================  ======================================================
Release 1.1                                held-access assertion 19 times in the reference target
                                           and 20 in the core target, read-data assertion 59
                                           times (``reset_random`` trips both too)
Resets removed from the held access and    the sweep at 96 ns stops on the held-access assertion
the read data, new access 5 cycles after   in the core target at 377.6 us
a port reset
63 cycles of quiet after an unanswered     pass (V5, and the bench of S50 to S52)
request (commit 2306ee9)
=========================================  ======================================================

Not simulated: a core clock that stops (a loss of lock) after the core
target caught a request and before it copied it. By our reading of the RTL
the target copies at the first edge after relock, one edge before its own
registered reset acts, and the access lands in a cycle in which every core
register is in reset, and ``STATUS`` bit 1, which only ``rst_core_n``
clears, is either being set in that cycle, which a clear cannot override, or
already 0.
