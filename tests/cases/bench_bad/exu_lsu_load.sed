# The load buffer reports empty while a short load is still read out
/^  assign empty = /s/ && !(read_active && read_hold);$/;/
