// Behavioural model of fakeram7_256x34 with the pins of its LEF
module fakeram7_256x34 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [34-1:0]    wd_in,
  output logic [34-1:0]    rd_out
);

  logic [34-1:0] mem [0:255];

  // a write replaces the word and leaves rd_out as it was
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end
  end

endmodule
