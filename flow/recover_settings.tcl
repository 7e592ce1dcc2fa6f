# Leakage recovery settings (ps)

# Modes that judge each swap, at SS, and whose hold is checked at FF
set recovery_modes {func shift}

# Guard band on setup slack at SS, derived in the run record of the recovery (r19) from the largest difference
# between the flow's timing and sign-off's in the earlier run records
set recovery_guard 13.2

# A swap may not take hold at FF below the flow's own repair margin, or lower where it already is
set recovery_hold_guard $hold_margin

# The lane keeps every cell on a path through its ports, so that the top's flat paths across them keep their delay
set recovery_keep_port_paths [dict get {exu_lane 1 exu_cluster 0} $level]

# Cell classes from the Vt report's own table. Its patterns match from the start of the name, so they serve for the
# whole master name as well.
source flow/cell_classes.tcl
set class_patterns [read_cell_classes scripts/cell_classes.tsv {sequential "buffers and inverters"}]
set recovery_sequential [dict get $class_patterns sequential]
set recovery_buffers [dict get $class_patterns "buffers and inverters"]
