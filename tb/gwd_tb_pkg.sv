// Shared state, vertex values and random numbers of the GWD testbench
package gwd_tb_pkg;

  localparam int CORES = 8;
  localparam int WINDOW_BATCHES = 64;
  localparam int SLOTS = WINDOW_BATCHES * 32;
  localparam int RETURN_CREDITS = 8;
  localparam int RESTART_REPEAT = 256;
  localparam int REUSE_BATCHES = 8;
  localparam int ERROR_LIMIT = 20;

  // run state
  string run_name = "";
  longint cycle = 0;
  int error_count = 0;
  longint last_progress = 0;

  // GWD reset history, in cycles of the negedge at which the pin changed
  int reset_count = 0;
  longint reset_fall = -1000;
  longint reset_rise = -1000;
  bit reset_low = 1'b0;

  // first cycle after the last reset with idx_ready at 1, the end of the tag sweep
  longint ready_rise = -1;

  // the reset after which a late first restart beat was last reported
  int restart_timing_reported = -1;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("BENCH FAIL run %s cycle %0d: %s", run_name, cycle, message);
  endfunction

  // The GWD's registers have seen the reset pin fall, so its outputs must be 0.
  function automatic bit reset_acted();
    return reset_low && (cycle >= reset_fall + 6);
  endfunction

  // Inside the reset window the old traffic may still move or stop at any point.
  function automatic bit near_reset();
    return reset_low || (cycle <= reset_rise + 8);
  endfunction

  // xorshift generator, so that Verilator and the simulator draw the same stream
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ {32'h0, seed} ^ ({32'h0, seed} << 29);
    if (random_state == 0)
      random_state = 1;
    repeat (8)
      void'(random_word());
  endfunction

  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random_word() % 100) < percent;
  endfunction

  // Every draw is a statement of its own. Verilator and the simulator order
  // calls within one expression differently, and the stream would split.
  function automatic logic [127:0] random_wide();
    logic [127:0] value;
    for (int i = 0; i < 4; i++)
      value[32 * i +: 32] = random_word();
    return value;
  endfunction

  function automatic logic [109:0] random_return();
    logic [127:0] value;
    value = random_wide();
    return value[109:0];
  endfunction

  // usual with the given chance, else a value in low to high
  function automatic int usually(int percent, int usual, int low, int high);
    bit keep;
    int other;
    keep = chance(percent);
    other = random_range(low, high);
    return keep ? usual : other;
  endfunction

  // Vertex values: each field is a bijection of the index, so every vertex and
  // every field of it differ.
  localparam int FIELD_X = 0;
  localparam int FIELD_Y = 1;
  localparam int FIELD_Z = 2;
  localparam int FIELD_W = 3;
  localparam int FIELD_ATTR = 4;

  function automatic logic [31:0] vertex_field(logic [31:0] index, int field);
    logic [31:0] h;
    h = index * 32'h9E3779B1;
    h = h + 32'h7F4A7C15 * (field + 1);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 13);
    return h;
  endfunction

  function automatic logic [159:0] vertex_record(logic [31:0] index);
    return {vertex_field(index, FIELD_ATTR), vertex_field(index, FIELD_W),
            vertex_field(index, FIELD_Z), vertex_field(index, FIELD_Y),
            vertex_field(index, FIELD_X)};
  endfunction

  // Draw bookkeeping for the dispatch checks. Indices carry a draw field in
  // bits 31:24, and the scoreboard records what it knows of the draw that
  // last used each field.
  bit field_known [256];
  longint field_start [256];
  logic [7:0] field_mask [256];
  logic [7:0] field_tag [256];
  bit field_collision [256];
  longint mask_change_cycle [$];
  logic [7:0] mask_change_value [$];
  bit index_taken [logic [31:0]];
  int dispatch_count [logic [31:0]];
  int draw_uses [logic [31:0]];

  // first slot that dispatch gave each index, and batch starts per ring batch
  logic [10:0] first_slot [logic [31:0]];
  int batch_starts [WINDOW_BATCHES];

  // Cores a batch of this draw field may start on at this cycle: the mask at
  // the start of its draw or any mask taken since.
  function automatic logic [7:0] allowed_cores(logic [7:0] field);
    logic [7:0] allowed;
    allowed = field_mask[field];
    foreach (mask_change_cycle[i])
      if (mask_change_cycle[i] > field_start[field])
        allowed = allowed | mask_change_value[i];
    return allowed;
  endfunction

  // Slots given out by dispatch and not yet returned in full
  int slot_core [SLOTS];
  longint slot_serial [SLOTS];
  longint dispatch_serial = 0;

  function automatic void clear_slots();
    foreach (slot_core[s]) begin
      slot_core[s] = -1;
      slot_serial[s] = 0;
    end
  endfunction

  // Latency probes: the core models hold these indices until released and
  // note when the last beat 1 of a probe vertex is driven.
  bit hold_index [logic [31:0]];
  bit hold_release = 1'b0;
  bit probe_index [logic [31:0]];
  longint probe_last_beat1 = -1;

  // Macro pin activity at the last rising edge, noted by the watchers bound
  // into the macro models. Bank macros are numbered low position, high
  // position, attribute.
  localparam int BANKS = 8;
  localparam int QUEUE_MACROS = 8;
  localparam int FREE_DISTANCE = REUSE_BATCHES + 1;
  localparam int MACRO_POS_LO = 0;
  localparam int MACRO_POS_HI = 1;
  localparam int MACRO_ATTR = 2;

  int bank_macros_found = 0;
  int queue_macros_found = 0;
  bit [2:0] bank_read [BANKS];
  bit [2:0] bank_write [BANKS];
  logic [7:0] bank_address [BANKS][3];
  bit queue_read [QUEUE_MACROS];
  bit queue_write [QUEUE_MACROS];
  logic [7:0] queue_row [QUEUE_MACROS];
  logic [33:0] queue_entry [QUEUE_MACROS];

  function automatic void note_bank_access(int bank, int macro, logic write, logic [7:0] address);
    if (write === 1'b1)
      bank_write[bank][macro] = 1'b1;
    else
      bank_read[bank][macro] = 1'b1;
    bank_address[bank][macro] = address;
  endfunction

  function automatic void note_queue_access(int macro, logic write, logic [7:0] row, logic [33:0] entry);
    if (write === 1'b1) begin
      queue_write[macro] = 1'b1;
      queue_entry[macro] = entry;
    end else begin
      queue_read[macro] = 1'b1;
    end
    queue_row[macro] = row;
  endfunction

  function automatic void clear_macro_access();
    foreach (bank_read[b]) begin
      bank_read[b] = '0;
      bank_write[b] = '0;
    end
    foreach (queue_read[k]) begin
      queue_read[k] = 1'b0;
      queue_write[k] = 1'b0;
    end
  endfunction

endpackage
