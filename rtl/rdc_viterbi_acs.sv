// ============================================================================
// rdc_viterbi_acs.sv  Radix-4 add-compare-select of one state
// ============================================================================

module rdc_viterbi_acs (
  input  logic [3:0][13:0] metric,
  input  logic [3:0][11:0] branch,
  output logic [13:0]      new_metric,
  output logic [1:0]       decision
);

  // --------------------------------------------------------------------------
  // Candidates
  // --------------------------------------------------------------------------

  logic [3:0][13:0] candidate;

  for (genvar u = 0; u < 4; u++) begin : g_candidate
    assign candidate[u] = metric[u] + 14'(branch[u]);
  end

  // --------------------------------------------------------------------------
  // Pairwise comparisons
  // --------------------------------------------------------------------------

  // Each difference is formed from the four operands at once rather than from
  // the candidate sums, which keeps one carry chain on the compare path.
  logic [13:0] diff_10;
  logic [13:0] diff_20;
  logic [13:0] diff_30;
  logic [13:0] diff_21;
  logic [13:0] diff_31;
  logic [13:0] diff_32;

  assign diff_10 = metric[1] + 14'(branch[1]) - metric[0] - 14'(branch[0]);
  assign diff_20 = metric[2] + 14'(branch[2]) - metric[0] - 14'(branch[0]);
  assign diff_30 = metric[3] + 14'(branch[3]) - metric[0] - 14'(branch[0]);
  assign diff_21 = metric[2] + 14'(branch[2]) - metric[1] - 14'(branch[1]);
  assign diff_31 = metric[3] + 14'(branch[3]) - metric[1] - 14'(branch[1]);
  assign diff_32 = metric[3] + 14'(branch[3]) - metric[2] - 14'(branch[2]);

  // less_ij: candidate i is below candidate j
  logic less_10;
  logic less_20;
  logic less_30;
  logic less_21;
  logic less_31;
  logic less_32;

  assign less_10 = diff_10 >= 14'd8192;
  assign less_20 = diff_20 >= 14'd8192;
  assign less_30 = diff_30 >= 14'd8192;
  assign less_21 = diff_21 >= 14'd8192;
  assign less_31 = diff_31 >= 14'd8192;
  assign less_32 = diff_32 >= 14'd8192;

  // --------------------------------------------------------------------------
  // Select
  // --------------------------------------------------------------------------

  // Ties go to the lowest u
  logic [3:0] pick;

  assign pick[0] = !less_10 && !less_20 && !less_30;
  assign pick[1] = less_10 && !less_21 && !less_31;
  assign pick[2] = less_20 && less_21 && !less_32;
  assign pick[3] = less_30 && less_31 && less_32;

  always_comb begin
    new_metric = '0;
    for (int u = 0; u < 4; u++) begin
      new_metric = new_metric | (candidate[u] & {14{pick[u]}});
    end
  end

  assign decision[0] = pick[1] || pick[3];
  assign decision[1] = pick[2] || pick[3];

endmodule
