// TAP driver

  localparam logic [3:0]  IR_IDCODE = 4'b0001;
  localparam logic [3:0]  IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;

  // Steps to drive, one per tck cycle, and what tdo and tdo_en showed at each
  bit   tap_tms[$];
  bit   tap_tdi[$];
  logic tap_tdo[$];
  logic tap_enabled[$];
  bit   tap_sampling = 0;

  // Drive on the falling edge, sample on the rising edge
  always @(negedge tck) begin
    if (tap_tms.size() > 0) begin
      tms = tap_tms.pop_front();
      tdi = tap_tdi.pop_front();
      tap_sampling = 1;
    end
  end

  always @(posedge tck) begin
    if (tap_sampling) begin
      logic sampled;
      sampled = tdo;
      tap_tdo.push_back(tdo);
      tap_enabled.push_back(tdo_en);
      tap_sampling = 0;

      // Check that tdo holds across the rising edge, since it changes on the falling one
      #2;
      if (tdo_en === 1'b1 && tdo !== sampled) fail("tdo changed after the rising edge of tck");
    end
  end

  function automatic int tap_queue(bit tms_value, bit tdi_value);
    tap_tms.push_back(tms_value);
    tap_tdi.push_back(tdi_value);
    return tap_tms.size() - 1;
  endfunction

  // Queue moves given as a string of tms values, first move first
  function automatic void tap_moves(string path);
    for (int k = 0; k < path.len(); k++) void'(tap_queue(path[k] == "1", 1'b0));
  endfunction

  // Queue five tms-high cycles and the move to Run-Test/Idle
  function automatic void tap_queue_reset();
    tap_moves("111110");
  endfunction

  // Queue an instruction shift from Run-Test/Idle and return the step of its first bit
  function automatic int tap_queue_ir(logic [3:0] code);
    int first;
    tap_moves("1100");
    first = tap_tms.size();
    for (int k = 0; k < 4; k++) void'(tap_queue(k == 3, code[k]));
    tap_moves("10");
    return first;
  endfunction

  // Queue a data shift from Run-Test/Idle, with an optional Pause-DR after one bit
  function automatic int tap_queue_dr(int length, logic [63:0] shifted_in, int pause_after);
    int first;
    tap_moves("100");
    first = tap_tms.size();
    for (int k = 0; k < length; k++) begin
      void'(tap_queue(k == length - 1 || k == pause_after, shifted_in[k]));
      if (k == pause_after && k != length - 1) tap_moves("0010");
    end
    tap_moves("10");
    return first;
  endfunction

  // Run the queued steps, counting samples from the first queued step
  task automatic tap_run();
    int steps;
    steps = tap_tms.size();
    tap_tdo.delete();
    tap_enabled.delete();
    while (tap_tdo.size() < steps) @(negedge tck);
  endtask

  // Bits shifted out from a given step, skipping the four steps of a pause
  function automatic logic [63:0] tap_bits(int first, int length, int pause_after);
    logic [63:0] value;
    int          step;
    value = '0;
    step = first;
    for (int k = 0; k < length; k++) begin
      value[k] = tap_tdo[step];
      if (tap_enabled[step] !== 1'b1) fail($sformatf("tdo_en low while shifting bit %0d", k));
      step += (k == pause_after && k != length - 1) ? 5 : 1;
      if (k == pause_after && k != length - 1 && tap_enabled[step - 3] !== 1'b0) fail("tdo_en high in Pause-DR");
    end
    return value;
  endfunction

  task automatic tap_reset();
    tap_queue_reset();
    tap_run();
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    int          first;
    logic [63:0] captured;
    first = tap_queue_ir(code);
    tap_run();
    captured = tap_bits(first, 4, -1);
    if (captured[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_shift_dr(input int length, input logic [63:0] shifted_in, output logic [63:0] shifted_out,
                              input int pause_after = -1);
    int first;
    first = tap_queue_dr(length, shifted_in, pause_after);
    tap_run();
    shifted_out = tap_bits(first, length, pause_after);
    if (tap_enabled[tap_enabled.size() - 1] !== 1'b0) fail("tdo_en high in Run-Test/Idle");
  endtask

  task automatic tap_read_idcode(input string when);
    logic [63:0] value;
    tap_shift_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h %s, expected %08h", value[31:0], when, IDCODE_VALUE));
  endtask

  // Set the MBIST request and return the value it held
  task automatic tap_mbist_request(input bit value, output logic previous);
    logic [63:0] shifted_out;
    tap_instruction(IR_MBIST_CTRL);
    tap_shift_dr(1, {63'd0, value}, shifted_out);
    previous = shifted_out[0];
  endtask

  task automatic tap_mbist_status(output logic [15:0] status);
    logic [63:0] shifted_out;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift_dr(16, 64'h0, shifted_out);
    status = shifted_out[15:0];
  endtask
