#!/usr/bin/env python3

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", re.S)
HOLD = re.compile(r"^hold\d+$")


def nets_of(expression):
    expression = expression.strip()
    if expression.startswith("{"):
        expression = expression[1:-1]
    return [net.strip() for net in expression.split(",") if net.strip()]


def main():
    parser = argparse.ArgumentParser(description="hold buffers of a netlist, and those in chains on macro inputs")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--outputs", nargs="+", required=True, help="output pins of the macro, which are not followed")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    # hold buffers by the net they drive
    hold_by_output = {}
    hold_count = 0
    macro_inputs = []
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: nets_of(nets) for pin, nets in CONNECTION.findall(body)}
        if HOLD.match(name):
            if "A" not in pins or "Y" not in pins:
                print(f"hold buffers: {name} ({master}) has no A and Y pins")
                return 1
            hold_count += 1
            hold_by_output[pins["Y"][0]] = pins["A"][0]
        elif master == arguments.macro:
            for pin, nets in pins.items():
                if pin not in arguments.outputs:
                    macro_inputs.extend(nets)

    if hold_count == 0 or not macro_inputs:
        print(f"hold buffers: none, or no input of {arguments.macro}, in {arguments.netlist}")
        return 1

    # walk back from every macro input through the chain that drives it
    on_macros = set()
    for net in macro_inputs:
        while net in hold_by_output and net not in on_macros:
            on_macros.add(net)
            net = hold_by_output[net]

    print(f"hold buffers: {hold_count} in the netlist, {len(on_macros)} of them in chains on "
          f"{len(macro_inputs)} input bits of {arguments.macro}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
