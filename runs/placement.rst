Synthesis to placement
======================

These runs took each level through synthesis, scan replacement, the designed
floorplan, the power grid, scan stitching and placement (``make place-LEVEL``
on 4 threads). Timing is at the slow corner with the scan flops and clock
gates in, 5% derates, 30 ps of setup uncertainty and ideal clocks, from the
placed database with estimated wires. No clock tree, routing or hold repair
has run, so the hold, overflow and DRC columns are empty.

======  =============  ==================  ========  ==========  ======  ========  ======  =============================
Run     Level          Stage reached       WNS (ps)  TNS (ps)    Hold    Overflow  DRC     Placed cells, area (um²)
======  =============  ==================  ========  ==========  ======  ========  ======  =============================
P0      ``qrr_lane``   placement           +43.3     0           (none)  (none)    (none)  34,244, 5,332
P1      ``qrr_table``  placement, checks   +47.4     0           (none)  (none)    (none)  41,231, 6,044
                       failed
P2      ``qrr_lane``   placement           +49.5     0           (none)  (none)    (none)  34,664, 5,332
P3      ``qrr_table``  placement           +20.2     0           (none)  (none)    (none)  41,907, 6,077
T2      ``qrr_top``    placement, checks   -457.7    -33,575     (none)  (none)    (none)  32,032, 4,114
                       failed
P4      ``qrr_lane``   placement           +43.9     0           (none)  (none)    (none)  34,630, 5,329
P5      ``qrr_table``  placement           -8.5      -8.5        (none)  (none)    (none)  41,663, 6,081
T3      ``qrr_top``    placement, checks   -540.0    -41,034     (none)  (none)    (none)  32,291, 4,080
                       failed
======  =============  ==================  ========  ==========  ======  ========  ======  =============================

Each of these runs took under a minute. ``make ci-flow`` from an empty build
folder (lane synthesis, placement, the placed checks, the equivalence check
and the floorplan check) took 41 s in run P4. Runs P4, P5 and T3 are the
current scripts from an empty build folder. P5 differs from P3 in a change
of the table's RTL (32,325 cells after synthesis) and in the first global
placement before stitching, which no longer sets an option of its own; its
slack moved by 29 ps. The table's worst path in P5 runs from the ACK
decoder's ``op_conn`` register through the bank's hit and merge logic into
the write data of bank 3's live-state macro, 13 cells and the crossing of the
table.

P0: lane outline too small
--------------------------

The first lane outline, 85.86 x 127.44 um, came from the synthesized cell
area alone. Placement added 3,100 cells (5.5% of the area) for slew, fanout
and timing, and the floorplan check failed::

   FAIL utilization  placed 55.8%, with 780 hold buffers 56.3%, target 54% within 3 points

The outline is now derived from the placed cell area (*Yonne-QRR floorplan*,
section Outlines) as 88.29 x 130.41 um, and run P2 passes at 52.9% placed and
53.4% with the hold buffers.

P1: table constraints and chain length
--------------------------------------

The placed checks stopped the table on its constraints::

   FAILED check_setup: There is 1 output port missing set_output_delay.
   FAILED check_setup: There is 1 unconstrained endpoint.

The output ``cfg_req_ready`` fell under the pattern ``cfg_req_*`` of the
input delays, so it had an input delay and no output delay. The table's
constraints were then corrected. The floorplan check also failed the chains:
8,041 scan flops on 8 chains gave 1,005 and 1,006 flops, over the limit of
1,000. The package now gives the table 10 chains, and run P3 stitched
804 and 805 flops a chain and passed every check.

Equivalence of the placed lane
------------------------------

The first equivalence job, with no reset and an x of the reference held to
its exact value, ended without an answer after 12 minutes (exit 2): the
checker found no relation between the registers and asked for the reset.
The reference holds an x where the rewrite stage reads past the end of
``header_pn`` (``qrr_lane_rewrite.sv`` line 97). With the run starting from
``rst_n`` held for three clocks and that x free, the same placed netlist was
proved equal to the RTL in under three minutes, and so was the synthesized
netlist.

T2 and T3: top
--------------

The top was placed with the partitions' slow views written from their
placed databases and the PLL's views. In earlier runs of the top the
floorplan check had found the top's supply straps inside the PLL's halo
(M9 and M8 first, then M7 and M6 once those were blocked), since the grid
generator does not cut them there. The supply script now cuts every strap
back to the halo's edge, and the check passes.

The top misses setup by 458 ps in T2 and 540 ps in T3, where the lanes'
views had been written anew. The failing paths fall into these groups (T2's
figures, and T3's where the group first showed there):

* Readies at the north edge (``seal_rspL_tready``, ``ack_tready``) are
  gated in ``qrr_top`` by the core reset synchronizer's output, which passes
  the ``test_mode`` multiplexer of ``qrr_reset_sync`` and crosses the die from
  the south strip: 930 ps against 471 ps allowed (-458 ps). The same reset
  feeds the sleep controllers (``u_table_sleep.idle_count``, -267 ps) and
  ``u_laneL_sleep``.
* Egress of lane 0 (``u_egress_slice0``): the lane's ``egress_tvalid`` drives
  the slice's 160-bit load across the table (-318 ps at ``main_data``), and
  the slice's outputs then cross the die to the east edge (-306 ps at
  ``egress0_tdata``). Lane 0 sits at the west end, so its egress needs more
  than one register stage between the lane and the east edge.
* ``scan_en`` is bounded to the core period from ``ref_clk``, and through its
  buffer tree to every scan flop of the top it arrives at 1.26 ns (-368 ps at
  ``u_egress_slice0.skid_data``).
* Scan outputs and the lanes' scan inputs, timed at the core period.
* The table's wake term (T3): ``ack_tvalid`` at the north edge, with its
  470 ps budget, runs through a chain of OR5 gates to
  ``u_table_sleep.sleep_req`` in the south strip (-540 ps), where the wake
  should come from a register at the ACK slice.
* Ingress into a lane (T3): ``u_ingress_slice2.main_valid`` to
  ``u_lane2/ingress_tvalid`` arrives at 894 ps, and the lane's view asks for
  it 456 ps before the edge (-368 ps). Inside the lane, ``ingress_tvalid``
  goes through 414 ps of logic (an adder and an OR5 in
  ``u_ingress.ready_q``) before its first register, rather than into a
  register next to the port.

The placed checks also failed on the top's constraints: ``core_clk_out`` has
no output delay and is an unconstrained endpoint. They also reported 3,967
clock pins that see both ``core_clk`` and ``ref_clk``. That follows from the
implementation constraints, which leave ``test_mode`` free so that the shift
paths are repaired too, and the sign-off modes hold the clocks apart, so the
check now leaves the multiple-clock report out. The top's chains are not
balanced within 10% (89 and 94 flops on the reference and register trees,
641 on the core tree). The timing, the constraint of ``core_clk_out`` and the
chain balance are open.

Checks seen to fail
-------------------

Each of the flow's own checks was run once on a bad input, on the placed lane
of run P2:

==============================================  =============================================================
Bad input                                       Result
==============================================  =============================================================
Constraints with ``set_false_path -from``       ``FAILED constraint matches nothing: port 'ingress_tdatax*'
[get_ports ingress_tdatax*]`` added             not found``, and the exception does nothing
One register file moved onto the other, and     ``FAILED check_placement``, ``FAILED macros
one cell's VDD pin disconnected                 u_buffer_high.u_macro and u_buffer_low.u_macro overlap``,
                                                ``FAILED supply pin _31731_/VDD is not on a POWER net``
A copy of the lane's settings with              ``FAIL routing_setting MAX_ROUTING_LAYER M7, target M6``
``MAX_ROUTING_LAYER = M7``                      (floorplan check, exit 1)
==============================================  =============================================================

The constraints check had also failed for real on the table (run P1).

The sign-off command's early check (``signoff run --early``) passed lock,
placement, exceptions, constrained and sdc on the placed DEFs of runs P2, P3
and T2.
