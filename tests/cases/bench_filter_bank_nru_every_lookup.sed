# Every lookup that leaves its way valid writes the row, which clears that way's NRU bit, where only a
# change of state or presence should write
s/assign change = hit ? |(way_match & hit_change) : allocate;/assign change = hit ? |(way_match \& (hit_change | hit_stays)) : allocate;/
