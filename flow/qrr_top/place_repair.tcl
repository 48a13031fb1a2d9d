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
estimate_parasitics -placement
repair_design -max_wire_length 150
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
