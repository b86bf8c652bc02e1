// Phuket-GWD geometry work distributor. Index groups pass through input, reuse lookup and
// assembly into batches, which are staged and dispatched to the cores. Shaded vertices come back
// into the eight banks, and the injector releases primitives to the tiler in API order.
module gwd
  import gwd_pkg::*;
(
  input  logic         gpu_clk,
  input  logic         gpu_rst_n,

  // index link
  input  logic         idx_valid,
  output logic         idx_ready,
  input  logic [127:0] idx_data,
  input  logic         idx_cfg,
  input  logic         idx_last,
  input  logic [3:0]   idx_keep,

  // core 0
  output logic         disp0_valid,
  output logic [95:0]  disp0_data,
  input  logic         disp0_credit,
  input  logic         ret0_valid,
  input  logic [109:0] ret0_data,
  output logic         ret0_credit,

  // core 1
  output logic         disp1_valid,
  output logic [95:0]  disp1_data,
  input  logic         disp1_credit,
  input  logic         ret1_valid,
  input  logic [109:0] ret1_data,
  output logic         ret1_credit,

  // core 2
  output logic         disp2_valid,
  output logic [95:0]  disp2_data,
  input  logic         disp2_credit,
  input  logic         ret2_valid,
  input  logic [109:0] ret2_data,
  output logic         ret2_credit,

  // core 3
  output logic         disp3_valid,
  output logic [95:0]  disp3_data,
  input  logic         disp3_credit,
  input  logic         ret3_valid,
  input  logic [109:0] ret3_data,
  output logic         ret3_credit,

  // core 4
  output logic         disp4_valid,
  output logic [95:0]  disp4_data,
  input  logic         disp4_credit,
  input  logic         ret4_valid,
  input  logic [109:0] ret4_data,
  output logic         ret4_credit,

  // core 5
  output logic         disp5_valid,
  output logic [95:0]  disp5_data,
  input  logic         disp5_credit,
  input  logic         ret5_valid,
  input  logic [109:0] ret5_data,
  output logic         ret5_credit,

  // core 6
  output logic         disp6_valid,
  output logic [95:0]  disp6_data,
  input  logic         disp6_credit,
  input  logic         ret6_valid,
  input  logic [109:0] ret6_data,
  output logic         ret6_credit,

  // core 7
  output logic         disp7_valid,
  output logic [95:0]  disp7_data,
  input  logic         disp7_credit,
  input  logic         ret7_valid,
  input  logic [109:0] ret7_data,
  output logic         ret7_credit,

  // tiler link
  output logic         tile_valid,
  input  logic         tile_ready,
  output logic [511:0] tile_data,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic rst;

  // link buses
  logic [CORES-1:0]                 disp_valid;
  logic [CORES-1:0][DISP_BITS-1:0]  disp_data;
  logic [CORES-1:0]                 disp_credit;
  logic [CORES-1:0]                 ret_valid;
  logic [CORES-1:0]                 ret_credit;

  assign disp_credit = {disp7_credit, disp6_credit, disp5_credit, disp4_credit, disp3_credit, disp2_credit, disp1_credit, disp0_credit};
  assign ret_valid = {ret7_valid, ret6_valid, ret5_valid, ret4_valid, ret3_valid, ret2_valid, ret1_valid, ret0_valid};

  assign disp0_valid = disp_valid[0];
  assign disp0_data = disp_data[0];
  assign ret0_credit = ret_credit[0];
  assign disp1_valid = disp_valid[1];
  assign disp1_data = disp_data[1];
  assign ret1_credit = ret_credit[1];
  assign disp2_valid = disp_valid[2];
  assign disp2_data = disp_data[2];
  assign ret2_credit = ret_credit[2];
  assign disp3_valid = disp_valid[3];
  assign disp3_data = disp_data[3];
  assign ret3_credit = ret_credit[3];
  assign disp4_valid = disp_valid[4];
  assign disp4_data = disp_data[4];
  assign ret4_credit = ret_credit[4];
  assign disp5_valid = disp_valid[5];
  assign disp5_data = disp_data[5];
  assign ret5_credit = ret_credit[5];
  assign disp6_valid = disp_valid[6];
  assign disp6_data = disp_data[6];
  assign ret6_credit = ret_credit[6];
  assign disp7_valid = disp_valid[7];
  assign disp7_data = disp_data[7];
  assign ret7_credit = ret_credit[7];

  // Bit 109 of a return beat is unused. The chains are stitched after placement.
  assign scan_out = '0;

  // reset
  gwd_sync u_sync (
    .clk       (gpu_clk),
    .rst_n_pin (gpu_rst_n),
    .rst       (rst)
  );

  // input to reuse
  logic                grp_valid;
  logic                grp_ready;
  logic [3:0][31:0]    grp_index;
  logic [2:0]          grp_count;
  logic [3:0]          grp_prim;
  logic [3:0]          grp_swap;
  logic                grp_centre;
  logic                grp_repeat;
  logic                grp_fan;
  logic                grp_last;
  logic [5:0]          grp_vertex_limit;
  logic [5:0]          grp_prim_limit;
  logic [7:0]          grp_tag;
  logic [CORES-1:0]    core_mask;
  logic                hold;
  logic                input_idle;

  gwd_input u_input (
    .clk              (gpu_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .idx_valid        (idx_valid),
    .idx_ready        (idx_ready),
    .idx_data         (idx_data),
    .idx_cfg          (idx_cfg),
    .idx_last         (idx_last),
    .idx_keep         (idx_keep),
    .hold             (hold),
    .input_idle       (input_idle),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_index        (grp_index),
    .grp_count        (grp_count),
    .grp_prim         (grp_prim),
    .grp_swap         (grp_swap),
    .grp_centre       (grp_centre),
    .grp_repeat       (grp_repeat),
    .grp_fan          (grp_fan),
    .grp_last         (grp_last),
    .grp_vertex_limit (grp_vertex_limit),
    .grp_prim_limit   (grp_prim_limit),
    .grp_tag          (grp_tag),
    .core_mask        (core_mask)
  );

  // reuse lookup
  logic                rb_open;
  logic [BB:0]         open_limit_free;
  logic [BB:0]         open_limit_stage;
  logic [1:0]          stg_we;
  logic [1:0][SB-1:0]  stg_slot;
  logic [1:0][31:0]    stg_index;
  logic                st_valid;
  logic [3:0]          st_lanes;
  logic [3:0]          st_new;
  logic [3:0][SB-1:0]  st_slot;
  logic [3:0]          st_prim;
  logic [3:0]          st_swap;
  logic                st_centre;
  logic                st_repeat;
  logic                st_fan;
  logic [BB-1:0]       st_batch;
  logic                st_open;
  logic                st_full;
  logic                st_eod;
  logic [7:0]          st_tag;

  gwd_reuse u_reuse (
    .clk              (gpu_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .grp_valid        (grp_valid),
    .grp_ready        (grp_ready),
    .grp_index        (grp_index),
    .grp_count        (grp_count),
    .grp_prim         (grp_prim),
    .grp_swap         (grp_swap),
    .grp_centre       (grp_centre),
    .grp_repeat       (grp_repeat),
    .grp_fan          (grp_fan),
    .grp_last         (grp_last),
    .grp_vertex_limit (grp_vertex_limit),
    .grp_prim_limit   (grp_prim_limit),
    .grp_tag          (grp_tag),
    .hold             (hold),
    .input_idle       (input_idle),
    .rb_open          (rb_open),
    .open_limit_free  (open_limit_free),
    .open_limit_stage (open_limit_stage),
    .stg_we           (stg_we),
    .stg_slot         (stg_slot),
    .stg_index        (stg_index),
    .st_valid         (st_valid),
    .st_lanes         (st_lanes),
    .st_new           (st_new),
    .st_slot          (st_slot),
    .st_prim          (st_prim),
    .st_swap          (st_swap),
    .st_centre        (st_centre),
    .st_repeat        (st_repeat),
    .st_fan           (st_fan),
    .st_batch         (st_batch),
    .st_open          (st_open),
    .st_full          (st_full),
    .st_eod           (st_eod),
    .st_tag           (st_tag)
  );

  // assembly
  logic [7:0]                  pq_wr_en;
  logic [7:0][7:0]             pq_wr_row;
  logic [7:0][ENTRY_BITS-1:0]  pq_wr_data;
  logic [1:0]                  ab_valid;
  logic [1:0][5:0]             ab_vertices;
  logic [1:0][5:0]             ab_prims;
  logic [1:0]                  ab_eod;
  logic [7:0]                  ab_tag;

  gwd_assemble u_assemble (
    .clk         (gpu_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .st_valid    (st_valid),
    .st_lanes    (st_lanes),
    .st_new      (st_new),
    .st_slot     (st_slot),
    .st_prim     (st_prim),
    .st_swap     (st_swap),
    .st_centre   (st_centre),
    .st_repeat   (st_repeat),
    .st_fan      (st_fan),
    .st_batch    (st_batch),
    .st_open     (st_open),
    .st_full     (st_full),
    .st_eod      (st_eod),
    .st_tag      (st_tag),
    .pq_wr_en    (pq_wr_en),
    .pq_wr_row   (pq_wr_row),
    .pq_wr_data  (pq_wr_data),
    .ab_valid    (ab_valid),
    .ab_vertices (ab_vertices),
    .ab_prims    (ab_prims),
    .ab_eod      (ab_eod),
    .ab_tag      (ab_tag)
  );

  // batch ring
  logic                clr_valid;
  logic [BB-1:0]       clr_batch;
  logic                dq_valid;
  logic [BB-1:0]       dq_batch;
  logic [5:0]          dq_vertices;
  logic [7:0]          dq_tag;
  logic                dq_take;
  logic                stg_done;
  logic                iq_valid;
  logic [BB-1:0]       iq_batch;
  logic [5:0]          iq_prims;
  logic                iq_eod;
  logic [7:0]          iq_tag;
  logic                iq_take;
  logic                done_valid;
  logic [BB-1:0]       done_batch;
  logic [BB-1:0]       chk_batch;
  logic [7:0][3:0]     chk_ready;

  gwd_batches u_batches (
    .clk              (gpu_clk),
    .rst              (rst),
    .rb_open          (rb_open),
    .open_limit_free  (open_limit_free),
    .open_limit_stage (open_limit_stage),
    .clr_valid        (clr_valid),
    .clr_batch        (clr_batch),
    .ab_valid         (ab_valid),
    .ab_vertices      (ab_vertices),
    .ab_prims         (ab_prims),
    .ab_eod           (ab_eod),
    .ab_tag           (ab_tag),
    .dq_valid         (dq_valid),
    .dq_batch         (dq_batch),
    .dq_vertices      (dq_vertices),
    .dq_tag           (dq_tag),
    .dq_take          (dq_take),
    .stg_done         (stg_done),
    .iq_valid         (iq_valid),
    .iq_batch         (iq_batch),
    .iq_prims         (iq_prims),
    .iq_eod           (iq_eod),
    .iq_tag           (iq_tag),
    .iq_take          (iq_take),
    .done_valid       (done_valid),
    .done_batch       (done_batch),
    .chk_batch        (chk_batch),
    .chk_ready        (chk_ready)
  );

  // staging
  logic                beat_valid;
  logic [31:0]         beat_index0;
  logic [31:0]         beat_index1;
  logic [SB-1:0]       beat_slot0;
  logic                beat_valid1;
  logic                beat_end;
  logic [7:0]          beat_tag;
  logic                beat_take;

  gwd_staging u_staging (
    .clk         (gpu_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .stg_we      (stg_we),
    .stg_slot    (stg_slot),
    .stg_index   (stg_index),
    .dq_valid    (dq_valid),
    .dq_batch    (dq_batch),
    .dq_vertices (dq_vertices),
    .dq_tag      (dq_tag),
    .dq_take     (dq_take),
    .stg_done    (stg_done),
    .beat_valid  (beat_valid),
    .beat_index0 (beat_index0),
    .beat_index1 (beat_index1),
    .beat_slot0  (beat_slot0),
    .beat_valid1 (beat_valid1),
    .beat_end    (beat_end),
    .beat_tag    (beat_tag),
    .beat_take   (beat_take)
  );

  // dispatch
  logic [CORES-1:0]    vtx_returned;
  logic [CORES-1:0]    answer;
  logic [CORES-1:0]    link_up;

  gwd_dispatch u_dispatch (
    .clk          (gpu_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .core_mask    (core_mask),
    .lookup_hold  (hold),
    .beat_valid   (beat_valid),
    .beat_index0  (beat_index0),
    .beat_index1  (beat_index1),
    .beat_slot0   (beat_slot0),
    .beat_valid1  (beat_valid1),
    .beat_end     (beat_end),
    .beat_tag     (beat_tag),
    .beat_take    (beat_take),
    .disp_valid   (disp_valid),
    .disp_data    (disp_data),
    .disp_credit  (disp_credit),
    .vtx_returned (vtx_returned),
    .answer       (answer),
    .link_up      (link_up)
  );

  // return path
  logic [BANKS-1:0][CORES-1:0]     wr_request;
  logic [CORES-1:0][ROW_BITS-1:0]  head_row;
  logic [CORES-1:0]                head_beat;
  logic [CORES-1:0][RET_SLOT-1:0]  head_payload;
  logic [BANKS-1:0][CORES-1:0]     wr_grant;

  gwd_return u_return (
    .clk          (gpu_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_data     ({
        ret7_data[RET_ANSWER:0],
        ret6_data[RET_ANSWER:0],
        ret5_data[RET_ANSWER:0],
        ret4_data[RET_ANSWER:0],
        ret3_data[RET_ANSWER:0],
        ret2_data[RET_ANSWER:0],
        ret1_data[RET_ANSWER:0],
        ret0_data[RET_ANSWER:0]
      }),
    .ret_credit   (ret_credit),
    .link_up      (link_up),
    .answer       (answer),
    .vtx_returned (vtx_returned),
    .wr_request   (wr_request),
    .head_row     (head_row),
    .head_beat    (head_beat),
    .head_payload (head_payload),
    .wr_grant     (wr_grant)
  );

  // vertex banks
  logic [2:0][ROW_BITS-1:0]             hc_row;
  logic [BANKS-1:0][2:0]                hc_ready;
  logic [BANKS-1:0]                     bank_rd_valid;
  logic [BANKS-1:0][ROW_BITS-1:0]       bank_rd_row;
  logic [BANKS-1:0]                     bank_rd_stall;
  logic [BANKS-1:0][VERTEX_BITS-1:0]    bank_rd_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gwd_bank u_bank (
      .clk          (gpu_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .wr_request   (wr_request[b]),
      .head_row     (head_row),
      .head_beat    (head_beat),
      .head_payload (head_payload),
      .wr_grant     (wr_grant[b]),
      .clr_valid    (clr_valid),
      .clr_batch    (clr_batch),
      .chk_batch    (chk_batch),
      .chk_ready    (chk_ready[b]),
      .hc_row       (hc_row),
      .hc_ready     (hc_ready[b]),
      .rd_valid     (bank_rd_valid[b]),
      .rd_row       (bank_rd_row[b]),
      .rd_stall     (bank_rd_stall[b]),
      .rd_data      (bank_rd_data[b])
    );
  end

  // primitive queue
  logic                   pq_rd_valid;
  logic [BB-1:0]          pq_rd_batch;
  logic [4:0]             pq_rd_prim;
  logic                   pq_rd_ready;
  logic [ENTRY_BITS-1:0]  pq_rd_data;

  gwd_primq u_primq (
    .clk        (gpu_clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .pq_wr_en   (pq_wr_en),
    .pq_wr_row  (pq_wr_row),
    .pq_wr_data (pq_wr_data),
    .rd_valid   (pq_rd_valid),
    .rd_batch   (pq_rd_batch),
    .rd_prim    (pq_rd_prim),
    .rd_ready   (pq_rd_ready),
    .rd_data    (pq_rd_data)
  );

  // injection
  gwd_inject u_inject (
    .clk           (gpu_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .iq_valid      (iq_valid),
    .iq_batch      (iq_batch),
    .iq_prims      (iq_prims),
    .iq_eod        (iq_eod),
    .iq_tag        (iq_tag),
    .iq_take       (iq_take),
    .done_valid    (done_valid),
    .done_batch    (done_batch),
    .pq_rd_valid   (pq_rd_valid),
    .pq_rd_batch   (pq_rd_batch),
    .pq_rd_prim    (pq_rd_prim),
    .pq_rd_ready   (pq_rd_ready),
    .pq_rd_data    (pq_rd_data),
    .hc_row        (hc_row),
    .hc_ready      (hc_ready),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_row   (bank_rd_row),
    .bank_rd_stall (bank_rd_stall),
    .bank_rd_data  (bank_rd_data),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data)
  );

endmodule
