// ============================================================================
// rdc_lock_detect.sv  Error and signal averages, lock flag
// ============================================================================

module rdc_lock_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [21:0] in_e,
  input  logic [19:0] in_y,
  input  logic [19:0] in_z,
  input  logic [15:0] err_thr,
  input  logic [15:0] sig_thr,
  output logic        dm_sync,
  output logic        sig_low,
  output logic [15:0] err_avg,
  output logic [15:0] sig_avg,
  output logic [15:0] out_avg
);

  function automatic logic [10:0] magnitude(input logic signed [10:0] value);
    return value[10] ? 11'(-value) : 11'(value);
  endfunction

  // The average can't pass 32 times the largest pair magnitude (49,152),
  // so the sum never wraps.
  function automatic logic [15:0] next_average(input logic [15:0] average, input logic [11:0] pair_sum);
    return average - (average >> 5) + 16'(pair_sum);
  endfunction

  // --------------------------------------------------------------------------
  // Pair magnitudes
  // --------------------------------------------------------------------------

  logic [11:0] err_sum;
  logic [11:0] sig_sum;
  logic [11:0] out_sum;

  always_comb begin
    err_sum = 12'(magnitude(in_e[10:0])) + 12'(magnitude(in_e[21:11]));
    sig_sum = 12'(magnitude(11'($signed(in_z[9:0])))) + 12'(magnitude(11'($signed(in_z[19:10]))));
    out_sum = 12'(magnitude(11'($signed(in_y[9:0])))) + 12'(magnitude(11'($signed(in_y[19:10]))));
  end

  // --------------------------------------------------------------------------
  // Averages
  // --------------------------------------------------------------------------

  logic average_clk;

  clock_gate u_average_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (average_clk)
  );

  always_ff @(posedge average_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_avg <= '0;
      sig_avg <= '0;
      out_avg <= '0;
    end else begin
      err_avg <= next_average(err_avg, err_sum);
      sig_avg <= next_average(sig_avg, sig_sum);
      out_avg <= next_average(out_avg, out_sum);
    end
  end

  // --------------------------------------------------------------------------
  // Lock and signal flags
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_sync <= 1'b0;
    end else begin
      dm_sync <= in_live & (err_avg < err_thr) & (sig_avg >= sig_thr) & (out_avg >= sig_thr);
    end
  end

  // The adaptation hold reads the average as it stands before its edge
  assign sig_low = sig_avg < sig_thr;

endmodule
