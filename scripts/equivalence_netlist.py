#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist for the equivalence check, with some outputs kept as wires and some cells replaced by a connection.")
    parser.add_argument("--internal", action="append", default=[], metavar="PORT",
                        help="output port that the copy keeps as a wire")
    parser.add_argument("--bypass", action="append", default=[], metavar="INSTANCE:IN:OUT",
                        help="instances, by glob, that the copy replaces by IN driving OUT")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    for port in arguments.internal:
        header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, flags=re.S)
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            print("%s: no port %s" % (arguments.netlist, port))
            return 1
        names.remove(port)
        text = text[:header.start(1)] + ",\n    ".join(names) + text[header.end(1):]
        text, count = re.subn(r"^(\s*)output(\s+(?:\[\d+:\d+\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"\1wire\2" + port + ";", text, count=1, flags=re.M)
        if count != 1:
            print("%s: no output declaration of %s" % (arguments.netlist, port))
            return 1

    for rule in arguments.bypass:
        pattern, in_pin, out_pin = rule.split(":")
        bypassed = 0

        def replace(match):
            nonlocal bypassed
            name = match.group(2).lstrip("\\").strip()
            if not fnmatch.fnmatchcase(name, pattern):
                return match.group(0)
            pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            if in_pin not in pins or out_pin not in pins:
                return match.group(0)
            bypassed += 1
            return " assign %s = %s;" % (pins[out_pin], pins[in_pin])

        text = re.sub(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", replace, text, flags=re.M | re.S)
        print("%s: %d instances of %s bypassed" % (arguments.copy, bypassed, pattern))

    with open(arguments.copy, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
