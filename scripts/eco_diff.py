#!/usr/bin/env python3
import argparse
import collections
import gzip
import hashlib
import heapq
import json
import os
import random
import re
import subprocess
import sys
import tempfile

SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR)\d$|^X(N)?OR2$|^MAJ$')
WIDTH = 2048
MASK = (1 << WIDTH) - 1
STATE = re.compile(r'^(DFF|SDF|ICG|DHL|DLL|ASYNC)')


def read_functions(libraries):
    functions = {}
    for path in libraries:
        opener = gzip.open if path.endswith('.gz') else open
        cell = pin = None
        with opener(path, 'rt') as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1).replace('!', '~').replace('*', '&').replace('+', '|')
                    if re.search(r'\bI[QN]', text):
                        continue
                    functions.setdefault(cell, {})[pin] = compile(text, cell, 'eval')
    return functions


def read_netlist(path, libraries):
    if path.endswith('.json'):
        with open(path) as stream:
            return json.load(stream)
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, 'netlist.json')
        commands = [f'read_liberty -lib {library}' for library in libraries]
        commands += [f'read_verilog -defer {path}', 'hierarchy -auto-top', f'write_json {output}']
        subprocess.run(['yosys', '-q', '-p', '; '.join(commands)], check=True)
        with open(output) as stream:
            return json.load(stream)


def function(cell_type):
    match = re.match(r'^(.*?)x\d+[a-z]*_ASAP7', cell_type)
    return match.group(1) if match else cell_type


class Netlist:
    def __init__(self, data, functions):
        self.data = data
        self.functions = functions
        self.signatures = {}
        self.supports = {}
        self.override = {}
        self.instances = {}
        self.db_nets = None
        self.db_cells = {}
        tops = [name for name, module in data['modules'].items()
                if module.get('attributes', {}).get('top') and 'cells' in module]
        if not tops:
            tops = [name for name, module in data['modules'].items() if module.get('cells')]
        self.top = tops[0]
        module = data['modules'][self.top]
        self.module = module
        # fillers, taps and decaps drive nothing
        self.cells = {name: cell for name, cell in module['cells'].items()
                      if any(cell.get('port_directions', {}).get(pin) == 'output' for pin in cell['connections'])}
        self.ports = module['ports']

        self.names = collections.defaultdict(list)
        port_bits = set()
        for name, port in self.ports.items():
            for index, bit in enumerate(port['bits']):
                if isinstance(bit, int):
                    label = name if len(port['bits']) == 1 else f'{name}[{index}]'
                    self.names[bit].append((0, label))
                    port_bits.add(bit)
        for name, net in module['netnames'].items():
            if name in self.ports:
                continue
            offset = net.get('offset', 0)
            for index, bit in enumerate(net['bits']):
                if not isinstance(bit, int):
                    continue
                label = name if len(net['bits']) == 1 else f'{name}[{index + offset}]'
                self.names[bit].append((1 + net.get('hide_name', 0), label))
        for bit in self.names:
            self.names[bit].sort()

        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for name, port in self.ports.items():
            if port['direction'] == 'input':
                for index, bit in enumerate(port['bits']):
                    self.driver[bit] = ('port', name, index)
            else:
                for index, bit in enumerate(port['bits']):
                    self.sinks[bit].append(('port', name, index))
        for name, cell in self.cells.items():
            directions = cell.get('port_directions', {})
            for pin, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    if directions.get(pin) == 'output':
                        self.driver[bit] = ('cell', name, pin, index)
                    else:
                        self.sinks[bit].append(('cell', name, pin, index))

        self.keys = {}
        anonymous = []
        for name, cell in self.cells.items():
            if self.boundary(cell):
                if re.match(r'^_\d+_$', name) or name.startswith('$'):
                    anonymous.append(name)
                else:
                    self.keys[name] = name
        self.hashes = {}
        for name in anonymous:
            self.keys[name] = None
        # unnamed registers are known by the function of their inputs
        for name in anonymous:
            cell = self.cells[name]
            inputs = [self.signature(cell['connections'][pin][0]) for pin in sorted(cell['connections'])
                      if cell['port_directions'].get(pin) != 'output']
            self.keys[name] = 'anon:' + digest(cell['type'], inputs)
        if anonymous:
            self.hashes = {}
            self.signatures = {}
            self.supports = {}

    def inputs(self, name):
        cell = self.cells[name]
        return [(p, cell['connections'][p][0]) for p in sorted(cell['connections'])
                if cell['port_directions'].get(p) != 'output']

    def output(self, name):
        cell = self.cells[name]
        return [cell['connections'][p][0] for p in sorted(cell['connections'])
                if cell['port_directions'].get(p) == 'output'][0]

    def logic(self, bit):
        driver = self.driver.get(bit) if isinstance(bit, int) else None
        if driver is None or driver[0] != 'cell' or bit in self.override:
            return None
        cell = self.cells[driver[1]]
        if self.boundary(cell) or function(cell['type']) in ('TIELO', 'TIEHI'):
            return None
        return driver[1]

    def levels(self):
        level = {}
        for start in self.driver:
            stack = [start]
            while stack:
                bit = stack[-1]
                if bit in level:
                    stack.pop()
                    continue
                name = self.logic(bit)
                if name is None:
                    level[bit] = 0
                    stack.pop()
                    continue
                pending = [b for _, b in self.inputs(name) if isinstance(b, int) and b not in level]
                if pending:
                    stack.extend(pending)
                    continue
                level[bit] = 1 + max([level.get(b, 0) for _, b in self.inputs(name)] + [0])
                stack.pop()
        return level

    def sinks_are_ports(self, bit):
        return any(sink[0] == 'port' for sink in self.sinks.get(bit, []))

    def fanout(self, start):
        cone = {start}
        stack = [start]
        while stack:
            bit = stack.pop()
            for sink in self.sinks.get(bit, []):
                if sink[0] != 'cell' or self.boundary(self.cells[sink[1]]):
                    continue
                out = self.output(sink[1])
                if out not in cone:
                    cone.add(out)
                    stack.append(out)
        return cone

    def boundary(self, cell):
        kind = cell['type']
        return bool(STATE.match(kind)) or '_ASAP7_' not in kind

    def is_buffer(self, cell):
        return function(cell['type']) == 'BUF'

    def label(self, bit):
        if not isinstance(bit, int):
            return str(bit)
        labels = self.names.get(bit)
        return labels[0][1] if labels else f'bit{bit}'

    # a value computed from the values of the inputs, without recursion
    @staticmethod
    def evaluate(bit, cache, step):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in cache:
                stack.pop()
                continue
            value, pending = step(current)
            if pending:
                stack.extend(pending)
                continue
            cache[current] = value
            stack.pop()
        return cache[bit]

    def hash(self, bit):
        return self.evaluate(bit, self.hashes, self.hash_step)

    def signature(self, bit):
        return self.evaluate(bit, self.signatures, self.signature_step)

    # registers, ports and macro outputs that a net depends on, as a Bloom filter
    def support(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            name = self.logic(current) if isinstance(current, int) else None
            if name is None:
                identity = self.hash(current)
                if current in self.override:
                    self.supports[current] = self.override[current][2]
                elif identity in ('c0', 'c1', 'cx'):
                    self.supports[current] = 0
                else:
                    generator = random.Random('support' + identity)
                    self.supports[current] = (1 << generator.randrange(512)) | (1 << generator.randrange(512))
                stack.pop()
                continue
            pending = [b for _, b in self.inputs(name) if b not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            value = 0
            for _, b in self.inputs(name):
                value |= self.supports[b]
            self.supports[current] = value
            stack.pop()
        return self.supports[bit]

    def signature_step(self, bit):
        if bit in self.override:
            return self.override[bit][1], []
        if not isinstance(bit, int) or bit not in self.driver:
            return pattern(self.hash(bit)), []
        driver = self.driver[bit]
        if driver[0] == 'port':
            return pattern(self.hash(bit)), []
        cell = self.cells[driver[1]]
        if self.boundary(cell):
            return pattern(self.hash(bit)), []
        pins = [p for p in sorted(cell['connections']) if cell['port_directions'].get(p) != 'output']
        bits = [cell['connections'][p][0] for p in pins]
        pending = [b for b in bits if b not in self.signatures]
        if pending:
            return None, pending
        expression = self.functions[cell['type']][driver[2]]
        values = {p: self.signatures[b] for p, b in zip(pins, bits)}
        return eval(expression, {}, values) & MASK, []

    def hash_step(self, bit):
        if bit in self.override:
            return self.override[bit][0], []
        if bit in ('0', '1'):
            return 'c' + bit, []
        if not isinstance(bit, int):
            return 'cx', []
        driver = self.driver.get(bit)
        if driver is None:
            return 'u:' + self.label(bit), []
        if driver[0] == 'port':
            return f'p:{driver[1]}:{driver[2]}', []
        name, pin = driver[1], driver[2]
        cell = self.cells[name]
        kind = function(cell['type'])
        if self.boundary(cell):
            return f'r:{self.keys[name]}:{pin}:{driver[3]}', []
        if kind == 'TIELO':
            return 'c0', []
        if kind == 'TIEHI':
            return 'c1', []
        pins = [p for p in sorted(cell['connections']) if cell['port_directions'].get(p) != 'output']
        bits = [cell['connections'][p][0] for p in pins]
        pending = [b for b in bits if b not in self.hashes]
        if pending:
            return None, pending
        if kind == 'BUF':
            return self.hashes[bits[0]], []
        inputs = [self.hashes[b] for b in bits]
        if SYMMETRIC.match(kind):
            inputs = sorted(inputs)
        else:
            inputs = [f'{p}={h}' for p, h in zip(pins, inputs)]
        return digest(kind, pin, inputs), []


def pattern(identity):
    if identity == 'c0':
        return 0
    if identity == 'c1':
        return MASK
    generator = random.Random(identity)
    quarter = WIDTH // 4
    words = [generator.getrandbits(quarter) for _ in range(7)]
    value = words[0]
    value |= (words[1] & words[2] & words[3]) << quarter
    value |= (words[4] | words[5] | words[6]) << (2 * quarter)
    # the last quarter holds the same value in every register, port and macro output, so that
    # every compare of two of them holds there: random values almost never satisfy a wide compare,
    # which made a net behind a header compare look like the NOR of two flops (run e03)
    # an inverting register output takes the inverse, as it shows the same stored value
    equal = EQUAL_WORD ^ (MASK >> (3 * quarter)) if identity.startswith('r:') and ':QN:' in identity else EQUAL_WORD
    value |= equal << (3 * quarter)
    return value


EQUAL_WORD = random.Random('equal').getrandbits(WIDTH // 4)


def digest(*parts):
    return hashlib.sha1(repr(parts).encode()).hexdigest()[:20]


def tcl_list(items):
    return '{' + ' '.join(tcl_word(item) for item in items) + '}'


def tcl_word(item):
    if isinstance(item, (list, tuple)):
        return tcl_list(item)
    text = str(item)
    if text and re.match(r'^[A-Za-z0-9_.:/\-]+$', text):
        return text
    return '{' + text + '}'


def read_routed(path):
    names = set()
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*(wire|input|output)\s+(\[\d+:\d+\]\s+)?(\\\S+|\w+)', line)
            if not match:
                continue
            name = match.group(3).lstrip('\\')
            if match.group(2):
                high, low = map(int, re.findall(r'\d+', match.group(2)))
                names.update(f'{name}[{i}]' for i in range(min(high, low), max(high, low) + 1))
            else:
                names.add(name)
    return names


class Matcher:
    def __init__(self, base, patched, routed):
        self.base = base
        self.patched = patched
        self.routed = routed
        self.new_roots = 0
        self.loose = False
        self.refresh()

    def db_names(self, bit):
        found = []
        for _, label in self.base.names.get(bit, []):
            name = self.base.db_nets.get(label, label) if self.base.db_nets is not None else label
            if name in self.routed and name not in found:
                found.append(name)
            if self.base.db_nets is not None and label in self.base.db_nets:
                break
        return found

    def db_name(self, bit):
        return self.db_names(bit)[0]

    def present(self, bit):
        return bool(self.db_names(bit))

    # base nets by hash and by simulated function, driver side first: buffers share their
    # input's hash; a constant signature matches nothing but a tie
    def refresh(self):
        base = self.base
        self.net = {}
        self.function = {}
        for bit, driver in sorted(base.driver.items(), key=lambda item: buffered(base, item[1])):
            if not self.present(bit):
                continue
            self.net.setdefault(base.hash(bit), bit)
            signature = base.signature(bit)
            if signature not in (0, MASK):
                self.function.setdefault(signature, []).append(bit)
        for bit in base.override:
            self.net[base.hash(bit)] = bit
            self.function[base.signature(bit)] = [bit]

    def __call__(self, bit):
        value = self.patched.hash(bit)
        if value in self.net:
            return self.net[value]
        support = self.patched.support(bit)
        # of the base nets with the same simulated function, the one whose support is nearest
        best = None
        for found in self.function.get(self.patched.signature(bit), []):
            found_support = self.base.support(found)
            if self.near(found_support, support):
                distance = bin(found_support ^ support).count('1')
                if best is None or distance < best[0]:
                    best = (distance, found)
        return None if best is None else best[1]

    def same(self, bit, old_bit):
        if self.base.hash(old_bit) == self.patched.hash(bit):
            return True
        return (self.base.signature(old_bit) == self.patched.signature(bit)
                and self.near(self.base.support(old_bit), self.patched.support(bit)))

    # equal functions of different support: random patterns rarely satisfy a wide compare, which
    # makes a net that depends on one look like a simpler net. A tenth of difference is left to
    # the redundancy that synthesis leaves, but not on the new registers, which the patterns
    # rarely reach behind such a compare
    def near(self, support, other):
        if self.loose:
            return True
        if (support ^ other) & self.new_roots:
            return False
        size = max(bin(support).count('1'), bin(other).count('1'))
        return bin(support ^ other).count('1') <= max(4, size // 10)

    def mark_new(self, base_keys):
        self.new_roots = 0
        for name, key in self.patched.keys.items():
            if key not in base_keys:
                cell = self.patched.cells[name]
                for pin, bits in cell['connections'].items():
                    if cell['port_directions'].get(pin) == 'output':
                        self.new_roots |= self.patched.support(bits[0])


# registers whose names moved, as the bits of a packed array do when a field is added, are
# matched by the function of their inputs and their clock
def align(base, patched):
    def state(netlist, name):
        return tuple(netlist.hash(bit) if pin == 'CLK' else netlist.signature(bit)
                     for pin, bit in netlist.inputs(name) if pin in ('D', 'CLK'))

    def flops(netlist):
        return [name for name, cell in netlist.cells.items() if re.match(r'DFF|SDF', cell['type'])]

    moved = 0
    for _ in range(4):
        for netlist in (base, patched):
            netlist.hashes = {}
            netlist.signatures = {}
            netlist.supports = {}
        base_by_key = {key: name for name, key in base.keys.items()}
        settled = set()
        open_patched = []
        for name in flops(patched):
            old = base_by_key.get(patched.keys[name])
            if old is not None and state(patched, name) == state(base, old):
                settled.add(old)
            else:
                open_patched.append(name)
        index = collections.defaultdict(list)
        for name in flops(base):
            if name not in settled:
                index[state(base, name)].append(name)
        taken = set(settled)
        changes = 0
        proposals = {}
        for name in open_patched:
            found = [old for old in index.get(state(patched, name), []) if old not in taken]
            if len(found) == 1:
                proposals[name] = base.keys[found[0]]
                taken.add(found[0])
        for name in open_patched:
            key = proposals.get(name)
            if key is None:
                key = patched.keys[name]
                if key in base_by_key and base_by_key[key] in taken:
                    key = 'new:' + name
            if key != patched.keys[name]:
                patched.keys[name] = key
                changes += 1
        moved += changes
        if not changes:
            break
    for netlist in (base, patched):
        netlist.hashes = {}
        netlist.signatures = {}
        netlist.supports = {}
    return moved


def find_endpoints(base, patched, base_cells, match):
    endpoints = []
    for name, cell in patched.cells.items():
        if not patched.boundary(cell):
            continue
        key = patched.keys[name]
        old = base.cells.get(base_cells[key]) if key in base_cells else None
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'output' or (old is not None and pin == 'CLK'):
                continue
            for index, bit in enumerate(bits):
                old_bit = None
                if old is not None:
                    old_bit = old['connections'].get(pin, [None])[index]
                    if old_bit is not None and match.same(bit, old_bit):
                        continue
                endpoints.append(('cell', name, base_cells.get(key, name), pin, index, bit, old is None, old_bit))
    for name, port in patched.ports.items():
        if port['direction'] == 'input':
            continue
        for index, bit in enumerate(port['bits']):
            old_bit = base.ports[name]['bits'][index]
            if not match.same(bit, old_bit):
                endpoints.append(('port', name, name, None, index, bit, False, old_bit))
    return endpoints


# base nets whose driver can be replaced by new logic, so that the logic behind them stays;
# candidates come from the endpoints and from new cells that differ from a base cell in one
# input, and each is taken while its simulated gain in matching endpoints is positive
def rectify(base, patched, endpoints, match):
    unmatched = set()
    stack = [e[5] for e in endpoints if not e[6]]
    while stack:
        bit = stack.pop()
        if bit in unmatched or not isinstance(bit, int) or match(bit) is not None:
            continue
        unmatched.add(bit)
        name = patched.logic(bit)
        if name is not None:
            stack.extend(b for _, b in patched.inputs(name))

    votes = collections.Counter()
    for e in endpoints:
        if not e[6] and isinstance(e[7], int) and e[5] in unmatched and base.logic(e[7]) is not None \
                and match.present(e[7]):
            votes[(e[7], e[5])] += 1

    index = collections.defaultdict(list)
    for name, cell in base.cells.items():
        if base.boundary(cell):
            continue
        kind = function(cell['type'])
        inputs = base.inputs(name)
        for position, (pin, bit) in enumerate(inputs):
            others = inputs[:position] + inputs[position + 1:]
            if SYMMETRIC.match(kind):
                key = (kind, '*', tuple(sorted(b for _, b in others)))
            else:
                key = (kind, pin, tuple(others))
            index[key].append((base.output(name), bit))
    for bit in unmatched:
        name = patched.logic(bit)
        if name is None:
            continue
        kind = function(patched.cells[name]['type'])
        inputs = [(pin, b, match(b) if b not in unmatched else None) for pin, b in patched.inputs(name)]
        open_inputs = [i for i in inputs if i[2] is None and i[1] in unmatched]
        if len(open_inputs) != 1 or any(i[2] is None for i in inputs if i is not open_inputs[0]):
            continue
        pin, new_bit, _ = open_inputs[0]
        others = [(p, m) for p, b, m in inputs if b is not new_bit]
        if SYMMETRIC.match(kind):
            key = (kind, '*', tuple(sorted(m for _, m in others)))
        else:
            key = (kind, pin, tuple(others))
        for out, old in index.get(key, [])[:20]:
            if base.logic(old) is not None and match.present(old):
                votes[(old, new_bit)] += 1
            if match.present(out):
                votes[(out, bit)] += 1

    level = base.levels()
    targets = collections.defaultdict(list)
    base_cells = {key: name for name, key in base.keys.items()}
    for name, cell in patched.cells.items():
        if not patched.boundary(cell) or patched.keys[name] not in base_cells:
            continue
        old = base.cells[base_cells[patched.keys[name]]]
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'output' or pin not in old['connections']:
                continue
            for position, bit in enumerate(bits):
                targets[old['connections'][pin][position]].append(patched.signature(bit))
    for name, port in patched.ports.items():
        if port['direction'] != 'input':
            for position, bit in enumerate(port['bits']):
                targets[base.ports[name]['bits'][position]].append(patched.signature(bit))

    current = {}

    def value(bit):
        return current[bit] if bit in current else base.signature(bit)

    def propagate(start, signature, limit=40000):
        changes = {start: signature}
        heap = []
        seen = set()

        def push(bit):
            for sink in base.sinks.get(bit, []):
                if sink[0] == 'cell' and not base.boundary(base.cells[sink[1]]) and sink[1] not in seen:
                    seen.add(sink[1])
                    out = base.output(sink[1])
                    if out not in base.override:
                        heapq.heappush(heap, (level.get(out, 0), sink[1]))
        push(start)
        while heap and len(seen) < limit:
            _, name = heapq.heappop(heap)
            out = base.output(name)
            values = {p: changes.get(b, value(b)) for p, b in base.inputs(name)}
            result = eval(base.functions[base.cells[name]['type']][base.driver[out][2]], {}, values) & MASK
            if result != value(out):
                changes[out] = result
                push(out)
        return changes

    def gain(changes):
        total = 0
        for bit, signature in changes.items():
            for target in targets.get(bit, []):
                total += (signature == target) - (value(bit) == target)
        return total

    # first the nets whose required function, with the lanes that no endpoint sees left free,
    # is already a net of either netlist, or its inverse; nets that reach the most wrong
    # endpoints are tried first
    chosen = []
    used = set()
    failed = set()
    pool = [(bit, 'base') for bit in base.driver if match.present(bit) and base.signature(bit) not in (0, MASK)]
    pool += [(bit, 'patched') for bit in patched.driver if patched.signature(bit) not in (0, MASK)]

    def requirement(old):
        low = propagate(old, 0)
        high = propagate(old, MASK)
        ok_low = ok_high = MASK
        fixed = 0
        for bit in set(low) | set(high):
            for target in targets.get(bit, []):
                at_low = ~(low.get(bit, value(bit)) ^ target) & MASK
                at_high = ~(high.get(bit, value(bit)) ^ target) & MASK
                if at_low | at_high != MASK:
                    continue
                ok_low &= at_low
                ok_high &= at_high
                fixed += value(bit) != target
        if not fixed or (~ok_low & ~ok_high & MASK):
            return None
        return fixed, ok_high & ~ok_low & MASK, (ok_low ^ ok_high) & MASK

    def source_of(old, required, care):
        cone = base.fanout(old)
        for inverted in (False, True):
            wanted = ~required & MASK if inverted else required
            for bit, kind in pool:
                signature = value(bit) if kind == 'base' else patched.signature(bit)
                if kind == 'base' and bit in cone:
                    continue
                if not (signature ^ wanted) & care:
                    return bit, kind, inverted
        return None

    while True:
        reach = collections.Counter()
        for bit, wanted in targets.items():
            if not any(value(bit) != t for t in wanted):
                continue
            seen = set()
            frontier = [(bit, 0)]
            while frontier:
                current_bit, distance = frontier.pop()
                if current_bit in seen or not isinstance(current_bit, int):
                    continue
                seen.add(current_bit)
                name = base.logic(current_bit)
                if name is None or distance >= 5:
                    continue
                frontier.extend((b, distance + 1) for _, b in base.inputs(name))
            for seen_bit in seen:
                reach[seen_bit] += 1
        best = None
        tried = 0
        for old, count in reach.most_common():
            if count < 8 or tried >= 30:
                break
            if old in used or old in failed or base.logic(old) is None or not match.present(old) \
                    or base.sinks_are_ports(old):
                continue
            tried += 1
            found = requirement(old)
            source = source_of(old, found[1], found[2]) if found else None
            if source is None:
                failed.add(old)
                continue
            if best is None or found[0] > best[0]:
                best = (found[0], old, *source)
        if best is None:
            break
        fixed, old, bit, kind, inverted = best
        signature = value(bit) if kind == 'base' else patched.signature(bit)
        if inverted:
            signature = ~signature & MASK
        current.update(propagate(old, signature))
        used.add(old)
        chosen.append((old, (kind, bit, inverted)))
        print(f'eco_diff: {base.label(old)} takes the function of {kind} net '
              f'{(base if kind == "base" else patched).label(bit)}{" inverted" if inverted else ""}, '
              f'{fixed} endpoints more match')

    # lazy greedy: a gain only falls as other candidates are taken
    queue = []
    for order, (old, new) in enumerate(pair for pair, count in votes.most_common(400)):
        queue.append((-gain(propagate(old, patched.signature(new))), order, old, new))
    heapq.heapify(queue)
    while queue:
        stale, order, old, new = heapq.heappop(queue)
        if stale >= 0:
            break
        if old in used:
            continue
        changes = propagate(old, patched.signature(new))
        score = gain(changes)
        if queue and -score > queue[0][0]:
            heapq.heappush(queue, (-score, order, old, new))
            continue
        if score <= 0:
            continue
        chosen.append((old, new))
        used.add(old)
        current.update(changes)
        print(f'eco_diff: {base.label(old)} takes new logic, {score} endpoints more match')

    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True)
    parser.add_argument('--patched', required=True)
    parser.add_argument('--liberty', nargs='*', default=[])
    parser.add_argument('--routed', required=True)
    parser.add_argument('--prefix', required=True)
    parser.add_argument('--edits', required=True)
    parser.add_argument('--names', required=True)
    parser.add_argument('--base-names')
    parser.add_argument('--loose', action='store_true', help='match by simulated function alone')
    parser.add_argument('--rebuild', nargs='*', default=[],
                        help='base nets (routed names) whose function stays but that take the shallowest '
                             'logic of the patched netlist with that function')
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    functions = read_functions(args.liberty)
    base = Netlist(read_netlist(args.base, args.liberty), functions)
    patched = Netlist(read_netlist(args.patched, args.liberty), functions)
    if args.base_names:
        with open(args.base_names) as stream:
            names = json.load(stream)
        base.db_nets, base.db_cells = names['nets'], names['cells']
    moved = align(base, patched)
    base_cells = {key: name for name, key in base.keys.items()}
    match = Matcher(base, patched, read_routed(args.routed))
    match.mark_new(set(base.keys.values()))
    match.loose = args.loose

    endpoints = find_endpoints(base, patched, base_cells, match)
    print(f'eco_diff: {len(patched.cells)} cells patched against {len(base.cells)} in the base, '
          f'{moved} registers matched under another name, {len(endpoints)} endpoint pins differ')
    substitutions = rectify(base, patched, endpoints, match)
    for old, new in substitutions:
        if not isinstance(new, tuple):
            base.override[old] = (patched.hash(new), patched.signature(new), patched.support(new))
            continue
        kind, bit, inverted = new
        source = base if kind == 'base' else patched
        value, signature = source.hash(bit), source.signature(bit)
        if inverted:
            value, signature = digest('INV', 'Y', [value]), ~signature & MASK
        base.override[old] = (value, signature, source.support(bit))
    base.hashes = {}
    base.signatures = {}
    base.supports = {}
    match.refresh()
    # a base net whose function the change keeps can still carry new logic in its cone that
    # the patched design no longer has there (run e03: ECO A's search grant ahead of the
    # removal select, which in the patched design no longer depends on it); such a net takes
    # the shallowest patched net of its function instead
    if args.rebuild:
        patched_level = patched.levels()
        by_name = {}
        for bit in base.driver:
            for name in match.db_names(bit) if match.present(bit) else []:
                by_name.setdefault(name, bit)
        labels = {label: bit for bit, names in base.names.items() for _, label in names}
        for name in args.rebuild:
            old = by_name.get(name)
            # buffer removal can keep a buffer's net name in place of the root's
            if old is None and name in labels:
                old = match.net.get(base.hash(labels[name]))
            if old is None or base.logic(old) is None:
                raise SystemExit(f'eco_diff: no base net {name} driven by logic')
            wanted = base.signature(old)
            for done_old, done_new in substitutions:
                if done_old == old:
                    raise SystemExit(f'eco_diff: {name} is already substituted')
            candidates = [bit for bit in patched.driver if patched.logic(bit) is not None
                          and patched.signature(bit) == wanted]
            if not candidates:
                print(f'eco_diff: {name} keeps its logic, since no net of the patched netlist has its function')
                continue
            new = min(candidates, key=lambda bit: (patched_level.get(bit, 0), patched.label(bit)))
            print(f'eco_diff: {name} takes the shallowest patched net of its function, '
                  f'{patched.label(new)} at level {patched_level.get(new, 0)} of {len(candidates)}')
            substitutions.append((old, new))
    endpoints = find_endpoints(base, patched, base_cells, match)
    forbidden = {old: base.fanout(old) for old, _ in substitutions}

    new_cells = {}
    new_nets = {}
    new_flops = []
    redriven = {}

    def base_ref(bit):
        return ['base'] + match.db_names(bit)

    def net_name(bit):
        label = patched.label(bit)
        if isinstance(bit, int) and re.match(r'^_\d+_$', label):
            label = label.strip('_')
        return f'{args.prefix}_{label}'

    def reference(bit, barred=frozenset(), output=None):
        value = patched.hash(bit)
        if value in ('c0', 'c1'):
            return ['const', value[1]]
        found = match(bit)
        if output is None and found is not None and found not in barred:
            return base_ref(found)
        if output is None and value in new_nets:
            return ['new', new_nets[value]]
        driver = patched.driver.get(bit)
        if driver is None or driver[0] != 'cell':
            raise SystemExit(f'eco_diff: {patched.label(bit)} has no driver in the base netlist')
        cell = patched.cells[driver[1]]
        if patched.boundary(cell):
            if patched.keys[driver[1]] in base_cells:
                raise SystemExit(f'eco_diff: output {driver[2]} of {driver[1]} has no net in the base')
            new_nets[value] = net_name(bit)
            return ['new', new_nets[value]]
        if patched.is_buffer(cell):
            return reference(cell['connections']['A'][0], barred, output)
        if output is None:
            new_nets[value] = net_name(bit)
            output = ['new', new_nets[value]]
        pins = []
        for pin in sorted(cell['connections']):
            if cell['port_directions'].get(pin) == 'output':
                pins += [pin, output]
            else:
                pins += [pin, reference(cell['connections'][pin][0], barred)]
        instance = f'{args.prefix}_{driver[1].strip(chr(95))}'
        while any(instance == c[0] for c in new_cells.values() if c[0].startswith(instance)):
            instance += '_r'
        new_cells[(value, instance)] = [instance, cell['type'], pins]
        return output

    rewires = []
    for old, new in substitutions:
        if not isinstance(new, tuple):
            redriven[old] = reference(new, forbidden[old], ['redrive'] + base_ref(old)[1:])
            continue
        kind, bit, inverted = new
        source = base_ref(bit) if kind == 'base' else reference(bit, forbidden[old])
        if inverted:
            instance = f'{args.prefix}_invert_{len(new_cells)}'
            new_cells[('invert', instance)] = [instance, 'INVx1_ASAP7_75t_L', ['A', source, 'Y', ['redrive'] + base_ref(old)[1:]]]
            redriven[old] = None
        elif kind == 'base':
            rewires.append([base_ref(old)[1:], source])
            redriven[old] = None
        else:
            redriven[old] = reference(bit, forbidden[old], ['redrive'] + base_ref(old)[1:])

    reconnect = []
    dropped = []
    new_boundary = {}
    for kind, name, target, pin, index, bit, is_new, old_bit in endpoints:
        ref = reference(bit)
        if kind == 'cell':
            width = len(patched.cells[name]['connections'][pin])
        else:
            width = len(patched.ports[name]['bits'])
        label = (pin or name) if width == 1 else f'{pin or name}[{index}]'
        if is_new:
            new_boundary.setdefault(name, {})[label] = ref
        else:
            reconnect.append([kind, base.db_cells.get(target, target) if kind == 'cell' else target, label, ref])
            dropped.append(old_bit)

    for name, inputs in new_boundary.items():
        cell = patched.cells[name]
        if not re.match(r'^DFF', cell['type']):
            raise SystemExit(f'eco_diff: new {cell["type"]} {name}, only new flops are handled')
        outputs = []
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'output':
                value = patched.hash(bits[0])
                new_nets.setdefault(value, net_name(bits[0]))
                outputs += [pin, ['new', new_nets[value]]]
        clock = inputs.pop('CLK')
        pins = []
        for pin, ref in sorted(inputs.items()):
            pins += [pin, ref]
        taken = name in base.cells or name in base.db_cells.values()
        instance = f'{args.prefix}_{name}' if taken else name
        patched.instances[name] = instance
        new_flops.append([instance, cell['type'], pins + outputs, clock])

    # loads in the base after the edit, and the cells that end without any
    loads = collections.Counter()
    for bit, sinks in base.sinks.items():
        loads[bit] += len(sinks)
    for bit in dropped:
        loads[bit] -= 1
    queue = [name for name, key in base.keys.items() if key not in set(patched.keys.values())]
    used = set()
    for ref in [r for *_, r in reconnect] + [p for c in new_cells.values() for p in c[2][1::2]] + \
            [p for f in new_flops for p in f[2][1::2]]:
        if ref[0] == 'base':
            used.add(ref[1])
    for bit in base.driver:
        if match.present(bit) and match.db_name(bit) in used:
            loads[bit] += 1
    for bit in dropped:
        if loads[bit] <= 0 and base.logic(bit) is not None:
            queue.append(base.logic(bit))
    for old in redriven:
        queue.append(base.driver[old][1])
    patched_keys = set(patched.keys.values())
    gone = set()
    removed = []
    while queue:
        name = queue.pop()
        if name in gone:
            continue
        cell = base.cells[name]
        out_bits = [b for p, bits in cell['connections'].items() if cell['port_directions'].get(p) == 'output' for b in bits]
        if not base.boundary(cell) and any(loads[b] > 0 and b not in redriven for b in out_bits):
            continue
        if base.boundary(cell) and base.keys[name] in patched_keys:
            continue
        gone.add(name)
        removed.append(name)
        for pin, bit in base.inputs(name):
            if not isinstance(bit, int):
                continue
            loads[bit] -= 1
            if loads[bit] <= 0 and base.logic(bit) is not None:
                queue.append(base.logic(bit))
    removed_flops = [base.db_cells.get(name, name) for name in removed if base.boundary(base.cells[name])]
    removed_logic = [name for name in removed if not base.boundary(base.cells[name])]

    with open(args.edits, 'w') as stream:
        stream.write(f'set ::eco_cells {tcl_list(list(new_cells.values()))}\n')
        stream.write(f'set ::eco_flops {tcl_list(new_flops)}\n')
        stream.write(f'set ::eco_reconnect {tcl_list(reconnect)}\n')
        stream.write(f'set ::eco_rewire {tcl_list(rewires)}\n')
        stream.write(f'set ::eco_removed_flops {tcl_list(removed_flops)}\n')
        stream.write(f'set ::eco_removed_logic {tcl_list(removed_logic)}\n')

    with open(args.names, 'w') as stream:
        json.dump(rename(patched, match, base_cells, new_nets, base), stream)

    changed = sorted({e[2] for e in endpoints if not e[6]})
    print(f'eco_diff: {len(changed)} changed endpoints, {len(new_flops)} new flops, '
          f'{len(substitutions)} base nets driven by new logic')
    for name in changed:
        print(f'  changed {name}')
    for flop in new_flops:
        print(f'  new flop {flop[0]}')
    print(f'eco_diff: {len(new_cells)} new cells, {len(reconnect)} reconnected pins, '
          f'{len(removed_logic)} cells and {len(removed_flops)} flops left without loads')


def buffered(netlist, driver):
    return driver[0] == 'cell' and netlist.is_buffer(netlist.cells[driver[1]])


# database names of the patched netlist's nets and registers, for a later change on top
def rename(patched, match, base_cells, new_nets, base):
    nets = {}
    for bit in patched.driver:
        found = match(bit)
        if found is not None:
            nets[patched.label(bit)] = match.db_name(found)
        elif patched.hash(bit) in new_nets:
            nets[patched.label(bit)] = new_nets[patched.hash(bit)]
    cells = {}
    for name, cell in patched.cells.items():
        if patched.boundary(cell):
            old = base_cells.get(patched.keys[name])
            cells[name] = base.db_cells.get(old, old) if old else patched.instances.get(name, name)
    return {'nets': nets, 'cells': cells}


if __name__ == '__main__':
    main()
