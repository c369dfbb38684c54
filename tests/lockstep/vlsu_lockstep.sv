// Lockstep of release 1.2 and the power revision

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
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int REPORTS_PER_PORT = 10;

  logic         release_uop_ready;
  logic         release_uop_done;
  logic [5:0]   release_uop_done_id;
  logic [3:0]   release_wb_valid;
  logic [255:0] release_wb_data;
  logic [31:0]  release_wb_be;
  logic [19:0]  release_wb_reg;
  logic [7:0]   release_wb_quarter;
  logic         release_st_ready;
  logic         release_rf_ready;
  logic         release_ev_req_ready;
  logic         release_ev_valid;
  logic [511:0] release_ev_data;
  logic         release_rp_ack;
  logic [31:0]  release_rp_rdata;
  logic         release_tdo;
  logic         release_tdo_en;
  logic [15:0]  release_scan_out;

  logic [255:0] wb_data_compared;

  int      clk_edges = 0;
  int      comparisons = 0;
  int      mismatches = 0;
  int      port_mismatches[string];
  int      first_mismatch_edge[string];

  // Release 1.2
  release_vlsu #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_release (
    .clk          (clk),
    .rst_n        (rst_n),
    .uop_valid    (uop_valid),
    .uop_ready    (release_uop_ready),
    .uop_data     (uop_data),
    .uop_done     (release_uop_done),
    .uop_done_id  (release_uop_done_id),
    .wb_valid     (release_wb_valid),
    .wb_data      (release_wb_data),
    .wb_be        (release_wb_be),
    .wb_reg       (release_wb_reg),
    .wb_quarter   (release_wb_quarter),
    .st_valid     (st_valid),
    .st_ready     (release_st_ready),
    .st_data      (st_data),
    .rf_valid     (rf_valid),
    .rf_ready     (release_rf_ready),
    .rf_line      (rf_line),
    .rf_data      (rf_data),
    .ev_req_valid (ev_req_valid),
    .ev_req_ready (release_ev_req_ready),
    .ev_req_line  (ev_req_line),
    .ev_valid     (release_ev_valid),
    .ev_data      (release_ev_data),
    .rp_clk       (rp_clk),
    .rp_rst_n     (rp_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (release_rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (release_rp_rdata),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (release_tdo),
    .tdo_en       (release_tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (release_scan_out)
  );

  // Power revision, which drives the ports
  revision_vlsu #(
    .REPLAY_DEPTH (REPLAY_DEPTH)
  ) u_revision (
    .clk          (clk),
    .rst_n        (rst_n),
    .uop_valid    (uop_valid),
    .uop_ready    (uop_ready),
    .uop_data     (uop_data),
    .uop_done     (uop_done),
    .uop_done_id  (uop_done_id),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_be        (wb_be),
    .wb_reg       (wb_reg),
    .wb_quarter   (wb_quarter),
    .st_valid     (st_valid),
    .st_ready     (st_ready),
    .st_data      (st_data),
    .rf_valid     (rf_valid),
    .rf_ready     (rf_ready),
    .rf_line      (rf_line),
    .rf_data      (rf_data),
    .ev_req_valid (ev_req_valid),
    .ev_req_ready (ev_req_ready),
    .ev_req_line  (ev_req_line),
    .ev_valid     (ev_valid),
    .ev_data      (ev_data),
    .rp_clk       (rp_clk),
    .rp_rst_n     (rp_rst_n),
    .rp_req       (rp_req),
    .rp_ack       (rp_ack),
    .rp_write     (rp_write),
    .rp_addr      (rp_addr),
    .rp_wdata     (rp_wdata),
    .rp_rdata     (rp_rdata),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Leave out the wb_data bytes whose enable is low in both designs, the only output bits that the
  // interface calls undefined ("Bytes with wb_be low carry undefined data", Writeback port).
  // An unknown enable keeps its byte compared.
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      wb_data_compared[8*index +: 8] = (release_wb_be[index] === 1'b0 && wb_be[index] === 1'b0) ? 8'h00 : 8'hff;
    end
  end

  // Compare one output, four-state, on the bits that are cared for
  function automatic void compare(string port, int width, logic [511:0] release_value,
                                  logic [511:0] revision_value, logic [511:0] cared = '1);
    int high;
    int low;
    logic [511:0] range_mask;

    comparisons++;
    if ((release_value & cared) === (revision_value & cared)) return;

    // Find the differing bit range
    high = -1;
    low = -1;
    for (int position = 0; position < width; position++) begin
      if (cared[position] && release_value[position] !== revision_value[position]) begin
        if (low < 0) low = position;
        high = position;
      end
    end
    range_mask = ~('1 << (high - low + 1));

    mismatches++;
    if (!port_mismatches.exists(port)) begin
      port_mismatches[port] = 0;
      first_mismatch_edge[port] = clk_edges;
    end
    port_mismatches[port]++;
    if (port_mismatches[port] <= REPORTS_PER_PORT) begin
      $error("LOCKSTEP MISMATCH %s[%0d:%0d] at clk edge %0d (%0.3f ns): release 1.2 %0h, revision %0h", port, high, low,
             clk_edges, $realtime, (release_value >> low) & range_mask, (revision_value >> low) & range_mask);
    end
  endfunction

  // Compare the outputs of each clock
  function automatic void compare_clk_outputs();
    compare("uop_ready", 1, $sampled(release_uop_ready), $sampled(uop_ready));
    compare("uop_done", 1, $sampled(release_uop_done), $sampled(uop_done));
    compare("uop_done_id", 6, $sampled(release_uop_done_id), $sampled(uop_done_id));
    compare("wb_valid", 4, $sampled(release_wb_valid), $sampled(wb_valid));
    compare("wb_data", 256, $sampled(release_wb_data), $sampled(wb_data), $sampled(wb_data_compared));
    compare("wb_be", 32, $sampled(release_wb_be), $sampled(wb_be));
    compare("wb_reg", 20, $sampled(release_wb_reg), $sampled(wb_reg));
    compare("wb_quarter", 8, $sampled(release_wb_quarter), $sampled(wb_quarter));
    compare("st_ready", 1, $sampled(release_st_ready), $sampled(st_ready));
    compare("rf_ready", 1, $sampled(release_rf_ready), $sampled(rf_ready));
    compare("ev_req_ready", 1, $sampled(release_ev_req_ready), $sampled(ev_req_ready));
    compare("ev_valid", 1, $sampled(release_ev_valid), $sampled(ev_valid));
    compare("ev_data", 512, $sampled(release_ev_data), $sampled(ev_data));
    compare("scan_out", 16, $sampled(release_scan_out), $sampled(scan_out));
  endfunction

  function automatic void compare_rp_clk_outputs();
    compare("rp_ack", 1, $sampled(release_rp_ack), $sampled(rp_ack));
    compare("rp_rdata", 32, $sampled(release_rp_rdata), $sampled(rp_rdata));
  endfunction

  function automatic void compare_tck_outputs();
    compare("tdo", 1, $sampled(release_tdo), $sampled(tdo));
    compare("tdo_en", 1, $sampled(release_tdo_en), $sampled(tdo_en));
  endfunction

  // Sample just before each active edge. The TAP outputs change on the falling edge of tck.
  always @(posedge clk) begin
    clk_edges++;
    compare_clk_outputs();
  end

  always @(posedge rp_clk) begin
    compare_rp_clk_outputs();
  end

  always @(negedge tck) begin
    compare_tck_outputs();
  end

  // Compare again 1 ps after each reset edge, once both designs have settled
  always @(rst_n) begin
    #1ps;
    compare_clk_outputs();
  end

  always @(rp_rst_n) begin
    #1ps;
    compare_rp_clk_outputs();
  end

  // Report the comparison
  initial begin
    $display("lockstep: release 1.2 (u_release) against the revision (u_revision), which drives the ports");
  end

  final begin
    string ports_failed;
    if (mismatches == 0) begin
      $display("LOCKSTEP PASS %0d comparisons", comparisons);
    end else begin
      ports_failed = "";
      foreach (port_mismatches[port]) begin
        ports_failed = {ports_failed, $sformatf(", %s %0d from clk edge %0d", port, port_mismatches[port],
                                                first_mismatch_edge[port])};
      end
      $display("LOCKSTEP FAIL %0d mismatches in %0d comparisons%s", mismatches, comparisons, ports_failed);
    end
  end

endmodule
