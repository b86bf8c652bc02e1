// Expected tiler stream, built from the words taken on the index link
package gwd_scoreboard_pkg;

  import gwd_tb_pkg::*;

  localparam int TOPOLOGY_LIST = 0;
  localparam int TOPOLOGY_STRIP = 1;
  localparam int TOPOLOGY_FAN = 2;

  localparam int END_NO = 0;
  localparam int END_YES = 1;
  localparam int END_EITHER = 2;

  class expected_word;
    bit no_prim;
    logic [31:0] index [3];
    int prim_num;
    logic [7:0] tag;
    int end_mode;
    bit complete;
    int draw;
  endclass

  class gwd_scoreboard;

    expected_word expected [$];
    logic [511:0] received [$];
    longint received_offer [$];
    longint received_cycle [$];

    // configuration for the next draw, and the core mask
    int next_topology = TOPOLOGY_LIST;
    int next_vertex_limit = 32;
    int next_prim_limit = 32;
    logic [7:0] next_tag = 8'd0;
    logic [7:0] mask = 8'hff;

    // draw being taken
    bit draw_open = 1'b0;
    int draw_number = 0;
    int topology;
    int vertex_limit;
    int prim_limit;
    logic [7:0] tag;
    longint draw_start;
    logic [7:0] draw_mask;
    logic [31:0] positions [$];
    int prims = 0;
    expected_word last_prim;
    bit collision;
    bit in_draw [logic [31:0]];
    logic [31:0] low_owner [int];
    int field_draw [256];

    bit truncating = 1'b0;

    // statistics
    int words_matched = 0;
    int prims_matched = 0;
    int draws_ended = 0;
    int either_ends = 0;
    int either_split = 0;
    int exact_no_prim_ends = 0;
    bit record_cycles = 1'b0;
    longint prim_cycles [$];
    longint last_offer = -1;

    function new();
      foreach (field_draw[f])
        field_draw[f] = -1;
    endfunction

    // word taken at the next edge
    function void take(bit cfg, logic [127:0] data, logic [3:0] keep, bit last);
      if (cfg)
        take_config(data);
      else
        take_group(data, keep, last);
    endfunction

    function void take_config(logic [127:0] data);
      int value;
      if (draw_open)
        end_draw();

      next_topology = data[1:0] == 2'd3 ? TOPOLOGY_LIST : int'(data[1:0]);
      value = data[13:8];
      next_vertex_limit = (value == 0 || value > 32) ? 32 : value;
      value = data[21:16];
      next_prim_limit = (value == 0 || value > 32) ? 32 : value;
      next_tag = data[39:32];
      if (data[31:24] != 8'd0) begin
        mask = data[31:24];
        mask_change_cycle.push_back(cycle + 1);
        mask_change_value.push_back(mask);
      end
    endfunction

    function void take_group(logic [127:0] data, logic [3:0] keep, bit last);
      if (!draw_open)
        open_draw();
      for (int lane = 0; lane < 4; lane++) begin
        if (!keep[lane])
          break;
        add_index(data[32 * lane +: 32]);
      end
      if (last)
        end_draw();
    endfunction

    function void open_draw();
      draw_open = 1'b1;
      draw_number++;
      topology = next_topology;
      vertex_limit = next_vertex_limit;
      prim_limit = next_prim_limit;
      tag = next_tag;
      draw_start = cycle + 1;
      draw_mask = mask;
      positions.delete();
      prims = 0;
      last_prim = null;
      collision = 1'b0;
      in_draw.delete();
      low_owner.delete();
    endfunction

    function void add_index(logic [31:0] index);
      int k;
      logic [7:0] field;
      int low;

      index_taken[index] = 1'b1;
      if (!in_draw.exists(index)) begin
        in_draw[index] = 1'b1;
        draw_uses[index]++;
      end
      field = index[31:24];
      if (field_draw[field] != draw_number) begin
        field_draw[field] = draw_number;
        field_known[field] = 1'b1;
        field_start[field] = draw_start;
        field_mask[field] = draw_mask;
        field_tag[field] = tag;
        field_collision[field] = 1'b0;
      end

      // Two indices of one draw in one tag set can evict each other, and
      // then an index may be allocated twice in a batch.
      low = int'(index[6:0]);
      if (low_owner.exists(low)) begin
        if (low_owner[low] != index) begin
          collision = 1'b1;
          field_collision[low_owner[low][31:24]] = 1'b1;
        end
      end else begin
        low_owner[low] = index;
      end
      if (collision)
        field_collision[field] = 1'b1;

      k = positions.size();
      positions.push_back(index);
      case (topology)
        TOPOLOGY_STRIP:
          if (k >= 2) begin
            if (k % 2 == 0)
              add_prim(positions[k - 2], positions[k - 1], index);
            else
              add_prim(positions[k - 1], positions[k - 2], index);
          end
        TOPOLOGY_FAN:
          if (k >= 2)
            add_prim(positions[0], positions[k - 1], index);
        default:
          if (k % 3 == 2)
            add_prim(positions[k - 2], positions[k - 1], index);
      endcase
    endfunction

    function void add_prim(logic [31:0] a, logic [31:0] b, logic [31:0] c);
      expected_word word;
      if (last_prim != null) begin
        last_prim.end_mode = END_NO;
        last_prim.complete = 1'b1;
      end
      word = new();
      word.no_prim = 1'b0;
      word.index[0] = a;
      word.index[1] = b;
      word.index[2] = c;
      word.prim_num = prims % 65536;
      word.tag = tag;
      word.end_mode = END_NO;
      word.complete = 1'b0;
      word.draw = draw_number;
      expected.push_back(word);
      last_prim = word;
      prims++;
    endfunction

    function expected_word no_prim_word(logic [7:0] word_tag, int draw);
      expected_word word;
      word = new();
      word.no_prim = 1'b1;
      word.index[0] = 0;
      word.index[1] = 0;
      word.index[2] = 0;
      word.prim_num = 0;
      word.tag = word_tag;
      word.end_mode = END_YES;
      word.complete = 1'b1;
      word.draw = draw;
      return word;
    endfunction

    // Only a list can end on indices that form no primitive. Whether they
    // open a batch of their own decides the form of the end.
    function void end_draw();
      int n;
      bit last_has_prim;
      n = positions.size();
      if (prims == 0) begin
        expected.push_back(no_prim_word(tag, draw_number));
      end else if (topology != TOPOLOGY_LIST || n % 3 == 0) begin
        last_prim.end_mode = END_YES;
        last_prim.complete = 1'b1;
      end else if (exact_end(last_has_prim)) begin
        if (last_has_prim) begin
          last_prim.end_mode = END_YES;
        end else begin
          last_prim.end_mode = END_NO;
          expected.push_back(no_prim_word(tag, draw_number));
          exact_no_prim_ends++;
        end
        last_prim.complete = 1'b1;
      end else begin
        last_prim.end_mode = END_EITHER;
        last_prim.complete = 1'b1;
        either_ends++;
      end
      draw_open = 1'b0;
      draws_ended++;
    endfunction

    // Batches as primitive-limit cuts alone would form them. The new vertices
    // of a batch are at most its distinct indices when no two indices of the
    // draw share a tag set, else at most its lookups. If that bound stays
    // below the vertex limit in every batch, no vertex-limit cut can fall.
    function bit exact_end(output bit last_has_prim);
      bit seen [logic [31:0]];
      int lookups;
      int distinct;
      int bound;
      int worst;
      int in_batch;
      bit cut;

      lookups = 0;
      distinct = 0;
      worst = 0;
      in_batch = 0;
      cut = 1'b0;
      foreach (positions[k]) begin
        if (cut) begin
          bound = collision ? lookups : distinct;
          if (bound > worst)
            worst = bound;
          seen.delete();
          lookups = 0;
          distinct = 0;
          in_batch = 0;
          cut = 1'b0;
        end
        lookups++;
        if (!seen.exists(positions[k])) begin
          seen[positions[k]] = 1'b1;
          distinct++;
        end
        if (k % 3 == 2) begin
          in_batch++;
          if (in_batch == prim_limit)
            cut = 1'b1;
        end
      end
      bound = collision ? lookups : distinct;
      if (bound > worst)
        worst = bound;
      last_has_prim = in_batch > 0;
      return worst <= vertex_limit - 1;
    endfunction

    // word taken by the tiler
    function void receive(logic [511:0] data, longint offer);
      received.push_back(data);
      received_offer.push_back(offer);
      received_cycle.push_back(cycle + 1);
    endfunction

    function void check();
      while (received.size() > 0) begin
        if (expected.size() == 0) begin
          fail($sformatf("tile_data: word with no expected word (header %h, vertex 0 x %h)",
                         received[0][511:480], received[0][31:0]));
          pop_received();
          continue;
        end
        if (!expected[0].complete && !truncating)
          break;
        compare(received[0], expected[0]);
        last_offer = received_offer[0];
        if (record_cycles && !expected[0].no_prim)
          prim_cycles.push_back(received_cycle[0]);
        words_matched++;
        if (!expected[0].no_prim)
          prims_matched++;
        void'(expected.pop_front());
        pop_received();
      end
    endfunction

    function void pop_received();
      void'(received.pop_front());
      void'(received_offer.pop_front());
      void'(received_cycle.pop_front());
    endfunction

    function string describe(expected_word word);
      if (word.no_prim)
        return $sformatf("draw %0d no_prim word", word.draw);
      return $sformatf("draw %0d prim %0d (indices %h %h %h)", word.draw, word.prim_num,
                       word.index[0], word.index[1], word.index[2]);
    endfunction

    function void compare(logic [511:0] data, expected_word word);
      logic no_prim;
      logic draw_end;
      no_prim = data[510];
      draw_end = data[511];

      if (data[509:504] !== 6'd0)
        fail($sformatf("tile_data[509:504] = %b for %s", data[509:504], describe(word)));
      if (data[503:496] !== word.tag)
        fail($sformatf("tile_data draw_tag: expected %h, seen %h, for %s", word.tag,
                       data[503:496], describe(word)));

      if (word.no_prim) begin
        if (no_prim !== 1'b1 || draw_end !== 1'b1)
          fail($sformatf("tile_data: expected %s with draw_end, seen no_prim %b draw_end %b prim_num %0d x %h",
                         describe(word), no_prim, draw_end, data[495:480], data[31:0]));
        else if (data[495:0] !== '0)
          fail($sformatf("tile_data: %s carries nonzero vertices or prim_num", describe(word)));
        return;
      end

      if (no_prim !== 1'b0) begin
        fail($sformatf("tile_data: expected %s, seen a no_prim word (draw_end %b)", describe(word),
                       draw_end));
        return;
      end
      if (data[495:480] !== word.prim_num[15:0])
        fail($sformatf("tile_data prim_num: expected %0d, seen %0d, for %s", word.prim_num,
                       data[495:480], describe(word)));
      for (int v = 0; v < 3; v++) begin
        logic [159:0] want;
        logic [159:0] seen;
        want = vertex_record(word.index[v]);
        seen = data[160 * v +: 160];
        if (seen !== want)
          fail($sformatf("tile_data vertex %0d of %s: expected x %h y %h z %h w %h attr %h, seen x %h y %h z %h w %h attr %h",
                         v, describe(word), want[31:0], want[63:32], want[95:64], want[127:96],
                         want[159:128], seen[31:0], seen[63:32], seen[95:64], seen[127:96],
                         seen[159:128]));
      end

      if (!word.complete) begin
        if (draw_end !== 1'b0)
          fail($sformatf("tile_data: draw_end on %s before its draw ended", describe(word)));
        return;
      end
      case (word.end_mode)
        END_NO:
          if (draw_end !== 1'b0)
            fail($sformatf("tile_data: draw_end set on %s, which is not its draw's last word",
                           describe(word)));
        END_YES:
          if (draw_end !== 1'b1)
            fail($sformatf("tile_data: draw_end missing on %s, the last primitive of its draw",
                           describe(word)));
        default:
          if (draw_end === 1'b0) begin
            expected.insert(1, no_prim_word(word.tag, word.draw));
            either_split++;
          end
      endcase
    endfunction

    // The pin fell: from here the stream may stop anywhere.
    function void reset_fall();
      truncating = 1'b1;
    endfunction

    // The GWD is back from reset: drop what was in flight and start again from
    // the reset configuration.
    function void reset_rise();
      check();
      expected.delete();
      received.delete();
      received_offer.delete();
      received_cycle.delete();
      draw_open = 1'b0;
      last_prim = null;
      next_topology = TOPOLOGY_LIST;
      next_vertex_limit = 32;
      next_prim_limit = 32;
      next_tag = 8'd0;
      mask = 8'hff;
      mask_change_cycle.push_back(cycle + 1);
      mask_change_value.push_back(mask);
      truncating = 1'b0;
      draw_uses.delete();
      dispatch_count.delete();
    endfunction

    function bit done();
      return expected.size() == 0 && received.size() == 0 && !draw_open;
    endfunction

    // No hit crosses a draw, so a draw dispatches each of its indices at
    // least once, whatever the earlier draws held.
    function void final_check();
      foreach (draw_uses[index])
        if (!dispatch_count.exists(index) || dispatch_count[index] < draw_uses[index])
          fail($sformatf("index %h is in %0d draws but was dispatched %0d times, so a hit crossed a draw",
                         index, draw_uses[index],
                         dispatch_count.exists(index) ? dispatch_count[index] : 0));
      if (draw_open)
        fail("the run left a draw open");
      if (received.size() > 0)
        fail($sformatf("%0d tiler words never matched", received.size()));
      if (expected.size() > 0)
        fail($sformatf("%0d expected tiler words missing, the first is %s", expected.size(),
                       describe(expected[0])));
    endfunction

  endclass

endpackage
