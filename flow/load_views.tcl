# Views and layout of a finished level, for the scripts that measure or draw it outside the stages

proc load_views {args} {
  array set option {-lef 1 -corner "" -layout ""}
  if {[llength $args] % 2} {
    error "load_views: options must come in pairs"
  }
  foreach {name value} $args {
    if {![info exists option($name)]} {
      error "load_views: unknown option $name"
    }
    set option($name) $value
  }

  # LEFs
  if {$option(-lef)} {
    foreach lef [concat [kit_views $::env(KIT_DIR) lef] $::env(MACRO_LEFS)] {
      read_lef $lef
    }
  }

  # Liberty of one corner
  if {$option(-corner) ne ""} {
    foreach lib [concat [kit_views $::env(KIT_DIR) lib_$option(-corner)] $::env(MACRO_LIBS)] {
      read_liberty $lib
    }
  }

  # Layout
  set layout $option(-layout)
  if {$layout eq ""} {
    return
  }
  if {[file extension $layout] eq ".odb"} {
    read_db $layout
  } else {
    read_def $layout
  }
}
