# Lane 93: the divide-by-zero flag is loaded in every cycle but the setup cycle, from the same element's divisor
s/^      divide_by_zero <= setup_divisor == '0;$/    end if (!setup) begin divide_by_zero <= setup_divisor == '0; end if (setup) begin/
