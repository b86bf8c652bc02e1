// Index staging between lookup and dispatch. New indices are written into
// u_stage_0 (even vertex numbers) and u_stage_1 (odd) at row
// {batch[3:0], vertex[4:1]}. Closed batches are read back in order, each macro
// whenever it is not being written, into small queues from which the
// dispatch beats of two indices are built.
module gwd_staging
  import gwd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          stg_we,
  input  logic [1:0][SB-1:0]  stg_slot,
  input  logic [1:0][31:0]    stg_index,

  input  logic                dq_valid,
  input  logic [BB-1:0]       dq_batch,
  input  logic [5:0]          dq_vertices,
  input  logic [7:0]          dq_tag,
  output logic                dq_take,
  output logic                stg_done,

  output logic                beat_valid,
  output logic [31:0]         beat_index0,
  output logic [31:0]         beat_index1,
  output logic [SB-1:0]       beat_slot0,
  output logic                beat_valid1,
  output logic                beat_end,
  output logic [7:0]          beat_tag,
  input  logic                beat_take
);

  localparam int QUEUE_DEPTH = 3;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // batch descriptors, one being read and one being sent
  logic [1:0]          desc_valid;
  logic [1:0][BB-1:0]  desc_batch;
  logic [1:0][5:0]     desc_vertices;
  logic [1:0][7:0]     desc_tag;
  logic                read_slot;
  logic                beat_slot;
  logic                read_busy;

  logic [5:0] next_even;
  logic [5:0] next_odd;
  logic [5:0] read_vertices;
  logic [3:0] read_batch;

  assign read_vertices = desc_vertices[read_slot];
  assign read_batch = 4'(desc_batch[read_slot]);

  assign dq_take = dq_valid & !desc_valid[read_slot] & !rst_q;

  // read issue
  logic [1:0]      read_en;
  logic [1:0]      read_wait;
  logic [1:0][1:0] queue_count;
  logic [1:0]      in_flight;
  logic [1:0][5:0] read_vertex;

  assign read_vertex[0] = next_even;
  assign read_vertex[1] = next_odd;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_wait[k] = (read_vertex[k] < read_vertices);
      read_en[k] = read_busy && read_wait[k] && !stg_we[k]
                   && ({1'b0, queue_count[k]} + {2'b00, in_flight[k]} < 3'(QUEUE_DEPTH));
    end
  end

  logic [1:0] read_final;
  logic       read_finish;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      read_final[k] = !read_wait[k] || (read_en[k] && read_vertex[k] + 6'd2 >= read_vertices);
    end
  end

  assign read_finish = read_busy & read_final[0] & read_final[1];

  always_ff @(posedge clk) begin
    if (rst_q) begin
      read_busy <= 1'b0;
      read_slot <= 1'b0;
      next_even <= 6'd0;
      next_odd <= 6'd1;
      stg_done <= 1'b0;
      in_flight <= 2'b00;
    end else begin
      stg_done <= read_finish;
      in_flight <= read_en;
      if (dq_take) begin
        read_busy <= 1'b1;
        next_even <= 6'd0;
        next_odd <= 6'd1;
      end else if (read_finish) begin
        read_busy <= 1'b0;
        read_slot <= !read_slot;
      end else begin
        if (read_en[0]) begin
          next_even <= next_even + 6'd2;
        end
        if (read_en[1]) begin
          next_odd <= next_odd + 6'd2;
        end
      end
    end
  end

  // macros
  logic [1:0][7:0]  mem_addr;
  logic [1:0][31:0] mem_rdata;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (stg_we[k]) begin
        mem_addr[k] = {4'(stg_slot[k][SB-1:5]), stg_slot[k][4:1]};
      end else begin
        mem_addr[k] = {read_batch, read_vertex[k][4:1]};
      end
    end
  end

  gwd_sram_256x32 u_stage_0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stg_we[0] | read_en[0]),
    .we      (stg_we[0]),
    .addr    (mem_addr[0]),
    .wdata   (stg_index[0]),
    .rdata   (mem_rdata[0])
  );

  gwd_sram_256x32 u_stage_1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (stg_we[1] | read_en[1]),
    .we      (stg_we[1]),
    .addr    (mem_addr[1]),
    .wdata   (stg_index[1]),
    .rdata   (mem_rdata[1])
  );

  // read queues, one per macro
  logic [1:0][31:0] queue_head;
  logic [1:0]       queue_pop;

  for (genvar k = 0; k < 2; k++) begin : g_queue
    logic [QUEUE_DEPTH-1:0][31:0] entry;
    logic [1:0]                   count;
    logic [1:0]                   fill;
    logic                         entry_clk;

    gwd_clock_gate u_gate_queue (
      .clk         (clk),
      .enable      (in_flight[k] | queue_pop[k] | rst_q),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    assign fill = count - {1'b0, queue_pop[k]};

    always_ff @(posedge entry_clk) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (in_flight[k] && fill == i[1:0]) begin
          entry[i] <= mem_rdata[k];
        end else if (queue_pop[k] && i < QUEUE_DEPTH - 1) begin
          entry[i] <= entry[(i < QUEUE_DEPTH - 1) ? i + 1 : i];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        count <= 2'd0;
      end else begin
        count <= fill + {1'b0, in_flight[k]};
      end
    end

    assign queue_head[k] = entry[0];
    assign queue_count[k] = count;
  end

  // beat build
  logic [5:0] beat_vertex;
  logic       beat_ready;

  assign beat_valid1 = (beat_vertex + 6'd1 < desc_vertices[beat_slot]);
  assign beat_end = (beat_vertex + 6'd2 >= desc_vertices[beat_slot]);
  assign beat_ready = desc_valid[beat_slot]
                      && (queue_count[0] != 2'd0)
                      && (!beat_valid1 || queue_count[1] != 2'd0);
  assign beat_valid = beat_ready;
  assign beat_index0 = queue_head[0];
  assign beat_index1 = beat_valid1 ? queue_head[1] : 32'd0;
  assign beat_slot0 = {desc_batch[beat_slot], beat_vertex[4:0]};
  assign beat_tag = desc_tag[beat_slot];

  logic beat_go;

  assign beat_go = beat_ready & beat_take;
  assign queue_pop[0] = beat_go;
  assign queue_pop[1] = beat_go & beat_valid1;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_vertex <= 6'd0;
      beat_slot <= 1'b0;
    end else if (beat_go) begin
      if (beat_end) begin
        beat_vertex <= 6'd0;
        beat_slot <= !beat_slot;
      end else begin
        beat_vertex <= beat_vertex + 6'd2;
      end
    end
  end

  // descriptor slots
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst_q) begin
        desc_valid[s] <= 1'b0;
      end else if (dq_take && read_slot == s[0]) begin
        desc_valid[s] <= 1'b1;
      end else if (beat_go && beat_end && beat_slot == s[0]) begin
        desc_valid[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (dq_take && read_slot == s[0]) begin
        desc_batch[s] <= dq_batch;
        desc_vertices[s] <= dq_vertices;
        desc_tag[s] <= dq_tag;
      end
    end
  end

endmodule
