# scan_in[0] and scan_in[1] trade places wherever the netlist reads them
s/(scan_in\[0\])/(scan_in_swapped)/g
s/(scan_in\[1\])/(scan_in[0])/g
s/(scan_in_swapped)/(scan_in[1])/g
