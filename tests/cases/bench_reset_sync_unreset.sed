# The reset synchronizer's first flop loses its reset, so a later release passes one flop only
/^ *first_stage <= 1'b0;$/d
