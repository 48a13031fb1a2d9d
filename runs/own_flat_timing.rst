Flat timing and port budgets on top runs T16 and T19
====================================================

The four flat sessions of ``make flat-timing`` and the budget verdict of
``make port-budgets`` ran on the routed top of run T19 with both routed
partitions, after a first pass on run T16. No whole sign-off run of the top
or the table existed, so the rule was pointed at the flow's files for those
two levels:

==============  ================================================  ==========================================
Level           Netlist                                           Parasitics
==============  ================================================  ==========================================
``qrr_top``     ``build/qrr_top/6_final.v`` of the run, copied    the flow's ``final.spef`` of the run
                into ``build/own/`` before the next run
``qrr_lane``    its whole sign-off run, ``layout/final.v``        that run's ``parasitics/SS.spef``, ``FF.spef``
``qrr_table``   ``build/qrr_table/6_final.v``                     the flow's ``final.spef``
==============  ================================================  ==========================================

The rule took them as ``make flat-timing FINAL_NETLIST_qrr_top=...
FINAL_SPEF_qrr_top=... FINAL_NETLIST_qrr_table=build/qrr_table/6_final.v
FINAL_SPEF_qrr_table=build/qrr_table/final.spef``, with one thread a
session. The constraints were the working tree's ``qrr_top_func.sdc`` and
``qrr_top_shift.sdc``, in which ``core_clk_out`` has a false path. Each
session took 7 to 10 minutes on one thread and about 5.3 GB.

Results
-------

=========  ======  ==================  =====================  ===========  =======  =========  =======
Session    Check   T16 worst (TNS)     T19 worst (TNS)        Unannotated  Partial  Unclocked  T19
=========  ======  ==================  =====================  ===========  =======  =========  =======
func SS    setup   -64.2 (-831.7)      -81.5 (-2,370.5)       0            0        0          fail
func FF    hold    -39.8 (-36,845.1)   +0.3 (0)               0            0        0          pass
shift SS   setup   +3,272.7 (0)        +3,270.3 (0)           0            0        0          pass
shift FF   hold    -47.8 (-56,986.0)   -40.0 (-938.5)         0            0        0          fail
=========  ======  ==================  =====================  ===========  =======  =========  =======

Figures in ps. Every session also found 87 drivers without parasitics whose
nets have no load, which are not judged. T16's ``func`` sessions ran before
the script counted unclocked registers, and its first ``shift`` sessions
found the registers behind the root clock gates unclocked, which the
run-time copy of the clock gates' Liberty mended (see the *Checks across
the levels* document).

The worst setup path of T19 is the table's response to lane 2, from
``u_table/u_xbar.lane_rsp_dcid[391]`` to
``u_lane2/u_request.response_dcid[71]``. The two pins stand across the 10 um
channel, yet the table's output buffer drives 59 fF at a slew of 293 ps to a
top buffer placed far away, and the last wire to the lane's pin takes
343 ps::

   747.1 v u_table/output1396/Y (BUFx2_ASAP7_75t_L)
   909.8 v wire64870/A (BUFx6f_ASAP7_75t_SL)
  1007.3 v wire27595/Y (BUFx12f_ASAP7_75t_SL)
  1349.9 v u_lane2/input446/A (BUFx2_ASAP7_75t_L)
  1477.9 v u_lane2/u_request.response_dcid[71]$_DFFE_PP_/D
   -81.5   slack (VIOLATED)

T16 had the same kind of path to lane 3 (-64.2 ps, 412 ps of wire at a slew
of 1,233 ps). The top's own flow report gives -79.8 ps for T19.

In ``shift`` at FF the worst hold paths are the top's: the reset inputs into
the removal checks of ``u_reset.u_core_por_sync`` (-40.0 ps),
``u_reg_reset_sync`` and ``u_ref_reset_sync``. Across the boundaries, the
lanes' seal inputs miss hold by 3.3 to 7.8 ps in ``shift`` and pass by
0.3 ps and more in ``func``.

Worst slack at each partition's boundary in T19, clock ports left out:

=========  ===============================  ===============================  ============================
Copy       func SS                          func FF                          shift FF
=========  ===============================  ===============================  ============================
u_lane0    -24.2 (``lane_rsp_key[33]``)     +4.9 (``seal_rsp_tdata[50]``)    -3.3
u_lane1    -0.9 (``lane_rsp_key[33]``)      +3.2 (``seal_rsp_tuser[3]``)     -5.0
u_lane2    -81.5 (``lane_rsp_dcid[71]``)    +8.3 (``seal_rsp_tdata[110]``)   +0.2
u_lane3    -63.7 (``lane_rsp_dcid[130]``)   +0.3 (``seal_rsp_tuser[1]``)     -7.8
u_table    -81.5 (``lane_rsp_dcid[391]``)   +25.8 (``lane_rsp_pn[173]``)     +25.8
=========  ===============================  ===============================  ============================

Port budgets
------------

``make port-budgets`` fails on 53 groups of 178 in T19 (46 of 158 in
T16's ``func`` sessions). The groups outside their budget at SS in T19, the
worst copy of each:

============================  ==========  ===========  =========================
Ports                         Budget      Flat use     Copies outside
============================  ==========  ===========  =========================
lane ``ingress_*`` in         300 ps      707.4 ps     all four (403 to 707)
lane ``ingress_tready`` out   300 ps      572.7 ps     all four (521 to 573)
lane ``egress_*`` out         300 ps      685.8 ps     all four (485 to 686)
lane ``egress_tready`` in     300 ps      521.7 ps     all four (390 to 522)
lane ``cfg_enable`` in        300 ps      429.8 ps     ``u_lane0``, 2 and 3
lane ``rst_n`` in             300 ps      338.5 ps     ``u_lane1``, ``u_lane3``
lane ``idle`` out             300 ps      308.0 ps     ``u_lane2``
lane ``lane_rsp_*`` in        600 ps      817.9 ps     all four (740 to 818)
lane ``seal_rsp_*`` in        580 ps      727.4 ps     all four (678 to 727)
lane ``seal_req_tready`` in   580 ps      650.7 ps     all four (627 to 651)
lane ``seal_req_*`` out       580 ps      583.1 ps     ``u_lane0``, ``u_lane2``
table ``lane_rsp_*`` out      360 ps      797.9 ps     ``u_table``
table ``ack_tready`` out      300 ps      393.5 ps     ``u_table``
table ``cfg_*`` out           300 ps      351.6 ps     ``u_table``
table ``idle`` out            300 ps      331.9 ps     ``u_table``
============================  ==========  ===========  =========================

At FF, against the budgets' 0 ps minimum, the lanes' ``seal_rsp_*`` and
``seal_req_tready`` inputs arrive 4.4 to 19.7 ps before each lane's mean
clock edge in ``func`` and 17.1 to 25.5 ps in ``shift`` (4.0 ns budget,
0 ps minimum), and the table's ``lane_rsp_*`` outputs need 1.3 ps more hold
than the 0 ps minimum allows. The lanes' mean clock arrival lies 12 to 36 ps
before the top's at SS (517 to 541 ps against 553 ps) and 14 to 28 ps after
it at FF (375 to 388 ps against 360 ps).

The lane's ``lane_req_*`` budgets (600 ps in, 660 ps out), the table's
``lane_req_*`` (320 ps in, 360 ps out), ``ack_*`` and ``cfg_*`` inputs, and
the lanes' ``sleep_*``, ``cfg_tag_drop`` and seal response ``tready`` all
hold, and so does ``idle`` except in ``u_lane2``.

The slice budgets were derived for slices under their lanes, 190 um of wire
over the table (125 ps). With the ingress slices on the west edge and the
egress slices on the east edge, each stream runs up to 300 um along the
south strip as well, and even the nearest lane uses 400 ps or more. The seal
budgets miss because the top's port buffer and the wire down to the lane's
pins take more than the 110 ps that the 580 ps left beyond the
specification's 470 ps.

Failure seen
------------

The first session of the script was run on the placed top of the same day
(``build/qrr_top/placed.v``), with the partitions' parasitics and none for
the top's own nets. It failed as it must::

   func-SS    setup    -1306.2 -6182683.2       32855     5825  FAIL
   FLAT TIMING FAIL

What was not run
----------------

The table's and the top's netlists and parasitics are the flow's, not those
of a whole sign-off run, whose extraction also gives the vias their
resistance. T16's ``func`` sessions ran before the script counted unclocked
registers and left clock ports out of the boundary list. Every T19 session
ran with the script as it stands, except that two error messages (an
unreadable unclocked report, no clock reaching a partition) were added
afterwards.

Second pass: top T30 with lane L5 and table B4
----------------------------------------------

``make -j 4 flat-timing`` and ``make port-budgets`` ran on the top of run
T30 and the partitions of layouts L5 and B4. The top's netlist and SPEF are
those of its whole sign-off run S6 (``layout/final.v``,
``parasitics/SS.spef`` and ``FF.spef``), the table's those of run S5. The
lane had no whole run on L5, so its netlist is the flow's ``6_final.v`` of L5
with the SPEF of ``signoff run signoff/qrr_lane.toml --only parasitics`` on
the same layout (``FINAL_NETLIST_qrr_lane`` and ``FINAL_SPEF_qrr_lane`` on
make's command line). No net was left unannotated or partly annotated, and no
register unclocked.

=========  ======  =============  ===========  ========
Session    Check   Worst (ps)     TNS (ps)     Verdict
=========  ======  =============  ===========  ========
func SS    setup   -379.4         -78,643.4    fail
func FF    hold    -37.7          -11,558.1    fail
shift SS   setup   +4,657.3       0            pass
shift FF   hold    -37.7          -11,557.9    fail
=========  ======  =============  ===========  ========

The worst setup paths run through lane 3's outputs (-379.4 ps, the seal
request to its north-edge ports and the egress to its slice on the east
edge), then lane 2 (-223.5 ps); the worst hold paths are the table's
responses to the lanes (-37.7 ps at ``u_table/output2576``), whose nets
between the partitions keep no repair buffer since T27, and the lanes' port
inputs (-18.9 to -37.7 ps). The port-budget check found 66 groups outside
their budgets (53 on T19); the budgets still rest on the slices under their
lanes, and are not yet derived again for the slices at the die edges.

Top T37 with lane L6 and table B5
---------------------------------

``make -k flat-timing`` with each level's final netlist and parasitics from
its whole run (S7, S8, and S9 for the top):

==========  =======  ==========  =========  ==================================
Session     Check    Worst (ps)  TNS (ps)   Verdict
==========  =======  ==========  =========  ==================================
func, SS    setup    -39.1       -796.0     fail
func, FF    hold     -28.9       -1,015.6   fail
shift, SS   setup    +4,735.2    0          pass
shift, FF   hold     -35.9       -2,089.7   fail
==========  =======  ==========  =========  ==================================

Every path was annotated and clocked. The worst paths across the lanes'
boundaries at SS run through their output buffers (lane 1: -39.1 ps), those
at FF through their input buffers (lane 1: -10.1 ps in func, -17.1 ps in
shift); the table's boundary has +25.8 ps and +23.0 ps. The figures agree
with the top's sign-off within 4 ps (setup -42.6 ps, hold -28.9 ps and
-35.9 ps), against -379.4 ps and -37.7 ps on T30.

Final layouts L6, B6 and T42
----------------------------

``make flat-timing`` with each level's netlist and parasitics from its
whole run (S10, S11, S12), one session a mode and corner at two threads:

=========  ======  ============  ===========  =====================================
Session    Check   Worst (ps)    TNS (ps)     Worst across a partition's boundary
=========  ======  ============  ===========  =====================================
func-SS    setup   -35.1, FAIL   -1,743.6     u_lane0 -35.1, lane 3 -27.0,
                                              lane 2 -23.7, lane 1 -4.4, table +89.0
func-FF    hold    -0.007, FAIL  -0.0         u_lane0 -0.0, table +1.2
shift-SS   setup   +4,852.4      0            every partition over +6,129
shift-FF   hold    +0.1, pass    0            u_table +1.2, u_lane1 +7.1
=========  ======  ============  ===========  =====================================

No net was left unannotated and no endpoint unclocked. Setup fails on the
seal inputs into the lanes (through ``u_lane0/input793/A``), within 2.4 ps of
S12's -37.5 ps. Hold, which failed by 28.9 ps (func) and 35.9 ps (shift) on
T37, fails in func by 0.007 ps at ``seal_req0_tuser[4]``, an output timed
against the forwarded clock, and meets in shift. The first run of the check
wrote the worst slack rounded to 0.1 ps and so judged -0.007 ps as met; the
sessions now write it to 0.001 ps, and the func-FF session, run again,
fails as it should.

Fifth pass: top T45 with lane L6 and table B6
---------------------------------------------

``make flat-timing`` on the routed top T45, with the netlist and parasitics
of the top's whole run S15, the lane's S13 and the table's S11, one session a
mode and corner at two threads. The figures below were read again from the
sessions' ``summary.tsv`` and ``*.ends.rpt`` by ``scripts/flat_timing_check.py
timing``; the sessions were not run again.

=========  ======  ==========  ========  ===============================================
Session    Check   Worst (ps)  TNS (ps)  Worst endpoint
=========  ======  ==========  ========  ===============================================
func-SS    setup   -15.1       -26.9     ``u_egress_slice0.main_data[16]``, from lane 0's
                                         egress (``u_lane0/output931``)
func-FF    hold    +4.8        0         ``u_ingress_slice1.main_data[74]/SI``
shift-SS   setup   +4,768.7    0         ``u_ingress_slice3.main_data[16]/SI``
shift-FF   hold    +4.8        0         ``u_ingress_slice1.main_data[74]/SI``
=========  ======  ==========  ========  ===============================================

No driver with a load was left without parasitics (89 without a load are
counted), none partly annotated, and no register unclocked. Setup fails at
four endpoints of lane 0's egress slice, -15.1 ps to -0.7 ps. The lane's
output buffer drives 46 fF at a slew of 231 ps and the wire to the slice,
about 300 um along the south strip, takes most of the path::

   910.2 v u_lane0/output931/Y (BUFx2_ASAP7_75t_L)
  1035.9 v wire75819/A (HB1xp67_ASAP7_75t_SL)
  1607.1 v u_egress_slice0.main_data[16]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_L)
   -15.1   slack (VIOLATED)

Sign-off S15 gives -13.3 ps on the same kind of path. Hold, which failed by
0.007 ps on T42, meets by 4.8 ps in both modes. The worst hold end inside a
partition is ``u_lane2/u_request.response_largest[57]`` (+6.6 ps), a table
response. The worst slack across each boundary in ``func`` at SS is lane 0
-15.1 ps, lanes 1 to 3 +18.2 to +20.9 ps and the table +48.4 ps, and at FF
+6.6 ps (lane 2 and the table) to +14.7 ps.

=========  ============  =============
Session    T42 (ps)      T45 (ps)
=========  ============  =============
func-SS    -35.1         -15.1
func-FF    -0.007        +4.8
shift-SS   +4,852.4      +4,768.7
shift-FF   +0.1          +4.8
=========  ============  =============

The port budgets of these sessions are in *Partition port budgets from the
routed top T45*.

Top T47 with lane L6 and table B6
---------------------------------

``make flat-timing`` with the top's netlist and parasitics from folder
so_t47f (sign-off's export and extraction of trial T47f, whose DEF is the same
byte for byte as T47's), the lane's from S13 and the table's from S11:

=========  ============  =============  =============
Session    T42 (ps)      T45 (ps)       T47 (ps)
=========  ============  =============  =============
func-SS    -35.1         -15.1          +12.6
func-FF    -0.007        +4.8           +3.8
shift-SS   +4,852.4      +4,768.7       +4,828.9
shift-FF   +0.1          +4.8           +3.8
=========  ============  =============  =============

FLAT TIMING PASS, with no unannotated, partly annotated or unclocked
endpoint. The worst slack across each boundary in ``func`` at SS is +16.9 ps
(lane 2) to +28.2 ps (lane 3) for the lanes and +78.3 ps for the table, and
at FF +26.1 ps (lane 2 and the table) to +39.0 ps. Lane 0's egress into its
slice, which failed on T45, now meets: the lanes' registers stand 33 ps
before the slices' mean at SS instead of at it. The whole run S16 was not
yet read into these sessions; its layout is the same.

Top T48 with lane L6 and table B6
---------------------------------

``make flat-timing`` with the top's netlist and parasitics from folder
so_t48e (sign-off's export and extraction of trial T48e, run S18, whose DEF
is the same byte for byte as the release run R1's T48), the lane's from its
whole run S22 and the table's from S11 (the same layout B6 as S23):

=========  ============  =============
Session    T47 (ps)      T48 (ps)
=========  ============  =============
func-SS    +12.6         +11.2
func-FF    +3.8          +7.0
shift-SS   +4,828.9      +4,845.2
shift-FF   +3.8          +7.0
=========  ============  =============

FLAT TIMING PASS, with no unannotated, partly annotated or unclocked
endpoint. The worst slack across each boundary in ``func`` at SS is +11.2 ps
(lane 2) to +20.7 ps (lane 3) for the lanes and +156.5 ps for the table, and
at FF +23.3 ps (lane 2) to +33.9 ps (lane 3).

Release 1.1: top T50 with lane L7 and table B7
----------------------------------------------

``make flat-timing`` inside release run R3, on the netlists and parasitics
of its whole runs S46 (top), S44 (lane) and S45 (table):

=========  ============  =============
Session    T48 (ps)      T50 (ps)
=========  ============  =============
func-SS    +11.2         +11.1
func-FF    +7.0          +5.6
shift-SS   +4,845.2      +4,831.6
shift-FF   +7.0          +5.6
=========  ============  =============

FLAT TIMING PASS, with no unannotated, partly annotated or unclocked
endpoint. The worst slack across each boundary in ``func`` at SS is +14.4 ps
(lane 2) to +29.2 ps (lane 3) for the lanes and +81.4 ps for the table, and
at FF +34.9 ps (lane 2) to +43.3 ps (lane 0) for the lanes and +43.6 ps for
the table.

Mended RTL: top T53 with lane L10 and table B7
----------------------------------------------

``make flat-timing`` inside run R5, on the netlists and parasitics of its
whole runs S52 (top), S50 (lane) and S51 (table):

=========  ============  =============
Session    T50 (ps)      T53 (ps)
=========  ============  =============
func-SS    +11.1         +16.5
func-FF    +5.6          +5.6
shift-SS   +4,831.6      +4,674.7
shift-FF   +5.6          +5.6
=========  ============  =============

FLAT TIMING PASS, with no unannotated, partly annotated or unclocked
endpoint. The worst slack across each boundary in ``func`` at SS is +16.5 ps
(lane 1) to +27.0 ps (lane 0) for the lanes and +108.7 ps for the table, and
at FF +40.9 ps (lane 2) to +43.3 ps (lane 3) for the lanes and +45.8 ps for
the table.

RF-5 and the budgets in the top's flow: top T62 with lane L11 and table B7
--------------------------------------------------------------------------

``make flat-timing`` inside run R7, on the netlists and parasitics of its
whole runs S68 (top), S66 (lane) and S67 (table):

=========  ============  =============
Session    T53 (ps)      T62 (ps)
=========  ============  =============
func-SS    +16.5         +0.4
func-FF    +5.6          +5.6
shift-SS   +4,674.7      +4,813.3
shift-FF   +5.6          +5.6
=========  ============  =============

FLAT TIMING PASS, with no unannotated, partly annotated or unclocked
endpoint. The worst path at SS is the top's own, from ``ack_tvalid`` into
``ack_wake``, as in S68. The worst slack across each boundary in ``func``
at SS is +23.8 ps (lane 1) to +33.0 ps (lane 3) for the lanes and +199.2 ps
for the table, and at FF +29.0 ps (lane 2) to +33.8 ps (lane 0) for the
lanes and +40.6 ps for the table.
