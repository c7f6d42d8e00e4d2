# The first two-input AND of the netlist becomes an OR
0,/\bAND2x2_ASAP7_75t_\([A-Z]*\) /s//OR2x2_ASAP7_75t_\1 /
