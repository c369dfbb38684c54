// Vector segment load/store bank slice

module vlsu #(
  parameter int REPLAY_DEPTH = 12
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         uop_valid,
  output logic         uop_ready,
  input  logic [127:0] uop_data,
  output logic         uop_done,
  output logic [5:0]   uop_done_id,

  output logic [3:0]   wb_valid,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_be,
  output logic [19:0]  wb_reg,
  output logic [7:0]   wb_quarter,

  input  logic         st_valid,
  output logic         st_ready,
  input  logic [255:0] st_data,

  input  logic         rf_valid,
  output logic         rf_ready,
  input  logic [7:0]   rf_line,
  input  logic [511:0] rf_data,

  input  logic         ev_req_valid,
  output logic         ev_req_ready,
  input  logic [7:0]   ev_req_line,
  output logic         ev_valid,
  output logic [511:0] ev_data,

  input  logic         rp_clk,
  input  logic         rp_rst_n,
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [3:0]   rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import vlsu_pkg::*;

  logic             port_enable;
  logic             rst;
  logic             rp_clk_muxed;
  logic             tck_muxed;

  logic             cfg_hash;
  logic [4:0]       cfg_age_limit;
  logic             cfg_wait;
  logic             slice_idle;
  logic             mbist_start_request;
  logic             mbist_hold;
  logic             mbist_active;
  logic [15:0]      mbist_status;
  bist_bus_t        bist;
  logic [11:0]      bist_fail;

  logic             ready_next;
  logic             accept;
  uop_t             incoming;
  logic             taken;
  logic             entry_valid;
  uop_t             entry;
  logic             pop;

  logic             load_start;
  logic             store_start;
  logic [3:0]       here;
  logic [3:0][13:0] start_address;
  logic [13:0]      start_stride;
  logic [5:0]       start_count;
  logic [1:0]       start_eew;
  logic [4:0]       start_seq;
  logic             start_two_passes;
  logic [3:0]       start_second_here;
  logic [3:0][1:0]  start_image;
  logic             store_advance;
  logic [3:0]       image_write;
  logic [3:0][1:0]  image_entry;

  logic [3:0]       request_valid;
  logic [3:0]       request_store;
  logic [3:0][2:0]  request_bank;
  logic [3:0][7:0]  request_row;
  logic [3:0][9:0]  request_key;
  logic [3:0][63:0] request_data;
  logic [3:0][7:0]  request_mask;
  response_t [3:0]  request_response;
  logic [3:0]       grant;
  logic [7:0][3:0]  bank_grant;

  logic [3:0]       load_can_start;
  logic [3:0]       load_drained;
  logic [3:0]       generator_idle;
  logic [3:0]       hold;
  logic [3:0]       hold_last;
  logic [3:0]       image_release;
  logic [3:0][5:0]  remaining;
  logic [3:0]       replay_empty;
  logic [3:0]       replay_full;
  logic [3:0]       conflict;

  logic [7:0]       bank_valid;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_row;
  logic [7:0][63:0] bank_data;
  logic [7:0][7:0]  bank_mask;
  logic [7:0][63:0] bank_read_data;
  logic [7:0]       bank_reserved;
  logic [7:0][7:0]  reserved_row;

  logic [3:0]       write_valid;
  logic [3:0][3:0]  write_tag;
  logic [3:0][1:0]  write_quarter;
  logic [3:0][63:0] write_data;
  logic [3:0][7:0]  write_mask;

  logic             allocate;
  logic [3:0]       allocate_tag;
  logic [3:0][5:0]  allocate_count;
  logic [3:0][15:0] complete;
  logic [3:0]       read_valid;
  logic [3:0]       read_tag;
  logic [1:0]       read_quarter;
  logic [7:0]       read_enables;
  logic [3:0][4:0]  read_register;
  logic [3:0]       wb_valid_q;

  logic             store_accepting;
  logic             stores_outstanding;
  logic             evict_waiting;
  logic             line_idle;
  logic             line_block;
  logic             line_valid;
  logic             line_write;
  logic [7:0]       line_row;
  logic [7:0][63:0] line_data;

  // Clocks and resets
  vlsu_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n_in    (rst_n),
    .port_enable (port_enable),
    .rst         (rst)
  );

  vlsu_clock_mux u_rp_clk_mux (
    .clk_functional (rp_clk),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (rp_clk_muxed)
  );

  vlsu_clock_mux u_tck_mux (
    .clk_functional (tck),
    .clk_test       (clk),
    .select_test    (test_mode),
    .clk_out        (tck_muxed)
  );

  // Register port, TAP and memory test
  vlsu_regport #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_regport (
    .rp_clk        (rp_clk_muxed),
    .rp_rst_n      (rp_rst_n),
    .rp_req        (rp_req),
    .rp_ack        (rp_ack),
    .rp_write      (rp_write),
    .rp_addr       (rp_addr),
    .rp_wdata      (rp_wdata),
    .rp_rdata      (rp_rdata),
    .test_mode     (test_mode),
    .clk           (clk),
    .rst           (rst),
    .slice_idle    (slice_idle),
    .mbist_busy    (mbist_hold),
    .conflict      (conflict),
    .replay_full   (replay_full),
    .cfg_hash      (cfg_hash),
    .cfg_age_limit (cfg_age_limit),
    .cfg_wait      (cfg_wait)
  );

  vlsu_tap u_tap (
    .tck                 (tck_muxed),
    .tms                 (tms),
    .tdi                 (tdi),
    .tdo                 (tdo),
    .tdo_en              (tdo_en),
    .mbist_start_request (mbist_start_request),
    .mbist_status        (mbist_status)
  );

  vlsu_mbist u_mbist (
    .clk           (clk),
    .rst           (rst),
    .start_request (mbist_start_request),
    .slice_idle    (slice_idle),
    .hold          (mbist_hold),
    .active        (mbist_active),
    .bist          (bist),
    .fail          (bist_fail),
    .status        (mbist_status)
  );

  // Micro-op entry and sequencer
  vlsu_uop_queue u_uop_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .port_enable (port_enable),
    .uop_valid   (uop_valid),
    .uop_data    (uop_data),
    .uop_ready   (uop_ready),
    .ready_next  (ready_next),
    .accept      (accept),
    .incoming    (incoming),
    .taken       (taken),
    .entry_valid (entry_valid),
    .entry       (entry),
    .pop         (pop)
  );

  vlsu_sequencer u_sequencer (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .mbist_hold         (mbist_hold),
    .mbist_active       (mbist_active),
    .cfg_wait           (cfg_wait),
    .evict_waiting      (evict_waiting),
    .line_idle          (line_idle),
    .accept             (accept),
    .incoming           (incoming),
    .taken              (taken),
    .entry_valid        (entry_valid),
    .entry              (entry),
    .ready_next         (ready_next),
    .pop                (pop),
    .load_start         (load_start),
    .store_start        (store_start),
    .here               (here),
    .start_address      (start_address),
    .start_stride       (start_stride),
    .start_count        (start_count),
    .start_eew          (start_eew),
    .start_seq          (start_seq),
    .start_two_passes   (start_two_passes),
    .start_second_here  (start_second_here),
    .start_image        (start_image),
    .store_advance      (store_advance),
    .load_can_start     (load_can_start),
    .load_drained       (load_drained),
    .generator_idle     (generator_idle),
    .hold               (hold),
    .hold_last          (hold_last),
    .remaining          (remaining),
    .replay_empty       (replay_empty),
    .conflict           (conflict),
    .grant              (grant),
    .image_release      (image_release),
    .st_valid           (st_valid),
    .st_ready           (st_ready),
    .image_write        (image_write),
    .image_entry        (image_entry),
    .allocate           (allocate),
    .allocate_tag       (allocate_tag),
    .allocate_count     (allocate_count),
    .complete           (complete),
    .read_valid         (read_valid),
    .read_tag           (read_tag),
    .read_quarter       (read_quarter),
    .read_enables       (read_enables),
    .read_register      (read_register),
    .uop_done           (uop_done),
    .uop_done_id        (uop_done_id),
    .store_accepting    (store_accepting),
    .stores_outstanding (stores_outstanding),
    .slice_idle         (slice_idle)
  );

  // Field lanes
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    vlsu_lane #(
      .REPLAY_DEPTH (REPLAY_DEPTH)
    ) u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .hash              (cfg_hash),
      .age_limit         (cfg_age_limit),
      .load_start        (load_start),
      .store_start       (store_start),
      .here              (here[lane]),
      .start_address     (start_address[lane]),
      .start_stride      (start_stride),
      .start_count       (start_count),
      .start_eew         (start_eew),
      .start_seq         (start_seq),
      .start_two_passes  (start_two_passes),
      .start_second_here (start_second_here[lane]),
      .start_image       (start_image[lane]),
      .store_advance     (store_advance),
      .image_write       (image_write[lane]),
      .image_entry       (image_entry[lane]),
      .image_data        (st_data),
      .request_valid     (request_valid[lane]),
      .request_store     (request_store[lane]),
      .request_bank      (request_bank[lane]),
      .request_row       (request_row[lane]),
      .request_key       (request_key[lane]),
      .request_data      (request_data[lane]),
      .request_mask      (request_mask[lane]),
      .request_response  (request_response[lane]),
      .grant             (grant[lane]),
      .load_can_start    (load_can_start[lane]),
      .load_drained      (load_drained[lane]),
      .generator_idle    (generator_idle[lane]),
      .hold              (hold[lane]),
      .hold_last         (hold_last[lane]),
      .image_release     (image_release[lane]),
      .remaining         (remaining[lane]),
      .replay_empty      (replay_empty[lane]),
      .replay_full       (replay_full[lane]),
      .conflict          (conflict[lane])
    );
  end

  // Arbitration and request crossbar
  vlsu_arbiter u_arbiter (
    .request_valid (request_valid),
    .request_store (request_store),
    .request_bank  (request_bank),
    .request_row   (request_row),
    .request_key   (request_key),
    .bank_reserved (bank_reserved),
    .reserved_row  (reserved_row),
    .line_block    (line_block),
    .grant         (grant),
    .bank_grant    (bank_grant)
  );

  vlsu_request_xbar u_request_xbar (
    .bank_grant    (bank_grant),
    .request_store (request_store),
    .request_row   (request_row),
    .request_data  (request_data),
    .request_mask  (request_mask),
    .bank_valid    (bank_valid),
    .bank_write    (bank_write),
    .bank_row      (bank_row),
    .bank_data     (bank_data),
    .bank_mask     (bank_mask)
  );

  // Banks
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    vlsu_bank u_bank (
      .clk          (clk),
      .rst          (rst),
      .grant_valid  (bank_valid[bank]),
      .grant_write  (bank_write[bank]),
      .grant_row    (bank_row[bank]),
      .grant_data   (bank_data[bank]),
      .grant_mask   (bank_mask[bank]),
      .line_valid   (line_valid),
      .line_write   (line_write),
      .line_row     (line_row),
      .line_data    (line_data[bank]),
      .read_data    (bank_read_data[bank]),
      .reserved     (bank_reserved[bank]),
      .reserved_row (reserved_row[bank]),
      .bist         (bist),
      .bist_fail    (bist_fail[bank])
    );
  end

  // Response crossbar and return buffers
  vlsu_response_xbar u_response_xbar (
    .clk              (clk),
    .rst              (rst),
    .load_grant       (grant & ~request_store),
    .request_response (request_response),
    .bank_data        (bank_read_data),
    .write_valid      (write_valid),
    .write_tag        (write_tag),
    .write_quarter    (write_quarter),
    .write_data       (write_data),
    .write_mask       (write_mask)
  );

  for (genvar lane = 0; lane < 4; lane++) begin : g_retbuf
    vlsu_retbuf u_retbuf (
      .clk            (clk),
      .rst            (rst),
      .write_valid    (write_valid[lane]),
      .write_tag      (write_tag[lane]),
      .write_quarter  (write_quarter[lane]),
      .write_data     (write_data[lane]),
      .write_mask     (write_mask[lane]),
      .allocate       (allocate),
      .allocate_tag   (allocate_tag),
      .allocate_count (allocate_count[lane]),
      .complete       (complete[lane]),
      .read_valid     (read_valid[lane]),
      .read_tag       (read_tag),
      .read_quarter   (read_quarter),
      .read_enables   (read_enables),
      .read_register  (read_register[lane]),
      .output_enable  (~mbist_active),
      .wb_valid       (wb_valid_q[lane]),
      .wb_data        (wb_data[64*lane +: 64]),
      .wb_be          (wb_be[8*lane +: 8]),
      .wb_reg         (wb_reg[5*lane +: 5]),
      .wb_quarter     (wb_quarter[2*lane +: 2]),
      .bist           (bist),
      .bist_fail      (bist_fail[8 + lane])
    );
  end

  assign wb_valid = wb_valid_q & {4{port_enable}};

  // Line port
  vlsu_line_port u_line_port (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .port_enable        (port_enable),
    .hash               (cfg_hash),
    .hold               (mbist_hold),
    .active             (mbist_active),
    .stores_outstanding (stores_outstanding),
    .store_accepting    (store_accepting),
    .any_reserved       (|bank_reserved),
    .rf_valid           (rf_valid),
    .rf_ready           (rf_ready),
    .rf_line            (rf_line),
    .rf_data            (rf_data),
    .ev_req_valid       (ev_req_valid),
    .ev_req_ready       (ev_req_ready),
    .ev_req_line        (ev_req_line),
    .ev_valid           (ev_valid),
    .ev_data            (ev_data),
    .line_block         (line_block),
    .line_valid         (line_valid),
    .line_write         (line_write),
    .line_row           (line_row),
    .line_data          (line_data),
    .bank_data          (bank_read_data),
    .evict_waiting      (evict_waiting),
    .idle               (line_idle)
  );

  // The scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // Checks
  no_ready_in_reset: assert property (@(posedge clk)
    rst |-> !uop_ready && !st_ready && !rf_ready && !ev_req_ready
            && wb_valid == 4'd0 && !uop_done && !ev_valid);

  // Number the stores by their last grant, to check the age order of bank commits
  logic [7:0] store_order;

  always_ff @(posedge clk) begin
    if (rst) begin
      store_order <= 8'd0;
    end else if (store_advance && |(hold & hold_last)) begin
      store_order <= store_order + 8'd1;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_store_order
    logic [15:0] last_age;
    logic        seen;
    logic [15:0] age [4];
    logic [3:0]  store_grant;

    for (genvar lane = 0; lane < 4; lane++) begin : g_age
      assign age[lane]         = {store_order, request_key[lane][5:0], 2'(lane)};
      assign store_grant[lane] = bank_grant[bank][lane] & request_store[lane];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        seen <= 1'b0;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (store_grant[lane]) begin
            seen     <= 1'b1;
            last_age <= age[lane];
          end
        end
      end
    end

    for (genvar lane = 0; lane < 4; lane++) begin : g_check
      stores_commit_in_age_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
        store_grant[lane] && seen |-> $signed(age[lane] - last_age) >= 0);
    end
  end

endmodule
