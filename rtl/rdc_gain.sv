// ============================================================================
// rdc_gain.sv  Input register and gain normalization
// ============================================================================

module rdc_gain (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [9:0]  gain,
  output logic        out_valid,
  output logic [15:0] out_data
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_clk;
  logic        input_valid;
  logic [15:0] input_data;

  clock_gate u_input_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_data <= '0;
    end else begin
      input_data <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Gain per sample
  // --------------------------------------------------------------------------

  // Products span -130,944 to 129,921, so 18 bits hold them
  logic signed [17:0] product [2];
  logic signed [17:0] rounded [2];
  logic signed [7:0]  limited [2];

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      product[i] = $signed(input_data[8*i +: 8]) * $signed({1'b0, gain});
      rounded[i] = (product[i] + (product[i][17] ? 18'sd127 : 18'sd128)) >>> 8;
      if (rounded[i] > 18'sd127) begin
        limited[i] = 8'sd127;
      end else if (rounded[i] < -18'sd128) begin
        limited[i] = -8'sd128;
      end else begin
        limited[i] = rounded[i][7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Gain register
  // --------------------------------------------------------------------------

  logic gain_clk;

  clock_gate u_gain_gate (
    .clk       (clk),
    .enable    (input_valid),
    .scan_en   (scan_en),
    .gated_clk (gain_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= input_valid;
    end
  end

  always_ff @(posedge gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {limited[1], limited[0]};
    end
  end

endmodule
