# A write-back is taken for mc_wr even in a cycle in which pb_q offers a drain line, so it is lost
s/assign wb_request = wb_hold & ~pbq_valid;/assign wb_request = wb_hold;/
