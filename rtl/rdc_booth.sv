// ============================================================================
// rdc_booth.sv  Radix-4 Booth rows of one product
// ============================================================================

module rdc_booth #(
  parameter int COEF_W = 12,
  parameter int DATA_W = 8,
  parameter int WIDTH  = 24,
  localparam int DIGITS = DATA_W / 2
) (
  input  logic [COEF_W-1:0]           coef,
  input  logic [DATA_W-1:0]           data,
  output logic [DIGITS:0][WIDTH-1:0]  rows
);

  localparam int ROW_W = COEF_W + 1;

  // Each row holds its digit times the coefficient in one's complement with
  // the sign bit inverted. The caller adds the constant that completes the
  // sign extension. The negate bit of digit k sits in row k+1, two places
  // below that row's own bits, and the last one gets a row of its own.
  logic [DIGITS-1:0] negate;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    logic             low;
    logic             one;
    logic             two;
    logic [ROW_W-1:0] magnitude;
    logic [ROW_W-1:0] row;

    if (k == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = data[2*k-1];
    end

    assign one       = data[2*k] ^ low;
    assign two       = (data[2*k+1] & ~data[2*k] & ~low) | (~data[2*k+1] & data[2*k] & low);
    assign negate[k] = data[2*k+1];

    assign magnitude = ({ROW_W{one}} & {coef[COEF_W-1], coef})
                     | ({ROW_W{two}} & {coef, 1'b0});
    assign row       = magnitude ^ {ROW_W{negate[k]}};

    if (k == 0) begin : g_row_first
      assign rows[k] = WIDTH'({~row[ROW_W-1], row[ROW_W-2:0]});
    end else begin : g_row_next
      assign rows[k] = WIDTH'({~row[ROW_W-1], row[ROW_W-2:0], 1'b0, negate[k-1]}) << (2 * k - 2);
    end
  end

  assign rows[DIGITS] = WIDTH'(negate[DIGITS-1]) << (2 * DIGITS - 2);

endmodule
