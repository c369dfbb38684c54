--- a/tb/vlsu_tap_tasks.svh
+++ b/tb/vlsu_tap_tasks.svh
@@ -3,7 +3,7 @@
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1005_1001;
 
   // Steps to drive, one per tck cycle, and what tdo and tdo_en showed at each
   bit   tap_tms[$];
--- a/tb/vlsu_tb.sv
+++ b/tb/vlsu_tb.sv
@@ -495,6 +495,108 @@
     end
   endfunction
 
+  // Serialize bit and the cycle before
+  bit          serialize_on = 0;
+  logic        ready_before = 1'b0;
+  bit          idle_before = 0;
+  int          accepted_before = 0;
+  int          accept_edge = -1;
+  int          ready_low_cycles = -1;
+  int          accept_wait = -1;
+  vlsu_uop     offer_seen;
+  int          offer_edge = -1;
+
+  // CONTROL write under traffic
+  bit          write_watch = 0;
+  bit          write_serialize = 0;
+  int          write_idle_edge = -1;
+  int          write_last_accept = -1;
+  int          write_dry_cycles = 0;
+  int          write_accepts = 0;
+
+  // Results of each pass
+  typedef struct {
+    logic [4:0]  register;
+    logic [1:0]  quarter;
+    logic [7:0]  be;
+    logic [63:0] data;
+  } beat_record_t;
+
+  int           recording = -1;
+  beat_record_t beat_log[2][4][$];
+  logic [5:0]   done_log[2][$];
+  logic [519:0] evict_log[2][$];
+
+  function automatic void record_results();
+    if (recording < 0) return;
+    for (int lane = 0; lane < 4; lane++)
+      if (wb_valid[lane] === 1'b1) begin
+        beat_record_t beat;
+        beat.register = wb_reg[5 * lane +: 5];
+        beat.quarter = wb_quarter[2 * lane +: 2];
+        beat.be = wb_be[8 * lane +: 8];
+        for (int j = 0; j < 8; j++) beat.data[8 * j +: 8] = beat.be[j] ? wb_data[64 * lane + 8 * j +: 8] : 8'h00;
+        beat_log[recording][lane].push_back(beat);
+      end
+    if (uop_done === 1'b1) done_log[recording].push_back(uop_done_id);
+    if (ev_valid === 1'b1) evict_log[recording].push_back({8'(evict_line), ev_data});
+  endfunction
+
+  // Check the serialize ready rule
+  function automatic void watch_serialize();
+    bit idle;
+    bit accepted;
+
+    idle = outstanding.size() == 0 && !evict_busy;
+    accepted = uops_accepted != accepted_before;
+    accepted_before = uops_accepted;
+    if (!rst_n) serialize_on = 0;
+
+    if (serialize_on) begin
+      if (uop_ready === 1'b1 && ready_before === 1'b1)
+        fail("serialize: uop_ready high in two consecutive cycles");
+      if (uop_ready === 1'b1 && !idle_before)
+        fail($sformatf("serialize: uop_ready high after a busy cycle (%0d micro-ops outstanding, evict %0d)",
+                       outstanding.size(), evict_busy));
+      if (outstanding.size() > 1)
+        fail($sformatf("serialize: %0d micro-ops outstanding, at most one allowed", outstanding.size()));
+    end
+
+    // Time uop_ready low after acceptance
+    if (accepted) begin
+      accept_edge = cycle;
+      ready_low_cycles = -1;
+      accept_wait = 0;
+      if (offer_seen != null && outstanding.size() > 0 && offer_seen == outstanding[outstanding.size() - 1])
+        accept_wait = cycle - offer_edge;
+      offer_seen = null;
+    end
+    if (uop_ready === 1'b1 && ready_low_cycles < 0 && accept_edge >= 0) ready_low_cycles = cycle - accept_edge;
+
+    // Note a passed-over offer
+    if (uop_offer != null && uop_offer != offer_seen) begin
+      offer_seen = uop_offer;
+      offer_edge = cycle;
+    end
+
+    // Follow a CONTROL write until the slice is first idle. With a micro-op offered in every cycle
+    // since the last acceptance, that idle cycle shows that uop_ready was held low meanwhile.
+    if (write_watch && write_idle_edge < 0) begin
+      if (accepted) begin
+        write_last_accept = cycle;
+        write_accepts++;
+        write_dry_cycles = 0;
+      end
+      if (idle) begin
+        write_idle_edge = cycle;
+        serialize_on = write_serialize;
+      end else if (uop_offer == null && uop_queue.size() == 0) write_dry_cycles++;
+    end
+
+    ready_before = uop_ready;
+    idle_before = idle;
+  endfunction
+
   // Present the next transfer of each port for the coming rising edge
   function automatic void drive_inputs();
     if (uop_offer == null) begin
@@ -543,6 +645,8 @@
       commit_transfers();
       check_outputs();
       track_quiet();
+      record_results();
+      watch_serialize();
       if (outstanding.size() == 0) uops_idle_seen = 1;
     end
     track_reset();
@@ -600,7 +704,8 @@
 
     bring_up();
     case (test_name)
-      "workload", "latency", "random", "review", "regport", "mbist", "mbist_fault", "reset": test_running = 1;
+      "workload", "latency", "random", "review", "regport", "mbist", "mbist_fault", "reset", "serialize":
+        test_running = 1;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -672,6 +777,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_running);
+    if (test_name == "serialize") begin
+      test_serialize();
+      finish_run();
+    end
+  end
 
   function automatic void finish_run();
     $display("FIGURE cycles %0d", cycle);
--- a/tb/vlsu_tests.svh
+++ b/tb/vlsu_tests.svh
@@ -502,10 +502,10 @@
     rp_expect(REG_AGE_LIMIT, 32'h5, "AGE_LIMIT keeps bits 4:0");
     rp_write_register(REG_AGE_LIMIT, 32'hffff_ffff);
     rp_expect(REG_AGE_LIMIT, 32'h1f, "AGE_LIMIT keeps bits 4:0");
-    rp_write_register(REG_CONTROL, 32'hffff_fffe);
-    rp_expect(REG_CONTROL, 32'h0, "CONTROL keeps bit 0");
-    rp_write_register(REG_CONTROL, 32'hffff_ffff);
-    rp_expect(REG_CONTROL, 32'h1, "CONTROL keeps bit 0");
+    rp_write_register(REG_CONTROL, 32'hffff_fffc);
+    rp_expect(REG_CONTROL, 32'h0, "CONTROL keeps bits 1:0");
+    rp_write_register(REG_CONTROL, 32'hffff_fffd);
+    rp_expect(REG_CONTROL, 32'h1, "CONTROL keeps bits 1:0");
     rp_write_register(REG_STATUS, 32'h0);
     rp_read_register(REG_STATUS, value);
     if (value[0] !== 1'b1 || value[15:8] < 4) fail($sformatf("a write changed STATUS to %08h", value));
@@ -1109,3 +1109,330 @@
       else push_uop(uop);
     end
   endtask
+
+  // Write CONTROL on an idle slice, following the hash and the serialize bit. The monitor stops
+  // before a write that clears the bit, since the bit may clear before the acknowledge.
+  task automatic write_control(input logic [31:0] value);
+    if (!value[1]) serialize_on = 0;
+    rp_write_register(REG_CONTROL, value);
+    if (model.hash != value[0]) begin
+      model.hash = value[0];
+      invalidate_lines();
+    end
+    serialize_on = value[1];
+  endtask
+
+  // Watch uop_ready on an idle slice
+  task automatic check_idle_ready(input bit alternating);
+    logic previous;
+    repeat (2) @(negedge clk);
+    previous = uop_ready;
+    for (int k = 0; k < 16; k++) begin
+      @(negedge clk);
+      if (alternating && uop_ready !== ~previous)
+        fail($sformatf("serialize: uop_ready %b after %b on an idle slice, alternating expected", uop_ready, previous));
+      if (!alternating && uop_ready !== 1'b1)
+        fail($sformatf("uop_ready %b on an idle slice with serialize clear, high expected", uop_ready));
+      previous = uop_ready;
+    end
+  endtask
+
+  // Time uop_ready low after one micro-op
+  task automatic measure_ready_low(input vlsu_uop uop, input int phase, input int wait_allowed, output int low);
+    int high_edge;
+    repeat (phase) @(negedge clk);
+    push_uop(uop);
+    drain("one micro-op on an idle slice");
+    low = ready_low_cycles;
+    high_edge = uop.accept_cycle + low;
+    if (accept_wait > wait_allowed)
+      fail($sformatf("serialize: offered on an idle slice, taken %0d edges late, at most %0d allowed (%s)", accept_wait,
+                     wait_allowed, uop.describe()));
+    if (low < 0) fail($sformatf("serialize: uop_ready did not rise after %s", uop.describe()));
+    else if (serialize_on && (high_edge < uop.done_cycle + 1 || high_edge > uop.done_cycle + 2))
+      fail($sformatf("serialize: uop_ready rose at %0d, expected one or two edges after uop_done at %0d (%s)",
+                     high_edge, uop.done_cycle, uop.describe()));
+  endtask
+
+  // Write CONTROL under back-to-back offers
+  task automatic write_under_traffic(input logic [31:0] value);
+    int accepted_start;
+    int outstanding;
+    accepted_start = uops_accepted;
+    traffic_stop = 0;
+    fork
+      stoppable_uops(30, 30, 0, 63);
+    join_none
+    while (uops_accepted < accepted_start + 8) @(negedge clk);
+
+    // Issue the write while a micro-op is outstanding, so that it has to wait
+    while (uops_accepted == uops_done) @(negedge clk);
+    write_idle_edge = -1;
+    write_last_accept = -1;
+    write_dry_cycles = 0;
+    write_accepts = 0;
+    write_serialize = value[1];
+    write_watch = 1;
+    if (!value[1]) serialize_on = 0;
+    outstanding = uops_accepted - uops_done;
+    rp_write_register(REG_CONTROL, value);
+    write_watch = 0;
+    $display("[cycle %0d] CONTROL %08h written under traffic: %0d micro-ops outstanding when issued, %0d taken while it waited, last at %0d, idle at %0d",
+             cycle, value, outstanding, write_accepts, write_last_accept, write_idle_edge);
+    if (write_idle_edge < 0) fail("the CONTROL write was acknowledged before the slice was idle");
+    if (write_dry_cycles > 0)
+      fail($sformatf("the offers ran dry for %0d cycles while the CONTROL write waited", write_dry_cycles));
+    if (outstanding == 0)
+      fail("the slice was idle when the CONTROL write was issued, so the hold is not shown");
+    serialize_on = value[1];
+    repeat (150) @(negedge clk);
+    traffic_stop = 1;
+    drain("traffic around a CONTROL write");
+    rp_expect(REG_CONTROL, value, "CONTROL after a write under traffic");
+  endtask
+
+  // Run one pass of fixed traffic
+  task automatic serialize_pass(input int pass, input vlsu_uop templates[$], input logic [511:0] lines[32],
+                                output logic [255:0] registers[32], output int cycles);
+    int start;
+    write_control({30'd0, pass[0], 1'b1});
+    for (int line = 0; line < 32; line++) push_refill(line, lines[line]);
+    drain("refill before a pass");
+    model.forget_registers();
+    foreach (seen_vreg[r]) seen_vreg[r] = '0;
+    serial_count = 0;
+    recording = pass;
+    start = cycle;
+    foreach (templates[k]) begin
+      vlsu_uop uop;
+      uop = make_uop(templates[k].code.store, templates[k].fields(), templates[k].code.eew, templates[k].code.vd,
+                     templates[k].code.vl, templates[k].code.base, templates[k].code.stride);
+      uop.image = templates[k].image;
+      push_uop(uop);
+    end
+    drain("fixed traffic");
+    cycles = cycle - start;
+    sweep_lines(0, 31);
+    recording = -1;
+    check_registers();
+    registers = seen_vreg;
+  endtask
+
+  // Compare the two passes
+  function automatic void compare_passes(logic [255:0] registers[2][32]);
+    if (done_log[0].size() != done_log[1].size())
+      fail($sformatf("serialize: %0d uop_done with the bit set, %0d with it clear", done_log[1].size(), done_log[0].size()));
+    else
+      for (int k = 0; k < done_log[0].size(); k++)
+        if (done_log[1][k] !== done_log[0][k])
+          fail($sformatf("serialize: uop_done %0d has id %0d with the bit set, %0d with it clear", k, done_log[1][k],
+                         done_log[0][k]));
+    for (int lane = 0; lane < 4; lane++) begin
+      if (beat_log[0][lane].size() != beat_log[1][lane].size())
+        fail($sformatf("serialize: %0d beats on lane %0d with the bit set, %0d with it clear", beat_log[1][lane].size(),
+                       lane, beat_log[0][lane].size()));
+      else
+        for (int k = 0; k < beat_log[0][lane].size(); k++)
+          if (beat_log[1][lane][k] !== beat_log[0][lane][k])
+            fail($sformatf("serialize: beat %0d on lane %0d differs: register %0d quarter %0d be %02h data %016h, with the bit clear register %0d quarter %0d be %02h data %016h",
+                           k, lane, beat_log[1][lane][k].register, beat_log[1][lane][k].quarter,
+                           beat_log[1][lane][k].be, beat_log[1][lane][k].data, beat_log[0][lane][k].register,
+                           beat_log[0][lane][k].quarter, beat_log[0][lane][k].be, beat_log[0][lane][k].data));
+    end
+    if (evict_log[0].size() != evict_log[1].size())
+      fail($sformatf("serialize: %0d evicts with the bit set, %0d with it clear", evict_log[1].size(), evict_log[0].size()));
+    else
+      for (int k = 0; k < evict_log[0].size(); k++)
+        if (evict_log[1][k] !== evict_log[0][k])
+          fail($sformatf("serialize: evicted line %0d differs from the pass with the bit clear", evict_log[1][k][519:512]));
+    for (int r = 0; r < register_count; r++)
+      if (registers[1][r] !== registers[0][r])
+        fail($sformatf("serialize: register %0d holds %064h with the bit set, %064h with it clear", r, registers[1][r],
+                       registers[0][r]));
+  endfunction
+
+  task automatic test_serialize();
+    logic [31:0]  written[8] = '{32'h2, 32'h3, 32'h1, 32'h0, 32'hffff_fffe, 32'hffff_ffff, 32'hffff_fffd, 32'hffff_fffc};
+    vlsu_uop      templates[$];
+    vlsu_uop      held;
+    vlsu_uop      mirror;
+    vlsu_uop      first;
+    vlsu_uop      second;
+    logic [511:0] lines[32];
+    logic [255:0] registers[2][32];
+    int           cycles[2];
+    int           low;
+    int           load_low;
+    int           store_low;
+    int           late_offers;
+
+    // Read back each value of both bits
+    $display("[cycle %0d] CONTROL reset value and read-back", cycle);
+    rp_expect(REG_CONTROL, 32'h0, "CONTROL after reset");
+    foreach (written[k]) begin
+      write_control(written[k]);
+      rp_expect(REG_CONTROL, written[k] & 32'h3, $sformatf("CONTROL after writing %08h", written[k]));
+    end
+
+    // Pulse rp_rst_n, which keeps the bits
+    write_control(32'h3);
+    @(negedge rp_clk);
+    rp_rst_n = 1'b0;
+    rp_fall_edge = rp_edges;
+    repeat (4) @(negedge rp_clk);
+    rp_rst_n = 1'b1;
+    rp_expect(REG_CONTROL, 32'h3, "CONTROL after rp_rst_n");
+
+    // Watch uop_ready on an idle slice
+    $display("[cycle %0d] uop_ready on an idle slice", cycle);
+    write_control(32'h0);
+    check_idle_ready(0);
+    write_control(32'h2);
+    check_idle_ready(1);
+
+    // Time uop_ready low at each phase
+    $display("[cycle %0d] one-element loads and stores on an idle slice", cycle);
+    refill_lines(0, 63);
+    load_low = 0;
+    store_low = 0;
+    late_offers = 0;
+    for (int phase = 0; phase < 4; phase++) begin
+      measure_ready_low(make_uop(0, 1, 3, 4 + phase, 1, 64 * phase + 8, 0), phase, 1, low);
+      if (low > load_low) load_low = low;
+      late_offers += accept_wait;
+      measure_ready_low(make_uop(1, 1, 3, 0, 1, 64 * phase + 16, 0), phase, 1, low);
+      if (low > store_low) store_low = low;
+      late_offers += accept_wait;
+    end
+    $display("[cycle %0d] %0d of 8 offers taken one edge late, in the low half of the alternation", cycle, late_offers);
+    $display("FIGURE serialize_load_ready_low_cycles %0d", load_low);
+    $display("FIGURE serialize_store_ready_low_cycles %0d", store_low);
+
+    // Offer the same with the bit clear
+    write_control(32'h0);
+    for (int phase = 0; phase < 2; phase++) begin
+      measure_ready_low(make_uop(0, 1, 3, 4 + phase, 1, 64 * phase + 8, 0), phase, 0, low);
+      measure_ready_low(make_uop(1, 1, 3, 0, 1, 64 * phase + 16, 0), phase, 0, low);
+    end
+
+    // Offer one-element loads back to back
+    write_control(32'h2);
+    first = null;
+    for (int k = 0; k < 12; k++) begin
+      vlsu_uop uop;
+      uop = make_uop(0, random_range(1, 4), 3, random_range(0, 28), 1, 8 * random_range(0, 511), 8);
+      push_uop(uop);
+      if (k == 0) first = uop;
+      second = uop;
+    end
+    drain("one-element loads with the bit set");
+    $display("[cycle %0d] 12 one-element loads taken over %0d cycles with the bit set", cycle,
+             second.accept_cycle - first.accept_cycle);
+    write_control(32'h0);
+
+    // Set and clear under traffic
+    $display("[cycle %0d] CONTROL writes under traffic", cycle);
+    write_under_traffic(32'h2);
+    write_under_traffic(32'h0);
+
+    // Run fixed traffic twice
+    $display("[cycle %0d] the same traffic with the bit clear and set", cycle);
+    write_control(32'h1);
+    foreach (lines[line]) lines[line] = random_line();
+    refill_lines(0, 31);
+    for (int k = 0; k < 40; k++) templates.push_back(random_uop(50, 40, 0, 31));
+    foreach (templates[k])
+      if (templates[k] == null) begin
+        fail("no micro-op found for the fixed traffic");
+        return;
+      end
+    for (int pass = 0; pass < 2; pass++) begin
+      serialize_pass(pass, templates, lines, registers[pass], cycles[pass]);
+      $display("[cycle %0d] pass with the bit %0d: %0d cycles, %0d uop_done, %0d evicts", cycle, pass, cycles[pass],
+               done_log[pass].size(), evict_log[pass].size());
+    end
+    compare_passes(registers);
+    if (cycles[1] <= cycles[0]) fail("serialize: the pass with the bit set was no slower, so the bit had no effect");
+
+    // Pulse rst_n under serialized traffic
+    $display("[cycle %0d] rst_n pulse under traffic with the bit set", cycle);
+    write_control(32'h2);
+    refill_lines(0, 63);
+    line_traffic_on = 1;
+    traffic_stop = 0;
+    fork
+      random_line_traffic(0, 63, 6, 40);
+      stoppable_uops(40, 40, 0, 63);
+    join_none
+    repeat (300) @(negedge clk);
+
+    // Wait for a micro-op in flight
+    for (int k = 0; k < 2000 && (outstanding.size() == 0 || cycle - outstanding[0].accept_cycle < 3); k++)
+      @(negedge clk);
+    traffic_stop = 1;
+    line_traffic_on = 0;
+    if (outstanding.size() == 0) fail("no micro-op in flight for the rst_n pulse");
+    else $display("[cycle %0d] rst_n falls during %s, accepted at %0d", cycle, outstanding[0].describe(),
+                  outstanding[0].accept_cycle);
+    rst_n = 1'b0;
+    rst_fall_edge = cycle;
+    rst_rise_edge = -1;
+    repeat (3) @(negedge clk);
+
+    // Replace the offers while the slice is in reset
+    if (uop_offer != null) count_lines(uop_offer, -1);
+    foreach (uop_queue[k]) count_lines(uop_queue[k], -1);
+    uop_queue.delete();
+    held = make_uop(1, 2, 3, 0, 4, 1024, 16);
+    held.serial = serial_count++;
+    held.code.id = 6'(held.serial);
+    count_lines(held, 1);
+    uop_offer = held;
+    uop_valid = 1'b1;
+    uop_data = held.packed_data();
+    foreach (refill_queue[k]) line_lock[refill_queue[k].line]--;
+    foreach (evict_queue[k]) line_lock[evict_queue[k].line]--;
+    refill_queue.delete();
+    evict_queue.delete();
+    rf_valid = 1'b0;
+    ev_req_valid = 1'b0;
+    model.hash = 0;
+    repeat (3) @(negedge clk);
+    rst_n = 1'b1;
+    rst_rise_edge = cycle;
+    foreach (ready_back_edge[k]) ready_back_edge[k] = -1;
+    check_readies_back(4'b0101);
+    if (held.accept_cycle != ready_back_edge[0] + 1)
+      fail("the micro-op offered across rst_n was not taken in the first cycle of uop_ready");
+    drain("first micro-op after rst_n");
+    rp_expect(REG_CONTROL, 32'h0, "CONTROL after rst_n");
+
+    // Load the stored data back
+    mirror = make_uop(0, 2, 3, 8, 4, 1024, 16);
+    push_uop(mirror);
+    drain("load of the first store after rst_n");
+    check_registers();
+
+    // Offer two one-element loads back to back
+    first = make_uop(0, 1, 3, 12, 1, 1024, 0);
+    second = make_uop(0, 1, 3, 13, 1, 1032, 0);
+    push_uop(first);
+    push_uop(second);
+    drain("one-element loads after rst_n");
+    if (second.accept_cycle != first.accept_cycle + 1)
+      fail($sformatf("after rst_n, one-element loads taken at %0d and %0d, back to back expected", first.accept_cycle,
+                     second.accept_cycle));
+    check_registers();
+
+    // Run traffic after the reset
+    $display("[cycle %0d] traffic after rst_n", cycle);
+    refill_lines(0, 63);
+    random_uops(30, 40, 30, 0, 63);
+    drain("traffic after rst_n");
+    write_control(32'h2);
+    random_uops(20, 40, 30, 0, 63);
+    drain("traffic with the bit set again");
+    write_control(32'h0);
+    sweep_lines(0, 63);
+    check_registers();
+  endtask
--- a/tests/netlist/netlist_tb.sv
+++ b/tests/netlist/netlist_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [3:0]  IR_IDCODE = 4'b0001;
   localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h1005_1001;
 
   logic         clk = 1'b0;
   logic         rst_n = 1'b0;
@@ -339,13 +339,17 @@
     tap_instruction(IR_IDCODE);
     tap_shift(1'b0, 32, '0, idcode);
     if (idcode !== IDCODE_VALUE) error($sformatf("IDCODE %08h, expected %08h", idcode, IDCODE_VALUE));
+
+    // Check the serialize register, a spare flop with an inverted output, is known and clear
+    if (dut.spare_regport_dff_2.QN !== 1'b1)
+      error($sformatf("serialize register output QN %b after reset, expected 1", dut.spare_regport_dff_2.QN));
     tap_instruction(IR_MBIST_STATUS);
     tap_read_status(status);
     if (status[2:0] !== 3'b000) error($sformatf("MBIST status %b after reset: done, pass and busy must be 0", status));
     repeat (20) @(posedge clk);
     watching = 1'b0;
-    $display("reset: %0d cycles watched, %0d with an unknown control output, uop_ready low for at most %0d cycles in a row, IDCODE %08h, MBIST status %04h",
-             clk_cycles - first, unknown_cycles, longest_low, idcode, status);
+    $display("reset: %0d cycles watched, %0d with an unknown control output, uop_ready low for at most %0d cycles in a row, IDCODE %08h, MBIST status %04h, serialize %b",
+             clk_cycles - first, unknown_cycles, longest_low, idcode, status, ~dut.spare_regport_dff_2.QN);
   endtask
 
   function automatic string failing_macros(input logic [11:0] fail);
