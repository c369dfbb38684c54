// Testbench of the VLSU bank slice

`timescale 1ns/1ps

`include "vlsu_ref_model.sv"

module vlsu_tb;

  // Ports of the slice
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         uop_valid = 1'b0;
  logic         uop_ready;
  logic [127:0] uop_data = '0;
  logic         uop_done;
  logic [5:0]   uop_done_id;
  logic [3:0]   wb_valid;
  logic [255:0] wb_data;
  logic [31:0]  wb_be;
  logic [19:0]  wb_reg;
  logic [7:0]   wb_quarter;
  logic         st_valid = 1'b0;
  logic         st_ready;
  logic [255:0] st_data = '0;
  logic         rf_valid = 1'b0;
  logic         rf_ready;
  logic [7:0]   rf_line = '0;
  logic [511:0] rf_data = '0;
  logic         ev_req_valid = 1'b0;
  logic         ev_req_ready;
  logic [7:0]   ev_req_line = '0;
  logic         ev_valid;
  logic [511:0] ev_data;
  logic         rp_clk = 1'b0;
  logic         rp_rst_n = 1'b0;
  logic         rp_req = 1'b0;
  logic         rp_ack;
  logic         rp_write = 1'b0;
  logic [3:0]   rp_addr = '0;
  logic [31:0]  rp_wdata = '0;
  logic [31:0]  rp_rdata;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         tdo;
  logic         tdo_en;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  vlsu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .uop_valid    (uop_valid),
    .uop_ready    (uop_ready),
    .uop_data     (uop_data),
    .uop_done     (uop_done),
    .uop_done_id  (uop_done_id),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_be        (wb_be),
    .wb_reg       (wb_reg),
    .wb_quarter   (wb_quarter),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_line      (rf_line),
    .rf_data      (rf_data),
    .ev_req_valid (ev_req_valid),
    .ev_req_ready (ev_req_ready),
    .ev_req_line  (ev_req_line),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .rp_clk       (rp_clk),
    .rp_rst_n     (rp_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Clocks
  real clk_period_ns = 1.0667;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) clk_period_ns = 1.0667;
    forever #(clk_period_ns / 2.0) clk = ~clk;
  end

  // Start the slow clocks off the clk grid, since all three are asynchronous
  initial begin
    #1.7;
    forever #5.0 rp_clk = ~rp_clk;
  end

  initial begin
    #3.1;
    forever #20.0 tck = ~tck;
  end

  // Count clk edges, so that a falling edge sees the number of the rising edge just passed
  int cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors > 25) return;
    $display("ERROR [cycle %0d, %0t] %s", cycle, $realtime, message);
    if (errors == 25) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low, 0));
  endfunction

  function automatic logic [255:0] random_image();
    logic [255:0] value;
    for (int k = 0; k < 8; k++) value[32 * k +: 32] = $urandom();
    return value;
  endfunction

  function automatic logic [511:0] random_line();
    return {random_image(), random_image()};
  endfunction

  // Loop bounds held in variables keep the simulator's compiler from unrolling the larger loops
  int lane_count = 4;
  int register_count = 32;
  int instruction_count = 16;

  // Shared state of drivers and scoreboard
  vlsu_ref_model model;

  typedef struct {
    logic [255:0] data;
    int           gap;
    int unsigned  serial;
  } image_t;

  typedef struct {
    int           line;
    logic [511:0] data;
  } line_op_t;

  vlsu_uop     uop_queue[$];
  vlsu_uop     uop_offer;
  vlsu_uop     outstanding[$];
  int          uop_queue_depth = 2;
  int          uop_gap_min = 0;
  int          uop_gap_max = 0;
  int          uop_gap_left = 0;
  bit          uop_taking = 0;
  int unsigned serial_count = 0;

  image_t      image_queue[$];
  int          image_gap_min = 0;
  int          image_gap_max = 0;
  int          image_gap_left = 0;
  bit          image_offered = 0;
  bit          image_taking = 0;

  line_op_t    refill_queue[$];
  line_op_t    evict_queue[$];
  int          line_gap_min = 0;
  int          line_gap_max = 0;
  int          refill_gap_left = 0;
  int          evict_gap_left = 0;
  bit          refill_taking = 0;
  bit          evict_taking = 0;
  bit          evict_busy = 0;
  int          evict_line = 0;
  int          evict_edge = 0;
  logic [511:0] evict_expected;
  logic [63:0] evict_known;
  int          evict_wait = 0;

  int          line_refs[256];
  int          line_lock[256];
  bit          line_resident[256];

  // Registers as the writeback beats leave them
  logic [255:0] seen_vreg[32];

  // Statistics
  int          beats_seen = 0;
  int          evicts_seen = 0;
  int          refills_taken = 0;
  int          uops_accepted = 0;
  int          uops_done = 0;
  int          passes_in_flight_max = 0;
  bit          uops_idle_seen = 0;
  bit          ignore_beats = 0;

  // Reset tracking
  int          rst_fall_edge = 0;
  int          rst_rise_edge = -1;
  int          ready_back_edge[4];
  bit          judging = 0;
  realtime     rst_fall_time = -1;
  realtime     rst_rise_time = -1;

  always @(negedge rst_n) rst_fall_time = $realtime;
  always @(posedge rst_n) rst_rise_time = $realtime;

  // Quiet stretch of an MBIST run, when every ready and valid is low
  int          quiet_length = 0;
  int          quiet_longest = 0;
  int          quiet_end_edge = -1;
  int          mbist_runs_seen = 0;
  bit          mbist_allowed = 0;
  localparam int MARCH_MIN_CYCLES = 2560;

  // Line bookkeeping
  function automatic void count_lines(vlsu_uop uop, int delta);
    foreach (uop.lines[line])
      if (uop.lines[line]) line_refs[line] += delta;
  endfunction

  function automatic int stores_outstanding(bit older_only);
    int count;
    count = 0;
    foreach (outstanding[k])
      if (outstanding[k].code.store && (!older_only || outstanding[k].accept_cycle < cycle)) count++;
    return count;
  endfunction

  function automatic string oldest_store();
    foreach (outstanding[k])
      if (outstanding[k].code.store)
        return $sformatf("%s, accepted at %0d", outstanding[k].describe(), outstanding[k].accept_cycle);
    return "none";
  endfunction

  function automatic vlsu_uop find_outstanding(int unsigned serial);
    foreach (outstanding[k])
      if (outstanding[k].serial == serial) return outstanding[k];
    return null;
  endfunction

  function automatic void invalidate_lines();
    model.invalidate_array();
    foreach (line_resident[line]) line_resident[line] = 0;
  endfunction

  // Record the transfers of the rising edge just passed
  function automatic void commit_transfers();
    if (uop_taking) begin
      vlsu_uop uop;
      uop = uop_offer;
      uop_taking = 0;
      uop_offer = null;
      uop_valid = 1'b0;
      uop_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      uop_gap_left = random_range(uop_gap_min, uop_gap_max);
      uop.accept_cycle = cycle;
      uops_accepted++;
      model.accept(uop);
      outstanding.push_back(uop);
      if (uop.code.store)
        for (int field = 0; field < uop.fields(); field++)
          image_queue.push_back('{uop.image[field], field == 0 ? uop.image_delay : uop.image_gap, uop.serial});
    end

    if (image_taking) begin
      image_taking = 0;
      image_offered = 0;
      void'(image_queue.pop_front());
      st_valid = 1'b0;
      st_data = random_image();
      image_gap_left = random_range(image_gap_min, image_gap_max);
    end

    if (refill_taking) begin
      line_op_t transfer;
      transfer = refill_queue.pop_front();
      refill_taking = 0;
      rf_valid = 1'b0;
      rf_data = random_line();
      model.refill(transfer.line, transfer.data);
      line_resident[transfer.line] = 1;
      line_lock[transfer.line]--;
      refills_taken++;
      refill_gap_left = random_range(line_gap_min, line_gap_max);
    end

    if (evict_taking) begin
      line_op_t transfer;
      transfer = evict_queue.pop_front();
      evict_taking = 0;
      ev_req_valid = 1'b0;
      if (evict_busy) fail("an evict request was taken while another evict was outstanding");
      if (stores_outstanding(1) > 0)
        fail($sformatf("the evict request for line %0d was taken while a store was outstanding (%s)", transfer.line,
                       oldest_store()));
      evict_busy = 1;
      evict_line = transfer.line;
      evict_edge = cycle;
      model.evict(transfer.line, evict_expected, evict_known);
      evict_gap_left = random_range(line_gap_min, line_gap_max);
    end
  endfunction

  // Check one cycle of writeback beats against the drain order
  function automatic void check_writeback();
    logic [3:0] pending;
    wb_beat_t   matched[$];
    bit         progress;

    pending = wb_valid;
    if (ignore_beats) pending = '0;
    progress = 1;
    while (pending != 0 && progress) begin
      progress = 0;
      while (model.groups.size() > 0 && model.groups[0].empty()) void'(model.groups.pop_front());
      if (model.groups.size() == 0) break;
      for (int lane = 0; lane < 4; lane++) begin
        if (pending[lane] && model.groups[0].lane_beats[lane].size() > 0) begin
          wb_beat_t expected;
          logic [63:0] data;
          logic [7:0]  be;
          vlsu_uop     uop;
          expected = model.groups[0].lane_beats[lane].pop_front();
          pending[lane] = 1'b0;
          progress = 1;
          data = wb_data[64 * lane +: 64];
          be = wb_be[8 * lane +: 8];
          if (wb_reg[5 * lane +: 5] !== expected.register || wb_quarter[2 * lane +: 2] !== expected.quarter ||
              be !== expected.be)
            fail($sformatf("lane %0d beat: register %0d quarter %0d be %02h, expected register %0d quarter %0d be %02h (serial %0d)",
                           lane, wb_reg[5 * lane +: 5], wb_quarter[2 * lane +: 2], be, expected.register,
                           expected.quarter, expected.be, expected.serial));
          for (int j = 0; j < 8; j++)
            if (expected.known[j] && data[8 * j +: 8] !== expected.data[8 * j +: 8])
              fail($sformatf("lane %0d register %0d quarter %0d byte %0d: data %02h, expected %02h (serial %0d)",
                             lane, expected.register, expected.quarter, j, data[8 * j +: 8],
                             expected.data[8 * j +: 8], expected.serial));
          uop = find_outstanding(expected.serial);
          if (uop != null && uop.first_beat_cycle < 0) begin
            uop.first_beat_cycle = cycle;
            uop.beats_before = beats_seen;
          end
          matched.push_back(expected);
          for (int j = 0; j < 8; j++)
            if (be[j]) seen_vreg[expected.register][64 * expected.quarter + 8 * j +: 8] = data[8 * j +: 8];
        end
      end
    end

    for (int lane = 0; lane < 4; lane++)
      if (pending[lane])
        fail($sformatf("unexpected beat on lane %0d (register %0d quarter %0d be %02h): nothing of an older image may be left",
                       lane, wb_reg[5 * lane +: 5], wb_quarter[2 * lane +: 2], wb_be[8 * lane +: 8]));

    // Two beats of one cycle must not write the same bytes of a register
    foreach (matched[a])
      for (int b = a + 1; b < matched.size(); b++)
        if (matched[a].register == matched[b].register && matched[a].quarter == matched[b].quarter &&
            (matched[a].be & matched[b].be) != 0)
          fail($sformatf("two beats in one cycle write register %0d quarter %0d", matched[a].register,
                         matched[a].quarter));

    beats_seen += matched.size();
  endfunction

  function automatic void check_done();
    vlsu_uop uop;
    if (uop_done !== 1'b1) return;
    if (outstanding.size() == 0) begin
      fail($sformatf("uop_done (id %0d) with no micro-op outstanding", uop_done_id));
      return;
    end
    uop = outstanding.pop_front();
    void'(model.dones.pop_front());
    uop.done_cycle = cycle;
    uops_done++;
    if (uop_done_id !== uop.code.id)
      fail($sformatf("uop_done id %0d, expected %0d in acceptance order (%s)", uop_done_id, uop.code.id, uop.describe()));
    if (!uop.code.store && model.beats_left(uop.serial) != 0)
      fail($sformatf("uop_done before the last writeback beat (%s, %0d beats left)", uop.describe(),
                     model.beats_left(uop.serial)));
    count_lines(uop, -1);
  endfunction

  function automatic void check_evict();
    if (ev_valid === 1'b1) begin
      if (!evict_busy) fail("ev_valid with no evict outstanding");
      else begin
        if (cycle - evict_edge > 6)
          fail($sformatf("ev_valid %0d edges after the request, at most 6 allowed", cycle - evict_edge));
        for (int b = 0; b < 64; b++)
          if (evict_known[b] && ev_data[8 * b +: 8] !== evict_expected[8 * b +: 8])
            fail($sformatf("evict of line %0d byte %0d: %02h, expected %02h", evict_line, b, ev_data[8 * b +: 8],
                           evict_expected[8 * b +: 8]));
        evict_busy = 0;
        line_lock[evict_line]--;
        evicts_seen++;
      end
    end else if (evict_busy && cycle - evict_edge >= 6) begin
      fail($sformatf("no ev_valid within 6 edges of the evict request for line %0d", evict_line));
      evict_busy = 0;
      line_lock[evict_line]--;
    end

    if (evict_busy && ev_req_ready === 1'b1) fail("ev_req_ready high while an evict is outstanding");
    if (ev_req_ready === 1'b1 && stores_outstanding(1) > 0)
      fail("ev_req_ready high while a store micro-op is outstanding");

    // Count how long an offered evict has waited behind stores
    if (ev_req_valid && stores_outstanding(0) > 0) evict_wait++;
    else evict_wait = 0;
    if (evict_wait > 3 && uop_ready === 1'b1) fail("uop_ready high while an evict request waits for stores");
  endfunction

  function automatic void check_outputs();
    logic [7:0] controls;
    controls = {uop_ready, st_ready, rf_ready, ev_req_ready, uop_done, ev_valid, |wb_valid, ^wb_valid};
    if ($isunknown(controls)) begin
      fail($sformatf("unknown control output: uop_ready %b st_ready %b rf_ready %b ev_req_ready %b uop_done %b ev_valid %b wb_valid %b",
                     uop_ready, st_ready, rf_ready, ev_req_ready, uop_done, ev_valid, wb_valid));
      return;
    end
    check_writeback();
    check_done();
    check_evict();
    while (model.groups.size() > 0 && model.groups[0].empty()) void'(model.groups.pop_front());
    if (model.groups.size() > passes_in_flight_max) passes_in_flight_max = model.groups.size();
    if (st_ready && image_queue.size() == 0) fail("st_ready high while no accepted store waits for an image");
  endfunction

  // Track the quiet stretch that an MBIST run leaves at the ports
  function automatic void track_quiet();
    bit quiet;
    quiet = !uop_ready && !st_ready && !rf_ready && !ev_req_ready && wb_valid == 0 && !uop_done && !ev_valid;
    if (quiet && rst_n) quiet_length++;
    else begin
      if (quiet_length >= MARCH_MIN_CYCLES) begin
        // The run leaves the array and return buffers without valid data
        mbist_runs_seen++;
        quiet_end_edge = cycle;
        invalidate_lines();
        $display("[cycle %0d] ports quiet for %0d cycles of an MBIST run", cycle, quiet_length);
        if (!mbist_allowed) fail("an MBIST run started with no request");
      end
      if (quiet_length > quiet_longest) quiet_longest = quiet_length;
      quiet_length = 0;
    end
  endfunction

  // Drop all work in flight, as the reset of the clk domain does
  function automatic void flush_for_reset();
    $display("[cycle %0d] rst_n drops %0d micro-ops, %0d images and %0d beats in flight", cycle,
             outstanding.size(), image_queue.size(), model.beats_pending());
    foreach (outstanding[k]) count_lines(outstanding[k], -1);
    outstanding.delete();
    model.drop_all();
    image_queue.delete();
    image_offered = 0;
    st_valid = 1'b0;
    if (evict_busy) line_lock[evict_line]--;
    evict_busy = 0;
    evict_wait = 0;
    foreach (line_resident[line]) line_resident[line] = 0;
    foreach (seen_vreg[r]) seen_vreg[r] = '0;
  endfunction

  function automatic void track_reset();
    if (!rst_n && cycle - rst_fall_edge >= 2) begin
      if (uop_ready !== 1'b0 || st_ready !== 1'b0 || rf_ready !== 1'b0 || ev_req_ready !== 1'b0 ||
          uop_done !== 1'b0 || wb_valid !== 4'b0 || ev_valid !== 1'b0)
        fail($sformatf("a ready or valid is not low %0d edges after rst_n fell", cycle - rst_fall_edge));
    end
    if (rst_fall_edge > 0 && cycle - rst_fall_edge == 2) flush_for_reset();
    if (rst_n && rst_rise_edge >= 0) begin
      logic [3:0] readies;
      readies = {ev_req_ready, rf_ready, st_ready, uop_ready};
      for (int k = 0; k < 4; k++)
        if (readies[k] === 1'b1 && ready_back_edge[k] < 0) ready_back_edge[k] = cycle;
    end
  endfunction

  // Present the next transfer of each port for the coming rising edge
  function automatic void drive_inputs();
    if (uop_offer == null) begin
      if (uop_gap_left > 0) uop_gap_left--;
      else if (uop_queue.size() > 0) begin
        uop_offer = uop_queue.pop_front();
        uop_valid = 1'b1;
        uop_data = uop_offer.packed_data();
      end
    end
    uop_taking = uop_valid && uop_ready === 1'b1;

    if (!image_offered && image_queue.size() > 0) begin
      if (image_gap_left > 0) image_gap_left--;
      else if (image_queue[0].gap > 0) image_queue[0].gap--;
      else begin
        image_offered = 1;
        st_valid = 1'b1;
        st_data = image_queue[0].data;
      end
    end
    image_taking = st_valid && st_ready === 1'b1;

    if (!rf_valid && refill_queue.size() > 0) begin
      if (refill_gap_left > 0) refill_gap_left--;
      else begin
        rf_valid = 1'b1;
        rf_line = refill_queue[0].line[7:0];
        rf_data = refill_queue[0].data;
      end
    end
    refill_taking = rf_valid && rf_ready === 1'b1;

    if (!ev_req_valid && evict_queue.size() > 0) begin
      if (evict_gap_left > 0) evict_gap_left--;
      else begin
        ev_req_valid = 1'b1;
        ev_req_line = evict_queue[0].line[7:0];
      end
    end
    evict_taking = ev_req_valid && ev_req_ready === 1'b1;
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      commit_transfers();
      check_outputs();
      track_quiet();
      if (outstanding.size() == 0) uops_idle_seen = 1;
    end
    track_reset();
    drive_inputs();
  end

  // Check that rp_ack is low from two rp_clk edges after rp_rst_n falls
  int  rp_edges = 0;
  int  rp_fall_edge = 0;
  bit  rp_open = 0;

  always @(posedge rp_clk) rp_edges <= rp_edges + 1;

  always @(negedge rp_clk) begin
    if (!rp_rst_n && rp_edges - rp_fall_edge >= 2 && rp_ack !== 1'b0)
      fail("rp_ack is not low two rp_clk edges after rp_rst_n fell");
    if (judging && rp_rst_n) begin
      if ($isunknown(rp_ack)) fail("rp_ack is unknown");
      else if (rp_ack && !rp_open) fail("rp_ack high with no request open");
    end
  end

  `include "vlsu_tap_tasks.svh"
  `include "vlsu_regport_tasks.svh"
  `include "vlsu_traffic.svh"
  `include "vlsu_tests.svh"

  // Run one test
  bit    test_running = 0;
  string test_name = "workload";
  int    seed = 1;
  int    watchdog_us = 400;

  // Follow-on test of +then
  string then_name = "";
  bit    then_running = 0;
  bit    then_finished = 0;

  function automatic bit follow_on_test(string name);
    return name == "regport_reset" || name == "store_age" || name == "power_up";
  endfunction

  initial begin
    model = new();
    uop_offer = null;
    foreach (line_refs[line]) begin
      line_refs[line] = 0;
      line_lock[line] = 0;
      line_resident[line] = 0;
    end
    foreach (seen_vreg[r]) seen_vreg[r] = '0;
    foreach (ready_back_edge[k]) ready_back_edge[k] = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("[%0t] test %s, clk period %0.4f ns", $realtime, test_name, clk_period_ns);
    if ($value$plusargs("then=%s", then_name)) $display("[%0t] then test %s", $realtime, then_name);

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
    join_none
    if (then_name != "" && !follow_on_test(then_name)) begin
      fail($sformatf("unknown test %s after +then", then_name));
      finish_run();
    end

    // Run a follow-on test alone, after bring-up only. This process then stops here for good, since
    // test_running stays low, so that the selection below never sees the name.
    if (follow_on_test(test_name)) begin
      then_name = test_name;
      if (test_name == "power_up")
        fork
          assertions_from_reset();
        join_none
      bring_up();
      run_then();
      finish_run();
      wait (test_running);
    end

    bring_up();
    case (test_name)
      "workload", "latency", "random", "review", "regport", "mbist", "mbist_fault", "reset": test_running = 1;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  // Run the +then test if every check so far has passed
  task automatic run_then();
    if (then_name == "" || errors != 0) return;
    $display("[cycle %0d] test %s", cycle, then_name);
    then_running = 1;
    wait (then_finished);
  endtask

  initial begin
    wait (then_running);
    if (then_name == "regport_reset") begin
      test_regport_reset();
      then_finished = 1;
    end
  end

  initial begin
    wait (then_running);
    if (then_name == "store_age") begin
      test_store_age();
      then_finished = 1;
    end
  end

  initial begin
    wait (then_running);
    if (then_name == "power_up") begin
      test_power_up();
      then_finished = 1;
    end
  end

  // Each test in a process of its own, which keeps the compiled processes small
  initial begin
    wait (test_running);
    if (test_name == "workload") begin
      test_workload();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "latency") begin
      test_latency();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "random") begin
      test_random();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "review") begin
      test_review();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "regport") begin
      test_regport();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "mbist") begin
      test_mbist();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "mbist_fault") begin
      test_mbist_fault();
      run_then();
      finish_run();
    end
  end

  initial begin
    wait (test_running);
    if (test_name == "reset") begin
      test_reset();
      run_then();
      finish_run();
    end
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("[%0t] %0d micro-ops accepted, %0d done, %0d beats, %0d refills, %0d evicts, %0d MBIST runs",
             $realtime, uops_accepted, uops_done, beats_seen, refills_taken, evicts_seen, mbist_runs_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

endmodule
