// Single-port 64-bit SRAM, one cycle read latency, data held until the next read.
// The macro's clock is gated by its chip enable, since a clock edge costs the macro energy
// whether or not it is enabled; the gate is open during scan shift.
module gwd_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [64-1:0] wdata,
  output logic [64-1:0] rdata
);

  logic mem_clk;

  gwd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (scan_en),
    .gclk        (mem_clk)
  );

  fakeram_256x64 u_mem (
    .clk     (mem_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
