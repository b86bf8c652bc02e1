// Four-state reset check: no control output of gwd is unknown once reset has acted
`timescale 1ns/1ps

module gwd_xcheck_tb;

  localparam int CORES = 8;
  localparam real PERIOD_NS = 0.952;

  // The pin is held low for the minimum reset length plus the two
  // synchronizer stages. Registers are first reset at the fifth edge.
  localparam int MIN_RESET = 4;
  localparam int SYNC_STAGES = 2;
  localparam int FIRST_RESET_EDGE = 5;
  localparam int MAX_EDGES = 3000;

  // gwd ports
  logic         gpu_clk = 1'b0;
  logic         gpu_rst_n = 1'b0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic [127:0] idx_data = '0;
  logic         idx_cfg = 1'b0;
  logic         idx_last = 1'b0;
  logic [3:0]   idx_keep = '0;
  logic         disp0_valid, disp1_valid, disp2_valid, disp3_valid;
  logic         disp4_valid, disp5_valid, disp6_valid, disp7_valid;
  logic [95:0]  disp0_data, disp1_data, disp2_data, disp3_data;
  logic [95:0]  disp4_data, disp5_data, disp6_data, disp7_data;
  logic         disp0_credit, disp1_credit, disp2_credit, disp3_credit;
  logic         disp4_credit, disp5_credit, disp6_credit, disp7_credit;
  logic         ret0_valid, ret1_valid, ret2_valid, ret3_valid;
  logic         ret4_valid, ret5_valid, ret6_valid, ret7_valid;
  logic [109:0] ret0_data, ret1_data, ret2_data, ret3_data;
  logic [109:0] ret4_data, ret5_data, ret6_data, ret7_data;
  logic         ret0_credit, ret1_credit, ret2_credit, ret3_credit;
  logic         ret4_credit, ret5_credit, ret6_credit, ret7_credit;
  logic         tile_valid;
  logic         tile_ready = 1'b1;
  logic [511:0] tile_data;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  gwd dut (.*);

  always #(PERIOD_NS / 2) gpu_clk = !gpu_clk;

  // core links as arrays
  logic [CORES-1:0]        disp_valid;
  logic [95:0]             disp_data [CORES];
  logic [CORES-1:0]        ret_credit;
  logic [CORES-1:0]        disp_credit = '0;
  logic [CORES-1:0]        ret_valid = '0;
  logic [109:0]            ret_data [CORES];

  assign disp_valid = {disp7_valid, disp6_valid, disp5_valid, disp4_valid, disp3_valid, disp2_valid, disp1_valid, disp0_valid};
  assign ret_credit = {ret7_credit, ret6_credit, ret5_credit, ret4_credit, ret3_credit, ret2_credit, ret1_credit, ret0_credit};
  assign disp_data = '{disp0_data, disp1_data, disp2_data, disp3_data, disp4_data, disp5_data, disp6_data, disp7_data};
  assign {disp7_credit, disp6_credit, disp5_credit, disp4_credit, disp3_credit, disp2_credit, disp1_credit, disp0_credit} = disp_credit;
  assign {ret7_valid, ret6_valid, ret5_valid, ret4_valid, ret3_valid, ret2_valid, ret1_valid, ret0_valid} = ret_valid;
  assign ret0_data = ret_data[0];
  assign ret1_data = ret_data[1];
  assign ret2_data = ret_data[2];
  assign ret3_data = ret_data[3];
  assign ret4_data = ret_data[4];
  assign ret5_data = ret_data[5];
  assign ret6_data = ret_data[6];
  assign ret7_data = ret_data[7];

  int edges = 0;
  int errors = 0;
  int checks = 0;
  int reset_cycles;
  int last_reset_edge;

  always @(posedge gpu_clk) begin
    edges <= edges + 1;
  end

  // reset
  initial begin
    reset_cycles = MIN_RESET + SYNC_STAGES;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));
    // the flops stay in reset until the pin's rise has passed the reset pipeline
    last_reset_edge = reset_cycles + MIN_RESET;
    repeat (reset_cycles) @(posedge gpu_clk);
    @(negedge gpu_clk);
    gpu_rst_n = 1'b1;
  end

  task automatic fail(string text);
    errors++;
    if (errors <= 30) begin
      $error("XCHECK after edge %0d: %s", edges, text);
    end
  endtask

  // control outputs, every cycle from the first edge that resets
  always @(negedge gpu_clk) begin
    if (edges >= FIRST_RESET_EDGE) begin
      checks++;
      if ($isunknown(idx_ready)) fail($sformatf("idx_ready is %b", idx_ready));
      if ($isunknown(tile_valid)) fail($sformatf("tile_valid is %b", tile_valid));
      for (int c = 0; c < CORES; c++) begin
        if ($isunknown(disp_valid[c])) fail($sformatf("disp%0d_valid is %b", c, disp_valid[c]));
        if ($isunknown(ret_credit[c])) fail($sformatf("ret%0d_credit is %b", c, ret_credit[c]));
        if (disp_valid[c] === 1'b1 && $isunknown(disp_data[c])) begin
          fail($sformatf("disp%0d_data has unknown bits while valid: %h", c, disp_data[c]));
        end
      end
      if (tile_valid === 1'b1 && $isunknown(tile_data)) begin
        fail($sformatf("tile_data has unknown bits while valid (flags %b)", tile_data[511:510]));
      end
      if (edges <= last_reset_edge && (idx_ready !== 1'b0 || tile_valid !== 1'b0 || disp_valid !== '0 || ret_credit !== '0)) begin
        fail("a control output is not 0 in reset");
      end
    end
  end

  // Cores: answer the restart, grant 8 dispatch credits, give one credit back
  // for every beat taken and return both beats of every vertex.
  int restarts [CORES];
  int return_credits [CORES];
  int credits_to_grant [CORES];
  int answer_delay [CORES];
  bit beat_one [CORES];
  logic [10:0] vertex_slot [CORES][$];
  logic [31:0] vertex_index [CORES][$];
  int vertices_returned = 0;

  initial begin
    for (int c = 0; c < CORES; c++) begin
      restarts[c] = 0;
      return_credits[c] = 0;
      credits_to_grant[c] = 0;
      answer_delay[c] = -1;
      beat_one[c] = 1'b0;
      ret_data[c] = '0;
    end
  end

  always @(negedge gpu_clk) begin
    for (int c = 0; c < CORES; c++) begin
      disp_credit[c] = 1'b0;
      ret_valid[c] = 1'b0;
      ret_data[c] = '0;
      if (!gpu_rst_n) begin
        continue;
      end

      if (ret_credit[c] === 1'b1) begin
        return_credits[c]++;
      end

      if (disp_valid[c] === 1'b1 && disp_data[c][77] === 1'b1) begin
        restarts[c]++;
        answer_delay[c] = 3;
        return_credits[c] = 0;
        credits_to_grant[c] = 0;
        beat_one[c] = 1'b0;
        vertex_slot[c].delete();
        vertex_index[c].delete();
      end else if (disp_valid[c] === 1'b1) begin
        vertex_slot[c].push_back(disp_data[c][74:64]);
        vertex_index[c].push_back(disp_data[c][31:0]);
        if (disp_data[c][75] === 1'b1) begin
          vertex_slot[c].push_back(disp_data[c][74:64] + 11'd1);
          vertex_index[c].push_back(disp_data[c][63:32]);
        end
        credits_to_grant[c]++;
      end

      if (answer_delay[c] == 0) begin
        ret_valid[c] = 1'b1;
        ret_data[c][108] = 1'b1;
        credits_to_grant[c] = 8;
        answer_delay[c] = -1;
      end else begin
        if (answer_delay[c] > 0) begin
          answer_delay[c]--;
        end else if (credits_to_grant[c] > 0) begin
          disp_credit[c] = 1'b1;
          credits_to_grant[c]--;
        end
        if (vertex_slot[c].size() > 0 && return_credits[c] > 0) begin
          ret_valid[c] = 1'b1;
          ret_data[c][106:96] = vertex_slot[c][0];
          ret_data[c][107] = beat_one[c];
          ret_data[c][95:0] = {vertex_index[c][0] + 32'd7, vertex_index[c][0] + 32'd3, vertex_index[c][0]};
          return_credits[c]--;
          if (beat_one[c]) begin
            void'(vertex_slot[c].pop_front());
            void'(vertex_index[c].pop_front());
            vertices_returned++;
          end
          beat_one[c] = !beat_one[c];
        end
      end
    end
  end

  // Input: a configuration packet and a triangle list of 12 indices
  localparam int WORDS = 4;
  logic [127:0] word_data [WORDS];
  logic [WORDS-1:0] word_cfg = 4'b0001;
  logic [WORDS-1:0] word_last = 4'b1000;
  int word_number = 0;
  bit ready_seen = 1'b0;

  initial begin
    word_data[0] = {88'd0, 8'h5a, 8'hff, 2'd0, 6'd32, 2'd0, 6'd32, 6'd0, 2'd0};
    word_data[1] = {32'd103, 32'd102, 32'd101, 32'd100};
    word_data[2] = {32'd102, 32'd104, 32'd101, 32'd103};
    word_data[3] = {32'd105, 32'd106, 32'd100, 32'd104};
  end

  always @(negedge gpu_clk) begin
    if (idx_valid && ready_seen) begin
      word_number++;
    end
    ready_seen = (idx_ready === 1'b1);
    if (gpu_rst_n && word_number < WORDS) begin
      idx_valid = 1'b1;
      idx_data = word_data[word_number];
      idx_cfg = word_cfg[word_number];
      idx_last = word_last[word_number];
      idx_keep = word_cfg[word_number] ? 4'b0000 : 4'b1111;
    end else begin
      idx_valid = 1'b0;
      idx_data = '0;
      idx_cfg = 1'b0;
      idx_last = 1'b0;
      idx_keep = '0;
    end
  end

  // Tiler: every word is taken
  int words_taken = 0;
  bit draw_ended = 1'b0;

  always @(negedge gpu_clk) begin
    if (tile_valid === 1'b1 && tile_ready) begin
      words_taken++;
      if (tile_data[511] === 1'b1) begin
        draw_ended = 1'b1;
      end
    end
  end

  // end of run
  initial begin
    int links_restarted;
    wait (draw_ended || edges >= MAX_EDGES);
    repeat (200) @(negedge gpu_clk);
    links_restarted = 0;
    for (int c = 0; c < CORES; c++) begin
      links_restarted += (restarts[c] > 0);
    end
    $display("XCHECK edges %0d, cycles checked %0d, restarted links %0d, words in %0d, vertices returned %0d, tiler words %0d",
             edges, checks, links_restarted, word_number, vertices_returned, words_taken);
    if (links_restarted != CORES) fail($sformatf("only %0d of %0d links sent a restart beat", links_restarted, CORES));
    if (!draw_ended || words_taken != 4) fail($sformatf("the draw did not finish: %0d tiler words, expected 4", words_taken));
    if (errors == 0 && checks > 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("XCHECK FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
