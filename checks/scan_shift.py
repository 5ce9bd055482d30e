#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import simulation  # noqa: E402

PERIOD_NS = 5.0
CHAIN_LIMIT = 300
LONGEST_SEARCHED = 700
LEAD_IN = 40
ALTERNATING = 100
RANDOM = 200
CYCLES = LEAD_IN + LONGEST_SEARCHED + ALTERNATING + RANDOM + LONGEST_SEARCHED


def fail(message):
    print(f"scan shift: {message}")
    print(f"FAIL scan shift: {message}")
    sys.exit(1)


def is_scan_flop(master):
    return master.startswith("SDF")


def is_buffer(master):
    return master.startswith(("BUF", "HB"))


def is_inverter(master):
    return master.startswith("INV")


# Chains in the netlist, from scan_in to scan_out
class Tracer:

    def __init__(self, modules):
        self.modules = modules
        self.cache = {}

    def loads(self, module):
        table = {}
        for instance in module.instances:
            master = instance.master
            if is_scan_flop(master):
                pins = ["SI"]
            elif is_buffer(master) or is_inverter(master):
                pins = ["A"]
            elif master in self.modules:
                pins = [pin for pin in instance.pins if pin.startswith("scan_in")]
            else:
                continue
            for pin in pins:
                for index, net in enumerate(instance.pins.get(pin, [])):
                    table.setdefault(net, []).append((instance, pin, index))
        for left, right in module.assigns:
            for index, net in enumerate(right):
                table.setdefault(net, []).append(("assign", left, index))
        return table

    # Length and inversions of each chain of a module
    def chains(self, name):
        if name in self.cache:
            return self.cache[name]
        module = self.modules[name]
        loads = self.loads(module)
        outputs = set(module.bits("scan_out")) if "scan_out" in module.directions else set()
        result = []
        for chain, start in enumerate(reversed(module.bits("scan_in"))):
            net = start
            length = 0
            inversions = 0
            seen = set()
            ending = None
            while ending is None:
                if net in outputs:
                    ending = net
                    break
                if net in seen:
                    fail(f"{name}: chain {chain} loops back on net {net}")
                seen.add(net)
                follow = [load for load in loads.get(net, []) if load[0] == "assign"
                          or is_scan_flop(load[0].master) or load[0].master in self.modules
                          or is_buffer(load[0].master) or is_inverter(load[0].master)]
                if len(follow) > 1:
                    follow = self.resolve(follow, loads, outputs)
                if not follow:
                    fail(f"{name}: chain {chain} ends after {length} flops at net {net}, "
                         "which reaches no scan flop or scan output")
                if len(follow) > 1:
                    fail(f"{name}: chain {chain} forks after {length} flops at net {net}")
                load = follow[0]
                if load[0] == "assign":
                    net = load[1][load[2]]
                    continue
                instance, pin, index = load
                master = instance.master
                if is_scan_flop(master):
                    length += 1
                    inversions += 1
                    net = instance.pins.get("QN", [None])[0]
                elif is_buffer(master):
                    net = instance.pins.get("Y", [None])[0]
                elif is_inverter(master):
                    inversions += 1
                    net = instance.pins.get("Y", [None])[0]
                else:
                    inner_input = self.modules[master].bits(pin)[index]
                    inner_chain = next(item for item in self.chains(master) if item["input"] == inner_input)
                    length += inner_chain["length"]
                    inversions += inner_chain["inversions"]
                    out_bits = instance.pins.get("scan_out", [])
                    position = self.modules[master].bits("scan_out").index(inner_chain["output"])
                    net = out_bits[position] if position < len(out_bits) else None
                if net is None:
                    fail(f"{name}: chain {chain} stops at {instance.name}, whose output is not connected")
            result.append({"input": start, "output": ending, "length": length, "inversions": inversions})
        self.cache[name] = result
        return result

    # Loads through which the chain goes on
    def resolve(self, follow, loads, outputs):
        def reaches(load, depth):
            if load[0] == "assign":
                net = load[1][load[2]]
            elif is_scan_flop(load[0].master) or load[0].master in self.modules:
                return True
            else:
                net = load[0].pins.get("Y", [None])[0]
            if net is None or depth > 20:
                return False
            if net in outputs:
                return True
            return any(reaches(next_load, depth + 1) for next_load in loads.get(net, []))

        return [load for load in follow if reaches(load, 0)]

    def flop_count(self, name):
        module = self.modules[name]
        count = 0
        for instance in module.instances:
            if is_scan_flop(instance.master):
                count += 1
            elif instance.master in self.modules:
                count += self.flop_count(instance.master)
        return count


# Walking one, alternating bits, random bits, then ones
def patterns(chains, seed):
    rows = [[0] * chains for _ in range(CYCLES)]
    generator = random.Random(seed)
    for chain in range(chains):
        rows[LEAD_IN + chain % 16][chain] = 1
        start = LEAD_IN + LONGEST_SEARCHED
        for cycle in range(ALTERNATING):
            rows[start + cycle][chain] = (cycle + chain) % 2
        start += ALTERNATING
        for cycle in range(RANDOM):
            rows[start + cycle][chain] = generator.randint(0, 1)
        start += RANDOM
        for cycle in range(start, CYCLES):
            rows[cycle][chain] = 1
    return rows


def is_reset(port):
    return port.endswith("_n") or port.endswith("resetn")


def testbench(module, path, pattern_file):
    inputs = module.ports("input")
    outputs = module.ports("output")
    chains = module.width("scan_in")
    lines = [
        "// Scan shift testbench, written by checks/scan_shift.py",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
    ]
    for port in inputs + outputs:
        width = module.width(port)
        kind = "reg" if port in inputs else "wire"
        span = f"[{width - 1}:0] " if port in module.ranges else ""
        lines.append(f"  {kind} {span}{port};")
    lines += [
        f"  reg [{chains - 1}:0] pattern [0:{CYCLES - 1}];",
        "  integer cycle;",
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{port}({port})" for port in module.port_order),
        "  );",
        "",
        "  // run the clock",
        "  initial begin",
        "    clk = 1'b1;",
        f"    forever #({PERIOD_NS / 2}) clk = ~clk;",
        "  end",
        "",
        "  // hold shift mode and shift the pattern",
        "  initial begin",
        f'    $readmemb("{pattern_file}", pattern);',
    ]
    for port in inputs:
        if port == "clk":
            continue
        if port in ("scan_en", "test_mode") or is_reset(port):
            value = "'1"
        else:
            value = "'0"
        lines.append(f"    {port} = {value};")
    lines += [
        f"    for (cycle = 0; cycle < {CYCLES}; cycle = cycle + 1) begin",
        f"      #({PERIOD_NS * 0.4});",
        '      $display("SHIFT %0d %b", cycle, scan_out);',
        f"      #({PERIOD_NS * 0.2});",
        "      scan_in = pattern[cycle];",
        f"      #({PERIOD_NS * 0.4});",
        "    end",
        '    $display("SHIFT END");',
        "    $finish;",
        "  end",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# Length and polarity that repeat the input
def fit(observed, sent):
    for length in range(1, LONGEST_SEARCHED + 1):
        first = observed[length]
        if first not in "01":
            continue
        polarity = int(first) ^ sent[0]
        if all(observed[cycle] in "01" and int(observed[cycle]) == sent[cycle - length] ^ polarity
               for cycle in range(length, CYCLES)):
            return length, polarity
    return None


def diagnose(observed):
    values = set(observed[LEAD_IN:])
    if values & set("xXzZ"):
        unknown = sum(1 for value in observed[LEAD_IN:] if value in "xXzZ")
        return f"unknown on {unknown} of {CYCLES - LEAD_IN} cycles"
    if len(values) == 1:
        return f"stuck at {values.pop()}"
    return "output follows no delayed copy of the input"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--netlist", required=True, action="append", help="netlist of the level or a partition")
    parser.add_argument("--library", action="append", default=[], help="cell or macro model")
    parser.add_argument("--build", required=True, help="folder for the testbench and the log")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    print(f"scan shift: reading {', '.join(arguments.netlist)}")
    try:
        modules, module = netlist.read_top(arguments.netlist, arguments.library, arguments.top)
    except netlist.NetlistError as error:
        fail(str(error))
    for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in module.directions:
            fail(f"{arguments.top} has no port {port}")

    # Trace the chains in the netlist
    tracer = Tracer(modules)
    structure = tracer.chains(arguments.top)
    flops = tracer.flop_count(arguments.top)
    chains = len(structure)
    on_chains = sum(chain["length"] for chain in structure)
    print(f"scan shift: {chains} chains in the netlist hold {on_chains} of {flops} scan flops")

    # Write the testbench and its file list
    os.makedirs(arguments.build, exist_ok=True)
    pattern_file = os.path.abspath(os.path.join(arguments.build, "pattern.txt"))
    rows = patterns(chains, arguments.seed)
    with open(pattern_file, "w") as handle:
        for row in rows:
            handle.write("".join(str(bit) for bit in reversed(row)) + "\n")
    bench = os.path.abspath(os.path.join(arguments.build, "scan_shift_tb.v"))
    testbench(module, bench, pattern_file)
    file_list = simulation.write_file_list(arguments.build, arguments.library, arguments.netlist + [bench])

    # Run the simulator
    log_path = os.path.join(arguments.build, "simulation.log")
    print(f"scan shift: simulating {CYCLES} shift cycles at {PERIOD_NS} ns, log in {log_path}")
    try:
        text = simulation.run(file_list, log_path, "SHIFT END")
    except simulation.SimulationError as error:
        fail(str(error))

    # Collect each chain's output in each cycle
    observed = [[None] * CYCLES for _ in range(chains)]
    samples = 0
    for line in text:
        if not line.startswith("SHIFT ") or line == "SHIFT END":
            continue
        fields = line.split()
        if len(fields) != 3 or not fields[1].isdigit() or len(fields[2]) != chains:
            fail(f"unparsed line in the simulation log: {line}")
        cycle = int(fields[1])
        for chain in range(chains):
            observed[chain][cycle] = fields[2][chains - 1 - chain]
        samples += 1
    if samples != CYCLES:
        fail(f"{samples} samples of scan_out in the log, {CYCLES} expected")

    # Judge each chain against the structure and the limit
    faults = []
    lengths = []
    print(f"{'chain':>5}  {'netlist':>7}  {'shifted':>7}  {'inverts':>7}  result")
    for chain in range(chains):
        sent = [row[chain] for row in rows]
        expected = structure[chain]
        expected_polarity = expected["inversions"] % 2
        found = fit(observed[chain], sent)
        if found is None:
            verdict = diagnose(observed[chain])
            shifted = "-"
            polarity = "-"
        else:
            length, inverts = found
            lengths.append(length)
            shifted = str(length)
            polarity = "yes" if inverts else "no"
            if length != expected["length"]:
                verdict = f"{'short' if length < expected['length'] else 'long'} against the netlist"
            elif inverts != expected_polarity:
                verdict = "wrong polarity"
            elif length > CHAIN_LIMIT:
                verdict = f"over the limit of {CHAIN_LIMIT}"
            else:
                verdict = "ok"
        if verdict != "ok":
            faults.append(f"chain {chain} {verdict}")
        print(f"{chain:>5}  {expected['length']:>7}  {shifted:>7}  {polarity:>7}  {verdict}")
    if on_chains != flops:
        faults.append(f"{flops - on_chains} scan flops are on no chain")

    longest = max(lengths) if lengths else 0
    summary = f"{arguments.top}, {chains} chains, {sum(lengths)} of {flops} scan flops shifted, longest {longest}"
    if faults:
        print(f"FAIL scan shift: {summary}; {len(faults)} faults: {'; '.join(faults[:8])}")
        sys.exit(1)
    print(f"PASS scan shift: {summary}")


if __name__ == "__main__":
    main()
