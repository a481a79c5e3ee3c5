// ============================================================================
// rdc_round_sat.sv  Round to nearest, ties away, and saturate
// ============================================================================

module rdc_round_sat #(
  parameter int IN_W  = 24,
  parameter int SHIFT = 9,
  parameter int OUT_W = 10
) (
  input  logic [IN_W-1:0]  value,
  output logic [OUT_W-1:0] result
);

  localparam int ROUND_W = IN_W + 1 - SHIFT;

  logic               negative;
  logic               carry;
  logic [ROUND_W-1:0] rounded;
  logic               overflow;

  // Adding half, less one for a negative value, carries out of the dropped
  // bits when the top dropped bit is set and the rest are not a tie below zero
  assign negative = value[IN_W-1];
  assign carry    = value[SHIFT-1] & (~negative | (|value[SHIFT-2:0]));
  assign rounded  = {negative, value[IN_W-1:SHIFT]} + ROUND_W'(carry);

  assign overflow = (rounded[ROUND_W-1:OUT_W-1] != {(ROUND_W-OUT_W+1){rounded[ROUND_W-1]}});

  always_comb begin
    if (overflow) begin
      result = {rounded[ROUND_W-1], {(OUT_W-1){~rounded[ROUND_W-1]}}};
    end else begin
      result = rounded[OUT_W-1:0];
    end
  end

endmodule
