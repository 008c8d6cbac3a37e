BLOCK_TYPE = 1
STORED_LENGTH = 2
CODE_SET = 3
SYMBOL = 4
DISTANCE = 5
HEADER = 6
TRAILER = 7
TRUNCATED = 8
AFTER_END = 9
FORMAT = 10
RATIO = 11

MAX_BITS = 15

LENGTH_BASE = [3, 4, 5, 6, 7, 8, 9, 10, 11, 13, 15, 17, 19, 23, 27, 31,
               35, 43, 51, 59, 67, 83, 99, 115, 131, 163, 195, 227, 258]
LENGTH_EXTRA = [0, 0, 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 2, 2, 2, 2,
                3, 3, 3, 3, 4, 4, 4, 4, 5, 5, 5, 5, 0]
DIST_BASE = [1, 2, 3, 4, 5, 7, 9, 13, 17, 25, 33, 49, 65, 97, 129, 193,
             257, 385, 513, 769, 1025, 1537, 2049, 3073, 4097, 6145,
             8193, 12289, 16385, 24577]
DIST_EXTRA = [0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6,
              7, 7, 8, 8, 9, 9, 10, 10, 11, 11, 12, 12, 13, 13]
CODE_LENGTH_ORDER = [16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15]

FIXED_LITLEN = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 8
FIXED_DIST = [5] * 32


class DeflateError(Exception):
    def __init__(self, code, reason):
        super().__init__(reason)
        self.code = code
        self.reason = reason


class Progress:
    """Bits consumed and bytes produced after the last whole decoder step.

    A step after which the output is more than 2^limit times the input bytes fails with RATIO and
    stays counted. A limit of 0 is none.
    """

    def __init__(self, limit=0):
        self.bit = 0
        self.out = 0
        self.limit = limit

    def step(self, bit, out):
        self.bit = bit
        self.out = out
        if self.limit and out > self.in_bytes << self.limit:
            raise DeflateError(RATIO, "%d output bytes over %d input bytes" % (out, self.in_bytes))

    @property
    def in_bytes(self):
        return (self.bit + 7) >> 3


class BitReader:
    def __init__(self, data, position=0):
        self.data = data
        self.bit = 8 * position
        self.limit = 8 * len(data)

    def read(self, count):
        if self.bit + count > self.limit:
            raise DeflateError(TRUNCATED, "body ends inside a field")
        value = 0
        for index in range(count):
            position = self.bit + index
            value |= ((self.data[position >> 3] >> (position & 7)) & 1) << index
        self.bit += count
        return value

    def align(self):
        self.bit = (self.bit + 7) & ~7

    def byte_position(self):
        return self.bit >> 3


class Code:

    def __init__(self, lengths):
        self.lengths = list(lengths)
        self.count = [0] * (MAX_BITS + 1)
        for length in self.lengths:
            self.count[length] += 1
        self.count[0] = 0
        self.symbols = sorted((length, symbol) for symbol, length in enumerate(self.lengths) if length)
        self.symbols = [symbol for _, symbol in self.symbols]
        self.space = 0
        for length in range(1, MAX_BITS + 1):
            self.space += self.count[length] << (MAX_BITS - length)
        self.limit = [0] * (MAX_BITS + 1)
        first = 0
        for length in range(1, MAX_BITS + 1):
            deeper = sum(self.count[deep] << (MAX_BITS - deep) for deep in range(length + 1, MAX_BITS + 1))
            unit = 1 << (MAX_BITS - length)
            self.limit[length] = first + self.count[length] + (deeper + unit - 1) // unit
            first = (first + self.count[length]) << 1

    def state(self):
        full = 1 << MAX_BITS
        if self.space > full:
            return "over"
        if self.space == full:
            return "complete"
        if not self.symbols:
            return "empty"
        if len(self.symbols) == 1 and self.count[1] == 1:
            return "single"
        return "incomplete"

    def decode(self, reader):
        # An invalid code is reported at the first bit that no code can follow, and a set
        # with no codes fails before any bit is read, so truncation only wins when the body
        # ends before that bit.
        if not self.symbols:
            raise DeflateError(SYMBOL, "symbol from a set with no codes")
        code = 0
        first = 0
        index = 0
        for length in range(1, MAX_BITS + 1):
            code |= reader.read(1)
            count = self.count[length]
            if code - first < count:
                return self.symbols[index + code - first], length
            if code >= self.limit[length]:
                raise DeflateError(SYMBOL, "code outside an incomplete set")
            index += count
            first = (first + count) << 1
            code <<= 1
        raise DeflateError(SYMBOL, "code outside the set")


FIXED_LITLEN_CODE = Code(FIXED_LITLEN)
FIXED_DIST_CODE = Code(FIXED_DIST)

# Literals per lookup of the lane decoder
ROOT_BITS = 9
DYNAMIC_LITERALS = 3
FIXED_LITERALS = 2


def lookup_literals(data, bit, code):
    """Literals that one lane lookup at `bit` takes.

    The lane reads bits past the body as zeros, so near the end a lookup can hold literals that the
    body does not finish, and the whole lookup then fails as truncated.
    """
    fixed = code is FIXED_LITLEN_CODE
    reader = BitReader(bytes(data) + bytes(8))
    reader.bit = bit
    total = 0
    count = 0
    while count < (FIXED_LITERALS if fixed else DYNAMIC_LITERALS):
        try:
            symbol, length = code.decode(reader)
        except DeflateError:
            break
        if symbol >= 256 or (not fixed and total + length > ROOT_BITS):
            break
        total += length
        count += 1
    return max(count, 1)


class Trace:
    def __init__(self):
        self.blocks = []

    def begin(self, kind, final):
        self.blocks.append({"kind": kind, "final": final, "events": [], "header_symbols": 0,
                            "hlit": 0, "hdist": 0, "hclen": 0})
        return self.blocks[-1]


def read_code_lengths(reader, block, mark):
    hlit = reader.read(5) + 257
    hdist = reader.read(5) + 1
    hclen = reader.read(4) + 4
    if block is not None:
        block.update(hlit=hlit, hdist=hdist, hclen=hclen)
    if hlit > 286:
        raise DeflateError(CODE_SET, "HLIT over 286")
    if hdist > 30:
        raise DeflateError(CODE_SET, "HDIST over 30")
    mark()

    # four code-length code lengths per step, as the lane reads them
    lengths = [0] * 19
    for index in range(hclen):
        lengths[CODE_LENGTH_ORDER[index]] = reader.read(3)
        if index % 4 == 3 or index == hclen - 1:
            mark()
    length_code = Code(lengths)
    if length_code.state() != "complete":
        raise DeflateError(CODE_SET, "code-length code is %s" % length_code.state())

    total = hlit + hdist
    lengths = []
    runs = []
    while len(lengths) < total:
        symbol, _ = length_code.decode(reader)
        if symbol < 16:
            lengths.append(symbol)
            runs.append(1)
            mark()
            continue
        if symbol == 16:
            if not lengths:
                raise DeflateError(CODE_SET, "repeat with no previous length")
            value = lengths[-1]
            repeat = 3 + reader.read(2)
        elif symbol == 17:
            value = 0
            repeat = 3 + reader.read(3)
        else:
            value = 0
            repeat = 11 + reader.read(7)
        if len(lengths) + repeat > total:
            raise DeflateError(CODE_SET, "repeat past the end")
        lengths.extend([value] * repeat)
        runs.append(repeat)
        mark()
    if block is not None:
        block["header_symbols"] = len(runs)
        block["runs"] = runs

    litlen = lengths[:hlit] + [0] * (288 - hlit)
    dist = lengths[hlit:] + [0] * (32 - hdist)
    if litlen[256] == 0:
        raise DeflateError(CODE_SET, "no code for end-of-block")
    litlen_code = Code(litlen)
    if litlen_code.state() not in ("complete", "single"):
        raise DeflateError(CODE_SET, "literal/length set is %s" % litlen_code.state())
    dist_code = Code(dist)
    if dist_code.state() not in ("complete", "single", "empty"):
        raise DeflateError(CODE_SET, "distance set is %s" % dist_code.state())
    return litlen_code, dist_code


def inflate_codes(reader, out, litlen_code, dist_code, events, base, mark):
    group = 0
    while True:
        if group == 0:
            group = lookup_literals(reader.data, reader.bit, litlen_code)
        symbol, length = litlen_code.decode(reader)
        if symbol < 256:
            out.append(symbol)
            group -= 1
            if events is not None:
                events.append(("lit", symbol, length))
            if group == 0:
                mark()
            continue
        group = 0
        if symbol == 256:
            mark()
            if events is not None:
                events.append(("end", length))
            return
        if symbol > 285:
            raise DeflateError(SYMBOL, "literal/length symbol %d" % symbol)
        index = symbol - 257
        count = LENGTH_BASE[index] + reader.read(LENGTH_EXTRA[index])
        dist_symbol, dist_length = dist_code.decode(reader)
        if dist_symbol > 29:
            raise DeflateError(SYMBOL, "distance symbol %d" % dist_symbol)
        distance = DIST_BASE[dist_symbol] + reader.read(DIST_EXTRA[dist_symbol])
        if distance > len(out) - base:
            raise DeflateError(DISTANCE, "distance %d with %d bytes produced" % (distance, len(out) - base))
        start = len(out) - distance
        for offset in range(count):
            out.append(out[start + offset])
        if events is not None:
            events.append(("copy", count, distance, length, dist_length, symbol))
        mark()


def inflate(data, position=0, out=None, trace=None, base=0, progress=None):
    """Return (out, end, error); `end` is the byte after the final block, `out` stops before a failing symbol.

    Copies may not reach before out[base]. `progress` follows the decoder steps.
    """
    if out is None:
        out = bytearray()
    if progress is None:
        progress = Progress()
    reader = BitReader(data, position)

    def mark():
        progress.step(reader.bit, len(out))

    try:
        final = 0
        while not final:
            final = reader.read(1)
            kind = reader.read(2)
            block = trace.begin(kind, final) if trace is not None else None
            events = block["events"] if block is not None else None
            if kind != 3:
                mark()
            if kind == 0:
                reader.align()
                length = reader.read(16)
                complement = reader.read(16)
                if length != complement ^ 0xFFFF:
                    raise DeflateError(STORED_LENGTH, "LEN %04x NLEN %04x" % (length, complement))
                mark()
                if events is not None:
                    events.append(("stored", length))
                for index in range(length):
                    out.append(reader.read(8))
                    if index % 4 == 3 or index == length - 1:
                        mark()
            elif kind == 1:
                inflate_codes(reader, out, FIXED_LITLEN_CODE, FIXED_DIST_CODE, events, base, mark)
            elif kind == 2:
                litlen_code, dist_code = read_code_lengths(reader, block, mark)
                if block is not None:
                    block["litlen"] = litlen_code.lengths
                    block["dist"] = dist_code.lengths
                inflate_codes(reader, out, litlen_code, dist_code, events, base, mark)
            else:
                raise DeflateError(BLOCK_TYPE, "BTYPE 3")
    except DeflateError as error:
        return out, None, error
    reader.align()
    return out, reader.byte_position(), None
