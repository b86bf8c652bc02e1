// Ring of batch records. Batches are opened by the lookup, closed by the
// assembler once their entries are written, handed to staging (if they have
// new vertices) and to the injector in ring order, and retired in ring order
// when their vertices have returned and their primitives have left the fetch
// stage. Every pointer counts batches modulo twice the ring, so a full ring
// and an empty one differ. The lookup may open batch n only while n is below
// both limits it gets from here: the free limit, because a batch is freed
// when the batch FREE_DISTANCE later retires, and the staging limit.
module gwd_batches
  import gwd_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                rb_open,
  output logic [BB:0]         open_limit_free,
  output logic [BB:0]         open_limit_stage,
  output logic                clr_valid,
  output logic [BB-1:0]       clr_batch,

  input  logic [1:0]          ab_valid,
  input  logic [1:0][5:0]     ab_vertices,
  input  logic [1:0][5:0]     ab_prims,
  input  logic [1:0]          ab_eod,
  input  logic [7:0]          ab_tag,

  output logic                dq_valid,
  output logic [BB-1:0]       dq_batch,
  output logic [5:0]          dq_vertices,
  output logic [7:0]          dq_tag,
  input  logic                dq_take,
  input  logic                stg_done,

  output logic                iq_valid,
  output logic [BB-1:0]       iq_batch,
  output logic [5:0]          iq_prims,
  output logic                iq_eod,
  output logic [7:0]          iq_tag,
  input  logic                iq_take,

  input  logic                done_valid,
  input  logic [BB-1:0]       done_batch,

  output logic [BB-1:0]       chk_batch,
  input  logic [7:0][3:0]     chk_ready
);

  localparam int W = WINDOW_BATCHES;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // records
  logic [W-1:0][5:0] rec_vertices;
  logic [W-1:0][5:0] rec_prims;
  logic [W-1:0]      rec_eod;
  logic [W-1:0][7:0] rec_tag;
  logic [W-1:0]      rec_done;

  logic [BB:0] open_ptr;
  logic [BB:0] close_ptr;
  logic [BB:0] dq_ptr;
  logic [BB:0] iq_ptr;
  logic [BB:0] retire_ptr;
  logic [BB:0] stage_head;

  logic [BB-1:0] close_next1;

  assign close_next1 = close_ptr[BB-1:0] + 1'b1;

  always_ff @(posedge clk) begin
    for (int b = 0; b < W; b++) begin
      if (ab_valid[0] && close_ptr[BB-1:0] == BB'(b)) begin
        rec_vertices[b] <= ab_vertices[0];
        rec_prims[b] <= ab_prims[0];
        rec_eod[b] <= ab_eod[0];
        rec_tag[b] <= ab_tag;
      end else if (ab_valid[1] && close_next1 == BB'(b)) begin
        rec_vertices[b] <= ab_vertices[1];
        rec_prims[b] <= ab_prims[1];
        rec_eod[b] <= ab_eod[1];
        rec_tag[b] <= ab_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < W; b++) begin
      if (rst_q) begin
        rec_done[b] <= 1'b0;
      end else if (rb_open && open_ptr[BB-1:0] == BB'(b)) begin
        rec_done[b] <= 1'b0;
      end else if (done_valid && done_batch == BB'(b)) begin
        rec_done[b] <= 1'b1;
      end
    end
  end

  // open and close
  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_ptr <= '0;
      close_ptr <= '0;
      clr_valid <= 1'b0;
      clr_batch <= '0;
    end else begin
      clr_valid <= rb_open;
      if (rb_open) begin
        clr_batch <= open_ptr[BB-1:0];
        open_ptr <= open_ptr + 1'b1;
      end
      close_ptr <= close_ptr + (BB+1)'(ab_valid[0]) + (BB+1)'(ab_valid[1]);
    end
  end

  // dispatch queue: closed batches with at least one new vertex
  logic        dq_skip;
  logic        dq_advance;
  logic [BB:0] dq_ptr_next;

  assign dq_skip = (dq_ptr != close_ptr) && (rec_vertices[dq_ptr[BB-1:0]] == 6'd0);
  assign dq_advance = (dq_valid & dq_take) | dq_skip;
  assign dq_ptr_next = dq_ptr + (BB+1)'(dq_advance);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      dq_ptr <= '0;
      dq_valid <= 1'b0;
    end else begin
      dq_ptr <= dq_ptr_next;
      dq_valid <= (dq_ptr_next != close_ptr) && (rec_vertices[dq_ptr_next[BB-1:0]] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    dq_batch <= dq_ptr_next[BB-1:0];
    dq_vertices <= rec_vertices[dq_ptr_next[BB-1:0]];
    dq_tag <= rec_tag[dq_ptr_next[BB-1:0]];
  end

  // Staging rows of a batch are free once its read is done. Batches without
  // new vertices are passed over at once.
  logic [1:0] reads_done;
  logic       stage_skip;
  logic       stage_pass;

  assign stage_skip = (stage_head != close_ptr) && (rec_vertices[stage_head[BB-1:0]] == 6'd0);
  assign stage_pass = stage_skip || ((stage_head != close_ptr) && reads_done != 2'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_head <= '0;
      reads_done <= 2'd0;
    end else begin
      stage_head <= stage_head + (BB+1)'(stage_pass);
      reads_done <= reads_done + 2'(stg_done) - 2'(stage_pass & !stage_skip);
    end
  end

  // injector queue: every closed batch, in order
  logic [BB:0] iq_ptr_next;

  assign iq_ptr_next = iq_ptr + (BB+1)'(iq_valid & iq_take);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iq_ptr <= '0;
      iq_valid <= 1'b0;
    end else begin
      iq_ptr <= iq_ptr_next;
      iq_valid <= (iq_ptr_next != close_ptr);
    end
  end

  always_ff @(posedge clk) begin
    iq_batch <= iq_ptr_next[BB-1:0];
    iq_prims <= rec_prims[iq_ptr_next[BB-1:0]];
    iq_eod <= rec_eod[iq_ptr_next[BB-1:0]];
    iq_tag <= rec_tag[iq_ptr_next[BB-1:0]];
  end

  // retire: ready bits read through chk_batch arrive a cycle later
  logic [BB-1:0] retire_batch;
  logic          chk_current;
  logic [31:0]   vertex_ready;
  logic          vertices_in;
  logic          retire_now;

  assign retire_batch = retire_ptr[BB-1:0];

  always_comb begin
    for (int v = 0; v < 32; v++) begin
      vertex_ready[v] = chk_ready[v % 8][v / 8] || (6'(v) >= rec_vertices[retire_batch]);
    end
  end

  assign vertices_in = chk_current & (vertex_ready == 32'hffff_ffff);
  assign retire_now = (retire_ptr != close_ptr) & rec_done[retire_batch] & vertices_in;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      retire_ptr <= '0;
      chk_batch <= '0;
      chk_current <= 1'b0;
    end else begin
      retire_ptr <= retire_ptr + (BB+1)'(retire_now);
      chk_batch <= retire_now ? retire_batch + 1'b1 : retire_batch;
      chk_current <= !retire_now;
    end
  end

  // opening limits
  always_ff @(posedge clk) begin
    if (rst_q) begin
      open_limit_free <= (BB+1)'(W - FREE_DISTANCE);
      open_limit_stage <= (BB+1)'(STAGING_BATCHES);
    end else begin
      open_limit_free <= retire_ptr + (BB+1)'(W - FREE_DISTANCE);
      open_limit_stage <= stage_head + (BB+1)'(STAGING_BATCHES);
    end
  end

endmodule
