#!/usr/bin/env python3
"""Plans the functional ECO: the cones of the patched netlist that release 1.0's routed layout must take in."""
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


def nearly_constant(values):
    ones = bin(values).count('1')
    return ones < WIDTH // 200 or ones > WIDTH - WIDTH // 200


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--old', required=True, help="synthesized netlist of release 1.0")
    parser.add_argument('--new', required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument('--layout', required=True, help="netlist of release 1.0's routed layout")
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
        fail(f"the patched netlist drops {len(dropped)} registers of release 1.0, such as {dropped[0]}")
    unpaired = sorted(set(new_gates) - set(gate_pair))
    if unpaired:
        fail(f"clock gate {unpaired[0]} of the patched netlist clocks no register of release 1.0")

    layout_register = {}
    for name, (cell, pins) in layout_instances.items():
        layout_register.setdefault(register_key(name), name)
    layout_gates = defaultdict(list)
    for name, (cell, pins) in layout_instances.items():
        if 'GCLK' in pins:
            layout_gates[re.sub(r'_copy\d+$', '', name)].append(name)

    changed = []
    added = []
    for key, net in sorted(new_sinks.items()):
        inst, pin = key
        old_key = (gate_pair.get(inst, inst), pin)
        if old_key not in old_sinks:
            if inst in new_registers:
                added.append(key)
                continue
            fail(f"{inst or 'port'} {pin} is not in release 1.0's netlist")
        if new.value(net) != old.value(old_sinks[old_key]):
            if pin in ('CLK', 'GCLK'):
                fail(f"{inst} is clocked otherwise in the patch; the ECO moves no register to another clock")
            changed.append(key)

    # Nets of release 1.0 by signature, where the layout still holds their driver. A nearly constant net is
    # never joined, since few patterns tell such nets apart.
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

    # the cones to copy
    copied = {}
    net_source = {}

    def source_of(net):
        if net in net_source:
            return net_source[net]
        leaf = new.leaf(net)
        values = new.value(net)
        if leaf in ('const:0', 'const:1'):
            result = ('const', leaf[-1])
        elif values in reusable:
            result = reusable[values]
        else:
            inst, pin = new.driver[net]
            if inst == '':
                result = ('port', pin)
            elif new.is_state(inst):
                if register_key(inst) not in new_registers:
                    fail(f"{inst}/{pin} of the patched netlist matches nothing of the layout")
                result = ('new', inst, pin)
            else:
                cell, pins = new.instances[inst]
                if inst not in copied:
                    copied[inst] = None
                    inputs = {}
                    for p, n in sorted(pins.items()):
                        if pin_direction(liberty, cell, p) != 'output':
                            inputs[p] = source_of(n)
                    copied[inst] = (cell, inputs)
                result = ('copy', inst, pin)
        net_source[net] = result
        return result

    def tcl(source):
        return '{' + ' '.join('{' + str(word) + '}' for word in source) + '}'

    lines = [
        "# Generated by eco/eco_cones.py from the synthesized netlists of release 1.0 and of the patched RTL.",
        "# Do not edit: make remakes it.",
    ]
    new_full = {register_key(n): n for n in new.instances if new.is_state(n)}
    added_registers = sorted({inst for inst, pin in added})
    for inst in added_registers:
        lines.append(f"eco_new_register {{{new_full[inst]}}} {new.instances[new_full[inst]][0]}")
    sink_lines = []
    for inst, pin in changed + added:
        net = new_sinks[(inst, pin)]
        if inst in added_registers and pin in ('CLK', 'RESET_B'):
            # clocked and reset as the registers of release 1.0 that share the pin's net in the patch
            partners = sorted({layout_register[register_key(r)] for r, p in new.loads[net]
                               if p == pin and register_key(r) in old_registers
                               and register_key(r) in layout_register})
            if not partners:
                fail(f"new register {inst}: no register of release 1.0 shares its {pin} net")
            sink_lines.append(f"eco_join {{{new_full[inst]}}} {pin} {{{' '.join('{' + p + '}' for p in partners)}}}")
            continue
        source = source_of(net)
        if inst == '':
            sink_lines.append(f"eco_drive_port {{{pin}}} {tcl(source)}")
        elif inst in added_registers:
            sink_lines.append(f"eco_connect_new {{{new_full[inst]}}} {pin} {tcl(source)}")
        elif inst in new_gates:
            targets = layout_gates.get(gate_pair[inst], [])
            if not targets:
                fail(f"the layout has no clock gate {gate_pair[inst]}")
            for target in targets:
                sink_lines.append(f"eco_connect_sink {{{target}}} {pin} {tcl(source)}")
        else:
            target = layout_register.get(inst)
            if target is None:
                fail(f"the layout has no register {inst}")
            sink_lines.append(f"eco_connect_sink {{{target}}} {pin} {tcl(source)}")
    for inst, (cell, inputs) in sorted(copied.items()):
        lines.append(f"eco_new_cell {{{inst}}} {cell}")
    for inst, (cell, inputs) in sorted(copied.items()):
        for pin, source in inputs.items():
            lines.append(f"eco_connect_new {{{inst}}} {pin} {tcl(source)}")
    lines += sink_lines
    open(args.plan, 'w').write('\n'.join(lines) + '\n')

    kinds = defaultdict(int)
    for inst, (cell, inputs) in copied.items():
        kinds[cell] += 1
    for inst in added_registers:
        kinds[new.instances[new_full[inst]][0]] += 1
    joined = sum(1 for source in net_source.values() if source[0] == 'pin')
    report = [
        f"registers: release 1.0 {len(old_registers)}, patch {len(new_registers)}, new {len(added_registers)}",
        f"simulated patterns: {WIDTH}",
        f"changed pins of release 1.0's registers, gates and ports: {len(changed)}",
    ]
    report += [f"  changed {inst or 'port'} {pin}" for inst, pin in changed]
    report += [f"  new {inst} {pin}" for inst, pin in added]
    report += [f"cells of the patch (copied cells and new registers): {len(copied) + len(added_registers)}"]
    report += [f"  {count:4d} {cell}" for cell, count in sorted(kinds.items(), key=lambda item: (-item[1], item[0]))]
    report += [f"nets joined to the layout as they stand: {joined}"]
    open(args.report, 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))


if __name__ == '__main__':
    main()
