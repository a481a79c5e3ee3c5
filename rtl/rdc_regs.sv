// ============================================================================
// rdc_regs.sv  APB slave and pclk registers
// ============================================================================

module rdc_regs (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  // Bits 1:0 of the address and 31:8 of the data are not decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic [7:0]  timeout,
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [11:0] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_done,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  input  logic        stat_clk_run,
  input  logic        stat_clk_rst,
  input  logic        stat_pending,
  input  logic        stat_valid
);

  localparam logic [31:0] BLOCK_ID = 32'h5244_4301;

  localparam logic [5:0] WORD_ID      = 6'h00;
  localparam logic [5:0] WORD_STATUS  = 6'h01;
  localparam logic [5:0] WORD_TIMEOUT = 6'h02;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic begin_access;
  logic local_access;
  logic refused;
  logic read_id;
  logic read_status;
  logic read_timeout;

  assign local_access = (paddr[11:8] == 4'h0);
  assign refused      = stat_clk_rst | stat_pending;
  assign read_id      = ~pwrite & (paddr[7:2] == WORD_ID);
  assign read_status  = ~pwrite & (paddr[7:2] == WORD_STATUS);
  assign read_timeout = ~pwrite & (paddr[7:2] == WORD_TIMEOUT);

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  // Every output comes from a register, because the 10 ns budgets on both
  // sides of the port leave no room for a path from the inputs.
  logic       ready_q;
  logic       error_q;
  logic       start_q;
  logic       busy;
  logic       id_q;
  logic       status_read_q;
  logic       timeout_read_q;
  logic [2:0] status_q;

  // An access begins in its setup cycle, or later when the setup cycle fell
  // in this block's own reset or before the status inputs were valid again.
  assign begin_access = psel & ~ready_q & ~busy & stat_valid;

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      error_q        <= 1'b0;
      start_q        <= 1'b0;
      busy           <= 1'b0;
      id_q           <= 1'b0;
      status_read_q  <= 1'b0;
      timeout_read_q <= 1'b0;
      status_q       <= '0;
    end else begin
      ready_q        <= 1'b0;
      error_q        <= 1'b0;
      start_q        <= 1'b0;
      id_q           <= 1'b0;
      status_read_q  <= 1'b0;
      timeout_read_q <= 1'b0;
      if (begin_access) begin
        if (local_access) begin
          ready_q        <= 1'b1;
          id_q           <= read_id;
          status_read_q  <= read_status;
          timeout_read_q <= read_timeout;
          status_q       <= {stat_pending, stat_clk_rst, stat_clk_run};
        end else if (refused) begin
          ready_q <= 1'b1;
          error_q <= 1'b1;
        end else begin
          start_q <= 1'b1;
          busy    <= 1'b1;
        end
      end else if (xfer_done) begin
        busy <= 1'b0;
      end
    end
  end

  logic [31:0] local_word;

  assign local_word = ({32{id_q}} & BLOCK_ID)
                    | {29'b0, {3{status_read_q}} & status_q}
                    | {24'b0, {8{timeout_read_q}} & timeout};

  assign pready     = ready_q | (busy & xfer_done);
  assign pslverr    = error_q | (busy & xfer_done & xfer_error);
  assign prdata     = (busy & xfer_done & ~xfer_error) ? xfer_rdata : local_word;

  // APB keeps address, direction and data stable until the access ends
  assign xfer_start = start_q;
  assign xfer_write = pwrite;
  assign xfer_addr  = paddr;
  assign xfer_wdata = pwdata;

  // --------------------------------------------------------------------------
  // TIMEOUT
  // --------------------------------------------------------------------------

  logic timeout_write;

  assign timeout_write = psel & penable & ready_q & ~error_q & pwrite & local_access
                       & (paddr[7:2] == WORD_TIMEOUT);

  always_ff @(posedge pclk or negedge rst_n) begin
    if (!rst_n) begin
      timeout <= 8'hFF;
    end else if (timeout_write) begin
      timeout <= pwdata[7:0];
    end
  end

endmodule
