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

# Cell classes as the Vt report counts them
set recovery_sequential {^(DFF|SDF|ASYNC_DFF|DHL|DLL)}
set recovery_buffers {^(BUF|HB|INV|CKINV)}
