# Picture of a placed or routed level, drawn by OpenROAD from the DEF

source flow/settings.tcl
source flow/kit.tcl
source flow/load_views.tcl

load_views -layout $::env(PICTURE_DEF)

# Display controls
# The controls are handed to save_image, because gui::set_display_controls does nothing without the GUI. The
# blocks' pins go too, since in the top's picture they are the lanes' M7 supply straps.
set hidden {Nets/Power Nets/Ground Instances/Physical/* Misc/Instances/Pins}
# Signal wiring covers the cells and macros at this size, so a routed level keeps only its clock nets.
switch -- $::env(PICTURE_NETS) {
  all {}
  clock {
    lappend hidden Nets/Signal Nets/Reset {Nets/Tie off} Nets/Scan Nets/Analog
  }
  default {
    error "picture: PICTURE_NETS is all or clock, not $::env(PICTURE_NETS)"
  }
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# Cells a pixel high are drawn only in detailed view
lappend options -display_option {{Misc/Detailed view} true}

save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
