// Bank unit

module vlsu_bank (
  input  logic                clk,
  input  logic                rst,
  input  logic                grant_valid,
  input  logic                grant_write,
  input  logic [7:0]          grant_row,
  input  logic [63:0]         grant_data,
  input  logic [7:0]          grant_mask,
  input  logic                line_valid,
  input  logic                line_write,
  input  logic [7:0]          line_row,
  input  logic [63:0]         line_data,
  output logic [63:0]         read_data,
  output logic                reserved,
  output logic [7:0]          reserved_row,
  input  vlsu_pkg::bist_bus_t bist,
  output logic                bist_fail
);

  logic        enable_q;
  logic        write_q;
  logic        modify_q;
  logic [7:0]  row_q;
  logic [63:0] data_q;
  logic [7:0]  mask_q;
  logic        full;
  logic [63:0] laid_data;
  logic [63:0] bit_mask;
  logic [63:0] write_data;

  assign full = &grant_mask;

  // Lay a merged store over the reserved one
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      laid_data[8*byte_index +: 8] = grant_valid && grant_mask[byte_index]
                                   ? grant_data[8*byte_index +: 8]
                                   : data_q[8*byte_index +: 8];
    end
  end

  // Register the granted access at the bank
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      modify_q <= 1'b0;
    end else if (modify_q) begin
      enable_q <= 1'b1;
      write_q  <= 1'b1;
      modify_q <= 1'b0;
    end else if (line_valid) begin
      enable_q <= 1'b1;
      write_q  <= line_write;
      modify_q <= 1'b0;
    end else begin
      enable_q <= grant_valid;
      write_q  <= grant_valid & grant_write & full;
      modify_q <= grant_valid & grant_write & ~full;
    end
  end

  always_ff @(posedge clk) begin
    if (modify_q) begin
      data_q <= laid_data;
      mask_q <= mask_q | (grant_valid ? grant_mask : 8'd0);
    end else if (line_valid) begin
      row_q  <= line_row;
      data_q <= line_data;
      mask_q <= 8'hff;
    end else begin
      row_q  <= grant_row;
      data_q <= grant_data;
      mask_q <= grant_mask;
    end
  end

  assign reserved     = modify_q;
  assign reserved_row = row_q;

  // Merge the bytes read in the first cycle of a read-modify-write
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      bit_mask[8*byte_index +: 8] = {8{mask_q[byte_index]}};
    end
  end

  assign write_data = (read_data & ~bit_mask) | (data_q & bit_mask);

  vlsu_bank_ram u_ram (
    .clk       (clk),
    .rst       (rst),
    .ce        (enable_q),
    .we        (write_q),
    .addr      (row_q),
    .wdata     (write_data),
    .rdata     (read_data),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  line_waits_for_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    modify_q |-> !line_valid);

  reserved_cycle_merges_only: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    modify_q && grant_valid |-> grant_write && grant_row == row_q);

endmodule
