# Top, after detailed placement: long wires and setup, on the placement's wires
#
# The top's paths are mostly wire: the streams between the edge slices and the
# lanes cross up to 470 um. The flow's own buffering repairs slew and load
# only, and left these wires whole, so that the tree step's repair took the
# target for out of reach and stopped (run T24b: -670 ps after the tree, the
# ingress of lane 3 from its slice on the west edge). Wires are cut first at
# 150 um, about twice the distance at which a BUFx4 stage gains on the wire,
# since the climb over the table (128 um) can hold no buffer. The partitions'
# clock pins carry their negative pre-tree latency from the constraints, so
# the setup repair then sees the top as the tree will leave it.
set block [ord::get_db_block]

# Forwarded clock: a buffer at its port, which the tree builder balances like
# a register. With no port buffer the port hung on the root net, and its edge
# came 680 ps before the slices' at SS (run T31).
set port [$block findBTerm core_clk_out]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set x [ord::dbu_to_microns [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]]
set y [ord::dbu_to_microns [expr { max([$pin_box yMin], [[$block getCoreArea] yMin]) }]]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_ports core_clk_out] -location [list $x [expr { $y + 1.0 }]] \
  -buffer_name core_clk_out_buffer -net_name core_clk_out_tree
detailed_placement

estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
# No cell is sized down: the down-sizing put 7,000 HB1xp67 delay cells on the
# long stream wires (run T30), whose chains then missed setup by up to 150 ps.
repair_timing -setup -repair_tns 100 -skip_size_down
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
