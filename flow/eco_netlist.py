import glob
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

FAMILY = re.compile(r'^(.*?)(x\d+(p\d+)?f?|xp\d+)_ASAP7_75t_(R|L|SL)$')
BOUNDARY = re.compile(r'^(DFF|SDF|DHL|DLL|ICG)')
TRANSPARENT = {'BUF', 'HB1', 'HB2', 'HB3', 'HB4'}
SYMMETRIC = re.compile(r'^(AND|OR|NAND|NOR|XOR|XNOR|MAJ)\d*$')
ANONYMOUS = re.compile(r'^_\d+_$')
TOKEN = re.compile(r"\\\S+|\d+'[bdho][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\[[^\]]*\]|[(){},.]")


def family(master):
    """Cell function without drive strength and threshold voltage, e.g. NAND2 for NAND2xp5_ASAP7_75t_R."""
    match = FAMILY.match(master)
    return match.group(1) if match else master


def plain(name):
    """A name as the netlist and the database both spell it once escapes are dropped."""
    return name.replace('\\', '').strip()


def escaped(name):
    """A plain name in the database's spelling."""
    return re.sub(r'([\[\]])', r'\\\1', name)


# LIBERTY FUNCTIONS
class Functions:
    """Output functions of the kit's combinational cells, read from Liberty."""

    def __init__(self, lib_dir):
        self.table = {}
        paths = [path for pattern in ('AO', 'INVBUF', 'OA', 'SIMPLE') for vt in ('RVT', 'LVT', 'SLVT')
                 for path in glob.glob(os.path.join(lib_dir, 'asap7sc7p5t_%s_%s_SS_nldm_*.lib*' % (pattern, vt)))]
        if not paths:
            raise FileNotFoundError('no Liberty files in %s' % lib_dir)
        for path in paths:
            opener = gzip.open if path.endswith('.gz') else open
            cell = pin = None
            with opener(path, 'rt') as handle:
                for line in handle:
                    match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        cell, pin = match.group(1), None
                        continue
                    match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                    if match:
                        pin = match.group(1)
                        continue
                    match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                    if match and cell and pin:
                        self.table.setdefault(cell, {})[pin] = self.python(match.group(1))

    @staticmethod
    def python(text):
        text = text.replace('!', '~').replace('*', '&').replace('+', '|')
        return re.sub(r'\b([A-Za-z_]\w*)\b', r'v["\1"]', text)

    def expression(self, master, pin):
        return self.table[master][pin]


# NETLIST
class Netlist:
    """A flat Yosys netlist: ports, cells with their pins, and each net's driver and loads, by bit."""

    def __init__(self, path, is_output):
        self.ports = {}
        self.cells = {}
        self.widths = {}
        self.driver = {}
        self.loads = {}
        self.is_output = is_output
        text = re.sub(r'/\*.*?\*/', '', open(path).read(), flags=re.S)
        for statement in text.split(';'):
            tokens = TOKEN.findall(statement)
            if tokens:
                self.read_statement(tokens)
        self.connect()

    @classmethod
    def from_block(cls, block):
        """The database's own netlist, with the same names as the Verilog once escapes are dropped."""
        netlist = cls.__new__(cls)
        netlist.ports, netlist.cells, netlist.widths = {}, {}, {}
        netlist.driver, netlist.loads = {}, {}
        outputs = set()
        for bterm in block.getBTerms():
            if bterm.getSigType() in ('POWER', 'GROUND'):
                continue
            direction = 'input' if bterm.getIoType() == 'INPUT' else 'output'
            netlist.ports[bterm.getName()] = direction
        for inst in block.getInsts():
            master = inst.getMaster()
            if master.getType() in ('CORE_SPACER', 'CORE_WELLTAP') or master.getName().startswith(('FILLER', 'TAPCELL')):
                continue
            pins = {}
            for iterm in inst.getITerms():
                if iterm.getSigType() in ('POWER', 'GROUND') or iterm.getNet() is None:
                    continue
                pins[iterm.getMTerm().getName()] = plain(iterm.getNet().getName())
                if iterm.isOutputSignal():
                    outputs.add((master.getName(), iterm.getMTerm().getName()))
            netlist.cells[plain(inst.getName())] = (master.getName(), pins)
        for bterm in block.getBTerms():
            net = bterm.getNet()
            if net is not None and bterm.getName() in netlist.ports and plain(net.getName()) != bterm.getName():
                raise ValueError('netlist: port %s is on net %s' % (bterm.getName(), net.getName()))
        netlist.is_output = lambda master, pin: (master, pin) in outputs
        netlist.connect()
        return netlist

    def read_statement(self, tokens):
        head = tokens[0]
        if head in ('module', 'endmodule'):
            return
        if head == 'assign':
            raise ValueError('netlist: assign statements are not read')
        if head in ('input', 'output', 'inout', 'wire'):
            bits = None
            names = tokens[1:]
            if names and names[0].startswith('['):
                bits = self.range_bits(names[0])
                names = names[1:]
            for name in names:
                if name == ',':
                    continue
                name = plain(name)
                self.widths[name] = bits
                if head != 'wire':
                    for bit in self.expand(name, bits):
                        self.ports[bit] = head
            return
        master, name = head, plain(tokens[1])
        pins = {}
        position = 2
        while position < len(tokens):
            if tokens[position] != '.':
                position += 1
                continue
            pin = tokens[position + 1]
            depth = 0
            start = end = position + 3
            while end < len(tokens):
                if tokens[end] in ('(', '{'):
                    depth += 1
                elif tokens[end] in (')', '}'):
                    if depth == 0:
                        break
                    depth -= 1
                end += 1
            bits = self.expression(tokens[start:end])
            if len(bits) == 1 and not self.is_bus(master, pin):
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin, index)] = bit
            position = end + 1
        self.cells[name] = (master, pins)

    def is_bus(self, master, pin):
        return self.is_output(master, pin + '[0]') is not None

    @staticmethod
    def range_bits(text):
        high, low = (int(value) for value in text[1:-1].split(':'))
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    @staticmethod
    def expand(name, bits):
        return [name] if bits is None else ['%s[%d]' % (name, bit) for bit in bits]

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(tokens):
            token = tokens[position]
            position += 1
            if token in ('{', '}', ','):
                continue
            if "'" in token:
                width, value = token.split("'")
                number = int(value[1:].replace('_', ''), {'b': 2, 'd': 10, 'h': 16, 'o': 8}[value[0]])
                bits.extend("1'b%d" % ((number >> bit) & 1) for bit in reversed(range(int(width))))
                continue
            name = plain(token)
            if position < len(tokens) and tokens[position].startswith('['):
                select = tokens[position]
                position += 1
                if ':' in select:
                    bits.extend('%s[%d]' % (name, bit) for bit in self.range_bits(select))
                else:
                    bits.append(name + select)
            else:
                bits.extend(self.expand(name, self.widths.get(name)))
        return bits

    def connect(self):
        for port, direction in self.ports.items():
            if direction == 'input':
                self.driver[port] = ('port', port)
            else:
                self.loads.setdefault(port, []).append(('port', port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    if net in self.driver:
                        raise ValueError('netlist: %s has two drivers' % net)
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_boundary(self, name):
        """Registers, clock gates and macros end a cone."""
        master = self.cells[name][0]
        return bool(BOUNDARY.match(master)) or not FAMILY.match(master)

    def inputs(self, name):
        master, pins = self.cells[name]
        return {pin: net for pin, net in pins.items() if not self.is_output(master, pin)}

    def sinks(self):
        """Every input of a register, clock gate or macro, and every output port, as (cell, pin)."""
        found = [(name, pin) for name in self.cells if self.is_boundary(name) for pin in self.inputs(name)]
        found.extend(('port', port) for port, direction in self.ports.items() if direction == 'output')
        return found

    def sink_net(self, sink):
        cell, pin = sink
        return pin if cell == 'port' else self.cells[cell][1][pin]


def walk(start, value, children):
    """Values of a net and its fan-in, children first, without recursion."""
    stack = [start]
    while stack:
        current = stack[-1]
        if current in value:
            stack.pop()
            continue
        pending = [child for child in children(current) if child not in value]
        if pending:
            stack.extend(pending)
        else:
            stack.pop()
            yield current


# SCAN CHAINS
def chain_only(net, depth):
    """Whether every load of a net is a scan input, a scan output port or a buffer that leads only to those."""
    if any(not bterm.getName().startswith('scan_out') for bterm in net.getBTerms()):
        return False
    for iterm in net.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() == 'SI':
            continue
        inst = iterm.getInst()
        if family(inst.getMaster().getName()) not in TRANSPARENT or depth == 0:
            return False
        output = inst.findITerm('Y').getNet()
        if output is not None and not chain_only(output, depth - 1):
            return False
    return True


def chain_links(net, depth=4):
    """The pins on a flop's output net that carry the scan chain on: scan inputs, and buffers towards a scan input
    or a scan output port.

    The repairs share buffers between the chain and functional loads (in eco-h a slew buffer behind the back end's
    reset copy fed both the next scan input and a NOR gate). A buffer is taken whole only when everything behind it
    is on the chain; behind a shared one, the chain's own pins are taken and the buffer stays with its functional
    loads."""
    links = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        if iterm.getMTerm().getName() == 'SI':
            links.append(iterm)
            continue
        inst = iterm.getInst()
        if family(inst.getMaster().getName()) not in TRANSPARENT or depth == 0:
            continue
        output = inst.findITerm('Y').getNet()
        if output is None:
            continue
        ports = [bterm for bterm in output.getBTerms() if bterm.getName().startswith('scan_out')]
        if not ports and not chain_links(output, depth - 1):
            continue
        if chain_only(output, depth - 1):
            links.append(iterm)
        elif ports:
            sys.exit('eco: %s drives %s and functional loads' % (inst.getName(), ports[0].getName()))
        else:
            links.extend(chain_links(output, depth - 1))
    return links


# STRUCTURE
class Cones:
    """Structural digests of nets: equal digests mean the same gates over the same registers and ports.

    Buffers are looked through, and the inputs of symmetric gates are sorted, so that sizing, buffering and pin swaps
    in the layout keep a net's digest.
    """

    def __init__(self, netlist, labels):
        self.netlist = netlist
        self.labels = labels
        self.digests = {}

    def driver_gate(self, net):
        driver = self.netlist.driver.get(net)
        if net.startswith("1'b") or driver is None or driver[0] == 'port' or self.netlist.is_boundary(driver[0]):
            return None
        return driver

    def children(self, net):
        driver = self.driver_gate(net)
        return list(self.netlist.inputs(driver[0]).values()) if driver else []

    def digest(self, net):
        for current in walk(net, self.digests, self.children):
            self.digests[current] = self.compute(current)
        return self.digests[net]

    @staticmethod
    def leaf(text):
        return hashlib.sha1(text.encode()).hexdigest()

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return self.leaf('const ' + net[3])
        driver = netlist.driver.get(net)
        if driver is None:
            return self.leaf('const 0')
        cell, pin = driver
        if cell == 'port':
            return self.leaf('port ' + pin)
        kind = family(netlist.cells[cell][0])
        if kind in ('TIEHI', 'TIELO'):
            return self.leaf('const ' + ('1' if kind == 'TIEHI' else '0'))
        if netlist.is_boundary(cell):
            return self.leaf('cell %s %s' % (self.labels.get(cell, cell), pin))
        inputs = netlist.inputs(cell)
        if kind in TRANSPARENT:
            return self.digests[next(iter(inputs.values()))]
        if SYMMETRIC.match(kind):
            parts = sorted(self.digests[source] for source in inputs.values())
        else:
            groups = {}
            for input_pin, source in inputs.items():
                groups.setdefault(input_pin.rstrip('0123456789'), []).append(self.digests[source])
            parts = ['%s:%s' % (group, ','.join(sorted(values))) for group, values in sorted(groups.items())]
        return self.leaf('%s %s %s' % (kind, pin, ' '.join(parts)))


# FUNCTION
class Simulation:
    """Bit-parallel simulation of the combinational logic from random values at registers, macros and ports."""

    WIDTH = 4096

    def __init__(self, netlist, functions, labels, seed):
        self.netlist = netlist
        self.functions = functions
        self.labels = labels
        self.seed = seed
        self.mask = (1 << self.WIDTH) - 1
        self.values = {}
        self.cones = Cones(netlist, labels)

    def random(self, text):
        return random.Random('%s %s' % (self.seed, text)).getrandbits(self.WIDTH)

    def value(self, net):
        for current in walk(net, self.values, self.cones.children):
            self.values[current] = self.compute(current)
        return self.values[net]

    def compute(self, net):
        netlist = self.netlist
        if net.startswith("1'b"):
            return self.mask if net[3] == '1' else 0
        driver = netlist.driver.get(net)
        if driver is None:
            return 0
        cell, pin = driver
        if cell == 'port':
            return self.random('port ' + pin)
        master = netlist.cells[cell][0]
        kind = family(master)
        if kind in ('TIEHI', 'TIELO'):
            return self.mask if kind == 'TIEHI' else 0
        if netlist.is_boundary(cell):
            return self.random('cell %s %s' % (self.labels.get(cell, cell), pin))
        inputs = {input_pin: self.values[source] for input_pin, source in netlist.inputs(cell).items()}
        return eval(self.functions.expression(master, pin), {'v': inputs}) & self.mask

    def sink(self, sink):
        return self.value(self.netlist.sink_net(sink))


def match_anonymous(old, new, functions):
    """Pair the registers that synthesis left unnamed by the function of their inputs.

    Unpaired ones are labelled alike, and each round pairs those whose input values are unique on both sides, until
    a round pairs none. A wrong pair costs only cells: a paired register whose inputs are not proved equal gets the
    new netlist's cone.
    """
    def unnamed(netlist):
        return {name for name in netlist.cells if netlist.is_boundary(name) and ANONYMOUS.match(name)}

    old_free, new_free = unnamed(old), unnamed(new)
    old_labels = {name: 'unnamed' for name in old_free}
    new_labels = {name: 'unnamed' for name in new_free}
    pairs = {}
    while old_free and new_free:
        old_run = Simulation(old, functions, old_labels, 'match')
        new_run = Simulation(new, functions, new_labels, 'match')

        def signatures(netlist, run, names):
            found = {}
            for name in names:
                key = (family(netlist.cells[name][0]),) + tuple(
                    run.sink((name, pin)) for pin in sorted(netlist.inputs(name)))
                found.setdefault(key, []).append(name)
            return found

        old_keys = signatures(old, old_run, old_free)
        new_keys = signatures(new, new_run, new_free)
        paired = 0
        for key, names in sorted(new_keys.items()):
            if len(names) == 1 and len(old_keys.get(key, [])) == 1:
                new_name, old_name = names[0], old_keys[key][0]
                pairs[new_name] = old_name
                old_labels[old_name] = new_labels[new_name] = 'unnamed ' + old_name
                old_free.discard(old_name)
                new_free.discard(new_name)
                paired += 1
        if not paired:
            break
    return pairs, old_labels, new_labels


# PROOF
def verilog_name(text):
    return '\\' + text + ' '


def cone_lines(netlist, functions, labels, prefix, outputs):
    """Assignments of the cones behind the nets, and the inputs (registers, macros, ports) that they read."""
    cones = Cones(netlist, labels)
    inputs = {}
    lines = []
    done = set()
    for net in outputs:
        for current in walk(net, done, cones.children):
            done.add(current)
            wire = verilog_name(prefix + current)
            driver = netlist.driver.get(current)
            if current.startswith("1'b"):
                lines.append((wire, "1'b" + current[3]))
                continue
            if driver is None:
                lines.append((wire, "1'b0"))
                continue
            cell, pin = driver
            if cell == 'port':
                inputs['port ' + pin] = wire
                continue
            master = netlist.cells[cell][0]
            kind = family(master)
            if kind in ('TIEHI', 'TIELO'):
                lines.append((wire, "1'b%d" % (kind == 'TIEHI')))
                continue
            if netlist.is_boundary(cell):
                inputs['cell %s %s' % (labels.get(cell, cell), pin)] = wire
                continue
            text = functions.expression(master, pin)
            for input_pin, source in netlist.inputs(cell).items():
                text = text.replace('v["%s"]' % input_pin, verilog_name(prefix + source))
            lines.append((wire, text))
    return inputs, lines


def prove(old, new, functions, old_labels, new_labels, pairs, work):
    """Names of the pairs (name: (old net, new net)) whose nets ABC merges into one node by SAT sweeping.

    A pair that the sweep leaves apart is not proved different, only not proved equal.
    """
    os.makedirs(work, exist_ok=True)
    names = sorted(pairs)
    old_inputs, old_lines = cone_lines(old, functions, old_labels, 'g.', [pairs[name][0] for name in names])
    new_inputs, new_lines = cone_lines(new, functions, new_labels, 'n.', [pairs[name][1] for name in names])
    leaves = sorted(set(old_inputs) | set(new_inputs))
    ports = ['i_%d' % index for index in range(len(leaves))]
    outputs = ['g_%d' % index for index in range(len(names))] + ['n_%d' % index for index in range(len(names))]
    text = ['module cones (%s);' % ', '.join(ports + outputs)]
    text.extend('  input %s;' % port for port in ports)
    text.extend('  output %s;' % port for port in outputs)
    assigns = []
    for inputs in (old_inputs, new_inputs):
        for leaf, wire in inputs.items():
            assigns.append((wire, ports[leaves.index(leaf)]))
    assigns.extend(old_lines)
    assigns.extend(new_lines)
    text.extend('  wire %s;' % wire for wire, _ in assigns)
    text.extend('  assign %s = %s;' % item for item in assigns)
    for index, name in enumerate(names):
        text.append('  assign g_%d = %s;' % (index, verilog_name('g.' + pairs[name][0])))
        text.append('  assign n_%d = %s;' % (index, verilog_name('n.' + pairs[name][1])))
    text.append('endmodule')
    source = os.path.join(work, 'cones.v')
    open(source, 'w').write('\n'.join(text) + '\n')

    aiger = os.path.join(work, 'cones.aig')
    swept = os.path.join(work, 'swept.aig')
    log = os.path.join(work, 'prove.log')
    steps = [['yosys', '-q', '-p', 'read_verilog %s; hierarchy -top cones; proc; aigmap; write_aiger %s' % (source, aiger)],
             ['yosys-abc', '-c', 'read_aiger %s; strash; fraig -C 100000; write_aiger %s' % (aiger, swept)]]
    with open(log, 'w') as handle:
        for step in steps:
            run = subprocess.run(step, stdout=handle, stderr=subprocess.STDOUT)
            if run.returncode or not os.path.exists(step[-1].split()[-1]):
                raise RuntimeError('proof: %s stopped with exit %d, see %s' % (step[0], run.returncode, log))
    header = []
    with open(swept, 'rb') as handle:
        fields = handle.readline().split()
        count = int(fields[4])
        latches = int(fields[3])
        for _ in range(latches):
            handle.readline()
        header = [int(handle.readline().split()[0]) for _ in range(count)]
    if count != 2 * len(names):
        raise RuntimeError('proof: %d outputs in %s, %d expected' % (count, swept, 2 * len(names)))
    return {name for index, name in enumerate(names) if header[index] == header[index + len(names)]}


# BOTH NETLISTS
class Change:
    """The frozen lane's synthesized netlist (old) and the ECO's (new), read with the database's pin directions, and
    the unnamed registers of the new one paired with the old ones by function."""

    def __init__(self, db, platform_dir, old_path, new_path):
        self.db = db
        self.directions = {}
        self.functions = Functions(os.path.join(platform_dir, 'lib', 'NLDM'))
        self.old = Netlist(old_path, self.is_output)
        self.new = Netlist(new_path, self.is_output)
        missing = sorted({master for netlist in (self.old, self.new) for master, _ in netlist.cells.values()
                          if db.findMaster(master) is None})
        if missing:
            sys.exit('eco: no master for %s' % ', '.join(missing))
        self.pairs, self.old_labels, self.new_labels = match_anonymous(self.old, self.new, self.functions)
        self.new_run = Simulation(self.new, self.functions, self.new_labels, 'eco')

    def is_output(self, master, pin):
        key = (master, pin)
        if key not in self.directions:
            cell = self.db.findMaster(master)
            mterm = cell.findMTerm(pin) if cell else None
            self.directions[key] = None if mterm is None else mterm.getIoType() == 'OUTPUT'
        return self.directions[key]

    def database_name(self, cell):
        """The plain database name of a register, clock gate or macro of the new netlist."""
        if cell in self.pairs:
            return self.pairs[cell]
        if cell in self.old.cells:
            return cell
        return 'eco' + cell if ANONYMOUS.match(cell) else cell

    def wrong_sinks(self, block, sinks):
        """The sinks of the new netlist whose database pins read other values than the new netlist gives them, on
        the same random values at registers, clock gates, macros and ports."""
        database = Netlist.from_block(block)
        labels = {self.database_name(cell): label for cell, label in self.new_labels.items()}
        database_run = Simulation(database, self.functions, labels, 'eco')
        wrong = []
        for sink in sinks:
            cell, pin = sink
            database_sink = sink if cell == 'port' else (self.database_name(cell), pin)
            if cell != 'port' and pin not in database.cells.get(database_sink[0], ('', {}))[1]:
                wrong.append('%s/%s' % sink)
            elif self.new_run.value(self.new.sink_net(sink)) != database_run.sink(database_sink):
                wrong.append('%s/%s' % sink)
        return wrong
