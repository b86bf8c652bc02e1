// Primitive assembly from the resolved slot stream. Each lookup step brings
// the slots of its lanes, and triangle lists, strips (with the winding of
// odd positions swapped) and fans are formed from them and the last two
// positions. Entries go to primitive-queue macro prim[2:0] at row
// {batch, prim[4:3]}. The last primitive of a step is held back until the
// next one or the end of its batch is known, so that its end_of_batch flag
// is right, and every closed batch is reported to gwd_batches once its
// entries have been written.
module gwd_assemble
  import gwd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic                         st_valid,
  input  logic [3:0]                   st_lanes,
  input  logic [3:0]                   st_new,
  input  logic [3:0][SB-1:0]           st_slot,
  input  logic [3:0]                   st_prim,
  input  logic [3:0]                   st_swap,
  input  logic                         st_centre,
  input  logic                         st_repeat,
  input  logic                         st_fan,
  input  logic [BB-1:0]                st_batch,
  input  logic                         st_open,
  input  logic                         st_full,
  input  logic                         st_eod,
  input  logic [7:0]                   st_tag,

  output logic [7:0]                   pq_wr_en,
  output logic [7:0][7:0]              pq_wr_row,
  output logic [7:0][ENTRY_BITS-1:0]   pq_wr_data,

  output logic [1:0]                   ab_valid,
  output logic [1:0][5:0]              ab_vertices,
  output logic [1:0][5:0]              ab_prims,
  output logic [1:0]                   ab_eod,
  output logic [7:0]                   ab_tag
);

  localparam int PTR_BITS = 11;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // batch state
  logic                batch_live;
  logic [5:0]          vertex_count;
  logic [5:0]          prim_count;
  logic [SB-1:0]       prev1;
  logic [SB-1:0]       prev2;
  logic [SB-1:0]       centre;

  logic                pend_valid;
  logic [2:0]          pend_macro;
  logic [7:0]          pend_row;
  logic [3*PTR_BITS-1:0] pend_ptrs;

  logic [5:0]          vertex_base;
  logic [5:0]          prim_base;
  logic                close_old;
  logic                close_now;

  assign close_old = st_valid & st_open & batch_live;
  assign close_now = st_full | st_eod;
  assign vertex_base = st_open ? 6'd0 : vertex_count;
  assign prim_base = st_open ? 6'd0 : prim_count;

  // primitives of the step
  logic [3:0]                     lane_prim;
  logic [3:0][3*PTR_BITS-1:0]     lane_ptrs;
  logic [3:0][5:0]                lane_number;
  logic [3:0]                     lane_last;
  logic [SB-1:0]                  step_prev1;
  logic [SB-1:0]                  step_prev2;
  logic [SB-1:0]                  step_centre;
  logic [2:0]                     step_prims;
  logic [2:0]                     step_new;

  always_comb begin
    step_prev1 = prev1;
    step_prev2 = prev2;
    step_centre = centre;
    step_prims = 3'd0;
    step_new = 3'd0;
    lane_ptrs = '0;
    lane_number = '0;
    lane_prim = 4'd0;
    for (int l = 0; l < 4; l++) begin
      if (st_lanes[l]) begin
        if (l == 0 && st_centre) begin
          step_centre = st_slot[0];
        end
        if (st_new[l]) begin
          step_new = step_new + 3'd1;
        end
        if (!(l == 0 && st_repeat)) begin
          if (st_prim[l]) begin
            lane_prim[l] = 1'b1;
            lane_number[l] = prim_base + {3'd0, step_prims};
            if (st_fan) begin
              lane_ptrs[l] = {PTR_BITS'(st_slot[l]), PTR_BITS'(step_prev1), PTR_BITS'(step_centre)};
            end else if (st_swap[l]) begin
              lane_ptrs[l] = {PTR_BITS'(st_slot[l]), PTR_BITS'(step_prev2), PTR_BITS'(step_prev1)};
            end else begin
              lane_ptrs[l] = {PTR_BITS'(st_slot[l]), PTR_BITS'(step_prev1), PTR_BITS'(step_prev2)};
            end
            step_prims = step_prims + 3'd1;
          end
          step_prev2 = step_prev1;
          step_prev1 = st_slot[l];
        end
      end
    end
    for (int l = 0; l < 4; l++) begin
      lane_last[l] = lane_prim[l];
      for (int j = l + 1; j < 4; j++) begin
        lane_last[l] = lane_last[l] & !lane_prim[j];
      end
    end
  end

  // writes of this cycle: the held entry first, then one per primitive lane
  logic [4:0]                    cand_en;
  logic [4:0][2:0]               cand_macro;
  logic [4:0][7:0]               cand_row;
  logic [4:0][ENTRY_BITS-1:0]    cand_data;
  logic                          step_has_prim;

  assign step_has_prim = (lane_prim != 4'd0);

  always_comb begin
    cand_en[0] = st_valid & pend_valid & (step_has_prim | close_now);
    cand_macro[0] = pend_macro;
    cand_row[0] = pend_row;
    cand_data[0] = {!step_has_prim, pend_ptrs};
    for (int l = 0; l < 4; l++) begin
      cand_en[l+1] = st_valid & lane_prim[l] & (!lane_last[l] | close_now);
      cand_macro[l+1] = lane_number[l][2:0];
      cand_row[l+1] = 8'({st_batch, lane_number[l][4:3]});
      cand_data[l+1] = {lane_last[l], lane_ptrs[l]};
    end
  end

  // The candidates are consecutive primitives of one batch, so no two of
  // them fall on the same macro.
  logic [7:0]                   write_en;
  logic [7:0][7:0]              write_row;
  logic [7:0][ENTRY_BITS-1:0]   write_data;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      write_en[k] = 1'b0;
      write_row[k] = '0;
      write_data[k] = '0;
      for (int c = 0; c < 5; c++) begin
        if (cand_en[c] && cand_macro[c] == 3'(k)) begin
          write_en[k] = 1'b1;
          write_row[k] = write_row[k] | cand_row[c];
          write_data[k] = write_data[k] | cand_data[c];
        end
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_write
    logic                  write_clk;
    logic [7:0]            row;
    logic [ENTRY_BITS-1:0] data;

    gwd_clock_gate u_gate_write (
      .clk         (clk),
      .enable      (write_en[k] | rst_q),
      .test_enable (scan_en),
      .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
      row <= write_row[k];
      data <= write_data[k];
    end

    assign pq_wr_row[k] = row;
    assign pq_wr_data[k] = data;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pq_wr_en <= 8'd0;
    end else begin
      pq_wr_en <= write_en;
    end
  end

  // held entry
  logic hold_last;
  logic [1:0] last_lane;

  always_comb begin
    last_lane = 2'd0;
    for (int l = 0; l < 4; l++) begin
      if (lane_last[l]) begin
        last_lane = 2'(l);
      end
    end
  end

  assign hold_last = st_valid & step_has_prim & !close_now;

  logic pend_clk;

  gwd_clock_gate u_gate_pend (
    .clk         (clk),
    .enable      (hold_last | rst_q),
    .test_enable (scan_en),
    .gclk        (pend_clk)
  );

  always_ff @(posedge pend_clk) begin
    pend_macro <= lane_number[last_lane][2:0];
    pend_row <= 8'({st_batch, lane_number[last_lane][4:3]});
    pend_ptrs <= lane_ptrs[last_lane];
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pend_valid <= 1'b0;
    end else if (st_valid) begin
      pend_valid <= hold_last | (pend_valid & !cand_en[0]);
    end
  end

  // position history
  logic history_clk;

  gwd_clock_gate u_gate_history (
    .clk         (clk),
    .enable      (st_valid | rst_q),
    .test_enable (scan_en),
    .gclk        (history_clk)
  );

  always_ff @(posedge history_clk) begin
    prev1 <= step_prev1;
    prev2 <= step_prev2;
    centre <= step_centre;
  end

  // batch counts
  logic [5:0] vertex_total;
  logic [5:0] prim_total;

  assign vertex_total = vertex_base + {3'd0, step_new};
  assign prim_total = prim_base + {3'd0, step_prims};

  always_ff @(posedge clk) begin
    if (rst_q) begin
      batch_live <= 1'b0;
      vertex_count <= 6'd0;
      prim_count <= 6'd0;
    end else if (st_valid) begin
      batch_live <= !st_eod;
      vertex_count <= vertex_total;
      prim_count <= prim_total;
    end
  end

  // close reports, the older batch in slot 0
  always_ff @(posedge clk) begin
    if (rst_q) begin
      ab_valid <= 2'b00;
    end else begin
      ab_valid[0] <= close_old | (st_valid & st_eod);
      ab_valid[1] <= close_old & st_eod;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      ab_tag <= st_tag;
      if (close_old) begin
        ab_vertices[0] <= vertex_count;
        ab_prims[0] <= prim_count;
        ab_eod[0] <= 1'b0;
      end else begin
        ab_vertices[0] <= vertex_total;
        ab_prims[0] <= prim_total;
        ab_eod[0] <= 1'b1;
      end
      ab_vertices[1] <= vertex_total;
      ab_prims[1] <= prim_total;
      ab_eod[1] <= 1'b1;
    end
  end

endmodule
