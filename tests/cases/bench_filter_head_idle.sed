# A request held in L1 no longer keeps its bank busy, so the bank gives its credits back
s/(head_valid & (head_bank == 2'(b)))/(1'b0 \& (head_bank == 2'(b)))/
