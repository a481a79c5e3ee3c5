// ============================================================================
// activity_window.sv  Value dump of the design over one window
// ============================================================================

// A second top beside the testbench. Only the design's own nets are dumped
// (one level), since the power analysis gives each net's activity to its
// pins.
module activity_window;

  string dump_file;
  real   from_ns;
  real   to_ns;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
        $fatal(1, "activity_window: +dump needs +dump_from_ns and +dump_to_ns");
      end
      $dumpfile(dump_file);
      #(from_ns * 1ns);
      $dumpvars(1, itabirite_rdc_tb.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpoff;
      $dumpflush;
      $display("DUMP %s from %0.3f to %0.3f ns", dump_file, from_ns, to_ns);
    end
  end

endmodule
