// MBIST status through the TAP

`timescale 1ns/1ps

module vlsu_tap_tb;

  localparam real        TCK_PERIOD_NS = 40.0;
  localparam real        SKEW_NS = 0.030;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int         STATUS_BITS = 16;
  localparam int         IDLE_STEPS = 6;

  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        tdo_en;
  logic        mbist_start_request;
  logic [15:0] mbist_status = '0;

  vlsu_tap dut (
    .tck                 (tck),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .mbist_start_request (mbist_start_request),
    .mbist_status        (mbist_status)
  );

  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  int errors = 0;
  int words = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] %s", $realtime, message);
  endfunction

  // MBIST status as the clk side drives it
  function automatic logic [15:0] status_word(bit done, bit busy, bit pass, logic [11:0] fail_bits);
    return {fail_bits, 1'b0, busy, pass, done};
  endfunction

  // One tck cycle: drive on the falling edge, sample tdo on the rising one
  task automatic step(input bit tms_value, input bit tdi_value, output logic sampled, output logic enabled);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    sampled = tdo;
    enabled = tdo_en;
  endtask

  task automatic moves(input string path);
    logic unused;
    logic unused_enable;
    foreach (path[k]) step(path[k] == "1", 1'b0, unused, unused_enable);
  endtask

  // Reset the TAP and select MBIST_STATUS, ending in Run-Test/Idle
  task automatic select_status();
    logic sampled;
    logic enabled;
    moves("111110");
    moves("1100");
    for (int k = 0; k < 4; k++) step(k == 3, IR_MBIST_STATUS[k], sampled, enabled);
    moves("10");
  endtask

  // From Run-Test/Idle: idle steps, then Capture-DR and the shift of the whole status register
  task automatic read_status(output logic [15:0] word);
    logic sampled;
    logic enabled;
    for (int k = 0; k < IDLE_STEPS; k++) moves("0");
    moves("100");
    for (int k = 0; k < STATUS_BITS; k++) begin
      step(k == STATUS_BITS - 1, 1'b0, sampled, enabled);
      word[k] = sampled;
      if (enabled !== 1'b1) fail($sformatf("tdo_en %b while shifting status bit %0d", enabled, k));
    end
    moves("10");
  endtask

  // Check a captured word against the polling rule: done only with busy low and the given result
  function automatic void judge(logic [15:0] word, bit pass, logic [11:0] fail_bits, string what);
    string problem;
    problem = "";
    if ($isunknown(word)) problem = "unknown bits";
    else if (word[3] !== 1'b0) problem = "bit 3 set";
    else if (word[0] && word[2]) problem = "done with busy";
    else if (word[0] && (word[1] !== pass || word[15:4] !== fail_bits))
      problem = $sformatf("done with pass %b and fail bits %03h, the run gave pass %b and fail bits %03h", word[1],
                          word[15:4], pass, fail_bits);
    words++;
    if (problem != "") fail($sformatf("%s: MBIST_STATUS %04h, %s", what, word, problem));
    else $display("[%0t] %s: MBIST_STATUS %04h", $realtime, what, word);
  endfunction

  // Move the status from one word to another around the tck edge that lies the given number of edges
  // before the Capture-DR edge. The first change lands 30 ps before that edge, the second 30 ps after.
  task automatic status_across_edge(input logic [15:0] old_word, input logic [15:0] midway, input logic [15:0] new_word,
                                    input int edges_before_capture, output logic [15:0] word);
    realtime capture;
    mbist_status = old_word;
    @(posedge tck);
    capture = $realtime + (IDLE_STEPS + 3) * TCK_PERIOD_NS;
    fork
      begin
        #(capture - edges_before_capture * TCK_PERIOD_NS - SKEW_NS - $realtime);
        mbist_status = midway;
        #(2 * SKEW_NS);
        mbist_status = new_word;
      end
    join_none
    read_status(word);
  endtask

  // Sweep one transition over the edges before Capture-DR, in each order of the two changes
  task automatic sweep(input string transition, input bit pass, input logic [11:0] fail_bits);
    logic [15:0] old_word;
    logic [15:0] new_word;
    logic [15:0] midway;
    logic [15:0] word;
    string       orders[3] = '{"done first", "busy first", "together"};
    bit          ending;

    ending = transition == "end";
    old_word = ending ? status_word(0, 1, ~pass, ~fail_bits) : status_word(1, 0, pass, fail_bits);
    new_word = ending ? status_word(1, 0, pass, fail_bits) : status_word(0, 1, pass, fail_bits);
    for (int order = 0; order < 3; order++)
      for (int edges = 0; edges <= 4; edges++) begin
        // Take the first change from the done and result bits, or from the busy bit
        midway = old_word;
        if (order == 0) midway[1:0] = new_word[1:0];
        if (order == 0) midway[15:4] = new_word[15:4];
        if (order == 1) midway[2] = new_word[2];
        if (order == 2) midway = new_word;
        status_across_edge(old_word, midway, new_word, edges, word);
        judge(word, pass, fail_bits, $sformatf("%s of a run, %s, %0d edges before Capture-DR", transition,
                                               orders[order], edges));
      end

    // Read the settled word
    repeat (4) @(posedge tck);
    read_status(word);
    if (ending && word !== new_word)
      fail($sformatf("after the end of a run: MBIST_STATUS %04h, %04h expected", word, new_word));
    if (!ending && (word[0] !== 1'b0 || word[2] !== 1'b1))
      fail($sformatf("after the start of a run: MBIST_STATUS %04h, busy without done expected", word));
  endtask

  initial begin
    string transition;
    if (!$value$plusargs("transition=%s", transition)) transition = "all";
    if (transition != "all" && transition != "end" && transition != "start") begin
      fail($sformatf("unknown transition %s", transition));
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end

    fork
      begin
        #200us;
        fail("watchdog: still running after 200 us");
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    select_status();

    // Run ends and starts for a good part and a failing one
    if (transition != "start") begin
      $display("[%0t] end of a run", $realtime);
      sweep("end", 1'b1, 12'h000);
      sweep("end", 1'b0, 12'h0a5);
    end
    if (transition != "end") begin
      $display("[%0t] start of a run", $realtime);
      sweep("start", 1'b1, 12'h000);
      sweep("start", 1'b0, 12'h0a5);
    end

    $display("[%0t] %0d words captured", $realtime, words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
