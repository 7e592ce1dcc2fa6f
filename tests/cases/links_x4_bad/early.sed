# The load buffer reports empty in the last read of a load, so the flush ends and lsu_link_up rises a cycle early
/^  assign empty = /s/ && !(read_active && read_hold);$/ \&\& !(read_active_next \&\& read_hold);/
