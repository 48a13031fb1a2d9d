Partition port budgets from the routed top T45
==============================================

``make budgets-report`` read the flat timing results of the routed top T45
with lane L6 and table B6 (``build/own/flat``, the four sessions of
*Flat timing and port budgets on top runs T16 and T19*, section Fifth pass).
Those sessions read the netlists and parasitics of the top's whole run S15,
the lane's S13 and the table's S11, and were not run again. The budgets are
the rows of ``signoff/qrr_lane.toml`` and ``signoff/qrr_table.toml``, which
give the same figures as the partitions' functional and shift constraints.
The report gives each group once, for the lane copy with the least margin.

31 of the 120 groups lie outside their budget. ``make port-budgets``, which
counts each lane copy apart, finds 69, the figure in the README. The
groups outside, with what the top gives, the budget and the margin in ps
and the number of lane copies outside:

=========  ==================  ==========  =========  =======  =======  ======
Level      Group               Mode, side  Top gives  Budget   Margin   Copies
=========  ==================  ==========  =========  =======  =======  ======
lane       ``egress_*`` out    func SS     752.0      300      -452.0   4
lane       ``ingress_*`` out   func SS     486.1      300      -186.1   4
lane       ``ingress_*`` in    func SS     483.3      300      -183.3   4
lane       ``rst_n`` in        func SS     453.7      300      -153.7   3
lane       ``sleep_*`` in      func SS     452.2      300      -152.2   4
lane       ``seal_req_*`` out  func SS     704.2      580      -124.2   4
lane       ``seal_rsp_*`` in   func SS     698.6      580      -118.6   4
lane       ``cfg_*`` out       func SS     416.3      300      -116.3   3
lane       ``egress_*`` in     func SS     396.6      300      -96.6    3
lane       ``cfg_*`` in        func SS     386.7      300      -86.7    4
lane       ``seal_rsp_*`` out  func SS     662.0      580      -82.0    4
lane       ``seal_req_*`` in   func SS     636.3      580      -56.3    4
lane       ``idle`` out        func SS     320.6      300      -20.6    3
lane       ``seal_req_*`` out  func FF     -43.8      0        -43.8    4
lane       ``lane_rsp_*`` in   shift FF    -6.3       0        -6.3     3
lane       ``seal_rsp_*`` out  func FF     -5.7       0        -5.7     1
lane       ``lane_rsp_*`` in   func FF     -3.9       0        -3.9     2
table      ``cfg_*`` out       func SS     535.8      300      -235.8   1
table      ``ack_*`` in        func SS     464.7      300      -164.7   1
table      ``cfg_*`` in        func SS     393.6      300      -93.6    1
table      ``sleep_*`` in      func SS     354.0      300      -54.0    1
table      ``lane_req_*`` in   func SS     343.5      320      -23.5    1
table      ``ack_*`` out       func SS     316.2      300      -16.2    1
table      ``cfg_*`` out       func FF     -41.2      0        -41.2    1
table      ``cfg_*`` out       shift FF    -38.9      0        -38.9    1
table      ``lane_rsp_*`` out  func FF     -27.3      0        -27.3    1
table      ``lane_rsp_*`` out  shift FF    -24.9      0        -24.9    1
table      ``lane_req_*`` out  func FF     -24.1      0        -24.1    1
table      ``lane_req_*`` out  shift FF    -21.7      0        -21.7    1
table      ``ack_*`` out       func FF     -18.6      0        -18.6    1
table      ``ack_*`` out       shift FF    -16.3      0        -16.3    1
=========  ==================  ==========  =========  =======  =======  ======

::

   level      group          dir     mode   corner top gives     budget   margin  out  worst copy, pin
   qrr_lane   egress_*       output  func   SS         752.0  max   300   -452.0    4  u_lane0 egress_tdata[16]
   qrr_lane   seal_req_*     output  func   FF         -43.8  min     0    -43.8    4  u_lane3 seal_req_tvalid
   qrr_table  cfg_*          output  func   SS         535.8  max   300   -235.8    1  u_table cfg_rsp_valid
   qrr_table  cfg_*          output  func   FF         -41.2  min     0    -41.2    1  u_table cfg_rsp_largest[21]
   BUDGETS REPORT FAIL: 31 of 120 groups outside their budget

Every shift group at SS lies within its 4.0 ns. The table-to-lane groups
at SS (``lane_req_*`` out of the lane, ``lane_rsp_*`` into it and out of the
table) hold with 123.9 ps and more. At FF a negative figure means that the
top needs the data later than the budget's 0 ps minimum: an input that comes
before the partition's mean edge, or an output that must stay longer after
it. The table's mean clock arrival at FF is 464.5 ps, 24 to 45 ps before the
lanes' (488.4 to 509.8 ps) and the top's (511.8 ps), which accounts for the
table's outputs at FF.

Most of these groups miss by far more than the flat timing does. Flat
timing fails only on lane 0's egress (-15.1 ps) and meets hold by 4.8 ps,
because the partitions' own paths at those ports are shorter (at SS) or
longer (at FF) than their budgets demanded. The budgets themselves still
rest on the planning figures of the *Yonne-QRR timing budgets* and are not
derived again from T45, so the partitions were closed against a top kinder
than the routed one.

Failures seen
-------------

The report removes its old file first and writes none when an input is
missing. On a missing results folder, on a copy of the results with
``func-FF/ports.tsv`` removed, on a copy with lane 3's rows taken out of
``shift-SS/ports.tsv``, and on a copy with the ``done`` line taken out of a
session summary it stopped with::

   BUDGETS REPORT FAIL: results folder build/own_absent/flat is missing
   BUDGETS REPORT FAIL: build/scratch/flat/func-FF/ports.tsv is missing
   BUDGETS REPORT FAIL: 19 figures missing, no report written
   BUDGETS REPORT FAIL: build/scratch/flat/func-SS/summary.tsv ends before the session finished

Not run or not checked
----------------------

The flat sessions were not run again, and there is no TT session. The
budgets are taken from the sign-off configurations, not parsed from the
constraints. The figures are read at the first leaf pin inside each
partition (*Checks across the levels*, section Port budgets), so the
top's short wire into that pin counts on the outside. All timing through the
SRAMs and register files rests on their typical-only views and is an
estimate. The report is not part of ``make handoff``.

Top T47
-------

``make budgets-report`` on the T47 sessions above (folder so_t47f for the
top, S13 and S11 for the partitions): BUDGETS REPORT FAIL, 20 of 120 groups
outside their budget (31 on T45); ``make port-budgets``, which counts each
lane copy apart, finds 50 (69 on T45). The worst groups:

==========  ==============  =====  =======  ==============  =======  ========
Partition   Group           Dir.   Corner   Top uses (ps)   Budget   Margin
==========  ==============  =====  =======  ==============  =======  ========
qrr_lane    ``egress_*``    out    SS       634.7           300      -334.7
qrr_lane    ``ingress_*``   in     SS       562.8           300      -262.8
qrr_table   ``cfg_*``       out    SS       501.0           300      -201.0
qrr_lane    ``cfg_*``       in     SS       488.8           300      -188.8
qrr_table   ``ack_*``       in     SS       440.5           300      -140.5
qrr_lane    ``seal_rsp_*``  in     SS       692.3           580      -112.3
qrr_table   ``cfg_*``       out    FF       -40.9           0        -40.9
qrr_lane    ``seal_req_*``  out    FF       -7.4            0        -7.4
==========  ==============  =====  =======  ==============  =======  ========

Flat timing meets on the same sessions, so the partitions' internal paths
cover what the top takes beyond their budgets; the budgets in their
constraints are still not derived again, and the partitions are not closed
against new ones.

Top T48
-------

``make budgets-report`` on the T48 sessions above: BUDGETS REPORT FAIL, 20 of
120 groups outside their budget, as on T47. The worst: the lanes'
``seal_rsp_*`` inputs at SS (707.6 ps against 580), ``idle`` output (538.6
against 300), ``ingress_*`` ready output (521.0) and ``cfg_*`` inputs (502.7),
the table's ``cfg_*`` outputs (425.7 at SS; -12.4 ps at FF against a 0 ps
minimum) and the lanes' ``seal_req_*`` outputs at FF (-28.5 ps against 0).
The repeaters under the lanes took the lanes' egress outputs from 634.7 ps
to 464.5 ps at SS, still over their 300. Flat timing meets on the same
sessions; the partitions' budgets are still not derived again.

Release 1.1: top T50
--------------------

``make budgets-report`` inside release run R3, on the flat sessions above
and the budgets derived from T48: BUDGETS REPORT FAIL, 4 of 120 groups
outside their budget::

   qrr_lane   egress_*       output  func   SS         505.3  max   490    -15.3    1  u_lane3 egress_tvalid
   qrr_lane   ingress_*      input   func   SS         502.9  max   500     -2.9    1  u_lane3 ingress_tdata[91]
   qrr_lane   sleep_*        input   func   SS         457.3  max   400    -57.3    1  u_lane1 sleep_req
   qrr_table  cfg_*          output  func   SS         519.6  max   450    -69.6    1  u_table cfg_rsp_valid

The same four as on the eighth pass's own checks. The ninth pass's trial of
budgets re-derived from T50 (*Clock trees, routing and sign-off*, section
Ninth pass) left 5 groups outside on its top T51 and was not taken.

Not resolved: in a flat session at SS on the same netlists and parasitics,
``report_arrival`` at lane 0's first clock buffer (``clkbuf_0_clk/A``) gave
392.8 to 445.9 ps when called before any arrival property had been read,
while ``get_property arrival_max_rise`` on the same pin gave 431.6 ps, and
``report_arrival`` after it 380.1 to 431.6 ps. The partitions' mean
arrivals that the budgets count from are taken from the timer's arrivals
at the registers by the sign-off command's SDC procedure; which of the two
readings they follow was not checked, so they may be off by some 10 ps.
The cause was not found, and the budget figures above were not measured
again another way.

Mended RTL: top T53
-------------------

``make budgets-report`` inside run R5, on the flat sessions of T53, L10 and
B7 and the budgets derived from T48: BUDGETS REPORT FAIL, 6 of 120 groups
outside their budget::

   qrr_lane   egress_*       input   func   SS         385.8  max   370    -15.8    1  u_lane2 egress_tready
   qrr_lane   egress_*       output  func   SS         500.7  max   490    -10.7    1  u_lane0 egress_tdata[30]
   qrr_lane   ingress_*      input   func   SS         536.8  max   500    -36.8    1  u_lane3 ingress_tuser[18]
   qrr_lane   sleep_*        input   func   SS         408.9  max   400     -8.9    1  u_lane0 sleep_req
   qrr_table  ack_*          output  func   SS         407.6  max   380    -27.6    1  u_table ack_tready
   qrr_table  cfg_*          output  func   SS         502.8  max   450    -52.8    1  u_table cfg_rsp_valid

Three of T50's four groups are still out, by less (the table's register
responses by 52.8 ps against 69.6, the lanes' ``sleep_req`` by 8.9 against
57.3), and the lanes' ``egress_tready`` and the table's ``ack_tready`` are
new. The top was built from synthesis on the new lane's views, so its share
of each path moved again, as on every earlier rebuild. The trial top T52 on
the first rewrite mend had 8 groups out. ``make port-loads`` in the same run
failed for the first time since the loads were derived: each lane's
``cfg_tag_drop`` drives 11.0 fF in T53 against the 10 fF of the lane's
configuration, and the table's ``sleep_ack`` 15.3 fF against 15. Both items
are open in ``signoff/pending``.

RF-5 and the budgets in the top's flow: top T62
-----------------------------------------------

The top's flow now holds each budgeted partition pin to its budget and each
partition output to its load once the clock tree is built (*Yonne-QRR
timing budgets*, section Budgets in the top's flow). On the trial T61, with
the loads held from placement on, ``make budgets-report`` passed with 0 of
120 groups out, but T61 failed port skew at sign-off and was not taken.
``make budgets-report`` inside run R7, on the flat sessions of T62, L11 and
B7 and the budgets derived from T48: BUDGETS REPORT FAIL, 1 of 120 groups
outside its budget::

   qrr_lane   sleep_*        input   func   SS         430.1  max   400    -30.1    1  u_lane0 sleep_req

The mean clock arrivals at SS were 587.0 ps at the top's registers, 539.3
to 545.4 ps at the lanes' and 551.1 ps at the table's. The closest groups
inside their budgets at SS are the table's ``cfg_*`` inputs (383.8 ps
against 390), the lanes' ``sleep_ack`` outputs (381.1 against 390) and
their ``seal_req_tready`` inputs (654.5 against 670). On T54, the same
placement built by the flow without the budgets, ``sleep_req`` took 507.9
ps and 9 groups were out. ``make port-loads`` in the same run: PORT LOADS
PASS, every partition output within the load of its configuration.

``make budgets-file`` (in CI) compares ``constraints/qrr_top_budgets.tcl``
with what ``scripts/partition_budgets.py`` writes from the two sign-off
configurations. It passed on the committed file, and failed on a copy with
the lanes' ``ingress_*`` input budget changed from 500 to 510 ps and on a
missing file.
