# Write buffer of three rows
s/localparam int ROWS = 4; /localparam int ROWS = 3; /
