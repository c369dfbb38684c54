// Shared types of the bank slice

package vlsu_pkg;

  localparam int IMAGES = 4;

  typedef struct packed {
    logic       select;   // MBIST owns the macros (output of u_mbist's named register select_q)
    logic       ce;
    logic       we;
    logic [7:0] addr;
    logic       data;     // background bit, replicated to 64 bits
    logic       check;    // compare the read data returned for this operation
    logic       clear;    // clear the sticky fail bits (start of a run)
  } bist_bus_t;

  // Micro-op fields as packed on uop_data[50:0]
  typedef struct packed {
    logic [5:0]  id;
    logic [13:0] stride;
    logic [13:0] base;
    logic [5:0]  vl;
    logic [4:0]  vd;
    logic [1:0]  eew;
    logic [2:0]  nf_m1;
    logic        store;
  } uop_t;

  // Load element as it waits in a lane and in the replay queue
  typedef struct packed {
    logic [4:0] seq;
    logic [4:0] element;
    logic [1:0] eew;
    logic [2:0] bank;
    logic [7:0] row;
    logic [2:0] offset;
  } load_t;

  // Load element on its way from the bank to the return buffer
  typedef struct packed {
    logic [3:0] tag;
    logic [4:0] element;
    logic [1:0] eew;
    logic [2:0] bank;
    logic [2:0] offset;
  } response_t;

  // Bank that holds word w of a line, plain or with the XOR fold of the line index
  function automatic logic [2:0] line_bank(input logic [2:0] word, input logic [7:0] line,
                                           input logic hash);
    line_bank = word;
    if (hash) begin
      line_bank = word ^ line[2:0] ^ line[5:3] ^ {1'b0, line[7:6]};
    end
  endfunction

  // Rotate a word towards its high bytes
  function automatic logic [63:0] rotate_bytes(input logic [63:0] word, input logic [2:0] amount);
    rotate_bytes = (word << (8 * amount)) | (word >> (64 - 8 * amount));
  endfunction

  // Byte mask of one element at byte 0
  function automatic logic [7:0] element_mask(input logic [1:0] eew);
    unique case (eew)
      2'd0:    element_mask = 8'h01;
      2'd1:    element_mask = 8'h03;
      2'd2:    element_mask = 8'h0f;
      default: element_mask = 8'hff;
    endcase
  endfunction

endpackage
