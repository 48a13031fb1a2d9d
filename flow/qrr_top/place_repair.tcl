# Top, after detailed placement: setup repair on the placement's wires
#
# The top's paths are mostly wire: the streams between the edge slices and the
# lanes cross up to 490 um, which the placer's own buffering leaves long (run
# T23: -789 ps at SS with ideal clocks, the egress of lane 0 to its slice on
# the east edge). The partitions' clock pins carry their negative pre-tree
# latency from the constraints, so the repair sees the top as the tree will
# leave it, and the tree step starts from a placement within reach.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
