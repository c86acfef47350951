#!/usr/bin/env python3

import re
import sys

HEADER = re.compile(r"chain (\d+) length (\d+) from scan_in\[(\d+)\] to scan_out\[(\d+)\]$")
MEMBER = re.compile(r"  (\S+)( \(lockup latch\))?$")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\w+) \(", re.M)
SCAN_PORT = re.compile(r"^ input \[(\d+):0\] scan_in;", re.M)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def fail(message):
    print(f"FAIL chain file: {message}")
    sys.exit(1)


def read_chains(path):
    chains = []
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            header = HEADER.match(line)
            member = MEMBER.match(line)
            if header:
                index, length, first, last = map(int, header.groups())
                if not index == first == last == len(chains):
                    fail(f"line {number}: chain {index} is out of order")
                chains.append({"length": length, "members": []})
            elif member and chains:
                name = member.group(1).replace("\\[", "[").replace("\\]", "]")
                chains[-1]["members"].append((name, member.group(2) is not None))
            else:
                fail(f"line {number} not understood: {line!r}")
    return chains


def verilog_name(name):
    return name if SIMPLE_NAME.match(name) else f"\\{name} "


def main():
    chain_path, netlist_path, out_path = sys.argv[1:4]
    chains = read_chains(chain_path)

    with open(netlist_path) as netlist:
        text = netlist.read()
    masters = {}
    for master, name in INSTANCE.findall(text):
        masters[name.strip().lstrip("\\")] = master
    port = SCAN_PORT.search(text)
    if not port:
        fail(f"{netlist_path} has no scan_in bus")
    if len(chains) != int(port.group(1)) + 1:
        fail(f"{len(chains)} chains for {int(port.group(1)) + 1} scan_in ports")

    loads = []
    samples = []
    problems = []
    chained = set()
    lengths = []
    for index, chain in enumerate(chains):
        position = 0
        inverted = 0
        for name, latch in chain["members"]:
            master = masters.get(name)
            if master is None:
                problems.append(f"chain {index}: {name} is not in the netlist")
                continue
            chained.add(name)

            # SDFH has only QN, so every flop inverts, and a lockup latch passes its input within the cycle
            if latch and re.match(r"DLLx\d", master):
                continue
            if latch or not re.match(r"SDFHx\d", master):
                problems.append(f"chain {index}: {name} is a {master}")
                continue
            position += 1
            inverted ^= 1
            flop = len(samples)
            loads.append(f'  flop_chain[{flop}] = {index};')
            loads.append(f'  flop_position[{flop}] = {position};')
            loads.append(f"  flop_flipped[{flop}] = 1'b{inverted};")
            loads.append(f'  flop_name[{flop}] = "{name}";')
            samples.append(f"  flop_value[{flop}] = dut.{verilog_name(name)}.QN;")
        if position != chain["length"]:
            problems.append(f"chain {index}: {position} flops listed, header says {chain['length']}")
        lengths.append(position)
        loads.append(f"  length[{index}] = {position};")
        loads.append(f"  inverted[{index}] = 1'b{inverted};")

    unchained = [name for name, master in masters.items() if re.match(r"SDFHx\d", master) and name not in chained]
    if unchained:
        problems.append(f"{len(unchained)} scan flops in no chain, first {unchained[0]}")
    if problems:
        for problem in problems:
            print(f"FAIL chain file: {problem}")
        sys.exit(1)

    lines = [
        f"localparam int Chains = {len(chains)};",
        f"localparam int MaxLength = {max(lengths)};",
        f"localparam int Flops = {len(samples)};",
        "",
        "int length [Chains];",
        "logic inverted [Chains];",
        "int flop_chain [Flops];",
        "int flop_position [Flops];",
        "logic flop_flipped [Flops];",
        "string flop_name [Flops];",
        "logic flop_value [Flops];",
        "",
        "task automatic load_chains;",
        *loads,
        "endtask",
        "",
        "task automatic sample_flops;",
        *samples,
        "endtask",
    ]
    with open(out_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{len(chains)} chains, {len(samples)} flops, longest {max(lengths)}")


main()
