#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# idle_power_bench.py : activity window around the top-level testbench
# ----------------------------------------------------------------------------
"""Writes a wrapper that dumps the design's activity over one window of a
test of the top-level testbench, and the simulator settings for the dump.
Without +activity_window the testbench runs as usual."""

import argparse
import os
import sys

WRAPPER = """\
// ----------------------------------------------------------------------------
// skt_power_tb.sv : testbench wrapper with an activity window
// ----------------------------------------------------------------------------
// Written by scripts/idle_power_bench.py.
`timescale 1ns/1ps
module skt_power_tb;

  import skt_tb_pkg::*;

  skt_tb bench ();

  string window;
  string stop;
  string file;
  int    lead;
  int    settle;
  int    span;
  int    first_sweep;
  int    last_sweep;

  // Sweeps that every lane has finished
  function automatic bit swept(input int count);
    if (chk == null) return 0;
    for (int lane = 0; lane < 8; lane++) begin
      if (chk.normal_eos[lane] < count) return 0;
    end
    return 1;
  endfunction

  // Every lane reports parked and the memories are initialized
  function automatic bit parked();
    return bench.dut.u_regfile.lane_parked_q == 8'hFF && bench.dut.u_regfile.init_done;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge bench.core_clk);
  endtask

  initial begin
    if ($value$plusargs("activity_window=%s", window)) begin
      if (!$value$plusargs("activity_stop=%s", stop)) stop = "end";
      if (!$value$plusargs("activity_file=%s", file)) file = "activity.saif";
      if (!$value$plusargs("activity_lead=%d", lead)) lead = 64;
      if (!$value$plusargs("activity_settle=%d", settle)) settle = 256;
      if (!$value$plusargs("activity_cycles=%d", span)) span = 3072;
      if (!$value$plusargs("activity_from_sweep=%d", first_sweep)) first_sweep = 1;
      if (!$value$plusargs("activity_to_sweep=%d", last_sweep)) last_sweep = 3;

      // Start event
      case (window)
        "workload": do core_cycles(1); while (!swept(first_sweep));
        "parked": begin
          do core_cycles(1); while (!parked());
          core_cycles(settle);
        end
        default: $fatal(1, "ACTIVITY unknown window %s", window);
      endcase

      // Both runs of a window dump from the same cycle, so that the first
      // values of the dump cancel out between them.
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      core_cycles(lead);
      $display("ACTIVITY start %0.3f ns, core cycle %0d", $realtime, bench.core_cycle);
      if (stop == "start") $finish;

      // End event
      case (window)
        "workload": do core_cycles(1); while (!swept(last_sweep));
        "parked": begin
          core_cycles(span);
          if (!parked()) $fatal(1, "ACTIVITY a lane left its parked state in the window");
        end
      endcase
      $display("ACTIVITY end %0.3f ns, core cycle %0d", $realtime, bench.core_cycle);
      $finish;
    end
  end

endmodule
"""

# The testbench's own variables stay out of the dump: they are not part of
# the design, and tracing them trips the simulator on a forked task.
SETTINGS = """\
`verilator_config
// ----------------------------------------------------------------------------
// trace.vlt : dump limited to the design under the testbench
// ----------------------------------------------------------------------------
// Written by scripts/idle_power_bench.py.
tracing_off -scope "skt_power_tb.bench.*"
tracing_on -scope "skt_power_tb.bench.dut.*"
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, text in (("skt_power_tb.sv", WRAPPER), ("trace.vlt", SETTINGS)):
        path = os.path.join(args.out, name)
        if not os.path.exists(path) or open(path).read() != text:
            with open(path, "w") as out:
                out.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
