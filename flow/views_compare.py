#!/usr/bin/env python3
import argparse
import re
import sys


def read_slack(path):
    slack = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            port, direction, setup, hold = line.split()
            slack[port] = {"direction": direction, "setup": None if setup == "-" else float(setup),
                           "hold": None if hold == "-" else float(hold)}
    if not slack:
        raise SystemExit(f"views_compare: {path} holds no ports")
    return slack


def interface(port):
    return re.sub(r"\[\d+\]$", "", port)


def differences(corner, model_path, block_path, held, tolerance, skip, output_hold):
    model = read_slack(model_path)
    block = read_slack(block_path)
    if set(model) != set(block):
        return [], [f"FAIL {corner} port lists differ: model only {sorted(set(model) - set(block))[:5]}, "
                    f"block only {sorted(set(block) - set(model))[:5]}"]
    failures = []
    groups = {}
    for port in sorted(model):
        for side in ("setup", "hold"):
            checked = held and not (skip and re.search(skip, port))
            if side == "hold" and model[port]["direction"] == "out" and not output_hold:
                checked = False
            ours, theirs = model[port][side], block[port][side]
            if ours is None and theirs is None:
                continue
            if ours is None or theirs is None:
                if checked:
                    failures.append(f"FAIL {corner} {port} {side} timed in one view only (model {ours}, block {theirs})")
                continue
            difference = ours - theirs
            key = (interface(port), side)
            count, worst, worst_port = groups.get(key, (0, 0.0, port))
            if abs(difference) >= abs(worst):
                worst, worst_port = difference, port
            groups[key] = (count + 1, worst, worst_port)
            if checked and abs(difference) > tolerance:
                failures.append(f"FAIL {corner} {port} {side} model {ours:.1f} ps, block {theirs:.1f} ps, "
                                f"difference {difference:+.1f} ps")
    summary = [f"{corner:5} {name:12} {side:5} {count:4} {worst:+8.1f} {worst_port}"
               for (name, side), (count, worst, worst_port) in sorted(groups.items())]
    return summary, failures


def compare(args):
    lines = ["# corner, interface, check, ports, largest model-minus-block slack difference (ps), its port", ""]
    failures = []
    for title, entries, held in ((f"held to {args.tolerance:g} ps, derates off", args.check, True),
                                 ("recorded, with the hand-off SDC's derates", args.record, False)):
        if not entries:
            continue
        lines.append(f"# {title}")
        for entry in entries:
            summary, found = differences(*entry.split(":"), held, args.tolerance, args.skip, args.output_hold)
            lines += summary
            failures += found
        lines.append("")
    if args.skip:
        lines.append(f"# ports matching {args.skip} are recorded and not held to the tolerance")
    if not args.output_hold:
        lines.append("# hold at outputs is recorded and not held to the tolerance")
    lines += failures

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("FAIL")))
    for failure in failures[:40]:
        print(failure)
    if len(failures) > 40:
        print(f"... {len(failures) - 40} more in {args.out}")
    if failures:
        print(f"views_compare: {len(failures)} differences above {args.tolerance:g} ps")
        sys.exit(1)
    print(f"views_compare: model and block agree within {args.tolerance:g} ps on every port held to it")


# Adds a margin to both setup constraints of one input pin.
def plant(args):
    with open(args.source) as handle:
        text = handle.read()
    start = text.find(f'pin("{args.port}")')
    if start < 0:
        raise SystemExit(f"views_compare: no pin {args.port} in {args.source}")
    setup = text.find("timing_type : setup_", start)
    end = text.find("\n      }\n", setup)
    if setup < 0 or end < 0:
        raise SystemExit(f"views_compare: no setup arc on {args.port}")
    arc = re.sub(r'values\("(-?[\d.]+)"\)', lambda match: f'values("{float(match[1]) + args.setup:.5f}")',
                 text[setup:end])
    with open(args.out, "w") as handle:
        handle.write(text[:setup] + arc + text[end:])
    print(f"views_compare: setup of {args.port} raised by {args.setup} ps in {args.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    compare_parser = commands.add_parser("compare")
    compare_parser.add_argument("--tolerance", type=float, required=True)
    compare_parser.add_argument("--out", required=True)
    compare_parser.add_argument("--check", action="append", default=[], help="CORNER:MODEL_TABLE:BLOCK_TABLE")
    compare_parser.add_argument("--record", action="append", default=[], help="CORNER:MODEL_TABLE:BLOCK_TABLE")
    compare_parser.add_argument("--skip", help="ports recorded and not held to the tolerance")
    compare_parser.add_argument("--output-hold", action="store_true", help="hold output hold to the tolerance too")
    plant_parser = commands.add_parser("plant")
    plant_parser.add_argument("--port", required=True)
    plant_parser.add_argument("--setup", type=float, required=True)
    plant_parser.add_argument("source")
    plant_parser.add_argument("out")
    args = parser.parse_args()
    compare(args) if args.command == "compare" else plant(args)


if __name__ == "__main__":
    main()
