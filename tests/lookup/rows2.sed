# Write buffer of two rows, as at RTL freeze
s/localparam int ROWS = 4; /localparam int ROWS = 2; /
