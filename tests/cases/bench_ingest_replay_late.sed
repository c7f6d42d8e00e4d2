# A request waiting behind one older request to its line no longer counts as alone behind it, so it
# is replayed a cycle after that request's completion instead of in the same cycle
s/(place_before\[p\] & (place_before\[p\] - 8'd1)) == 8'd0;/(place_before[p] \& (place_before[p] - 8'd0)) == 8'd0;/
