# Entry 4 alone free counts as no free entry, so no bank gets it as a credit
s/^\( *\)free_any = 1'b1;$/\1free_any = free_any | (e != 4);/
