// ============================================================================
// sg13g2_slgcp_1.sv  Behavioural clock gate for four-state runs
// ============================================================================

module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);

  logic enable_low;

  // Latch open while the clock is low
  always_latch begin
    if (!CLK) begin
      enable_low = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_low;

endmodule
