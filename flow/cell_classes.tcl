# Cell class name patterns from the Vt report's table (scripts/cell_classes.tsv)

# Each pattern matches from the start of a cell's name.
proc read_cell_classes {path needed} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines 0] ne "class\tpattern"} {
    error "cell classes: $path has no header line"
  }
  set patterns {}
  foreach line [lrange $lines 1 end] {
    set fields [split $line "\t"]
    if {[llength $fields] != 2 || [dict exists $patterns [lindex $fields 0]]} {
      error "cell classes: unparsed line in $path: $line"
    }
    dict set patterns {*}$fields
  }
  foreach class $needed {
    if {![dict exists $patterns $class]} {
      error "cell classes: no $class pattern in $path"
    }
  }
  return $patterns
}
