// Return buffer SRAM wrapper

module vlsu_retbuf_ram (
  input  logic                clk,
  input  logic                rst,
  input  logic                we,
  input  logic [5:0]          waddr,
  input  logic [63:0]         wdata,
  input  logic [63:0]         wmask,
  input  logic                re,
  input  logic [5:0]          raddr,
  output logic [63:0]         rdata,
  input  vlsu_pkg::bist_bus_t bist,
  output logic                bist_fail
);

  logic        bist_ce_q;
  logic        bist_we_q;
  logic [7:0]  bist_addr_q;
  logic        bist_data_q;
  logic        bist_check_q;
  logic        bist_clear_q;
  logic        bist_in_range;
  logic        compare_q;
  logic        expect_q;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_wmask;
  logic        macro_ren;
  logic [5:0]  macro_raddr;

  // Register the test bus at the macro
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_ce_q    <= bist.ce;
      bist_we_q    <= bist.we;
      bist_check_q <= bist.check;
      bist_clear_q <= bist.clear;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr_q <= bist.addr;
    bist_data_q <= bist.data;
  end

  // Take part in the march only over the 64 rows of this macro
  assign bist_in_range = bist_addr_q[7:6] == 2'd0;

  // Select the macro inputs
  assign macro_wen   = bist.select ? bist_ce_q & bist_we_q & bist_in_range : we;
  assign macro_waddr = bist.select ? bist_addr_q[5:0] : waddr;
  assign macro_wdata = bist.select ? {64{bist_data_q}} : wdata;
  assign macro_wmask = bist.select ? {64{1'b1}} : wmask;
  assign macro_ren   = bist.select ? bist_ce_q & ~bist_we_q & bist_in_range : re;
  assign macro_raddr = bist.select ? bist_addr_q[5:0] : raddr;

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Align the expected value with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist.select & macro_ren & bist_check_q;
    end
  end

  always_ff @(posedge clk) begin
    expect_q <= bist_data_q;
  end

  // Compare and keep a sticky fail
  always_ff @(posedge clk) begin
    if (rst || bist_clear_q) begin
      bist_fail <= 1'b0;
    end else if (compare_q && rdata != {64{expect_q}}) begin
      bist_fail <= 1'b1;
    end
  end

  // Nothing is enabled in the cycle after the select moves, so its path to the macro pins may take
  // two cycles.
  select_change_idle: assert property (@(posedge clk) disable iff (rst)
    !$past(rst) && $changed(bist.select) |-> !we && !re && !bist_ce_q);

endmodule
