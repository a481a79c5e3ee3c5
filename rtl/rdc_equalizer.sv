// ============================================================================
// rdc_equalizer.sv  Eleven-tap adaptive equalizer
// ============================================================================

module rdc_equalizer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [19:0] in_z,
  input  logic [3:0]  step,
  input  logic        err_upd,
  input  logic [1:0]  err_sign0,
  input  logic [1:0]  err_sign1,
  input  logic        coef_write,
  input  logic [6:0]  coef_index,
  input  logic [11:0] coef_wdata,
  output logic [11:0] coef_rdata,
  output logic        out_valid,
  output logic        out_live,
  output logic [19:0] out_y,
  output logic [11:0] out_d,
  output logic [19:0] out_z
);

  localparam int TAPS        = 11;
  localparam int MAIN_TAP    = 5;
  localparam int LINE        = 24;
  localparam int UPDATE_BASE = 12;
  localparam int SUM_W       = 21 + $clog2(TAPS + 1);

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  // valid[k] is set while stage E(4+k) holds a pair that was valid
  logic [4:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[3:0], in_valid};
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bus entry
  // --------------------------------------------------------------------------

  logic        bus_write;
  logic [6:0]  bus_index;
  logic [11:0] bus_wdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_index <= '0;
      bus_wdata <= '0;
    end else begin
      bus_write <= coef_write;
      bus_index <= coef_index;
      if (coef_write) begin
        bus_wdata <= coef_wdata;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tap line and live flag, E4
  // --------------------------------------------------------------------------

  logic                 line_clk;
  logic [LINE-1:0][9:0] taps;
  logic                 live_e4;

  clock_gate u_gate_line (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  // Index 0 holds the later sample of the newest pair
  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      taps    <= '0;
      live_e4 <= 1'b0;
    end else begin
      taps    <= {taps[LINE-3:0], in_z[9:0], in_z[19:10]};
      live_e4 <= in_live;
    end
  end

  // --------------------------------------------------------------------------
  // FIR of both sample phases, E5 and E6
  // --------------------------------------------------------------------------

  logic                  products_clk;
  logic                  sum_clk;
  logic [TAPS-1:0][11:0] coef;
  logic [TAPS-1:0][9:0]  data_early;
  logic [TAPS-1:0][9:0]  data_late;
  logic [SUM_W-1:0]      sum_early;
  logic [SUM_W-1:0]      sum_late;

  clock_gate u_gate_products (
    .clk       (clk),
    .enable    (valid[0]),
    .scan_en   (scan_en),
    .gated_clk (products_clk)
  );

  clock_gate u_gate_sum (
    .clk       (clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  assign data_late  = taps[TAPS-1:0];
  assign data_early = taps[TAPS:1];

  rdc_fir_phase #(
    .TAPS   (TAPS),
    .COEF_W (12),
    .DATA_W (10)
  ) u_fir_early (
    .clk_products (products_clk),
    .clk_sum      (sum_clk),
    .rst_n        (rst_n),
    .data         (data_early),
    .coef         (coef),
    .sum          (sum_early)
  );

  rdc_fir_phase #(
    .TAPS   (TAPS),
    .COEF_W (12),
    .DATA_W (10)
  ) u_fir_late (
    .clk_products (products_clk),
    .clk_sum      (sum_clk),
    .rst_n        (rst_n),
    .data         (data_late),
    .coef         (coef),
    .sum          (sum_late)
  );

  // --------------------------------------------------------------------------
  // Cancelled pair and live flag along the FIR
  // --------------------------------------------------------------------------

  logic [19:0] z_e5;
  logic [19:0] z_e6;
  logic        live_e5;
  logic        live_e6;

  always_ff @(posedge products_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_e5    <= '0;
      live_e5 <= 1'b0;
    end else begin
      z_e5    <= {taps[0], taps[1]};
      live_e5 <= live_e4;
    end
  end

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      z_e6    <= '0;
      live_e6 <= 1'b0;
    end else begin
      z_e6    <= z_e5;
      live_e6 <= live_e5;
    end
  end

  // --------------------------------------------------------------------------
  // Equalized and detector pairs, E7
  // --------------------------------------------------------------------------

  logic       output_clk;
  logic [9:0] y_early;
  logic [9:0] y_late;
  logic [5:0] d_early;
  logic [5:0] d_late;

  clock_gate u_gate_output (
    .clk       (clk),
    .enable    (valid[2]),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  rdc_round_sat #(
    .IN_W  (SUM_W),
    .SHIFT (10),
    .OUT_W (10)
  ) u_round_y_early (
    .value  (sum_early),
    .result (y_early)
  );

  rdc_round_sat #(
    .IN_W  (SUM_W),
    .SHIFT (10),
    .OUT_W (10)
  ) u_round_y_late (
    .value  (sum_late),
    .result (y_late)
  );

  rdc_round_sat #(
    .IN_W  (10),
    .SHIFT (4),
    .OUT_W (6)
  ) u_round_d_early (
    .value  (y_early),
    .result (d_early)
  );

  rdc_round_sat #(
    .IN_W  (10),
    .SHIFT (4),
    .OUT_W (6)
  ) u_round_d_late (
    .value  (y_late),
    .result (d_late)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_y    <= '0;
      out_d    <= '0;
      out_z    <= '0;
      out_live <= 1'b0;
    end else begin
      out_y    <= {y_late, y_early};
      out_d    <= {d_late, d_early};
      out_z    <= z_e6;
      out_live <= live_e6;
    end
  end

  assign out_valid = valid[3];

  // --------------------------------------------------------------------------
  // Error sign copy, E9
  // --------------------------------------------------------------------------

  // The copy registers load at E9 of pair p+1. valid[4] is that pair at E4,
  // and valid[3:0] with in_valid are the tap-line loads at its next five
  // edges, all needed because a gap leaves the tap line short of the update
  // taps.
  logic       update;
  logic [1:0] sign0;
  logic [1:0] sign1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update <= 1'b0;
      sign0  <= '0;
      sign1  <= '0;
    end else begin
      update <= err_upd & in_valid & (&valid);
      sign0  <= err_sign0;
      sign1  <= err_sign1;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient accumulators, E10
  // --------------------------------------------------------------------------

  // Tap j moves against taps 13+j and 12+j
  for (genvar j = 0; j < TAPS; j++) begin : g_coef
    rdc_coef_acc #(
      .DATA_W   (10),
      .UP_SHIFT (6),
      .SUBTRACT (1'b1),
      .RESET    ((j == MAIN_TAP) ? 20'h40000 : 20'h00000)
    ) u_acc (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .update  (update),
      .sign0   (sign0),
      .sign1   (sign1),
      .data0   (taps[UPDATE_BASE+j+1]),
      .data1   (taps[UPDATE_BASE+j]),
      .step    (step),
      .write   (bus_write && bus_index[6:5] == 2'd2 && bus_index[4:0] == 5'(j)),
      .wdata   (bus_wdata),
      .coef    (coef[j])
    );
  end

  // --------------------------------------------------------------------------
  // Coefficient read
  // --------------------------------------------------------------------------

  logic [11:0] coef_read;

  always_comb begin
    coef_read = '0;
    for (int j = 0; j < TAPS; j++) begin
      if (bus_index[4:0] == 5'(j)) begin
        coef_read = coef[j];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else begin
      coef_rdata <= coef_read;
    end
  end

endmodule
