// Line refill and evict port

module vlsu_line_port (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             port_enable,
  input  logic             hash,
  input  logic             hold,
  input  logic             active,
  input  logic             stores_outstanding,
  input  logic             store_accepting,
  input  logic             any_reserved,

  input  logic             rf_valid,
  output logic             rf_ready,
  input  logic [7:0]       rf_line,
  input  logic [511:0]     rf_data,

  input  logic             ev_req_valid,
  output logic             ev_req_ready,
  input  logic [7:0]       ev_req_line,
  output logic             ev_valid,
  output logic [511:0]     ev_data,

  output logic             line_block,
  output logic             line_valid,
  output logic             line_write,
  output logic [7:0]       line_row,
  output logic [7:0][63:0] line_data,
  input  logic [7:0][63:0] bank_data,

  output logic             evict_waiting,
  output logic             idle
);

  import vlsu_pkg::*;

  logic         refill_offered_q;
  logic         refill_ready_q;
  logic         refill_presented_q;
  logic         refill_held_q;
  logic [7:0]   refill_line_q;
  logic [511:0] refill_data_q;
  logic         refill_taken;
  logic         refill_waiting;
  logic         refill_issue;
  logic         refill_clk;

  logic         evict_offered_q;
  logic         evict_ready_q;
  logic         evict_presented_q;
  logic         evict_held_q;
  logic [7:0]   evict_line_q;
  logic         evict_taken;
  logic         evict_pending;
  logic         evict_issue;
  logic         evict_issued_q;
  logic         evict_read_q;
  logic         evict_clk;
  logic         evict_data_clk;
  logic         evict_valid_q;

  // Sample the request valids
  always_ff @(posedge clk) begin
    refill_offered_q <= rf_valid;
    evict_offered_q  <= ev_req_valid;
  end

  // Capture line and data only in cycles that offer ready
  vlsu_clock_gate u_refill_gate (
    .clk         (clk),
    .enable      (refill_ready_q),
    .test_enable (scan_en),
    .gated_clk   (refill_clk)
  );

  always_ff @(posedge refill_clk) begin
    refill_line_q <= rf_line;
    refill_data_q <= rf_data;
  end

  vlsu_clock_gate u_evict_gate (
    .clk         (clk),
    .enable      (evict_ready_q),
    .test_enable (scan_en),
    .gated_clk   (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    evict_line_q <= ev_req_line;
  end

  assign refill_taken   = refill_offered_q & refill_presented_q;
  assign refill_waiting = refill_taken | refill_held_q;
  assign evict_taken    = evict_offered_q & evict_presented_q;
  assign evict_pending  = evict_taken | evict_held_q;

  // Take the banks once no reserved write is left. The evict goes first, because refills can
  // follow each other every other cycle, while a new evict waits for the previous line.
  assign line_block   = refill_waiting | evict_pending;
  assign evict_issue  = evict_pending & ~any_reserved;
  assign refill_issue = refill_waiting & ~evict_pending & ~any_reserved;
  assign line_valid   = refill_issue | evict_issue;
  assign line_write   = refill_issue;
  assign line_row     = evict_pending ? evict_line_q : refill_line_q;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      line_data[bank] = refill_data_q[64*line_bank(3'(bank), refill_line_q, hash) +: 64];
    end
  end

  // Offer ready every other cycle at most, because a transfer in the current cycle is not yet known.
  // A store taken at this edge is outstanding from the next cycle, so it closes the evict port at once.
  always_ff @(posedge clk) begin
    if (rst) begin
      refill_ready_q     <= 1'b0;
      refill_presented_q <= 1'b0;
      refill_held_q      <= 1'b0;
      evict_ready_q      <= 1'b0;
      evict_presented_q  <= 1'b0;
      evict_held_q       <= 1'b0;
      evict_issued_q     <= 1'b0;
      evict_read_q       <= 1'b0;
      evict_valid_q      <= 1'b0;
    end else begin
      refill_ready_q     <= ~refill_ready_q & (~refill_waiting | refill_issue) & ~hold;
      refill_presented_q <= rf_ready;
      refill_held_q      <= refill_waiting & ~refill_issue;
      evict_ready_q      <= ~evict_ready_q & ~evict_pending & ~evict_issued_q
                          & ~stores_outstanding & ~store_accepting & ~hold;
      evict_presented_q  <= ev_req_ready;
      evict_held_q       <= evict_pending & ~evict_issue;
      evict_issued_q     <= evict_issue;
      evict_read_q       <= evict_issued_q;
      evict_valid_q      <= evict_read_q & ~active;
    end
  end

  assign rf_ready     = refill_ready_q & port_enable;
  assign ev_req_ready = evict_ready_q & port_enable;
  assign ev_valid     = evict_valid_q & port_enable;

  // Return the evicted line in word order
  vlsu_clock_gate u_evict_data_gate (
    .clk         (clk),
    .enable      (evict_read_q),
    .test_enable (scan_en),
    .gated_clk   (evict_data_clk)
  );

  always_ff @(posedge evict_data_clk) begin
    for (int word = 0; word < 8; word++) begin
      ev_data[64*word +: 64] <= bank_data[line_bank(3'(word), evict_line_q, hash)];
    end
  end

  assign evict_waiting = evict_offered_q & stores_outstanding & ~evict_pending;
  assign idle          = ~refill_waiting & ~evict_pending & ~evict_issued_q & ~evict_read_q;

  refill_not_overwritten: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    refill_ready_q |-> !refill_waiting || refill_issue);

  evict_waits_two_cycles_at_most: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    evict_held_q && $past(evict_held_q) |-> !$past(evict_held_q, 2));

endmodule
