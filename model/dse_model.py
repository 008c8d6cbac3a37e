from model import automaton
from model.budget import body_steps
from model.stream import GZIP, RAW, decode_body

LANES = 4
ROB_DEPTH = 4
LANE_CREDITS = 13
EG_CREDITS = 8

OKAY = "OKAY"
ERROR = "ERROR"

# Token kinds of the lane's decoder
BEGIN = 0
LIT = 1
COPY = 2
END = 3
FAIL = 4

# Expectation line kinds
BYTE = 0
DONE = 1
ERROR_PREFIX = 2
ERROR_COMPLETE = 3
HEADER = 4


class ModelError(Exception):
    pass


class Beat:
    def __init__(self, data, first, last, tag, fmt=0, gap=0):
        self.data = bytes(data)
        self.first = first
        self.last = last
        self.tag = tag
        self.format = fmt
        self.gap = gap


class EgressBeat:
    def __init__(self, data, keep, match, last, error, tag):
        self.data = data
        self.keep = keep
        self.match = match
        self.last = last
        self.error = error
        self.tag = tag


class Record:
    """One body as the subsystem sees it, from its first beat to its terminal beat."""

    def __init__(self, tag, fmt, lane):
        self.tag = tag
        self.format = fmt
        self.lane = lane
        self.data = bytearray()
        self.limit = 0
        self.body = None
        self.flags = None

    @property
    def code(self):
        return self.body.code

    def expect_lines(self):
        lines = [(HEADER, self.tag, self.lane, self.format)]
        for byte, flags in zip(self.body.out, self.flags):
            lines.append((BYTE, self.tag, flags, byte))
        if self.code == 0:
            lines.append((DONE, self.tag, 0, 0))
        elif self.body.complete:
            lines.append((ERROR_COMPLETE, self.tag, 0, self.code))
        else:
            lines.append((ERROR_PREFIX, self.tag, 0, self.code))
        return lines

    def tokens(self):
        """Decoder tokens as dicts of kind, count, length, distance, aux, data."""
        body = self.body
        tokens = [token_fields(BEGIN, data=self.tag | self.format << 8)]
        blocks = list(body_steps(body))
        for member in body.members:
            for _, _, steps in blocks[member.block_start:member.block_end]:
                for _, token in steps:
                    if token[0] == "lit":
                        value = int.from_bytes(token[1], "little")
                        tokens.append(token_fields(LIT, count=len(token[1]), data=value))
                    elif token[0] == "copy":
                        tokens.append(token_fields(COPY, length=token[1], distance=token[2]))
            # A gzip member with another one behind it ends with tok_count[0] set.
            if self.format == GZIP and member.trailer:
                tokens.append(token_fields(END, count=1 if member.follows else 0, data=member.checksum,
                                           aux=member.size))
        if body.stop:
            tokens.append(token_fields(FAIL, data=body.stop))
        elif self.format != GZIP:
            tokens.append(token_fields(END, data=body.checksum if self.format != RAW else 0))
        return tokens


def token_fields(kind, count=0, length=0, distance=0, aux=0, data=0):
    return {"kind": kind, "count": count, "length": length, "distance": distance, "aux": aux, "data": data}


class Register:
    def __init__(self, name, access, reset=0):
        self.name = name
        self.access = access
        self.reset = reset


REGISTERS = {
    0x000: Register("ID", "RO", 0x44534501),
    0x004: Register("SCRATCH", "RW"),
    0x008: Register("BRIDGE", "RO"),
    0x100: Register("HOLD", "RW", 0xF),
    0x104: Register("STATUS", "RO"),
    0x108: Register("CREDITS", "RO", sum(EG_CREDITS << (4 * lane) for lane in range(LANES))),
    0x10C: Register("IRQ_STATUS", "W1C"),
    0x110: Register("IRQ_ENABLE", "RW"),
    0x114: Register("DROPPED", "RO"),
}

LANE_WINDOW = 0x400
LANE_REGISTERS = {
    0x00: Register("LANE_INFO", "RO", ROB_DEPTH | LANE_CREDITS << 8 | 2 << 16),
    0x04: Register("LANE_CTRL", "RW"),
    0x08: Register("LANE_STATUS", "RO"),
    0x0C: Register("BODY_COUNT", "RO"),
    0x10: Register("ERROR_COUNT", "RO"),
    0x14: Register("IN_BYTES", "RO"),
    0x18: Register("OUT_BYTES", "RO"),
    0x1C: Register("BLOCK_COUNT", "RO"),
    0x20: Register("HEADER_CYCLES", "RO"),
    0x24: Register("CREDIT_WAIT", "RO"),
    0x28: Register("RATIO_LIMIT", "RW"),
}

SCAN_WINDOW = 0x800
SCAN_REGISTERS = {
    0x00: Register("STAGE0", "RW"),
    0x04: Register("STAGE1", "RW"),
    0x08: Register("STAGE2", "RW"),
    0x0C: Register("STAGE3", "RW"),
    0x10: Register("COMMIT", "WO"),
    0x14: Register("SCAN_STATUS", "RO"),
    0x18: Register("MATCH_COUNT0", "RO"),
    0x1C: Register("MATCH_COUNT1", "RO"),
    0x20: Register("MATCH_COUNT2", "RO"),
    0x24: Register("MATCH_COUNT3", "RO"),
}

# Top registers in the hclk domain, which only hresetn clears
BUS_REGISTERS = ("ID", "SCRATCH", "BRIDGE")

# Cycle counts that this untimed model leaves to the bench
UNTIMED = ("HEADER_CYCLES", "CREDIT_WAIT")


def decode_address(address):
    """Return (window, lane or None, register) or None for an unmapped address."""
    if address in REGISTERS:
        return "top", None, REGISTERS[address]
    if LANE_WINDOW <= address < SCAN_WINDOW:
        lane = (address - LANE_WINDOW) >> 8
        register = LANE_REGISTERS.get(address & 0xFF)
        return ("lane", lane, register) if register else None
    if address - SCAN_WINDOW in SCAN_REGISTERS:
        return "scan", None, SCAN_REGISTERS[address - SCAN_WINDOW]
    return None


class DseModel:
    """Untimed model of dse_top at its ports.

    Bodies are decoded when their last beat arrives, and every egress beat
    leaves at once (credits are taken as never short).
    """

    def __init__(self):
        self.values = {address: register.reset for address, register in REGISTERS.items()}
        self.scan_values = {offset: 0 for offset in SCAN_REGISTERS}
        self.images = [{target: [0] * (automaton.MAP_WORDS if target < automaton.TRANSITION0
                                       else automaton.ROWS)
                        for target in range(5)} for _ in range(LANES)]
        self.loaded = [set() for _ in range(LANES)]
        self.records = []
        self.egress = [[] for _ in range(LANES)]
        self.reset_core()

    # RESETS

    def reset_core(self):
        """rst_n alone: open bodies are dropped and HOLD is set; the automaton tables keep their contents."""
        for address, register in REGISTERS.items():
            if register.name not in BUS_REGISTERS:
                self.values[address] = register.reset
        self.lane_values = [{offset: register.reset for offset, register in LANE_REGISTERS.items()}
                            for _ in range(LANES)]
        for offset in range(0x18, 0x28, 4):
            self.scan_values[offset] = 0
        self.open = {}
        self.lane_record = [None] * LANES

    def reset_bus(self):
        """hresetn alone: SCRATCH only; HOLD and every other core register keep their values."""
        self.values[0x004] = REGISTERS[0x004].reset

    # INGRESS

    def ingress(self, beat):
        if beat.first:
            if beat.tag in self.open:
                raise ModelError("tag %d is already open" % beat.tag)
            hold = self.values[0x100]
            free = [lane for lane in range(LANES) if self.lane_record[lane] is None and not hold >> lane & 1]
            if not free:
                raise ModelError("no free lane for tag %d, the west stream would stall" % beat.tag)
            lane = free[0]
            self.lane_values[lane][0x14] = 0
            self.lane_values[lane][0x18] = 0
            record = Record(beat.tag, beat.format, lane)
            record.limit = self.lane_values[lane][0x28]
            self.records.append(record)
            self.lane_record[lane] = record
            self.open[beat.tag] = record
        elif beat.tag in self.open:
            record = self.open[beat.tag]
        else:
            self.values[0x114] = min(self.values[0x114] + 1, 0xFFFF)
            return None
        record.data += beat.data
        if beat.last:
            del self.open[beat.tag]
            self.lane_record[record.lane] = None
            self.finish(record)
        return record.lane

    def finish(self, record):
        record.body = decode_body(record.data, record.format, record.limit)
        lane = record.lane
        if len(self.loaded[lane]) == 3 * automaton.MAP_WORDS + 2 * automaton.ROWS:
            record.flags = automaton.scan(self.images[lane], record.body.out)
        else:
            record.flags = [None] * len(record.body.out)

        out = record.body.out
        for index in range(0, len(out), 2):
            pair = out[index:index + 2]
            flags = record.flags[index:index + 2]
            if None in flags:
                match = None
            else:
                match = flags[0] | (flags[1] << 4 if len(flags) > 1 else 0)
            data = pair[0] | (pair[1] << 8 if len(pair) > 1 else 0)
            self.egress[lane].append(EgressBeat(data, 3 if len(pair) > 1 else 1, match, 0, 0, record.tag))
            if match:
                self.scan_values[0x18 + 4 * lane] = (self.scan_values[0x18 + 4 * lane] + 1) & 0xFFFFFFFF
        code = record.body.code
        self.egress[lane].append(EgressBeat(code, 0, 0, 1, 1 if code else 0, record.tag))

        window = self.lane_values[lane]
        window[0x08] = record.tag << 8 | code << 4
        window[0x0C] = (window[0x0C] + 1) & 0xFFFFFFFF
        if code:
            window[0x10] = (window[0x10] + 1) & 0xFFFFFFFF
        window[0x14] = record.body.in_bytes & 0xFFFFFFFF
        window[0x18] = record.body.out_bytes & 0xFFFFFFFF
        window[0x1C] = (window[0x1C] + len(record.body.trace.blocks)) & 0xFFFFFFFF
        self.values[0x10C] |= 1 << (lane + 4) | (1 << lane if code else 0)

    @property
    def irq(self):
        return bool(self.values[0x10C] & self.values[0x110])

    def busy(self, lane):
        return self.lane_record[lane] is not None

    # AHB

    def ahb_write(self, address, data):
        decoded = decode_address(address)
        if decoded is None or address & 3:
            return ERROR
        window, lane, register = decoded
        if register.access == "RO":
            return ERROR
        data &= 0xFFFFFFFF
        if window == "top":
            if register.access == "W1C":
                self.values[address] &= ~data
            elif register.name == "HOLD":
                self.values[address] = data & 15
            elif register.name == "IRQ_ENABLE":
                self.values[address] = data & 0xFF
            else:
                self.values[address] = data
            return OKAY
        if window == "lane":
            if register.name == "RATIO_LIMIT":
                self.lane_values[lane][address & 0xFF] = data & 15
            elif data & 1:
                for offset in (0x0C, 0x10, 0x1C, 0x20, 0x24):
                    self.lane_values[lane][offset] = 0
            return OKAY
        offset = address - SCAN_WINDOW
        if register.name != "COMMIT":
            self.scan_values[offset] = data
            return OKAY
        word_address = data & 0xFF
        target = data >> 8 & 7
        number = data >> 12 & 3
        if target > 4 or (target < automaton.TRANSITION0 and word_address >= automaton.MAP_WORDS):
            return ERROR
        if self.busy(number):
            return ERROR
        stage = sum(self.scan_values[4 * index] << (32 * index) for index in range(4))
        if target < automaton.TRANSITION0:
            stage &= (1 << 28) - 1
        self.images[number][target][word_address] = stage
        self.loaded[number].add((target, word_address))
        return OKAY

    def ahb_read(self, address):
        """Return (response, data); data is None for a cycle count this model does not keep."""
        decoded = decode_address(address)
        if decoded is None or address & 3:
            return ERROR, 0
        window, lane, register = decoded
        if register.access == "WO":
            return OKAY, 0
        if window == "top":
            if register.name == "STATUS":
                open_lanes = sum(1 << record.lane for record in self.open.values())
                return OKAY, open_lanes | open_lanes << 4
            if register.name == "BRIDGE":
                return OKAY, 0
            return OKAY, self.values[address]
        if window == "lane":
            if register.name in UNTIMED:
                return OKAY, None
            if register.name == "LANE_CTRL":
                return OKAY, 0
            value = self.lane_values[lane][address & 0xFF]
            if register.name == "LANE_STATUS":
                value |= 1 if self.busy(lane) else 0
            return OKAY, value
        offset = address - SCAN_WINDOW
        if register.name == "SCAN_STATUS":
            return OKAY, sum(1 << lane for lane in range(LANES) if self.busy(lane))
        return OKAY, self.scan_values[offset]

    # RUNS

    def run(self, beats, writes=()):
        """Load the tables, release every lane as software does after reset, and send the beats."""
        for address, data in writes:
            if self.ahb_write(address, data) != OKAY:
                raise ModelError("table write %03x %08x refused" % (address, data))
        self.ahb_write(0x100, 0)
        for beat in beats:
            self.ingress(beat)
        if self.open:
            raise ModelError("bodies left open: %s" % sorted(self.open))
        return self.records


def expect_lines(records):
    lines = []
    for record in records:
        lines.extend(record.expect_lines())
    return lines
