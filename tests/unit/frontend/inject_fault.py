#!/usr/bin/env python3
"""Write a copy of one behavioural macro model with a fault, for the BIST unit test."""

import argparse
import pathlib

# Each fault names the model it applies to and the write statement it replaces.
FAULTS = {
    # cell (77, bit 13) of both coefficient buffers stuck at 1
    "coef_stuck": ("fakeram7_128x64.v",
                   "mem[addr_in] <= wd_in;",
                   "mem[addr_in] <= (addr_in == 7'd77) ? (wd_in | 64'h2000) : wd_in;"),
    # a write of word 20 bit 3 also sets word 21 bit 3 in both context banks
    "bank_coupling": ("fakeregfile_64x64.v",
                      "mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);",
                      "mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);\n"
                      "      if (waddr_in == 6'd20) mem[21][3] <= wdata_in[3];"),
    # writes to word 200 of every line macro land in word 72
    "line_decoder": ("fakeram_256x128.v",
                     "mem[addr_in] <= wd_in;",
                     "mem[(addr_in == 8'd200) ? 8'd72 : addr_in] <= wd_in;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("macros", type=pathlib.Path, help="folder of the fault-free models")
    parser.add_argument("output", type=pathlib.Path, help="folder for the model copies")
    args = parser.parse_args()

    args.output.mkdir(parents=True, exist_ok=True)
    target, old, new = FAULTS[args.fault]
    for model in sorted(args.macros.glob("*.v")):
        text = model.read_text()
        if model.name == target:
            if old not in text:
                raise SystemExit(f"{model}: write statement not found")
            text = text.replace(old, new)
        (args.output / model.name).write_text(text)


if __name__ == "__main__":
    main()
