# The link stays down for a cycle after the flush is over, so lsu_link_up rises a cycle late
/^  assign link_up_next = /s/ && !flushing_next;$/ \&\& !flushing_next \&\& !flushing;/
