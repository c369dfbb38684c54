// JTAG TAP controller

module vlsu_tap (
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_en,
  output logic        mbist_start_request,
  input  logic [15:0] mbist_status
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'ha,
    SHIFT_IR         = 4'hb,
    EXIT1_IR         = 4'hc,
    PAUSE_IR         = 4'hd,
    EXIT2_IR         = 4'he,
    UPDATE_IR        = 4'hf
  } state_t;

  localparam logic [3:0]  IDCODE       = 4'b0001;
  localparam logic [3:0]  MBIST_CTRL   = 4'b1000;
  localparam logic [3:0]  MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h0005_1001;

  state_t      state;
  state_t      state_next;
  logic [3:0]  tms_history;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        request;
  logic        done_sync;
  logic        busy_sync;
  logic [15:0] status_capture;

  // Step the IEEE 1149.1 state machine
  always_comb begin
    state_next = state;
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase

    // Force Test-Logic-Reset on the fifth tms-high edge in a row. The history is known after four
    // edges even when the state is not, so an unknown power-up state cannot survive the TAP reset.
    if (tms && tms_history == 4'b1111) begin
      state_next = TEST_LOGIC_RESET;
    end
  end

  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
    state       <= state_next;
  end

  // Bring the MBIST status into tck
  vlsu_sync #(.WIDTH(2)) u_status_sync (
    .clk (tck),
    .d   ({mbist_status[2], mbist_status[0]}),
    .q   ({busy_sync, done_sync})
  );

  // Read pass and fail bits only under a synchronized done, while they are held.
  assign status_capture = {done_sync ? mbist_status[15:3] : 13'd0,
                           busy_sync,
                           done_sync ? mbist_status[1] : 1'b0,
                           done_sync};

  // Capture, shift and update the instruction
  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      instruction       <= IDCODE;
      instruction_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
    end
  end

  // Capture and shift the selected data register
  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      data_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      unique case (instruction)
        IDCODE:       data_shift <= IDCODE_VALUE;
        MBIST_CTRL:   data_shift <= {31'd0, request};
        MBIST_STATUS: data_shift <= {16'd0, status_capture};
        default:      data_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      unique case (instruction)
        IDCODE:       data_shift <= {tdi, data_shift[31:1]};
        MBIST_STATUS: data_shift[15:0] <= {tdi, data_shift[15:1]};
        default:      data_shift[0] <= tdi;
      endcase
    end
  end

  // Update the MBIST request
  always_ff @(posedge tck) begin
    if (state == TEST_LOGIC_RESET) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && instruction == MBIST_CTRL) begin
      request <= data_shift[0];
    end
  end

  assign mbist_start_request = request;

  // Drive tdo on the falling edge
  always_ff @(negedge tck) begin
    tdo_en <= state == SHIFT_IR || state == SHIFT_DR;
    if (state == SHIFT_IR) begin
      tdo <= instruction_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= data_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
