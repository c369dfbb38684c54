// Load replay queue of one lane

module vlsu_replay_queue #(
  parameter int DEPTH = 8
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,
  input  logic [4:0]      age_limit,
  input  logic            fresh_next,
  input  logic            push,
  input  vlsu_pkg::load_t push_entry,
  input  logic            pop,
  output vlsu_pkg::load_t head,
  output logic            due,
  output logic            empty,
  output logic            full
);

  localparam int INDEX = $clog2(DEPTH);
  localparam int COUNT = $clog2(DEPTH + 1);

  vlsu_pkg::load_t  entry [2**INDEX];
  vlsu_pkg::load_t  head_q;
  logic [INDEX-1:0] head_index;
  logic [INDEX-1:0] next_index;
  logic [INDEX-1:0] tail_index;
  logic [COUNT-1:0] count_q;
  logic [4:0]       wait_q;
  logic             aged_q;
  logic             aged_next;
  logic             due_q;
  logic [COUNT-1:0] count_next;

  assign empty = count_q == '0;
  assign full  = count_q == COUNT'(DEPTH);
  assign head  = head_q;

  // Present the head once it has waited long enough, or when nothing else is offered.
  // The decision is registered, so the arbitration loop starts at a flop.
  assign count_next = count_q + COUNT'(push) - COUNT'(pop);
  assign aged_next  = pop || empty ? age_limit == 5'd0
                    : wait_q == 5'd31 ? aged_q : wait_q + 5'd1 >= age_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      due_q <= 1'b0;
    end else begin
      due_q <= count_next != '0 && (aged_next || count_next == COUNT'(DEPTH) || !fresh_next);
    end
  end

  assign due = due_q;

  // Write each entry through its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic            entry_clk;
    vlsu_pkg::load_t entry_q;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail_index == INDEX'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= push_entry;
    end

    assign entry[index] = entry_q;
  end

  // Tie the select codes past the last entry, so no select reads outside the queue
  for (genvar index = DEPTH; index < 2**INDEX; index++) begin : g_unused
    assign entry[index] = '0;
  end

  // Keep a copy of the head, so the arbitration loop does not pass through the entry select
  assign next_index = head_index == INDEX'(DEPTH - 1) ? '0 : head_index + 1'b1;

  always_ff @(posedge clk) begin
    if (count_q == COUNT'(pop)) begin
      head_q <= push_entry;
    end else if (pop) begin
      head_q <= entry[next_index];
    end
  end

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= '0;
      tail_index <= '0;
      count_q    <= '0;
    end else begin
      if (push) begin
        tail_index <= tail_index == INDEX'(DEPTH - 1) ? '0 : tail_index + 1'b1;
      end
      if (pop) begin
        head_index <= next_index;
      end
      count_q <= count_next;
    end
  end

  // Count the cycles the head has waited
  always_ff @(posedge clk) begin
    if (rst || pop || empty) begin
      wait_q <= 5'd0;
    end else if (wait_q != 5'd31) begin
      wait_q <= wait_q + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    aged_q <= aged_next;
  end

  no_push_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0) push |-> !full || pop);
  no_pop_when_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0) pop |-> !empty);
  due_only_with_entries: assert property (@(posedge clk) disable iff (rst !== 1'b0) due |-> !empty);

  head_copy_matches: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !empty |-> head_q == entry[head_index]);

endmodule
