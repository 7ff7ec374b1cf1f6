#!/usr/bin/env python3
"""Cell modules for the L and SL threshold flavours, each wrapping the kit's RVT model."""
import re
import sys


def cells(path):
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
        name, ports, body = match.groups()
        ports = [port.strip() for port in ports.split(",") if port.strip()]
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for port in names.split(","):
                directions[port.strip()] = direction
        yield name, [(port, directions[port]) for port in ports]


def main():
    output_path, *model_paths = sys.argv[1:]
    lines = ["`timescale 1ns/10ps"]
    for path in model_paths:
        for name, ports in cells(path):
            for flavour in ("L", "SL"):
                port_list = ", ".join(port for port, _ in ports)
                lines.append(f"module {name}_ASAP7_75t_{flavour} ({port_list});")
                for port, direction in ports:
                    lines.append(f"  {direction} {port};")
                connections = ", ".join(f".{port}({port})" for port, _ in ports)
                lines.append(f"  {name}_ASAP7_75t_R base ({connections});")
                lines.append("endmodule")
    with open(output_path, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
