// Return buffer of one lane

module vlsu_retbuf (
  input  logic                clk,
  input  logic                rst,

  input  logic                write_valid,
  input  logic [3:0]          write_tag,
  input  logic [1:0]          write_quarter,
  input  logic [63:0]         write_data,
  input  logic [7:0]          write_mask,

  input  logic                allocate,
  input  logic [3:0]          allocate_tag,
  input  logic [5:0]          allocate_count,
  output logic [15:0]         complete,

  input  logic                read_valid,
  input  logic [3:0]          read_tag,
  input  logic [1:0]          read_quarter,
  input  logic [7:0]          read_enables,
  input  logic [4:0]          read_register,

  input  logic                output_enable,
  output logic                wb_valid,
  output logic [63:0]         wb_data,
  output logic [7:0]          wb_be,
  output logic [4:0]          wb_reg,
  output logic [1:0]          wb_quarter,

  input  vlsu_pkg::bist_bus_t bist,
  output logic                bist_fail
);

  logic [5:0]  remaining [16];
  logic [63:0] bit_mask;
  logic [63:0] read_data;
  logic        beat_valid;
  logic [7:0]  beat_be;
  logic [4:0]  beat_reg;
  logic [1:0]  beat_quarter;

  // Count the elements each image still waits for
  for (genvar tag = 0; tag < 16; tag++) begin : g_tag
    always_ff @(posedge clk) begin
      if (rst) begin
        remaining[tag] <= 6'd0;
      end else if (allocate && allocate_tag == 4'(tag)) begin
        remaining[tag] <= allocate_count;
      end else if (write_valid && write_tag == 4'(tag)) begin
        remaining[tag] <= remaining[tag] - 6'd1;
      end
    end

    assign complete[tag] = remaining[tag] == 6'd0;
  end

  // Write the element bytes into the image
  always_comb begin
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      bit_mask[8*byte_index +: 8] = {8{write_mask[byte_index]}};
    end
  end

  vlsu_retbuf_ram u_ram (
    .clk       (clk),
    .rst       (rst),
    .we        (write_valid),
    .waddr     ({write_tag, write_quarter}),
    .wdata     (write_data),
    .wmask     (bit_mask),
    .re        (read_valid),
    .raddr     ({read_tag, read_quarter}),
    .rdata     (read_data),
    .bist      (bist),
    .bist_fail (bist_fail)
  );

  // Carry the beat alongside the read, then register it at the port
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      wb_valid   <= 1'b0;
    end else begin
      beat_valid <= read_valid;
      wb_valid   <= beat_valid & output_enable;
    end
  end

  always_ff @(posedge clk) begin
    beat_be      <= read_enables;
    beat_reg     <= read_register;
    beat_quarter <= read_quarter;
    wb_data      <= read_data;
    wb_be        <= beat_be;
    wb_reg       <= beat_reg;
    wb_quarter   <= beat_quarter;
  end

  no_write_to_free_image: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    write_valid |-> !complete[write_tag]);

  no_allocate_under_write: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    allocate && write_valid |-> allocate_tag != write_tag);

  read_shows_in_two_edges: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(read_valid, 2) && $past(output_enable) |-> wb_valid);

endmodule
