#!/usr/bin/env python3
import re
import sys

LIMIT = 0.35

instance = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
standard = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count(netlist):
    cells = 0
    slvt = 0
    with open(netlist) as text:
        for line in text:
            match = instance.match(line)
            if not match or match.group(1) in keywords:
                continue
            flavour = standard.search(match.group(1))
            if not flavour:
                continue
            cells += 1
            if flavour.group(1) == "SL":
                slvt += 1
    return cells, slvt


def main(arguments):
    if not arguments or len(arguments) % 2:
        sys.exit("usage: vt_share.py LEVEL NETLIST [LEVEL NETLIST ...]")
    failed = False
    print(f"{'level':<16} {'cells':>9} {'SLVT':>9} {'share':>7}   limit {LIMIT:.0%}")
    for level, netlist in zip(arguments[0::2], arguments[1::2]):
        try:
            cells, slvt = count(netlist)
        except OSError as error:
            print(f"{level:<16} cannot read {netlist}: {error.strerror}")
            failed = True
            continue
        if cells == 0:
            print(f"{level:<16} no standard cells in {netlist}")
            failed = True
            continue
        share = slvt / cells
        verdict = "FAIL" if share > LIMIT else "pass"
        failed |= share > LIMIT
        print(f"{level:<16} {cells:>9,} {slvt:>9,} {share:>7.1%}   {verdict}")
    print("SLVT share: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
