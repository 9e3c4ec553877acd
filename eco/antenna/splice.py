#!/usr/bin/env python3
"""Put the routed nets of an ECO session back into the full layout.

usage: splice.py LAYOUT.def ROUTED.def NETS.txt OUT.def

Each listed net's entry in the NETS section of LAYOUT.def is replaced by its
entry from ROUTED.def, which must connect the same pins. Every other line is
copied as it is.
"""

import sys


def net_entries(lines):
    """Entries of the NETS section by net name, as (first, last) line indexes."""
    entries = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if stripped.startswith('NETS '):
            inside = True
            continue
        if stripped == 'END NETS':
            if start is not None:
                raise SystemExit(f'splice: net {name} has no end')
            inside = False
            continue
        if not inside:
            continue
        if start is None:
            if not stripped.startswith('- '):
                raise SystemExit(f'splice: unparsed line {index + 1}: {stripped[:80]}')
            start = index
            name = stripped.split()[1]
        if stripped.endswith(';'):
            entries[name] = (start, index)
            start = None
    return entries


def pins(lines, first, last):
    """The (instance, pin) pairs that an entry connects."""
    text = ' '.join(lines[first:last + 1])
    head = text.split('+')[0]
    found = []
    for group in head.split('(')[1:]:
        words = group.split(')')[0].split()
        if len(words) != 2:
            raise SystemExit(f'splice: unparsed connection ({group.split(")")[0]})')
        found.append(tuple(words))
    return sorted(found)


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    layout_path, routed_path, nets_path, out_path = sys.argv[1:]
    with open(layout_path) as handle:
        layout = handle.readlines()
    with open(routed_path) as handle:
        routed = handle.readlines()
    with open(nets_path) as handle:
        names = handle.read().split()
    if not names:
        raise SystemExit('splice: no net listed')

    layout_entries = net_entries(layout)
    routed_entries = net_entries(routed)
    replace = {}
    for name in names:
        if name not in layout_entries or name not in routed_entries:
            raise SystemExit(f'splice: net {name} is missing from a layout')
        first, last = layout_entries[name]
        routed_first, routed_last = routed_entries[name]
        if pins(layout, first, last) != pins(routed, routed_first, routed_last):
            raise SystemExit(f'splice: net {name} connects other pins in the routed layout')
        if not any('ROUTED' in line for line in routed[routed_first:routed_last + 1]):
            raise SystemExit(f'splice: net {name} has no wires in the routed layout')
        replace[first] = (last, routed[routed_first:routed_last + 1])

    out = []
    index = 0
    while index < len(layout):
        if index in replace:
            last, entry = replace[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(layout[index])
            index += 1
    with open(out_path, 'w') as handle:
        handle.writelines(out)
    print(f'splice: {len(names)} nets replaced in {out_path}')


if __name__ == '__main__':
    main()
