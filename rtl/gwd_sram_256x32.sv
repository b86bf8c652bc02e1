// Single-port 32-bit SRAM, one cycle read latency, data held until the next read
module gwd_sram_256x32 (
  input  logic          clk,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [32-1:0] wdata,
  output logic [32-1:0] rdata
);

  fakeram7_256x32 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
