# A read own that recalls the other sharers frees the entry instead of keeping the requester
/OpReadOwn) begin/,/end else begin/s/state = kept != 4'b0000 ? way_state\[w\] : 2'd0;/state = 2'd0;/
