Verification scripts
====================

Yonne-QRR is full scan. The flow swaps every flop for an ASAP7 scan flop after
the floorplan and stitches the chains by location after a first placement, so
the chains exist only in the layout. Each level also has to come out of reset
with every control output known, which the sign-off testbench does not check
from an all-X start. Two checks of our own cover these points, and a third
runs the lane alone at both mask engine settings, which the top cannot set. The make rules
are in ``tools/checks.mk`` and every output goes to ``build/checks/``.

===========================  ======================================================
Target                       What it runs
===========================  ======================================================
``make scan-shift-LEVEL``    Scan shift through every chain of ``qrr_lane``,
                             ``qrr_table`` or ``qrr_top``
``make four-state``          Four-state reset check of ``qrr_top``, on the RTL
                             (``four-state-rtl``) and on the synthesized netlist
                             (``four-state-netlist``)
``make unit-lane``           The lane unit bench on the RTL, once for each mask
                             engine setting (``AES_CYCLES_PER_ROUND`` 1 and 2)
===========================  ======================================================

The lane unit bench holds the lane's rate to its beat count in cycles for
shrinking, same-length and growing headers, alone, in turn and in random
bursts, and it failed on the rewrite before the mend of RF-1 (13.00 cycles
for 12-beat shrinking packets, *Bench, mutants and coverage*, run U1). It
also runs headers that grow by 16 to 23 bytes in turn with shrinking ones, and
random header lengths with such growth, in steady traffic and as bursts into
the empty lane. Steady traffic is held to the sum over its packets of the
packet interval, the ingress beats or the seal request beats, whichever is
largest, and a burst to the sum of the beats alone, so that a lost cycle in the
rewrite shows at either mask engine setting. The
scan and four-state targets do not rebuild the flow. Run ``make
place-LEVEL`` (and ``make synth-qrr_top`` for the netlist run) first. A missing DEF or netlist, a
tool error, a time-out after 600 s or a log without the closing ``PASS`` line
fails the target.

Scan shift
----------

``scripts/write_netlist.tcl`` reads the level's ``placed.def`` with the
platform LEFs and the level's settings, as the floorplan check does, and
writes a Verilog netlist and the pin directions of every master in use. We do
not use the flow's chain report. ``scripts/scan_chains.py`` traces each chain
from its ``scan_in`` port, through buffers, inverters and the ``test_mode``
output gate, to its ``scan_out`` port. It counts the flops and the inversions
on the way. Every scan flop has only QN, so a chain inverts once per flop,
and a chain of odd length with no inverter on its links is inverting. At the
top, a chain that enters a partition on ``scan_in[k]`` takes that chain's
length and inversion from the partition's own trace and continues from the
partition's ``scan_out`` pin.

The trace fails when a chain net reaches no scan input, reaches more than
one, meets a flop twice, or when a ``scan_out`` port ends no chain or two, or
a scan flop lies on no chain. Otherwise it writes the chain table and the
instance for ``tests/cases/scan_shift_tb.sv``.

The testbench holds ``scan_en`` and ``test_mode`` at 1, ties every other input
low and drives the level's clock at 100 MHz (``clk`` in a partition,
``ref_clk`` alone at the top, since the shift clock enters there and
``reg_clk`` is held low). It drives a random bit stream into every chain for
twice the longest chain's length plus 8 shifts. After *n* shifts a chain of
length *L* must show bit *n* - *L* of its stream on its ``scan_out`` port,
inverted for an inverting chain, so the first *L* shifts load a pattern and
the following ones unload it while loading the next. Every unloaded bit is
compared, and an unknown bit counts as wrong. The cells are the kit's own
behavioural models, renamed from RVT to the LVT and SLVT cells in use, and
they run without their specify blocks. The SRAMs, register files and PLL use
their simulation models. At the top, the partitions are their own placed
netlists.

Results
~~~~~~~

The runs of ``make scan-shift-LEVEL`` on the placed DEF of each level, before
the clock tree, gave:

==========  ======  ==================================================  =======  =========  ======  ========
Level       Chains  Lengths                                             Flops    Inverting  Result  Run time
==========  ======  ==================================================  =======  =========  ======  ========
qrr_lane    8       892 (6 chains), 893 (2)                             7,138    2          pass    3.4 s
qrr_table   10      804 (9), 805 (1)                                    8,041    1          pass    3.7 s
qrr_top     50      32 lane chains as above, 10 table chains as above,  40,620   14         pass    8.5 s
                    8 top chains of 640 (2), 641 (4), 89 and 94
==========  ======  ==================================================  =======  =========  ======  ========

The top's own 8 chains hold its 4,027 scan flops. The 26 flops of the
asynchronous reset synchronizers have no scan twin and stay off the chains.
The top's run includes the traces of both partitions.

The check was seen to fail on two corrupted copies of the lane's netlist. An
edit file in ``tests/cases/`` names the change, and ``make
scan-shift-qrr_lane SCAN_EDIT_qrr_lane=FILE`` applies it to a copy of the
netlist before the trace.

==============================  ==============================================================
Edit                            Outcome
==============================  ==============================================================
``scan_cut_link.edits``          The trace fails. The chain from ``scan_in[5]`` is broken
(SI of                           after ``u_ingress.fifo_data[13][91]``, ``scan_out[5]`` ends no
``u_rewrite.previous[30]``       chain and 626 flops lie on no chain. The same netlist
left open)                       simulated against the intact chain table fails chain 5 with
                                 all 903 unloaded bits unknown.
``scan_enable_tied.edits``       The trace passes, since the chain is intact. The simulation
(SE of the same flop tied 0)     fails chain 5 with 206 wrong and 492 unknown bits of 903.
==============================  ==============================================================

Four-state reset check
----------------------

``tests/cases/four_state_tb.sv`` instantiates ``qrr_top`` with every register
unknown at the start. It runs the reference clock at 6.4 ns and the register
clock at 5 ns, and drives every reset low at time 0 for 16 ns, as the
top-level testbench's bring-up does. The PLL model then locks after 32
reference edges. Every input is idle: no ``tvalid``, no register request,
``test_mode`` and ``scan_en`` at 0. The partners' readies (``egressL_tready``
and ``seal_reqL_tready``) are low for the first half of the window and high
for the second, because a register that holds its value while the partner is
not ready shows a missing reset that a ready partner would clear at once.

Once ``core_rst_out_n`` has risen, the testbench samples these outputs in the
middle of each of 400 core clock cycles:

* ``ingressL_tready``, ``egressL_tvalid``, ``egressL_tlast``,
  ``seal_reqL_tvalid``, ``seal_reqL_tlast`` and ``seal_rspL_tready`` of the
  four lanes
* ``ack_tready`` and ``core_rst_out_n``
* every bit of ``scan_out``, which must also be 0 at the end

From four register clock cycles after the reset ends, ``reg_ack`` and
``core_rst_out_n`` are sampled in the middle of every ``reg_clk`` cycle, and
``core_clk_out`` is sampled too once the core window has started. Any X or Z,
fewer than 400 core samples, or no result after 5 us fails the run. The
design's own assertions are switched on after the core reset has been seen
over four core clock edges, as in the top-level testbench, and a failure of
one of them fails the run too. The unknown bits of ``reg_rdata``,
``egress0_tdata`` and ``seal_req0_tuser`` at the end are printed but not
judged.

The RTL run takes the whole RTL. The netlist run takes
``build/qrr_top/synth.v`` with the partitions' RTL and the kit's cell models.
``FOUR_STATE_PATCH=FILE`` applies a patch to a copy of the RTL first.

=====================================================  ===============================================
Run                                                    Outcome
=====================================================  ===============================================
``make four-state``, RTL                               pass: core out of reset at 254.6 ns, 400 core
                                                       and 120 register cycles sampled
``make four-state``, netlist                           pass, with the same figures
RTL with ``four_state_slice_valid_no_reset.patch``     fail: ``egress0_tvalid`` to ``egress3_tvalid``
(reset of ``main_valid`` taken out of the top's        unknown in 200 samples each, from 256.0 ns
register slice)
RTL with ``four_state_reg_ack_no_reset.patch``         pass, so this mutant survives (see below)
(reset of ``ack_q`` taken out of the register port)
=====================================================  ===============================================

Each run takes under 10 seconds.

What is left out
----------------

* The ``reg_ack`` mutant survives the RTL run. At the first ``reg_clk`` edge
  the register port's registered reset is still unknown, so the RTL takes the
  ``else`` branch, the state case falls to its default and clears ``ack_q``.
  Gates would keep the X, but the netlist run reads the synthesized top and
  does not see an RTL patch without a new synthesis, which we did not run.
* Scan is checked in shift only. There is no capture cycle, no fault
  coverage and no timing: the cells run at zero delay, and hold on the shift
  paths is left to the sign-off timing in shift mode. The check must be run
  again on the routed layout, whose hold buffers sit on the chain links.
* At the top, the partitions are simulated from their current placed
  netlists, while the top may have been placed against older partition
  views. The ports are matched by name only.
* The SRAM models report 1,238 enabled accesses with an unknown address or
  write enable in the table's shift run. The macros' enables are not held off
  in shift mode, so a scan load does not keep memory contents. The
  specification does not ask for that.
* The four-state check covers one bring-up with all resets together and
  idle ports. Single-domain resets, a PLL relock and traffic are left to the
  top-level testbench. The placed netlist is not simulated in four states,
  and data outputs are not judged.
