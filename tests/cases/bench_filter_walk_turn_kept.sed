# A walk set that takes its turn leaves the count of requests ahead at 4, so every later set of the
# walk in that bank takes the next start at once
s/      walk_waited\[b\] <= 3'd0;/      walk_waited[b] <= walk_waited[b];/
