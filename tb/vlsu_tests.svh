// Test programs

  typedef enum int {
    STEP_MARK,
    STEP_LOAD,
    STEP_STORE,
    STEP_DRAIN,
    STEP_REFILL,
    STEP_SWEEP,
    STEP_HASH,
    STEP_AGE,
    STEP_REGISTERS,
    STEP_STORE_HELD,
    STEP_EVICT,
    STEP_LINE_REFILL,
    STEP_LOAD_REFILL,
    STEP_LOAD_EVICT,
    STEP_STORE_REFILL,
    STEP_STORE_EVICT,
    STEP_GAP
  } step_kind_t;

  typedef struct packed {
    step_kind_t kind;
    int         fields;
    int         bits;
    int         vd;
    int         vl;
    int         base;
    int         stride;
    int         gap;
  } case_step_t;

  `include "../tests/cases/review_cases.svh"
  `include "../tests/cases/model_cases.svh"

  bit traffic_stop = 0;
  int tap_runs_mark = 0;

  function automatic int eew_of(int bits);
    case (bits)
      8:       return 0;
      16:      return 1;
      32:      return 2;
      default: return 3;
    endcase
  endfunction

  // Run a micro-op ten times, offering a line transfer from two cycles before to seven after its acceptance
  task automatic sweep_transfer(case_step_t step);
    bit store;
    bit refill;
    store = step.kind == STEP_STORE_REFILL || step.kind == STEP_STORE_EVICT;
    refill = step.kind == STEP_LOAD_REFILL || step.kind == STEP_STORE_REFILL;
    for (int offset = -2; offset < 8; offset++) begin
      vlsu_uop uop;
      uop = make_uop(store, step.fields, eew_of(step.bits), step.vd, step.vl, step.base, step.stride);
      if (offset < 0) begin
        if (refill) push_refill(step.gap, random_line());
        else push_evict(step.gap);
        repeat (-offset) @(negedge clk);
        push_uop(uop);
      end else begin
        push_uop(uop);
        for (int waited = 0; waited < 1000 && uop.accept_cycle < 0; waited++) @(negedge clk);
        repeat (offset) @(negedge clk);
        if (refill) push_refill(step.gap, random_line());
        else push_evict(step.gap);
      end
      drain("line transfer sweep");
    end
  endtask

  task automatic run_steps(case_step_t steps[], string names[]);
    foreach (steps[k]) begin
      case_step_t step;
      step = steps[k];
      case (step.kind)
        STEP_MARK: $display("[cycle %0d] %s", cycle, names[step.base]);
        STEP_LOAD, STEP_STORE:
          push_uop(make_uop(step.kind == STEP_STORE, step.fields, eew_of(step.bits), step.vd, step.vl, step.base,
                            step.stride, step.gap));
        STEP_DRAIN: drain($sformatf("step %0d", k));
        STEP_REFILL: refill_lines(step.base, step.stride);
        STEP_SWEEP: sweep_lines(step.base, step.stride);
        STEP_HASH: begin
          drain("hash change");
          set_hash(step.base[0]);
        end
        STEP_AGE: rp_write_register(REG_AGE_LIMIT, step.base);
        STEP_REGISTERS: check_registers();
        STEP_STORE_HELD: begin
          vlsu_uop uop;
          uop = make_uop(1, step.fields, eew_of(step.bits), step.vd, step.vl, step.base, step.stride);
          uop.image_delay = step.gap;
          push_uop(uop);
        end
        STEP_EVICT: push_evict(step.base);
        STEP_LINE_REFILL: push_refill(step.base, random_line());
        STEP_LOAD_REFILL, STEP_LOAD_EVICT, STEP_STORE_REFILL, STEP_STORE_EVICT: sweep_transfer(step);
        STEP_GAP: begin
          uop_gap_min = step.base;
          uop_gap_max = step.base;
        end
        default: fail($sformatf("unknown step kind %0d", step.kind));
      endcase
    end
  endtask

  // Start the clocks with every reset applied, then release rst_n and rp_rst_n
  task automatic bring_up();
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    tap_reset();
    repeat (4) @(negedge clk);
    judging = 1;
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    @(negedge rp_clk);
    rp_rst_n = 1'b1;
    for (int k = 0; k < 20 && uop_ready !== 1'b1; k++) @(negedge clk);
    if (uop_ready !== 1'b1) fail("uop_ready did not rise after reset");
    $display("[cycle %0d] out of reset", cycle);
  endtask

  // Pulse rst_n at a falling edge of clk, low for the given number of cycles
  task automatic pulse_rst_n(int low_cycles);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = cycle;
    rst_rise_edge = -1;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    foreach (ready_back_edge[k]) ready_back_edge[k] = -1;
  endtask

  // Check that each named ready rose within four edges of rst_n rising
  task automatic check_readies_back(logic [3:0] which);
    string names[4] = '{"uop_ready", "st_ready", "rf_ready", "ev_req_ready"};
    repeat (6) @(negedge clk);
    for (int k = 0; k < 4; k++)
      if (which[k] && (ready_back_edge[k] < 0 || ready_back_edge[k] > rst_rise_edge + 4))
        fail($sformatf("%s not high within four edges of rst_n rising (rose at %0d, rst_n at %0d)", names[k],
                       ready_back_edge[k], rst_rise_edge));
  endtask

  function automatic real rate(int elements, int cycles);
    if (cycles <= 0) return 0.0;
    return real'(elements) / real'(cycles);
  endfunction

  // Elements of the micro-ops first to last-1, over the cycles between their acceptance
  function automatic real accepted_rate(vlsu_uop list[$], int first, int last);
    int elements;
    elements = 0;
    for (int k = first; k < last; k++) elements += list[k].elements();
    return rate(elements, list[last].accept_cycle - list[first].accept_cycle);
  endfunction

  // Elements written back between the first beats of two micro-ops, for full 64-bit quarters
  function automatic real writeback_rate(vlsu_uop list[$], int first, int last);
    return rate((list[last].beats_before - list[first].beats_before) * 8 / list[first].elem_bytes(),
                list[last].first_beat_cycle - list[first].first_beat_cycle);
  endfunction

  task automatic test_workload();
    vlsu_uop stream[$];
    real     accepted;
    real     written;
    real     bubble;
    real     short_loads;
    real     measured_mix;
    real     stores;
    real     byte_stores;
    bit      power_on;

    $display("[cycle %0d] refill the whole array", cycle);
    refill_lines(0, 255);

    // Stream conflict-free four-field loads back to back
    $display("[cycle %0d] phase one: four-field 64-bit unit-stride loads back to back", cycle);
    for (int k = 0; k < 48; k++) begin
      vlsu_uop uop;
      uop = make_uop(0, 4, 3, (4 * k) % 32, 4, (128 * k) % 16384, 32);
      push_uop(uop);
      stream.push_back(uop);
    end
    drain("load stream");
    accepted = accepted_rate(stream, 12, 44);
    written = writeback_rate(stream, 12, 44);
    $display("FIGURE elements_per_cycle %0.3f", accepted);
    $display("[cycle %0d] writeback elements per cycle %0.3f", cycle, written);
    if (accepted != 4.0) fail($sformatf("load stream accepts %0.3f elements per cycle, expected exactly 4.0", accepted));
    if (written != accepted)
      fail($sformatf("writeback rate %0.3f differs from the accepted rate %0.3f", written, accepted));

    // Stream shorter four-field loads, which take one to three cycles each
    short_loads = 4.0;
    for (int vl = 1; vl < 4; vl++) begin
      real measured;
      stream.delete();
      for (int k = 0; k < 40; k++) begin
        vlsu_uop uop;
        uop = make_uop(0, 4, 3, 4 * (k % 8), vl, 4096 + 32 * vl * k, 32);
        push_uop(uop);
        stream.push_back(uop);
      end
      drain("short load stream");
      measured = accepted_rate(stream, 8, 32);
      $display("[cycle %0d] four-field loads of %0d elements: %0.3f elements per cycle", cycle, vl, measured);
      if (measured < 4.0)
        fail($sformatf("four-field loads of %0d elements run at %0.3f elements per cycle, expected 4.0", vl, measured));
      if (measured < short_loads) short_loads = measured;
    end

    // Mix four-field and eight-field loads of one to four elements, all on four lanes
    stream.delete();
    for (int k = 0; k < 60; k++) begin
      vlsu_uop uop;
      int      fields;
      fields = random_range(0, 2) == 0 ? 8 : 4;
      uop = make_uop(0, fields, 3, fields == 8 ? 8 * random_range(0, 3) : 4 * random_range(0, 7),
                     random_range(1, 4), 256 * (k % 32), 8 * fields);
      push_uop(uop);
      stream.push_back(uop);
    end
    drain("mixed load stream");
    measured_mix = accepted_rate(stream, 10, 50);
    $display("[cycle %0d] mixed four-field and eight-field loads: %0.3f elements per cycle", cycle, measured_mix);
    if (measured_mix < 4.0)
      fail($sformatf("mixed four-field and eight-field loads run at %0.3f elements per cycle, expected 4.0",
                     measured_mix));
    if (measured_mix < short_loads) short_loads = measured_mix;
    $display("FIGURE short_elements_per_cycle %0.3f", short_loads);

    // Leave one idle lane cycle between micro-ops by offering each five cycles after the last, which takes four
    stream.delete();
    uop_gap_min = 4;
    uop_gap_max = 4;
    for (int k = 0; k < 24; k++) begin
      vlsu_uop uop;
      uop = make_uop(0, 4, 3, (4 * k) % 32, 4, 8192 + 128 * k, 32);
      push_uop(uop);
      stream.push_back(uop);
    end
    drain("load stream with bubbles");
    uop_gap_min = 0;
    uop_gap_max = 0;
    bubble = accepted_rate(stream, 6, 20);
    $display("FIGURE bubble_elements_per_cycle %0.3f", bubble);
    if (bubble >= accepted) fail("a one-cycle bubble between micro-ops does not lower the rate");

    // Alternate loads on lines 0 to 127 with refills of lines 128 to 255
    $display("[cycle %0d] phase two: loads alternating with refills", cycle);
    power_on = 1;
    line_gap_min = 1;
    line_gap_max = 1;
    fork
      begin
        for (int k = 0; power_on; k++)
          push_uop(make_uop(0, 4, 3, (4 * k) % 32, 4, (128 * k) % 8192, 32));
      end
      begin
        for (int k = 0; power_on; k++) begin
          while (refill_queue.size() >= 2) @(negedge clk);
          push_refill(128 + k % 128, random_line());
        end
      end
      begin
        repeat (100) @(negedge clk);
        $display("FIGURE power_from_ns %0.1f", $realtime);
        repeat (1500) @(negedge clk);
        $display("FIGURE power_to_ns %0.1f", $realtime);
        power_on = 0;
      end
    join
    drain("power window");
    line_gap_min = 0;
    line_gap_max = 0;

    // Eight-field 64-bit stores back to back
    $display("[cycle %0d] eight-field 64-bit stores back to back", cycle);
    stream.delete();
    for (int k = 0; k < 24; k++) begin
      vlsu_uop uop;
      uop = make_uop(1, 8, 3, 8 * (k % 4), 4, (256 * k) % 16384, 64);
      push_uop(uop);
      stream.push_back(uop);
    end
    drain("eight-field stores");
    stores = accepted_rate(stream, 6, 20);
    $display("FIGURE store8_elements_per_cycle %0.3f", stores);
    if (stores < 4.0) fail($sformatf("eight-field stores run at %0.3f elements per cycle, expected 4.0", stores));

    // Four-field 8-bit unit-stride stores
    $display("[cycle %0d] four-field 8-bit unit-stride stores", cycle);
    stream.delete();
    for (int k = 0; k < 24; k++) begin
      vlsu_uop uop;
      uop = make_uop(1, 4, 0, 4 * (k % 8), 32, 8192 + 128 * k, 4);
      push_uop(uop);
      stream.push_back(uop);
    end
    drain("byte stores");
    byte_stores = accepted_rate(stream, 6, 20);
    $display("FIGURE store_byte_elements_per_cycle %0.3f", byte_stores);
    if (byte_stores < 4.0)
      fail($sformatf("four-field byte stores run at %0.3f elements per cycle, expected 4.0", byte_stores));

    $display("[cycle %0d] evict and compare the stored lines", cycle);
    sweep_lines(0, 111);
    sweep_lines(128, 175);
    check_registers();
  endtask

  task automatic test_latency();
    vlsu_uop loads[$];
    int      worst;

    refill_lines(0, 255);

    // One-element loads on an idle slice
    $display("[cycle %0d] one-element loads on an idle slice", cycle);
    for (int eew = 0; eew < 4; eew++)
      for (int fields = 1; fields <= 4; fields++) begin
        vlsu_uop uop;
        int      bytes;
        bytes = 1 << eew;
        uop = make_uop(0, fields, eew, random_range(0, 32 - fields), 1, bytes * random_range(0, 16383 / bytes),
                     bytes * random_range(0, 100));
        push_uop(uop);
        loads.push_back(uop);
        drain("idle load");
      end

    // One-element loads back to back
    $display("[cycle %0d] one-element loads back to back", cycle);
    for (int k = 0; k < 40; k++) begin
      vlsu_uop uop;
      int      eew;
      int      fields;
      eew = random_range(0, 3);
      fields = random_range(1, 4);
      uop = make_uop(0, fields, eew, random_range(0, 32 - fields), 1, (1 << eew) * random_range(0, 16383 >> eew), 0);
      push_uop(uop);
      loads.push_back(uop);
    end
    drain("back-to-back loads");

    worst = 0;
    foreach (loads[k]) begin
      int latency;
      latency = loads[k].first_beat_cycle - loads[k].accept_cycle - 2;
      if (loads[k].first_beat_cycle < 0) fail($sformatf("no beat for %s", loads[k].describe()));
      if (latency > worst) worst = latency;
    end
    $display("FIGURE load_latency_cycles %0d", worst);
    if (worst > 8) fail($sformatf("load latency %0d edges, at most 8 allowed", worst));
    check_registers();
  endtask

  task automatic test_random();
    int          mix;
    int          count;
    logic [31:0] conflicts[4];
    logic [31:0] replay_full[4];
    logic [31:0] total;

    if (!$value$plusargs("mix=%d", mix)) mix = 1;
    if (mix == 1) begin
      $display("[cycle %0d] mix 1: plain interleaving, mostly loads, short gaps", cycle);
      set_hash(0);
      rp_write_register(REG_AGE_LIMIT, 4);
      set_gaps(2, 3, 20);
    end else begin
      $display("[cycle %0d] mix 2: hashed interleaving, mostly stores, conflicting strides", cycle);
      set_hash(1);
      rp_write_register(REG_AGE_LIMIT, random_range(0, 31));
      set_gaps(1, 6, 4);
    end
    clear_counters();
    refill_lines(0, 255);

    count = 300;
    line_traffic_on = 1;
    fork
      random_line_traffic(0, 255, mix == 1 ? 24 : 6, mix == 1 ? 30 : 50);
    join_none
    if (mix == 1) random_uops(count, 35, 30, 0, 255);
    else random_uops(count, 60, 75, 0, 255);
    line_traffic_on = 0;
    drain("random traffic", 60000);
    set_gaps(0, 0, 0);

    read_counters(conflicts, replay_full);
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      $display("[cycle %0d] lane %0d: %0d conflicts, %0d cycles with the replay queue full", cycle, lane,
               conflicts[lane], replay_full[lane]);
      total += conflicts[lane];
    end
    if (mix != 1 && total == 0) fail("conflicting strides left every conflict counter at 0");

    // Hold the oldest tag with a load that replays on every element, and queue short loads behind it
    if (mix != 1) begin
      $display("[cycle %0d] short loads behind a replaying load", cycle);
      rp_write_register(REG_AGE_LIMIT, 31);
      passes_in_flight_max = 0;
      for (int round = 0; round < 3; round++) begin
        push_uop(make_uop(0, 2, 0, 2 * round, 32, 255, 512));
        for (int k = 0; k < 20; k++)
          push_uop(make_uop(0, k == 13 ? 8 : random_range(1, 4), 3, 8 + k % 8, 1, 8 * random_range(0, 2047), 8));
      end
      drain("short loads behind a replaying load");
      $display("[cycle %0d] at most %0d load passes in flight", cycle, passes_in_flight_max);
    end

    check_registers();
    $display("[cycle %0d] evict and compare every line", cycle);
    sweep_lines(0, 255);
  endtask

  task automatic test_review();
    vlsu_uop stores[$];
    int      evict_done_edge;

    run_steps(review_steps, review_case_names);
    run_steps(model_steps, model_case_names);

    // Evict requested during a steady stream of stores
    $display("[cycle %0d] S3: evict requested during a stream of stores", cycle);
    evict_done_edge = 0;
    fork
      begin
        int evicts_before;
        evicts_before = evicts_seen;
        while (evicts_seen == evicts_before) @(negedge clk);
        evict_done_edge = cycle;
      end
    join_none
    for (int k = 0; k < 24; k++) begin
      vlsu_uop uop;
      uop = make_uop(1, 4, 3, 0, 4, 8192 + 128 * k, 32);
      push_uop(uop);
      stores.push_back(uop);
      if (k == 6) push_evict(250);
    end
    drain("stores around an evict");
    if (evict_done_edge == 0 || evict_done_edge >= stores[23].accept_cycle)
      fail($sformatf("the evict waited for the end of the store stream (ev_valid at %0d, last store at %0d)",
                     evict_done_edge, stores[23].accept_cycle));
    sweep_lines(128, 175);

    // Micro-ops outside the legal range complete without hanging the slice
    $display("[cycle %0d] illegal micro-ops", cycle);
    ignore_beats = 1;
    push_illegal(make_uop(0, 2, 3, 4, 0, 0, 16));
    push_illegal(make_uop(0, 1, 3, 4, 9, 64, 8));
    push_illegal(make_uop(0, 2, 2, 31, 3, 130, 4));
    push_illegal(make_uop(0, 1, 1, 6, 4, 3, 2));
    drain("illegal loads");
    ignore_beats = 0;
    for (int r = 0; r < 32; r++) model.vreg_known[r] = '0;
    push_illegal(make_uop(1, 1, 2, 0, 2, 2, 4));
    drain("misaligned store");
    invalidate_lines();
    refill_lines(0, 7);
    push_uop(make_uop(0, 4, 3, 0, 4, 0, 32));
    push_uop(make_uop(1, 2, 2, 4, 8, 256, 8));
    push_uop(make_uop(0, 2, 2, 6, 8, 256, 8));
    drain("traffic after illegal micro-ops");
    sweep_lines(0, 7);
    check_registers();
  endtask

  task automatic test_regport();
    logic [31:0] value;
    logic [31:0] conflicts[4];
    logic [31:0] replay_full[4];
    bit          completed;
    bit          idle_seen;
    bit          watching;
    bit          status_checked;

    // Reset values and widths
    $display("[cycle %0d] register reset values", cycle);
    rp_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
    rp_expect(REG_AGE_LIMIT, 32'h4, "AGE_LIMIT after reset");
    rp_read_register(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[7:2] !== '0 || value[31:16] !== '0 ||
        value[15:8] < 4 || value[15:8] > 12)
      fail($sformatf("STATUS reads %08h on an idle slice", value));
    $display("[cycle %0d] STATUS %08h, replay depth %0d", cycle, value, value[15:8]);
    for (int k = 4; k < 12; k++) rp_expect(4'(k), 32'h0, "counter after reset");
    for (int address = 0; address < 16; address++)
      if (address == 3 || address >= 12) begin
        rp_write_register(4'(address), 32'hffff_ffff);
        rp_expect(4'(address), 32'h0, "reserved address");
      end
    rp_write_register(REG_AGE_LIMIT, 32'hffff_ffe5);
    rp_expect(REG_AGE_LIMIT, 32'h5, "AGE_LIMIT keeps bits 4:0");
    rp_write_register(REG_AGE_LIMIT, 32'hffff_ffff);
    rp_expect(REG_AGE_LIMIT, 32'h1f, "AGE_LIMIT keeps bits 4:0");
    rp_write_register(REG_CONTROL, 32'hffff_fffe);
    rp_expect(REG_CONTROL, 32'h0, "CONTROL keeps bit 0");
    rp_write_register(REG_CONTROL, 32'hffff_ffff);
    rp_expect(REG_CONTROL, 32'h1, "CONTROL keeps bit 0");
    rp_write_register(REG_STATUS, 32'h0);
    rp_read_register(REG_STATUS, value);
    if (value[0] !== 1'b1 || value[15:8] < 4) fail($sformatf("a write changed STATUS to %08h", value));

    // Start each access in the cycle in which the last acknowledge is seen low. The acknowledge
    // synchronized into rp_clk falls a cycle later, so a request forwarded too early repeats the last command.
    $display("[cycle %0d] back-to-back accesses", cycle);
    begin
      logic [3:0]  addresses[7] = '{REG_AGE_LIMIT, REG_AGE_LIMIT, REG_AGE_LIMIT, REG_CONTROL, REG_AGE_LIMIT,
                                    REG_STATUS, 4'h3};
      bit          writes[7] = '{1, 0, 1, 0, 0, 0, 0};
      logic [31:0] values[7] = '{32'h7, 32'h7, 32'h1c, 32'h1, 32'h1c, 32'h0, 32'h0};
      int          tickets[7];
      foreach (tickets[k]) tickets[k] = rp_queue(writes[k], addresses[k], values[k]);
      foreach (tickets[k]) begin
        rp_collect(tickets[k], value, completed);
        if (!completed) fail($sformatf("back-to-back access %0d was not completed", k));
        else if (addresses[k] == REG_STATUS) begin
          if (value[0] !== 1'b1 || value[15:8] < 4)
            fail($sformatf("back-to-back access %0d: STATUS reads %08h on an idle slice", k, value));
        end else if (!writes[k] && value !== values[k])
          fail($sformatf("back-to-back access %0d: register %0h reads %08h, expected %08h", k, addresses[k], value,
                         values[k]));
      end
    end

    // Each hash mode with refills, loads, stores and evicts
    for (int hash = 0; hash < 2; hash++) begin
      $display("[cycle %0d] hash mode %0d", cycle, hash);
      set_hash(hash);
      rp_expect(REG_CONTROL, hash, "CONTROL after a write");
      rp_write_register(REG_AGE_LIMIT, 4);
      refill_lines(0, 255);
      clear_counters();

      // Load four fields across two lines, where the hash puts lanes 2 and 3 on the banks of lanes 0 and 1
      push_uop(make_uop(0, 4, 3, 0, 1, 496, 0));
      drain("line-crossing load");
      read_counters(conflicts, replay_full);
      for (int lane = 0; lane < 4; lane++) begin
        logic [31:0] expected;
        expected = (hash == 1 && lane >= 2) ? 1 : 0;
        if (conflicts[lane] !== expected)
          fail($sformatf("hash %0d: CONFLICTS%0d reads %0d, expected %0d", hash, lane, conflicts[lane], expected));
        if (replay_full[lane] !== 0)
          fail($sformatf("hash %0d: REPLAY_FULL%0d reads %0d, expected 0", hash, lane, replay_full[lane]));
      end

      line_traffic_on = 1;
      fork
        random_line_traffic(0, 255, 10, 40);
      join_none
      random_uops(60, 50, 50, 0, 255);
      line_traffic_on = 0;
      drain("traffic under one hash mode");
      sweep_lines(0, 255);
    end

    // Show that a lane losing every element fills its queue only under a long age limit
    $display("[cycle %0d] age limit", cycle);
    for (int pass = 0; pass < 2; pass++) begin
      int limit;
      limit = pass == 0 ? 31 : 0;
      rp_write_register(REG_AGE_LIMIT, limit);
      clear_counters();
      push_uop(make_uop(0, 2, 0, 2, 32, 255, 512));
      drain("replay load");
      read_counters(conflicts, replay_full);
      $display("[cycle %0d] age limit %0d: CONFLICTS1 %0d, REPLAY_FULL1 %0d", cycle, limit, conflicts[1],
               replay_full[1]);
      if (conflicts[1] == 0) fail($sformatf("age limit %0d: lane 1 never lost arbitration", limit));
      if (limit == 31 && replay_full[1] == 0) fail("age limit 31: the replay queue of lane 1 never filled");
      if (limit == 0 && replay_full[1] != 0) fail("age limit 0: the replay queue of lane 1 filled");
      if (conflicts[2] != 0 || conflicts[3] != 0 || replay_full[2] != 0 || replay_full[3] != 0)
        fail("counters of unused lanes are not 0");
    end

    // A write clears a counter
    rp_write_register(REG_CONFLICTS0 + 1, 32'h1234);
    rp_expect(REG_CONFLICTS0 + 1, 32'h0, "counter after a write");

    // Fill the replay queues of lanes 2 and 3, then clear every counter. Under the hash, fields 2 and 3 start
    // the next line on the bank of fields 0 and 1, so they lose every element.
    $display("[cycle %0d] counters of lanes 2 and 3", cycle);
    rp_write_register(REG_AGE_LIMIT, 31);
    push_uop(make_uop(0, 4, 0, 4, 32, 254, 512));
    drain("replay load on lanes 2 and 3");
    read_counters(conflicts, replay_full);
    for (int lane = 0; lane < lane_count; lane++)
      $display("[cycle %0d] lane %0d: CONFLICTS %0d, REPLAY_FULL %0d", cycle, lane, conflicts[lane], replay_full[lane]);
    for (int lane = 2; lane < lane_count; lane++)
      if (conflicts[lane] == 0 || replay_full[lane] == 0)
        fail($sformatf("lane %0d: CONFLICTS %0d and REPLAY_FULL %0d, both above 0 expected", lane, conflicts[lane],
                       replay_full[lane]));
    clear_counters();
    read_counters(conflicts, replay_full);
    for (int lane = 0; lane < lane_count; lane++)
      if (conflicts[lane] !== 0 || replay_full[lane] !== 0)
        fail($sformatf("lane %0d: CONFLICTS %0d and REPLAY_FULL %0d after the writes that clear them", lane,
                       conflicts[lane], replay_full[lane]));
    rp_write_register(REG_AGE_LIMIT, 4);

    // CONTROL write under traffic waits for an idle slice
    $display("[cycle %0d] CONTROL write under traffic", cycle);
    idle_seen = 0;
    watching = 1;
    line_traffic_on = 1;
    fork
      random_line_traffic(0, 255, 10, 40);
      random_uops(80, 30, 30, 0, 255);
      begin
        repeat (150) @(negedge clk);

        // Judge only a STATUS read made wholly while a micro-op was outstanding, since the traffic can pause
        status_checked = 0;
        for (int attempt = 0; attempt < 10 && !status_checked; attempt++) begin
          uops_idle_seen = 0;
          rp_read_register(REG_STATUS, value);
          if (!uops_idle_seen) begin
            status_checked = 1;
            $display("[cycle %0d] STATUS %08h under traffic, read %0d", cycle, value, attempt + 1);
            if (value[0] !== 1'b0) fail("STATUS reads idle under traffic");
          end
        end
        if (!status_checked) fail("no STATUS read fell wholly within traffic");
        fork
          while (watching) begin
            @(negedge clk);
            if (outstanding.size() == 0 && model.beats_pending() == 0 && image_queue.size() == 0 && !evict_busy)
              idle_seen = 1;
          end
        join_none
        rp_write_register(REG_CONTROL, 32'h1);
        watching = 0;
        if (!idle_seen) fail("the CONTROL write was applied while the slice was busy");
        line_traffic_on = 0;
      end
    join
    line_traffic_on = 0;
    drain("traffic around a CONTROL write");
    rp_expect(REG_CONTROL, 32'h1, "CONTROL after a write under traffic");

    // rp_rst_n while a CONTROL write waits for the slice drops the write and releases uop_ready
    $display("[cycle %0d] rp_rst_n while a CONTROL write waits", cycle);
    push_uop(make_uop(0, 2, 0, 2, 32, 255, 512));
    push_uop(make_uop(0, 2, 0, 2, 32, 767, 512));
    fork
      begin
        logic [31:0] unused;
        bit          done_access;
        rp_access(1'b1, REG_CONTROL, 32'h1, unused, done_access);
      end
      begin
        repeat (3) @(negedge rp_clk);
        rp_rst_n = 1'b0;
        rp_fall_edge = rp_edges;
        repeat (4) @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
    join
    random_uops(20, 30, 30, 0, 255);
    drain("traffic after a dropped CONTROL write");
    rp_expect(REG_CONTROL, 32'h1, "CONTROL after a dropped write");

    // rp_rst_n pulse in mid-traffic, then an access in the first cycle after it
    $display("[cycle %0d] rp_rst_n pulse under traffic", cycle);
    rp_write_register(REG_AGE_LIMIT, 9);
    line_traffic_on = 1;
    fork
      random_line_traffic(0, 255, 10, 40);
      random_uops(60, 40, 40, 0, 255);
      begin
        repeat (100) @(negedge clk);
        fork
          begin
            logic [31:0] unused;
            bit          done_access;
            rp_access(1'b0, REG_AGE_LIMIT, 32'h0, unused, done_access);
          end
          begin
            repeat (2) @(negedge rp_clk);
            rp_rst_n = 1'b0;
            rp_fall_edge = rp_edges;
            repeat (4) @(negedge rp_clk);
            rp_rst_n = 1'b1;
          end
        join
        rp_access(1'b0, REG_AGE_LIMIT, 32'h0, value, completed);
        if (!completed || value !== 32'h9)
          fail($sformatf("first access after rp_rst_n: completed %0d, AGE_LIMIT %08h, expected 9", completed, value));
        rp_expect(REG_CONTROL, 32'h1, "CONTROL after rp_rst_n");
        rp_write_register(REG_AGE_LIMIT, 6);
        rp_expect(REG_AGE_LIMIT, 32'h6, "AGE_LIMIT written after rp_rst_n");
        line_traffic_on = 0;
      end
    join
    line_traffic_on = 0;
    drain("traffic around rp_rst_n");
    sweep_lines(0, 255);
    check_registers();
  endtask

  // Start an MBIST run through the TAP and wait for its quiet stretch to end
  task automatic mbist_run(input logic [11:0] expected_fail, input string label, input bit check_busy = 0);
    logic        previous;
    logic [15:0] status;
    logic [31:0] value;
    int          runs_before;
    int          start_edge;
    int          waited;

    runs_before = mbist_runs_seen;
    tap_mbist_request(1'b0, previous);
    tap_mbist_request(1'b1, previous);
    start_edge = cycle;
    if (check_busy) begin
      repeat (400) @(negedge clk);
      rp_read_register(REG_STATUS, value);
      if (value[1] !== 1'b1) fail($sformatf("%s: STATUS reads %08h during the run, MBIST busy expected", label, value));
    end
    waited = 0;
    while (mbist_runs_seen == runs_before && waited < 12000) begin
      @(negedge clk);
      waited++;
    end
    if (mbist_runs_seen == runs_before) begin
      fail($sformatf("%s: no MBIST run seen at the ports (longest quiet stretch %0d cycles)", label, quiet_longest));
      return;
    end
    $display("FIGURE mbist_cycles %0d", quiet_end_edge - start_edge);
    if (quiet_longest >= 3000) fail($sformatf("%s: the run took %0d cycles, under 3000 expected", label, quiet_longest));
    quiet_longest = 0;

    tap_mbist_status(status);
    $display("[cycle %0d] %s: MBIST_STATUS %04h", cycle, label, status);
    if (status[0] !== 1'b1 || status[2] !== 1'b0 || status[3] !== 1'b0 || status[15:4] !== expected_fail ||
        status[1] !== (expected_fail == 0))
      fail($sformatf("%s: MBIST_STATUS %04h, expected done, pass %0d and fail bits %03h", label, status,
                     expected_fail == 0, expected_fail));
  endtask

  // Check that no run starts on a request left high
  task automatic expect_no_mbist(input string label);
    int          runs_before;
    logic [15:0] status;
    runs_before = mbist_runs_seen;
    repeat (3500) @(negedge clk);
    if (mbist_runs_seen != runs_before || quiet_length > 100 || uop_ready !== 1'b1)
      fail($sformatf("%s: an MBIST run started on a request left high", label));
    tap_mbist_status(status);
    if (status[0] !== 1'b0 || status[2] !== 1'b0)
      fail($sformatf("%s: MBIST_STATUS %04h after rst_n, neither done nor busy expected", label, status));
  endtask

  task automatic check_instruction(logic [3:0] code);
    logic [63:0] shifted_out;
    logic [63:0] pattern;
    pattern = {$urandom(), $urandom()};
    tap_instruction(code);
    case (code)
      IR_IDCODE: begin
        tap_shift_dr(32, pattern, shifted_out);
        if (shifted_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h", shifted_out[31:0]));
      end
      IR_MBIST_CTRL: begin
        tap_shift_dr(1, 64'h0, shifted_out);
        if (shifted_out[0] !== 1'b0) fail("MBIST_CTRL captures 1 before any request");
      end
      IR_MBIST_STATUS: begin
        tap_shift_dr(16, pattern, shifted_out);
        if (shifted_out[0] !== 1'b0 || shifted_out[3:2] !== 2'b00)
          fail($sformatf("MBIST_STATUS reads %04h before any run", shifted_out[15:0]));
      end
      default: begin
        tap_shift_dr(12, pattern, shifted_out);
        if (shifted_out[11:0] !== {pattern[10:0], 1'b0})
          fail($sformatf("instruction %b: %03h shifted out, BYPASS expected", code, shifted_out[11:0]));
      end
    endcase
  endtask

  task automatic test_mbist();
    logic [63:0] shifted_out;
    logic [3:0]  captured;
    logic        previous;
    int          steps[4];
    logic [15:0] status;

    // IDCODE first, then every instruction
    mbist_allowed = 1;
    $display("[cycle %0d] IDCODE and every instruction", cycle);
    tap_read_idcode("after Test-Logic-Reset");
    for (int code = 0; code < instruction_count; code++) check_instruction(4'(code));

    // Pause-DR, Pause-IR, Capture-DR straight to Exit1-DR, Select-IR back to Test-Logic-Reset
    tap_instruction(IR_IDCODE);
    tap_shift_dr(32, 64'h0, shifted_out, 13);
    if (shifted_out[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE reads %08h across Pause-DR", shifted_out[31:0]));
    tap_moves("1100");
    steps[0] = tap_queue(1'b0, 1'b1);
    steps[1] = tap_queue(1'b1, 1'b1);
    tap_moves("0010");
    steps[2] = tap_queue(1'b0, 1'b1);
    steps[3] = tap_queue(1'b1, 1'b1);
    tap_moves("10");
    tap_run();
    captured = {tap_tdo[steps[3]], tap_tdo[steps[2]], tap_tdo[steps[1]], tap_tdo[steps[0]]};
    if (captured !== 4'b0001) fail($sformatf("instruction register captured %b across Pause-IR", captured));
    tap_shift_dr(12, 64'h5a5, shifted_out);
    if (shifted_out[11:0] !== 12'hb4a) fail($sformatf("BYPASS after Pause-IR shifted out %03h", shifted_out[11:0]));
    tap_instruction(IR_MBIST_CTRL);
    tap_moves("10110");
    tap_moves("1110");
    tap_run();
    tap_read_idcode("after Select-IR to Test-Logic-Reset");

    // Walk the arcs from Exit2 to Update, from Update to Select-DR and from Capture-IR to Exit1-IR
    tap_moves("1001011110101110110");
    tap_run();
    tap_read_idcode("after a walk through every state");
    repeat (50) @(negedge clk);
    if (mbist_runs_seen != 0 || uop_ready !== 1'b1) fail("TAP traffic started an MBIST run");

    // MBIST passing on an idle slice
    $display("[cycle %0d] MBIST on an idle slice", cycle);
    mbist_run(12'h0, "idle slice", 1);
    tap_mbist_request(1'b1, previous);
    if (previous !== 1'b1) fail("MBIST_CTRL does not capture its request");

    // Loads and stores after the run, with the array refilled
    refill_lines(0, 63);
    random_uops(40, 50, 30, 0, 63);
    drain("traffic after MBIST");
    sweep_lines(0, 63);
    tap_mbist_status(status);
    if (status !== 16'h0003) fail($sformatf("MBIST_STATUS %04h after traffic, the result must hold", status));

    // MBIST requested in mid-traffic waits for an idle slice
    $display("[cycle %0d] MBIST requested in mid-traffic", cycle);
    refill_lines(64, 255);
    line_traffic_on = 1;
    traffic_stop = 0;
    fork
      random_line_traffic(0, 255, 6, 30);
      stoppable_uops(40, 30, 0, 255);
      begin
        repeat (200) @(negedge clk);
        mbist_run(12'h0, "mid-traffic");
        traffic_stop = 1;
        line_traffic_on = 0;
      end
    join
    drain("traffic around MBIST");
    refill_lines(0, 31);
    random_uops(20, 50, 30, 0, 31);
    drain("traffic after the mid-traffic run");
    sweep_lines(0, 31);

    // A request left high across rst_n is not a new start
    $display("[cycle %0d] request left high across rst_n", cycle);
    pulse_rst_n(5);
    check_readies_back(4'b1101);
    expect_no_mbist("request high across rst_n");

    $display("[cycle %0d] rst_n in the middle of a run", cycle);
    tap_mbist_request(1'b0, previous);
    tap_mbist_request(1'b1, previous);
    for (int k = 0; k < 4000 && quiet_length < 800; k++) @(negedge clk);
    if (quiet_length < 800) fail("no MBIST run to cut with rst_n");
    pulse_rst_n(6);
    check_readies_back(4'b1101);
    expect_no_mbist("run cut by rst_n");

    $display("[cycle %0d] request raised while rst_n is low", cycle);
    tap_mbist_request(1'b0, previous);
    repeat (20) @(negedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = cycle;
    rst_rise_edge = -1;
    tap_mbist_request(1'b1, previous);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    foreach (ready_back_edge[k]) ready_back_edge[k] = -1;
    check_readies_back(4'b1101);
    expect_no_mbist("request raised during rst_n");

    // TAP reset from the middle of a shift while a run goes on
    $display("[cycle %0d] TAP reset from Shift-DR during a run", cycle);
    tap_mbist_request(1'b0, previous);
    tap_mbist_request(1'b1, previous);
    tap_runs_mark = mbist_runs_seen;
    tap_instruction(IR_MBIST_CTRL);
    tap_moves("100");
    void'(tap_queue(1'b0, 1'b1));
    void'(tap_queue(1'b0, 1'b1));
    tap_queue_reset();
    tap_run();
    tap_read_idcode("after a reset from Shift-DR");
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, 64'h0, shifted_out);
    if (shifted_out[0] !== 1'b0) fail("Test-Logic-Reset did not clear the MBIST request");
    for (int k = 0; k < 6000 && mbist_runs_seen == tap_runs_mark; k++) @(negedge clk);
    if (mbist_runs_seen == tap_runs_mark) fail("the run did not finish after a TAP reset");
    tap_mbist_status(status);
    if (status[1:0] !== 2'b11 || status[15:4] !== '0)
      fail($sformatf("MBIST_STATUS %04h after a run across a TAP reset, pass expected", status));

    // TAP reset from the middle of Shift-IR
    tap_moves("1100");
    void'(tap_queue(1'b0, 1'b0));
    void'(tap_queue(1'b0, 1'b0));
    tap_queue_reset();
    tap_run();
    tap_read_idcode("after a reset from Shift-IR");

    // A fresh request still runs
    $display("[cycle %0d] MBIST after the reset cases", cycle);
    mbist_run(12'h0, "after the reset cases");
  endtask


  task automatic test_mbist_fault();
    string       macro;
    logic [11:0] expected;
    int          index;

    expected = '0;
    mbist_allowed = 1;
    if (!$value$plusargs("fault_macro=%s", macro)) macro = "";
    // Name one macro (g_bank[5]), a group (g_retbuf) or all twelve (u_macro)
    for (int k = 0; k + 8 <= macro.len(); k++)
      if (macro.substr(k, k + 6) == "g_bank[") begin
        index = macro.substr(k + 7, k + 7).atoi();
        expected[index] = 1'b1;
      end
    for (int k = 0; k + 10 <= macro.len(); k++)
      if (macro.substr(k, k + 8) == "g_retbuf[") begin
        index = macro.substr(k + 9, k + 9).atoi();
        expected[8 + index] = 1'b1;
      end
    if (macro == "g_bank" || macro == "u_macro") expected[7:0] = '1;
    if (macro == "g_retbuf" || macro == "u_macro") expected[11:8] = '1;
    $display("[cycle %0d] fault planted in %s, fail bits %03h expected", cycle, macro, expected);
    if (expected == 0) fail("no macro named by +fault_macro");
    tap_read_idcode("after Test-Logic-Reset");
    mbist_run(expected, $sformatf("fault in %s", macro));

    // An intermittent fault (+fault_reads) is gone by the second run, whose start must clear the sticky fail bits
    if ($value$plusargs("fault_reads=%d", index)) begin
      $display("[cycle %0d] second MBIST run, the intermittent fault gone", cycle);
      mbist_run(12'h0, "second run after an intermittent fault");
    end
  endtask

  task automatic test_reset();
    vlsu_uop held;
    vlsu_uop mirror;
    int      refill_line;

    // Give rst_n registers to clear
    set_hash(1);
    rp_write_register(REG_AGE_LIMIT, 9);
    refill_lines(0, 63);

    // rst_n alone in mid-traffic, with a store, a refill and an evict offered across it
    $display("[cycle %0d] rst_n pulse under traffic", cycle);
    line_traffic_on = 1;
    traffic_stop = 0;
    fork
      random_line_traffic(0, 63, 6, 40);
      stoppable_uops(40, 40, 0, 63);
    join_none
    repeat (400) @(negedge clk);
    traffic_stop = 1;
    line_traffic_on = 0;
    @(negedge clk);
    rst_n = 1'b0;
    rst_fall_edge = cycle;
    rst_rise_edge = -1;
    repeat (3) @(negedge clk);

    // Replace the offers while the slice is in reset
    if (uop_offer != null) count_lines(uop_offer, -1);
    foreach (uop_queue[k]) count_lines(uop_queue[k], -1);
    uop_queue.delete();
    held = make_uop(1, 3, 1, 0, 16, 2000, 6);
    held.serial = serial_count++;
    held.code.id = 6'(held.serial);
    count_lines(held, 1);
    uop_offer = held;
    uop_valid = 1'b1;
    uop_data = held.packed_data();
    foreach (refill_queue[k]) line_lock[refill_queue[k].line]--;
    foreach (evict_queue[k]) line_lock[evict_queue[k].line]--;
    refill_queue.delete();
    evict_queue.delete();
    rf_valid = 1'b0;
    ev_req_valid = 1'b0;
    refill_line = 40;
    push_refill(refill_line, random_line());
    push_evict(41);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    rst_rise_edge = cycle;
    foreach (ready_back_edge[k]) ready_back_edge[k] = -1;
    check_readies_back(4'b0101);
    if (held.accept_cycle != ready_back_edge[0] + 1)
      fail("the micro-op offered across rst_n was not taken in the first cycle of uop_ready");
    drain("first accesses after rst_n");

    // The first accesses were served
    mirror = make_uop(0, 3, 1, 8, 16, 2000, 6);
    push_uop(mirror);
    push_uop(make_uop(0, 1, 3, 12, 4, refill_line * 64, 8));
    drain("loads of the first accesses");
    rp_expect(REG_CONTROL, 32'h0, "CONTROL after rst_n");
    rp_expect(REG_AGE_LIMIT, 32'h4, "AGE_LIMIT after rst_n");
    for (int k = 4; k < 12; k++) rp_expect(4'(k), 32'h0, "counter after rst_n");
    model.hash = 0;
    check_registers();

    // A second pulse with a load offered, for ev_req_ready
    refill_lines(0, 63);
    line_traffic_on = 1;
    traffic_stop = 0;
    fork
      random_line_traffic(0, 63, 6, 40);
      stoppable_uops(0, 40, 0, 63);
    join_none
    repeat (300) @(negedge clk);
    pulse_rst_n(4);
    traffic_stop = 1;
    line_traffic_on = 0;
    check_readies_back(4'b1101);
    drain("traffic across a second rst_n");
    refill_lines(0, 63);

    // rp_rst_n alone in mid-traffic
    $display("[cycle %0d] rp_rst_n pulse under traffic", cycle);
    rp_write_register(REG_AGE_LIMIT, 11);
    line_traffic_on = 1;
    traffic_stop = 0;
    fork
      random_line_traffic(0, 63, 6, 40);
      stoppable_uops(40, 40, 0, 63);
    join_none
    repeat (200) @(negedge clk);
    fork
      begin
        logic [31:0] unused;
        bit          done_access;
        rp_access(1'b1, REG_AGE_LIMIT, 32'h3, unused, done_access);
      end
      begin
        @(negedge rp_clk);
        rp_rst_n = 1'b0;
        rp_fall_edge = rp_edges;
        repeat (5) @(negedge rp_clk);
        rp_rst_n = 1'b1;
      end
    join
    begin
      logic [31:0] value;
      bit          completed;
      rp_access(1'b0, REG_AGE_LIMIT, 32'h0, value, completed);
      if (!completed || (value !== 32'h3 && value !== 32'hb))
        fail($sformatf("first access after rp_rst_n: completed %0d, AGE_LIMIT %08h", completed, value));
    end
    rp_write_register(REG_AGE_LIMIT, 5);
    rp_expect(REG_AGE_LIMIT, 32'h5, "AGE_LIMIT after rp_rst_n");

    // TAP reset alone in mid-traffic, with an IDCODE read right after it
    $display("[cycle %0d] TAP reset under traffic", cycle);
    begin
      int runs_before;
      runs_before = mbist_runs_seen;
      tap_instruction(IR_MBIST_STATUS);
      tap_moves("10000000");
      tap_queue_reset();
      tap_run();
      tap_read_idcode("after a TAP reset under traffic");
      if (mbist_runs_seen != runs_before) fail("a TAP reset started an MBIST run");
    end
    traffic_stop = 1;
    line_traffic_on = 0;
    drain("traffic after the resets", 40000);
    sweep_lines(0, 63);
    check_registers();
  endtask

  // Random micro-ops until traffic_stop is set
  task automatic stoppable_uops(int store_percent, int conflict_percent, int first_line, int last_line);
    while (!traffic_stop) begin
      vlsu_uop uop;
      while (uop_queue.size() >= uop_queue_depth && !traffic_stop) @(negedge clk);
      if (traffic_stop) break;
      uop = random_uop(store_percent, conflict_percent, first_line, last_line);
      if (uop == null) @(negedge clk);
      else push_uop(uop);
    end
  endtask

  // Class a write by its timing against the last rst_n pulse. Once rp_ack has risen before rst_n fell,
  // AGE_LIMIT must read its reset value. A request raised after rst_n rose, or at most two clk cycles
  // before it fell, must be written: the register port takes rp_req only at the next rising edge of
  // rp_clk, five ns on. Otherwise either value holds, since the clk side may have performed the write
  // just before the reset.
  function automatic int write_timing(int ticket);
    if (rp_result_ack[ticket] >= 0 && rp_result_ack[ticket] < rst_fall_time) return 0;
    if (rp_result_start[ticket] > rst_rise_time) return 1;
    if (rst_fall_time <= rp_result_start[ticket] + 2.0 * clk_period_ns) return 2;
    return 3;
  endfunction

  function automatic bit age_allowed(int ticket, logic [31:0] written, logic [31:0] value);
    case (write_timing(ticket))
      0:       return value === 32'h4;
      1, 2:    return value === written;
      default: return value === 32'h4 || value === written;
    endcase
  endfunction

  function automatic void check_one_ack(int ticket, string what);
    if (!rp_result_completed[ticket]) fail($sformatf("%s was not completed", what));
    if (rp_result_rises[ticket] != 1)
      fail($sformatf("%s saw %0d rising rp_ack, one expected", what, rp_result_rises[ticket]));
  endfunction

  // Pulse rst_n across a held write of AGE_LIMIT, then read it back
  task automatic held_write_across_reset(int low, int offset, output int timing);
    int          write;
    logic [31:0] value;
    bit          completed;

    write = rp_queue(1'b1, REG_AGE_LIMIT, 32'h7, 3);
    wait (rp_req === 1'b1);
    repeat (offset) @(negedge clk);
    pulse_rst_n(low);
    rp_collect(write, value, completed);
    check_one_ack(write, $sformatf("held write, rst_n %0d cycles after rp_req", offset));
    timing = write_timing(write);

    rp_access(1'b0, REG_AGE_LIMIT, 32'h0, value, completed);
    check_one_ack(rp_finished - 1, "read after a held write");
    if (!age_allowed(write, 32'h7, value))
      fail($sformatf("rst_n %0d cycles after rp_req of a held write of 7: AGE_LIMIT reads %0h, %s expected", offset,
                     value, timing == 0 ? "4" : timing == 3 ? "4 or 7" : "7"));
  endtask

  // Pulse rst_n across two writes of AGE_LIMIT and a read, each raised where rp_ack is seen low
  task automatic next_write_across_reset(int low, int offset, output int timing);
    int          first;
    int          second;
    int          read;
    logic [31:0] value;
    logic [31:0] again;
    bit          completed;

    first = rp_queue(1'b1, REG_AGE_LIMIT, 32'hf);
    second = rp_queue(1'b1, REG_AGE_LIMIT, 32'h13);
    read = rp_queue(1'b0, REG_AGE_LIMIT, 32'h0);
    wait (rp_req === 1'b1);
    repeat (offset) @(negedge clk);
    pulse_rst_n(low);
    rp_collect(first, value, completed);
    rp_collect(second, value, completed);
    rp_collect(read, value, completed);
    check_one_ack(first, $sformatf("write of 15, rst_n %0d cycles after rp_req", offset));
    check_one_ack(second, "write of 19 after it");
    check_one_ack(read, "read after the write of 19");
    timing = write_timing(first);
    if (!age_allowed(second, 32'h13, value))
      fail($sformatf("rst_n %0d cycles after a write of 15: AGE_LIMIT read after the write of 19 gives %0h", offset,
                     value));
    rp_read_register(REG_AGE_LIMIT, again);
    if (again !== value)
      fail($sformatf("rst_n %0d cycles after a write of 15: AGE_LIMIT read %0h, then %0h", offset, value, again));
  endtask

  // Time the undisturbed accesses of one sweep in clk cycles
  task automatic handshake_cycles(bit held, output int cycles);
    int          first;
    int          last;
    logic [31:0] value;
    bit          completed;
    first = rp_queue(1'b1, REG_AGE_LIMIT, 32'h7, held ? 3 : 0);
    if (!held) begin
      void'(rp_queue(1'b1, REG_AGE_LIMIT, 32'h13));
      last = rp_queue(1'b0, REG_AGE_LIMIT, 32'h0);
    end else last = first;
    rp_collect(last, value, completed);
    cycles = int'(((held ? $realtime : rp_result_start[last]) - rp_result_start[first]) / clk_period_ns);
  endtask

  task automatic test_regport_reset();
    int lows[4] = '{6, 10, 2, 25};
    int steps[4] = '{1, 1, 3, 3};
    string styles[2] = '{"held write", "write and the next"};
    int    span;
    int    timing;
    int    counts[4];

    set_hash(0);
    rp_ack_watch = 1;
    for (int style = 0; style < 2; style++) begin
      handshake_cycles(style == 0, span);
      span += 4;
      $display("[cycle %0d] rst_n pulses from 0 to %0d cycles after rp_req of a %s", cycle, span, styles[style]);
      foreach (lows[k]) begin
        counts = '{0, 0, 0, 0};
        for (int offset = 0; offset <= span; offset += steps[k]) begin
          if (style == 0) held_write_across_reset(lows[k], offset, timing);
          else next_write_across_reset(lows[k], offset, timing);
          counts[timing]++;
        end
        $display("[cycle %0d] rst_n low %0d cycles: %0d acknowledged before rst_n fell, %0d before the port took the request, %0d between",
                 cycle, lows[k], counts[0], counts[2], counts[3]);
      end
    end
    rp_ack_watch = 0;

    // Loads and evicts after the pulses
    refill_lines(0, 15);
    push_uop(make_uop(1, 2, 3, 0, 4, 64, 16));
    push_uop(make_uop(0, 2, 3, 4, 4, 64, 16));
    drain("traffic after the rst_n pulses");
    sweep_lines(0, 15);
    check_registers();
  endtask

  // Store to bank 3, to the other banks, then to bank 3 again
  task automatic stores_around_bank(int between);
    int others[7] = '{0, 1, 2, 4, 5, 6, 7};
    $display("[cycle %0d] store to bank 3, %0d stores to other banks, store to bank 3", cycle, between);
    push_uop(make_uop(1, 1, 3, 0, 1, 64 * 5 + 8 * 3, 0));
    for (int k = 0; k < between; k++)
      push_uop(make_uop(1, 1, 3, 0, 1, 64 * (8 + k % 240) + 8 * others[k % 7], 0));
    push_uop(make_uop(1, 1, 3, 0, 1, 64 * 6 + 8 * 3, 0));
    drain("stores around bank 3");
    push_uop(make_uop(0, 1, 3, 1, 1, 64 * 5 + 8 * 3, 0));
    push_uop(make_uop(0, 1, 3, 2, 1, 64 * 6 + 8 * 3, 0));
    drain("loads of bank 3");
    check_registers();
  endtask

  task automatic test_store_age();
    set_hash(0);
    refill_lines(0, 255);
    stores_around_bank(130);
    stores_around_bank(400);
    sweep_lines(0, 255);
  endtask

  // Hold the slice's assertions off for the first four clk edges of a power-up. From a random two-state
  // start its reset synchronizer reaches rst only at the third edge, and until then the assertions
  // would judge random state while rst_n is low.
  task automatic assertions_from_reset();
    $assertoff;
    repeat (4) @(posedge clk);
    $asserton;
  endtask

  // Idle after power-up
  task automatic test_power_up();
    tap_reset();
    $display("[cycle %0d] 50 idle cycles", cycle);
    repeat (50) @(negedge clk);
  endtask
