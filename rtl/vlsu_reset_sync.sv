// Reset synchronizer

module vlsu_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic port_enable,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Gate the port handshakes from stage2, one edge ahead of the registers.
  // Stage1 can be metastable, so it must never drive anything but stage2.
  assign port_enable = stage2 & stage3;
  assign rst         = ~stage3;

  port_closed_in_reset: assert property (@(posedge clk) rst |-> !port_enable);

endmodule
