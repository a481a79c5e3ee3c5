// ============================================================================
// rdc_adapt.sv  Tentative decisions, error and adaptation holds
// ============================================================================

module rdc_adapt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_live,
  input  logic [19:0] in_y,
  input  logic [19:0] in_z,
  input  logic        adapt_en,
  input  logic        sig_low,
  input  logic        write_gate,
  input  logic        input_valid,
  input  logic [12:0] delay_max,
  output logic        err_upd,
  output logic [1:0]  err_sign0,
  output logic [1:0]  err_sign1,
  output logic        err_valid,
  output logic        err_live,
  output logic [21:0] err_e,
  output logic [19:0] err_y,
  output logic [19:0] err_z,
  output logic        adapt_hold
);

  localparam int GATE_MARGIN = 48;

  // Target t(k) = 32 * (a(k) + 2a(k-1) + 2a(k-2) + 2a(k-3) + a(k-4)) in units
  // of 64, from the decision bits a(k) down to a(k-4)
  function automatic logic signed [4:0] target_level(input logic [4:0] decisions);
    logic [3:0] inner;
    logic [4:0] weight;
    inner  = 4'(decisions[3]) + 4'(decisions[2]) + 4'(decisions[1]);
    weight = 5'(decisions[4]) + 5'(decisions[0]) + 5'(inner << 1);
    return $signed(weight) - 5'sd4;
  endfunction

  // --------------------------------------------------------------------------
  // Write-gate hold
  // --------------------------------------------------------------------------

  // Loaded while the gate is set, then counts the valid input pairs after it
  // falls, because the samples taken during the write still leave the delay
  // lines for up to half the largest delay.
  logic [12:0] gate_count;
  logic        hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_count <= '0;
    end else if (write_gate) begin
      gate_count <= 13'(delay_max >> 1) + 13'(GATE_MARGIN);
    end else if (input_valid && gate_count != '0) begin
      gate_count <= gate_count - 13'd1;
    end
  end

  assign hold       = !adapt_en | write_gate | (gate_count != '0) | sig_low;
  assign adapt_hold = hold;

  // --------------------------------------------------------------------------
  // Decisions and error of the held pair
  // --------------------------------------------------------------------------

  logic [19:0] held_y;
  logic [19:0] held_z;
  logic        held_live;
  logic [3:0]  decision;

  logic signed [9:0]  held_y0;
  logic signed [9:0]  held_y1;
  logic signed [10:0] feedback0;
  logic signed [10:0] feedback1;
  logic               decision0;
  logic               decision1;
  logic signed [4:0]  error0;
  logic signed [4:0]  error1;
  logic               nonzero0;
  logic               nonzero1;

  assign held_y0 = held_y[9:0];
  assign held_y1 = held_y[19:10];

  // Each phase feeds back its own decision two samples earlier, and the error
  // is formed above bit 6
  always_comb begin
    feedback0 = 11'($signed(in_y[9:0])) - (decision[2] ? 11'sd32 : -11'sd32);
    feedback1 = 11'($signed(in_y[19:10])) - (decision[3] ? 11'sd32 : -11'sd32);
    decision0 = feedback0 >= 11'sd0;
    decision1 = feedback1 >= 11'sd0;
    error0    = 5'($signed(held_y0[9:6])) - target_level({decision0, decision[3:0]});
    error1    = 5'($signed(held_y1[9:6])) - target_level({decision1, decision0, decision[3:1]});
    nonzero0  = (error0 != '0) | (held_y0[5:0] != '0);
    nonzero1  = (error1 != '0) | (held_y1[5:0] != '0);
  end

  // --------------------------------------------------------------------------
  // Error stage
  // --------------------------------------------------------------------------

  // Every target is a multiple of 64, so an error shares its low six bits with
  // y, and only its upper bits and a nonzero flag are registered.
  logic       error_clk;
  logic [4:0] error_high0;
  logic [4:0] error_high1;
  logic [1:0] error_nonzero;

  clock_gate u_error_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_y        <= '0;
      held_z        <= '0;
      held_live     <= 1'b0;
      decision      <= '0;
      error_high0   <= '0;
      error_high1   <= '0;
      error_nonzero <= '0;
      err_live      <= 1'b0;
      err_y         <= '0;
      err_z         <= '0;
    end else begin
      held_y        <= in_y;
      held_z        <= in_z;
      held_live     <= in_live;
      decision      <= {decision1, decision0, decision[3:2]};
      error_high0   <= error0;
      error_high1   <= error1;
      error_nonzero <= {nonzero1, nonzero0};
      err_live      <= held_live;
      err_y         <= held_y;
      err_z         <= held_z;
    end
  end

  // Sign code: bit 1 negative, bit 0 nonzero
  assign err_e     = {error_high1, err_y[15:10], error_high0, err_y[5:0]};
  assign err_sign0 = {error_high0[4], error_nonzero[0]};
  assign err_sign1 = {error_high1[4], error_nonzero[1]};

  // The update flag stays on the free clock, so it is set for one cycle per pair
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid <= 1'b0;
      err_upd   <= 1'b0;
    end else begin
      err_valid <= in_valid;
      err_upd   <= in_valid & held_live & !hold;
    end
  end

endmodule
