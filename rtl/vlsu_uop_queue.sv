// Micro-op input register

module vlsu_uop_queue (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  port_enable,
  input  logic                  uop_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [127:0]          uop_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                  uop_ready,
  input  logic                  ready_next,
  output logic                  accept,
  output vlsu_pkg::uop_t        incoming,
  output logic                  taken,
  output logic                  entry_valid,
  output vlsu_pkg::uop_t        entry,
  input  logic                  pop
);

  logic valid_q;
  logic ready_q;
  logic presented_q;
  logic held_q;
  logic entry_clk;

  // Decode the micro-op taken at this edge. It reaches the ready registers through logic, the one
  // place where the port is not registered first.
  assign accept   = uop_valid & uop_ready;
  assign incoming = vlsu_pkg::uop_t'(uop_data[50:0]);

  // Sample the port
  always_ff @(posedge clk) begin
    valid_q <= uop_valid;
  end

  // Load the entry only in cycles that offer ready, so it needs no hold mux.
  vlsu_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= incoming;
  end

  // Track the ready that the port saw
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      presented_q <= 1'b0;
      held_q      <= 1'b0;
    end else begin
      ready_q     <= ready_next;
      presented_q <= uop_ready;
      held_q      <= entry_valid & ~pop;
    end
  end

  assign uop_ready   = ready_q & port_enable;
  assign taken       = valid_q & presented_q;
  assign entry_valid = taken | held_q;

  // The entry must never be offered while it still holds a micro-op
  entry_not_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ready_q |-> !entry_valid || pop);

endmodule
