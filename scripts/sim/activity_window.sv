`timescale 1ns/1ps
// VCD windows of the design under test
`ifndef ACTIVITY_DUT
`define ACTIVITY_DUT irkutskel_dpp_tb.dut
`endif

module activity_window;

  localparam int MOST_WINDOWS = 8;

  string dump_file = "activity.vcd";
  string origin = "zero";
  real   from_ns[MOST_WINDOWS];
  real   to_ns[MOST_WINDOWS];
  int    windows = 0;
  real   origin_ns = 0.0;

  // read the windows: +dump_from_ns/+dump_to_ns, then +dump_from1_ns/+dump_to1_ns and on
  function automatic void read_windows();
    real start;
    real stop;
    for (int i = 0; i < MOST_WINDOWS; i++) begin
      string suffix = i == 0 ? "" : $sformatf("%0d", i);
      if (!$value$plusargs({"dump_from", suffix, "_ns=%f"}, start)) break;
      if (!$value$plusargs({"dump_to", suffix, "_ns=%f"}, stop)) begin
        $error("ACTIVITY FAIL window %0d has no end (+dump_to%s_ns)", i, suffix);
        $finish;
      end
      if (stop <= start || (i > 0 && start < to_ns[i - 1])) begin
        $error("ACTIVITY FAIL window %0d from %0.3f to %0.3f ns is out of order", i, start, stop);
        $finish;
      end
      from_ns[i] = start;
      to_ns[i] = stop;
      windows++;
    end
  endfunction

  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_origin=%s", origin));
    read_windows();
    if (windows > 0) begin
      // The first sample is the origin of the workload's windows, because the
      // table load before it takes a time that the bench decides.
      if (origin == "sample") begin
        @(posedge `ACTIVITY_DUT.adc_valid);
        origin_ns = $realtime;
        $display("ACTIVITY origin at the first sample, %0.3f ns", origin_ns);
      end else if (origin != "zero") begin
        $error("ACTIVITY FAIL unknown origin %s (zero or sample)", origin);
        $finish;
      end

      // dump the design's own nets, never the cells' insides
      $dumpfile(dump_file);
      for (int i = 0; i < windows; i++) begin
        if (origin_ns + from_ns[i] > $realtime) #(origin_ns + from_ns[i] - $realtime);
        if (i == 0) $dumpvars(1, `ACTIVITY_DUT);
        else $dumpon;
        $display("ACTIVITY window %0d from %0.3f ns", i, $realtime);
        #(origin_ns + to_ns[i] - $realtime);
        $dumpoff;
        $display("ACTIVITY window %0d to %0.3f ns", i, $realtime);
      end
      $dumpflush;
      $display("ACTIVITY stopped at %0.3f ns", $realtime);
      $finish;
    end
  end

endmodule
