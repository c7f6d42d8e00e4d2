// Largest legal tracker depth for the bench, set from a second top
module bime_tb_depth32;
  defparam bime_tb.dut.TRACKER_DEPTH = 32;
endmodule
