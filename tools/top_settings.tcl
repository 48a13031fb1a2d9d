# laypnr: the top's repair leaves nets into and over hardened blocks alone
# against switching neighbours. Its noise cures answer no sign-off limit, and
# in run T23 they added 54,079 buffers in 46,031 nets at global routing
# (RSZ-9972, 10,192 nets "into or over blocks that need sharper edges"), after
# which global routing overflowed by 4.5 million tracks. The setting is kept in
# the database, so it is made once, as the floorplan step begins.
set_signoff_parts -noise_cures 0
