// Top-level bench with a shortened batch serial, so that the serial wraps in a short run
module gwd_wrap_tb;

  gwd_tb #(
    .SERIAL_BITS (9),
    .WRAP_MARGIN (64)
  ) u_bench ();

  defparam u_bench.dut.u_reuse.SERIAL_BITS = 9;
  defparam u_bench.dut.u_reuse.WRAP_MARGIN = 64;

endmodule
