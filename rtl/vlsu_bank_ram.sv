// Bank SRAM wrapper

module vlsu_bank_ram (
  input  logic                clk,
  input  logic                rst,
  input  logic                ce,
  input  logic                we,
  input  logic [7:0]          addr,
  input  logic [63:0]         wdata,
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
  logic        compare_q;
  logic        expect_q;
  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;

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

  // Select the macro inputs
  assign macro_ce    = bist.select ? bist_ce_q : ce;
  assign macro_we    = bist.select ? bist_we_q : we;
  assign macro_addr  = bist.select ? bist_addr_q : addr;
  assign macro_wdata = bist.select ? {64{bist_data_q}} : wdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

  // Align the expected value with the read data
  always_ff @(posedge clk) begin
    if (rst) begin
      compare_q <= 1'b0;
    end else begin
      compare_q <= bist.select & bist_ce_q & ~bist_we_q & bist_check_q;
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
    !$past(rst) && $changed(bist.select) |-> !ce && !bist_ce_q);

endmodule
