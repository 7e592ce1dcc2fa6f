# Views of the cell list, for the flavours in use

proc kit_views {kit_dir kind} {
  set handle [open [file join $kit_dir views.tsv]]
  set paths {}
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign [split $line "\t"] flavour view path
    if {$view eq $kind && ($flavour eq "tech" || $flavour in $::vt_flavours)} {
      lappend paths $path
    }
  }
  close $handle
  if {![llength $paths]} {
    error "no $kind views in $kit_dir"
  }
  return $paths
}
