// ============================================================================
// rdc_viterbi_branch.sv  Two-step branch metric stage of the detector
// ============================================================================

module rdc_viterbi_branch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              in_valid,
  input  logic              in_live,
  input  logic [11:0]       in_d,
  output logic              out_valid,
  output logic              out_live,
  output logic [63:0][11:0] branch
);

  // --------------------------------------------------------------------------
  // Pattern levels
  // --------------------------------------------------------------------------

  // Pattern w holds b(k+1) in bit 5 down to b(k-4) in bit 0. The level of a
  // step adds the tap weights 1, 2, 2, 2, 1 of its decision bits that are set,
  // so level n is the target 4n - 16.
  function automatic int early_level(int w);
    return ((w >> 4) & 1) + 2 * ((w >> 3) & 1) + 2 * ((w >> 2) & 1) + 2 * ((w >> 1) & 1) + (w & 1);
  endfunction

  function automatic int late_level(int w);
    return ((w >> 5) & 1) + 2 * ((w >> 4) & 1) + 2 * ((w >> 3) & 1) + 2 * ((w >> 2) & 1) + ((w >> 1) & 1);
  endfunction

  function automatic int first_pattern(int w);
    for (int v = 0; v < 64; v++) begin
      if (early_level(v) == early_level(w) && late_level(v) == late_level(w)) begin
        return v;
      end
    end
    return w;
  endfunction

  function automatic int pair_slot(int w);
    int slot;
    slot = 0;
    for (int v = 0; v < first_pattern(w); v++) begin
      if (first_pattern(v) == v) begin
        slot++;
      end
    end
    return slot;
  endfunction

  // Patterns with the same two levels have the same metric, so the 64
  // patterns share 31 registered sums. Pattern 63 holds the last slot.
  localparam int PairCount = pair_slot(63) + 1;

  // --------------------------------------------------------------------------
  // Step metrics per level
  // --------------------------------------------------------------------------

  logic [1:0][8:0][10:0] step_metric;

  for (genvar step = 0; step < 2; step++) begin : g_step
    for (genvar n = 0; n < 9; n++) begin : g_level
      logic [7:0]  error;
      logic [5:0]  magnitude;
      logic [11:0] square;

      assign error     = {{2{in_d[6*step+5]}}, in_d[6*step +: 6]} - 8'(4 * n - 16);
      assign magnitude = error[7] ? 6'(-error) : error[5:0];
      assign square    = magnitude * magnitude;

      assign step_metric[step][n] = 11'(square >> 1);
    end
  end

  // --------------------------------------------------------------------------
  // Pair sums (E8)
  // --------------------------------------------------------------------------

  logic [PairCount-1:0][11:0] pair_next;
  logic [PairCount-1:0][11:0] pair_metric;
  logic                       stage_clk;

  for (genvar w = 0; w < 64; w++) begin : g_pattern
    localparam int Slot  = pair_slot(w);
    localparam int Early = early_level(w);
    localparam int Late  = late_level(w);

    if (first_pattern(w) == w) begin : g_first
      assign pair_next[Slot] = {1'b0, step_metric[0][Early]} + {1'b0, step_metric[1][Late]};
    end

    assign branch[w] = pair_metric[Slot];
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_metric <= '0;
      out_live    <= 1'b0;
    end else begin
      pair_metric <= pair_next;
      out_live    <= in_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

endmodule
