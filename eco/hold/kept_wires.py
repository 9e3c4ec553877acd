#!/usr/bin/env python3
"""Wires of an ECO's layout against its start: every net keeps its wires
but the branches that the cut took, and new wiring lies on met1 to met3.

usage: kept_wires.py START.def CUT.def FINAL.def NETS.txt REPORT.txt

START is the released layout, CUT the edited one with the branches to lost
pins cut, FINAL the spliced layout; NETS.txt lists the routed nets by kind
(new, gain, or rewire for a net of met1 to met3 routed again whole). Exits 1 on a released wire that is gone but not
cut, on a new shape above met3, or on a net that changed unlisted.
"""

import re
import sys
from collections import defaultdict

NEW_LAYERS = {'li1', 'met1', 'met2', 'met3'}
NEW_VIAS = {'L1M1', 'M1M2', 'M2M3', 'via_', 'via2_', 'via3_'}


def net_blocks(path):
    blocks = {}
    lines = open(path).read().split('\n')
    inside = False
    index = 0
    while index < len(lines):
        line = lines[index]
        if line.startswith('NETS '):
            inside = True
        elif line.startswith('END NETS'):
            inside = False
        elif inside and line.lstrip().startswith('- '):
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
            blocks[line.split()[1].replace('\\', '')] = '\n'.join(lines[index:end + 1])
            index = end
        index += 1
    if not blocks:
        sys.exit(f'kept_wires: no NETS section in {path}')
    return blocks


def via_layers(path):
    """Lowest and highest layer of each via defined in the DEF."""
    layers = {}
    text = open(path).read()
    section = re.search(r'\nVIAS \d+ ;(.*?)\nEND VIAS', text, re.S)
    if section:
        for match in re.finditer(r'-\s+(\S+)(.*?);', section.group(1), re.S):
            found = re.search(r'\+ LAYERS (\S+) \S+ (\S+)', match.group(2))
            if found:
                layers[match.group(1)] = (found.group(1), found.group(2))
    return layers


TECH_VIAS = {'L1M1_PR': ('li1', 'met1'), 'M1M2_PR': ('met1', 'met2'), 'M2M3_PR': ('met2', 'met3'),
             'M3M4_PR': ('met3', 'met4'), 'M4M5_PR': ('met4', 'met5')}


def shapes(block):
    """Each routing element of a net as a normalized tuple."""
    routing = re.split(r'\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s', block, maxsplit=1)
    if len(routing) < 2:
        return []
    body = routing[1].rstrip().rstrip(';')
    body = re.split(r'\s\+ (?:USE|SOURCE|WEIGHT|PROPERTY)\s', body)[0]
    result = []
    for element in re.split(r'\bNEW\s', body):
        tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens:
            continue
        layer = tokens[0]
        out = [layer]
        previous = [None, None]
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == '(':
                close = tokens.index(')', index)
                values = tokens[index + 1:close]
                if out[-1] == 'RECT':
                    out.append(tuple(values))
                else:
                    point = []
                    for position, value in enumerate(values[:2]):
                        if value == '*':
                            value = previous[position]
                        point.append(value)
                        previous[position] = value
                    point += values[2:]
                    out.append(tuple(point))
                index = close + 1
            else:
                out.append(token)
                index += 1
        result.append(tuple(out))
    return result


def runs_of(elements):
    """Wire elements as merged runs by layer and line; other elements as they are."""
    runs = defaultdict(list)
    rest = set()
    for element in elements:
        wire = as_wire(element)
        if wire:
            line, low, high = wire
            runs[line].append((low, high))
        else:
            rest.add(element)
    merged = {}
    for line, spans in runs.items():
        spans.sort()
        out = [list(spans[0])]
        for low, high in spans[1:]:
            if low <= out[-1][1]:
                out[-1][1] = max(out[-1][1], high)
            else:
                out.append([low, high])
        merged[line] = out
    return merged, rest


def as_wire(element):
    points = [token for token in element[1:] if isinstance(token, tuple)]
    if len(element) != 3 or len(points) != 2:
        return None
    (x0, y0), (x1, y1) = (tuple(int(value) for value in point[:2]) for point in points)
    if y0 == y1 and x0 != x1:
        return (element[0], 'across', y0), min(x0, x1), max(x0, x1)
    if x0 == x1 and y0 != y1:
        return (element[0], 'down', x0), min(y0, y1), max(y0, y1)
    return None


def held(element, cover):
    runs, rest = cover
    wire = as_wire(element)
    if not wire:
        return element in rest
    line, low, high = wire
    return any(start <= low and high <= end for start, end in runs.get(line, ()))


def high_layer(element, vias):
    for token in element[1:]:
        if isinstance(token, str) and token != 'RECT':
            if token in vias:
                return vias[token][1]
            if token in TECH_VIAS:
                return TECH_VIAS[token][1]
            if re.match(r'^[A-Z_]', token) and token not in ('RECT', 'MASK', 'TAPER', 'TAPERRULE', 'STYLE', 'VIRTUAL'):
                return '?' + token
    return element[0]


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    start_path, cut_path, final_path, nets_path, report_path = sys.argv[1:]
    start = net_blocks(start_path)
    cut = net_blocks(cut_path)
    final = net_blocks(final_path)
    vias = via_layers(final_path)
    listed = {}
    for line in open(nets_path):
        words = line.split()
        if words:
            listed[words[1].replace('\\', '')] = words[0]
    faults = []
    report = []
    kept = cut_total = added = 0
    for name in sorted(set(start) | set(final)):
        if name not in final:
            faults.append(f'net {name} is gone')
            continue
        before = shapes(start.get(name, ''))
        after_cut = shapes(cut.get(name, ''))
        after = shapes(final[name])
        if name not in listed and start.get(name) != final[name] and name in start:
            if cut.get(name) != final[name]:
                faults.append(f'net {name} changed but is not listed')
                continue
        after_cover = runs_of(after)
        before_cover = runs_of(before)
        cut_cover = runs_of(after_cut)
        gone = [element for element in before if not held(element, after_cover)]
        taken = [element for element in before if not held(element, cut_cover)]
        unexplained = [element for element in gone if element not in taken]
        new = [element for element in after if not held(element, before_cover)]
        high = [element for element in new if high_layer(element, vias) not in NEW_LAYERS]
        # a net cleared off a reused pin is routed again whole on met1 to met3
        if listed.get(name) == 'rewire':
            above = [element for element in unexplained if high_layer(element, vias) not in NEW_LAYERS]
            if above:
                faults.append(f'net {name}, routed again, lost {len(above)} released shapes above met3')
            taken += [element for element in unexplained if element not in above]
            unexplained = above
        if unexplained:
            faults.append(f'net {name} lost {len(unexplained)} released shapes that no cut took')
        if high:
            faults.append(f'net {name} has {len(high)} new shapes above met3: {high[:2]}')
        if gone or new:
            layers = sorted({high_layer(element, vias) for element in taken + new})
            report.append(f'{name}: {len(before) - len(gone)} kept, {len(taken)} cut, {len(new)} new, '
                          f'layers {" ".join(layers)}')
        kept += len(before) - len(gone)
        cut_total += len(taken)
        added += len(new)
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(report) + '\n')
        for fault in faults:
            handle.write(f'fault: {fault}\n')
    print(f'kept_wires: {len(report)} nets changed, {kept} released shapes kept, {cut_total} cut, {added} new')
    for fault in faults:
        print(f'kept_wires: {fault}')
    if faults:
        print('FAIL kept_wires')
        sys.exit(1)
    print('PASS kept_wires')


if __name__ == '__main__':
    main()
