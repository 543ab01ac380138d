#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : shift a pattern through every scan chain of a netlist
# ============================================================================

import argparse
import gzip
import json
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

PERIOD_NS = 10
SHIFT_PORTS = {"core_clk", "scan_en", "test_mode"}

# The kit's clock gates are described by a state table, which the Liberty
# reader leaves out, so their model is written here.
GATE_MODEL = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @* if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(liberty_files, work, yosys):
    """Verilog models of the kit's cells, read from their Liberty."""
    folder = os.path.join(work, "cells")
    os.makedirs(folder, exist_ok=True)
    plain = []
    gates = set()
    for path in liberty_files:
        target = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        gates.update(re.findall(r"cell\s*\(\s*\"?(ICG\w+)\"?\s*\)", text))
        with open(target, "w") as handle:
            handle.write(text)
        plain.append(target)

    models = os.path.join(folder, "cells.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in plain)
    script += f" write_verilog -noattr {models}"
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True,
                            env={**os.environ, "TMPDIR": "/tmp"})
    if result.returncode != 0:
        sys.exit(f"scan shift: FAIL: cell models not written\n{result.stderr[-2000:]}")

    # Drop the empty modules of the gates and put the own models in place.
    with open(models) as handle:
        text = handle.read()
    for name in sorted(gates):
        text = re.sub(rf"module {name}\(.*?endmodule\n", "", text, flags=re.DOTALL)
        text += GATE_MODEL.format(name=name)
    with open(models, "w") as handle:
        handle.write(text)
    return models


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def testbench(path, top, module, chains, cycles):
    """Every chain takes a random bit each cycle, and from the cycle after
    its length each scan_out bit must equal the bit that entered that many
    cycles before, inverted where the chain inverts."""
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in reversed(chains))
    indices = [chain["index"] for chain in chains]

    widths = {}
    for bit, direction in module.ports.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        high = widths.get(name, (direction, None))[1]
        if index is not None:
            high = index if high is None else max(high, index)
        widths[name] = (direction, high)

    lines = [
        f"module scan_tb;",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam logic [CHAINS-1:0] INVERTED = {{{inverted}}};",
        "",
    ]
    connections = []
    for name, (direction, high) in sorted(widths.items()):
        kind = "logic" if direction == "input" else "wire"
        size = f"[{high}:0] " if high is not None else ""
        lines.append(f"  {kind} {size}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "",
        f"  {top} dut ({', '.join(connections)});",
        "",
        "  logic history [CHAINS][CYCLES + 1];",
        "  int errors = 0;",
        "  int checked = 0;",
        "  logic expected;",
        "  logic observed;",
        "",
    ]
    lines += flop_checks(chains)
    lines += [
        "  initial begin",
    ]
    for name, (direction, high) in sorted(widths.items()):
        if direction == "input" and name not in SHIFT_PORTS:
            lines.append(f"    {name} = '0;")
    lines += [
        "    core_clk = 1'b0;",
        "    scan_en = 1'b1;",
        "    test_mode = 1'b1;",
        f"    for (int cycle = 1; cycle <= CYCLES; cycle++) begin",
        f"      #{PERIOD_NS - 2};",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle > LENGTH[chain]) begin",
        "          expected = history[chain][cycle - LENGTH[chain]] ^ INVERTED[chain];",
        "          case (chain)",
    ]
    for position, index in enumerate(indices):
        lines.append(f"            {position}: observed = scan_out[{index}];")
    lines += [
        "            default: observed = 1'bx;",
        "          endcase",
        "          checked++;",
        "          if (observed !== expected) begin",
        "            errors++;",
        "            if (errors <= 20)",
        "              $display(\"scan shift: chain %0d cycle %0d: scan_out %b, expected %b\","
        " chain, cycle, observed, expected);",
        "          end",
        "        end",
        "        history[chain][cycle] = 1'($urandom);",
        "      end",
    ]
    for position, index in enumerate(indices):
        lines.append(f"      scan_in[{index}] = history[{position}][cycle];")
    lines += [
        "      #2 core_clk = 1'b1;",
        "      #1 if (cycle > CYCLES - 8) check_flops(cycle);",
        f"      #{PERIOD_NS // 2 - 1} core_clk = 1'b0;",
        "    end",
        "    if (errors > 0 || checked == 0)",
        "      $fatal(1, \"scan shift: FAIL: %0d of %0d bits wrong\", errors, checked);",
        "    $display(\"scan shift: PASS: %0d bits over %0d chains\", checked, CHAINS);",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def flop_checks(chains):
    """After the edge of cycle m, flop k of a chain holds the bit that entered
    at cycle m - k, inverted where the inversions before its scan input are
    odd, and shows its complement on QN."""
    lines = [
        "  task automatic flop_check(input int chain, input int position, input int cycle,",
        "                            input logic parity, input logic value, input string name);",
        "    logic expected;",
        "    expected = ~(history[chain][cycle - position] ^ parity);",
        "    checked++;",
        "    if (value !== expected) begin",
        "      errors++;",
        "      if (errors <= 20)",
        "        $display(\"scan shift: chain %0d flop %0d (%s) cycle %0d: QN %b, expected %b\",",
        "                 chain, position, name, cycle, value, expected);",
        "    end",
        "  endtask",
        "",
        "  task automatic check_flops(input int cycle);",
    ]
    for position, chain in enumerate(chains):
        for index, (flop, parity) in enumerate(zip(chain["flops"], chain["parity"])):
            lines.append(f"    flop_check({position}, {index}, cycle, 1'b{parity}, "
                         f"dut.\\{flop} .QN, \"{flop}\");")
    lines += ["  endtask", ""]
    return lines


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Shifts a pattern through every scan chain.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", required=True, help="scan-chain definition (JSON)")
    parser.add_argument("--liberty", action="append", default=[], help="cell library")
    parser.add_argument("--model", action="append", default=[], help="model of a macro or block")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True,
                        help="command with {files} (a file list), {top} and {work}")
    parser.add_argument("--yosys", default=os.environ.get("YOSYS", "yosys"))
    parser.add_argument("--swap", type=int, nargs=3, metavar=("CHAIN", "FIRST", "SECOND"),
                        help="swap two flops of a chain in the definition, to see the check fail")
    args = parser.parse_args()

    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    with open(args.chains) as handle:
        chains = json.load(handle)["chains"]
    module = netlist.read(args.netlist)[args.top]

    if args.swap:
        chain, first, second = args.swap
        flops = chains[chain]["flops"]
        flops[first], flops[second] = flops[second], flops[first]
        print(f"scan shift: chain {chain} given with flops {first} and {second} swapped")

    cycles = 2 * max(chain["length"] for chain in chains) + 16
    bench = os.path.join(args.work, "scan_tb.sv")
    testbench(bench, args.top, module, chains, cycles)
    models = cell_models(args.liberty, args.work, args.yosys)

    file_list = os.path.join(args.work, "files.f")
    with open(file_list, "w") as handle:
        for path in [models, *args.model, os.path.abspath(args.netlist), bench]:
            handle.write(os.path.abspath(path) + "\n")

    command = args.simulator.format(files=file_list, top="scan_tb", work=os.path.abspath(args.work))
    print(f"scan shift: {len(chains)} chains, {cycles} cycles")
    result = subprocess.run(shlex.split(command), cwd=args.work, capture_output=True, text=True)
    with open(os.path.join(args.work, "simulation.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    passed = [line for line in result.stdout.splitlines() if line.startswith("scan shift: PASS")]
    for line in (result.stdout + result.stderr).splitlines():
        if line.startswith("scan shift") or "FAIL" in line:
            print(line)
    if result.returncode != 0 or not passed:
        print(f"scan shift: FAIL: the simulator ended with {result.returncode}; "
              f"see {os.path.join(args.work, 'simulation.log')}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
