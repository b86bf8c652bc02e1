// Four-lane vertex reuse lookup and batch former. Groups wait in a
// three-entry buffer, so that grp_ready comes from registered state. The group
// in L1 reads the two ways of its own tag copy for every lane, and in L2 the
// tag data, the allocations of the last two L2 cycles and earlier lanes of the
// group decide each lane's slot. One L2 step takes at most two new vertices
// and stops at a cut, so a group can take several steps. L3 writes the new
// entries into all four lane copies, the new indices into staging and hands
// the step to assembly. The tags are swept after reset and before the serial
// would wrap.
module gwd_reuse #(
  parameter int SERIAL_BITS = gwd_pkg::SERIAL_BITS,
  parameter int WRAP_MARGIN = gwd_pkg::WRAP_MARGIN
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                grp_valid,
  output logic                grp_ready,
  input  logic [3:0][31:0]    grp_index,
  input  logic [2:0]          grp_count,
  input  logic [3:0]          grp_prim,
  input  logic [3:0]          grp_swap,
  input  logic                grp_centre,
  input  logic                grp_repeat,
  input  logic                grp_fan,
  input  logic                grp_last,
  input  logic [5:0]          grp_vertex_limit,
  input  logic [5:0]          grp_prim_limit,
  input  logic [7:0]          grp_tag,
  output logic                hold,
  input  logic                input_idle,

  output logic                rb_open,
  input  logic [gwd_pkg::BB:0]         open_limit_free,
  input  logic [gwd_pkg::BB:0]         open_limit_stage,

  output logic [1:0]          stg_we,
  output logic [1:0][gwd_pkg::SB-1:0]  stg_slot,
  output logic [1:0][31:0]    stg_index,

  output logic                st_valid,
  output logic [3:0]          st_lanes,
  output logic [3:0]          st_new,
  output logic [3:0][gwd_pkg::SB-1:0]  st_slot,
  output logic [3:0]          st_prim,
  output logic [3:0]          st_swap,
  output logic                st_centre,
  output logic                st_repeat,
  output logic                st_fan,
  output logic [gwd_pkg::BB-1:0]       st_batch,
  output logic                st_open,
  output logic                st_full,
  output logic                st_eod,
  output logic [7:0]          st_tag
);

  import gwd_pkg::*;

  localparam int S = SERIAL_BITS;
  localparam logic [S-1:0] WRAP_AT = S'((1 << S) - WRAP_MARGIN);
  localparam logic [S-1:0] WINDOW = S'(REUSE_BATCHES - 1);

  typedef struct packed {
    logic [3:0][31:0] index;
    logic [2:0]       count;
    logic [3:0]       prim;
    logic [3:0]       swap;
    logic             centre;
    logic             repeat_lane;
    logic             fan;
    logic             last;
    logic [5:0]       vertex_limit;
    logic [5:0]       prim_limit;
    logic [7:0]       tag;
    logic [3:0]       dup;
    logic [3:0][1:0]  src;
  } group_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // lanes that repeat an earlier lane of the group
  logic [3:0]      in_dup;
  logic [3:0][1:0] in_src;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      in_dup[l] = 1'b0;
      in_src[l] = 2'd0;
      for (int j = l - 1; j >= 0; j--) begin
        if (grp_index[j] == grp_index[l] && 3'(l) < grp_count) begin
          in_dup[l] = 1'b1;
          in_src[l] = 2'(j);
        end
      end
    end
  end

  // group buffer: head is in L2 once it has been read, the next one in L1
  logic [1:0] head;
  logic [1:0] fill;
  logic       l2_valid;
  logic       sweeping;
  logic       pop;
  logic       push;
  logic [1:0] write_ptr;
  group_t     entry [3];

  function automatic logic [1:0] wrap3(input logic [2:0] value);
    wrap3 = (value >= 3'd3) ? 2'(value - 3'd3) : value[1:0];
  endfunction

  assign grp_ready = !rst_q && !sweeping && (fill != 2'd3);
  assign push = grp_valid & grp_ready;
  assign write_ptr = wrap3({1'b0, head} + {1'b0, fill});

  for (genvar e = 0; e < 3; e++) begin : g_entry
    logic   entry_clk;
    group_t word;

    gwd_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      ((push && write_ptr == 2'(e)) || rst_q),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= '{index: grp_index, count: grp_count, prim: grp_prim, swap: grp_swap, centre: grp_centre,
                repeat_lane: grp_repeat, fan: grp_fan, last: grp_last, vertex_limit: grp_vertex_limit,
                prim_limit: grp_prim_limit, tag: grp_tag, dup: in_dup, src: in_src};
    end

    assign entry[e] = word;
  end

  logic [1:0] l1_ptr;
  logic       l1_valid;

  assign l1_ptr = l2_valid ? wrap3({1'b0, head} + 3'd1) : head;
  assign l1_valid = l2_valid ? (fill >= 2'd2) : (fill != 2'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      head <= 2'd0;
      fill <= 2'd0;
      l2_valid <= 1'b0;
    end else begin
      if (pop) begin
        head <= wrap3({1'b0, head} + 3'd1);
      end
      fill <= fill + 2'(push) - 2'(pop);
      if (l2_valid) begin
        l2_valid <= !pop || (fill >= 2'd2);
      end else begin
        l2_valid <= (fill != 2'd0);
      end
    end
  end

  // tag macros, one copy per lane, one macro per way
  logic [3:0][1:0][63:0] tag_rdata;
  logic [1:0]            tag_wen;
  logic [1:0][6:0]       tag_waddr;
  logic [1:0][63:0]      tag_wdata;
  logic [3:0][6:0]       tag_raddr;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      tag_raddr[l] = entry[l1_ptr].index[l][6:0];
    end
  end

  gwd_regfile_128x64 u_tag_0_0 (.clk (clk), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[0]), .rdata (tag_rdata[0][0]));
  gwd_regfile_128x64 u_tag_0_1 (.clk (clk), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[0]), .rdata (tag_rdata[0][1]));
  gwd_regfile_128x64 u_tag_1_0 (.clk (clk), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[1]), .rdata (tag_rdata[1][0]));
  gwd_regfile_128x64 u_tag_1_1 (.clk (clk), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[1]), .rdata (tag_rdata[1][1]));
  gwd_regfile_128x64 u_tag_2_0 (.clk (clk), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[2]), .rdata (tag_rdata[2][0]));
  gwd_regfile_128x64 u_tag_2_1 (.clk (clk), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[2]), .rdata (tag_rdata[2][1]));
  gwd_regfile_128x64 u_tag_3_0 (.clk (clk), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[3]), .rdata (tag_rdata[3][0]));
  gwd_regfile_128x64 u_tag_3_1 (.clk (clk), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[3]), .rdata (tag_rdata[3][1]));

  // batch state
  logic [BB:0]   next_batch;
  logic [BB-1:0] open_batch;
  logic          batch_open;
  logic          batch_cut;
  logic [5:0]    vertex_count;
  logic [5:0]    prim_count;
  logic [S-1:0]  serial;
  logic [S-1:0]  bound_same;
  logic [S-1:0]  bound_cut;
  logic [S-1:0]  bound_draw;

  // L2 group and its lane state
  group_t             g;
  logic               l2_first;
  logic [3:0]         done;
  logic [3:0]         kept_found;
  logic [3:0][SB-1:0] kept_slot;
  logic [3:0][S-1:0]  kept_serial;

  assign g = entry[head];

  // L3 allocations and the ones a cycle older, the two bypass cycles
  logic [1:0]          l3_alloc_valid;
  logic [1:0][31:0]    l3_alloc_index;
  logic [1:0][SB-1:0]  l3_alloc_slot;
  logic [S-1:0]        l3_serial;
  logic [1:0]          l4_alloc_valid;
  logic [1:0][31:0]    l4_alloc_index;
  logic [1:0][SB-1:0]  l4_alloc_slot;
  logic [S-1:0]        l4_serial;

  // step decisions that do not wait for the tag data
  logic       lanes_left;
  logic       need_open;
  logic       can_open;
  logic       blocked;
  logic       proceed;
  logic [S-1:0] bound;
  logic [5:0] vertex_base;
  logic [5:0] prim_base;
  logic [3:0] vertex_reach;
  logic [3:0] active;
  logic [3:0] position;
  logic [3:0] prim_cut;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      active[l] = (3'(l) < g.count) & !done[l];
      position[l] = active[l] & g.prim[l];
    end
    lanes_left = (active != 4'd0);
    need_open = lanes_left ? (!batch_open | batch_cut) : (g.last & !batch_open);
    can_open = (next_batch != open_limit_free) && (next_batch != open_limit_stage);
    blocked = need_open & !can_open;
    proceed = l2_valid & !blocked;
    if (!need_open) begin
      bound = bound_same;
    end else if (batch_open) begin
      bound = bound_cut;
    end else begin
      bound = bound_draw;
    end
    vertex_base = need_open ? 6'd0 : vertex_count;
    prim_base = need_open ? 6'd0 : prim_count;
    for (int k = 0; k < 4; k++) begin
      vertex_reach[k] = (vertex_base + 6'(k) == g.vertex_limit);
    end
    begin
      logic [5:0] prims_through;
      prims_through = prim_base;
      for (int l = 0; l < 4; l++) begin
        prims_through = prims_through + 6'(position[l]);
        prim_cut[l] = position[l] & (prims_through == g.prim_limit);
      end
    end
  end

  // bypass matches
  logic [3:0]         bypass_found;
  logic [3:0][SB-1:0] bypass_slot;
  logic [3:0][S-1:0]  bypass_serial;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      bypass_found[l] = 1'b0;
      bypass_slot[l] = '0;
      bypass_serial[l] = '0;
      for (int a = 0; a < 2; a++) begin
        if (!bypass_found[l] && l4_alloc_valid[a] && l4_alloc_index[a] == g.index[l]) begin
          bypass_found[l] = 1'b1;
          bypass_slot[l] = l4_alloc_slot[a];
          bypass_serial[l] = l4_serial;
        end
      end
      for (int a = 0; a < 2; a++) begin
        if (l3_alloc_valid[a] && l3_alloc_index[a] == g.index[l]) begin
          bypass_found[l] = 1'b1;
          bypass_slot[l] = l3_alloc_slot[a];
          bypass_serial[l] = l3_serial;
        end
      end
    end
  end

  // Tag compare. Both ways are checked against the live bound in parallel,
  // and the newer serial picks between them only at the end, to keep the
  // path from the macro data short.
  logic [3:0]         look_found;
  logic [3:0]         look_hit;
  logic [3:0][SB-1:0] look_slot;
  logic [3:0][S-1:0]  look_serial;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0]         match;
      logic [1:0]         live;
      logic [1:0][S-1:0]  way_serial;
      logic [1:0][SB-1:0] way_slot;
      logic               newer1;
      logic               take1;
      for (int w = 0; w < 2; w++) begin
        match[w] = tag_rdata[l][w][0] & (tag_rdata[l][w][25:1] == g.index[l][31:7]);
        way_serial[w] = tag_rdata[l][w][26 +: S];
        way_slot[w] = tag_rdata[l][w][42 +: SB];
        live[w] = (way_serial[w] >= bound);
      end
      newer1 = (way_serial[1] > way_serial[0]);
      take1 = match[1] & (!match[0] | newer1);
      if (bypass_found[l]) begin
        look_found[l] = 1'b1;
        look_slot[l] = bypass_slot[l];
        look_serial[l] = bypass_serial[l];
        look_hit[l] = (bypass_serial[l] >= bound);
      end else begin
        look_found[l] = match[0] | match[1];
        look_slot[l] = take1 ? way_slot[1] : way_slot[0];
        look_serial[l] = take1 ? way_serial[1] : way_serial[0];
        look_hit[l] = take1 ? live[1] : (match[0] & live[0]);
      end
    end
  end

  // lane results: live in the first L2 cycle of a group, kept after it
  logic [3:0]         hit;
  logic [3:0][SB-1:0] hit_slot;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (l2_first) begin
        hit[l] = look_hit[l];
        hit_slot[l] = look_slot[l];
      end else begin
        hit[l] = kept_found[l] & (kept_serial[l] >= bound);
        hit_slot[l] = kept_slot[l];
      end
    end
  end

  logic kept_clk;

  gwd_clock_gate u_gate_kept (
    .clk         (clk),
    .enable      (l2_first | rst_q),
    .test_enable (scan_en),
    .gclk        (kept_clk)
  );

  always_ff @(posedge kept_clk) begin
    kept_found <= look_found;
    kept_slot <= look_slot;
    kept_serial <= look_serial;
  end

  // step: lanes in order up to the third new vertex or a cut
  logic [3:0] is_new;
  logic [3:0] excluded;
  logic [3:0] vertex_cut;
  logic [3:0] included;
  logic       cut_next;
  logic       group_done;
  logic       step_eod;
  logic [2:0] step_vertices;
  logic [2:0] step_prims;

  always_comb begin
    logic [1:0] new_before;
    logic       stop;
    new_before = 2'd0;
    stop = 1'b0;
    cut_next = 1'b0;
    for (int l = 0; l < 4; l++) begin
      is_new[l] = active[l] & !g.dup[l] & !hit[l];
      vertex_cut[l] = is_new[l] & vertex_reach[new_before];
      excluded[l] = vertex_cut[l] | (is_new[l] & (new_before >= 2'd2));
      if (!stop && active[l] && vertex_cut[l]) begin
        cut_next = 1'b1;
      end
      stop = stop | excluded[l];
      included[l] = active[l] & !stop;
      if (included[l] && prim_cut[l]) begin
        cut_next = 1'b1;
      end
      stop = stop | (included[l] & prim_cut[l]);
      if (is_new[l] && new_before != 2'd3) begin
        new_before = new_before + 2'd1;
      end
    end
    group_done = ((active & ~included) == 4'd0);
    step_eod = g.last & group_done;
    step_vertices = 3'd0;
    step_prims = 3'd0;
    for (int l = 0; l < 4; l++) begin
      step_vertices = step_vertices + 3'(is_new[l] & included[l]);
      step_prims = step_prims + 3'(position[l] & included[l]);
    end
  end

  logic step_out;

  assign pop = proceed & group_done;
  // A vertex cut at the first lane left still goes out as an empty step, so
  // that assembly learns that the batch takes no more primitives.
  assign step_out = proceed & ((included != 4'd0) | step_eod | cut_next);

  // serial and its live bounds
  logic [S-1:0] serial_step;
  logic [S-1:0] serial_next;
  logic         sweep_end;

  function automatic logic [S-1:0] floor_window(input logic [S-1:0] value);
    floor_window = (value >= WINDOW) ? value - WINDOW : '0;
  endfunction

  assign serial_step = batch_open ? serial + S'(1) : serial + S'(REUSE_BATCHES);

  always_comb begin
    serial_next = serial;
    if (sweep_end) begin
      serial_next = '0;
    end else if (proceed && need_open) begin
      serial_next = serial_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      serial <= '0;
      bound_same <= '0;
      bound_cut <= '0;
      bound_draw <= S'(1);
    end else begin
      serial <= serial_next;
      bound_same <= floor_window(serial_next);
      bound_cut <= floor_window(serial_next + S'(1));
      bound_draw <= serial_next + S'(REUSE_BATCHES) - WINDOW;
    end
  end

  // batch and lane state updates
  always_ff @(posedge clk) begin
    if (rst_q) begin
      next_batch <= '0;
      open_batch <= '0;
      batch_open <= 1'b0;
      batch_cut <= 1'b0;
      vertex_count <= 6'd0;
      prim_count <= 6'd0;
      rb_open <= 1'b0;
      l2_first <= 1'b0;
      done <= 4'd0;
    end else begin
      rb_open <= proceed & need_open;
      if (proceed) begin
        if (need_open) begin
          next_batch <= next_batch + 1'b1;
          open_batch <= next_batch[BB-1:0];
        end
        batch_open <= (batch_open | need_open) & !step_eod;
        batch_cut <= cut_next & !step_eod;
        vertex_count <= vertex_base + {3'd0, step_vertices};
        prim_count <= prim_base + {3'd0, step_prims};
      end
      if (pop || !l2_valid) begin
        l2_first <= l2_valid ? (fill >= 2'd2) : (fill != 2'd0);
        done <= 4'd0;
      end else begin
        l2_first <= 1'b0;
        if (proceed) begin
          done <= done | included;
        end
      end
    end
  end

  // L3 register
  logic                l3_valid;
  logic [3:0]          l3_lanes;
  logic [3:0]          l3_new;
  logic [3:0][SB-1:0]  l3_hit_slot;
  logic [3:0]          l3_dup;
  logic [3:0][1:0]     l3_src;
  logic [5:0]          l3_vertex_base;
  logic [BB-1:0]       l3_batch;
  logic                l3_open;
  logic                l3_full;
  logic                l3_eod;
  logic [3:0][31:0]    l3_index;
  logic [3:0]          l3_prim;
  logic [3:0]          l3_swap;
  logic                l3_centre;
  logic                l3_repeat;
  logic                l3_fan;
  logic [7:0]          l3_tag;
  logic                l3_clk;

  gwd_clock_gate u_gate_l3 (
    .clk         (clk),
    .enable      (step_out | rst_q),
    .test_enable (scan_en),
    .gclk        (l3_clk)
  );

  always_ff @(posedge l3_clk) begin
    l3_lanes <= included;
    l3_new <= is_new & included;
    l3_hit_slot <= hit_slot;
    l3_dup <= g.dup;
    l3_src <= g.src;
    l3_vertex_base <= vertex_base;
    l3_batch <= need_open ? next_batch[BB-1:0] : open_batch;
    l3_serial <= need_open ? serial_step : serial;
    l3_open <= need_open;
    l3_full <= cut_next;
    l3_eod <= step_eod;
    l3_index <= g.index;
    l3_prim <= position & included;
    l3_swap <= g.swap;
    l3_centre <= g.centre;
    l3_repeat <= g.repeat_lane;
    l3_fan <= g.fan;
    l3_tag <= g.tag;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      l3_valid <= 1'b0;
    end else begin
      l3_valid <= step_out;
    end
  end

  // L3 slots and allocations
  logic [3:0][SB-1:0] own_slot;
  logic [3:0][SB-1:0] step_slot;
  logic [3:0][SB-1:0] group_slot;
  logic [1:0][1:0]    alloc_lane;

  always_comb begin
    logic [1:0] new_seen;
    new_seen = 2'd0;
    alloc_lane = '0;
    l3_alloc_valid = 2'b00;
    for (int l = 0; l < 4; l++) begin
      own_slot[l] = l3_new[l] ? {l3_batch, 5'(l3_vertex_base + 6'(new_seen))} : l3_hit_slot[l];
      if (l3_new[l]) begin
        alloc_lane[new_seen[0]] = 2'(l);
        l3_alloc_valid[new_seen[0]] = l3_valid;
        new_seen = new_seen + 2'd1;
      end
    end
    for (int l = 0; l < 4; l++) begin
      if (!l3_dup[l]) begin
        step_slot[l] = own_slot[l];
      end else if (l3_lanes[l3_src[l]]) begin
        step_slot[l] = own_slot[l3_src[l]];
      end else begin
        step_slot[l] = group_slot[l3_src[l]];
      end
    end
    for (int a = 0; a < 2; a++) begin
      l3_alloc_index[a] = l3_index[alloc_lane[a]];
      l3_alloc_slot[a] = {l3_batch, 5'(l3_vertex_base + 6'(a))};
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (l3_valid && l3_lanes[l]) begin
        group_slot[l] <= step_slot[l];
      end
    end
  end

  logic l4_clk;

  gwd_clock_gate u_gate_l4 (
    .clk         (clk),
    .enable      (l3_valid | rst_q),
    .test_enable (scan_en),
    .gclk        (l4_clk)
  );

  always_ff @(posedge l4_clk) begin
    l4_alloc_index <= l3_alloc_index;
    l4_alloc_slot <= l3_alloc_slot;
    l4_serial <= l3_serial;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      l4_alloc_valid <= 2'b00;
    end else begin
      l4_alloc_valid <= l3_alloc_valid;
    end
  end

  // tag writes, the first allocation into way 0 and the second into way 1
  logic [6:0] sweep_row;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      tag_wen[a] = sweeping | l3_alloc_valid[a];
      tag_waddr[a] = sweeping ? sweep_row : l3_alloc_index[a][6:0];
      tag_wdata[a] = '0;
      if (!sweeping) begin
        tag_wdata[a][0] = 1'b1;
        tag_wdata[a][25:1] = l3_alloc_index[a][31:7];
        tag_wdata[a][41:26] = 16'(l3_serial);
        tag_wdata[a][52:42] = 11'(l3_alloc_slot[a]);
      end
    end
  end

  // staging writes, by vertex parity
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      stg_we[k] = 1'b0;
      stg_slot[k] = l3_alloc_slot[0];
      stg_index[k] = l3_alloc_index[0];
      for (int a = 0; a < 2; a++) begin
        if (l3_alloc_valid[a] && l3_alloc_slot[a][0] == k[0]) begin
          stg_we[k] = 1'b1;
          stg_slot[k] = l3_alloc_slot[a];
          stg_index[k] = l3_alloc_index[a];
        end
      end
    end
  end

  // step to assembly
  assign st_valid = l3_valid;
  assign st_lanes = l3_lanes;
  assign st_new = l3_new;
  assign st_slot = step_slot;
  assign st_prim = l3_prim;
  assign st_swap = l3_swap;
  assign st_centre = l3_centre;
  assign st_repeat = l3_repeat;
  assign st_fan = l3_fan;
  assign st_batch = l3_batch;
  assign st_open = l3_open;
  assign st_full = l3_full;
  assign st_eod = l3_eod;
  assign st_tag = l3_tag;

  // Sweep after reset, and before the serial wraps. The wrap waits until
  // every word already taken has left L3, and the serial then restarts at 0.
  logic draining;

  assign sweep_end = sweeping & (sweep_row == 7'd127);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      sweeping <= 1'b1;
      draining <= 1'b0;
      sweep_row <= 7'd0;
      hold <= 1'b1;
    end else begin
      if (sweeping) begin
        sweep_row <= sweep_row + 7'd1;
        if (sweep_end) begin
          sweeping <= 1'b0;
        end
      end else if (draining) begin
        if (input_idle && fill == 2'd0 && !l3_valid) begin
          draining <= 1'b0;
          sweeping <= 1'b1;
        end
      end else if (serial >= WRAP_AT) begin
        draining <= 1'b1;
      end
      hold <= !sweep_end && (sweeping || draining || (serial >= WRAP_AT));
    end
  end

endmodule
