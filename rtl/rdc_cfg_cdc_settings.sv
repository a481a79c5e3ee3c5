// ============================================================================
// rdc_cfg_cdc_settings.sv  Sample-domain settings and coefficient bus
// ============================================================================

module rdc_cfg_cdc_settings #(
  parameter int N_TAPS = 17
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        access,
  input  logic        op_write,
  input  logic [11:2] op_address,
  input  logic [15:0] op_data,
  output logic [16:0] read_value,
  output logic        adapt_en,
  output logic        loop_en,
  output logic [9:0]  gain_c,
  output logic [9:0]  gain_a,
  output logic [9:0]  gain_b,
  output logic [12:0] delay_c,
  output logic [12:0] delay_a,
  output logic [12:0] delay_b,
  output logic        delay_write_c,
  output logic        delay_write_a,
  output logic        delay_write_b,
  output logic [3:0]  step_c,
  output logic [3:0]  step_e,
  output logic [3:0]  loop_kp,
  output logic [3:0]  loop_ki,
  output logic [15:0] freq_nom,
  output logic [15:0] err_thr,
  output logic [15:0] sig_thr,
  output logic        coef_write,
  output logic [6:0]  coef_index,
  output logic [11:0] coef_wdata,
  input  logic [11:0] coef_rdata_c,
  input  logic [11:0] coef_rdata_e,
  input  logic        stat_lock,
  input  logic        stat_live,
  input  logic        stat_adapt_hold,
  input  logic        stat_write_gate,
  input  logic        stat_filled_c,
  input  logic        stat_filled_a,
  input  logic        stat_filled_b,
  input  logic [15:0] stat_err_avg,
  input  logic [15:0] stat_sig_avg,
  input  logic [15:0] stat_out_avg,
  input  logic [15:0] stat_freq
);

  localparam logic [11:0] ADDR_CTRL     = 12'h100;
  localparam logic [11:0] ADDR_GAIN_C   = 12'h104;
  localparam logic [11:0] ADDR_GAIN_A   = 12'h108;
  localparam logic [11:0] ADDR_GAIN_B   = 12'h10C;
  localparam logic [11:0] ADDR_DELAY_C  = 12'h110;
  localparam logic [11:0] ADDR_DELAY_A  = 12'h114;
  localparam logic [11:0] ADDR_DELAY_B  = 12'h118;
  localparam logic [11:0] ADDR_STEP     = 12'h11C;
  localparam logic [11:0] ADDR_LOOP     = 12'h120;
  localparam logic [11:0] ADDR_FREQ_NOM = 12'h124;
  localparam logic [11:0] ADDR_ERR_THR  = 12'h128;
  localparam logic [11:0] ADDR_SIG_THR  = 12'h12C;
  localparam logic [11:0] ADDR_SSTAT    = 12'h130;
  localparam logic [11:0] ADDR_ERR_AVG  = 12'h134;
  localparam logic [11:0] ADDR_SIG_AVG  = 12'h138;
  localparam logic [11:0] ADDR_OUT_AVG  = 12'h13C;
  localparam logic [11:0] ADDR_FREQ     = 12'h140;

  localparam logic [12:0] DELAY_LIMIT     = 13'd4096;
  localparam logic [5:0]  CANCELLER_TAPS  = 6'(N_TAPS);
  localparam logic [5:0]  EQUALIZER_TAPS  = 6'd11;

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------

  logic [11:0] address;
  logic        write_strobe;
  logic [1:0]  coef_filter;
  logic [4:0]  coef_tap;
  logic        coef_mapped;

  assign address      = {op_address, 2'b00};
  assign write_strobe = access & op_write;
  assign coef_filter  = address[8:7];
  assign coef_tap     = address[6:2];

  always_comb begin
    coef_mapped = 1'b0;
    if (address[11:9] == 3'b001) begin
      case (coef_filter)
        2'd0, 2'd1: begin
          coef_mapped = ({1'b0, coef_tap} < CANCELLER_TAPS);
        end
        2'd2: begin
          coef_mapped = ({1'b0, coef_tap} < EQUALIZER_TAPS);
        end
        default: begin
          coef_mapped = 1'b0;
        end
      endcase
    end
  end

  logic write_ctrl;
  logic write_gain_c;
  logic write_gain_a;
  logic write_gain_b;
  logic write_delay_c;
  logic write_delay_a;
  logic write_delay_b;
  logic write_step;
  logic write_loop;
  logic write_freq_nom;
  logic write_err_thr;
  logic write_sig_thr;

  assign write_ctrl     = write_strobe & (address == ADDR_CTRL);
  assign write_gain_c   = write_strobe & (address == ADDR_GAIN_C);
  assign write_gain_a   = write_strobe & (address == ADDR_GAIN_A);
  assign write_gain_b   = write_strobe & (address == ADDR_GAIN_B);
  assign write_delay_c  = write_strobe & (address == ADDR_DELAY_C);
  assign write_delay_a  = write_strobe & (address == ADDR_DELAY_A);
  assign write_delay_b  = write_strobe & (address == ADDR_DELAY_B);
  assign write_step     = write_strobe & (address == ADDR_STEP);
  assign write_loop     = write_strobe & (address == ADDR_LOOP);
  assign write_freq_nom = write_strobe & (address == ADDR_FREQ_NOM);
  assign write_err_thr  = write_strobe & (address == ADDR_ERR_THR);
  assign write_sig_thr  = write_strobe & (address == ADDR_SIG_THR);

  // Delays over 4,096 are stored as 4,096
  logic [12:0] delay_value;

  assign delay_value = (op_data[12:0] > DELAY_LIMIT) ? DELAY_LIMIT : op_data[12:0];

  // --------------------------------------------------------------------------
  // CTRL
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adapt_en <= 1'b0;
      loop_en  <= 1'b0;
    end else if (write_ctrl) begin
      adapt_en <= op_data[0];
      loop_en  <= op_data[1];
    end
  end

  // --------------------------------------------------------------------------
  // Gains
  // --------------------------------------------------------------------------

  logic gain_c_clk;
  logic gain_a_clk;
  logic gain_b_clk;

  clock_gate u_gain_c_gate (
    .clk       (clk),
    .enable    (write_gain_c),
    .scan_en   (scan_en),
    .gated_clk (gain_c_clk)
  );

  clock_gate u_gain_a_gate (
    .clk       (clk),
    .enable    (write_gain_a),
    .scan_en   (scan_en),
    .gated_clk (gain_a_clk)
  );

  clock_gate u_gain_b_gate (
    .clk       (clk),
    .enable    (write_gain_b),
    .scan_en   (scan_en),
    .gated_clk (gain_b_clk)
  );

  always_ff @(posedge gain_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_c <= 10'h100;
    end else begin
      gain_c <= op_data[9:0];
    end
  end

  always_ff @(posedge gain_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_a <= 10'h100;
    end else begin
      gain_a <= op_data[9:0];
    end
  end

  always_ff @(posedge gain_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain_b <= 10'h100;
    end else begin
      gain_b <= op_data[9:0];
    end
  end

  // --------------------------------------------------------------------------
  // Delays
  // --------------------------------------------------------------------------

  logic delay_c_clk;
  logic delay_a_clk;
  logic delay_b_clk;

  clock_gate u_delay_c_gate (
    .clk       (clk),
    .enable    (write_delay_c),
    .scan_en   (scan_en),
    .gated_clk (delay_c_clk)
  );

  clock_gate u_delay_a_gate (
    .clk       (clk),
    .enable    (write_delay_a),
    .scan_en   (scan_en),
    .gated_clk (delay_a_clk)
  );

  clock_gate u_delay_b_gate (
    .clk       (clk),
    .enable    (write_delay_b),
    .scan_en   (scan_en),
    .gated_clk (delay_b_clk)
  );

  always_ff @(posedge delay_c_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_c <= '0;
    end else begin
      delay_c <= delay_value;
    end
  end

  always_ff @(posedge delay_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_a <= '0;
    end else begin
      delay_a <= delay_value;
    end
  end

  always_ff @(posedge delay_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_b <= '0;
    end else begin
      delay_b <= delay_value;
    end
  end

  // Every write restarts the fill, even with an unchanged value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_write_c <= 1'b0;
      delay_write_a <= 1'b0;
      delay_write_b <= 1'b0;
    end else begin
      delay_write_c <= write_delay_c;
      delay_write_a <= write_delay_a;
      delay_write_b <= write_delay_b;
    end
  end

  // --------------------------------------------------------------------------
  // Steps and loop gains
  // --------------------------------------------------------------------------

  logic step_clk;
  logic loop_clk;

  clock_gate u_step_gate (
    .clk       (clk),
    .enable    (write_step),
    .scan_en   (scan_en),
    .gated_clk (step_clk)
  );

  clock_gate u_loop_gate (
    .clk       (clk),
    .enable    (write_loop),
    .scan_en   (scan_en),
    .gated_clk (loop_clk)
  );

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_c <= 4'h8;
      step_e <= 4'h8;
    end else begin
      step_c <= op_data[3:0];
      step_e <= op_data[7:4];
    end
  end

  always_ff @(posedge loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_kp <= 4'h0;
      loop_ki <= 4'h9;
    end else begin
      loop_kp <= op_data[3:0];
      loop_ki <= op_data[7:4];
    end
  end

  // --------------------------------------------------------------------------
  // Frequency and thresholds
  // --------------------------------------------------------------------------

  logic freq_nom_clk;
  logic err_thr_clk;
  logic sig_thr_clk;

  clock_gate u_freq_nom_gate (
    .clk       (clk),
    .enable    (write_freq_nom),
    .scan_en   (scan_en),
    .gated_clk (freq_nom_clk)
  );

  clock_gate u_err_thr_gate (
    .clk       (clk),
    .enable    (write_err_thr),
    .scan_en   (scan_en),
    .gated_clk (err_thr_clk)
  );

  clock_gate u_sig_thr_gate (
    .clk       (clk),
    .enable    (write_sig_thr),
    .scan_en   (scan_en),
    .gated_clk (sig_thr_clk)
  );

  always_ff @(posedge freq_nom_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq_nom <= 16'h8000;
    end else begin
      freq_nom <= op_data;
    end
  end

  always_ff @(posedge err_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      err_thr <= 16'h0400;
    end else begin
      err_thr <= op_data;
    end
  end

  always_ff @(posedge sig_thr_clk or negedge rst_n) begin
    if (!rst_n) begin
      sig_thr <= 16'h0800;
    end else begin
      sig_thr <= op_data;
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient bus
  // --------------------------------------------------------------------------

  logic coef_load;
  logic coef_clk;

  assign coef_load = access & coef_mapped;

  clock_gate u_coef_gate (
    .clk       (clk),
    .enable    (coef_load),
    .scan_en   (scan_en),
    .gated_clk (coef_clk)
  );

  always_ff @(posedge coef_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_index <= '0;
      coef_wdata <= '0;
    end else begin
      coef_index <= {coef_filter, coef_tap};
      coef_wdata <= op_data[11:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
    end else begin
      coef_write <= coef_load & op_write;
    end
  end

  // --------------------------------------------------------------------------
  // Read value
  // --------------------------------------------------------------------------

  // Bit 16 fills bits 31:16 of the APB word, so coefficients are sign-extended
  logic [11:0] coef_read;

  assign coef_read = (coef_filter == 2'd2) ? coef_rdata_e : coef_rdata_c;

  always_comb begin
    read_value = '0;
    case (address)
      ADDR_CTRL: begin
        read_value[1:0] = {loop_en, adapt_en};
      end
      ADDR_GAIN_C: begin
        read_value[9:0] = gain_c;
      end
      ADDR_GAIN_A: begin
        read_value[9:0] = gain_a;
      end
      ADDR_GAIN_B: begin
        read_value[9:0] = gain_b;
      end
      ADDR_DELAY_C: begin
        read_value[12:0] = delay_c;
      end
      ADDR_DELAY_A: begin
        read_value[12:0] = delay_a;
      end
      ADDR_DELAY_B: begin
        read_value[12:0] = delay_b;
      end
      ADDR_STEP: begin
        read_value[7:0] = {step_e, step_c};
      end
      ADDR_LOOP: begin
        read_value[7:0] = {loop_ki, loop_kp};
      end
      ADDR_FREQ_NOM: begin
        read_value[15:0] = freq_nom;
      end
      ADDR_ERR_THR: begin
        read_value[15:0] = err_thr;
      end
      ADDR_SIG_THR: begin
        read_value[15:0] = sig_thr;
      end
      ADDR_SSTAT: begin
        read_value[6:0] = {stat_filled_b, stat_filled_a, stat_filled_c, stat_write_gate,
                           stat_adapt_hold, stat_live, stat_lock};
      end
      ADDR_ERR_AVG: begin
        read_value[15:0] = stat_err_avg;
      end
      ADDR_SIG_AVG: begin
        read_value[15:0] = stat_sig_avg;
      end
      ADDR_OUT_AVG: begin
        read_value[15:0] = stat_out_avg;
      end
      ADDR_FREQ: begin
        read_value[15:0] = stat_freq;
      end
      default: begin
        if (coef_mapped) begin
          read_value = {{5{coef_read[11]}}, coef_read};
        end
      end
    endcase
  end

endmodule
