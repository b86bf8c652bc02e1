// GWD top-level testbench
module gwd_tb #(
  // The serial width and wrap margin of the design, as the wrap run expects them
  parameter int SERIAL_BITS = 16,
  parameter int WRAP_MARGIN = 256
);

  import gwd_tb_pkg::*;
  import gwd_core_model_pkg::*;
  import gwd_tiler_model_pkg::*;
  import gwd_scoreboard_pkg::*;

  localparam int GROUPS_FULL = 0;
  localparam int GROUPS_RANDOM = 1;
  localparam int GROUPS_ONE = 2;

  localparam int CLOSE_LAST = 0;
  localparam int CLOSE_EMPTY = 1;
  localparam int CLOSE_CONFIG = 2;
  localparam int CLOSE_ANY = 3;

  localparam longint RUN_LIMIT = 400000;
  localparam int STALL_LIMIT = 20000;

  // ports
  logic gpu_clk = 1'b0;
  logic gpu_rst_n = 1'b0;
  logic idx_valid = 1'b0;
  logic idx_ready;
  logic [127:0] idx_data = '0;
  logic idx_cfg = 1'b0;
  logic idx_last = 1'b0;
  logic [3:0] idx_keep = '0;
  logic [CORES-1:0] disp_valid;
  logic [CORES-1:0][95:0] disp_data;
  logic [CORES-1:0] disp_credit = '0;
  logic [CORES-1:0] ret_valid = '0;
  logic [CORES-1:0][109:0] ret_data = '0;
  logic [CORES-1:0] ret_credit;
  logic tile_valid;
  logic tile_ready = 1'b0;
  logic [511:0] tile_data;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  gwd dut (
    .gpu_clk       (gpu_clk),
    .gpu_rst_n     (gpu_rst_n),
    .idx_valid     (idx_valid),
    .idx_ready     (idx_ready),
    .idx_data      (idx_data),
    .idx_cfg       (idx_cfg),
    .idx_last      (idx_last),
    .idx_keep      (idx_keep),
    .disp0_valid   (disp_valid[0]),
    .disp0_data    (disp_data[0]),
    .disp0_credit  (disp_credit[0]),
    .disp1_valid   (disp_valid[1]),
    .disp1_data    (disp_data[1]),
    .disp1_credit  (disp_credit[1]),
    .disp2_valid   (disp_valid[2]),
    .disp2_data    (disp_data[2]),
    .disp2_credit  (disp_credit[2]),
    .disp3_valid   (disp_valid[3]),
    .disp3_data    (disp_data[3]),
    .disp3_credit  (disp_credit[3]),
    .disp4_valid   (disp_valid[4]),
    .disp4_data    (disp_data[4]),
    .disp4_credit  (disp_credit[4]),
    .disp5_valid   (disp_valid[5]),
    .disp5_data    (disp_data[5]),
    .disp5_credit  (disp_credit[5]),
    .disp6_valid   (disp_valid[6]),
    .disp6_data    (disp_data[6]),
    .disp6_credit  (disp_credit[6]),
    .disp7_valid   (disp_valid[7]),
    .disp7_data    (disp_data[7]),
    .disp7_credit  (disp_credit[7]),
    .ret0_valid    (ret_valid[0]),
    .ret0_data     (ret_data[0]),
    .ret0_credit   (ret_credit[0]),
    .ret1_valid    (ret_valid[1]),
    .ret1_data     (ret_data[1]),
    .ret1_credit   (ret_credit[1]),
    .ret2_valid    (ret_valid[2]),
    .ret2_data     (ret_data[2]),
    .ret2_credit   (ret_credit[2]),
    .ret3_valid    (ret_valid[3]),
    .ret3_data     (ret_data[3]),
    .ret3_credit   (ret_credit[3]),
    .ret4_valid    (ret_valid[4]),
    .ret4_data     (ret_data[4]),
    .ret4_credit   (ret_credit[4]),
    .ret5_valid    (ret_valid[5]),
    .ret5_data     (ret_data[5]),
    .ret5_credit   (ret_credit[5]),
    .ret6_valid    (ret_valid[6]),
    .ret6_data     (ret_data[6]),
    .ret6_credit   (ret_credit[6]),
    .ret7_valid    (ret_valid[7]),
    .ret7_data     (ret_data[7]),
    .ret7_credit   (ret_credit[7]),
    .tile_valid    (tile_valid),
    .tile_ready    (tile_ready),
    .tile_data     (tile_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clock
  real period_ns = 0.952;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.952;
    forever begin
      #(period_ns / 2.0);
      gpu_clk = !gpu_clk;
    end
  end

  // models
  gwd_core_model cores [CORES];
  gwd_tiler_model tiler;
  gwd_scoreboard board;

  // index source
  class input_word;
    bit cfg;
    logic [127:0] data;
    logic [3:0] keep;
    bit last;
    int gap = 0;
  endclass

  input_word source [$];
  input_word current;
  bit offering = 1'b0;
  int source_gap = 0;
  int source_idle_percent = 0;
  int source_idle_max = 4;
  bit input_noise = 1'b1;
  int words_taken = 0;

  logic [31:0] pending [$];
  int draws_built = 0;
  bit judging = 1'b0;

  // sweeps seen after the first one, with the traffic that went on in them
  bit watch_sweeps = 1'b0;
  int sweeps = 0;
  int low_cycles = 0;
  int sweep_beats = 0;
  int sweep_credits = 0;
  int sweep_words = 0;

  // Draws taken before each wrap sweep. In the wrap run every draw opens one
  // batch, so the count places the serial.
  int draws_taken = 0;
  int draws_at_ready = 0;
  int draws_at_sweep [$];
  int lanes_taken = 0;
  bit beats_waiting;
  bit returns_waiting;
  bit words_waiting;
  int busy_sweeps = 0;

  // One tick per falling edge. Every model sees the outputs of the edge just
  // passed and sets the inputs for the next one.
  function automatic void tick();
    cycle++;
    if (cycle >= 6)
      judging = 1'b1;

    if (judging)
      check_reset_outputs();
    if (!reset_low && cycle > reset_rise && ready_rise <= reset_rise && idx_ready === 1'b1)
      ready_rise = cycle;

    drive_index();

    for (int c = 0; c < CORES; c++)
      cores[c].step(judging ? disp_valid[c] : 1'b0, disp_data[c], judging ? ret_credit[c] : 1'b0);

    check_macros();

    tiler.step(judging ? tile_valid : 1'b0, tile_data);
    if (tiler.captured) begin
      board.receive(tiler.captured_data, tiler.captured_offer);
      last_progress = cycle;
    end
    board.check();
    if (watch_sweeps)
      watch_sweep();

    for (int c = 0; c < CORES; c++) begin
      disp_credit[c] = cores[c].disp_credit;
      ret_valid[c] = cores[c].ret_valid;
      ret_data[c] = cores[c].ret_data;
    end
    tile_ready = tiler.ready;
    scan_in = 16'(random_word());
  endfunction

  // Macro accesses of the edge just passed, against the rules of the
  // specification: one kind of bank access a cycle, and each primitive entry
  // written once, read once, and pointing no further back than the free
  // distance. Queue rows start empty at each reset. The checks need the
  // watchers of tb/gwd_macro_watch.sv, which sign-off's runs may not bind.
  bit entry_waiting [QUEUE_MACROS][256];
  bit macros_watched = 1'b0;
  longint bank_accesses = 0;
  longint queue_accesses = 0;

  function automatic void check_macros();
    if (cycle == 2) begin
      macros_watched = bank_macros_found + queue_macros_found > 0;
      if (macros_watched && (bank_macros_found != 3 * BANKS || queue_macros_found != QUEUE_MACROS))
        fail($sformatf("macro watchers found %0d bank macros and %0d queue macros, expected %0d and %0d",
                       bank_macros_found, queue_macros_found, 3 * BANKS, QUEUE_MACROS));
    end
    if (!macros_watched || !judging || near_reset()) begin
      foreach (entry_waiting[k, row])
        entry_waiting[k][row] = 1'b0;
      clear_macro_access();
      return;
    end
    for (int b = 0; b < BANKS; b++)
      check_bank(b);
    for (int k = 0; k < QUEUE_MACROS; k++)
      check_queue(k);
    clear_macro_access();
  endfunction

  function automatic void check_bank(int b);
    bit [2:0] read;
    bit [2:0] write;
    bit legal;
    logic [7:0] row;
    read = bank_read[b];
    write = bank_write[b];
    row = bank_address[b][MACRO_POS_LO];
    if (read == 3'b000 && write == 3'b000)
      return;
    bank_accesses++;
    if (write == 3'b000)
      legal = read == 3'b111 && bank_address[b][MACRO_POS_HI] == row && bank_address[b][MACRO_ATTR] == row;
    else if (read == 3'b000 && write == 3'b101)
      legal = bank_address[b][MACRO_ATTR] == row;
    else
      legal = read == 3'b000 && write == 3'b010;
    if (!legal)
      fail($sformatf("bank %0d: macros read %b and written %b in one cycle (attribute, high, low), rows %h %h %h; a bank reads all three macros or writes one beat",
                     b, read, write, bank_address[b][MACRO_ATTR], bank_address[b][MACRO_POS_HI], row));
  endfunction

  function automatic void check_queue(int k);
    logic [7:0] row;
    logic [5:0] batch;
    int prim;
    row = queue_row[k];
    batch = row[7:2];
    prim = 8 * row[1:0] + k;
    queue_accesses += queue_write[k] + queue_read[k];
    if (queue_write[k]) begin
      if (entry_waiting[k][row])
        fail($sformatf("primitive %0d of ring batch %0d written again before the injector read it",
                       prim, batch));
      entry_waiting[k][row] = 1'b1;
      for (int p = 0; p < 3; p++) begin
        logic [10:0] pointer;
        logic [5:0] back;
        pointer = queue_entry[k][11 * p +: 11];
        back = batch - pointer[10:5];
        if (back > FREE_DISTANCE)
          fail($sformatf("primitive %0d of ring batch %0d: pointer %0d is slot %h, %0d batches back, beyond the free distance of %0d",
                         prim, batch, p, pointer, back, FREE_DISTANCE));
      end
    end
    if (queue_read[k]) begin
      if (!entry_waiting[k][row])
        fail($sformatf("primitive %0d of ring batch %0d read with no entry written since its last read",
                       prim, batch));
      entry_waiting[k][row] = 1'b0;
    end
  endfunction

  function automatic void check_reset_outputs();
    bit zero;
    bit sweep;
    zero = reset_acted() || (!reset_low && cycle <= reset_rise + 3);
    sweep = reset_acted() || (!reset_low && cycle <= reset_rise + 128);
    if (sweep && idx_ready !== 1'b0)
      fail($sformatf("idx_ready is %b %0d cycles after the reset pin rose, must stay 0 through the tag sweep",
                     idx_ready, cycle - reset_rise));
    if (!zero)
      return;
    if (tile_valid !== 1'b0 || tile_data !== '0)
      fail("tile_valid or tile_data not 0 in reset");
    for (int c = 0; c < CORES; c++)
      if (disp_valid[c] !== 1'b0 || disp_data[c] !== '0 || ret_credit[c] !== 1'b0)
        fail($sformatf("disp%0d_valid, disp%0d_data or ret%0d_credit not 0 in reset", c, c, c));
  endfunction

  // A stretch of 128 or more cycles with idx_ready low is taken as a tag sweep.
  // Dispatch, returns and injection must go on in it wherever work for them
  // was waiting when it began. In the wrap run every lane taken is a new
  // vertex, so lanes taken and vertices dispatched tell whether beats wait.
  function automatic void watch_sweep();
    if (near_reset() || cycle <= reset_rise + 140)
      return;
    if (idx_ready === 1'b0) begin
      if (low_cycles == 0) begin
        int dispatched;
        int held;
        dispatched = 0;
        held = 0;
        foreach (cores[c]) begin
          dispatched += cores[c].vertices_taken;
          held += cores[c].outstanding();
        end
        beats_waiting = lanes_taken > dispatched;
        returns_waiting = held > 0;
        words_waiting = board.expected.size() > 0;
      end
      low_cycles++;
      for (int c = 0; c < CORES; c++) begin
        if (disp_valid[c] === 1'b1)
          sweep_beats++;
        if (ret_credit[c] === 1'b1)
          sweep_credits++;
      end
      if (tiler.captured)
        sweep_words++;
      return;
    end
    if (low_cycles >= 128) begin
      sweeps++;
      draws_at_sweep.push_back(draws_at_ready);
      busy_sweeps += beats_waiting && returns_waiting && words_waiting;
      $display("sweep %0d: %0d cycles up to cycle %0d, %0d draws taken before it, %0d dispatch beats, %0d return credits, %0d tiler words",
               sweeps, low_cycles, cycle, draws_at_ready, sweep_beats, sweep_credits, sweep_words);
      if ((beats_waiting && sweep_beats == 0) || (returns_waiting && sweep_credits == 0) ||
          (words_waiting && sweep_words == 0))
        fail($sformatf("sweep ending at cycle %0d: %s%s%s stopped", cycle,
                       beats_waiting && sweep_beats == 0 ? "dispatch " : "",
                       returns_waiting && sweep_credits == 0 ? "returns " : "",
                       words_waiting && sweep_words == 0 ? "injection " : ""));
      check_wrap_point();
    end
    if (idx_ready === 1'b1)
      draws_at_ready = draws_taken;
    low_cycles = 0;
    sweep_beats = 0;
    sweep_credits = 0;
    sweep_words = 0;
  endfunction

  function automatic void drive_index();
    if (!offering && source.size() > 0 && judging) begin
      if (source_gap == 0 && source[0].gap > 0) begin
        source_gap = source[0].gap;
        source[0].gap = 0;
      end
      if (source_gap > 0) begin
        source_gap--;
      end else begin
        current = source.pop_front();
        offering = 1'b1;
      end
    end

    if (offering) begin
      idx_valid = 1'b1;
      idx_cfg = current.cfg;
      idx_data = current.data;
      idx_keep = current.keep;
      idx_last = current.last;
      if (idx_ready === 1'b1) begin
        board.take(current.cfg, current.data, current.keep, current.last);
        offering = 1'b0;
        words_taken++;
        if (!current.cfg && current.last)
          draws_taken++;
        if (!current.cfg)
          for (int l = 0; l < 4 && current.keep[l]; l++)
            lanes_taken++;
        last_progress = cycle;
        source_gap = usually(100 - source_idle_percent, 0, 1, source_idle_max);
      end else if (idx_ready !== 1'b0 && judging) begin
        fail($sformatf("idx_ready is %b", idx_ready));
      end
    end else begin
      idx_valid = 1'b0;
      idx_data = '0;
      idx_cfg = 1'b0;
      idx_keep = '0;
      idx_last = 1'b0;
      if (input_noise) begin
        idx_data = random_wide();
        idx_cfg = idx_data[0];
        idx_keep = idx_data[5:2];
        idx_last = idx_data[7];
      end
    end
  endfunction

  // The tick runs in a process of its own, so that Verilator sees the port writes as made at the
  // falling edge. Made inside step, they never reached logic that reads the ports through a net.
  event ticked;

  always @(negedge gpu_clk) begin
    tick();
    -> ticked;
  end

  task automatic step();
    @(ticked);
    if (error_count >= ERROR_LIMIT)
      finish_run("too many errors");
    if (cycle > RUN_LIMIT)
      begin
        fail($sformatf("watchdog: the run passed %0d cycles", RUN_LIMIT));
        finish_run("watchdog");
      end
    if (busy() && cycle - last_progress > STALL_LIMIT)
      begin
        fail($sformatf("watchdog: no word taken or delivered for %0d cycles (%0d words queued, %0d expected%s)",
                       STALL_LIMIT, source.size(), board.expected.size(),
                       board.expected.size() > 0 ? {", next ", board.describe(board.expected[0])} : ""));
        finish_run("watchdog");
      end
  endtask

  task automatic run_cycles(int count);
    repeat (count)
      step();
  endtask

  function automatic bit cores_idle();
    foreach (cores[c])
      if (!cores[c].idle())
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit busy();
    return source.size() > 0 || offering || !board.done() || !cores_idle();
  endfunction

  task automatic wait_idle(int limit);
    longint began;
    int quiet;
    began = cycle;
    quiet = 0;
    while (quiet < 16) begin
      step();
      quiet = busy() ? 0 : quiet + 1;
      if (cycle - began > limit) begin
        fail($sformatf("the run did not drain in %0d cycles: %0d words queued, %0d tiler words expected",
                       limit, source.size(), board.expected.size()));
        finish_run("drain");
      end
    end
  endtask

  // let the source run down before queueing more
  task automatic wait_source(int words);
    while (source.size() > words)
      step();
  endtask

  // reset of the GWD alone
  task automatic pulse_reset(int length);
    gpu_rst_n = 1'b0;
    reset_low = 1'b1;
    reset_fall = cycle;
    reset_count++;
    board.reset_fall();
    run_cycles(length);
    gpu_rst_n = 1'b1;
    reset_low = 1'b0;
    reset_rise = cycle;
    clear_slots();
    board.reset_rise();
  endtask

  task automatic finish_run(string reason);
    if (reason == "") begin
      repeat (200)
        step();
      board.check();
      board.final_check();
      foreach (cores[c])
        cores[c].final_check();
    end
    report();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL run %s: %0d errors%s", run_name, error_count,
               reason == "" ? "" : {", stopped: ", reason});
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic void report();
    int beats;
    beats = 0;
    foreach (cores[c]) begin
      $display("core %0d: %0d batches, %0d vertices, %0d beats, %0d restart beats, %0d stale pulses, %0d stale beats, %0d vertices in the core, %0d return credits, %0d dispatch credits",
               c, cores[c].batches_taken, cores[c].vertices_taken, cores[c].beats_taken,
               cores[c].restarts_seen, cores[c].stale_pulses, cores[c].stale_beats,
               cores[c].outstanding(), cores[c].return_credits, cores[c].granted - cores[c].received);
      beats += cores[c].beats_taken;
    end
    $display("run %s: %0d cycles, %0d index words, %0d tiler words (%0d primitives), %0d draws",
             run_name, cycle, words_taken, board.words_matched, board.prims_matched,
             board.draws_ended);
    $display("draw ends: %0d exact with a no_prim word, %0d either form (%0d split)",
             board.exact_no_prim_ends, board.either_ends, board.either_split);
    if (macros_watched)
      $display("macro checks: %0d bank accesses and %0d primitive-queue accesses", bank_accesses,
               queue_accesses);
    else
      $display("macro checks: not run, no macro watchers bound");
    $display("FIGURE cycles %0d", cycle);
  endfunction

  // stimulus
  function automatic logic [7:0] next_field();
    draws_built++;
    return draws_built[7:0];
  endfunction

  function automatic void send_config(int topology, int vertex_limit, int prim_limit,
                                      logic [7:0] core_mask, logic [7:0] tag);
    input_word word;
    word = new();
    word.cfg = 1'b1;
    word.data = random_wide();
    word.data[1:0] = topology[1:0];
    word.data[13:8] = vertex_limit[5:0];
    word.data[21:16] = prim_limit[5:0];
    word.data[31:24] = core_mask;
    word.data[39:32] = tag;
    word.keep = 4'(random_word());
    word.last = random_word() % 2 == 1;
    source.push_back(word);
  endfunction

  function automatic void send_group(logic [31:0] lanes [4], int count, bit last);
    input_word word;
    word = new();
    word.cfg = 1'b0;
    word.data = random_wide();
    word.keep = 4'(random_word());
    for (int l = 0; l < count; l++) begin
      word.data[32 * l +: 32] = lanes[l];
      word.keep[l] = 1'b1;
    end
    if (count < 4)
      word.keep[count] = 1'b0;
    word.last = last;
    source.push_back(word);
  endfunction

  function automatic void send_raw(logic [127:0] data, logic [3:0] keep, bit last);
    input_word word;
    word = new();
    word.cfg = 1'b0;
    word.data = data;
    word.keep = keep;
    word.last = last;
    source.push_back(word);
  endfunction

  // Cut the pending indices into groups and close the draw. CLOSE_CONFIG
  // leaves the draw open for the next configuration packet to end.
  function automatic void send_draw(int grouping, int close);
    logic [31:0] lanes [4];
    int count;
    int size;
    int position;

    if (close == CLOSE_ANY)
      close = random_range(CLOSE_LAST, CLOSE_EMPTY);
    position = 0;
    while (position < pending.size()) begin
      case (grouping)
        GROUPS_FULL: size = 4;
        GROUPS_ONE: size = 1;
        default: size = usually(15, 0, 1, 4);
      endcase
      count = 0;
      for (int l = 0; l < size && position < pending.size(); l++) begin
        lanes[l] = pending[position];
        position++;
        count++;
      end
      for (int l = count; l < 4; l++)
        lanes[l] = random_word();
      send_group(lanes, count, close == CLOSE_LAST && position == pending.size());
    end
    if (close == CLOSE_EMPTY || (close == CLOSE_LAST && pending.size() == 0))
      send_group(lanes, 0, 1'b1);
    pending.delete();
  endfunction

  function automatic logic [31:0] make_index(logic [7:0] field, int local_index);
    return {field, local_index[23:0]};
  endfunction

  function automatic void add_sequence(logic [7:0] field, int first, int count);
    for (int i = 0; i < count; i++)
      pending.push_back(make_index(field, first + i));
  endfunction

  // indexed triangle list over a grid, two triangles a quad, row by row
  function automatic void add_mesh(logic [7:0] field, int columns, int rows);
    int v00;
    int v01;
    int v10;
    int v11;
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < columns; c++) begin
        v00 = r * (columns + 1) + c;
        v01 = v00 + 1;
        v10 = v00 + columns + 1;
        v11 = v10 + 1;
        pending.push_back(make_index(field, v00));
        pending.push_back(make_index(field, v10));
        pending.push_back(make_index(field, v01));
        pending.push_back(make_index(field, v01));
        pending.push_back(make_index(field, v10));
        pending.push_back(make_index(field, v11));
      end
  endfunction

  // random picks from a pool of distinct tag sets
  function automatic void add_pool(logic [7:0] field, int pool, int count);
    for (int i = 0; i < count; i++)
      pending.push_back(make_index(field, random_range(0, pool - 1)));
  endfunction

  function automatic void set_cores(int latency_min, int latency_max, int accept_max);
    foreach (cores[c]) begin
      cores[c].latency_min = latency_min;
      cores[c].latency_max = latency_max;
      cores[c].accept_min = 1;
      cores[c].accept_max = accept_max;
      cores[c].return_percent = 100;
    end
  endfunction

  function automatic void set_tiler(int mode, int percent);
    tiler.mode = mode;
    tiler.percent = percent;
  endfunction

  // Reset from time 0. Credit counts of the cores take effect here, at the
  // first link restart.
  task automatic start(int length);
    gpu_rst_n = 1'b0;
    reset_low = 1'b1;
    reset_fall = 0;
    reset_count = 1;
    run_cycles(length);
    gpu_rst_n = 1'b1;
    reset_low = 1'b0;
    reset_rise = cycle;
  endtask

  // runs

  // Throughput is taken over the steady part of the stream: from the 512th
  // primitive to the 512th before the last, as primitives per cycle between
  // the edges that took them.
  task automatic run_workload();
    logic [7:0] field;
    int first;
    int last;
    real rate;

    set_cores(40, 120, 3);
    set_tiler(READY_ALWAYS, 100);
    input_noise = 1'b0;
    board.record_cycles = 1'b1;
    start(8);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h5a);
    add_mesh(field, 96, 24);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(60000);

    first = 511;
    last = board.prim_cycles.size() - 513;
    if (last <= first) begin
      fail($sformatf("workload: only %0d primitives, too few for the steady window",
                     board.prim_cycles.size()));
      return;
    end
    rate = real'(last - first) / real'(board.prim_cycles[last] - board.prim_cycles[first]);
    $display("workload window: primitives %0d to %0d, cycles %0d to %0d", first + 1, last + 1,
             board.prim_cycles[first], board.prim_cycles[last]);
    $display("FIGURE tiler_prims_per_cycle %.3f", rate);
  endtask

  // Probes are timed from the edge that samples the last beat 1 of the
  // probe's vertices to the edge after which its tiler word is offered.
  task automatic latency_probe(int core, bit one_bank, inout int worst);
    logic [7:0] field;
    logic [31:0] vertex [17];
    logic [31:0] probe [3];
    int words_before;
    int latency;
    int quiet;
    longint began;

    field = next_field();
    for (int i = 0; i < 17; i++)
      vertex[i] = make_index(field, 16 + i);
    hold_index.delete();
    probe_index.delete();
    cores[core].probe_slot.delete();
    probe_last_beat1 = -1;
    hold_release = 1'b0;

    send_config(TOPOLOGY_LIST, 32, 32, 8'd1 << core, field);
    if (one_bank) begin
      // Vertices 0, 8 and 16 of one batch share bank 0. Only vertex 16 is
      // held, so the primitives before the probe leave before it is ready.
      for (int i = 0; i < 16; i++)
        pending.push_back(vertex[i]);
      pending.push_back(vertex[1]);
      pending.push_back(vertex[2]);
      probe[0] = vertex[0];
      probe[1] = vertex[8];
      probe[2] = vertex[16];
      hold_index[vertex[16]] = 1'b1;
    end else begin
      probe[0] = vertex[0];
      probe[1] = vertex[1];
      probe[2] = vertex[2];
      foreach (probe[i])
        hold_index[probe[i]] = 1'b1;
    end
    foreach (probe[i]) begin
      pending.push_back(probe[i]);
      probe_index[probe[i]] = 1'b1;
    end
    send_draw(GROUPS_FULL, CLOSE_LAST);

    // wait until only the probe is left, then give the system time to settle
    began = cycle;
    quiet = 0;
    while (quiet < 40) begin
      step();
      if (source.size() == 0 && !offering && board.expected.size() == 1 &&
          board.received.size() == 0 && cores[core].held.size() == hold_index.size() &&
          cores[core].outstanding() == hold_index.size())
        quiet++;
      else
        quiet = 0;
      if (cycle - began > 5000) begin
        fail($sformatf("latency probe on core %0d never settled", core));
        return;
      end
    end

    words_before = board.words_matched;
    hold_release = 1'b1;
    began = cycle;
    while (board.words_matched == words_before) begin
      step();
      if (cycle - began > 1000) begin
        fail($sformatf("latency probe on core %0d: no tiler word", core));
        hold_release = 1'b0;
        return;
      end
    end
    hold_release = 1'b0;
    hold_index.delete();

    latency = int'(board.last_offer - probe_last_beat1);
    $display("probe core %0d %s: slots %h %h %h, return to tiler %0d cycles", core,
             one_bank ? "one bank" : "three banks", cores[core].probe_slot[probe[0]],
             cores[core].probe_slot[probe[1]], cores[core].probe_slot[probe[2]], latency);
    if (one_bank) begin
      logic [10:0] s0;
      logic [10:0] s1;
      logic [10:0] s2;
      s0 = cores[core].probe_slot[probe[0]];
      s1 = cores[core].probe_slot[probe[1]];
      s2 = cores[core].probe_slot[probe[2]];
      if (s0[10:5] != s1[10:5] || s0[10:5] != s2[10:5] || s0[4:0] != 0 || s1[4:0] != 8 ||
          s2[4:0] != 16)
        fail($sformatf("one-bank probe on core %0d got slots %h %h %h, not vertices 0, 8, 16 of one batch",
                       core, s0, s1, s2));
    end
    if (latency > worst)
      worst = latency;
    probe_index.delete();
  endtask

  task automatic run_latency();
    int worst;
    worst = 0;
    set_cores(20, 30, 2);
    set_tiler(READY_ALWAYS, 100);
    input_noise = 1'b0;
    start(8);
    run_cycles(200);
    for (int c = 0; c < CORES; c++)
      latency_probe(c, 1'b0, worst);
    latency_probe(0, 1'b1, worst);
    latency_probe(3, 1'b1, worst);
    latency_probe(4, 1'b1, worst);
    latency_probe(7, 1'b1, worst);
    wait_idle(5000);
    $display("FIGURE return_to_tiler_cycles %0d", worst);
  endtask

  task automatic run_strips();
    logic [7:0] field;
    set_cores(40, 200, 3);
    set_tiler(READY_RANDOM, 80);
    start(8);

    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 32, 8'hff, 8'h01);
    add_sequence(field, 0, 600);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);

    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 1, 8'hff, 8'h02);
    add_sequence(field, 0, 300);
    send_draw(GROUPS_FULL, CLOSE_LAST);

    // longer than the window of 64 batches of 32 primitives
    field = next_field();
    send_config(TOPOLOGY_FAN, 32, 32, 8'hff, 8'h03);
    add_sequence(field, 0, 2502);
    send_draw(GROUPS_FULL, CLOSE_EMPTY);
    wait_source(8);

    field = next_field();
    send_config(TOPOLOGY_FAN, 32, 1, 8'hff, 8'h04);
    add_sequence(field, 0, 200);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);

    field = next_field();
    send_config(TOPOLOGY_STRIP, 5, 3, 8'hff, 8'h05);
    add_sequence(field, 0, 150);
    send_draw(GROUPS_RANDOM, CLOSE_ANY);

    field = next_field();
    send_config(TOPOLOGY_FAN, 3, 2, 8'hff, 8'h06);
    add_sequence(field, 0, 120);
    send_draw(GROUPS_RANDOM, CLOSE_ANY);

    // a strip over a ring of 40 vertices, so that hits reach back many batches
    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 32, 8'hff, 8'h07);
    for (int k = 0; k < 400; k++)
      pending.push_back(make_index(field, k % 40));
    send_draw(GROUPS_RANDOM, CLOSE_LAST);

    field = next_field();
    send_config(TOPOLOGY_FAN, 32, 7, 8'hff, 8'h08);
    for (int k = 0; k < 300; k++)
      pending.push_back(make_index(field, k == 0 ? 0 : 1 + (k % 37)));
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    wait_idle(40000);
  endtask

  // primitive-limit cuts at every lane position, and small vertex limits
  task automatic run_cuts();
    logic [7:0] field;
    logic [31:0] lanes [4];
    set_cores(30, 90, 3);
    set_tiler(READY_RANDOM, 90);
    start(8);

    for (int limit = 1; limit <= 4; limit++) begin
      for (int shift = 0; shift < 4; shift++) begin
        field = next_field();
        send_config(TOPOLOGY_LIST, 32, limit, 8'hff, 8'(16 * limit + shift));
        // a lead group of `shift` indices moves every cut by one lane
        for (int l = 0; l < shift; l++)
          lanes[l] = make_index(field, l);
        if (shift > 0)
          send_group(lanes, shift, 1'b0);
        add_sequence(field, shift, 3 * limit * 4 + 3 * limit + 2 - shift);
        send_draw(GROUPS_FULL, CLOSE_LAST);
      end
      field = next_field();
      send_config(TOPOLOGY_LIST, 32, limit, 8'hff, 8'(16 * limit + 5));
      add_pool(field, 20, 90);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);

      field = next_field();
      send_config(TOPOLOGY_STRIP, 32, limit, 8'hff, 8'(16 * limit + 6));
      add_sequence(field, 0, 61);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);

      field = next_field();
      send_config(TOPOLOGY_FAN, 32, limit, 8'hff, 8'(16 * limit + 7));
      add_sequence(field, 0, 59);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);
      wait_source(16);
    end

    for (int limit = 1; limit <= 3; limit++) begin
      field = next_field();
      send_config(TOPOLOGY_LIST, limit, 32, 8'hff, 8'(144 + limit));
      add_sequence(field, 0, 61);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);

      field = next_field();
      send_config(TOPOLOGY_LIST, limit, 32, 8'hff, 8'(160 + limit));
      add_pool(field, 12, 80);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);

      field = next_field();
      send_config(TOPOLOGY_STRIP, limit, 32, 8'hff, 8'(176 + limit));
      add_sequence(field, 0, 50);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);

      field = next_field();
      send_config(TOPOLOGY_FAN, limit, 32, 8'hff, 8'(192 + limit));
      add_sequence(field, 0, 50);
      send_draw(GROUPS_RANDOM, CLOSE_ANY);
      wait_source(16);
    end

    field = next_field();
    send_config(TOPOLOGY_LIST, 1, 1, 8'hff, 8'hd1);
    add_pool(field, 9, 70);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);

    field = next_field();
    send_config(TOPOLOGY_STRIP, 1, 1, 8'hff, 8'hd2);
    add_sequence(field, 0, 80);
    send_draw(GROUPS_FULL, CLOSE_LAST);

    // Lists of two primitives, one primitive a batch, each in a group of
    // three, and then one or two indices with idx_last. The last batch opens
    // in the step that ends the draw, so two batches close in one cycle and
    // the second holds no primitive. With three batches a draw, the last
    // batches step through every ring position, each used before by a batch
    // that did not end its draw.
    send_config(TOPOLOGY_LIST, 32, 1, 8'hff, 8'hd3);
    for (int d = 0; d < 128; d++) begin
      field = next_field();
      for (int p = 0; p < 2; p++) begin
        for (int l = 0; l < 3; l++)
          lanes[l] = make_index(field, 3 * p + l);
        lanes[3] = random_word();
        send_group(lanes, 3, 1'b0);
      end
      lanes[0] = make_index(field, 6);
      lanes[1] = make_index(field, 7);
      send_group(lanes, random_range(1, 2), 1'b1);
      wait_source(16);
    end
    wait_idle(40000);
  endtask

  task automatic run_config();
    logic [7:0] field;
    logic [31:0] lanes [4];
    int shape;
    int vertex_limit;
    int prim_limit;
    logic [7:0] core_mask;
    set_cores(30, 100, 3);
    set_tiler(READY_RANDOM, 85);
    start(8);

    // topology changes, with limit codes that mean 32 and topology 3 as a list
    for (int i = 0; i < 8; i++) begin
      field = next_field();
      send_config(i % 4, i == 1 ? 0 : (i == 2 ? 33 : (i == 5 ? 63 : 32)), i == 3 ? 0 : 40 + i,
                  8'hff, 8'(i));
      add_sequence(field, 0, 20 + 7 * i);
      send_draw(GROUPS_RANDOM, i % 3 == 0 ? CLOSE_CONFIG : CLOSE_ANY);
    end

    // masks: west half, an empty mask that keeps it, one core, all
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 8, 8'h0f, 8'h20);
    add_mesh(field, 12, 3);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 8, 8'h00, 8'h21);
    add_sequence(field, 0, 120);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_FAN, 32, 8, 8'h80, 8'h22);
    add_sequence(field, 0, 90);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h23);
    add_mesh(field, 10, 2);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(20000);

    // every core busy with slow work, then all but core 0 disabled
    set_cores(300, 500, 3);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 16, 8'hff, 8'h24);
    add_mesh(field, 24, 4);
    send_draw(GROUPS_FULL, CLOSE_CONFIG);
    wait_source(20);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 16, 8'h01, 8'h25);
    add_mesh(field, 8, 2);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 16, 8'h00, 8'h26);
    add_sequence(field, 0, 30);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(20000);
    set_cores(30, 100, 3);

    // every keep pattern, with lanes beyond the first 0 set at random
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h30);
    for (int pattern = 0; pattern < 16; pattern++) begin
      logic [127:0] data;
      data = random_wide();
      for (int l = 0; l < 4; l++)
        data[32 * l +: 32] = make_index(field, 4 * pattern + l);
      send_raw(data, 4'(pattern), 1'b0);
    end
    send_raw(random_wide(), 4'b0000, 1'b1);
    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 32, 8'hff, 8'h31);
    for (int pattern = 15; pattern >= 0; pattern--) begin
      logic [127:0] data;
      data = random_wide();
      for (int l = 0; l < 4; l++)
        data[32 * l +: 32] = make_index(field, 4 * pattern + l);
      send_raw(data, 4'(pattern), pattern == 0);
    end

    // empty draws and draws of one or two indices
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h40);
    send_raw(random_wide(), 4'b0000, 1'b1);
    send_raw(random_wide(), 4'b1110, 1'b1);
    send_config(TOPOLOGY_STRIP, 32, 32, 8'h00, 8'h41);
    send_config(TOPOLOGY_FAN, 32, 32, 8'h00, 8'h42);
    send_raw(random_wide(), 4'b0000, 1'b0);
    send_raw(random_wide(), 4'b1010, 1'b0);
    send_config(TOPOLOGY_LIST, 32, 32, 8'h00, 8'h43);
    for (int n = 1; n <= 2; n++)
      for (int topology = 0; topology < 3; topology++) begin
        field = next_field();
        send_config(topology, 32, 32, 8'h00, 8'(68 + 4 * n + topology));
        add_sequence(field, 0, n);
        send_draw(GROUPS_ONE, (n + topology) % 3 == 0 ? CLOSE_CONFIG : CLOSE_ANY);
      end
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'h00, 8'h50);
    lanes[0] = make_index(field, 1);
    lanes[1] = make_index(field, 2);
    lanes[2] = random_word();
    lanes[3] = random_word();
    send_group(lanes, 1, 1'b0);
    send_group(lanes, 0, 1'b0);
    send_group(lanes, 2, 1'b1);

    // draws that end on the packet that follows them
    for (int i = 0; i < 6; i++) begin
      field = next_field();
      shape = random_range(0, 3);
      vertex_limit = random_range(0, 40);
      prim_limit = random_range(0, 40);
      core_mask = 8'(random_word());
      send_config(shape, vertex_limit, prim_limit, core_mask, 8'(96 + i));
      add_sequence(field, 0, random_range(0, 12));
      send_draw(GROUPS_RANDOM, CLOSE_CONFIG);
    end
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h70);
    wait_idle(20000);
  endtask

  task automatic run_backpressure();
    logic [7:0] field;
    set_cores(40, 120, 3);
    cores[0].credits = 1;
    cores[7].credits = 255;

    // random and bursty tile_ready
    set_tiler(READY_RANDOM, 50);
    start(8);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h01);
    add_mesh(field, 24, 6);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 32, 8'hff, 8'h02);
    add_sequence(field, 0, 300);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    wait_source(0);
    tiler.mode = READY_BURSTS;
    tiler.burst_on_max = 30;
    tiler.burst_off_max = 60;
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h03);
    add_mesh(field, 24, 6);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);

    // core 0 has a single credit, core 1 is slow
    set_tiler(READY_ALWAYS, 100);
    cores[1].latency_min = 600;
    cores[1].latency_max = 900;
    cores[1].accept_min = 20;
    cores[1].accept_max = 40;
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h04);
    add_mesh(field, 48, 6);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'h03, 8'h05);
    add_mesh(field, 16, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);

    // The cores are slow enough to hold every batch of the window.
    set_cores(2500, 3000, 2);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 2, 8'hff, 8'h06);
    add_sequence(field, 0, 480);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(40000);

    // the tiler stops long enough to fill the window from its end
    set_cores(40, 120, 3);
    set_tiler(READY_NEVER, 0);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 4, 8'hff, 8'h07);
    add_mesh(field, 48, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    run_cycles(2500);
    set_tiler(READY_ALWAYS, 100);
    wait_idle(30000);

    // A fifth of the vertices take 600 cycles or more, so the head waits on
    // one vertex while later batches, and the next uses of its ring position,
    // return around it. A ready bit set by another slot, or left over from the
    // ring position's last use, would release the primitive early. Batches of
    // eight separate triangles put three vertices in every bank, and the draw
    // passes the ring five times.
    foreach (cores[c]) begin
      cores[c].straggler_percent = 20;
      cores[c].straggler_min = 600;
      cores[c].straggler_max = 1200;
    end
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 8, 8'hff, 8'h08);
    add_sequence(field, 0, 3 * 8 * 64 * 5);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);
    foreach (cores[c])
      cores[c].straggler_percent = 0;
  endtask

  // repeated indices within and across groups and draws
  task automatic run_reuse();
    logic [7:0] field;
    logic [31:0] lanes [4];
    logic [31:0] used [$];
    int fresh;
    bit coin;
    set_cores(30, 150, 3);
    set_tiler(READY_RANDOM, 90);
    start(8);

    // three new vertices, then groups that repeat them while the first group
    // is still allocating
    for (int round = 0; round < 24; round++) begin
      field = next_field();
      send_config(round % 3, 32, round % 5 == 0 ? 2 : 32, 8'hff, 8'(round));
      fresh = 0;
      used.delete();
      for (int g = 0; g < 12; g++) begin
        int kind;
        kind = random_range(0, 3);
        for (int l = 0; l < 4; l++) begin
          coin = chance(50);
          if (kind == 0 || used.size() == 0 || (kind == 1 && l < 3) ||
              (kind == 2 && coin && l != 0)) begin
            lanes[l] = make_index(field, fresh);
            fresh++;
          end else if (kind == 3 && l > 0 && coin) begin
            lanes[l] = lanes[random_range(0, l - 1)];
          end else begin
            lanes[l] = used[random_range(used.size() > 6 ? used.size() - 6 : 0, used.size() - 1)];
          end
        end
        for (int l = 0; l < 4; l++)
          used.push_back(lanes[l]);
        send_group(lanes, 4, g == 11);
      end
    end

    // A draw comes back with the same indices after 70 draws in other tag
    // sets have reused its slots, so a hit across draws would bring wrong
    // positions.
    for (int round = 0; round < 2; round++) begin
      logic [7:0] repeated;
      repeated = next_field();
      for (int again = 0; again < 2; again++) begin
        send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'(128 + round));
        for (int k = 0; k < 90; k++)
          pending.push_back(make_index(repeated, (k * 7 + again) % 30));
        send_draw(GROUPS_RANDOM, CLOSE_LAST);
        if (again == 0)
          for (int i = 0; i < 70; i++) begin
            field = next_field();
            add_sequence(field, 64 + (2 * i) % 64, 2);
            send_draw(GROUPS_FULL, CLOSE_LAST);
          end
        wait_source(8);
      end
    end

    // The first group of each draw repeats the newest indices of the draw
    // before it. Cuts at three vertices give that draw one to eight batches, so
    // its last serial takes every value modulo REUSE_BATCHES, and the repeats
    // must still be dispatched again.
    for (int round = 0; round < 16; round++) begin
      int count;
      field = next_field();
      count = 3 * (round % 8 + 1);
      send_config(TOPOLOGY_LIST, 3, 32, 8'hff, 8'(136 + round % 8));
      add_sequence(field, 0, count);
      send_draw(GROUPS_FULL, CLOSE_LAST);
      for (int k = 1; k <= 6 && k <= count; k++)
        pending.push_back(make_index(field, count - k));
      send_draw(GROUPS_FULL, CLOSE_LAST);
    end

    // indices that share tag sets, so entries are evicted
    for (int round = 0; round < 4; round++) begin
      field = next_field();
      send_config(round % 3, 32, 32, 8'hff, 8'(144 + round));
      for (int k = 0; k < 120; k++)
        begin
          int high;
          high = random_range(0, 5);
          pending.push_back(make_index(field, 128 * high + random_range(0, 3)));
        end
      send_draw(GROUPS_RANDOM, CLOSE_LAST);
    end
    wait_idle(30000);
  endtask

  task automatic run_reset();
    logic [7:0] field;
    set_cores(40, 160, 3);
    set_tiler(READY_RANDOM, 80);
    cores[3].stale_traffic = 1'b1;
    cores[6].stale_traffic = 1'b1;
    cores[1].extra_answer_at = 300;
    // core 2 answers in the tag sweep after each reset, as to a restart beat from
    // before it
    cores[2].early_answer_delay = 60;
    start(4);

    // traffic, then a reset of the minimum length in the middle of it
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h01);
    add_mesh(field, 48, 12);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    run_cycles(600);
    if (source.size() == 0)
      fail("reset run: the source ran dry before the first reset");

    // core 5 stays in reset for 600 cycles after the GWD leaves reset
    cores[5].go_offline(RUN_LIMIT);
    pulse_reset(4);
    cores[5].offline_until = reset_rise + 4 + 600;

    // Only core 3 is enabled, with two credits that it frees slowly, so a
    // counted stale credit pulse would lead to a beat without a credit.
    cores[3].credits = 2;
    cores[3].accept_min = 30;
    cores[3].accept_max = 40;
    source.delete();
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'h08, 8'h02);
    add_mesh(field, 8, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);
    cores[3].accept_min = 1;
    cores[3].accept_max = 3;

    // a longer reset while the tiler is stalling, then one inside the tag sweep
    tiler.mode = READY_BURSTS;
    field = next_field();
    send_config(TOPOLOGY_STRIP, 32, 32, 8'hff, 8'h03);
    add_sequence(field, 0, 1200);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    run_cycles(700);
    pulse_reset(9);
    run_cycles(60);
    pulse_reset(4);
    field = next_field();
    send_config(TOPOLOGY_FAN, 32, 32, 8'hff, 8'h04);
    add_sequence(field, 0, 400);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    run_cycles(300);
    pulse_reset(5);
    field = next_field();
    add_mesh(field, 20, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);
  endtask

  task automatic run_review();
    logic [7:0] field;
    set_cores(30, 90, 3);
    set_tiler(READY_RANDOM, 90);
    start(8);

    // The first batch after reset is batch 0, so the first primitive holds
    // slot 0. The cut after it leaves the last index alone, and a no_prim
    // word follows that primitive at once.
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 1, 8'hff, 8'h10);
    add_sequence(field, 0, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(2000);

    // 97 indices from 31 vertices in distinct tag sets: the last batch holds
    // index 96 alone and no primitive
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h11);
    add_pool(field, 31, 97);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h12);
    add_pool(field, 31, 96);
    send_draw(GROUPS_FULL, CLOSE_EMPTY);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h13);
    add_pool(field, 31, 98);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 16, 8'hff, 8'h14);
    add_pool(field, 31, 97);
    send_draw(GROUPS_RANDOM, CLOSE_LAST);
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h15);
    add_sequence(field, 0, 97);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(20000);

    // empty draws right behind one-triangle draws
    for (int round = 0; round < 4; round++) begin
      field = next_field();
      send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'(176 + round));
      add_sequence(field, 0, 3);
      send_draw(GROUPS_FULL, CLOSE_LAST);
      send_draw(GROUPS_FULL, CLOSE_LAST);
    end
    wait_idle(2000);

    // no_prim words straight behind a stream of primitives
    set_tiler(READY_ALWAYS, 100);
    for (int round = 0; round < 16; round++) begin
      field = next_field();
      send_config(TOPOLOGY_LIST, 32, round % 4 == 3 ? 16 : 32, 8'hff, 8'(192 + round));
      add_pool(field, 31, 97 + round % 2);
      send_draw(GROUPS_FULL, CLOSE_LAST);
    end
    wait_idle(20000);
    set_tiler(READY_RANDOM, 90);

    // Draw B reopens draw A's batch after 63 draws that hold no primitive.
    for (int round = 0; round < 2; round++) begin
      field = next_field();
      send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'(160 + round));
      add_sequence(field, 100, 3);
      send_draw(GROUPS_FULL, CLOSE_LAST);
      for (int i = 0; i < 63; i++) begin
        field = next_field();
        add_sequence(field, 200 + 2 * i, 2);
        send_draw(GROUPS_FULL, CLOSE_LAST);
      end
      field = next_field();
      send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'(176 + round));
      add_sequence(field, 400, 3);
      send_draw(GROUPS_FULL, CLOSE_LAST);
      wait_idle(20000);
    end
  endtask

  task automatic run_random(int draws);
    logic [7:0] field;
    int topology;
    int vertex_limit;
    int prim_limit;
    logic [7:0] core_mask;
    int grouping;
    int mode;
    int length;
    int kind;
    set_cores(30, 200, 4);
    foreach (cores[c])
      cores[c].credits = usually(80, random_range(4, 40), 1, 3);
    source_idle_percent = 10;
    start(8);

    for (int d = 0; d < draws; d++) begin
      if (d % 20 == 0) begin
        mode = random_range(READY_ALWAYS, READY_BURSTS);
        set_tiler(mode, random_range(30, 100));
        foreach (cores[c]) begin
          cores[c].latency_min = random_range(20, 100);
          cores[c].latency_max = cores[c].latency_min + random_range(0, 300);
          cores[c].accept_max = random_range(1, 10);
          cores[c].return_percent = random_range(40, 100);
        end
      end
      if (chance(70)) begin
        topology = random_range(0, 3);
        vertex_limit = usually(70, 32, 0, 63);
        prim_limit = usually(60, 32, 0, 40);
        core_mask = 8'(usually(70, 255, 0, 255));
        send_config(topology, vertex_limit, prim_limit, core_mask, 8'(random_word()));
      end
      field = next_field();
      length = usually(90, random_range(3, 200), 0, 3);
      kind = random_range(0, 3);
      for (int k = 0; k < length; k++)
        case (kind)
          0: pending.push_back(make_index(field, k));
          1: pending.push_back(make_index(field, random_range(0, 40)));
          2: pending.push_back(make_index(field, random_range(0, 600)));
          default: pending.push_back(make_index(field, k / 3 + random_range(0, 8)));
        endcase
      grouping = random_range(GROUPS_FULL, GROUPS_RANDOM);
      send_draw(grouping, random_range(CLOSE_LAST, CLOSE_CONFIG));
      wait_source(40);
    end
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h00);
    wait_idle(40000);
  endtask

  // The first batch of every draw takes the previous serial plus REUSE_BATCHES,
  // and the serial starts at 0 after reset and after each sweep. With one batch
  // a draw, the draw that opens the serial 2^SERIAL_BITS - WRAP_MARGIN is the
  // one that starts the drain, and at most six words behind it are still taken.
  function automatic int wrap_draw();
    return ((1 << SERIAL_BITS) - WRAP_MARGIN + REUSE_BATCHES - 1) / REUSE_BATCHES;
  endfunction

  function automatic void check_wrap_point();
    int since;
    since = draws_at_sweep[$] - (draws_at_sweep.size() > 1 ? draws_at_sweep[$-1] : 0);
    if (since < wrap_draw() || since > wrap_draw() + 6)
      fail($sformatf("wrap sweep %0d came after %0d one-batch draws, expected %0d to %0d (serial %0d to %0d)",
                     sweeps, since, wrap_draw(), wrap_draw() + 6, REUSE_BATCHES * wrap_draw(),
                     REUSE_BATCHES * (wrap_draw() + 6)));
  endfunction

  // one-group list draw, so that it opens exactly one batch
  function automatic void send_short_draw(logic [31:0] first, logic [31:0] second,
                                          logic [31:0] third);
    logic [31:0] lanes [4];
    lanes[0] = first;
    lanes[1] = second;
    lanes[2] = third;
    lanes[3] = random_word();
    send_group(lanes, 3, 1'b1);
  endfunction

  function automatic logic [31:0] marker_index(logic [7:0] field, int draw, int lane);
    return make_index(field, 3 * draw + lane);
  endfunction

  function automatic bit markers_dispatched(logic [7:0] field, int markers);
    for (int m = 0; m < markers; m++)
      for (int l = 0; l < 3; l++)
        if (!dispatch_count.exists(marker_index(field, m, l)) ||
            dispatch_count[marker_index(field, m, l)] < 2)
          return 1'b0;
    return 1'b1;
  endfunction

  // The serial is pushed to its wrap with empty draws, one batch a word. Marker
  // draws in tag sets 0 to 119 are taken around the threshold, so some are
  // looked up with the last serials and some in the drain. After the sweep, 70
  // draws in sets 120 to 127 reopen every ring position and overwrite vertices
  // 0 to 2 of each, and then the markers come back. Every marker index must be
  // dispatched again, since no hit crosses a draw, and a tag that outlived the
  // sweep would bring back a slot that now holds a filler vertex.
  task automatic run_wrap();
    localparam int LEAD = 32;
    localparam int MARKERS = 40;
    localparam int FILLERS = 70;
    logic [7:0] field;
    logic [7:0] filler_field;
    int rounds;
    int queued;
    int target;
    int seen;
    longint began;
    longint round_limit;

    set_cores(40, 120, 3);
    foreach (cores[c])
      cores[c].credits = 4;
    set_tiler(READY_RANDOM, 90);
    start(8);
    rounds = SERIAL_BITS > 12 ? 2 : 3;
    round_limit = 3 * wrap_draw() + 6000;
    watch_sweeps = 1'b1;
    queued = 0;
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'h5e);

    for (int round = 0; round < rounds; round++) begin
      field = next_field();
      filler_field = next_field();
      seen = sweeps;
      target = (round == 0 ? 0 : draws_at_sweep[$]) + wrap_draw() - LEAD;
      while (queued < target) begin
        send_raw(random_wide(), 4'b0000, 1'b1);
        queued++;
      end
      for (int m = 0; m < MARKERS; m++) begin
        send_short_draw(marker_index(field, m, 0), marker_index(field, m, 1),
                        marker_index(field, m, 2));
        queued++;
      end
      for (int i = 0; i < 8; i++) begin
        send_raw(random_wide(), 4'b0000, 1'b1);
        queued++;
      end

      began = cycle;
      while (sweeps == seen) begin
        if (source.size() < 8) begin
          send_raw(random_wide(), 4'b0000, 1'b1);
          queued++;
        end
        step();
        if (cycle - began > round_limit) begin
          fail($sformatf("no wrap sweep within %0d cycles of round %0d (%0d draws taken, %0d queued)",
                         round_limit, round, draws_taken, queued));
          return;
        end
      end
      $display("wrap round %0d: sweep after %0d cycles", round, cycle - began);

      for (int f = 0; f < FILLERS; f++) begin
        logic [31:0] filler [3];
        for (int l = 0; l < 3; l++)
          filler[l] = make_index(filler_field, 128 * (3 * f + l + 1) + 120 + (3 * f + l) % 8);
        send_short_draw(filler[0], filler[1], filler[2]);
        queued++;
      end
      for (int m = 0; m < MARKERS; m++) begin
        send_short_draw(marker_index(field, m, 0), marker_index(field, m, 1),
                        marker_index(field, m, 2));
        queued++;
      end
      wait_source(0);
      began = cycle;
      while (!markers_dispatched(field, MARKERS) && cycle - began < 3000)
        step();
      for (int m = 0; m < MARKERS; m++)
        for (int l = 0; l < 3; l++) begin
          logic [31:0] index;
          index = marker_index(field, m, l);
          if (!dispatch_count.exists(index) || dispatch_count[index] != 2)
            fail($sformatf("wrap round %0d: marker index %h dispatched %0d times, sent in two draws",
                           round, index, dispatch_count.exists(index) ? dispatch_count[index] : 0));
        end
      wait_idle(20000);
    end
    watch_sweeps = 1'b0;
    if (sweeps < rounds)
      fail($sformatf("%0d wrap sweeps seen, expected %0d", sweeps, rounds));
    if (busy_sweeps == 0)
      fail("no wrap sweep began with dispatch, returns and injection all waiting");
  endtask

  // Model findings, each at the ports.

  // Hold tile_ready low until the ring batch that first held the index has
  // started again and its new vertices have had time to come back.
  task automatic hold_until_reopened(logic [31:0] index, string what);
    longint began;
    logic [5:0] batch;
    int starts;
    int opened;
    began = cycle;
    while (!first_slot.exists(index)) begin
      step();
      if (cycle - began > 5000) begin
        fail($sformatf("%s: index %h never dispatched", what, index));
        set_tiler(READY_RANDOM, 90);
        return;
      end
    end
    batch = first_slot[index][10:5];
    starts = batch_starts[batch];
    opened = 0;
    foreach (batch_starts[b])
      opened -= batch_starts[b];
    while (batch_starts[batch] == starts) begin
      step();
      if (cycle - began > 15000) begin
        foreach (batch_starts[b])
          opened += batch_starts[b];
        fail($sformatf("%s: ring batch %0d of index %h did not start again with tile_ready low (%0d batches started in the hold)",
                       what, batch, index, opened));
        set_tiler(READY_RANDOM, 90);
        return;
      end
    end
    $display("%s: ring batch %0d of index %h started again %0d cycles into the hold", what, batch,
             index, cycle - began);
    run_cycles(400);
    set_tiler(READY_RANDOM, 90);
  endtask

  // Every word taken and every primitive delivered but the given number of
  // the newest, which the scoreboard or the GWD cannot complete yet.
  task automatic wait_delivered(int left);
    longint began;
    began = cycle;
    while (source.size() > 0 || offering || board.expected.size() > left) begin
      step();
      if (cycle - began > 5000) begin
        fail("the words before a hold were not delivered");
        return;
      end
    end
    run_cycles(20);
  endtask

  function automatic void expect_dispatches(logic [31:0] index, int count, string what);
    int seen;
    seen = dispatch_count.exists(index) ? dispatch_count[index] : 0;
    if (seen != count)
      fail($sformatf("%s: index %h dispatched %0d times, expected %0d", what, index, seen, count));
  endfunction

  function automatic int vertices_dispatched();
    int count;
    count = 0;
    foreach (cores[c])
      count += cores[c].vertices_taken;
    return count;
  endfunction

  // A second reset falls between the first restart beat and its answers, so
  // every core answers that beat only after the second reset. Each core also
  // sends an answer 5 to 10 cycles before each first restart beat. The GWD
  // must drop all of these, pulse no return credit and count no dispatch
  // credit until each core answers the restart beat sent after the second
  // reset. Two dispatch credits a core make a counted stale pulse show as a
  // beat without a credit. The cores answer every restart beat in turn, so a
  // GWD that sent its second beat before the sweep ended would take the late
  // answer to the first as the answer to the second, and count the core's
  // credits twice.
  task automatic findings_restart();
    logic [7:0] field;
    longint began;
    bit up;
    string cores_off;
    set_cores(30, 90, 3);
    set_tiler(READY_RANDOM, 90);
    foreach (cores[c]) begin
      cores[c].answer_min = 20 + 5 * c;
      cores[c].answer_max = 20 + 5 * c;
      cores[c].early_answer_delay = 126 + c % 6;
      cores[c].answer_in_order = 1'b1;
      cores[c].credits = 2;
      cores[c].accept_min = 20;
      cores[c].accept_max = 30;
    end
    start(4);

    for (int round = 0; round < 2; round++) begin
      began = cycle;
      while (cores[CORES - 1].restarts_seen == round) begin
        step();
        if (cycle - began > 1000) begin
          fail("restart finding: no restart beat");
          return;
        end
      end
      cores_off = "";
      foreach (cores[c]) begin
        longint lead;
        lead = cores[c].last_restart - (reset_rise + cores[c].early_answer_delay);
        if (lead < 5 || lead > 10)
          cores_off = {cores_off, $sformatf(" %0d (%0d)", c, lead)};
      end
      if (cores_off != "")
        fail($sformatf("restart finding: early answers not 5 to 10 cycles before the first restart beat, core (cycles):%s",
                       cores_off));
      if (round == 0) begin
        run_cycles(8);
        pulse_reset(4);
      end
    end

    cores_off = "";
    foreach (cores[c])
      if (cores[c].late_answers != 1)
        cores_off = {cores_off, $sformatf(" %0d (%0d)", c, cores[c].late_answers)};
    if (cores_off != "")
      fail($sformatf("restart finding: not one answer after the second reset to the beat before it, core (answers):%s",
                     cores_off));
    began = cycle;
    up = 1'b0;
    while (!up) begin
      step();
      up = 1'b1;
      foreach (cores[c])
        if (!cores[c].link_current())
          up = 1'b0;
      if (cycle - began > 200) begin
        fail("restart finding: links not up after the second restart beat");
        break;
      end
    end

    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'ha1);
    add_mesh(field, 16, 4);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);
    foreach (cores[c]) begin
      cores[c].answer_min = 2;
      cores[c].answer_max = 40;
      cores[c].early_answer_delay = -1;
      cores[c].answer_in_order = 1'b0;
    end
    set_cores(30, 90, 3);
  endtask

  // A strip hits an index 7 batches back in lane 0 of the group (B, B, B, n),
  // and a primitive-limit cut inside the group puts a later repeat 8 batches
  // from the hit, so that repeat must allocate B again. tile_ready goes low
  // once the batch whose retirement frees B's first batch has been
  // delivered, and a list of one primitive a batch then takes the ring round
  // to that batch. A primitive stays in the fetch stage until it is released,
  // so with tile_ready low no later batch retires. The hold starts on the
  // first index of the second batch after the freeing one. The GWD writes a
  // primitive's entry only once the next one is known, and a batch retires
  // only after the next batch has closed.
  task automatic findings_repeat();
    logic [7:0] field;
    logic [31:0] repeated;
    logic [31:0] positions [$];
    int hit_position;
    int group_position;
    int hold_position;
    int fresh;
    for (int limit = 1; limit <= 3; limit++) begin
      field = next_field();
      repeated = make_index(field, 100);
      hit_position = limit == 1 ? 5 : (limit == 2 ? 3 : 4);
      group_position = limit == 1 ? 12 : (limit == 2 ? 16 : 24);
      hold_position = limit == 1 ? 16 : (limit == 2 ? 25 : 36);
      positions.delete();
      fresh = 0;
      for (int k = 0; k < group_position + 16; k++)
        if (k == hit_position || (k >= group_position && k < group_position + 3)) begin
          positions.push_back(repeated);
        end else begin
          positions.push_back(make_index(field, fresh));
          fresh++;
        end

      send_config(TOPOLOGY_STRIP, 32, limit, 8'hff, 8'(8'hb0 + limit));
      for (int k = 0; k < hold_position; k++)
        pending.push_back(positions[k]);
      send_draw(GROUPS_FULL, CLOSE_CONFIG);
      wait_delivered(1);
      set_tiler(READY_NEVER, 0);
      for (int k = hold_position; k < positions.size(); k++)
        pending.push_back(positions[k]);
      send_draw(GROUPS_FULL, CLOSE_LAST);

      field = next_field();
      send_config(TOPOLOGY_LIST, 32, 1, 8'hff, 8'(8'hb8 + limit));
      add_sequence(field, 0, 3 * 72);
      send_draw(GROUPS_FULL, CLOSE_LAST);
      hold_until_reopened(repeated, $sformatf("repeat finding, primitive limit %0d", limit));
      wait_idle(30000);
      expect_dispatches(repeated, 2, $sformatf("repeat finding, primitive limit %0d", limit));
    end
  endtask

  // Group 1 allocates x, group 2 allocates two indices in x's tag set, so
  // both ways are replaced, and group 3 looks x up, once right behind group 2
  // and once after a one-cycle bubble. x must be allocated again both times.
  // At vertex limit 6 that seventh new vertex puts the last index in a batch
  // of its own, so the draw ends with a no_prim word.
  task automatic findings_bypass();
    logic [7:0] field;
    logic [31:0] lanes [4];
    logic [31:0] x;
    int splits;
    field = next_field();
    x = make_index(field, 5);
    for (int bubble = 0; bubble < 2; bubble++) begin
      wait_idle(5000);
      splits = board.either_split;
      set_tiler(READY_ALWAYS, 100);
      send_config(TOPOLOGY_LIST, 6, 32, 8'hff, 8'hc0);
      lanes[0] = x;
      lanes[1] = make_index(field, 1);
      lanes[2] = random_word();
      lanes[3] = random_word();
      send_group(lanes, 2, 1'b0);
      lanes[0] = make_index(field, 5 + 128);
      lanes[1] = make_index(field, 5 + 256);
      send_group(lanes, 2, 1'b0);
      lanes[0] = x;
      lanes[1] = make_index(field, 2);
      send_group(lanes, 2, 1'b0);
      source[$].gap = bubble;
      lanes[0] = make_index(field, 3);
      send_group(lanes, 1, 1'b1);
      wait_idle(5000);
      expect_dispatches(x, 2 * (bubble + 1), $sformatf("bypass finding, bubble %0d", bubble));
      if (board.either_split != splits + 1)
        fail($sformatf("bypass finding, bubble %0d: the draw ended on its last primitive, expected a no_prim word after it",
                       bubble));
    end
    set_tiler(READY_RANDOM, 90);
  endtask

  // grid of quads, vertices in the order corner, right, below, right,
  // diagonal, below
  function automatic void add_grid(logic [7:0] field, int columns, int rows);
    int corner;
    int stride;
    stride = columns + 1;
    for (int r = 0; r < rows; r++)
      for (int c = 0; c < columns; c++) begin
        corner = r * stride + c;
        pending.push_back(make_index(field, corner));
        pending.push_back(make_index(field, corner + 1));
        pending.push_back(make_index(field, corner + stride));
        pending.push_back(make_index(field, corner + 1));
        pending.push_back(make_index(field, corner + stride + 1));
        pending.push_back(make_index(field, corner + stride));
      end
  endfunction

  // Rows of 256 quads map the shared vertices of neighbouring quads into one
  // tag set. The reference model gives 1,028 new vertices for two rows with
  // the new entry in the empty or older way, and 1,788 with the second
  // allocation of a cycle always in way 1.
  task automatic findings_long_rows();
    logic [7:0] field;
    int earlier;
    int count;
    wait_idle(5000);
    earlier = vertices_dispatched();
    field = next_field();
    send_config(TOPOLOGY_LIST, 32, 32, 8'hff, 8'hd0);
    add_grid(field, 256, 2);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(30000);
    count = vertices_dispatched() - earlier;
    $display("long rows: %0d vertices dispatched for %0d primitives", count, 2 * 2 * 256);
    if (count != 1028)
      fail($sformatf("long rows finding: %0d vertices dispatched, full reuse gives 1028", count));
  endtask

  // Fan at vertex limit 1. With the cut made before a new vertex that would
  // pass the limit, the centre would hit 7 batches back in the full open
  // batch of group 3 and three cuts would follow it. With the cut right after
  // the vertex that fills a batch, the centre misses there and is
  // dispatched a second time.
  task automatic findings_fan();
    logic [7:0] field;
    logic [31:0] centre;
    wait_idle(5000);
    field = next_field();
    centre = make_index(field, 0);
    send_config(TOPOLOGY_FAN, 1, 32, 8'hff, 8'he0);
    pending.push_back(centre);
    add_sequence(field, 1, 7);
    repeat (2)
      pending.push_back(make_index(field, 7));
    add_sequence(field, 8, 3);
    send_draw(GROUPS_FULL, CLOSE_LAST);
    wait_idle(5000);
    expect_dispatches(centre, 2, "fan finding");
  endtask

  // Model finding M2: with a window of REUSE_BATCHES + 2 batches the forget rule no longer
  // keeps the tiler from getting an old vertex, so every run checks the design's package first.
  task automatic check_package();
    if (gwd_pkg::WINDOW_BATCHES < gwd_pkg::REUSE_BATCHES + 3)
      fail($sformatf("package: WINDOW_BATCHES %0d is below REUSE_BATCHES + 3 (%0d)",
                     gwd_pkg::WINDOW_BATCHES, gwd_pkg::REUSE_BATCHES + 3));
    if (gwd_pkg::WINDOW_BATCHES != WINDOW_BATCHES || gwd_pkg::REUSE_BATCHES != REUSE_BATCHES ||
        gwd_pkg::CORES != CORES)
      fail($sformatf("package: the design has %0d batches, reuse %0d and %0d cores, the bench %0d, %0d and %0d",
                     gwd_pkg::WINDOW_BATCHES, gwd_pkg::REUSE_BATCHES, gwd_pkg::CORES, WINDOW_BATCHES,
                     REUSE_BATCHES, CORES));
    if (error_count > 0)
      finish_run("package");
  endtask

  task automatic run_findings();
    findings_restart();
    findings_repeat();
    findings_bypass();
    findings_long_rows();
    findings_fan();
  endtask

  initial begin
    string test;
    int unsigned seed;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    run_name = $sformatf("%s seed %0d", test, seed);
    clear_slots();

    for (int c = 0; c < CORES; c++)
      cores[c] = new(c);
    tiler = new();
    board = new();
    check_package();

    case (test)
      "workload": run_workload();
      "latency": run_latency();
      "strips": run_strips();
      "cuts": run_cuts();
      "config": run_config();
      "backpressure": run_backpressure();
      "reuse": run_reuse();
      "reset": run_reset();
      "review": run_review();
      "random": run_random(120);
      "wrap": run_wrap();
      "findings": run_findings();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run("");
  end

endmodule
