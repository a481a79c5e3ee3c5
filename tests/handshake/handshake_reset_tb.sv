// ============================================================================
// handshake_reset_tb.sv  presetn reaching the staged words first, RTL
// ============================================================================

`timescale 1ns/1ps

module handshake_reset_tb;

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] STATUS_ADDR  = 12'h004;
  localparam logic [11:0] TIMEOUT_ADDR = 12'h008;
  localparam logic [11:0] CTRL_ADDR    = 12'h100;
  localparam int          SETTINGS     = 12;
  localparam int          PENDING      = 2;
  localparam int          APB_LIMIT    = 300;

  function automatic logic [11:0] setting_address(input int index);
    return CTRL_ADDR + 12'(4 * index);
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

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        pclk;
  logic        presetn;
  logic        presetn_pin;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode;

  itabirite_rdc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_data_c     (16'd0),
    .fe_data_a     (16'd0),
    .fe_data_b     (16'd0),
    .fe_valid      (1'b0),
    .fe_freq       (),
    .dm_bits       (),
    .dm_valid      (),
    .dm_sync       (),
    .pclk          (pclk),
    .presetn       (presetn_pin),
    .psel          (psel),
    .penable       (penable),
    .pwrite        (pwrite),
    .paddr         (paddr),
    .pwdata        (pwdata),
    .prdata        (prdata),
    .pready        (pready),
    .pslverr       (pslverr),
    .sync_in       (24'd0),
    .sync_out      (),
    .scan_in       (18'd0),
    .scan_out      (),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_en_out   (),
    .test_mode_out ()
  );

  // ==========================================================================
  // Reset path delay
  // ==========================================================================

  // presetn is taken to reach the data flops of the staged words at once and
  // every other flop of both domains spread_ns later, through the pin. The
  // early arrival is forced onto those flops, and released once the late
  // reset holds them. These and the request line are the only RTL names
  // that the bench uses.
  real spread_ns = 2.0;
  bit  early     = 1'b0;

  always @(presetn) begin
    if (!presetn) begin
      early = 1'b1;
      force dut.u_cfg_cdc.staged_data = '0;
    end
    presetn_pin <= #(spread_ns) presetn;
  end

  always @(negedge presetn_pin) begin
    if (early) begin
      release dut.u_cfg_cdc.staged_data;
      early = 1'b0;
    end
  end

  wire probe_request = dut.u_cfg_cdc.request;

  // ==========================================================================
  // Settings
  // ==========================================================================

  real clk_ns    = 6.25;
  real pclk_ns   = 20.0;
  real reset_ns  = 80.1;
  real before_ns = 3.0;
  real after_ns  = 1.0;
  real step_ns   = 0.010;
  int  phases    = 4;

  task automatic read_plusargs();
    string text;
    if ($value$plusargs("spread_ns=%s", text)) spread_ns = text.atoreal();
    if ($value$plusargs("before_ns=%s", text)) before_ns = text.atoreal();
    if ($value$plusargs("after_ns=%s", text)) after_ns = text.atoreal();
    if ($value$plusargs("step_ps=%s", text)) step_ns = text.atoreal() / 1000.0;
    void'($value$plusargs("phases=%d", phases));
  endtask

  // ==========================================================================
  // Verdict
  // ==========================================================================

  int    errors    = 0;
  string step_name = "start";

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR %0.3f ns [%s] %s", $realtime, step_name, message);
    end
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int clk_generation = 0;
  bit clk_running    = 1'b0;

  task automatic clk_generator(input int generation, input real first_rise_ns);
    #(first_rise_ns - $realtime);
    while (generation == clk_generation && clk_running) begin
      clk = 1'b1;
      #(clk_ns / 2.0);
      if (generation != clk_generation) begin
        return;
      end
      clk = 1'b0;
      #(clk_ns / 2.0);
    end
  endtask

  task automatic start_clk(input real first_rise_ns);
    clk_generation++;
    clk_running = 1'b1;
    fork
      clk_generator(clk_generation, first_rise_ns);
    join_none
  endtask

  task automatic stop_clk();
    clk_running = 1'b0;
    #(clk_ns);
    clk_generation++;
  endtask

  initial begin
    pclk = 1'b0;
    #(3.3);
    forever begin
      #(pclk_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  typedef struct packed {
    logic        done;
    logic        error;
    logic [31:0] data;
  } apb_result_t;

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  endtask

  // Starts at a falling pclk edge; a master in reset drops its transfer
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data, output apb_result_t result);
    int waits;
    result  = '0;
    waits   = 0;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(negedge pclk or negedge presetn);
    if (!presetn) begin
      apb_idle();
      return;
    end
    penable = 1'b1;
    forever begin
      @(posedge pclk or negedge presetn);
      if (!presetn) begin
        apb_idle();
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
    @(negedge pclk);
    apb_idle();
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    apb_result_t result;
    @(negedge pclk);
    apb(1'b1, address, data, result);
    if (!result.done || result.error) begin
      fail($sformatf("write of 0x%03h: done %0d, pslverr %0d", address, result.done, result.error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_result_t result;
    @(negedge pclk);
    apb(1'b0, address, '0, result);
    data = result.data;
    if (!result.done || result.error) begin
      fail($sformatf("read of 0x%03h: done %0d, pslverr %0d", address, result.done, result.error));
    end
  endtask

  // ==========================================================================
  // Settings as APB wrote them
  // ==========================================================================

  logic [31:0] settings [SETTINGS];
  int          serial = 0;
  int          taken  = 0;
  int          wrong  = 0;

  function automatic logic [31:0] fresh_value(input int index);
    logic [31:0] value;
    serial++;
    value = ((serial % 2) ? 32'h0000_A5C3 : 32'h0000_5A3C) ^ (32'(serial) << 4);
    if (index >= 4 && index <= 6) begin
      value = value & 32'h0FFF;
    end
    value = setting_stored(index, value);
    if (value == settings[index] || value == 32'h0) begin
      value = setting_stored(index, value ^ 32'h0000_0155);
    end
    return value;
  endfunction

  task automatic check_settings(input int written, input logic [31:0] offered);
    logic [31:0] data;
    for (int s = 0; s < SETTINGS; s++) begin
      apb_read(setting_address(s), data);
      if (s == written && data == offered) begin
        taken++;
        settings[s] = data;
      end else if (data !== settings[s]) begin
        wrong++;
        fail($sformatf("setting 0x%03h reads %h, APB wrote %h%s", setting_address(s), data, settings[s],
                       (s == written) ? $sformatf(" and then offered %h", offered) : ""));
        settings[s] = data;
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      apb_read(STATUS_ADDR, data);
      polls++;
    end while (data[PENDING] && polls < 40);
    if (data[PENDING]) begin
      fail($sformatf("STATUS is %h 40 reads after the trial", data));
    end
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A write owed behind an acknowledge that a stopped clk holds, so that its
  // words come from the staged words, raised once clk starts again at the
  // reference plus the phase
  real reference_ns;
  real raised_ns;

  always @(posedge probe_request) begin
    raised_ns = $realtime;
  end

  function automatic real edge_time(input int edge_index);
    return reference_ns + pclk_ns / 2.0 + pclk_ns * real'(edge_index - 1);
  endfunction

  task automatic pulse_presetn(input real at_ns);
    #(at_ns - $realtime);
    presetn = 1'b0;
    #(reset_ns);
    presetn = 1'b1;
  endtask

  task automatic owed_trial(input int written, input real phase_ns, input int edge_index, input real offset_ns,
                            output int raised_edge);
    apb_result_t result;
    logic [31:0] offered;
    int          other;
    other = (written + 6) % SETTINGS;
    @(negedge pclk);
    fork
      apb(1'b1, setting_address(other), settings[other], result);
      begin
        @(posedge pready);
        stop_clk();
      end
    join
    apb_write(TIMEOUT_ADDR, 32'd4);
    offered = fresh_value(written);
    @(negedge pclk);
    apb(1'b1, setting_address(written), offered, result);
    if (!result.done || !result.error) begin
      fail($sformatf("write of 0x%03h behind a held acknowledge: done %0d, pslverr %0d, expected a time-out",
                     setting_address(written), result.done, result.error));
    end
    @(negedge pclk);
    reference_ns = $realtime;
    raised_ns    = -1.0;
    start_clk(reference_ns + pclk_ns + phase_ns);
    fork
      if (offset_ns > -1000.0) begin
        pulse_presetn(edge_time(edge_index) + offset_ns);
      end
      repeat (40) @(posedge pclk);
    join
    raised_edge = (raised_ns < reference_ns) ? 0 : 1 + int'($floor((raised_ns - reference_ns - pclk_ns / 2.0) / pclk_ns + 0.01));
    #(spread_ns);
    apb_write(TIMEOUT_ADDR, 32'hFF);
    wait_idle();
    check_settings(written, offered);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    int  points;
    int  index;
    int  trials;
    int  raised_edge [];
    int  edge_seen;
    real offset;
    read_plusargs();
    apb_idle();
    presetn   = 1'b1;
    rst_n     = 1'b1;
    test_mode = 1'b1;
    clk       = 1'b0;

    // Power-up with the resets' test bypass, so that every flop is reset
    #(0.5);
    rst_n   = 1'b0;
    presetn = 1'b0;
    #(spread_ns + 0.5);
    test_mode = 1'b0;
    start_clk(5.0);
    #(200.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(spread_ns);
    repeat (12) @(posedge pclk);

    step_name = "settings";
    for (int s = 0; s < SETTINGS; s++) begin
      settings[s] = fresh_value(s);
      apb_write(setting_address(s), settings[s]);
    end
    check_settings(-1, '0);

    raised_edge = new[phases];
    for (int p = 0; p < phases; p++) begin
      step_name = $sformatf("owed request at phase %0d", p);
      owed_trial(p % SETTINGS, clk_ns * p / phases, 0, -2000.0, raised_edge[p]);
      $display("handshake-reset: owed request at clk phase %0.3f ns raised at pclk edge %0d", clk_ns * p / phases,
               raised_edge[p]);
      if (raised_edge[p] < 2) begin
        fail($sformatf("the owed request rose at pclk edge %0d of its trial", raised_edge[p]));
        raised_edge[p] = 2;
      end
    end

    // presetn at the staged data from before the edge that raises the request
    // and the edge before it, so that the late reset falls on either side
    points = int'($floor((before_ns + after_ns) / step_ns + 0.5)) + 1;
    $display("handshake-reset: staged data reset from %0.3f to %0.3f ns around each edge in steps of %0.0f ps, the rest %0.3f ns later",
             -before_ns, after_ns, step_ns * 1000.0, spread_ns);
    index  = 0;
    trials = 0;
    for (int edge_choice = 0; edge_choice < 2; edge_choice++) begin
      for (int k = 0; k < points; k++) begin
        int p;
        offset = -before_ns + step_ns * k;
        p      = index % phases;
        step_name = $sformatf("presetn %0.3f ns from edge %0d, clk phase %0.3f ns", offset,
                              raised_edge[p] - 1 + edge_choice, clk_ns * p / phases);
        owed_trial(index % SETTINGS, clk_ns * p / phases, raised_edge[p] - 1 + edge_choice, offset, edge_seen);
        trials++;
        index++;
      end
    end

    $display("handshake-reset: %0d trials, the write taken in %0d, settings written wrongly in %0d", trials, taken, wrong);
    if (errors == 0) begin
      $display("HANDSHAKE RESET PASS");
    end else begin
      $display("HANDSHAKE RESET FAIL: %0d errors", errors);
      $error("handshake reset bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
