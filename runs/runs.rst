Runs
====

Every run of the layout flow that decided something is listed here, failed
ones too. Timing is at the slow corner (setup) and the fast corner (hold),
with 5% derates and the implementation constraints. Placed figures use ideal
clocks and estimated wires, routed figures extracted wires after detailed
routing (``flow/report_final.tcl``). Overflow is the global router's total
after its last pass, DRC the detailed router's markers. Area is the cell area
without fill, decap and taps. The records of the placement runs are in
*Synthesis to placement*, those of the later runs in *Clock trees, routing
and sign-off*; the sign-off verdicts are in the latter. The bench, mutant and coverage runs
are recorded in *Bench, mutants and coverage*, and those of the reset and
crossing cases in *Reset and crossing tests*.

====  =============  ========================  ===========  ===========  ===========  ===========  ======  =================
Run   Level          Stage reached             WNS (ps)     TNS (ps)     Hold (ps)    Overflow     DRC     Cells, area (um²)
====  =============  ========================  ===========  ===========  ===========  ===========  ======  =================
P0    ``qrr_lane``   placement                 +43.3        0            (none)       (none)       (none)  34,244, 5,332
P1    ``qrr_table``  placement, checks failed  +47.4        0            (none)       (none)       (none)  41,231, 6,044
P2    ``qrr_lane``   placement                 +49.5        0            (none)       (none)       (none)  34,664, 5,332
P3    ``qrr_table``  placement                 +20.2        0            (none)       (none)       (none)  41,907, 6,077
T2    ``qrr_top``    placement, checks failed  -457.7       -33,575      (none)       (none)       (none)  32,032, 4,114
P4    ``qrr_lane``   placement                 +43.9        0            (none)       (none)       (none)  34,630, 5,329
P5    ``qrr_table``  placement                 -8.5         -8.5         (none)       (none)       (none)  41,663, 6,081
T3    ``qrr_top``    placement, checks failed  -540.0       -41,034      (none)       (none)       (none)  32,291, 4,080
L1    ``qrr_lane``   clock tree; global route  +32.9        0            +12.0        (none)       (none)  (not taken)
                     stopped (DRT-0073)
L2    ``qrr_lane``   routed, GDS               +19.8        0            +10.5        0            0       37,342, 5,632
L3    ``qrr_lane``   routed, GDS               +24.6        0            +8.3         0            0       36,631, 5,602
L4    ``qrr_lane``   routed, GDS, sign-off S1  +25.3        0            +10.8        0            0       35,948, 5,544
B1    ``qrr_table``  clock tree                +3.7         0            -405.4       (none)       (none)  (not taken)
B2    ``qrr_table``  global route failed       +12.1        0            +12.0        45,481       (none)  (not taken)
                     (GRT-0116)
B3    ``qrr_table``  routed, GDS, sign-off S2  +42.9        0            +4.9         28,579       0       47,098, 6,557
T4    ``qrr_top``    placement                 -534.6       -66,139      (none)       (none)       (none)  31,154, 3,814
T8    ``qrr_top``    clock tree                +3.9         0            +12.0        (none)       (none)  (not taken)
T9    ``qrr_top``    global route stopped      +9.2         0            +12.0        (none)       (none)  (not taken)
                     (DRT-0073, PLL pins)
T11   ``qrr_top``    global route failed       (not taken)  (not taken)  (not taken)  237,068      (none)  (not taken)
                     (GRT-0116)
T12   ``qrr_top``    global route failed       +1.3         0            +12.0        125,285      (none)  (not taken)
                     (GRT-0116)
T13   ``qrr_top``    global route failed       +2.5         0            +5.5         46,492       (none)  (not taken)
                     after repair (GRT-0232)
T14   ``qrr_top``    detailed route, no        (not taken)  (not taken)  (not taken)  75           365     (not taken)
                     extraction (RCX-0577)
T16   ``qrr_top``    routed, GDS               -587.0       -1,513       -39.9        75           34      34,987, 4,425
T17   ``qrr_top``    global route failed       -136.8       (not taken)  +11.5        20,716       (none)  (not taken)
                     (GRT-0116)
T18   ``qrr_top``    routed, GDS               -74.9        -926         -39.9        75           34      34,987, 4,425
T19   ``qrr_top``    routed, repaired on       -79.8        -2,490       +3.1         75           34      37,698, 4,817
                     extracted wires, GDS
T20   ``qrr_top``    global route failed       -563.7       (not taken)  +10.0        (not taken)  (none)  (not taken)
                     (GRT-0116)
T21   ``qrr_top``    T19 rebuilt, sign-off S3  -79.8        -2,490       +3.1         75           34      37,698, 4,817
T23   ``qrr_top``    global route failed       -470.3       (not taken)  -53.2        4,182,686    (none)  (not taken)
                     after repair (GRT-0232)
L5    ``qrr_lane``   routed, GDS               +26.5        0            +10.3        0            0       36,063, 5,545
B4    ``qrr_table``  routed, GDS               +48.4        0            +11.1        33,448       0       47,161, 6,570
T24   ``qrr_top``    routed, GDS; pre-tree     -606.8       -132,177     -135.0       1,012        0       48,729, 5,366
                     latency left on the pins
T24b  ``qrr_top``    T24 from the tree,        -287.4       -117,329     +0.3         826          0       38,422, 4,460
                     routed, GDS
T25   ``qrr_top``    global route failed       -418.9       (not taken)  -87.6        (not taken)  (none)  (not taken)
                     (GRT-0232)
T26   ``qrr_top``    clock tree, stopped       -401.6       (not taken)  -120.9       (not taken)  (none)  (not taken)
T27   ``qrr_top``    clock tree, stopped       -405.4       (not taken)  -156.2       (not taken)  (none)  (not taken)
T28   ``qrr_top``    routed, GDS               -148.8       -58,905      -10.9        1,336        73      46,064, 5,291
T29   ``qrr_top``    global route failed       -198.2       (not taken)  -88.5        (not taken)  (none)  (not taken)
                     (GRT-0232)
T30   ``qrr_top``    routed, GDS, sign-off S6  -239.9       -35,246      -21.4        833          0       45,668, 5,031
L6    ``qrr_lane``   routed, GDS, sign-off S7  +29.0        0            +11.1        0            0       36,216, 5,543
B5    ``qrr_table``  routed, GDS, sign-off S8  +24.4        0            +9.6         41,716       0       49,671, 6,851
T31   ``qrr_top``    routed, GDS               -357.2       -8,516       +0.6         103          0       43,502, 5,453
T32   ``qrr_top``    detailed route stopped    (not taken)  (not taken)  (not taken)  (not taken)  ~260    (not taken)
                     by hand (no convergence)
T33   ``qrr_top``    global route failed       -401.7       (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     (GRT-0232)
T34   ``qrr_top``    routed, GDS               -174.5       -16,126      -1.7         550          0       39,750, 5,642
T35   ``qrr_top``    routed, GDS               -264.1       -3,301       +2.6         1,290        0       37,069, 4,733
T36   ``qrr_top``    global route failed       (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     (GRT-0116)
T37   ``qrr_top``    routed, GDS, sign-off S9  +0.4         0            -26.8        606          0       35,882, 4,929
T38   ``qrr_top``    global route, stopped     -274.2       (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     by hand
T39   ``qrr_top``    global route failed       -767.4       (not taken)  (not taken)  7,542        (none)  (not taken)
                     (GRT-0232)
E1    ``qrr_top``    placement (trial)         -288.7       -12,266      (none)       (none)       (none)  (not taken)
T40   ``qrr_top``    routed, GDS (trial E2)    -19.9        -65.0        -0.3         31           0       34,599, 4,252
B6    ``qrr_table``  routed, GDS               +20.0        0            +5.5         (not taken)  0       50,907, 6,943
T41   ``qrr_top``    ECO route failed          -34.1        (not taken)  -1.2         (not taken)  361     (not taken)
                     (RCX-0577)
T42   ``qrr_top``    routed, ECO, GDS          +2.0         0            -0.3         (not taken)  0       34,450, 4,339
W1    ``qrr_top``    routed, GDS (trial)       -126.1       -6,968       (not taken)  (not taken)  37      37,373, 4,818
E5    ``qrr_top``    routed, ECO, GDS (trial)  +5.1         0            +3.8         (not taken)  0       35,631, 4,391
T43   ``qrr_top``    routed, ECO, GDS          +11.4        0            -4.6         (not taken)  0       41,393, 4,849
T44   ``qrr_top``    stopped in routing        (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
T45   ``qrr_top``    routed, ECO, GDS          +6.6         0            +1.7         (not taken)  0       40,960, 4,781
T46   ``qrr_top``    routed, ECO, GDS (trial)  -308.2       -23,576      -5.8         (not taken)  0       38,510, 4,813
T46b  ``qrr_top``    ECO route failed          (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     (RCX-0577)
T46c  ``qrr_top``    routed, ECO, GDS (trial)  -53.8        -720.4       +5.2         (not taken)  0       36,186, 4,478
T47a  ``qrr_top``    routed, ECO, GDS (trial)  -32.8        -179.0       +4.9         (not taken)  0       39,721, 4,859
T47b  ``qrr_top``    routed, ECO, GDS (trial)  -31.4        -123.5       +4.7         (not taken)  0       41,024, 4,975
T47c  ``qrr_top``    stopped by hand in        (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     routing
T47d  ``qrr_top``    routed, ECO, GDS (trial)  -61.4        -4,714       +2.7         (not taken)  0       41,035, 4,955
T47e  ``qrr_top``    routed, ECO, GDS (trial)  -61.4        -4,714       +2.7         (not taken)  0       41,035, 4,955
T47f  ``qrr_top``    routed, ECO, GDS (trial)  +6.4         0            +4.8         (not taken)  0       40,030, 4,740
T47   ``qrr_top``    routed, ECO, GDS          +6.4         0            +4.8         (not taken)  0       40,030, 4,740
T48a  ``qrr_top``    routed, ECO, GDS (trial)  -89.7        -11,031      -115.1       (not taken)  0       40,574, 5,056
T48b  ``qrr_top``    routed, ECO, GDS (trial)  +9.3         0            -3.2         (not taken)  0       36,387, 4,672
T48c  ``qrr_top``    routed, ECO, GDS (trial)  +6.9         0            -1.6         (not taken)  0       36,607, 4,723
T48e  ``qrr_top``    routed, ECO, GDS (trial)  +6.9         0            -1.6         (not taken)  0       36,663, 4,732
L7    ``qrr_lane``   routed, GDS (trial)       -3.7         -4.7         +11.1        (not taken)  0       37,094, 5,592
B7    ``qrr_table``  routed, GDS (trial)       +22.9        0            +5.5         (not taken)  0       51,136, 6,969
T49   ``qrr_top``    routed, ECO, GDS (trial)  +19.2        0            -31.8        (not taken)  0       37,620, 4,862
T50   ``qrr_top``    routed, ECO, GDS (trial)  -2.9         -3.7         +2.1         (not taken)  0       37,748, 4,843
L8a   ``qrr_lane``   routed, GDS (trial, not   +1.5         0            +5.9         (not taken)  0       36,688, 5,588
                     taken)
B8a   ``qrr_table``  routed, GDS (trial, not   +33.9        0            +7.0         (not taken)  0       49,443, 6,854
                     taken)
L8    ``qrr_lane``   routed, GDS (trial, not   +0.4         0            +11.1        (not taken)  0       37,172, 5,575
                     taken)
B8    ``qrr_table``  routed, GDS (trial, not   +38.1        0            +8.6         (not taken)  0       51,559, 7,052
                     taken)
T51   ``qrr_top``    tree step stopped         (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     (north run, a destroyed
                     net)
T51   ``qrr_top``    routed, ECO, GDS (trial,  +9.1         0            +5.1         (not taken)  0       32,980, 4,408
                     not taken)
L9    ``qrr_lane``   routed, GDS (trial, not   +3.1         0            +7.1         (not taken)  0       36,929, 5,606
                     taken)
T52   ``qrr_top``    routed, ECO, GDS (trial,  +11.4        0            +6.1         (not taken)  0       36,379, 4,737
                     not taken)
L10   ``qrr_lane``   routed, GDS               -0.5         -1.3         +3.4         (not taken)  0       37,363, 5,693
T53   ``qrr_top``    routed, ECO, GDS          +9.8         0            +10.2        (not taken)  0       36,716, 4,788
L11   ``qrr_lane``   routed, GDS               +3.5         0            +8.9         (not taken)  0       37,236, 5,723
T54   ``qrr_top``    routed, ECO, GDS (trial,  +8.6         0            -21.5        (not taken)  0       37,417, 4,817
                     not taken)
T55   ``qrr_top``    routed, ECO, GDS (trial,  -37.9        -4,768.9     -1.0         (not taken)  0       40,506, 5,030
                     not taken)
T56   ``qrr_top``    stopped by hand in the    (not taken)  (not taken)  (not taken)  (not taken)  (none)  (not taken)
                     ECO
T57   ``qrr_top``    routed, ECO, GDS (trial,  -117.7       -40,760      -0.8         (not taken)  0       40,085, 5,076
                     not taken)
T58   ``qrr_top``    routed, ECO, GDS (trial,  -1.5         -10.5        +5.1         (not taken)  0       40,072, 5,031
                     not taken)
T59   ``qrr_top``    routed, ECO, GDS (trial,  -20.9        -1,417.5     -5.0         (not taken)  0       41,427, 5,159
                     not taken)
T60   ``qrr_top``    routed, ECO, GDS (trial,  -4.2         -7.5         +4.5         (not taken)  0       38,822, 4,947
                     not taken)
T61   ``qrr_top``    routed, ECO, GDS (not     -21.0        -1,402.5     -5.0         (not taken)  0       41,427, 5,159
                     taken: port skew)
T62   ``qrr_top``    routed, ECO, GDS          -23.8        -86.7        +2.7         (not taken)  0       42,126, 5,202
====  =============  ========================  ===========  ===========  ===========  ===========  ======  =================

Runs L1 to L4 and B1 to B3 used the RTL of the commit that registers the
lane ports (runs L1 and L2 the working files just before it). The lane of
run L4 and the table of run B3 gave the views and GDS that the top runs
read. For the top, T4 to T8 are placements of the same floorplan while the
implementation constraints were corrected, and the clock-tree figures of T8
come from the tree step's own repair. T16's setup figure is the forwarded
clock's port, which these constraints then still compared with the core
clock at the pin; T18 is the same layout with that corrected. T17 and T20
(soft blockages in place of cut rows, and their clock-tree figures) were
discarded. T21, which rebuilt T19 with the same figures, is the top that
sign-off judged. T23 kept the rows under hard blockages and fixed the scan
exclusion; its clock-tree figures are given, and it was discarded. The placed WNS of T18 and
T19, with ideal clocks, is -525.0 ps.

Runs L5, B4 and T24 to T30 form the second pass, recorded in *Clock trees,
routing and sign-off* (section Second pass). L5 and B4 rebuilt the partitions
from the frozen RTL with the denser macro grid; the top runs from T25 on read
their views. For T25 to T27 and T29 the figures are those after the tree
step. T24b rebuilt T24 from the tree; T30 is the top that sign-off judged.

Runs T39 to T42 and B6 form the fourth pass (*Clock trees, routing and
sign-off*, section Fourth pass). E1 placed T37's flow with the PLL's new
supply pins only. T40 and T42 were first built in folders of their own from
the working files of the commits that followed them (f13a87f, 774ed91), and
T42 was then rebuilt from its commit in the project's build folder with the
same figures. T41's figures are those before its failed ECO. T42's routed
figures are after its ECO; its placed WNS is -39.7 ps (one endpoint), T40's
-80.3 ps, and the lane's and the table's +47.7 ps (L6) and -21.8 ps (B6),
from their placed checks. W1 is T37's netlist placed with a wire model
correlated to the routed extraction (placed -65.6 ps), and was not adopted.
E5 is T42 with the lanes' pin skew at -30 ps instead of -55 ps, rebuilt from
the tree: sign-off (``--only slack,electrical``) read setup -29.1 ps at SS on
313 endpoints, output hold -35.2 ps on 81, a shift hold miss of -8.6 ps at
FF and 105 slew pins, worse than T42, and it was discarded.

T46 to T47 form the sixth pass (*The tree's thresholds and the lanes' gates*
in ``runs/layout.rst``). T46 to T46c start from T45's placement with the
tree of LVT buffers; T46b failed in the ECO's route with 564 extraction
faults in the strip above lane 2 after 518 port buffers went in. T47a to T47c
are built from synthesis with the lanes and the table moved south, T47d to
T47f from T47a's placement with other lane latencies; T47d and T47e first
stopped in the ECO's legalization and were finished after its fix. T47 is
the committed flow built from synthesis at six threads; its DEF is the same
byte for byte as T47f's, which ran at five.

T48a to T48e form the seventh pass (*Repeaters under the lanes' south
pins* in ``runs/layout.rst``), each built from synthesis in a folder of its
own with the working files of commit 4388389 as they grew. T48a put a fixed
repeater under each lane pin that leads to the top's logic, in windows cut
out of the channel's blockage; T48b left no free site in those windows;
T48c added repeaters on the lanes' requests to the table; T48e is T48c with
the ECO's relays on long north-south nets, rebuilt from the ECO. The flow's
hold figure counts the implementation constraints' extra 25 ps at the stream
inputs (``constraints/qrr_top.sdc``); sign-off read +7.0 ps on T48c and T48e.
L7, B7, T49 and T50 form the eighth pass (*Port budgets from the routed
top and the north clock trunk* in ``runs/layout.rst``), built at six threads
in the project's build folder on the working files of commits 1d98d38 and
75e113b. L7 and B7 are the partitions built from synthesis against the port
budgets and loads derived from T48, T49 the top built from synthesis on
their views, and T50 is T49 rebuilt from the tree with the registers north
of the table on a run of their own. T50's first build stopped in the fill
step on two overlapping relay taps and was finished after the ECO's fix; a
second build of T50 from the tree in a folder of its own, with the north
trunk's added checks (commit 2ceac30), gave the same DEF byte for byte. So
did a third, from the tree, after the lanes' trunks and the north trunk
came to share one procedure for their fixed buffers.

L8a and B8a were the ninth pass's first partitions, built from synthesis
with only the four groups outside on T50 widened to T50's figure rounded
up to 10 ps, to see whether the partitions would come out as L7 and B7;
their netlists differed from synthesis on, so the top could not stay T50,
and the budgets were derived again with the cover of the budgets document
for L8 and B8. L8, B8 and T51 form the ninth pass, a trial that was not taken (*Budgets
re-derived from T50* in ``runs/layout.rst``). They were built at six threads
from synthesis in a fresh clone of commit cd4d375 whose partition
constraints and sign-off configurations carried the port budgets re-derived
from T50, with a build folder of its own. T51's first build stopped at the
tree step in the north run's script, which destroyed a net twice; the script
was fixed (commit 0de9849) and T51 built again from the tree.

T43 to T45 form the fifth pass (*The lanes' clock round the table* in
``runs/layout.rst``); their figures are the flow's routed report. T43 is the
first top with the lanes' clock trunks and the forwarded-clock budgets in the
flow's constraints, built from synthesis; the tree-step trials T43a to T43d
before it are in the run record. T44 was T43 with tap cells beside the trunk
buffers, rebuilt from the tree; it stopped in detailed routing when the
partitions' views were written again under it, and was dropped. T45 is T43
with those tap cells, the partitions' views with pieced supply pins and the
PLL's supply fingers, built from synthesis; its placement came out exactly
as T43's.

Sign-off runs:

===  =============  ======  ====================  ==========  =========  =======================
Run  Level          Layout  Checks                Setup (ps)  Hold (ps)  Verdict
===  =============  ======  ====================  ==========  =========  =======================
S1   ``qrr_lane``   L4      whole run, 111 min    +31.9       +10.5      FAIL (bench, coverage,
                                                                         mutants; open: gatesim,
                                                                         structure, power, ir)
S2   ``qrr_table``  B3      all but the bench's,  +50.7       +2.6       FAIL by stale pending
                            drc, power and ir                            rows only; open:
                                                                         structure
S3   ``qrr_top``    T21     all but the bench's,  -133.9      -62.9      FAIL (see the record)
                            drc, power and ir
S4   ``qrr_lane``   L4      whole run, 54 min     +31.9       +10.5      FAIL (ir: 1.05%)
S5   ``qrr_table``  B4      whole run, 65 min     +51.6       +10.8      FAIL (mutants 25 of 30;
                                                                         open: ir 0.75%)
S6   ``qrr_top``    T30     whole run, 112 min    -325.4      -34.6      FAIL (slack, electrical,
                                                                         ir 5.40%, levels)
S7   ``qrr_lane``   L6      whole run, 65 min     +36.5       +10.8      FAIL only by a stale
                                                                         pending row (IR 0.32%
                                                                         passes)
S8   ``qrr_table``  B5      whole run, 92 min     +28.7       +8.9       FAIL (ir: VSS 0.716%;
                                                                         record: figures of B4)
S9   ``qrr_top``    T37     whole run, 87 min     -42.6       -35.9      FAIL (slack, electrical,
                                                                         clocks: ACK port skew,
                                                                         ir, drc: 1 marker,
                                                                         levels, record)
S10  ``qrr_lane``   L6      whole run, 84 min,    +36.5       +10.8      SIGNOFF PASS
                            --record
S11  ``qrr_table``  B6      whole run, 98 min,    +25.0       +4.7       SIGNOFF PASS
                            --record
S12  ``qrr_top``    T42     whole run, 86 min,    -37.5       -34.5      FAIL (levels: the lane's
                            --record                                     GDS merged again after
                                                                         S10); open: slack,
                                                                         electrical, ir
S13  ``qrr_lane``   L6      whole run, 54 min,    +36.5       +10.8      SIGNOFF PASS; the top's
                            --record                                     levels then pass
                                                                         (``--only levels``)
S14  ``qrr_top``    T43     whole run, stopped    (not        (not       FAIL (placement: 15
                            after 2 min           taken)      taken)     trunk buffers on wells
                                                                         with no tap cell)
S15  ``qrr_top``    T45     whole run, 84 min,    -13.3       -11.5      FAIL (clocks: port skew
                            --record                                     62.6 ps; ir: four stale
                                                                         pending rows, every rail
                                                                         passes); open: slack,
                                                                         electrical; levels pass
S16  ``qrr_top``    T47     whole run, 109 min,   +12.6       +3.8       OPEN (electrical: 99 slew
                            --record                                     pins at SS); 28 checks
                                                                         pass, levels, clocks, ir
                                                                         and drc among them
S17  ``qrr_top``    T48c    ``--only slack,``     +11.0       +7.0       PARTIAL: slack passes,
                            ``electrical``, 2                            electrical fails on 2
                            min                                          slew pins (0.421 ns at
                                                                         SS, core reset and one
                                                                         control net into the
                                                                         ACK slice)
S18  ``qrr_top``    T48e    ``--only slack,``     +11.0       +7.0       PARTIAL: slack,
                            ``electrical,                                electrical (0 slew pins
                            placement``, 2 min                           at every corner) and
                                                                         placement pass
S19  ``qrr_top``    T48e    ``--only clocks,``    (not        (not       clocks, grid and
                            ``routing,antenna,``  taken)      taken)     routing pass; levels
                            ``grid,levels``, 9                           fails: the lane's run
                            min                                          folder no longer held
                                                                         S13, since a lane run
                                                                         started by mistake and
                                                                         stopped after 3 min had
                                                                         emptied it
S20  ``qrr_lane``   L6      whole run, 107 min,   +36.5       +10.8      FAIL (gatesim: 22 of 24
                            ``--record``, in                             items, seeds 2 and 3 of
                            release run R1                               every test); 26 checks
                                                                         pass
S21  ``qrr_table``  B6      whole run, in R1,     (not        (not       stopped by hand after
                            stopped after 3 min   taken)      taken)     3 min with R1
S22  ``qrr_lane``   L6      whole run, 22 min,    +36.5       +10.8      SIGNOFF PASS (28 checks;
                            ``--record``                                 gatesim 24 of 24)
S23  ``qrr_table``  B6      whole run, 23 min,    +25.0       +4.7       SIGNOFF PASS (28 checks)
                            ``--record``
S24  ``qrr_top``    T48     whole run, 48 min,    +11.0       +7.0       SIGNOFF PASS (29 checks,
                            ``--record``                                 levels among them)
S25  ``qrr_lane``   L6      whole run, in R2,     +36.5       +10.8      SIGNOFF PASS (28 checks)
                            15 min, ``--record``
S26  ``qrr_table``  B6      whole run, in R2,     +25.0       +4.7       SIGNOFF PASS (28 checks)
                            17 min, ``--record``
S27  ``qrr_top``    T48     whole run, in R2,     +11.0       +7.0       SIGNOFF PASS (29 checks,
                            40 min, ``--record``                         levels among them)
S28  ``qrr_lane``   L6      whole run, 13 min,    +36.5       +10.8      SIGNOFF PASS with the
                            ``--release``                                release bars (29 checks)
S29  ``qrr_table``  B6      whole run, 16 min,    +25.0       +4.7       SIGNOFF PASS with the
                            ``--release``                                release bars (29 checks)
S30  ``qrr_top``    T48     whole run, 37 min,    +11.0       +7.0       SIGNOFF PASS with the
                            ``--release``                                release bars (30 checks)
S31  ``qrr_lane``   L7      ``--only slack,``     +2.0        +11.0      PARTIAL: both pass
                            ``electrical``
S32  ``qrr_table``  B7      ``--only slack,``     +28.0       +5.4       PARTIAL: both pass
                            ``electrical``
S33  ``qrr_top``    T49     ``--only slack,``     +25.5       -31.1      FAIL (slack: hold at the
                            ``electrical``                               ACK slice from
                                                                         ``ack_tvalid``, FF)
S34  ``qrr_top``    T49     ``--only clocks``     (not        (not       PARTIAL: clocks pass
                                                  taken)      taken)     (port skew 39.6 ps at FF)
S35  ``qrr_top``    T50     ``--only parasitics,  +11.1       +7.1       PARTIAL: all three pass
                            slack,electrical``
S36  ``qrr_top``    T50     ``--only clocks``     (not        (not       PARTIAL: clocks pass
                                                  taken)      taken)     (port skew 27.5 ps)
S37  ``qrr_lane``   L7      whole run, 16 min,    +2.0        +11.0      SIGNOFF PASS (28 checks)
                            ``--record``
S38  ``qrr_table``  B7      whole run, 15 min,    +28.0       +5.4       SIGNOFF PASS (28 checks)
                            ``--record``
S39  ``qrr_top``    T50     whole run, 45 min,    +11.1       +7.1       SIGNOFF PASS (29 checks,
                            ``--record``                                 levels among them)
S40  ``qrr_lane``   L8      ``--only parasitics,  +1.8        +11.1      PARTIAL: all three pass
                            slack,electrical``
S41  ``qrr_table``  B8      ``--only parasitics,  +51.1       +8.2       PARTIAL: all three pass
                            slack,electrical``
S42  ``qrr_top``    T51     ``--only parasitics,  +10.2       +4.8       PARTIAL: all three pass
                            slack,electrical``
S43  ``qrr_top``    T51     ``--only clocks``,    (not        (not       PARTIAL: clocks pass
                            18 min                taken)      taken)
S44  ``qrr_lane``   L7      whole run, in R3,     +2.0        +11.0      SIGNOFF PASS (28 checks)
                            14 min, ``--record``
S45  ``qrr_table``  B7      whole run, in R3,     +28.0       +5.4       SIGNOFF PASS (28 checks)
                            18 min, ``--record``
S46  ``qrr_top``    T50     whole run, in R3,     +11.1       +7.1       SIGNOFF PASS (29 checks,
                            39 min, ``--record``                         levels among them)
S47  ``qrr_lane``   L7      whole run, 15 min,    +2.0        +11.0      SIGNOFF PASS with the
                            ``--release``                                release bars (29 checks)
S48  ``qrr_table``  B7      whole run, 18 min,    +28.0       +5.4       SIGNOFF PASS with the
                            ``--release``                                release bars (29 checks)
S49  ``qrr_top``    T50     whole run, 42 min,    +11.1       +7.1       SIGNOFF PASS with the
                            ``--release``                                release bars (30 checks)
S50  ``qrr_lane``   L10     whole run, in R5,     +3.4        +6.5       SIGNOFF PASS
                            14 min, ``--record``
S51  ``qrr_table``  B7      whole run, in R5,     +28.0       +5.4       SIGNOFF PASS
                            18 min, ``--record``
S52  ``qrr_top``    T53     whole run, in R5,     +15.0       +10.4      SIGNOFF PASS (levels
                            39 min, ``--record``                         among its checks)
S53  ``qrr_lane``   L10     whole run, 17 min,    +3.4        +6.5       SIGNOFF PASS with the
                            ``--release``                                release bars
S54  ``qrr_table``  B7      whole run, 19 min,    +28.0       +5.4       SIGNOFF PASS with the
                            ``--release``                                release bars
S55  ``qrr_top``    T53     whole run, 42 min,    +15.0       +10.4      SIGNOFF PASS with the
                            ``--release``                                release bars
S56  ``qrr_lane``   L11     ``--only parasitics,  +4.4        +10.0      PARTIAL: all three pass
                            slack,electrical``
S57  ``qrr_top``    T54     ``--only parasitics,  +12.9       -6.8       FAIL: hold at the ACK
                            slack,electrical``                           port (-1.6 ps in func)
S58  ``qrr_top``    T58     ``--only parasitics,  -8.3        +3.4       FAIL: setup at a seal
                            slack,electrical``                           port, one pin's slew
S59  ``qrr_top``    T59     ``--only parasitics,  -1.5        +3.3       FAIL: setup at
                            slack,electrical``                           ``ack_wake``
S60  ``qrr_top``    T60     ``--only parasitics,  +2.4        +5.6       PARTIAL: all three pass
                            slack,electrical``
S61  ``qrr_top``    T61     ``--only parasitics,  +4.7        +3.3       PARTIAL: all three pass
                            slack,electrical``
S62  ``qrr_lane``   L11     whole run, in R6,     +4.4        +10.0      SIGNOFF PASS
                            14 min, ``--record``
S63  ``qrr_table``  B7      whole run, in R6,     +28.0       +5.4       SIGNOFF PASS
                            18 min, ``--record``
S64  ``qrr_top``    T61     whole run, in R6,     (stopped)   (stopped)  stopped by hand in drc:
                            ``--record``                                 clocks and gatesim had
                                                                         failed
S65  ``qrr_top``    T62     ``--only parasitics,  +0.4        +5.7       PARTIAL: all four pass
                            slack,electrical,
                            clocks``
S66  ``qrr_lane``   L11     whole run, in R7,     +4.4        +10.0      SIGNOFF PASS
                            19 min, ``--record``
S67  ``qrr_table``  B7      whole run, in R7,     +28.0       +5.4       SIGNOFF PASS
                            17 min, ``--record``
S68  ``qrr_top``    T62     whole run, in R7,     +0.4        +5.7       SIGNOFF PASS (levels
                            36 min, ``--record``                         among its checks)
S69  ``qrr_lane``   L11     whole run, 15 min,    +4.4        +10.0      SIGNOFF PASS with the
                            ``--release``                                release bars
S70  ``qrr_table``  B7      whole run, 19 min,    +28.0       +5.4       SIGNOFF PASS with the
                            ``--release``                                release bars
S71  ``qrr_top``    T62     whole run, 44 min,    +0.4        +5.7       SIGNOFF PASS with the
                            ``--release``                                release bars
===  =============  ======  ====================  ==========  =========  =======================

Sign-off's setup and hold figures are the worst over both modes and all
corners; S3's hold figure is a removal check in shift mode.

Release run R1 was ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of commit f74f49e with an empty build folder, started at the session's
start. It built every level again: the lane's and the table's DEFs came out
byte for byte as L6's and B6's, and the top's as T48e's (called T48 from
here). Its lane run S20, beside CI runs C5 and C6, took 107 minutes and
failed on ``gatesim``: in every test, the gate-level runs with random
power-up state (seeds 2 and 3) stopped at 22.4 ns with ``core_rst_out_n
still high 22.4 ns after the PLL lost lock``, while the runs from all-ones
and seed 1 passed. S13 predates that check of the bench, and the top's
gate-level runs (S16), where the whole top is gates, pass it. At that pace
the table's and the top's runs would not have ended within the session, so
R1 was stopped three minutes into the table's run (S21); its own checks did
not run, and R1 is not a release. The lock check was N/A in the clone,
which has no copy of the locked limits beside it.

S22 is the lane's whole run on commit 3315393, with the bench's power-up fix
and each bench run in a process of its own, on R1's build of L6 (a fresh
clone whose build folder is R1's). It passed in 22 minutes at ``-j 10``
beside CI run C7, where S13 took 54; the bench's three builds no longer
wait on one file. S23 (table) and S24 (top) followed on the same build and commit,
one at a time: SIGNOFF PASS at every level in one pass over the same
databases. The top's levels check read S22 and S23. The lock check passed in
this clone.

Release run R2 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=11``
from a fresh clone of commit f8e969d, directly beside the locked limits,
with an empty build folder, started six minutes into the session. It rebuilt
every level in 14 minutes, and the lane's, the table's and the top's DEFs
came out byte for byte as L6's, B6's and T48's (the sha-256 sums compared).
Its sign-off runs S25 (lane, 15 minutes), S26 (table, 17) and S27 (top, 40)
each gave SIGNOFF PASS, and every figure that they put on record equals
S22 to S24's (``runs/signoff.csv`` did not change). The own checks took 36
minutes and passed but for the port budgets:

==========================  ==============================================
Own check                   R2
==========================  ==============================================
Flat timing                 FLAT TIMING PASS
PLL pins, both modes        PLL PINS PASS in each of the four sessions
IR sum                      IR SUM PASS (VDD 0.873 %, VSS 0.734 %, the
                            PLL's rails 0.923 %)
Floorplan targets           every item passes at every level
Port budgets                BUDGETS REPORT FAIL: 20 of 120 groups outside
                            their budget
Idle ratio, whole block     IDLE POWER PASS, 8.32 % against 15 %
Scan shift                  SCAN SHIFT PASS at every level (8, 10 and 50
                            chains)
Four-state                  FOUR STATE PASS on the RTL and the netlist
==========================  ==============================================

``make signoff`` therefore ended with an error, as it must while a check
fails. R2 took 2 hours and 2 minutes in all.

After R2, ``signoff run --release`` ran on each level in R2's clone and build
folder, one at a time: S28 (lane), S29 (table) and S30 (top, whose levels
check read S28 and S29). Each gave SIGNOFF PASS with the release bars met,
and each compared every figure with ``runs/signoff.csv`` (the ``record``
check) and found them equal. The excerpts are ``runs/signoff_qrr_lane.txt``,
``signoff_qrr_table.txt`` and ``signoff_qrr_top.txt``. This is release 1.0,
of commit f8e969d.

S37 to S39 are the whole runs of the eighth pass's layouts L7, B7 and T50,
one at a time on the project's build folder at commit adb576e (the top's
levels check read S37 and S38). Each gave SIGNOFF PASS, and ``--record``
wrote their figures to ``runs/signoff.csv`` in place of release 1.0's.


S40 to S43 judged the ninth pass's trial layouts L8, B8 and T51 in its
clone, with the sign-off configurations of the re-derived budgets, and each
check that ran passed. The top's ``clocks`` figure for port skew was
67.5 ps on T51, against 83.9 ps on T50 in S39.

Release run R3a, ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=9`` from
a fresh clone of commit cd4d375, was stopped by hand after 79 minutes, while
its sign-off runs were under way, so that the trial's builds had the
machine; nothing of it is taken.

Release run R3 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12``
from a fresh clone of commit 0de9849, directly beside the locked limits,
with an empty build folder, on 13 cores. It rebuilt every level in 10
minutes, and the lane's, the table's and the top's DEFs came out byte for
byte as L7's, B7's and T50's (the sha-256 sums compared), so the north run's
fix of that commit changed nothing in T50. Its sign-off runs S44 (lane),
S45 (table) and S46 (top, whose levels check read S44 and S45) each gave
SIGNOFF PASS, and ``--record`` left ``runs/signoff.csv`` unchanged: every
figure equals S37 to S39's. The own checks passed but for the port
budgets:

==========================  ==============================================
Own check                   R3
==========================  ==============================================
Flat timing                 FLAT TIMING PASS (setup +11.1 ps, hold +5.6 ps)
PLL pins, both modes        PLL PINS PASS in each of the four sessions
                            (hold margin 14.2 ps)
IR sum                      IR SUM PASS (VDD 0.822 %, VSS 0.676 %, the
                            PLL's rails 0.923 %)
Floorplan targets           every item passes at every level
Port budgets                BUDGETS REPORT FAIL: 4 of 120 groups outside
                            their budget
Output loads                PORT LOADS PASS
Idle ratio, whole block     IDLE POWER PASS, 8.26 % against 15 %
Scan shift                  SCAN SHIFT PASS at every level (8, 10 and 50
                            chains)
Four-state                  FOUR STATE PASS on the RTL and the netlist
==========================  ==============================================

``make signoff`` therefore ended with an error. R3 took 2 hours and 2
minutes in all: builds 10, the sign-off runs 71 (lane 14, table 18, top
39) and the own checks 42, the last 28 of them beside the first release
run. ``signoff run --release`` then ran on each level in R3's
clone and build folder, one at a time on 10 cores: S47 (lane), S48 (table)
and S49 (top, whose levels check read S47 and S48). Each gave SIGNOFF PASS with the release bars met,
and each compared every figure with ``runs/signoff.csv`` (the ``record``
check) and found them equal. ``make handoff`` then built the hand-off views
on R3's build (``runs/handoff.rst``).
The excerpts are ``runs/signoff_qrr_lane.txt``, ``signoff_qrr_table.txt``
and ``signoff_qrr_top.txt``. This is release 1.1, of commit 0de9849.

Run R4, ``make signoff`` with ``SIGNOFF_FLAGS='--record --release'`` from a
fresh clone of commit 4a0a709 (the first rewrite mend), rebuilt every level
and then stopped at its first sign-off call, which refuses the two options
together (``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of its own``). It was stopped by hand during its own
checks, which had nothing to read; nothing of it is taken, and its layouts
were those of the trial L9 and T52.

Run R5 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the
project's build folder at commit 3e5fe05, where L10, B7 and T53 had been
built, so its builds found every level up to date. A fresh clone of the
same commit rebuilt the three levels from synthesis in 9 minutes beside it,
and each level's DEF came out byte for byte as the one signed off (the
sha-256 sums compared). Its sign-off runs S50 (lane L10), S51 (table B7) and
S52 (top T53, whose levels check read S50 and S51) each gave SIGNOFF PASS,
and ``--record`` wrote their figures to ``runs/signoff.csv`` (commit
f6b7fb2).
The own checks passed but for the port budgets (6 of 120 groups outside) and
the output loads (5 outputs over), so ``make signoff`` ended with an error
(``runs/layout.rst``, tenth pass). R5 took 1 hour and 46 minutes: the
sign-off runs 71 minutes (lane 14, table 18, top 39) and the own checks 35.
``signoff run --release`` then ran on each level in the same build folder,
one at a time on 10 cores, the first two beside the own checks: S53 (lane,
17 minutes), S54 (table, 19) and S55 (top, 42, whose levels check read S53
and S54). Each gave SIGNOFF PASS with the release bars met, and each
compared every figure with ``runs/signoff.csv`` (the ``record`` check) and
found them equal. ``make handoff`` then built the hand-off views on R5's
build (``runs/handoff.rst``). The excerpts are ``runs/signoff_qrr_lane.txt``,
``signoff_qrr_table.txt`` and ``signoff_qrr_top.txt``. This is release 1.2,
of commit 3e5fe05.

Run R6 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the
project's build folder at commit 1eb133c, with lane L11, table B7 and top
T61. Its builds rebuilt every level from synthesis, and each DEF came out
byte for byte as the one built before it. S62 (lane) and S63 (table) gave
SIGNOFF PASS; S64 (top) failed port skew and one gate-level bench run
(*Clock trees, routing and sign-off*, eleventh pass) and was stopped by
hand in its drc check, and the make was stopped before the own checks.
Nothing of R6 is on record: run R7 wrote ``runs/signoff.csv`` again.

Run R7 was ``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=12`` on the
project's build folder at commit 332551b (lane L11, table B7, top T62, and
the bench model's contention rule), where every level was up to date; T62's
DEF had come out byte for byte as the one built in a clone of its own.
Its sign-off runs S66 (lane L11, 19 minutes), S67 (table B7, 17) and S68
(top T62, 36, whose levels check read S66 and S67) each gave SIGNOFF PASS,
and ``--record`` wrote their figures to ``runs/signoff.csv``. The own checks
passed but for the port budgets (1 of 120 groups outside, lane 0's
``sleep_req``), so ``make signoff`` ended with an error (*Clock trees,
routing and sign-off*, eleventh pass). R7 took 2 hours and 1 minute: the
sign-off runs 73 minutes and the own checks 47, the latter beside the first
two release runs. ``signoff run --release`` then ran on each level in the
same build folder, one at a time on 10 cores: S69 (lane, 15 minutes), S70
(table, 19) and S71 (top, 44, whose levels check read S69 and S70).
Each gave SIGNOFF PASS with the release bars met, and each compared every
figure with ``runs/signoff.csv`` (the ``record`` check) and found them
equal. ``make handoff`` then built the hand-off views on R7's build
(``runs/handoff.rst``), and ``make clock-arrivals`` read the flat clock
arrivals for the integration notes. The excerpts are
``runs/signoff_qrr_lane.txt``, ``signoff_qrr_table.txt`` and
``signoff_qrr_top.txt``. This is release 1.3, of commit 332551b. Commit
ab5f14e then tidied the top's flow files without changing what they set;
the top rebuilt from synthesis with them gave T62's DEF byte for byte. CI
was not run again on it.
