#!/usr/bin/env python3

import argparse
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PERCENT = 28.0
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(", re.MULTILINE)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "always", "initial", "function", "task"}


def masters_from_verilog(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
    return [match.group(1) for match in INSTANCE.finditer(text) if match.group(1) not in KEYWORDS]


def masters_from_list(path):
    """One instance a line: its master, or its name and then its master."""
    masters = []
    for line in open(path):
        words = line.split()
        if words:
            masters.append(words[-1])
    return masters


def masters_from_odb(path):
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "cells.txt")
        script = os.path.join(scratch, "cells.tcl")
        with open(script, "w") as handle:
            handle.write("read_db %s\nset out [open %s w]\n" % (os.path.abspath(path), listing))
            handle.write("foreach inst [[ord::get_db_block] getInsts] {\n")
            handle.write("  puts $out \"[$inst getName] [[$inst getMaster] getName]\"\n}\nclose $out\n")
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", script], stdout=subprocess.DEVNULL)
        if result.returncode != 0 or not os.path.isfile(listing):
            print("SLVT FAIL openroad could not list the cells of %s" % path)
            sys.exit(1)
        return masters_from_list(listing)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="netlist (.v), database (.odb), or cell list (instance and master a line)")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        print("SLVT FAIL %s does not exist" % args.design)
        sys.exit(1)

    if args.design.endswith(".odb"):
        masters = masters_from_odb(args.design)
    elif args.design.endswith(".v"):
        masters = masters_from_verilog(args.design)
    else:
        masters = masters_from_list(args.design)

    # CELLS COUNTED
    # Every placed kit cell counts, clock tree and port buffers included. Taps, fillers and decaps have
    # no function and are left out, as are macros and anything else outside the kit.
    cells = [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]
    physical = sum(1 for master in masters if STANDARD_CELL.search(master) and PHYSICAL_ONLY.match(master))
    others = len(masters) - len(cells) - physical
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    if not cells:
        print("SLVT FAIL no standard cell found in %s" % args.design)
        sys.exit(1)

    share = 100.0 * slvt / len(cells)
    print("SLVT share %.1f%% of %d cells" % (share, len(cells)))
    print("SLVT cells %d, left out %d taps, fillers and decaps and %d other instances" % (slvt, physical, others))
    if share > LIMIT_PERCENT:
        print("SLVT FAIL share above the specification's %.0f%%" % LIMIT_PERCENT)
        sys.exit(1)
    print("SLVT PASS")


if __name__ == "__main__":
    main()
