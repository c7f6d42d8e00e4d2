# The room check leaves out the lookup in L2, so two writing requests start back to back and the
# next one waits two cycles
s/assign ready = ~sweeping & (buffer_demand + {2'b0, l2_valid} <= 3'(ROWS));/assign ready = ~sweeping \& (buffer_demand <= 3'(ROWS));/
