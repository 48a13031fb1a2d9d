# Settings and placed DEF of a level, for the floorplan check and the picture

# Settings: "NAME = value" lines of make, with $(NAME) expanded from the
# settings read before it and from PLATFORM_DIR, PROJECT_DIR and FLOW_DIR
set ::project_dir [file normalize [file dirname [info script]]/..]

proc read_settings { files } {
  set platform $::env(FLOW_HOME)/platforms/asap7
  set settings [dict create PLATFORM_DIR $platform PROJECT_DIR $::project_dir FLOW_DIR $::project_dir/flow]
  set given [dict keys $settings]
  foreach file $files {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if { [regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value] && $name ni $given } {
        dict for { key known } $settings {
          set value [string map [list "\$($key)" $known] $value]
        }
        dict set settings $name $value
      }
    }
    close $channel
  }
  return $settings
}

proc read_layout { settings def } {
  set platform [dict get $settings PLATFORM_DIR]
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  if { [dict exists $settings ADDITIONAL_LEFS] } {
    foreach lef [dict get $settings ADDITIONAL_LEFS] {
      read_lef $lef
    }
  }
  read_def $def
}
