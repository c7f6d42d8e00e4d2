# The two-flop synchronizer passes its input after one flop, so the lclk reset's release reaches the
# north ports one edge early
s/^      q <= first_stage;$/      q <= d;/
