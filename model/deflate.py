import struct
import zlib

from model.inflate import (CODE_LENGTH_ORDER, DIST_BASE, DIST_EXTRA, FIXED_DIST, FIXED_LITLEN,
                           LENGTH_BASE, LENGTH_EXTRA, MAX_BITS)


class BitWriter:
    def __init__(self):
        self.data = bytearray()
        self.value = 0
        self.count = 0

    def bits(self, value, count):
        self.value |= (value & ((1 << count) - 1)) << self.count
        self.count += count
        while self.count >= 8:
            self.data.append(self.value & 0xFF)
            self.value >>= 8
            self.count -= 8

    def code(self, code, length):
        reverse = 0
        for _ in range(length):
            reverse = (reverse << 1) | (code & 1)
            code >>= 1
        self.bits(reverse, length)

    def align(self):
        if self.count:
            self.bits(0, 8 - self.count)

    def raw(self, data):
        self.align()
        self.data.extend(data)

    def bytes(self):
        self.align()
        return bytes(self.data)


def canonical(lengths):
    count = [0] * (MAX_BITS + 2)
    for length in lengths:
        count[length] += 1
    count[0] = 0
    next_code = [0] * (MAX_BITS + 2)
    code = 0
    for length in range(1, MAX_BITS + 1):
        code = (code + count[length - 1]) << 1
        next_code[length] = code
    codes = [0] * len(lengths)
    for symbol, length in enumerate(lengths):
        if length:
            codes[symbol] = next_code[length]
            next_code[length] += 1
    return codes


def length_symbol(length):
    for index in range(len(LENGTH_BASE) - 1, -1, -1):
        if LENGTH_BASE[index] <= length:
            if index == 28 or length - LENGTH_BASE[index] < (1 << LENGTH_EXTRA[index]):
                return 257 + index, LENGTH_EXTRA[index], length - LENGTH_BASE[index]
    raise ValueError(length)


def distance_symbol(distance):
    for index in range(len(DIST_BASE) - 1, -1, -1):
        if DIST_BASE[index] <= distance:
            return index, DIST_EXTRA[index], distance - DIST_BASE[index]
    raise ValueError(distance)


def limited_lengths(frequencies, limit):
    """Huffman code lengths no longer than `limit` (package-merge)."""
    used = [symbol for symbol, weight in enumerate(frequencies) if weight]
    lengths = [0] * len(frequencies)
    if not used:
        return lengths
    if len(used) == 1:
        lengths[used[0]] = 1
        return lengths
    leaves = sorted((frequencies[symbol], (symbol,)) for symbol in used)
    current = list(leaves)
    for _ in range(limit - 1):
        packages = [(current[index][0] + current[index + 1][0], current[index][1] + current[index + 1][1])
                    for index in range(0, len(current) - 1, 2)]
        current = sorted(leaves + packages, key=lambda item: item[0])
    for _, symbols in current[:2 * len(used) - 2]:
        for symbol in symbols:
            lengths[symbol] += 1
    return lengths


# LZ77 TOKENS

def tokenize(data, window=32768, chain=64, lazy=True):
    """Greedy hash-chain matcher; tokens are ints (literals) or (length, distance)."""
    tokens = []
    heads = {}
    previous = [0] * len(data)
    position = 0
    size = len(data)

    def insert(at):
        if at + 3 <= size:
            key = data[at:at + 3]
            previous[at] = heads.get(key, -1)
            heads[key] = at

    def longest(at):
        best_length = 0
        best_distance = 0
        if at + 3 > size:
            return 0, 0
        candidate = heads.get(data[at:at + 3], -1)
        steps = chain
        limit = min(258, size - at)
        while candidate >= 0 and at - candidate <= window and steps:
            length = 0
            while length < limit and data[candidate + length] == data[at + length]:
                length += 1
            if length > best_length:
                best_length = length
                best_distance = at - candidate
                if length == limit:
                    break
            candidate = previous[candidate]
            steps -= 1
        return best_length, best_distance

    while position < size:
        length, distance = longest(position)
        if lazy and 3 <= length < 32 and position + 1 < size:
            insert(position)
            next_length, _ = longest(position + 1)
            if next_length > length:
                tokens.append(data[position])
                position += 1
                continue
            for offset in range(1, length):
                insert(position + offset)
            tokens.append((length, distance))
            position += length
            continue
        if length >= 3:
            for offset in range(length):
                insert(position + offset)
            tokens.append((length, distance))
            position += length
        else:
            insert(position)
            tokens.append(data[position])
            position += 1
    return tokens


def expand(tokens):
    out = bytearray()
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
        else:
            length, distance = token
            start = len(out) - distance
            for offset in range(length):
                out.append(out[start + offset])
    return bytes(out)


# BLOCKS

def stored_block(writer, data, final):
    writer.bits(final, 1)
    writer.bits(0, 2)
    writer.align()
    writer.bits(len(data), 16)
    writer.bits(len(data) ^ 0xFFFF, 16)
    writer.data.extend(data)


def write_tokens(writer, tokens, litlen, dist, end=True):
    litlen_codes = canonical(litlen)
    dist_codes = canonical(dist)
    for token in tokens:
        if isinstance(token, int):
            writer.code(litlen_codes[token], litlen[token])
            continue
        length, distance = token
        symbol, extra, value = length_symbol(length)
        writer.code(litlen_codes[symbol], litlen[symbol])
        writer.bits(value, extra)
        symbol, extra, value = distance_symbol(distance)
        writer.code(dist_codes[symbol], dist[symbol])
        writer.bits(value, extra)
    if end:
        writer.code(litlen_codes[256], litlen[256])


def fixed_block(writer, tokens, final):
    writer.bits(final, 1)
    writer.bits(1, 2)
    write_tokens(writer, tokens, FIXED_LITLEN, FIXED_DIST)


def frequencies(tokens):
    litlen = [0] * 286
    dist = [0] * 30
    for token in tokens:
        if isinstance(token, int):
            litlen[token] += 1
        else:
            litlen[length_symbol(token[0])[0]] += 1
            dist[distance_symbol(token[1])[0]] += 1
    litlen[256] += 1
    return litlen, dist


def run_length(lengths):
    """Code-length symbols as (symbol, extra bits, extra value)."""
    symbols = []
    index = 0
    while index < len(lengths):
        value = lengths[index]
        run = 1
        while index + run < len(lengths) and lengths[index + run] == value:
            run += 1
        if value == 0 and run >= 3:
            take = min(run, 138)
            if take >= 11:
                symbols.append((18, 7, take - 11))
            else:
                symbols.append((17, 3, take - 3))
            index += take
            continue
        if value != 0 and run >= 4:
            symbols.append((value, 0, 0))
            take = min(run - 1, 6)
            symbols.append((16, 2, take - 3))
            index += 1 + take
            continue
        symbols.append((value, 0, 0))
        index += 1
    return symbols


def dynamic_header(writer, litlen, dist, final, symbols=None, hclen=None, length_lengths=None):
    """Write a dynamic block header; the lists are written as given, however bad."""
    hlit = len(litlen)
    hdist = len(dist)
    if symbols is None:
        symbols = run_length(list(litlen) + list(dist))
    if length_lengths is None:
        counts = [0] * 19
        for symbol, _, _ in symbols:
            counts[symbol] += 1
        length_lengths = limited_lengths(counts, 7)
        if sum(1 for length in length_lengths if length) == 1:
            used = length_lengths.index(1)
            length_lengths[0 if used else 1] = 1
    if hclen is None:
        hclen = 19
        while hclen > 4 and length_lengths[CODE_LENGTH_ORDER[hclen - 1]] == 0:
            hclen -= 1
    writer.bits(final, 1)
    writer.bits(2, 2)
    writer.bits(hlit - 257, 5)
    writer.bits(hdist - 1, 5)
    writer.bits(hclen - 4, 4)
    for index in range(hclen):
        writer.bits(length_lengths[CODE_LENGTH_ORDER[index]], 3)
    length_codes = canonical(length_lengths)
    for symbol, extra, value in symbols:
        writer.code(length_codes[symbol], length_lengths[symbol])
        writer.bits(value, extra)


def trimmed(lengths, minimum):
    count = len(lengths)
    while count > minimum and lengths[count - 1] == 0:
        count -= 1
    return list(lengths[:count])


def dynamic_block(writer, tokens, final, litlen=None, dist=None):
    """Dynamic block for `tokens`; code lengths are computed unless given (full lists)."""
    litlen_frequency, dist_frequency = frequencies(tokens)
    if litlen is None:
        litlen = limited_lengths(litlen_frequency, MAX_BITS)
    if dist is None:
        dist = limited_lengths(dist_frequency, MAX_BITS)
    dynamic_header(writer, trimmed(litlen, 257), trimmed(dist, 1), final)
    write_tokens(writer, tokens, list(litlen) + [0] * (288 - len(litlen)),
                 list(dist) + [0] * (32 - len(dist)))


# WRAPPERS

def zlib_wrap(stream, data, header=b"\x78\x9c"):
    return header + stream + struct.pack(">I", zlib.adler32(data))


def gzip_header(extra=None, name=None, comment=None, header_crc=False, text=False, mtime=0):
    flags = (1 if text else 0) | (2 if header_crc else 0)
    flags |= (4 if extra is not None else 0) | (8 if name is not None else 0)
    flags |= 16 if comment is not None else 0
    header = bytearray(b"\x1f\x8b\x08") + bytes([flags]) + struct.pack("<I", mtime) + b"\x00\x03"
    if extra is not None:
        header += struct.pack("<H", len(extra)) + extra
    if name is not None:
        header += name + b"\x00"
    if comment is not None:
        header += comment + b"\x00"
    if header_crc:
        header += struct.pack("<H", zlib.crc32(bytes(header)) & 0xFFFF)
    return bytes(header)


def gzip_wrap(stream, data, header=None):
    if header is None:
        header = gzip_header()
    return header + stream + struct.pack("<II", zlib.crc32(data), len(data) & 0xFFFFFFFF)


def zlib_compress(data, level, fmt):
    bits = {0: -15, 1: 15, 2: 31}[fmt]
    compressor = zlib.compressobj(level, zlib.DEFLATED, bits)
    return compressor.compress(data) + compressor.flush()
