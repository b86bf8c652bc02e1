// Tiler side of the output link: tile_ready patterns and word capture
package gwd_tiler_model_pkg;

  import gwd_tb_pkg::*;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_NEVER = 3;

  class gwd_tiler_model;

    int mode = READY_ALWAYS;
    int percent = 50;
    int burst_on_max = 40;
    int burst_off_max = 40;

    bit ready = 1'b1;
    int burst_left = 0;
    bit burst_on = 1'b1;

    // word seen at the last falling edge
    bit last_valid = 1'b0;
    bit last_taken = 1'b0;
    logic [511:0] last_data = '0;
    longint offer_start = 0;

    // capture for the scoreboard
    bit captured = 1'b0;
    logic [511:0] captured_data = '0;
    longint captured_offer = 0;
    int words = 0;

    function bit next_ready();
      case (mode)
        READY_ALWAYS: return 1'b1;
        READY_RANDOM: return chance(percent);
        READY_NEVER: return 1'b0;
        default: begin
          if (burst_left <= 0) begin
            burst_on = !burst_on;
            burst_left = random_range(1, burst_on ? burst_on_max : burst_off_max);
          end
          burst_left--;
          return burst_on;
        end
      endcase
    endfunction

    // one cycle, seen at the falling edge; ready is driven for the next edge
    function void step(logic valid, logic [511:0] data);
      captured = 1'b0;

      if (valid !== 1'b0 && valid !== 1'b1) begin
        fail($sformatf("tile_valid is %b", valid));
        valid = 1'b0;
      end

      if (last_valid && !last_taken && !near_reset()) begin
        if (!valid)
          fail("tile_valid fell before the tiler took the word");
        else if (data !== last_data)
          fail($sformatf("tile_data changed while offered: header %h became %h", last_data[511:480],
                         data[511:480]));
      end

      if (valid && (!last_valid || last_taken))
        offer_start = cycle;

      ready = next_ready();

      if (valid && ready) begin
        captured = 1'b1;
        captured_data = data;
        captured_offer = offer_start;
        words++;
      end

      last_valid = valid;
      last_taken = valid && ready;
      last_data = data;
    endfunction

  endclass

endpackage
