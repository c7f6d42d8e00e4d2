# The OR of the two gated clocks becomes an AND
s/^\( *\)OR2x\([0-9]*\)_ASAP7_75t_\([A-Z]*\) \(\\u_occ_[a-z]*\.u_test_or\.u_or \)/\1AND2x\2_ASAP7_75t_\3 \4/
