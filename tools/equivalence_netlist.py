#!/usr/bin/env python3
"""Netlist copies for eqcheck: ports taken off the top, kept units turned into boxes."""

import argparse
import re
import sys

MODULE_HEAD = re.compile(r'module\s+(\S+?)\s*\(')
INSTANCE = re.compile(r'(?m)^(\s*)(\S+)\s+(\\\S+ |\w+)\s*\(')
PORT = re.compile(r'(?m)^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;')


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

    kept = []
    for name, chunk in modules:
        if name == args.top:
            for port in args.remove_port:
                chunk = remove_port(chunk, port)
        kept.append((name, chunk))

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
