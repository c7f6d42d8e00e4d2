# No follows: every request reads and needs room, as at RTL freeze
s/assign follow = start & l2_valid & (start_set == l2_set);/assign follow = 1'b0;/
s/assign follow_ready = ~sweeping & l2_valid & (follow_set == l2_set);/assign follow_ready = 1'b0;/
