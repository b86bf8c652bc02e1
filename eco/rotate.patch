diff --git a/rtl/gwd_dispatch.sv b/rtl/gwd_dispatch.sv
index 6f4546f..63e8976 100644
--- a/rtl/gwd_dispatch.sv
+++ b/rtl/gwd_dispatch.sv
@@ -1,6 +1,7 @@
 // Dispatch of staged batches to the shader cores. The first beat of a batch
 // picks the enabled core with a credit and the fewest outstanding vertices,
-// and every later beat of that batch follows it, one credit each. A beat is
+// ties going round from the core of the previous batch, and every later beat
+// of that batch follows it, one credit each. A beat is
 // registered beside the staging pair, again in the trunk station of its side
 // of the die and then in the pin registers of its core, so all cores see the
 // same latency. Each link is restarted once the tag sweep after reset has
@@ -118,8 +119,9 @@ module gwd_dispatch
   end
 
   // The load order is compared from last cycle's counts, which keeps the
-  // choice off the counter adders. One bit per pair of cores, set when the
-  // lower-numbered core goes first (ties go to it).
+  // choice off the counter adders. Two bits per pair of cores: lower_first
+  // when the lower-numbered core has no more than the other, and tied when
+  // both have the same count.
   localparam int PAIRS = CORES * (CORES - 1) / 2;
 
   function automatic int pair(input int low, input int high);
@@ -127,11 +129,13 @@ module gwd_dispatch
   endfunction
 
   logic [PAIRS-1:0] lower_first;
+  logic [PAIRS-1:0] tied;
 
   always_ff @(posedge clk) begin
     for (int i = 0; i < CORES; i++) begin
       for (int j = i + 1; j < CORES; j++) begin
         lower_first[pair(i, j)] <= (outstanding[i] <= outstanding[j]);
+        tied[pair(i, j)] <= (outstanding[i] == outstanding[j]);
       end
     end
   end
@@ -144,17 +148,24 @@ module gwd_dispatch
   logic [2:0]       chosen;
   logic             chosen_valid;
 
+  // Among equal counts the core nearest after the previous batch's core goes
+  // first, so distance counts from the core after batch_core.
+  logic [CORES-1:0][2:0] distance;
+
   always_comb begin
     for (int c = 0; c < CORES; c++) begin
       eligible[c] = core_mask[c] & link_up[c] & (credit[c] != '0);
+      distance[c] = 3'(c) - batch_core - 3'd1;
     end
     for (int i = 0; i < CORES; i++) begin
       winner[i] = eligible[i];
       for (int j = 0; j < CORES; j++) begin
         if (j > i) begin
-          winner[i] = winner[i] & (lower_first[pair(i, j)] | !eligible[j]);
+          winner[i] = winner[i] & ((lower_first[pair(i, j)] & (!tied[pair(i, j)] | (distance[i] < distance[j])))
+                                   | !eligible[j]);
         end else if (j < i) begin
-          winner[i] = winner[i] & (!lower_first[pair(j, i)] | !eligible[j]);
+          winner[i] = winner[i] & (!lower_first[pair(j, i)] | (tied[pair(j, i)] & (distance[i] < distance[j]))
+                                   | !eligible[j]);
         end
       end
     end
@@ -181,8 +192,9 @@ module gwd_dispatch
   end
 
   always_ff @(posedge clk) begin
+    // Reset to the last core, so the first tie after reset goes to core 0
     if (rst_q) begin
-      batch_core <= 3'd0;
+      batch_core <= 3'(CORES - 1);
     end else if (beat_take && first_beat) begin
       batch_core <= chosen;
     end
diff --git a/design.json b/design.json
index e344298..997aaec 100644
--- a/design.json
+++ b/design.json
@@ -57,7 +57,7 @@
       "+test=review",
       "+test=random +seed=7",
       "+test=wrap",
-      "+test=findings"
+      "+test=findings +also_rotate"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/gwd_core_model.sv b/tb/gwd_core_model.sv
index ab5e75e..de7dbbe 100644
--- a/tb/gwd_core_model.sv
+++ b/tb/gwd_core_model.sv
@@ -43,6 +43,11 @@ package gwd_core_model_pkg;
     // A restart beat that arrives while the answer to an earlier one is still due waits its
     // turn, instead of replacing that answer, and the core answers every beat it took.
     bit answer_in_order = 1'b0;
+    // Credit pulses are held back, not dropped, so the GWD can be left with
+    // no credit for an idle core.
+    bit credits_paused = 1'b0;
+    // cycles from the restart answer to the first dispatch credit pulse
+    int credit_wait = 1;
 
     // link restart
     int link = LINK_DOWN;
@@ -486,7 +491,8 @@ package gwd_core_model_pkg;
         disp_credit = 1'b1;
         stale_pulse_due = 1'b0;
         stale_pulses++;
-      end else if (link == LINK_UP && cycle > answer_cycle && credit_pulses_due > 0) begin
+      end else if (link == LINK_UP && cycle >= answer_cycle + credit_wait && credit_pulses_due > 0 &&
+                   !credits_paused) begin
         disp_credit = 1'b1;
         credit_pulses_due--;
         granted++;
diff --git a/tb/gwd_tb.sv b/tb/gwd_tb.sv
index 4db125d..39d5844 100644
--- a/tb/gwd_tb.sv
+++ b/tb/gwd_tb.sv
@@ -1930,6 +1930,316 @@ module gwd_tb #(
     findings_fan();
   endtask
 
+  // Core choice at the dispatch pins. Every batch here leaves from a settled
+  // state, with no beat, return or credit pulse in flight, so the counts that
+  // the cores hold are the ones the dispatcher compares.
+  logic [7:0] rotate_mask = 8'hff;
+  int rotate_previous = CORES - 1;
+  int rotate_batches = 0;
+  int rotate_misses = 0;
+  string rotate_first_miss = "";
+
+  // The first core after the previous batch's core, in rotation, among the
+  // enabled cores with a credit and the fewest outstanding vertices
+  function automatic int expected_core();
+    int best;
+    int least;
+    best = -1;
+    least = 0;
+    for (int offset = 1; offset <= CORES; offset++) begin
+      int c;
+      c = (rotate_previous + offset) % CORES;
+      if (rotate_mask[c] && cores[c].link_current() && cores[c].granted > cores[c].received &&
+          (best < 0 || cores[c].outstanding() < least)) begin
+        best = c;
+        least = cores[c].outstanding();
+      end
+    end
+    return best;
+  endfunction
+
+  function automatic string choice_state();
+    string credits;
+    string loads;
+    credits = "";
+    loads = "";
+    foreach (cores[c]) begin
+      credits = {credits, $sformatf(" %0d", cores[c].granted - cores[c].received)};
+      loads = {loads, $sformatf(" %0d", cores[c].outstanding())};
+    end
+    return $sformatf("previous batch on core %0d, core_mask %b, credits%s, outstanding%s",
+                     rotate_previous, rotate_mask, credits, loads);
+  endfunction
+
+  function automatic bit links_settled();
+    if (source.size() > 0 || offering)
+      return 1'b0;
+    foreach (cores[c]) begin
+      if (!cores[c].link_current() || cores[c].buffers.size() > 0 || cores[c].shading.size() > 0 ||
+          cores[c].ready.size() > 0 || cores[c].started.size() > 0)
+        return 1'b0;
+      if (cores[c].credit_pulses_due > 0 && !cores[c].credits_paused)
+        return 1'b0;
+      if (disp_valid[c] !== 1'b0 || ret_credit[c] !== 1'b0 || disp_credit[c] || ret_valid[c])
+        return 1'b0;
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic settle_links();
+    int quiet;
+    longint began;
+    quiet = 0;
+    began = cycle;
+    while (quiet < 32) begin
+      step();
+      quiet = links_settled() ? quiet + 1 : 0;
+      if (cycle - began > 5000) begin
+        fail("rotate: the links did not settle in 5000 cycles");
+        finish_run("settle");
+      end
+    end
+  endtask
+
+  function automatic void rotate_mask_to(logic [7:0] mask);
+    if (mask != rotate_mask)
+      send_config(TOPOLOGY_LIST, 32, 32, mask, 8'h7a);
+    rotate_mask = mask;
+  endfunction
+
+  // One triangle over `count` new vertices, which the core holds when `held`
+  // is set, as a draw of one batch
+  task automatic rotate_batch(int count, bit held, output int taken);
+    logic [7:0] field;
+    logic [31:0] vertex [3];
+    int batches_before [CORES];
+    int started;
+    longint began;
+
+    field = next_field();
+    for (int v = 0; v < 3; v++) begin
+      vertex[v] = make_index(field, v < count ? v : count - 1);
+      if (held)
+        hold_index[vertex[v]] = 1'b1;
+    end
+    foreach (cores[c])
+      batches_before[c] = cores[c].batches_taken;
+    send_short_draw(vertex[0], vertex[1], vertex[2]);
+
+    taken = -1;
+    began = cycle;
+    while (taken < 0) begin
+      step();
+      started = 0;
+      foreach (cores[c])
+        if (cores[c].batches_taken != batches_before[c]) begin
+          taken = c;
+          started++;
+        end
+      if (started > 1)
+        fail($sformatf("rotate: a draw of one batch started batches on %0d cores", started));
+      if (cycle - began > 3000) begin
+        fail("rotate: a draw of one batch was not dispatched in 3000 cycles");
+        finish_run("rotate");
+      end
+    end
+    settle_links();
+  endtask
+
+  task automatic rotate_check(string what, int count, bit held);
+    int want;
+    int taken;
+    string state;
+    want = expected_core();
+    state = choice_state();
+    rotate_batch(count, held, taken);
+    rotate_batches++;
+    if (taken != want) begin
+      rotate_misses++;
+      if (rotate_misses == 1)
+        rotate_first_miss = $sformatf("%s: batch went to core %0d, expected core %0d (%s)", what,
+                                      taken, want, state);
+    end
+    rotate_previous = taken;
+  endtask
+
+  function automatic void rotate_begin();
+    rotate_batches = 0;
+    rotate_misses = 0;
+  endfunction
+
+  function automatic void rotate_end(string step_name);
+    if (rotate_misses > 0)
+      fail($sformatf("rotate, %s: %0d of %0d batches on another core, the first: %s", step_name,
+                     rotate_misses, rotate_batches, rotate_first_miss));
+    else
+      $display("rotate, %s: %0d of %0d batches on the expected core", step_name, rotate_batches,
+               rotate_batches);
+  endfunction
+
+  // setup batch through a mask of one core
+  task automatic rotate_steer(int core, int count, bit held);
+    int taken;
+    rotate_mask_to(8'd1 << core);
+    rotate_batch(count, held, taken);
+    if (taken != core)
+      fail($sformatf("rotate: batch sent with core_mask %b went to core %0d", rotate_mask, taken));
+    rotate_previous = taken;
+  endtask
+
+  // Held vertices on each core, loaded in rotation so that `last` takes the
+  // last batch
+  task automatic rotate_load(int loads [CORES], int last);
+    for (int offset = 1; offset <= CORES; offset++) begin
+      int c;
+      c = (last + offset) % CORES;
+      if (loads[c] > 0)
+        rotate_steer(c, loads[c], 1'b1);
+    end
+    rotate_mask_to(8'hff);
+  endtask
+
+  task automatic rotate_release();
+    bit holding;
+    longint began;
+    hold_release = 1'b1;
+    began = cycle;
+    holding = 1'b1;
+    while (holding) begin
+      step();
+      holding = 1'b0;
+      foreach (cores[c])
+        if (cores[c].held.size() > 0)
+          holding = 1'b1;
+      if (cycle - began > 2000) begin
+        fail("rotate: held vertices not returned in 2000 cycles");
+        finish_run("rotate");
+      end
+    end
+    hold_release = 1'b0;
+    hold_index.delete();
+    settle_links();
+  endtask
+
+  task automatic run_rotate();
+    localparam int SHARE_DRAWS = 96;
+    int share [CORES];
+    int least;
+    int most;
+    int loads [CORES];
+    string line;
+    string what;
+
+    // The GWD leaves a credit pulse sent in the first cycle after the restart
+    // answer uncounted, so the cores start their credits a cycle later and the
+    // credits they count stay the GWD's.
+    set_cores(10, 20, 2);
+    foreach (cores[c]) begin
+      cores[c].credits = 4;
+      cores[c].credit_wait = 2;
+    end
+    set_tiler(READY_ALWAYS, 100);
+    // after another run, the rotation starts from a reset of its own
+    if (cycle == 0) begin
+      start(8);
+    end else begin
+      pulse_reset(8);
+      rotate_mask = 8'hff;
+    end
+    settle_links();
+
+    // light load, every core idle at the start of each draw
+    foreach (share[c])
+      share[c] = 0;
+    rotate_begin();
+    for (int d = 0; d < SHARE_DRAWS; d++) begin
+      if (d == 0)
+        what = "first tie after reset";
+      else if (rotate_previous == CORES - 1)
+        what = "tie after core 7";
+      else
+        what = "tie";
+      rotate_check(what, 3, 1'b0);
+      share[rotate_previous]++;
+    end
+    rotate_end("ties at light load");
+    line = "rotate share:";
+    foreach (share[c])
+      line = {line, $sformatf(" c%0d %0d", c, share[c])};
+    $display("%s (%0d batches)", line, SHARE_DRAWS);
+    least = SHARE_DRAWS;
+    most = 0;
+    foreach (share[c]) begin
+      least = share[c] < least ? share[c] : least;
+      most = share[c] > most ? share[c] : most;
+    end
+    $display("FIGURE rotate_least_share %0d", least);
+    $display("FIGURE rotate_most_share %0d", most);
+    line = "";
+    foreach (share[c])
+      if (8 * share[c] < SHARE_DRAWS - 8 || 8 * share[c] > SHARE_DRAWS + 8)
+        line = {line, $sformatf(" %0d", c)};
+    if (line != "")
+      fail($sformatf("rotate share: cores%s outside %0d +- 1 of %0d batches", line,
+                     SHARE_DRAWS / 8, SHARE_DRAWS));
+
+    // masked cores drop out of the rotation, which wraps past them
+    rotate_begin();
+    rotate_mask_to(8'b0110_0100);
+    repeat (7)
+      rotate_check("tie with cores 2, 5 and 6 enabled", 3, 1'b0);
+    rotate_mask_to(8'b1001_0001);
+    repeat (6)
+      rotate_check("tie with cores 0, 4 and 7 enabled", 3, 1'b0);
+    rotate_end("masked cores");
+
+    // a reset in mid-run starts the rotation again at core 0
+    rotate_begin();
+    pulse_reset(4);
+    rotate_mask = 8'hff;
+    rotate_previous = CORES - 1;
+    settle_links();
+    rotate_check("first tie after a reset in mid-run", 3, 1'b0);
+    rotate_end("reset");
+
+    // Cores 1 and 4 spend their credits and hold back the pulses that return
+    // them, so they are idle with no credit.
+    rotate_begin();
+    cores[1].credits_paused = 1'b1;
+    cores[4].credits_paused = 1'b1;
+    while (cores[1].granted > cores[1].received)
+      rotate_steer(1, 3, 1'b0);
+    while (cores[4].granted > cores[4].received)
+      rotate_steer(4, 3, 1'b0);
+    rotate_mask_to(8'hff);
+    repeat (8)
+      rotate_check("tie with cores 1 and 4 out of credit", 3, 1'b0);
+    cores[1].credits_paused = 1'b0;
+    cores[4].credits_paused = 1'b0;
+    settle_links();
+    repeat (6)
+      rotate_check("tie with the credits of cores 1 and 4 back", 3, 1'b0);
+    rotate_end("cores without credit");
+
+    // The fewest outstanding vertices win whatever the rotation says: a lone
+    // idle core, a unique least load on the previous batch's core, and a tie
+    // at one vertex.
+    rotate_begin();
+    loads = '{3, 3, 3, 3, 0, 3, 3, 3};
+    rotate_load(loads, 7);
+    rotate_check("core 4 idle, the others loaded", 3, 1'b0);
+    rotate_release();
+    loads = '{3, 3, 2, 3, 3, 1, 2, 3};
+    rotate_load(loads, 5);
+    rotate_check("least load on the previous batch's core", 3, 1'b0);
+    rotate_release();
+    loads = '{3, 3, 1, 3, 3, 3, 1, 3};
+    rotate_load(loads, 3);
+    rotate_check("cores 2 and 6 tied at one vertex", 3, 1'b0);
+    rotate_release();
+    rotate_end("uneven loads");
+  endtask
+
   initial begin
     string test;
     int unsigned seed;
@@ -1961,8 +2271,12 @@ module gwd_tb #(
       "random": run_random(120);
       "wrap": run_wrap();
       "findings": run_findings();
+      "rotate": run_rotate();
       default: fail($sformatf("unknown test %s", test));
     endcase
+    // The bench may hold twelve runs, so the rotate run can follow another one (+also_rotate)
+    if (test != "rotate" && $test$plusargs("also_rotate"))
+      run_rotate();
     finish_run("");
   end
 
