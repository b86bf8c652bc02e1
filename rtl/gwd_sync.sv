// Reset synchronizer: two stages for the asynchronous pin, then one output register
module gwd_sync (
  input  logic clk,
  input  logic rst_n_pin,
  output logic rst
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_pin;
    stage2 <= stage1;
    rst <= !stage2;
  end

endmodule
