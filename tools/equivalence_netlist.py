#!/usr/bin/env python3
"""Netlist copies for eqcheck: ports taken off the top, kept units turned into boxes, the clock
root cut out of a flat netlist."""

import argparse
import glob
import os
import re
import sys

MODULE_HEAD = re.compile(r'module\s+(\S+?)\s*\(')
INSTANCE = re.compile(r'(?m)^(\s*)(\S+)\s+(\\\S+ |\w+)\s*\(')
PORT = re.compile(r'(?m)^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;')
CELL_BLOCK = re.compile(r'(?ms)^[ \t]*([\w$\\]\S*)[ \t]+(\\\S+ |[\w$]+)\s*\((.*?)\);[ \t]*\n')
PIN = re.compile(r'\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)', re.S)
ASSIGN = re.compile(r'(?m)^\s*assign\s+(\\\S+ |[\w$\[\]]+)\s*=\s*(\\\S+ |[\w$\[\]]+)\s*;')
LIB_ITEM = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)|\bdirection\s*:\s*"?(\w+)')


def base_name(module):
    return re.sub(r'(__[0-9a-f]+|\$\w+)$', '', module)


def split_modules(text):
    chunks = re.split(r'(?m)^(?=module\s)', text)
    named = []
    for chunk in chunks:
        match = MODULE_HEAD.match(chunk)
        named.append((match.group(1) if match else None, chunk))
    return named


def remove_port(chunk, port):
    head_end = chunk.index(';')
    head = chunk[:head_end]
    body = chunk[head_end:]
    head, count = re.subn(r'\s*,\s*%s\b' % re.escape(port), '', head, count=1)
    if count == 0:
        head, count = re.subn(r'\(\s*%s\s*,\s*' % re.escape(port), '(', head, count=1)
    body, declared = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?%s\s*;' % re.escape(port),
                             lambda m: 'wire %s%s;' % (m.group(1) or '', port), body, count=1)
    if count == 0 or declared == 0:
        sys.exit('port %s not found on the top module' % port)
    return head + body


def ports(chunk):
    return sorted((name, kind, abs(int(high or 0) - int(low or 0)) + 1)
                  for kind, high, low, name in PORT.findall(chunk))


def output_pins(lib_files):
    outputs = {}
    for lib_file in lib_files:
        cell = pin = None
        for kind, name, direction in LIB_ITEM.findall(open(lib_file).read()):
            if kind == 'cell':
                cell, pin = name, None
            elif kind:
                pin = name
            elif cell and pin and direction == 'output':
                outputs.setdefault(cell, set()).add(pin)
    return outputs


def body_start(chunk):
    return chunk.index(';') + 1


def cells(chunk):
    start = body_start(chunk)
    for match in CELL_BLOCK.finditer(chunk, start):
        if match.group(1) in ('module', 'input', 'output', 'inout', 'wire', 'assign', 'reg'):
            continue
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        yield match, match.group(1), match.group(2).strip(), pins


def find_cell(chunk, instance):
    for match, cell, name, pins in cells(chunk):
        if name.lstrip('\\') == instance.lstrip('\\'):
            return match, cell, pins
    sys.exit('no instance %s in the top module' % instance)


def cut_cell(chunk, instance, port, outputs):
    match, cell, pins = find_cell(chunk, instance)
    driven = [pins[pin] for pin in sorted(outputs.get(cell, ())) if pins.get(pin)]
    if len(driven) != 1:
        sys.exit('instance %s drives %d nets' % (instance, len(driven)))
    net = driven[0]
    chunk = chunk[:match.start()] + chunk[match.end():]
    head = MODULE_HEAD.match(chunk)
    chunk = chunk[:head.end()] + port + ', ' + chunk[head.end():]
    start = body_start(chunk)
    if net == port:
        chunk = re.sub(r'(?m)^\s*wire\s+%s\s*;\n' % re.escape(port), '', chunk, count=1)
        return chunk[:start] + '\n  input %s;' % port + chunk[start:]
    end = chunk.rindex('endmodule')
    spaced = net + ' ' if net.startswith('\\') else net
    chunk = chunk[:end] + '  assign %s = %s;\n' % (spaced, port) + chunk[end:]
    return chunk[:start] + '\n  input %s;' % port + chunk[start:]


def cone(chunk, instance, module, port, outputs):
    """The cells that the output of one instance rests on, as a module of their own."""
    drivers = {}
    for match, cell, name, pins in cells(chunk):
        for pin in outputs.get(cell, ()):
            if pins.get(pin):
                drivers[pins[pin]] = (match, pins)
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(chunk)}
    inputs = {name for kind, _, _, name in PORT.findall(chunk) if kind == 'input'}

    _, root_cell, root_pins = find_cell(chunk, instance)
    root_net = [root_pins[pin] for pin in sorted(outputs.get(root_cell, ())) if root_pins.get(pin)][0]
    kept = {}
    used_inputs = set()
    wires = set()
    pending = [root_net]
    while pending:
        net = pending.pop()
        while net in aliases:
            net = aliases[net]
        if net in wires or re.match(r"^\d+'[bhd]", net):
            continue
        wires.add(net)
        if net in inputs:
            used_inputs.add(net)
            continue
        if net not in drivers:
            sys.exit('net %s of the cone has no driver' % net)
        match, pins = drivers[net]
        kept[match.start()] = match
        pending.extend(pins.values())

    ports = sorted(used_inputs) + [port]
    lines = ['module %s(%s);' % (module, ', '.join(ports))]
    lines += ['  input %s;' % net for net in sorted(used_inputs)]
    lines.append('  output %s;' % port)
    for net in sorted(wires - used_inputs - {port}):
        lines.append('  wire %s%s;' % (net, ' ' if net.startswith('\\') else ''))
    lines += [kept[start].group(0).rstrip('\n') for start in sorted(kept)]
    spaced = root_net + ' ' if root_net.startswith('\\') else root_net
    if root_net != port:
        lines.append('  assign %s = %s;' % (port, spaced))
    lines.append('endmodule')
    return '\n'.join(lines) + '\n'


def box_variants(boxes_file):
    text = open(boxes_file).read()
    shapes = {name: ports(chunk) for name, chunk in split_modules(text) if name}
    variants = {}
    for name, base, params in re.findall(r'//\s*(\S+):\s*(\S+)\s*#\((.*)\)', text):
        values = []
        for param, value in re.findall(r'\.(\w+)\(([^)]*)\)', params):
            number = int(value.split("'")[-1][2:], 16) if "'sh" in value else int(value)
            values.append((param, number))
        variants.setdefault(base, []).append((name, values, shapes.get(name)))
    return variants


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('output', nargs='?')
    parser.add_argument('--top', required=True)
    parser.add_argument('--remove-port', action='append', default=[])
    parser.add_argument('--units', help='write the unit list here and nothing else')
    parser.add_argument('--inner', help='write the units that each unit holds here')
    parser.add_argument('--boxes', help='boxes file of a reference with the units as black boxes')
    parser.add_argument('--jobs', help='one line for each unit variant to prove')
    parser.add_argument('--lib', action='append', default=[], help='Liberty file, for pin directions')
    parser.add_argument('--cut', nargs=2, metavar=('INSTANCE', 'PORT'),
                        help='remove the instance and take the net it drove from a new input')
    parser.add_argument('--cut-stages', metavar='DIR',
                        help='make the same cut in each stage netlist of this folder that holds the instance')
    parser.add_argument('--cone', nargs=3, metavar=('INSTANCE', 'MODULE', 'PORT'),
                        help='write only what the output of the instance rests on')
    args = parser.parse_args()

    modules = split_modules(open(args.netlist).read())
    names = [name for name, _ in modules if name]
    if args.top not in names:
        sys.exit('no module %s in %s' % (args.top, args.netlist))

    if args.units:
        units = sorted({base_name(name) for name in names if name != args.top})
        with open(args.units, 'w') as listing:
            listing.write(''.join(unit + '\n' for unit in units))

    if args.inner:
        with open(args.inner, 'w') as listing:
            for name, chunk in modules:
                if not name or name == args.top:
                    continue
                cells = {base_name(match.group(2)) for match in INSTANCE.finditer(chunk)
                         if match.group(2) in names}
                if cells:
                    listing.write('%s %s\n' % (name, ' '.join(sorted(cells))))

    if not args.output:
        return

    outputs = output_pins(args.lib) if args.cut or args.cone else {}
    kept = []
    for name, chunk in modules:
        if name == args.top:
            for port in args.remove_port:
                chunk = remove_port(chunk, port)
            if args.cone:
                with open(args.output, 'w') as netlist:
                    netlist.write(cone(chunk, *args.cone, outputs))
                return
            if args.cut:
                chunk = cut_cell(chunk, args.cut[0], args.cut[1], outputs)
        kept.append((name, chunk))

    # The stages are the synthesis' hints, so they have to keep the ports of both designs.
    if args.cut_stages:
        for stage in sorted(glob.glob(os.path.join(args.cut_stages, '*.v'))):
            text = open(stage).read()
            if args.cut[0].lstrip('\\') not in text:
                continue
            stage_modules = split_modules(text)
            with open(stage, 'w') as netlist:
                for name, chunk in stage_modules:
                    if name == args.top:
                        chunk = cut_cell(chunk, args.cut[0], args.cut[1], outputs)
                    netlist.write(chunk)

    # Units with several parameter sets are told apart by their ports first, then by the
    # generate index in the instance name (g_lane[1].u_lane is LANE_ID 1).
    if args.boxes:
        variants = box_variants(args.boxes)
        shapes = {name: ports(chunk) for name, chunk in modules if name}
        units = {base_name(name) for name in names if name != args.top}
        jobs = {}

        def retype(match):
            lead, cell, instance = match.groups()
            base = base_name(cell)
            if cell == args.top or base not in units:
                return match.group(0)
            box, params = base, []
            if base in variants:
                fits = [(n, v) for n, v, shape in variants[base] if shape == shapes.get(cell)]
                if len(fits) > 1:
                    index = [int(i) for i in re.findall(r'\[(\d+)\]', instance)]
                    fits = [(n, v) for n, v in fits if [value for _, value in v] == index[:len(v)]]
                if len(fits) != 1:
                    sys.exit('no single box of %s fits instance %s' % (base, instance.strip()))
                box, params = fits[0]
            jobs.setdefault((box, cell), (base, params))
            return '%s%s %s (' % (lead, box, instance)

        boxed = []
        for name, chunk in kept:
            if name and name != args.top and base_name(name) in units:
                continue
            if name == args.top:
                chunk = INSTANCE.sub(retype, chunk)
            boxed.append((name, chunk))
        kept = boxed
        with open(args.jobs, 'w') as listing:
            for (box, cell), (base, params) in sorted(jobs.items()):
                setting = ','.join('%s=%d' % pair for pair in params) or '-'
                listing.write('%s %s %s %s\n' % (box, base, setting, cell))

    with open(args.output, 'w') as netlist:
        netlist.write(''.join(chunk for _, chunk in kept))


if __name__ == '__main__':
    main()
