# The room check forgets the lookup in L4, whose row still has to enter the write buffer
s/assign buffer_demand = buffer_left + {2'b0, l4_valid} + {2'b0, l3_valid};/assign buffer_demand = buffer_left + {2'b0, l3_valid};/
