// Request crossbar

module vlsu_request_xbar (
  input  logic [7:0][3:0]  bank_grant,
  input  logic [3:0]       request_store,
  input  logic [3:0][7:0]  request_row,
  input  logic [3:0][63:0] request_data,
  input  logic [3:0][7:0]  request_mask,
  output logic [7:0]       bank_valid,
  output logic [7:0]       bank_write,
  output logic [7:0][7:0]  bank_row,
  output logic [7:0][63:0] bank_data,
  output logic [7:0][7:0]  bank_mask
);

  // Select by grant, every granted request of a bank shares one row
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_valid[bank] = |bank_grant[bank];
      bank_write[bank] = |(bank_grant[bank] & request_store);
      bank_row[bank]   = '0;
      bank_mask[bank]  = '0;
      for (int lane = 0; lane < 4; lane++) begin
        if (bank_grant[bank][lane]) begin
          bank_row[bank]  = bank_row[bank] | request_row[lane];
          bank_mask[bank] = bank_mask[bank] | request_mask[lane];
        end
      end
    end
  end

  // Lay store bytes oldest lane first, so the younger field wins a shared byte
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_data[bank] = '0;
      for (int lane = 0; lane < 4; lane++) begin
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
          if (bank_grant[bank][lane] && request_mask[lane][byte_index]) begin
            bank_data[bank][8*byte_index +: 8] = request_data[lane][8*byte_index +: 8];
          end
        end
      end
    end
  end

endmodule
