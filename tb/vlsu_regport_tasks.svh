// Register port driver

  localparam logic [3:0] REG_CONTROL = 4'h0;
  localparam logic [3:0] REG_AGE_LIMIT = 4'h1;
  localparam logic [3:0] REG_STATUS = 4'h2;
  localparam logic [3:0] REG_CONFLICTS0 = 4'h4;
  localparam logic [3:0] REG_REPLAY_FULL0 = 4'h8;
  localparam int         RP_TIMEOUT_CYCLES = 3000;

  typedef struct {
    bit          write;
    logic [3:0]  address;
    logic [31:0] data;
    int          hold;
  } rp_request_t;

  rp_request_t rp_requests[$];
  logic [31:0] rp_result_data[int];
  bit          rp_result_completed[int];
  int          rp_issued = 0;
  int          rp_finished = 0;

  // Access times and acknowledges, -1 for no rp_ack
  realtime     rp_result_start[int];
  realtime     rp_result_ack[int];
  int          rp_result_rises[int];
  realtime     rp_ack_time = -1;
  int          rp_ack_rises = 0;
  bit          rp_ack_watch = 0;

  // Count and check acknowledges
  always @(posedge rp_ack) begin
    if (rp_ack === 1'b1) begin
      rp_ack_rises++;
      if (rp_ack_time < 0) rp_ack_time = $realtime;
    end
  end

  always @(negedge rp_ack) begin
    if (rp_ack_watch && rp_req === 1'b1) fail($sformatf("rp_ack fell while rp_req was high (register %0h)", rp_addr));
  end

  // Perform the queued accesses one at a time, cutting the current one short on rp_rst_n. A queued
  // request starts in the cycle in which the last acknowledge is seen low, which is the earliest
  // that the handshake allows.
  always begin
    rp_request_t request;
    int          waited;
    bit          acknowledged;
    logic [31:0] data;
    realtime     start;
    int          rises;

    @(negedge rp_clk);
    while (rp_requests.size() > 0) begin
      request = rp_requests.pop_front();
      data = 'x;
      rp_write = request.write;
      rp_addr = request.address;
      rp_wdata = request.data;
      rp_req = 1'b1;
      rp_open = 1;
      start = $realtime;
      rises = rp_ack_rises;
      rp_ack_time = -1;

      // Wait for the acknowledge
      waited = 0;
      while (rp_ack !== 1'b1 && rp_rst_n && waited <= RP_TIMEOUT_CYCLES) begin
        @(negedge rp_clk);
        waited++;
      end
      if (waited > RP_TIMEOUT_CYCLES) fail($sformatf("no rp_ack for the access to register %0h", request.address));
      acknowledged = rp_ack === 1'b1 && rp_rst_n;
      if (acknowledged) data = rp_rdata;

      // Hold the request if asked
      for (int k = 0; k < request.hold && acknowledged && rp_rst_n; k++) @(negedge rp_clk);
      rp_req = 1'b0;

      // Wait for the acknowledge to fall
      waited = 0;
      while (rp_ack !== 1'b0 && rp_rst_n && waited <= RP_TIMEOUT_CYCLES) begin
        @(negedge rp_clk);
        waited++;
      end
      if (waited > RP_TIMEOUT_CYCLES) fail("rp_ack stays high after rp_req fell");
      rp_open = 0;
      rp_write = $urandom_range(1, 0);
      rp_addr = 4'($urandom());
      rp_wdata = $urandom();
      rp_result_data[rp_finished] = data;
      rp_result_completed[rp_finished] = acknowledged && rp_rst_n;
      rp_result_start[rp_finished] = start;
      rp_result_ack[rp_finished] = rp_ack_time;
      rp_result_rises[rp_finished] = rp_ack_rises - rises;
      rp_finished++;
    end
  end

  // Queue one access without waiting for it, and return its ticket. A hold keeps rp_req high for
  // that many more rp_clk cycles after rp_ack is seen.
  function automatic int rp_queue(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                                  input int hold = 0);
    rp_requests.push_back('{write, address, wdata, hold});
    return rp_issued++;
  endfunction

  // Wait for a queued access, which is not completed when rp_rst_n cuts it short
  task automatic rp_collect(input int ticket, output logic [31:0] rdata, output bit completed);
    while (rp_finished <= ticket) @(negedge rp_clk);
    rdata = rp_result_data[ticket];
    completed = rp_result_completed[ticket];
  endtask

  // Make one four-phase access
  task automatic rp_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit completed);
    rp_collect(rp_queue(write, address, wdata), rdata, completed);
  endtask

  task automatic rp_write_register(input logic [3:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          completed;
    rp_access(1'b1, address, value, unused, completed);
    if (!completed) fail($sformatf("write of register %0h was not completed", address));
  endtask

  task automatic rp_read_register(input logic [3:0] address, output logic [31:0] value);
    bit completed;
    rp_access(1'b0, address, 32'h0, value, completed);
    if (!completed) fail($sformatf("read of register %0h was not completed", address));
  endtask

  task automatic rp_expect(input logic [3:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    rp_read_register(address, value);
    if (value !== expected) fail($sformatf("register %0h reads %08h, expected %08h (%s)", address, value, expected, what));
  endtask

  // Apply the bank hash, which leaves no line of the array valid
  task automatic set_hash(input bit value);
    rp_write_register(REG_CONTROL, {31'd0, value});
    model.hash = value;
    invalidate_lines();
  endtask

  // Clear every counter with back-to-back writes
  task automatic clear_counters();
    int          tickets[8];
    logic [31:0] unused;
    bit          completed;
    for (int k = 0; k < 2 * lane_count; k++) tickets[k] = rp_queue(1'b1, REG_CONFLICTS0 + 4'(k), 32'h0);
    for (int k = 0; k < 2 * lane_count; k++) begin
      rp_collect(tickets[k], unused, completed);
      if (!completed) fail($sformatf("write of register %0h was not completed", REG_CONFLICTS0 + 4'(k)));
    end
  endtask

  // Read every counter with back-to-back reads
  task automatic read_counters(output logic [31:0] conflicts[4], output logic [31:0] replay_full[4]);
    int tickets[8];
    bit completed;
    for (int lane = 0; lane < lane_count; lane++) begin
      tickets[2 * lane] = rp_queue(1'b0, REG_CONFLICTS0 + 4'(lane), 32'h0);
      tickets[2 * lane + 1] = rp_queue(1'b0, REG_REPLAY_FULL0 + 4'(lane), 32'h0);
    end
    for (int lane = 0; lane < lane_count; lane++) begin
      rp_collect(tickets[2 * lane], conflicts[lane], completed);
      if (!completed) fail($sformatf("read of CONFLICTS%0d was not completed", lane));
      rp_collect(tickets[2 * lane + 1], replay_full[lane], completed);
      if (!completed) fail($sformatf("read of REPLAY_FULL%0d was not completed", lane));
    end
  endtask
