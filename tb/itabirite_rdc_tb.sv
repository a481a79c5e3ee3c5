// ============================================================================
// itabirite_rdc_tb.sv  Self-checking testbench of the read channel
// ============================================================================

`timescale 1ns/1ps

module itabirite_rdc_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ID_ADDR       = 12'h000;
  localparam logic [11:0] STATUS_ADDR   = 12'h004;
  localparam logic [11:0] TIMEOUT_ADDR  = 12'h008;
  localparam logic [11:0] CTRL_ADDR     = 12'h100;
  localparam logic [11:0] GAIN_C_ADDR   = 12'h104;
  localparam logic [11:0] GAIN_A_ADDR   = 12'h108;
  localparam logic [11:0] GAIN_B_ADDR   = 12'h10C;
  localparam logic [11:0] DELAY_C_ADDR  = 12'h110;
  localparam logic [11:0] DELAY_A_ADDR  = 12'h114;
  localparam logic [11:0] DELAY_B_ADDR  = 12'h118;
  localparam logic [11:0] STEP_ADDR     = 12'h11C;
  localparam logic [11:0] LOOP_ADDR     = 12'h120;
  localparam logic [11:0] FREQ_NOM_ADDR = 12'h124;
  localparam logic [11:0] ERR_THR_ADDR  = 12'h128;
  localparam logic [11:0] SIG_THR_ADDR  = 12'h12C;
  localparam logic [11:0] SSTAT_ADDR    = 12'h130;
  localparam logic [11:0] ERR_AVG_ADDR  = 12'h134;
  localparam logic [11:0] SIG_AVG_ADDR  = 12'h138;
  localparam logic [11:0] OUT_AVG_ADDR  = 12'h13C;
  localparam logic [11:0] FREQ_ADDR     = 12'h140;
  localparam logic [11:0] COEF_A_ADDR   = 12'h200;
  localparam logic [11:0] COEF_B_ADDR   = 12'h280;
  localparam logic [11:0] COEF_E_ADDR   = 12'h300;

  localparam logic [31:0] ID_VALUE      = 32'h5244_4301;
  localparam logic [31:0] TIMEOUT_RESET = 32'hFF;
  localparam logic [15:0] FREQ_RESET    = 16'h8000;
  localparam int          SETTINGS      = 12;
  localparam int          EQ_TAPS       = 11;
  localparam int          EQ_MAIN_TAP   = 5;
  localparam int          MAX_TAPS      = 32;

  // Status fields
  localparam int CLK_RUN    = 0;
  localparam int CLK_RST    = 1;
  localparam int PENDING    = 2;
  localparam int ADAPT_HOLD = 2;
  localparam int WRITE_GATE = 3;

  // Settings are the twelve words from CTRL to SIG_THR
  function automatic logic [11:0] setting_address(input int index);
    return CTRL_ADDR + 12'(4 * index);
  endfunction

  function automatic logic [31:0] setting_reset(input int index);
    case (index)
      0:       return 32'h0;
      1, 2, 3: return 32'h100;
      4, 5, 6: return 32'h0;
      7:       return 32'h88;
      8:       return 32'h90;
      9:       return 32'h8000;
      10:      return 32'h0400;
      default: return 32'h0800;
    endcase
  endfunction

  function automatic logic [31:0] setting_stored(input int index, input logic [31:0] data);
    case (index)
      0:       return data & 32'h3;
      1, 2, 3: return data & 32'h3FF;
      4, 5, 6: return (data[12:0] > 13'd4096) ? 32'd4096 : {19'd0, data[12:0]};
      7, 8:    return data & 32'hFF;
      default: return data & 32'hFFFF;
    endcase
  endfunction

  function automatic string setting_name(input int index);
    case (index)
      0:       return "CTRL";
      1:       return "GAIN_C";
      2:       return "GAIN_A";
      3:       return "GAIN_B";
      4:       return "DELAY_C";
      5:       return "DELAY_A";
      6:       return "DELAY_B";
      7:       return "STEP";
      8:       return "LOOP";
      9:       return "FREQ_NOM";
      10:      return "ERR_THR";
      default: return "SIG_THR";
    endcase
  endfunction

  // Coefficient k of a readback list: COEF_A, then COEF_B, then COEF_E
  function automatic logic [11:0] coef_address(input int k, input int taps);
    if (k < taps) begin
      return COEF_A_ADDR + 12'(4 * k);
    end
    if (k < 2 * taps) begin
      return COEF_B_ADDR + 12'(4 * (k - taps));
    end
    return COEF_E_ADDR + 12'(4 * (k - 2 * taps));
  endfunction

  function automatic logic [31:0] sign_extend(input logic [11:0] value);
    return {{20{value[11]}}, value};
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic [15:0] fe_data_c;
  logic [15:0] fe_data_a;
  logic [15:0] fe_data_b;
  logic        fe_valid;
  logic [15:0] fe_freq;
  logic [1:0]  dm_bits;
  logic        dm_valid;
  logic        dm_sync;
  logic        pclk;
  logic        presetn;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic [23:0] sync_in;
  logic [23:0] sync_out;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        scan_en;
  logic        test_mode;
  logic        scan_en_out;
  logic        test_mode_out;

  itabirite_rdc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_data_c     (fe_data_c),
    .fe_data_a     (fe_data_a),
    .fe_data_b     (fe_data_b),
    .fe_valid      (fe_valid),
    .fe_freq       (fe_freq),
    .dm_bits       (dm_bits),
    .dm_valid      (dm_valid),
    .dm_sync       (dm_sync),
    .pclk          (pclk),
    .presetn       (presetn),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .sync_in       (sync_in),
    .sync_out      (sync_out),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_en_out   (scan_en_out),
    .test_mode_out (test_mode_out)
  );

  // ==========================================================================
  // Run settings and clocks
  // ==========================================================================

  real   clk_period_ns  = 6.25;
  real   pclk_period_ns = 20.014;
  real   pclk_offset_ns = 3.3;
  real   reset_ns       = 80.1;
  real   watchdog_us    = 2500.0;
  string test_name      = "registers";
  bit    clk_running    = 1'b1;
  bit    pclk_running   = 1'b1;
  string step_name      = "start";
  bit    verbose        = 1'b0;
  int    errors         = 0;

  // pclk runs 0.07% off 20 ns so that its phase against clk drifts. A run at
  // exactly 20 ns with an offset of 2.5 ns puts its rising edges on those of a
  // 40 MHz clk, which is where a synchronizer takes a whole cycle.
  task automatic read_plusargs();
    string text;
    if ($value$plusargs("test=%s", text)) begin
      test_name = text;
    end
    if ($value$plusargs("period_ns=%s", text)) begin
      clk_period_ns = text.atoreal();
    end
    if ($value$plusargs("pclk_ns=%s", text)) begin
      pclk_period_ns = text.atoreal();
    end
    if ($value$plusargs("pclk_offset_ns=%s", text)) begin
      pclk_offset_ns = text.atoreal();
    end
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("watchdog_us=%s", text)) begin
      watchdog_us = text.atoreal();
    end
    reset_ns = 4.0 * ((clk_period_ns > pclk_period_ns) ? clk_period_ns : pclk_period_ns) + 0.1;
  endtask

  task automatic clk_generator();
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      if (clk_running || clk) begin
        clk = ~clk;
      end
    end
  endtask

  task automatic pclk_generator();
    pclk = 1'b0;
    #(pclk_offset_ns);
    forever begin
      #(pclk_period_ns / 2.0);
      if (pclk_running || pclk) begin
        pclk = ~pclk;
      end
    end
  endtask

  task automatic watchdog();
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", watchdog_us));
    finish_run();
  endtask

  localparam real POWER_UP_NS = 0.5;

  longint clk_edges  = 0;
  longint pclk_edges = 0;

  always @(posedge clk) begin
    clk_edges++;
  end

  always @(posedge pclk) begin
    pclk_edges++;
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0.1f ns [%s] %s", $realtime, step_name, message);
    end
  endfunction

  function automatic void check(input bit condition, input string message);
    if (!condition) begin
      fail(message);
    end
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $error("testbench found %0d errors", errors);
    end
    $finish;
  endtask

  // ==========================================================================
  // Port checks
  // ==========================================================================

  bit          outputs_checked = 1'b0;
  logic [23:0] sync_sampled    = '0;

  // dm_valid low while rst_n is asserted
  always @(negedge clk) begin
    if (!rst_n && dm_valid !== 1'b0) begin
      fail("dm_valid is not low while rst_n is asserted");
    end
  end

  always @(negedge rst_n) begin
    #0.05;
    if (dm_valid !== 1'b0) begin
      fail("dm_valid did not fall with rst_n");
    end
  end

  // sync_out is sync_in after one register, through rst_n too
  always @(posedge clk) begin
    sync_sampled = sync_in;
  end

  always @(negedge clk) begin
    if (outputs_checked && sync_out !== sync_sampled) begin
      fail($sformatf("sync_out is %h%s, sync_in at the last edge was %h", sync_out,
                     rst_n ? "" : " during rst_n", sync_sampled));
    end
  end

  // No unknown output once the first reset has acted
  always @(negedge clk) begin
    if (outputs_checked) begin
      if ($isunknown({dm_valid, dm_sync, fe_freq, sync_out})) begin
        fail("unknown value on dm_valid, dm_sync, fe_freq or sync_out");
      end
      if (dm_valid === 1'b1 && $isunknown(dm_bits)) begin
        fail("dm_bits unknown while dm_valid is set");
      end
    end
  end

  always @(negedge pclk) begin
    if (outputs_checked) begin
      if ($isunknown({pready, pslverr, scan_en_out, test_mode_out})) begin
        fail("unknown value on pready, pslverr, scan_en_out or test_mode_out");
      end
      if (scan_en_out !== scan_en || test_mode_out !== test_mode) begin
        fail("scan_en_out or test_mode_out does not follow its input");
      end
    end
  end

  // No transfer completes while presetn is asserted
  always @(posedge pclk) begin
    if (!presetn && psel && penable && pready === 1'b1) begin
      fail("a transfer completed while presetn was asserted");
    end
    if (outputs_checked && psel && penable && pready === 1'b1 && !pwrite && $isunknown(prdata)) begin
      fail($sformatf("unknown prdata on a read of 0x%03h", paddr));
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // APB flags: start in the current cycle, keep the transfer up through presetn
  localparam int APB_NOW  = 1;
  localparam int APB_HOLD = 2;
  localparam int APB_LIMIT = 300;

  typedef struct packed {
    logic        done;
    logic        error;
    logic [31:0] data;
    logic [15:0] waits;
  } apb_result_t;

  function automatic bit is_sample_domain(input logic [11:0] address);
    return address >= 12'h100;
  endfunction

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  endtask

  // A master in reset drops its transfer, so presetn abandons the access
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     input int flags, output apb_result_t result);
    int waits;
    result = '0;
    waits  = 0;
    if ((flags & APB_NOW) == 0) begin
      @(negedge pclk);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;

    // Setup phase
    @(posedge pclk or negedge presetn);
    if (presetn) begin
      @(negedge pclk or negedge presetn);
    end
    if (!presetn) begin
      if ((flags & APB_HOLD) != 0) begin
        @(posedge presetn);
      end
      apb_idle();
      return;
    end
    penable = 1'b1;

    // Access phase
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        if ((flags & APB_HOLD) != 0) begin
          @(posedge presetn);
        end
        apb_idle();
        result.waits = 16'(waits);
        return;
      end
      waits++;
      if (pready === 1'b1) begin
        result.done  = 1'b1;
        result.error = pslverr;
        result.data  = prdata;
        break;
      end
      if (waits >= APB_LIMIT) begin
        break;
      end
    end
    result.waits = 16'(waits);
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    apb(1'b1, address, data, 0, result);
    if (!result.done) begin
      fail($sformatf("write of 0x%03h got no pready in %0d cycles", address, result.waits));
    end else if (result.error) begin
      fail($sformatf("write of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    apb(1'b0, address, '0, 0, result);
    data = result.data;
    if (!result.done) begin
      fail($sformatf("read of 0x%03h got no pready in %0d cycles", address, result.waits));
    end else if (result.error) begin
      fail($sformatf("read of 0x%03h ended with pslverr", address));
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, data, expected));
    end
  endtask

  // An access that must end with pslverr in its first access cycle
  task automatic apb_refused(input logic write, input logic [11:0] address, input logic [31:0] data, input string why);
    apb_result_t result;
    string       kind;
    kind = write ? "write" : "read";
    apb(write, address, data, 0, result);
    if (!result.done || !result.error || result.waits != 1) begin
      fail($sformatf("%s of 0x%03h %s: done %0d, pslverr %0d after %0d cycles, expected pslverr at once",
                     kind, address, why, result.done, result.error, result.waits));
    end
  endtask

  // presetn leaves through a two-stage synchronizer, and the status inputs are held invalid for two
  // more edges until the pclk copy of the clk reset flag is current (specification 5.3). An access
  // set up as presetn rises is taken at the fifth edge and ends in its fifth access cycle at the
  // earliest.
  localparam int FIRST_ACCESS_WAITS = 5;

  task automatic check_first_access(input apb_result_t result, input string when);
    if (result.done && result.waits < FIRST_ACCESS_WAITS) begin
      fail($sformatf("access set up as presetn rose ended after %0d access cycles %s, the pclk side begins no access before the fifth edge",
                     result.waits, when));
    end
  endtask

  // ==========================================================================
  // Resets and idle inputs
  // ==========================================================================

  task automatic idle_inputs();
    fe_data_c = '0;
    fe_data_a = '0;
    fe_data_b = '0;
    fe_valid  = 1'b0;
    sync_in   = '0;
    scan_in   = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
  endtask

  task automatic reset_both(input int pclk_cycles);
    @(negedge pclk);
    rst_n   = 1'b0;
    presetn = 1'b0;
    idle_inputs();
    apb_idle();
    repeat (pclk_cycles) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    outputs_checked = 1'b1;
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_pclk(input int cycles);
    repeat (cycles) @(negedge pclk);
  endtask

  // ==========================================================================
  // Stimulus and expected responses
  // ==========================================================================

  // Line layout: {3'b000, fe_valid, sync_in, fe_data_b, fe_data_a, fe_data_c}
  localparam int          LINES      = 65536;
  localparam logic [75:0] IN_END     = {76{1'b1}};
  localparam logic [43:0] CFG_END    = 44'hFFF_0000_0000;

  logic [43:0] cfg_mem  [0:255];
  logic [75:0] in_mem   [0:LINES-1];
  logic [3:0]  out_mem  [0:LINES-1];
  logic [19:0] freq_mem [0:LINES+31];
  logic [15:0] coef_mem [0:127];
  int          n_cfg;
  int          n_in;
  int          n_out;
  int          n_freq;
  int          n_coef;
  int          case_taps;

  task automatic drive_line(input logic [75:0] line);
    fe_data_c = line[15:0];
    fe_data_a = line[31:16];
    fe_data_b = line[47:32];
    sync_in   = line[71:48];
    fe_valid  = line[72];
  endtask

  task automatic clear_case();
    for (int i = 0; i < 256; i++) begin
      cfg_mem[i] = '0;
    end
    for (int i = 0; i < LINES; i++) begin
      in_mem[i]  = '0;
      out_mem[i] = '0;
    end
    for (int i = 0; i < LINES + 32; i++) begin
      freq_mem[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      coef_mem[i] = '0;
    end
  endtask

  task automatic load_case(input string name, output bit ok);
    string stem;
    stem = {"tests/cases/", name};
    clear_case();
    $readmemh({stem, ".cfg.hex"}, cfg_mem);
    $readmemh({stem, ".in.hex"}, in_mem);
    $readmemh({stem, ".out.hex"}, out_mem);
    $readmemh({stem, ".freq.hex"}, freq_mem);
    $readmemh({stem, ".coef.hex"}, coef_mem);
    n_cfg  = -1;
    n_in   = -1;
    n_out  = -1;
    n_freq = -1;
    n_coef = -1;
    for (int i = 0; i < 256 && n_cfg < 0; i++) begin
      if (cfg_mem[i] === CFG_END) begin
        n_cfg = i;
      end
    end
    for (int i = 0; i < LINES && n_in < 0; i++) begin
      if (in_mem[i] === IN_END) begin
        n_in = i;
      end
    end
    for (int i = 0; i < LINES && n_out < 0; i++) begin
      if (out_mem[i] === 4'hF) begin
        n_out = i;
      end
    end
    for (int i = 0; i < LINES + 32 && n_freq < 0; i++) begin
      if (freq_mem[i] === 20'hFFFFF) begin
        n_freq = i;
      end
    end
    for (int i = 0; i < 128 && n_coef < 0; i++) begin
      if (coef_mem[i] === 16'hFFFF) begin
        n_coef = i;
      end
    end
    ok = 1'b1;
    if (n_cfg < 0 || n_in < 0 || n_out < 0 || n_freq < 0 || n_coef < 0) begin
      fail($sformatf("case %s: a file is missing or has no end marker (cfg %0d, in %0d, out %0d, freq %0d, coef %0d)",
                     name, n_cfg, n_in, n_out, n_freq, n_coef));
      ok = 1'b0;
    end else if (n_freq != n_in + 24) begin
      fail($sformatf("case %s: %0d fe_freq lines for %0d stimulus lines, expected %0d", name, n_freq, n_in, n_in + 24));
      ok = 1'b0;
    end else if ((n_coef - EQ_TAPS) % 2 != 0 || (n_coef - EQ_TAPS) / 2 < 5 || (n_coef - EQ_TAPS) / 2 > 21) begin
      fail($sformatf("case %s: %0d coefficients do not fit 2 N + 11 with N from 5 to 21", name, n_coef));
      ok = 1'b0;
    end
    case_taps = (n_coef - EQ_TAPS) / 2;
  endtask

  // Pseudo-random lines, repeatable from the seed
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic make_stimulus(input logic [31:0] seed, input int cycles, input int valid_percent);
    logic [31:0] state;
    logic [31:0] draw;
    logic [75:0] line;
    state = seed;
    for (int i = 0; i < cycles; i++) begin
      state = next_random(state);
      draw  = state;
      line  = '0;
      line[72]    = (draw % 100) < valid_percent;
      state = next_random(state);
      line[31:0]  = state;
      state = next_random(state);
      line[47:32] = state[15:0];
      line[70:48] = state[31:9];
      in_mem[i]   = line;
    end
    in_mem[cycles] = IN_END;
    n_in = cycles;
  endtask

  function automatic logic [75:0] random_line(inout logic [31:0] state);
    logic [75:0] line;
    state = next_random(state);
    line  = '0;
    line[31:0] = state;
    state = next_random(state);
    line[47:32] = state[15:0];
    line[70:48] = state[31:9];
    line[72]    = 1'b1;
    return line;
  endfunction

  // --------------------------------------------------------------------------
  // Response comparison
  // --------------------------------------------------------------------------

  // dm words are compared against out_mem, or recorded into it
  bit     dm_armed        = 1'b0;
  bit     dm_recording    = 1'b0;
  int     dm_index        = 0;
  int     dm_count        = 0;
  int     dm_mismatches   = 0;
  int     dm_sync_words   = 0;
  longint dm_first_edge   = 0;
  longint dm_last_edge    = 0;
  longint s0_edge         = 0;
  int     freq_mismatches = 0;
  int     coef_mismatches = 0;
  int     stimulus_index  = 0;
  real    s0_ns           = 0.0;

  always @(negedge clk) begin
    if (dm_armed && dm_valid === 1'b1) begin
      if (dm_recording) begin
        out_mem[dm_index] = {1'b0, dm_sync, dm_bits};
      end else if (dm_index >= dm_count) begin
        dm_mismatches++;
        if (dm_mismatches <= 3) begin
          $display("  %s: dm_valid after edge S0+%0d, beyond the %0d expected words", step_name, clk_edges - s0_edge, dm_count);
        end
      end else if ({dm_sync, dm_bits} !== out_mem[dm_index][2:0]) begin
        dm_mismatches++;
        if (dm_mismatches <= 3) begin
          $display("  %s: dm word %0d after edge S0+%0d: expected sync %b bits %b, got sync %b bits %b",
                   step_name, dm_index, clk_edges - s0_edge, out_mem[dm_index][2], out_mem[dm_index][1:0], dm_sync, dm_bits);
        end
      end
      if (dm_index == 0) begin
        dm_first_edge = clk_edges;
      end
      dm_last_edge = clk_edges;
      dm_sync_words += (dm_sync === 1'b1) ? 1 : 0;
      dm_index++;
    end
  end

  task automatic arm_compare(input bit record);
    dm_index        = 0;
    dm_mismatches   = 0;
    dm_sync_words   = 0;
    freq_mismatches = 0;
    coef_mismatches = 0;
    stimulus_index  = 0;
    dm_recording    = record;
    dm_count        = record ? 0 : n_out;
    dm_armed        = 1'b1;
  endtask

  // Applies in_mem from edge S0; aligned means the caller stands on the falling edge before S0
  task automatic run_stimulus(input bit record, input bit aligned);
    int          gate_rise;
    int          gate_fall;
    logic [15:0] held_freq;
    bit          gate_reported;
    gate_rise = -1;
    gate_fall = -1;
    gate_reported = 1'b0;
    held_freq = '0;
    for (int i = 0; i < n_in; i++) begin
      if (gate_rise < 0 && in_mem[i][71]) begin
        gate_rise = i;
      end else if (gate_rise >= 0 && gate_fall < 0 && !in_mem[i][71]) begin
        gate_fall = i;
      end
    end
    for (int i = 0; i <= n_in + 24; i++) begin
      if (!(aligned && i == 0)) begin
        @(negedge clk);
      end
      if (i == 0) begin
        s0_edge = clk_edges + 1;
        s0_ns   = $realtime;
      end
      if (i >= 1) begin
        if (record) begin
          freq_mem[i - 1] = {4'h0, fe_freq};
        end else if (fe_freq !== freq_mem[i - 1][15:0]) begin
          freq_mismatches++;
          if (freq_mismatches <= 3) begin
            $display("  %s: fe_freq after edge S0+%0d: expected %h, got %h", step_name, i - 1, freq_mem[i - 1][15:0], fe_freq);
          end
        end

        // fe_freq holds while the write gate is set
        if (gate_fall > gate_rise + 12 && i - 1 >= gate_rise + 6 && i - 1 <= gate_fall + 2) begin
          if (i - 1 == gate_rise + 6) begin
            held_freq = fe_freq;
          end else if (fe_freq !== held_freq && !gate_reported) begin
            fail($sformatf("fe_freq moved from %h to %h after edge S0+%0d while the write gate was set (lines %0d to %0d)",
                           held_freq, fe_freq, i - 1, gate_rise, gate_fall - 1));
            gate_reported = 1'b1;
          end
        end
      end
      stimulus_index = i;
      drive_line((i < n_in) ? in_mem[i] : 76'd0);
    end
    wait_clk(64);
    if (record) begin
      dm_count = dm_index;
      out_mem[dm_count] = 4'hF;
      n_out = dm_count;
      freq_mem[n_in + 24] = 20'hFFFFF;
      n_freq = n_in + 24;
    end
  endtask

  task automatic close_compare(input string label);
    dm_armed = 1'b0;
    if (dm_recording) begin
      $display("%s: recorded %0d cycles, %0d dm words, %0d with dm_sync", label, n_in, dm_index, dm_sync_words);
      return;
    end
    if (dm_index < dm_count) begin
      dm_mismatches++;
      $display("  %s: %0d of the %0d expected dm words never came", label, dm_count - dm_index, dm_count);
    end
    $display("%s: %0d cycles, %0d dm words, %0d with dm_sync, mismatches: dm %0d, fe_freq %0d, coefficients %0d",
             label, n_in, dm_index, dm_sync_words, dm_mismatches, freq_mismatches, coef_mismatches);
    if (dm_mismatches + freq_mismatches + coef_mismatches > 0) begin
      fail($sformatf("%s does not match its expected response", label));
    end
  endtask

  // ==========================================================================
  // Vector cases
  // ==========================================================================

  int case_delay [3];

  task automatic apply_config();
    logic [11:0] address;
    logic [31:0] data;
    case_delay = '{0, 0, 0};
    for (int i = 0; i < n_cfg; i++) begin
      address = cfg_mem[i][43:32];
      data    = cfg_mem[i][31:0];
      apb_write(address, data);
      for (int beam = 0; beam < 3; beam++) begin
        if ({address[11:2], 2'b00} == DELAY_C_ADDR + 12'(4 * beam)) begin
          case_delay[beam] = int'(setting_stored(4 + beam, data));
        end
      end
    end
  endtask

  task automatic check_coefficients(input string label);
    logic [31:0] data;
    logic [31:0] expected;
    for (int k = 0; k < n_coef; k++) begin
      apb_read(coef_address(k, case_taps), data);
      expected = sign_extend(coef_mem[k][11:0]);
      if (data !== expected) begin
        coef_mismatches++;
        if (coef_mismatches <= 3 || verbose) begin
          $display("  %s: coefficient at 0x%03h: expected %h, got %h", label, coef_address(k, case_taps), expected[11:0], data);
        end
      end
    end
  endtask

  // Coefficients and status must not move while adaptation holds for the write gate
  task automatic check_write_gate_hold(input string label);
    int          gate_rise;
    int          gate_fall;
    int          delay_max;
    int          late_start;
    logic [31:0] status;
    logic [31:0] early [5];
    logic [31:0] late [5];
    logic [11:0] watched [5];
    gate_rise = -1;
    gate_fall = -1;
    for (int i = 0; i < n_in; i++) begin
      if (gate_rise < 0 && in_mem[i][71]) begin
        gate_rise = i;
      end else if (gate_rise >= 0 && gate_fall < 0 && !in_mem[i][71]) begin
        gate_fall = i;
      end
    end
    if (gate_rise < 0 || gate_fall < gate_rise + 200) begin
      return;
    end
    delay_max = case_delay[0];
    for (int beam = 1; beam < 3; beam++) begin
      delay_max = (case_delay[beam] > delay_max) ? case_delay[beam] : delay_max;
    end
    watched = '{COEF_A_ADDR + 12'(4 * (case_taps / 2)), COEF_B_ADDR + 12'(4 * (case_taps / 2)),
                COEF_E_ADDR + 12'(4 * (EQ_MAIN_TAP - 1)), COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP),
                COEF_E_ADDR + 12'(4 * (EQ_MAIN_TAP + 1))};

    while (stimulus_index < gate_rise + 20) begin
      @(negedge clk);
    end
    apb_read(SSTAT_ADDR, status);
    check(stimulus_index < gate_fall, "write gate too short for the SSTAT check");
    if (!status[WRITE_GATE] || !status[ADAPT_HOLD]) begin
      fail($sformatf("SSTAT is %h during the write gate, expected WRITE_GATE and ADAPT_HOLD set", status[7:0]));
    end
    for (int k = 0; k < 5; k++) begin
      apb_read(watched[k], early[k]);
    end

    // The hold lasts floor(D_max / 2) + 48 valid pairs after the gate falls
    late_start = gate_fall + delay_max / 2 - 150;
    if (late_start < stimulus_index + 50 || late_start > n_in) begin
      $display("%s: write gate hold too short for a second coefficient read", label);
      return;
    end
    while (stimulus_index < late_start) begin
      @(negedge clk);
    end
    for (int k = 0; k < 5; k++) begin
      apb_read(watched[k], late[k]);
    end
    if (stimulus_index > gate_fall + delay_max / 2 + 40) begin
      fail("coefficient reads ran past the write-gate hold");
    end
    for (int k = 0; k < 5; k++) begin
      if (late[k] !== early[k]) begin
        fail($sformatf("coefficient 0x%03h moved from %h to %h during the write-gate hold", watched[k], early[k], late[k]));
      end
    end
    $display("%s: write gate over lines %0d to %0d, coefficients held until line %0d", label, gate_rise, gate_fall - 1, stimulus_index);
  endtask

  task automatic show_status(input string label);
    logic [31:0] value [5];
    apb_read(SSTAT_ADDR, value[0]);
    apb_read(ERR_AVG_ADDR, value[1]);
    apb_read(SIG_AVG_ADDR, value[2]);
    apb_read(OUT_AVG_ADDR, value[3]);
    apb_read(FREQ_ADDR, value[4]);
    $display("  %s: SSTAT %h, ERR_AVG %0d, SIG_AVG %0d, OUT_AVG %0d, FREQ %h", label, value[0][7:0], value[1], value[2], value[3], value[4][15:0]);
  endtask

  task automatic run_case(input string name);
    bit          ok;
    real         mbps;
    logic [31:0] last_tap;
    logic [31:0] past_tap;
    step_name = name;
    load_case(name, ok);
    if (!ok) begin
      return;
    end

    // The vectors hold the canceller's tap count, which the design must have too
    reset_both(4);
    wait_pclk(8);
    apb_write(COEF_A_ADDR + 12'(4 * (case_taps - 1)), 32'h5A5);
    apb_write(COEF_A_ADDR + 12'(4 * case_taps), 32'h5A5);
    apb_read(COEF_A_ADDR + 12'(4 * (case_taps - 1)), last_tap);
    apb_read(COEF_A_ADDR + 12'(4 * case_taps), past_tap);
    if (last_tap != 32'h5A5 || past_tap != 32'h0) begin
      fail($sformatf("case %s is for %0d canceller taps, which the design does not have", name, case_taps));
      return;
    end

    reset_both(16);
    wait_pclk(8);
    apply_config();
    wait_clk(40);
    arm_compare(1'b0);
    fork
      run_stimulus(1'b0, 1'b0);
      check_write_gate_hold(name);
    join
    check_coefficients(name);
    if (verbose) begin
      show_status(name);
    end
    close_compare(name);

    // Throughput over the sustained stretch, from the first to the last dm_valid
    if (name == "workload" && dm_index > 0) begin
      mbps = 2.0 * dm_index / real'(dm_last_edge - dm_first_edge + 1) * 1000.0 / clk_period_ns;
      $display("FIGURE channel_mbps %0.3f", mbps);
      $display("FIGURE cycles %0d", n_in);
      $display("FIGURE sustained_start_ns %0.1f", s0_ns + clk_period_ns * real'(dm_first_edge - s0_edge));
      $display("FIGURE sustained_end_ns %0.1f", s0_ns + clk_period_ns * real'(dm_last_edge - s0_edge));
    end
  endtask


  // ==========================================================================
  // Test: registers
  // ==========================================================================

  int taps_seen = 0;

  task automatic check_setting_defaults(input string when);
    for (int s = 0; s < SETTINGS; s++) begin
      apb_expect(setting_address(s), setting_reset(s), {setting_name(s), " ", when});
    end
  endtask

  task automatic check_status_defaults(input string when);
    apb_expect(SSTAT_ADDR, 32'h4, {"SSTAT ", when});
    apb_expect(ERR_AVG_ADDR, 32'h0, {"ERR_AVG ", when});
    apb_expect(SIG_AVG_ADDR, 32'h0, {"SIG_AVG ", when});
    apb_expect(OUT_AVG_ADDR, 32'h0, {"OUT_AVG ", when});
    apb_expect(FREQ_ADDR, {16'h0, FREQ_RESET}, {"FREQ ", when});
    check(fe_freq === FREQ_RESET, $sformatf("fe_freq is %h %s", fe_freq, when));
  endtask

  task automatic check_coefficient_defaults(input string when);
    for (int i = 0; i < MAX_TAPS; i++) begin
      apb_expect(COEF_A_ADDR + 12'(4 * i), 32'h0, $sformatf("COEF_A[%0d] %s", i, when));
      apb_expect(COEF_B_ADDR + 12'(4 * i), 32'h0, $sformatf("COEF_B[%0d] %s", i, when));
    end
    for (int j = 0; j < 16; j++) begin
      apb_expect(COEF_E_ADDR + 12'(4 * j), (j == EQ_MAIN_TAP) ? 32'h400 : 32'h0, $sformatf("COEF_E[%0d] %s", j, when));
    end
  endtask

  function automatic logic [11:0] coef_pattern(input int bank, input int index);
    logic [11:0] value;
    value = 12'(index * 12'h1A7 + bank * 12'h35B + 12'h801);
    return (value == 12'h000) ? 12'h800 : value;
  endfunction

  task automatic test_registers();
    apb_result_t result;
    logic [31:0] data;
    logic [31:0] written [SETTINGS];
    int          waits_min;
    int          waits_max;
    step_name = "registers";
    reset_both(16);
    wait_pclk(8);

    // pclk registers without wait states
    apb(1'b0, ID_ADDR, '0, 0, result);
    check(result.done && !result.error && result.waits == 1 && result.data == ID_VALUE,
          $sformatf("ID read: done %0d, pslverr %0d, %0d cycles, data %h", result.done, result.error, result.waits, result.data));
    apb(1'b0, TIMEOUT_ADDR, '0, 0, result);
    check(result.done && !result.error && result.waits == 1 && result.data == TIMEOUT_RESET,
          $sformatf("TIMEOUT read: done %0d, pslverr %0d, %0d cycles, data %h", result.done, result.error, result.waits, result.data));
    apb(1'b0, STATUS_ADDR, '0, 0, result);
    check(result.done && !result.error && result.waits == 1 && result.data[31:1] == '0,
          $sformatf("STATUS after reset: done %0d, pslverr %0d, %0d cycles, data %h", result.done, result.error, result.waits, result.data));
    wait_pclk(100);
    apb_expect(STATUS_ADDR, 32'h1, "STATUS with clk running");
    apb_write(TIMEOUT_ADDR, 32'hFFFF_FF5A);
    apb_expect(TIMEOUT_ADDR, 32'h5A, "TIMEOUT after a write");
    apb_write(ID_ADDR, 32'h0);
    apb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    apb_expect(ID_ADDR, ID_VALUE, "ID after a write");
    apb_expect(STATUS_ADDR, 32'h1, "STATUS after a write");
    apb_expect(ID_ADDR | 12'h003, ID_VALUE, "ID at byte offset 3");
    apb_write(TIMEOUT_ADDR, TIMEOUT_RESET);

    // Reset values of the sample domain
    waits_min = APB_LIMIT;
    waits_max = 0;
    for (int s = 0; s < SETTINGS; s++) begin
      apb(1'b0, setting_address(s), '0, 0, result);
      check(result.done && !result.error && result.data == setting_reset(s),
            $sformatf("%s after reset: done %0d, pslverr %0d, data %h", setting_name(s), result.done, result.error, result.data));
      waits_min = (result.waits < waits_min) ? result.waits : waits_min;
      waits_max = (result.waits > waits_max) ? result.waits : waits_max;
    end
    $display("registers: sample-domain reads took %0d to %0d access cycles", waits_min, waits_max);
    check(waits_max <= 12, $sformatf("a sample-domain access took %0d cycles, about 7 expected", waits_max));
    apb_read(SSTAT_ADDR, data);
    check(data[31:0] == 32'h4, $sformatf("SSTAT after reset is %h, expected only ADAPT_HOLD (ADAPT_EN is 0)", data));
    apb_expect(ERR_AVG_ADDR, 32'h0, "ERR_AVG after reset");
    apb_expect(SIG_AVG_ADDR, 32'h0, "SIG_AVG after reset");
    apb_expect(OUT_AVG_ADDR, 32'h0, "OUT_AVG after reset");
    apb_expect(FREQ_ADDR, {16'h0, FREQ_RESET}, "FREQ after reset");
    check(fe_freq === FREQ_RESET, $sformatf("fe_freq is %h after reset", fe_freq));
    check_coefficient_defaults("after reset");

    // Settings: masks, the delay limit and independence
    for (int s = 0; s < SETTINGS; s++) begin
      apb_write(setting_address(s), 32'hFFFF_FFFF);
      apb_expect(setting_address(s), setting_stored(s, 32'hFFFF_FFFF), {setting_name(s), " after writing ones"});
      apb_write(setting_address(s), 32'h5A5A_A5A5);
      apb_expect(setting_address(s), setting_stored(s, 32'h5A5A_A5A5), {setting_name(s), " after writing 5A5AA5A5"});
    end
    apb_write(DELAY_B_ADDR, 32'd4096);
    apb_expect(DELAY_B_ADDR, 32'd4096, "DELAY_B after writing 4096");
    apb_write(DELAY_B_ADDR, 32'd4097);
    apb_expect(DELAY_B_ADDR, 32'd4096, "DELAY_B after writing 4097");
    apb_write(DELAY_B_ADDR, 32'd4095);
    apb_expect(DELAY_B_ADDR, 32'd4095, "DELAY_B after writing 4095");
    for (int s = 0; s < SETTINGS; s++) begin
      written[s] = 32'h1357_9BDF * (s + 3) + 32'h0102_0304 * s;
      apb_write(setting_address(s), written[s]);
    end
    for (int s = 0; s < SETTINGS; s++) begin
      apb_expect(setting_address(s), setting_stored(s, written[s]), {setting_name(s), " after writing every setting"});
    end
    apb_write(GAIN_A_ADDR | 12'h003, 32'h0000_0123);
    apb_expect(GAIN_A_ADDR, 32'h123, "GAIN_A written at byte offset 3");

    // fe_freq follows FREQ_NOM while LOOP_EN is 0
    apb_write(CTRL_ADDR, 32'h1);
    apb_write(FREQ_NOM_ADDR, 32'h0000_1234);
    wait_clk(4);
    check(fe_freq === 16'h1234, $sformatf("fe_freq is %h, FREQ_NOM 1234 with LOOP_EN 0", fe_freq));
    apb_expect(FREQ_ADDR, 32'h1234, "FREQ with LOOP_EN 0");

    // Coefficients: written value, sign extension and the tap count
    for (int i = 0; i < MAX_TAPS; i++) begin
      apb_write(COEF_A_ADDR + 12'(4 * i), {20'hABCDE, coef_pattern(0, i)});
      apb_write(COEF_B_ADDR + 12'(4 * i), {20'h13579, coef_pattern(1, i)});
    end
    for (int j = 0; j < 16; j++) begin
      apb_write(COEF_E_ADDR + 12'(4 * j), {20'hFFFFF, coef_pattern(2, j)});
    end
    taps_seen = 0;
    for (int i = 0; i < MAX_TAPS; i++) begin
      apb_read(COEF_A_ADDR + 12'(4 * i), data);
      if (data == sign_extend(coef_pattern(0, i)) && taps_seen == i) begin
        taps_seen = i + 1;
      end else if (i >= taps_seen) begin
        check(data == 32'h0, $sformatf("COEF_A[%0d] past the last tap reads %h", i, data));
      end
    end
    $display("registers: %0d canceller taps per neighbor", taps_seen);
    check(taps_seen >= 5 && taps_seen <= 21, $sformatf("%0d canceller taps, 5 to 21 expected", taps_seen));
    for (int i = 0; i < MAX_TAPS; i++) begin
      apb_expect(COEF_B_ADDR + 12'(4 * i), (i < taps_seen) ? sign_extend(coef_pattern(1, i)) : 32'h0, $sformatf("COEF_B[%0d]", i));
    end
    for (int j = 0; j < 16; j++) begin
      apb_expect(COEF_E_ADDR + 12'(4 * j), (j < EQ_TAPS) ? sign_extend(coef_pattern(2, j)) : 32'h0, $sformatf("COEF_E[%0d]", j));
    end
    apb_write(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'h0000_0800);
    apb_expect(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'hFFFF_F800, "COEF_E[5] after writing 800");
    apb_write(COEF_A_ADDR, 32'h0000_07FF);
    apb_expect(COEF_A_ADDR, 32'h0000_07FF, "COEF_A[0] after writing 7FF");

    // Unmapped addresses read 0 and ignore writes
    begin
      logic [11:0] unmapped [16];
      unmapped = '{12'h00C, 12'h010, 12'h040, 12'h0FC, 12'h144, 12'h148, 12'h1FC,
                   COEF_A_ADDR + 12'(4 * taps_seen), 12'h27C, COEF_B_ADDR + 12'(4 * taps_seen), 12'h2FC,
                   COEF_E_ADDR + 12'(4 * EQ_TAPS), 12'h3FC, 12'h400, 12'h7F0, 12'hFFC};
      for (int u = 0; u < 16; u++) begin
        apb(1'b1, unmapped[u], 32'hFFFF_FFFF, 0, result);
        check(result.done && !result.error, $sformatf("write of unmapped 0x%03h: done %0d, pslverr %0d", unmapped[u], result.done, result.error));
        apb(1'b0, unmapped[u], '0, 0, result);
        check(result.done && !result.error && result.data == 32'h0,
              $sformatf("read of unmapped 0x%03h: done %0d, pslverr %0d, data %h", unmapped[u], result.done, result.error, result.data));
      end
    end
    apb_expect(ID_ADDR, ID_VALUE, "ID after unmapped writes");
    apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after unmapped writes");
    apb_expect(FREQ_NOM_ADDR, 32'h1234, "FREQ_NOM after unmapped writes");
    apb_expect(GAIN_A_ADDR, 32'h123, "GAIN_A after unmapped writes");
    for (int s = 0; s < SETTINGS; s++) begin
      if (s != 0 && s != 2 && s != 9) begin
        apb_expect(setting_address(s), setting_stored(s, written[s]), {setting_name(s), " after unmapped writes"});
      end
    end
    apb_expect(COEF_A_ADDR + 12'(4 * (taps_seen - 1)), sign_extend(coef_pattern(0, taps_seen - 1)), "last COEF_A after unmapped writes");
    apb_expect(COEF_E_ADDR + 12'(4 * (EQ_TAPS - 1)), sign_extend(coef_pattern(2, EQ_TAPS - 1)), "COEF_E[10] after unmapped writes");

    // Write gate status and the servo bus register
    @(negedge clk);
    sync_in = 24'h800000;
    wait_clk(8);
    apb_read(SSTAT_ADDR, data);
    check(data[WRITE_GATE] && data[ADAPT_HOLD], $sformatf("SSTAT is %h with the write gate set", data));
    for (int k = 0; k < 64; k++) begin
      @(negedge clk);
      sync_in = 24'(32'h9E3779B9 * (k + 1));
    end
    @(negedge clk);
    sync_in = '0;
    wait_clk(8);
    apb_read(SSTAT_ADDR, data);
    check(!data[WRITE_GATE], $sformatf("SSTAT is %h with the write gate clear", data));

    // presetn alone keeps the sample domain and resets TIMEOUT
    apb_write(TIMEOUT_ADDR, 32'h33);
    #(2.9);
    presetn = 1'b0;
    #(reset_ns);
    presetn = 1'b1;
    wait_pclk(4);
    apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after presetn");
    apb_expect(GAIN_A_ADDR, 32'h123, "GAIN_A after presetn");
    apb_expect(FREQ_NOM_ADDR, 32'h1234, "FREQ_NOM after presetn");
    apb_expect(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'hFFFF_F800, "COEF_E[5] after presetn");
    apb_expect(COEF_A_ADDR, 32'h0000_07FF, "COEF_A[0] after presetn");

    // rst_n alone restores every sample-domain default and keeps TIMEOUT
    apb_write(TIMEOUT_ADDR, 32'h44);
    @(negedge clk);
    #(1.3);
    rst_n = 1'b0;
    #(reset_ns);
    rst_n = 1'b1;
    wait_pclk(8);
    apb_expect(TIMEOUT_ADDR, 32'h44, "TIMEOUT after rst_n");
    check_setting_defaults("after rst_n");
    check_coefficient_defaults("after rst_n");
    apb_expect(FREQ_ADDR, {16'h0, FREQ_RESET}, "FREQ after rst_n");
    check(fe_freq === FREQ_RESET, $sformatf("fe_freq is %h after rst_n", fe_freq));

    // Feed-through of the test controls, with the design idle
    @(negedge pclk);
    scan_en = 1'b1;
    wait_pclk(2);
    test_mode = 1'b1;
    wait_pclk(2);
    scan_en = 1'b0;
    wait_pclk(2);
    test_mode = 1'b0;
    wait_pclk(2);
  endtask

  // ==========================================================================
  // Test: resets in mid-traffic, replayed against a reference
  // ==========================================================================

  localparam int REPLAY_CYCLES = 1200;

  logic [11:0] state_address [12];
  logic [31:0] state_expected [12];

  task automatic write_reference_config();
    apb_write(CTRL_ADDR, 32'h3);
    apb_write(GAIN_C_ADDR, 32'h0E0);
    apb_write(GAIN_A_ADDR, 32'h130);
    apb_write(GAIN_B_ADDR, 32'h0C8);
    apb_write(DELAY_C_ADDR, 32'd9);
    apb_write(DELAY_A_ADDR, 32'd30);
    apb_write(DELAY_B_ADDR, 32'd0);
    apb_write(STEP_ADDR, 32'h55);
    apb_write(LOOP_ADDR, 32'h63);
    apb_write(FREQ_NOM_ADDR, 32'h7A00);
    apb_write(ERR_THR_ADDR, 32'h3000);
    apb_write(SIG_THR_ADDR, 32'h0400);
    apb_write(COEF_A_ADDR + 12'h004, 32'h040);
    apb_write(COEF_B_ADDR + 12'h008, 32'hFC0);
    apb_write(COEF_E_ADDR + 12'h010, 32'h080);
  endtask

  task automatic check_reference_config(input string when);
    apb_expect(CTRL_ADDR, 32'h3, {"CTRL ", when});
    apb_expect(GAIN_A_ADDR, 32'h130, {"GAIN_A ", when});
    apb_expect(DELAY_A_ADDR, 32'd30, {"DELAY_A ", when});
    apb_expect(STEP_ADDR, 32'h55, {"STEP ", when});
    apb_expect(FREQ_NOM_ADDR, 32'h7A00, {"FREQ_NOM ", when});
    apb_expect(SIG_THR_ADDR, 32'h0400, {"SIG_THR ", when});
  endtask

  task automatic write_junk_config();
    apb_write(TIMEOUT_ADDR, 32'h40);
    apb_write(CTRL_ADDR, 32'h3);
    apb_write(GAIN_C_ADDR, 32'h3FF);
    apb_write(GAIN_A_ADDR, 32'h055);
    apb_write(GAIN_B_ADDR, 32'h200);
    apb_write(DELAY_C_ADDR, 32'd2048);
    apb_write(DELAY_A_ADDR, 32'd4096);
    apb_write(DELAY_B_ADDR, 32'd1);
    apb_write(STEP_ADDR, 32'h11);
    apb_write(LOOP_ADDR, 32'h21);
    apb_write(FREQ_NOM_ADDR, 32'h9000);
    apb_write(ERR_THR_ADDR, 32'h0010);
    apb_write(SIG_THR_ADDR, 32'h0000);
    apb_write(COEF_A_ADDR, 32'h7FF);
    apb_write(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'h200);
  endtask

  // Status, averages and a few coefficients after the stimulus has drained
  task automatic read_state(input bit record, input string label);
    logic [31:0] data;
    state_address = '{SSTAT_ADDR, ERR_AVG_ADDR, SIG_AVG_ADDR, OUT_AVG_ADDR, FREQ_ADDR,
                      COEF_A_ADDR, COEF_A_ADDR + 12'h004, COEF_B_ADDR + 12'h008, COEF_B_ADDR + 12'h00C,
                      COEF_E_ADDR + 12'h010, COEF_E_ADDR + 12'h014, COEF_E_ADDR + 12'h018};
    for (int k = 0; k < 12; k++) begin
      apb_read(state_address[k], data);
      if (verbose) begin
        $display("  %s: 0x%03h reads %h", label, state_address[k], data);
      end
      if (record) begin
        state_expected[k] = data;
      end else if (data !== state_expected[k]) begin
        coef_mismatches++;
        if (coef_mismatches <= 3) begin
          $display("  %s: 0x%03h reads %h, the reference %h", label, state_address[k], data, state_expected[k]);
        end
      end
    end
  endtask

  // Time left of a minimum-length reset asserted at asserted_ns
  function automatic real remaining_ns(input real asserted_ns);
    real left;
    left = asserted_ns + reset_ns - $realtime;
    return (left > 0.0) ? left : 0.0;
  endfunction

  // Valid pairs with random data for a number of cycles
  task automatic junk_traffic(input int cycles, inout logic [31:0] state);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      drive_line(random_line(state));
    end
  endtask

  task automatic replay(input string label, input bit record);
    step_name = label;
    wait_clk(40);
    arm_compare(record);
    run_stimulus(record, 1'b0);
    read_state(record, label);
    close_compare(label);
  endtask

  task automatic test_resets();
    apb_result_t result;
    logic [31:0] junk;
    logic [31:0] data;
    real         asserted_ns;
    int          dm_reference;
    int          dropped;
    junk = 32'hC0FFEE11;

    // After the power-up reset at its minimum length, with every delay 0 each valid pair
    // but the first is live
    step_name = "first pair reference";
    #(remaining_ns(POWER_UP_NS));
    rst_n   = 1'b1;
    presetn = 1'b1;
    outputs_checked = 1'b1;
    wait_pclk(8);
    check_status_defaults("after power-up");
    make_stimulus(32'h0BAD_CAFE, 600, 100);
    replay("first pair reference", 1'b1);
    dm_reference = dm_count;
    check(dm_reference == n_in - 1, $sformatf("%0d dm words for %0d valid pairs from reset with delays 0, expected %0d",
                                              dm_reference, n_in, n_in - 1));

    // Reference for the replays
    step_name = "reference";
    make_stimulus(32'h1234_5678, REPLAY_CYCLES, 90);
    reset_both(16);
    wait_pclk(8);
    write_reference_config();
    replay("reference", 1'b1);

    // rst_n alone, held longer, with accesses and traffic during it
    step_name = "rst_n held";
    fork
      junk_traffic(200, junk);
      begin
        wait_pclk(10);
        rst_n = 1'b0;
        wait_pclk(2);
        apb_read(STATUS_ADDR, data);
        check(data[CLK_RST] && !data[PENDING], $sformatf("STATUS is %h during rst_n", data));
        apb_refused(1'b0, GAIN_A_ADDR, '0, "during rst_n");
        apb_refused(1'b1, GAIN_A_ADDR, 32'h77, "during rst_n");
        apb_write(TIMEOUT_ADDR, 32'h41);
        apb_expect(TIMEOUT_ADDR, 32'h41, "TIMEOUT written during rst_n");
        rst_n = 1'b1;
      end
    join
    drive_line('0);
    wait_pclk(8);
    apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A after a write refused during rst_n");
    apb_expect(STATUS_ADDR, 32'h1, "STATUS after rst_n");

    // rst_n alone at its minimum length in mid-traffic, valid pairs during it
    step_name = "rst_n alone";
    write_junk_config();
    junk_traffic(2600, junk);
    #(1.9);
    rst_n = 1'b0;
    asserted_ns = $realtime;
    while ($realtime + clk_period_ns < asserted_ns + reset_ns) begin
      @(negedge clk);
      drive_line(random_line(junk));
    end
    @(negedge clk);
    drive_line('0);
    #(remaining_ns(asserted_ns) + 0.7);
    rst_n = 1'b1;

    // An access in the first pclk cycle after rst_n ends
    apb(1'b1, GAIN_B_ADDR, 32'h0AA, APB_NOW, result);
    check(result.done, "write in the first cycle after rst_n got no pready");
    wait_pclk(4);
    apb_expect(GAIN_B_ADDR, result.error ? 32'h100 : 32'h0AA, $sformatf("GAIN_B after a first-cycle write with pslverr %0d", result.error));
    apb_expect(TIMEOUT_ADDR, 32'h40, "TIMEOUT after rst_n alone");
    apb_expect(CTRL_ADDR, 32'h0, "CTRL after rst_n alone");
    apb_expect(DELAY_A_ADDR, 32'h0, "DELAY_A after rst_n alone");
    apb_expect(FREQ_NOM_ADDR, 32'h8000, "FREQ_NOM after rst_n alone");
    apb_expect(COEF_A_ADDR, 32'h0, "COEF_A[0] after rst_n alone");
    apb_expect(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'h400, "COEF_E[5] after rst_n alone");
    check_status_defaults("after rst_n alone");
    write_reference_config();

    // presetn alone in the middle of the replay, during a sample-domain read
    fork
      replay("rst_n alone", 1'b0);
      begin
        while (stimulus_index < 500) begin
          @(negedge clk);
        end
        step_name = "presetn alone";
        fork
          apb(1'b0, SSTAT_ADDR, '0, 0, result);
          begin
            wait_pclk(3);
            #(4.1);
            presetn = 1'b0;
            #(reset_ns);
            presetn = 1'b1;
          end
        join
        apb(1'b0, ID_ADDR, '0, APB_NOW, result);
        check(result.done && !result.error && result.data == ID_VALUE,
              $sformatf("ID read in the first cycle after presetn: done %0d, pslverr %0d, data %h", result.done, result.error, result.data));
        check_first_access(result, "after presetn alone");
        apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after presetn alone");
        apb_expect(STATUS_ADDR, 32'h1, "STATUS after presetn alone");
        check_reference_config("after presetn alone");
      end
    join

    // Both resets together at the minimum length in mid-traffic
    step_name = "both resets";
    write_junk_config();
    junk_traffic(300, junk);
    #(2.3);
    rst_n   = 1'b0;
    presetn = 1'b0;
    asserted_ns = $realtime;
    while ($realtime + clk_period_ns < asserted_ns + reset_ns) begin
      @(negedge clk);
      drive_line(random_line(junk));
    end
    @(negedge clk);
    drive_line('0);
    #(remaining_ns(asserted_ns) + 1.1);
    rst_n   = 1'b1;
    presetn = 1'b1;
    apb(1'b0, ID_ADDR, '0, APB_NOW, result);
    check(result.done && !result.error && result.data == ID_VALUE,
          $sformatf("ID read in the first cycle after both resets: done %0d, pslverr %0d, data %h", result.done, result.error, result.data));
    check_first_access(result, "after both resets");
    wait_pclk(4);
    apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after both resets");
    check_setting_defaults("after both resets");
    check_status_defaults("after both resets");
    write_reference_config();
    replay("both resets", 1'b0);

    // A valid pair in the first clk cycle after rst_n ends, with default settings
    step_name = "first pair";
    make_stimulus(32'h0BAD_CAFE, 600, 100);
    junk_traffic(100, junk);
    #(0.9);
    rst_n = 1'b0;
    asserted_ns = $realtime;
    while ($realtime < asserted_ns + reset_ns) begin
      @(negedge clk);
      drive_line(random_line(junk));
    end
    @(negedge clk);
    fork
      begin
        #(0.3);
        rst_n = 1'b1;
      end
    join_none
    arm_compare(1'b1);
    run_stimulus(1'b1, 1'b1);
    close_compare("first pair after rst_n");
    dropped = dm_reference - dm_count;
    $display("first pair: %0d pairs dropped after rst_n ended", dropped);
    check(dropped >= 0 && dropped <= 3, $sformatf("%0d pairs dropped after rst_n, 0 to 3 expected", dropped));
    if (dropped >= 0 && dropped <= 3) begin
      for (int i = 0; i + dropped <= n_in; i++) begin
        in_mem[i] = in_mem[i + dropped];
      end
      n_in = n_in - dropped;
      for (int i = 0; i < n_in + 24; i++) begin
        freq_mem[i] = freq_mem[i + dropped];
      end
      freq_mem[n_in + 24] = 20'hFFFFF;
      reset_both(16);
      step_name = "first pair replay";
      wait_clk(40);
      arm_compare(1'b0);
      run_stimulus(1'b0, 1'b0);
      close_compare("first pair replay");
    end
  endtask

  // ==========================================================================
  // Test: resets in each cycle of a transfer
  // ==========================================================================

  task automatic write_distinct_settings(output logic [31:0] values [SETTINGS]);
    for (int s = 0; s < SETTINGS; s++) begin
      values[s] = setting_stored(s, 32'h0F1E_2D3C + 32'h1111_1111 * s);
      if (values[s] == setting_reset(s)) begin
        values[s] = values[s] ^ 32'h1;
      end
      apb_write(setting_address(s), values[s]);
    end
  endtask

  // Reset pulse in pclk cycle k / 3 of a transfer that starts at the next falling edge,
  // at one of three points of that cycle
  task automatic reset_in_cycle(input int k, input bit clk_side, input bit pclk_side);
    @(negedge pclk);
    repeat (k / 3 + 1) @(posedge pclk);
    #(1.3 + 6.1 * (k % 3) + 0.4 * ((k / 3) % 4));
    if (clk_side) begin
      rst_n = 1'b0;
    end
    if (pclk_side) begin
      presetn = 1'b0;
    end
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic test_cdc_reset_sweep();
    apb_result_t result;
    apb_result_t after;
    logic [31:0] values [SETTINGS];
    logic [31:0] previous;
    logic [31:0] offered;
    int          taken;
    int          refused;
    taken   = 0;
    refused = 0;
    step_name = "cdc reset sweep";
    reset_both(16);
    wait_pclk(8);
    write_distinct_settings(values);

    // presetn in each cycle of a write: the active settings never take reset values
    for (int k = 0; k < 36; k++) begin
      step_name = $sformatf("presetn in write cycle %0d.%0d", k / 3, k % 3);
      apb_write(TIMEOUT_ADDR, 32'h77);
      apb_read(GAIN_A_ADDR, previous);
      offered = 32'h300 + k;
      fork
        apb(1'b1, GAIN_A_ADDR, offered, (k % 2 == 1) ? APB_HOLD : 0, result);
        reset_in_cycle(k, 1'b0, 1'b1);
      join
      apb(1'b0, GAIN_A_ADDR, '0, APB_NOW, after);
      check(after.done && !after.error && (after.data == previous || after.data == offered),
            $sformatf("GAIN_A read in the first cycle after presetn: done %0d, pslverr %0d, data %h, expected %h or %h",
                      after.done, after.error, after.data, previous, offered));
      values[2] = after.data;
      taken += (after.data == offered) ? 1 : 0;
      apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after presetn");
      apb_expect(STATUS_ADDR, 32'h1, "STATUS after presetn");
      for (int s = 0; s < SETTINGS; s++) begin
        apb_expect(setting_address(s), values[s], {setting_name(s), " after presetn"});
      end
    end

    $display("presetn during a write: the write took effect at %0d of 36 points", taken);

    // presetn in each cycle of a read changes nothing
    for (int k = 0; k < 30; k++) begin
      step_name = $sformatf("presetn in read cycle %0d.%0d", k / 3, k % 3);
      fork
        apb(1'b0, DELAY_B_ADDR, '0, 0, result);
        reset_in_cycle(k, 1'b0, 1'b1);
      join
      check(!result.done || (!result.error && result.data == values[6]),
            $sformatf("DELAY_B read cut by presetn returned %h with pslverr %0d", result.data, result.error));
      for (int s = 0; s < SETTINGS; s++) begin
        apb_expect(setting_address(s), values[s], {setting_name(s), " after presetn"});
      end
    end

    // rst_n in each cycle of a write: the access ends and the setting is its default
    for (int k = 0; k < 36; k++) begin
      step_name = $sformatf("rst_n in write cycle %0d.%0d", k / 3, k % 3);
      apb_write(GAIN_A_ADDR, 32'h0AA);
      fork
        apb(1'b1, GAIN_A_ADDR, 32'h300 + k, 0, result);
        reset_in_cycle(k, 1'b1, 1'b0);
      join
      check(result.done, "write cut by rst_n got no pready");
      refused += result.error ? 1 : 0;
      apb(1'b0, GAIN_A_ADDR, '0, APB_NOW, after);
      check(after.done && (after.error || after.data == 32'h100),
            $sformatf("GAIN_A read in the first cycle after rst_n: done %0d, pslverr %0d, data %h", after.done, after.error, after.data));
      wait_pclk(12);
      apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A after rst_n");
      apb_expect(STATUS_ADDR, 32'h1, "STATUS after rst_n");
      wait_pclk(20);
      apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A some time after rst_n");
    end

    $display("rst_n during a write: pslverr at %0d of 36 points", refused);

    // rst_n in the pclk cycle before a write's setup edge: the pclk side sees it between
    // the register block's decision and the handshake's, and the write ends with pslverr
    for (int k = 0; k < 8; k++) begin
      step_name = $sformatf("rst_n before write setup %0d", k);
      apb_write(GAIN_A_ADDR, 32'h0AA);
      @(negedge pclk);
      fork
        apb(1'b1, GAIN_A_ADDR, 32'h300 + k, 0, result);
        begin
          #(1.3 + 1.1 * k);
          rst_n = 1'b0;
          #(reset_ns);
          rst_n = 1'b1;
        end
      join
      check(result.done && result.error, $sformatf("write set up as rst_n reached the pclk side: done %0d, pslverr %0d",
                                                   result.done, result.error));
      wait_pclk(12);
      apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A after rst_n before a write");
    end

    // Both resets in each cycle of a write
    for (int k = 0; k < 36; k++) begin
      step_name = $sformatf("both resets in write cycle %0d.%0d", k / 3, k % 3);
      apb_write(TIMEOUT_ADDR, 32'h77);
      apb_write(GAIN_A_ADDR, 32'h0AA);
      fork
        apb(1'b1, GAIN_A_ADDR, 32'h300 + k, 0, result);
        reset_in_cycle(k, 1'b1, 1'b1);
      join
      apb(1'b0, ID_ADDR, '0, APB_NOW, after);
      check(after.done && !after.error && after.data == ID_VALUE,
            $sformatf("ID read in the first cycle after both resets: done %0d, pslverr %0d, data %h", after.done, after.error, after.data));
      check_first_access(after, "after both resets");
      wait_pclk(8);
      apb_expect(TIMEOUT_ADDR, TIMEOUT_RESET, "TIMEOUT after both resets");
      apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A after both resets");
      apb_expect(STATUS_ADDR, 32'h1, "STATUS after both resets");
    end
  endtask

  // ==========================================================================
  // Test: clk stopped during accesses
  // ==========================================================================

  task automatic stop_clk();
    @(negedge clk);
    #(1.0);
    clk_running = 1'b0;
  endtask

  task automatic start_clk();
    #(2.3);
    clk_running = 1'b1;
  endtask

  // Waits until STATUS shows no pending request and clk running
  task automatic wait_recovered(input string when);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDR, data);
      polls++;
    end while (data[2:0] != 3'b001 && polls < 60);
    check(data[2:0] == 3'b001, $sformatf("STATUS is %h %s", data, when));
  endtask

  // A sample-domain access with clk stopped ends with pslverr after TIMEOUT cycles
  task automatic timed_out_access(input logic write, input logic [11:0] address, input logic [31:0] data, input int timeout);
    apb_result_t result;
    string       kind;
    kind = write ? "write" : "read";
    apb(write, address, data, 0, result);
    $display("%s: %s of 0x%03h ended after %0d cycles with pslverr %0d, TIMEOUT %0d", step_name,
             kind, address, result.waits, result.error, timeout);
    if (!result.done || !result.error || result.waits < timeout || result.waits > timeout + 3) begin
      fail($sformatf("%s of 0x%03h with clk stopped: done %0d, pslverr %0d after %0d cycles, TIMEOUT %0d",
                     kind, address, result.done, result.error, result.waits, timeout));
    end
  endtask

  task automatic test_clk_stop();
    apb_result_t result;
    logic [31:0] data;
    step_name = "clk stop";
    reset_both(16);
    wait_pclk(8);
    apb_write(TIMEOUT_ADDR, 32'd20);
    apb_write(GAIN_A_ADDR, 32'h111);
    apb_write(GAIN_B_ADDR, 32'h1B1);
    apb_expect(STATUS_ADDR, 32'h1, "STATUS with clk running");

    // CLK_RUN falls after 64 pclk cycles without a toggle
    stop_clk();
    wait_pclk(40);
    apb_expect(STATUS_ADDR, 32'h1, "STATUS 40 pclk cycles after clk stopped");
    wait_pclk(40);
    apb_expect(STATUS_ADDR, 32'h0, "STATUS 80 pclk cycles after clk stopped");

    // A read times out and stays pending
    step_name = "read with clk stopped";
    timed_out_access(1'b0, GAIN_A_ADDR, '0, 20);
    apb_expect(STATUS_ADDR, 32'h4, "STATUS after a timed-out read");
    apb_refused(1'b0, GAIN_B_ADDR, '0, "while pending");
    apb_refused(1'b1, GAIN_B_ADDR, 32'h2B2, "while pending");
    apb_refused(1'b0, COEF_E_ADDR, '0, "while pending");
    apb(1'b0, ID_ADDR, '0, 0, result);
    check(result.done && !result.error && result.waits == 1 && result.data == ID_VALUE, "ID read while pending");
    apb_write(TIMEOUT_ADDR, 32'd24);
    start_clk();
    wait_recovered("after clk restarted behind a read");
    apb_expect(GAIN_A_ADDR, 32'h111, "GAIN_A after recovery");
    apb_expect(GAIN_B_ADDR, 32'h1B1, "GAIN_B after writes refused while pending");

    // A write times out and takes effect when clk starts again
    step_name = "write with clk stopped";
    stop_clk();
    wait_pclk(3);
    timed_out_access(1'b1, GAIN_C_ADDR, 32'h0C3, 24);
    apb_read(STATUS_ADDR, data);
    check(data[PENDING] && !data[CLK_RST], $sformatf("STATUS is %h after a timed-out write", data));
    wait_pclk(10);
    start_clk();
    wait_recovered("after clk restarted behind a write");
    apb_expect(GAIN_C_ADDR, 32'h0C3, "GAIN_C written while clk was stopped");

    // clk stops as an access ends, before the clk side has dropped its acknowledge. The next write
    // then times out before its request can be raised, and must still take effect once clk runs.
    step_name = "write behind a held acknowledge";
    fork
      apb_write(GAIN_A_ADDR, 32'h155);
      begin
        @(posedge pready);
        clk_running = 1'b0;
      end
    join
    timed_out_access(1'b1, GAIN_B_ADDR, 32'h1C7, 24);
    apb_read(STATUS_ADDR, data);
    check(data[PENDING] && !data[CLK_RST], $sformatf("STATUS is %h after a write timed out behind a held acknowledge", data));
    apb_refused(1'b1, GAIN_C_ADDR, 32'h0E1, "while pending behind a held acknowledge");
    wait_pclk(10);
    start_clk();
    wait_recovered("after clk restarted behind a held acknowledge");
    apb_expect(GAIN_A_ADDR, 32'h155, "GAIN_A written as clk stopped");
    apb_expect(GAIN_B_ADDR, 32'h1C7, "GAIN_B written behind a held acknowledge");
    apb_expect(GAIN_C_ADDR, 32'h0C3, "GAIN_C after a write refused behind a held acknowledge");

    // A coefficient read at the default timeout
    step_name = "coefficient read with clk stopped";
    apb_write(TIMEOUT_ADDR, TIMEOUT_RESET);
    stop_clk();
    timed_out_access(1'b0, COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), '0, 255);
    start_clk();
    wait_recovered("after clk restarted behind a coefficient read");
    apb_expect(COEF_E_ADDR + 12'(4 * EQ_MAIN_TAP), 32'h400, "COEF_E[5] after recovery");

    // rst_n ends a pending write, which is then never acted on
    step_name = "rst_n while pending";
    apb_write(TIMEOUT_ADDR, 32'd16);
    stop_clk();
    timed_out_access(1'b1, GAIN_A_ADDR, 32'h222, 16);
    #(3.1);
    rst_n = 1'b0;
    wait_pclk(3);
    apb_read(STATUS_ADDR, data);
    check(data[CLK_RST] && !data[PENDING], $sformatf("STATUS is %h after rst_n ended a pending write", data));
    apb_refused(1'b1, GAIN_B_ADDR, 32'h123, "with clk stopped in reset");

    // presetn with clk stopped in reset: no toggle arrives, so CLK_RUN stays clear
    step_name = "presetn with clk stopped";
    #(2.7);
    presetn = 1'b0;
    #(reset_ns);
    presetn = 1'b1;
    wait_pclk(4);
    apb_expect(STATUS_ADDR, 32'h2, "STATUS after presetn with clk stopped in reset");
    wait_pclk(20);
    apb_expect(STATUS_ADDR, 32'h2, "STATUS 24 cycles after presetn with clk stopped in reset");
    wait_pclk(2);
    rst_n = 1'b1;
    wait_pclk(3);
    start_clk();
    wait_recovered("after rst_n and clk restarted");
    apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A after rst_n dropped a pending write");
    wait_pclk(30);
    apb_expect(GAIN_A_ADDR, 32'h100, "GAIN_A some time after rst_n dropped a pending write");

    // rst_n ends a waiting access with pslverr at once
    step_name = "rst_n while waiting";
    apb_write(TIMEOUT_ADDR, TIMEOUT_RESET);
    stop_clk();
    fork
      apb(1'b0, GAIN_B_ADDR, '0, 0, result);
      begin
        wait_pclk(12);
        #(5.5);
        rst_n = 1'b0;
      end
    join
    check(result.done && result.error && result.waits >= 10 && result.waits <= 16,
          $sformatf("read cut by rst_n: done %0d, pslverr %0d after %0d cycles, expected pslverr within 4 cycles of the reset",
                    result.done, result.error, result.waits));
    wait_pclk(4);
    rst_n = 1'b1;
    start_clk();
    wait_recovered("after rst_n ended a waiting read");
    apb_expect(GAIN_B_ADDR, 32'h100, "GAIN_B after rst_n");
    apb_write(GAIN_B_ADDR, 32'h0B0);
    apb_expect(GAIN_B_ADDR, 32'h0B0, "GAIN_B written after recovery");
  endtask

  // ==========================================================================
  // Test: handshake latency against the least TIMEOUT
  // ==========================================================================

  // Least TIMEOUT of the specification at a 40 MHz clk and a 50 MHz pclk, for
  // every access and for one set up back to back, and the longest access at
  // a 160 MHz clk
  localparam int LEAST_TIMEOUT_REGISTER        = 14;
  localparam int LEAST_TIMEOUT_COEF            = 19;
  localparam int BACK_TO_BACK_TIMEOUT_REGISTER = 13;
  localparam int BACK_TO_BACK_TIMEOUT_COEF     = 18;
  localparam int NOMINAL_LONGEST_REGISTER      = 7;
  localparam int NOMINAL_LONGEST_COEF          = 8;
  localparam int LATENCY_ACCESSES              = 240;
  localparam int CHAIN_LENGTH                  = 5;

  // Accesses at the given TIMEOUT in chains, each access set up in the cycle
  // after the last one's pready. Counts those that time out, each of which is
  // left to recover before the next one.
  task automatic timed_accesses(input int timeout, input bit coefficient, output int expired, output int waits_max);
    apb_result_t result;
    logic [11:0] address;
    logic        write;
    expired   = 0;
    waits_max = 0;
    apb_write(TIMEOUT_ADDR, timeout);
    for (int i = 0; i < LATENCY_ACCESSES; i++) begin

      // With coinciding edges at 40 and 50 MHz the edges repeat every 5 pclk
      // cycles, and a chain settles into a few of them. Each chain therefore
      // starts from an idle handshake in the next of the 5 cycles.
      if (i % CHAIN_LENGTH == 0) begin
        wait_pclk(3);
        while (pclk_edges % 5 != (i / CHAIN_LENGTH) % 5) begin
          wait_pclk(1);
        end
      end

      write   = !coefficient && (i % 2 == 0);
      address = coefficient ? COEF_E_ADDR + 12'(4 * (i % EQ_TAPS)) : GAIN_B_ADDR;
      apb(write, address, 32'h0C0 + (i % 64), APB_NOW, result);
      check(result.done, $sformatf("access %0d of 0x%03h got no pready", i, address));
      if (result.error) begin
        expired++;
        wait_recovered("after an access timed out with clk running");
        apb_write(TIMEOUT_ADDR, timeout);
      end else begin
        waits_max = (result.waits > waits_max) ? result.waits : waits_max;
      end
    end
  endtask

  // Accesses at one TIMEOUT, checked for timeouts and, at a 160 MHz clk,
  // for their length
  task automatic timed_step(input int timeout, input bit coefficient, input bit expect_expired);
    int    expired;
    int    waits_max;
    int    longest;
    string kind;
    kind    = coefficient ? "coefficient reads" : "register accesses";
    longest = coefficient ? NOMINAL_LONGEST_COEF : NOMINAL_LONGEST_REGISTER;
    timed_accesses(timeout, coefficient, expired, waits_max);
    $display("latency: %s at TIMEOUT %0d: %0d of %0d timed out, the others took at most %0d access cycles",
             kind, timeout, expired, LATENCY_ACCESSES, waits_max);
    if (expect_expired) begin
      check(expired > 0, $sformatf("no %s timed out at TIMEOUT %0d, the longest back-to-back access is shorter than specified",
                                   kind, timeout));
    end else begin
      check(expired == 0, $sformatf("%0d %s timed out at TIMEOUT %0d with clk running", expired, kind, timeout));
    end
    if (clk_period_ns == 6.25) begin
      check(waits_max <= longest, $sformatf("%s took up to %0d access cycles at a 160 MHz clk, more than %0d",
                                            kind, waits_max, longest));
    end
  endtask

  task automatic test_latency();
    real phase_ns;
    bit  edges_meet;
    step_name = "latency";
    reset_both(16);
    wait_pclk(8);

    step_name = "accesses at the reset TIMEOUT";
    timed_step(TIMEOUT_RESET, 1'b0, 1'b0);
    timed_step(TIMEOUT_RESET, 1'b1, 1'b0);

    // No access times out at the least TIMEOUT, nor at the back-to-back one
    step_name = "accesses at the least TIMEOUT";
    timed_step(LEAST_TIMEOUT_REGISTER, 1'b0, 1'b0);
    timed_step(LEAST_TIMEOUT_COEF, 1'b1, 1'b0);
    step_name = "accesses at the back-to-back TIMEOUT";
    timed_step(BACK_TO_BACK_TIMEOUT_REGISTER, 1'b0, 1'b0);
    timed_step(BACK_TO_BACK_TIMEOUT_COEF, 1'b1, 1'b0);

    // Only a 40 MHz clk with its rising edges on those of a 20 ns pclk makes
    // every synchronizer take a whole cycle, so only that run can reach the
    // back-to-back bound and check that it is exact. With a drifting phase
    // the longest access stays a cycle shorter.
    phase_ns   = pclk_offset_ns + pclk_period_ns / 2.0 - clk_period_ns / 2.0;
    edges_meet = clk_period_ns == 25.0 && pclk_period_ns == 20.0 && phase_ns / 5.0 == real'($rtoi(phase_ns / 5.0));
    if (edges_meet) begin
      step_name = "accesses below the back-to-back TIMEOUT";
      timed_step(BACK_TO_BACK_TIMEOUT_REGISTER - 1, 1'b0, 1'b1);
      timed_step(BACK_TO_BACK_TIMEOUT_COEF - 1, 1'b1, 1'b1);
    end
    apb_write(TIMEOUT_ADDR, TIMEOUT_RESET);
  endtask

  // ==========================================================================
  // Test: presetn while clk is stopped with a request on its way
  // ==========================================================================

  // Each write of a delay restarts that beam's fill, and the pairs until it is
  // filled again leave no dm word. With valid pairs in every cycle the runs of
  // missing dm words therefore count the delay writes that were carried out.
  bit          streaming     = 1'b0;
  logic [31:0] stream_state  = 32'h5EED_0001;
  bit          gap_counting  = 1'b0;
  int          gap_length    = 0;
  int          gaps [$];

  always @(negedge clk) begin
    if (streaming) begin
      drive_line(random_line(stream_state));
    end
    if (gap_counting) begin
      if (dm_valid !== 1'b1) begin
        gap_length++;
      end else if (gap_length > 0) begin
        gaps.push_back(gap_length);
        gap_length = 0;
      end
    end
  end

  task automatic start_gaps();
    gaps.delete();
    gap_length   = 0;
    gap_counting = 1'b1;
  endtask

  task automatic stop_gaps();
    gap_counting = 1'b0;
    if (gap_length > 0) begin
      gaps.push_back(gap_length);
      gap_length = 0;
    end
  endtask

  function automatic string gap_text();
    string text;
    text = "";
    foreach (gaps[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", gaps[i])};
    end
    return (text == "") ? "none" : text;
  endfunction

  // A refill covers floor(D / 2) + 1 pairs, and the dm words trail it by the
  // pipeline's latency
  localparam int REFILL_CYCLES = 200;

  function automatic int refill_pairs(input logic [31:0] delay);
    return int'(delay) / 2 + 1;
  endfunction

  task automatic check_refill(input logic [11:0] address, input logic [31:0] delay, input string name);
    start_gaps();
    apb_write(address, delay);
    wait_clk(REFILL_CYCLES);
    stop_gaps();
    $display("%s: %s = %0d written with clk running, missing dm words %s", step_name, name, delay, gap_text());
    check(gaps.size() == 1 && gaps[0] == refill_pairs(delay),
          $sformatf("%s = %0d with clk running left missing dm words %s, expected one run of %0d",
                    name, delay, gap_text(), refill_pairs(delay)));
  endtask

  // The request rises at the second pclk edge after the setup edge: the first
  // access edge holds the words, and the request follows one edge later.
  localparam int  REQUEST_EDGE  = 2;
  // Stop points run from a pclk cycle before the request to 3.6 clk cycles
  // after it, so that they also cover a request one edge earlier
  localparam int  STOP_TRIALS   = 58;
  localparam int  STOP_TIMEOUT  = 16;

  real last_clk_rise_ns = 0.0;

  always @(posedge clk) begin
    last_clk_rise_ns = $realtime;
  end

  // W1 (DELAY_C) is on its way to the clk side as clk stops. presetn follows,
  // and W2 (DELAY_A), issued after it, times out and stays owed until clk
  // runs again. The clk side carries out W1 once if it had captured its
  // request before clk stopped, and W2 exactly once in every case.
  task automatic stop_trial(input int k, inout logic [31:0] delay_c, inout logic [31:0] delay_a, inout int hits [5]);
    apb_result_t result;
    logic [31:0] first_delay;
    logic [31:0] second_delay;
    logic [31:0] data;
    real         offset_ns;
    real         raise_ns;
    longint      raise_edges;
    int          edges;
    int          expected [$];
    bit          near;
    offset_ns    = -pclk_period_ns - 4.0 + (pclk_period_ns + 4.0 + 3.6 * clk_period_ns) * k / (STOP_TRIALS - 1);
    first_delay  = (delay_c == 32'd0) ? 32'd2 : 32'd0;
    second_delay = (delay_a == 32'd20) ? 32'd22 : 32'd20;
    step_name    = $sformatf("clk stop %s%0.2f ns from the request", (offset_ns < 0.0) ? "" : "+", offset_ns);
    raise_edges  = -1;
    near         = 1'b0;
    apb_write(TIMEOUT_ADDR, STOP_TIMEOUT);
    start_gaps();

    // W1, clk stopped, presetn
    @(negedge pclk);
    fork
      apb(1'b1, DELAY_C_ADDR, first_delay, APB_NOW, result);
      begin
        @(posedge pclk);
        raise_ns = $realtime + REQUEST_EDGE * pclk_period_ns;
        if (offset_ns < 0.0) begin
          #(raise_ns + offset_ns - $realtime);
          clk_running = 1'b0;
        end else begin
          #(raise_ns + 0.001 - $realtime);
          raise_edges = clk_edges;
          near = ($realtime - last_clk_rise_ns < 0.005);
          #(offset_ns - 0.001);
          clk_running = 1'b0;
        end
        #(clk_period_ns + 1.1);
        presetn = 1'b0;
        #(reset_ns);
        presetn = 1'b1;
      end
    join
    check(!result.done, "W1 completed although presetn came while clk was stopped");

    // clk edges between the request's rise and the stop
    edges = (raise_edges < 0) ? 0 : int'(clk_edges - raise_edges);
    hits[(edges > 4) ? 4 : edges]++;

    // W2 waits for the clk side, which has not taken the reset yet
    apb_write(TIMEOUT_ADDR, STOP_TIMEOUT);
    timed_out_access(1'b1, DELAY_A_ADDR, second_delay, STOP_TIMEOUT);
    // CLK_RUN is not valid yet, 64 pclk cycles after presetn
    apb_read(STATUS_ADDR, data);
    check(data[PENDING] && !data[CLK_RST], $sformatf("STATUS is %h with W2 owed and clk stopped", data));

    start_clk();
    wait_recovered("after clk restarted behind the owed write");
    wait_clk(REFILL_CYCLES);
    stop_gaps();

    // One run of missing words for each delay write carried out, W1's first
    if (edges >= 1 && !near) begin
      expected.push_back(refill_pairs(first_delay));
    end
    expected.push_back(refill_pairs(second_delay));
    $display("%s: %0d clk edges after the request, missing dm words %s, expected %s%0d",
             step_name, edges, gap_text(), (expected.size() == 2) ? $sformatf("%0d ", expected[0]) : "",
             expected[expected.size() - 1]);
    if (near) begin
      check(gaps.size() >= 1 && gaps[gaps.size() - 1] == expected[expected.size() - 1],
            $sformatf("missing dm words %s, W2 (DELAY_A = %0d) must leave one run of %0d",
                      gap_text(), second_delay, expected[expected.size() - 1]));
    end else if (gaps.size() != expected.size() || gaps[gaps.size() - 1] != expected[expected.size() - 1]
                 || (expected.size() == 2 && gaps[0] != expected[0])) begin
      if (gaps.size() >= 1 && gaps[gaps.size() - 1] > refill_pairs(second_delay)
          && gaps[gaps.size() - 1] < 2 * refill_pairs(second_delay)) begin
        fail($sformatf("DELAY_A = %0d refilled over %0d pairs, one write takes %0d: W2 was carried out again %0d clk cycles later",
                       second_delay, gaps[gaps.size() - 1], refill_pairs(second_delay),
                       gaps[gaps.size() - 1] - refill_pairs(second_delay)));
      end
      fail($sformatf("missing dm words %s after %0d clk edges, expected %s%0d: W1 (DELAY_C = %0d) %s, W2 (DELAY_A = %0d) exactly once",
                     gap_text(), edges, (expected.size() == 2) ? $sformatf("%0d then ", expected[0]) : "",
                     expected[expected.size() - 1], first_delay, (edges >= 1) ? "once" : "never", second_delay));
    end

    // The next accesses complete normally and read the written values
    apb(1'b0, DELAY_A_ADDR, '0, 0, result);
    check(result.done && !result.error && result.data == second_delay && result.waits <= 12,
          $sformatf("DELAY_A read after recovery: done %0d, pslverr %0d after %0d cycles, data %0d, expected %0d",
                    result.done, result.error, result.waits, result.data, second_delay));
    apb_read(DELAY_C_ADDR, data);
    if (near) begin
      check(data == first_delay || data == delay_c, $sformatf("DELAY_C reads %0d, expected %0d or %0d", data, delay_c, first_delay));
    end else begin
      check(data == ((edges >= 1) ? first_delay : delay_c),
            $sformatf("DELAY_C reads %0d after %0d clk edges, expected %0d", data, edges, (edges >= 1) ? first_delay : delay_c));
    end
    delay_c = data;
    delay_a = second_delay;
  endtask

  // A request that stays raised while pclk is stopped must not be taken
  // again after a reset of either side.
  task automatic pclk_stop_trial(input bit clk_side, inout logic [31:0] delay_a);
    logic [31:0] new_delay;
    new_delay = (delay_a == 32'd20) ? 32'd22 : 32'd20;
    step_name = clk_side ? "rst_n with pclk stopped" : "presetn with pclk stopped";
    apb_write(TIMEOUT_ADDR, STOP_TIMEOUT);
    start_gaps();
    stop_clk();
    wait_pclk(2);
    timed_out_access(1'b1, DELAY_A_ADDR, new_delay, STOP_TIMEOUT);
    @(negedge pclk);
    pclk_running = 1'b0;
    start_clk();
    wait_clk(40);
    #(1.7);
    if (clk_side) begin
      rst_n = 1'b0;
    end else begin
      presetn = 1'b0;
    end
    #(reset_ns);
    rst_n   = 1'b1;
    presetn = 1'b1;
    wait_clk(REFILL_CYCLES);
    stop_gaps();
    #(3.9);
    pclk_running = 1'b1;
    wait_pclk(8);
    wait_recovered("after pclk restarted");
    if (clk_side) begin
      apb_expect(DELAY_A_ADDR, 32'd0, "DELAY_A after rst_n with a stale request raised");
      delay_a = 32'd0;
    end else begin
      $display("%s: missing dm words %s, expected %0d", step_name, gap_text(), refill_pairs(new_delay));
      check(gaps.size() == 1 && gaps[0] == refill_pairs(new_delay),
            $sformatf("missing dm words %s, the write of DELAY_A = %0d must leave one run of %0d",
                      gap_text(), new_delay, refill_pairs(new_delay)));
      apb_expect(DELAY_A_ADDR, new_delay, "DELAY_A after presetn with pclk stopped");
      delay_a = new_delay;
    end
  endtask

  task automatic test_clk_stop_presetn();
    logic [31:0] delay_c;
    logic [31:0] delay_a;
    int          hits [5];
    step_name = "refill";
    hits = '{0, 0, 0, 0, 0};
    reset_both(16);
    wait_pclk(8);
    streaming = 1'b1;
    wait_clk(REFILL_CYCLES);
    check_refill(DELAY_C_ADDR, 32'd2, "DELAY_C");
    check_refill(DELAY_C_ADDR, 32'd0, "DELAY_C");
    check_refill(DELAY_A_ADDR, 32'd22, "DELAY_A");
    check_refill(DELAY_A_ADDR, 32'd20, "DELAY_A");
    delay_c = 32'd0;
    delay_a = 32'd20;

    for (int k = 0; k < STOP_TRIALS; k++) begin
      stop_trial(k, delay_c, delay_a, hits);
    end
    step_name = "clk stop points";
    $display("clk_stop_presetn: clk stopped 0, 1, 2, 3 and 4 or more clk edges after the request in %0d, %0d, %0d, %0d and %0d trials",
             hits[0], hits[1], hits[2], hits[3], hits[4]);
    check(hits[1] > 0 && hits[2] > 0, "no trial stopped clk between the request's capture and its acceptance");

    pclk_stop_trial(1'b0, delay_a);
    pclk_stop_trial(1'b1, delay_a);
    streaming = 1'b0;
    drive_line('0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  task automatic run_test(input string name);
    case (name)
      "registers":        test_registers();
      "resets":           test_resets();
      "cdc_reset_sweep":  test_cdc_reset_sweep();
      "clk_stop":         test_clk_stop();
      "clk_stop_presetn": test_clk_stop_presetn();
      "latency":          test_latency();
      default:            run_case(name);
    endcase
  endtask

  // Comma-separated test and case names
  task automatic run_tests(input string names);
    int first;
    first = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names.getc(i) == ",") begin
        if (i > first) begin
          run_test(names.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endtask

  // Power-up applies both resets before the first clock edge. test_mode bypasses the
  // synchronizers for that moment only, so the simulator sees a falling reset edge at
  // every flop whatever its start state, as the level-sensitive reset of silicon would.
  initial begin
    idle_inputs();
    test_mode = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    apb_idle();
    read_plusargs();
    fork
      clk_generator();
      pclk_generator();
      watchdog();
    join_none
    #(POWER_UP_NS);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(POWER_UP_NS);
    test_mode = 1'b0;
    $display("test %s, clk %0.3f ns, pclk %0.3f ns from %0.3f ns, minimum reset %0.1f ns", test_name, clk_period_ns,
             pclk_period_ns, pclk_offset_ns, reset_ns);

    run_tests(test_name);

    wait_pclk(4);
    step_name = "end";
    finish_run();
  end

endmodule
