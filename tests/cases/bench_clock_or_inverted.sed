# The pulse gate reaches the controller's OR inverted, so capture pulses clock the flops on falling edges
s/\.B (clk1),/.B (~clk1),/
