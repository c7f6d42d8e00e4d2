# The head request starts only with write-buffer room, also right behind a lookup of its set
s/(bank_ready\[b\] | (bank_follow_ready\[b\] & ~(walk_want\[b\] & (walk_waited\[b\] == 3'd4))));/bank_ready[b];/
