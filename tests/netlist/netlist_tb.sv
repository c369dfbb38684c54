// Netlist runs: scan shift, reset state and MBIST

`timescale 1ns/1ps

module netlist_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 2048;
  localparam int CHECKED_BITS = 160;
  localparam real SHIFT_PERIOD = 10.0;
  localparam real CLK_PERIOD = 1.0667;
  localparam real RP_PERIOD = 10.0;
  localparam real TCK_PERIOD = 40.0;
  localparam int QUIET_CYCLES = 3000;
  localparam int LOW_CYCLE_LIMIT = 64;
  localparam int MBIST_CYCLE_LIMIT = 40000;

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;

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

  vlsu dut (.*);

  string test_name;
  int    errors = 0;
  real   clk_half = CLK_PERIOD / 2;
  bit    functional_clocks = 1'b0;
  longint clk_cycles = 0;

  // Take the clk period of the grade under test (+clk_period_ns=0.9375 for the 1066.7 MHz grade)
  real   clk_period = CLK_PERIOD;
  initial begin
    if ($value$plusargs("clk_period_ns=%f", clk_period))
      clk_half = clk_period / 2;
  end

  // Clocks: clk always, rp_clk and tck only in the functional runs
  always #(clk_half) clk = ~clk;
  always @(posedge clk) clk_cycles++;

  initial begin
    wait (functional_clocks);
    forever #(RP_PERIOD / 2) rp_clk = ~rp_clk;
  end

  initial begin
    wait (functional_clocks);
    forever #(TCK_PERIOD / 2) tck = ~tck;
  end

  function automatic void error(input string text);
    errors++;
    $display("ERROR: %.3f ns: %s", $realtime, text);
  endfunction

  // Scan chains from the stitch report
  int flops [CHAINS];
  int falling [CHAINS];
  int lockups [CHAINS];
  int latency [CHAINS];

  // Pattern driven into each chain and what came out, one bit a cycle
  logic pattern [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];
  logic observed [CHAINS][MAX_LENGTH + CHECKED_BITS + 1];

  // Step a time in quarter periods to the next instant that is 4k + phase
  function automatic int next_phase(int time_quarters, int phase);
    int result = time_quarters + 1;
    while (result % 4 != phase) result++;
    return result;
  endfunction

  // Read the report and work out in which cycle each chain's first bit leaves it. The bit
  // is driven a quarter period after a rising edge and scan_out is sampled at the same
  // phase. A rising-edge flop takes it at the next rising edge, a falling-edge flop at the
  // next falling edge, and a lockup latch (open while clk is low) passes it once clk is low.
  task automatic read_chains(input string path);
    int    file;
    string line;
    string name;
    string branch;
    int    chain = -1;
    int    length;
    int    arrival [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain report %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if ($sscanf(line, "chain %d length %d", chain, length) == 2) begin
        arrival[chain] = 1;
        flops[chain] = 0;
        falling[chain] = 0;
        lockups[chain] = 0;
      end else if ($sscanf(line, "%s %s", name, branch) == 2 && chain >= 0 && name != "end") begin
        if (name == "lockup") begin
          lockups[chain]++;
          if (arrival[chain] % 4 < 2) arrival[chain] = next_phase(arrival[chain], 2);
        end else if (branch.len() > 8 && branch.substr(branch.len() - 8, branch.len() - 1) == ":falling") begin
          flops[chain]++;
          falling[chain]++;
          arrival[chain] = next_phase(arrival[chain], 2);
        end else begin
          flops[chain]++;
          arrival[chain] = next_phase(arrival[chain], 0);
        end
      end
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      latency[c] = (arrival[c] - 1 + 3) / 4;
      if (flops[c] == 0 || flops[c] > MAX_LENGTH) $fatal(1, "chain %0d has %0d flops in the report", c, flops[c]);
    end
  endtask

  // Find the shift after which the pattern leaves a chain, if any, and its polarity
  function automatic string search_offset(int chain, int cycles);
    for (int offset = 0; offset + CHECKED_BITS <= cycles; offset++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit same = 1;
        for (int k = 0; k < CHECKED_BITS && same; k++)
          same = observed[chain][offset + k] === (pattern[chain][k] ^ polarity[0]);
        if (same) return $sformatf("the pattern leaves after %0d cycles%s", offset, polarity ? ", inverted" : "");
      end
    end
    return "the pattern never leaves it";
  endfunction

  // Each chain must return its own pattern after its length, inverted once per flop
  task automatic check_chain(input int c, input int cycles);
    int   wrong = 0;
    int   unknown = 0;
    int   first_wrong = -1;
    logic inverted = flops[c] % 2;
    for (int k = 0; k < CHECKED_BITS; k++) begin
      logic seen = observed[c][latency[c] + k];
      if ($isunknown(seen)) unknown++;
      if (seen !== (pattern[c][k] ^ inverted)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = k;
      end
    end
    if (wrong == 0) begin
      $display("chain %2d: %0d flops (%0d falling-edge), %0d lockups, pattern out after %0d cycles, %s: pass",
               c, flops[c], falling[c], lockups[c], latency[c], inverted ? "inverted" : "upright");
    end else begin
      error($sformatf("chain %0d: %0d flops in the report, expected the pattern %s after %0d cycles; %0d of %0d bits wrong (%0d unknown, first at bit %0d); %s",
                      c, flops[c], inverted ? "inverted" : "upright", latency[c], wrong, CHECKED_BITS, unknown,
                      first_wrong, search_offset(c, cycles)));
    end
  endtask

  task automatic run_scan_shift();
    string       path;
    int          cycles = 0;
    int          seed;
    logic [31:0] lfsr [CHAINS];

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "give the chain report as +chains=PATH");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    read_chains(path);

    // Draw one pattern per chain
    for (int c = 0; c < CHAINS; c++) begin
      lfsr[c] = 32'h1234_5678 ^ (c * 32'h9e37_79b9) ^ seed;
      if (latency[c] + CHECKED_BITS > cycles) cycles = latency[c] + CHECKED_BITS;
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        pattern[c][k] = lfsr[c][0];
      end
    end

    // Shift on clk at the shift period, every register on clk through the test clock muxes
    test_mode = 1'b1;
    scan_en = 1'b1;
    clk_half = SHIFT_PERIOD / 2;
    $display("scan shift: %0d chains, %0d shift cycles at %.1f ns, test_mode 1, scan_en 1", CHAINS, cycles, SHIFT_PERIOD);

    // Drive a bit a quarter period after each rising edge, and sample scan_out there
    @(posedge clk);
    #(SHIFT_PERIOD / 4);
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = pattern[c][k];
      @(posedge clk);
      #(SHIFT_PERIOD / 4);
      for (int c = 0; c < CHAINS; c++) observed[c][k + 1] = scan_out[c];
      if ((k + 1) % 200 == 0) $display("scan shift: %0d of %0d cycles", k + 1, cycles);
    end

    for (int c = 0; c < CHAINS; c++) check_chain(c, cycles);
  endtask

  // One TAP step: tms and tdi change on the falling edge of tck, tdo is taken on the rising one
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_moves(input string path);
    logic ignored;
    for (int k = 0; k < path.len(); k++) tap_step(path[k] == "1", 1'b0, ignored);
  endtask

  // Shift the instruction or the selected data register from Run-Test/Idle and return there
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] shifted_in,
                           output logic [31:0] shifted_out);
    shifted_out = '0;
    tap_moves(instruction ? "1100" : "100");
    for (int k = 0; k < length; k++) tap_step(k == length - 1, shifted_in[k], shifted_out[k]);
    tap_moves("10");
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'd0, code}, captured);
    if (captured[3:0] !== 4'b0001) error($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_read_status(output logic [15:0] status);
    logic [31:0] shifted_out;
    tap_shift(1'b0, 16, '0, shifted_out);
    status = shifted_out[15:0];
  endtask

  // Reset every domain: rst_n, rp_rst_n and five tms-high tck cycles. Normally the TAP reset
  // ends first. With early_release, rst_n is let go while the TAP reset is still under way, so
  // that the clk side sees an MBIST request that powered up at 1, which must not start a run.
  // That order suits two-state starts only, because from unknown the clk side takes an unknown
  // request and its MBIST controller stays unknown.
  task automatic reset_all(input bit early_release);
    functional_clocks = 1'b1;
    rst_n = 1'b0;
    rp_rst_n = 1'b0;
    tms = 1'b1;
    if (early_release) begin
      repeat (16) @(posedge clk);
      rst_n <= 1'b1;
      repeat (3) @(posedge rp_clk);
      rp_rst_n <= 1'b1;
      repeat (5) @(posedge tck);
      tap_moves("0");
    end else begin
      repeat (5) @(posedge tck);
      tap_moves("0");
      @(posedge clk);
      rst_n <= 1'b1;
      @(posedge rp_clk);
      rp_rst_n <= 1'b1;
    end
    $display("reset: rst_n and rp_rst_n released %s the TAP reset, TAP in Run-Test/Idle, clk cycle %0d",
             early_release ? "during" : "after", clk_cycles);
  endtask

  // Control outputs, which must be known in every clk cycle once the resets are done
  bit watching = 1'b0;
  int unknown_cycles = 0;

  always @(negedge clk) begin
    if (watching) begin
      logic [11:0] control;
      control = {uop_ready, st_ready, rf_ready, ev_req_ready, wb_valid, uop_done, ev_valid, rp_ack, tdo_en};
      if ($isunknown(control)) begin
        unknown_cycles++;
        if (unknown_cycles <= 10)
          error($sformatf("unknown control output: uop_ready %b st_ready %b rf_ready %b ev_req_ready %b wb_valid %b uop_done %b ev_valid %b rp_ack %b tdo_en %b",
                          uop_ready, st_ready, rf_ready, ev_req_ready, wb_valid, uop_done, ev_valid, rp_ack, tdo_en));
      end
    end
  end

  task automatic run_reset();
    longint      first;
    int          ready_low = 0;
    int          longest_low = 0;
    bit          early_release;
    logic [15:0] status;
    logic [31:0] idcode;

    early_release = $test$plusargs("early_release");
    reset_all(early_release);
    watching = 1'b1;

    // The readies come up at most four edges after the reset ends
    repeat (8) @(posedge clk);
    first = clk_cycles;

    // A run of MBIST would hold uop_ready low for its whole length, about 2,600 cycles
    while (clk_cycles < first + QUIET_CYCLES) begin
      @(negedge clk);
      ready_low = uop_ready === 1'b1 ? 0 : ready_low + 1;
      if (ready_low > longest_low) longest_low = ready_low;
      if ((clk_cycles - first) % 1000 == 0) $display("reset: %0d of %0d quiet cycles checked", clk_cycles - first, QUIET_CYCLES);
    end
    if (longest_low > LOW_CYCLE_LIMIT) error($sformatf("uop_ready held low for %0d cycles in a row on an idle slice", longest_low));

    // The TAP answers, and no MBIST run was started or finished
    tap_instruction(IR_IDCODE);
    tap_shift(1'b0, 32, '0, idcode);
    if (idcode !== IDCODE_VALUE) error($sformatf("IDCODE %08h, expected %08h", idcode, IDCODE_VALUE));
    tap_instruction(IR_MBIST_STATUS);
    tap_read_status(status);
    if (status[2:0] !== 3'b000) error($sformatf("MBIST status %b after reset: done, pass and busy must be 0", status));
    repeat (20) @(posedge clk);
    watching = 1'b0;
    $display("reset: %0d cycles watched, %0d with an unknown control output, uop_ready low for at most %0d cycles in a row, IDCODE %08h, MBIST status %04h",
             clk_cycles - first, unknown_cycles, longest_low, idcode, status);
  endtask

  function automatic string failing_macros(input logic [11:0] fail);
    string names = "";
    for (int k = 0; k < 12; k++) begin
      if (fail[k] !== 1'b0) names = {names, " ", k < 8 ? $sformatf("g_bank[%0d]", k) : $sformatf("g_retbuf[%0d]", k - 8)};
    end
    return names == "" ? " none" : names;
  endfunction

  task automatic run_mbist();
    logic [31:0] previous;
    logic [15:0] status;
    longint      started;
    longint      captured;

    reset_all(1'b0);
    watching = 1'b1;

    // Start the run: the request must go from 0 to 1
    tap_instruction(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'd1, previous);
    started = clk_cycles;
    if (previous[0] !== 1'b0) error($sformatf("MBIST request read %b before the start, expected 0", previous[0]));
    $display("mbist: request set through the TAP at clk cycle %0d", started);

    // Poll the status until done. Capture-DR is the third rising tck edge of a read.
    tap_instruction(IR_MBIST_STATUS);
    status = '0;
    while (status[0] !== 1'b1 && clk_cycles < started + MBIST_CYCLE_LIMIT) begin
      fork
        begin
          repeat (3) @(posedge tck);
          captured = clk_cycles;
        end
        tap_read_status(status);
      join
      $display("mbist: status %04h after %0d cycles (done %b, pass %b, busy %b)", status, captured - started,
               status[0], status[1], status[2]);
    end
    watching = 1'b0;

    if (status[0] !== 1'b1) begin
      error($sformatf("MBIST not done after %0d cycles", captured - started));
      return;
    end
    $display("mbist: done within %0d cycles of clk at %.1f MHz (limit %0d), pass %b, fail bits %012b, failing macros:%s",
             captured - started, 1000.0 / clk_period, MBIST_CYCLE_LIMIT, status[1], status[15:4], failing_macros(status[15:4]));
    if (captured - started >= MBIST_CYCLE_LIMIT) error("MBIST took too long");
    if (status[1] !== 1'b1 || status[15:4] !== 12'd0 || status[2] !== 1'b0)
      error($sformatf("MBIST did not pass: status %b", status));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset";
    $display("netlist run %s", test_name);
    case (test_name)
      "scan":  run_scan_shift();
      "reset": run_reset();
      "mbist": run_mbist();
      default: $fatal(1, "unknown test %s: give +test=scan, reset or mbist", test_name);
    endcase
    if (errors == 0) begin
      $display("NETLIST %s PASS", test_name.toupper());
      $finish;
    end
    $display("NETLIST %s FAIL: %0d errors", test_name.toupper(), errors);
    $fatal(1);
  end

  // Stop a run that hangs
  initial begin
    #(200_000);
    $display("NETLIST %s FAIL: time-out", test_name.toupper());
    $fatal(1);
  end

endmodule
