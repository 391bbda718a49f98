#!/usr/bin/env python3
# ============================================================================
# wrap.py
# Writes the proof wrapper of one module
# ============================================================================
import argparse
import json
import subprocess
import sys
import tempfile

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["miter", "unknown", "single"])
parser.add_argument("--top", required=True)
parser.add_argument("--files", required=True, nargs="+")
parser.add_argument("--param", action="append", default=[])
parser.add_argument("--props", required=True)
parser.add_argument("--exempt", default="", help="outputs that the properties check themselves")
parser.add_argument("--unknown", default="", help="inputs whose unknown mask the properties drive")
parser.add_argument("--separate", default="", help="inputs that the mutant takes from inputs of its own")
parser.add_argument("--out", required=True)
parser.add_argument("--registers", action="store_true",
                    help="also check every register, apart from those on a \"// own PATH\" line of the properties")
parser.add_argument("--exposed", help="file for the module that exposes the observed signals (unknown mode)")
args = parser.parse_args()

# Internal signals that the properties check, one "// observe NAME PATH" line each
# and "// when CONDITION REGISTER..." for registers checked only while CONDITION is 1
observed = []
own = set()
qualified = []
for line in open(args.props):
    words = line.split()
    if words[:2] == ["//", "observe"]:
        if len(words) != 4:
            sys.exit(f"wrap.py: bad observe line: {line.strip()}")
        observed.append((words[2], words[3]))
    elif words[:2] == ["//", "own"]:
        own.update(words[2:])
    elif words[:2] == ["//", "when"]:
        if len(words) < 4:
            sys.exit(f"wrap.py: bad when line: {line.strip()}")
        qualified.append((words[2], words[3:]))
        own.update(words[3:])

# Ports and internal widths as elaborated by the front end of the proofs
with tempfile.NamedTemporaryFile(suffix=".json") as design_json:
    params = " ".join(f"-G {p}" for p in args.param)
    script = (f"read_slang --top {args.top} {params} --single-unit --ignore-timing {' '.join(args.files)}; "
              f"hierarchy -top {args.top}; proc; flatten; write_json {design_json.name}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"wrap.py: yosys failed on {args.top}\n{result.stdout}{result.stderr}")
    design = json.load(open(design_json.name))["modules"][args.top]
    ports = design["ports"]
    nets = design["netnames"]

def path_width(path):
    if path in nets:
        return len(nets[path]["bits"])
    base, _, index = path.rpartition("[")
    if base in nets and index.rstrip("]").isdigit():
        return 1
    sys.exit(f"wrap.py: {args.top} has no signal {path}")


for name, path in observed:
    path_width(path)
for path in own:
    if path not in nets:
        sys.exit(f"wrap.py: {args.top} has no register {path}")

# Every register by one public name of its output
registers = []
if args.registers:
    names_of_bit = {}
    for name, net in nets.items():
        if "$" not in name and name not in ports:
            for bit in net["bits"]:
                names_of_bit.setdefault(bit, []).append(name)
    for cell in design["cells"].values():
        if cell["type"] in ("$dff", "$adff", "$sdff", "$dffe", "$sdffe", "$sdffce", "$adffe", "$aldff"):
            for bit in cell["connections"]["Q"]:
                candidates = sorted(names_of_bit.get(bit, []), key=lambda n: (n.count("."), len(n)))
                if not candidates:
                    continue
                if not any(c in own for c in names_of_bit[bit]) and candidates[0] not in registers:
                    registers.append(candidates[0])
    registers.sort()
    for number, path in enumerate(registers):
        observed.append((f"register_{number}", path))

conditions = []
for number, (condition, paths) in enumerate(qualified):
    observed.append((f"condition_{number}", condition))
    names = []
    for path in paths:
        observed.append((f"held_{number}_{len(names)}", path))
        names.append(f"held_{number}_{len(names)}")
    conditions.append((condition, paths, f"condition_{number}", names))

exempt = set(filter(None, args.exempt.split(",")))
unknown = set(filter(None, args.unknown.split(",")))
separate = set(filter(None, args.separate.split(",")))
for names, direction in ((exempt, "output"), (unknown, "input"), (separate, "input")):
    for name in names:
        if name not in ports or ports[name]["direction"] != direction:
            sys.exit(f"wrap.py: {args.top} has no {direction} {name}")


def width(name):
    bits = len(ports[name]["bits"]) if name in ports else path_width(dict(observed)[name])
    return f"[{bits - 1}:0] " if bits > 1 else ""


inputs = [n for n, p in ports.items() if p["direction"] == "input"]
outputs = [n for n, p in ports.items() if p["direction"] == "output"]
parameters = ""
if args.param:
    parameters = "#(" + ", ".join(".{}({})".format(*p.split("=", 1)) for p in args.param) + ") "

lines = [f"// Generated by tests/mutants/wrap.py ({args.mode} of {args.top})", ""]

# ============================================================================
# Original and mutant side by side, inputs shared
# ============================================================================
if args.mode == "miter":
    lines.append("module miter (")
    lines.append(",\n".join([f"  input  logic {width(n)}{n}" for n in inputs]
                            + [f"  input  logic {width(n)}gate_{n}" for n in inputs if n in separate]))
    lines.append(");")
    lines.append("")
    for name in outputs:
        lines.append(f"  logic {width(name)}gold_{name};")
        lines.append(f"  logic {width(name)}gate_{name};")
    lines.append("")
    for design, module in (("gold", args.top), ("gate", "mutant_" + args.top)):
        connections = [f"    .{n}({design}_{n})" if design == "gate" and n in separate else f"    .{n}({n})"
                       for n in inputs] + [f"    .{n}({design}_{n})" for n in outputs]
        lines.append(f"  {module} {parameters}u_{design} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    compare = "gold_{0} == gate_{0}"
    lines.append("  always @* begin")
    for path in registers:
        lines.append(f"    assert (u_gold.{path} == u_gate.{path});")
    for condition, paths, _, _ in conditions:
        for path in paths:
            lines.append(f"    if (u_gold.{condition}) assert (u_gold.{path} == u_gate.{path});")
    lines.append("  end")
    lines.append("")

# ============================================================================
# The design alone, for properties of its own
# ============================================================================
elif args.mode == "single":
    lines.append("module single (")
    lines.append(",\n".join(f"  input  logic {width(n)}{n}" for n in inputs))
    lines.append(");")
    lines.append("")
    for name in outputs:
        lines.append(f"  logic {width(name)}{name};")
    lines.append("")
    lines.append(f"  {args.top} {parameters}u_design (.*);")
    lines.append("")
    outputs = []

# ============================================================================
# One merged design whose ports carry a value and an unknown mask
# ============================================================================
else:
    lines.append("module exposed (")
    lines.append(",\n".join([f"  input  logic {width(n)}{n}" for n in inputs]
                            + [f"  output logic {width(n)}{n}" for n in outputs]
                            + [f"  output logic {width(n)}{n}" for n, _ in observed]))
    lines.append(");")
    lines.append("")
    lines.append(f"  {args.top} {parameters}u_merged (.*);")
    if observed:
        lines.append("")
    for name, path in observed:
        lines.append(f"  assign {name} = u_merged.{path};")
    lines.append("")
    lines.append("endmodule")
    if not args.exposed:
        sys.exit("wrap.py: unknown mode needs --exposed")
    with open(args.exposed, "w") as out:
        out.write("\n".join(lines) + "\n")
    lines = lines[:2]
    inputs = [n for n in inputs if n != "clk"]
    outputs = outputs + [n for n, _ in observed]
    exempt |= {n for n, _ in observed if not n.startswith("register_")}
    lines.append("module checker_top (")
    lines.append(",\n".join(["  input clk"] + [f"  input {width(n)}{n}" for n in inputs]))
    lines.append(");")
    lines.append("")
    for name in inputs:
        lines.append(f"  wire {width(name)}{name}_unknown;")
    for name in inputs:
        if name not in unknown:
            lines.append(f"  assign {name}_unknown = 0;")
    for name in outputs:
        lines.append(f"  wire {width(name)}{name};")
        lines.append(f"  wire {width(name)}{name}_unknown;")
    lines.append("")
    connections = []
    for name in inputs + outputs:
        connections.append(f"    .{name}_d({name})")
        connections.append(f"    .{name}_x({name}_unknown)")
    lines.append("  exposed u_exposed (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  always @* begin")
    for _, _, condition, names in conditions:
        for name in names:
            lines.append(f"    if ({condition}) assert ({name}_unknown == 0);")
    lines.append("  end")
    lines.append("")
    compare = "{0}_unknown == 0"

lines.append(f'  `include "{args.props}"')
lines.append("")
if outputs:
    lines.append("  always @* begin")
    for name in outputs:
        if name not in exempt:
            lines.append(f"    {name}_checked: assert ({compare.format(name)});")
    lines.append("  end")
    lines.append("")
lines.append("endmodule")

with open(args.out, "w") as out:
    out.write("\n".join(lines) + "\n")
