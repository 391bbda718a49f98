#!/usr/bin/env python3
"""rc_fit.py : wire resistance and capacitance a um by layer, from a routed
database's extraction.

Reads the net list of rc_fit.tcl (pin count and wire length by layer) and the
SPEF extracted from the same database, and prints, for each layer, the median
resistance and capacitance a um of the nets that run at least 80% of their
length on it, beside the kit's table (setRC.tcl), and the fitted table in the
form of set_layer_rc's arguments. No stage reads it: global route times clock
and signal nets on one table, and the two differ (runs/top_route_8.rst).

Usage: rc_fit.py NETS SPEF SETRC
"""
import re
import statistics
import sys

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
SHARE = 0.8
MIN_NETS = 20


def plain(name):
    """A net name without the escapes that the database and SPEF differ in."""
    return name.replace("\\", "")


def read_spef(path):
    text = open(path).read()
    units = dict(re.findall(r"^\*(C_UNIT|R_UNIT) (\S+ \S+)", text, re.M))
    if units.get("C_UNIT") != "1 PF" or units.get("R_UNIT") != "1 OHM":
        sys.exit(f"rc_fit: {path}: units {units}, expected 1 PF and 1 OHM")
    names = {}
    head = re.search(r"\*NAME_MAP\n(.*?)\n\*(?:PORTS|D_NET)", text, re.S)
    if head:
        for line in head.group(1).splitlines():
            fields = line.split()
            if len(fields) == 2:
                names[plain(fields[1])] = fields[0]
    nets = {}
    for match in re.finditer(r"^\*D_NET (\S+) (\S+)\n(.*?)^\*END", text, re.S | re.M):
        body = match.group(3)
        resistance = 0.0
        if "*RES" in body:
            for line in body.split("*RES", 1)[1].splitlines()[1:]:
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
                elif fields:
                    sys.exit(f"rc_fit: {path}: unparsed resistor line: {line}")
        nets[match.group(1)] = (float(match.group(2)) * 1000.0, resistance)
    if not nets:
        sys.exit(f"rc_fit: {path}: no D_NET")
    return names, nets


def read_setrc(path):
    table = {}
    for layer, r, c in re.findall(r"set_layer_rc -layer (M\d) -resistance (\S+) -capacitance (\S+)", open(path).read()):
        table[layer] = (float(r) * 1000.0, float(c))
    missing = [layer for layer in LAYERS if layer not in table]
    if missing:
        sys.exit(f"rc_fit: {path}: no entry for {missing}")
    return table


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    nets_file, spef_file, setrc_file = sys.argv[1:]
    names, extracted = read_spef(spef_file)
    table = read_setrc(setrc_file)
    per_layer = {layer: ([], []) for layer in LAYERS}
    matched = 0
    for line in open(nets_file):
        fields = line.split()
        if len(fields) < 4 or len(fields) % 2:
            sys.exit(f"rc_fit: {nets_file}: unparsed line: {line.strip()}")
        name = fields[0]
        lengths = {layer: int(value) / 1000.0 for layer, value in zip(fields[2::2], fields[3::2])}
        key = names.get(plain(name), name)
        if key not in extracted:
            sys.exit(f"rc_fit: net {name} is not in {spef_file}")
        matched += 1
        cap_ff, res_ohm = extracted[key]
        total = sum(lengths.values())
        for layer in LAYERS:
            if lengths.get(layer, 0.0) >= SHARE * total:
                per_layer[layer][0].append(res_ohm / total)
                per_layer[layer][1].append(cap_ff / total)
    print(f"rc_fit: {matched} nets of {nets_file} matched in {spef_file}")
    print("layer  nets  R ohm/um (table)  C fF/um (table)")
    fitted = []
    for layer in LAYERS:
        res, cap = per_layer[layer]
        if len(res) < MIN_NETS:
            print(f"{layer}  {len(res):5d}  too few nets, the table's values stand")
            fitted.append(f"{layer} {{{table[layer][0] / 1000.0:.5f} {table[layer][1]:.4f}}}")
            continue
        r, c = statistics.median(res), statistics.median(cap)
        print(f"{layer}  {len(res):5d}  {r:6.1f} ({table[layer][0]:5.1f})     {c:.4f} ({table[layer][1]:.4f})")
        fitted.append(f"{layer} {{{r / 1000.0:.5f} {c:.4f}}}")
    print("fitted {" + " ".join(fitted) + "}")


if __name__ == "__main__":
    main()
