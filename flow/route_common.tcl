# Set-up of the stages from the clock tree on, with the slow and fast corners in one session
source flow/common.tcl
source flow/route_settings.tcl
source_config_settings

set cts_options {}
set route_options {}
if {[info exists ::env(PNR_OPTIONS)] && $::env(PNR_OPTIONS) ne ""} {
  source $::env(PNR_OPTIONS)
}

proc load_corners {stage corners} {
  define_corners {*}$corners
  foreach lef [kit_views $::kit_dir lef] {
    read_lef $lef
  }
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach corner $corners {
    foreach lib [concat [kit_views $::kit_dir lib_$corner] $::env(MACRO_LIBS_$corner)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::level_dir/$stage.odb
  read_sdc $::sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Midway between early and late latency of the rising edge at a register's clock pin
proc clock_latency {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2}]
}

proc timing_summary {label corners} {
  set lines {}
  foreach corner $corners {
    lappend lines [format "%s: %s setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f" $label $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  return $lines
}

# Gcell edges over capacity in a global router's congestion report
proc congestion_edges {report} {
  set handle [open $report]
  set count [regexp -all -line {^violation type: \w+ congestion$} [read $handle]]
  close $handle
  return $count
}
