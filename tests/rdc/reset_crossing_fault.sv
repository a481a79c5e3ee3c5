// ============================================================================
// reset_crossing_fault.sv  Planted reset-domain crossings for the check
// ============================================================================

module reset_crossing_fault (
  input  logic       clk_a,
  input  logic       rst_a_n,
  input  logic       clk_b,
  input  logic       rst_b_n,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       start,
  input  logic [3:0] data_in,
  output logic [3:0] data_out,
  output logic       busy_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic a_rst_n;
  logic b_rst_n;
  logic b_rst_in_a_n;

  reset_sync u_a_reset (
    .clk       (clk_a),
    .rst_n_in  (rst_a_n),
    .test_mode (test_mode),
    .rst_n_out (a_rst_n)
  );

  reset_sync u_b_reset (
    .clk       (clk_b),
    .rst_n_in  (rst_b_n),
    .test_mode (test_mode),
    .rst_n_out (b_rst_n)
  );

  reset_sync u_b_reset_seen (
    .clk       (clk_a),
    .rst_n_in  (rst_b_n),
    .test_mode (test_mode),
    .rst_n_out (b_rst_in_a_n)
  );

  // --------------------------------------------------------------------------
  // Domain b
  // --------------------------------------------------------------------------

  logic [3:0] b_count;
  logic [3:0] b_word;

  always_ff @(posedge clk_b or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_count <= '0;
    end else begin
      b_count <= b_count + 4'd1;
    end
  end

  // Planted: no reset, read by domain a
  always_ff @(posedge clk_b) begin
    b_word <= b_count;
  end

  // --------------------------------------------------------------------------
  // Domain a
  // --------------------------------------------------------------------------

  logic       toggle_sync;
  logic       toggle_last;
  logic       a_busy;
  logic       word_clk;
  logic [3:0] a_word;
  logic [3:0] a_data;
  logic [3:0] a_out;

  sync_2ff u_toggle_sync (
    .clk   (clk_a),
    .rst_n (a_rst_n),
    .d     (b_count[3]),
    .q     (toggle_sync)
  );

  // Planted: the other domain's reset flag as data
  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_busy      <= 1'b0;
      toggle_last <= 1'b0;
    end else begin
      a_busy      <= start & b_rst_in_a_n;
      toggle_last <= toggle_sync;
    end
  end

  // Planted: the same flag as a clock gate enable
  clock_gate u_word_gate (
    .clk       (clk_a),
    .enable    ((toggle_sync ^ toggle_last) & b_rst_in_a_n),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_word <= '0;
    end else begin
      a_word <= b_word;
    end
  end

  // No reset, read only in its own reset domain
  always_ff @(posedge clk_a) begin
    a_data <= data_in ^ {4{a_busy}};
  end

  always_ff @(posedge clk_a or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_out <= '0;
    end else begin
      a_out <= a_data ^ a_word;
    end
  end

  assign data_out = a_out;
  assign busy_out = a_busy;

endmodule
