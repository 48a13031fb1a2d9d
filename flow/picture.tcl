# Picture of a level from its placed or routed DEF, without the supply grid
source [file dirname [info script]]/read_layout.tcl

read_layout [read_settings $::env(SETTINGS)] $::env(DEF)
set width [expr { [info exists ::env(WIDTH)] ? $::env(WIDTH) : 1200 }]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
