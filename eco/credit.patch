diff -uN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -53,7 +53,7 @@
       "+test=config",
       "+test=backpressure",
       "+test=reuse",
-      "+test=reset",
+      "+test=reset +also_credit",
       "+test=review",
       "+test=random +seed=7",
       "+test=wrap",
diff -ruN a/tb/gwd_core_model.sv b/tb/gwd_core_model.sv
--- a/tb/gwd_core_model.sv
+++ b/tb/gwd_core_model.sv
@@ -46,7 +46,8 @@
     // Credit pulses are held back, not dropped, so the GWD can be left with
     // no credit for an idle core.
     bit credits_paused = 1'b0;
-    // cycles from the restart answer to the first dispatch credit pulse
+    // Cycles from the restart answer to the first dispatch credit pulse. At 0
+    // the first pulse goes out with the answer, and the GWD must ignore it.
     int credit_wait = 1;
 
     // link restart
@@ -98,6 +99,8 @@
     int stale_pulses = 0;
     int stale_beats = 0;
     int late_answers = 0;
+    int answer_cycle_pulses = 0;
+    longint first_pulse_cycle = -1;
 
     // probe slots, for the latency run
     logic [10:0] probe_slot [logic [31:0]];
@@ -455,6 +458,7 @@
         if (answer_epoch != reset_count && !reset_low)
           late_answers++;
         answer_cycle = cycle;
+        first_pulse_cycle = -1;
         granted = 0;
         received = 0;
         credit_pulses_due = credits;
@@ -495,7 +499,14 @@
                    !credits_paused) begin
         disp_credit = 1'b1;
         credit_pulses_due--;
-        granted++;
+        if (first_pulse_cycle < 0)
+          first_pulse_cycle = cycle;
+        // Counting starts in the cycle after the answer, so a pulse sent with
+        // the answer is a credit that the core has lost.
+        if (cycle > answer_cycle)
+          granted++;
+        else
+          answer_cycle_pulses++;
       end
     endfunction
 
diff -ruN a/tb/gwd_tb.sv b/tb/gwd_tb.sv
--- a/tb/gwd_tb.sv
+++ b/tb/gwd_tb.sv
@@ -2130,13 +2130,10 @@
     string line;
     string what;
 
-    // The GWD leaves a credit pulse sent in the first cycle after the restart
-    // answer uncounted, so the cores start their credits a cycle later and the
-    // credits they count stay the GWD's.
     set_cores(10, 20, 2);
     foreach (cores[c]) begin
       cores[c].credits = 4;
-      cores[c].credit_wait = 2;
+      cores[c].credit_wait = 1;
     end
     set_tiler(READY_ALWAYS, 100);
     // after another run, the rotation starts from a reset of its own
@@ -2240,6 +2237,245 @@
     rotate_end("uneven loads");
   endtask
 
+  // Dispatch credits across the link restart. The cores' own counts follow
+  // the interface: every pulse from the cycle after the answer counts, and
+  // none before. A probe enables one core and queues more beats than it has
+  // credits, so the GWD must spend each counted credit, and one credit more
+  // shows as a beat without a credit.
+  // A lane taken reaches its core in about 34 cycles at one credit. The
+  // limit stays well under the 150 cycles for which a probe's core holds
+  // each buffer, which is how long a lost credit leaves work waiting.
+  localparam int CREDIT_WAIT_LIMIT = 64;
+  localparam int CREDIT_SLOW_ACCEPT = 150;
+  localparam int CREDIT_SINGLE_DRAWS = 12;
+  localparam int CREDIT_ANSWER_DELAY = 60;
+  int credit_longest_wait = 0;
+
+  function automatic void credit_knobs(int core, int credits, int wait_cycles);
+    cores[core].credits = credits;
+    cores[core].credit_wait = wait_cycles;
+  endfunction
+
+  task automatic credit_links_up(string what);
+    longint began;
+    bit up;
+    began = cycle;
+    up = 1'b0;
+    while (!up) begin
+      step();
+      up = !reset_low;
+      foreach (cores[c])
+        if (!cores[c].link_current() || cores[c].credit_pulses_due > 0)
+          up = 1'b0;
+      if (cycle - began > 2000) begin
+        fail($sformatf("credit, %s: links not up 2000 cycles after the reset", what));
+        return;
+      end
+    end
+  endtask
+
+  function automatic void credit_first_pulse(int core, string what);
+    longint after;
+    after = cores[core].first_pulse_cycle - cores[core].answer_cycle;
+    if (cores[core].first_pulse_cycle < 0 || after != cores[core].credit_wait)
+      fail($sformatf("credit, %s: core %0d sent its first credit %0d cycles after the answer, the run needs %0d",
+                     what, core, after, cores[core].credit_wait));
+  endfunction
+
+  // Core 6 has taken the restart beat of the current reset. Before it, the
+  // core answered in cycle `answer` and sent its one pulse right after.
+  task automatic credit_restart_taken(longint answer);
+    longint began;
+    began = cycle;
+    while (!(cores[6].link == LINK_ANSWER && cores[6].answer_epoch == reset_count && !reset_low)) begin
+      step();
+      if (cycle - began > 1000) begin
+        fail("credit, reset at the answer: core 6 took no restart beat");
+        return;
+      end
+    end
+    if (answer >= 0 && (cores[6].answer_cycle != answer || cores[6].first_pulse_cycle != answer + 1))
+      fail($sformatf("credit, reset at the answer: core 6 answered in cycle %0d and sent its pulse in cycle %0d, the run needs %0d and %0d",
+                     cores[6].answer_cycle, cores[6].first_pulse_cycle, answer, answer + 1));
+  endtask
+
+  // One-triangle draws with only `core` enabled, each one batch of two beats.
+  // With accept_cycles above the limit, a counted credit left unspent keeps
+  // vertices waiting past the limit.
+  task automatic credit_probe(int core, int draws, int accept_cycles, string what, output int batches);
+    logic [7:0] field;
+    int lanes_before;
+    int vertices_before;
+    int batches_before;
+    int waiting;
+    int longest;
+    longint began;
+
+    wait_idle(20000);
+    cores[core].accept_min = accept_cycles;
+    cores[core].accept_max = accept_cycles;
+    send_config(TOPOLOGY_LIST, 32, 32, 8'd1 << core, 8'h3c);
+    wait_source(0);
+    while (offering)
+      step();
+    lanes_before = lanes_taken;
+    vertices_before = cores[core].vertices_taken;
+    batches_before = cores[core].batches_taken;
+    for (int d = 0; d < draws; d++) begin
+      field = next_field();
+      send_short_draw(make_index(field, 0), make_index(field, 1), make_index(field, 2));
+    end
+
+    began = cycle;
+    waiting = 0;
+    longest = 0;
+    while (cores[core].vertices_taken - vertices_before < 3 * draws) begin
+      step();
+      if (lanes_taken - lanes_before > cores[core].vertices_taken - vertices_before &&
+          cores[core].granted > cores[core].received)
+        waiting++;
+      else
+        waiting = 0;
+      longest = waiting > longest ? waiting : longest;
+      if (waiting > CREDIT_WAIT_LIMIT) begin
+        fail($sformatf("credit, %s: core %0d has held %0d credits for %0d cycles while the GWD holds vertices for it",
+                       what, core, cores[core].granted - cores[core].received, waiting));
+        break;
+      end
+      if (cycle - began > 10000) begin
+        fail($sformatf("credit, %s: %0d of %0d vertices dispatched to core %0d in 10000 cycles", what,
+                       cores[core].vertices_taken - vertices_before, 3 * draws, core));
+        break;
+      end
+    end
+    batches = cores[core].batches_taken - batches_before;
+    credit_longest_wait = longest > credit_longest_wait ? longest : credit_longest_wait;
+    $display("credit, %s: core %0d took %0d of %0d batches, longest wait with a credit %0d cycles", what,
+             core, batches, draws, longest);
+    cores[core].accept_min = 1;
+    cores[core].accept_max = 3;
+  endtask
+
+  task automatic credit_single(int core, string what, output int batches);
+    credit_probe(core, CREDIT_SINGLE_DRAWS, 1, what, batches);
+    if (batches < CREDIT_SINGLE_DRAWS)
+      fail($sformatf("credit, %s: core %0d with a single credit took %0d of %0d batches", what, core,
+                     batches, CREDIT_SINGLE_DRAWS));
+  endtask
+
+  task automatic run_credit();
+    logic [7:0] field;
+    int batches;
+    int beats_before;
+    longint answer;
+    int busy_cores;
+
+    // Cores 0 to 3 send their first credit in the answer's cycle and in each
+    // of the three after it. Cores 4, 5 and 6 grant one credit each, right
+    // after the answer: core 4 at a plain restart, core 5 after repeated
+    // restart beats and core 6 after a reset that hits its first pulse.
+    set_cores(40, 120, 3);
+    set_tiler(READY_RANDOM, 90);
+    foreach (cores[c]) begin
+      cores[c].credits = 16;
+      cores[c].credit_wait = 1;
+      cores[c].credits_paused = 1'b0;
+      cores[c].stale_traffic = 1'b0;
+      cores[c].extra_answer_at = -1;
+      cores[c].early_answer_delay = -1;
+      cores[c].answer_in_order = 1'b0;
+      cores[c].answer_min = 2;
+      cores[c].answer_max = 40;
+    end
+    for (int c = 0; c < 4; c++)
+      credit_knobs(c, 3, c);
+    credit_knobs(4, 1, 1);
+    credit_knobs(5, 1, 1);
+    credit_knobs(6, 1, 1);
+    cores[6].answer_min = CREDIT_ANSWER_DELAY;
+    cores[6].answer_max = CREDIT_ANSWER_DELAY;
+    if (cycle == 0)
+      start(4);
+    else
+      pulse_reset(4);
+    credit_links_up("first restart");
+    for (int c = 0; c < 7; c++)
+      credit_first_pulse(c, "first restart");
+    if (cores[0].answer_cycle_pulses == 0)
+      fail("credit, first restart: core 0 sent no pulse in its answer's cycle");
+
+    // each counted credit spent, the pulse in the answer's cycle never
+    for (int c = 0; c < 4; c++)
+      credit_probe(c, 4, CREDIT_SLOW_ACCEPT, $sformatf("first credit %0d cycles after the answer", c),
+                   batches);
+    credit_single(4, "single credit", batches);
+    $display("FIGURE credit_single_core_batches %0d", batches);
+
+    // Core 5 is held in reset through two restart beats and answers the third.
+    cores[5].go_offline(RUN_LIMIT);
+    pulse_reset(4);
+    cores[5].offline_until = reset_rise + 4 + 600;
+    source.delete();
+    beats_before = cores[5].restarts_seen;
+    credit_links_up("repeated restart");
+    if (cores[5].restarts_seen - beats_before != 3)
+      fail($sformatf("credit, repeated restart: core 5 saw %0d restart beats, expected 3",
+                     cores[5].restarts_seen - beats_before));
+    credit_first_pulse(5, "repeated restart");
+    credit_single(5, "single credit after a repeated restart", batches);
+
+    // Resets in mid-traffic, timed from core 6's answer so that the reset
+    // acts at each edge from the one that samples the answer to the one
+    // after its pulse is counted. Each reset also restarts the next round.
+    // The first reset drops whatever a failed probe left in the GWD.
+    pulse_reset(4);
+    source.delete();
+    credit_links_up("traffic");
+    field = next_field();
+    add_mesh(field, 24, 8);
+    send_draw(GROUPS_FULL, CLOSE_LAST);
+    run_cycles(300);
+    pulse_reset(4);
+    answer = -1;
+    for (int lead = 4; lead >= 0; lead--) begin
+      // small batches, so that several cores hold work by core 6's answer
+      source.delete();
+      send_config(TOPOLOGY_LIST, 6, 32, 8'hff, 8'h3d);
+      field = next_field();
+      add_mesh(field, 24, 8);
+      send_draw(GROUPS_FULL, CLOSE_LAST);
+      credit_restart_taken(answer);
+      answer = cores[6].answer_due;
+      while (cycle < answer - lead)
+        step();
+      busy_cores = 0;
+      for (int c = 0; c < CORES; c++)
+        if (c != 6 && cores[c].outstanding() > 0)
+          busy_cores++;
+      if (busy_cores == 0)
+        fail($sformatf("credit, reset %0d cycles before core 6's answer: no core holds work", lead));
+      else
+        $display("credit: reset %0d cycles before core 6's answer, %0d other cores hold work", lead,
+                 busy_cores);
+      pulse_reset(4);
+    end
+    source.delete();
+    credit_restart_taken(answer);
+    credit_links_up("restart after a reset at the answer");
+    credit_first_pulse(6, "restart after a reset at the answer");
+    credit_single(6, "single credit after a reset at the answer", batches);
+
+    // A batch that found no credit stays in the GWD until a reset.
+    if (batches < CREDIT_SINGLE_DRAWS) begin
+      pulse_reset(4);
+      source.delete();
+      credit_links_up("end");
+    end
+    wait_idle(30000);
+    $display("credit: longest wait with a credit %0d cycles, limit %0d", credit_longest_wait,
+             CREDIT_WAIT_LIMIT);
+  endtask
+
   initial begin
     string test;
     int unsigned seed;
@@ -2272,11 +2508,15 @@
       "wrap": run_wrap();
       "findings": run_findings();
       "rotate": run_rotate();
+      "credit": run_credit();
       default: fail($sformatf("unknown test %s", test));
     endcase
-    // The bench may hold twelve runs, so the rotate run can follow another one (+also_rotate)
+    // The bench may hold twelve runs, so the rotate and credit runs can follow
+    // another one (+also_rotate, +also_credit)
     if (test != "rotate" && $test$plusargs("also_rotate"))
       run_rotate();
+    if (test != "credit" && $test$plusargs("also_credit"))
+      run_credit();
     finish_run("");
   end
 
diff --git a/rtl/gwd_dispatch.sv b/rtl/gwd_dispatch.sv
--- a/rtl/gwd_dispatch.sv
+++ b/rtl/gwd_dispatch.sv
@@ -46,7 +46,9 @@
   end
 
   // Credit pulses and restart answers pass one station each on their way
-  // here, so a pulse sent in the cycle after the answer is the first counted.
+  // here. The answer then takes one more register into link_up, so the
+  // counter also opens on answer_station itself, and a pulse sent in the
+  // cycle after the answer is the first counted.
   logic [CORES-1:0] credit_pin;
   logic [CORES-1:0] credit_station;
   logic [CORES-1:0] answer_station;
@@ -99,12 +101,14 @@
   end
 
   // credits and outstanding vertices
+  logic [CORES-1:0]                  counting;
   logic [CORES-1:0][CREDIT_BITS-1:0] credit;
   logic [CORES-1:0][OUT_BITS-1:0]    outstanding;
   logic [CORES-1:0]                  send_to;
   logic [OUT_BITS-1:0]               beat_vertices;
 
   assign beat_vertices = beat_valid1 ? OUT_BITS'(2) : OUT_BITS'(1);
+  assign counting = link_up | (answer_station & {CORES{answer_open}});
 
   always_ff @(posedge clk) begin
     for (int c = 0; c < CORES; c++) begin
@@ -112,7 +116,7 @@
         credit[c] <= '0;
         outstanding[c] <= '0;
       end else begin
-        credit[c] <= credit[c] + CREDIT_BITS'(credit_station[c] & link_up[c]) - CREDIT_BITS'(send_to[c]);
+        credit[c] <= credit[c] + CREDIT_BITS'(credit_station[c] & counting[c]) - CREDIT_BITS'(send_to[c]);
         outstanding[c] <= outstanding[c] + (send_to[c] ? beat_vertices : '0) - OUT_BITS'(vtx_returned[c]);
       end
     end
