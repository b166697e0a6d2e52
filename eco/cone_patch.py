#!/usr/bin/env python3
"""Writes the functional patch of an ECO as OpenROAD commands."""

import argparse
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

WIDTH = 2048
MASK = (1 << WIDTH) - 1
SEED = 1103


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = text[match.end():block_end(text, match.end())]
            cells.setdefault(name, parse_cell(body))
    return cells


def block_end(text, start):
    depth = 1
    position = start
    while depth:
        next_open = text.find('{', position)
        next_close = text.find('}', position)
        if next_open != -1 and next_open < next_close:
            depth += 1
            position = next_open + 1
        else:
            depth -= 1
            position = next_close + 1
    return position - 1


def parse_cell(body):
    cell = {'pins': {}, 'functions': {}, 'clocks': set(), 'sequential': False}
    if re.search(r'\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell|\bbus\s*\(', body):
        cell['sequential'] = True
    for match in re.finditer(r'\b(?:pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
        end = block_end(body, match.end())
        pin_body = body[match.end():end]
        # only the pin's own attributes, not those of its timing groups
        own = re.sub(r'\{[^{}]*\}', '', re.sub(r'\{[^{}]*\{[^{}]*\}[^{}]*\}', '', pin_body))
        direction = re.search(r'direction\s*:\s*"?(\w+)"?', own)
        if not direction or direction.group(1) == 'internal':
            continue
        pin = match.group(1)
        cell['pins'][pin] = direction.group(1)
        if re.search(r'\bclock\s*:\s*"?true', own):
            cell['clocks'].add(pin)
        function = re.search(r'\bfunction\s*:\s*"([^"]*)"', own)
        if function and direction.group(1) == 'output':
            cell['functions'][pin] = function.group(1)
    for pin, direction in cell['pins'].items():
        if direction == 'output' and pin not in cell['functions']:
            cell['sequential'] = True
    if any(f in ('IQ', 'IQN') for f in cell['functions'].values()):
        cell['sequential'] = True
    return cell


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[!()'*&+|^01]", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ('+', '|'):
            take()
            node = ('or', node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == '^':
            take()
            node = ('xor', node, parse_and())
        return node

    def parse_and():
        node = parse_not()
        while peek() in ('*', '&') or (peek() is not None and peek() not in ('+', '|', '^', ')', "'")):
            if peek() in ('*', '&'):
                take()
            node = ('and', node, parse_not())
        return node

    def parse_not():
        if peek() == '!':
            take()
            return ('not', parse_not())
        node = parse_atom()
        while peek() == "'":
            take()
            node = ('not', node)
        return node

    def parse_atom():
        token = take()
        if token == '(':
            node = parse_or()
            take()
            return node
        if token in ('0', '1'):
            return ('const', MASK if token == '1' else 0)
        return ('pin', token)

    tree = parse_or()

    def evaluate(node, values):
        kind = node[0]
        if kind == 'pin':
            return values[node[1]]
        if kind == 'const':
            return node[1]
        if kind == 'not':
            return evaluate(node[1], values) ^ MASK
        left = evaluate(node[1], values)
        right = evaluate(node[2], values)
        if kind == 'and':
            return left & right
        if kind == 'or':
            return left | right
        return left ^ right

    return tree, evaluate


# netlists

def direction_of(view, pin):
    return view['pins'].get(pin.split('[')[0] if pin not in view['pins'] else pin)


class Netlist:
    def __init__(self, path, libraries, top, cells):
        self.library = cells
        with tempfile.TemporaryDirectory() as folder:
            json_path = os.path.join(folder, 'netlist.json')
            script = ''.join(f'read_liberty -lib {lib}; ' for lib in libraries)
            script += f'read_verilog {path}; hierarchy -top {top}; write_json {json_path}'
            subprocess.run(['yosys', '-q', '-p', script], check=True)
            module = json.load(open(json_path))['modules'][top]
        self.ports = module['ports']
        self.cells = {}
        self.names = defaultdict(set)
        self.net_bits = {}
        for name, cell in module['cells'].items():
            if cell['type'] not in cells:
                raise SystemExit(f'cone_patch: no Liberty view of {cell["type"]} ({name})')
            self.cells[name] = {'type': cell['type'], 'pins': {}}
            for bus, bits in cell['connections'].items():
                for index, bit in enumerate(bits):
                    pin = bus if len(bits) == 1 else f'{bus}[{index}]'
                    self.cells[name]['pins'][pin] = bit
        rebuild(self)
        for name, net in module['netnames'].items():
            for index, bit in enumerate(net['bits']):
                # the database escapes brackets that are part of a name
                label = odb_name(name) if len(net['bits']) == 1 else f'{name}[{index}]'
                self.names[bit].add(label)
                self.net_bits[label] = bit

    def view(self, cell):
        return self.library[self.cells[cell]['type']]

    def is_buffer(self, cell):
        view = self.view(cell)
        functions = view['functions']
        if view['sequential'] or len(functions) != 1:
            return False
        inputs = [p for p, d in view['pins'].items() if d == 'input']
        return len(inputs) == 1 and list(functions.values())[0].strip() == inputs[0]

    def root(self, bit):
        start = bit
        while True:
            if bit in self.root_cache:
                bit = self.root_cache[bit]
                break
            source = self.driver.get(bit)
            if source is None or source[0] == '<port>' or not self.is_buffer(source[0]):
                break
            cell = source[0]
            input_pin = [p for p, d in self.view(cell)['pins'].items() if d == 'input'][0]
            bit = self.cells[cell]['pins'][input_pin]
        self.root_cache[start] = bit
        return bit

    def root_names(self):
        grouped = defaultdict(set)
        for bit, names in self.names.items():
            grouped[self.root(bit)] |= names
        return grouped

    def is_sequential(self, cell):
        return self.view(cell)['sequential']


def leaf_key(netlist, root):
    if isinstance(root, str):
        return 'const:' + root
    source = netlist.driver.get(root)
    if source is None:
        return None
    if source[0] == '<port>':
        return 'port:' + source[1]
    if netlist.is_sequential(source[0]):
        return f'cell:{source[0]}/{source[1]}'
    return None


def random_value(key):
    generator = random.Random(f'{SEED}:{key}')
    return generator.getrandbits(WIDTH)


class Evaluator:
    def __init__(self, netlist, cuts, cut_value=None):
        self.netlist = netlist
        self.cuts = cuts
        self.cut_value = cut_value
        self.values = {}
        self.functions = {}

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.netlist.library[cell_type]['functions'][pin])
        return self.functions[key]

    def leaf(self, root):
        if isinstance(root, str):
            if root in ('0', '1'):
                return MASK if root == '1' else 0
            return random_value('undriven:' + root)
        if root in self.cuts:
            if self.cut_value:
                return self.cut_value(self.cuts[root])
            return random_value('cut:' + self.cuts[root])
        key = leaf_key(self.netlist, root)
        if key is not None:
            return random_value(key)
        if root not in self.netlist.driver:
            return random_value(f'undriven:{sorted(self.netlist.names.get(root, {"?"}))[0]}')
        return None

    def value(self, bit):
        stack = [self.netlist.root(bit)]
        while stack:
            root = stack[-1]
            if root in self.values:
                stack.pop()
                continue
            leaf = self.leaf(root)
            if leaf is not None:
                self.values[root] = leaf
                stack.pop()
                continue
            result = self.local(root, stack)
            if result is not None:
                self.values[root] = result
                stack.pop()
        return self.values[self.netlist.root(bit)]

    def local(self, root, stack=None):
        cell, pin = self.netlist.driver[root]
        cell_type = self.netlist.cells[cell]['type']
        inputs = {}
        missing = False
        for input_pin, direction in self.netlist.library[cell_type]['pins'].items():
            if direction != 'input':
                continue
            input_bit = self.netlist.cells[cell]['pins'].get(input_pin, 'x')
            input_root = self.netlist.root(input_bit) if not isinstance(input_bit, str) else input_bit
            if input_root in self.values:
                inputs[input_pin] = self.values[input_root]
                continue
            leaf = self.leaf(input_root)
            if leaf is not None:
                self.values[input_root] = leaf
                inputs[input_pin] = leaf
            elif stack is None:
                inputs[input_pin] = self.value(input_root)
            else:
                stack.append(input_root)
                missing = True
        if missing:
            return None
        tree, evaluate = self.function(cell_type, pin)
        return evaluate(tree, inputs)


# comparison

def sinks(netlist):
    """Compared inputs: register, clock-gate and macro data pins, and output ports."""
    found = {}
    for name, cell in netlist.cells.items():
        view = netlist.view(name)
        if not view['sequential']:
            continue
        for pin, bit in cell['pins'].items():
            if direction_of(view, pin) == 'input' and pin not in view['clocks']:
                found[f'{name}/{pin}'] = bit
    for name, port in netlist.ports.items():
        if port['direction'] == 'output':
            for index, bit in enumerate(port['bits']):
                found['port:' + (name if len(port['bits']) == 1 else f'{name}[{index}]')] = bit
    return found


RTL_NAME = re.compile(r'^(?!_\d+_$)(?!\$)')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--old')
    parser.add_argument('--new', required=True)
    parser.add_argument('--db', required=True)
    parser.add_argument('--top', default='antlia_sce')
    parser.add_argument('--check', action='store_true',
                        help='only simulate the database netlist against the new netlist')
    parser.add_argument('--inserted-ports', default=r'^scan_out',
                        help='outputs that scan insertion rewired, left out of the final comparison')
    parser.add_argument('--tcl')
    parser.add_argument('--summary')
    parser.add_argument('--prefix', default='eco', help='names of the added cells and nets')
    parser.add_argument('--base', default='the 1.0 database', help='the database named in the patch header')
    arguments = parser.parse_args()

    library = liberty_cells(arguments.liberty)
    if arguments.check:
        new = Netlist(arguments.new, arguments.liberty, arguments.top, library)
        db = Netlist(arguments.db, arguments.liberty, arguments.top, library)
        check_patched(db, new, re.compile(arguments.inserted_ports))
        return
    old = Netlist(arguments.old, arguments.liberty, arguments.top, library)
    new = Netlist(arguments.new, arguments.liberty, arguments.top, library)
    db = Netlist(arguments.db, arguments.liberty, arguments.top, library)

    # cut points: nets with the same RTL name in both netlists, found in the database
    # The logic between a changed cut point or register input and the nearest unchanged ones is copied from the new
    # netlist, and the gates that then drive nothing are removed.
    old_roots = old.root_names()
    new_roots = new.root_names()
    db_roots = db.root_names()
    db_name_root = {}
    for root, names in db_roots.items():
        for name in names:
            db_name_root[name] = root
    old_name_root = {n: r for r, names in old_roots.items() for n in names}
    new_name_root = {n: r for r, names in new_roots.items() for n in names}

    cut_old, cut_new, cut_db = {}, {}, {}
    for name in sorted(set(old_name_root) & set(new_name_root)):
        if not RTL_NAME.match(name):
            continue
        old_root = old_name_root[name]
        new_root = new_name_root[name]
        if isinstance(old_root, str) or isinstance(new_root, str):
            continue
        if leaf_key(old, old_root) or leaf_key(new, new_root):
            continue
        if old_root not in old.driver or new_root not in new.driver:
            continue
        db_candidates = {db_name_root[n] for n in old_roots[old_root] if n in db_name_root}
        if len(db_candidates) != 1:
            continue
        db_root = db_candidates.pop()
        if leaf_key(db, db_root) or db_root not in db.driver:
            continue
        if old_root in cut_old or new_root in cut_new or db_root in cut_db:
            # one net under several RTL names is cut once, under its first name
            if cut_old.get(old_root) != cut_new.get(new_root) or cut_new.get(new_root) != cut_db.get(db_root):
                for table, root in ((cut_old, old_root), (cut_new, new_root), (cut_db, db_root)):
                    table.pop(root, None)
            continue
        cut_old[old_root] = name
        cut_new[new_root] = name
        cut_db[db_root] = name

    # A cut point or register input is patched where the database's logic in front of it, fed with the new
    # netlist's values at every other cut point, does not give the new netlist's value.
    new_global = Evaluator(new, {})
    cut_db_root = {name: root for root, name in cut_db.items()}
    db_eval = Evaluator(db, cut_db, lambda name: new_global.value(new_name_root[name]))
    changed_cuts = []
    for name in sorted(cut_db_root):
        if db_eval.local(cut_db_root[name]) != new_global.value(new_name_root[name]):
            changed_cuts.append(name)

    new_sinks = sinks(new)
    db_sinks = sinks(db)
    inserted = re.compile(arguments.inserted_ports)
    for key in [k for k in new_sinks if k.startswith('port:') and inserted.match(k[5:])]:
        del new_sinks[key]
    missing = sorted(k for k in new_sinks if k not in db_sinks)
    if missing:
        raise SystemExit(f'cone_patch: new register or macro inputs {missing[:5]} are not in the database')
    changed_sinks = []
    for key in sorted(new_sinks):
        if key not in db_sinks:
            continue
        if db_eval.value(db_sinks[key]) != new_global.value(new_sinks[key]):
            changed_sinks.append(key)

    # cones to copy
    def boundary(root):
        return isinstance(root, str) or root in cut_new or leaf_key(new, root) is not None

    copied = {}
    order = []

    def copy_cone(start):
        stack = [start]
        while stack:
            root = stack.pop()
            if boundary(root) or root in copied:
                continue
            cell, pin = new.driver[root]
            copied[root] = cell
            order.append(root)
            for input_pin, direction in new.view(cell)['pins'].items():
                if direction == 'input':
                    stack.append(new.root(new.cells[cell]['pins'][input_pin]))

    cut_targets = {}
    for name in changed_cuts:
        root = new_name_root[name]
        cell, pin = new.driver[root]
        copied[root] = cell
        order.append(root)
        for input_pin, direction in new.view(cell)['pins'].items():
            if direction == 'input':
                copy_cone(new.root(new.cells[cell]['pins'][input_pin]))
        cut_targets[name] = root
    sink_targets = {}
    for key in changed_sinks:
        root = new.root(new_sinks[key])
        copy_cone(root)
        sink_targets[key] = root

    # database nets for the copied cones' inputs
    def db_net_for(root):
        if isinstance(root, str):
            raise SystemExit(f'cone_patch: constant {root} at a copied cone input')
        if root in cut_new:
            return db_net_name(db, cut_db_root[cut_new[root]], prefer_buffered=False)
        key = leaf_key(new, root)
        if key.startswith('port:'):
            return db_net_name(db, db.net_bits_of_port(key[5:]), prefer_buffered=True)
        cell, pin = key[5:].rsplit('/', 1)
        if cell not in db.cells or pin not in db.cells[cell]['pins']:
            raise SystemExit(f'cone_patch: {cell}/{pin} is not in the database')
        return db_net_name(db, db.cells[cell]['pins'][pin], prefer_buffered=False)

    commands = []
    added_cells = []
    net_names = {}
    new_nets = []
    count = 0
    for root in order:
        if root in cut_new:
            net_names[root] = db_net_name(db, cut_db_root[cut_new[root]], prefer_buffered=False)
        else:
            count += 1
            net_names[root] = f'{arguments.prefix}_net_{count}'
            new_nets.append(net_names[root])
    count = 0
    for root in order:
        count += 1
        cell = copied[root]
        instance = f'{arguments.prefix}_cell_{count}'
        added_cells.append((instance, new.cells[cell]['type'], cell))
        commands.append(f'eco_add_cell {instance} {new.cells[cell]["type"]}')
        for pin, bit in sorted(new.cells[cell]['pins'].items()):
            direction = new.view(cell)['pins'][pin]
            if direction == 'output':
                if new.root(bit) == root:
                    commands.append(f'eco_connect {instance} {pin} {tcl_word(net_names[root])}')
                continue
            input_root = new.root(bit)
            if input_root in net_names:
                target = net_names[input_root]
            else:
                target = db_net_for(input_root)
            commands.append(f'eco_connect {instance} {pin} {tcl_word(target)}')

    # new nets first
    header = [f'eco_add_net {name}' for name in new_nets]

    # changed drivers and sink pins
    disconnects = []
    removed_drivers = []
    for name in changed_cuts:
        old_cell, old_pin = db.driver[cut_db_root[name]]
        removed_drivers.append(old_cell)
        disconnects.append(f'eco_disconnect {tcl_word(odb_name(old_cell))} {old_pin}')
    for key in changed_sinks:
        root = sink_targets[key]
        target = net_names[root] if root in net_names else db_net_for(root)
        if key.startswith('port:'):
            raise SystemExit(f'cone_patch: output port {key} changed; not handled')
        cell, pin = key.rsplit('/', 1)
        old_source = db.driver.get(db.cells[cell]['pins'][pin])
        if old_source and old_source[0] != '<port>':
            removed_drivers.append(old_source[0])
        disconnects.append(f'eco_disconnect {tcl_word(odb_name(cell))} {pin}')
        commands.append(f'eco_connect {tcl_word(odb_name(cell))} {pin} {tcl_word(target)}')
    commands = disconnects + commands

    # apply to the database model, sweep, and simulate against the new netlist
    patched = apply_patch(db, header + commands, library)
    swept = sweep(patched, removed_drivers)
    for cell in swept:
        commands.append(f'eco_remove_cell {tcl_word(odb_name(cell))}')
    check_patched(patched, new, inserted)

    with open(arguments.tcl, 'w') as tcl:
        tcl.write(f'# generated by eco/cone_patch.py from the frozen and patched netlists and {arguments.base}\n')
        tcl.write(f'# {len(added_cells)} cells added, {len(swept)} removed, {len(changed_cuts)} nets and '
                  f'{len(changed_sinks)} register inputs given new logic\n')
        for name in changed_cuts:
            tcl.write(f'# new logic: {name}\n')
        for key in changed_sinks:
            tcl.write(f'# new logic: {key}\n')
        tcl.write('\n')
        for line in header + commands:
            tcl.write(line + '\n')
    summary = {
        'changed_nets': changed_cuts,
        'changed_register_inputs': changed_sinks,
        'cells_added': len(added_cells),
        'cells_removed': len(swept),
        'added': [{'instance': a, 'cell': t, 'from': f} for a, t, f in added_cells],
        'removed': swept,
        'cut_points': len(cut_new),
    }
    json.dump(summary, open(arguments.summary, 'w'), indent=1)
    print(f'cone_patch: {len(cut_new)} cut points, {len(changed_cuts)} changed, '
          f'{len(changed_sinks)} register inputs changed, {len(added_cells)} cells added, {len(swept)} removed')


def tcl_word(name):
    return '{' + name + '}'


def odb_name(name):
    return name.replace('[', '\\[').replace(']', '\\]')


def db_net_name(db, bit, prefer_buffered):
    root = db.root(bit)
    if prefer_buffered:
        loads = db.loads.get(root, [])
        if len(loads) == 1 and loads[0][0] != '<port>' and db.is_buffer(loads[0][0]):
            output_pin = [p for p, d in db.view(loads[0][0])['pins'].items() if d == 'output'][0]
            root = db.cells[loads[0][0]]['pins'][output_pin]
    names = sorted(db.names.get(root, ()))
    if not names:
        raise SystemExit(f'cone_patch: database net {root} has no name')
    return names[0]


def net_bits_of_port(self, label):
    return self.net_bits[label]


Netlist.net_bits_of_port = net_bits_of_port


def apply_patch(db, lines, library):
    """Applies the generated commands to a copy of the database netlist model."""
    import copy
    patched = copy.copy(db)
    patched.cells = {name: {'type': c['type'], 'pins': dict(c['pins'])} for name, c in db.cells.items()}
    patched.names = defaultdict(set, {b: set(n) for b, n in db.names.items()})
    patched.net_bits = dict(db.net_bits)
    next_bit = max(b for b in db.net_bits.values() if isinstance(b, int)) + 1
    for line in lines:
        words = line.replace('{', '').replace('}', '').split()
        if words[0] in ('eco_add_cell', 'eco_connect', 'eco_disconnect', 'eco_remove_cell'):
            words[1] = words[1].replace('\\[', '[').replace('\\]', ']')
        if words[0] == 'eco_add_net':
            patched.net_bits[words[1]] = next_bit
            patched.names[next_bit].add(words[1])
            next_bit += 1
        elif words[0] == 'eco_add_cell':
            patched.cells[words[1]] = {'type': words[2], 'pins': {}}
        elif words[0] == 'eco_connect':
            patched.cells[words[1]]['pins'][words[2]] = patched.net_bits[words[3]]
        elif words[0] == 'eco_disconnect':
            patched.cells[words[1]]['pins'].pop(words[2])
    rebuild(patched)
    return patched


def rebuild(netlist):
    netlist.driver = {}
    netlist.loads = defaultdict(list)
    netlist.root_cache = {}
    for name, cell in netlist.cells.items():
        view = netlist.library[cell['type']]
        for pin, bit in cell['pins'].items():
            if direction_of(view, pin) == 'output':
                netlist.driver[bit] = (name, pin)
            elif direction_of(view, pin) == 'input':
                netlist.loads[bit].append((name, pin))
    for name, port in netlist.ports.items():
        for index, bit in enumerate(port['bits']):
            label = name if len(port['bits']) == 1 else f'{name}[{index}]'
            if port['direction'] == 'input':
                netlist.driver[bit] = ('<port>', label)
            else:
                netlist.loads[bit].append(('<port>', label))


def sweep(netlist, seeds):
    """Removes combinational cells whose outputs reach no load but antenna diodes."""
    removed = []
    work = list(seeds)
    while work:
        cell = work.pop()
        if cell not in netlist.cells or netlist.is_sequential(cell):
            continue
        view = netlist.view(cell)
        outputs = [b for p, b in netlist.cells[cell]['pins'].items() if direction_of(view, p) == 'output']
        if not view['functions']:
            continue
        live = False
        for bit in outputs:
            for load, pin in netlist.loads.get(bit, []):
                if load == '<port>' or netlist.view(load)['functions'] or netlist.is_sequential(load):
                    live = True
        if live:
            continue
        removed.append(cell)
        for bit in outputs:
            for load, pin in list(netlist.loads.get(bit, [])):
                # an SRAM pin's diode stays: the ECO connects it again to its pin's new net (eco/sram_diodes.tcl)
                if load.startswith('sram_diode_'):
                    continue
                removed.append(load)
                netlist.cells.pop(load, None)
        inputs = [b for p, b in netlist.cells[cell]['pins'].items() if direction_of(view, p) == 'input']
        netlist.cells.pop(cell)
        rebuild(netlist)
        for bit in inputs:
            source = netlist.driver.get(bit)
            if source and source[0] != '<port>':
                work.append(source[0])
    return removed


def check_patched(patched, new, inserted):
    patched_eval = Evaluator(patched, {})
    new_eval = Evaluator(new, {})
    patched_sinks = sinks(patched)
    new_sinks = sinks(new)
    differ = []
    for key, bit in new_sinks.items():
        if key not in patched_sinks or (key.startswith('port:') and inserted.match(key[5:])):
            continue
        if patched_eval.value(patched_sinks[key]) != new_eval.value(bit):
            differ.append(key)
    if differ:
        raise SystemExit(f'cone_patch: the database differs from the new netlist at {len(differ)} inputs, '
                         f'first {differ[:5]}')
    print(f'cone_patch: the database equals the new netlist at {len(new_sinks)} register, macro and port inputs '
          f'in {WIDTH} random states')


if __name__ == '__main__':
    sys.setrecursionlimit(100000)
    main()
