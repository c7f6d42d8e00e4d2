# A follow keeps the row of the lookup ahead but takes its parity flags from the write buffer or
# the SRAM output, as a lookup that reads does
s/^      l4_odd <= l4_odd;$/      l4_odd <= sram_odd; for (int i = 0; i < ROWS; i++) if (forward_buffer[i]) l4_odd <= buffer_odd[i];/
