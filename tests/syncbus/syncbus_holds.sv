// ============================================================================
// syncbus_holds.sv  Write-gate holds of one instance against the specification
// ============================================================================

`timescale 1ns/1ps

module syncbus_holds #(
  parameter string NAME = "unit"
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         armed,
  input  logic         gate_out,
  input  logic         fe_valid,
  input  logic [15:0]  fe_freq,
  input  logic [23:0]  integ,
  input  logic [99:0]  coefs,
  input  int           gate_load,
  output int           errors
);

  // Edges the state gets to move again once a hold has ended
  localparam int LOOP_RESUME  = 16;
  localparam int ADAPT_RESUME = 64;

  // --------------------------------------------------------------------------
  // Model of the holds, from the port sync_out[23]
  // --------------------------------------------------------------------------

  // Each figure is the value after the last rising edge T. gate_seen holds
  // sync_out[23] after edges T, T-1 and T-2, valid_seen fe_valid as sampled
  // at those edges, so wg after T is gate_seen[2].
  logic [2:0] gate_seen;
  logic [2:0] valid_seen;
  logic       wg;
  int         loop_count;
  int         adapt_count;
  logic [1:0] adapt_held;
  logic       loop_held;
  logic       valid_now;

  logic [15:0] freq_last;
  logic [23:0] integ_last;
  logic [99:0] coefs_last;

  int loop_wait;
  int adapt_wait;

  // Figures for the summary
  int gate_episodes;
  int loop_held_edges;
  int adapt_held_edges;
  int loop_resumed;
  int adapt_resumed;
  int loop_cut;
  int adapt_cut;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime, NAME, message);
    end
  endfunction

  initial begin
    errors           = 0;
    gate_episodes    = 0;
    loop_held_edges  = 0;
    adapt_held_edges = 0;
    loop_resumed     = 0;
    adapt_resumed    = 0;
    loop_cut         = 0;
    adapt_cut        = 0;
  end

  always @(posedge clk) begin
    valid_now = fe_valid;
  end

  always @(negedge clk or negedge rst_n) begin
    logic loop_hold;
    logic adapt_hold;
    logic coefs_moved;
    logic loop_moved;
    if (!rst_n) begin
      gate_seen   <= '0;
      valid_seen  <= '0;
      wg          <= 1'b0;
      loop_count  <= 0;
      adapt_count <= 0;
      adapt_held  <= '0;
      loop_held   <= 1'b0;
      loop_wait   <= 0;
      adapt_wait  <= 0;
    end else begin

      // Holds as read at edge T, from the state after edge T-1
      loop_hold  = wg | (loop_count != 0);
      adapt_hold = wg | (adapt_count != 0);
      loop_moved  = (integ !== integ_last) || (fe_freq !== freq_last);
      coefs_moved = (coefs !== coefs_last);

      if (armed) begin

        // Frozen while held. An accumulator loads two edges after the error
        // stage read the hold.
        if (loop_hold) begin
          loop_held_edges++;
          if (loop_moved) begin
            fail($sformatf("timing loop moved while held: integ %h to %h, fe_freq %h to %h",
                           integ_last, integ, freq_last, fe_freq));
          end
        end
        if (adapt_held[1]) begin
          adapt_held_edges++;
          if (coefs_moved) begin
            fail("a coefficient accumulator moved while adaptation held for the write gate");
          end
        end

        // Moving again after the hold
        if (loop_wait > 0) begin
          if (loop_hold) begin
            loop_cut++;
            loop_wait <= 0;
          end else if (loop_moved) begin
            loop_resumed++;
            loop_wait <= 0;
          end else if (loop_wait == 1) begin
            fail($sformatf("timing loop still at integ %h %0d edges after its hold ended", integ, LOOP_RESUME));
            loop_wait <= 0;
          end else begin
            loop_wait <= loop_wait - 1;
          end
        end else if (loop_held && !loop_hold) begin
          if (loop_moved) begin
            loop_resumed++;
          end else begin
            loop_wait <= LOOP_RESUME;
          end
        end

        if (adapt_wait > 0) begin
          if (adapt_held[1]) begin
            adapt_cut++;
            adapt_wait <= 0;
          end else if (coefs_moved) begin
            adapt_resumed++;
            adapt_wait <= 0;
          end else if (adapt_wait == 1) begin
            fail($sformatf("no coefficient moved in %0d edges after the adaptation hold ended", ADAPT_RESUME));
            adapt_wait <= 0;
          end else begin
            adapt_wait <= adapt_wait - 1;
          end
        end else if (adapt_held[1] && !adapt_held[0]) begin
          adapt_wait <= ADAPT_RESUME + 2;
        end
      end

      // State after edge T
      if (gate_seen[1] && !gate_seen[2]) begin
        gate_episodes++;
      end
      gate_seen   <= {gate_seen[1:0], gate_out};
      valid_seen  <= {valid_seen[1:0], valid_now};
      wg          <= gate_seen[1];
      loop_count  <= wg ? 4 : (loop_count != 0) ? loop_count - 1 : 0;
      adapt_count <= wg ? gate_load : (valid_seen[1] && adapt_count != 0) ? adapt_count - 1 : adapt_count;
      adapt_held  <= {adapt_held[0], adapt_hold};
      loop_held   <= loop_hold;
    end
    freq_last  <= fe_freq;
    integ_last <= integ;
    coefs_last <= coefs;
  end

  function automatic void report();
    $display("%s: %0d gate episodes, loop held %0d edges and moved again after %0d holds (%0d cut short by the next gate), adaptation held %0d edges and moved again after %0d holds (%0d cut short)",
             NAME, gate_episodes, loop_held_edges, loop_resumed, loop_cut, adapt_held_edges, adapt_resumed, adapt_cut);
  endfunction

endmodule
