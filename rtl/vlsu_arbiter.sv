// Bank arbiter

module vlsu_arbiter (
  input  logic [3:0]       request_valid,
  input  logic [3:0]       request_store,
  input  logic [3:0][2:0]  request_bank,
  input  logic [3:0][7:0]  request_row,
  input  logic [3:0][9:0]  request_key,
  input  logic [7:0]       bank_reserved,
  input  logic [7:0][7:0]  reserved_row,
  input  logic             line_block,
  output logic [3:0]       grant,
  output logic [7:0][3:0]  bank_grant
);

  logic [3:0][3:0] older;
  logic [3:0][3:0] same_bank;
  logic [3:0][3:0] same_row;
  logic [3:0]      oldest;
  logic [3:0]      normal;
  logic [3:0]      merge;
  logic [3:0]      in_order;
  logic [3:0]      reserved;

  // Compare every pair once
  always_comb begin
    older     = '0;
    same_bank = '0;
    same_row  = '0;
    for (int low = 0; low < 4; low++) begin
      for (int high = low + 1; high < 4; high++) begin
        logic [9:0] difference;
        logic       low_older;
        difference = request_key[low] - request_key[high];
        // Keys are ages modulo 1024, never more than 511 apart, and equal keys fall back to lane order.
        low_older = difference[9] | difference == 10'd0;
        older[low][high]     = low_older;
        older[high][low]     = ~low_older;
        same_bank[low][high] = request_valid[low] & request_valid[high]
                             & request_bank[low] == request_bank[high];
        same_bank[high][low] = same_bank[low][high];
        same_row[low][high]  = request_row[low] == request_row[high];
        same_row[high][low]  = same_row[low][high];
      end
    end
  end

  // Grant the oldest request of a bank and every request to its row
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      oldest[lane] = request_valid[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && same_bank[lane][other] && older[other][lane]) begin
          oldest[lane] = 1'b0;
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      normal[lane] = oldest[lane];
      for (int other = 0; other < 4; other++) begin
        if (other != lane && same_bank[lane][other] && oldest[other] && same_row[lane][other]) begin
          normal[lane] = request_valid[lane];
        end
      end
    end
  end

  // Keep stores in age order at each bank: a store waits while an older one to its bank loses
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      in_order[lane] = 1'b1;
      for (int other = 0; other < 4; other++) begin
        if (other != lane && same_bank[lane][other] && older[other][lane] && !same_row[lane][other]) begin
          in_order[lane] = 1'b0;
        end
      end
    end
  end

  // Merge same-row stores into a reserved write
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      reserved[lane] = bank_reserved[request_bank[lane]];
      merge[lane]    = reserved_row[request_bank[lane]] == request_row[lane];
      if (request_store[lane]) begin
        grant[lane] = request_valid[lane] & ~line_block & in_order[lane] & (~reserved[lane] | merge[lane]);
      end else begin
        grant[lane] = request_valid[lane] & ~line_block & ~reserved[lane] & normal[lane];
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_grant[bank][lane] = grant[lane] & request_bank[lane] == 3'(bank);
      end
    end
  end

endmodule
