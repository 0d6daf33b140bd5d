#!/usr/bin/env python3

import argparse
import math
import os
import re
import subprocess
import sys

TESTS = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ROOT = os.path.dirname(TESTS)
CHAINS = 16
SCAN_FLOP = re.compile(r"^\s*(SDF\w+_ASAP7_75t_\w+)\s+(\\\S+\s|\S+)\s*\(", re.MULTILINE)


def run(command, **options):
    if subprocess.run(command, **options).returncode != 0:
        sys.exit("SCAN FAIL %s stopped with an error" % command[0])


def netlist_from_odb(odb, folder):
    netlist = os.path.join(folder, "stitched.v")
    script = os.path.join(folder, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write("read_db %s\nwrite_verilog %s\n" % (odb, netlist))
    run(["openroad", "-no_init", "-threads", "2", "-exit", script], stdout=subprocess.DEVNULL)
    return netlist


def read_faults(path):
    """Lines of 'tie FLOP VALUE': the SI pin of the FLOP-th scan flop in netlist order is tied."""
    faults = []
    for line in open(path):
        words = line.split()
        if len(words) != 3 or words[0] != "tie" or words[2] not in ("0", "1"):
            sys.exit("scan_shift: cannot read fault line '%s' in %s" % (line.strip(), path))
        faults.append((int(words[1]), words[2]))
    return faults


def apply_faults(text, faults):
    flops = list(SCAN_FLOP.finditer(text))
    for index, value in sorted(faults, reverse=True):
        if index >= len(flops):
            sys.exit("scan_shift: no scan flop %d, the netlist has %d" % (index, len(flops)))
        match = flops[index]
        end = text.index(";", match.end())
        statement = text[match.start():end]
        broken = re.sub(r"\.SI\([^)]*\)", ".SI(1'b%s)" % value, statement)
        if broken == statement:
            sys.exit("scan_shift: scan flop %d has no SI connection to tie" % index)
        text = text[:match.start()] + broken + text[end:]
        print("scan_shift: SI of %s tied to %s" % (match.group(2).strip(), value))
    return text


def read_report(path):
    """Flop counts of the stitching report, keyed by (scan_in index, scan_out index)."""
    lengths = {}
    for line in open(path):
        match = re.match(r"chain \d+ scan_in\[(\d+)\] -> scan_out\[(\d+)\] (\d+) flops", line)
        if match:
            lengths[(int(match.group(1)), int(match.group(2)))] = int(match.group(3))
    if not lengths:
        sys.exit("scan_shift: no chain lines in %s" % path)
    return lengths


def make_patterns(cycles, longest):
    """Alternating bits, then a walking one whose place differs for every chain."""
    patterns = []
    for chain in range(CHAINS):
        bits = []
        for cycle in range(cycles):
            if cycle < longest:
                bits.append("1" if cycle % 2 else "0")
            else:
                bits.append("1" if cycle == longest + 1 + chain else "0")
        patterns.append("".join(bits))
    return patterns


def find_shift(seen, pattern, longest):
    """The first shift at which every later sample of seen equals the pattern, with its inversion."""
    for shift in range(1, min(longest, len(seen) - 1) + 1):
        tail = seen[shift:]
        source = pattern[:len(tail)]
        if tail == source:
            return shift, False
        if tail == source.translate(str.maketrans("01", "10")):
            return shift, True
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="stitched netlist (.v), or a placed database (.odb) to write it from")
    parser.add_argument("--report", help="scan_chains.rpt of the stitching, whose lengths must match")
    parser.add_argument("--faults", help="file of 'tie FLOP VALUE' lines that break the netlist")
    parser.add_argument("--cells", default=os.path.join(ROOT, "build", "scripts", "cells", "asap7_cells.v"))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "scripts", "scan"))
    args = parser.parse_args()
    os.makedirs(args.build, exist_ok=True)

    # NETLIST
    for path in [args.netlist, args.cells] + [path for path in (args.report, args.faults) if path]:
        if not os.path.isfile(path):
            sys.exit("SCAN FAIL %s does not exist" % path)
    netlist = args.netlist
    if netlist.endswith(".odb"):
        netlist = netlist_from_odb(os.path.abspath(netlist), args.build)
    text = open(netlist).read()
    scan_flops = len(SCAN_FLOP.findall(text))
    if scan_flops == 0:
        sys.exit("SCAN FAIL %s holds no scan flop" % netlist)
    if args.faults:
        text = apply_faults(text, read_faults(args.faults))
    simulated = os.path.join(args.build, "netlist.v")
    with open(simulated, "w") as handle:
        handle.write(text)

    # PATTERNS
    # A correct chain is at most one flop longer than the mean, and the margin lets a longer one show.
    longest = math.ceil(scan_flops / CHAINS) + 8
    cycles = 2 * longest + CHAINS + 8
    patterns = make_patterns(cycles, longest)
    pattern_file = os.path.join(args.build, "patterns.txt")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    # SIMULATION
    image = os.path.join(args.build, "scan_shift.vvp")
    capture_file = os.path.join(args.build, "capture.txt")
    sources = [os.path.join(TESTS, "scan", "scan_shift_tb.sv"), args.cells,
               os.path.join(TESTS, "cells", "ICGx1_ASAP7_75t_L.v"), simulated]
    sources += sorted(os.path.join(ROOT, "macros", name) for name in os.listdir(os.path.join(ROOT, "macros")))
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image] + sources)
    if os.path.exists(capture_file):
        os.remove(capture_file)
    run(["vvp", "-n", image, "+patterns=" + pattern_file, "+capture=" + capture_file, "+cycles=%d" % cycles])
    lines = [line.strip() for line in open(capture_file)] if os.path.exists(capture_file) else []
    if len(lines) != cycles:
        sys.exit("SCAN FAIL the simulation captured %d of %d cycles" % (len(lines), cycles))
    seen = ["".join(line[CHAINS - 1 - chain] for line in lines) for chain in range(CHAINS)]

    # CHAINS
    # SDFH has only QN, so a chain of an odd number of flops gives the pattern back inverted.
    failures = []
    lengths = {}
    print("%-6s %-8s %s" % ("chain", "length", "result"))
    for chain in range(CHAINS):
        found = find_shift(seen[chain], patterns[chain], longest)
        if found is None:
            # Say which input the port carries instead, if any, to tell a mispaired chain from a broken one.
            others = [(source, find_shift(seen[chain], patterns[source], longest)) for source in range(CHAINS)]
            others = ["scan_in[%d] after %d flops" % (source, hit[0]) for source, hit in others if hit]
            result = "scan_in[%d] not seen within %d cycles" % (chain, longest)
            if others:
                result += ", carries " + " and ".join(others)
            failures.append("scan_out[%d]: %s" % (chain, result))
            print("%-6d %-8s %s" % (chain, "-", result))
            continue
        shift, inverted = found
        lengths[chain] = shift
        result = "pass"
        if inverted != (shift % 2 == 1):
            result = "polarity does not follow the flop count"
            failures.append("scan_out[%d]: %s" % (chain, result))
        print("%-6d %-8d %s" % (chain, shift, result))

    # LENGTHS
    if len(lengths) == CHAINS:
        if max(lengths.values()) - min(lengths.values()) > 1:
            failures.append("lengths %d to %d differ by more than one" % (min(lengths.values()), max(lengths.values())))
        if sum(lengths.values()) != scan_flops:
            failures.append("the chains hold %d flops, the netlist %d scan flops" % (sum(lengths.values()), scan_flops))
    if args.report:
        reported = read_report(args.report)
        for chain, shift in sorted(lengths.items()):
            if reported.get((chain, chain)) != shift:
                failures.append("scan_in[%d] to scan_out[%d]: %d flops measured, the report gives %s"
                                % (chain, chain, shift, reported.get((chain, chain), "no such chain")))

    for failure in failures:
        print("SCAN FAIL " + failure)
    if failures:
        sys.exit(1)
    print("SCAN PASS %d chains of %d to %d flops, %d scan flops" % (CHAINS, min(lengths.values()), max(lengths.values()), scan_flops))


if __name__ == "__main__":
    main()
