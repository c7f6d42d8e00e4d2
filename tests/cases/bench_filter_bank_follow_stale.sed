# A follow takes the SRAM output register, which still holds the row read before the lookup ahead
# changed it
s/^    if (forward_l4) begin$/    if (l3_follow) begin\n      l4_row <= sram_rdata;\n      l4_odd <= sram_odd;\n    end else if (forward_l4) begin/
