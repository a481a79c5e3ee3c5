// ============================================================================
// handshake_sdf_tb.sv  presetn inside a settings request, routed netlist
// ============================================================================

`timescale 1ns/1ps

module handshake_sdf_tb;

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
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        test_mode;
  logic [15:0] fe_freq;
  logic [1:0]  dm_bits;
  logic        dm_valid;
  logic        dm_sync;
  logic [23:0] sync_out;
  logic [17:0] scan_out;
  logic        scan_en_out;
  logic        test_mode_out;

  itabirite_rdc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fe_data_c     (16'd0),
    .fe_data_a     (16'd0),
    .fe_data_b     (16'd0),
    .fe_valid      (1'b0),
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
    .sync_in       (24'd0),
    .sync_out      (sync_out),
    .scan_in       (18'd0),
    .scan_out      (scan_out),
    .scan_en       (1'b0),
    .test_mode     (test_mode),
    .scan_en_out   (scan_en_out),
    .test_mode_out (test_mode_out)
  );

  // ==========================================================================
  // Handshake probes
  // ==========================================================================

  // The only names inside the netlist that the bench reads: the request line
  // and the words that it holds. They time each trial and show a request
  // raised over damaged words even when the clk side does not take it.
  wire        probe_request      = dut.\u_cfg_cdc.request ;
  wire        probe_held_write   = dut.\u_cfg_cdc.held_write ;
  wire [11:2] probe_held_address = {dut.\u_cfg_cdc.held_address[11] , dut.\u_cfg_cdc.held_address[10] ,
                                    dut.\u_cfg_cdc.held_address[9] ,  dut.\u_cfg_cdc.held_address[8] ,
                                    dut.\u_cfg_cdc.held_address[7] ,  dut.\u_cfg_cdc.held_address[6] ,
                                    dut.\u_cfg_cdc.held_address[5] ,  dut.\u_cfg_cdc.held_address[4] ,
                                    dut.\u_cfg_cdc.held_address[3] ,  dut.\u_cfg_cdc.held_address[2] };
  wire [15:0] probe_held_data    = {dut.\u_cfg_cdc.held_data[15] , dut.\u_cfg_cdc.held_data[14] ,
                                    dut.\u_cfg_cdc.held_data[13] , dut.\u_cfg_cdc.held_data[12] ,
                                    dut.\u_cfg_cdc.held_data[11] , dut.\u_cfg_cdc.held_data[10] ,
                                    dut.\u_cfg_cdc.held_data[9] ,  dut.\u_cfg_cdc.held_data[8] ,
                                    dut.\u_cfg_cdc.held_data[7] ,  dut.\u_cfg_cdc.held_data[6] ,
                                    dut.\u_cfg_cdc.held_data[5] ,  dut.\u_cfg_cdc.held_data[4] ,
                                    dut.\u_cfg_cdc.held_data[3] ,  dut.\u_cfg_cdc.held_data[2] ,
                                    dut.\u_cfg_cdc.held_data[1] ,  dut.\u_cfg_cdc.held_data[0] };

  // ==========================================================================
  // Settings
  // ==========================================================================

  real   clk_ns    = 6.25;
  real   pclk_ns   = 20.0;
  real   reset_ns  = 80.1;
  real   before_ns = 3.0;
  real   after_ns  = 1.0;
  real   step_ns   = 0.010;
  int    shard     = 0;
  int    shards    = 1;
  int    phases    = 4;
  string label     = "netlist";
  bit    verbose   = 1'b0;

  task automatic read_plusargs();
    string text;
    if ($value$plusargs("before_ns=%s", text)) before_ns = text.atoreal();
    if ($value$plusargs("after_ns=%s", text)) after_ns = text.atoreal();
    if ($value$plusargs("step_ps=%s", text)) step_ns = text.atoreal() / 1000.0;
    if ($value$plusargs("label=%s", text)) label = text;
    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    void'($value$plusargs("phases=%d", phases));
    verbose = $test$plusargs("verbose");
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

  // clk can be stopped and started again with its first rising edge at a
  // given time, so that each trial sets its phase against pclk. A generator
  // that has been replaced ends at its next edge.
  int  clk_generation = 0;
  bit  clk_running    = 1'b0;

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

  // Stops at the end of the current high phase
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
    logic [15:0] waits;
  } apb_result_t;

  task automatic apb_idle();
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  endtask

  // Starts in the current cycle, at a falling pclk edge. A master in reset
  // drops its transfer.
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
    result.waits = 16'(waits);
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

  // A word that differs from the register's value in many bits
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

  // Every setting must hold the value of the last write, or for the written
  // one that of the write in flight when presetn came
  int taken = 0;

  task automatic check_settings(input int written, input logic [31:0] offered);
    logic [31:0] data;
    for (int s = 0; s < SETTINGS; s++) begin
      apb_read(setting_address(s), data);
      if (s == written && data == offered) begin
        taken++;
        settings[s] = data;
      end else if (data !== settings[s]) begin
        fail($sformatf("setting 0x%03h reads %h, APB wrote %h%s", setting_address(s), data, settings[s],
                       (s == written) ? $sformatf(" and then offered %h", offered) : ""));
        settings[s] = data;
      end
    end
  endtask

  // ==========================================================================
  // Requests over damaged words
  // ==========================================================================

  // Each rising request must hold the words of the write of its trial
  bit          watching      = 1'b0;
  logic [11:2] watch_address;
  logic [15:0] watch_data;
  int          raised        = 0;
  int          damaged       = 0;
  real         raised_ns     = 0.0;

  // The words are read half a pclk cycle after the rise: in release 1.0 they
  // loaded at the edge that raised the request, behind it.
  always @(posedge probe_request) begin
    raised_ns = $realtime;
    #(pclk_ns / 2.0);
    if (watching) begin
      raised++;
      if ({probe_held_write, probe_held_address, probe_held_data} !== {1'b1, watch_address, watch_data}) begin
        damaged++;
        fail($sformatf("request raised over held words write %b address 0x%03h data %h, the write was 0x%03h data %h",
                       probe_held_write, {probe_held_address, 2'b00}, probe_held_data, {watch_address, 2'b00}, watch_data));
      end
    end
  end

  // ==========================================================================
  // Trials
  // ==========================================================================

  // A trial starts one pclk cycle after a falling pclk edge, the reference,
  // and gives the pclk edge that it sweeps as a number of rising edges
  // after the reference.
  real reference_ns;
  int  trials_run = 0;

  task automatic pulse_presetn(input real at_ns);
    #(at_ns - $realtime);
    presetn = 1'b0;
    #(reset_ns);
    presetn = 1'b1;
  endtask

  function automatic real edge_time(input int edge_index);
    return reference_ns + pclk_ns / 2.0 + pclk_ns * real'(edge_index - 1);
  endfunction

  // A write set up at edge 1: edge 2 holds the words and edge 3 raises the
  // request, where release 1.0 did both at edge 2
  task automatic access_trial(input int written, input real phase_ns, input int edge_index, input real offset_ns);
    apb_result_t result;
    logic [31:0] offered;
    stop_clk();
    @(negedge pclk);
    reference_ns = $realtime;
    start_clk(reference_ns + phase_ns);
    offered       = fresh_value(written);
    watch_address = setting_address(written) >> 2;
    watch_data    = offered[15:0];
    watching      = 1'b1;
    fork
      apb(1'b1, setting_address(written), offered, result);
      if (offset_ns > -1000.0) begin
        pulse_presetn(edge_time(edge_index) + offset_ns);
      end
    join
    repeat (40) @(posedge pclk);
    watching = 1'b0;
    check_settings(written, offered);
  endtask

  // A write owed behind an acknowledge that a stopped clk holds, raised once
  // clk starts again at the reference plus the phase. Returns the rising
  // pclk edge that raised the request.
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
    watch_address = setting_address(written) >> 2;
    watch_data    = offered[15:0];
    watching      = 1'b1;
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
    watching = 1'b0;
    raised_edge = (raised_ns < reference_ns) ? 0 : 1 + int'((raised_ns - reference_ns - pclk_ns / 2.0) / pclk_ns);
    apb_write(TIMEOUT_ADDR, 32'hFF);
    wait_idle();
    check_settings(written, offered);
  endtask

  // PENDING clears once the owed request has been carried out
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
  // Main
  // ==========================================================================

  localparam real GOLDEN = 0.6180339887;

  initial begin
    int  points;
    int  index;
    int  raised_edge [];
    real phase;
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
    #(0.5);
    test_mode = 1'b0;
    start_clk(5.0);
    #(200.0);
    rst_n   = 1'b1;
    presetn = 1'b1;
    repeat (12) @(posedge pclk);

    step_name = "settings";
    for (int s = 0; s < SETTINGS; s++) begin
      settings[s] = fresh_value(s);
      apb_write(setting_address(s), settings[s]);
    end
    check_settings(-1, '0);

    // The edge that raises an owed request, at each phase
    points = int'($floor((before_ns + after_ns) / step_ns + 0.5)) + 1;
    raised_edge = new[phases];
    for (int p = 0; p < phases; p++) begin
      step_name = $sformatf("owed request at phase %0d", p);
      owed_trial(p % SETTINGS, clk_ns * p / phases, 0, -2000.0, raised_edge[p]);
      $display("handshake: %s, owed request at clk phase %0.3f ns raised at pclk edge %0d", label, clk_ns * p / phases,
               raised_edge[p]);
      if (raised_edge[p] < 2) begin
        fail($sformatf("the owed request rose at pclk edge %0d of its trial", raised_edge[p]));
        raised_edge[p] = 2;
      end
    end
    $display("handshake: %s, presetn from %0.3f to %0.3f ns around each edge in steps of %0.0f ps, %0d points, shard %0d of %0d",
             label, -before_ns, after_ns, step_ns * 1000.0, points, shard, shards);

    // presetn around the edge that raises the request and the edge before it
    index = 0;
    for (int kind = 0; kind < 2; kind++) begin
      for (int edge_choice = 0; edge_choice < 2; edge_choice++) begin
        for (int k = 0; k < points; k++) begin
          if (index % shards == shard) begin
            offset = -before_ns + step_ns * k;
            phase  = clk_ns * (real'(index) * GOLDEN - $floor(real'(index) * GOLDEN));
            if (kind == 0) begin
              step_name = $sformatf("access, presetn %0.3f ns from edge %0d, clk phase %0.3f ns", offset, 2 + edge_choice, phase);
              access_trial(index % SETTINGS, phase, 2 + edge_choice, offset);
            end else begin
              int p;
              int edge_seen;
              p = index % phases;
              step_name = $sformatf("owed, presetn %0.3f ns from edge %0d, clk phase %0.3f ns", offset,
                                    raised_edge[p] - 1 + edge_choice, clk_ns * p / phases);
              owed_trial(index % SETTINGS, clk_ns * p / phases, raised_edge[p] - 1 + edge_choice, offset, edge_seen);
            end
            trials_run++;
            if (verbose) begin
              $display("trial %0d %s edge %0d offset %0.3f raised %0d taken %0d damaged %0d", index,
                       kind ? "owed" : "access", edge_choice, offset, raised, taken, damaged);
            end
          end
          index++;
        end
      end
    end

    $display("handshake: %s, %0d trials, the write taken in %0d, %0d requests raised, %0d over damaged words, %0d errors",
             label, trials_run, taken, raised, damaged, errors);
    if (errors == 0) begin
      $display("HANDSHAKE PASS");
    end else begin
      $display("HANDSHAKE FAIL: %0d errors", errors);
      $error("handshake bench found %0d errors", errors);
    end
    $finish;
  end

endmodule
