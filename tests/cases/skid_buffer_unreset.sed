# The port skid buffer's head_full loses its reset
/^ *head_full <= 1'b0;$/d
