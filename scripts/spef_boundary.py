#!/usr/bin/env python3
"""List the nets of a top's SPEF that touch an instance of a given cell (a hardened block's pins).

usage: spef_boundary.py TOP_SPEF CELL

Prints one line a net: its name (SPEF escapes removed), its total capacitance in fF and the block pins it touches
as instance/pin. Flat timing compares these totals with the wire capacitance that the timer gives the same nets
once the block's own SPEF is read into each copy. Exits 1 on a file without a name map, units or such nets.
"""
import re
import sys


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, cell = sys.argv[1], sys.argv[2]
    names = {}
    scale = None
    in_map = False
    net = None
    total = 0.0
    pins = []
    found = 0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and re.match(r"^\*\d+ ", line):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.startswith("*D_NET"):
                in_map = False
                fields = line.split()
                net = names.get(fields[1], fields[1])
                total = float(fields[2])
                pins = []
            elif net is not None and line.startswith("*I ") and line.split()[-1] == cell:
                instance, pin = line.split()[1].rsplit(":", 1)
                pins.append(unescape(names.get(instance, instance)) + "/" + unescape(pin))
            elif net is not None and line.startswith("*END"):
                if pins:
                    if scale is None:
                        sys.exit(f"{path}: no *C_UNIT before the first net")
                    print(f"{unescape(net)} {total * scale:.4f} {' '.join(pins)}")
                    found += 1
                net = None
    if not names:
        sys.exit(f"{path}: no name map")
    if not found:
        sys.exit(f"{path}: no net touches an instance of {cell}")


if __name__ == "__main__":
    main()
