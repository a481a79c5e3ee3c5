// ============================================================================
// rdc_coef_acc.sv  Saturating sign-error coefficient accumulator
// ============================================================================

module rdc_coef_acc #(
  parameter int          DATA_W   = 8,
  parameter int          UP_SHIFT = 8,
  parameter bit          SUBTRACT = 1'b0,
  parameter logic [19:0] RESET    = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              update,
  input  logic [1:0]        sign0,
  input  logic [1:0]        sign1,
  input  logic [DATA_W-1:0] data0,
  input  logic [DATA_W-1:0] data1,
  input  logic [3:0]        step,
  input  logic              write,
  input  logic [11:0]       wdata,
  output logic [11:0]       coef
);

  localparam int TERM_W  = DATA_W + 2;
  localparam int DELTA_W = TERM_W + UP_SHIFT;

  logic [19:0] acc;

  // --------------------------------------------------------------------------
  // Update term
  // --------------------------------------------------------------------------

  // A regressor with a negative sign is inverted and its one enters the
  // adder as a carry, so no negation stands in the path
  logic              negate0;
  logic              negate1;
  logic [TERM_W-1:0] term0;
  logic [TERM_W-1:0] term1;
  logic [TERM_W-1:0] term;

  assign negate0 = sign0[0] & sign0[1];
  assign negate1 = sign1[0] & sign1[1];

  assign term0 = ({{2{data0[DATA_W-1]}}, data0} & {TERM_W{sign0[0]}}) ^ {TERM_W{negate0}};
  assign term1 = ({{2{data1[DATA_W-1]}}, data1} & {TERM_W{sign1[0]}}) ^ {TERM_W{negate1}};
  assign term  = term0 + term1 + TERM_W'(negate0) + TERM_W'(negate1);

  // --------------------------------------------------------------------------
  // Step and saturating sum
  // --------------------------------------------------------------------------

  // The shifter keeps one bit below the result, which rounds half up as the
  // carry into the accumulator adder. A subtraction adds the inverted term
  // with the inverted round bit as carry, since acc - (t + r) = acc + ~t + ~r.
  logic signed [DELTA_W:0]   raised;
  logic signed [DELTA_W:0]   shifted;
  logic signed [DELTA_W-1:0] delta;
  logic                      round_up;
  logic [20:0]               addend;
  logic                      carry;
  logic [20:0]               total;
  logic [19:0]               limited;

  assign raised   = {term, {(UP_SHIFT+1){1'b0}}};
  assign shifted  = raised >>> step;
  assign delta    = shifted[DELTA_W:1];
  assign round_up = shifted[0];

  if (SUBTRACT) begin : g_subtract
    assign addend = ~{{(21-DELTA_W){delta[DELTA_W-1]}}, delta};
    assign carry  = ~round_up;
  end else begin : g_add
    assign addend = {{(21-DELTA_W){delta[DELTA_W-1]}}, delta};
    assign carry  = round_up;
  end

  assign total = {acc[19], acc} + addend + 21'(carry);

  always_comb begin
    if (total[20] != total[19]) begin
      limited = {total[20], {19{~total[20]}}};
    end else begin
      limited = total[19:0];
    end
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  logic acc_clk;

  clock_gate u_gate (
    .clk       (clk),
    .enable    (update | write),
    .scan_en   (scan_en),
    .gated_clk (acc_clk)
  );

  always_ff @(posedge acc_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc <= RESET;
    end else if (write) begin
      acc <= {wdata, 8'h00};
    end else begin
      acc <= limited;
    end
  end

  assign coef = acc[19:8];

endmodule
