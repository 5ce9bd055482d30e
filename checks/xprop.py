#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import fnmatch
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import simulation  # noqa: E402

CONTROL_PATTERNS = ["*valid", "*ready", "*reset", "*phase"]


def fail(message):
    print(f"four-state reset: {message}")
    print(f"FAIL four-state reset: {message}")
    sys.exit(1)


def testbench(module, path, period_ns, resets, idle_cycles, watched):
    inputs = module.ports("input")
    outputs = module.ports("output")
    total = max(resets.values()) + idle_cycles
    lines = [
        "// Four-state reset testbench, written by checks/xprop.py",
        "`timescale 1ns/1ps",
        "module xprop_tb;",
    ]
    for port in inputs + outputs:
        kind = "reg" if port in inputs else "wire"
        span = f"[{module.width(port) - 1}:0] " if port in module.ranges else ""
        lines.append(f"  {kind} {span}{port};")
    lines += [
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{port}({port})" for port in module.port_order),
        "  );",
        "",
        "  // run the clock",
        "  initial begin",
        "    clk = 1'b1;",
        f"    forever #({period_ns / 2}) clk = ~clk;",
        "  end",
        "",
        "  // assert both resets from power-up, release them, then idle",
        "  initial begin",
    ]
    for port in inputs:
        if port == "clk":
            continue
        value = "1'b0" if port in resets else "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {total}; cycle = cycle + 1) begin",
        f"      #({period_ns * 0.2});",
    ]
    for port, length in resets.items():
        lines.append(f"      if (cycle == {length}) {port} = 1'b1;")
    lines += [
        f"      #({period_ns * 0.55});",
        '      $display("STATE %0d ' + " ".join("%b" for _ in watched) + '", cycle, '
        + ", ".join(watched) + ");",
        f"      #({period_ns * 0.25});",
        "    end",
        '    $display("STATE END");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return total


def main():
    parser = argparse.ArgumentParser(description="Reset a netlist from unknown state and look for unknown control outputs")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, action="append", help="netlist of the level or a partition")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model")
    parser.add_argument("--reset", action="append", required=True,
                        help="active-low reset and its length in clk cycles, as PORT:CYCLES")
    parser.add_argument("--control", action="append", default=[], help="pattern of the control outputs")
    parser.add_argument("--idle", type=int, default=400, help="cycles after the later release")
    parser.add_argument("--period", type=float, default=0.98, help="clk period in ns")
    parser.add_argument("--build", required=True, help="folder for the testbench and the log")
    arguments = parser.parse_args()

    print(f"four-state reset: reading {', '.join(arguments.netlist)}")
    try:
        modules, module = netlist.read_top(arguments.netlist, arguments.library, arguments.top)
    except netlist.NetlistError as error:
        fail(str(error))

    # Take the resets and the outputs to watch
    resets = {}
    for item in arguments.reset:
        port, _, length = item.partition(":")
        if module.directions.get(port) != "input" or not length.isdigit():
            fail(f"reset {item} is not an input of {arguments.top} with a length in cycles")
        resets[port] = int(length)
    if "clk" not in module.directions:
        fail(f"{arguments.top} has no clk input")
    patterns = arguments.control or CONTROL_PATTERNS
    watched = [port for port in module.ports("output")
               if module.width(port) == 1 and any(fnmatch.fnmatch(port, pattern) for pattern in patterns)]
    if not watched:
        fail(f"no output of {arguments.top} matches {' '.join(patterns)}")
    release = max(resets.values())
    print(f"four-state reset: {', '.join(f'{port} low for {length} cycles' for port, length in resets.items())}, "
          f"then {arguments.idle} idle cycles at {arguments.period} ns")
    print(f"four-state reset: watching {len(watched)} control outputs: {' '.join(watched)}")

    # Write the testbench and run it
    os.makedirs(arguments.build, exist_ok=True)
    bench = os.path.abspath(os.path.join(arguments.build, "xprop_tb.v"))
    total = testbench(module, bench, arguments.period, resets, arguments.idle, watched)
    file_list = simulation.write_file_list(arguments.build, arguments.library, arguments.netlist + [bench])
    log_path = os.path.join(arguments.build, "simulation.log")
    print(f"four-state reset: simulating {total} cycles, log in {log_path}")
    try:
        lines = simulation.run(file_list, log_path, "STATE END")
    except simulation.SimulationError as error:
        fail(str(error))

    # Read each output in each cycle
    values = {}
    for line in lines:
        if not line.startswith("STATE ") or line == "STATE END":
            continue
        fields = line.split()
        if len(fields) != len(watched) + 2 or not fields[1].isdigit():
            fail(f"unparsed line in the simulation log: {line}")
        values[int(fields[1])] = fields[2:]
    if sorted(values) != list(range(total)):
        fail(f"{len(values)} samples in the log, {total} expected")

    # Judge every cycle from the later release on
    unknown = {}
    known_from = {}
    for index, port in enumerate(watched):
        for cycle in range(total):
            value = values[cycle][index]
            if value in ("0", "1"):
                known_from.setdefault(port, cycle)
            if cycle >= release and value not in ("0", "1"):
                unknown.setdefault(port, []).append(cycle)
    print(f"{'output':<16}  {'known from':>10}  {'at the end':>10}  {'unknown after release':>21}")
    for index, port in enumerate(watched):
        start = known_from.get(port, "never")
        cycles = unknown.get(port, [])
        text = f"{len(cycles)} cycles, first {cycles[0]}" if cycles else "none"
        print(f"{port:<16}  {start!s:>10}  {values[total - 1][index]:>10}  {text:>21}")

    summary = (f"{arguments.top}, {len(watched)} control outputs over {total - release} cycles after the release "
               f"in cycle {release}")
    if unknown:
        print(f"FAIL four-state reset: {summary}; unknown: {' '.join(sorted(unknown))}")
        sys.exit(1)
    print(f"PASS four-state reset: {summary}, none unknown")


if __name__ == "__main__":
    main()
