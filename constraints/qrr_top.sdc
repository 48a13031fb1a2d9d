# Yonne-QRR top level, implementation flow
# Functional clocks and budgets with test_mode and scan_en left free, so that ref_clk also reaches the
# core and register trees through the root multiplexers and the shift paths are repaired for hold.
source /opt/signoff/sdc.tcl

# Clocks
# The core clock is created at the PLL's output pin, and the PLL's 70 ps from its reference is the source latency.
create_clock -name core_clk -period 941.176 [get_pins u_pll/clk_out]
set_clock_latency -source 70 [get_clocks core_clk]
create_clock -name ref_clk -period 6400 [get_ports ref_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

# The stream partners' copy of the core clock, taken from the balanced top tree at the port.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Before the clock tree the clocks are ideal, yet each partition's registers stand behind the partition's own tree,
# whose insertion delay its timing view states as its clock tree path (lane about 145 ps at SS and 90 ps at FF,
# table about 255 ps and 160 ps). Placement and its repair see the pins that much early through a negative ideal
# latency. The tree step replaces it by the small skew of CTS_PIN_LATENCY (flow/cts_prepare.tcl): the tree builder
# balances a partition's pin by its view's insertion delay itself, and with this latency on top it counted the
# delay twice (run T30: the lanes' pins 320 ps before the top's registers at SS, where 145 ps were due).
set tree_built [expr { [info exists ::clock_tree_built] && $::clock_tree_built }]
if { !$tree_built } {
  set_clock_latency -145 [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk}]
  set_clock_latency -232 [get_pins u_table/clk]
} else {
  # Once the tree is built the pins take their propagated arrival. A latency set on a pin would replace it, and the
  # database's constraints carry the one set before the tree (run T24 timed the routed top with it: -607 ps).
  unset_clock_latency [get_pins {u_lane0/clk u_lane1/clk u_lane2/clk u_lane3/clk u_table/clk}]
}

# Variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The PLL's views are written from its data sheet figures, not characterized, so its arcs take 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */qrr_pll]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */qrr_pll]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Core clock interfaces
set core [at_mean_arrival core_clk]

# Hold margin at the stream inputs, implementation only. The mean arrival that a port delay counts from is taken at
# one reference register; the flow, with both corners loaded, picks another one than sign-off does at FF, and the
# ports that enter a lane or a slice register directly missed hold by up to 22 ps in func and 27 ps in shift at
# sign-off (run S3) where the flow read them as met with its 12 ps margin. Their minimum input delay is 25 ps lower
# here, so that the repair pads them that much further; sign-off's constraints keep 0. (40 ps, in run T25, took
# 15,000 hold buffers, and those of the seal ports crowded the strip above the lanes. 15 ps, in run T35, left 400
# shift hold misses at sign-off and setup no better.)
set hold_margin -25

# Ingress (west)
set ingress_in [get_ports {ingress*_tdata* ingress*_tkeep* ingress*_tlast ingress*_tuser* ingress*_tvalid}]
set_input_delay {*}$core -max 420 $ingress_in
set_input_delay {*}$core -min $hold_margin $ingress_in
set_output_delay {*}$core -max 420 [get_ports ingress*_tready]
set_output_delay {*}$core -min 0 [get_ports ingress*_tready]

# Egress (east)
set egress_out [get_ports {egress*_tdata* egress*_tkeep* egress*_tlast egress*_tuser* egress*_tvalid}]
set_output_delay {*}$core -max 380 $egress_out
set_output_delay {*}$core -min 0 $egress_out
set_input_delay {*}$core -max 380 [get_ports egress*_tready]
set_input_delay {*}$core -min $hold_margin [get_ports egress*_tready]

# Seal request and response (north)
set seal_in [get_ports {seal_req*_tready seal_rsp*_tdata* seal_rsp*_tkeep* seal_rsp*_tlast seal_rsp*_tuser* seal_rsp*_tvalid}]
set seal_out [get_ports {seal_req*_tdata* seal_req*_tkeep* seal_req*_tlast seal_req*_tuser* seal_req*_tvalid seal_rsp*_tready}]
set_input_delay {*}$core -max 470 $seal_in
set_input_delay {*}$core -min $hold_margin $seal_in
set_output_delay {*}$core -max 470 $seal_out
set_output_delay {*}$core -min 0 $seal_out

# ACK frames (north)
set ack_in [get_ports {ack_tdata* ack_tkeep* ack_tlast ack_tuser* ack_tvalid}]
set_input_delay {*}$core -max 470 $ack_in
set_input_delay {*}$core -min $hold_margin $ack_in
set_output_delay {*}$core -max 470 [get_ports ack_tready]
set_output_delay {*}$core -min 0 [get_ports ack_tready]

# The same stream budgets again at the pin, against the forwarded clock that the partners run on, as sign-off
# times them. With both corners in one session the forwarded clock's latency mixes them, so these read a little
# pessimistic here; sign-off judges them one corner at a time.
set forwarded [list -clock core_clk_out -add_delay]
set_input_delay {*}$forwarded -max 420 $ingress_in
set_input_delay {*}$forwarded -min $hold_margin $ingress_in
set_output_delay {*}$forwarded -max 420 [get_ports ingress*_tready]
set_output_delay {*}$forwarded -min 0 [get_ports ingress*_tready]
set_output_delay {*}$forwarded -max 380 $egress_out
set_output_delay {*}$forwarded -min 0 $egress_out
set_input_delay {*}$forwarded -max 380 [get_ports egress*_tready]
set_input_delay {*}$forwarded -min $hold_margin [get_ports egress*_tready]
set_input_delay {*}$forwarded -max 470 $seal_in
set_input_delay {*}$forwarded -min $hold_margin $seal_in
set_output_delay {*}$forwarded -max 470 $seal_out
set_output_delay {*}$forwarded -min 0 $seal_out
set_input_delay {*}$forwarded -max 470 $ack_in
set_input_delay {*}$forwarded -min $hold_margin $ack_in
set_output_delay {*}$forwarded -max 470 [get_ports ack_tready]
set_output_delay {*}$forwarded -min 0 [get_ports ack_tready]

# With test_mode free, ref_clk also reaches the core registers through the root multiplexers, and the timer pairs it
# with the forwarded clock at a common edge 32 ns out (-967 ps at ack_wake in trial T43a). The partners run on the
# forwarded clock in functional mode only, where ref_clk never clocks the core, so those pairs are cut.
set_false_path -from [get_clocks core_clk_out] -to [get_clocks ref_clk]
set_false_path -from [get_clocks ref_clk] -to [get_clocks core_clk_out]

# Core reset to the partners, timed at the pin against the forwarded clock
set_output_delay -clock core_clk_out -max 470 [get_ports core_rst_out_n]
set_output_delay -clock core_clk_out -min 0 [get_ports core_rst_out_n]

# Forwarded clock
# The port carries the clock itself, not data: core_rst_out_n above is timed against it at the pin. The flow's
# timer times the clock's edge at the port as data, so the port gets an output delay, which keeps the check that
# every output has one, and a false path; sign-off's timer finds no such path.
set_output_delay {*}$core 0 [get_ports core_clk_out]
set_false_path -to [get_ports core_clk_out]

# Register port clock interface (south)
set register [at_mean_arrival reg_clk]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2500 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2500 $register_out
set_output_delay {*}$register -min 0 $register_out

# Test ports on the tester's clock
# Here the crossing bound below also covers them into the core tree, so they get 300 ps, not sign-off's 3.0 ns.
# test_mode is static in both modes and is timed only to keep its paths constrained, so it gets no delay at all.
set test [at_mean_arrival ref_clk]
set test_in [get_ports {scan_en scan_in*}]
set_input_delay {*}$test -max 300 $test_in
set_input_delay {*}$test -min 0 $test_in
set_input_delay {*}$test -max 0 [get_ports test_mode]
set_input_delay {*}$test -min 0 [get_ports test_mode]
set_output_delay {*}$test -max 300 [get_ports scan_out*]
set_output_delay {*}$test -min 0 [get_ports scan_out*]

# In shift the tester drives the register port on its own clock too, which then reaches the port's registers through
# the root multiplexer, and sign-off's shift mode times those ports at ref_clk's mean arrival. The same budgets here
# let the flow repair their hold (T45 missed it by 11.5 ps at SS in shift).
set_input_delay {*}$test -max 3000 -add_delay $register_in
set_input_delay {*}$test -min 0 -add_delay $register_in
set_output_delay {*}$test -max 3000 -add_delay $register_out
set_output_delay {*}$test -min 0 -add_delay $register_out

# Asynchronous inputs
# The flow's checks want an input delay on every input, so each reset gets one on its own domain's clock.
# The bound below overrides it for setup, and hold is cut.
set_input_delay -clock core_clk 0 [get_ports rst_core_n]
set_input_delay -clock ref_clk 0 [get_ports rst_ref_n]
set_input_delay -clock reg_clk 0 [get_ports rst_reg_n]

# Each reset is asserted at any time and released through a synchronizer, so bound its spread to one core period and cut removal.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ref_n rst_reg_n}]

# In scan test each reset synchronizer passes the raw reset straight through its bypass multiplexer (input A2), to
# the port readies and core_rst_out_n too. Only test mode, with the tester's 10 ns clock, uses that path, and
# test_mode is free here, so it gets sign-off's 3 ns shift budget rather than the bound above.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {rst_core_n rst_ref_n rst_reg_n}] \
  -through [get_pins *u_bypass.u_mux/A2]
set_max_delay -ignore_clock_latency 3000 -through [get_pins *u_bypass.u_mux/A2] -to [all_outputs]

# The register port's reset drops reg_ack at once, and the master samples reg_ack on reg_clk, so that path gets a reg_clk period.
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_reg_n] -to [get_ports reg_ack]

# Lock changes at any time and is synchronized in each domain that reads it, so bound it to one core period and cut hold.
# The PLL's views give lock no arc from a clock, so an input delay on the pin makes it a path start for both checks
# here. Sign-off's constraints leave it out, since it would replace any path that reaches the pin.
set_input_delay -clock ref_clk 0 [get_pins u_pll/lock]
set_max_delay -ignore_clock_latency 941 -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Clock domain crossings
# The three clocks are asynchronous. Every crossing goes through a synchronizer, a request and acknowledge
# handshake with held data, or a Gray pointer, so each path is bounded by one period of the capturing clock,
# without tree latency, and hold is cut. With test_mode free, these also cover ref_clk and the functional
# clocks meeting on one tree, and test_mode reaching core_rst_out_n, which happen in neither mode.
set_max_delay -ignore_clock_latency 941 -from [get_clocks {ref_clk reg_clk}] -to [get_clocks {core_clk core_clk_out}]
set_false_path -hold -from [get_clocks {ref_clk reg_clk}] -to [get_clocks {core_clk core_clk_out}]
# No crossing from ref_clk enters or leaves a partition, which runs on the core clock alone: such a path exists only
# because test_mode is free here, and the bound above, which ignores the top's tree but not the partition's own,
# made each response from the table to a lane miss by 400 ps (run T27). Shift hold on them stays timed.
set_false_path -setup -from [get_clocks ref_clk] -to [get_clocks core_clk] \
  -through [get_pins -of_objects [get_cells {u_lane0 u_lane1 u_lane2 u_lane3 u_table}]]

# Acknowledge and read data from the core registers back to the register port
set_max_delay -ignore_clock_latency 5000 -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# The core clock and ref_clk on the same core registers, which happens only with test_mode free
set_max_delay -ignore_clock_latency 6400 -from [get_clocks core_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ref_clk]

# PLL configuration writes from the register port into the reference domain
set_max_delay -ignore_clock_latency 6400 -from [get_clocks reg_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks ref_clk]

# Scan enable and scan inputs switch only in shift, at 10 ns, where the shift constraints judge them. The crossing
# bound above would give them one core period into the core tree, so here they get sign-off's 3 ns shift budget.
set_max_delay -ignore_clock_latency 3000 -from [get_ports {scan_en scan_in*}]

# test_mode changes only with the clocks stopped, so it is bounded by one tester period, and the root
# multiplexers, whose select it is, get no clock gating check.
set_max_delay -ignore_clock_latency 10000 -from [get_ports test_mode]
set_disable_inferred_clock_gating [get_cells {u_core_clock_mux.u_mux u_reg_clock_mux.u_mux}]

# PLL configuration read data and acknowledge back to the register port
set_max_delay -ignore_clock_latency 5000 -from [get_clocks ref_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks reg_clk]

# Partition port budgets, implementation only
# Once the tree is built, each budgeted partition pin carries its budget as a delay counted from the partition's
# clock pin, a minimum delay on each output holds the least time that the top must take there, and each output gets
# its load limit (Yonne-QRR timing budgets, section Budgets in the top's flow, gives the formulas). The mean register
# arrival behind the pin is calibrated for lane L11 and table B7 as the flow's timer reads the pin: early at SS as a
# capture, late at SS as a launch, early at FF. Before the tree none of this is set, since the tree builder then
# trades the budgets against the partitions' clock pins (T56, T57), and with the load limits set before it,
# placement came out otherwise and the tree 95 ps deeper (T61). Paths from one budgeted pin to another are cut, since each partition's own path
# stands behind its budget. The layout flow names the budgets file, synthesis does not.
if { $tree_built && [info exists ::env(PARTITION_BUDGETS)] } {
  source $::env(PARTITION_BUDGETS)
  apply { { budgets loads } {
    set margin 15
    set behind { qrr_lane { input 176 output 128 hold 116 } qrr_table { input 255 output 220 hold 170 } }
    set inputs {}
    set outputs {}
    foreach { copy level } { u_lane0 qrr_lane u_lane1 qrr_lane u_lane2 qrr_lane u_lane3 qrr_lane u_table qrr_table } {
      set reference [list -clock core_clk -reference_pin [get_pins $copy/clk]]
      foreach row $budgets {
        lassign $row row_level direction patterns budget
        if { $row_level ne $level } {
          continue
        }
        set pins {}
        foreach pattern $patterns {
          lappend pins {*}[get_pins -quiet -filter "direction == $direction" $copy/$pattern]
        }
        if { [llength $pins] == 0 } {
          error "budget $patterns ($direction) of $level takes no pin of $copy"
        }
        set rest [expr { 941.176 - 30.0 - [lindex $budget 1] + $margin }]
        set offset [dict get $behind $level $direction]
        if { $direction eq "input" } {
          set_output_delay {*}$reference -max [expr { $rest - $offset }] $pins
          lappend inputs {*}$pins
        } else {
          set_input_delay {*}$reference -max [expr { $rest + $offset }] $pins
          set_input_delay {*}$reference -min [expr { [dict get $behind $level hold] + 16.0 - [lindex $budget 0] }] $pins
          lappend outputs {*}$pins
        }
      }
      foreach row $loads {
        lassign $row row_level patterns load
        if { $row_level ne $level } {
          continue
        }
        foreach pattern $patterns {
          set pins [get_pins -quiet -filter "direction == output" $copy/$pattern]
          if { [llength $pins] } {
            set_max_capacitance $load $pins
          }
        }
      }
    }
    set_false_path -from $outputs -to $inputs
  } } $partition_budgets $partition_loads
}
