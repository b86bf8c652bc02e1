// In-order injection of primitives into the tiler. A cursor walks the batch descriptors and reads one
// primitive entry a cycle into an eight-deep fetch window, whose ready bits the head check reads ahead
// of the head. The four oldest primitives hold fetch-queue entries, and each of their vertices is read
// from its bank once its ready bit is seen, unless the previous primitive had the same slot. The oldest
// primitive goes to the tiler output register once its three vertices are in.
module gwd_inject
  import gwd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 iq_valid,
  input  logic [BB-1:0]                        iq_batch,
  input  logic [5:0]                           iq_prims,
  input  logic                                 iq_eod,
  input  logic [7:0]                           iq_tag,
  output logic                                 iq_take,
  output logic                                 done_valid,
  output logic [BB-1:0]                        done_batch,
  output logic                                 pq_rd_valid,
  output logic [BB-1:0]                        pq_rd_batch,
  output logic [4:0]                           pq_rd_prim,
  input  logic                                 pq_rd_ready,
  input  logic [ENTRY_BITS-1:0]                pq_rd_data,
  output logic [2:0][ROW_BITS-1:0]             hc_row,
  input  logic [BANKS-1:0][2:0]                hc_ready,
  output logic [BANKS-1:0]                     bank_rd_valid,
  output logic [BANKS-1:0][ROW_BITS-1:0]       bank_rd_row,
  input  logic [BANKS-1:0]                     bank_rd_stall,
  input  logic [BANKS-1:0][VERTEX_BITS-1:0]    bank_rd_data,
  output logic                                 tile_valid,
  input  logic                                 tile_ready,
  output logic [TILE_BITS-1:0]                 tile_data
);

  localparam int WINDOW = 8;
  localparam int WINDOW_BITS = 3;
  localparam int QUEUE = 4;
  localparam int QUEUE_BITS = 2;

  typedef struct packed {
    logic [2:0][SB-1:0] ptr;
    logic               last;
    logic               draw_end;
    logic               no_prim;
    logic               no_reuse;
    logic [7:0]         tag;
    logic [BB-1:0]      batch;
  } window_entry_t;

  typedef struct packed {
    logic [WINDOW_BITS-1:0]    window_index;
    logic [2:0][2:0]           bank;
    logic [2:0][ROW_BITS-1:0]  row;
    logic [2:0]                reuse;
    logic [2:0][1:0]           source;
    logic                      last;
    logic                      draw_end;
    logic                      no_prim;
    logic [7:0]                tag;
    logic [BB-1:0]             batch;
  } queue_entry_t;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
  end

  // descriptor cursor
  logic                   cursor_valid;
  logic [BB-1:0]          cursor_batch;
  logic [4:0]             cursor_last;
  logic [4:0]             cursor_next;
  logic                   cursor_eod;
  logic [7:0]             cursor_tag;
  logic                   forget;
  logic [WINDOW_BITS:0]   window_count;
  logic                   arrive_valid;
  logic                   space;
  logic                   cursor_issue;
  logic                   cursor_finish;
  logic                   cursor_free;
  logic                   empty_batch;
  logic                   take_prims;
  logic                   take_skip;
  logic                   take_end;
  logic                   take;
  logic                   skip_pending;
  logic [BB-1:0]          skip_batch;

  assign space = window_count + {3'b000, arrive_valid} < 4'(WINDOW);
  assign pq_rd_valid = cursor_valid && space;
  assign pq_rd_batch = cursor_batch;
  assign pq_rd_prim = cursor_next;
  assign cursor_issue = pq_rd_valid && pq_rd_ready;
  assign cursor_finish = cursor_issue && cursor_next == cursor_last;
  assign cursor_free = !cursor_valid || cursor_finish;
  assign empty_batch = iq_prims == '0;

  // a batch without primitives gives no entry read, only its done pulse and, at a draw end, a word
  assign take_prims = iq_valid && !empty_batch && cursor_free;
  assign take_skip = iq_valid && empty_batch && !iq_eod && cursor_free && !skip_pending;
  assign take_end = iq_valid && empty_batch && iq_eod && !cursor_valid && space && !skip_pending;

  // iq_take reports a take one cycle later, so the batch unit still offers the taken descriptor
  // in the cycle of the pulse and nothing is taken then
  assign take = !rst_q && !iq_take && (take_prims || take_skip || take_end);

  always_ff @(posedge clk) begin
    if (rst_q) begin
      iq_take <= 1'b0;
    end else begin
      iq_take <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      cursor_valid <= 1'b0;
      forget <= 1'b0;
    end else begin
      if (take && !empty_batch) begin
        cursor_valid <= 1'b1;
      end else if (cursor_finish) begin
        cursor_valid <= 1'b0;
      end
      if (take && empty_batch) begin
        forget <= 1'b1;
      end else if (cursor_issue) begin
        forget <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take && !empty_batch) begin
      cursor_batch <= iq_batch;
      cursor_last <= 5'(iq_prims - 6'd1);
      cursor_next <= '0;
      cursor_eod <= iq_eod;
      cursor_tag <= iq_tag;
    end else if (cursor_issue) begin
      cursor_next <= cursor_next + 5'd1;
    end
  end

  // item on its way into the window
  logic          arrive_no_prim;
  logic          arrive_no_reuse;
  logic          arrive_eod;
  logic [7:0]    arrive_tag;
  logic [BB-1:0] arrive_batch;
  window_entry_t fill_entry;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= cursor_issue || (take && empty_batch && iq_eod);
    end
  end

  always_ff @(posedge clk) begin
    arrive_no_prim <= !cursor_issue;
    arrive_no_reuse <= forget;
    arrive_eod <= cursor_issue ? cursor_eod : 1'b1;
    arrive_tag <= cursor_issue ? cursor_tag : iq_tag;
    arrive_batch <= cursor_issue ? cursor_batch : iq_batch;
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      fill_entry.ptr[k] = arrive_no_prim ? '0 : pq_rd_data[11 * k +: SB];
    end
    fill_entry.last = arrive_no_prim || pq_rd_data[ENTRY_END_OF_BATCH];
    fill_entry.draw_end = arrive_no_prim || (arrive_eod && pq_rd_data[ENTRY_END_OF_BATCH]);
    fill_entry.no_prim = arrive_no_prim;
    fill_entry.no_reuse = arrive_no_reuse;
    fill_entry.tag = arrive_tag;
    fill_entry.batch = arrive_batch;
  end

  // fetch window
  window_entry_t [WINDOW-1:0]  window_entry;
  logic [WINDOW-1:0]           window_valid;
  logic [WINDOW-1:0][2:0]      window_status;
  logic [WINDOW_BITS-1:0]      window_head;
  logic [WINDOW_BITS-1:0]      window_tail;
  logic                        pop;

  for (genvar i = 0; i < WINDOW; i++) begin : g_window
    logic          entry_clk;
    window_entry_t entry;

    gwd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((arrive_valid && window_tail == WINDOW_BITS'(i)) || rst_q),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= fill_entry;
    end

    assign window_entry[i] = entry;
  end

  // head check, one primitive a cycle, restarting at the last one found not ready
  logic                    check_valid;
  logic [WINDOW_BITS-1:0]  check_index;
  logic [2:0][SB-1:0]      check_ptr;
  logic                    last_check_valid;
  logic [WINDOW_BITS-1:0]  last_check_index;
  logic [2:0]              check_result;
  logic                    check_hit;
  logic                    restart;
  logic [WINDOW_BITS-1:0]  next_index;

  for (genvar k = 0; k < 3; k++) begin : g_check
    assign hc_row[k] = check_ptr[k][SB-1:3];
    assign check_result[k] = hc_ready[check_ptr[k][2:0]][k];
  end

  assign check_hit = check_valid && window_valid[check_index];
  assign restart = last_check_valid && window_valid[last_check_index] && window_status[last_check_index] != 3'b111;

  // the check falls behind the head only after primitives that needed no read
  always_comb begin
    if (restart) begin
      next_index = last_check_index;
    end else if (!window_valid[check_index]) begin
      next_index = check_index == window_tail ? check_index : window_head;
    end else if (!check_valid) begin
      next_index = check_index;
    end else if (window_valid[check_index + 1'b1]) begin
      next_index = check_index + 1'b1;
    end else begin
      next_index = check_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      check_valid <= 1'b0;
      check_index <= '0;
      last_check_valid <= 1'b0;
      last_check_index <= '0;
    end else begin
      check_valid <= window_valid[next_index];
      check_index <= next_index;
      last_check_valid <= check_valid;
      last_check_index <= check_index;
    end
  end

  always_ff @(posedge clk) begin
    check_ptr <= window_entry[next_index].ptr;
  end

  // window state
  always_ff @(posedge clk) begin
    if (rst_q) begin
      window_valid <= '0;
      window_head <= '0;
      window_tail <= '0;
      window_count <= '0;
    end else begin
      if (arrive_valid) begin
        window_valid[window_tail] <= 1'b1;
        window_tail <= window_tail + 1'b1;
      end
      if (pop) begin
        window_valid[window_head] <= 1'b0;
        window_head <= window_head + 1'b1;
      end
      if (arrive_valid && !pop) begin
        window_count <= window_count + 1'b1;
      end
      if (pop && !arrive_valid) begin
        window_count <= window_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (arrive_valid && window_tail == WINDOW_BITS'(i)) begin
        window_status[i] <= fill_entry.no_prim ? 3'b111 : 3'b000;
      end else if (check_hit && check_index == WINDOW_BITS'(i)) begin
        window_status[i] <= window_status[i] | check_result;
      end
    end
  end

  // fetch queue allocation in window order, with reuse of the previous primitive's slots
  logic [WINDOW_BITS-1:0]  alloc_index;
  logic [QUEUE_BITS:0]     queue_count;
  logic [QUEUE_BITS-1:0]   queue_head;
  logic [QUEUE_BITS-1:0]   queue_tail;
  logic                    allocate;
  window_entry_t           alloc_entry;
  logic [2:0]              alloc_status;
  queue_entry_t            alloc_fields;
  logic [2:0]              alloc_need;
  logic                    previous_valid;
  logic [2:0][SB-1:0]      previous_ptr;

  assign alloc_entry = window_entry[alloc_index];
  assign allocate = window_valid[alloc_index] && queue_count != 3'(QUEUE);
  assign alloc_status = window_status[alloc_index] | ((check_hit && check_index == alloc_index) ? check_result : 3'b000);

  always_comb begin
    alloc_fields.window_index = alloc_index;
    alloc_fields.last = alloc_entry.last;
    alloc_fields.draw_end = alloc_entry.draw_end;
    alloc_fields.no_prim = alloc_entry.no_prim;
    alloc_fields.tag = alloc_entry.tag;
    alloc_fields.batch = alloc_entry.batch;
    for (int j = 0; j < 3; j++) begin
      alloc_fields.bank[j] = alloc_entry.ptr[j][2:0];
      alloc_fields.row[j] = alloc_entry.ptr[j][SB-1:3];
      alloc_fields.reuse[j] = 1'b0;
      alloc_fields.source[j] = 2'd0;
      for (int k = 2; k >= 0; k--) begin
        if (previous_valid && !alloc_entry.no_reuse && alloc_entry.ptr[j] == previous_ptr[k]) begin
          alloc_fields.reuse[j] = 1'b1;
          alloc_fields.source[j] = 2'(k);
        end
      end
      alloc_need[j] = !alloc_entry.no_prim && !alloc_fields.reuse[j];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      alloc_index <= '0;
      previous_valid <= 1'b0;
    end else if (allocate) begin
      alloc_index <= alloc_index + 1'b1;
      if (!alloc_entry.no_prim) begin
        previous_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate && !alloc_entry.no_prim) begin
      previous_ptr <= alloc_entry.ptr;
    end
  end

  // fetch queue entries
  queue_entry_t [QUEUE-1:0]                    queue;
  logic [QUEUE-1:0]                            queue_valid;
  logic [QUEUE-1:0][2:0]                       need;
  logic [QUEUE-1:0][2:0]                       issued;
  logic [QUEUE-1:0][2:0]                       status;
  logic [QUEUE-1:0][2:0]                       arriving;
  logic [QUEUE-1:0][2:0][VERTEX_BITS-1:0]      fetched;
  logic [2:0]                                  arrival_valid;
  logic [2:0][2:0]                             arrival_bank;
  logic [2:0][QUEUE_BITS-1:0]                  arrival_entry;
  logic [2:0][VERTEX_BITS-1:0]                 arrival_data;
  logic [2:0]                                  grant;
  logic [2:0][QUEUE_BITS-1:0]                  winner_entry;

  for (genvar e = 0; e < QUEUE; e++) begin : g_queue
    logic         fields_clk;
    queue_entry_t fields;

    gwd_clock_gate u_gate (
      .clk         (clk),
      .enable      ((allocate && queue_tail == QUEUE_BITS'(e)) || rst_q),
      .test_enable (scan_en),
      .gclk        (fields_clk)
    );

    always_ff @(posedge fields_clk) begin
      fields <= alloc_fields;
    end

    assign queue[e] = fields;

    for (genvar j = 0; j < 3; j++) begin : g_vertex
      logic                   vertex_clk;
      logic [VERTEX_BITS-1:0] vertex;

      assign arriving[e][j] = arrival_valid[j] && arrival_entry[j] == QUEUE_BITS'(e);

      gwd_clock_gate u_gate (
        .clk         (clk),
        .enable      (arriving[e][j] || rst_q),
        .test_enable (scan_en),
        .gclk        (vertex_clk)
      );

      always_ff @(posedge vertex_clk) begin
        vertex <= arrival_data[j];
      end

      assign fetched[e][j] = vertex;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      queue_valid <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (allocate) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail <= queue_tail + 1'b1;
      end
      if (pop) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head <= queue_head + 1'b1;
      end
      if (allocate && !pop) begin
        queue_count <= queue_count + 1'b1;
      end
      if (pop && !allocate) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE; e++) begin
      for (int j = 0; j < 3; j++) begin
        if (allocate && queue_tail == QUEUE_BITS'(e)) begin
          need[e][j] <= alloc_need[j];
          issued[e][j] <= 1'b0;
          status[e][j] <= alloc_status[j];
        end else begin
          if (arriving[e][j]) begin
            need[e][j] <= 1'b0;
            issued[e][j] <= 1'b0;
          end else if (grant[j] && winner_entry[j] == QUEUE_BITS'(e)) begin
            issued[e][j] <= 1'b1;
          end
          if (check_hit && check_index == queue[e].window_index && check_result[j]) begin
            status[e][j] <= 1'b1;
          end
        end
      end
    end
  end

  // bank read scheduling, at most one read a cycle per bank and per vertex position
  logic [BANKS-1:0]                  bank_busy;
  logic [BANKS-1:0][1:0]             bank_position;
  logic [BANKS-1:0][QUEUE_BITS-1:0]  bank_entry;
  logic [BANKS-1:0]                  held;
  logic [BANKS-1:0]                  performed;
  logic [2:0]                        position_blocked;
  logic [2:0]                        found;
  logic [QUEUE-1:0][1:0]             rank;
  logic [QUEUE-1:0][2:0][BANKS-1:0]  bank_select;
  logic [QUEUE-1:0][2:0]             request;
  logic [QUEUE-1:0][2:0]             win;
  logic [2:0][BANKS-1:0]             winner_select;
  logic [2:0][1:0]                   winner_rank;
  logic [2:0][ROW_BITS-1:0]          winner_row;

  assign held = bank_busy & bank_rd_stall;
  assign performed = bank_busy & ~bank_rd_stall;

  // a read held by a write would land on its position bus together with a new one
  always_comb begin
    position_blocked = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 3; j++) begin
        if (held[b] && bank_position[b] == 2'(j)) begin
          position_blocked[j] = 1'b1;
        end
      end
    end
  end

  // requests per entry, in one-hot form so that the choice stays shallow
  always_comb begin
    for (int e = 0; e < QUEUE; e++) begin
      rank[e] = QUEUE_BITS'(e) - queue_head;
      for (int j = 0; j < 3; j++) begin
        for (int b = 0; b < BANKS; b++) begin
          bank_select[e][j][b] = queue[e].bank[j] == 3'(b);
        end
        request[e][j] = queue_valid[e] && need[e][j] && status[e][j] && !issued[e][j] && (bank_select[e][j] & held) == '0;
      end
    end
  end

  // oldest request of each position
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      found[j] = 1'b0;
      winner_select[j] = '0;
      winner_rank[j] = '0;
      winner_row[j] = '0;
      winner_entry[j] = '0;
      for (int e = 0; e < QUEUE; e++) begin
        win[e][j] = request[e][j];
        for (int older = 0; older < QUEUE; older++) begin
          if (older != e && request[older][j] && rank[older] < rank[e]) begin
            win[e][j] = 1'b0;
          end
        end
        found[j] = found[j] | win[e][j];
        winner_select[j] = winner_select[j] | ({BANKS{win[e][j]}} & bank_select[e][j]);
        winner_rank[j] = winner_rank[j] | ({2{win[e][j]}} & rank[e]);
        winner_row[j] = winner_row[j] | ({ROW_BITS{win[e][j]}} & queue[e].row[j]);
        winner_entry[j] = winner_entry[j] | ({QUEUE_BITS{win[e][j]}} & QUEUE_BITS'(e));
      end
    end
  end

  // the older primitive wins a bank that two positions ask for
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      grant[j] = found[j] && !position_blocked[j];
      for (int i = 0; i < 3; i++) begin
        if (i != j && found[i] && !position_blocked[i] && (winner_select[i] & winner_select[j]) != '0
            && (winner_rank[i] < winner_rank[j] || (winner_rank[i] == winner_rank[j] && i < j))) begin
          grant[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    bank_rd_valid = '0;
    bank_rd_row = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 3; j++) begin
        bank_rd_valid[b] = bank_rd_valid[b] | (grant[j] & winner_select[j][b]);
        bank_rd_row[b] = bank_rd_row[b] | ({ROW_BITS{grant[j] & winner_select[j][b]}} & winner_row[j]);
      end
    end
  end

  // copy of the banks' read registers and the arrivals per position
  always_ff @(posedge clk) begin
    if (rst_q) begin
      bank_busy <= '0;
    end else begin
      bank_busy <= bank_rd_valid | held;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 3; j++) begin
        if (grant[j] && winner_select[j][b]) begin
          bank_position[b] <= 2'(j);
          bank_entry[b] <= winner_entry[j];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      arrival_valid <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        arrival_valid[j] <= 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          if (performed[b] && bank_position[b] == 2'(j)) begin
            arrival_valid[j] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int j = 0; j < 3; j++) begin
        if (performed[b] && bank_position[b] == 2'(j)) begin
          arrival_bank[j] <= 3'(b);
          arrival_entry[j] <= bank_entry[b];
        end
      end
    end
  end

  for (genvar j = 0; j < 3; j++) begin : g_arrival
    assign arrival_data[j] = bank_rd_data[arrival_bank[j]];
  end

  // oldest primitive to the tiler output register
  queue_entry_t           head;
  logic                   head_complete;
  logic [15:0]            prim_count;
  logic [TILE_BITS-1:0]   word;

  assign head = queue[queue_head];

  always_comb begin
    head_complete = queue_valid[queue_head];
    for (int j = 0; j < 3; j++) begin
      if (need[queue_head][j] && !arriving[queue_head][j]) begin
        head_complete = 1'b0;
      end
    end
  end

  assign pop = head_complete && (tile_ready || !tile_valid);

  // each vertex comes from the previous word, the read landing now or the fetch queue
  always_comb begin
    word = '0;
    for (int j = 0; j < 3; j++) begin
      logic take_reuse;
      logic take_arrival;
      logic take_fetched;
      take_reuse = head.reuse[j] && !head.no_prim;
      take_arrival = arriving[queue_head][j] && !head.no_prim;
      take_fetched = !head.reuse[j] && !arriving[queue_head][j] && !head.no_prim;
      word[VERTEX_BITS * j +: VERTEX_BITS] = ({VERTEX_BITS{take_reuse}} & tile_data[VERTEX_BITS * head.source[j] +: VERTEX_BITS])
                                           | ({VERTEX_BITS{take_arrival}} & arrival_data[j])
                                           | ({VERTEX_BITS{take_fetched}} & fetched[queue_head][j]);
    end
    word[TILE_PRIM_NUM +: 16] = head.no_prim ? 16'd0 : prim_count;
    word[TILE_TAG +: 8] = head.tag;
    word[TILE_NO_PRIM] = head.no_prim;
    word[TILE_DRAW_END] = head.draw_end;
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      tile_valid <= 1'b0;
    end else if (tile_ready || !tile_valid) begin
      tile_valid <= head_complete;
    end
  end

  // tile_ready reaches this load enable late in the cycle, so the register has plain enables and no
  // clock gate, whose enable would be due before the earlier clock at the gate.
  always_ff @(posedge clk) begin
    if (rst_q) begin
      tile_data <= '0;
    end else if (pop) begin
      tile_data <= word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      prim_count <= '0;
    end else if (pop) begin
      if (head.draw_end) begin
        prim_count <= '0;
      end else begin
        prim_count <= prim_count + 16'd1;
      end
    end
  end

  // done pulses, a popped last primitive ahead of a batch without primitives
  logic          done_pop;
  logic [BB-1:0] done_pop_batch;

  always_ff @(posedge clk) begin
    if (rst_q) begin
      done_pop <= 1'b0;
      skip_pending <= 1'b0;
      done_valid <= 1'b0;
      done_batch <= '0;
    end else begin
      done_pop <= pop && head.last && !head.no_prim;
      if (take && empty_batch) begin
        skip_pending <= 1'b1;
      end else if (!done_pop) begin
        skip_pending <= 1'b0;
      end
      done_valid <= done_pop || skip_pending;
      done_batch <= done_pop ? done_pop_batch : skip_batch;
    end
  end

  always_ff @(posedge clk) begin
    done_pop_batch <= head.batch;
    if (take && empty_batch) begin
      skip_batch <= iq_batch;
    end
  end

endmodule
