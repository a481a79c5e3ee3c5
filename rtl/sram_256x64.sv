// ============================================================================
// sram_256x64.sv  Wrapper of the kit 256x64 SRAM
// ============================================================================

module sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // --------------------------------------------------------------------------
  // Falling-edge launch
  // --------------------------------------------------------------------------

  // The macro needs about 1 ns of input hold at the slow corner, so its inputs
  // change half a cycle after the rising edge that samples them.
  logic        launch_enable;
  logic        launch_write;
  logic        launch_read;
  logic [7:0]  launch_addr;
  logic [63:0] launch_wdata;

  always_ff @(negedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch_enable <= 1'b0;
      launch_write  <= 1'b0;
      launch_read   <= 1'b0;
    end else begin
      launch_enable <= enable;
      launch_write  <= write;
      launch_read   <= enable & ~write;
    end
  end

  // Address and data have no reset, because the macro ignores them while
  // A_MEN is low, and a reset on them was a half-cycle recovery path to 72
  // flops in every wrapper.
  always_ff @(negedge clk) begin
    launch_addr  <= addr;
    launch_wdata <= wdata;
  end

  // --------------------------------------------------------------------------
  // Macro
  // --------------------------------------------------------------------------

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (launch_enable),
    .A_WEN       (launch_write),
    .A_REN       (launch_read),
    .A_ADDR      (launch_addr),
    .A_DIN       (launch_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // Access spacing
  access_spacing: assert property (
    @(posedge clk)
    launch_enable |=> !launch_enable
  );

endmodule
