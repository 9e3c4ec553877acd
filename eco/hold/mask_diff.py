# layers whose shapes differ between two GDS files of one block
# usage: klayout -b -r eco/hold/mask_diff.py -rd before=A.gds -rd after=B.gds -rd report=OUT.txt
# Each layer of either file is flattened from its top cell and the two are
# compared by XOR; a layer with any difference is a mask to be made again.
import sys

import pya

NAMES = {(64, 20): 'nwell', (65, 20): 'diff', (66, 20): 'poly', (66, 44): 'licon', (67, 20): 'li1',
         (67, 44): 'mcon', (68, 20): 'met1', (68, 44): 'via', (69, 20): 'met2', (69, 44): 'via2',
         (70, 20): 'met3', (70, 44): 'via3', (71, 20): 'met4', (71, 44): 'via4', (72, 20): 'met5'}


def region(layout, cell, key, store):
    index = layout.find_layer(key[0], key[1])
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index), store)


def main():
    before = pya.Layout()
    before.read(before_path)
    after = pya.Layout()
    after.read(after_path)
    if before.top_cell() is None or after.top_cell() is None:
        sys.exit('mask_diff: a file has no top cell')
    keys = {(info.layer, info.datatype) for info in before.layer_infos()}
    keys |= {(info.layer, info.datatype) for info in after.layer_infos()}
    # hierarchical regions, so that equal cells compare once
    store = pya.DeepShapeStore()
    store.threads = 4
    lines = []
    changed = []
    for key in sorted(keys):
        difference = region(before, before.top_cell(), key, store) ^ region(after, after.top_cell(), key, store)
        name = NAMES.get(key, '')
        area = difference.area() * before.dbu * before.dbu
        lines.append(f'{key[0]}/{key[1]} {name} {difference.count()} shapes {area:.3f} um2')
        if not difference.is_empty():
            changed.append(f'{key[0]}/{key[1]}' + (f' ({name})' if name else ''))
    with open(report_path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'mask_diff: {len(keys)} layers compared, {len(changed)} differ: {", ".join(changed) if changed else "none"}')


before_path = globals().get('before')
after_path = globals().get('after')
report_path = globals().get('report')
if not before_path or not after_path or not report_path:
    sys.exit('mask_diff: before, after and report must be given')
main()
