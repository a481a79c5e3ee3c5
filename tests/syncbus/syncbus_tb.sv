// ============================================================================
// syncbus_tb.sv  Servo sync bus through two stacked instances
// ============================================================================

`timescale 1ns/1ps

module syncbus_tb;

  localparam int          UNITS     = 2;
  localparam int          LINES     = 32768;
  localparam logic [75:0] IN_END    = {76{1'b1}};
  localparam logic [43:0] CFG_END   = 44'hFFF_0000_0000;
  localparam int          GATE_BIT  = 23;
  localparam int          FRAME_BIT = 0;
  localparam int          MAX_WORDS = 20000;
  localparam int          APB_LIMIT = 300;
  localparam logic [11:0] DELAY_C   = 12'h110;
  localparam logic [11:0] DELAY_B   = 12'h118;

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Both sample clocks near 40 MHz and 0.28% apart, so that their phases
  // drift through every value in about 9 us
  real   lower_ns    = 25.0;
  real   upper_ns    = 24.93;
  real   servo_ns    = 30.03;
  int    hold_cycles = 2;
  real   window_ns   = 4.4;
  int    words       = 3000;
  int    seed        = 1;
  bit    bypass      = 1'b0;
  string cases       = "tests/cases/workload";
  real   lower_reset_ns = 0.0;
  int    lower_resets   = 3;

  task automatic read_plusargs();
    string text;
    if ($value$plusargs("lower_ns=%s", text)) lower_ns = text.atoreal();
    if ($value$plusargs("upper_ns=%s", text)) upper_ns = text.atoreal();
    if ($value$plusargs("servo_ns=%s", text)) servo_ns = text.atoreal();
    if ($value$plusargs("window_ns=%s", text)) window_ns = text.atoreal();
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("words=%d", words));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case=%s", cases));
    bypass = $test$plusargs("bypass");
    if ($value$plusargs("lower_reset_ns=%s", text)) lower_reset_ns = text.atoreal();
    void'($value$plusargs("lower_resets=%d", lower_resets));
    if (words > MAX_WORDS - 1) begin
      words = MAX_WORDS - 1;
    end
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0.1f ns %s", $realtime, message);
    end
  endfunction

  // Repeatable draws for every simulator
  logic [31:0] draw_state = 32'h1;

  function automatic logic [31:0] draw();
    draw_state = draw_state ^ (draw_state << 13);
    draw_state = draw_state ^ (draw_state >> 17);
    draw_state = draw_state ^ (draw_state << 5);
    return draw_state;
  endfunction

  function automatic real draw_ns(input real span_ns);
    return span_ns * real'(draw() % 10000) / 10000.0;
  endfunction

  // ==========================================================================
  // Two instances, lower (index 0) feeding upper (index 1)
  // ==========================================================================

  logic        clk       [UNITS];
  logic        rst_n;
  logic        lower_reset = 1'b0;
  logic        lower_rst_n;
  logic        presetn;
  logic        pclk;
  logic [15:0] fe_data_c [UNITS];
  logic [15:0] fe_data_a [UNITS];
  logic [15:0] fe_data_b [UNITS];
  logic        fe_valid  [UNITS];
  logic [15:0] fe_freq   [UNITS];
  logic [1:0]  dm_bits   [UNITS];
  logic        dm_valid  [UNITS];
  logic        dm_sync   [UNITS];
  logic        psel      [UNITS];
  logic        penable   [UNITS];
  logic        pwrite    [UNITS];
  logic [11:0] paddr     [UNITS];
  logic [31:0] pwdata    [UNITS];
  logic [31:0] prdata    [UNITS];
  logic        pready    [UNITS];
  logic        pslverr   [UNITS];
  logic [23:0] sync_in   [UNITS];
  logic [23:0] sync_out  [UNITS];
  logic [17:0] scan_out  [UNITS];
  logic        scan_en_out   [UNITS];
  logic        test_mode_out [UNITS];
  logic        test_mode;

  assign lower_rst_n = rst_n & ~lower_reset;

  itabirite_rdc lower (
    .clk           (clk[0]),
    .rst_n         (lower_rst_n),
    .fe_data_c     (fe_data_c[0]),
    .fe_data_a     (fe_data_a[0]),
    .fe_data_b     (fe_data_b[0]),
    .fe_valid      (fe_valid[0]),
    .fe_freq       (fe_freq[0]),
    .dm_bits       (dm_bits[0]),
    .dm_valid      (dm_valid[0]),
    .dm_sync       (dm_sync[0]),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel[0]),
    .penable       (penable[0]),
    .pwrite        (pwrite[0]),
    .paddr         (paddr[0]),
    .pwdata        (pwdata[0]),
    .prdata        (prdata[0]),
    .pready        (pready[0]),
    .pslverr       (pslverr[0]),
    .sync_in       (sync_in[0]),
    .sync_out      (sync_out[0]),
    .scan_in       (18'd0),
    .scan_out      (scan_out[0]),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_en_out   (scan_en_out[0]),
    .test_mode_out (test_mode_out[0])
  );

  itabirite_rdc upper (
    .clk           (clk[1]),
    .rst_n         (rst_n),
    .fe_data_c     (fe_data_c[1]),
    .fe_data_a     (fe_data_a[1]),
    .fe_data_b     (fe_data_b[1]),
    .fe_valid      (fe_valid[1]),
    .fe_freq       (fe_freq[1]),
    .dm_bits       (dm_bits[1]),
    .dm_valid      (dm_valid[1]),
    .dm_sync       (dm_sync[1]),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel[1]),
    .penable       (penable[1]),
    .pwrite        (pwrite[1]),
    .paddr         (paddr[1]),
    .pwdata        (pwdata[1]),
    .prdata        (prdata[1]),
    .pready        (pready[1]),
    .pslverr       (pslverr[1]),
    .sync_in       (sync_in[1]),
    .sync_out      (sync_out[1]),
    .scan_in       (18'd0),
    .scan_out      (scan_out[1]),
    .scan_en       (1'b0),
    .test_mode     (test_mode_out[0]),
    .scan_en_out   (scan_en_out[1]),
    .test_mode_out (test_mode_out[1])
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic servo_clk;

  task automatic run_clock(input int unit, input real period_ns, input real phase_ns);
    clk[unit] = 1'b0;
    #(phase_ns);
    forever begin
      #(period_ns / 2.0);
      clk[unit] = ~clk[unit];
    end
  endtask

  task automatic run_servo_clock(input real phase_ns);
    servo_clk = 1'b0;
    #(phase_ns);
    forever begin
      #(servo_ns / 2.0);
      servo_clk = ~servo_clk;
    end
  endtask

  // APB clock 0.07% off 20 ns, as in the top-level testbench
  task automatic run_pclk();
    pclk = 1'b0;
    #(3.3);
    forever begin
      #(10.007);
      pclk = ~pclk;
    end
  endtask

  // ==========================================================================
  // Crossings
  // ==========================================================================

  // Every bit of each crossing arrives at its own time within the window,
  // which stands for the spread of the bus wires and the capture register's
  // setup and hold. A clock edge inside the window takes a mix of the old and
  // the new word.
  logic [23:0] servo_word;

  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_crossing
    always @(servo_word[bit_index]) begin
      sync_in[0][bit_index] <= #(draw_ns(window_ns)) servo_word[bit_index];
    end
    always @(sync_out[0][bit_index]) begin
      sync_in[1][bit_index] <= #(draw_ns(window_ns)) sync_out[0][bit_index];
    end
  end

  // The synchronizer bypassed: the gate goes from the pin straight to the holds
  initial begin
    #0.1;
    if (bypass) begin
      force lower.write_gate = sync_in[0][GATE_BIT];
      force upper.write_gate = sync_in[1][GATE_BIT];
    end
  end

  // ==========================================================================
  // Servo
  // ==========================================================================

  logic [23:0] word_list [MAX_WORDS];
  bit          reset_at  [MAX_WORDS];
  int          gate_count  = 0;
  int          reset_count = 0;
  real         shortest_ns = 1.0e9;

  // Words between two resets of the lower instance, enough for it to be
  // configured again and to settle, and the word of its gate episode at
  // which a reset starts
  localparam int RESET_SPACING = 400;
  localparam int RESET_WORD    = 4;
  localparam int RESET_LEVEL   = 40;

  // Each change moves one field: the write gate by its schedule, otherwise
  // frame sync or the address at random. Gate levels last 1, 2, 4 or 30
  // words high and 1, 3 or 150 words low, so that the shortest levels meet
  // the hold condition exactly and the long low levels let both holds end.
  // A lower reset gets a gate level of 40 words, which lasts at least 2.4 us,
  // and starts at its fifth word.
  task automatic plan_words();
    int          level_left;
    logic        gate;
    logic [23:0] word;
    int          choice;
    int          last_reset;
    word       = '0;
    gate       = 1'b0;
    level_left = 40;
    last_reset = 0;
    word_list[0] = word;
    for (int k = 0; k < MAX_WORDS; k++) begin
      reset_at[k] = 1'b0;
    end
    for (int k = 1; k <= words; k++) begin
      level_left--;
      if (level_left <= 0) begin
        gate = !gate;
        word[GATE_BIT] = gate;
        choice = int'(draw() % 8);
        if (gate) begin
          gate_count++;
          level_left = (choice < 2) ? 1 : (choice < 4) ? 2 : (choice < 6) ? 4 : 30;
          if (lower_reset_ns > 0.0 && reset_count < lower_resets && k - last_reset >= RESET_SPACING
              && k + RESET_LEVEL < words) begin
            level_left = RESET_LEVEL;
            reset_at[k + RESET_WORD] = 1'b1;
            reset_count++;
            last_reset = k;
          end
        end else begin
          level_left = (choice < 2) ? 1 : (choice < 3) ? 3 : 150;
        end
      end else if (draw() % 2 == 0) begin
        word[FRAME_BIT] = !word[FRAME_BIT];
      end else begin
        logic [21:0] address;
        address = 22'(draw());
        if (address == word[22:1]) begin
          address = ~address;
        end
        word[22:1] = address;
      end
      word_list[k] = word;
    end
  endtask

  // A word lasts hold_cycles servo cycles, and one in four a cycle or two more
  task automatic run_servo();
    real changed_ns;
    @(posedge servo_clk);
    changed_ns = $realtime;
    for (int k = 1; k <= words; k++) begin
      int cycles;
      cycles = hold_cycles;
      if (draw() % 4 == 0) begin
        cycles += 1 + int'(draw() % 2);
      end
      repeat (cycles) @(posedge servo_clk);
      if ($realtime - changed_ns < shortest_ns) begin
        shortest_ns = $realtime - changed_ns;
      end
      servo_word = word_list[k];
      changed_ns = $realtime;
      if (reset_at[k]) begin
        fork
          reset_lower();
        join_none
      end
    end
  endtask

  // ==========================================================================
  // Word order at each instance's sync_out
  // ==========================================================================

  // Every word must appear whole at one edge at least, in order. Between two
  // words only a mix of the two may appear, and frame sync may change only
  // on a whole word, because the chip takes the address at that edge.
  int          order_index  [UNITS];
  logic [23:0] order_last   [UNITS];
  int          order_mixes  [UNITS];
  int          order_frames [UNITS];
  bit          order_armed  = 1'b0;

  function automatic bit is_mix(input logic [23:0] value, input logic [23:0] old_word, input logic [23:0] new_word);
    return (((value ^ old_word) & ~(old_word ^ new_word)) == 24'd0);
  endfunction

  function automatic string unit_name(input int unit);
    return (unit == 0) ? "lower" : "upper";
  endfunction

  function automatic void check_order(input int unit);
    logic [23:0] value;
    int          index;
    bit          whole;
    value = sync_out[unit];
    index = order_index[unit];
    whole = 1'b0;
    if (value === word_list[index]) begin
      whole = 1'b1;
    end else if (index < words && value === word_list[index + 1]) begin
      order_index[unit] = index + 1;
      whole = 1'b1;
    end else if (index < words && is_mix(value, word_list[index], word_list[index + 1])) begin
      order_mixes[unit]++;
    end else begin
      fail($sformatf("%s sync_out %h is neither word %0d (%h) nor word %0d (%h) nor a mix of them",
                     unit_name(unit), value, index, word_list[index], index + 1, word_list[index + 1]));
      for (int k = index + 2; k <= index + 4 && k <= words; k++) begin
        if (value === word_list[k]) begin
          order_index[unit] = k;
          whole = 1'b1;
        end
      end
    end
    if (value[FRAME_BIT] !== order_last[unit][FRAME_BIT]) begin
      order_frames[unit]++;
      if (!whole) begin
        fail($sformatf("%s frame sync changed on a mixed word %h", unit_name(unit), value));
      end
    end
    order_last[unit] = value;
  endfunction

  always @(negedge clk[0]) begin
    if (order_armed) begin
      check_order(0);
    end
  end

  always @(negedge clk[1]) begin
    if (order_armed) begin
      check_order(1);
    end
  end

  // ==========================================================================
  // Holds of each instance
  // ==========================================================================

  // Five accumulators stand for all, since one update flag moves them all
  logic [99:0] lower_coefs;
  logic [99:0] upper_coefs;
  logic        holds_armed = 1'b0;
  logic        lower_armed = 1'b1;
  int          gate_load   = 0;
  int          lower_errors;
  int          upper_errors;

  assign lower_coefs = {lower.u_canceller.u_neighbor_a.g_coef[10].u_acc.acc,
                        lower.u_canceller.u_neighbor_b.g_coef[10].u_acc.acc,
                        lower.u_equalizer.g_coef[4].u_acc.acc,
                        lower.u_equalizer.g_coef[5].u_acc.acc,
                        lower.u_equalizer.g_coef[6].u_acc.acc};
  assign upper_coefs = {upper.u_canceller.u_neighbor_a.g_coef[10].u_acc.acc,
                        upper.u_canceller.u_neighbor_b.g_coef[10].u_acc.acc,
                        upper.u_equalizer.g_coef[4].u_acc.acc,
                        upper.u_equalizer.g_coef[5].u_acc.acc,
                        upper.u_equalizer.g_coef[6].u_acc.acc};

  syncbus_holds #(
    .NAME ("lower")
  ) u_lower_holds (
    .clk       (clk[0]),
    .rst_n     (lower_rst_n),
    .armed     (holds_armed & lower_armed),
    .gate_out  (sync_out[0][GATE_BIT]),
    .fe_valid  (fe_valid[0]),
    .fe_freq   (fe_freq[0]),
    .integ     (lower.u_timing_loop.integ),
    .coefs     (lower_coefs),
    .gate_load (gate_load),
    .errors    (lower_errors)
  );

  syncbus_holds #(
    .NAME ("upper")
  ) u_upper_holds (
    .clk       (clk[1]),
    .rst_n     (rst_n),
    .armed     (holds_armed),
    .gate_out  (sync_out[1][GATE_BIT]),
    .fe_valid  (fe_valid[1]),
    .fe_freq   (fe_freq[1]),
    .integ     (upper.u_timing_loop.integ),
    .coefs     (upper_coefs),
    .gate_load (gate_load),
    .errors    (upper_errors)
  );

  // ==========================================================================
  // Stimulus and configuration
  // ==========================================================================

  logic [75:0] in_mem  [0:LINES];
  logic [43:0] cfg_mem [0:255];
  int          n_in  = 0;
  int          n_cfg = 0;
  bit          streaming = 1'b0;

  task automatic load_case();
    $readmemh({cases, ".in.hex"}, in_mem);
    $readmemh({cases, ".cfg.hex"}, cfg_mem);
    while (n_in < LINES && in_mem[n_in] !== IN_END) begin
      n_in++;
    end
    while (n_cfg < 255 && cfg_mem[n_cfg] !== CFG_END) begin
      n_cfg++;
    end
    if (n_in == 0 || n_in == LINES || n_cfg == 0 || n_cfg == 255) begin
      $display("ERROR case %s: %0d stimulus lines and %0d writes, without end markers", cases, n_in, n_cfg);
      $error("case files missing");
      $finish;
    end
  endtask

  // Each instance replays the case's lines on its own clock and starts over
  // at the end; only the data and valid fields are taken.
  task automatic stream(input int unit);
    int line;
    line = 0;
    forever begin
      @(negedge clk[unit]);
      if (streaming) begin
        fe_data_c[unit] = in_mem[line][15:0];
        fe_data_a[unit] = in_mem[line][31:16];
        fe_data_b[unit] = in_mem[line][47:32];
        fe_valid[unit]  = in_mem[line][72];
        line = (line + 1) % n_in;
      end
    end
  endtask

  task automatic apb_write(input int unit, input logic [11:0] address, input logic [31:0] data);
    int waits;
    @(negedge pclk);
    psel[unit]    = 1'b1;
    penable[unit] = 1'b0;
    pwrite[unit]  = 1'b1;
    paddr[unit]   = address;
    pwdata[unit]  = data;
    @(negedge pclk);
    penable[unit] = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready[unit] !== 1'b1 && waits < APB_LIMIT);
    if (pready[unit] !== 1'b1 || pslverr[unit] !== 1'b0) begin
      fail($sformatf("%s write of 0x%03h: pready %b, pslverr %b after %0d cycles",
                     unit_name(unit), address, pready[unit], pslverr[unit], waits));
    end
    @(negedge pclk);
    psel[unit]    = 1'b0;
    penable[unit] = 1'b0;
    pwrite[unit]  = 1'b0;
  endtask

  // The adaptation hold loads floor(D_max / 2) + 48 while the gate is set
  task automatic configure(input int unit);
    int delay_max;
    delay_max = 0;
    for (int i = 0; i < n_cfg; i++) begin
      logic [11:0] address;
      address = cfg_mem[i][43:32];
      apb_write(unit, address, cfg_mem[i][31:0]);
      if (address >= DELAY_C && address <= DELAY_B && int'(cfg_mem[i][12:0]) > delay_max) begin
        delay_max = int'(cfg_mem[i][12:0]);
      end
    end
    gate_load = delay_max / 2 + 48;
  endtask

  // ==========================================================================
  // Reset of the lower instance while the gate is set
  // ==========================================================================

  // The upper instance must keep its holds through the lower one's reset,
  // because the lower sync_out forwards the bus while its clk runs. The
  // lower instance is configured again afterwards, and its own holds are
  // checked again once it has settled.
  int  resets_done   = 0;
  bit  reset_watch   = 1'b0;
  int  gate_dropped  = 0;

  task automatic reset_lower();
    int number;
    resets_done++;
    number      = resets_done;
    lower_armed = 1'b0;
    reset_watch = 1'b1;
    $display("lower: reset %0d for %0.0f ns from %0.1f ns, write gate %b", number, lower_reset_ns, $realtime,
             servo_word[GATE_BIT]);
    lower_reset = 1'b1;
    #(lower_reset_ns);
    lower_reset = 1'b0;

    // The upper synchronizer's latency, then the holds may follow the bus again
    repeat (4) @(posedge clk[1]);
    reset_watch = 1'b0;
    repeat (30) @(posedge pclk);
    configure(0);
    repeat (400) @(posedge clk[0]);
    if (number == resets_done) begin
      lower_armed = 1'b1;
    end
  endtask

  always @(negedge clk[1]) begin
    if (reset_watch && (upper.write_gate !== 1'b1 || sync_out[1][GATE_BIT] !== 1'b1)) begin
      gate_dropped++;
      if (gate_dropped <= 3) begin
        fail($sformatf("upper write gate dropped during the lower reset: sync_out[23] %b, synchronized gate %b",
                       sync_out[1][GATE_BIT], upper.write_gate));
      end
    end
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real phase [3];
    read_plusargs();
    draw_state = 32'h9E3779B9 ^ 32'(seed);
    void'(draw());
    for (int i = 0; i < 3; i++) begin
      phase[i] = draw_ns(50.0);
    end

    // Power-up as in the top-level testbench: test mode for one instant, so
    // that every flop sees the falling reset edge
    test_mode = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    servo_word = '0;
    for (int unit = 0; unit < UNITS; unit++) begin
      fe_data_c[unit] = '0;
      fe_data_a[unit] = '0;
      fe_data_b[unit] = '0;
      fe_valid[unit]  = 1'b0;
      psel[unit]      = 1'b0;
      penable[unit]   = 1'b0;
      pwrite[unit]    = 1'b0;
      paddr[unit]     = '0;
      pwdata[unit]    = '0;
      order_index[unit]  = 0;
      order_last[unit]   = '0;
      order_mixes[unit]  = 0;
      order_frames[unit] = 0;
    end
    load_case();
    plan_words();
    $display("syncbus: lower clk %0.3f ns, upper clk %0.3f ns, servo clock %0.3f ns, %0d cycles a word (%0.2f ns), window %0.2f ns, seed %0d%s",
             lower_ns, upper_ns, servo_ns, hold_cycles, hold_cycles * servo_ns, window_ns, seed,
             bypass ? ", write-gate synchronizers bypassed" : "");

    fork
      run_clock(0, lower_ns, phase[0]);
      run_clock(1, upper_ns, phase[1]);
      run_servo_clock(phase[2]);
      run_pclk();
      stream(0);
      stream(1);
    join_none

    #0.5;
    rst_n   = 1'b0;
    presetn = 1'b0;
    #0.5;
    test_mode = 1'b0;
    #300.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    order_armed = 1'b1;

    fork
      configure(0);
      configure(1);
    join
    streaming = 1'b1;

    // The delay lines fill and the averages rise above SIG_THR before the
    // first gate, which comes 40 words in
    repeat (400) @(posedge clk[0]);
    holds_armed = 1'b1;
    run_servo();

    // Both holds end and the last word passes through
    #(20000.0);
    holds_armed = 1'b0;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (order_index[unit] != words) begin
        fail($sformatf("%s sync_out reached word %0d of %0d", unit_name(unit), order_index[unit], words));
      end
      $display("%s: %0d words in order, %0d mixed words between two, %0d frame-sync edges",
               unit_name(unit), order_index[unit], order_mixes[unit], order_frames[unit]);
    end
    u_lower_holds.report();
    u_upper_holds.report();
    // A lower reset inside a gate level makes the lower model see it rise again
    if (u_lower_holds.gate_episodes != gate_count + resets_done || u_upper_holds.gate_episodes != gate_count) begin
      fail($sformatf("the servo drove %0d gates and %0d lower resets, lower saw %0d gates and upper %0d",
                     gate_count, resets_done, u_lower_holds.gate_episodes, u_upper_holds.gate_episodes));
    end
    if (resets_done != reset_count) begin
      fail($sformatf("%0d of %0d planned lower resets were applied", resets_done, reset_count));
    end
    if (lower_reset_ns > 0.0) begin
      $display("syncbus: %0d lower resets of %0.0f ns, upper write gate dropped at %0d edges", resets_done,
               lower_reset_ns, gate_dropped);
    end
    $display("syncbus: %0d words and %0d gates driven, shortest word %0.2f ns", words, gate_count, shortest_ns);

    errors += lower_errors + upper_errors;
    if (errors == 0) begin
      $display("SYNCBUS PASS");
    end else begin
      $display("SYNCBUS FAIL: %0d errors", errors);
      $error("sync bus bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
