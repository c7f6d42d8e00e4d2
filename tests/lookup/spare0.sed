# Walk sets start in any start that no request wants, as at RTL freeze
s/localparam int SPARE = 2; /localparam int SPARE = 0; /
