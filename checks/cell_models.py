#!/usr/bin/env python3
import argparse
import gzip
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
MODULE = re.compile(r"^\s*module\s+(\w+)")

# The ICG latch is open while CLK is low and takes ENA or SE.
CLOCK_GATE_TABLE = "L L L : - : L , L L H : - : H , L H L : - : H , L H H : - : H , H - - : - : N"


def fail(message):
    print(f"cell_models: {message}", file=sys.stderr)
    sys.exit(1)


# The flow's slow-corner files, which hold every Vt flavour that placement may pick
def slow_corner():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set")
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [
            f"{lib_dir}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"{lib_dir}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
        ]
    return files


def used_masters(netlist_path, skip):
    masters = set()
    with open(netlist_path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                masters.add(match.group(1))
            module = MODULE.match(line)
            if module:
                skip.add(module.group(1))
    return masters - skip


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        group = None
        pending = ""
        with open_text(path) as handle:
            for raw in handle:
                line = pending + raw.rstrip("\n")
                if line.endswith("\\"):
                    pending = line[:-1] + " "
                    continue
                pending = ""
                text = line.strip()
                if depth == 1:
                    match = re.match(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text)
                    if match and match.group(1) in wanted:
                        cell = {"name": match.group(1), "pins": {}, "order": []}
                        cells[cell["name"]] = cell
                elif depth == 2 and cell is not None:
                    match = re.match(r"(pin|ff|latch|statetable)\s*\(([^)]*)\)", text)
                    if match:
                        group = {"kind": match.group(1), "args": match.group(2), "attrs": {}}
                        if group["kind"] == "pin":
                            name = match.group(2).strip().strip('"')
                            cell["pins"][name] = group["attrs"]
                            cell["order"].append(name)
                        else:
                            if group["kind"] in cell:
                                fail(f"{cell['name']} has two {group['kind']} groups")
                            cell[group["kind"]] = group
                        table = re.search(r"table\s*:\s*\"([^\"]*)\"", text)
                        if table:
                            group["attrs"]["table"] = table.group(1)
                if depth == 3 and group is not None:
                    match = re.match(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]+)\s*;", text)
                    if match:
                        group["attrs"][match.group(1)] = match.group(2).strip().strip('"')
                depth += text.count("{") - text.count("}")
                if depth <= 2:
                    group = None
                if depth <= 1:
                    cell = None
                if depth < 0:
                    fail(f"unbalanced braces in {path}")
    return cells


def expression(text, cell):
    tokens = re.findall(r"\w+|[!*+^&|()']|\S", text)
    out = []
    previous_operand = False
    for token in tokens:
        operand_start = re.fullmatch(r"\w+", token) or token in ("(", "!")
        if previous_operand and operand_start:
            out.append("&")
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token in ("^", "&", "|", "(", ")"):
            out.append(token)
        elif re.fullmatch(r"[01]", token):
            out.append(f"1'b{token}")
        elif re.fullmatch(r"\w+", token):
            out.append(token)
        else:
            fail(f"{cell}: cannot translate '{token}' in \"{text}\"")
        previous_operand = bool(re.fullmatch(r"\w+", token)) or token == ")"
    return " ".join(out)


# The platform's own Verilog models cover RVT only and build their flops from UDPs, which race against a
# zero-delay clock tree. These flops and latches update with nonblocking assignments instead.
def model(cell):
    name = cell["name"]
    inputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "input"]
    outputs = [pin for pin in cell["order"] if cell["pins"][pin].get("direction") == "output"]
    if not outputs:
        fail(f"{name} has no output pin")
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {pin};" for pin in outputs]
    if inputs:
        lines.append(f"  input {', '.join(inputs)};")

    if "ff" in cell:
        state, state_bar = [part.strip() for part in cell["ff"]["args"].split(",")]
        attrs = cell["ff"]["attrs"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  wire clock = {expression(attrs['clocked_on'], name)};")
        lines.append(f"  wire next = {expression(attrs['next_state'], name)};")
        if "clear" in attrs or "preset" in attrs:
            lines.append(f"  wire clear = {expression(attrs.get('clear', '0'), name)};")
            lines.append(f"  wire preset = {expression(attrs.get('preset', '0'), name)};")
            lines.append("  always @(posedge clock or posedge clear or posedge preset)")
            lines.append(f"    if (clear) {state} <= 1'b0;")
            lines.append(f"    else if (preset) {state} <= 1'b1;")
            lines.append(f"    else {state} <= next;")
        else:
            lines.append(f"  always @(posedge clock) {state} <= next;")
    elif "latch" in cell:
        state, state_bar = [part.strip() for part in cell["latch"]["args"].split(",")]
        attrs = cell["latch"]["attrs"]
        lines.append(f"  reg {state};")
        lines.append(f"  wire {state_bar} = ~{state};")
        lines.append(f"  wire enable = {expression(attrs['enable'], name)};")
        lines.append(f"  wire data = {expression(attrs['data_in'], name)};")
        lines.append(f"  always @(enable or data) if (enable) {state} <= data;")
    elif "statetable" in cell:
        table = " ".join(cell["statetable"]["attrs"].get("table", "").replace(",", " , ").split())
        header = " ".join(cell["statetable"]["args"].replace('"', " ").replace(",", " ").split())
        if header != "CLK ENA SE IQ" or table != " ".join(CLOCK_GATE_TABLE.split()):
            fail(f"{name}: statetable ({header}) is not the clock-gate latch that this script knows")
        lines.append("  reg IQ;")
        lines.append("  always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE;")

    for pin in outputs:
        attrs = cell["pins"][pin]
        function = attrs.get("function", attrs.get("state_function"))
        if function is None:
            fail(f"{name}.{pin} has no function")
        lines.append(f"  assign {pin} = {expression(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macros", default="", help="comma-separated masters with their own models")
    parser.add_argument("--output", required=True)
    parser.add_argument("liberty", nargs="*", help="Liberty files, by default the flow's slow corner")
    args = parser.parse_args()
    liberty = args.liberty or slow_corner()

    masters = used_masters(args.netlist, set(filter(None, args.macros.split(","))))
    if not masters:
        fail(f"no cell instances found in {args.netlist}")
    physical = {master for master in masters if PHYSICAL_ONLY.match(master)}
    cells = read_cells(liberty, masters - physical)
    missing = sorted(masters - physical - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing)}")

    with open(args.output, "w") as handle:
        handle.write(f"// Written by checks/cell_models.py from the Liberty functions for {args.netlist}\n")
        for master in sorted(physical):
            handle.write(f"module {master} ();\nendmodule\n")
        for master in sorted(cells):
            handle.write(model(cells[master]) + "\n")
    print(f"cell_models: {len(cells)} cells and {len(physical)} physical-only cells to {args.output}")


if __name__ == "__main__":
    main()
