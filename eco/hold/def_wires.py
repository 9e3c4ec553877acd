#!/usr/bin/env python3
"""Wire edits on a routed DEF for a metal-only ECO.

usage: def_wires.py cut LAYOUT.def CUTS.txt OUT.def REPORT.txt [RECONNECT.txt]
       (a CUTS.txt line "keep net inst pin layer x0 y0 x1 y1 .." names a
       pin that stays on the net, where the walk stops)
       def_wires.py splice LAYOUT.def ROUTED.def NETS.txt OUT.def
       (NETS.txt lines: "new NET", "gain NET" for a net routed with its
       released wiring, all of which it must still hold, that takes the
       routed shapes it lacks, "rewire NET"
       for a net of met1 to met3 routed again whole, or "branch NET
       SCRATCH_NET")
"""

import bisect
import re
import sys
from collections import defaultdict

STACK = ['li1', 'mcon', 'met1', 'via', 'met2', 'via2', 'met3', 'via3', 'met4', 'via4', 'met5']
RANK = {layer: index for index, layer in enumerate(STACK)}
TECH_VIA = re.compile(r'(L1M1|M1M2|M2M3|M3M4|M4M5)_PR(_R|_M|_MR|_C)?$')
TECH_VIA_LAYERS = {
    'L1M1': ('li1', 'mcon', 'met1'),
    'M1M2': ('met1', 'via', 'met2'),
    'M2M3': ('met2', 'via2', 'met3'),
    'M3M4': ('met3', 'via3', 'met4'),
    'M4M5': ('met4', 'via4', 'met5'),
}
ROUTING = {'ROUTED', 'FIXED', 'COVER', 'NOSHIELD'}
ORIENTS = {'N', 'S', 'E', 'W', 'FN', 'FS', 'FE', 'FW'}

# the ECO may change wires from met1 to met3 and vias up to via2
LOWEST_METAL = RANK['met1']
HIGHEST_METAL = RANK['met3']
HIGHEST_CUT = RANK['via2']

# half the least wire width of each layer, in nm
HALF_WIDTH = {'li1': 85, 'met1': 70, 'met2': 70, 'met3': 150, 'met4': 150, 'met5': 800}


class WireError(Exception):
    pass


# nets whose kept wiring was cleared off a lost pin, to be joined again
SPLIT = set()


class Token:
    __slots__ = ('text', 'line', 'start', 'end')

    def __init__(self, text, line, start, end):
        self.text = text
        self.line = line
        self.start = start
        self.end = end


class Shape:
    __slots__ = ('kind', 'layer', 'a', 'b', 'ext_a', 'ext_b', 'mask', 'via', 'layers', 'orient',
                 'rect', 'pieces')

    def __init__(self, kind, layer):
        self.kind = kind
        self.layer = layer
        self.a = self.b = None
        self.ext_a = self.ext_b = None
        self.mask = None
        self.via = None
        self.layers = None
        self.orient = None
        self.rect = None
        self.pieces = []

    def where(self):
        x, y = self.a
        if self.kind == 'via':
            return f'{self.via} at ( {x} {y} )'
        if self.kind == 'wire':
            return f'{self.layer} wire ( {x} {y} ) ( {self.b[0]} {self.b[1]} )'
        return f'{self.layer} patch at ( {x} {y} )'


class Edge:
    __slots__ = ('shape', 'ends')

    def __init__(self, shape, first, second):
        self.shape = shape
        self.ends = (first, second)

    def other(self, node):
        return self.ends[1] if self.ends[0] == node else self.ends[0]


class Statement:
    __slots__ = ('first', 'last', 'body', 'group', 'status', 'prefix', 'shapes')

    def __init__(self, first, body, group, status):
        self.first = first
        self.body = body
        self.last = None
        self.group = group
        self.status = status
        self.prefix = []
        self.shapes = []


def read_def(path):
    try:
        with open(path, encoding='utf-8', errors='surrogateescape', newline='') as handle:
            return handle.read().split('\n')
    except OSError as error:
        raise WireError(f'cannot read {path}: {error.strerror}')


def write_text(path, lines):
    with open(path, 'w', encoding='utf-8', errors='surrogateescape', newline='') as handle:
        handle.write('\n'.join(lines))


def plain(name):
    return name.replace('\\', '')


def section(lines, name, path, required=True):
    start = None
    for index, line in enumerate(lines):
        words = line.split(None, 2)
        if start is None and words[:1] == [name]:
            start = index
        elif start is not None and words[:2] == ['END', name]:
            return start, index
    if required:
        raise WireError(f'{path} has no complete {name} section')
    return None


def blocks(lines, span, path, what):
    """Start and end line of every entry of a section, by name."""
    found = {}
    if span is None:
        return found
    index = span[0] + 1
    while index < span[1]:
        line = lines[index]
        if line.lstrip().startswith('- '):
            name = line.split()[1]
            end = index
            while not lines[end].rstrip().endswith(';'):
                end += 1
                if end >= span[1]:
                    raise WireError(f'{path}: {what} {name} has no closing ;')
            if name in found:
                raise WireError(f'{path}: {what} {name} is given twice')
            found[name] = (index, end)
            index = end
        index += 1
    return found


def tokens(lines, start, end):
    found = []
    for number in range(start, end + 1):
        for match in re.finditer(r'\S+', lines[number]):
            found.append(Token(match.group(), number, match.start(), match.end()))
    return found


class Layout:
    def __init__(self, path):
        self.path = path
        self.lines = read_def(path)
        self.units = 1000
        for line in self.lines[:100]:
            words = line.split()
            if words[:3] == ['UNITS', 'DISTANCE', 'MICRONS'] and len(words) > 3 and words[3].isdigit():
                self.units = int(words[3])
        self.nets = blocks(self.lines, section(self.lines, 'NETS', path), path, 'net')
        self.pins = blocks(self.lines, section(self.lines, 'PINS', path, False), path, 'pin')
        self.vias = {}
        for name, (start, end) in blocks(self.lines, section(self.lines, 'VIAS', path, False), path,
                                         'via').items():
            self.vias[name] = [token.text for token in tokens(self.lines, start, end)]
        self.plain_nets = defaultdict(list)
        for name in self.nets:
            self.plain_nets[plain(name)].append(name)
        self.parsed = {}

    def find(self, name):
        if name in self.nets:
            return name
        matches = self.plain_nets.get(plain(name), [])
        if len(matches) == 1:
            return matches[0]
        if matches:
            raise WireError(f'{self.path}: net {name} matches {len(matches)} nets')
        return None

    def net(self, name):
        if name not in self.parsed:
            start, end = self.nets[name]
            self.parsed[name] = Net(self, name, start, end)
        return self.parsed[name]

    def via_layers(self, name):
        if name in self.vias:
            words = self.vias[name]
            if 'LAYERS' in words:
                at = words.index('LAYERS')
                found = set(words[at + 1:at + 4])
            else:
                found = {words[at + 1] for at, word in enumerate(words[:-1]) if word in ('RECT', 'POLYGON')}
            if len(found) == 3 and found <= set(RANK):
                bottom, cut, top = sorted(found, key=RANK.get)
                if RANK[bottom] % 2 == 0 and RANK[cut] == RANK[bottom] + 1 and RANK[top] == RANK[cut] + 1:
                    return bottom, cut, top
            raise WireError(f'{self.path}: cannot tell the layers of via {name}')
        match = TECH_VIA.match(name)
        if match:
            return TECH_VIA_LAYERS[match.group(1)]
        raise WireError(f'{self.path}: via {name} is neither in the VIAS section nor a technology via')

    def pin_shapes(self, name):
        if name not in self.pins:
            raise WireError(f'{self.path}: block pin {name} is not in the PINS section')
        start, end = self.pins[name]
        words = [token.text for token in tokens(self.lines, start, end)]
        ports = [[]]
        placed = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == 'PORT' and ports[-1]:
                ports.append([])
            elif word in ('LAYER', 'POLYGON'):
                layer = words[index + 1]
                index += 2
                numbers = []
                while index < len(words) and words[index] != '+' and words[index] != ';':
                    if re.fullmatch(r'-?\d+', words[index]) and words[index - 1] not in (
                            'MASK', 'SPACING', 'DESIGNRULEWIDTH'):
                        numbers.append(int(words[index]))
                    index += 1
                xs, ys = numbers[0::2], numbers[1::2]
                if xs and ys:
                    ports[-1].append((layer, min(xs), min(ys), max(xs), max(ys)))
                continue
            elif word in ('PLACED', 'FIXED', 'COVER') and words[index + 1] == '(':
                placed.append((int(words[index + 2]), int(words[index + 3]), words[index + 5]))
            index += 1
        shapes = []
        for port, (x, y, orient) in zip(ports, placed):
            for layer, x0, y0, x1, y1 in port:
                corners = [turn(orient, x0, y0), turn(orient, x1, y1)]
                shapes.append((layer, x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
        return shapes


def turn(orient, x, y):
    return {'N': (x, y), 'S': (-x, -y), 'W': (-y, x), 'E': (y, -x),
            'FN': (-x, y), 'FS': (x, -y), 'FW': (y, x), 'FE': (-y, -x)}[orient]


class Net:
    def __init__(self, layout, name, start, end):
        self.layout = layout
        self.name = name
        self.start = start
        self.end = end
        self.pins = []
        self.statements = []
        self.groups = []
        self.tail = ''
        self.read(tokens(layout.lines, start, end))

    def fail(self, text):
        raise WireError(f'{self.layout.path}: net {self.name}: {text}')

    def read(self, words):
        if len(words) < 3 or words[0].text != '-' or words[-1].text != ';':
            self.fail('cannot read the net entry')
        index = 2
        while words[index].text == '(':
            close = index + 1
            while words[close].text != ')':
                close += 1
                if close + 1 >= len(words):
                    self.fail('cannot read a connection')
            if close - index < 3:
                self.fail('cannot read a connection')
            self.pins.append((words[index + 1].text, words[index + 2].text))
            index = close + 1

        # attributes, with the routing groups kept together
        routing_done = False
        while words[index].text != ';':
            if words[index].text != '+' or index + 1 >= len(words):
                self.fail(f'cannot read "{words[index].text}"')
            key = words[index + 1].text
            if key == 'SUBNET':
                self.fail('SUBNET wiring is not supported')
            if key not in ROUTING:
                if self.statements:
                    routing_done = True
                index += 2
                while words[index].text not in ('+', ';'):
                    index += 1
                continue
            if routing_done:
                self.fail('routing groups are split by other attributes')
            group = len(self.groups)
            self.groups.append(key)
            first = index
            body = index + 2
            while True:
                close = body
                while words[close].text not in ('NEW', '+', ';'):
                    close += 1
                statement = Statement(words[first], words[body], group, key)
                statement.last = words[close - 1]
                self.statements.append(statement)
                self.shapes_of(statement, words[body:close])
                if words[close].text != 'NEW':
                    break
                first = close
                body = close + 1
            index = close
        self.check_lines()

    def shapes_of(self, statement, words):
        texts = [word.text for word in words]
        if not texts or texts[0] not in RANK:
            self.fail(f'unknown routing layer {texts[0] if texts else "(none)"}')
        layer = texts[0]
        index = 1
        while index < len(texts) and texts[index] in ('TAPER', 'TAPERRULE', 'STYLE'):
            step = 1 if texts[index] == 'TAPER' else 2
            statement.prefix.extend(texts[index:index + step])
            index += step
        point = None
        extension = None
        mask = None
        while index < len(texts):
            word = texts[index]
            if word == '(':
                if ')' not in texts[index:]:
                    self.fail('a point has no closing )')
                close = texts.index(')', index)
                values = texts[index + 1:close]
                if len(values) not in (2, 3):
                    self.fail(f'cannot read point ( {" ".join(values)} )')
                try:
                    x = point[0] if values[0] == '*' else int(values[0])
                    y = point[1] if values[1] == '*' else int(values[1])
                    ext = int(values[2]) if len(values) == 3 else None
                except (TypeError, ValueError):
                    self.fail(f'cannot read point ( {" ".join(values)} )')
                if point is not None:
                    shape = Shape('wire', layer)
                    shape.a, shape.b = point, (x, y)
                    shape.ext_a, shape.ext_b = extension, ext
                    shape.mask = mask
                    if shape.a == shape.b:
                        shape.kind = 'dot'
                    elif shape.a[0] != shape.b[0] and shape.a[1] != shape.b[1]:
                        self.fail(f'wire ( {point[0]} {point[1]} ) ( {x} {y} ) is not orthogonal')
                    statement.shapes.append(shape)
                    mask = None
                point = (x, y)
                extension = ext
                index = close + 1
            elif word == 'MASK':
                mask = texts[index + 1]
                index += 2
            elif word == 'RECT':
                if point is None or texts[index + 1:index + 2] != ['('] or texts[index + 6:index + 7] != [')']:
                    self.fail('cannot read a RECT patch')
                shape = Shape('rect', layer)
                shape.a = point
                shape.rect = tuple(int(value) for value in texts[index + 2:index + 6])
                shape.mask = mask
                statement.shapes.append(shape)
                mask = None
                index += 7
            elif word == 'VIRTUAL':
                self.fail('VIRTUAL points are not supported')
            else:
                if point is None:
                    self.fail(f'via {word} has no point')
                shape = Shape('via', layer)
                shape.a = point
                shape.via = word
                shape.layers = self.layout.via_layers(word)
                shape.mask = mask
                mask = None
                index += 1
                if index < len(texts) and texts[index] in ORIENTS:
                    shape.orient = texts[index]
                    index += 1
                statement.shapes.append(shape)
                if layer == shape.layers[0]:
                    layer = shape.layers[2]
                elif layer == shape.layers[2]:
                    layer = shape.layers[0]
                else:
                    self.fail(f'via {word} does not touch {layer}')

    def check_lines(self):
        """Each statement must start a line and end one, so lines can be kept or dropped whole."""
        lines = self.layout.lines
        for number, statement in enumerate(self.statements):
            first, last = statement.first, statement.last
            if lines[first.line][:first.start].strip():
                self.fail('routing statements must each start a line')
            if number + 1 < len(self.statements) and lines[last.line][last.end:].strip():
                self.fail('routing statements must each end a line')
        if self.statements:
            last = self.statements[-1].last
            self.tail = self.layout.lines[last.line][last.end:]

    def shapes(self):
        return [shape for statement in self.statements for shape in statement.shapes]

    def source(self, statement):
        """Indent, keyword, body and trailing text of a statement as written."""
        lines = self.layout.lines
        first, body, last = statement.first, statement.body, statement.last
        if body.line != first.line:
            self.fail('a routing keyword is apart from its statement')
        indent = lines[first.line][:first.start]
        keyword = lines[first.line][first.start:body.start]
        if body.line == last.line:
            text = lines[body.line][body.start:last.end]
        else:
            text = '\n'.join([lines[body.line][body.start:]] + lines[body.line + 1:last.line]
                             + [lines[last.line][:last.end]])
        return indent, keyword, text, lines[last.line][last.end:]

    def region(self):
        return self.statements[0].first.line, self.statements[-1].last.line


# routing graph

class Graph:
    def __init__(self, shapes):
        self.incident = defaultdict(list)
        self.edges = []
        self.patches = defaultdict(list)
        anchors = defaultdict(set)
        for shape in shapes:
            if shape.kind == 'wire':
                anchors[shape.layer].update((shape.a, shape.b))
            elif shape.kind == 'via':
                anchors[shape.layers[0]].add(shape.a)
                anchors[shape.layers[2]].add(shape.a)
            else:
                anchors[shape.layer].add(shape.a)
        self.crossings(shapes, anchors)

        rows = defaultdict(list)
        columns = defaultdict(list)
        for layer, points in anchors.items():
            for x, y in points:
                rows[layer, y].append(x)
                columns[layer, x].append(y)
        for values in list(rows.values()) + list(columns.values()):
            values.sort()

        for shape in shapes:
            if shape.kind == 'wire':
                points = self.split(shape, rows, columns)
                shape.pieces = []
                for index in range(len(points) - 1):
                    edge = Edge(shape, (shape.layer,) + points[index], (shape.layer,) + points[index + 1])
                    shape.pieces.append(edge)
                    self.add(edge)
            elif shape.kind == 'via':
                edge = Edge(shape, (shape.layers[0],) + shape.a, (shape.layers[2],) + shape.a)
                shape.pieces = [edge]
                self.add(edge)
            else:
                self.patches[(shape.layer,) + shape.a].append(shape)

    def add(self, edge):
        self.edges.append(edge)
        for node in edge.ends:
            self.incident[node].append(edge)

    @staticmethod
    def crossings(shapes, anchors):
        across = defaultdict(list)
        down = defaultdict(list)
        for shape in shapes:
            if shape.kind != 'wire':
                continue
            (x0, y0), (x1, y1) = shape.a, shape.b
            if y0 == y1:
                across[shape.layer].append((y0, min(x0, x1), max(x0, x1)))
            else:
                down[shape.layer].append((x0, min(y0, y1), max(y0, y1)))
        for layer, horizontals in across.items():
            for x, bottom, top in down.get(layer, ()):
                for y, left, right in horizontals:
                    if left < x < right and bottom < y < top:
                        anchors[layer].add((x, y))

    @staticmethod
    def split(shape, rows, columns):
        (x0, y0), (x1, y1) = shape.a, shape.b
        if y0 == y1:
            values = rows[shape.layer, y0]
            low, high = min(x0, x1), max(x0, x1)
            inner = values[bisect.bisect_right(values, low):bisect.bisect_left(values, high)]
            points = [(x, y0) for x in inner]
        else:
            values = columns[shape.layer, x0]
            low, high = min(y0, y1), max(y0, y1)
            inner = values[bisect.bisect_right(values, low):bisect.bisect_left(values, high)]
            points = [(x0, y) for y in inner]
        if shape.a > shape.b:
            points.reverse()
        return [shape.a] + points + [shape.b]


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def changeable(shape):
    if shape.kind == 'via':
        return RANK[shape.layers[1]] <= HIGHEST_CUT
    return LOWEST_METAL <= RANK[shape.layer] <= HIGHEST_METAL


def cut_net(layout, net, losses, found_pins, held=()):
    """Remove each lost pin's branch; return the removed edges and the terminal count kept."""
    name = net.name
    shapes = net.shapes()
    if not shapes:
        raise WireError(f'net {name} has no wiring in {layout.path}')
    graph = Graph(shapes)

    # lost terminals: nodes inside the pin's shapes on their own layer
    terminals = {}
    for inst, pin, boxes in losses:
        terminals[inst, pin] = [node for node in graph.incident
                                if any(box[0] == node[0] and inside(node[1:], box[1:]) for box in boxes)]
        if not terminals[inst, pin]:
            raise WireError(f'net {name}: no via or wire end of the net lies inside the shapes of {inst} {pin}')
    lost = {node for found in terminals.values() for node in found}

    # kept terminals: vias on other cell pins and block pin shapes
    kept = set()
    kept_vias = 0
    for edge in graph.edges:
        if edge.shape.kind == 'via' and edge.shape.layers[0] == 'li1' and edge.ends[0] not in lost:
            kept.update(edge.ends)
            kept_vias += 1
    # with the kept pins' own shapes, from "keep" lines of CUTS.txt
    blocks = [box for inst, pin in found_pins if inst == 'PIN' for box in layout.pin_shapes(pin)] + list(held)
    for node in graph.incident:
        if any(box[0] == node[0] and inside(node[1:], box[1:]) for box in blocks):
            kept.add(node)
    kept -= lost

    removed = set()
    for (inst, pin), starts in terminals.items():
        before = set(removed)
        walk = [(node, True) for node in starts]
        while walk:
            node, start = walk.pop()
            if node in kept:
                continue
            rest = [edge for edge in graph.incident[node] if id(edge) not in removed]
            if len(rest) >= 2:
                continue
            if not rest:
                if start:
                    continue
                raise WireError(f'net {name}: the branch of {inst} {pin} ends at ( {node[1]} {node[2]} ) '
                                f'on {node[0]}, where no kept cell or block pin is seen; it may be a macro '
                                f'pin, so the branch is not cut')
            removed.add(id(rest[0]))
            walk.append((rest[0].other(node), False))
        for edge in graph.edges:
            if id(edge) in removed and id(edge) not in before and not changeable(edge.shape):
                raise WireError(f'net {name}: the branch of {inst} {pin} reaches '
                                f'{edge.shape.where()}, beyond met1 to met3 and their vias')

    # kept wiring of the net on the metal over a lost pin (met1 over an li1
    # pin, the pin's own layer for a met1 pin) would shut the pin in or
    # short it to its new net: those pieces go too, with the stubs they
    # leave, and the net is listed to be joined again by the router
    over = set()
    for inst, pin, boxes in losses:
        for box in boxes:
            if box[0] not in ('li1', 'met1'):
                continue
            above = 'met1' if box[0] == 'li1' else box[0]
            half = HALF_WIDTH[above] * layout.units // 1000
            for edge in graph.edges:
                if id(edge) in removed:
                    continue
                shape = edge.shape
                if shape.kind == 'wire' and shape.layer == above and crosses(
                        edge.ends[0][1:], edge.ends[1][1:], box[1:], half):
                    over.add(id(edge))
                elif shape.kind == 'via' and above in (shape.layers[0], shape.layers[2]) and box[0] != 'li1' \
                        and inside(shape.a, box[1:]):
                    over.add(id(edge))
    for inst, pin, boxes in losses:
        for box in boxes:
            if box[0] not in ('li1', 'met1'):
                continue
            above = 'met1' if box[0] == 'li1' else box[0]
            for node, patches in graph.patches.items():
                edges = graph.incident.get(node, [])
                if edges and all(id(edge) in removed for edge in edges):
                    continue
                for patch in patches:
                    if patch.kind == 'rect' and patch.layer == above and patch.pieces is not None \
                            and overlaps(patch_box(patch), box[1:]):
                        if not changeable(patch):
                            raise WireError(f'net {name}: clearing {inst} {pin} would take the {patch.where()}')
                        patch.pieces = None
                        SPLIT.add(name)
    if over:
        SPLIT.add(name)
        removed |= over
        pruned = True
        while pruned:
            pruned = False
            for node, edges in graph.incident.items():
                if node in kept:
                    continue
                rest = [edge for edge in edges if id(edge) not in removed]
                if len(rest) == 1:
                    removed.add(id(rest[0]))
                    over.add(id(rest[0]))
                    pruned = True
        for edge in graph.edges:
            if id(edge) in over and not changeable(edge.shape):
                raise WireError(f'net {name}: clearing {inst} {pin} would take {edge.shape.where()}, '
                                f'beyond met1 to met3 and their vias')

    # patches go with the node they sit on
    for node, patches in graph.patches.items():
        edges = graph.incident.get(node, [])
        if edges and all(id(edge) in removed for edge in edges):
            for patch in patches:
                if not changeable(patch):
                    raise WireError(f'net {name}: the cut would take the {patch.where()}, '
                                    f'beyond met1 to met3')
                patch.pieces = None
    # a net left with its driver alone, such as a tie that lost its last
    # load, loses all its wiring; any other net must keep some
    if all(id(edge) in removed for edge in graph.edges) and len(found_pins) > 1:
        raise WireError(f'net {name}: the cut would remove the whole wiring of the net')

    # nothing kept may still touch a lost pin
    for inst, pin, boxes in losses:
        for node in terminals[inst, pin]:
            if any(id(edge) not in removed for edge in graph.incident[node]):
                raise WireError(f'net {name}: the wiring kept for other pins runs through {inst} {pin} '
                                f'at ( {node[1]} {node[2]} ) on {node[0]}')
        for edge in graph.edges:
            shape = edge.shape
            if shape.kind == 'wire' and id(edge) not in removed and any(
                    box[0] == shape.layer and crosses(edge.ends[0][1:], edge.ends[1][1:], box[1:],
                                                      HALF_WIDTH[shape.layer] * layout.units // 1000)
                    for box in boxes):
                raise WireError(f'net {name}: the kept {shape.where()} runs over {inst} {pin}')
        for node, patches in graph.patches.items():
            for patch in patches:
                if patch.kind == 'rect' and patch.pieces is not None and any(
                        box[0] == patch.layer and overlaps(patch_box(patch), box[1:]) for box in boxes):
                    raise WireError(f'net {name}: the kept {patch.where()} lies on {inst} {pin}')
    return removed, kept_vias + len({pin for inst, pin in found_pins if inst == 'PIN'})


def overlaps(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def crosses(start, end, box, half):
    """Whether a wire of half width half along start to end touches the box."""
    wire = (min(start[0], end[0]) - half, min(start[1], end[1]) - half,
            max(start[0], end[0]) + half, max(start[1], end[1]) + half)
    return overlaps(wire, box)


def patch_box(patch):
    x, y = patch.a
    return (x + patch.rect[0], y + patch.rect[1], x + patch.rect[2], y + patch.rect[3])


def kept_pieces(shape, removed):
    """Kept runs of a wire as (start, end, ext at start, ext at end)."""
    runs = []
    current = None
    for edge in shape.pieces:
        if id(edge) in removed:
            current = None
            continue
        if current is None:
            current = [edge.ends[0][1:], edge.ends[1][1:]]
            runs.append(current)
        else:
            current[1] = edge.ends[1][1:]
    return [(start, end, shape.ext_a if start == shape.a else None, shape.ext_b if end == shape.b else None)
            for start, end in runs]


def point_text(point, ext, previous=None):
    x, y = point
    if previous is not None:
        x = '*' if x == previous[0] else x
        y = '*' if y == previous[1] else y
    return f'( {x} {y} )' if ext is None else f'( {x} {y} {ext} )'


def shape_bodies(statement, shape, removed):
    head = ' '.join([shape.layer] + statement.prefix)
    mask = f'MASK {shape.mask} ' if shape.mask else ''
    if shape.kind == 'wire':
        return [f'{head} {point_text(start, ext_start)} {mask}{point_text(end, ext_end, start)}'
                for start, end, ext_start, ext_end in kept_pieces(shape, removed)]
    if shape.kind == 'via':
        if id(shape.pieces[0]) in removed:
            return []
        orient = f' {shape.orient}' if shape.orient else ''
        return [f'{head} {point_text(shape.a, None)} {mask}{shape.via}{orient}']
    if shape.pieces is None:
        return []
    if shape.kind == 'dot':
        return [f'{head} {point_text(shape.a, shape.ext_a)} {mask}{point_text(shape.b, shape.ext_b, shape.a)}']
    return [f'{head} {point_text(shape.a, None)} {mask}RECT ( {" ".join(str(v) for v in shape.rect)} )']


def shape_state(shape, removed):
    if shape.kind == 'rect' or shape.kind == 'dot':
        return 'cut' if shape.pieces is None else 'kept'
    gone = sum(1 for edge in shape.pieces if id(edge) in removed)
    if gone == 0:
        return 'kept'
    return 'cut' if gone == len(shape.pieces) else 'shortened'


def shape_layer(shape):
    return shape.layers[1] if shape.kind == 'via' else shape.layer


def rewrite(net, removed):
    """The net's routing lines with the removed shapes left out."""
    lines = []
    opened = set()
    for statement in net.statements:
        indent, keyword, body, after = net.source(statement)
        states = [shape_state(shape, removed) for shape in statement.shapes]
        if all(state == 'kept' for state in states):
            bodies = None
        else:
            bodies = [text for shape in statement.shapes for text in shape_bodies(statement, shape, removed)]
            if not bodies:
                continue
        starts = statement.group not in opened
        opened.add(statement.group)
        if starts == keyword.startswith('+'):
            word = keyword
        else:
            word = f'+ {statement.status} ' if starts else 'NEW '
        if bodies is None:
            lines.append(indent + word + body + after)
        else:
            lines.append(f'{indent}{word.rstrip()} {bodies[0]}')
            lines.extend(f'{indent}NEW {text}' for text in bodies[1:])
    if not lines:
        indent = net.source(net.statements[0])[0]
        return [indent + net.tail.lstrip()]
    if bodies is not None:
        lines[-1] = lines[-1].rstrip() + net.tail
    return lines


def read_cuts(path):
    cuts = []
    try:
        text = open(path).read()
    except OSError as error:
        raise WireError(f'cannot read {path}: {error.strerror}')
    for number, line in enumerate(text.split('\n'), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        keep = words[0] == 'keep'
        if keep:
            words = words[1:]
        if len(words) < 8 or (len(words) - 3) % 5:
            raise WireError(f'{path}:{number}: expected "net inst pin" and "layer x0 y0 x1 y1" groups')
        boxes = []
        for at in range(3, len(words), 5):
            layer = words[at]
            if layer not in RANK:
                raise WireError(f'{path}:{number}: unknown layer {layer}')
            try:
                x0, y0, x1, y1 = (int(value) for value in words[at + 1:at + 5])
            except ValueError:
                raise WireError(f'{path}:{number}: pin shape coordinates must be integers')
            boxes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        cuts.append((number, keep, words[0], words[1], words[2], boxes))
    if not any(not entry[1] for entry in cuts):
        raise WireError(f'{path} names no pin')
    return cuts


def run_cut(layout_path, cuts_path, out_path, report_path, reconnect_path=None):
    layout = Layout(layout_path)
    by_net = {}
    held = {}
    for number, keep, name, inst, pin, boxes in read_cuts(cuts_path):
        found = layout.find(name)
        if found is None:
            raise WireError(f'{cuts_path}:{number}: net {name} is not in {layout_path}')
        if keep:
            held.setdefault(found, []).extend(boxes)
        else:
            by_net.setdefault(found, []).append((inst, pin, boxes))

    replace = {}
    rows = []
    for name, losses in by_net.items():
        net = layout.net(name)
        pins = {(plain(inst), plain(pin)) for inst, pin in net.pins}
        for inst, pin, boxes in losses:
            if (plain(inst), plain(pin)) in pins:
                raise WireError(f'net {name} still lists {inst} {pin} in {layout_path}')
        removed, seen = cut_net(layout, net, losses, net.pins, held.get(name, []))
        first, last = net.region()
        replace[first] = (last, rewrite(net, removed))

        counts = {'kept': 0, 'cut': 0, 'shortened': 0}
        layers = set()
        for shape in net.shapes():
            state = shape_state(shape, removed)
            counts[state] += 1
            if state != 'kept':
                layers.add(shape_layer(shape))
        counts['kept'] += counts['shortened']
        lost = ','.join(f'{inst}:{pin}' for inst, pin, boxes in losses)
        rows.append([name, counts['kept'], counts['cut'], counts['shortened'],
                     ','.join(sorted(layers, key=RANK.get)), max(0, len(net.pins) - seen), lost])

    out = []
    index = 0
    lines = layout.lines
    while index < len(lines):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(lines[index])
            index += 1
    write_text(out_path, out)
    header = ['net', 'kept', 'cut', 'shortened', 'cut_layers', 'unlocated', 'lost_pins']
    table = [header] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header) - 1)]
    with open(report_path, 'w') as report:
        for row in table:
            report.write(' '.join(value.ljust(width) for value, width in zip(row, widths)) + ' ' + row[-1] + '\n')
    for row in rows:
        if row[5]:
            pins = 'pin' if row[5] == 1 else 'pins'
            print(f'def_wires: warning: net {row[0]} has {row[5]} {pins} reached by no li1 via or block pin, '
                  f'such as macro or met1 pins, so the walk could not stop at them')
    if reconnect_path:
        write_text(reconnect_path, [f'rewire {name}' for name in sorted(SPLIT)] + [''])
    for name in sorted(SPLIT):
        print(f'def_wires: net {name} ran over a lost pin; the router joins it again')
    shapes = sum(row[2] for row in rows)
    shortened = sum(row[3] for row in rows)
    print(f'def_wires: {len(rows)} nets cut, {shapes} shapes removed, {shortened} wires shortened')


# splice

def read_nets(path):
    entries = []
    try:
        text = open(path).read()
    except OSError as error:
        raise WireError(f'cannot read {path}: {error.strerror}')
    seen = set()
    for number, line in enumerate(text.split('\n'), 1):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        if not (words[0] in ('new', 'gain', 'rewire') and len(words) == 2 or words[0] == 'branch' and len(words) == 3):
            raise WireError(f'{path}:{number}: expected "new NET", "gain NET", "rewire NET" or "branch NET SCRATCH_NET"')
        if words[1] in seen:
            raise WireError(f'{path}:{number}: net {words[1]} is named twice')
        seen.add(words[1])
        entries.append((number, words[0], words[1], words[-1]))
    if not entries:
        raise WireError(f'{path} names no net')
    return entries


def shape_key(shape):
    return (shape.kind, shape.layer, shape.a, shape.b, shape.ext_a, shape.ext_b, shape.via, shape.orient, shape.rect)


class Cover:
    """Shapes of a net as lines of merged wire runs, and the rest by key, so
    that a wire the router joined with its neighbour still counts as kept."""

    def __init__(self, shapes):
        runs = defaultdict(list)
        self.keys = set()
        for shape in shapes:
            if shape.kind == 'wire':
                line, low, high = self.line(shape)
                runs[line].append((low, high))
            else:
                self.keys.add(shape_key(shape))
        self.runs = {}
        for line, spans in runs.items():
            spans.sort()
            merged = [list(spans[0])]
            for low, high in spans[1:]:
                if low <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], high)
                else:
                    merged.append([low, high])
            self.runs[line] = merged

    @staticmethod
    def line(shape):
        (x0, y0), (x1, y1) = shape.a, shape.b
        if y0 == y1:
            return (shape.layer, 'across', y0), min(x0, x1), max(x0, x1)
        return (shape.layer, 'down', x0), min(y0, y1), max(y0, y1)

    def holds(self, shape):
        if shape.kind != 'wire':
            return shape_key(shape) in self.keys
        line, low, high = self.line(shape)
        spans = self.runs.get(line, ())
        index = bisect.bisect_right([span[0] for span in spans], low) - 1
        return index >= 0 and spans[index][1] >= high


def check_wiring(layout, routed, net, released=()):
    kept = Cover(released)
    for shape in net.shapes():
        if released and kept.holds(shape):
            continue
        if shape.kind == 'via':
            if shape.via in routed.vias:
                if layout.vias.get(shape.via) != routed.vias[shape.via]:
                    raise WireError(f'net {net.name}: via {shape.via} of {routed.path} is not defined '
                                    f'the same in {layout.path}')
            if RANK[shape.layers[1]] > HIGHEST_CUT:
                raise WireError(f'net {net.name} in {routed.path} has {shape.where()}, above via2')
        elif not LOWEST_METAL <= RANK[shape.layer] <= HIGHEST_METAL:
            raise WireError(f'net {net.name} in {routed.path} has a shape on {shape.layer}, outside met1 to met3')


def run_splice(layout_path, routed_path, nets_path, out_path):
    layout = Layout(layout_path)
    routed = Layout(routed_path)
    replace = {}
    for number, kind, name, scratch in read_nets(nets_path):
        found = layout.find(name)
        if found is None:
            raise WireError(f'{nets_path}:{number}: net {name} is not in {layout_path}')
        source = routed.find(scratch)
        if source is None:
            raise WireError(f'{nets_path}:{number}: net {scratch} is not in {routed_path}')
        net = layout.net(found)
        if kind == 'new' and net.statements:
            raise WireError(f'{nets_path}:{number}: net {name} has released wiring in {layout_path}')
        if kind in ('branch', 'gain') and not net.statements:
            raise WireError(f'{nets_path}:{number}: net {name} has no wiring in {layout_path}')
        # a net routed again from nothing may have held only met1 to met3
        if kind == 'rewire':
            for shape in net.shapes():
                if not changeable(shape):
                    raise WireError(f'{nets_path}:{number}: net {name} has its {shape.where()} in {layout_path}, '
                                    f'beyond met1 to met3, and cannot be routed again')
        wiring = routed.net(source)
        if not wiring.statements:
            raise WireError(f'{nets_path}:{number}: net {scratch} has no wiring in {routed_path}')
        # a net that gained pins keeps its released wiring, and only the
        # routed shapes that it does not hold are added, on met1 to met3
        released = net.shapes() if kind == 'gain' else ()
        if kind == 'gain':
            cover = Cover(wiring.shapes())
            dropped = [shape for shape in released if not cover.holds(shape)]
            if dropped:
                raise WireError(f'{nets_path}:{number}: net {name} lost its released {dropped[0].where()} in '
                                f'{routed_path}' + (f' and {len(dropped) - 1} more' if len(dropped) > 1 else ''))
        check_wiring(layout, routed, wiring, released)
        ours = {(plain(inst), plain(pin)) for inst, pin in net.pins}
        theirs = {(plain(inst), plain(pin)) for inst, pin in wiring.pins}
        lines = layout.lines

        if kind == 'gain':
            if ours != theirs:
                raise WireError(f'{nets_path}:{number}: net {name} has other pins in {routed_path}')
            kept = Cover(released)
            fresh = [statement for statement in wiring.statements
                     if not all(kept.holds(shape) for shape in statement.shapes)]
            if not fresh:
                raise WireError(f'{nets_path}:{number}: net {name} has no new wiring in {routed_path}')
            last = net.statements[-1].last
            block = lines[last.line:last.line + 1]
            block[0] = block[0][:last.end]
            for statement in fresh:
                indent, keyword, body, after = wiring.source(statement)
                block.append(indent + 'NEW ' + body + after.rstrip(' ;'))
            block[-1] = block[-1].rstrip() + net.tail
            replace[last.line] = (last.line, block)
        elif kind in ('new', 'rewire'):
            if ours != theirs:
                raise WireError(f'{nets_path}:{number}: net {name} has other pins in {routed_path}')
            close = tokens(lines, net.start, net.end)[-1]
            if kind == 'rewire' and net.statements:
                first = net.statements[0].first
                if net.statements[-1].last.line != close.line:
                    raise WireError(f'net {name}: text follows its wiring in {layout_path}')
                head = lines[first.line][:first.start].rstrip()
                block = lines[net.start:first.line] + ([head] if head.strip() else [])
            else:
                head = lines[close.line][:close.start].rstrip()
                block = lines[net.start:close.line] + ([head] if head.strip() else [])
            for statement in wiring.statements:
                indent, keyword, body, after = wiring.source(statement)
                block.append(indent + keyword + body + after)
            ending = wiring.tail if wiring.tail.strip() == ';' else ' ;'
            block[-1] = indent + keyword + body + ending + lines[close.line][close.start + 1:]
            replace[net.start] = (close.line, block)
        else:
            if not theirs <= ours:
                extra = ' '.join(f'{inst} {pin}' for inst, pin in sorted(theirs - ours))
                raise WireError(f'{nets_path}:{number}: {scratch} connects {extra}, which {name} does not')
            last = net.statements[-1].last
            block = lines[last.line:last.line + 1]
            block[0] = block[0][:last.end]
            status = net.statements[-1].status
            for statement in wiring.statements:
                indent, keyword, body, after = wiring.source(statement)
                if keyword.startswith('+'):
                    if statement.status == status:
                        keyword = 'NEW '
                    status = statement.status
                block.append(indent + keyword + body + after)
            block[-1] = indent + keyword + body + net.tail
            replace[last.line] = (last.line, block)

    out = []
    index = 0
    while index < len(layout.lines):
        if index in replace:
            last, block = replace[index]
            out.extend(block)
            index = last + 1
        else:
            out.append(layout.lines[index])
            index += 1
    write_text(out_path, out)
    print(f'def_wires: {len(replace)} nets spliced from {routed_path}')


def main():
    commands = {'cut': run_cut, 'splice': run_splice}
    sizes = {'cut': (6, 7), 'splice': (6,)}
    if len(sys.argv) < 2 or sys.argv[1] not in sizes or len(sys.argv) not in sizes[sys.argv[1]]:
        sys.exit(__doc__)
    try:
        commands[sys.argv[1]](*sys.argv[2:])
    except WireError as error:
        sys.exit(f'def_wires: {error}')


if __name__ == '__main__':
    main()
