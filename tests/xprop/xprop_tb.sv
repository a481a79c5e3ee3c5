// ============================================================================
// xprop_tb.sv  Four-state run for unknown control outputs
// ============================================================================

module xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------

  localparam real CLK_NS      = 6.25;
  localparam real PCLK_NS     = 20.0;
  localparam int  RESET_PCLKS = 4;
  localparam int  APB_LIMIT   = 300;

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

  itabirite_rdc dut (.*);

  initial begin
    clk = 1'b0;
    forever #(CLK_NS / 2.0) clk = ~clk;
  end

  // The APB clock starts 3.3 ns late, so its edges never meet those of clk
  initial begin
    pclk = 1'b0;
    #3.3;
    forever #(PCLK_NS / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Monitor
  // --------------------------------------------------------------------------

  logic  checking = 1'b0;
  int    errors   = 0;
  int    samples  = 0;
  string phase    = "power-up reset";

  // Every 0.5 ns, 0.2 ns off the grid of both clocks' edges
  initial begin
    #0.2;
    forever begin
      if (checking) begin
        samples++;
        check_output("fe_freq",       $isunknown(fe_freq));
        check_output("dm_bits",       $isunknown(dm_bits));
        check_output("dm_valid",      $isunknown(dm_valid));
        check_output("dm_sync",       $isunknown(dm_sync));
        check_output("prdata",        $isunknown(prdata));
        check_output("pready",        $isunknown(pready));
        check_output("pslverr",       $isunknown(pslverr));
        check_output("sync_out",      $isunknown(sync_out));
        check_output("scan_en_out",   $isunknown(scan_en_out));
        check_output("test_mode_out", $isunknown(test_mode_out));
      end
      #0.5;
    end
  end

  function automatic void check_output(input string name, input bit unknown);
    if (unknown) begin
      errors++;
      if (errors <= 20) begin
        $display("ERROR %0.2f ns [%s] %s is unknown", $realtime, phase, name);
      end
    end
  endfunction

  int dm_words = 0;
  int dm_seen  = 0;

  // Each phase must carry detected data, or the check proves little
  function automatic void expect_words();
    if (dm_words == dm_seen) begin
      errors++;
      $display("ERROR %0.2f ns [%s] no dm_valid in this phase", $realtime, phase);
    end
    dm_seen = dm_words;
  endfunction

  always @(posedge clk) begin
    if (dm_valid === 1'b1) begin
      dm_words++;
    end
  end

  // --------------------------------------------------------------------------
  // Sample traffic
  // --------------------------------------------------------------------------

  // While rst_n is low the specification lets fe_valid be ignored, so the
  // front-end inputs are unknown then.
  bit traffic = 1'b0;
  bit gaps    = 1'b0;

  always @(negedge clk) begin
    if (!traffic) begin
      fe_valid  = 1'bx;
      fe_data_c = 'x;
      fe_data_a = 'x;
      fe_data_b = 'x;
    end else begin
      fe_valid  = gaps ? ($urandom_range(7) != 0) : 1'b1;
      fe_data_c = 16'($urandom);
      fe_data_a = 16'($urandom);
      fe_data_b = 16'($urandom);
    end
    sync_in = {1'b0, 23'($urandom)};
  end

  // --------------------------------------------------------------------------
  // APB
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID       = 12'h000;
  localparam logic [11:0] STATUS   = 12'h004;
  localparam logic [11:0] TIMEOUT  = 12'h008;
  localparam logic [11:0] CTRL     = 12'h100;
  localparam logic [11:0] DELAY_C  = 12'h110;
  localparam logic [11:0] DELAY_A  = 12'h114;
  localparam logic [11:0] DELAY_B  = 12'h118;
  localparam logic [11:0] SSTAT    = 12'h130;
  localparam logic [11:0] ERR_AVG  = 12'h134;
  localparam logic [11:0] OUT_AVG  = 12'h13C;
  localparam logic [11:0] FREQ     = 12'h140;
  localparam logic [11:0] COEF_A0  = 12'h200;
  localparam logic [11:0] COEF_B20 = 12'h250;
  localparam logic [11:0] COEF_E5  = 12'h314;

  logic [11:0] read_list[] = '{ID, STATUS, TIMEOUT, CTRL, DELAY_A, SSTAT, ERR_AVG, OUT_AVG,
                              FREQ, COEF_A0, COEF_B20, COEF_E5};

  longint clk_cycles = 0;

  always @(posedge clk) begin
    clk_cycles++;
  end

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  endtask

  // A port in reset accepts no transfer, so its inputs are unknown then
  task automatic apb_unknown();
    psel    = 1'bx;
    penable = 1'bx;
    pwrite  = 1'bx;
    paddr   = 'x;
    pwdata  = 'x;
  endtask

  // Starts at once when now is set, else at the next falling edge
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, input bit now);
    int waits;
    if (!now) begin
      @(negedge pclk);
    end
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk);
    penable = 1'b1;
    waits   = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < APB_LIMIT);
    if (pready !== 1'b1) begin
      errors++;
      $display("ERROR %0.2f ns [%s] access to 0x%03h got no pready", $realtime, phase, address);
    end
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb(1'b1, address, data, 1'b0);
  endtask

  task automatic apb_read(input logic [11:0] address);
    apb(1'b0, address, '0, 1'b0);
  endtask

  task automatic read_all();
    foreach (read_list[index]) begin
      apb_read(read_list[index]);
    end
  endtask

  // Reads in a loop for a number of clk cycles
  task automatic read_during(input int cycles);
    longint stop_cycle;
    stop_cycle = clk_cycles + cycles;
    while (clk_cycles < stop_cycle) begin
      read_all();
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets at the minimum length
  // --------------------------------------------------------------------------

  task automatic hold_reset(input bit sample_domain, input bit apb_domain);
    @(negedge pclk);
    if (sample_domain) begin
      rst_n   = 1'b0;
      traffic = 1'b0;
    end
    if (apb_domain) begin
      presetn = 1'b0;
      apb_unknown();
    end
    repeat (RESET_PCLKS) @(negedge pclk);
    rst_n   = 1'b1;
    presetn = 1'b1;
    traffic = 1'b1;
    if (apb_domain) begin
      apb_idle();
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    rst_n     = 1'b0;
    presetn   = 1'b0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = 'x;
    apb_unknown();

    // Both resets from an unknown start
    repeat (RESET_PCLKS) @(negedge pclk);
    rst_n    = 1'b1;
    presetn  = 1'b1;
    traffic  = 1'b1;
    checking = 1'b1;
    phase    = "after both resets";
    apb(1'b1, DELAY_A, 32'd4096, 1'b1);
    apb_read(ID);

    // Delays up to the full length, so unwritten words are read
    phase = "filling";
    apb_write(DELAY_A, 32'd4096);
    apb_write(DELAY_B, 32'd2500);
    apb_write(DELAY_C, 32'd1);
    apb_write(CTRL, 32'h3);
    read_during(2300);
    expect_words();

    phase = "refilling with gaps";
    apb_write(DELAY_B, 32'd4096);
    gaps = 1'b1;
    read_during(2600);
    gaps = 1'b0;
    expect_words();

    // Sample-domain reset alone, in mid-traffic
    phase = "rst_n alone";
    hold_reset(1'b1, 1'b0);
    apb(1'b0, SSTAT, '0, 1'b1);
    apb_write(DELAY_A, 32'd4096);
    apb_write(CTRL, 32'h3);
    read_during(2300);
    expect_words();

    // APB reset alone, during a sample-domain access
    phase = "presetn alone";
    fork
      apb_write(CTRL, 32'h1);
    join_none
    repeat (2) @(negedge pclk);
    disable fork;
    hold_reset(1'b0, 1'b1);
    apb(1'b0, FREQ, '0, 1'b1);
    read_during(300);
    expect_words();

    $display("xprop: %0d samples of the control outputs, %0d clk cycles, %0d dm words",
             samples, clk_cycles, dm_words);
    if (errors == 0) begin
      $display("XPROP PASS");
    end else begin
      $error("XPROP FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100us;
    $error("XPROP FAIL: watchdog");
    $finish;
  end

endmodule
