// ============================================================================
// rdc_canceller.sv  Neighbor-beam crosstalk canceller
// ============================================================================

module rdc_canceller #(
  parameter int N_TAPS = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [15:0] in_c,
  input  logic [15:0] in_a,
  input  logic [15:0] in_b,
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
  output logic [19:0] out_z
);

  localparam int CENTER_DELAY = (N_TAPS - 1) / 2;
  localparam int CENTER_LINE  = CENTER_DELAY + 2;

  // --------------------------------------------------------------------------
  // Stage valids
  // --------------------------------------------------------------------------

  // valid[k] is set while stage Ek holds a pair that was valid
  logic [8:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[7:0], in_valid};
    end
  end

  // The copy registers load at E9 of pair p+1. valid[8] is that pair, and
  // valid[7:0] with in_valid are the tap-line loads at its next nine edges,
  // all needed because a gap leaves the tap line short of the update taps.
  logic may_update;

  assign may_update = in_valid & (&valid);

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
  // Neighbor filters
  // --------------------------------------------------------------------------

  logic [15:0] live_a;
  logic [15:0] live_b;
  logic [11:0] read_a;
  logic [11:0] read_b;
  logic [9:0]  fir_a_early;
  logic [9:0]  fir_a_late;
  logic [9:0]  fir_b_early;
  logic [9:0]  fir_b_late;

  assign live_a = in_live ? in_a : '0;
  assign live_b = in_live ? in_b : '0;

  rdc_canceller_neighbor #(
    .N_TAPS (N_TAPS)
  ) u_neighbor_a (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (live_a),
    .valid_e0   (valid[0]),
    .valid_e1   (valid[1]),
    .valid_e2   (valid[2]),
    .may_update (may_update),
    .step       (step),
    .err_upd    (err_upd),
    .err_sign0  (err_sign0),
    .err_sign1  (err_sign1),
    .coef_write (bus_write && bus_index[6:5] == 2'd0),
    .coef_tap   (bus_index[4:0]),
    .coef_wdata (bus_wdata),
    .coef_read  (read_a),
    .fir_early  (fir_a_early),
    .fir_late   (fir_a_late)
  );

  rdc_canceller_neighbor #(
    .N_TAPS (N_TAPS)
  ) u_neighbor_b (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_data    (live_b),
    .valid_e0   (valid[0]),
    .valid_e1   (valid[1]),
    .valid_e2   (valid[2]),
    .may_update (may_update),
    .step       (step),
    .err_upd    (err_upd),
    .err_sign0  (err_sign0),
    .err_sign1  (err_sign1),
    .coef_write (bus_write && bus_index[6:5] == 2'd1),
    .coef_tap   (bus_index[4:0]),
    .coef_wdata (bus_wdata),
    .coef_read  (read_b),
    .fir_early  (fir_b_early),
    .fir_late   (fir_b_late)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else if (bus_index[5]) begin
      coef_rdata <= read_b;
    end else begin
      coef_rdata <= read_a;
    end
  end

  // --------------------------------------------------------------------------
  // Center line and live flag, E0
  // --------------------------------------------------------------------------

  logic                        center_clk;
  logic [CENTER_LINE-1:0][7:0] center_line;
  logic                        live_e0;
  logic [15:0]                 center_in;
  logic [15:0]                 center_e0;

  assign center_in = in_live ? in_c : '0;

  clock_gate u_gate_center (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (center_clk)
  );

  always_ff @(posedge center_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_line <= '0;
      live_e0     <= 1'b0;
    end else begin
      center_line <= {center_line[CENTER_LINE-3:0], center_in[7:0], center_in[15:8]};
      live_e0     <= in_live;
    end
  end

  assign center_e0 = {center_line[CENTER_DELAY], center_line[CENTER_DELAY+1]};

  // --------------------------------------------------------------------------
  // Center and live flag along the FIR, E1 to E3
  // --------------------------------------------------------------------------

  logic        e1_clk;
  logic        e2_clk;
  logic        e3_clk;
  logic [15:0] center_e1;
  logic [15:0] center_e2;
  logic [15:0] center_e3;
  logic        live_e1;
  logic        live_e2;
  logic        live_e3;

  clock_gate u_gate_e1 (
    .clk       (clk),
    .enable    (valid[0]),
    .scan_en   (scan_en),
    .gated_clk (e1_clk)
  );

  clock_gate u_gate_e2 (
    .clk       (clk),
    .enable    (valid[1]),
    .scan_en   (scan_en),
    .gated_clk (e2_clk)
  );

  clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (valid[2]),
    .scan_en   (scan_en),
    .gated_clk (e3_clk)
  );

  always_ff @(posedge e1_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_e1 <= '0;
      live_e1   <= 1'b0;
    end else begin
      center_e1 <= center_e0;
      live_e1   <= live_e0;
    end
  end

  always_ff @(posedge e2_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_e2 <= '0;
      live_e2   <= 1'b0;
    end else begin
      center_e2 <= center_e1;
      live_e2   <= live_e1;
    end
  end

  always_ff @(posedge e3_clk or negedge rst_n) begin
    if (!rst_n) begin
      center_e3 <= '0;
      live_e3   <= 1'b0;
    end else begin
      center_e3 <= center_e2;
      live_e3   <= live_e2;
    end
  end

  // --------------------------------------------------------------------------
  // Cancelled pair into E4
  // --------------------------------------------------------------------------

  // The E4 register of z is the head of the equalizer tap line, so z leaves
  // here unregistered, with the valid and live flag of stage E3
  logic [1:0][9:0] cancelled;

  for (genvar s = 0; s < 2; s++) begin : g_sample
    logic [7:0]  center;
    logic [9:0]  fir_a;
    logic [9:0]  fir_b;
    logic [11:0] difference;

    assign center = center_e3[8*s+7:8*s];
    assign fir_a  = (s == 0) ? fir_a_early : fir_a_late;
    assign fir_b  = (s == 0) ? fir_b_early : fir_b_late;

    assign difference = {{2{center[7]}}, center, 2'b00}
                      - {{2{fir_a[9]}}, fir_a}
                      - {{2{fir_b[9]}}, fir_b};

    always_comb begin
      if (difference[11:9] != {3{difference[11]}}) begin
        cancelled[s] = {difference[11], {9{~difference[11]}}};
      end else begin
        cancelled[s] = difference[9:0];
      end
    end
  end

  assign out_z     = cancelled;
  assign out_valid = valid[3];
  assign out_live  = live_e3;

endmodule
