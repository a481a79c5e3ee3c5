// ============================================================================
// rdc_viterbi.sv  Sixteen-state radix-4 Viterbi detector
// ============================================================================

module rdc_viterbi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [11:0] in_d,
  output logic [1:0]  dm_bits,
  output logic        dm_valid
);

  // --------------------------------------------------------------------------
  // Branch metrics (E8)
  // --------------------------------------------------------------------------

  logic [63:0][11:0] branch_metric;
  logic              branch_valid;
  logic              branch_live;

  rdc_viterbi_branch u_branch (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_live   (in_live),
    .in_d      (in_d),
    .out_valid (branch_valid),
    .out_live  (branch_live),
    .branch    (branch_metric)
  );

  // --------------------------------------------------------------------------
  // Add-compare-select (E9)
  // --------------------------------------------------------------------------

  // State s holds b(k-1) in bit 3 down to b(k-4) in bit 0. New state t takes
  // its four predecessors {t[1:0], u} with the branch metrics of {t, u}.
  logic [15:0][13:0] path_metric;
  logic [15:0][13:0] metric_next;
  logic [15:0][1:0]  decision;
  logic [15:0][45:0] survivor;
  logic [15:0][45:0] survivor_next;
  logic [1:0]        survivor_tail;
  logic [1:0]        survivor_tail_next;
  logic              acs_valid;
  logic              acs_live;
  logic              acs_clk;

  for (genvar t = 0; t < 16; t++) begin : g_state
    logic [3:0][13:0] metric_in;
    logic [3:0][11:0] branch_in;
    logic [3:0]       source;

    for (genvar u = 0; u < 4; u++) begin : g_source
      assign metric_in[u] = path_metric[4 * (t % 4) + u];
      assign branch_in[u] = branch_metric[4 * t + u];
    end

    rdc_viterbi_acs u_acs (
      .metric     (metric_in),
      .branch     (branch_in),
      .new_metric (metric_next[t]),
      .decision   (decision[t])
    );

    assign source           = {2'(t % 4), decision[t]};
    assign survivor_next[t] = {survivor[source][43:0], decision[t]};
  end

  // Bits 47:46 are kept for state 0 alone, since only dm_bits reads them
  assign survivor_tail_next = survivor[{2'b00, decision[0]}][45:44];

  clock_gate u_acs_gate (
    .clk       (clk),
    .enable    (branch_valid),
    .scan_en   (scan_en),
    .gated_clk (acs_clk)
  );

  always_ff @(posedge acs_clk or negedge rst_n) begin
    if (!rst_n) begin
      path_metric   <= '0;
      survivor      <= '0;
      survivor_tail <= 2'b00;
      acs_live      <= 1'b0;
    end else begin
      path_metric   <= metric_next;
      survivor      <= survivor_next;
      survivor_tail <= survivor_tail_next;
      acs_live      <= branch_live;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acs_valid <= 1'b0;
    end else begin
      acs_valid <= branch_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Output (E10)
  // --------------------------------------------------------------------------

  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (acs_valid),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_bits <= 2'b00;
    end else begin
      dm_bits <= survivor_tail;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
    end else begin
      dm_valid <= acs_valid && acs_live;
    end
  end

  // --------------------------------------------------------------------------
  // Metric spread check
  // --------------------------------------------------------------------------

  // Offsets against state 0 give the spread exactly up to the first cycle
  // that breaks the bound, since new metrics stay within the old spread plus
  // one branch metric.
  logic signed [14:0] offset_high;
  logic signed [14:0] offset_low;
  logic [14:0]        metric_spread;
  logic [11:0]        branch_peak;

  always_comb begin
    offset_high = '0;
    offset_low  = '0;
    for (int s = 1; s < 16; s++) begin
      logic signed [14:0] offset;
      offset = 15'(signed'(path_metric[s] - path_metric[0]));
      if (offset > offset_high) begin
        offset_high = offset;
      end
      if (offset < offset_low) begin
        offset_low = offset;
      end
    end
    metric_spread = 15'(offset_high - offset_low);
  end

  always_comb begin
    branch_peak = '0;
    for (int w = 0; w < 64; w++) begin
      if (branch_metric[w] > branch_peak) begin
        branch_peak = branch_metric[w];
      end
    end
  end

  metric_spread_bound: assert property (
    @(posedge clk) disable iff (!rst_n)
    16'(metric_spread) + 16'(branch_peak) < 16'd8192
  );

endmodule
