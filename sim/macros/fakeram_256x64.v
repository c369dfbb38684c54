// fakeram_256x64 behavioural model

module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0]    mem [0:255];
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

  // Read the old word, write the new one
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | {63'd0, fault_here && fault_reads != 0 && addr_in == 8'd5};
      if (fault_here && fault_reads > 0 && !we_in && addr_in == 8'd5)
        fault_reads = fault_reads - 1;
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
