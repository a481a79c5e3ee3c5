// ============================================================================
// itabirite_rdc.sv  Three-beam read channel top level
// ============================================================================

module itabirite_rdc #(
  parameter int N_TAPS = 21
) (
  // Sample clock domain
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] fe_data_c,
  input  logic [15:0] fe_data_a,
  input  logic [15:0] fe_data_b,
  input  logic        fe_valid,
  output logic [15:0] fe_freq,
  output logic [1:0]  dm_bits,
  output logic        dm_valid,
  output logic        dm_sync,

  // APB
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  // Servo sync bus
  input  logic [23:0] sync_in,
  output logic [23:0] sync_out,

  // Test
  input  logic [17:0] scan_in,
  output logic [17:0] scan_out,
  input  logic        scan_en,
  input  logic        test_mode,
  output logic        scan_en_out,
  output logic        test_mode_out
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic clk_rst_n;
  logic pclk_rst_n;
  logic clk_rst_in_pclk_n;
  logic pclk_rst_in_clk_n;

  reset_sync u_clk_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_n)
  );

  reset_sync u_pclk_reset (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_n)
  );

  // Each side watches the other domain's reset. The flags fall with the far
  // pin, so the handshake passes each through a synchronizer before use.
  reset_sync u_clk_reset_seen (
    .clk       (pclk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (clk_rst_in_pclk_n)
  );

  reset_sync u_pclk_reset_seen (
    .clk       (clk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (pclk_rst_in_clk_n)
  );

  // --------------------------------------------------------------------------
  // Settings and status
  // --------------------------------------------------------------------------

  logic        adapt_en;
  logic        loop_en;
  logic [9:0]  gain_c;
  logic [9:0]  gain_a;
  logic [9:0]  gain_b;
  logic [12:0] delay_c;
  logic [12:0] delay_a;
  logic [12:0] delay_b;
  logic        delay_write_c;
  logic        delay_write_a;
  logic        delay_write_b;
  logic [3:0]  step_c;
  logic [3:0]  step_e;
  logic [3:0]  loop_kp;
  logic [3:0]  loop_ki;
  logic [15:0] freq_nom;
  logic [15:0] err_thr;
  logic [15:0] sig_thr;

  logic        coef_write;
  logic [6:0]  coef_index;
  logic [11:0] coef_wdata;
  logic [11:0] coef_rdata_c;
  logic [11:0] coef_rdata_e;

  logic        filled_c;
  logic        filled_a;
  logic        filled_b;
  logic        adapt_hold;
  logic [15:0] err_avg;
  logic [15:0] sig_avg;
  logic [15:0] out_avg;
  logic        sig_low;

  logic [7:0]  timeout;
  logic        xfer_start;
  logic        xfer_write;
  logic [11:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        xfer_done;
  logic        xfer_error;
  logic [31:0] xfer_rdata;
  logic        stat_clk_run;
  logic        stat_clk_rst;
  logic        stat_pending;
  logic        stat_valid;

  // --------------------------------------------------------------------------
  // Servo sync bus
  // --------------------------------------------------------------------------

  logic write_gate;

  // The forwarding register has no reset, so a reset of this instance leaves
  // the bus to the instance above intact while clk runs.
  always_ff @(posedge clk) begin
    sync_out <= sync_in;
  end

  sync_2ff u_write_gate_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (sync_out[23]),
    .q     (write_gate)
  );

  // --------------------------------------------------------------------------
  // Gain
  // --------------------------------------------------------------------------

  logic        gain_valid;
  logic [15:0] gain_out_c;
  logic [15:0] gain_out_a;
  logic [15:0] gain_out_b;

  rdc_gain u_gain_c (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fe_valid),
    .in_data   (fe_data_c),
    .gain      (gain_c),
    .out_valid (gain_valid),
    .out_data  (gain_out_c)
  );

  rdc_gain u_gain_a (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fe_valid),
    .in_data   (fe_data_a),
    .gain      (gain_a),
    .out_valid (),
    .out_data  (gain_out_a)
  );

  rdc_gain u_gain_b (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .scan_en   (scan_en),
    .in_valid  (fe_valid),
    .in_data   (fe_data_b),
    .gain      (gain_b),
    .out_valid (),
    .out_data  (gain_out_b)
  );

  // --------------------------------------------------------------------------
  // Timing loop
  // --------------------------------------------------------------------------

  rdc_timing_loop u_timing_loop (
    .clk        (clk),
    .rst_n      (clk_rst_n),
    .scan_en    (scan_en),
    .in_valid   (gain_valid),
    .in_data    (gain_out_c),
    .loop_en    (loop_en),
    .kp         (loop_kp),
    .ki         (loop_ki),
    .freq_nom   (freq_nom),
    .write_gate (write_gate),
    .fe_freq    (fe_freq)
  );

  // --------------------------------------------------------------------------
  // Delay lines
  // --------------------------------------------------------------------------

  logic        line_valid;
  logic        line_filled_c;
  logic        line_filled_a;
  logic        line_filled_b;
  logic [15:0] line_out_c;
  logic [15:0] line_out_a;
  logic [15:0] line_out_b;

  rdc_delay_line u_delay_c (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (gain_valid),
    .in_data     (gain_out_c),
    .delay       (delay_c),
    .delay_write (delay_write_c),
    .out_valid   (line_valid),
    .out_filled  (line_filled_c),
    .out_data    (line_out_c),
    .filled      (filled_c)
  );

  rdc_delay_line u_delay_a (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (gain_valid),
    .in_data     (gain_out_a),
    .delay       (delay_a),
    .delay_write (delay_write_a),
    .out_valid   (),
    .out_filled  (line_filled_a),
    .out_data    (line_out_a),
    .filled      (filled_a)
  );

  rdc_delay_line u_delay_b (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (gain_valid),
    .in_data     (gain_out_b),
    .delay       (delay_b),
    .delay_write (delay_write_b),
    .out_valid   (),
    .out_filled  (line_filled_b),
    .out_data    (line_out_b),
    .filled      (filled_b)
  );

  // --------------------------------------------------------------------------
  // Canceller and equalizer
  // --------------------------------------------------------------------------

  logic       err_upd;
  logic [1:0] err_sign0;
  logic [1:0] err_sign1;

  logic        cancel_valid;
  logic        cancel_live;
  logic [19:0] cancel_z;

  rdc_canceller #(
    .N_TAPS (N_TAPS)
  ) u_canceller (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (line_valid),
    .in_live     (line_filled_c & line_filled_a & line_filled_b),
    .in_c        (line_out_c),
    .in_a        (line_out_a),
    .in_b        (line_out_b),
    .step        (step_c),
    .err_upd     (err_upd),
    .err_sign0   (err_sign0),
    .err_sign1   (err_sign1),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata_c),
    .out_valid   (cancel_valid),
    .out_live    (cancel_live),
    .out_z       (cancel_z)
  );

  logic        eq_valid;
  logic        eq_live;
  logic [19:0] eq_y;
  logic [11:0] eq_d;
  logic [19:0] eq_z;

  rdc_equalizer u_equalizer (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (cancel_valid),
    .in_live     (cancel_live),
    .in_z        (cancel_z),
    .step        (step_e),
    .err_upd     (err_upd),
    .err_sign0   (err_sign0),
    .err_sign1   (err_sign1),
    .coef_write  (coef_write),
    .coef_index  (coef_index),
    .coef_wdata  (coef_wdata),
    .coef_rdata  (coef_rdata_e),
    .out_valid   (eq_valid),
    .out_live    (eq_live),
    .out_y       (eq_y),
    .out_d       (eq_d),
    .out_z       (eq_z)
  );

  // --------------------------------------------------------------------------
  // Decisions, error and holds
  // --------------------------------------------------------------------------

  logic        error_valid;
  logic        error_live;
  logic [21:0] error_e;
  logic [19:0] error_y;
  logic [19:0] error_z;
  logic [12:0] delay_max;

  always_comb begin
    delay_max = delay_c;
    if (delay_a > delay_max) begin
      delay_max = delay_a;
    end
    if (delay_b > delay_max) begin
      delay_max = delay_b;
    end
  end

  rdc_adapt u_adapt (
    .clk         (clk),
    .rst_n       (clk_rst_n),
    .scan_en     (scan_en),
    .in_valid    (eq_valid),
    .in_live     (eq_live),
    .in_y        (eq_y),
    .in_z        (eq_z),
    .adapt_en    (adapt_en),
    .sig_low     (sig_low),
    .write_gate  (write_gate),
    .input_valid (gain_valid),
    .delay_max   (delay_max),
    .err_upd     (err_upd),
    .err_sign0   (err_sign0),
    .err_sign1   (err_sign1),
    .err_valid   (error_valid),
    .err_live    (error_live),
    .err_e       (error_e),
    .err_y       (error_y),
    .err_z       (error_z),
    .adapt_hold  (adapt_hold)
  );

  // --------------------------------------------------------------------------
  // Detector and lock
  // --------------------------------------------------------------------------

  rdc_viterbi u_viterbi (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .scan_en  (scan_en),
    .in_valid (eq_valid),
    .in_live  (eq_live),
    .in_d     (eq_d),
    .dm_bits  (dm_bits),
    .dm_valid (dm_valid)
  );

  rdc_lock_detect u_lock_detect (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .scan_en  (scan_en),
    .in_valid (error_valid),
    .in_live  (error_live),
    .in_e     (error_e),
    .in_y     (error_y),
    .in_z     (error_z),
    .err_thr  (err_thr),
    .sig_thr  (sig_thr),
    .dm_sync  (dm_sync),
    .sig_low  (sig_low),
    .err_avg  (err_avg),
    .sig_avg  (sig_avg),
    .out_avg  (out_avg)
  );

  // --------------------------------------------------------------------------
  // Control interface
  // --------------------------------------------------------------------------

  rdc_regs u_regs (
    .pclk         (pclk),
    .rst_n        (pclk_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .timeout      (timeout),
    .xfer_start   (xfer_start),
    .xfer_write   (xfer_write),
    .xfer_addr    (xfer_addr),
    .xfer_wdata   (xfer_wdata),
    .xfer_done    (xfer_done),
    .xfer_error   (xfer_error),
    .xfer_rdata   (xfer_rdata),
    .stat_clk_run (stat_clk_run),
    .stat_clk_rst (stat_clk_rst),
    .stat_pending (stat_pending),
    .stat_valid   (stat_valid)
  );

  rdc_cfg_cdc #(
    .N_TAPS (N_TAPS)
  ) u_cfg_cdc (
    .pclk              (pclk),
    .pclk_rst_n        (pclk_rst_n),
    .clk_rst_in_pclk_n (clk_rst_in_pclk_n),
    .timeout           (timeout),
    .xfer_start        (xfer_start),
    .xfer_write        (xfer_write),
    .xfer_addr         (xfer_addr),
    .xfer_wdata        (xfer_wdata),
    .xfer_done         (xfer_done),
    .xfer_error        (xfer_error),
    .xfer_rdata        (xfer_rdata),
    .stat_clk_run      (stat_clk_run),
    .stat_clk_rst      (stat_clk_rst),
    .stat_pending      (stat_pending),
    .stat_valid        (stat_valid),
    .clk               (clk),
    .clk_rst_n         (clk_rst_n),
    .pclk_rst_in_clk_n (pclk_rst_in_clk_n),
    .scan_en           (scan_en),
    .adapt_en          (adapt_en),
    .loop_en           (loop_en),
    .gain_c            (gain_c),
    .gain_a            (gain_a),
    .gain_b            (gain_b),
    .delay_c           (delay_c),
    .delay_a           (delay_a),
    .delay_b           (delay_b),
    .delay_write_c     (delay_write_c),
    .delay_write_a     (delay_write_a),
    .delay_write_b     (delay_write_b),
    .step_c            (step_c),
    .step_e            (step_e),
    .loop_kp           (loop_kp),
    .loop_ki           (loop_ki),
    .freq_nom          (freq_nom),
    .err_thr           (err_thr),
    .sig_thr           (sig_thr),
    .coef_write        (coef_write),
    .coef_index        (coef_index),
    .coef_wdata        (coef_wdata),
    .coef_rdata_c      (coef_rdata_c),
    .coef_rdata_e      (coef_rdata_e),
    .stat_lock         (dm_sync),
    .stat_live         (error_live),
    .stat_adapt_hold   (adapt_hold),
    .stat_write_gate   (write_gate),
    .stat_filled_c     (filled_c),
    .stat_filled_a     (filled_a),
    .stat_filled_b     (filled_b),
    .stat_err_avg      (err_avg),
    .stat_sig_avg      (sig_avg),
    .stat_out_avg      (out_avg),
    .stat_freq         (fe_freq)
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // Chains are stitched in the layout, which drives these ports
  assign scan_out      = '0;
  assign scan_en_out   = scan_en;
  assign test_mode_out = test_mode;

endmodule
