Checks across the levels
========================

The sign-off command judges each of the three levels on its own. The top sees
each partition through its timing view and its own run's power, and a
partition sees the top only through its port budgets. What lies between the
levels is therefore ours to check: timing over both levels at once, whether
the budgets that the partitions were closed against still hold, the IR drop
of the two levels added up, the idle power of the whole block, the PLL's pin
timing and the floorplan targets on the final layouts. The make rules are in
``checks/own.mk`` and every output goes to ``build/own/``.

=========================  ==========================================  =================================
Target                     What it judges                              Bar
=========================  ==========================================  =================================
``make flat-timing``       setup at SS and hold at FF over the flat    no negative slack, every loaded
                           design, in ``func`` and ``shift``           net annotated, every register
                                                                       clocked
``make port-budgets``      each partition port's flat arrival or       within the partition's budget
                           requirement against its budget
``make ir-sum``            the top's drop at each partition copy plus  2% on each rail
                           that partition's own worst drop
``make idle-power``        standard-cell power in the ``idle`` window  at most 15%
                           against ``workload``
``make pll-pins``          configuration setup and hold at the PLL,    no negative margin, 120 ps,
                           the source latency and the tree             40 ps and 70 ps as given
``make final-floorplan``   the floorplan check on each final layout    the floorplan targets
``make budgets-file``      the budgets and loads that the top's flow   equal to what the script writes
                           reads, ``constraints/qrr_top_budgets.tcl``  from the configurations
=========================  ==========================================  =================================

The timing rules read each level's final netlist and parasitics from its
last whole sign-off run (``build/signoff/LEVEL/layout/final.v`` and
``parasitics/CORNER.spef``). ``FINAL_NETLIST_LEVEL`` and ``FINAL_SPEF_LEVEL``
point them at other files, with ``CORNER`` standing for ``SS`` or ``FF``. The
power and IR rules read runs of the sign-off command's own power and IR
checks, and the floorplan rule reads ``build/LEVEL/final.def`` and, for the
partitions, ``build/LEVEL/placed.def``. A missing file, a tool error, a
session that stops before its last line or a report section that cannot be
read fails the rule.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads the final netlists of the top, the lane
and the table into one session of the timer, links ``qrr_top`` and reads the
top's parasitics, then the lane's once for each of ``u_lane0`` to
``u_lane3`` and the table's for ``u_table``, each under its instance path.
The top's file must come first. We saw on a two-buffer probe that a
partition's file read after the top's joins each net that crosses the
boundary into one network (the driver saw 40.5 fF, the sum of both parts),
while the other order leaves only the top's part and reports the loads
inside the partition as unannotated. The script stops if the top's file is
not first.

The session then reads the top's sign-off constraints for the mode
(``constraints/qrr_top_func.sdc`` or ``qrr_top_shift.sdc``) with the tree
built and every clock propagated. Two things differ from the constraints as
the top's sign-off run sees them:

* The port budgets of the top count from the mean clock arrival at the top's
  registers. In the top's run the partitions are blocks and their registers
  do not count. In the flat session they would, and they sit behind the root
  gates and their own trees, so at_mean_arrival's register list is cut to the
  top's registers as soon as the constraints have sourced it.
* The partitions' own constraints give the typical-only memory views
  (``fakeram_256x128``, ``fakeram7_256x32``, ``fakeregfile_64x64``) 10% more
  derate. The flat run reads no partition constraints, so the script applies
  the same derate.

The kit's clock gate (``ICGx*``) has a falling arc whose condition makes the
timer pass no rising edge once its enable or test enable is held at 1. In
``shift`` the test enable of every root gate is held at 1, so all the
partitions' registers were left unclocked in a first run. The rules
therefore read a run-time copy of the kit's sequential Liberty, written into
``build/own/liberty/``, with that one condition taken out. The script counts
unclocked register pins, and any fails the check.

There are four sessions: ``func`` and ``shift``, each with setup at SS and
hold at FF. Each writes the worst slack and the total negative slack of its
check, the 5 worst endpoints of each path group, the worst path in full, and
``report_parasitic_annotation``. A driver without parasitics fails the check
when its net has a load. A driver with no load (the unused carry outputs of
the adder cells, an unused input port) has no wire to annotate and is only
counted. A partially annotated driver always fails.

For every port of every partition copy the session also records the arrival
(inputs) or the requirement (outputs) at the leaf pins just inside the
partition, with the slack there, and reports the worst path through the
boundary pin of least slack for each copy.

Port budgets
~~~~~~~~~~~~

``make port-budgets`` holds those figures to the budgets that each
partition was signed off against, which it reads from
``signoff/qrr_lane.toml`` and ``signoff/qrr_table.toml``. A budget counts
from the mean clock arrival at the partition's own registers (*Yonne-QRR
timing budgets*, section How a budget is counted), so the session measures
that mean for each copy in the flat design. With the period *T*, the
uncertainties *U* (30 ps setup, 8 ps hold) and the mean arrival *m*:

==============  ====================================  =================
Port            Flat use                              Holds when
==============  ====================================  =================
input, SS       arrival − *m*                         ≤ budget maximum
output, SS      *T* − *U* + *m* − required            ≤ budget maximum
input, FF       earliest arrival − *m*                ≥ budget minimum
output, FF      *m* + *U* − hold requirement          ≥ budget minimum
==============  ====================================  =================

For example, an ingress input of ``u_lane3`` that arrives 520 ps after
``u_lane3``'s mean edge uses 520 ps of its 300 ps budget, so the lane was
closed against a world kinder than the flat design.

The figures are read at the first leaf pins inside the partition, an input
buffer's input or an output buffer's output, rather than at the boundary
itself, which has no timing node in the timer. The short wire between the
two is counted on the outside, which makes both figures a little pessimistic
at SS. Ports without a budget row (``clk`` and, in ``func``, ``scan_in``,
which has its own bound) are listed and not judged.

``make budgets-report`` writes the same figures for chip integration into
``build/own/budgets/port_budgets.txt`` (``BUDGETS_REPORT``). There each port
group of the lane is given once, for the copy with the least margin, and
the shift mode's ports are grouped by their functional budget row, so that a
group can be followed through both modes. A row gives what the routed top
takes for that group, the budget in the partition's sign-off configuration
and the margin, negative when the group lies outside. The file opens with
the parasitics that each session read and the mean clock arrivals that the
figures count from. The target removes the old report first and writes none
when a results folder, a session summary, a ports table, a budget
configuration or any copy's figure for a budgeted group is missing. Like
``make port-budgets`` it fails when a group lies outside its budget, but it
still writes the report then.

Where a port matches a named budget row and the ``"*"`` row of the same
mode, the tightest of them counts (the lowest minimum and the highest
maximum), as in the sign-off command's configuration, where a named row can
only tighten ``"*"``.

Output loads
~~~~~~~~~~~~

``make port-loads`` reads the routed top alone at SS, with the partitions as
their timing views (``scripts/port_environment.tcl``), and writes one row
for each partition pin: the total load of the top's net on each output (pins
and wire, from the top's parasitics) and the slew that reaches each input.
``scripts/port_loads.py`` then holds each output to the largest
``load_ff`` of the partition's ``[[timing.port]]`` rows that take it, and
writes ``build/own/budgets/port_loads.txt`` with the worst pin of each group.
The total counts the output pin's own capacitance in the partition's timing
view, which is the partition's internal wire from its output buffer to the
pin (up to 12.6 fF on the lane's ``egress_*`` in L11) and was already in the
partition's own sign-off, so the figure is conservative by that much. The
input slews are listed for each group beside the configuration's driving
cell and are not judged, since a driving cell gives no slew of its own. The
check fails on a missing table, configuration or copy, on a column or figure
it cannot read, and when any output drives more than its budget. On T48 with
the first constraints' 10 fF it failed with 1,851 outputs over; on T48 and
T50 with the derived loads it passed, on T53 it failed with 5 outputs
over, and on T62 it passes.

IR drop over both levels
------------------------

The sign-off command's IR check computes the static drop of each supply net
of a level at its workload's power. The partitions are fed at their M6 strap
pins, the top at its bumps, and at the top each partition copy draws its own
run's power through the pieces of its straps that its abstract gives.
``make ir-sum`` reads each level's last whole sign-off run, and
``IR_RUN_LEVEL`` can name another run of the same layouts. The drops add,
so ``scripts/ir_sum.py`` takes the top's drop at each partition copy, from
the row of that instance in the top's ``ir/NET.voltage.csv``, adds that
partition's own worst drop from its run's report, and holds the sum to the
specification's 2% of the supply on each rail. The four lanes share one
partition run. ``VDD_PLL`` and ``VSS_PLL`` are nets of the top alone, so
their drop is the top's. The check fails when a partition's run judged
another GDS than the one the top's run read, and when a core rail's solve in
the top's run (``ir/NET.log``) drew less power than the partition copies'
own runs give, which is what happens when the top could not match a copy to
its own run.

The drops are only as good as the feed points. The script therefore also
reads ``[power] sources`` of ``signoff/qrr_top.toml`` and fails when a rail
has none, when the feed points of ``VDD`` or ``VSS``, grouped into bumps of
one 16 um pad, do not stand on a 50 um grid, when the ``VSS`` bumps are not
offset from the ``VDD`` bumps by half a pitch in both directions (35.4 um
to the nearest), or when a PLL rail has other than one bump. A missing
report, a report without its ``ir`` items, an item that it cannot read or a
voltage file without the partition's row fails the check.

The top's voltage file gives one voltage for each partition instance, at
the node that ties its current to all of its pin pieces. That node behaves as
if the partition's own grid were ideal, so the sum is the drop at that node
plus the partition's worst, and can read up to about 0.2 points low
(*Top IR drop and the partitions' supply pins, top T42*).

Idle power
----------

The idle ratio is standard-cell power in the ``idle`` run's quiet window
(``FIGURE idle_start_ns`` to ``FIGURE idle_end_ns``, 20 us with every
partition asleep) against the ``workload`` run over its whole length. Both
come from the sign-off command's own power check (``--only power``) on each
level's final layout, with ``[power] workload`` and, for idle, ``from_ns``
and ``to_ns`` set in a configuration that ``make power-run-LEVEL-WINDOW``
writes into ``build/own/power/``. Standard-cell power is the check's
``power_mw`` less its ``macro_power_mw`` and ``pad_power_mw``, at the typical
corner, which is the check's default. ``scripts/idle_power.py`` adds the
top, the lane four times and the table, and fails above 15%, when a level of
the block has no runs or its power check did not pass, when the two runs of a
level read different layouts, when the idle run does not count exactly the
quiet window that its bench printed, when the workload run counts less than
its whole length, or when the cells in ``power/instances.tsv`` do not add up
to the check's figure. It lists the top's clock root, forwarded clock and
clock tree apart. ``POWER_RUN_LEVEL_WINDOW`` names another run, such as a
whole sign-off run on the same layout.

Each of these runs passes ``+period_ns=6.4`` ahead of the period that the
configuration adds, so that every level runs ``ref_clk`` at 6.4 ns.

The lane's power is that of ``u_lane0`` in the top's bench, with the rest of
the design as RTL, and counts for all four copies. The workload's whole run
includes its set-up and its drain, so its average is a little below the
sustained figure and the ratio a little high. Glitch power is left out, as
the check notes.

PLL pin timing
--------------

``scripts/pll_pins.tcl`` reads the routed top alone, with the partitions as
their timing views, its parasitics and the mode's sign-off constraints, once
at SS for setup and once at FF for hold, in ``func`` and ``shift``. It fails
when a configuration pin of ``u_pll`` has negative margin or no timed path,
when the constraint that the timer applies there is not the view's 120 ps of
setup or 40 ps of hold, when a path end is not clocked by ``ref_clk``, or
when the source latency of ``core_clk`` is not 70 ps. In ``func`` it also
reports the arrival at the output of the root multiplexer
(``u_core_clock_mux.u_mux``) and the least, mean and greatest latency of the
core clock at the top's own registers, source latency included. These last
figures have no bar of their own.

Floorplan targets on the final layouts
--------------------------------------

``make final-floorplan-LEVEL`` runs the floorplan check
(``flow/check_floorplan.tcl``, *Verification scripts*) on the level's final
DEF through ``scripts/final_floorplan.tcl``, which takes the fill and decap
cells out once the layout is read, since utilization counts only standard
cells, taps and macros. The utilization target sizes an outline at placement
(*Yonne-QRR floorplan*, section Outlines), so on the final DEF the check only
prints the routed figure. For the lane and the table the rule first runs the
check on the placed DEF that the final layout was routed from
(``PLACED_DEF_LEVEL``, by default ``build/LEVEL/placed.def``) and takes its
utilization item as the verdict. A placed layout above its target, or more
than 3 points from it with the hold buffers counted, fails the rule, and so
does a missing placed DEF or a session that prints no utilization item. The
other items of the placed session are the placed check's and are judged here
on the final DEF.

Results
-------

No level has had a whole sign-off run that all of these checks could read,
so each rule was pointed at the files named in its run record. Every figure
below is from the routed top of run T19 with the routed lane and table,
unless the record says otherwise.

==================  =============================================  ========  ===============================
Check               Result                                         Verdict   Run record
==================  =============================================  ========  ===============================
Flat timing         setup -81.5 ps in ``func`` (table to lane 2    fail      *Flat timing and port budgets
                    response), hold -40.0 ps in ``shift`` (reset             on top runs T16 and T19*
                    synchronizers); ``func`` hold +0.3 ps,
                    ``shift`` setup +3,270.3 ps; no unannotated
                    or unclocked pin
Port budgets        53 of 178 groups outside their budget          fail      the same
IR sum              no sum: no bump sources at the top, no top     fail      *IR sum, first attempt*
                    drop; the lane drops 1.05% and 1.06%, the
                    table 0.81% and 0.77%, against their 0.5%
Idle power          top, lanes and table 9.301 mW idle against     pass      *Idle power of the whole
                    107.13 mW, 8.68% (T42, L6, B6)                           block*
PLL pin timing      setup +6,059.0 ps, hold +9.5 ps in both        pass      *PLL pin timing on top runs
                    modes; 70 ps source latency, 22.2 ps of                  T16 and T19*
                    tree to the root at SS
Floorplan           every item passes on L6, B6 and T42; placed    pass      *Floorplan targets on the
                    utilization 52.0% and 51.3% (routed 54.8%                final partitions*
                    and 52.9%); SLVT 4.8%, 13.2% and 12.1%
==================  =============================================  ========  ===============================

Each check was also seen to fail on a bad input of its own: flat timing on
the placed top without its parasitics (32,855 unannotated drivers), the PLL
check on a copy of the PLL's FF view with 60 ps of hold, the IR sum on
bump grids whose ``VSS`` offset was wrong, the idle power on a copy of the
top's idle report with 10 mW added, and the floorplan rule on a copy of the
lane's placed DEF with 1,000 more flops (55.3%).
