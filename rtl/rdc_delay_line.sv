// ============================================================================
// rdc_delay_line.sv  Programmable SRAM delay line
// ============================================================================

module rdc_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  input  logic [12:0] delay,
  input  logic        delay_write,
  output logic        out_valid,
  output logic        out_filled,
  output logic [15:0] out_data,
  output logic        filled
);

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  logic [8:1] stage_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], in_valid};
    end
  end

  assign out_valid = stage_valid[8];

  // --------------------------------------------------------------------------
  // Fill count
  // --------------------------------------------------------------------------

  // A pair that arrives together with delay_write already takes the new delay
  // and is the first pair counted. Both outcomes of in_valid are compared
  // ahead of it, so in_valid only selects one.
  logic [11:0] fill_count;
  logic [11:0] fill_count_next;
  logic [12:0] fill_threshold;
  logic        fill_if_valid;
  logic        fill_if_idle;
  logic        fill_next;

  always_comb begin
    if (delay_write) begin
      fill_count_next = {11'd0, in_valid};
    end else if (in_valid && fill_count != 12'hFFF) begin
      fill_count_next = fill_count + 12'd1;
    end else begin
      fill_count_next = fill_count;
    end
  end

  assign fill_threshold = {1'b0, delay[12:1]} + 13'd2;
  assign fill_if_valid  = {1'b0, fill_count} + 13'd1 >= fill_threshold;
  assign fill_if_idle   = {1'b0, fill_count} >= fill_threshold;
  assign fill_next      = !delay_write && (in_valid ? fill_if_valid : fill_if_idle);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      filled     <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      filled     <= fill_next;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 3
  // --------------------------------------------------------------------------

  logic        clk_stage1;
  logic        clk_stage2;
  logic        clk_stage3;
  logic [15:0] stage1_data;
  logic [15:0] stage2_data;
  logic [15:0] stage3_data;
  logic [12:0] stage1_delay;
  logic [12:0] stage2_delay;
  logic [12:0] stage3_delay;
  logic        stage1_filled;
  logic        stage2_filled;
  logic        stage3_filled;

  clock_gate u_gate_stage1 (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (clk_stage1)
  );

  clock_gate u_gate_stage2 (
    .clk       (clk),
    .enable    (stage_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage2)
  );

  clock_gate u_gate_stage3 (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage3)
  );

  always_ff @(posedge clk_stage1 or negedge rst_n) begin
    if (!rst_n) begin
      stage1_data   <= '0;
      stage1_delay  <= '0;
      stage1_filled <= 1'b0;
    end else begin
      stage1_data   <= in_data;
      stage1_delay  <= delay;
      stage1_filled <= fill_next;
    end
  end

  always_ff @(posedge clk_stage2 or negedge rst_n) begin
    if (!rst_n) begin
      stage2_data   <= '0;
      stage2_delay  <= '0;
      stage2_filled <= 1'b0;
    end else begin
      stage2_data   <= stage1_data;
      stage2_delay  <= stage1_delay;
      stage2_filled <= stage1_filled;
    end
  end

  always_ff @(posedge clk_stage3 or negedge rst_n) begin
    if (!rst_n) begin
      stage3_data   <= '0;
      stage3_delay  <= '0;
      stage3_filled <= 1'b0;
    end else begin
      stage3_data   <= stage2_data;
      stage3_delay  <= stage2_delay;
      stage3_filled <= stage2_filled;
    end
  end

  // --------------------------------------------------------------------------
  // Pair index and frame
  // --------------------------------------------------------------------------

  // Pair m takes slot m mod 8 at stage 4. Frame f holds pairs 4f+1 to 4f+4,
  // with its read at phase 1, the write of word m/4 at phase 3 and the window
  // update at phase 0.
  logic [10:0] pair_index;
  logic [1:0]  frame_phase;
  logic [8:0]  write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else if (stage_valid[3]) begin
      pair_index <= pair_index + 11'd1;
    end
  end

  assign frame_phase = pair_index[1:0];
  assign write_word  = pair_index[10:2];

  // --------------------------------------------------------------------------
  // Delay decode
  // --------------------------------------------------------------------------

  // A word written at phase 3 can be read back two pairs later, so delays of
  // 10 and more take the memory path. Below that, the oldest sample needed is
  // at most five pairs back, which the slots still hold. Frame f reads word
  // f - (D-2)/8, and its pairs find their earlier sample at window offset
  // 2((m-1) mod 4) + 8 - ((D-2) mod 8), which runs from 1 to 14.
  logic [11:0] delay_minus2;
  logic        use_memory;
  logic [8:0]  read_word;
  logic [1:0]  window_phase;
  logic [3:0]  window_offset;

  assign delay_minus2  = stage3_delay[11:0] - 12'd2;
  assign use_memory    = stage3_delay >= 13'd10;
  assign read_word     = write_word - delay_minus2[11:3];
  assign window_phase  = frame_phase - 2'd1;
  assign window_offset = {1'b0, window_phase, 1'b0} + (4'd8 - {1'b0, delay_minus2[2:0]});

  // --------------------------------------------------------------------------
  // Staging slots
  // --------------------------------------------------------------------------

  logic [15:0] slot_data [8];

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        clk_slot;
    logic [15:0] slot_pair;

    clock_gate u_gate_slot (
      .clk       (clk),
      .enable    (stage_valid[3] && pair_index[2:0] == 3'(slot)),
      .scan_en   (scan_en),
      .gated_clk (clk_slot)
    );

    always_ff @(posedge clk_slot or negedge rst_n) begin
      if (!rst_n) begin
        slot_pair <= '0;
      end else begin
        slot_pair <= stage3_data;
      end
    end

    assign slot_data[slot] = slot_pair;
  end

  // --------------------------------------------------------------------------
  // Register path
  // --------------------------------------------------------------------------

  logic [2:0]  newer_slot;
  logic [2:0]  older_slot;
  logic [15:0] newer_pair;
  logic [7:0]  older_sample;
  logic [15:0] register_pick;

  assign newer_slot   = pair_index[2:0] - stage3_delay[3:1];
  assign older_slot   = newer_slot - 3'd1;
  assign newer_pair   = (stage3_delay[3:1] == 3'd0) ? stage3_data : slot_data[newer_slot];
  assign older_sample = slot_data[older_slot][15:8];

  always_comb begin
    if (stage3_delay[0]) begin
      register_pick = {newer_pair[7:0], older_sample};
    end else begin
      register_pick = newer_pair;
    end
  end

  // --------------------------------------------------------------------------
  // Memory requests
  // --------------------------------------------------------------------------

  // Reads and writes leave from the same stage, so the two pairs between
  // their slots keep accesses at least two cycles apart, also across gaps.
  // Even words go to bank 0 from slots 0 to 3 and odd words to bank 1 from
  // slots 4 to 7, so neither bank's write data needs a multiplexer.
  logic        write_slot;
  logic        read_slot;
  logic [1:0]  request_enable;
  logic        request_write;
  logic [7:0]  request_addr;
  logic        read_request;
  logic        read_bank;
  logic [1:0]  capture_pipe;
  logic [63:0] bank0_wdata;
  logic [63:0] bank1_wdata;
  logic [63:0] bank0_rdata;
  logic [63:0] bank1_rdata;

  assign write_slot = stage_valid[3] && frame_phase == 2'd3;
  assign read_slot  = stage_valid[3] && frame_phase == 2'd1 && use_memory;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_enable <= '0;
      request_write  <= 1'b0;
      request_addr   <= '0;
      read_bank      <= 1'b0;
      capture_pipe   <= '0;
    end else begin
      request_enable[0] <= (write_slot && !write_word[0]) || (read_slot && !read_word[0]);
      request_enable[1] <= (write_slot && write_word[0]) || (read_slot && read_word[0]);
      request_write     <= write_slot;
      if (write_slot) begin
        request_addr <= write_word[8:1];
      end else if (read_slot) begin
        request_addr <= read_word[8:1];
      end
      if (read_slot) begin
        read_bank <= read_word[0];
      end
      capture_pipe <= {capture_pipe[0], read_request};
    end
  end

  assign read_request = (request_enable != 2'b00) && !request_write;
  assign bank0_wdata  = {slot_data[3], slot_data[2], slot_data[1], slot_data[0]};
  assign bank1_wdata  = {slot_data[7], slot_data[6], slot_data[5], slot_data[4]};

  sram_256x64 u_bank0 (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (request_enable[0]),
    .write  (request_write),
    .addr   (request_addr),
    .wdata  (bank0_wdata),
    .rdata  (bank0_rdata)
  );

  sram_256x64 u_bank1 (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (request_enable[1]),
    .write  (request_write),
    .addr   (request_addr),
    .wdata  (bank1_wdata),
    .rdata  (bank1_rdata)
  );

  // --------------------------------------------------------------------------
  // Read capture
  // --------------------------------------------------------------------------

  // A_DOUT settles 5.2 ns after the macro's read edge at the slow corner, so
  // the capture register loads on the second edge after it. The SDC gives
  // this path two cycles.
  logic        capture_load;
  logic        clk_capture;
  logic        clk_window;
  logic [63:0] capture_word;
  logic [63:0] window_word;

  assign capture_load = capture_pipe[1];

  clock_gate u_gate_capture (
    .clk       (clk),
    .enable    (capture_load),
    .scan_en   (scan_en),
    .gated_clk (clk_capture)
  );

  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
    end else if (read_bank) begin
      capture_word <= bank1_rdata;
    end else begin
      capture_word <= bank0_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Stages 4 to 7
  // --------------------------------------------------------------------------

  logic        clk_stage4;
  logic        clk_stage5;
  logic        clk_stage6;
  logic        clk_stage7;
  logic [15:0] stage4_pick;
  logic [15:0] stage5_pick;
  logic [15:0] stage6_pick;
  logic [15:0] stage7_pick;
  logic [3:0]  stage4_offset;
  logic [3:0]  stage5_offset;
  logic [3:0]  stage6_offset;
  logic [3:0]  stage7_offset;
  logic        stage4_memory;
  logic        stage5_memory;
  logic        stage6_memory;
  logic        stage7_memory;
  logic        stage4_frame_end;
  logic        stage5_frame_end;
  logic        stage6_frame_end;
  logic        stage7_frame_end;
  logic        stage4_filled;
  logic        stage5_filled;
  logic        stage6_filled;
  logic        stage7_filled;

  clock_gate u_gate_stage4 (
    .clk       (clk),
    .enable    (stage_valid[3]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage4)
  );

  clock_gate u_gate_stage5 (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage5)
  );

  clock_gate u_gate_stage6 (
    .clk       (clk),
    .enable    (stage_valid[5]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage6)
  );

  clock_gate u_gate_stage7 (
    .clk       (clk),
    .enable    (stage_valid[6]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage7)
  );

  always_ff @(posedge clk_stage4 or negedge rst_n) begin
    if (!rst_n) begin
      stage4_pick      <= '0;
      stage4_offset    <= '0;
      stage4_memory    <= 1'b0;
      stage4_frame_end <= 1'b0;
      stage4_filled    <= 1'b0;
    end else begin
      stage4_pick      <= register_pick;
      stage4_offset    <= window_offset;
      stage4_memory    <= use_memory;
      stage4_frame_end <= frame_phase == 2'd0;
      stage4_filled    <= stage3_filled;
    end
  end

  always_ff @(posedge clk_stage5 or negedge rst_n) begin
    if (!rst_n) begin
      stage5_pick      <= '0;
      stage5_offset    <= '0;
      stage5_memory    <= 1'b0;
      stage5_frame_end <= 1'b0;
      stage5_filled    <= 1'b0;
    end else begin
      stage5_pick      <= stage4_pick;
      stage5_offset    <= stage4_offset;
      stage5_memory    <= stage4_memory;
      stage5_frame_end <= stage4_frame_end;
      stage5_filled    <= stage4_filled;
    end
  end

  always_ff @(posedge clk_stage6 or negedge rst_n) begin
    if (!rst_n) begin
      stage6_pick      <= '0;
      stage6_offset    <= '0;
      stage6_memory    <= 1'b0;
      stage6_frame_end <= 1'b0;
      stage6_filled    <= 1'b0;
    end else begin
      stage6_pick      <= stage5_pick;
      stage6_offset    <= stage5_offset;
      stage6_memory    <= stage5_memory;
      stage6_frame_end <= stage5_frame_end;
      stage6_filled    <= stage5_filled;
    end
  end

  always_ff @(posedge clk_stage7 or negedge rst_n) begin
    if (!rst_n) begin
      stage7_pick      <= '0;
      stage7_offset    <= '0;
      stage7_memory    <= 1'b0;
      stage7_frame_end <= 1'b0;
      stage7_filled    <= 1'b0;
    end else begin
      stage7_pick      <= stage6_pick;
      stage7_offset    <= stage6_offset;
      stage7_memory    <= stage6_memory;
      stage7_frame_end <= stage6_frame_end;
      stage7_filled    <= stage6_filled;
    end
  end

  // --------------------------------------------------------------------------
  // Window
  // --------------------------------------------------------------------------

  // The last pair of each frame moves the captured word into the window, so
  // every pair of the next frame sees the same two words.
  clock_gate u_gate_window (
    .clk       (clk),
    .enable    (stage_valid[7] && stage7_frame_end),
    .scan_en   (scan_en),
    .gated_clk (clk_window)
  );

  always_ff @(posedge clk_window or negedge rst_n) begin
    if (!rst_n) begin
      window_word <= '0;
    end else begin
      window_word <= capture_word;
    end
  end

  // --------------------------------------------------------------------------
  // Output stage
  // --------------------------------------------------------------------------

  logic        clk_stage8;
  logic [7:0]  window_samples [16];
  logic [15:0] window_pick;

  for (genvar sample = 0; sample < 8; sample++) begin : g_window
    assign window_samples[sample]     = window_word[8 * sample +: 8];
    assign window_samples[sample + 8] = capture_word[8 * sample +: 8];
  end

  assign window_pick = {window_samples[stage7_offset + 4'd1], window_samples[stage7_offset]};

  clock_gate u_gate_stage8 (
    .clk       (clk),
    .enable    (stage_valid[7]),
    .scan_en   (scan_en),
    .gated_clk (clk_stage8)
  );

  // A pair that is not filled leaves as zero, so an unwritten word never shows.
  always_ff @(posedge clk_stage8 or negedge rst_n) begin
    if (!rst_n) begin
      out_data   <= '0;
      out_filled <= 1'b0;
    end else begin
      out_filled <= stage7_filled;
      if (!stage7_filled) begin
        out_data <= '0;
      end else if (stage7_memory) begin
        out_data <= window_pick;
      end else begin
        out_data <= stage7_pick;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Assertions
  // --------------------------------------------------------------------------

  // The macro samples the request registers at the next rising edge, so
  // read_request seen at an edge marks that edge as the macro's read edge.
  // Both checks hold through a reset, which clears the request and capture
  // registers together.
  no_access_after_read: assert property (
    @(posedge clk)
    read_request |=> request_enable == 2'b00
  );

  capture_two_after_read: assert property (
    @(posedge clk)
    capture_load |-> $past(read_request, 2)
  );

endmodule
