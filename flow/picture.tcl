# Picture of a placed level from its DEF, without the supply grid
source [file dirname [info script]]/read_layout.tcl

read_layout [read_settings $::env(SETTINGS)] $::env(DEF)
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
