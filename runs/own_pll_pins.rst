PLL pin timing on top runs T16 and T19
======================================

``make pll-pins`` read the routed top (the flow's ``6_final.v`` and
``final.spef``), the partitions' timing views and the working tree's
sign-off constraints, in four sessions of under a minute each. It ran on
run T16 and again on run T19, which adds the router's post-route repair.

=======  ======  ===============  ============================  ============================
Mode     Corner  Constraint       T16                           T19
=======  ======  ===============  ============================  ============================
func     SS      setup 120.0 ps   +6,102.4 ps, pass             +6,059.0 ps, pass
func     FF      hold 40.0 ps     -10.7 ps, fail                +9.5 ps, pass
shift    SS      setup 120.0 ps   +9,702.4 ps, pass             +9,659.0 ps, pass
shift    FF      hold 40.0 ps     -10.7 ps, fail                +9.5 ps, pass
=======  ======  ===============  ============================  ============================

The worst pin is ``cfg_fbdiv[0]`` (T16) or ``cfg_fbdiv[2]`` (T19) for setup
and ``cfg_refdiv[3]`` for hold. T19 passes in both modes.

Cause of the T16 miss
---------------------

All 11 configuration pins are timed in every session, each path launched and
captured by ``ref_clk``, and the timer applies exactly the view's 120 ps and
40 ps. The hold miss is the same in both modes, because ``ref_clk`` reaches
the configuration registers and the PLL the same way in each. At FF, the
data from ``u_pll_config.pll_refdiv[3]`` reaches the pin 45.7 ps after that
register's clock edge, through one inverter. The PLL's ``ref_clk`` pin sees
the edge 36.6 ps after the register does (8.3 ps once the reconvergence
credit is taken), and the 40 ps of hold and 8 ps of uncertainty then need
10.7 ps more delay on that input, and a little less on the others. The
flat ``func`` session at FF on T16 shows the same -10.7 ps at
``u_pll/cfg_refdiv[3]``. The post-route hold repair of T19 added that delay.

Output latency in ``func`` (T16; T19 differs by under 1 ps):

=======  ==============  ===========================  ==========================
Corner   Source latency  Root multiplexer output      Top registers of core_clk
                                                      (least, mean, greatest)
=======  ==============  ===========================  ==========================
SS       70.0 ps         92.2 ps (22.2 ps of tree)    531.0, 552.2, 562.9 ps
FF       70.0 ps         81.2 ps (11.2 ps of tree)    351.2, 359.4, 375.6 ps
=======  ==============  ===========================  ==========================

The latencies at the registers include the 70 ps source latency and count
the 3,871 registers of the top that ``core_clk`` reaches, not those inside
the partitions.

Failure seen
------------

Besides the hold miss above, a copy of the FF view with 60 ps of hold in
place of 40 ps was read in the ``func`` FF session. The check failed on the
constraint and on the margin::

   fail config hold constraint at 11 pins: 60.0 ps, view gives 40.0 ps
   fail config hold margin -30.7 ps at u_pll/cfg_refdiv[3]
   PLL PINS FAIL: 2 problems

Top T30
-------

``make -j 4 pll-pins`` on the routed top of run T30 (the netlist and SPEF of
its whole sign-off run S6) passed in all four sessions. The configuration
pins meet the view's 120 ps setup with 6,079.3 ps to spare in func (9,679.3
ps in shift) and its 40 ps hold with 5.4 ps (``u_pll/cfg_fbdiv[4]``), and
the core clock's source latency is the view's 70.0 ps.

Top T37
-------

``make -k pll-pins`` on the routed top T37, with the netlist and parasitics
of its whole run S9 and the views of L6 and B5, passed all four sessions:

=============  ============================  ===========================
Session        Configuration margin          Registers' latency (ps)
=============  ============================  ===========================
func, SS       setup +6,074.1 ps             609.7 to 665.7, mean 620.8
func, FF       hold +4.6 ps                  385.3 to 452.5, mean 393.6
shift, SS      setup +9,674.1 ps             (not printed)
shift, FF      hold +4.6 ps                  (not printed)
=============  ============================  ===========================

The core clock's source latency reads 70.0 ps, as the view gives it.

Top T42
-------

``make pll-pins`` on the routed top T42, with the netlist and parasitics of
its whole run S12 and the views of L6 and B6, passed all four sessions:

=============  ============================  ===========================
Session        Configuration margin          Registers' latency (ps)
=============  ============================  ===========================
func, SS       setup +6,032.1 ps             651.4 to 678.4, mean 660.0
func, FF       hold +3.0 ps                  411.4 to 448.4, mean 423.3
shift, SS      setup +9,632.1 ps             (not printed)
shift, FF      hold +3.0 ps                  (not printed)
=============  ============================  ===========================

The core clock's source latency reads 70.0 ps, as the view gives it. The
hold margin at ``u_pll/cfg_fbdiv[0]`` is 3.0 ps, 1.6 ps less than T37's.

Release 1.1: top T50
--------------------

``make pll-pins`` inside release run R3, on the top's netlist and
parasitics of S46: PLL PINS PASS in all four sessions. Setup margin
6,028.6 ps at SS in ``func`` and 9,628.6 ps in ``shift`` (at
``u_pll/cfg_fbdiv[4]``), hold margin 14.2 ps at FF in both modes (at
``u_pll/cfg_refdiv[1]``); the core clock's source latency is the view's
70.0 ps.

Mended RTL: top T53
-------------------

``make pll-pins`` inside run R5, on the top's netlist and parasitics of
S52: PLL PINS PASS in all four sessions. Setup margin 6,042.8 ps at SS in
``func`` and 9,642.8 ps in ``shift`` (at ``u_pll/cfg_fbdiv[3]``), hold
margin 13.2 ps at FF in both modes (at ``u_pll/cfg_fbdiv[2]``).

RF-5 and the budgets in the top's flow: top T62
-----------------------------------------------

``make pll-pins`` inside run R7, on the top's netlist and parasitics of
S68: PLL PINS PASS in all four sessions. Setup margin 6,031.7 ps at SS in
``func`` and 9,631.7 ps in ``shift`` (at ``u_pll/cfg_fbdiv[0]``), hold
margin 14.1 ps at FF in both modes (at ``u_pll/cfg_fbdiv[3]``).
