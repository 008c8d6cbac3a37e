from model.dse_model import Beat

INGRESS_DIGITS = 42
EXPECT_DIGITS = 6
TABLE_DIGITS = 11
TOKEN_DIGITS = 25


def terminator(digits):
    return "F" * digits


def ingress_line(beat):
    keep = (1 << len(beat.data)) - 1
    data = int.from_bytes(beat.data, "little")
    value = beat.gap << 156 | beat.first << 155 | beat.last << 154 | beat.format << 152
    value |= beat.tag << 144 | keep << 128 | data
    return "%042X" % value


def expect_line(line):
    kind, tag, aux, byte = line
    return "%06X" % (kind << 20 | tag << 12 | aux << 8 | byte)


def table_line(write):
    address, data = write
    return "%011X" % (address << 32 | data)


def token_line(token):
    value = token["kind"] << 96 | token["count"] << 92 | token["length"] << 80
    value |= token["distance"] << 64 | token["aux"] << 32 | token["data"]
    return "%025X" % value


def write_lines(path, lines, digits):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")
        handle.write(terminator(digits) + "\n")


def read_values(path, digits):
    values = []
    with open(path) as handle:
        for text in handle:
            text = text.strip()
            if not text or text.startswith("//"):
                continue
            if len(text) != digits:
                raise ValueError("%s: line of %d digits" % (path, len(text)))
            if text == terminator(digits):
                return values
            values.append(int(text, 16))
    raise ValueError("%s: no terminator line" % path)


def read_ingress(path):
    beats = []
    for value in read_values(path, INGRESS_DIGITS):
        keep = value >> 128 & 0xFFFF
        count = 0
        while keep >> count & 1:
            count += 1
        if keep != (1 << count) - 1 or value >> 164:
            raise ValueError("%s: bad beat %042X" % (path, value))
        data = (value & ((1 << 128) - 1)).to_bytes(16, "little")[:count]
        beats.append(Beat(data, value >> 155 & 1, value >> 154 & 1, value >> 144 & 0xFF,
                          value >> 152 & 3, value >> 156 & 0xFF))
    return beats


def read_expect(path):
    return [(value >> 20, value >> 12 & 0xFF, value >> 8 & 15, value & 0xFF)
            for value in read_values(path, EXPECT_DIGITS)]


def read_tables(path):
    return [(value >> 32, value & 0xFFFFFFFF) for value in read_values(path, TABLE_DIGITS)]


def read_tokens(path):
    tokens = []
    for value in read_values(path, TOKEN_DIGITS):
        tokens.append({"kind": value >> 96, "count": value >> 92 & 15, "length": value >> 80 & 0xFFF,
                       "distance": value >> 64 & 0xFFFF, "aux": value >> 32 & 0xFFFFFFFF,
                       "data": value & 0xFFFFFFFF})
    return tokens
