#!/usr/bin/env python3
"""Copy a routed DEF with the wires of one signal net removed, to show that the routing check fails.

usage: unrouted_net.py IN.def OUT.def [NET]
Without NET, the first routed net with three or more connections is taken. The name is printed.
"""
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    wanted = sys.argv[3] if len(sys.argv) > 3 else None
    in_nets = False
    chosen = None
    skipping = False
    with open(source) as infile, open(target, "w") as outfile:
        for line in infile:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            if in_nets and skipping:
                # drop the routing up to the end of the net's statement
                if stripped.endswith(";"):
                    skipping = False
                continue
            if in_nets and chosen is None and stripped.startswith("- "):
                name = stripped.split()[1]
                connections = stripped.count("(")
                if (wanted is None and connections >= 3) or name == wanted:
                    if not stripped.endswith(";"):
                        chosen = name
                        skipping = True
                        outfile.write(line.rstrip("\n") + " ;\n")
                        continue
            outfile.write(line)
    if chosen is None:
        sys.exit("unrouted_net: no routed net found" + (f" named {wanted}" if wanted else ""))
    print(chosen)


if __name__ == "__main__":
    main()
