#!/usr/bin/env python3
"""Plans the functional ECO: the logic that the released layout must take in, in the kinds of its spare cells."""
import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(1000000)


def fail(message):
    print(f"eco_cones: FAIL: {message}")
    sys.exit(1)


def read_liberty(paths):
    """Directions of every pin, the cells that hold state (flops, latches, clock gates, macros), and the
    function of each output of the others."""
    pins = {}
    state = set()
    functions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = None
        with open(path) as stream:
            for line in stream:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    pins[cell] = {}
                elif cell is not None:
                    match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    match = re.match(r'bus\s*\(\s*"?([^")\s]+)"?\s*\)', stripped)
                    if match and pin is None:
                        pin = match.group(1)
                        pin_depth = depth
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                    if match and pin is not None:
                        pins[cell][pin] = match.group(1)
                    match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
                    if match and pin is not None:
                        functions[(cell, pin)] = match.group(1)
                    if re.match(r'(ff|latch|ff_bank|latch_bank|memory)\s*\(', stripped) or \
                            'clock_gating_integrated_cell' in stripped:
                        state.add(cell)
                depth += line.count('{') - line.count('}')
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return pins, state, functions


def read_netlist(path, top):
    """Instances (name -> (cell, {pin: net})), and the ports with their directions."""
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
    if not start:
        fail(f"{path}: no module {top}")
    body = text[start.end():text.index('endmodule', start.end())]
    ports = {}
    for direction, width, names in re.findall(r'\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);', body):
        for name in names.split(','):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(':'))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if re.search(r'\bassign\b', body):
        fail(f"{path}: assign statements are not read")
    instances = {}
    token = r'(\\\S+|[A-Za-z_][\w$]*)'
    for cell, name, connections in re.findall(r'\b([A-Za-z_]\w*)\s+' + token + r'\s*\((.*?)\)\s*;', body, flags=re.S):
        if cell in ('input', 'output', 'inout', 'wire', 'module'):
            continue
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', connections):
            if net.startswith('{'):
                # a bus pin, most significant bit first
                bits = [normal(bit) for bit in net.strip('{}').split(',')]
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            elif net:
                pins[pin] = normal(net)
        instances[normal(name)] = (cell, pins)
    return instances, ports


def pin_direction(liberty, cell, pin):
    return liberty[cell].get(pin, liberty[cell].get(re.sub(r'\[\d+\]$', '', pin)))


def normal(name):
    name = name.strip()
    if name.startswith('\\'):
        name = name[1:].strip()
    return re.sub(r'\s+', '', name)


def register_key(name):
    """A register's name without the suffix that synthesis gives by kind, which an added enable changes."""
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


# Registers, ports and macro outputs get the same random values in both netlists, a third of the patterns
# uniform, a third with ones rare and a third with zeros rare, so that decoders of constants see their value.
# Equal values are evidence, not proof: a change that no pattern shows, or a joined net that differs only in
# patterns never drawn, is left to the proof of the ECO netlist, which follows and fails on either.
PATTERNS = 32768
WIDTH = 3 * PATTERNS
MASK = (1 << WIDTH) - 1


def leaf_values(key):
    """The same random values for a leaf of either netlist: uniform, ones rare, zeros rare."""
    generator = random.Random(hashlib.sha256(key.encode()).digest())
    uniform = generator.getrandbits(PATTERNS)
    sparse = generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS) & \
        generator.getrandbits(PATTERNS) & generator.getrandbits(PATTERNS)
    dense = (generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS) |
             generator.getrandbits(PATTERNS) | generator.getrandbits(PATTERNS))
    return uniform | (sparse << PATTERNS) | (dense << (2 * PATTERNS))


def compile_function(text):
    """A Liberty function ('!', '*', '+', '^', parentheses) as a Python expression on integers."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^()]|[01]', text.replace(' ', ''))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            return f"(MASK ^ {primary()})"
        if token == '(':
            value = expression()
            if take() != ')':
                raise ValueError(text)
            return value
        if token == '0':
            return '0'
        if token == '1':
            return 'MASK'
        return f"v[{token!r}]"

    def product():
        value = primary()
        while peek() == '*' or (peek() is not None and peek() not in '+^)'):
            if peek() == '*':
                take()
            value = f"({value} & {primary()})"
        return value

    def xor():
        value = product()
        while peek() == '^':
            take()
            value = f"({value} ^ {product()})"
        return value

    def expression():
        value = xor()
        while peek() == '+':
            take()
            value = f"({value} | {xor()})"
        return value

    code = expression()
    if position != len(tokens):
        raise ValueError(text)
    return eval('lambda v: ' + code, {'MASK': MASK})


class Netlist:
    def __init__(self, path, top, liberty, state, functions):
        self.instances, self.ports = read_netlist(path, top)
        self.liberty = liberty
        self.state = state
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in liberty:
                fail(f"{path}: cell {cell} of {name} is in no Liberty file")
            for pin, net in pins.items():
                direction = pin_direction(liberty, cell, pin)
                if direction is None:
                    fail(f"{path}: {cell} has no pin {pin}")
                if direction == 'output':
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('', port)
        self.values = {}

    def is_state(self, name):
        return self.instances[name][0] in self.state

    def leaf(self, net):
        """What a net comes from where the logic between registers ends, or None."""
        if net in ("1'b0", "1'h0"):
            return 'const:0'
        if net in ("1'b1", "1'h1"):
            return 'const:1'
        if net not in self.driver:
            return 'undriven:' + net
        inst, pin = self.driver[net]
        if inst == '':
            return 'port:' + pin
        if self.is_state(inst):
            cell, pins = self.instances[inst]
            if pin == 'GCLK':
                # a gated clock is named by what gates it, so that gates of one enable are one clock
                digest = hashlib.sha256()
                for gate_pin in ('CLK', 'GATE', 'SCE'):
                    digest.update(self.value(pins[gate_pin]).to_bytes(WIDTH // 8 + 1, 'little'))
                return 'gclk:' + digest.hexdigest()
            return f"state:{register_key(inst)}/{pin}"
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        leaf = self.leaf(net)
        if leaf == 'const:0':
            result = 0
        elif leaf == 'const:1':
            result = MASK
        elif leaf is not None:
            if leaf.startswith('undriven'):
                fail(f"net {net} has no driver")
            result = leaf_values(leaf)
        else:
            inst, pin = self.driver[net]
            cell, pins = self.instances[inst]
            function = FUNCTIONS.get((cell, pin))
            if function is None:
                fail(f"{cell}/{pin} has no function")
            inputs = {p: self.value(n) for p, n in pins.items()
                      if pin_direction(self.liberty, cell, p) != 'output'}
            result = function(inputs)
        self.values[net] = result
        return result

    def sinks(self):
        """Every input pin of a register, clock gate or macro, and every output port, by a key that both
        netlists share."""
        result = {}
        for name, (cell, pins) in self.instances.items():
            if not self.is_state(name):
                continue
            for pin, net in pins.items():
                if pin_direction(self.liberty, cell, pin) != 'output':
                    result[(register_key(name), pin)] = net
        for port, direction in self.ports.items():
            if direction == 'output':
                result[('', port)] = port
        return result


FUNCTIONS = {}



def parse_function(text):
    """A Liberty function as a tree: ('var', pin), ('const', 0 or 1), ('not', e), ('and', a, b), ('or', a, b),
    ('xor', a, b)."""
    tokens = re.findall(r'[A-Za-z_]\w*|[!*+^&|()\']|[01]', text.replace(' ', ''))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == '!':
            value = ('not', primary())
        elif token == '(':
            value = expression()
            if take() != ')':
                raise ValueError(text)
        elif token in ('0', '1'):
            value = ('const', int(token))
        else:
            value = ('var', token)
        while peek() == "'":
            take()
            value = ('not', value)
        return value

    def product():
        value = primary()
        while peek() in ('*', '&') or (peek() is not None and peek() not in '+|^)'):
            if peek() in ('*', '&'):
                take()
            value = ('and', value, primary())
        return value

    def xor():
        value = product()
        while peek() == '^':
            take()
            value = ('xor', value, product())
        return value

    def expression():
        value = xor()
        while peek() in ('+', '|'):
            take()
            value = ('or', value, xor())
        return value

    tree = expression()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def substitute(tree, leaves):
    kind = tree[0]
    if kind == 'var':
        return leaves[tree[1]]
    if kind == 'const':
        return tree
    return (kind,) + tuple(substitute(part, leaves) for part in tree[1:])


def simplify(tree):
    """Constants folded, double negations and exclusive ors taken out."""
    kind = tree[0]
    if kind in ('src', 'const'):
        return tree
    parts = [simplify(part) for part in tree[1:]]
    if kind == 'not':
        (part,) = parts
        if part[0] == 'const':
            return ('const', 1 - part[1])
        if part[0] == 'not':
            return part[1]
        return ('not', part)
    first, second = parts
    if kind == 'xor':
        return simplify(('or', ('and', first, ('not', second)), ('and', ('not', first), second)))
    for one, other in ((first, second), (second, first)):
        if one[0] == 'const':
            if kind == 'and':
                return other if one[1] else ('const', 0)
            return ('const', 1) if one[1] else other
    if first == second:
        return first
    return (kind, first, second)


class SpareMapper:
    """Maps trees onto the spare kinds: inv_1, nand2_1, nor2_1 and a22oi_1 (Y = !(A1 A2 + B1 B2)). Each
    subtree and polarity is built once, by the cheapest of the rules below, counted in cells."""
    KINDS = {'inv': 'sg13g2_inv_1', 'nand2': 'sg13g2_nand2_1', 'nor2': 'sg13g2_nor2_1', 'a22oi': 'sg13g2_a22oi_1'}

    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.built = {}
        self.costs = {}

    def cost(self, tree, positive):
        key = (tree, positive)
        if key not in self.costs:
            self.costs[key] = min(cost for cost, rule in self.rules(tree, positive))
        return self.costs[key]

    def rules(self, tree, positive):
        kind = tree[0]
        if kind in ('src', 'const'):
            if positive:
                return [(0, ('leaf',))]
            return [(1 + self.cost(tree, True), ('inv', tree))]
        if kind == 'not':
            return [(self.cost(tree[1], not positive), ('same', tree[1], not positive))]
        first, second = tree[1], tree[2]
        options = []
        if kind == 'and':
            if positive:
                options.append((1 + self.cost(first, False) + self.cost(second, False), ('nor2', first, second, False)))
                options.append((1 + self.cost(tree, False), ('inv', tree)))
            else:
                options.append((1 + self.cost(first, True) + self.cost(second, True), ('nand2', first, second, True)))
        else:
            if positive:
                options.append((1 + self.cost(first, False) + self.cost(second, False), ('nand2', first, second, False)))
                options.append((1 + self.cost(tree, False), ('inv', tree)))
            else:
                options.append((1 + self.cost(first, True) + self.cost(second, True), ('nor2', first, second, True)))
                terms = []
                for part in (first, second):
                    if part[0] == 'and':
                        terms.append((part[1], part[2]))
                    else:
                        terms.append((part, part))
                if first[0] == 'and' or second[0] == 'and':
                    cost = 1 + sum(self.cost(leaf, True) for term in terms for leaf in set(term))
                    options.append((cost, ('a22oi', terms)))
        return options

    def new_cell(self, kind, inputs):
        name = f"{self.prefix}{len(self.cells) + 1}"
        self.cells.append((name, self.KINDS[kind], inputs))
        return ('copy', name, 'Y')

    def build(self, tree, positive=True):
        """The source of a net that carries the tree, or its complement."""
        key = (tree, positive)
        if key in self.built:
            return self.built[key]
        cost, rule = min(self.rules(tree, positive), key=lambda option: option[0])
        if rule[0] == 'leaf':
            result = ('const', str(tree[1])) if tree[0] == 'const' else tree[1]
        elif rule[0] == 'same':
            result = self.build(rule[1], rule[2])
        elif rule[0] == 'inv':
            result = self.new_cell('inv', {'A': self.build(rule[1], not positive)})
        elif rule[0] in ('nand2', 'nor2'):
            kind, first, second, polarity = rule
            result = self.new_cell(kind, {'A': self.build(first, polarity), 'B': self.build(second, polarity)})
        else:
            (a1, a2), (b1, b2) = rule[1]
            result = self.new_cell('a22oi', {'A1': self.build(a1), 'A2': self.build(a2),
                                             'B1': self.build(b1), 'B2': self.build(b2)})
        self.built[key] = result
        return result


def or_terms(tree):
    """The terms whose or is the tree, split at ors and at the complements of ands."""
    kind = tree[0]
    if kind == 'or':
        return or_terms(tree[1]) + or_terms(tree[2])
    if kind == 'not':
        inner = tree[1]
        if inner[0] == 'and':
            return or_terms(('not', inner[1])) + or_terms(('not', inner[2]))
        if inner[0] == 'not':
            return or_terms(inner[1])
    return [tree]


def evaluate_or(terms, leaves, memo):
    result = 0
    for term in terms:
        result |= evaluate(term, leaves, memo)
    return result


def evaluate(tree, leaves, memo):
    if tree in memo:
        return memo[tree]
    kind = tree[0]
    if kind == 'src':
        result = leaves[tree[1]]
    elif kind == 'const':
        result = MASK if tree[1] else 0
    elif kind == 'not':
        result = MASK ^ evaluate(tree[1], leaves, memo)
    elif kind == 'and':
        result = evaluate(tree[1], leaves, memo) & evaluate(tree[2], leaves, memo)
    else:
        result = evaluate(tree[1], leaves, memo) | evaluate(tree[2], leaves, memo)
    memo[tree] = result
    return result


def nearly_constant(values):
    ones = bin(values).count('1')
    return ones < WIDTH // 200 or ones > WIDTH - WIDTH // 200


def gate_enable(netlist, inst):
    """The enable of the clock gate that clocks a register, or None for a free clock."""
    cell, pins = netlist.instances[inst]
    driver = netlist.driver.get(pins.get('CLK'))
    if driver is None or driver[1] != 'GCLK':
        return None
    gate_cell, gate_pins = netlist.instances[driver[0]]
    return netlist.value(gate_pins['GATE']) | netlist.value(gate_pins['SCE'])


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help="synthesized netlist of the released layout")
    parser.add_argument('--new', required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument('--layout', required=True, help="netlist of the released routed layout")
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--plan', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    liberty, state, functions = read_liberty(args.lib)
    for key, text in functions.items():
        if key[0] not in state:
            FUNCTIONS[key] = compile_function(text)
    old = Netlist(args.old, args.top, liberty, state, functions)
    new = Netlist(args.new, args.top, liberty, state, functions)
    layout_instances, layout_ports = read_netlist(args.layout, args.top)
    if set(layout_ports) != set(new.ports):
        fail("the patched netlist's ports differ from the layout's")

    # clock gates pair by their enable, else by the registers that they clock, since their numbers are not kept
    def gate_sinks(netlist):
        gates = {}
        for name, (cell, pins) in netlist.instances.items():
            if 'GCLK' in pins:
                gates[register_key(name)] = {register_key(inst) for inst, pin in netlist.loads[pins['GCLK']]}
        return gates

    old_gates = gate_sinks(old)
    new_gates = gate_sinks(new)
    old_by_enable = {}
    for name in old_gates:
        cell, pins = old.instances[next(n for n in old.instances if register_key(n) == name)]
        old_by_enable.setdefault(old.value(pins['GATE']), name)
    gate_pair = {}
    for name, sinks in new_gates.items():
        cell, pins = new.instances[next(n for n in new.instances if register_key(n) == name)]
        enable = new.value(pins['GATE'])
        if enable in old_by_enable:
            gate_pair[name] = old_by_enable[enable]
            continue
        best = max(old_gates, key=lambda other: len(sinks & old_gates[other]), default=None)
        if best is not None and sinks & old_gates[best]:
            gate_pair[name] = best

    old_sinks = old.sinks()
    new_sinks = new.sinks()
    old_registers = {register_key(n) for n in old.instances if old.is_state(n)} - set(old_gates)
    new_registers = {register_key(n) for n in new.instances if new.is_state(n)} - set(new_gates)
    dropped = sorted(old_registers - new_registers)
    if dropped:
        fail(f"the patched netlist drops {len(dropped)} registers of the released layout, such as {dropped[0]}")
    unpaired = sorted(set(new_gates) - set(gate_pair))
    if unpaired:
        fail(f"clock gate {unpaired[0]} of the patched netlist clocks no register of the released layout")
    old_full = {register_key(n): n for n in old.instances if old.is_state(n)}
    new_full = {register_key(n): n for n in new.instances if new.is_state(n)}

    layout_register = {}
    for name, (cell, pins) in layout_instances.items():
        layout_register.setdefault(register_key(name), name)
    layout_gates = defaultdict(list)
    for name, (cell, pins) in layout_instances.items():
        if 'GCLK' in pins:
            layout_gates[re.sub(r'_copy\d+$', '', name)].append(name)

    # A register's data pin counts as changed only where its clock gate lets it load: outside the enable,
    # synthesis may choose any value.
    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        inst, pin = key
        old_key = (gate_pair.get(inst, inst), pin)
        if old_key not in old_sinks:
            if inst in new_registers:
                added.append(key)
                continue
            fail(f"{inst or 'port'} {pin} is not in the released layout's netlist")
        difference = new.value(net) ^ old.value(old_sinks[old_key])
        if difference and pin == 'D' and inst in old_registers:
            old_enable = gate_enable(old, old_full[inst])
            new_enable = gate_enable(new, new_full[inst])
            if old_enable is not None and old_enable == new_enable:
                difference &= old_enable
        if difference:
            if pin in ('CLK', 'GCLK'):
                fail(f"{inst} is clocked otherwise in the patch; the ECO moves no register to another clock")
            changed.append(key)

    # Nets of the released layout by signature, where the layout still holds their driver. A nearly constant
    # net is never joined, since few patterns tell such nets apart.
    reusable = {}
    for net in old.driver:
        leaf = old.leaf(net)
        if leaf is not None and leaf.startswith('undriven'):
            continue
        values = old.value(net)
        inst, pin = old.driver[net]
        if inst == '':
            source = ('port', pin)
        elif old.is_state(inst):
            if register_key(inst) not in layout_register:
                continue
            source = ('pin', layout_register[register_key(inst)], pin)
        else:
            if nearly_constant(values) or inst not in layout_instances:
                continue
            cell = old.instances[inst][0]
            layout_cell = layout_instances[inst][0]
            if re.sub(r'_\d+$', '', cell) != re.sub(r'_\d+$', '', layout_cell) or \
                    pin not in layout_instances[inst][1]:
                continue
            source = ('pin', inst, pin)
        reusable.setdefault(values, source)

    # the patched logic as trees over the nets that the layout has, the new registers and the ports
    trees = {}
    leaves_of = {}
    leaf_values = {}

    def tree_of(net):
        if net in trees:
            return trees[net]
        leaf = new.leaf(net)
        values = new.value(net)
        found = set()
        if leaf in ('const:0', 'const:1'):
            result = ('const', int(leaf[-1]))
        elif values in reusable:
            result = ('src', reusable[values])
            found.add((values, result))
            leaf_values[reusable[values]] = values
        else:
            inst, pin = new.driver[net]
            if inst == '':
                result = ('src', ('port', pin))
                found.add((values, result))
                leaf_values[('port', pin)] = values
            elif new.is_state(inst):
                if register_key(inst) not in new_registers - old_registers:
                    fail(f"{inst}/{pin} of the patched netlist matches nothing of the layout")
                result = ('src', ('new', new_full[register_key(inst)], pin))
                found.add((values, result))
                leaf_values[('new', new_full[register_key(inst)], pin)] = values
            else:
                cell, pins = new.instances[inst]
                parts = {}
                for input_pin, input_net in pins.items():
                    if pin_direction(liberty, cell, input_pin) != 'output':
                        parts[input_pin] = tree_of(input_net)
                        found |= leaves_of[input_net]
                result = simplify(substitute(parse_function(functions[(cell, pin)]), parts))
        trees[net] = result
        leaves_of[net] = found
        return result

    mappers = {}

    def mapper_for(name):
        unit = name.split('.')[0] if '.' in name else 'top'
        if unit not in mappers:
            mappers[unit] = SpareMapper(f"{unit}.eco_" if unit != 'top' else 'eco_')
        return mappers[unit]

    # A changed pin whose new value only adds ones to the old keeps its old net, and the patch drives it with that
    # net or-ed with the terms of the new cone that the old value does not cover (and likewise with and-not for a
    # value that only loses ones). Other pins take the whole new cone. Terms are judged on the patterns, so a
    # term that differs from the old value only where no pattern reached is left out, which the proof of the
    # ECO netlist then finds.
    forms = {}
    sink_sources = {}
    memo = {}
    for inst, pin in changed:
        net = new_sinks[(inst, pin)]
        new_values = new.value(net)
        old_values = old.value(old_sinks[(gate_pair.get(inst, inst), pin)])
        target = layout_register.get(inst) if inst else None
        if inst and target is None:
            fail(f"the layout has no register {inst}")
        if pin == 'D' and inst in old_registers:
            enable = gate_enable(new, new_full[inst])
            care = enable if enable is not None and enable == gate_enable(old, old_full[inst]) else MASK
        else:
            care = MASK
        tree = tree_of(net)
        rises = new_values & ~old_values & care
        falls = old_values & ~new_values & care
        held = ('src', ('sinknet', target, pin)) if inst else None
        form = None
        if held is not None and not falls:
            kept = [term for term in or_terms(tree) if evaluate(term, leaf_values, memo) & ~old_values & care]
            if kept and not rises & ~evaluate_or(kept, leaf_values, memo):
                form = ('or', held, kept)
        elif held is not None and not rises:
            kept = [term for term in or_terms(simplify(('not', tree)))
                    if evaluate(term, leaf_values, memo) & old_values & care]
            if kept and not falls & ~evaluate_or(kept, leaf_values, memo):
                form = ('and-not', held, kept)
        forms[(inst, pin)] = (form, tree, held, target)

    def any_of(terms):
        result = terms[0]
        for term in terms[1:]:
            result = ('or', result, term)
        return result

    described = []
    for (inst, pin), (form, tree, held, target) in sorted(forms.items()):
        mapper = mapper_for(inst or 'top')
        if form is None:
            sink_sources[(inst, pin)] = mapper.build(tree)
            described.append(f"  {inst or 'port'} {pin}: the new cone")
        elif form[0] == 'or':
            sink_sources[(inst, pin)] = mapper.build(simplify(('or', held, any_of(form[2]))))
            described.append(f"  {inst} {pin}: its net or {len(form[2])} new terms")
        else:
            sink_sources[(inst, pin)] = mapper.build(simplify(('and', held, ('not', any_of(form[2])))))
            described.append(f"  {inst} {pin}: its net and not {len(form[2])} new terms")

    added_registers = sorted({inst for inst, pin in added})
    added_sources = {}
    for inst, pin in added:
        if pin in ('CLK', 'RESET_B'):
            continue
        added_sources[(inst, pin)] = mapper_for(inst).build(tree_of(new_sinks[(inst, pin)]))

    def tcl(source):
        return '{' + ' '.join('{' + str(word) + '}' for word in source) + '}'

    lines = [
        "# Generated by eco/eco_cones.py from the synthesized netlists of the released layout and of the patched",
        "# RTL. Do not edit: make remakes it.",
    ]
    for inst in added_registers:
        lines.append(f"eco_new_register {{{new_full[inst]}}} {new.instances[new_full[inst]][0]}")
    cells = [cell for mapper in mappers.values() for cell in mapper.cells]
    for name, kind, inputs in cells:
        lines.append(f"eco_new_cell {{{name}}} {kind}")
    for name, kind, inputs in cells:
        for pin, source in inputs.items():
            lines.append(f"eco_connect_new {{{name}}} {pin} {tcl(source)}")
    for inst, pin in added:
        net = new_sinks[(inst, pin)]
        if pin in ('CLK', 'RESET_B'):
            # clocked and reset as the registers of the layout that share the pin's net in the patch
            partners = sorted({layout_register[register_key(r)] for r, p in new.loads[net]
                               if p == pin and register_key(r) in old_registers
                               and register_key(r) in layout_register})
            if not partners:
                fail(f"new register {inst}: no register of the layout shares its {pin} net")
            constant = new.leaf(net) in ('const:0', 'const:1') or nearly_constant(new.value(net))
            lines.append(f"eco_join {{{new_full[inst]}}} {pin} {{{' '.join('{' + p + '}' for p in partners)}}}"
                         f" {int(constant)}")
            continue
        lines.append(f"eco_connect_new {{{new_full[inst]}}} {pin} {tcl(added_sources[(inst, pin)])}")
    for (inst, pin), source in sorted(sink_sources.items()):
        if inst == '':
            lines.append(f"eco_drive_port {{{pin}}} {tcl(source)}")
        elif inst in new_gates:
            for target in layout_gates.get(gate_pair[inst], []):
                lines.append(f"eco_connect_sink {{{target}}} {pin} {tcl(source)}")
        else:
            lines.append(f"eco_connect_sink {{{layout_register[inst]}}} {pin} {tcl(source)}")
    open(args.plan, 'w').write('\n'.join(lines) + '\n')

    kinds = defaultdict(int)
    for name, kind, inputs in cells:
        kinds[kind] += 1
    for inst in added_registers:
        kinds[new.instances[new_full[inst]][0]] += 1
    report = [
        f"registers: released layout {len(old_registers)}, patch {len(new_registers)}, new {len(added_registers)}",
        f"simulated patterns: {WIDTH}",
        f"changed pins of the layout's registers, gates and ports: {len(changed)}",
    ]
    report += described
    report += [f"  new {inst} {pin}" for inst, pin in added]
    report += [f"cells of the patch in spare kinds (logic and new registers): {len(cells) + len(added_registers)}"]
    report += [f"  {count:4d} {cell}" for cell, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))]
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
