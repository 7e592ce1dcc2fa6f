# Top 101: the scoreboard counts ignore the reset and keep loading and counting down through it
s/^        raw_count\[r\] <= '0;$/        raw_count[r] <= ((dispatch \&\& !head_div \&\& head_dst[r]) || (div_wb_go \&\& (div_vd == 5'(r)))) ? RAW_W'(RAW_DISTANCE - 1) : (raw_count[r] != '0) ? raw_count[r] - 1'b1 : raw_count[r];/
