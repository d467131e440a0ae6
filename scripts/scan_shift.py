#!/usr/bin/env python3
"""Scan shift testbench and judge"""

import argparse
import re
import sys

# A chain is flushed with this many cycles per clock, enough to measure a
# chain of twice the 500-flop limit.
CYCLES = 1100


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def read_ports(netlists, top):
    """Return the ports of the top module as (direction, name, width)."""
    for path in netlists:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        match = re.search(r"^module\s+%s\s*\(.*?\);(.*?)^endmodule" % re.escape(top), text, re.S | re.M)
        if not match:
            continue
        ports = []
        for direction, bus, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([A-Za-z_]\w*)\s*;",
                                                match.group(1), re.M):
            width = 1
            if bus:
                high, low = map(int, re.findall(r"\d+", bus))
                width = abs(high - low) + 1
            ports.append((direction, name, width))
        return ports
    fail(f"module {top} not found in {' '.join(netlists)}")


def write_bench(arguments):
    ports = read_ports(arguments.netlists, arguments.top)
    names = {name: (direction, width) for direction, name, width in ports}
    for needed in ["scan_in", "scan_out", "scan_en", "test_mode"] + arguments.clocks:
        if needed not in names:
            fail(f"{arguments.top} has no port {needed}")
    chains = names["scan_in"][1]
    if names["scan_out"][1] != chains:
        fail(f"scan_in has {chains} bits and scan_out {names['scan_out'][1]}")

    lines = ["// Scan shift testbench, written for " + arguments.top, "`timescale 1ns/1ps", "",
             "module scan_shift_bench;", ""]
    for direction, name, width in ports:
        bus = f"[{width - 1}:0] " if width > 1 else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} {bus}{name};")
    lines += ["", f"  {arguments.top} dut ("]
    lines.append(",\n".join(f"    .{name}({name})" for _, name, _ in ports))
    lines += ["  );", ""]

    # The pattern comes from a xorshift generator, one word a cycle, so that
    # each chain sees its own bits.
    lines += ["  logic [63:0] state;", f"  logic [{chains - 1}:0] pattern;", "",
              "  task automatic next_pattern();",
              f"    for (int bit_index = 0; bit_index < {chains}; bit_index++) begin",
              "      state = state ^ (state << 13);",
              "      state = state ^ (state >> 7);",
              "      state = state ^ (state << 17);",
              "      pattern[bit_index] = state[31];",
              "    end",
              "  endtask", ""]

    lines += ["  initial begin"]
    for direction, name, width in ports:
        if direction != "input":
            continue
        value = "1'b1" if name in ("scan_en", "test_mode") or name.endswith("rst_n") else "'0"
        lines.append(f"    {name} = {value};")
    lines += ["    state = 64'h9e3779b97f4a7c15;", f"    $display(\"scan: chains {chains}\");"]
    for clock in arguments.clocks:
        lines += [f"    $display(\"scan: shifting on {clock} alone\");",
                  f"    for (int cycle = 0; cycle < {CYCLES}; cycle++) begin",
                  "      next_pattern();",
                  "      scan_in = pattern;",
                  "      #1;",
                  f"      $display(\"S {clock} %0d %b %b\", cycle, scan_in, scan_out);",
                  f"      {clock} = 1'b1;",
                  "      #1;",
                  f"      {clock} = 1'b0;",
                  "    end"]
    lines += ["    $display(\"scan: done\");", "    $finish;", "  end", "", "endmodule", ""]
    with open(arguments.out, "w") as bench:
        bench.write("\n".join(lines))
    print(f"scan: wrote {arguments.out}, {chains} chains, clocks {' '.join(arguments.clocks)}")


def parse_expect(text):
    """Read 'clk:0-87 bus_clk:88-89' into a map of chain to clock."""
    expected = {}
    for item in text.split():
        clock, ranges = item.split(":")
        for part in ranges.split(","):
            low, _, high = part.partition("-")
            for chain in range(int(low), int(high or low) + 1):
                expected[chain] = clock
    return expected


def find_length(inputs, outputs, longest):
    """Return the delay at which the output repeats the input, inverted once a flop.

    Outputs before the delay come from the flops' unknown start and are not read.
    """
    for length in range(1, min(longest, len(inputs) - 64) + 1):
        flip = str(length % 2)
        if all(outputs[cycle] == ("1" if inputs[cycle - length] != flip else "0")
               for cycle in range(length, len(inputs))):
            return length
    return None


def judge(arguments):
    streams = {}
    finished = False
    try:
        log = open(arguments.log)
    except OSError as error:
        fail(f"cannot read {arguments.log}: {error}")
    chains = None
    for line in log:
        if line.startswith("scan: chains"):
            chains = int(line.split()[2])
        if line.startswith("scan: done"):
            finished = True
        parts = line.split()
        if len(parts) != 5 or parts[0] != "S":
            continue
        _, clock, _, scan_in, scan_out = parts
        if re.search(r"[^01]", scan_in):
            fail(f"unknown scan input bits in the log: {line.strip()}")
        streams.setdefault(clock, []).append((scan_in[::-1], scan_out[::-1].lower()))
    if not finished or chains is None:
        fail(f"the simulation in {arguments.log} did not finish")
    for clock, samples in streams.items():
        if any(len(scan_in) != chains or len(scan_out) != chains for scan_in, scan_out in samples):
            fail(f"a line of the log on {clock} does not hold {chains} bits a port")
    if sorted(streams) != sorted(arguments.clocks):
        fail(f"shifts logged for {sorted(streams)}, wanted {sorted(arguments.clocks)}")
    for clock, samples in streams.items():
        if len(samples) != CYCLES:
            fail(f"{len(samples)} cycles logged on {clock}, wanted {CYCLES}")

    expected = parse_expect(arguments.expect)
    if sorted(expected) != list(range(chains)):
        fail(f"the expected clock map names chains {min(expected)} to {max(expected)}, the netlist has {chains}")
    failures = 0
    lengths = {}
    for chain in range(chains):
        found = []
        for clock, samples in streams.items():
            inputs = [scan_in[chain] for scan_in, _ in samples]
            outputs = [scan_out[chain] for _, scan_out in samples]
            length = find_length(inputs, outputs, arguments.longest * 2)
            if length is not None:
                found.append((clock, length))
            elif len(set(outputs)) != 1:
                found.append((clock, None))
        shifted = [(clock, length) for clock, length in found if length is not None]
        broken = [clock for clock, length in found if length is None]
        wanted = expected[chain]
        if len(shifted) == 1 and not broken and shifted[0][0] == wanted and shifted[0][1] <= arguments.longest:
            lengths[chain] = shifted[0]
            continue
        failures += 1
        if not shifted:
            print(f"scan: FAIL chain {chain}: the pattern does not come out (moving on {broken or 'no clock'})")
        elif broken or len(shifted) > 1:
            print(f"scan: FAIL chain {chain}: moves on more than one clock ({shifted}, {broken})")
        elif shifted[0][0] != wanted:
            print(f"scan: FAIL chain {chain}: shifts on {shifted[0][0]}, wanted {wanted}")
        else:
            print(f"scan: FAIL chain {chain}: {shifted[0][1]} flops, over {arguments.longest}")
    by_clock = {}
    for chain, (clock, length) in lengths.items():
        by_clock.setdefault(clock, []).append(length)
    for clock, values in sorted(by_clock.items()):
        print(f"scan: ok   {len(values)} chains on {clock}, {min(values)} to {max(values)} flops, "
              f"{sum(values)} in all, each output the input delayed and inverted once a flop")
    if failures:
        print(f"scan: {failures} of {chains} chains failed")
        sys.exit(1)
    print(f"scan: all {chains} chains passed")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    bench = commands.add_parser("bench")
    bench.add_argument("--top", required=True)
    bench.add_argument("--clocks", nargs="+", required=True)
    bench.add_argument("--out", required=True)
    bench.add_argument("netlists", nargs="+")
    check = commands.add_parser("judge")
    check.add_argument("--log", required=True)
    check.add_argument("--clocks", nargs="+", required=True)
    check.add_argument("--expect", required=True)
    check.add_argument("--longest", type=int, default=500)
    arguments = parser.parse_args()
    if arguments.command == "bench":
        write_bench(arguments)
    else:
        judge(arguments)


if __name__ == "__main__":
    main()
