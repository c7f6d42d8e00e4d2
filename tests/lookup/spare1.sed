# Walk sets keep one row for requests
s/localparam int SPARE = 2; /localparam int SPARE = 1; /
