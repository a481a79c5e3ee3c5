// ============================================================================
// rdc_canceller_neighbor.sv  Tap line, FIR and coefficients of one neighbor
// ============================================================================

module rdc_canceller_neighbor #(
  parameter int N_TAPS = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        valid_e0,
  input  logic        valid_e1,
  input  logic        valid_e2,
  input  logic        may_update,
  input  logic [3:0]  step,
  input  logic        err_upd,
  input  logic [1:0]  err_sign0,
  input  logic [1:0]  err_sign1,
  input  logic        coef_write,
  input  logic [4:0]  coef_tap,
  input  logic [11:0] coef_wdata,
  output logic [11:0] coef_read,
  output logic [9:0]  fir_early,
  output logic [9:0]  fir_late
);

  localparam int LINE        = N_TAPS + 26;
  localparam int UPDATE_BASE = 25;
  localparam int SUM_W       = 19 + $clog2(N_TAPS + 1);

  // --------------------------------------------------------------------------
  // Tap line, E0
  // --------------------------------------------------------------------------

  logic                 line_clk;
  logic [LINE-1:0][7:0] taps;

  clock_gate u_gate_line (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // Index 0 holds the later sample of the newest pair
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps <= '0;
    end else begin
      taps <= {taps[LINE-3:0], in_data[7:0], in_data[15:8]};
    end
  end

  // --------------------------------------------------------------------------
  // FIR of both sample phases, E1 to E3
  // --------------------------------------------------------------------------

  logic                       products_clk;
  logic                       sum_clk;
  logic                       fir_clk;
  logic [N_TAPS-1:0][11:0]    coef;
  logic [N_TAPS-1:0][7:0]     data_early;
  logic [N_TAPS-1:0][7:0]     data_late;
  logic [SUM_W-1:0]           sum_early;
  logic [SUM_W-1:0]           sum_late;
  logic [9:0]                 rounded_early;
  logic [9:0]                 rounded_late;

  clock_gate u_gate_products (
    .clk       (clk),
    .enable    (valid_e0),
    .scan_en   (scan_en),
    .gated_clk (products_clk)
  );

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (valid_e1),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  clock_gate u_gate_fir (
    .clk       (clk),
    .enable    (valid_e2),
    .scan_en   (scan_en),
    .gated_clk (fir_clk)
  );

  assign data_late  = taps[N_TAPS-1:0];
  assign data_early = taps[N_TAPS:1];

  rdc_fir_phase #(
    .TAPS   (N_TAPS),
    .COEF_W (12),
    .DATA_W (8)
  ) u_fir_early (
    .clk_products (products_clk),
    .clk_sum      (sum_clk),
    .rst_n        (rst_n),
    .data         (data_early),
    .coef         (coef),
    .sum          (sum_early)
  );

  rdc_fir_phase #(
    .TAPS   (N_TAPS),
    .COEF_W (12),
    .DATA_W (8)
  ) u_fir_late (
    .clk_products (products_clk),
    .clk_sum      (sum_clk),
    .rst_n        (rst_n),
    .data         (data_late),
    .coef         (coef),
    .sum          (sum_late)
  );

  rdc_round_sat #(
    .IN_W  (SUM_W),
    .SHIFT (9),
    .OUT_W (10)
  ) u_round_early (
    .value  (sum_early),
    .result (rounded_early)
  );

  rdc_round_sat #(
    .IN_W  (SUM_W),
    .SHIFT (9),
    .OUT_W (10)
  ) u_round_late (
    .value  (sum_late),
    .result (rounded_late)
  );

  always_ff @(posedge fir_clk or negedge rst_n) begin
    if (!rst_n) begin
      fir_early <= '0;
      fir_late  <= '0;
    end else begin
      fir_early <= rounded_early;
      fir_late  <= rounded_late;
    end
  end

  // --------------------------------------------------------------------------
  // Error sign copy, E9
  // --------------------------------------------------------------------------

  logic       update;
  logic [1:0] sign0;
  logic [1:0] sign1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      sign0  <= '0;
      sign1  <= '0;
    end else begin
      update <= err_upd & may_update;
      sign0  <= err_sign0;
      sign1  <= err_sign1;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient write decode
  // --------------------------------------------------------------------------

  // The decode is registered beside the taps, because one index net fanning
  // out to every tap missed the clock after placement. The write lands one
  // cycle later, which the coefficient bus allows.
  logic [N_TAPS-1:0] tap_write;
  logic [11:0]       tap_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_write <= '0;
      tap_wdata <= '0;
    end else begin
      for (int i = 0; i < N_TAPS; i++) begin
        tap_write[i] <= coef_write && coef_tap == 5'(i);
      end
      tap_wdata <= coef_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient accumulators, E10
  // --------------------------------------------------------------------------

  // Tap i moves with taps 26+i and 25+i
  for (genvar i = 0; i < N_TAPS; i++) begin : g_coef
    rdc_coef_acc #(
      .DATA_W   (8),
      .UP_SHIFT (8),
      .SUBTRACT (1'b0),
      .RESET    (20'h00000)
    ) u_acc (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .update  (update),
      .sign0   (sign0),
      .sign1   (sign1),
      .data0   (taps[UPDATE_BASE+i+1]),
      .data1   (taps[UPDATE_BASE+i]),
      .step    (step),
      .write   (tap_write[i]),
      .wdata   (tap_wdata),
      .coef    (coef[i])
    );
  end

  // --------------------------------------------------------------------------
  // Coefficient read
  // --------------------------------------------------------------------------

  always_comb begin
    coef_read = '0;
    for (int i = 0; i < N_TAPS; i++) begin
      if (coef_tap == 5'(i)) begin
        coef_read = coef[i];
      end
    end
  end

endmodule
