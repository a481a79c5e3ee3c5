#!/usr/bin/env python3
# ============================================================================
# scan_bench.py  Shift bench for every scan chain of a netlist
# ============================================================================

import argparse
import re
import sys

CHAINS = 18
EXTRA_CYCLES = 200
FLOP_CELL = re.compile(r"sg13g2_s?df\w*")
TIE_LOW = ("sg13g2_tielo", "L_LO")
HEADER = re.compile(r"^\s*sg13g2_\w+\s+(?:\\\S+|[A-Za-z_]\S*)\s*\(", re.M)
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|[A-Za-z_]\S*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]*)\s*\)")


def fail(message):
    sys.exit(f"scan_bench: {message}")


def read_chains(path):
    chains = {}
    members = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 5 or len(fields) % 2 == 0:
                fail(f"{path}:{number}: expected index, scan_in, scan_out and flop-edge pairs")
            index, scan_in, scan_out = fields[:3]
            if not index.isdigit() or int(index) >= CHAINS:
                fail(f"{path}:{number}: chain index {index}")
            chain = int(index)
            if scan_in != f"scan_in[{chain}]" or scan_out != f"scan_out[{chain}]":
                fail(f"{path}:{number}: chain {chain} runs from {scan_in} to {scan_out}")
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} listed twice")
            flops = fields[3::2]
            edges = fields[4::2]
            for flop, edge in zip(flops, edges):
                if edge not in ("rise", "fall"):
                    fail(f"{path}:{number}: edge {edge} of {flop}")
                if flop in members:
                    fail(f"{path}:{number}: {flop} is also on chain {members[flop]}")
                members[flop] = chain
            chains[chain] = flops
    missing = sorted(set(range(CHAINS)) - set(chains))
    if missing:
        fail(f"{path}: no chain {' '.join(map(str, missing))}")
    return chains, members


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = INSTANCE.findall(text)
    headers = len(HEADER.findall(text))
    if headers != len(instances):
        fail(f"{path}: {headers} cell instances, of which {len(instances)} were read with their pins")
    flops = {}
    clocks = {}
    tie_low = set()
    for cell, name, body in instances:
        if FLOP_CELL.fullmatch(cell):
            name = name.lstrip("\\")
            flops[name] = cell
            clocks[name] = dict(PIN.findall(body)).get("CLK", "")
        elif cell == TIE_LOW[0]:
            tie_low.update(net for pin, net in PIN.findall(body) if pin == TIE_LOW[1] and net)
    if not flops:
        fail(f"{path}: no flip-flops")
    return flops, clocks, tie_low


def read_flops(path):
    return read_netlist(path)[0]


def write_bench(path, lengths, period_ns):
    length_list = ", ".join(str(length) for length in lengths)
    cycles = max(lengths) + EXTRA_CYCLES
    with open(path, "w") as out:
        out.write(f"""// ============================================================================
// scan_tb.sv  Shift through every scan chain
// ============================================================================

module scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS = {CHAINS};
  localparam int  CYCLES = {cycles};
  localparam real PERIOD = {period_ns};
  localparam int  LENGTH [CHAINS] = '{{{length_list}}};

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

  // Both shift clocks in phase
  initial begin
    clk  = 1'b0;
    pclk = 1'b0;
    forever begin
      #(PERIOD / 2.0);
      clk  = ~clk;
      pclk = ~pclk;
    end
  end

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

  int errors  = 0;
  int checked = 0;

  // A bit goes in a quarter period after the rising edge, and scan_out is
  // read three quarters in, after the lock-up latch has passed the last flop.
  initial begin
    test_mode = 1'b1;
    scan_en   = 1'b1;
    rst_n     = 1'b1;
    presetn   = 1'b1;
    fe_data_c = '0;
    fe_data_a = '0;
    fe_data_b = '0;
    fe_valid  = 1'b0;
    psel      = 1'b0;
    penable   = 1'b0;
    pwrite    = 1'b0;
    paddr     = '0;
    pwdata    = '0;
    sync_in   = '0;
    scan_in   = '0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD / 4.0);
      scan_in = pattern[cycle];
      #(PERIOD / 2.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          checked++;
          if (scan_out[chain] !== pattern[cycle - LENGTH[chain]][chain]) begin
            errors++;
            if (errors <= 20) begin
              $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b from cycle %0d",
                       cycle, chain, scan_out[chain], pattern[cycle - LENGTH[chain]][chain],
                       cycle - LENGTH[chain]);
            end
          end
        end
      end
      #(PERIOD / 4.0);
    end
    $display("scan: %0d chains, %0d cycles, %0d bits compared, %0d wrong", CHAINS, CYCLES, checked, errors);
    if (errors == 0 && checked > 0) begin
      $display("SCAN PASS");
    end else begin
      $error("SCAN FAIL");
    end
    $finish;
  end

endmodule
""")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--period-ns", type=float, default=40.0)
    args = parser.parse_args()

    chains, members = read_chains(args.chains)
    flops, clocks, tie_low = read_netlist(args.netlist)

    # Every flop of the netlist is on exactly one chain, and every chain
    # member is a flop of the netlist.
    strangers = sorted(set(members) - set(flops))
    if strangers:
        fail(f"{len(strangers)} chain members are no flops of the netlist, first {strangers[0]}")

    # A spare register stays off the chains only while its clock pin sits on
    # a tie low cell, as in the layout gate. Once a fix clocks it, it must be
    # a scan flop on a chain like any other register.
    spares = sorted(name for name in flops if name.startswith("spare_"))
    idle = {name for name in spares if clocks[name] in tie_low}
    clocked = [name for name in spares if name not in idle]
    loose = [name for name in clocked if name not in members]
    if loose:
        fail(f"{len(loose)} spare registers are clocked but on no chain, first {loose[0]} "
             f"with CLK on {clocks[loose[0]] or 'no net'}")
    plain = [name for name in clocked if not flops[name].startswith("sg13g2_sdf")]
    if plain:
        fail(f"{len(plain)} spare registers are clocked but no scan flops, first {plain[0]} ({flops[plain[0]]})")

    unscanned = sorted(set(flops) - set(members) - idle)
    if unscanned:
        fail(f"{len(unscanned)} flops of the netlist are on no chain, first {unscanned[0]}")
    plain = sorted(name for name, cell in flops.items() if not cell.startswith("sg13g2_sdf") and name not in idle)
    if plain:
        fail(f"{len(plain)} flops are no scan flops, first {plain[0]}")

    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    write_bench(args.bench, lengths, args.period_ns)
    print(f"scan_bench: {CHAINS} chains, {sum(lengths)} flops, lengths {min(lengths)} to {max(lengths)}, "
          f"{len(idle)} spare registers with a tied clock off the chains")


if __name__ == "__main__":
    main()
