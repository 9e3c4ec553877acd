#!/usr/bin/env python3
"""The changed cone of a metal-only ECO as a module of its own, and the
gates that synthesis mapped it to.

usage: spare_map.py library LIBERTY OUT.lib KIND...
       spare_map.py cone PLAN.json NEW.v OUT_DIR LIBERTY...
       spare_map.py gates OUT_DIR MAPPED.v LIBERTY...

library writes a copy of LIBERTY that holds only the spare kinds, which
synthesis maps the cone to;

cone writes OUT_DIR/cone.v and OUT_DIR/cone.json (with a Tcl copy,
cone.tcl) from the plan of eco/cone_diff.py; gates writes OUT_DIR/gates.json
(and gates.tcl) from the mapped module.
"""

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..'))
import cone_diff  # noqa: E402


def library(path, out_path, kinds):
    text = open(path).read()
    cells = list(re.finditer(r'\n(\s*)cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text))
    if not cells:
        raise ValueError(f'{path} holds no cells')
    pieces = [text[:cells[0].start()]]
    found = set()
    for match in cells:
        depth = 1
        index = match.end()
        while depth:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        name = match.group(2)
        if any(name.endswith('__' + kind) for kind in kinds):
            pieces.append(text[match.start():index])
            found.add(name.split('__')[-1])
    missing = sorted(set(kinds) - found)
    if missing:
        raise ValueError(f'{path} lacks {missing}')
    pieces.append('\n}\n')
    open(out_path, 'w').write(''.join(pieces))
    print(f'spare_map: {len(found)} kinds in {out_path}')


def verilog_function(text, names):
    # liberty operators: ! and ' negate, & * and space are AND, | + OR, ^ XOR
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()01]", text)
    out = []
    previous = None
    for token in tokens:
        starts = token in ('(', '!') or re.match(r'[A-Za-z_01]', token)
        if previous is not None and starts and (previous in (')', "'") or re.match(r'[A-Za-z_01]', previous)):
            out.append('&')
        if token == '!':
            out.append('~')
        elif token == "'":
            depth = 0
            position = len(out) - 1
            if out[position] == ')':
                while True:
                    if out[position] == ')':
                        depth += 1
                    elif out[position] == '(':
                        depth -= 1
                        if depth == 0:
                            break
                    position -= 1
            out.insert(position, '~(')
            out.append(')')
        elif token in ('&', '*'):
            out.append('&')
        elif token in ('|', '+'):
            out.append('|')
        elif token in ('^', '(', ')'):
            out.append(token)
        elif token in ('0', '1'):
            out.append("1'b" + token)
        else:
            if token not in names:
                raise ValueError(f'function {text!r} names unknown pin {token}')
            out.append(names[token])
        previous = token
    return ' '.join(out)


def tcl_value(value):
    """A JSON value as a Tcl word: objects as dicts, arrays as lists."""
    if isinstance(value, dict):
        return '{' + ' '.join(f'{tcl_value(str(key))} {tcl_value(item)}' for key, item in value.items()) + '}'
    if isinstance(value, list):
        return '{' + ' '.join(tcl_value(item) for item in value) + '}'
    if isinstance(value, bool):
        return '1' if value else '0'
    text = str(value)
    if re.fullmatch(r'[\w.$:/-]+', text):
        return text
    return '{' + text + '}'


def write_tcl(path, name, value):
    with open(path, 'w') as handle:
        handle.write(f'# written by eco/hold/spare_map.py\nset {name} {tcl_value(value)}\n')


def reference(pin):
    if 'leaf' in pin:
        return {'kind': 'leaf', 'inst': pin['leaf'], 'pin': pin['pin']}
    if 'port' in pin:
        return {'kind': 'port', 'name': pin['port']}
    return {'kind': 'net', 'name': pin['net']}


def cone(plan_path, new_path, out_dir, liberty):
    library = cone_diff.read_liberty(liberty)
    plan = json.load(open(plan_path))
    _, instances = cone_diff.read_netlist(new_path, library)
    by_output = {}
    for cell in plan['cells']:
        if cell['sequential']:
            continue
        for pin, connection in cell['pins'].items():
            if connection.get('output'):
                by_output[connection['net']] = (cell, pin)
    new_registers = [cell for cell in plan['cells'] if cell['sequential']]
    new_nets = {pin['net']: cell['name'] for cell in new_registers for pin in cell['pins'].values() if pin.get('output')}

    # data pins are mapped; a new register's clock and reset follow a
    # register of the new netlist on the same nets that the layout has
    targets = [(endpoint['cell'], endpoint['pin'], endpoint['from']) for endpoint in plan['endpoints']]
    siblings = {}
    for cell in new_registers:
        for pin, connection in cell['pins'].items():
            if connection.get('output'):
                continue
            library_cell = library[cell['master']]
            if pin == cell['clock'] or pin.startswith('RESET') or pin.startswith('SET'):
                net = instances[cell['name']]['pins'][pin]
                mates = sorted(name for name, inst in instances.items()
                               if name != cell['name'] and inst['pins'].get(pin) == net and name not in new_nets.values()
                               and library[inst['master']]['sequential'])
                if not mates:
                    raise ValueError(f'no register of the new netlist shares {cell["name"]}/{pin}')
                siblings[f'{cell["name"]}/{pin}'] = mates
            elif pin in library_cell['inputs']:
                targets.append((cell['name'], pin, connection))

    # reset mates that share the clock too come first
    for cell in new_registers:
        clock_mates = siblings.get(f'{cell["name"]}/{cell["clock"]}', [])
        for key in [key for key in siblings if key.startswith(cell['name'] + '/') and not key.endswith('/' + str(cell['clock']))]:
            mates = siblings[key]
            siblings[key] = ([mate for mate in mates if mate in clock_mates] + [mate for mate in mates if mate not in clock_mates])[:8]

    inputs = {}
    outputs = []
    assigns = []
    wires = set()
    done = set()

    def signal(connection):
        if 'net' in connection and connection['net'] in by_output:
            build(connection['net'])
            return 'n_' + re.sub(r'\W', '_', connection['net'])
        key = json.dumps(reference(connection), sort_keys=True)
        if key not in inputs:
            inputs[key] = f'in_{len(inputs)}'
        return inputs[key]

    def build(net):
        if net in done:
            return
        done.add(net)
        cell, output_pin = by_output[net]
        function = library[cell['master']]['outputs'][output_pin]
        names = {pin: signal(connection) for pin, connection in cell['pins'].items() if not connection.get('output')}
        wire = 'n_' + re.sub(r'\W', '_', net)
        wires.add(wire)
        assigns.append(f'    assign {wire} = {verilog_function(function, names)};')

    # a pin fed straight from a fixed pin is a plain connection, not mapped
    direct = []
    for cell, pin, connection in targets:
        if not ('net' in connection and connection['net'] in by_output) and 'net' not in connection:
            direct.append({'cell': cell, 'pin': pin, 'from': reference(connection)})
            continue
        source = signal(connection)
        name = f'out_{len(outputs)}'
        outputs.append({'cell': cell, 'pin': pin, 'signal': name})
        assigns.append(f'    assign {name} = {source};')

    ports = sorted(inputs.values(), key=lambda name: int(name[3:])) + [out['signal'] for out in outputs]
    lines = ['module hold_cone (' + ', '.join(ports) + ');']
    lines += [f'    input {name};' for name in sorted(inputs.values(), key=lambda name: int(name[3:]))]
    lines += [f'    output {out["signal"]};' for out in outputs]
    lines += [f'    wire {wire};' for wire in sorted(wires)]
    lines += assigns
    lines.append('endmodule')
    os.makedirs(out_dir, exist_ok=True)
    open(os.path.join(out_dir, 'cone.v'), 'w').write('\n'.join(lines) + '\n')
    description = {
        'inputs': {name: json.loads(key) for key, name in inputs.items()},
        'outputs': outputs,
        'direct': direct,
        'siblings': siblings,
        'new_registers': [{'name': cell['name'], 'master': cell['master'], 'clock': cell['clock']} for cell in new_registers],
        'new_nets': new_nets,
    }
    json.dump(description, open(os.path.join(out_dir, 'cone.json'), 'w'), indent=1, sort_keys=True)
    write_tcl(os.path.join(out_dir, 'cone.tcl'), 'cone', description)
    print(f'spare_map: {len(inputs)} inputs, {len(outputs)} outputs, {len(assigns) - len(outputs)} gates in the cone, '
          f'{len(direct)} plain connections, {len(new_registers)} new registers')


def gates(out_dir, mapped_path, liberty):
    library = cone_diff.read_liberty(liberty)
    ports, instances = cone_diff.read_netlist(mapped_path, library)
    description = json.load(open(os.path.join(out_dir, 'cone.json')))
    result = []
    for name in sorted(instances):
        inst = instances[name]
        cell = library[inst['master']]
        if cell['sequential']:
            raise ValueError(f'mapped cone holds a register {name}')
        pins = {}
        for pin, net in inst['pins'].items():
            pins[pin] = {'net': net, 'output': pin in cell['outputs']}
        result.append({'name': name, 'master': inst['master'], 'pins': pins})
    # outputs driven straight from an input, as for a new register's data
    assigns = re.findall(r'\bassign\s+(\\?\S+)\s*=\s*(\\?\S+?)\s*;', open(mapped_path).read())
    mapped = {'gates': result, 'assigns': [[left, right] for left, right in assigns], 'ports': ports}
    json.dump(mapped, open(os.path.join(out_dir, 'gates.json'), 'w'), indent=1, sort_keys=True)
    write_tcl(os.path.join(out_dir, 'gates.tcl'), 'mapped', mapped)
    kinds = {}
    for gate in result:
        kinds[gate['master']] = kinds.get(gate['master'], 0) + 1
    print(f'spare_map: {len(result)} gates, ' + ', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items())))
    unknown = [name for name in description['inputs']] + [out['signal'] for out in description['outputs']]
    missing = [name for name in unknown if name not in ports]
    if missing:
        raise ValueError(f'mapped cone lacks ports {missing}')


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    if sys.argv[1] == 'library':
        library(sys.argv[2], sys.argv[3], sys.argv[4:])
    elif sys.argv[1] == 'cone':
        cone(sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:])
    elif sys.argv[1] == 'gates':
        gates(sys.argv[2], sys.argv[3], sys.argv[4:])
    else:
        sys.exit(__doc__)


if __name__ == '__main__':
    main()
