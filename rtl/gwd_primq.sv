// Primitive queue in eight macros with the injector's read port, where a write wins its macro over a read
module gwd_primq
  import gwd_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,
  input  logic [7:0]                       pq_wr_en,
  input  logic [7:0][7:0]                  pq_wr_row,
  input  logic [7:0][ENTRY_BITS-1:0]       pq_wr_data,
  input  logic                             rd_valid,
  input  logic [BB-1:0]                    rd_batch,
  input  logic [4:0]                       rd_prim,
  output logic                             rd_ready,
  output logic [ENTRY_BITS-1:0]            rd_data
);

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  logic [7:0]                 read_row;
  logic [2:0]                 read_queue;
  logic [2:0]                 data_queue;
  logic [7:0]                 enable;
  logic [7:0][7:0]            address;
  logic [7:0][ENTRY_BITS-1:0] queue_data;

  assign read_row = 8'({rd_batch, rd_prim[4:3]});
  assign read_queue = rd_prim[2:0];
  assign rd_ready = !pq_wr_en[read_queue];

  // macro ports
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      enable[k] = pq_wr_en[k] || (rd_valid && read_queue == 3'(k));
      address[k] = pq_wr_en[k] ? pq_wr_row[k] : read_row;
    end
  end

  gwd_sram_256x34 u_queue_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[0]),
    .we      (pq_wr_en[0]),
    .addr    (address[0]),
    .wdata   (pq_wr_data[0]),
    .rdata   (queue_data[0])
  );

  gwd_sram_256x34 u_queue_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[1]),
    .we      (pq_wr_en[1]),
    .addr    (address[1]),
    .wdata   (pq_wr_data[1]),
    .rdata   (queue_data[1])
  );

  gwd_sram_256x34 u_queue_2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[2]),
    .we      (pq_wr_en[2]),
    .addr    (address[2]),
    .wdata   (pq_wr_data[2]),
    .rdata   (queue_data[2])
  );

  gwd_sram_256x34 u_queue_3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[3]),
    .we      (pq_wr_en[3]),
    .addr    (address[3]),
    .wdata   (pq_wr_data[3]),
    .rdata   (queue_data[3])
  );

  gwd_sram_256x34 u_queue_4 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[4]),
    .we      (pq_wr_en[4]),
    .addr    (address[4]),
    .wdata   (pq_wr_data[4]),
    .rdata   (queue_data[4])
  );

  gwd_sram_256x34 u_queue_5 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[5]),
    .we      (pq_wr_en[5]),
    .addr    (address[5]),
    .wdata   (pq_wr_data[5]),
    .rdata   (queue_data[5])
  );

  gwd_sram_256x34 u_queue_6 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[6]),
    .we      (pq_wr_en[6]),
    .addr    (address[6]),
    .wdata   (pq_wr_data[6]),
    .rdata   (queue_data[6])
  );

  gwd_sram_256x34 u_queue_7 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (enable[7]),
    .we      (pq_wr_en[7]),
    .addr    (address[7]),
    .wdata   (pq_wr_data[7]),
    .rdata   (queue_data[7])
  );

  // read data select
  always_ff @(posedge clk) begin
    if (rst_q) begin
      data_queue <= '0;
    end else if (rd_valid && rd_ready) begin
      data_queue <= read_queue;
    end
  end

  assign rd_data = queue_data[data_queue];

endmodule
