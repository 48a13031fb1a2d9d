Yonne-QRR design review
=======================

Before any design work, the plan was reviewed by three reviewers who had no
part in it and were given only the requirements and the plan. Each hunted one
kind of failure: in ordinary operation, at limits, errors and mode changes,
and against the budgets. They worked concrete cases through the plan step by
step, recomputed its budgets and reported only faults that they could show,
each with its failing case (DR-1 to DR-14). A second review, done the same
way by reading the plan and the requirements without running anything, found
five more cases (SR-1 to SR-5). The plan was then fixed, and the fixes are in
the *Yonne-QRR specification* and the *Yonne-QRR interface specification*.
Each row names what covers it: a run of the bench ``qrr_tb``, a protocol
model (``make model``), one of our own checks or a sign-off check. The
present results of these checks are given in the README, section Status.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A closed root clock gate leaves a ready high. The table sleeps with its
       request ready frozen at 1. Lane 0 launches a request at edge *k*, the
       wake enable sees it at *k* + 1, the table's first edge is *k* + 2, and
       the request is never captured. A one-beat ACK to a sleeping table is
       lost the same way.
     - serious
     - A sleep handshake makes a partition drop all its readies before its
       gate closes. The table runs whenever a lane runs, the ACK stream has an
       ungated slice, wake taps the slice inputs, and the gates are held open
       during core reset.
     - Bench run ``sleep_wake``, with assertions that no transfer is lost and
       that the 8-cycle and 7-cycle bounds hold after wake.
   * - DR-2
     - The wake enable flops on an early clock branch are port registers at
       almost no latency, 80 to 120 ps before the mean arrival of the other
       port registers and outside the sign-off port-skew window.
     - serious
     - The enable flops sit on the balanced top tree, fed from the slices.
       The enable path to the gate is timed as an ordinary path.
     - Sign-off checks ``clocks`` and ``slack`` at the top, on the routed
       layout.
   * - DR-3
     - The shortest packets have no complete header-protection sample. An
       8-byte DCID, a 1-byte packet number, 2 bytes of frames and the tag make
       28 bytes, and the sample needs bytes 13 to 28.
     - serious
     - The lane inserts 1 to 3 PADDING bytes in front of the payload when the
       packet number and payload are shorter than 4 bytes.
     - Bench run ``short_packets``.
   * - DR-4
     - A register write of the live word rolls back the packet number.
       Software reads the word, changes the DCID length and writes it back
       about 150 cycles later, while four lanes have assigned 50 packet
       numbers. They are reused, and so are AEAD nonces.
     - serious
     - A register command is one atomic bank operation that changes only the
       DCID length and valid flag in the live word. Packet numbers are written
       only by an initialize command on an invalid connection.
     - Bench run ``register_traffic``.
   * - DR-5
     - The encoding fails long before 2^60. Without ACKs, no 1 to 4 byte
       encoding exists from packet number 2^31 on, about 6 s at full rate on
       one connection. An ACK above the next packet number makes the
       unacknowledged count negative.
     - serious
     - Such ACKs are ignored and counted. An unacknowledged count reaching
       2^31 or a packet number past 2^60 - 1 sets a connection error, and
       refused packets leave as one-beat drop markers with their sequence
       number.
     - Bench run ``short_packets``.
   * - DR-6
     - A core reset alone in mid-traffic leaves the partners out of step. The
       AEAD engine returns a packet sent before the reset and the lane pairs
       it with the next packet's context. An ingress beat in mid-packet is
       taken as a first beat.
     - serious
     - The partners are reset with the core and restart at sequence 0.
       Ingress waits for a start-of-packet flag. The seal request carries a
       tag that the response echoes, and a mismatch is dropped and counted.
       The review's fix for a loss of lock, a status bit only, was later
       replaced by SR-5.
     - Bench runs ``reset_core``, ``reset_ref``, ``reset_reg``,
       ``reset_random`` and ``guards``.
   * - DR-7
     - Packet numbers follow grant order while the MAC sends in sequence
       order. Packet 42 of a connection reaches idle lane 1 before packet 41
       reaches busy lane 0 and takes number N, so N + 1 precedes N on the
       wire, against RFC 9000 section 12.3.
     - serious
     - The table grants lane requests in sequence-number order from a front
       end that holds each lane's head request. Consecutive numbering keeps
       it free of deadlock.
     - The Murphi message model (``make model``), and the reference model's
       check of packet-number order in all bench runs.
   * - DR-8
     - One busy connection and its ACKs overload a bank's single-port live
       macro. Four lanes need 8 macro cycles in 12, and one ACK per packet
       adds 8 more.
     - serious
     - Each bank keeps recently used live words in a write-back buffer of
       flops, where lane increments and ACK maxima merge.
     - Bench run ``one_connection`` at the packet-rate target, and the
       Murphi pipeline model.
   * - DR-9
     - The AES round does not fit the cycle in LVT: about 800 ps at SS
       against about 750 ps available.
     - serious
     - The AES engine and key expansion are planned in SLVT, near 650 ps.
       SLVT is counted per level against the 25% cap.
     - The floorplan check's SLVT share (9.7% in the placed lane of run P4,
       at +43.9 ps of placed slack), and sign-off check ``slack`` at SS on
       the routed layout.
   * - DR-10
     - Alternating VDD and VSS on one 50 um bump grid gives each rail one
       bump per 5,000 um², twice the area per bump of separate grids, which
       roughly doubles the top's drop and breaks its 1.5% share.
     - serious
     - Each rail has its own 50 um grid, offset by half a pitch, with source
       points on the straps under each pad.
     - Sign-off check ``ir`` at the top with the bumps as sources, and the IR
       sum script, both on the routed layout.
   * - DR-11
     - One bump cannot carry both PLL supply nets, which must stay separate
       in LVS.
     - minor
     - One bump for each, north of the halo, taken out of the core grids.
     - Sign-off checks ``lvs`` and ``grid`` at the top, on the routed
       layout.
   * - DR-12
     - Scan shift leaves registers untimed or links unchecked for hold. An
       ASAP7 ICG held enabled by case analysis passes no edge in the timer,
       and chains from the short ``ref_clk`` tree into the deep core tree
       would keep the crossings' hold exceptions.
     - minor
     - Chains stay within one tree or take a lock-up latch, the crossing
       exceptions apply in ``func`` only, and the ``shift`` constraints leave
       the test enable free.
     - The scan shift check through every chain of every level, and sign-off
       check ``slack`` in ``shift`` on the routed layout.
   * - DR-13
     - The area estimates leave out the macro hold buffers, about 9,000 in
       the table, which raise it from 52% to about 54%.
     - minor
     - Hold buffers are counted before the outlines are frozen.
     - The floorplan check's utilization with the hold buffers (53.4% in the
       lane of run P2, 52.5% in the table of run P3), and again at RTL
       freeze.
   * - DR-14
     - Header growth and the AEAD tag rule out one beat per cycle at ingress.
       An 11-beat packet whose DCID grows from 8 to 20 bytes and gains a
       16-byte tag leaves as 13 beats.
     - minor
     - Ingress packets carry the captured tag field as a placeholder. A run
       with equal header lengths measures one beat per cycle.
     - Bench run ``long_packets``.
   * - SR-1
     - The stream ports are timed to ``core_clk``, which never leaves the
       block, so the partners have no clock for them. A second PLL on
       ``ref_clk`` can lock in five alignments 188 ps apart. Block-level
       benches and timing pass, and at chip level each stream is an
       unsynchronized crossing.
     - serious
     - An ungated ``core_clk_out`` from the balanced top tree clocks the
       partners. Its edge is within the sign-off port-skew window of the mean
       arrival at the port registers, and the stream budgets count from it.
     - All bench runs clock the partners from ``core_clk_out``. Sign-off
       check ``clocks`` at the top, on the routed layout.
   * - SR-2
     - A two-beat packet that reaches an empty ingress slice just as its lane
       goes to sleep is taken whole by the slice, so the valid at the slice
       input falls and nothing wakes the lane. The ordered grants then stop
       the other lanes too, and the port can hang. An ACK can be stranded in
       its slice the same way.
     - serious
     - A beat held in the ingress or ACK slice is a wake term as well, and
       the same term cancels a sleep request until the gate closes.
     - Bench run ``sleep_wake``.
   * - SR-3
     - After a core reset the live macros keep valid connections with their
       old packet numbers, while the newer value in the write-back buffer is
       lost. Packet number 6 of connection 4 is sent again under the same key.
       At power-up the valid flags are random.
     - serious
     - After each core reset every bank writes zero into all its live words,
       which clears their valid flags, before it accepts any access. Software
       then sets up each connection again as a new session.
     - Bench run ``reset_core``.
   * - SR-4
     - A drop marker can overtake earlier packets of its lane. Packet 0 is at
       the AEAD engine when packet 4 of the same lane is refused, and the
       marker leaves at once. A MAC that merges lanes by the sequence number at
       each head then waits for 0 behind 4 and hangs.
     - serious
     - A refused packet takes a marker entry in the context FIFO, so each
       lane's egress keeps ingress order. The *Yonne-QRR interface
       specification* states this order.
     - Bench run ``short_packets``.
   * - SR-5
     - The core keeps running on an unlocked PLL clock. With a non-default PLL
       setting, ``rst_ref_n`` alone returns the configuration to its reset
       values, the PLL loses lock, and only a status bit is set. Any period
       under 941 ps can corrupt live words and packet numbers without notice.
     - serious
     - The core is held in reset from any loss of lock, ``rst_ref_n``
       assertion or ``PLL_CONFIG`` change until the PLL has relocked, and
       ``core_rst_out_n`` shows it to the partners.
     - Bench runs ``reset_ref`` and ``reset_random``.

Later changes
-------------

These changes of the plan came after the design work had started, from the
protocol models and from placement of the top. They are kept in the same
form, with the case that failed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LC-1
     - The reset sweep clears only the valid flag. After power-up a register
       write makes connection 0 valid, and the next lane request takes the
       packet number left in the live macro, which nothing has defined.
       After a core reset the same steps give the number the macro held
       before it, which is stale when the newer one was in the write-back
       buffer, so a packet number and its AEAD nonce repeat. Found by the
       message model.
     - serious
     - The sweep writes zero into the whole live word, so a connection made
       valid by a write without an initialize starts at packet number 0. The
       *Yonne-QRR interface specification* states this.
     - The message model, which fails on a core reset without the sweep.
       Bench run ``reset_core`` checks that the sweep clears the valid
       flags. It does not yet make a swept connection valid by a write and
       check that its first packet carries packet number 0.
   * - LC-2
     - The register slices sit under their lane's x-range, so the run along
       the south strip falls on the port side, which has only the cycle less
       the external budget (531 ps for egress). In placement run T2 lane 0's
       egress slice, at the west end, drives ``egress0_tdata`` across the
       die to the east edge (-306 ps).
     - serious
     - Each slice sits at its port edge, ingress on the west edge and egress
       on the east edge, in its lane's 20 um of the edge. The run along the
       strip falls in the cycle from the slice to the lane.
     - The top's placed timing, and sign-off check ``slack`` at the top on
       the routed layout. No placement of the top with the slices at the
       edges is recorded yet.
   * - LC-3
     - The wake terms are combinational. ``ack_tvalid`` at the north edge,
       with its 470 ps budget, runs through OR gates to the table's sleep
       controller in the south strip (-540 ps in placement run T3), and the
       lanes' terms cross the die from the west edge the same way.
     - serious
     - Each wake term (a valid at the slice input or a beat held in the
       slice) is registered beside its slice. A held beat keeps the term
       high, so nothing is stranded. The first transfer after a wake waits 2
       cycles, and the ACK slice takes 3 cycles instead of 1 when it wakes
       the table, which leaves the 7-cycle ACK bound met at *t* + 4.
     - Bench run ``sleep_wake``, with the 8-cycle and 7-cycle bounds checked
       after wake, and the top's placed timing in its next placement run.
   * - LC-4
     - The stream readies are gated by the one core reset synchronizer in
       the south strip. At the north edge the gated readies take 930 ps
       against 471 ps allowed (-458 ps in placement run T2).
     - serious
     - Each group of stream ports (ingress and seal response of each lane,
       and the ACK port) has its own reset synchronizer on the same hold,
       placed beside its ports.
     - Bench runs ``reset_core``, ``reset_ref`` and ``reset_random``, the
       four-state check, and the top's placed timing in its next placement
       run.
   * - LC-5
     - In shift the reset ports were timed as data on the tester's clock, and
       the core reset's removal at its por synchronizer missed by 62.9 ps
       (sign-off run S3), a check of a change that the test never makes.
     - minor
     - The tester holds the three reset ports high while the chains shift.
       The integration notes state it, and the shift constraints hold the
       ports there by case analysis.
     - Sign-off check ``slack`` at the top in shift (run S6).
   * - LC-6
     - The top's tree reached the partitions' clock pins together with the
       top's registers, so the partitions' own trees came on top: the lanes'
       registers were clocked 131 ps after the top's (run T26), which costs
       setup on their outputs and hold on their inputs.
     - serious
     - Before the tree the partitions' clock pins get the views' insertion
       delay as a negative latency, which the tree builds in as skew. The
       result overshoots at FF (lanes' pins 226 ps early in run T28), which
       is still open.
     - Sign-off checks ``slack`` and ``electrical`` at the top (run S6) and
       the flat timing across both levels.
   * - LC-7
     - The root clock gates were placed by the placer, lane 3's in the strip
       above the lane (run T29), so its gated branch ran back across the die.
     - minor
     - The root multiplexers and gates stand in a region just north of the
       PLL's halo, as the plan has them.
     - The routed top T30 and its sign-off run S6.

Review of the first pass
------------------------

After the first full pass (lane L6 and table B6 signed off in runs S13 and
S11, top T42 open in run S12), the landed files were reviewed for the top's
misses and for what the sign-off and the own checks leave open. Nothing was
run for that review; each finding was then worked on the layouts named here.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FP-1
     - Seal ports at the top: setup -37.5 ps at SS on 150 seal inputs into
       the lanes and output hold -34.5 ps at SS on the seal request outputs,
       both against ``core_clk_out`` (run S12). The lanes' clock reached
       their pins over 140 um of unbuffered wire across the table, while the
       forwarded clock is a buffered path, so the two drifted apart from FF
       to SS.
     - serious
     - Fixed for the lanes: each lane's clock runs from its gate through
       buffers round the table (floorplan document, section Clock
       distribution). The ACK slice and the seal-response synchronizers
       north of the lanes are still fed over the partitions; their ports
       meet, and this is listed as open (CR-3).
     - Sign-off ``slack`` on T43 and T45 (seal ports met at every corner)
       and the whole run S15. The longer tree of T45 left the egress
       slices' registers 63 ps after the port registers' mean at SS, over
       the port-skew window (S15). On T47, with a tree of LVT buffers only
       and the trunks buffered from the gates, every port check meets and
       the groups' means lie within 16 ps (whole run S16).
   * - FP-2
     - The flow's constraints left out the stream budgets against
       ``core_clk_out`` that sign-off's functional constraints check, so the
       flow read T42 at +2.0 ps where sign-off read -37.5 ps.
     - serious
     - Fixed: the flow's constraints carry the same second set of budgets;
       ``ref_clk`` to forwarded-clock pairs are cut (test mode only). The
       budgets document says how the two sets of constraints differ.
     - Flow and sign-off on T43: +11.4 ps and -9.1 ps (one reset bound).
   * - FP-3
     - Electrical at the top: 84 slew pins at SS on wires over the
       partitions and 251 switching ports without a buffer. The partitions'
       port budgets (10 fF, ``BUFx4`` drive) do not match the top's long
       wires, and the 9 um strip above the lanes has no room for port
       buffers.
     - serious
     - Fixed at the top, not in the partitions: on T47 the lanes and the
       table stand 10.8 um further south and every switching port meets a
       buffer. T47 still had 99 slew pins at SS, because the repairs'
       buffers on the lanes' south-edge nets were legalized into the strip
       above the lanes and the nets ran up there and back over the lanes
       and the table. From T48 each lane pin on the south edge that leads to
       the top's logic or to the table has a fixed repeater in the channel
       under it, and the ECO puts a relay in that channel on each net that
       spans over 200 um from north to south (floorplan document, section
       Top). From the eighth pass the partitions' port budgets and output
       loads are derived from the routed top T48 and their boundary drivers
       sized for them (L7, B7); the loads hold on T50 (``make
       port-loads``), the budgets do not all hold (FP-6).
     - Sign-off ``electrical`` on T48e (runs S18, S19: no slew pin at any
       corner), the release run R1, and on T50 with L7 and B7 in release
       run R3 (S44 to S46).
   * - FP-4
     - Top IR: the PLL rails drop 3.69% through one 0.544 um M7 strap a pin,
       and VDD and VSS read 2.80% and 2.09% at the table's centre.
     - serious
     - The partitions' abstracts give each M6 strap in pieces one top M7
       pitch apart, so that the check spreads a partition's current over
       the straps where the top lands (the IR check alone on a copy of T42:
       VDD 0.754%, VSS 0.611%). The PLL's supply pins are four fingers each,
       every strap with its own feed point. The IR sum now sums the runs'
       own figures at 2% a rail.
     - Whole run S15 on T45: VDD 0.74%, VSS 0.70%, PLL rails 0.92%;
       ``make ir-sum`` on S15 with S13 and S11 passes.
   * - FP-5
     - A top build passed through each partition's finish and merged its GDS
       again, which voided the partition's sign-off for the top's levels
       check (S12).
     - serious
     - Fixed: the flow's GDS merge hangs on a phony check; the finish step
       now merges only a GDS older than its DEF, and copies only changed
       content.
     - The top's ``levels`` check passes in the whole run S15.
   * - FP-6
     - Flat timing (-35.1 ps setup in func at SS, -0.007 ps hold at FF) and
       58 partition port groups outside their budgets on T42.
     - serious
     - Partly fixed: flat timing meets on T50 in both modes (setup
       +11.1 ps, hold +5.6 ps; T48 +11.2 ps and +7.0 ps). The partitions
       were closed against budgets derived from T48 (L7, B7); on T50, 4 of
       120 groups lie outside them (20 on T48, 31 on T45). A trial with
       budgets derived again from T50 and every level rebuilt (T51) left
       5 outside by at most 6.5 ps and was not taken; the top's share of a
       path moves with each rebuild, since its own side of each budget is
       not bounded (budgets document, section Budgets from the routed top).
     - ``make flat-timing``, ``make budgets-report`` in release run R3
       (pending row).
   * - FP-7
     - Idle power was measured on the lanes and the table only.
     - minor
     - Fixed: the check sums the routed top with its own cells, the clock
       root and the forwarded clock: 8.32% of the workload on the signed-off
       layouts (T48, L6, B6; 8.68% on T42), against the 15% limit.
     - ``make idle-power``.
   * - FP-8
     - The floorplan check judged the routed utilization of the partitions.
     - minor
     - Fixed: the specification's utilization sizes an outline at
       placement, with the hold buffers still to come counted in; the check
       judges the placed layout and reports the routed figure.
     - ``make final-floorplan``.
   * - FP-9
     - 34,450 cells on T42 against 13,686 synthesized, about 20,000 of them
       buffers.
     - minor
     - Partly fixed: T43 has 41,393 cells (16,921 hold buffers against
       9,952), T47 40,030 (15,928), T48 36,663 (13,460, and 1,568 lane
       repeaters), since the lanes' nets no longer detour. The forwarded
       clock leaves about 40 ps after the slices' mean at SS, so the stream
       outputs are still padded for hold against it.
     - Cell counts in the run records.
   * - FP-10
     - CI took about an hour and was not run on the last submission.
     - minor
     - Fixed: each bench run goes on in a process of its own, so that the
       bench no longer compiles as one function: 19.6 minutes from a fresh
       clone on four cores (run C7), where C2 to C4 took 41.5 to 60.4 and
       C5 and C6 failed on the coverage build's hour. Nothing was dropped.
     - ``.ci/run`` from a fresh clone (``runs/ci.rst``).

The changed clock plan was then reviewed once by a reviewer who had no part
in it, given only the requirements and the plan's text with the T42 arrivals.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-1
     - The trunk keeps some fixed wire delay: at least 240 um for lanes 1
       and 2 and 142 um for lanes 0 and 3, so some drift from FF to SS
       remains, and one latency for all four lanes leaves the inner lanes
       about 19 ps apart from the outer ones.
     - serious
     - Partly fixed on T47: with every trunk buffer fixed and the gate's
       bare wire gone, the four lanes' pins lie within 10 ps of each other
       at every corner under one latency. The lanes' registers still run 69
       to 79 ps ahead of the forwarded clock at SS and 35 to 42 ps at FF, so
       some drift remains; per-lane latencies were not tried.
     - Clock arrivals per corner on T47 (floorplan document, section Clock
       distribution).
   * - CR-2
     - The lanes' -215 ps counts the trunk on top of the lane's own tree,
       which the tree builder already counts; the lanes would land 60 ps
       early, and seal output hold would need padding.
     - serious
     - Right: once the gate's bare wire was buffered (T47), the tree builder
       placed each lane's registers at the registers' mean plus the pin's
       latency, exactly (trials T47a and T47b). The -215 ps of T43 and T45
       had been covered by that wire. The lanes now carry -30 ps.
     - Trials T47a, T47b and T47f in the run records; sign-off ``slack`` on
       T47.
   * - CR-3
     - The ACK slice and the seal-response synchronizers are fed over a lane
       (at least 135 um unbuffered), the same kind of stretch the trunk
       removed.
     - serious
     - Partly fixed on T50: once the tree is built, the 177 registers at
       the north end of the channel between lanes 1 and 2 (the ACK slice
       among them) go onto a fixed buffered run round the table
       (``flow/qrr_top/north_trunk.tcl``). On T49, built without it, the
       ACK inputs failed hold by 31.1 ps at FF. The eight seal-response
       synchronizers in the strip above the lanes stay on the tree.
     - Trial runs S33 to S36 (T49, T50) in the run records.
   * - CR-4
     - The plan does not show that a corrected pin latency alone could not
       balance T42: a 121 ps shift would leave about 26 ps at both corners.
     - minor
     - Noted: T31 to T33 tried pin latencies alone and left the lanes early
       at SS or late at FF, and the hold buffers that the latency needed at
       the seal inputs overflowed the strip above the lanes.
     - Runs T31 to T33 in the run records.

The plan of T47 (a tree of LVT buffers only, each lane's trunk from its gate
beside the PLL through fixed buffers, one lane latency of -30 ps) was then
reviewed once by a reviewer who had no part in it, given only the
requirements and the plan's text, before the T47 arrivals were written into
it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CR-5
     - One latency for all four lanes, found by trial: -30 ps gains setup on
       lane 0's egress into its slice but costs it on the ingress into lane
       3 and on the seal inputs at SS, and costs seal output hold at FF; the
       inner lanes' trunks are about 100 um longer. The margins left
       (+12.6 ps setup, +3.8 ps hold on T47f) can be lost in a rebuild.
     - moderate
     - Open. The four pins came within 10 ps of each other on T47, so the
       trunks' lengths do not show; a window per lane and a check in the
       tree step that fails outside it are not written.
     - Sign-off ``slack`` on T47; clock arrivals per corner.
   * - CR-6
     - The root gates' enables are launched by registers on the balanced
       tree (about 630 ps at SS) and captured at the gate near the root, so
       they keep far less slack than the specification's figure, and less
       as the tree grows.
     - moderate
     - Open: the enable paths meet in sign-off on T47, but the
       specification's figure is not corrected and the enable registers are
       still balanced with the rest.
     - Sign-off ``slack`` (setup, func) on T47.
   * - CR-7
     - The ACK slice and the seal-response synchronizers are still clocked
       over the table and a lane through at least 230 um of bare wire.
     - moderate
     - Partly fixed, as CR-3: the ACK slice on T50; the seal-response
       synchronizers are open.
     - Trial runs S35, S36 (T50).
   * - CR-8
     - The latency on the forwarded clock's port buffer seemed to do
       nothing, and a pattern that matched no pin would look the same.
     - moderate
     - Found: the pattern matches its one pin, but the tree builder takes a
       latency only on a register's clock pin and reports five of the six
       pins as built (the four lanes and the table), so the forwarded
       clock's figure has no effect. It is left in the configuration so
       that T47 rebuilds exactly as it was made, and the configuration's
       comment says so. The table's -15 ps has no written reason.
     - The tree step's log of T47.
   * - CR-9
     - The trunk script can go wrong without a message: a buffer snapped to
       a far row, a step past a row's end or onto a blockage, a span longer
       than the step, a first buffer outside the clock root region.
     - minor
     - Open: no check after the trunk is built. The placement and routing
       checks of T47 and its sign-off pass.
     - Sign-off ``placement`` on T47.
   * - CR-10
     - The arrival table had no T47 figures, the floorplan's text on the
       strips' rows disagrees with the trunk script, and the idle ratio was
       not measured again on the new tree.
     - minor
     - The T47 arrivals are in the table and the floorplan's text now says
       that the strips keep their rows under blockages. The idle ratio
       (8.68%, T42) was not measured again on T47.
     - Floorplan document, section Clock distribution.


The north trunk of T50 was reviewed once by a reviewer who had no part in
it, given only the requirements and the changed plan (the floorplan's clock
section and the scripts). Its findings:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - NT-1
     - The run is balanced at the slow corner only, on the placement's
       estimate, and only that figure is printed; the ACK inputs' miss was
       at FF.
     - moderate
     - Checked after routing by sign-off's port skew on T50 (27.5 ps at SS
       with the ACK slice 27.5 ps early, 27.5 ps at FF with a
       seal-response synchronizer worst, 23.4 ps at TT) and hold (+7.1 ps);
       the script itself still balances at the slow corner only.
     - Trial runs S35, S36.
   * - NT-2
     - The padding aims at the whole clock's mean, while the port skew
       window counts from the port registers' mean.
     - moderate
     - Not changed: the port budgets count from the whole clock's mean
       (``at_mean_arrival``), and both means lay within 1 ps of each other
       on T50's sign-off at SS (609.8 and 609.8 ps).
     - Trial run S36.
   * - NT-3
     - The padding loop could end without padding, or after its last
       buffer, with the registers far from the mean and only a message.
     - moderate
     - Fixed: the script fails when the registers end more than 15 ps from
       the mean (``NORTH_TRUNK_WINDOW``).
     - T50 built again with the check, the same DEF.
   * - NT-4
     - The registers are chosen by a widened box: a member of the region's
       group outside it, or a register that is no member, would pass
       unnoticed, and the count of 177 is not asserted.
     - moderate
     - Partly fixed: the script fails when a register of the region's group
       is not taken. Registers in the margin that are no members (the ACK
       wake flag and the lanes' and slice's reset registers, 6 on T50) are
       taken on purpose and not listed.
     - T50 built again with the check.
   * - NT-5
     - A tap goes west of its buffer without a check for fixed cells, and
       the first buffer stands on the multiplexer, which the legalizer then
       moves after the tree is built.
     - moderate
     - Open. The placement check of the fill step finds overlapping fixed
       cells (it found two relay taps on the first T50 build), and T50's
       placement passes.
     - Fill step's placement check on T50.
   * - NT-6
     - A padding buffer that is taken back leaves its blockage cut open in
       the south strip.
     - minor
     - Open; none was taken back on T50.
     - T50's tree step log.
   * - NT-7
     - The removal of tree buffers left without a load counts only cell
       pins, so a net that also drives a port would be removed.
     - minor
     - Open; no tree net drives a port.
     - T50's tree step log (10 buffers removed).
   * - NT-8
     - The leaf buffers all hang on the run's last buffer at the area's
       south edge, and their skew is not reported.
     - minor
     - Open.
     - Sign-off ``clocks`` on T50.
   * - NT-9
     - Scan links into and out of these registers are held only in shift,
       and no shift hold figure is shown for them.
     - minor
     - Sign-off's shift hold on T50 passes (worst +7.1 ps over both modes).
     - Trial run S35.
   * - NT-10
     - The run adds ungated buffers, and the idle ratio was not measured
       again.
     - minor
     - Measured on T50 with L7 and B7: 8.26 % for the whole block
       (8.32 % on release 1.0's T48).
     - Own idle check on S37 to S39.
   * - NT-11
     - The change needs a review row and a run record.
     - minor
     - This table, CR-3 and the eighth pass in ``runs/layout.rst``.
     - Run records.

Findings of the release run
---------------------------

The release run R1 (runs record, S20) found one more case, in the lane's
gate-level runs. It was diagnosed by reading the bench, the RTL and the run
logs, and the fix was judged by the whole runs that followed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Gate-level runs of a partition with random power-up state (seeds 2
       and 3) stop at 22.4 ns: ``core_rst_out_n`` is still high after a
       loss of lock that the bench's PLL model shows at time zero. At a
       partition's sign-off the top is simulated as its RTL, whose
       asynchronous resets act on a falling edge only. The core hold is
       low from time zero wherever the run-permission register powers up
       low, so the core reset synchronizers get no edge and keep their
       power-up state until the stopped core clock runs. In silicon a flop
       held in reset clears without an edge; the top's own gate-level runs
       pass. The power-up sequence of ``bring_up_one_by_one`` already
       allowed for this, ``bring_up`` did not.
     - serious (no partition can pass sign-off, and the top's levels
       check needs them to)
     - The bench holds ``test_mode`` high for its first nanosecond and
       asserts the resets at 1 ns, so that the core hold follows
       ``rst_core_n`` and every reset net falls once. The checks are
       unchanged.
     - Sign-off ``gatesim`` with this bench: 24 of 24 gate-level runs pass
       in the lane's whole run S22, and the table's (S23) and the top's
       (S24) whole runs pass.

Faults found after release 1.1
------------------------------

These four cases were found in the frozen RTL of release 1.1 by working
traffic and reset timings through it by hand. Each was mended in the RTL and
laid out again with the lane and the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-1
     - A lane loses a cycle per packet when the header shrinks and the beat
       count stays. A packet whose padded new header is shorter than its
       captured one starts with a lead of 1 and takes its first beat in a
       cycle that sends nothing. When its last beat then needs a flush
       cycle, the next packet starts in that cycle and takes its first beat
       in the cycle after. Back-to-back 12-beat packets with a 14-byte
       captured header and an 11-byte new one run at one packet every 12.83
       cycles.
     - serious
     - A next packet whose header shrinks takes its first beat in the flush
       cycle of the packet before. One whose header keeps its length or
       grows runs lagged, its output a beat behind the input with the
       shifter reading the two registered beats, and ends with a flush too,
       so that shrinking and growing headers mix at one beat a cycle
       (growth of 16 bytes or more: RF-5). A lagged packet that starts from
       idle takes a cycle more latency.
     - Bench run ``long_packets``, which holds shrinking, same-length and
       growing packets of 12, 13 and 18 beats, alone, in turn and in a
       random mix, to their beat count in cycles, and ``make unit-lane`` at
       both mask engine settings.
   * - RF-2
     - A broken packet's partial seal request ends with a byte of the packet
       that broke it. On a break at lead 0 where the previous output beat
       took every byte, the closing beat's byte count of 0 was forced to 1,
       so it carried byte 0 of the next packet's waiting beat.
     - serious
     - The closing and flush beats carry what is left of the broken packet
       and never less than the rest of its new header. Where nothing is
       left, the request ends with an empty beat (``tkeep`` 0 and
       ``tlast``), which the *Yonne-QRR interface specification* allows
       there.
     - Every bench run checks each broken request's bytes, and run
       ``guards`` sweeps breaks after one to three beats over every captured
       header length against DCIDs of 0, 8 and 20 bytes (217 broken
       packets).
   * - RF-3
     - ``rst_reg_n`` clears the held request data while a target can still
       copy it. The register port cleared its held direction, address and
       data as its reset dropped the request, while a target's synchronized
       request stayed high for two of its own cycles, so ``PLL_CONFIG``
       could take any mix of old and new bits. Below about 80 MHz the core
       target could also copy the next access's data, since the port took
       a new access five cycles after its reset.
     - serious
     - The held access has no reset and only a new access loads it. After a
       request is dropped unanswered, by the port's reset or its domain's,
       the port takes no new access for 63 cycles (315 ns), longer than two
       target cycles at the slowest core clock.
     - Assertions in each register target that the held access is still
       while it may be copied, and the sweep at the end of bench run
       ``reset_reg`` (``rst_reg_n``, ``rst_core_n`` and ``rst_ref_n``
       through register transfers, at the core's normal clock, at 4 ns and
       at 96 ns).
   * - RF-4
     - A core reset changes the acknowledged read data after the register
       port's last check. The core target cleared its read data one core
       cycle after its reset while its acknowledge stayed high, and the
       port took the data as it changed, after a check that saw only a
       reset a whole ``reg_clk`` cycle older.
     - serious
     - A target's read data has no reset and is loaded only as the
       acknowledge rises. An acknowledge that a reset raises carries an
       earlier access's data, which the port replaces with 0, since the
       domain's reset reaches the port's synchronizer first.
     - Assertions in each register target that the read data is still
       while the acknowledge is high, and the sweep in bench run
       ``reset_reg``.

Faults found after release 1.2
------------------------------

Found by working a traffic case through the RTL of release 1.2 by hand,
mended in the RTL and laid out again with the lane and the top.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RF-5
     - A packet whose header shrinks loses a cycle after one whose header
       grew by 16 bytes or more. Such a packet was neither taken early nor
       run lagged: it sent its all-header first beat without taking input
       and ended without a flush cycle, so the shrinking packet after it
       took its first beat in a cycle that sent nothing. An 11-beat packet
       growing from a 9-byte to a 25-byte header in turn with a 12-beat one
       shrinking from 12 to 11 bytes ran one pair every 25 cycles, where
       each has at most 12 beats each way.
     - serious
     - Such a packet takes its first input beat in the cycle that its
       all-header first beat leaves and runs lagged from there, so it ends
       with a flush cycle in which the next packet takes its first beat.
     - Bench run ``long_packets`` and ``make unit-lane`` at both mask engine
       settings: the pair above held to 24 cycles, and pairs of 11 to 19
       beats growing by 16 to 23 bytes in turn with shrinking ones and a
       random mix with such growth, each held to the sum of max(packet
       interval, beats in, beats out).
