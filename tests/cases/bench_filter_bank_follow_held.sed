# A request never starts as a follow while its bank is short of write-buffer room. It still starts
# as one, and skips the read, when the bank has room.
s/assign follow_ready = ~sweeping & l2_valid & (follow_set == l2_set);/assign follow_ready = 1'b0;/
