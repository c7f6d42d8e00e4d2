# A hit on a shared way compares its state as exclusive, so a lookup that changes nothing writes its row
s/!= {way_state\[w\], way_presence\[w\]};/!= {way_state[w] | 2'b10, way_presence[w]};/
