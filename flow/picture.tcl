# Picture of a placed or routed level, drawn by OpenROAD from the DEF

source flow/settings.tcl
source flow/kit.tcl

foreach lef [kit_views $::env(KIT_DIR) lef] {
  read_lef $lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, no fill, no power straps
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
