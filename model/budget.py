from model.deflate import canonical
from model.inflate import DYNAMIC_LITERALS, FIXED_LITERALS, ROOT_BITS

STORED_BYTES = 4
STORED_HEADER_CYCLES = 3
FIXED_HEADER_CYCLES = 1

# Table build of the lane decoder
TABLE_CONSTANT = 836
LENGTH_FIELDS = 4
STORE_LENGTHS = 16
DISTANCE_WORDS = 128
DISTANCE_ENTRIES = 512

# Long codes, whole step
LONG_KNOWN = 2
LONG_SEARCHED = 3
LONG_DISTANCE = 3


def repeat_waits(runs):
    """Cycles in which the next code-length symbol waits for the expander (term R)."""
    fill = 0
    left = 0
    waits = 0
    for run in runs:
        while left > STORE_LENGTHS - fill:
            left -= STORE_LENGTHS - fill
            fill = 0
            waits += 1
        fill = (fill + left) % STORE_LENGTHS
        left = run
    return waits


def distance_walk(dist):
    """Cycles that write the first-level distance table (term Twalk)."""
    cycles = 0
    entries = 0
    for length in dist:
        if 0 < length <= 7:
            cycles += 1 << (7 - length)
        elif 8 <= length <= 9:
            cycles += 1
        if 0 < length <= 9:
            entries += 1 << (ROOT_BITS - length)
    if entries < DISTANCE_ENTRIES:
        cycles += DISTANCE_WORDS - entries // 4
    return cycles


def table_terms(block):
    hlit = block["hlit"]
    hdist = block["hdist"]
    dist = block["dist"][:hdist]
    lengths = list(block["litlen"][:hlit]) + list(dist)
    return {
        "clen": -(-block["hclen"] // LENGTH_FIELDS),
        "symbols": block["header_symbols"],
        "waits": repeat_waits(block["runs"]),
        "words": -(-(hlit + hdist) // STORE_LENGTHS),
        "nonzero": sum(1 for length in lengths if length),
        "walk": distance_walk(dist),
        "no_distance": 0 if any(dist) else 1,
    }


def header_cycles(block):
    """Cycles of a block header; None for a dynamic header that ends in an error."""
    if block["kind"] == 2:
        if "litlen" not in block:
            return None
        return TABLE_CONSTANT + sum(table_terms(block).values())
    if block["kind"] == 0:
        return STORED_HEADER_CYCLES
    return FIXED_HEADER_CYCLES


def known_prefixes(lengths):
    """9-bit prefixes, in code order, under which every long literal/length code has one length."""
    codes = canonical(lengths)
    found = {}
    for symbol, length in enumerate(lengths):
        if length > ROOT_BITS:
            found.setdefault(codes[symbol] >> (length - ROOT_BITS), set()).add(length)
    return {prefix for prefix, seen in found.items() if len(seen) == 1}


class Costs:
    def __init__(self, block):
        self.fixed = block["kind"] == 1
        if block["kind"] == 2:
            self.lengths = block["litlen"]
            self.codes = canonical(self.lengths)
            self.known = known_prefixes(self.lengths)

    def litlen(self, symbol):
        if self.fixed or self.lengths[symbol] <= ROOT_BITS:
            return 1
        prefix = self.codes[symbol] >> (self.lengths[symbol] - ROOT_BITS)
        return LONG_KNOWN if prefix in self.known else LONG_SEARCHED

    def distance(self, length):
        if self.fixed or length <= ROOT_BITS:
            return 1
        return LONG_DISTANCE


def steps(block, out, position):
    """Yield (cycles, token) per decoder step of a block whose output starts at out[position]."""
    events = block["events"]
    kind = block["kind"]
    costs = Costs(block) if kind in (1, 2) and events else None
    index = 0
    while index < len(events):
        event = events[index]
        if event[0] == "stored":
            end = min(position + event[1], len(out))
            while position < end:
                chunk = bytes(out[position:min(position + STORED_BYTES, end)])
                position += len(chunk)
                yield 1, ("lit", chunk)
            index += 1
        elif event[0] == "lit":
            group = [event]
            if kind == 1:
                while (len(group) < FIXED_LITERALS and index + len(group) < len(events)
                       and events[index + len(group)][0] == "lit"):
                    group.append(events[index + len(group)])
            elif event[2] <= ROOT_BITS:
                total = event[2]
                while len(group) < DYNAMIC_LITERALS and index + len(group) < len(events):
                    following = events[index + len(group)]
                    if following[0] != "lit" or total + following[2] > ROOT_BITS:
                        break
                    total += following[2]
                    group.append(following)
            chunk = bytes(symbol[1] for symbol in group)
            position += len(chunk)
            index += len(group)
            yield costs.litlen(event[1]), ("lit", chunk)
        elif event[0] == "copy":
            _, length, distance, _, distance_bits, symbol = event
            position += length
            index += 1
            yield costs.litlen(symbol) + costs.distance(distance_bits), ("copy", length, distance)
        else:
            index += 1
            yield costs.litlen(256), ("end",)


def body_steps(body):
    """Yield (block type, header cycles, steps) for every block of a decoded body."""
    position = 0
    for block in body.trace.blocks:
        block_steps = list(steps(block, body.out, position))
        for _, token in block_steps:
            if token[0] == "lit":
                position += len(token[1])
            elif token[0] == "copy":
                position += token[1]
        yield block["kind"], header_cycles(block), block_steps
