#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys

CHAIN_COUNT = 16
CHAIN_LINE = re.compile(r"^chain (\d+) (\w+) scan_in\[(\d+)\] scan_out\[(\d+)\] (\d+)$")
FLOP_LINE = re.compile(r"^  (\S+) (rise|fall) (true|inverted)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")

# Pattern ahead of the pseudo-random part, the same on every chain
RUNS = [0] * 32 + [1] * 32 + [0, 1] * 8
SEED_BASE = 0x1D872B41


class CheckError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_chains(path):
    chains = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# written by flow/scan.tcl"):
        raise CheckError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if match:
            index, domain, scan_in, scan_out, length = match.groups()
            if not (index == scan_in == scan_out):
                raise CheckError(f"{path}:{number}: chain {index} names ports scan_in[{scan_in}] and scan_out[{scan_out}]")
            chains.append({"index": int(index), "domain": domain, "length": int(length), "flops": []})
            continue
        match = FLOP_LINE.match(line)
        if match and chains:
            chains[-1]["flops"].append(match.groups())
            continue
        raise CheckError(f"{path}:{number}: cannot parse '{line}'")

    indices = [chain["index"] for chain in chains]
    if indices != list(range(CHAIN_COUNT)):
        raise CheckError(f"{path}: chains {indices}, expected 0 to {CHAIN_COUNT - 1} in order")
    for chain in chains:
        flops = chain["flops"]
        if len(flops) != chain["length"]:
            raise CheckError(f"chain {chain['index']}: length {chain['length']} in the header line but {len(flops)} flops listed")
        for position, (name, edge, polarity) in enumerate(flops):
            if polarity != ("inverted" if position % 2 else "true"):
                raise CheckError(f"chain {chain['index']}: flop {position} ({name}) is {polarity}, but every QN stage inverts")
    return chains


# Cycles from driving a bit to sampling it at scan_out. Cycle t drives scan_in at t + 0.1, falls at t + 0.5,
# samples at t + 0.8 and rises again at t + 1. A flop captures at the first edge of its own kind after the
# stage before it changed, so a chain led by falling-edge flops shows its bit one cycle sooner.
def latency(edges):
    time = 0.1
    for edge in edges:
        offset = 0.0 if edge == "rise" else 0.5
        time = math.floor(time - offset) + 1 + offset
    return math.ceil(time - 0.8)


def output_polarity(chain):
    # The last flop's state is taken from QN, and scan.tcl inverts once more ahead of an odd chain's output.
    inverted = chain["flops"][-1][2] == "inverted"
    inverted = not inverted
    if chain["length"] % 2:
        inverted = not inverted
    return "inverted" if inverted else "true"


def netlist_scan_flops(path):
    flops = set()
    ports = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and re.match(r"SDF[HL]x\d+_ASAP7_75t_", match.group(1)):
                flops.add(plain(match.group(2)))
            port = re.match(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(scan_in|scan_out)\s*;", line)
            if port:
                ports[port.group(3)] = port.group(2)
    return flops, ports


def prbs(seed, count):
    state = seed & 0x7FFFFFFF or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7FFFFFFF
        bits.append(bit)
    return bits


def prepare(args):
    chains = read_chains(args.chains)
    flops, ports = netlist_scan_flops(args.netlist)
    width = f"[{CHAIN_COUNT - 1}:0]"
    for port in ("scan_in", "scan_out"):
        if ports.get(port) != width:
            raise CheckError(f"{args.netlist}: port {port} is {ports.get(port, 'missing')}, expected {width}")
    listed = {plain(name) for chain in chains for name, _, _ in chain["flops"]}
    if len(listed) != sum(chain["length"] for chain in chains):
        raise CheckError(f"{args.chains}: a flop is listed twice")
    if listed != flops:
        outside = sorted(flops - listed)
        absent = sorted(listed - flops)
        raise CheckError(f"{len(outside)} scan flops of the netlist are in no chain (first {outside[:3]}), "
                         f"{len(absent)} listed flops are not scan flops of the netlist (first {absent[:3]})")

    for chain in chains:
        chain["latency"] = latency([edge for _, edge, _ in chain["flops"]])
        chain["polarity"] = output_polarity(chain)
        chain["falling"] = sum(1 for _, edge, _ in chain["flops"] if edge == "fall")
        del chain["flops"]
    cycles = max(chain["latency"] for chain in chains) + args.margin

    patterns = [RUNS + prbs(SEED_BASE + 7919 * chain["index"], cycles - len(RUNS)) for chain in chains]
    with open(f"{args.out}/stimulus.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[index][cycle]) for index in reversed(range(CHAIN_COUNT))) + "\n")
    with open(f"{args.out}/expected.json", "w") as handle:
        json.dump({"cycles": cycles, "chains": chains}, handle, indent=1)
    with open(f"{args.out}/cycles", "w") as handle:
        handle.write(f"{cycles}\n")
    print(f"scan_shift: {len(chains)} chains, {len(flops)} scan flops, {cycles} shift cycles")


def compare(args):
    with open(args.expected) as handle:
        expected = json.load(handle)
    cycles = expected["cycles"]
    sent = [[] for _ in range(CHAIN_COUNT)]
    seen = [[] for _ in range(CHAIN_COUNT)]
    with open(args.trace) as handle:
        lines = handle.read().splitlines()
    for number, line in enumerate(lines):
        match = re.fullmatch(r"(\d+) ([01]{16}) ([01xzXZ]{16})", line)
        if not match or int(match.group(1)) != number:
            raise CheckError(f"{args.trace}:{number + 1}: cannot parse '{line}'")
        for index in range(CHAIN_COUNT):
            sent[index].append(match.group(2)[CHAIN_COUNT - 1 - index])
            seen[index].append(match.group(3)[CHAIN_COUNT - 1 - index].lower())
    if len(lines) != cycles:
        raise CheckError(f"{args.trace}: {len(lines)} cycles traced, {cycles} expected")

    failed = 0
    for chain in expected["chains"]:
        index = chain["index"]
        delay = chain["latency"]
        flip = chain["polarity"] == "inverted"
        window = range(delay, cycles)
        want = [str(int(sent[index][cycle - delay]) ^ flip) for cycle in window]
        got = [seen[index][cycle] for cycle in window]
        unknown = sum(1 for value in got if value in "xz")
        misses = sum(1 for value, bit in zip(got, want) if value != bit)
        label = (f"chain {index:2d} {chain['domain']:<5s} length {chain['length']:5d} latency {delay:5d} "
                 f"polarity {chain['polarity']:<8s} compared {len(window):4d}")
        if misses == 0:
            print(f"PASS {label}")
            continue
        failed += 1
        print(f"FAIL {label} misses {misses} unknown {unknown} {measure(sent[index], seen[index], cycles)}")

    total = len(expected["chains"])
    print(f"scan_shift: {total - failed} of {total} chains shift their pattern after their full length, {failed} fail")
    return failed == 0


# Delay and polarity at which a failing output does match, if any
def measure(sent, seen, cycles):
    for delay in range(1, cycles - 32):
        for flip in (0, 1):
            if all(seen[cycle] == str(int(sent[cycle - delay]) ^ flip) for cycle in range(delay, cycles)):
                return f"measured latency {delay} {'inverted' if flip else 'true'}"
    return "no latency matches"


def plant(args):
    chains = read_chains(args.chains)
    flops = chains[args.chain]["flops"]
    # The chains are balanced again on every layout, so the cut goes at the middle of the chain, not at a fixed flop.
    position = len(flops) // 2
    skipped, kept = plain(flops[position - 1][0]), plain(flops[position][0])
    with open(args.netlist) as handle:
        text = handle.read()
    blocks = {}
    for match in re.finditer(r"^\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        name = plain(match.group(1))
        if name in (skipped, kept):
            blocks[name] = match
    if len(blocks) != 2:
        raise CheckError(f"{args.netlist}: flops {skipped} and {kept} not both found")
    source = re.search(r"\.SI\((.*?)\)\s*(,|$)", blocks[skipped].group(2), re.S)
    target = re.search(r"\.SI\((.*?)\)\s*(,|$)", blocks[kept].group(2), re.S)
    if not source or not target:
        raise CheckError("SI pin not found in the netlist")
    start = blocks[kept].start(2) + target.start(1)
    end = blocks[kept].start(2) + target.end(1)
    with open(args.out, "w") as handle:
        handle.write(text[:start] + source.group(1) + text[end:])
    print(f"scan_shift: {args.out} has chain {args.chain} bypass {skipped}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--margin", type=int, default=160)
    command = commands.add_parser("compare")
    command.add_argument("--expected", required=True)
    command.add_argument("--trace", required=True)
    command = commands.add_parser("plant")
    command.add_argument("--chains", required=True)
    command.add_argument("--netlist", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--chain", type=int, required=True)
    args = parser.parse_args()

    try:
        if args.command == "prepare":
            prepare(args)
        elif args.command == "compare":
            if not compare(args):
                sys.exit(1)
        else:
            plant(args)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
