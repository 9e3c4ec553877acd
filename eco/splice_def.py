#!/usr/bin/env python3
"""Replace the named nets of a DEF with their routed copies from another DEF.

usage: splice_def.py LAYOUT.def ROUTED.def NETS.txt OUT.def
"""

import sys


def net_blocks(lines):
    """Start and end line of every entry in the NETS section, by name."""
    blocks = {}
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        elif inside and line.lstrip().startswith('- '):
            name = line.split()[1]
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
            blocks[name] = (index, end)
            index = end
        index += 1
    return blocks


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    layout_path, routed_path, nets_path, out_path = sys.argv[1:]
    layout = open(layout_path).read().split('\n')
    routed = open(routed_path).read().split('\n')
    names = [name for name in open(nets_path).read().split() if name]
    layout_blocks = net_blocks(layout)
    routed_blocks = net_blocks(routed)

    replace = {}
    for name in names:
        if name not in layout_blocks:
            sys.exit(f'splice_def: net {name} is not in {layout_path}')
        if name not in routed_blocks:
            sys.exit(f'splice_def: net {name} is not in {routed_path}')
        start, end = routed_blocks[name]
        block = routed[start:end + 1]
        if not any('ROUTED' in line for line in block) and len(block) > 1:
            print(f'splice_def: net {name} has no wiring in {routed_path}')
        replace[layout_blocks[name][0]] = (layout_blocks[name][1], block)

    out = []
    index = 0
    while index < len(layout):
        if index in replace:
            end, block = replace[index]
            out.extend(block)
            index = end + 1
        else:
            out.append(layout[index])
            index += 1
    open(out_path, 'w').write('\n'.join(out))
    print(f'splice_def: {len(replace)} nets spliced from {routed_path}')


if __name__ == '__main__':
    main()
