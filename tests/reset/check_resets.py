#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

FLOPS = {
    '$dff', '$dffe', '$sdff', '$sdffe', '$sdffce', '$adff', '$adffe', '$aldff', '$aldffe',
    '$dffsr', '$dffsre', '$dlatch', '$adlatch', '$dlatchsr', '$sr',
}
LATCHES = {'$dlatch', '$adlatch', '$dlatchsr', '$sr'}
STATE_PINS = ('D', 'EN', 'SRST', 'ARST', 'AD', 'ALOAD', 'SET', 'CLR')
UNARY = {'$not', '$pos', '$buf'}
BITWISE = {'$and', '$or', '$xor', '$xnor'}
COMBINATIONAL = UNARY | BITWISE | {
    '$mux', '$pmux', '$bwmux', '$bmux', '$demux', '$neg', '$add', '$sub', '$mul', '$div', '$mod',
    '$divfloor', '$modfloor', '$pow', '$shl', '$shr', '$sshl', '$sshr', '$shift', '$shiftx',
    '$lt', '$le', '$eq', '$ne', '$eqx', '$nex', '$ge', '$gt', '$bweqx', '$logic_not', '$logic_and',
    '$logic_or', '$reduce_and', '$reduce_or', '$reduce_xor', '$reduce_xnor', '$reduce_bool',
    '$lut', '$sop', '$alu', '$lcu', '$macc', '$fa', '$concat', '$slice',
}
IGNORED = {
    '$meminit', '$meminit_v2', '$scopeinfo', '$print', '$check', '$assert', '$assume', '$cover',
    '$live', '$fair', '$specify2', '$specify3', '$specrule',
}


class CheckError(Exception):
    pass


def parameter(cell, name, default=None):
    value = cell['parameters'].get(name, default)
    if value is None:
        raise CheckError(f'{cell["type"]} cell has no parameter {name}')
    if isinstance(value, int):
        return value
    if re.fullmatch(r'[01]+', value):
        return int(value, 2)
    raise CheckError(f'{cell["type"]} cell has parameter {name} = {value!r}')


def bit_string(cell, name):
    value = cell['parameters'][name]
    if isinstance(value, int):
        value = format(value, 'b')
    return value[::-1]


def glob_pattern(text):
    return re.compile(''.join('.*' if c == '*' else '.' if c == '?' else re.escape(c) for c in text) + r'\Z')


# CELL VIEWS
def clock_gate_pins(liberty_files):
    gates = {}
    cell = pin = None
    for path in liberty_files:
        with open(path, errors='replace') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                if 'clock_gating_integrated_cell' in line:
                    gates.setdefault(cell, {'clock': set(), 'out': set()})
                elif cell in gates and pin and re.search(r'clock_gate_clock_pin\s*:\s*true', line):
                    gates[cell]['clock'].add(pin)
                elif cell in gates and pin and re.search(r'clock_gate_out_pin\s*:\s*true', line):
                    gates[cell]['out'].add(pin)
    for name, roles in gates.items():
        if len(roles['clock']) != 1 or len(roles['out']) != 1:
            raise CheckError(f'clock gate {name}: no single clock and output pin in its Liberty view')
    return gates


# YOSYS
def elaborate(args, design, build):
    root = os.path.abspath(args.root)
    flow_home = os.environ.get('FLOW_HOME', '/opt/orfs/flow')
    library = os.path.join(flow_home, 'platforms', design.get('platform', 'asap7'), 'lib', 'NLDM')
    sequential = sorted(glob.glob(os.path.join(library, '*SEQ_RVT_SS*.lib')))
    if not sequential:
        raise CheckError(f'no sequential Liberty view in {library}')
    macros = [os.path.join(library, f'{name}.lib') for name in design.get('macros', [])]
    macros = [path for path in macros if os.path.exists(path)]

    files = [os.path.join(root, name) for name in design['files']]
    for path in files:
        if not os.path.exists(path):
            raise CheckError(f'missing RTL file {path}')
    includes = [arg for name in design.get('inc', []) for arg in ('-I', os.path.join(root, name))]

    netlist = os.path.join(build, 'reset.json')
    script = [f'read_liberty -lib {path}' for path in sequential[:1] + macros]
    script += [
        ' '.join(['read_slang', '--threads', '2', '--top', design['top'], '--ignore-assertions',
                  '--no-implicit-memories'] + includes + files),
        f'hierarchy -check -top {design["top"]}',
        'proc',
        'flatten',
        'opt_clean',
        f'write_json {netlist}',
    ]
    script_path = os.path.join(build, 'reset.ys')
    with open(script_path, 'w') as handle:
        handle.write('\n'.join(script) + '\n')
    if os.path.exists(netlist):
        os.remove(netlist)

    environment = dict(os.environ, TMPDIR='/tmp')
    log = os.path.join(build, 'yosys.log')
    try:
        result = subprocess.run([args.yosys, '-q', '-l', log, '-s', script_path], cwd=root,
                                env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                                text=True, timeout=args.timeout)
    except FileNotFoundError:
        raise CheckError(f'{args.yosys} not found')
    except subprocess.TimeoutExpired:
        raise CheckError(f'Yosys took more than {args.timeout} s, see {log}')
    if result.returncode != 0 or not os.path.exists(netlist):
        lines = [line for line in open(log, errors='replace') if 'error' in line.lower()]
        detail = lines[0].strip() if lines else result.stderr.strip()[-300:]
        raise CheckError(f'Yosys failed ({detail}), see {log}')
    return netlist, sequential[:1]


# NETLIST
class Netlist:
    def __init__(self, path, top, gates):
        with open(path) as handle:
            modules = json.load(handle)['modules']
        if top not in modules:
            raise CheckError(f'{top} missing from {path}')
        module = modules[top]
        self.boxes = {name for name, body in modules.items()
                      if name != top and body.get('attributes', {}).get('blackbox')}
        self.gates = gates
        self.cells = module['cells']
        self.ports = module['ports']
        self.driver = {}
        self.readers = defaultdict(list)
        self.names = {}
        self.aliases_of = defaultdict(set)

        for name, port in self.ports.items():
            if port['direction'] in ('input', 'inout'):
                for index, bit in enumerate(port['bits']):
                    self.drive(bit, ('port', name, index))
        for name, cell in self.cells.items():
            kind = cell['type']
            if kind in IGNORED:
                continue
            if kind not in COMBINATIONAL and kind not in FLOPS and kind not in self.boxes \
                    and kind not in ('$memrd', '$memrd_v2', '$memwr', '$memwr_v2'):
                raise CheckError(f'cell {name} has a type the check does not know: {kind}')
            directions = cell.get('port_directions')
            if directions is None:
                raise CheckError(f'cell {name} ({kind}) has no port directions')
            for port, bits in cell['connections'].items():
                if directions.get(port) == 'output':
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.drive(bit, (name, port, index))
                elif kind in COMBINATIONAL or self.asynchronous_read(cell):
                    for bit in bits:
                        if isinstance(bit, int):
                            self.readers[bit].append(name)

        for name, net in module['netnames'].items():
            if net.get('hide_name'):
                continue
            width = len(net['bits'])
            offset = net.get('offset', 0)
            for position, bit in enumerate(net['bits']):
                if not isinstance(bit, int):
                    continue
                index = offset + (width - 1 - position if net.get('upto') else position)
                label = f'{name}[{index}]' if width > 1 else name
                rank = (name.count('.'), len(name), label)
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
                self.aliases_of[bit].add(label)

    def drive(self, bit, source):
        if not isinstance(bit, int):
            return
        if bit in self.driver:
            raise CheckError(f'net {bit} has two drivers: {self.driver[bit]} and {source}')
        self.driver[bit] = source

    @staticmethod
    def asynchronous_read(cell):
        return cell['type'] in ('$memrd', '$memrd_v2') and not parameter(cell, 'CLK_ENABLE')

    def label(self, bit):
        if not isinstance(bit, int):
            return f'constant {bit}'
        if bit in self.names:
            return self.names[bit][1]
        return f'net {bit}'

    def aliases(self, bit):
        return self.aliases_of.get(bit) or {self.label(bit)}

    def combinational(self, bit):
        source = self.driver.get(bit)
        if source is None or source[0] == 'port':
            return False
        cell = self.cells[source[0]]
        return cell['type'] in COMBINATIONAL or self.asynchronous_read(cell)

    def inputs(self, cell):
        directions = cell['port_directions']
        return [bit for port, bits in cell['connections'].items()
                if directions.get(port) == 'input' for bit in bits]

    def dependencies(self, name, port, index):
        cell = self.cells[name]
        kind = cell['type']
        connections = cell['connections']

        def extended(pin):
            bits = connections[pin]
            if index < len(bits):
                return [bits[index]]
            if parameter(cell, f'{pin}_SIGNED', 0) and bits:
                return [bits[-1]]
            return []

        if kind in UNARY:
            return extended('A')
        if kind in BITWISE:
            return extended('A') + extended('B')
        if kind == '$mux':
            return [connections['A'][index], connections['B'][index]] + connections['S']
        if kind == '$bwmux':
            return [connections['A'][index], connections['B'][index], connections['S'][index]]
        if kind == '$pmux':
            width = len(connections['A'])
            cases = connections['B'][index::width]
            return [connections['A'][index]] + cases + connections['S']
        if kind == '$bmux':
            width = len(connections['Y'])
            return connections['A'][index::width] + connections['S']
        return self.inputs(cell)

    def taint(self, start):
        tainted = set(start)
        work = [name for bit in start for name in self.readers.get(bit, ())]
        while work:
            name = work.pop()
            cell = self.cells[name]
            for port, bits in cell['connections'].items():
                if cell['port_directions'].get(port) != 'output':
                    continue
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int) or bit in tainted:
                        continue
                    if any(d in tainted for d in self.dependencies(name, port, index)):
                        tainted.add(bit)
                        work.extend(self.readers.get(bit, ()))
        return tainted

    def support(self, start):
        leaves = set()
        seen = set()
        stack = list(start)
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if self.combinational(bit):
                stack.extend(self.dependencies(*self.driver[bit]))
            else:
                leaves.add(bit)
        return leaves

    def through_buffers(self, bit):
        inverted = False
        while isinstance(bit, int) and self.combinational(bit):
            cell = self.cells[self.driver[bit][0]]
            if cell['type'] not in ('$not', '$pos', '$buf', '$logic_not') \
                    or len(cell['connections']['A']) != 1:
                break
            inverted ^= cell['type'] in ('$not', '$logic_not')
            bit = cell['connections']['A'][0]
        return bit, inverted

    def clock_root(self, bit):
        gates = []
        for _ in range(100):
            source = self.driver.get(bit) if isinstance(bit, int) else None
            if source is None:
                break
            if source[0] == 'port':
                return source[1], gates
            cell = self.cells[source[0]]
            if cell['type'] in self.gates:
                gates.append(source[0])
                clock = next(iter(self.gates[cell['type']]['clock']))
                bit = cell['connections'][clock][0]
            elif cell['type'] in ('$not', '$pos', '$buf') and len(cell['connections']['A']) == 1:
                bit = cell['connections']['A'][0]
            else:
                break
        return self.label(bit), gates


# TERNARY EVALUATION
def merge(first, second):
    return first if first == second else 'x'


def resize(values, width, signed):
    if len(values) >= width:
        return values[:width]
    fill = values[-1] if signed and values else '0'
    return values + [fill] * (width - len(values))


def any_true(values):
    if '1' in values:
        return '1'
    return '0' if all(v == '0' for v in values) else 'x'


def invert(value):
    return {'0': '1', '1': '0'}.get(value, 'x')


def evaluate_cell(cell, value):
    kind = cell['type']
    connections = cell['connections']

    def pin(name):
        return [value(bit) for bit in connections[name]]

    def signed(name):
        return parameter(cell, f'{name}_SIGNED', 0) != 0

    width = len(connections.get('Y', []))
    if kind in UNARY:
        bits = resize(pin('A'), width, signed('A'))
        return bits if kind != '$not' else [invert(v) for v in bits]
    if kind in BITWISE:
        a = resize(pin('A'), width, signed('A'))
        b = resize(pin('B'), width, signed('B'))
        result = []
        for x, y in zip(a, b):
            if kind == '$and':
                result.append('0' if '0' in (x, y) else '1' if x == y == '1' else 'x')
            elif kind == '$or':
                result.append('1' if '1' in (x, y) else '0' if x == y == '0' else 'x')
            else:
                bit = 'x' if 'x' in (x, y) else '1' if x != y else '0'
                result.append(bit if kind == '$xor' else invert(bit))
        return result
    if kind in ('$reduce_or', '$reduce_bool', '$logic_not', '$reduce_and'):
        a = pin('A')
        if kind == '$reduce_and':
            bit = invert(any_true([invert(v) for v in a]))
        else:
            bit = any_true(a)
        if kind == '$logic_not':
            bit = invert(bit)
        return resize([bit], width, False)
    if kind in ('$logic_and', '$logic_or'):
        a, b = any_true(pin('A')), any_true(pin('B'))
        if kind == '$logic_and':
            bit = '0' if '0' in (a, b) else '1' if a == b == '1' else 'x'
        else:
            bit = '1' if '1' in (a, b) else '0' if a == b == '0' else 'x'
        return resize([bit], width, False)
    if kind in ('$eq', '$ne'):
        both = signed('A') and signed('B')
        size = max(len(connections['A']), len(connections['B']))
        a, b = resize(pin('A'), size, both), resize(pin('B'), size, both)
        if any('x' not in (x, y) and x != y for x, y in zip(a, b)):
            bit = '0'
        elif all('x' not in (x, y) for x, y in zip(a, b)):
            bit = '1'
        else:
            bit = 'x'
        return resize([bit if kind == '$eq' else invert(bit)], width, False)
    if kind == '$mux':
        a, b, select = pin('A'), pin('B'), value(connections['S'][0])
        if select == '0':
            return a
        if select == '1':
            return b
        return [merge(x, y) for x, y in zip(a, b)]
    if kind == '$pmux':
        a, b, select = pin('A'), pin('B'), pin('S')
        size = len(a)
        cases = [b[k * size:(k + 1) * size] for k in range(len(select))]
        if select.count('1') > 1:
            return ['x'] * size
        options = [case for case, s in zip(cases, select) if s != '0']
        if '1' not in select:
            options.append(a)
        result = options[0]
        for option in options[1:]:
            result = [merge(x, y) for x, y in zip(result, option)]
        return result
    return ['x'] * width


class Evaluator:
    def __init__(self, netlist, assignment):
        self.netlist = netlist
        self.assignment = assignment
        self.outputs = {}

    def value(self, bit):
        if not isinstance(bit, int):
            return bit if bit in ('0', '1') else 'x'
        if bit in self.assignment:
            return self.assignment[bit]
        if not self.netlist.combinational(bit):
            return 'x'
        name, port, index = self.netlist.driver[bit]
        if name not in self.outputs:
            self.resolve(name)
        return self.outputs[name][port][index]

    def resolve(self, first):
        netlist = self.netlist
        expanded = set()
        stack = [first]
        while stack:
            name = stack[-1]
            if name in self.outputs:
                stack.pop()
                continue
            cell = netlist.cells[name]
            pending = []
            for bit in netlist.inputs(cell):
                if isinstance(bit, int) and bit not in self.assignment and netlist.combinational(bit):
                    driver = netlist.driver[bit][0]
                    if driver not in self.outputs:
                        pending.append(driver)
            if pending:
                if name in expanded or any(driver in expanded for driver in pending):
                    raise CheckError(f'combinational loop through {name}')
                expanded.add(name)
                stack.extend(pending)
                continue
            expanded.discard(name)
            stack.pop()
            if cell['type'] in ('$memrd', '$memrd_v2'):
                result = {'DATA': ['x'] * len(cell['connections']['DATA'])}
            else:
                result = {'Y': evaluate_cell(cell, self.value)} if 'Y' in cell['connections'] else {}
                for port, bits in cell['connections'].items():
                    if cell['port_directions'].get(port) == 'output' and port not in result:
                        result[port] = ['x'] * len(bits)
            self.outputs[name] = result


def next_state(cell, index, evaluator):
    kind = cell['type']
    connections = cell['connections']
    value = evaluator.value

    def active(pin):
        level = value(connections[pin][0])
        if level == 'x':
            return 'x'
        polarity = parameter(cell, f'{pin}_POLARITY', 1)
        return '1' if int(level) == polarity else '0'

    data = value(connections['D'][index])
    if kind == '$dff':
        return data
    if kind == '$dffe':
        return data if active('EN') == '1' else 'x'
    if kind in ('$sdff', '$sdffe', '$sdffce'):
        reset = bit_string(cell, 'SRST_VALUE')[index]
        reset_state = active('SRST')
        enable = active('EN') if kind != '$sdff' else '1'
        if kind == '$sdffce' and enable != '1':
            return 'x'
        if reset_state == '1':
            return reset
        normal = data if enable == '1' else 'x'
        return normal if reset_state == '0' else merge(reset, normal)
    return 'x'


# ALLOWANCES
def read_allowances(path):
    allowances = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith('#'):
                continue
            fields = text.split(None, 2)
            if len(fields) < 3:
                raise CheckError(f'{path}:{number}: expected a source, a pattern and a reason')
            allowances.append({'line': number, 'source': fields[0], 'pattern': fields[1],
                               'match': glob_pattern(fields[1]), 'reason': fields[2], 'used': 0})
    return allowances


# CHECK
def sink_name(netlist, name, cell):
    if name.startswith('$driver$'):
        return name[len('$driver$'):]
    if not name.startswith('$'):
        return name
    if cell['type'] in ('$memwr', '$memwr_v2', '$memrd', '$memrd_v2'):
        return cell['parameters'].get('MEMID', name).lstrip('\\')
    bits = cell['connections'].get('Q', [])
    if bits and isinstance(bits[0], int) and bits[0] in netlist.names:
        return re.sub(r'\[\d+\]$', '', netlist.label(bits[0]))
    return name


def collect_sinks(netlist):
    sinks = []
    for name, cell in netlist.cells.items():
        kind = cell['type']
        connections = cell['connections']
        entry = {'cell': name, 'name': sink_name(netlist, name, cell), 'type': kind, 'bits': []}
        if kind in FLOPS:
            width = len(connections['Q'])
            entry['kind'] = 'latch' if kind in LATCHES else 'flop'
            entry['clock'] = connections.get('CLK', connections.get('EN', [None]))[0]
            for index in range(width):
                pins = []
                for pin in STATE_PINS:
                    bits = connections.get(pin)
                    if bits:
                        pins += [bits[index]] if len(bits) == width else bits
                entry['bits'].append((index, pins))
        elif kind in netlist.gates:
            roles = netlist.gates[kind]
            clock = next(iter(roles['clock']))
            entry['kind'] = 'gate'
            entry['clock'] = connections[clock][0]
            pins = [bit for port, bits in connections.items()
                    if cell['port_directions'][port] == 'input' and port != clock for bit in bits]
            entry['bits'].append((0, pins))
        elif kind in netlist.boxes or kind in ('$memwr', '$memwr_v2') \
                or (kind in ('$memrd', '$memrd_v2') and not netlist.asynchronous_read(cell)):
            entry['kind'] = 'macro' if kind in netlist.boxes else 'memory'
            entry['clock'] = connections.get('CLK', connections.get('clk', [None]))[0]
            entry['bits'].append((0, netlist.inputs(cell)))
        else:
            continue
        sinks.append(entry)
    return sinks


def find_synchronizers(netlist):
    groups = defaultdict(list)
    for name, cell in netlist.cells.items():
        connections = cell['connections']
        if cell['type'] in ('$adff', '$adffe'):
            reset = connections['ARST'][0]
            polarity = parameter(cell, 'ARST_POLARITY')
            values = bit_string(cell, 'ARST_VALUE')
        # read_slang gives an asynchronous reset as a load of a constant, and opt_dff, which would
        # turn it into a reset, is not run because it slices registers and loses their names.
        elif cell['type'] in ('$aldff', '$aldffe') and all(isinstance(b, str) for b in connections['AD']):
            reset = connections['ALOAD'][0]
            polarity = parameter(cell, 'ALOAD_POLARITY')
            values = ''.join(connections['AD'])
        else:
            continue
        pins = netlist.support([reset])
        if len(pins) != 1 or netlist.driver.get(next(iter(pins)), ('',))[0] != 'port':
            continue
        key = (reset, polarity, connections['CLK'][0], parameter(cell, 'CLK_POLARITY'))
        for index, q in enumerate(connections['Q']):
            groups[key].append((q, connections['D'][index], values[index], name))

    sources = []
    for key, stages in groups.items():
        feeds = set()
        for _, data, _, _ in stages:
            feeds |= netlist.support([data])
        for q, _, asserted, cell in stages:
            if q in feeds:
                continue
            if asserted not in '01':
                raise CheckError(f'synchronizer stage {netlist.label(q)} resets to {asserted}')
            name = source_name(netlist, cell, q)
            sources.append({'bit': q, 'asserted': asserted, 'clock': key[2], 'name': name,
                            'aliases': netlist.aliases(q) | {name}})
    return sources


def source_name(netlist, cell, bit):
    path = cell[len('$driver$'):] if cell.startswith('$driver$') else cell
    scope = path.split('.')[:-2]
    for alias in sorted(netlist.aliases(bit), key=lambda alias: (len(alias), alias)):
        parts = alias.split('.')
        if scope and parts[:-1] == scope:
            return parts[-1]
    return netlist.label(bit)


def registered_copies(netlist, sinks, source):
    home, _ = netlist.clock_root(source['clock'])
    followers = defaultdict(list)
    for sink in sinks:
        if sink['type'] != '$dff' or netlist.clock_root(sink['clock'])[0] != home:
            continue
        q = netlist.cells[sink['cell']]['connections']['Q']
        for index, pins in sink['bits']:
            bit, inverted = netlist.through_buffers(pins[0])
            followers[bit].append((q[index], inverted))

    copies = {}
    frontier = [(source['bit'], source['asserted'], 0)]
    for bit, level, depth in frontier:
        for q, inverted in followers.get(bit, ()):
            if q not in copies:
                copies[q] = (invert(level) if inverted else level, depth + 1)
                frontier.append((q, *copies[q]))
    return copies


def verify(netlist, sinks, sink, index, source, copies, support):
    root, _ = netlist.clock_root(sink['clock'])
    home, _ = netlist.clock_root(source['clock'])
    if root != home:
        return f'clock {root} is not the clock {home} of {source["name"]}', None

    # A clock gate has no reset of its own. Its allowance rests on its name, once the registers
    # behind it are seen to hold no reset state that a missed or extra load could spoil.
    if sink['kind'] == 'gate':
        gated = [other for other in sinks if sink['cell'] in netlist.clock_root(other['clock'])[1]]
        for other in gated:
            pins = [bit for _, bits in other['bits'] for bit in bits]
            if other['type'] not in ('$dff', '$dffe') or netlist.support(pins) & set(copies):
                return f'gated register {other["name"]} has a reset', None
        count = sum(len(other['bits']) for other in gated)
        return None, f'by name, the {count} register bits behind it have no reset'

    if sink['kind'] != 'flop':
        return f'a {sink["kind"]} input cannot be allowed', None

    # Every other net is unknown, so a known next state means the copy alone decides it.
    cell = netlist.cells[sink['cell']]
    for bit in sorted(support & set(copies)):
        evaluator = Evaluator(netlist, {bit: copies[bit][0]})
        if next_state(cell, index, evaluator) in '01':
            return None, f'reset by {netlist.label(bit)}, register {copies[bit][1]} after {source["name"]}'
    return f'not reset by a registered copy of {source["name"]}', None


def main():
    parser = argparse.ArgumentParser(description='Asynchronously asserted resets that reach logic '
                                     'without passing a register.')
    parser.add_argument('design', nargs='?', default='design.json')
    parser.add_argument('--root', default='.', help='folder that the design file names are relative to')
    parser.add_argument('--build', default='build/reset')
    parser.add_argument('--allow', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                        'allowed.txt'))
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--timeout', type=int, default=600)
    parser.add_argument('--verbose', action='store_true', help='also print sources, notes and allowed sinks')
    args = parser.parse_args()

    started = time.time()
    design_path = args.design if os.path.isabs(args.design) else os.path.join(args.root, args.design)
    with open(design_path) as handle:
        design = json.load(handle)
    allowances = read_allowances(args.allow)
    build = os.path.abspath(args.build)
    os.makedirs(build, exist_ok=True)

    netlist_path, liberty = elaborate(args, design, build)
    netlist = Netlist(netlist_path, design['top'], clock_gate_pins(liberty))
    sinks = collect_sinks(netlist)
    sources = find_synchronizers(netlist)
    if not sources:
        raise CheckError('no reset synchronizer found')

    # SINKS OF EACH SOURCE
    flagged = defaultdict(int)
    allowed = defaultdict(int)
    notes = []
    retimed = 0
    by_name = 0
    for source in sources:
        reached = netlist.taint([source['bit']])
        copies = None
        for sink in sinks:
            for index, pins in sink['bits']:
                if not any(isinstance(bit, int) and bit in reached for bit in pins):
                    continue
                support = netlist.support(pins)
                others = support - {source['bit']}
                if not others and sink['kind'] != 'macro':
                    retimed += sink['kind'] == 'flop'
                    continue
                root, gates = netlist.clock_root(sink['clock'])
                clock = root + ''.join(f' via {gate}' for gate in gates)
                matches = [a for a in allowances if a['match'].match(sink['name'])
                           and a['source'] in source['aliases']]
                reason = 'reaches a macro input' if sink['kind'] == 'macro' else 'combined with other logic'
                if matches:
                    for allowance in matches:
                        allowance['used'] += 1
                    if copies is None:
                        copies = registered_copies(netlist, sinks, source)
                    problem, detail = verify(netlist, sinks, sink, index, source, copies, support)
                    if problem is None:
                        allowed[(sink['name'], source['name'], detail)] += 1
                        by_name += sink['kind'] == 'gate'
                        continue
                    reason = f'allowed, but {problem}'
                flagged[(sink['name'], sink['kind'], source['name'], clock, reason)] += 1
        ports = [name for name, port in netlist.ports.items()
                 if port['direction'] == 'output' and any(bit in reached for bit in port['bits'])]
        if ports:
            notes.append(f'note: outputs reached combinationally from {source["name"]}: '
                         f'{", ".join(sorted(ports))}')

    # REPORT
    def bits(count):
        return f'{count} bit{"s" if count > 1 else ""}'

    problems = [f'flagged: {kind} {name} ({bits(count)}) from {source}, clock {clock}: {reason}'
                for (name, kind, source, clock, reason), count in sorted(flagged.items())]
    problems += [f'stale allowance: {args.allow}:{a["line"]} {a["source"]} {a["pattern"]} '
                 f'matches no flagged sink' for a in allowances if not a['used']]
    details = [f'source: {s["name"]}, clock {netlist.clock_root(s["clock"])[0]}' for s in sources]
    details += notes
    details += [f'allowed: {name} ({bits(count)}) from {source}, {detail}'
                for (name, source, detail), count in sorted(allowed.items())]

    named = f' ({by_name} by name only)' if by_name else ''
    summary = (f'reset crossings: {len(sources)} synchronizer outputs, {retimed} retimed, '
               f'{sum(allowed.values())} sinks allowed{named}, {sum(flagged.values())} flagged: '
               f'{"FAIL" if problems else "PASS"}')
    with open(os.path.join(build, 'reset.rpt'), 'w') as handle:
        handle.write('\n'.join(problems + details + [summary, f'run time {time.time() - started:.1f} s'])
                     + '\n')
    for line in problems + (details if args.verbose else []) + [summary]:
        print(line)
    return 1 if problems else 0


if __name__ == '__main__':
    try:
        sys.exit(main())
    except (CheckError, OSError, KeyError, ValueError, json.JSONDecodeError) as error:
        print(f'reset crossings: {type(error).__name__}: {error}: FAIL')
        sys.exit(1)
