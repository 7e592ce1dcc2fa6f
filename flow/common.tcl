# Set-up common to every place-and-route stage

source flow/settings.tcl
source flow/kit.tcl

# A configuration's own settings files, where they differ from its design's
proc source_config_settings {} {
  if {[info exists ::env(CONFIG_SETTINGS)]} {
    foreach path $::env(CONFIG_SETTINGS) {
      uplevel #0 [list source $path]
    }
  }
}
source_config_settings

set level $::env(LEVEL)
set level_dir $::env(LEVEL_DIR)
set kit_dir $::env(KIT_DIR)
set sdc_file $::env(FLOW_SDC)
set_thread_count $::env(THREADS)
file mkdir $level_dir/reports

proc read_views {{corner SS}} {
  foreach lef [kit_views $::kit_dir lef] {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib [kit_views $::kit_dir lib_$corner] {
    read_liberty $lib
  }
  foreach lib $::env(MACRO_LIBS_$corner) {
    read_liberty $lib
  }
}

proc load_stage {stage {corner SS}} {
  read_views $corner
  read_db $::level_dir/$stage.odb
  read_sdc $::sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc save_stage {stage} {
  write_db $::level_dir/$stage.odb
  write_def $::level_dir/$stage.def
}

proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc lane_count {} {
  if {[info exists ::env(LANES)] && $::env(LANES) ne ""} {
    return $::env(LANES)
  }
  set handle [open [file join $::env(RTL_DIR) exu_pkg.sv]]
  set text [read $handle]
  close $handle
  if {![regexp {localparam\s+int\s+LANES\s*=\s*(\d+)\s*;} $text -> lanes]} {
    error "LANES not found in exu_pkg.sv"
  }
  return $lanes
}
