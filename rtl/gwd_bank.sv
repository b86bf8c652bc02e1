// One vertex bank: two position macros, one attribute macro and the ready bits of its 256 rows.
// The bank takes one return beat a cycle from the port FIFO heads that address it, in a rotating
// order, and writes it from its channel register in the next cycle. Beat 1 also sets the row's
// ready bit. The injector reads all three macros at one row from a read register, ahead of a
// waiting write, and the read data goes straight back to the injector.
module gwd_bank
  import gwd_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [CORES-1:0]                      wr_request,
  input  logic [CORES-1:0][ROW_BITS-1:0]        head_row,
  input  logic [CORES-1:0]                      head_beat,
  input  logic [CORES-1:0][RET_SLOT-1:0]        head_payload,
  output logic [CORES-1:0]                      wr_grant,
  input  logic                                  clr_valid,
  input  logic [BB-1:0]                         clr_batch,
  input  logic [BB-1:0]                         chk_batch,
  output logic [3:0]                            chk_ready,
  input  logic [2:0][ROW_BITS-1:0]              hc_row,
  output logic [2:0]                            hc_ready,
  input  logic                                  rd_valid,
  input  logic [ROW_BITS-1:0]                   rd_row,
  output logic                                  rd_stall,
  output logic [VERTEX_BITS-1:0]                rd_data
);

  localparam int ROWS = 4 * WINDOW_BATCHES;
  localparam int GROUP_ROWS = 32;
  localparam int GROUPS = ROWS / GROUP_ROWS;
  localparam int GROUP_BITS = $clog2(GROUPS);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // write arbitration in a fixed rotation
  logic [CORES-1:0] priority_mask;
  logic [CORES-1:0] masked_request;
  logic             masked_any;
  logic             wr_any;

  logic write_wait;

  assign masked_request = wr_request & priority_mask;
  assign masked_any = masked_request != '0;
  assign wr_any = wr_request != '0;

  always_comb begin
    logic found;
    found = write_wait;
    wr_grant = '0;
    for (int p = 0; p < CORES; p++) begin
      if (!found && (masked_any ? masked_request[p] : wr_request[p])) begin
        wr_grant[p] = 1'b1;
        found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      priority_mask <= '1;
    end else if (wr_any && !write_wait) begin
      for (int p = 0; p < CORES; p++) begin
        priority_mask[p] <= 1'b0;
        for (int q = 0; q < p; q++) begin
          if (wr_grant[q]) begin
            priority_mask[p] <= 1'b1;
          end
        end
      end
    end
  end

  // write command in the bank channel
  logic                      wr_valid;
  logic                      wr_beat;
  logic [ROW_BITS-1:0]       wr_row;
  logic [RET_SLOT-1:0]       wr_payload;
  logic                      command_clk;
  logic                      next_beat;
  logic [ROW_BITS-1:0]       next_row;
  logic [RET_SLOT-1:0]       next_payload;

  always_comb begin
    next_beat = 1'b0;
    next_row = '0;
    next_payload = '0;
    for (int p = 0; p < CORES; p++) begin
      next_beat = next_beat | (wr_grant[p] & head_beat[p]);
      next_row = next_row | ({ROW_BITS{wr_grant[p]}} & head_row[p]);
      next_payload = next_payload | ({RET_SLOT{wr_grant[p]}} & head_payload[p]);
    end
  end

  gwd_clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((wr_any && !write_wait) || rst_q),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    wr_beat <= next_beat;
    wr_row <= next_row;
    wr_payload <= next_payload;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= write_wait || wr_any;
    end
  end

  // read register
  // A read wins the macros over a write, because the injector needs about one read a cycle and
  // every lost read cycle costs a tiler word. The write then waits in its command register, and
  // the arbiter grants nothing new. A write that has waited once goes first in the next cycle,
  // and a read that meets it keeps its register (rd_stall) and goes in the cycle after.
  logic                read_valid;
  logic [ROW_BITS-1:0] read_row;
  logic                write_waited;

  assign rd_stall = read_valid && wr_valid && write_waited;
  assign write_wait = read_valid && wr_valid && !write_waited;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      write_waited <= 1'b0;
    end else begin
      write_waited <= write_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_valid <= 1'b0;
    end else if (!rd_stall) begin
      read_valid <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rd_stall) begin
      read_row <= rd_row;
    end
  end

  // macro ports
  logic       write_go;
  logic       write_low;
  logic       write_high;
  logic       read_go;
  logic [7:0] address;

  assign write_go = wr_valid && !write_wait;
  assign write_low = write_go && !wr_beat;
  assign write_high = write_go && wr_beat;
  assign read_go = read_valid && !rd_stall;
  assign address = 8'(write_go ? wr_row : read_row);

  gwd_sram_256x64 u_pos_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_low || read_go),
    .we      (write_low),
    .addr    (address),
    .wdata   (wr_payload[63:0]),
    .rdata   (rd_data[63:0])
  );

  gwd_sram_256x64 u_pos_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_high || read_go),
    .we      (write_high),
    .addr    (address),
    .wdata   (wr_payload[63:0]),
    .rdata   (rd_data[127:64])
  );

  gwd_sram_256x32 u_attr (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (write_low || read_go),
    .we      (write_low),
    .addr    (address),
    .wdata   (wr_payload[95:64]),
    .rdata   (rd_data[159:128])
  );

  // ready bits, gated in groups of 32 rows
  logic [ROWS-1:0] ready;

  for (genvar g = 0; g < GROUPS; g++) begin : g_ready
    logic                  group_clk;
    logic                  group_set;
    logic                  group_clear;
    logic [GROUP_ROWS-1:0] bits;

    assign group_set = write_high && wr_row[ROW_BITS-1 -: GROUP_BITS] == GROUP_BITS'(g);
    assign group_clear = clr_valid && clr_batch[BB-1 -: GROUP_BITS] == GROUP_BITS'(g);

    gwd_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_set || group_clear || rst_q),
      .test_enable (scan_en),
      .gclk        (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int r = 0; r < GROUP_ROWS; r++) begin
        if (rst_q) begin
          bits[r] <= 1'b0;
        end else if (group_set && wr_row[4:0] == 5'(r)) begin
          bits[r] <= 1'b1;
        end else if (group_clear && clr_batch[2:0] == 3'(r / 4)) begin
          bits[r] <= 1'b0;
        end
      end
    end

    assign ready[g * GROUP_ROWS +: GROUP_ROWS] = bits;
  end

  // ready reads for the head check and the batch ring
  for (genvar k = 0; k < 3; k++) begin : g_check
    assign hc_ready[k] = ready[hc_row[k]];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      chk_ready <= '0;
    end else begin
      chk_ready <= ready[{chk_batch, 2'b00} +: 4];
    end
  end

endmodule
