#!/usr/bin/env python3
"""Copy a netlist with single pins of named instances reconnected, for checking the benches.

Usage: mutate.py NETLIST OUT INSTANCE:PIN=VALUE...
"""
import re
import sys


def main():
    source, target, *changes = sys.argv[1:]
    text = open(source).read()
    for change in changes:
        instance, rest = change.rsplit(":", 1)
        pin, value = rest.split("=", 1)
        name = "\\" + instance + " " if re.search(r"[^\w]", instance) else instance
        start = text.find(" " + name + " (")
        if start < 0:
            sys.exit(f"instance {instance} not found")
        end = text.index(";", start)
        block = text[start:end]
        changed, count = re.subn(r"\." + pin + r"\((?:[^()]|\([^()]*\))*\)", f".{pin}({value})", block)
        if count != 1:
            sys.exit(f"pin {pin} of {instance} not found")
        text = text[:start] + changed + text[end:]
        print(f"{instance} {pin} now {value}")
    with open(target, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
