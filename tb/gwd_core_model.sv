// One shader core on its dispatch and return links
package gwd_core_model_pkg;

  import gwd_tb_pkg::*;

  localparam int LINK_DOWN = 0;
  localparam int LINK_ANSWER = 1;
  localparam int LINK_UP = 2;

  class core_vertex;
    logic [31:0] index;
    logic [10:0] slot;
    longint serial;
    longint due;
  endclass

  class core_buffer;
    core_vertex vertices [$];
    longint free_at;
  endclass

  class gwd_core_model;

    int core;

    // behaviour
    int credits = 16;
    int accept_min = 1;
    int accept_max = 3;
    int latency_min = 40;
    int latency_max = 120;
    int return_percent = 100;
    int straggler_percent = 0;
    int straggler_min = 1000;
    int straggler_max = 2000;
    int answer_min = 2;
    int answer_max = 40;
    bit stale_traffic = 1'b0;
    bit idle_noise = 1'b0;
    longint offline_until = -1;
    longint extra_answer_at = -1;
    int early_answer_delay = -1;
    // A restart beat that arrives while the answer to an earlier one is still due waits its
    // turn, instead of replacing that answer, and the core answers every beat it took.
    bit answer_in_order = 1'b0;

    // link restart
    int link = LINK_DOWN;
    int link_epoch = -1;
    longint answer_due = 0;
    longint answer_cycle = -1;
    longint last_restart = -1;
    int restart_epoch = -1;
    int answer_epoch = -1;
    int waiting_restarts [$];
    bit restart_missing_reported = 1'b0;

    // dispatch credits, as the core sees them since its answer
    int granted = 0;
    int received = 0;
    int credit_pulses_due = 0;
    bit stale_pulse_due = 1'b0;

    // batch in progress on this link
    bit in_batch = 1'b0;
    int batch_number = 0;
    int next_vertex = 0;
    bit batch_indices [logic [31:0]];

    // work
    core_buffer buffers [$];
    core_vertex shading [$];
    core_vertex ready [$];
    core_vertex started [$];
    core_vertex held [$];
    core_vertex stale [$];

    // return credits, as the core sees them since its answer
    int return_credits = 0;
    int return_pulses = 0;
    int return_beats = 0;

    // outputs for the next edge
    bit disp_credit = 1'b0;
    bit ret_valid = 1'b0;
    logic [109:0] ret_data = '0;

    // statistics
    int beats_taken = 0;
    int vertices_taken = 0;
    int batches_taken = 0;
    int restarts_seen = 0;
    int stale_pulses = 0;
    int stale_beats = 0;
    int late_answers = 0;

    // probe slots, for the latency run
    logic [10:0] probe_slot [logic [31:0]];

    function new(int core_number);
      core = core_number;
    endfunction

    function string name();
      return $sformatf("core %0d", core);
    endfunction

    function bit offline();
      return cycle < offline_until;
    endfunction

    // The core is reset together with the GWD and stays in reset until the
    // given cycle. The link keeps its old state, so the checks still expect
    // the GWD's last beats before its own reset acts.
    function void go_offline(longint release_cycle);
      drop_work();
      waiting_restarts.delete();
      offline_until = release_cycle;
      credit_pulses_due = 0;
      stale_pulse_due = 1'b0;
    endfunction

    function void drop_work();
      if (stale_traffic) begin
        foreach (ready[i])
          stale.push_back(ready[i]);
        foreach (started[i])
          stale.push_back(started[i]);
        foreach (shading[i])
          stale.push_back(shading[i]);
      end
      buffers.delete();
      shading.delete();
      ready.delete();
      started.delete();
      held.delete();
      in_batch = 1'b0;
    endfunction

    function bit idle();
      return buffers.size() == 0 && shading.size() == 0 && ready.size() == 0 &&
             started.size() == 0 && held.size() == 0;
    endfunction

    function int outstanding();
      int count;
      count = shading.size() + ready.size() + started.size() + held.size();
      foreach (buffers[i])
        count += buffers[i].vertices.size();
      return count;
    endfunction

    function bit link_current();
      return link == LINK_UP && link_epoch == reset_count;
    endfunction

    // one cycle, seen at the falling edge
    function void step(logic disp_valid, logic [95:0] disp_data, logic ret_credit);
      disp_credit = 1'b0;
      ret_valid = 1'b0;
      ret_data = '0;

      if (ret_credit === 1'b1)
        observe_return_credit();
      else if (ret_credit !== 1'b0)
        fail($sformatf("%s: ret_credit is %b", name(), ret_credit));

      if (disp_valid === 1'b1)
        observe_beat(disp_data);
      else if (disp_valid !== 1'b0)
        fail($sformatf("%s: disp_valid is %b", name(), disp_valid));

      check_restart_sent();

      if (!offline()) begin
        advance();
        drive();
      end
      if (!ret_valid && idle_noise)
        ret_data = random_return();
    endfunction

    function void check_restart_sent();
      if (restart_epoch == reset_count || reset_low || restart_missing_reported)
        return;
      // The first beat follows the 128-cycle tag sweep, which starts within 4 cycles of the pin
      // rising, and leaves three cycles after idx_ready rises.
      if (cycle > reset_rise + 4 + 128 + 12) begin
        fail($sformatf("%s: no restart beat by %0d cycles after the reset pin rose", name(),
                       cycle - reset_rise));
        restart_missing_reported = 1'b1;
      end
    endfunction

    // return credit pulse from the GWD
    function void observe_return_credit();
      if (link_current()) begin
        if (cycle <= answer_cycle + 1) begin
          fail($sformatf("%s: ret_credit pulse at the edge that sampled the restart answer", name()));
          return;
        end
        return_credits++;
        return_pulses++;
        if (return_credits > RETURN_CREDITS)
          fail($sformatf("%s: %0d return credits granted, the GWD has %0d buffers", name(),
                         return_credits, RETURN_CREDITS));
        if (return_pulses > RETURN_CREDITS + return_beats)
          fail($sformatf("%s: %0d ret_credit pulses for %0d beats since the restart answer",
                         name(), return_pulses, return_beats));
      end else if (link == LINK_UP && cycle < reset_fall + 6) begin
        return_credits++;
      end else begin
        fail($sformatf("%s: ret_credit pulse before the restart answer", name()));
      end
    endfunction

    // dispatch beat from the GWD
    function void observe_beat(logic [95:0] data);
      logic [31:0] index0;
      logic [31:0] index1;
      logic [10:0] slot0;
      logic valid1;
      logic batch_end;
      logic [7:0] tag;
      bit counted;

      if (data[95:86] !== 10'd0)
        fail($sformatf("%s: disp_data[95:86] = %h, must be 0", name(), data[95:86]));

      if (data[77] === 1'b1) begin
        observe_restart(data);
        return;
      end

      // credit
      counted = link == LINK_UP && (link_epoch == reset_count || cycle < reset_fall + 6);
      if (!counted)
        fail($sformatf("%s: dispatch beat before the restart answer (no credit)", name()));
      else if (granted - received <= 0)
        fail($sformatf("%s: dispatch beat without a credit (%0d granted, %0d taken)", name(),
                       granted, received));
      received++;
      beats_taken++;

      index0 = data[31:0];
      index1 = data[63:32];
      slot0 = data[74:64];
      valid1 = data[75];
      batch_end = data[76];
      tag = data[85:78];

      if (^data === 1'bx) begin
        fail($sformatf("%s: disp_data has unknown bits: %h", name(), data));
        return;
      end
      if (!valid1 && index1 != 0)
        fail($sformatf("%s: index1 = %h with valid1 at 0", name(), index1));
      if (valid1 && slot0[4:0] == 5'd31)
        fail($sformatf("%s: second vertex after vertex 31 (slot0 %h)", name(), slot0));

      // batch order on this link
      if (!in_batch) begin
        if (slot0[4:0] != 0)
          fail($sformatf("%s: batch %0d starts at vertex %0d", name(), slot0[10:5], slot0[4:0]));
        in_batch = 1'b1;
        batch_number = slot0[10:5];
        next_vertex = slot0[4:0];
        batch_indices.delete();
        batches_taken++;
        check_mask(index0);
      end else if (slot0[10:5] != batch_number) begin
        fail($sformatf("%s: beat of batch %0d inside batch %0d", name(), slot0[10:5], batch_number));
        batch_number = slot0[10:5];
        batch_indices.delete();
      end
      if (slot0[4:0] != next_vertex)
        fail($sformatf("%s: batch %0d vertex %0d dispatched, vertex %0d expected", name(),
                       batch_number, slot0[4:0], next_vertex));
      next_vertex = slot0[4:0] + 1 + valid1;

      if (offline() || !counted) begin
        if (batch_end)
          in_batch = 1'b0;
        return;
      end

      begin
        core_buffer buffer;
        longint free_at;
        buffer = new();
        buffer.vertices.push_back(take_vertex(index0, slot0, tag));
        if (valid1)
          buffer.vertices.push_back(take_vertex(index1, slot0 + 11'd1, tag));
        free_at = cycle + random_range(accept_min, accept_max);
        if (buffers.size() > 0 && buffers[$].free_at > free_at)
          free_at = buffers[$].free_at;
        buffer.free_at = free_at;
        buffers.push_back(buffer);
      end

      if (batch_end)
        in_batch = 1'b0;
    endfunction

    function core_vertex take_vertex(logic [31:0] index, logic [10:0] slot, logic [7:0] tag);
      core_vertex vertex;
      logic [7:0] field;
      field = index[31:24];

      if (!index_taken.exists(index))
        fail($sformatf("%s: slot %h carries index %h, which was never sent", name(), slot, index));
      else if (tag != field_tag[field])
        fail($sformatf("%s: slot %h index %h has draw_tag %h, its draw has %h", name(), slot,
                       index, tag, field_tag[field]));
      if (batch_indices.exists(index) && !field_collision[field])
        fail($sformatf("%s: index %h dispatched twice in batch %0d", name(), index, batch_number));
      batch_indices[index] = 1'b1;

      if (slot_core[slot] >= 0)
        fail($sformatf("%s: slot %h dispatched while core %0d still shades it", name(), slot,
                       slot_core[slot]));
      dispatch_serial++;
      dispatch_count[index]++;
      if (!first_slot.exists(index))
        first_slot[index] = slot;
      if (slot[4:0] == 5'd0)
        batch_starts[slot[10:5]]++;
      slot_core[slot] = core;
      slot_serial[slot] = dispatch_serial;

      if (probe_index.exists(index))
        probe_slot[index] = slot;

      vertex = new();
      vertex.index = index;
      vertex.slot = slot;
      vertex.serial = dispatch_serial;
      vertices_taken++;
      return vertex;
    endfunction

    function void check_mask(logic [31:0] index0);
      logic [7:0] field;
      logic [7:0] allowed;
      field = index0[31:24];
      if (!field_known[field])
        return;
      allowed = allowed_cores(field);
      if (!allowed[core])
        fail($sformatf("%s: batch %0d (index %h) started here, enabled cores are %b", name(),
                       batch_number, index0, allowed));
    endfunction

    function void observe_restart(logic [95:0] data);
      if (data !== (96'd1 << 77))
        fail($sformatf("%s: restart beat with other fields set: %h", name(), data));

      // The first beat after a reset leaves three cycles after the sweep ends. A miss is
      // reported for the first core only, since every core sees the same beat.
      if (restart_epoch != reset_count && !reset_low && cycle > reset_rise &&
          restart_timing_reported != reset_count) begin
        if (ready_rise <= reset_rise) begin
          fail($sformatf("%s: restart beat %0d cycles after the reset pin rose, before idx_ready rose",
                         name(), cycle - reset_rise));
          restart_timing_reported = reset_count;
        end else if (cycle != ready_rise + 3) begin
          fail($sformatf("%s: first restart beat %0d cycles after idx_ready rose, expected 3", name(),
                         cycle - ready_rise));
          restart_timing_reported = reset_count;
        end
      end

      if (restart_epoch == reset_count && last_restart >= 0) begin
        if (link_current())
          fail($sformatf("%s: restart beat %0d cycles after the restart answer", name(),
                         cycle - answer_cycle));
        else if (cycle - last_restart != RESTART_REPEAT)
          fail($sformatf("%s: restart beat repeated after %0d cycles, expected %0d", name(),
                         cycle - last_restart, RESTART_REPEAT));
      end
      last_restart = cycle;
      restart_epoch = reset_count;
      restarts_seen++;
      restart_missing_reported = 1'b0;

      if (offline())
        return;

      if (answer_in_order && (link == LINK_ANSWER || credit_pulses_due > 0)) begin
        waiting_restarts.push_back(reset_count);
        return;
      end
      take_restart(reset_count);
    endfunction

    function void take_restart(int epoch);
      drop_work();
      link = LINK_ANSWER;
      answer_epoch = epoch;
      answer_due = cycle + random_range(answer_min, answer_max);
      credit_pulses_due = 0;
      return_credits = 0;
      if (stale_traffic)
        stale_pulse_due = 1'b1;
    endfunction

    // buffers drain into shading, shading completes
    function void advance();
      while (buffers.size() > 0 && buffers[0].free_at <= cycle) begin
        core_buffer buffer;
        buffer = buffers.pop_front();
        credit_pulses_due++;
        foreach (buffer.vertices[i]) begin
          buffer.vertices[i].due = cycle + random_range(latency_min, latency_max);
          if (straggler_percent > 0)
            if (chance(straggler_percent))
              buffer.vertices[i].due = cycle + random_range(straggler_min, straggler_max);
          shading.push_back(buffer.vertices[i]);
        end
      end

      for (int i = shading.size() - 1; i >= 0; i--) begin
        if (shading[i].due <= cycle) begin
          core_vertex vertex;
          vertex = shading[i];
          shading.delete(i);
          if (hold_index.exists(vertex.index) && !hold_release)
            held.push_back(vertex);
          else
            ready.push_back(vertex);
        end
      end

      if (hold_release)
        while (held.size() > 0)
          ready.push_front(held.pop_front());
    endfunction

    function void drive();
      // return link
      if (link == LINK_ANSWER && cycle >= answer_due) begin
        ret_valid = 1'b1;
        ret_data = random_return();
        ret_data[108] = 1'b1;
        link = LINK_UP;
        // An answer to a restart beat from before the last reset leaves the
        // core up on its own side only. The GWD must drop it, together with
        // the credit pulses that follow it.
        link_epoch = answer_epoch;
        if (answer_epoch != reset_count && !reset_low)
          late_answers++;
        answer_cycle = cycle;
        granted = 0;
        received = 0;
        credit_pulses_due = credits;
        return_credits = 0;
        return_pulses = 0;
        return_beats = 0;
        stale.delete();
      end else if (link == LINK_ANSWER && stale.size() > 0) begin
        if (chance(40))
          send_stale_beat();
      end else if (link_current() && extra_answer_at >= 0 && cycle >= extra_answer_at) begin
        // a second answer while the link is up, which the GWD must ignore
        ret_valid = 1'b1;
        ret_data = random_return();
        ret_data[108] = 1'b1;
        extra_answer_at = -1;
      end else if (early_answer_delay >= 0 && restart_epoch != reset_count && !reset_low &&
                   cycle == reset_rise + early_answer_delay) begin
        // an answer before the first restart beat, which the GWD must drop
        ret_valid = 1'b1;
        ret_data = random_return();
        ret_data[108] = 1'b1;
      end else if (link == LINK_UP && return_credits > 0) begin
        if (chance(return_percent))
          send_return_beat();
      end

      // a restart beat that waited for the last answer and its credits
      if (link == LINK_UP && credit_pulses_due == 0 && !stale_pulse_due && waiting_restarts.size() > 0)
        take_restart(waiting_restarts.pop_front());

      // dispatch credits
      if (stale_pulse_due) begin
        disp_credit = 1'b1;
        stale_pulse_due = 1'b0;
        stale_pulses++;
      end else if (link == LINK_UP && cycle > answer_cycle && credit_pulses_due > 0) begin
        disp_credit = 1'b1;
        credit_pulses_due--;
        granted++;
      end
    endfunction

    function void send_return_beat();
      core_vertex vertex;
      int pick;
      bit second;

      if (started.size() == 0 && ready.size() == 0)
        return;
      second = 1'b0;
      if (started.size() > 0) begin
        if (ready.size() == 0 || started.size() >= 4)
          second = 1'b1;
        else
          second = chance(50);
      end

      if (second) begin
        pick = random_range(0, started.size() - 1);
        vertex = started[pick];
        started.delete(pick);
        ret_data[95:0] = {random_word(), vertex_field(vertex.index, FIELD_W),
                          vertex_field(vertex.index, FIELD_Z)};
        ret_data[107] = 1'b1;
        if (slot_serial[vertex.slot] == vertex.serial)
          slot_core[vertex.slot] = -1;
        if (probe_index.exists(vertex.index))
          probe_last_beat1 = cycle + 1;
      end else begin
        pick = 0;
        if (!hold_release)
          pick = random_range(0, ready.size() - 1);
        vertex = ready[pick];
        ready.delete(pick);
        ret_data[95:0] = {vertex_field(vertex.index, FIELD_ATTR), vertex_field(vertex.index, FIELD_Y),
                          vertex_field(vertex.index, FIELD_X)};
        ret_data[107] = 1'b0;
        started.push_back(vertex);
      end
      ret_data[106:96] = vertex.slot;
      ret_data[108] = 1'b0;
      ret_data[109] = random_word() % 2 == 1;
      ret_valid = 1'b1;
      return_credits--;
      return_beats++;
    endfunction

    // Work dropped at the restart, sent anyway before the answer to show that
    // the GWD neither writes nor credits it.
    function void send_stale_beat();
      core_vertex vertex;
      int pick;
      pick = random_range(0, stale.size() - 1);
      vertex = stale[pick];
      stale.delete(pick);
      ret_data[95:0] = random_wide();
      ret_data[106:96] = vertex.slot;
      ret_data[107] = random_word() % 2 == 1;
      ret_data[108] = 1'b0;
      ret_valid = 1'b1;
      stale_beats++;
    endfunction

    function void final_check();
      if (!link_current()) begin
        fail($sformatf("%s: link not up at the end of the run", name()));
        return;
      end
      if (in_batch)
        fail($sformatf("%s: batch %0d never ended (next vertex %0d)", name(), batch_number,
                       next_vertex));
      if (!idle())
        fail($sformatf("%s: %0d vertices still in the core at the end", name(), outstanding()));
      if (return_credits != RETURN_CREDITS)
        fail($sformatf("%s: %0d of %0d return credits back at the end", name(), return_credits,
                       RETURN_CREDITS));
    endfunction

  endclass

endpackage
