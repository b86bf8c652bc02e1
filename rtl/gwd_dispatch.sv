// Dispatch of staged batches to the shader cores. The first beat of a batch
// picks the enabled core with a credit and the fewest outstanding vertices,
// and every later beat of that batch follows it, one credit each. A beat is
// registered beside the staging pair, again in the trunk station of its side
// of the die and then in the pin registers of its core, so all cores see the
// same latency. Each link is restarted once the tag sweep after reset has
// ended, and counts credits only once its answer has arrived.
module gwd_dispatch
  import gwd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  input  logic [CORES-1:0]              core_mask,
  input  logic                          lookup_hold,

  input  logic                          beat_valid,
  input  logic [31:0]                   beat_index0,
  input  logic [31:0]                   beat_index1,
  input  logic [SB-1:0]                 beat_slot0,
  input  logic                          beat_valid1,
  input  logic                          beat_end,
  input  logic [7:0]                    beat_tag,
  output logic                          beat_take,

  output logic [CORES-1:0]              disp_valid,
  output logic [CORES-1:0][DISP_BITS-1:0] disp_data,
  input  logic [CORES-1:0]              disp_credit,

  input  logic [CORES-1:0]              vtx_returned,
  input  logic [CORES-1:0]              answer,
  output logic [CORES-1:0]              link_up
);

  localparam int BEAT_BITS = DISP_TAG + 8;
  localparam int OUT_BITS = $clog2(WINDOW_BATCHES * 32 + 1);
  localparam int SIDE_CORES = CORES / 2;
  localparam logic [BEAT_BITS-1:0] RESTART_BEAT = BEAT_BITS'(1) << DISP_RESTART;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // Credit pulses and restart answers pass one station each on their way
  // here, so a pulse sent in the cycle after the answer is the first counted.
  logic [CORES-1:0] credit_pin;
  logic [CORES-1:0] credit_station;
  logic [CORES-1:0] answer_station;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      credit_pin <= '0;
      credit_station <= '0;
      answer_station <= '0;
    end else begin
      credit_pin <= disp_credit;
      credit_station <= credit_pin;
      answer_station <= answer;
    end
  end

  // link restart
  // The first restart beat waits for the end of the tag sweep after reset, which lookup_hold
  // shows. An answer to a beat sent before a second reset is back well before then, and is
  // dropped here instead of bringing the link up. The beat is at the pins three cycles after
  // restart_started, and an answer driven in the cycle after that reaches answer_station four
  // cycles later, so answers are taken from the seventh cycle on.
  localparam int ANSWER_OPEN = 6;

  logic       restart_started;
  logic [7:0] restart_timer;
  logic       restart_due;
  logic       answer_open;

  assign restart_due = restart_started && (restart_timer == 8'd0);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      restart_started <= 1'b0;
      restart_timer <= 8'd0;
      answer_open <= 1'b0;
      link_up <= '0;
    end else begin
      if (!lookup_hold) begin
        restart_started <= 1'b1;
      end
      if (restart_started) begin
        restart_timer <= restart_timer + 8'd1;
      end
      if (restart_started && restart_timer == 8'(ANSWER_OPEN)) begin
        answer_open <= 1'b1;
      end
      link_up <= link_up | (answer_station & {CORES{answer_open}});
    end
  end

  // credits and outstanding vertices
  logic [CORES-1:0][CREDIT_BITS-1:0] credit;
  logic [CORES-1:0][OUT_BITS-1:0]    outstanding;
  logic [CORES-1:0]                  send_to;
  logic [OUT_BITS-1:0]               beat_vertices;

  assign beat_vertices = beat_valid1 ? OUT_BITS'(2) : OUT_BITS'(1);

  always_ff @(posedge clk) begin
    for (int c = 0; c < CORES; c++) begin
      if (rst_q) begin
        credit[c] <= '0;
        outstanding[c] <= '0;
      end else begin
        credit[c] <= credit[c] + CREDIT_BITS'(credit_station[c] & link_up[c]) - CREDIT_BITS'(send_to[c]);
        outstanding[c] <= outstanding[c] + (send_to[c] ? beat_vertices : '0) - OUT_BITS'(vtx_returned[c]);
      end
    end
  end

  // The load order is compared from last cycle's counts, which keeps the
  // choice off the counter adders. One bit per pair of cores, set when the
  // lower-numbered core goes first (ties go to it).
  localparam int PAIRS = CORES * (CORES - 1) / 2;

  function automatic int pair(input int low, input int high);
    pair = low * CORES - low * (low + 1) / 2 + high - low - 1;
  endfunction

  logic [PAIRS-1:0] lower_first;

  always_ff @(posedge clk) begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = i + 1; j < CORES; j++) begin
        lower_first[pair(i, j)] <= (outstanding[i] <= outstanding[j]);
      end
    end
  end

  // core choice
  logic [CORES-1:0] eligible;
  logic [CORES-1:0] winner;
  logic             first_beat;
  logic [2:0]       batch_core;
  logic [2:0]       chosen;
  logic             chosen_valid;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      eligible[c] = core_mask[c] & link_up[c] & (credit[c] != '0);
    end
    for (int i = 0; i < CORES; i++) begin
      winner[i] = eligible[i];
      for (int j = 0; j < CORES; j++) begin
        if (j > i) begin
          winner[i] = winner[i] & (lower_first[pair(i, j)] | !eligible[j]);
        end else if (j < i) begin
          winner[i] = winner[i] & (!lower_first[pair(j, i)] | !eligible[j]);
        end
      end
    end
    chosen = 3'd0;
    for (int c = 0; c < CORES; c++) begin
      if (winner[c]) begin
        chosen = 3'(c);
      end
    end
  end

  assign first_beat = (beat_slot0[4:0] == 5'd0);
  assign chosen_valid = first_beat ? (winner != '0) : (credit[batch_core] != '0);

  logic [2:0] target;

  assign target = first_beat ? chosen : batch_core;
  assign beat_take = beat_valid & chosen_valid & !rst_q;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      send_to[c] = beat_take && (target == 3'(c));
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      batch_core <= 3'd0;
    end else if (beat_take && first_beat) begin
      batch_core <= chosen;
    end
  end

  // beat register beside the staging pair
  logic                 beat_reg_valid;
  logic [2:0]           beat_reg_core;
  logic [BEAT_BITS-1:0] beat_reg;
  logic [CORES-1:0]     restart_reg;
  logic                 beat_clk;

  gwd_clock_gate u_gate_beat (
    .clk         (clk),
    .enable      (beat_take | rst_q),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_reg <= {beat_tag, 1'b0, beat_end, beat_valid1, 11'(beat_slot0), beat_index1, beat_index0};
    beat_reg_core <= target;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      beat_reg_valid <= 1'b0;
      restart_reg <= '0;
    end else begin
      beat_reg_valid <= beat_take;
      restart_reg <= restart_due ? ~link_up : '0;
    end
  end

  // trunk stations, west for cores 0 to 3 and east for 4 to 7
  logic [1:0]                      station_valid;
  logic [1:0][1:0]                 station_core;
  logic [1:0][BEAT_BITS-1:0]       station_beat;
  logic [1:0][SIDE_CORES-1:0]      station_restart;

  for (genvar s = 0; s < 2; s++) begin : g_side
    logic                 load;
    logic                 station_clk;
    logic [BEAT_BITS-1:0] side_beat;
    logic [1:0]           side_core;

    assign load = beat_reg_valid && (beat_reg_core[2] == s[0]);

    gwd_clock_gate u_gate_station (
      .clk         (clk),
      .enable      (load | rst_q),
      .test_enable (scan_en),
      .gclk        (station_clk)
    );

    always_ff @(posedge station_clk) begin
      side_beat <= beat_reg;
      side_core <= beat_reg_core[1:0];
    end

    assign station_beat[s] = side_beat;
    assign station_core[s] = side_core;

    always_ff @(posedge clk) begin
      if (rst_q) begin
        station_valid[s] <= 1'b0;
        station_restart[s] <= '0;
      end else begin
        station_valid[s] <= load;
        station_restart[s] <= restart_reg[s*SIDE_CORES +: SIDE_CORES];
      end
    end
  end

  // pin registers
  for (genvar c = 0; c < CORES; c++) begin : g_pin
    localparam int SIDE = c / SIDE_CORES;
    localparam int PORT = c % SIDE_CORES;

    logic                 beat_here;
    logic                 restart_here;
    logic                 load;
    logic                 pin_clk;
    logic [BEAT_BITS-1:0] pin_beat;

    assign beat_here = station_valid[SIDE] && (station_core[SIDE] == 2'(PORT));
    assign restart_here = station_restart[SIDE][PORT];
    assign load = beat_here | restart_here | rst_q;

    gwd_clock_gate u_gate_pin (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gclk        (pin_clk)
    );

    always_ff @(posedge pin_clk) begin
      if (rst_q) begin
        pin_beat <= '0;
      end else if (restart_here) begin
        pin_beat <= RESTART_BEAT;
      end else begin
        pin_beat <= station_beat[SIDE];
      end
    end

    always_ff @(posedge clk) begin
      if (rst_q) begin
        disp_valid[c] <= 1'b0;
      end else begin
        disp_valid[c] <= beat_here | restart_here;
      end
    end

    assign disp_data[c] = {(DISP_BITS - BEAT_BITS)'(0), pin_beat};
  end

endmodule
