// Unit bench of the return path: gwd_return with its eight banks
module gwd_return_tb;

  import gwd_pkg::*;

  localparam int LATENCY_LIMIT = 6;
  localparam int CREDIT_LATENCY = 3;
  localparam int BURST_BEATS = 200;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic scan_en = 1'b0;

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

  logic clr_valid [BANKS] = '{default: 1'b0};
  logic [BB-1:0] clr_batch [BANKS] = '{default: '0};
  logic [BB-1:0] chk_batch [BANKS] = '{default: '0};
  logic [3:0] chk_ready [BANKS];
  logic [2:0] hc_ready [BANKS];
  logic rd_stall [BANKS];
  logic [VERTEX_BITS-1:0] rd_data [BANKS];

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
      .clr_valid    (clr_valid[b]),
      .clr_batch    (clr_batch[b]),
      .chk_batch    (chk_batch[b]),
      .chk_ready    (chk_ready[b]),
      .hc_row       ('0),
      .hc_ready     (hc_ready[b]),
      .rd_valid     (1'b0),
      .rd_row       ('0),
      .rd_stall     (rd_stall[b]),
      .rd_data      (rd_data[b])
    );
  end

  initial
    forever begin
      #0.476;
      clk = !clk;
    end

  int errors = 0;
  longint cycle = 0;
  int credits [CORES] = '{default: 0};
  int credit_pulses [CORES] = '{default: 0};
  int beats_sent [CORES] = '{default: 0};
  int returned [CORES] = '{default: 0};
  int answers [CORES] = '{default: 0};
  int freed [CORES] = '{default: 0};
  int worst = 0;
  int held_peak [CORES] = '{default: 0};

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("UNIT FAIL return cycle %0d: %s", cycle, message);
  endfunction

  // the ready bit of a slot as the banks report it for the checked batch
  function automatic logic slot_ready(logic [10:0] slot);
    return chk_ready[slot[2:0]][slot[4:3]];
  endfunction

  // Outputs are sampled and inputs set at the falling edge. Credit pulses,
  // FIFO pops and vertex counts are taken every cycle.
  task automatic step();
    int held;
    @(negedge clk);
    cycle++;
    ret_valid = '0;
    ret_data = '0;
    foreach (clr_valid[b])
      clr_valid[b] = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      for (int b = 0; b < BANKS; b++)
        if (wr_grant[b][c] === 1'b1)
          freed[c]++;
      if (ret_credit[c] === 1'b1) begin
        credits[c]++;
        credit_pulses[c]++;
        if (!link_up[c])
          fail($sformatf("ret_credit %0d while the link is down", c));
        if (credits[c] > RET_FIFO_DEPTH)
          fail($sformatf("ret_credit %0d: %0d credits held, FIFO has %0d", c, credits[c],
                         RET_FIFO_DEPTH));
      end
      if (vtx_returned[c] === 1'b1)
        returned[c]++;
      if (answer[c] === 1'b1)
        answers[c]++;

      // Credits in hand plus beats not yet out of the FIFO must never pass
      // the FIFO depth, or a fast core could overrun it.
      held = credits[c] + beats_sent[c] - freed[c];
      if (held > held_peak[c])
        held_peak[c] = held;
      if (held > RET_FIFO_DEPTH)
        fail($sformatf("port %0d: %0d credits held plus beats in flight, FIFO has %0d", c, held,
                       RET_FIFO_DEPTH));
    end
  endtask

  task automatic run(int count);
    repeat (count)
      step();
  endtask

  function automatic logic [RET_ANSWER:0] beat(logic [10:0] slot, bit second);
    logic [RET_ANSWER:0] data;
    data = '0;
    data[RET_SLOT +: 11] = slot;
    data[RET_BEAT] = second;
    data[95:0] = second ? {32'h0, ~slot, 21'h0, slot, 21'h1} : {slot, 21'h2, slot, 21'h3, slot, 21'h4};
    return data;
  endfunction

  // a beat on one port, which costs a credit
  task automatic send(int core, logic [10:0] slot, bit second);
    if (credits[core] <= 0)
      fail($sformatf("bench bug: no credit on port %0d", core));
    ret_valid[core] = 1'b1;
    ret_data[core] = beat(slot, second);
    credits[core]--;
    beats_sent[core]++;
  endtask

  // Beat 0 and beat 1 of one vertex with the window otherwise quiet. The
  // latency runs from the edge that samples beat 1 at the port to the edge
  // after which chk_ready shows the bit.
  task automatic probe(int core, logic [10:0] slot);
    longint sampled;
    int latency;
    chk_batch[slot[2:0]] = slot[10:5];
    run(4);
    if (slot_ready(slot) !== 1'b0)
      fail($sformatf("slot %h ready before its beats", slot));
    send(core, slot, 1'b0);
    step();
    send(core, slot, 1'b1);
    sampled = cycle + 1;
    latency = -1;
    for (int i = 0; i < 20; i++) begin
      step();
      if (slot_ready(slot) === 1'b1) begin
        latency = int'(cycle - sampled);
        break;
      end
    end
    if (latency < 0)
      fail($sformatf("port %0d slot %h: ready bit never set", core, slot));
    else if (latency > LATENCY_LIMIT)
      fail($sformatf("port %0d slot %h: ready after %0d cycles, limit %0d", core, slot, latency,
                     LATENCY_LIMIT));
    if (latency > worst)
      worst = latency;
    run(12);
  endtask

  // One beat on an idle port. Edge 0 samples the beat into the pin register,
  // and a latency of n means the credit pulse is on ret_credit in cycle n,
  // after edge n.
  task automatic lone_beat(int core, logic [10:0] slot, bit second, output int latency);
    longint sampled;
    int pulses;
    if (credits[core] != RET_FIFO_DEPTH)
      fail($sformatf("bench bug: port %0d not idle before a lone beat", core));
    pulses = credit_pulses[core];
    send(core, slot, second);
    sampled = cycle + 1;
    latency = -1;
    for (int i = 0; i < 12; i++) begin
      step();
      if (credit_pulses[core] != pulses) begin
        latency = int'(cycle - sampled);
        break;
      end
    end
    if (latency < 0)
      fail($sformatf("port %0d: no credit pulse for a lone beat", core));
    run(6);
  endtask

  // A pulse on ret_credit in cycle n lets the earliest core drive a beat in
  // cycle n + 2, and this core drives it late cycles after that. The core
  // starts with its 8 credits in hand, so the span from its first beat on
  // ret_data to its last has no pipeline fill and must be BURST_BEATS cycles.
  task automatic burst(int core, int late, int first_batch, output int span);
    longint usable [$];
    longint first;
    int pulses;
    int sent;
    logic [10:0] slot;

    if (credits[core] != RET_FIFO_DEPTH)
      fail($sformatf("bench bug: port %0d not idle before its burst", core));
    repeat (credits[core])
      usable.push_back(cycle);
    pulses = credit_pulses[core];
    held_peak[core] = 0;
    sent = 0;
    first = -1;
    span = -1;

    for (int i = 0; i < 4 * BURST_BEATS; i++) begin
      step();
      repeat (credit_pulses[core] - pulses)
        usable.push_back(cycle + 2 + late);
      pulses = credit_pulses[core];
      if (sent == BURST_BEATS || usable.size() == 0 || usable[0] > cycle)
        continue;
      void'(usable.pop_front());
      slot = {6'(first_batch + sent / 64), 5'(sent / 2)};
      send(core, slot, sent[0]);
      if (first < 0)
        first = cycle;
      sent++;
      if (sent == BURST_BEATS) begin
        span = int'(cycle - first + 1);
        break;
      end
    end
    run(20);

    if (span < 0)
      fail($sformatf("port %0d, %0d late: %0d of %0d beats sent", core, late, sent, BURST_BEATS));
    else if (span > BURST_BEATS)
      fail($sformatf("port %0d, %0d late: %0d beats took %0d cycles on ret_data, limit %0d", core,
                     late, BURST_BEATS, span, BURST_BEATS));
    if (credits[core] != RET_FIFO_DEPTH)
      fail($sformatf("port %0d, %0d late: %0d of %0d credits back after the burst", core, late,
                     credits[core], RET_FIFO_DEPTH));
  endtask

  initial begin
    logic [10:0] slot;
    int latency;
    int credit_fastest;
    int credit_slowest;
    int credit_misses;
    int spans [3];

    run(6);
    rst = 1'b0;
    run(4);

    // beats of a link that is not up are dropped
    ret_valid[2] = 1'b1;
    ret_data[2] = beat(11'h011, 1'b1);
    step();
    chk_batch[1] = 6'd0;
    run(12);
    if (slot_ready(11'h011) !== 1'b0)
      fail("a beat before the restart answer set a ready bit");
    if (returned[2] != 0)
      fail("a beat before the restart answer counted as a returned vertex");

    // restart answers, then the link comes up and gets its eight credits
    for (int c = 0; c < CORES; c++) begin
      ret_valid[c] = 1'b1;
      ret_data[c] = '1;
      ret_data[c][RET_ANSWER] = 1'b1;
    end
    step();
    run(6);
    for (int c = 0; c < CORES; c++)
      if (answers[c] != 1)
        fail($sformatf("port %0d: %0d answer pulses for one restart answer", c, answers[c]));
    link_up = '1;
    run(20);
    for (int c = 0; c < CORES; c++)
      if (credits[c] != RET_FIFO_DEPTH)
        fail($sformatf("port %0d: %0d credits after the link came up, expected %0d", c, credits[c],
                       RET_FIFO_DEPTH));

    // uncontended latency from every port into every bank
    for (int c = 0; c < CORES; c++)
      for (int b = 0; b < BANKS; b++) begin
        slot = {6'(3 + c), 5'(8 * (b % 4) + b)};
        probe(c, slot);
      end
    probe(0, 11'h7ff);
    probe(7, 11'h000);

    // every port writes one bank in the same cycles
    for (int v = 0; v < 2; v++) begin
      for (int c = 0; c < CORES; c++)
        send(c, {6'(20 + c), 5'(8 * v + 5)}, 1'b0);
      step();
      for (int c = 0; c < CORES; c++)
        send(c, {6'(20 + c), 5'(8 * v + 5)}, 1'b1);
      step();
    end
    run(60);
    for (int c = 0; c < CORES; c++) begin
      chk_batch[5] = 6'(20 + c);
      run(2);
      if (chk_ready[5][1:0] !== 2'b11)
        fail($sformatf("contended beats of port %0d into bank 5 not all written (chk_ready %b)", c,
                       chk_ready[5]));
    end

    // clearing a batch drops its ready bits
    chk_batch[5] = 6'd20;
    clr_valid[5] = 1'b1;
    clr_batch[5] = 6'd20;
    step();
    run(3);
    if (chk_ready[5] !== 4'b0000)
      fail($sformatf("batch 20 still ready in bank 5 after its clear (chk_ready %b)", chk_ready[5]));

    // credit pulse of a lone beat on every port
    credit_fastest = 99;
    credit_slowest = -1;
    credit_misses = 0;
    for (int c = 0; c < CORES; c++)
      for (int second = 0; second < 2; second++) begin
        lone_beat(c, {6'(40 + c), 5'(9 * c)}, second, latency);
        if (latency != CREDIT_LATENCY)
          credit_misses++;
        if (latency >= 0 && latency < credit_fastest)
          credit_fastest = latency;
        if (latency > credit_slowest)
          credit_slowest = latency;
      end
    if (credit_misses != 0)
      fail($sformatf({"%0d of %0d lone beats: credit pulse on ret_credit in cycles %0d to %0d, ",
                      "expected exactly cycle %0d, with edge 0 the edge at which the pin register ",
                      "samples the beat"}, credit_misses, 2 * CORES, credit_fastest, credit_slowest,
                     CREDIT_LATENCY));
    $display("%s", $sformatf({"unit return: credit pulse of a lone beat on ret_credit in cycles ",
                              "%0d to %0d after the pin register samples it at edge 0, %0d beats ",
                              "on %0d ports (expected %0d)"}, credit_fastest, credit_slowest,
                             2 * CORES, CORES, CREDIT_LATENCY));

    // one core at full rate, with its beats 0, 1 and 2 cycles late
    for (int late = 0; late < 3; late++) begin
      burst(3, late, 48 + 4 * late, spans[late]);
      $display("%s", $sformatf({"unit return: %0d beats on port 3 in %0d cycles with each beat ",
                                "%0d cycles after the earliest (limit %0d), at most %0d credits ",
                                "held or in flight (limit %0d)"}, BURST_BEATS, spans[late], late,
                               BURST_BEATS, held_peak[3], RET_FIFO_DEPTH));
    end

    // credits come back one per beat, and every beat 1 is one vertex
    run(40);
    for (int c = 0; c < CORES; c++) begin
      if (credits[c] != RET_FIFO_DEPTH)
        fail($sformatf("port %0d: %0d of %0d credits back at the end", c, credits[c], RET_FIFO_DEPTH));
      if (credit_pulses[c] != RET_FIFO_DEPTH + beats_sent[c])
        fail($sformatf("port %0d: %0d credit pulses for %0d beats", c, credit_pulses[c],
                       beats_sent[c]));
      if (returned[c] != beats_sent[c] / 2)
        fail($sformatf("port %0d: %0d vtx_returned pulses for %0d vertices", c, returned[c],
                       beats_sent[c] / 2));
    end

    $display("unit return: worst uncontended return to ready %0d cycles (limit %0d)", worst,
             LATENCY_LIMIT);
    if (errors == 0) begin
      $display("UNIT PASS return");
    end else begin
      $display("UNIT FAIL return: %0d errors", errors);
      $error("UNIT FAIL return");
    end
    $finish;
  end

endmodule
