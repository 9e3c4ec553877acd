#!/usr/bin/env python3
"""A copy of a scan netlist with one fault in its chains, for checking that the scan test fails."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import scan_chains  # noqa: E402


def instance_span(text, name):
    identifier = re.escape("\\" + name + " ") if not re.fullmatch(r"[A-Za-z_]\w*", name) else re.escape(name) + " "
    match = re.search(r"^ \S+ " + identifier + r"[^;]*;", text, re.M)
    if not match:
        raise SystemExit(f"instance {name} not found")
    return match.span()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\([^)]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name} has no pin {pin}")
    return text[:start] + block + text[end:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("kind", choices=["swap", "enable"])
    parser.add_argument("models", nargs="+")
    arguments = parser.parse_args()

    netlist = scan_chains.Netlist(arguments.netlist)
    design = scan_chains.Design(netlist, scan_chains.model_outputs(arguments.models))
    text = open(arguments.netlist).read()

    def escaped(bit):
        if re.fullmatch(r"[A-Za-z_]\w*", bit) or bit.split("[")[0] in netlist.widths:
            return bit
        return "\\" + bit + " "

    if arguments.kind == "swap":
        # the links into flip-flop 200 of chain 3 (clk) and flip-flop 20 of chain 7 (hclk) change places
        first = design.follow(3)[0][200]
        second = design.follow(7)[0][20]
        first_net = design.pin(first, "SCD")
        second_net = design.pin(second, "SCD")
        text = set_pin(text, first, "SCD", escaped(second_net))
        text = set_pin(text, second, "SCD", escaped(first_net))
        print(f"scan fault: scan inputs of {first} and {second} exchanged")
    else:
        # flip-flop 100 of chain 1 loses its scan enable
        victim = design.follow(1)[0][100]
        text = set_pin(text, victim, "SCE", "1'b0")
        print(f"scan fault: scan enable of {victim} tied low")

    with open(arguments.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
