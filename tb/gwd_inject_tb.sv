// Unit bench of injection: gwd_inject with gwd_primq and the banks, filled through gwd_return
module gwd_inject_tb;

  import gwd_pkg::*;

  localparam int LATENCY_LIMIT = 5;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

  // return path, used to fill the banks
  logic [CORES-1:0] ret_valid = '0;
  logic [CORES-1:0][RET_ANSWER:0] ret_data = '0;
  logic [CORES-1:0] ret_credit;
  logic [CORES-1:0] link_up = '0;
  logic [CORES-1:0] answer;
  logic [CORES-1:0] vtx_returned;
  logic [BANKS-1:0][CORES-1:0] wr_request;
  logic [CORES-1:0][ROW_BITS-1:0] head_row;
  logic [CORES-1:0] head_beat;
  logic [CORES-1:0][RET_SLOT-1:0] head_payload;
  logic [BANKS-1:0][CORES-1:0] wr_grant;

  // batch side
  logic clr_valid = 1'b0;
  logic [BB-1:0] clr_batch = '0;
  logic [BB-1:0] chk_batch = '0;
  logic [BANKS-1:0][3:0] chk_ready;
  logic [7:0] pq_wr_en = '0;
  logic [7:0][7:0] pq_wr_row = '0;
  logic [7:0][ENTRY_BITS-1:0] pq_wr_data = '0;
  logic iq_valid = 1'b0;
  logic [BB-1:0] iq_batch = '0;
  logic [5:0] iq_prims = '0;
  logic iq_eod = 1'b0;
  logic [7:0] iq_tag = '0;
  logic iq_take;
  logic done_valid;
  logic [BB-1:0] done_batch;

  // injector to queue and banks
  logic pq_rd_valid;
  logic [BB-1:0] pq_rd_batch;
  logic [4:0] pq_rd_prim;
  logic pq_rd_ready;
  logic [ENTRY_BITS-1:0] pq_rd_data;
  logic [2:0][ROW_BITS-1:0] hc_row;
  logic [BANKS-1:0][2:0] hc_ready;
  logic [BANKS-1:0] bank_rd_valid;
  logic [BANKS-1:0][ROW_BITS-1:0] bank_rd_row;
  logic [BANKS-1:0] bank_rd_stall;
  logic [BANKS-1:0][VERTEX_BITS-1:0] bank_rd_data;

  // tiler
  logic tile_valid;
  logic tile_ready = 1'b1;
  logic [TILE_BITS-1:0] tile_data;

  gwd_return u_return (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .ret_valid    (ret_valid),
    .ret_data     (ret_data),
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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    gwd_bank u_bank (
      .clk          (clk),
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

  gwd_primq u_primq (
    .clk        (clk),
    .rst        (rst),
    .pq_wr_en   (pq_wr_en),
    .pq_wr_row  (pq_wr_row),
    .pq_wr_data (pq_wr_data),
    .rd_valid   (pq_rd_valid),
    .rd_batch   (pq_rd_batch),
    .rd_prim    (pq_rd_prim),
    .rd_ready   (pq_rd_ready),
    .rd_data    (pq_rd_data)
  );

  gwd_inject u_inject (
    .clk           (clk),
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

  initial
    forever begin
      #0.476;
      clk = !clk;
    end

  // expected tiler words
  typedef struct {
    bit no_prim;
    logic [10:0] slot [3];
    int prim_num;
    logic [7:0] tag;
    bit draw_end;
  } word_t;

  word_t expected [$];
  int batches_sent [$];
  int errors = 0;
  longint cycle = 0;
  int credits [CORES] = '{default: 0};
  int next_port = 0;
  int words = 0;
  longint last_word_cycle = -1;
  longint first_offer = -1;
  bit last_valid = 1'b0;
  bit last_taken = 1'b0;
  int prim_count = 0;
  int ready_percent = 100;
  bit sustained = 1'b0;
  int gaps = 0;

  // planned returns, tiler plan and stall watchdog
  localparam int STALL_LIMIT = 100;

  typedef struct {
    logic [10:0] slot;
    longint due;
  } return_t;

  return_t return_plan [$];
  int beat_one [CORES] = '{default: -1};
  longint returned [int];
  bit ready_plan [$];
  bit watch = 1'b0;
  bit stalled = 1'b0;
  int stall = 0;
  int worst_stall = 0;
  int ring = 0;
  int plan_start = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("UNIT FAIL inject cycle %0d: %s", cycle, message);
  endfunction

  function automatic logic [31:0] vertex_value(logic [10:0] slot, int field);
    return gwd_tb_pkg::vertex_field({21'h0a5a5a, slot}, field);
  endfunction

  function automatic logic [VERTEX_BITS-1:0] vertex_record(logic [10:0] slot);
    return gwd_tb_pkg::vertex_record({21'h0a5a5a, slot});
  endfunction

  int expected_batch = -1;
  int expected_prim = -1;

  function automatic void check_word(logic [TILE_BITS-1:0] data);
    word_t want;
    if (expected.size() == 0) begin
      fail($sformatf("tiler word with nothing expected (header %h)", data[511:480]));
      return;
    end
    want = expected.pop_front();
    expected_batch = want.slot[0][10:5];
    expected_prim = want.prim_num;
    if (data[509:504] !== 6'd0 || data[503:496] !== want.tag || data[510] !== want.no_prim ||
        data[511] !== want.draw_end)
      fail($sformatf("word %0d header %h, expected tag %h no_prim %b draw_end %b prim_num %0d",
                     words, data[511:480], want.tag, want.no_prim, want.draw_end, want.prim_num));
    if (want.no_prim) begin
      if (data[495:0] !== '0)
        fail($sformatf("word %0d: no_prim word with nonzero vertices or prim_num", words));
      return;
    end
    if (data[495:480] !== want.prim_num[15:0])
      fail($sformatf("word %0d prim_num %0d, expected %0d", words, data[495:480], want.prim_num));
    for (int v = 0; v < 3; v++)
      if (data[160 * v +: 160] !== vertex_record(want.slot[v]))
        fail($sformatf("word %0d vertex %0d: expected slot %h, seen x %h", words, v,
                       want.slot[v], data[160 * v +: 32]));
  endfunction

  // Outputs are sampled and inputs set at the falling edge.
  task automatic step();
    @(negedge clk);
    cycle++;
    ret_valid = '0;
    clr_valid = 1'b0;
    pq_wr_en = '0;
    for (int c = 0; c < CORES; c++)
      if (ret_credit[c] === 1'b1)
        credits[c]++;

    if (iq_take === 1'b1) begin
      if (!iq_valid)
        fail("iq_take without a descriptor");
      iq_valid = 1'b0;
    end

    // A batch of no primitive is done at once, so it may pass the one before.
    if (done_valid === 1'b1) begin
      int found;
      found = -1;
      foreach (batches_sent[i])
        if (found < 0 && batches_sent[i] == done_batch)
          found = i;
      if (found < 0)
        fail($sformatf("done pulse for batch %0d, which is not outstanding", done_batch));
      else
        batches_sent.delete(found);
    end

    // ready for the coming edge, where the offered word moves if both are 1
    tile_ready = ($urandom % 100) < ready_percent;
    if (watch && ready_plan.size() > 0 && words >= plan_start)
      tile_ready = ready_plan.pop_front();
    if (watch)
      watchdog();
    if (last_valid && !last_taken && tile_valid !== 1'b1)
      fail("tile_valid fell before the word was taken");
    if (tile_valid === 1'b1 && (!last_valid || last_taken) && first_offer < 0)
      first_offer = cycle;
    if (tile_valid === 1'b1 && tile_ready) begin
      check_word(tile_data);
      if (sustained && last_word_cycle >= 0 && cycle != last_word_cycle + 1) begin
        gaps++;
        $display("unit inject: %0d idle cycles before word %0d (batch %0d, primitive %0d)",
                 cycle - last_word_cycle - 1, words, expected_batch, expected_prim);
      end
      words++;
      last_word_cycle = cycle;
    end
    last_valid = tile_valid === 1'b1;
    last_taken = tile_valid === 1'b1 && tile_ready;
    drive_returns();
  endtask

  task automatic run(int count);
    repeat (count)
      step();
  endtask

  // one return beat of a slot's vertex
  function automatic void drive_beat(int port, logic [10:0] slot, bit beat);
    ret_valid[port] = 1'b1;
    ret_data[port] = '0;
    ret_data[port][RET_SLOT +: 11] = slot;
    ret_data[port][RET_BEAT] = beat;
    if (beat)
      ret_data[port][63:0] = {vertex_value(slot, gwd_tb_pkg::FIELD_W),
                              vertex_value(slot, gwd_tb_pkg::FIELD_Z)};
    else
      ret_data[port][95:0] = {vertex_value(slot, gwd_tb_pkg::FIELD_ATTR),
                              vertex_value(slot, gwd_tb_pkg::FIELD_Y),
                              vertex_value(slot, gwd_tb_pkg::FIELD_X)};
    credits[port]--;
  endfunction

  // both beats of one vertex on the next port that has two credits
  task automatic return_vertex(logic [10:0] slot);
    int port;
    for (int wait_cycles = 0; wait_cycles < 500; wait_cycles++) begin
      port = -1;
      for (int i = 0; i < CORES; i++)
        if (port < 0 && credits[(next_port + i) % CORES] >= 2)
          port = (next_port + i) % CORES;
      if (port >= 0)
        break;
      step();
    end
    if (port < 0) begin
      fail("no return credit for 500 cycles");
      return;
    end
    next_port = (port + 1) % CORES;
    drive_beat(port, slot, 1'b0);
    step();
    drive_beat(port, slot, 1'b1);
  endtask

  // Planned returns that are due go out on free ports with two credits, beat 1
  // in the cycle after beat 0, as a core sends them.
  function automatic void drive_returns();
    bit busy [CORES];
    for (int c = 0; c < CORES; c++) begin
      busy[c] = 1'b0;
      if (beat_one[c] >= 0) begin
        drive_beat(c, 11'(beat_one[c]), 1'b1);
        returned[beat_one[c]] = cycle;
        beat_one[c] = -1;
        busy[c] = 1'b1;
      end
    end
    for (int i = 0; i < return_plan.size();) begin
      int port;
      if (return_plan[i].due > cycle) begin
        i++;
        continue;
      end
      port = -1;
      for (int k = 0; k < CORES; k++)
        if (port < 0 && !busy[(next_port + k) % CORES] && credits[(next_port + k) % CORES] >= 2)
          port = (next_port + k) % CORES;
      if (port < 0)
        break;
      next_port = (port + 1) % CORES;
      drive_beat(port, return_plan[i].slot, 1'b0);
      beat_one[port] = int'(return_plan[i].slot);
      busy[port] = 1'b1;
      return_plan.delete(i);
    end
  endfunction

  // A word is due once its three vertices are back. The watchdog counts the
  // cycles of tile_ready at 1 in which a due word does not move.
  function automatic bit word_due();
    if (expected.size() == 0)
      return 1'b0;
    if (expected[0].no_prim)
      return 1'b1;
    for (int v = 0; v < 3; v++)
      if (!returned.exists(int'(expected[0].slot[v])))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void watchdog();
    if (tile_valid === 1'b1 && tile_ready) begin
      stall = 0;
    end else if (tile_ready && word_due()) begin
      stall++;
      if (stall > worst_stall)
        worst_stall = stall;
      if (stall == STALL_LIMIT && !stalled) begin
        stalled = 1'b1;
        fail($sformatf("tiler stream stopped: primitive %0d of tag %h due, no word in %0d cycles of tile_ready, %0d words missing",
                       expected[0].prim_num, expected[0].tag, STALL_LIMIT, expected.size()));
      end
    end
  endfunction

  function automatic logic [10:0] slot_of(int batch, int vertex);
    return {6'(batch), 5'(vertex)};
  endfunction

  // primitive entries of one batch, then its descriptor once every entry is written
  task automatic send_batch(int batch, logic [10:0] prims [$][3], bit eod, logic [7:0] tag,
                            int gap = 0);
    write_entries(batch, prims);
    offer(batch, prims, eod, tag, gap);
  endtask

  task automatic write_entries(int batch, logic [10:0] prims [$][3]);
    int p;
    p = 0;
    while (p < prims.size()) begin
      for (int k = 0; k < 8 && p < prims.size(); k++) begin
        pq_wr_en[p % 8] = 1'b1;
        pq_wr_row[p % 8] = {6'(batch), 2'(p / 8)};
        pq_wr_data[p % 8] = {p == prims.size() - 1, prims[p][2], prims[p][1], prims[p][0]};
        p++;
      end
      step();
    end
  endtask

  task automatic offer(int batch, logic [10:0] prims [$][3], bit eod, logic [7:0] tag, int gap);
    for (int i = 0; i < 500 && iq_valid; i++)
      step();
    if (iq_valid)
      fail($sformatf("descriptor of batch %0d never taken", iq_batch));
    run(gap);
    iq_valid = 1'b1;
    iq_batch = BB'(batch);
    iq_prims = 6'(prims.size());
    iq_eod = eod;
    iq_tag = tag;
    batches_sent.push_back(batch);
    foreach (prims[i]) begin
      word_t word;
      word.no_prim = 1'b0;
      word.slot = prims[i];
      word.prim_num = prim_count;
      word.tag = tag;
      word.draw_end = eod && i == prims.size() - 1;
      expected.push_back(word);
      prim_count = word.draw_end ? 0 : prim_count + 1;
    end
    if (eod && prims.size() == 0) begin
      word_t word;
      word.no_prim = 1'b1;
      word.slot = '{default: '0};
      word.prim_num = 0;
      word.tag = tag;
      word.draw_end = 1'b1;
      expected.push_back(word);
      prim_count = 0;
    end
  endtask

  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((expected.size() > 0 || batches_sent.size() > 0 || iq_valid) && waited < limit) begin
      step();
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("not drained: %0d words and %0d done pulses missing", expected.size(),
                     batches_sent.size()));
      expected.delete();
      batches_sent.delete();
      prim_count = 0;
    end
    run(8);
  endtask

  // reset of the bench and the units, clearing every ready bit
  task automatic restart();
    rst = 1'b1;
    iq_valid = 1'b0;
    watch = 1'b0;
    expected.delete();
    batches_sent.delete();
    return_plan.delete();
    ready_plan.delete();
    beat_one = '{default: -1};
    prim_count = 0;
    repeat (6) begin
      last_valid = 1'b0;
      step();
    end
    credits = '{default: 0};
    rst = 1'b0;
    run(30);
    ring = 0;
  endtask

  // One draw of distinct indices, cut into batches by vertex and primitive
  // limits as the batch unit does. Every batch is cleared and its entries are
  // written first, then the descriptors go in back to back. The vertices of
  // batch b come back delay + b / 2 cycles after the descriptors start, in
  // order, or at random within spread cycles after delay. The tiler follows
  // ready_plan once plan_after words of the draw have left. A stopped stream
  // ends the draw with a reset.
  task automatic stall_draw(bit strip, int indices, int vertex_limit, int prim_limit,
                            logic [7:0] tag, int delay, int spread, int plan_after,
                            output int planned, output int delivered);
    logic [10:0] prims [$][3];
    int prim_batch [$];
    int vertices [$];
    int prims_in [$];
    logic [10:0] recent [$];
    int batches;
    int open;
    int prims_before;
    int waited;

    batches = 0;
    open = -1;
    for (int k = 0; k < indices; k++) begin
      logic [10:0] slot;
      logic [10:0] prim [3];
      bit made;
      if (open < 0) begin
        open = batches;
        batches++;
        vertices.push_back(0);
        prims_in.push_back(0);
      end
      slot = {6'((ring + open) % 64), 5'(vertices[open])};
      vertices[open]++;
      made = 1'b0;
      if (strip && k >= 2) begin
        prim = k % 2 == 0 ? '{recent[0], recent[1], slot} : '{recent[1], recent[0], slot};
        made = 1'b1;
      end else if (!strip && k % 3 == 2) begin
        prim = '{recent[0], recent[1], slot};
        made = 1'b1;
      end
      if (made) begin
        prims.push_back(prim);
        prim_batch.push_back(open);
        prims_in[open]++;
      end
      recent.push_back(slot);
      if (recent.size() > 2)
        void'(recent.pop_front());
      if (vertices[open] >= vertex_limit || prims_in[open] >= prim_limit)
        open = -1;
    end

    // ready bits cleared and entries written
    returned.delete();
    for (int b = 0; b < batches; b++) begin
      clr_valid = 1'b1;
      clr_batch = BB'((ring + b) % 64);
      step();
    end
    for (int b = 0; b < batches; b++) begin
      logic [10:0] batch_prims [$][3];
      foreach (prims[p])
        if (prim_batch[p] == b)
          batch_prims.push_back(prims[p]);
      write_entries((ring + b) % 64, batch_prims);
    end

    // descriptors back to back, with the returns planned
    prims_before = words;
    plan_start = words + plan_after;
    stall = 0;
    stalled = 1'b0;
    watch = 1'b1;
    for (int b = 0; b < batches; b++)
      for (int v = 0; v < vertices[b]; v++)
        return_plan.push_back('{{6'((ring + b) % 64), 5'(v)},
                                cycle + delay + (spread > 0 ? $urandom % spread : b / 2)});
    for (int b = 0; b < batches && !stalled; b++) begin
      logic [10:0] batch_prims [$][3];
      foreach (prims[p])
        if (prim_batch[p] == b)
          batch_prims.push_back(prims[p]);
      for (int i = 0; i < 500 && iq_valid && !stalled; i++)
        step();
      if (stalled)
        break;
      offer((ring + b) % 64, batch_prims, b == batches - 1, tag, 0);
    end

    waited = 0;
    while (!stalled && waited < 3000 &&
           (expected.size() > 0 || batches_sent.size() > 0 || iq_valid || return_plan.size() > 0)) begin
      step();
      waited++;
    end
    if (!stalled && waited >= 3000) begin
      stalled = 1'b1;
      fail($sformatf("draw of tag %h not finished in 3000 cycles", tag));
    end
    planned = prims.size() + (prims_in[batches - 1] == 0);
    delivered = words - prims_before;
    watch = 1'b0;
    ready_plan.delete();
    if (stalled)
      restart();
    else
      run(4);
    ring = (ring + batches) % 64;
  endtask

  // Three vertices of a batch in the given slots, the last one returned only
  // when the rest has left. Timed from the edge after which chk_ready shows
  // the last vertex ready to the edge after which its word is offered.
  task automatic probe(int batch, int v0, int v1, int v2, inout int worst);
    logic [10:0] prims [$][3];
    longint ready_seen;
    int latency;

    chk_batch = BB'(batch);
    for (int v = 0; v <= v2; v++)
      if (v != v2)
        return_vertex(slot_of(batch, v));
    step();
    for (int v = 1; v < v2; v++)
      if (v != v0 && v != v1)
        prims.push_back('{slot_of(batch, v), slot_of(batch, v), slot_of(batch, v)});
    prims.push_back('{slot_of(batch, v0), slot_of(batch, v1), slot_of(batch, v2)});
    send_batch(batch, prims, 1'b1, 8'(batch));
    for (int i = 0; i < 500 && expected.size() > 1; i++)
      step();
    run(30);

    first_offer = -1;
    return_vertex(slot_of(batch, v2));
    ready_seen = -1;
    for (int i = 0; i < 40 && expected.size() > 0; i++) begin
      step();
      if (ready_seen < 0 && chk_ready[v2 % 8][v2 / 8] === 1'b1)
        ready_seen = cycle;
    end
    latency = int'(first_offer - ready_seen);
    $display("unit inject: vertices %0d %0d %0d of batch %0d, ready to tiler %0d cycles", v0, v1,
             v2, batch, latency);
    if (ready_seen < 0 || first_offer < 0)
      fail($sformatf("probe on batch %0d never reached the tiler", batch));
    else if (latency > LATENCY_LIMIT)
      fail($sformatf("probe on batch %0d: %0d cycles from ready to the tiler, limit %0d", batch,
                     latency, LATENCY_LIMIT));
    if (latency > worst)
      worst = latency;
    drain(200);
  endtask

  initial begin
    int worst;
    logic [10:0] prims [$][3];

    run(6);
    rst = 1'b0;
    link_up = '1;
    run(30);
    worst = 0;

    // Batches go in ring order, as the batch unit hands them over. First a
    // no_prim word right behind a primitive on slot 0.
    for (int v = 0; v < 3; v++)
      return_vertex(slot_of(0, v));
    run(20);
    prims.delete();
    prims.push_back('{slot_of(0, 0), slot_of(0, 1), slot_of(0, 2)});
    send_batch(0, prims, 1'b0, 8'h33);
    prims.delete();
    send_batch(1, prims, 1'b1, 8'h33, 1);
    drain(200);

    // release to the tiler, three banks and one bank
    probe(2, 0, 1, 2, worst);
    probe(3, 0, 8, 16, worst);
    probe(4, 3, 11, 19, worst);
    probe(5, 5, 13, 29, worst);

    // one primitive a cycle: every vertex ready before the descriptors go in
    for (int batch = 6; batch < 10; batch++)
      for (int v = 0; v < 32; v++)
        return_vertex(slot_of(batch, v));
    run(40);
    sustained = 1'b1;
    last_word_cycle = -1;
    gaps = 0;
    for (int pass = 0; pass < 2; pass++)
      for (int batch = 6; batch < 10; batch++) begin
        prims.delete();
        for (int p = 0; p < 32; p++)
          if (batch % 2 == 0)
            prims.push_back('{slot_of(batch, (3 * p) % 32), slot_of(batch, (3 * p + 1) % 32),
                              slot_of(batch, (3 * p + 2) % 32)});
          else
            prims.push_back('{slot_of(batch, p % 30), slot_of(batch, p % 30 + 1),
                              slot_of(batch, p % 30 + 2)});
        if (pass == 0)
          write_entries(batch, prims);
        else
          offer(batch, prims, batch == 9, 8'h44, 0);
      end
    drain(400);
    sustained = 1'b0;
    $display("unit inject: 128 primitives with tile_ready held high, %0d gap cycles", gaps);
    if (gaps != 0)
      fail($sformatf("%0d gap cycles in a stream that should run at one primitive a cycle", gaps));

    // random tile_ready
    ready_percent = 60;
    for (int batch = 10; batch < 16; batch++) begin
      for (int v = 0; v < 20; v++)
        return_vertex(slot_of(batch, v));
      prims.delete();
      for (int p = 0; p < (batch % 3 == 0 ? 0 : 25); p++)
        prims.push_back('{slot_of(batch, $urandom % 20), slot_of(batch, $urandom % 20),
                          slot_of(batch, $urandom % 20)});
      send_batch(batch, prims, batch % 2 == 1, 8'(batch));
    end
    drain(1000);

    // an empty last batch of a draw offered in the cycle after the take
    ready_percent = 100;
    for (int v = 0; v < 3; v++)
      return_vertex(slot_of(16, v + 4));
    run(20);
    prims.delete();
    prims.push_back('{slot_of(16, 4), slot_of(16, 5), slot_of(16, 6)});
    send_batch(16, prims, 1'b0, 8'h66);
    prims.delete();
    send_batch(17, prims, 1'b1, 8'h66);
    drain(200);

    // tiler stalls against a full fetch window, from a fresh reset
    begin
      int planned;
      int delivered;
      int words_planned;
      int words_delivered;
      int stops;

      restart();
      worst_stall = 0;
      words_planned = 0;
      words_delivered = 0;
      stops = 0;

      // With every vertex in, the head check walks round a full window once
      // every 8 cycles, so 8 hold lengths put the release on each of its
      // positions. The hold starts after word 16, so that fewer than 8
      // primitives follow one that the check passes over, and no later
      // arrival brings the check round to it again.
      for (int hold = 4; hold < 12; hold++) begin
        repeat (hold)
          ready_plan.push_back(1'b0);
        ready_plan.push_back(1'b1);
        ready_plan.push_back(1'b0);
        ready_plan.push_back(1'b0);
        stall_draw(1'b1, 30, 2, 32, 8'(8'h70 + hold), 6, 0, 16, planned, delivered);
        words_planned += planned;
        words_delivered += delivered;
        stops += stalled;
      end
      $display("unit inject tiler stall, directed: 8 strips held after word 16, %0d of %0d words, %0d stops, longest wait %0d cycles (limit %0d)",
               words_delivered, words_planned, stops, worst_stall, STALL_LIMIT);

      // short random draws, a random tiler or late returns out of order
      worst_stall = 0;
      words_planned = 0;
      words_delivered = 0;
      stops = 0;
      for (int draw = 0; draw < 300; draw++) begin
        bit strip;
        int indices;
        int vertex_limit;
        int prim_limit;
        strip = 1'($urandom % 2);
        indices = 12 + $urandom % 28;
        vertex_limit = 1 + $urandom % 4;
        prim_limit = 1 + $urandom % 32;
        ready_percent = draw % 3 == 2 ? 100 : 50;
        if (draw % 3 == 0)
          stall_draw(strip, indices, vertex_limit, prim_limit, 8'(draw), 6, 0, 0, planned,
                     delivered);
        else
          stall_draw(strip, indices, vertex_limit, prim_limit, 8'(draw), 6 + $urandom % 20, 40, 0,
                     planned, delivered);
        words_planned += planned;
        words_delivered += delivered;
        stops += stalled;
      end
      ready_percent = 100;
      $display("unit inject tiler stall, random: 300 short draws, %0d of %0d words, %0d stops, longest wait %0d cycles (limit %0d)",
               words_delivered, words_planned, stops, worst_stall, STALL_LIMIT);
    end

    $display("unit inject: worst ready to tiler %0d cycles (limit %0d), %0d words", worst,
             LATENCY_LIMIT, words);
    if (errors == 0) begin
      $display("UNIT PASS inject");
    end else begin
      $display("UNIT FAIL inject: %0d errors", errors);
      $error("UNIT FAIL inject");
    end
    $finish;
  end

endmodule
