// ============================================================================
// rdc_timing_loop.sv  Phase detector and loop filter
// ============================================================================

module rdc_timing_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic        loop_en,
  input  logic [3:0]  kp,
  input  logic [3:0]  ki,
  input  logic [15:0] freq_nom,
  input  logic        write_gate,
  output logic [15:0] fe_freq
);

  localparam int HOLD_CYCLES = 4;

  // --------------------------------------------------------------------------
  // Phase detector
  // --------------------------------------------------------------------------

  logic signed [7:0] sample0;
  logic signed [7:0] sample1;
  logic signed [7:0] sample_prev;
  logic signed [8:0] term_prev;
  logic signed [8:0] term_next;
  logic signed [8:0] phase_next;

  assign sample0 = in_data[7:0];
  assign sample1 = in_data[15:8];

  // The two terms lie in -128 to 128 and never reach the same end at once, so
  // the detector output stays within -255 to 255 and fits 9 bits.
  always_comb begin
    term_prev = (sample0[7] ? -9'(sample_prev) : 9'(sample_prev))
              - (sample_prev[7] ? -9'(sample0) : 9'(sample0));
    term_next = (sample1[7] ? -9'(sample0) : 9'(sample0))
              - (sample0[7] ? -9'(sample1) : 9'(sample1));
    phase_next = term_prev + term_next;
  end

  logic               detector_clk;
  logic               phase_valid;
  logic signed [8:0]  phase;

  clock_gate u_detector_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (detector_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_valid <= 1'b0;
    end else begin
      phase_valid <= in_valid;
    end
  end

  always_ff @(posedge detector_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_prev <= '0;
      phase       <= '0;
    end else begin
      sample_prev <= sample1;
      phase       <= phase_next;
    end
  end

  // --------------------------------------------------------------------------
  // Write-gate hold
  // --------------------------------------------------------------------------

  logic [2:0] hold_count;
  logic       hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (write_gate) begin
      hold_count <= 3'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 3'd1;
    end
  end

  assign hold = write_gate | (hold_count != '0);

  // --------------------------------------------------------------------------
  // Loop filter
  // --------------------------------------------------------------------------

  localparam logic signed [23:0] INTEG_MAX = 24'sh7FFFFF;
  localparam logic signed [23:0] INTEG_MIN = -24'sh800000;

  logic signed [23:0] integ;
  logic signed [24:0] integ_sum;
  logic signed [23:0] integ_next;
  logic signed [8:0]  proportional;
  logic signed [23:0] integral;
  logic signed [25:0] freq_sum;
  logic        [15:0] freq_next;

  always_comb begin
    integ_sum = 25'(integ) + 25'(phase);
    if (integ_sum > 25'(INTEG_MAX)) begin
      integ_next = INTEG_MAX;
    end else if (integ_sum < 25'(INTEG_MIN)) begin
      integ_next = INTEG_MIN;
    end else begin
      integ_next = integ_sum[23:0];
    end

    proportional = phase >>> kp;
    integral     = integ_next >>> ki;
    freq_sum     = $signed({10'd0, freq_nom}) + 26'(proportional) + 26'(integral);
    if (freq_sum < 26'sd0) begin
      freq_next = 16'h0000;
    end else if (freq_sum > 26'sd65535) begin
      freq_next = 16'hFFFF;
    end else begin
      freq_next = freq_sum[15:0];
    end
  end

  // Disabled, the loop reloads every cycle, so the gate opens then too
  logic loop_load;
  logic loop_clk;

  assign loop_load = !loop_en | (phase_valid & !hold);

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (loop_load),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      integ   <= '0;
      fe_freq <= 16'h8000;
    end else if (!loop_en) begin
      integ   <= '0;
      fe_freq <= freq_nom;
    end else begin
      integ   <= integ_next;
      fe_freq <= freq_next;
    end
  end

endmodule
