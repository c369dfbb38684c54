// Strided address generator

module vlsu_addr_gen (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [13:0] start_address,
  input  logic [13:0] start_stride,
  input  logic [5:0]  start_count,
  input  logic [1:0]  start_eew,
  input  logic        start_two_passes,
  input  logic        start_second_here,
  input  logic        emit,
  output logic        step_valid,
  output logic [13:0] step_address,
  output logic [4:0]  step_element,
  output logic [1:0]  step_eew,
  output logic        step_pass,
  output logic        step_here,
  output logic        step_last,
  output logic        step_final,
  output logic [5:0]  remaining,
  output logic        active,
  output logic [2:0]  held_offset,
  output logic [4:0]  held_element,
  output logic [1:0]  held_eew,
  output logic        held_pass
);

  logic [13:0] base_q;
  logic [13:0] stride_q;
  logic [5:0]  count_q;
  logic [5:0]  remaining_q;
  logic [4:0]  element_q;
  logic [1:0]  eew_q;
  logic        pass_q;
  logic        two_passes_q;
  logic        second_here_q;

  logic [13:0] base;
  logic [13:0] stride;
  logic [5:0]  count;
  logic [4:0]  element;
  logic [1:0]  eew;
  logic        pass;
  logic        two_passes;
  logic        second_here;
  logic [5:0]  remaining_from;
  logic [13:0] pass_offset;
  logic [13:0] held_address;

  // Take the step from a new start or from the running state
  always_comb begin
    if (start) begin
      base           = start_address;
      stride         = start_stride;
      count          = start_count;
      element        = 5'd0;
      eew            = start_eew;
      pass           = 1'b0;
      two_passes     = start_two_passes;
      second_here    = start_second_here;
      remaining_from = start_count;
    end else begin
      base           = base_q;
      stride         = stride_q;
      count          = count_q;
      element        = element_q;
      eew            = eew_q;
      pass           = pass_q;
      two_passes     = two_passes_q;
      second_here    = second_here_q;
      remaining_from = remaining_q;
    end
  end

  // Form the step address, fields 4 to 7 lie four elements further
  assign pass_offset   = pass_q ? 14'(4) << eew_q : 14'd0;
  assign held_address  = base_q + pass_offset;
  assign held_offset   = held_address[2:0];
  assign held_element  = element_q;
  assign held_eew      = eew_q;
  assign held_pass     = pass_q;
  assign step_valid    = start | active;
  assign step_address  = start ? start_address : held_address;
  assign step_element  = element;
  assign step_eew      = eew;
  assign step_pass     = pass;
  assign step_here     = ~pass | second_here;
  assign step_final    = 6'(element) == count - 6'd1;
  assign step_last     = step_final && (!two_passes || pass);

  // Count the elements still to come in a register of their own, so the acceptance throttle does
  // not wait for a subtraction
  assign remaining     = active ? remaining_q : 6'd0;

  // Advance to the next step
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (emit && step_valid) begin
      active <= ~step_last;
    end else if (start) begin
      active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start || (emit && active)) begin
      stride_q      <= stride;
      count_q       <= count;
      eew_q         <= eew;
      two_passes_q  <= two_passes;
      second_here_q <= second_here;
      if (!emit) begin
        base_q      <= base;
        element_q   <= element;
        remaining_q <= remaining_from;
        pass_q      <= pass;
      end else if (two_passes && !pass) begin
        base_q      <= base;
        element_q   <= element;
        remaining_q <= remaining_from;
        pass_q      <= 1'b1;
      end else begin
        base_q      <= base + stride;
        element_q   <= element + 5'd1;
        remaining_q <= remaining_from - 6'd1;
        pass_q      <= 1'b0;
      end
    end
  end

  remaining_matches_count: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    active |-> remaining_q == count_q - 6'(element_q));

  start_only_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    start |-> !active);

endmodule
