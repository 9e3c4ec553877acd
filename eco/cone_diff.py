#!/usr/bin/env python3
"""Registers, clock gates and outputs whose next state differs between two
synthesized netlists, and the new netlist's fan-in cones of those that differ.

usage: cone_diff.py OLD.v NEW.v PLAN LIBERTY... [--vectors N]

PLAN.json and PLAN.tcl are written; the Tcl copy sets plan_cells and
plan_endpoints for the layout session.
"""

import hashlib
import json
import random
import re
import sys


# liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth and index < len(text):
                if text[index] == '{':
                    depth += 1
                elif text[index] == '}':
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {'inputs': [], 'outputs': {}, 'sequential': False, 'clock': None}
            if re.search(r'\n\s*(ff|latch|ff_bank|statetable)\s*\(', body):
                cell['sequential'] = True
            clock = re.search(r'(clocked_on|enable)\s*:\s*"([^"]+)"', body)
            if clock:
                cell['clock'] = clock.group(2).strip()
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_start = pin.end()
                depth = 1
                pin_index = pin_start
                while depth and pin_index < len(body):
                    if body[pin_index] == '{':
                        depth += 1
                    elif body[pin_index] == '}':
                        depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                direction = direction.group(1) if direction else 'input'
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                if direction == 'output':
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
                elif direction == 'input':
                    cell['inputs'].append(pin.group(1))
            for bus in re.finditer(r'\n\s*bus\s*\(\s*"?(\w+)"?\s*\)\s*\{(.*?)\n\s*\}', body, re.S):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', bus.group(2))
                if direction and direction.group(1) == 'output':
                    cell['outputs'][bus.group(1)] = None
                else:
                    cell['inputs'].append(bus.group(1))
            cell['bus'] = {m.group(1): (int(m.group(2)), int(m.group(3)))
                           for m in re.finditer(r'bus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?bus_type\s*:\s*"?\w*?(\d+)_(\d+)"?', body)}
            cells[name] = cell
    return cells


def compile_function(text, pins):
    # liberty operators: ! and ' negate, & * and space are AND, | + OR, ^ XOR
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!'&*|+^()01]", text)
    expression = []
    previous = None
    for token in tokens:
        operand_start = token == '(' or token == '!' or re.match(r'[A-Za-z_01]', token)
        if previous is not None and operand_start and (previous == ')' or previous == "'" or re.match(r'[A-Za-z_01]', previous)):
            expression.append('&')
        if token == '!':
            expression.append('~')
        elif token == "'":
            # postfix negation of the operand or group before
            depth = 0
            position = len(expression) - 1
            if expression[position] == ')':
                while True:
                    if expression[position] == ')':
                        depth += 1
                    elif expression[position] == '(':
                        depth -= 1
                        if depth == 0:
                            break
                    position -= 1
            expression.insert(position, '~(')
            expression.append(')')
        elif token in ('&', '*'):
            expression.append('&')
        elif token in ('|', '+'):
            expression.append('|')
        elif token == '^':
            expression.append('^')
        elif token in ('(', ')'):
            expression.append(token)
        elif token == '0':
            expression.append('0')
        elif token == '1':
            expression.append('ALL')
        else:
            if token not in pins:
                raise ValueError(f'function {text!r} names unknown pin {token}')
            expression.append(f'v[{token!r}]')
        previous = token
    return compile(' '.join(expression), text, 'eval')


# netlist
def split_top(text):
    parts = []
    depth = 0
    current = ''
    for char in text:
        if char in '({':
            depth += 1
        elif char in ')}':
            depth -= 1
        if char == ',' and depth == 0:
            parts.append(current)
            current = ''
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def net_list(expression):
    expression = expression.strip()
    if expression.startswith('{'):
        items = []
        for item in split_top(expression[1:-1]):
            items.extend(net_list(item))
        return items
    return [expression.strip()]


def read_netlist(path, library):
    text = open(path).read()
    text = re.sub(r'//[^\n]*', '', text)
    module = re.search(r'\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule', text, re.S)
    body = module.group(3)
    ports = {}
    for match in re.finditer(r'\b(input|output|inout)\s+(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);', body):
        for name in match.group(5).split(','):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f'{name}[{bit}]'] = match.group(1)
            else:
                ports[name] = match.group(1)
    instances = {}
    statement = re.compile(r'(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;', re.S)
    for match in statement.finditer(body):
        master, name, connections = match.group(1), match.group(2), match.group(3)
        if master in ('input', 'output', 'inout', 'wire', 'assign'):
            continue
        if master not in library:
            raise ValueError(f'{path}: cell {master} ({name}) has no liberty view')
        if name.startswith('\\'):
            name = name[1:]
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)', connections):
            nets = [net[1:] if net.startswith('\\') else net for net in net_list(pin.group(2))]
            nets = [net for net in nets if net]
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            elif nets:
                width = len(nets)
                for position, net in enumerate(nets):
                    pins[f'{pin.group(1)}[{width - 1 - position}]'] = net
        instances[name] = {'master': master, 'pins': pins}
    return ports, instances


def base_pin(pin):
    return pin.split('[')[0]


class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports, self.instances = read_netlist(path, library)
        self.driver = {}
        for name, instance in self.instances.items():
            cell = library[instance['master']]
            for pin, net in instance['pins'].items():
                if base_pin(pin) in cell['outputs']:
                    self.driver[net] = (name, pin)
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)

    def is_leaf_driver(self, name):
        if name == 'port':
            return True
        instance = self.instances[name]
        cell = self.library[instance['master']]
        return cell['sequential'] or any(function is None for function in cell['outputs'].values())

    def leaf_key(self, net):
        name, pin = self.driver[net]
        if name == 'port':
            return f'port:{pin}'
        return f'{name}/{pin}'

    def endpoints(self):
        points = {}
        for name, instance in self.instances.items():
            cell = self.library[instance['master']]
            if not (cell['sequential'] or any(function is None for function in cell['outputs'].values())):
                continue
            for pin, net in instance['pins'].items():
                if base_pin(pin) in cell['outputs'] or base_pin(pin) == cell['clock']:
                    continue
                points[f'{name}/{pin}'] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                points[f'port:{port}'] = port
        return points

    def cone(self, net, seen):
        if net in seen or net in ("1'b0", "1'b1") or net not in self.driver:
            return
        name, _ = self.driver[net]
        if self.is_leaf_driver(name):
            return
        seen.add(net)
        instance = self.instances[name]
        cell = self.library[instance['master']]
        for pin in cell['inputs']:
            if pin in instance['pins']:
                self.cone(instance['pins'][pin], seen)


def signature(netlist, net, values, memo, mask, programs):
    if net in memo:
        return memo[net]
    if net == "1'b0":
        return 0
    if net == "1'b1":
        return mask
    if net not in netlist.driver:
        raise ValueError(f'net {net} has no driver')
    name, pin = netlist.driver[net]
    if name == 'port' or netlist.is_leaf_driver(name):
        key = netlist.leaf_key(net)
        if key not in values:
            seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], 'little')
            values[key] = random.Random(seed).getrandbits(mask.bit_length())
        memo[net] = values[key]
        return memo[net]
    # iterative evaluation avoids deep recursion in long adder chains
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        name, pin = netlist.driver[current]
        if name == 'port' or netlist.is_leaf_driver(name):
            signature(netlist, current, values, memo, mask, programs)
            stack.pop()
            continue
        instance = netlist.instances[name]
        cell = netlist.library[instance['master']]
        pending = [instance['pins'][p] for p in cell['inputs']
                   if p in instance['pins'] and instance['pins'][p] not in memo
                   and instance['pins'][p] not in ("1'b0", "1'b1")]
        if pending:
            stack.extend(pending)
            continue
        inputs = {}
        for p in cell['inputs']:
            connected = instance['pins'].get(p, "1'b0")
            inputs[p] = mask if connected == "1'b1" else memo.get(connected, 0)
        key = (instance['master'], pin)
        if key not in programs:
            programs[key] = compile_function(cell['outputs'][pin], cell['inputs'])
        memo[current] = eval(programs[key], {'ALL': mask}, {'v': inputs}) & mask
        stack.pop()
    return memo[net]


def tcl_reference(ref):
    kind = next(key for key in ('net', 'port', 'leaf', 'constant') if key in ref)
    value = ref[kind]
    pin = ref.get('pin', '')
    return f'{{{kind}}} {{{value}}} {{{pin}}}'


def write_tcl(plan, path):
    with open(path, 'w') as out:
        out.write('# written by eco/cone_diff.py\n')
        out.write('set plan_cells {\n')
        for cell in plan['cells']:
            pins = []
            for pin, ref in sorted(cell['pins'].items()):
                if ref.get('output'):
                    pins.append(f'{{{{{pin}}} {{output}} {{{ref["net"]}}} {{}}}}')
                else:
                    pins.append(f'{{{{{pin}}} {tcl_reference(ref)}}}')
            clock = cell['clock'] or ''
            out.write(f'  {{{{{cell["name"]}}} {{{cell["master"]}}} {int(cell["sequential"])} {{{clock}}} {{{" ".join(pins)}}}}}\n')
        out.write('}\n')
        out.write('set plan_endpoints {\n')
        for point in plan['endpoints']:
            out.write(f'  {{{{{point["cell"]}}} {{{point["pin"]}}} {tcl_reference(point["from"])}}}\n')
        out.write('}\n')


def main():
    arguments = sys.argv[1:]
    vectors = 8192
    if '--vectors' in arguments:
        position = arguments.index('--vectors')
        vectors = int(arguments[position + 1])
        del arguments[position:position + 2]
    if len(arguments) < 4:
        sys.exit(__doc__)
    old_path, new_path, plan_path = arguments[:3]
    library = read_liberty(arguments[3:])
    old = Netlist(old_path, library)
    new = Netlist(new_path, library)
    mask = (1 << vectors) - 1
    values = {}
    programs = {}
    old_memo = {}
    new_memo = {}
    old_points = old.endpoints()
    new_points = new.endpoints()

    changed = []
    added = []
    for key, net in sorted(new_points.items()):
        if key not in old_points:
            added.append(key)
            continue
        if signature(old, old_points[key], values, old_memo, mask, programs) != \
                signature(new, net, values, new_memo, mask, programs):
            changed.append(key)
    removed = sorted(key for key in old_points if key not in new_points)

    # new cells and the cones that feed changed and added endpoints
    new_cells = sorted({key.split('/')[0] for key in added if not key.startswith('port:')})
    cone_nets = set()
    for key in changed + added:
        new.cone(new_points[key], cone_nets)
    for name in new_cells:
        instance = new.instances[name]
        cell = library[instance['master']]
        for pin, net in instance['pins'].items():
            if base_pin(pin) not in cell['outputs']:
                new.cone(net, cone_nets)
    gates = sorted({new.driver[net][0] for net in cone_nets})

    def reference(net):
        if net in ("1'b0", "1'b1"):
            return {'constant': int(net[-1])}
        if net in cone_nets:
            return {'net': net}
        name, pin = new.driver[net]
        if name in new_cells:
            return {'net': net}
        if name == 'port':
            return {'port': pin}
        return {'leaf': name, 'pin': pin}

    plan = {
        'vectors': vectors,
        'changed': changed,
        'added': added,
        'removed': removed,
        'cells': [],
        'endpoints': [],
    }
    for name in gates + new_cells:
        instance = new.instances[name]
        cell = library[instance['master']]
        entry = {'name': name, 'master': instance['master'], 'sequential': cell['sequential'],
                 'clock': cell['clock'], 'pins': {}}
        for pin, net in instance['pins'].items():
            if base_pin(pin) in cell['outputs']:
                entry['pins'][pin] = {'net': net, 'output': True}
            else:
                entry['pins'][pin] = reference(net)
        plan['cells'].append(entry)
    for key in changed:
        name, pin = key.split('/', 1) if not key.startswith('port:') else (key, None)
        plan['endpoints'].append({'cell': name, 'pin': pin, 'from': reference(new_points[key])})
    json.dump(plan, open(plan_path + '.json', 'w'), indent=1)
    write_tcl(plan, plan_path + '.tcl')

    print(f'cone_diff: {len(old_points)} endpoints in {old_path}, {len(new_points)} in {new_path}, {vectors} vectors')
    for key in changed:
        print(f'cone_diff: changed {key}')
    for key in added:
        print(f'cone_diff: added {key}')
    for key in removed:
        print(f'cone_diff: removed {key}')
    print(f'cone_diff: {len(gates)} gates in the cones, {len(new_cells)} new registers and gates')


if __name__ == '__main__':
    main()
