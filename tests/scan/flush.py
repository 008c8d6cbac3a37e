import argparse
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BENCH = os.path.join(ROOT, 'tests', 'scan', 'flush_tb.sv')
MACRO_MODELS = sorted(glob.glob(os.path.join(ROOT, 'rtl', 'models', '*.sv')))
LIBERTY_GROUPS = ['AO', 'INVBUF', 'OA', 'SEQ', 'SIMPLE']
VTS = ['LVT', 'RVT', 'SLVT']
MARKER = [1] * 8 + [0] * 8
MARGIN = 64  # pattern bits beyond twice the longest chain

# Cells that pass a chain or a clock through from A to Y.
BUFFER = re.compile(r'^(BUF|HB|CKBUF)')
INVERTER = re.compile(r'^(INV|CKINV)')
SCAN_FLOP = re.compile(r'^SDFH')
STANDARD_CELL = re.compile(r'_ASAP7_75t_(R|L|SL)$')

ICG_MODEL = '''module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
'''


class Failure(Exception):
    pass


def run(command, log, timeout):
    with open(log, 'w') as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise Failure('%s timed out after %d s, see %s' % (command[0], timeout, log))
    if result.returncode != 0:
        tail = open(log).read().splitlines()[-15:]
        raise Failure('%s exited with %d, see %s\n%s' % (command[0], result.returncode, log, '\n'.join(tail)))


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure('%s %s is missing' % (what, path))
    return path


# NETLIST PARSER
# Reads the structural Verilog that OpenROAD's write_verilog writes: port and wire declarations, cell instances with
# named connections, and assigns.
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []  # (master, name, {pin: [bits, msb first]})
        self.assigns = []


def tokenize(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = []
    for escaped, name, constant, number, symbol in TOKEN.findall(text):
        if escaped:
            tokens.append(('id', escaped))
        elif name:
            tokens.append(('id', name))
        elif constant:
            tokens.append(('const', constant))
        elif number:
            tokens.append(('num', number))
        else:
            tokens.append(('sym', symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    base = {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]
    digits = value[1:].replace('_', '')
    if re.search(r'[xXzZ]', digits):
        raise Failure('netlist: unknown constant %s' % text)
    number = int(digits, base)
    return ['const%d' % ((number >> bit) & 1) for bit in reversed(range(int(width)))]


def parse_netlist(path, modules):
    tokens = tokenize(open(path).read())
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ('end', '')

    def take(value=None):
        nonlocal position
        token = peek()
        if value is not None and token[1] != value:
            raise Failure('netlist %s: expected "%s", found "%s" at token %d' % (path, value, token[1], position))
        position += 1
        return token

    def take_range():
        if peek()[1] != '[':
            return None
        take('[')
        msb = int(take()[1])
        take(':')
        lsb = int(take()[1])
        take(']')
        return msb, lsb

    def expression(module):
        kind, value = peek()
        if value == '{':
            take('{')
            bits = expression(module)
            while peek()[1] == ',':
                take(',')
                bits += expression(module)
            take('}')
            return bits
        if kind == 'const':
            take()
            return constant_bits(value)
        if kind != 'id':
            raise Failure('netlist %s: unexpected "%s" in a connection' % (path, value))
        take()
        if peek()[1] == '[':
            take('[')
            msb = int(take()[1])
            if peek()[1] == ':':
                take(':')
                lsb = int(take()[1])
                take(']')
                step = -1 if msb >= lsb else 1
                return ['%s[%d]' % (value, bit) for bit in range(msb, lsb + step, step)]
            take(']')
            return ['%s[%d]' % (value, msb)]
        return bus_bits(module, value)

    while peek()[0] != 'end':
        take('module')
        module = Module(take()[1])
        take('(')
        while peek()[1] != ')':
            kind, value = take()
            if kind == 'id':
                module.ports.append(value)
        take(')')
        take(';')
        while peek()[1] != 'endmodule':
            kind, value = take()
            if value in ('input', 'output', 'inout', 'wire'):
                width = take_range()
                while True:
                    name = take()[1]
                    if width:
                        module.ranges[name] = width
                    if value != 'wire':
                        module.directions[name] = value
                    if take()[1] == ';':
                        break
            elif value == 'assign':
                left = expression(module)
                take('=')
                right = expression(module)
                take(';')
                if len(left) != len(right):
                    raise Failure('netlist %s: assign of %d bits to %d' % (path, len(right), len(left)))
                module.assigns += list(zip(left, right))
            elif kind == 'id':
                master = value
                name = take()[1]
                take('(')
                pins = {}
                while peek()[1] != ')':
                    take('.')
                    pin = take()[1]
                    take('(')
                    pins[pin] = expression(module) if peek()[1] != ')' else []
                    take(')')
                    if peek()[1] == ',':
                        take(',')
                take(')')
                take(';')
                module.instances.append((master, name, pins))
            else:
                raise Failure('netlist %s: cannot read "%s" in module %s' % (path, value, module.name))
        take('endmodule')
        modules[module.name] = module


def bus_bits(module, name):
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return ['%s[%d]' % (name, bit) for bit in range(msb, lsb + step, step)]
    return [name]


# CELL MODELS
def macro_models():
    macros = {}
    for path in MACRO_MODELS:
        for name in re.findall(r'^module (\w+)', open(path).read(), re.M):
            macros[name] = path
    return macros


def cell_models(masters, out):
    """Behavioural models from the TT Liberty files, an own clock gate model, and empty physical cells."""
    library = os.path.join(os.environ.get('FLOW_HOME', ''), 'platforms', 'asap7', 'lib', 'NLDM')
    files = []
    for group in LIBERTY_GROUPS:
        for vt in VTS:
            found = sorted(glob.glob(os.path.join(library, 'asap7sc7p5t_%s_%s_TT_nldm_*.lib*' % (group, vt))))
            if not found:
                raise Failure('no %s %s TT Liberty file in %s' % (group, vt, library))
            files.append(found[0])
    # Yosys reads each cell's function and leaves out the clock gates, whose function is a statetable.
    script = ''.join('read_liberty -ignore_miss_func %s; ' % path for path in files)
    all_models = os.path.join(out, 'liberty_models.v')
    run(['yosys', '-q', '-p', script + 'write_verilog -noattr ' + all_models], os.path.join(out, 'yosys.log'), 600)
    text = open(all_models).read()
    bodies = {match.group(1): match.group(0)
              for match in re.finditer(r'^module (\S+)\(.*?^endmodule\n', text, re.M | re.S)}

    macros = macro_models()
    models = []
    directions = {}
    for master, has_pins in sorted(masters.items()):
        if master in macros:
            header = open(macros[master]).read()
            directions[master] = {name: kind for kind, name in re.findall(
                r'\b(input|output)\s+(?:logic\s*)?(?:\[[^\]]*\]\s*)?(\w+)', header)}
        elif master.startswith('ICG'):
            models.append(ICG_MODEL.format(name=master))
            directions[master] = {'GCLK': 'output', 'ENA': 'input', 'SE': 'input', 'CLK': 'input'}
        elif master in bodies:
            models.append(bodies[master])
            directions[master] = dict((name, kind) for kind, name in re.findall(
                r'^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+);', bodies[master], re.M))
        elif not has_pins:
            models.append('module %s ();\nendmodule\n' % master)
            directions[master] = {}
        else:
            raise Failure('no model for cell %s' % master)
    path = os.path.join(out, 'cells.v')
    open(path, 'w').write('\n'.join(models))
    used_macros = sorted({macros[master] for master in masters if master in macros})
    return path, used_macros, directions


# ELABORATION
class Design:
    """The level flattened into leaf cells on global nets."""

    def __init__(self, modules, top, directions):
        self.parent = {}
        self.cells = []  # (path, master, {pin: [net]})
        self.modules = modules
        self.directions = directions
        self.elaborate(modules[top], '', {})
        self.top = modules[top]
        self.loads = {}
        self.drivers = {}
        for index, (path, master, pins) in enumerate(self.cells):
            for pin, nets in pins.items():
                kind = directions[master].get(pin)
                if kind is None:
                    raise Failure('cell %s (%s) has no pin %s in its model' % (path, master, pin))
                for net in nets:
                    table = self.drivers if kind == 'output' else self.loads
                    table.setdefault(self.find(net), []).append((index, pin))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if second.startswith('const'):
                first, second = second, first
            self.parent[second] = first

    def elaborate(self, module, prefix, binding):
        def net(bit):
            if bit.startswith('const'):
                return bit
            return binding.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for master, name, pins in module.instances:
            path = prefix + name
            if master in self.modules:
                child = self.modules[master]
                inner = {}
                for port, bits in pins.items():
                    port_bits = bus_bits(child, port)
                    if len(port_bits) != len(bits):
                        raise Failure('%s: port %s of %s has %d bits, connected to %d' % (
                            path, port, master, len(port_bits), len(bits)))
                    for port_bit, bit in zip(port_bits, bits):
                        inner[port_bit] = net(bit)
                self.elaborate(child, path + '/', inner)
            else:
                self.cells.append((path, master, {pin: [net(bit) for bit in bits] for pin, bits in pins.items()}))

    def output_net(self, index):
        path, master, pins = self.cells[index]
        outputs = [(pin, nets) for pin, nets in pins.items() if self.directions[master].get(pin) == 'output' and nets]
        if len(outputs) != 1 or len(outputs[0][1]) != 1:
            return None, None
        return outputs[0][0], self.find(outputs[0][1][0])


# CHAIN TRACE
def chain_stages(design, net, scan_outputs, inverted, depth=0):
    """Scan inputs of flops, and scan output ports, that a net reaches through buffers and inverters."""
    stages = []
    if net in scan_outputs:
        stages.append(('port', scan_outputs[net], inverted))
    for index, pin in design.loads.get(net, []):
        master = design.cells[index][1]
        if SCAN_FLOP.match(master) and pin == 'SI':
            stages.append(('flop', index, inverted))
        elif (BUFFER.match(master) or INVERTER.match(master)) and pin == 'A' and depth < 64:
            _, after = design.output_net(index)
            if after is not None:
                stages += chain_stages(design, after, scan_outputs, inverted ^ bool(INVERTER.match(master)),
                                       depth + 1)
    return stages


def clock_root(design, net, clock_ports):
    for _ in range(64):
        if net in clock_ports:
            return clock_ports[net]
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        _, master, pins = design.cells[drivers[0][0]]
        if master.startswith('ICG'):
            net = design.find(pins['CLK'][0])
        elif BUFFER.match(master):
            net = design.find(pins['A'][0])
        else:
            return None
    return None


def trace_chains(design, chains, clock_ports):
    scan_outputs = {}
    for bit in range(chains):
        scan_outputs[design.find('scan_out[%d]' % bit)] = 'scan_out[%d]' % bit
    results = []
    for chain in range(chains):
        result = {'chain': chain, 'length': None, 'inverted': None, 'clock': None, 'flops': [], 'error': None}
        net = design.find('scan_in[%d]' % chain)
        inverted = False
        clocks = set()
        while True:
            stages = chain_stages(design, net, scan_outputs, inverted)
            if len(stages) != 1:
                result['error'] = 'broken after %d flops (%d next stages)' % (len(result['flops']), len(stages))
                break
            kind, item, inverted = stages[0]
            if kind == 'port':
                if item != 'scan_out[%d]' % chain:
                    result['error'] = 'ends at %s after %d flops' % (item, len(result['flops']))
                break
            if item in result['flops'] or len(result['flops']) > len(design.cells):
                result['error'] = 'loops after %d flops' % len(result['flops'])
                break
            result['flops'].append(item)
            pins = design.cells[item][2]
            clocks.add(clock_root(design, design.find(pins['CLK'][0]), clock_ports))
            pin, net = design.output_net(item)
            if net is None:
                result['error'] = 'flop %s has no single output' % design.cells[item][0]
                break
            inverted ^= pin == 'QN'
        if None in clocks:
            result['error'] = result['error'] or 'a flop clock does not trace to a shift clock'
        elif len(clocks) > 1:
            result['error'] = result['error'] or 'flops on clocks %s' % ' and '.join(sorted(clocks))
        result['clock'] = '+'.join(sorted(clock for clock in clocks if clock)) or '-'
        result['walked_inversion'] = inverted
        if result['error'] is None:
            result['length'] = len(result['flops'])
            result['inverted'] = inverted
        results.append(result)
    return results


# SHIFT CONSTRAINTS
def read_shift_sdc(path):
    clocks = []
    held = {}
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if line.startswith('create_generated_clock'):
            raise Failure('%s:%d: generated clocks are not simulated' % (path, number))
        if line.startswith('create_clock'):
            match = re.match(r'create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+(\w+)\]$', line)
            if not match:
                raise Failure('%s:%d: cannot read "%s"' % (path, number, line))
            clocks.append((match.group(1), float(match.group(2)), match.group(3)))
        elif line.startswith('set_case_analysis'):
            match = re.match(r'set_case_analysis\s+([01])\s+\[get_ports\s+(\w+)\]$', line)
            if not match:
                raise Failure('%s:%d: cannot read "%s"' % (path, number, line))
            held[match.group(2)] = int(match.group(1))
    if not clocks:
        raise Failure('%s has no clock' % path)
    return clocks, held


# PATTERNS
def prbs(seed, count):
    """PRBS31 bits from a 31-bit state."""
    state = seed & 0x7fffffff or 1
    bits = []
    for _ in range(count):
        bit = ((state >> 30) ^ (state >> 27)) & 1
        state = ((state << 1) | bit) & 0x7fffffff
        bits.append(bit)
    return bits


def seen_after(response, pattern):
    """First latency at which the marker and the next 48 pattern bits come out, in either polarity."""
    window = len(MARKER) + 48
    for latency in range(0, len(response) - window):
        for invert in (0, 1):
            if all(response[latency + k] == pattern[k] ^ invert for k in range(window)):
                return latency, bool(invert)
    return None, None


# LEVEL RUN
def write_netlist(database, path, out):
    need_file(database, 'database')
    script = os.path.join(out, 'write_%s.tcl' % os.path.basename(path))
    open(script, 'w').write('read_db %s\nwrite_verilog %s\n' % (database, path))
    run(['openroad', '-no_init', '-no_splash', '-threads', '1', '-exit', script], path + '.log', 600)
    need_file(path, 'netlist')


def break_netlist(path, design, results, kind):
    """A copy of the netlist with a known fault in it, for the check to catch."""
    text = open(path).read()

    def statement(index):
        name = design.cells[index][0].split('/')[-1]
        pattern = re.escape('\\' + name + ' ') if re.search(r'[^A-Za-z0-9_]', name) else r'\b' + re.escape(name) + r'\b'
        match = re.search(r'\n (\w+) ' + pattern + r'\s*\(.*?\);', text, re.S)
        if not match:
            raise Failure('bad input: instance %s not found in %s' % (name, path))
        return match

    if kind == 'swap':
        # The first flops of the last two chains trade scan inputs.
        first, second = statement(results[-2]['flops'][0]), statement(results[-1]['flops'][0])
        si = re.compile(r'\.SI\(([^()]*)\)')
        first_si = si.search(first.group(0)).group(1)
        second_si = si.search(second.group(0)).group(1)
        edits = [(first, si.sub('.SI(%s)' % second_si.replace('\\', '\\\\'), first.group(0))),
                 (second, si.sub('.SI(%s)' % first_si.replace('\\', '\\\\'), second.group(0)))]
        described = 'scan inputs of %s and %s swapped' % (design.cells[results[-2]['flops'][0]][0],
                                                         design.cells[results[-1]['flops'][0]][0])
    elif kind == 'enable':
        # A flop in the middle of the second last chain loses its scan enable.
        flops = results[-2]['flops']
        middle = statement(flops[len(flops) // 2])
        edits = [(middle, re.sub(r'\.SE\([^()]*\)', ".SE(1'b0)", middle.group(0)))]
        described = 'scan enable of %s tied low' % design.cells[flops[len(flops) // 2]][0]
    elif kind == 'break':
        # The last chain is cut in the middle, where the scan input of one flop is tied low.
        flops = results[-1]['flops']
        middle = statement(flops[len(flops) // 2])
        edits = [(middle, re.sub(r'\.SI\([^()]*\)', ".SI(1'b0)", middle.group(0)))]
        described = 'scan input of %s tied low' % design.cells[flops[len(flops) // 2]][0]
    else:
        raise Failure('unknown bad input %s' % kind)
    for match, replacement in sorted(edits, key=lambda edit: -edit[0].start()):
        text = text[:match.start()] + replacement + text[match.end():]
    bad = path[:-len('.v')] + '_bad.v'
    open(bad, 'w').write(text)
    return bad, described


def flush_level(level, databases, out, seed, bad):
    started = time.time()
    os.makedirs(out, exist_ok=True)
    sdc = need_file(os.path.join(ROOT, 'constraints', '%s.shift.sdc' % level), 'shift constraints')
    need_file(BENCH, 'bench')
    clocks, held = read_shift_sdc(sdc)

    # NETLISTS
    netlists = {}
    pending = [level]
    modules = {}
    macros = macro_models()
    while pending:
        name = pending.pop()
        database = databases.get(name, os.path.join(ROOT, 'build', name, 'place.odb'))
        netlists[name] = os.path.join(out, name + '.v')
        write_netlist(database, netlists[name], out)
        parse_netlist(netlists[name], modules)
        if name not in modules:
            raise Failure('%s does not define module %s' % (netlists[name], name))
        for master, _, _ in modules[name].instances:
            partition = not STANDARD_CELL.search(master) and master not in macros
            if partition and master not in netlists and master not in pending:
                pending.append(master)

    masters = {}
    for module in modules.values():
        for master, _, pins in module.instances:
            if master not in modules:
                masters[master] = masters.get(master, False) or bool(pins)
    cells, macro_files, directions = cell_models(masters, out)

    # TRACE
    top = modules[level]
    chains = len(bus_bits(top, 'scan_in'))
    if 'scan_in' not in top.directions or len(bus_bits(top, 'scan_out')) != chains:
        raise Failure('%s has no matching scan_in and scan_out buses' % level)
    design = Design(modules, level, directions)
    clock_ports = {design.find(port): name for name, _, port in clocks}
    results = trace_chains(design, chains, clock_ports)
    described = None
    if bad:
        if any(result['error'] for result in results[-2:]):
            raise Failure('bad input: the good netlist does not trace')
        netlists[level], described = break_netlist(netlists[level], design, results, bad)
        modules = {}
        for path in netlists.values():
            parse_netlist(path, modules)
        design = Design(modules, level, directions)
        clock_ports = {design.find(port): name for name, _, port in clocks}
        results = trace_chains(design, chains, clock_ports)
    scan_flops = len([cell for cell in design.cells if SCAN_FLOP.match(cell[1])])
    traced = sum(len(result['flops']) for result in results if result['error'] is None)

    # STIMULUS
    clock_index = {name: index for index, (name, _, _) in enumerate(clocks)}
    longest = max([len(result['flops']) for result in results] + [1])
    cycles = 2 * longest + len(MARKER) + MARGIN
    for result in results:
        result['pattern'] = MARKER + prbs(seed * 7919 + result['chain'] + 1, cycles + 1 - len(MARKER))
        clock = result['clock'] if result['clock'] in clock_index else clocks[0][0]
        result['clock_index'] = clock_index[clock]
    pattern_file = os.path.join(out, 'pattern.mem')
    with open(pattern_file, 'w') as stream:
        for result in results:
            stream.write(''.join(str(bit) for bit in reversed(result['pattern'])) + '\n')

    # BENCH SETUP
    others = []
    connections = []
    for port in top.ports:
        bits = bus_bits(top, port)
        direction = top.directions.get(port)
        if port in ('scan_in', 'scan_out'):
            connections.append('.%s(%s)' % (port, port))
        elif direction == 'output':
            connections.append('.%s()' % port)
        elif port in clock_index and len(bits) == 1:
            connections.append('.%s(clocks[%d])' % (port, clock_index[port]))
        elif port in held and len(bits) == 1:
            connections.append(".%s(1'b%d)" % (port, held[port]))
        elif direction == 'input':
            connections.append('.%s(others[%d:%d])' % (port, len(others) + len(bits) - 1, len(others)))
            others += bits
        else:
            raise Failure('%s: port %s has no direction the bench can drive' % (level, port))
    missing = [name for name in list(held) + [port for _, _, port in clocks] if name not in top.ports]
    if missing:
        raise Failure('%s has no port %s named in %s' % (level, ' '.join(missing), sdc))
    setup = os.path.join(out, 'flush_setup.sv')
    with open(setup, 'w') as stream:
        stream.write('package flush_setup;\n')
        stream.write('  localparam int CHAINS = %d;\n' % chains)
        stream.write('  localparam int CLOCKS = %d;\n' % len(clocks))
        stream.write('  localparam int OTHERS = %d;\n' % max(1, len(others)))
        stream.write('  localparam int CYCLES = %d;\n' % cycles)
        stream.write('  localparam int HALF_PERIOD [CLOCKS] = \'{%s};\n' % ', '.join(
            str(int(round(period / 2))) for _, period, _ in clocks))
        stream.write('  localparam int CHAIN_CLOCK [CHAINS] = \'{%s};\n' % ', '.join(
            str(result['clock_index']) for result in results))
        stream.write('endpackage\n\n')
        stream.write('module flush_dut (\n  input logic [flush_setup::CLOCKS-1:0] clocks,\n'
                     '  input logic [flush_setup::CHAINS-1:0] scan_in,\n'
                     '  output logic [flush_setup::CHAINS-1:0] scan_out,\n'
                     '  input logic [flush_setup::OTHERS-1:0] others\n);\n')
        stream.write('  %s u_level (\n    %s\n  );\nendmodule\n' % (level, ',\n    '.join(connections)))

    # SIMULATION
    objects = os.path.join(out, 'obj')
    sources = [cells] + macro_files + [netlists[name] for name in sorted(netlists)] + [setup, BENCH]
    build_started = time.time()
    run(['verilator', '--binary', '--timing', '--timescale', '1ps/1ps', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
         '--x-initial', 'unique', '--top-module', 'flush_tb', '-Mdir', objects, '-o', 'flush'] + sources,
        os.path.join(out, 'build.log'), 3600)
    built = time.time() - build_started
    response_file = os.path.join(out, 'response.txt')
    if os.path.exists(response_file):
        os.remove(response_file)
    run_started = time.time()
    run([os.path.join(objects, 'flush'), '+pattern=' + pattern_file, '+response=' + response_file,
         '+verilator+rand+reset+2', '+verilator+seed+%d' % (seed + 1)], os.path.join(out, 'simulation.log'), 1200)
    simulated = time.time() - run_started
    lines = open(need_file(response_file, 'response')).read().split()
    if len(lines) != chains or any(len(line) != cycles + 1 or re.search(r'[^01]', line) for line in lines):
        raise Failure('%s holds %d lines, %d expected of %d bits' % (response_file, len(lines), chains, cycles + 1))

    # CHECK
    failed = 0
    rows = []
    for result, line in zip(results, lines):
        response = [int(bit) for bit in reversed(line)]
        pattern = result['pattern']
        latency, inverted = seen_after(response, pattern)
        # A chain that does not trace is still compared at the length and polarity that the trace walked.
        length = len(result['flops'])
        expected = [bit ^ result['walked_inversion'] for bit in pattern]
        mismatches = [k for k in range(cycles + 1 - length) if response[length + k] != expected[k]]
        compared = '%d of %d bits differ at length %d' % (len(mismatches), cycles + 1 - length, length)
        if mismatches:
            compared += ', first at bit %d' % mismatches[0]
        if result['error']:
            verdict = 'FAIL %s, %s' % (result['error'], compared)
        elif mismatches:
            verdict = 'FAIL ' + compared
        else:
            verdict = 'pass'
        failed += verdict != 'pass'
        rows.append((result['chain'], result['clock'], result['length'], result['inverted'], latency, inverted,
                     verdict))

    report = []
    report.append('%s: %s, shift clocks %s, held %s, %d free inputs random every cycle, %d shift cycles, seed %d' % (
        level, os.path.basename(sdc), ' '.join('%s %g ps' % (name, period) for name, period, _ in clocks),
        ' '.join('%s=%d' % item for item in sorted(held.items())) or 'none', len(others), cycles, seed))
    if described:
        report.append('%s: bad input: %s' % (level, described))
    report.append('%-6s %-6s %7s %-9s %11s %-9s %s' % ('chain', 'clock', 'length', 'inverted', 'seen after',
                                                       'seen inv', 'result'))
    for chain, clock, length, inverted, latency, seen_inverted, verdict in rows:
        report.append('%-6d %-6s %7s %-9s %11s %-9s %s' % (
            chain, clock, '-' if length is None else length, '-' if inverted is None else 'yes' if inverted else 'no',
            '-' if latency is None else latency, '-' if seen_inverted is None else 'yes' if seen_inverted else 'no',
            verdict))
    report.append('%s: %d scan flops in the netlist, %d on traced chains' % (level, scan_flops, traced))
    report.append('%s: %d cells, build %.0f s, simulation %.2f s, total %.0f s' % (
        level, len(design.cells), built, simulated, time.time() - started))
    report.append('%s: %d chains passed, %d failed' % (level, chains - failed, failed))
    open(os.path.join(out, 'report.txt'), 'w').write('\n'.join(report) + '\n')
    print('\n'.join(report))
    return failed == 0


def main():
    parser = argparse.ArgumentParser(description='Shift a pattern through every scan chain of a level netlist.')
    parser.add_argument('levels', nargs='+', help='dse_lane, dse_scan or dse_top')
    parser.add_argument('--database', action='append', default=[], metavar='LEVEL=PATH',
                        help='database of a level or partition (default build/LEVEL/place.odb)')
    parser.add_argument('--out', default=os.path.join(ROOT, 'build', 'scansim'))
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--bad', choices=['swap', 'enable', 'break'],
                        help='break a copy of the netlist; the run must fail')
    arguments = parser.parse_args()
    databases = {}
    for item in arguments.database:
        name, _, path = item.partition('=')
        databases[name] = os.path.abspath(path)
    passed = True
    for level in arguments.levels:
        out = os.path.join(arguments.out, level + ('_bad_' + arguments.bad if arguments.bad else ''))
        try:
            passed &= flush_level(level, databases, out, arguments.seed, arguments.bad)
        except Failure as failure:
            print('%s: FAIL %s' % (level, failure))
            passed = False
    print('SCAN FLUSH %s' % ('PASS' if passed else 'FAIL'))
    sys.exit(0 if passed else 1)


if __name__ == '__main__':
    main()
