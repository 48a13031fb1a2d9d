# laypnr settings of the top, kept in the database, so made once as the
# floorplan step begins

# The repair leaves nets into and over hardened blocks alone against switching
# neighbours. Its noise cures answer no sign-off limit, and in run T23 they
# added 54,079 buffers in 46,031 nets at global routing (RSZ-9972, 10,192 nets
# "into or over blocks that need sharper edges"), after which global routing
# overflowed by 4.5 million tracks.
set_signoff_parts -noise_cures 0

# The top is mostly wire and empty rows (42,026 um2 free in run T30, ten times
# its cells), so area is cheap against period. At the default price the repair
# after placement took the target for out of reach and stopped early
# (RSZ-9960), and left 1,189 ends missing; -close_reachable goes on with those
# that are within reach.
set_opt_config -area_per_period 20 -close_reachable 1
