# Requests check room without the lookup in L2, as at RTL freeze
s/assign ready = ~sweeping & (buffer_demand + {2'b0, l2_valid} <= 3'(ROWS));/assign ready = ~sweeping \& (buffer_demand <= 3'(ROWS));/
