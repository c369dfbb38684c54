// Response crossbar

module vlsu_response_xbar (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [3:0]                     load_grant,
  input  vlsu_pkg::response_t [3:0]      request_response,
  input  logic [7:0][63:0]               bank_data,
  output logic [3:0]                     write_valid,
  output logic [3:0][3:0]                write_tag,
  output logic [3:0][1:0]                write_quarter,
  output logic [3:0][63:0]               write_data,
  output logic [3:0][7:0]                write_mask
);

  import vlsu_pkg::*;

  logic [3:0]      granted_valid;
  response_t [3:0] granted;
  logic [3:0]      access_valid;
  response_t [3:0] access;
  logic [3:0]      selected_valid;
  response_t [3:0] selected;
  logic [3:0][63:0] selected_data;

  // Follow each granted load through the bank access
  always_ff @(posedge clk) begin
    if (rst) begin
      granted_valid  <= '0;
      access_valid   <= '0;
      selected_valid <= '0;
      write_valid    <= '0;
    end else begin
      granted_valid  <= load_grant;
      access_valid   <= granted_valid;
      selected_valid <= access_valid;
      write_valid    <= selected_valid;
    end
  end

  always_ff @(posedge clk) begin
    granted <= request_response;
    access  <= granted;
  end

  // Select the bank word of each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      selected[lane]      <= access[lane];
      selected_data[lane] <= bank_data[access[lane].bank];
    end
  end

  // Rotate the element to its byte in the register quarter
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [4:0] image_byte;
      image_byte = selected[lane].element << selected[lane].eew;
      write_tag[lane]     <= selected[lane].tag;
      write_quarter[lane] <= image_byte[4:3];
      write_data[lane]    <= rotate_bytes(selected_data[lane], image_byte[2:0] - selected[lane].offset);
      write_mask[lane]    <= element_mask(selected[lane].eew) << image_byte[2:0];
    end
  end

endmodule
