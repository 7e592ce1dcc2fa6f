# Lane 111: the source-fault flag is loaded in every cycle, as if setup were always high
s/^      source_fault <= setup_fault;$/    end source_fault <= setup_fault; if (setup) begin/
