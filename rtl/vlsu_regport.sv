// Register port

module vlsu_regport #(
  parameter int REPLAY_DEPTH = 8
) (
  input  logic        rp_clk,
  input  logic        rp_rst_n,
  input  logic        rp_req,
  output logic        rp_ack,
  input  logic        rp_write,
  input  logic [3:0]  rp_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] rp_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] rp_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        test_mode,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        clk,
  input  logic        rst,
  input  logic        slice_idle,
  input  logic        mbist_busy,
  input  logic [3:0]  conflict,
  input  logic [3:0]  replay_full,
  output logic        cfg_hash,
  output logic [4:0]  cfg_age_limit,
  output logic        cfg_wait
);

  localparam logic [3:0] CONTROL   = 4'h0;
  localparam logic [3:0] AGE_LIMIT = 4'h1;
  localparam logic [3:0] STATUS    = 4'h2;
  localparam int         IDLE_CYCLES = 4;

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    DECODE = 2'd1,
    WAIT   = 2'd2,
    ACK    = 2'd3
  } state_t;

  logic        rp_port_enable;
  logic        rp_rst;
  logic        ack_sync;
  logic        request;
  logic        ack_seen;
  logic        request_write;
  logic [3:0]  request_address;
  logic [4:0]  request_data;
  logic [31:0] read_data;

  state_t      state;
  logic        request_sync;
  logic        ack;
  logic        command_write;
  logic [3:0]  command_address;
  logic [4:0]  command_data;
  logic [1:0]  idle_count;
  logic        perform;
  logic [31:0] result;
  logic [31:0] read_value;
  logic [7:0]  event_q;
  logic [31:0] counter [8];

  // Register port side

  vlsu_reset_sync u_rp_reset_sync (
    .clk         (rp_clk),
    .rst_n_in    (rp_rst_n),
    .port_enable (rp_port_enable),
    .rst         (rp_rst)
  );

  vlsu_sync u_ack_sync (
    .clk (rp_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // Pass a new request on only after the last acknowledge has returned to zero
  always_ff @(posedge rp_clk) begin
    if (rp_rst) begin
      request <= 1'b0;
    end else begin
      request <= rp_req & (request | ~ack_sync);
    end
  end

  // Keep the five written bits that any register uses
  always_ff @(posedge rp_clk) begin
    if (rp_req && !request && !ack_sync) begin
      request_write   <= rp_write;
      request_address <= rp_addr;
      request_data    <= rp_wdata[4:0];
    end
  end

  // Take the held result with the acknowledge
  always_ff @(posedge rp_clk) begin
    if (rp_rst) begin
      ack_seen  <= 1'b0;
      read_data <= 32'd0;
    end else begin
      ack_seen <= ack_sync & request;
      if (ack_sync && request && !ack_seen) begin
        read_data <= result;
      end
    end
  end

  assign rp_ack   = ack_seen & rp_port_enable;
  assign rp_rdata = read_data;

  // clk side

  vlsu_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge clk) begin
    if (state == IDLE && request_sync) begin
      command_write   <= request_write;
      command_address <= request_address;
      command_data    <= request_data;
    end
  end

  // Perform the access, holding a CONTROL write until the slice has been idle a few cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      ack        <= 1'b0;
      idle_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          idle_count <= 2'd0;
          if (command_write && command_address == CONTROL) begin
            state <= WAIT;
          end else begin
            state <= ACK;
            ack   <= 1'b1;
          end
        end
        WAIT: begin
          if (!request_sync) begin
            state <= IDLE;
          end else if (!slice_idle || mbist_busy) begin
            idle_count <= 2'd0;
          end else if (idle_count == 2'(IDLE_CYCLES - 1)) begin
            state <= ACK;
            ack   <= 1'b1;
          end else begin
            idle_count <= idle_count + 2'd1;
          end
        end
        ACK: begin
          if (!request_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
      endcase
    end
  end

  assign perform = (state == DECODE && !(command_write && command_address == CONTROL))
                || (state == WAIT && request_sync && slice_idle && !mbist_busy
                    && idle_count == 2'(IDLE_CYCLES - 1));

  assign cfg_wait = state == WAIT;

  // Write the control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_hash      <= 1'b0;
      cfg_age_limit <= 5'd4;
    end else if (perform && command_write) begin
      if (command_address == CONTROL) begin
        cfg_hash <= command_data[0];
      end
      if (command_address == AGE_LIMIT) begin
        cfg_age_limit <= command_data[4:0];
      end
    end
  end

  // Count conflicts and full replay queues
  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= 8'd0;
    end else begin
      event_q <= {replay_full, conflict};
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_counter
    logic clear;

    assign clear = perform && command_write && command_address == 4'(index + 4);

    always_ff @(posedge clk) begin
      if (rst || clear) begin
        counter[index] <= 32'd0;
      end else if (event_q[index] && counter[index] != 32'hffff_ffff) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // Select the read value
  always_comb begin
    read_value = 32'd0;
    unique case (command_address)
      CONTROL:   read_value = {31'd0, cfg_hash};
      AGE_LIMIT: read_value = {27'd0, cfg_age_limit};
      STATUS:    read_value = {16'd0, 8'(REPLAY_DEPTH), 6'd0, mbist_busy, slice_idle};
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'ha, 4'hb:
                 read_value = counter[3'(command_address - 4'd4)];
      default:   read_value = 32'd0;
    endcase
  end

  // Hold the result until the handshake ends
  always_ff @(posedge clk) begin
    if (perform) begin
      result <= command_write ? 32'd0 : read_value;
    end
  end

  rp_ack_closed_in_reset: assert property (@(posedge rp_clk) rp_rst |-> !rp_ack);

  hash_moves_when_idle: assert property (@(posedge clk) disable iff (rst)
    !$past(rst) && $changed(cfg_hash) |-> $past(slice_idle));

endmodule
