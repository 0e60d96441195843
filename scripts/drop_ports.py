#!/usr/bin/env python3
"""Copy a flat netlist with some output ports turned into plain wires."""

import re
import sys


def main():
    source, target, *names = sys.argv[1:]
    if not names:
        sys.exit("usage: drop_ports.py NETLIST OUT NAME..")
    text = open(source).read()
    for name in names:
        escaped = re.escape(name)
        if not re.search(rf"\boutput\s+(\[[^\]]*\]\s*)?{escaped}\s*;", text):
            sys.exit(f"{source}: no output port {name}")
        text = re.sub(rf"\boutput(\s+(\[[^\]]*\]\s*)?{escaped}\s*;)", r"wire\1", text)
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*?)\b{escaped}\s*,\s*", r"\1\2", text, count=1)
        text = re.sub(rf"(module\s+\w+\s*\()([^;]*?),\s*{escaped}\s*\)", r"\1\2)", text, count=1)
    open(target, "w").write(text)


if __name__ == "__main__":
    main()
