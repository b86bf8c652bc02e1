// Index link front end. Words from the input assembler are sampled at the
// pins and queued in a two-entry skid buffer, because idx_ready is itself a
// register. The head word is decoded into lookup groups for gwd_reuse, with
// configuration packets, draw boundaries and keep bits applied, and fan draws
// repacked so that every group after the first carries the centre in lane 0.
module gwd_input
  import gwd_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             idx_valid,
  output logic             idx_ready,
  input  logic [127:0]     idx_data,
  input  logic             idx_cfg,
  input  logic             idx_last,
  input  logic [3:0]       idx_keep,

  input  logic             hold,
  output logic             input_idle,
  output logic             grp_valid,
  input  logic             grp_ready,
  output logic [3:0][31:0] grp_index,
  output logic [2:0]       grp_count,
  output logic [3:0]       grp_prim,
  output logic [3:0]       grp_swap,
  output logic             grp_centre,
  output logic             grp_repeat,
  output logic             grp_fan,
  output logic             grp_last,
  output logic [5:0]       grp_vertex_limit,
  output logic [5:0]       grp_prim_limit,
  output logic [7:0]       grp_tag,

  output logic [CORES-1:0] core_mask
);

  localparam int WORD_BITS = 134;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // pin registers
  logic           pin_valid;
  logic [127:0]   pin_data;
  logic           pin_cfg;
  logic           pin_last;
  logic [3:0]     pin_keep;
  logic           ready_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      pin_valid <= 1'b0;
    end else begin
      pin_valid <= idx_valid;
    end
  end

  always_ff @(posedge clk) begin
    pin_data <= idx_data;
    pin_cfg <= idx_cfg;
    pin_last <= idx_last;
    pin_keep <= idx_keep;
    ready_q <= idx_ready;
  end

  logic                 pin_take;
  logic [WORD_BITS-1:0] pin_word;

  assign pin_take = pin_valid & ready_q;
  assign pin_word = {pin_cfg, pin_last, pin_keep, pin_data};

  // skid buffer
  logic [1:0]           skid_count;
  logic [WORD_BITS-1:0] skid_word0;
  logic [WORD_BITS-1:0] skid_word1;
  logic                 head_valid;
  logic [WORD_BITS-1:0] head_word;
  logic                 consume;

  assign head_valid = (skid_count != 2'd0) | pin_take;
  assign head_word = (skid_count == 2'd0) ? pin_word : skid_word0;

  logic [1:0] skid_count_next;
  logic       skid_load0;
  logic       skid_load1;
  logic [WORD_BITS-1:0] skid_next0;

  always_comb begin
    skid_count_next = skid_count;
    skid_load0 = 1'b0;
    skid_load1 = 1'b0;
    skid_next0 = pin_word;
    case (skid_count)
      2'd0: begin
        if (pin_take && !consume) begin
          skid_load0 = 1'b1;
          skid_count_next = 2'd1;
        end
      end
      2'd1: begin
        if (consume && pin_take) begin
          skid_load0 = 1'b1;
        end else if (consume) begin
          skid_count_next = 2'd0;
        end else if (pin_take) begin
          skid_load1 = 1'b1;
          skid_count_next = 2'd2;
        end
      end
      default: begin
        if (consume) begin
          skid_load0 = 1'b1;
          skid_next0 = skid_word1;
          if (pin_take) begin
            skid_load1 = 1'b1;
          end else begin
            skid_count_next = 2'd1;
          end
        end
      end
    endcase
  end

  logic skid_clk0;
  logic skid_clk1;

  gwd_clock_gate u_gate_skid0 (
    .clk         (clk),
    .enable      (skid_load0 | rst_q),
    .test_enable (scan_en),
    .gclk        (skid_clk0)
  );

  gwd_clock_gate u_gate_skid1 (
    .clk         (clk),
    .enable      (skid_load1 | rst_q),
    .test_enable (scan_en),
    .gclk        (skid_clk1)
  );

  always_ff @(posedge skid_clk0) begin
    skid_word0 <= skid_next0;
  end

  always_ff @(posedge skid_clk1) begin
    skid_word1 <= pin_word;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  // A word may already be on its way into the pin registers whenever
  // idx_ready is 1, so ready stays high only while that word would still fit.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      idx_ready <= 1'b0;
    end else begin
      idx_ready <= !hold && ({1'b0, skid_count_next} + {2'b00, idx_ready} <= 3'd1);
    end
  end

  // head word fields
  logic         head_cfg;
  logic         head_last;
  logic [3:0]   head_keep;
  logic [127:0] head_data;
  logic [2:0]   head_lanes;

  assign head_cfg = head_word[133];
  assign head_last = head_word[132];
  assign head_keep = head_word[131:128];
  assign head_data = head_word[127:0];

  always_comb begin
    if (!head_keep[0]) begin
      head_lanes = 3'd0;
    end else if (!head_keep[1]) begin
      head_lanes = 3'd1;
    end else if (!head_keep[2]) begin
      head_lanes = 3'd2;
    end else if (!head_keep[3]) begin
      head_lanes = 3'd3;
    end else begin
      head_lanes = 3'd4;
    end
  end

  // configuration
  logic [1:0] cfg_topology;
  logic [5:0] cfg_vertex_limit;
  logic [5:0] cfg_prim_limit;
  logic [7:0] cfg_tag;
  logic       cfg_fan;
  logic       draw_open;

  assign cfg_fan = (cfg_topology == TOPO_FAN);

  logic [1:0] new_topology;
  logic [5:0] new_vertex_limit;
  logic [5:0] new_prim_limit;

  assign new_topology = (head_data[1:0] == 2'd3) ? TOPO_LIST : head_data[1:0];
  assign new_vertex_limit = (head_data[13:8] == 6'd0 || head_data[13:8] > 6'd32) ? 6'd32 : head_data[13:8];
  assign new_prim_limit = (head_data[21:16] == 6'd0 || head_data[21:16] > 6'd32) ? 6'd32 : head_data[21:16];

  // A packet that finds a draw open is handled as an empty last group of that
  // draw in the same cycle, and only then changes the configuration.
  logic       word_group;
  logic [2:0] word_lanes;
  logic       word_last;

  assign word_group = !head_cfg | draw_open;
  assign word_lanes = head_cfg ? 3'd0 : head_lanes;
  assign word_last = head_cfg | head_last;

  // fan carry
  logic [2:0][31:0] carry;
  logic [1:0]       carry_count;
  logic [31:0]      centre;
  logic             fan_started;
  logic             flush_pending;

  logic [6:0][31:0] fan_seq;
  logic [2:0]       fan_total;
  logic [2:0]       fan_need;

  assign fan_need = fan_started ? 3'd3 : 3'd4;
  assign fan_total = {1'b0, carry_count} + word_lanes;

  always_comb begin
    for (int j = 0; j < 7; j++) begin
      fan_seq[j] = head_data[32*(j%4) +: 32];
      for (int r = 0; r < 4; r++) begin
        if (carry_count == r[1:0] && j < r) begin
          fan_seq[j] = carry[(j < 3) ? j : 0];
        end else if (carry_count == r[1:0] && j - r < 4) begin
          fan_seq[j] = head_data[32*((j >= r) ? j - r : 0) +: 32];
        end
      end
    end
  end

  // position state of list and strip draws
  logic [1:0] pos_mod3;

  function automatic logic [1:0] mod3(input logic [2:0] value);
    mod3 = (value >= 3'd6) ? value[1:0] - 2'd2 : (value >= 3'd3) ? value[1:0] - 2'd3 : value[1:0];
  endfunction
  logic       pos_odd;
  logic [1:0] pos_low;

  // decode
  logic             emit;
  logic             take;
  logic [3:0][31:0] out_index;
  logic [2:0]       out_count;
  logic [3:0]       out_prim;
  logic [3:0]       out_swap;
  logic             out_centre;
  logic             out_repeat;
  logic             out_last;
  logic             draw_ends;
  logic             keep_carry;
  logic             set_flush;
  logic [1:0]       carry_count_next;
  logic [2:0][31:0] carry_next;
  logic             load_carry;
  logic [2:0]       fan_emit;

  always_comb begin
    emit = 1'b0;
    take = 1'b0;
    out_index = '0;
    out_count = 3'd0;
    out_prim = 4'd0;
    out_swap = 4'd0;
    out_centre = 1'b0;
    out_repeat = 1'b0;
    out_last = 1'b0;
    draw_ends = 1'b0;
    keep_carry = 1'b0;
    set_flush = 1'b0;
    carry_count_next = carry_count;
    carry_next = carry;
    load_carry = 1'b0;
    fan_emit = 3'd0;

    if (flush_pending) begin
      emit = 1'b1;
      out_index = {carry, centre};
      out_count = {1'b0, carry_count} + 3'd1;
      out_prim = 4'b1110;
      out_centre = 1'b1;
      out_repeat = 1'b1;
      out_last = 1'b1;
      draw_ends = 1'b1;
    end else if (cfg_fan && fan_started && carry_count == 2'd3) begin
      emit = 1'b1;
      out_index = {carry, centre};
      out_count = 3'd4;
      out_prim = 4'b1110;
      out_centre = 1'b1;
      out_repeat = 1'b1;
      keep_carry = 1'b1;
      carry_count_next = 2'd0;
    end else if (head_valid) begin
      take = 1'b1;
      if (!word_group) begin
        // packet between draws
      end else if (cfg_fan) begin
        if (fan_total >= fan_need) begin
          fan_emit = fan_need;
        end else if (word_last) begin
          fan_emit = fan_total;
        end
        emit = (fan_emit != 3'd0) | word_last;
        if (fan_started) begin
          out_index = {fan_seq[2], fan_seq[1], fan_seq[0], centre};
          out_count = (fan_emit == 3'd0) ? 3'd0 : fan_emit + 3'd1;
          out_prim = 4'b1110;
          out_centre = (fan_emit != 3'd0);
          out_repeat = (fan_emit != 3'd0);
        end else begin
          out_index = {fan_seq[3], fan_seq[2], fan_seq[1], fan_seq[0]};
          out_count = fan_emit;
          out_prim = 4'b1100;
          out_centre = (fan_emit != 3'd0);
        end
        load_carry = 1'b1;
        if (fan_emit == 3'd0) begin
          carry_count_next = fan_total[1:0];
          for (int i = 0; i < 3; i++) begin
            carry_next[i] = fan_seq[i];
          end
        end else begin
          carry_count_next = fan_total[1:0] - fan_emit[1:0];
          for (int i = 0; i < 3; i++) begin
            carry_next[i] = fan_seq[i + 3 + (fan_started ? 0 : 1)];
          end
        end
        out_last = word_last && (fan_total <= fan_need);
        set_flush = word_last && (fan_total > fan_need);
        draw_ends = out_last;
      end else begin
        emit = (word_lanes != 3'd0) | word_last;
        out_index = head_data;
        out_count = word_lanes;
        out_last = word_last;
        draw_ends = word_last;
        for (int l = 0; l < 4; l++) begin
          if (cfg_topology == TOPO_STRIP) begin
            out_prim[l] = ({1'b0, pos_low} + l[2:0] >= 3'd2);
            out_swap[l] = pos_odd ^ l[0];
          end else begin
            out_prim[l] = (mod3({1'b0, pos_mod3} + l[2:0]) == 2'd2);
          end
        end
      end
    end
  end

  // Nothing taken is left to look up. Indices held in the fan carry wait for
  // more input and are not counted.
  assign input_idle = !idx_ready & !ready_q & (skid_count == 2'd0) & !grp_valid
                      & !flush_pending & !(cfg_fan & fan_started & (carry_count == 2'd3));

  logic group_free;
  logic advance;
  logic load_group;

  assign group_free = !grp_valid | grp_ready;
  assign advance = !rst_q && (!emit || group_free);
  assign load_group = advance & emit;
  assign consume = advance & take;

  // group register
  logic group_clk;

  gwd_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (load_group | rst_q),
    .test_enable (scan_en),
    .gclk        (group_clk)
  );

  always_ff @(posedge group_clk) begin
    grp_index <= out_index;
    grp_count <= out_count;
    grp_prim <= out_prim;
    grp_swap <= out_swap;
    grp_centre <= out_centre;
    grp_repeat <= out_repeat;
    grp_fan <= cfg_fan;
    grp_last <= out_last;
    grp_vertex_limit <= cfg_vertex_limit;
    grp_prim_limit <= cfg_prim_limit;
    grp_tag <= cfg_tag;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      grp_valid <= 1'b0;
    end else if (load_group) begin
      grp_valid <= 1'b1;
    end else if (grp_ready) begin
      grp_valid <= 1'b0;
    end
  end

  // carry and centre registers
  logic carry_clk;
  logic carry_update;

  assign carry_update = advance & load_carry & !draw_ends & !keep_carry;

  gwd_clock_gate u_gate_carry (
    .clk         (clk),
    .enable      (carry_update | rst_q),
    .test_enable (scan_en),
    .gclk        (carry_clk)
  );

  always_ff @(posedge carry_clk) begin
    carry <= carry_next;
    if (!fan_started) begin
      centre <= fan_seq[0];
    end
  end

  // draw and fan state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      carry_count <= 2'd0;
      fan_started <= 1'b0;
      flush_pending <= 1'b0;
      draw_open <= 1'b0;
      pos_mod3 <= 2'd0;
      pos_odd <= 1'b0;
      pos_low <= 2'd0;
    end else if (advance) begin
      if (draw_ends) begin
        carry_count <= 2'd0;
        fan_started <= 1'b0;
        flush_pending <= 1'b0;
        pos_mod3 <= 2'd0;
        pos_odd <= 1'b0;
        pos_low <= 2'd0;
      end else begin
        carry_count <= carry_count_next;
        flush_pending <= flush_pending | set_flush;
        if (emit) begin
          fan_started <= 1'b1;
        end
        if (take) begin
          pos_mod3 <= mod3({1'b0, pos_mod3} + word_lanes);
          pos_odd <= pos_odd ^ word_lanes[0];
          pos_low <= ({1'b0, pos_low} + word_lanes >= 3'd2) ? 2'd2 : pos_low + word_lanes[1:0];
        end
      end
      if (take && word_group) begin
        draw_open <= !word_last;
      end
    end
  end

  // configuration registers
  logic apply_cfg;

  assign apply_cfg = consume & head_cfg;

  // The core mask is taken as the packet enters the pin register, so that
  // every batch whose core is chosen after that sees it.
  logic             mask_arrives;
  logic [CORES-1:0] mask_q;

  assign mask_arrives = pin_take & pin_cfg & (pin_data[31:24] != 8'd0);
  assign core_mask = mask_arrives ? pin_data[31:24] : mask_q;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      mask_q <= '1;
    end else if (mask_arrives) begin
      mask_q <= pin_data[31:24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cfg_topology <= TOPO_LIST;
      cfg_vertex_limit <= 6'd32;
      cfg_prim_limit <= 6'd32;
      cfg_tag <= 8'd0;
    end else if (apply_cfg) begin
      cfg_topology <= new_topology;
      cfg_vertex_limit <= new_vertex_limit;
      cfg_prim_limit <= new_prim_limit;
      cfg_tag <= head_data[39:32];
    end
  end

endmodule
