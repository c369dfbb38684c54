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
  } rp_request_t;

  rp_request_t rp_requests[$];
  logic [31:0] rp_result_data[int];
  bit          rp_result_completed[int];
  int          rp_issued = 0;
  int          rp_finished = 0;

  // Perform the queued accesses one at a time, cutting the current one short on rp_rst_n
  always begin
    rp_request_t request;
    int          waited;
    bit          acknowledged;
    logic [31:0] data;

    @(negedge rp_clk);
    if (rp_requests.size() > 0) begin
      request = rp_requests.pop_front();
      data = 'x;
      rp_write = request.write;
      rp_addr = request.address;
      rp_wdata = request.data;
      rp_req = 1'b1;
      rp_open = 1;

      // Wait for the acknowledge
      waited = 0;
      while (rp_ack !== 1'b1 && rp_rst_n && waited <= RP_TIMEOUT_CYCLES) begin
        @(negedge rp_clk);
        waited++;
      end
      if (waited > RP_TIMEOUT_CYCLES) fail($sformatf("no rp_ack for the access to register %0h", request.address));
      acknowledged = rp_ack === 1'b1 && rp_rst_n;
      if (acknowledged) data = rp_rdata;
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
      rp_finished++;
    end
  end

  // Make one four-phase access, which is not completed when rp_rst_n cuts it short
  task automatic rp_access(input bit write, input logic [3:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit completed);
    int ticket;
    ticket = rp_issued++;
    rp_requests.push_back('{write, address, wdata});
    while (rp_finished <= ticket) @(negedge rp_clk);
    rdata = rp_result_data[ticket];
    completed = rp_result_completed[ticket];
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

  task automatic clear_counters();
    for (int k = 0; k < 2 * lane_count; k++) rp_write_register(REG_CONFLICTS0 + 4'(k), 32'h0);
  endtask

  task automatic read_counters(output logic [31:0] conflicts[4], output logic [31:0] replay_full[4]);
    for (int lane = 0; lane < lane_count; lane++) begin
      rp_read_register(REG_CONFLICTS0 + 4'(lane), conflicts[lane]);
      rp_read_register(REG_REPLAY_FULL0 + 4'(lane), replay_full[lane]);
    end
  endtask
