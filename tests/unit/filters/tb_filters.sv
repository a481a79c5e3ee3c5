// ============================================================================
// tb_filters.sv  Unit bench of the canceller and equalizer
// ============================================================================
`timescale 1ns/1ps

module tb_filters;

  parameter int N_TAPS        = 17;
  parameter int SEED          = 1;
  parameter int RANDOM_CYCLES = 40000;
  parameter int PULSE_FLAGS   = 0;

  localparam int CENTER_DELAY = (N_TAPS - 1) / 2;
  localparam int MAX_EDGES    = RANDOM_CYCLES + 2000;
  localparam int EQ_TAPS      = 11;
  localparam int P_LOOP       = 40;

  // --------------------------------------------------------------------------
  // Clock, stimulus registers and units
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n      = 1'b1;
  logic        in_valid   = 1'b0;
  logic        in_live    = 1'b0;
  logic [15:0] in_a       = '0;
  logic [15:0] in_b       = '0;
  logic [15:0] in_c       = '0;
  logic [3:0]  step_c     = '0;
  logic [3:0]  step_e     = '0;
  logic        err_upd    = 1'b0;
  logic [1:0]  err_sign0  = '0;
  logic [1:0]  err_sign1  = '0;
  logic        coef_write = 1'b0;
  logic [6:0]  coef_index = '0;
  logic [11:0] coef_wdata = '0;

  logic        cancel_valid;
  logic        cancel_live;
  logic [19:0] cancel_z;
  logic [11:0] rdata_c;
  logic        eq_valid;
  logic        eq_live;
  logic [19:0] eq_y;
  logic [11:0] eq_d;
  logic [19:0] eq_z;
  logic [11:0] rdata_e;

  rdc_canceller #(.N_TAPS(N_TAPS)) u_canceller (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(in_valid), .in_live(in_live), .in_c(in_c), .in_a(in_a), .in_b(in_b),
    .step(step_c), .err_upd(err_upd), .err_sign0(err_sign0), .err_sign1(err_sign1),
    .coef_write(coef_write), .coef_index(coef_index), .coef_wdata(coef_wdata), .coef_rdata(rdata_c),
    .out_valid(cancel_valid), .out_live(cancel_live), .out_z(cancel_z)
  );

  rdc_equalizer u_equalizer (
    .clk(clk), .rst_n(rst_n), .scan_en(1'b0),
    .in_valid(cancel_valid), .in_live(cancel_live), .in_z(cancel_z),
    .step(step_e), .err_upd(err_upd), .err_sign0(err_sign0), .err_sign1(err_sign1),
    .coef_write(coef_write), .coef_index(coef_index), .coef_wdata(coef_wdata), .coef_rdata(rdata_e),
    .out_valid(eq_valid), .out_live(eq_live), .out_y(eq_y), .out_d(eq_d), .out_z(eq_z)
  );

  // --------------------------------------------------------------------------
  // Arithmetic of the specification
  // --------------------------------------------------------------------------

  function automatic longint rnd(longint v, int k);
    return (v + (longint'(1) << (k - 1)) - ((v < 0) ? 1 : 0)) >>> k;
  endfunction

  function automatic longint sat(longint v, int n);
    longint hi = (longint'(1) << (n - 1)) - 1;
    longint lo = -(longint'(1) << (n - 1));
    return (v > hi) ? hi : ((v < lo) ? lo : v);
  endfunction

  // Step of an update, rounded half up for a step above 0
  function automatic longint step_shift(longint w, int s);
    if (s == 0) return w;
    return (w + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic int sgn(logic [1:0] s);
    return (s == 2'b01) ? 1 : ((s == 2'b11) ? -1 : 0);
  endfunction

  function automatic int s8(logic [7:0] v);
    return int'(signed'(v));
  endfunction

  function automatic int s10(logic [9:0] v);
    return int'(signed'(v));
  endfunction

  function automatic int s12(logic [11:0] v);
    return int'(signed'(v));
  endfunction

  // --------------------------------------------------------------------------
  // Model state
  // --------------------------------------------------------------------------

  typedef struct {
    int due;
    int pair;
    int v0;
    int v1;
    int w0;
    int w1;
    int u0;
    int u1;
    bit live;
  } expect_t;

  int      xa[$];
  int      xb[$];
  int      xc[$];
  int      zh[$];
  int      ca[N_TAPS];
  int      cb[N_TAPS];
  int      eq[EQ_TAPS];
  int      ca_before[N_TAPS];
  int      cb_before[N_TAPS];
  int      eq_before[EQ_TAPS];
  bit      e0_at[MAX_EDGES];
  bit      e4_at[MAX_EDGES];
  int      e4_z0[MAX_EDGES];
  int      e4_z1[MAX_EDGES];
  bit      e4_live[MAX_EDGES];
  int      e4_pair[MAX_EDGES];
  bit      upd_hist[MAX_EDGES];
  logic [1:0] s0_hist[MAX_EDGES];
  logic [1:0] s1_hist[MAX_EDGES];
  bit      write_pre[MAX_EDGES];
  logic [6:0]  index_pre[MAX_EDGES];
  logic [11:0] wdata_pre[MAX_EDGES];
  expect_t exp_z[$];
  expect_t exp_y[$];

  int edge_n     = 0;
  int pairs_in   = 0;
  int mode       = 0;
  int errors     = 0;
  int checked_z  = 0;
  int checked_y  = 0;
  int checked_rd = 0;
  int updates    = 0;
  int applied_c  = 0;
  int applied_e  = 0;
  int dropped_c  = 0;
  int dropped_e  = 0;
  int eq_only    = 0;
  int gap_edge   = -1;
  int writes     = 0;
  int sat_z      = 0;
  int sat_y      = 0;
  int sat_acc    = 0;
  int loop_seen  = 0;

  function automatic int sample_at(ref int q[$], input int n);
    return (n < 0 || n >= q.size()) ? 0 : q[n];
  endfunction

  function automatic int acc_sat(longint v);
    longint r = sat(v, 20);
    if (r != v) sat_acc++;
    return int'(r);
  endfunction

  task automatic model_reset();
    xa.delete();
    xb.delete();
    xc.delete();
    zh.delete();
    exp_z.delete();
    exp_y.delete();
    for (int i = 0; i < N_TAPS; i++) begin
      ca[i] = 0;
      cb[i] = 0;
    end
    for (int j = 0; j < EQ_TAPS; j++) begin
      eq[j] = (j == 5) ? 32'h40000 : 0;
    end
    for (int t = 0; t < MAX_EDGES; t++) begin
      e0_at[t] = 0;
      e4_at[t] = 0;
      upd_hist[t] = 0;
      write_pre[t] = 0;
      s0_hist[t] = 0;
      s1_hist[t] = 0;
      index_pre[t] = 0;
      wdata_pre[t] = 0;
    end
    edge_n = 0;
    pairs_in = 0;
  endtask

  // Everything that lands at edge t, from the values ahead of the edge
  task automatic model_edge(int t);
    int la;
    int lz;
    int s0;
    int s1;

    ca_before = ca;
    cb_before = cb;
    eq_before = eq;
    write_pre[t] = coef_write;
    index_pre[t] = coef_index;
    wdata_pre[t] = coef_wdata;

    // Update at E10 of pair p+1, from the flags registered at its E8. Each
    // filter needs a tap-line load at every edge since the pair entered it.
    if (t >= 10 && e0_at[t-10] && upd_hist[t-2]) begin
      bit run_c;
      bit run_e;
      run_c = 1;
      run_e = 1;
      for (int k = 1; k <= 9; k++) run_c &= e0_at[t-10+k];
      for (int k = 5; k <= 9; k++) run_e &= e4_at[t-10+k];
      s0 = sgn(s0_hist[t-2]);
      s1 = sgn(s1_hist[t-2]);
      la = xa.size() - 1;
      lz = zh.size() - 1;
      if (run_c) begin
        for (int i = 0; i < N_TAPS; i++) begin
          longint u;
          u = s0 * sample_at(xa, la - 26 - i) + s1 * sample_at(xa, la - 25 - i);
          ca[i] = acc_sat(ca[i] + step_shift(u <<< 8, step_c));
          u = s0 * sample_at(xb, la - 26 - i) + s1 * sample_at(xb, la - 25 - i);
          cb[i] = acc_sat(cb[i] + step_shift(u <<< 8, step_c));
        end
        applied_c++;
      end else begin
        dropped_c++;
      end
      if (run_e) begin
        for (int j = 0; j < EQ_TAPS; j++) begin
          longint u;
          u = s0 * sample_at(zh, lz - 13 - j) + s1 * sample_at(zh, lz - 12 - j);
          eq[j] = acc_sat(eq[j] - step_shift(u <<< 6, step_e));
        end
        applied_e++;
      end else begin
        dropped_e++;
      end
      if (run_e && !run_c) eq_only++;
      updates++;
    end

    // Bus write registered on entry at t-1, so the equalizer takes it one
    // edge later and the canceller, which decodes it beside its taps, two
    if (t >= 1 && write_pre[t-1]) begin
      logic [6:0] ix;
      int value;
      ix = index_pre[t-1];
      value = s12(wdata_pre[t-1]) * 256;
      if (ix[6:5] == 2'd2 && ix[4:0] < EQ_TAPS) eq[ix[4:0]] = value;
      writes++;
    end
    if (t >= 2 && write_pre[t-2]) begin
      logic [6:0] ix;
      int value;
      ix = index_pre[t-2];
      value = s12(wdata_pre[t-2]) * 256;
      if (ix[6:5] == 2'd0 && ix[4:0] < N_TAPS) ca[ix[4:0]] = value;
      if (ix[6:5] == 2'd1 && ix[4:0] < N_TAPS) cb[ix[4:0]] = value;
    end

    // E0: tap lines, then the cancelled pair from the coefficients after E0
    if (in_valid) begin
      expect_t e;
      int z[2];
      e0_at[t] = 1;
      xa.push_back(in_live ? s8(in_a[7:0]) : 0);
      xa.push_back(in_live ? s8(in_a[15:8]) : 0);
      xb.push_back(in_live ? s8(in_b[7:0]) : 0);
      xb.push_back(in_live ? s8(in_b[15:8]) : 0);
      xc.push_back(in_live ? s8(in_c[7:0]) : 0);
      xc.push_back(in_live ? s8(in_c[15:8]) : 0);
      for (int s = 0; s < 2; s++) begin
        int n;
        longint fa;
        longint fb;
        longint zz;
        n = 2 * pairs_in + s;
        fa = 0;
        fb = 0;
        for (int i = 0; i < N_TAPS; i++) begin
          fa += longint'(ca[i] >>> 8) * sample_at(xa, n - i);
          fb += longint'(cb[i] >>> 8) * sample_at(xb, n - i);
        end
        fa = sat(rnd(fa, 9), 10);
        fb = sat(rnd(fb, 9), 10);
        zz = 4 * sample_at(xc, n - CENTER_DELAY) - fa - fb;
        if (sat(zz, 10) != zz) sat_z++;
        z[s] = int'(sat(zz, 10));
      end
      e.due = t + 3;
      e.pair = pairs_in;
      e.v0 = z[0];
      e.v1 = z[1];
      e.live = in_live;
      e.w0 = 0;
      e.w1 = 0;
      e.u0 = 0;
      e.u1 = 0;
      exp_z.push_back(e);
      e4_at[t+4] = 1;
      e4_z0[t+4] = z[0];
      e4_z1[t+4] = z[1];
      e4_live[t+4] = in_live;
      e4_pair[t+4] = pairs_in;
      pairs_in++;
    end

    // E4: equalizer tap line, then y and d from the coefficients after E4
    if (e4_at[t]) begin
      expect_t e;
      int y[2];
      int d[2];
      zh.push_back(e4_z0[t]);
      zh.push_back(e4_z1[t]);
      for (int s = 0; s < 2; s++) begin
        int n;
        longint acc;
        longint yy;
        n = zh.size() - 2 + s;
        acc = 0;
        for (int j = 0; j < EQ_TAPS; j++) begin
          acc += longint'(eq[j] >>> 8) * sample_at(zh, n - j);
        end
        yy = rnd(acc, 10);
        if (sat(yy, 10) != yy) sat_y++;
        y[s] = int'(sat(yy, 10));
        d[s] = int'(sat(rnd(y[s], 4), 6));
      end
      e.due = t + 3;
      e.pair = e4_pair[t];
      e.v0 = y[0];
      e.v1 = y[1];
      e.w0 = d[0];
      e.w1 = d[1];
      e.u0 = e4_z0[t];
      e.u1 = e4_z1[t];
      e.live = e4_live[t];
      exp_y.push_back(e);
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus, registered like the units that drive the filters
  // --------------------------------------------------------------------------

  function automatic logic [1:0] random_sign();
    int r = $urandom_range(0, 2);
    return (r == 0) ? 2'b00 : ((r == 1) ? 2'b01 : 2'b11);
  endfunction

  function automatic logic [11:0] random_coef();
    int r = $urandom_range(0, 3);
    if (r == 0) return 12'($urandom_range(0, 64) - 32);
    if (r == 1) return 12'($urandom_range(0, 512) - 256);
    if (r == 2) return 12'($urandom_range(0, 4095));
    return 12'($urandom_range(0, 16) - 8);
  endfunction

  int gap_rate  = 0;
  int live_rate = 100;
  int amplitude = 24;

  function automatic logic [7:0] random_sample();
    return 8'($urandom_range(0, 2 * amplitude - 1) - amplitude);
  endfunction

  function automatic logic [3:0] random_step();
    int r = $urandom_range(0, 9);
    if (r == 0) return 4'd0;
    if (r == 1) return 4'd15;
    return 4'($urandom_range(7, 13));
  endfunction

  task automatic drive(int t);
    bit e8_loads;
    e8_loads = (t >= 8) && e0_at[t-8];

    if (mode == 1) begin
      in_valid <= (t + 1 != gap_edge);
      in_live  <= 1'b1;
      in_a     <= {8'd64, 8'd64};
      in_b     <= 16'h0000;
      in_c     <= {8'd10, 8'd10};
      step_c   <= 4'd0;
      step_e   <= 4'd0;
      if (e8_loads) begin
        err_upd   <= (t == 1 + P_LOOP + 9);
        err_sign0 <= 2'b01;
        err_sign1 <= 2'b01;
      end
      upd_hist[t] = e8_loads ? (t == 1 + P_LOOP + 9) : upd_hist[t-1];
      s0_hist[t]  = 2'b01;
      s1_hist[t]  = 2'b01;
      return;
    end

    if ($urandom_range(0, 999) < 2) gap_rate = $urandom_range(0, 3) * 20;
    if ($urandom_range(0, 999) < 3) live_rate = ($urandom_range(0, 3) == 0) ? 0 : 100;
    in_valid <= ($urandom_range(0, 99) >= gap_rate);
    in_live  <= ($urandom_range(0, 99) < live_rate);
    if ($urandom_range(0, 999) < 2) amplitude = ($urandom_range(0, 2) == 0) ? 128 : 24;
    in_a     <= {random_sample(), random_sample()};
    in_b     <= {random_sample(), random_sample()};
    in_c     <= {random_sample(), random_sample()};
    if ($urandom_range(0, 1999) == 0) step_c <= random_step();
    if ($urandom_range(0, 1999) == 0) step_e <= random_step();

    // The error stage holds its flags between loads, or clears them
    if (e8_loads) begin
      logic u;
      logic [1:0] a;
      logic [1:0] b;
      u = ($urandom_range(0, 9) < 7);
      a = random_sign();
      b = random_sign();
      err_upd   <= u;
      err_sign0 <= a;
      err_sign1 <= b;
      upd_hist[t] = u;
      s0_hist[t] = a;
      s1_hist[t] = b;
    end else if (PULSE_FLAGS != 0) begin
      err_upd <= 1'b0;
      upd_hist[t] = 0;
      s0_hist[t] = s0_hist[t-1];
      s1_hist[t] = s1_hist[t-1];
    end else begin
      upd_hist[t] = upd_hist[t-1];
      s0_hist[t] = s0_hist[t-1];
      s1_hist[t] = s1_hist[t-1];
    end

    if ($urandom_range(0, 99) < 4) begin
      coef_write <= 1'b1;
      coef_index <= 7'($urandom());
      coef_wdata <= random_coef();
    end else begin
      coef_write <= 1'b0;
      if ($urandom_range(0, 9) == 0) coef_index <= 7'($urandom());
      coef_wdata <= 12'($urandom());
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
    end else begin
      model_edge(edge_n);
      drive(edge_n);
      edge_n++;
    end
  end

  // --------------------------------------------------------------------------
  // Checks, between edges
  // --------------------------------------------------------------------------

  task automatic fail(string what);
    errors++;
    if (errors <= 20) $display("MISMATCH edge %0d: %s", edge_n - 1, what);
  endtask

  task automatic check_cycle(int t);
    // Canceller output
    if (exp_z.size() > 0 && exp_z[0].due < t) begin
      fail($sformatf("z of pair %0d missing", exp_z[0].pair));
      void'(exp_z.pop_front());
    end
    if (cancel_valid) begin
      if (exp_z.size() == 0) begin
        fail("unexpected z");
      end else begin
        expect_t e = exp_z.pop_front();
        if (e.due != t) fail($sformatf("z of pair %0d at edge %0d, due %0d", e.pair, t, e.due));
        if (s10(cancel_z[9:0]) != e.v0 || s10(cancel_z[19:10]) != e.v1 || cancel_live != e.live)
          fail($sformatf("z of pair %0d: %0d %0d live %0d, expected %0d %0d live %0d", e.pair,
                         s10(cancel_z[9:0]), s10(cancel_z[19:10]), cancel_live, e.v0, e.v1, e.live));
        checked_z++;
        if (mode == 1 && gap_edge < 0 && e.pair >= 20) begin
          int want = (e.pair <= P_LOOP + 10) ? 40 : 40 - 16 * N_TAPS;
          if (s10(cancel_z[9:0]) != want || s10(cancel_z[19:10]) != want)
            fail($sformatf("loop: z of pair %0d is %0d, directed value %0d", e.pair, s10(cancel_z[9:0]), want));
          if (e.pair == P_LOOP + 11) loop_seen++;
        end
      end
    end

    // Equalizer output
    if (exp_y.size() > 0 && exp_y[0].due < t) begin
      fail($sformatf("y of pair %0d missing", exp_y[0].pair));
      void'(exp_y.pop_front());
    end
    if (eq_valid) begin
      if (exp_y.size() == 0) begin
        fail("unexpected y");
      end else begin
        expect_t e = exp_y.pop_front();
        if (e.due != t) fail($sformatf("y of pair %0d at edge %0d, due %0d", e.pair, t, e.due));
        if (s10(eq_y[9:0]) != e.v0 || s10(eq_y[19:10]) != e.v1 ||
            int'(signed'(eq_d[5:0])) != e.w0 || int'(signed'(eq_d[11:6])) != e.w1 ||
            s10(eq_z[9:0]) != e.u0 || s10(eq_z[19:10]) != e.u1 || eq_live != e.live)
          fail($sformatf("y of pair %0d: y %0d %0d d %0d %0d, expected y %0d %0d d %0d %0d", e.pair,
                         s10(eq_y[9:0]), s10(eq_y[19:10]), int'(signed'(eq_d[5:0])),
                         int'(signed'(eq_d[11:6])), e.v0, e.v1, e.w0, e.w1));
        checked_y++;
        if (mode == 1 && gap_edge < 0 && e.pair >= 30 && e.pair <= P_LOOP + 7) begin
          int want_y = (e.pair <= P_LOOP + 6) ? 40 : 31;
          int want_d = (e.pair <= P_LOOP + 6) ? 3 : 2;
          if (s10(eq_y[9:0]) != want_y || s10(eq_y[19:10]) != want_y ||
              int'(signed'(eq_d[5:0])) != want_d || int'(signed'(eq_d[11:6])) != want_d)
            fail($sformatf("loop: y of pair %0d is %0d, directed value %0d", e.pair, s10(eq_y[9:0]), want_y));
          if (e.pair == P_LOOP + 7) loop_seen++;
        end
      end
    end

    // Coefficient reads: index registered at t-1, accumulators after t-1
    if (t >= 2) begin
      logic [6:0] ix;
      int want_c;
      int want_e;
      ix = index_pre[t-1];
      want_c = 0;
      want_e = 0;
      if (ix[4:0] < N_TAPS) want_c = (ix[5] ? cb_before[ix[4:0]] : ca_before[ix[4:0]]) >>> 8;
      if (ix[4:0] < EQ_TAPS) want_e = eq_before[ix[4:0]] >>> 8;
      if (s12(rdata_c) != want_c) fail($sformatf("canceller read of %0h: %0d, expected %0d", ix, s12(rdata_c), want_c));
      if (s12(rdata_e) != want_e) fail($sformatf("equalizer read of %0h: %0d, expected %0d", ix, s12(rdata_e), want_e));
      checked_rd++;
    end
  endtask

  always @(negedge clk) begin
    if (rst_n && edge_n > 0) check_cycle(edge_n - 1);
  end

  // --------------------------------------------------------------------------
  // Phases
  // --------------------------------------------------------------------------

  // The update flag of pair P_LOOP is registered at edge P_LOOP + 10, so pair
  // P_LOOP + 1 entered E0 at edge P_LOOP + 2 and the update lands at edge
  // P_LOOP + 12. A gap at E0 edge P_LOOP + 3 to P_LOOP + 7 drops both
  // updates, and one at P_LOOP + 8 to P_LOOP + 11 drops the canceller's only.
  task automatic directed(int gap, bit want_c, bit want_e);
    int hand_a0;
    int hand_e5;
    int hand_e0;
    gap_edge = gap;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (P_LOOP + 40) @(negedge clk);
    hand_a0 = want_c ? 128 : 0;
    hand_e5 = want_e ? 1004 : 1024;
    hand_e0 = want_e ? -20 : 0;
    $display("directed gap %0d: pairs z %0d y %0d, coefficient a0 %0d, eq5 %0d, eq0 %0d, read a0 %0d",
             gap, checked_z, checked_y, ca[0] >>> 8, eq[5] >>> 8, eq[0] >>> 8, s12(rdata_c));
    if ((ca[0] >>> 8) != hand_a0 || (eq[5] >>> 8) != hand_e5 || (eq[0] >>> 8) != hand_e0)
      fail($sformatf("directed gap %0d: coefficients differ from hand values %0d %0d %0d", gap,
                     hand_a0, hand_e5, hand_e0));
    if (s12(rdata_c) != hand_a0)
      fail($sformatf("directed gap %0d: canceller read %0d, hand value %0d", gap, s12(rdata_c), hand_a0));
  endtask

  initial begin
    void'($urandom(SEED));

    // Directed loop timing, then one gap in the E0 loads at a chosen edge
    mode = 1;
    directed(-1, 1, 1);
    if (loop_seen != 2) fail($sformatf("loop checks reached %0d of 2", loop_seen));
    directed(P_LOOP + 3, 0, 0);
    directed(P_LOOP + 7, 0, 0);
    directed(P_LOOP + 8, 0, 1);
    directed(P_LOOP + 11, 0, 1);
    directed(P_LOOP + 12, 1, 1);

    // Random traffic, gaps, live changes, writes and updates
    @(negedge clk);
    rst_n    = 1'b0;
    in_valid = 1'b0;
    err_upd  = 1'b0;
    mode     = 2;
    step_c   = 4'd10;
    step_e   = 4'd11;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (RANDOM_CYCLES) @(negedge clk);

    $display("random: N=%0d z %0d y %0d reads %0d updates %0d writes %0d sat z %0d y %0d acc %0d",
             N_TAPS, checked_z, checked_y, checked_rd, updates, writes, sat_z, sat_y, sat_acc);
    $display("random: applied c %0d e %0d, dropped c %0d e %0d, equalizer only %0d",
             applied_c, applied_e, dropped_c, dropped_e, eq_only);
    if (checked_z < RANDOM_CYCLES / 3 || applied_c < 1000 || applied_e < 1000 || sat_acc == 0 || sat_z == 0)
      fail("random run covered too little");
    if (dropped_c < 100 || dropped_e < 100 || eq_only < 20)
      fail("random run dropped too few updates");
    if (errors != 0) $fatal(1, "FAIL: %0d mismatches", errors);
    $display("PASS");
    $finish;
  end

endmodule
