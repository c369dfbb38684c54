// fakeregfile_64x64 behavioural model

module fakeregfile_64x64 (
  rclk,
  ren_in,
  raddr_in,
  rdata_out,
  wclk,
  wen_in,
  waddr_in,
  wdata_in,
  wmask_in
);

  input             rclk;
  input             ren_in;
  input      [5:0]  raddr_in;
  output reg [63:0] rdata_out;
  input             wclk;
  input             wen_in;
  input      [5:0]  waddr_in;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;

  reg [63:0]      mem [0:63];
  reg [8*256-1:0] fault_text;
  reg [8*256-1:0] own_path;
  reg             fault_here;
  integer         fault_reads;
  reg             match;
  integer         text_length;
  integer         path_length;
  integer         start;
  integer         k;

  // Plant a stuck-at-1 cell when +fault_macro names this instance
  initial begin
    fault_here = 1'b0;
    // With +fault_reads=N the cell fails only on the first N reads of its row, an intermittent fault
    if (!$value$plusargs("fault_reads=%d", fault_reads))
      fault_reads = -1;
    fault_text = 0;
    own_path   = 0;
    if ($value$plusargs("fault_macro=%s", fault_text)) begin
      $sformat(own_path, "%m");
      text_length = 0;
      while (text_length < 256 && fault_text[8*text_length +: 8] != 8'd0)
        text_length = text_length + 1;
      path_length = 0;
      while (path_length < 256 && own_path[8*path_length +: 8] != 8'd0)
        path_length = path_length + 1;
      for (start = 0; start + text_length <= path_length; start = start + 1) begin
        match = (text_length > 0);
        for (k = 0; k < text_length; k = k + 1)
          if (own_path[8*(start+k) +: 8] != fault_text[8*k +: 8])
            match = 1'b0;
        if (match)
          fault_here = 1'b1;
      end
    end
  end

  // Read port, registered
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | {63'd0, fault_here && fault_reads != 0 && raddr_in == 6'd5};
      if (fault_here && fault_reads > 0 && raddr_in == 6'd5)
        fault_reads = fault_reads - 1;
    end
  end

  // Write port, bit mask
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
  end

endmodule
