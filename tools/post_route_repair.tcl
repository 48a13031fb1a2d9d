# After detailed routing: setup, hold and limits on extracted wires, with
# laypnr's repair_routed_timing, which routes and extracts again after each
# round and undoes a round that loses. Hold at the top moved by up to 50 ps
# from global to detailed routing, where the tree's wires detoured.
repair_routed_timing -hold_margin 5 \
  -extract_args [list -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules]
