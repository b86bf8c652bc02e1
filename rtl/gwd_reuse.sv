// Four-lane vertex reuse lookup and batch former. Groups wait in a
// three-entry buffer, so that grp_ready comes from registered state. The group
// in L1 reads the two ways of its own tag copy for every lane, and in L2 the
// tag data, merged by set and way with the allocations of the last two L2
// cycles, decides each lane's slot. One L2 step takes at most two new vertices
// and ends at a cut, so a group can take several steps. L3 writes the new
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
    logic [3:0][3:0]  same_set;
  } group_t;

  // Live window of a step's batch, split so that the check of a serial from
  // the macros is two equality compares and a 3-bit compare. A live serial
  // lies in [low, low + REUSE_BATCHES - 1], which spans at most two values of
  // serial[S-1:3].
  typedef struct packed {
    logic [S-4:0] high;
    logic [S-4:0] high_next;
    logic [2:0]   low;
  } bound_t;

  function automatic bound_t make_bound(input logic [S-1:0] value);
    make_bound.high = value[S-1:3];
    make_bound.high_next = value[S-1:3] + 1'b1;
    make_bound.low = value[2:0];
  endfunction

  function automatic logic is_live(input logic [S-1:0] value, input bound_t bound);
    is_live = (value[S-1:3] == bound.high && value[2:0] >= bound.low) ||
              (value[S-1:3] == bound.high_next && value[2:0] < bound.low);
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Repeats and shared sets within the group. A repeat refers to the nearest
  // earlier lane with the same index.
  logic [3:0]      in_dup;
  logic [3:0][1:0] in_src;
  logic [3:0][3:0] in_same_set;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      in_dup[l] = 1'b0;
      in_src[l] = 2'd0;
      in_same_set[l] = 4'd0;
      for (int j = 0; j < l; j++) begin
        in_same_set[l][j] = (grp_index[j][6:0] == grp_index[l][6:0]);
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
                prim_limit: grp_prim_limit, tag: grp_tag, dup: in_dup, src: in_src, same_set: in_same_set};
    end

    assign entry[e] = word;
  end

  logic [1:0]       l1_ptr;
  logic             l1_valid;
  logic [3:0][31:0] l1_index;

  assign l1_ptr = l2_valid ? wrap3({1'b0, head} + 3'd1) : head;
  assign l1_valid = l2_valid ? (fill >= 2'd2) : (fill != 2'd0);
  assign l1_index = entry[l1_ptr].index;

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
      tag_raddr[l] = l1_index[l][6:0];
    end
  end

  gwd_regfile_128x64 u_tag_0_0 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[0]), .rdata (tag_rdata[0][0]));
  gwd_regfile_128x64 u_tag_0_1 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[0]), .rdata (tag_rdata[0][1]));
  gwd_regfile_128x64 u_tag_1_0 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[1]), .rdata (tag_rdata[1][0]));
  gwd_regfile_128x64 u_tag_1_1 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[1]), .rdata (tag_rdata[1][1]));
  gwd_regfile_128x64 u_tag_2_0 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[2]), .rdata (tag_rdata[2][0]));
  gwd_regfile_128x64 u_tag_2_1 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[2]), .rdata (tag_rdata[2][1]));
  gwd_regfile_128x64 u_tag_3_0 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[0]), .waddr (tag_waddr[0]), .wdata (tag_wdata[0]),
                                .ren (l1_valid), .raddr (tag_raddr[3]), .rdata (tag_rdata[3][0]));
  gwd_regfile_128x64 u_tag_3_1 (.clk (clk), .scan_en (scan_en), .wen (tag_wen[1]), .waddr (tag_waddr[1]), .wdata (tag_wdata[1]),
                                .ren (l1_valid), .raddr (tag_raddr[3]), .rdata (tag_rdata[3][1]));

  // batch state
  logic [BB:0]   next_batch;
  logic [BB-1:0] open_batch;
  logic          batch_open;
  logic          batch_cut;
  logic [5:0]    vertex_count;
  logic [5:0]    prim_count;
  logic [S-1:0]  serial;
  bound_t        bound_same;
  bound_t        bound_cut;
  bound_t        bound_draw;

  // L2 group and its lane state
  group_t             g;
  logic               l2_first;
  logic [3:0]         done;
  logic [3:0]         kept_found;
  logic [3:0][SB-1:0] kept_slot;
  logic [3:0][S-1:0]  kept_serial;
  logic [3:0]         kept_older1;
  logic [3:0][S-1:0]  lane_serial;
  logic [3:0]         lane_alloc;
  logic [3:0]         lane_way;

  // The L2 group is a copy of its buffer entry, so that the lookup loop does
  // not start behind the buffer's read multiplexer.
  logic l2_clk;

  gwd_clock_gate u_gate_l2 (
    .clk         (clk),
    .enable      (pop | !l2_valid | rst_q),
    .test_enable (scan_en),
    .gclk        (l2_clk)
  );

  always_ff @(posedge l2_clk) begin
    g <= entry[l1_ptr];
  end

  // L3 allocations
  logic [1:0]          l3_alloc_valid;
  logic [1:0][31:0]    l3_alloc_index;
  logic [1:0][SB-1:0]  l3_alloc_slot;
  logic [1:0]          l3_alloc_way;
  logic [S-1:0]        l3_serial;

  // step decisions that do not wait for the tag data
  logic         lanes_left;
  logic         need_open;
  logic         can_open;
  logic         blocked;
  logic         proceed;
  bound_t       bound;
  logic [BB-1:0] step_batch;
  logic [S-1:0] step_serial;
  logic [S-1:0] serial_step;
  logic [5:0]   vertex_base;
  logic [5:0]   prim_base;
  logic [1:0]   vertex_reach;
  logic [3:0]   active;
  logic [3:0]   position;
  logic [3:0]   prim_cut;

  assign serial_step = batch_open ? serial + S'(1) : serial + S'(REUSE_BATCHES);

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
    step_batch = need_open ? next_batch[BB-1:0] : open_batch;
    step_serial = need_open ? serial_step : serial;
    vertex_base = need_open ? 6'd0 : vertex_count;
    prim_base = need_open ? 6'd0 : prim_count;
    for (int k = 0; k < 2; k++) begin
      vertex_reach[k] = (vertex_base + 6'(k + 1) == g.vertex_limit);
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

  // Bypass, merged by set and way. For every lane of the group in L1 and each
  // way of its set, these registers keep the newest of the allocations made
  // in this L2 cycle and in the one before (now in L3). The group takes them
  // into L2 with its tag data, which the macros read before either write.
  logic [3:0][1:0]     bypass_cover;
  logic [3:0][1:0]     bypass_match;
  logic [3:0][1:0]     bypass_newer;
  logic [3:0][1:0]     bypass_second;
  logic [1:0][SB-1:0]  bypass_newer_slot;
  logic [S-1:0]        bypass_newer_serial;
  logic [1:0][SB-1:0]  bypass_older_slot;
  logic [S-1:0]        bypass_older_serial;

  // tag compare against the merged entries
  logic [3:0]         look_hit;
  logic [3:0]         look_found;
  logic [3:0][SB-1:0] look_slot;
  logic [3:0][S-1:0]  look_serial;
  logic [3:0]         look_older1;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic [1:0]         valid;
      logic [1:0]         match;
      logic [1:0]         live;
      logic [1:0][S-1:0]  way_serial;
      logic [1:0][SB-1:0] way_slot;
      logic               take1;
      for (int w = 0; w < 2; w++) begin
        logic [S-1:0]  merged_serial;
        logic [SB-1:0] merged_slot;
        merged_serial = bypass_newer[l][w] ? bypass_newer_serial : bypass_older_serial;
        merged_slot = bypass_newer[l][w] ? bypass_newer_slot[bypass_second[l][w]]
                                         : bypass_older_slot[bypass_second[l][w]];
        if (bypass_cover[l][w]) begin
          valid[w] = 1'b1;
          match[w] = bypass_match[l][w];
          way_serial[w] = merged_serial;
          way_slot[w] = merged_slot;
          live[w] = is_live(merged_serial, bound);
        end else begin
          valid[w] = tag_rdata[l][w][0];
          match[w] = tag_rdata[l][w][0] & (tag_rdata[l][w][25:1] == g.index[l][31:7]);
          way_serial[w] = tag_rdata[l][w][26 +: S];
          way_slot[w] = tag_rdata[l][w][42 +: SB];
          live[w] = is_live(tag_rdata[l][w][26 +: S], bound);
        end
      end
      take1 = match[1] & (!match[0] | (way_serial[1] > way_serial[0]));
      look_found[l] = match[0] | match[1];
      look_hit[l] = (match[0] & live[0]) | (match[1] & live[1]);
      look_slot[l] = take1 ? way_slot[1] : way_slot[0];
      look_serial[l] = take1 ? way_serial[1] : way_serial[0];
      look_older1[l] = valid[0] & (!valid[1] | (way_serial[1] < way_serial[0]));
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
    kept_older1 <= look_older1;
  end

  // New lanes. In the first L2 cycle a repeat always takes its earlier lane's
  // slot, which is in the same batch. In a later step it takes the slot only
  // if that slot is live for the step's batch, and otherwise allocates.
  logic [3:0] fresh_first;
  logic [3:0] fresh_later;
  logic [3:0] fresh;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic repeat_live;
      repeat_live = !done[g.src[l]] | is_live(lane_serial[g.src[l]], bound);
      fresh_first[l] = active[l] & !g.dup[l] & !look_hit[l];
      if (g.dup[l]) begin
        fresh_later[l] = active[l] & !repeat_live;
      end else begin
        fresh_later[l] = active[l] & !(kept_found[l] & is_live(kept_serial[l], bound));
      end
    end
    fresh = l2_first ? fresh_first : fresh_later;
  end

  // Step plans. Lanes go in order up to the third new vertex or a cut, and a
  // cut falls right after the lane that fills the batch. Every pattern of new
  // lanes is planned ahead of the tag data, which then only selects one.
  typedef struct packed {
    logic [3:0] included;
    logic [3:0] first_alloc;
    logic [3:0] second_alloc;
    logic       cut;
    logic       group_done;
    logic [5:0] vertex_next;
    logic [5:0] prim_next;
  } plan_t;

  plan_t plans [16];
  plan_t plan;

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      logic [3:0] pattern;
      logic [1:0] new_seen;
      logic       stop;
      logic [2:0] prims;
      pattern = 4'(p);
      new_seen = 2'd0;
      stop = 1'b0;
      prims = 3'd0;
      plans[p] = '0;
      for (int l = 0; l < 4; l++) begin
        if (active[l] && !stop) begin
          if (pattern[l] && new_seen == 2'd2) begin
            stop = 1'b1;
          end else begin
            plans[p].included[l] = 1'b1;
            prims = prims + 3'(position[l]);
            if (pattern[l]) begin
              plans[p].first_alloc[l] = (new_seen == 2'd0);
              plans[p].second_alloc[l] = (new_seen == 2'd1);
              if (vertex_reach[new_seen[0]]) begin
                plans[p].cut = 1'b1;
                stop = 1'b1;
              end
              new_seen = new_seen + 2'd1;
            end
            if (prim_cut[l]) begin
              plans[p].cut = 1'b1;
              stop = 1'b1;
            end
          end
        end
      end
      plans[p].group_done = ((active & ~plans[p].included) == 4'd0);
      plans[p].vertex_next = vertex_base + 6'(new_seen);
      plans[p].prim_next = prim_base + 6'(prims);
    end
    plan = plans[fresh];
  end

  logic       step_eod;
  logic       step_out;
  logic [3:0] alloc_first;
  logic [3:0] alloc_second;

  assign step_eod = g.last & plan.group_done;
  assign pop = proceed & plan.group_done;
  assign step_out = proceed & (lanes_left | g.last);
  assign alloc_first = plan.first_alloc & {4{proceed}};
  assign alloc_second = plan.second_alloc & {4{proceed}};

  // Tag ways. The first allocation of a step takes the empty or older way of
  // its set, or the other way from an earlier allocation of the group in the
  // same set. The second takes the other way from the first, because each way
  // has one write port.
  logic [3:0] lane_older1;
  logic [3:0] way_wish;
  logic       first_way;

  always_comb begin
    lane_older1 = l2_first ? look_older1 : kept_older1;
    first_way = 1'b0;
    for (int l = 0; l < 4; l++) begin
      way_wish[l] = lane_older1[l];
      for (int j = 0; j < l; j++) begin
        if (g.same_set[l][j] && lane_alloc[j]) begin
          way_wish[l] = !lane_way[j];
        end
      end
      if (plan.first_alloc[l]) begin
        first_way = way_wish[l];
      end
    end
  end

  // serial and its live bounds
  logic [S-1:0] serial_next;
  logic         sweep_end;

  function automatic logic [S-1:0] floor_window(input logic [S-1:0] value);
    floor_window = (value >= WINDOW) ? value - WINDOW : '0;
  endfunction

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
      bound_same <= make_bound('0);
      bound_cut <= make_bound('0);
      bound_draw <= make_bound(S'(1));
    end else begin
      serial <= serial_next;
      bound_same <= make_bound(floor_window(serial_next));
      bound_cut <= make_bound(floor_window(serial_next + S'(1)));
      bound_draw <= make_bound(serial_next + S'(REUSE_BATCHES) - WINDOW);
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
      lane_alloc <= 4'd0;
    end else begin
      rb_open <= proceed & need_open;
      if (proceed) begin
        if (need_open) begin
          next_batch <= next_batch + 1'b1;
          open_batch <= next_batch[BB-1:0];
        end
        batch_open <= (batch_open | need_open) & !step_eod;
        batch_cut <= plan.cut & !step_eod;
        vertex_count <= plan.vertex_next;
        prim_count <= plan.prim_next;
      end
      if (pop || !l2_valid) begin
        l2_first <= l2_valid ? (fill >= 2'd2) : (fill != 2'd0);
        done <= 4'd0;
        lane_alloc <= 4'd0;
      end else begin
        l2_first <= 1'b0;
        done <= done | (plan.included & {4{proceed}});
        lane_alloc <= lane_alloc | alloc_first | alloc_second;
      end
    end
  end

  // serial and way of every lane that the step takes, for the later steps
  logic [3:0][S-1:0] taken_serial;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      if (fresh[l]) begin
        taken_serial[l] = step_serial;
      end else if (!g.dup[l]) begin
        taken_serial[l] = l2_first ? look_serial[l] : kept_serial[l];
      end else begin
        taken_serial[l] = lane_serial[g.src[l]];
        for (int j = 0; j < l; j++) begin
          if (g.src[l] == 2'(j) && plan.included[j]) begin
            taken_serial[l] = taken_serial[j];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (proceed && plan.included[l]) begin
        lane_serial[l] <= taken_serial[l];
      end
      if (alloc_first[l]) begin
        lane_way[l] <= first_way;
      end
      if (alloc_second[l]) begin
        lane_way[l] <= !first_way;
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
  logic                l3_first_way;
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
    l3_lanes <= plan.included;
    l3_new <= fresh & plan.included;
    l3_hit_slot <= l2_first ? look_slot : kept_slot;
    l3_dup <= g.dup;
    l3_src <= g.src;
    l3_vertex_base <= vertex_base;
    l3_first_way <= first_way;
    l3_batch <= step_batch;
    l3_serial <= step_serial;
    l3_open <= need_open;
    l3_full <= plan.cut;
    l3_eod <= step_eod;
    l3_index <= g.index;
    l3_prim <= position & plan.included;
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

  // L3 slots and allocations. A repeat that did not allocate takes the slot
  // of its earlier lane, from this step or from an earlier one.
  logic [3:0][SB-1:0] step_slot;
  logic [3:0][SB-1:0] group_slot;
  logic [1:0][1:0]    alloc_lane;

  always_comb begin
    logic [1:0] new_seen;
    new_seen = 2'd0;
    alloc_lane = '0;
    l3_alloc_valid = 2'b00;
    for (int l = 0; l < 4; l++) begin
      if (l3_new[l]) begin
        step_slot[l] = {l3_batch, 5'(l3_vertex_base + 6'(new_seen))};
        alloc_lane[new_seen[0]] = 2'(l);
        l3_alloc_valid[new_seen[0]] = l3_valid;
        new_seen = new_seen + 2'd1;
      end else if (!l3_dup[l]) begin
        step_slot[l] = l3_hit_slot[l];
      end else begin
        step_slot[l] = group_slot[l3_src[l]];
        for (int j = 0; j < l; j++) begin
          if (l3_src[l] == 2'(j) && l3_lanes[j]) begin
            step_slot[l] = step_slot[j];
          end
        end
      end
    end
    for (int a = 0; a < 2; a++) begin
      l3_alloc_index[a] = l3_index[alloc_lane[a]];
      l3_alloc_slot[a] = {l3_batch, 5'(l3_vertex_base + 6'(a))};
    end
    l3_alloc_way[0] = l3_first_way;
    l3_alloc_way[1] = !l3_first_way;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++) begin
      if (l3_valid && l3_lanes[l]) begin
        group_slot[l] <= step_slot[l];
      end
    end
  end

  // bypass registers for the group in L1
  logic [3:0][3:0] newer_set_equal;
  logic [3:0][3:0] newer_index_equal;
  logic [3:0][1:0] older_set_equal;
  logic [3:0][1:0] older_index_equal;
  logic [3:0][1:0] next_cover;
  logic [3:0][1:0] next_match;
  logic [3:0][1:0] next_newer;
  logic [3:0][1:0] next_second;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int j = 0; j < 4; j++) begin
        newer_set_equal[l][j] = (l1_index[l][6:0] == g.index[j][6:0]);
        newer_index_equal[l][j] = newer_set_equal[l][j] & (l1_index[l][31:7] == g.index[j][31:7]);
      end
      for (int a = 0; a < 2; a++) begin
        older_set_equal[l][a] = l3_alloc_valid[a] & (l1_index[l][6:0] == l3_alloc_index[a][6:0]);
        older_index_equal[l][a] = older_set_equal[l][a] & (l1_index[l][31:7] == l3_alloc_index[a][31:7]);
      end
    end
  end

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      logic set_first;
      logic set_second;
      logic index_first;
      logic index_second;
      set_first = |(alloc_first & newer_set_equal[l]);
      set_second = |(alloc_second & newer_set_equal[l]);
      index_first = |(alloc_first & newer_index_equal[l]);
      index_second = |(alloc_second & newer_index_equal[l]);
      for (int w = 0; w < 2; w++) begin
        logic newer_first;
        logic newer_second;
        logic older_first;
        logic older_second;
        newer_first = set_first & (first_way == w[0]);
        newer_second = set_second & (first_way != w[0]);
        older_first = older_set_equal[l][0] & (l3_alloc_way[0] == w[0]);
        older_second = older_set_equal[l][1] & (l3_alloc_way[1] == w[0]);
        next_newer[l][w] = newer_first | newer_second;
        next_cover[l][w] = newer_first | newer_second | older_first | older_second;
        if (newer_first | newer_second) begin
          next_match[l][w] = newer_first ? index_first : index_second;
          next_second[l][w] = newer_second;
        end else begin
          next_match[l][w] = older_first ? older_index_equal[l][0] : older_index_equal[l][1];
          next_second[l][w] = !older_first;
        end
      end
    end
  end

  logic bypass_clk;

  gwd_clock_gate u_gate_bypass (
    .clk         (clk),
    .enable      (l1_valid | rst_q),
    .test_enable (scan_en),
    .gclk        (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_cover <= next_cover;
    bypass_match <= next_match;
    bypass_newer <= next_newer;
    bypass_second <= next_second;
    bypass_newer_slot[0] <= {step_batch, 5'(vertex_base)};
    bypass_newer_slot[1] <= {step_batch, 5'(vertex_base + 6'd1)};
    bypass_newer_serial <= step_serial;
    bypass_older_slot <= l3_alloc_slot;
    bypass_older_serial <= l3_serial;
  end

  // tag writes, each allocation into the way chosen for it in L2
  logic [6:0] sweep_row;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [31:0]   write_index;
      logic [SB-1:0] write_slot;
      logic          write_valid;
      write_valid = 1'b0;
      write_index = l3_alloc_index[0];
      write_slot = l3_alloc_slot[0];
      for (int a = 0; a < 2; a++) begin
        if (l3_alloc_valid[a] && l3_alloc_way[a] == w[0]) begin
          write_valid = 1'b1;
          write_index = l3_alloc_index[a];
          write_slot = l3_alloc_slot[a];
        end
      end
      tag_wen[w] = sweeping | write_valid;
      tag_waddr[w] = sweeping ? sweep_row : write_index[6:0];
      tag_wdata[w] = '0;
      if (!sweeping) begin
        tag_wdata[w][0] = 1'b1;
        tag_wdata[w][25:1] = write_index[31:7];
        tag_wdata[w][41:26] = 16'(l3_serial);
        tag_wdata[w][52:42] = 11'(write_slot);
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
