#!/usr/bin/env python3
# ============================================================================
# stack_scan_bench.py  Shift bench through two abutted instances
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from scan_bench import CHAINS, EXTRA_CYCLES, read_chains, read_flops
from stack_netlist import read_ports

LATCH = re.compile(r"^\s*sg13g2_dllrq_\d+\s+(scan_lockup_(\d+))\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[A-Za-z_][\w\[\]]*)\s*\)")


def fail(message):
    sys.exit(f"stack_scan_bench: {message}")


def read_lockups(path):
    # The last latch of each chain drives its scan_out buffer, and the
    # bench can tie its output to its input to take it out of the chain.
    with open(path) as handle:
        text = handle.read()
    lockups = {}
    for name, chain, pins in LATCH.findall(text):
        connections = {pin: net.strip() for pin, net in PIN.findall(pins)}
        if "D" not in connections or "Q" not in connections:
            fail(f"{path}: {name} has no D or Q net")
        lockups[int(chain)] = (connections["D"], connections["Q"])
    missing = sorted(set(range(CHAINS)) - set(lockups))
    if missing:
        fail(f"{path}: no lock-up latch on chain {' '.join(map(str, missing))}")
    return lockups


def reference(net):
    # An escaped name keeps the space that ends it.
    return net + " " if net.startswith("\\") else net


def write_bench(path, top, ports, lengths, lockups, period_ns):
    cycles = 2 * max(lengths) + EXTRA_CYCLES
    length_list = ", ".join(str(length) for length in lengths)
    declarations = "\n".join(
        f"  logic {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};" for name, _, width in ports)
    inputs = [name for name, direction, _ in ports if direction == "input"]
    clocks = {"clk", "pclk", "clk_upper", "pclk_upper"}
    released = {"rst_n", "presetn", "rst_n_upper", "presetn_upper", "scan_en", "test_mode"}
    others = [name for name in inputs if name not in clocks | released | {"scan_in"}]
    missing = sorted((clocks | released | {"scan_in", "scan_out", "scan_en_out", "test_mode_out"})
                     - {name for name, _, _ in ports})
    if missing:
        fail(f"{top} lacks the ports {' '.join(missing)}")
    idle = "\n".join(f"    {name} = '0;" for name in others)
    bypass = "\n".join(
        f"      force dut.u_lower.{reference(q)} = dut.u_lower.{reference(d)};"
        for chain, (d, q) in sorted(lockups.items()))

    with open(path, "w") as out:
        out.write(f"""// ============================================================================
// {os.path.basename(path)}  Shift through the chains of two abutted instances
// ============================================================================

// Written by scripts/stack_scan_bench.py

module stack_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = {CHAINS};
  localparam int  CYCLES = {cycles};
  localparam real PERIOD = {period_ns};
  localparam int  LENGTH [CHAINS] = '{{{length_list}}};

{declarations}

  {top} dut (.*);

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // +skew_ns gives the upper instance's clock arrival against the lower's.
  // Both shift clocks of an instance run in phase.
  real skew;
  real lower_delay;
  real upper_delay;
  logic shift_clock = 1'b0;

  initial begin
    if (!$value$plusargs("skew_ns=%f", skew)) begin
      $fatal(1, "stack_scan_tb: no +skew_ns given");
    end
    lower_delay = skew < 0.0 ? -skew : 0.0;
    upper_delay = skew > 0.0 ? skew : 0.0;
    forever begin
      #(PERIOD / 2.0);
      shift_clock = ~shift_clock;
    end
  end

  always @(shift_clock) begin
    clk        <= #(lower_delay) shift_clock;
    pclk       <= #(lower_delay) shift_clock;
    clk_upper  <= #(upper_delay) shift_clock;
    pclk_upper <= #(upper_delay) shift_clock;
  end

  // --------------------------------------------------------------------------
  // Test controls and idle inputs
  // --------------------------------------------------------------------------

  initial begin
    clk           = 1'b0;
    pclk          = 1'b0;
    clk_upper     = 1'b0;
    pclk_upper    = 1'b0;
    rst_n         = 1'b1;
    presetn       = 1'b1;
    rst_n_upper   = 1'b1;
    presetn_upper = 1'b1;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;
{idle}
  end

  // With +bypass_lockup the lower instance's lock-up latches pass their
  // input at all times, as if the chains ended on their last flop.
  initial begin
    if ($test$plusargs("bypass_lockup")) begin
      $display("stack-scan: lock-up latches of the lower instance bypassed");
{bypass}
    end
  end

  // --------------------------------------------------------------------------
  // Pattern
  // --------------------------------------------------------------------------

  // Each chain gets its own sequence, so crossed chains show too
  bit [CHAINS-1:0] pattern [CYCLES];

  initial begin
    bit [15:0] state [CHAINS];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 16'hACE1 ^ 16'(chain * 16'h1F35);
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[cycle][chain] = state[chain][0];
        state[chain] = {{state[chain][0] ^ state[chain][2] ^ state[chain][3] ^ state[chain][5], state[chain][15:1]}};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // Cycle c of the shift clock rises at (c + 1/2) PERIOD, plus each
  // instance's delay. A bit enters a quarter period before the lower
  // instance's edge. Each instance's scan_out is read a quarter period after
  // its own edge, while its lock-up latch holds the bit of the cycle before.
  // The joint between the instances is read as well.
  int joint_errors [CHAINS];
  int joint_checked [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];
  int feed_errors = 0;
  bit driven = 1'b0;
  bit joint_done = 1'b0;
  bit upper_done = 1'b0;

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(cycle * PERIOD + PERIOD / 4.0 + lower_delay - $realtime);
      scan_in = pattern[cycle];
    end
    driven = 1'b1;
  end

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(cycle * PERIOD + 3.0 * PERIOD / 4.0 + lower_delay - $realtime);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          joint_checked[chain]++;
          if (dut.scan_out_abutted[chain] !== pattern[cycle - LENGTH[chain]][chain]) begin
            joint_errors[chain]++;
          end
        end
      end
    end
    joint_done = 1'b1;
  end

  initial begin
    int shown;
    shown = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(cycle * PERIOD + 3.0 * PERIOD / 4.0 + upper_delay - $realtime);
      if (scan_en_out !== 1'b1 || test_mode_out !== 1'b1) begin
        feed_errors++;
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= 2 * LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[cycle - 2 * LENGTH[chain]][chain]) begin
            errors[chain]++;
            if (shown < 20) begin
              shown++;
              $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b from cycle %0d",
                       cycle, chain, scan_out[chain], pattern[cycle - 2 * LENGTH[chain]][chain],
                       cycle - 2 * LENGTH[chain]);
            end
          end
        end
      end
    end
    upper_done = 1'b1;
  end

  initial begin
    int upper_errors;
    int upper_checked;
    int joint_wrong;
    int joint_compared;
    wait (driven && joint_done && upper_done);
    upper_errors   = 0;
    upper_checked  = 0;
    joint_wrong    = 0;
    joint_compared = 0;
    $display("stack-scan: skew %0.3f ns, period %0.1f ns, %0d cycles", skew, PERIOD, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("stack-scan: chain %2d  %4d shifts  joint %4d bits %4d wrong  upper scan_out %4d bits %4d wrong",
               chain, 2 * LENGTH[chain], joint_checked[chain], joint_errors[chain], checked[chain], errors[chain]);
      upper_errors   += errors[chain];
      upper_checked  += checked[chain];
      joint_wrong    += joint_errors[chain];
      joint_compared += joint_checked[chain];
    end
    $display("stack-scan: feed-throughs wrong in %0d cycles", feed_errors);
    $display("stack-scan: %0d bits at the upper scan_out compared, %0d wrong; %0d at the joint, %0d wrong",
             upper_checked, upper_errors, joint_compared, joint_wrong);
    if (upper_errors + joint_wrong + feed_errors == 0 && upper_checked > 0) begin
      $display("STACK SCAN PASS");
    end else begin
      $error("STACK SCAN FAIL");
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--pair", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--period-ns", type=float, default=40.0)
    args = parser.parse_args()

    chains, members = read_chains(args.chains)
    flops = read_flops(args.netlist)
    strangers = sorted(set(members) - set(flops))
    if strangers:
        fail(f"{len(strangers)} chain members are no flops of the netlist, first {strangers[0]}")
    lockups = read_lockups(args.netlist)
    ports = read_ports(args.pair, args.top)

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    write_bench(args.bench, args.top, ports, lengths, lockups, args.period_ns)
    print(f"stack_scan_bench: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops in each instance")


if __name__ == "__main__":
    main()
