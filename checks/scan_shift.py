#!/usr/bin/env python3
# ==============================================================================
# scan_shift.py - scan chain tracing and shift testbench generation
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PERIOD_NS = 40.0
WARMUP = 8
MARGIN = 32

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
PASS_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERT_CELLS = re.compile(r"sg13g2_inv_\d+$")
SCAN_CELLS = re.compile(r"sg13g2_sdf\w+$")

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(module|input|output|inout|wire|endmodule)\b")


def fail(message):
    sys.exit(f"scan_shift: {message}")


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def read_netlist(path):
    """Drivers of every net, the scan flops and the number of chains."""
    drivers = {}
    aliases = {}
    scan_flops = set()
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    port = re.search(r"\boutput\s*\[(\d+):0\]\s*scan_out\s*;", text)
    if not port:
        fail("no scan_out port")
    for statement in text.split(";"):
        if not statement.strip() or DECLARATION.match(statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            aliases[assign.group(1)] = assign.group(2)
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"unparsed statement: {statement.strip()[:120]}")
        cell, name, body = instance.groups()
        connections = dict(CONNECTION.findall(body))
        if not connections and body.strip():
            fail(f"unparsed connections of {name}")
        if SCAN_CELLS.match(cell):
            scan_flops.add(name)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = (name, cell, pin, connections)
    return drivers, aliases, scan_flops, int(port.group(1)) + 1


def trace(drivers, aliases, chain):
    """Walks back from scan_out to scan_in: flops in order and inversions."""
    net = f"scan_out[{chain}]"
    flops = []
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            fail(f"chain {chain} loops at {net}")
        seen.add(net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            if int(port.group(1)) != chain:
                fail(f"chain {chain} starts at {net}")
            return flops[::-1], inversions % 2
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            fail(f"chain {chain}: nothing drives {net}")
        name, cell, pin, connections = drivers[net]
        if SCAN_CELLS.match(cell):
            flops.append(name)
            inversions += pin == "Q_N"
            net = connections["SCD"]
        elif PASS_CELLS.match(cell):
            net = connections["A"]
        elif INVERT_CELLS.match(cell):
            inversions += 1
            net = connections["A"]
        else:
            fail(f"chain {chain} passes {cell} {name} at {net}")


# ------------------------------------------------------------------------------
# Testbench
# ------------------------------------------------------------------------------

def testbench(lengths, inversions):
    chains = len(lengths)
    shifts = max(lengths) + MARGIN
    return f"""\
// ============================================================================
// scan_shift_tb.sv - scan shift testbench, written by checks/scan_shift.py
// ============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int SHIFTS = {shifts};
  localparam int LENGTH [CHAINS] = '{{{", ".join(map(str, lengths))}}};
  localparam bit INVERT [CHAINS] = '{{{", ".join(map(str, inversions))}}};

  // Clocks and ports
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  always #{PERIOD_NS / 2} clk = ~clk;
  always #{PERIOD_NS / 2} pclk = ~pclk;

  darbuka dut (
    .clk (clk), .pclk (pclk), .rst_n (1'b1), .presetn (1'b1),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out),
    .s_coef_tdata ('0), .s_coef_tvalid (1'b0), .s_coef_tlast (1'b0), .s_coef_tready (),
    .s_param_tdata ('0), .s_param_tvalid (1'b0), .s_param_tlast (1'b0), .s_param_tready (),
    .m_sol_tdata (), .m_sol_tvalid (), .m_sol_tready (1'b0), .m_sol_tlast (),
    .paddr ('0), .psel (1'b0), .penable (1'b0), .pwrite (1'b0), .pwdata ('0),
    .prdata (), .pready (), .pslverr ()
  );

  // Pattern and judgement
  bit [15:0] lfsr [CHAINS];
  bit        sent [CHAINS][SHIFTS];
  int        errors [CHAINS];

  // Before LENGTH shifts the output still shows the unknown start state, so
  // the first known bit marks the length exactly.
  function automatic void judge(int chain, int shift);
    logic expected;
    expected = shift < LENGTH[chain] ? 1'bx : sent[chain][shift - LENGTH[chain]] ^ INVERT[chain];
    if (scan_out[chain] !== expected) begin
      if (errors[chain] < 4)
        $display("chain %0d: after %0d shifts scan_out is %b, expected %b",
                 chain, shift, scan_out[chain], expected);
      errors[chain]++;
    end
  endfunction

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 16'hACE1 + 16'(chain * 977);

    // The reset synchronizers settle while scan_in is unknown, so that the
    // chains hold nothing known before the pattern.
    repeat ({WARMUP}) @(negedge clk);

    for (int shift = 0; shift <= SHIFTS; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        judge(chain, shift);
        if (shift < SHIFTS) begin
          lfsr[chain] = {{lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]}};
          sent[chain][shift] = lfsr[chain][0];
          scan_in[chain] = lfsr[chain][0];
        end
      end
      @(negedge clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d errors", chain, LENGTH[chain], errors[chain]);
      failed += errors[chain] != 0;
    end
    $display("scan-shift: %0d passed, %0d failed", CHAINS - failed, failed);
    if (failed) $error("scan shift failed");
    $finish;
  end

endmodule
"""


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    args = parser.parse_args()

    drivers, aliases, scan_flops, chains = read_netlist(args.netlist)
    lengths, inversions, chained = [], [], set()
    for chain in range(chains):
        flops, inverted = trace(drivers, aliases, chain)
        if not flops:
            fail(f"chain {chain} holds no flop")
        if chained & set(flops):
            fail(f"chain {chain} shares flops with an earlier chain")
        chained |= set(flops)
        lengths.append(len(flops))
        inversions.append(inverted)
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'in phase'}")
    if chained != scan_flops:
        fail(f"{len(scan_flops - chained)} of {len(scan_flops)} scan flops lie on no chain")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(testbench(lengths, inversions))
    files = [*args.models, args.netlist, out / "scan_shift_tb.sv"]
    (out / "files.f").write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    print(f"{len(chained)} scan flops in {chains} chains")


if __name__ == "__main__":
    main()
