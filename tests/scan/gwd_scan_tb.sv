// Scan shift through all 16 chains of a gwd netlist
`timescale 1ns/1ps

module gwd_scan_tb;

  localparam int CHAINS = 16;
  localparam int MARGIN = 16;
  localparam int MAX_CYCLES = 16384;
  localparam real PERIOD_NS = 10.0;

  // gwd ports
  logic         gpu_clk = 1'b0;
  logic         gpu_rst_n = 1'b1;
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
  logic         disp0_credit = 1'b0, disp1_credit = 1'b0, disp2_credit = 1'b0, disp3_credit = 1'b0;
  logic         disp4_credit = 1'b0, disp5_credit = 1'b0, disp6_credit = 1'b0, disp7_credit = 1'b0;
  logic         ret0_valid = 1'b0, ret1_valid = 1'b0, ret2_valid = 1'b0, ret3_valid = 1'b0;
  logic         ret4_valid = 1'b0, ret5_valid = 1'b0, ret6_valid = 1'b0, ret7_valid = 1'b0;
  logic [109:0] ret0_data = '0, ret1_data = '0, ret2_data = '0, ret3_data = '0;
  logic [109:0] ret4_data = '0, ret5_data = '0, ret6_data = '0, ret7_data = '0;
  logic         ret0_credit, ret1_credit, ret2_credit, ret3_credit;
  logic         ret4_credit, ret5_credit, ret6_credit, ret7_credit;
  logic         tile_valid;
  logic         tile_ready = 1'b0;
  logic [511:0] tile_data;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  gwd dut (.*);

  always #(PERIOD_NS / 2) gpu_clk = !gpu_clk;

  // chain table from the netlist trace
  int length [CHAINS];
  bit inverted [CHAINS];
  int longest;

  initial begin
    int value;
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", k), length[k]) ||
          !$value$plusargs($sformatf("chain%0d_inverted=%%d", k), value)) begin
        $fatal(1, "SCAN FAIL no length or polarity given for chain %0d", k);
      end
      inverted[k] = value[0];
      if (length[k] < 1) begin
        $fatal(1, "SCAN FAIL chain %0d has length %0d", k, length[k]);
      end
      longest = (length[k] > longest) ? length[k] : longest;
    end
  end

  // Bit shifted in at edge t is history[k][t]. After edge t the chain output
  // shows the bit of edge t - length + 1, inverted when the chain inverts.
  bit history [CHAINS][MAX_CYCLES];
  int first_one [CHAINS];
  logic flushed [CHAINS];
  int seen_length [CHAINS];
  int errors;
  int checked;

  task automatic check_outputs(int edge_number);
    for (int k = 0; k < CHAINS; k++) begin
      int source;
      logic expected;
      source = edge_number - length[k] + 1;
      if (source < 0) begin
        continue;
      end
      expected = history[k][source] ^ inverted[k];
      checked++;
      if (scan_out[k] !== expected) begin
        errors++;
        if (errors <= 20) begin
          $error("SCAN chain %0d after edge %0d: scan_out %b, expected %b", k, edge_number, scan_out[k], expected);
        end
      end
      if (seen_length[k] == 0 && first_one[k] >= 0 && scan_out[k] !== flushed[k]) begin
        seen_length[k] = edge_number - first_one[k] + 1;
      end
    end
  endtask

  initial begin
    int flush_cycles;
    int total;
    flush_cycles = 0;
    errors = 0;
    checked = 0;
    for (int k = 0; k < CHAINS; k++) begin
      first_one[k] = -1;
      seen_length[k] = 0;
    end
    #1;
    flush_cycles = longest + MARGIN;
    total = 2 * flush_cycles + MARGIN;
    if (total > MAX_CYCLES) begin
      $fatal(1, "SCAN FAIL chains of %0d flops need more than %0d cycles", longest, MAX_CYCLES);
    end

    // Flush zeros, then a random word with its first bit set, so the first
    // one seen at each output gives the chain length.
    for (int t = 0; t <= total; t++) begin
      @(negedge gpu_clk);
      if (t > 0) begin
        check_outputs(t - 1);
      end
      if (t == total) begin
        break;
      end
      for (int k = 0; k < CHAINS; k++) begin
        if (t < flush_cycles) begin
          history[k][t] = 1'b0;
        end else if (t == flush_cycles) begin
          history[k][t] = 1'b1;
          first_one[k] = t;
          flushed[k] = scan_out[k];
        end else begin
          history[k][t] = $urandom_range(1);
        end
        scan_in[k] = history[k][t];
      end
    end

    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %2d length %4d inverted %0d seen %4d", k, length[k], inverted[k], seen_length[k]);
      if (seen_length[k] != length[k]) begin
        errors++;
        $error("SCAN chain %0d: the first one came out after %0d edges, the trace gives %0d", k, seen_length[k], length[k]);
      end
    end
    $display("SCAN cycles %0d, outputs checked %0d, errors %0d", total, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
