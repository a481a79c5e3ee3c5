// ============================================================================
// rdc_fir_phase.sv  One sample phase of a pipelined FIR
// ============================================================================

module rdc_fir_phase #(
  parameter int TAPS         = 17,
  parameter int COEF_W       = 12,
  parameter int DATA_W       = 8,
  parameter int FIRST_LEVELS = 7,
  localparam int WIDTH       = COEF_W + DATA_W - 1 + $clog2(TAPS + 1)
) (
  input  logic                          clk_products,
  input  logic                          clk_sum,
  input  logic                          rst_n,
  input  logic [TAPS-1:0][DATA_W-1:0]   data,
  input  logic [TAPS-1:0][COEF_W-1:0]   coef,
  output logic [WIDTH-1:0]              sum
);

  localparam int DIGITS = DATA_W / 2;
  localparam int ROW_W  = COEF_W + 1;
  localparam int ROWS   = (DIGITS + 1) * TAPS + 1;

  function automatic int rows_after(int rows, int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      if (count > 2) begin
        count = count - count / 3;
      end
    end
    return count;
  endfunction

  // Sign extension of every Booth row, folded into one constant
  function automatic logic [WIDTH-1:0] sign_offset();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int k = 0; k < DIGITS; k++) begin
        total = total - (WIDTH'(1) << (ROW_W - 1 + 2 * k));
      end
    end
    return total;
  endfunction

  // Rows left after the adder levels that run ahead of the register
  localparam int STORED = rows_after(ROWS, FIRST_LEVELS);

  // --------------------------------------------------------------------------
  // Products and first tree levels
  // --------------------------------------------------------------------------

  logic [ROWS-1:0][WIDTH-1:0]   rows;
  logic [STORED-1:0][WIDTH-1:0] partial;
  logic [STORED-1:0][WIDTH-1:0] partial_q;

  // Rows are grouped by digit so that the first adders see aligned rows
  for (genvar tap = 0; tap < TAPS; tap++) begin : g_tap
    logic [DIGITS:0][WIDTH-1:0] product_rows;

    rdc_booth #(
      .COEF_W (COEF_W),
      .DATA_W (DATA_W),
      .WIDTH  (WIDTH)
    ) u_booth (
      .coef (coef[tap]),
      .data (data[tap]),
      .rows (product_rows)
    );

    for (genvar k = 0; k <= DIGITS; k++) begin : g_row
      assign rows[k*TAPS+tap] = product_rows[k];
    end
  end

  assign rows[ROWS-1] = sign_offset();

  rdc_csa_tree #(
    .WIDTH (WIDTH),
    .ROWS  (ROWS),
    .SUMS  (STORED)
  ) u_tree_first (
    .rows (rows),
    .sums (partial)
  );

  always_ff @(posedge clk_products or negedge rst_n) begin
    if (!rst_n) begin
      partial_q <= '0;
    end else begin
      partial_q <= partial;
    end
  end

  // --------------------------------------------------------------------------
  // Last tree levels and carry-propagate adder
  // --------------------------------------------------------------------------

  logic [1:0][WIDTH-1:0] pair;

  rdc_csa_tree #(
    .WIDTH (WIDTH),
    .ROWS  (STORED),
    .SUMS  (2)
  ) u_tree_last (
    .rows (partial_q),
    .sums (pair)
  );

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sum <= '0;
    end else begin
      sum <= pair[0] + pair[1];
    end
  end

endmodule
