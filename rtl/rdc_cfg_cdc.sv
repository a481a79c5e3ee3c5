// ============================================================================
// rdc_cfg_cdc.sv  Handshake to the sample domain and its settings
// ============================================================================

module rdc_cfg_cdc #(
  parameter int N_TAPS = 17
) (
  // pclk side
  input  logic        pclk,
  input  logic        pclk_rst_n,
  input  logic        clk_rst_in_pclk_n,
  input  logic [7:0]  timeout,
  input  logic        xfer_start,
  input  logic        xfer_write,
  // Only word addresses and the low half of the data reach the sample domain
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] xfer_addr,
  input  logic [31:0] xfer_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        xfer_done,
  output logic        xfer_error,
  output logic [31:0] xfer_rdata,
  output logic        stat_clk_run,
  output logic        stat_clk_rst,
  output logic        stat_pending,
  output logic        stat_valid,

  // clk side
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        pclk_rst_in_clk_n,
  input  logic        scan_en,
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

  // Flags that cross between the two sides
  logic        request;
  logic        acknowledge;
  logic        clk_ready;
  logic        run_toggle;

  // Words that cross, each held while its flag says so
  logic        held_write;
  logic [11:2] held_address;
  logic [15:0] held_data;
  logic [16:0] read_data;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Acknowledge synchronizer
  // --------------------------------------------------------------------------

  // Starts at 1 after presetn, so no request is raised before the clk side
  // has shown its acknowledge low.
  logic acknowledge_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // clk reset flag synchronizer
  // --------------------------------------------------------------------------

  // The flag falls with rst_n at no particular pclk edge, so every pclk use
  // takes this copy. After presetn the copy shows clk in reset until it holds
  // its first sample, two edges later, and stat_valid holds every access off
  // until then.
  logic       clk_rst_seen_n;
  logic [1:0] settle;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_clk_reset_seen_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (clk_rst_in_pclk_n),
    .q     (clk_rst_seen_n)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign stat_valid = settle[1];

  // --------------------------------------------------------------------------
  // clk side ready synchronizer
  // --------------------------------------------------------------------------

  // Low after presetn until the clk side has taken that reset, so no request
  // is raised and the held words stay as they are until then (review of the
  // 5.3 double execution).
  logic clk_ready_sync;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_clk_ready_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (clk_ready),
    .q     (clk_ready_sync)
  );

  // --------------------------------------------------------------------------
  // Access control
  // --------------------------------------------------------------------------

  logic       pending;
  logic       owed;
  logic       prepared;
  logic       waiting;
  logic [7:0] wait_count;
  logic [7:0] wait_next;
  logic       refused;
  logic       accepted;
  logic       active;
  logic       request_start;
  logic       acknowledged;
  logic       expired;
  logic       capture;
  logic       timed_out;

  assign stat_clk_rst  = ~clk_rst_seen_n;
  assign stat_pending  = pending;

  assign refused       = xfer_start & (stat_clk_rst | pending);
  assign accepted      = xfer_start & ~refused;
  assign active        = accepted | waiting;
  assign request_start = (active | owed) & ~request & ~prepared & ~acknowledge_sync & ~stat_clk_rst
                       & clk_ready_sync;
  assign acknowledged  = request & acknowledge_sync;
  assign wait_next     = wait_count + 8'd1;
  assign expired       = (wait_next >= timeout);
  assign capture       = active & acknowledged;
  assign timed_out     = active & ~stat_clk_rst & ~acknowledged & expired;

  // The request rises one edge after its words are held, and both flags are
  // cleared only at a pclk edge. A presetn that reaches any flop before the
  // edge that holds the words has reached every flop by the next edge, so a
  // request is never raised over words that the reset has touched (review L3).
  logic request_clear;

  assign request_clear = ~pclk_rst_n | stat_clk_rst;

  always_ff @(posedge pclk) begin
    if (request_clear) begin
      prepared <= 1'b0;
    end else begin
      prepared <= request_start;
    end
  end

  always_ff @(posedge pclk) begin
    if (request_clear) begin
      request <= 1'b0;
    end else if (prepared) begin
      request <= 1'b1;
    end else if (acknowledged) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      waiting    <= 1'b0;
      wait_count <= '0;
      xfer_done  <= 1'b0;
      xfer_error <= 1'b0;
    end else begin
      xfer_done  <= 1'b0;
      xfer_error <= 1'b0;
      waiting    <= 1'b0;
      wait_count <= '0;
      if (refused) begin
        xfer_done  <= 1'b1;
        xfer_error <= 1'b1;
      end else if (active) begin
        if (stat_clk_rst) begin
          xfer_done  <= 1'b1;
          xfer_error <= 1'b1;
        end else if (acknowledged) begin
          xfer_done  <= 1'b1;
        end else if (expired) begin
          xfer_done  <= 1'b1;
          xfer_error <= 1'b1;
        end else begin
          waiting    <= 1'b1;
          wait_count <= wait_next;
        end
      end
    end
  end

  // A request that timed out before it could be raised, because the last
  // handshake had not returned to idle, is still owed and is raised later.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      owed <= 1'b0;
    end else if (stat_clk_rst || request_start) begin
      owed <= 1'b0;
    end else if (timed_out && !request && !prepared) begin
      owed <= 1'b1;
    end
  end

  // PENDING lasts until the timed-out request has been raised and its
  // acknowledge has come and gone.
  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      pending <= 1'b0;
    end else if (timed_out) begin
      pending <= 1'b1;
    end else if (stat_clk_rst || (!request && !prepared && !acknowledge_sync && !owed)) begin
      pending <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Access words
  // --------------------------------------------------------------------------

  // Staged for an owed request, which is raised after the APB access ended
  logic        staged_clk;
  logic        staged_write;
  logic [11:2] staged_address;
  logic [15:0] staged_data;

  clock_gate u_staged_gate (
    .clk       (pclk),
    .enable    (accepted),
    .scan_en   (scan_en),
    .gated_clk (staged_clk)
  );

  always_ff @(posedge staged_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      staged_write   <= 1'b0;
      staged_address <= '0;
      staged_data    <= '0;
    end else begin
      staged_write   <= xfer_write;
      staged_address <= xfer_addr[11:2];
      staged_data    <= xfer_wdata[15:0];
    end
  end

  // --------------------------------------------------------------------------
  // Held request words
  // --------------------------------------------------------------------------

  logic held_clk;

  clock_gate u_held_gate (
    .clk       (pclk),
    .enable    (request_start),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  // Never reset, so that a presetn leaves an accepted request's words intact
  always_ff @(posedge held_clk) begin
    if (xfer_start) begin
      held_write   <= xfer_write;
      held_address <= xfer_addr[11:2];
      held_data    <= xfer_wdata[15:0];
    end else begin
      held_write   <= staged_write;
      held_address <= staged_address;
      held_data    <= staged_data;
    end
  end

  // --------------------------------------------------------------------------
  // Read data copy
  // --------------------------------------------------------------------------

  logic        read_clk;
  logic [16:0] read_copy;

  clock_gate u_read_gate (
    .clk       (pclk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      read_copy <= '0;
    end else begin
      read_copy <= read_data;
    end
  end

  assign xfer_rdata = {{15{read_copy[16]}}, read_copy};

  // --------------------------------------------------------------------------
  // Clock running
  // --------------------------------------------------------------------------

  logic       run_toggle_sync;
  logic       run_toggle_last;
  logic [5:0] run_idle;

  sync_2ff u_run_sync (
    .clk   (pclk),
    .rst_n (pclk_rst_n),
    .d     (run_toggle),
    .q     (run_toggle_sync)
  );

  always_ff @(posedge pclk or negedge pclk_rst_n) begin
    if (!pclk_rst_n) begin
      run_toggle_last <= 1'b0;
      run_idle        <= '0;
      stat_clk_run    <= 1'b0;
    end else begin
      run_toggle_last <= run_toggle_sync;
      if (run_toggle_sync != run_toggle_last) begin
        run_idle     <= '0;
        stat_clk_run <= 1'b1;
      end else if (run_idle == 6'd63) begin
        stat_clk_run <= 1'b0;
      end else begin
        run_idle <= run_idle + 6'd1;
      end
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Request synchronizer
  // --------------------------------------------------------------------------

  logic request_sync;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // --------------------------------------------------------------------------
  // presetn flag synchronizer
  // --------------------------------------------------------------------------

  // The flag falls with presetn at no particular clk edge, so every clk use
  // takes this copy. After rst_n it shows pclk in reset until it holds its
  // first sample, at the same edge as the request synchronizer.
  logic pclk_rst_seen_n;

  sync_2ff #(
    .RESET_VALUE (1'b0)
  ) u_pclk_reset_seen_sync (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pclk_rst_in_clk_n),
    .q     (pclk_rst_seen_n)
  );

  // --------------------------------------------------------------------------
  // Handshake state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_ACKNOWLEDGE
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic        armed;
  logic        request_low_seen;
  logic        abandoned;
  logic        accept;
  logic        execute_done;
  logic        release_done;
  logic        op_write;
  logic [11:2] op_address;
  logic [15:0] op_data;
  logic        op_long;

  // A request is taken only after the line has been seen low since the last
  // one and since either reset, because with pclk stopped a served or dropped
  // request can stay raised (review D2, D3).
  assign accept       = (state == STATE_IDLE) & request_sync & pclk_rst_seen_n & request_low_seen;

  // A coefficient read holds coef_index for 4 cycles before it samples
  assign op_long      = ~op_write & (op_address[11:9] == 3'b001);
  assign execute_done = (state == STATE_EXECUTE) & (~op_long | (step == 3'd4));
  assign release_done = (state == STATE_ACKNOWLEDGE) & (armed | ~request_sync);

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      state <= STATE_IDLE;
      step  <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          step <= '0;
          if (accept) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          step <= step + 3'd1;
          if (execute_done) begin
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_ACKNOWLEDGE: begin
          step <= '0;
          if (release_done) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_low_seen <= 1'b0;
    end else if (accept || !pclk_rst_seen_n) begin
      request_low_seen <= 1'b0;
    end else if (!request_sync) begin
      request_low_seen <= 1'b1;
    end
  end

  // The acknowledge is released once the request has been seen low since it
  // was taken. The pclk reset flag counts as low, because that reset drops the
  // request, and the line may have fallen and risen again while clk was
  // stopped, which would otherwise hold the acknowledge state for ever.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      armed <= 1'b0;
    end else if (accept) begin
      armed <= 1'b0;
    end else if (!request_sync || !pclk_rst_seen_n) begin
      armed <= 1'b1;
    end
  end

  // A request taken before a presetn still completes, but its acknowledge
  // stays low, so that no later request can take it for its own.
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      abandoned <= 1'b0;
    end else if (accept) begin
      abandoned <= 1'b0;
    end else if (!pclk_rst_seen_n) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      acknowledge <= 1'b0;
    end else if (!pclk_rst_seen_n || release_done) begin
      acknowledge <= 1'b0;
    end else if (execute_done) begin
      acknowledge <= ~abandoned;
    end
  end

  // --------------------------------------------------------------------------
  // Ready flag
  // --------------------------------------------------------------------------

  // Cleared with presetn, even while clk is stopped, and set again only once
  // the presetn copy has shown the reset and released it. Its own reset joins
  // rst_n, whose flop feeds it.
  logic ready_rst_n;

  assign ready_rst_n = pclk_rst_in_clk_n & clk_rst_n;

  always_ff @(posedge clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= pclk_rst_seen_n;
    end
  end

  // --------------------------------------------------------------------------
  // Request words taken on accept
  // --------------------------------------------------------------------------

  logic op_clk;

  clock_gate u_op_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (op_clk)
  );

  always_ff @(posedge op_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      op_write   <= 1'b0;
      op_address <= '0;
      op_data    <= '0;
    end else begin
      op_write   <= held_write;
      op_address <= held_address;
      op_data    <= held_data;
    end
  end

  // --------------------------------------------------------------------------
  // Settings and read data
  // --------------------------------------------------------------------------

  logic        access;
  logic [16:0] read_value;
  logic        read_data_clk;

  assign access = (state == STATE_EXECUTE) & (step == 3'd0);

  rdc_cfg_cdc_settings #(
    .N_TAPS (N_TAPS)
  ) u_settings (
    .clk             (clk),
    .rst_n           (clk_rst_n),
    .scan_en         (scan_en),
    .access          (access),
    .op_write        (op_write),
    .op_address      (op_address),
    .op_data         (op_data),
    .read_value      (read_value),
    .adapt_en        (adapt_en),
    .loop_en         (loop_en),
    .gain_c          (gain_c),
    .gain_a          (gain_a),
    .gain_b          (gain_b),
    .delay_c         (delay_c),
    .delay_a         (delay_a),
    .delay_b         (delay_b),
    .delay_write_c   (delay_write_c),
    .delay_write_a   (delay_write_a),
    .delay_write_b   (delay_write_b),
    .step_c          (step_c),
    .step_e          (step_e),
    .loop_kp         (loop_kp),
    .loop_ki         (loop_ki),
    .freq_nom        (freq_nom),
    .err_thr         (err_thr),
    .sig_thr         (sig_thr),
    .coef_write      (coef_write),
    .coef_index      (coef_index),
    .coef_wdata      (coef_wdata),
    .coef_rdata_c    (coef_rdata_c),
    .coef_rdata_e    (coef_rdata_e),
    .stat_lock       (stat_lock),
    .stat_live       (stat_live),
    .stat_adapt_hold (stat_adapt_hold),
    .stat_write_gate (stat_write_gate),
    .stat_filled_c   (stat_filled_c),
    .stat_filled_a   (stat_filled_a),
    .stat_filled_b   (stat_filled_b),
    .stat_err_avg    (stat_err_avg),
    .stat_sig_avg    (stat_sig_avg),
    .stat_out_avg    (stat_out_avg),
    .stat_freq       (stat_freq)
  );

  clock_gate u_read_data_gate (
    .clk       (clk),
    .enable    (execute_done),
    .scan_en   (scan_en),
    .gated_clk (read_data_clk)
  );

  // Loaded with the acknowledge and held until the next request is taken.
  // Never reset, because the pclk side sees a rst_n two edges late and may
  // still take an acknowledge that was raised before it.
  always_ff @(posedge read_data_clk) begin
    read_data <= op_write ? '0 : read_value;
  end

  // --------------------------------------------------------------------------
  // Clock running flag
  // --------------------------------------------------------------------------

  logic [2:0] run_count;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      run_count  <= '0;
      run_toggle <= 1'b0;
    end else begin
      run_count <= run_count + 3'd1;
      if (run_count == 3'd7) begin
        run_toggle <= ~run_toggle;
      end
    end
  end

endmodule
