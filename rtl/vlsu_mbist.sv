// Memory BIST controller

module vlsu_mbist (
  input  logic                clk,
  input  logic                rst,
  input  logic                start_request,
  input  logic                slice_idle,
  output logic                hold,
  output logic                active,
  output vlsu_pkg::bist_bus_t bist,
  input  logic [11:0]         fail,
  output logic [15:0]         status
);

  typedef enum logic [2:0] {
    IDLE  = 3'd0,
    WAIT  = 3'd1,
    SETUP = 3'd2,
    RUN   = 3'd3,
    DRAIN = 3'd4
  } state_t;

  localparam int IDLE_CYCLES  = 4;
  localparam int SETUP_CYCLES = 3;
  localparam int DRAIN_CYCLES = 6;

  state_t      state;
  logic        request_sync;
  logic        armed;
  logic [2:0]  wait_count;
  logic [2:0]  element;
  logic [7:0]  row;
  logic        second_op;
  logic        select_q;
  logic        hold_q;
  logic        done;
  logic        pass;
  logic [11:0] fail_q;
  logic        last_op;
  logic        op_write;
  logic        op_data;
  logic        op_down;
  logic        element_has_two;
  logic        bus_ce;
  logic        bus_we;
  logic [7:0]  bus_addr;
  logic        bus_data;
  logic        bus_check;
  logic        bus_clear;

  // Bring the TAP request into clk
  vlsu_sync u_request_sync (
    .clk (clk),
    .d   (start_request),
    .q   (request_sync)
  );

  // Decode the March C- element
  always_comb begin
    element_has_two = 1'b1;
    op_down         = 1'b0;
    op_write        = second_op;
    op_data         = 1'b0;
    unique case (element)
      3'd0: begin
        element_has_two = 1'b0;
        op_write        = 1'b1;
      end
      3'd1: op_data = second_op;
      3'd2: op_data = ~second_op;
      3'd3: begin
        op_down = 1'b1;
        op_data = second_op;
      end
      3'd4: begin
        op_down = 1'b1;
        op_data = ~second_op;
      end
      default: element_has_two = 1'b0;
    endcase
  end

  assign last_op = element == 3'd5 && row == 8'hff;

  // Arm on a request seen low, start on the next high
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (state == IDLE && armed && request_sync) begin
      armed <= 1'b0;
    end else if (!request_sync) begin
      armed <= 1'b1;
    end
  end

  // Sequence the run
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      hold_q     <= 1'b0;
      select_q   <= 1'b0;
      done       <= 1'b0;
      wait_count <= 3'd0;
      element    <= 3'd0;
      row        <= 8'd0;
      second_op  <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (armed && request_sync) begin
            state      <= WAIT;
            hold_q     <= 1'b1;
            done       <= 1'b0;
            wait_count <= 3'd0;
          end
        end
        WAIT: begin
          if (!slice_idle) begin
            wait_count <= 3'd0;
          end else if (wait_count == 3'(IDLE_CYCLES - 1)) begin
            state      <= SETUP;
            select_q   <= 1'b1;
            wait_count <= 3'd0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        SETUP: begin
          if (wait_count == 3'(SETUP_CYCLES - 1)) begin
            state      <= RUN;
            wait_count <= 3'd0;
            element    <= 3'd0;
            row        <= 8'd0;
            second_op  <= 1'b0;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        RUN: begin
          if (last_op) begin
            state <= DRAIN;
          end else if (element_has_two && !second_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            row       <= row + 8'd1;
            if (row == 8'hff) begin
              element <= element + 3'd1;
            end
          end
        end
        DRAIN: begin
          if (wait_count == 3'(DRAIN_CYCLES - 1)) begin
            state    <= IDLE;
            hold_q   <= 1'b0;
            select_q <= 1'b0;
            done     <= 1'b1;
          end else begin
            wait_count <= wait_count + 3'd1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Drive the test bus
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ce    <= 1'b0;
      bus_we    <= 1'b0;
      bus_check <= 1'b0;
      bus_clear <= 1'b0;
    end else begin
      bus_ce    <= state == RUN;
      bus_we    <= state == RUN && op_write;
      bus_check <= state == RUN && !op_write;
      bus_clear <= state == SETUP && wait_count == 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    bus_addr <= op_down ? ~row : row;
    bus_data <= op_data;
  end

  assign bist.select = select_q;
  assign bist.ce     = bus_ce;
  assign bist.we     = bus_we;
  assign bist.addr   = bus_addr;
  assign bist.data   = bus_data;
  assign bist.check  = bus_check;
  assign bist.clear  = bus_clear;

  // Hold the result without a reset, so that rst never changes it while the TAP may still
  // see a stale synchronized done.
  always_ff @(posedge clk) begin
    if (state == DRAIN && wait_count == 3'(DRAIN_CYCLES - 1)) begin
      fail_q <= fail;
      pass   <= ~|fail;
    end
  end

  // Busy leaves through a synchronizer, so it must come straight from a register
  assign hold   = hold_q;
  assign active = select_q;
  assign status = {fail_q, 1'b0, hold_q, pass, done};

  // The select must only move with no operation near the macros
  select_moves_quietly: assert property (@(posedge clk) disable iff (rst)
    !$past(rst) && $changed(select_q) |-> !bus_ce && !$past(bus_ce));

endmodule
