// Store image buffer of one lane

module vlsu_store_buffer (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [1:0]   write_entry,
  input  logic [255:0] write_data,
  input  logic [1:0]   read_entry,
  input  logic [1:0]   read_quarter,
  output logic [63:0]  read_data,
  input  logic [1:0]   first_entry,
  output logic [63:0]  first_data
);

  logic [255:0] image [vlsu_pkg::IMAGES];

  // Load each image whole through its own clock gate
  for (genvar index = 0; index < vlsu_pkg::IMAGES; index++) begin : g_image
    logic image_clk;

    vlsu_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && write_entry == 2'(index)),
      .test_enable (scan_en),
      .gated_clk   (image_clk)
    );

    logic [255:0] image_q;

    always_ff @(posedge image_clk) begin
      image_q <= write_data;
    end

    assign image[index] = image_q;
  end

  // Select one quarter of one image, and the first quarter for a store start
  assign read_data  = image[read_entry][64*read_quarter +: 64];
  assign first_data = image[first_entry][63:0];

endmodule
