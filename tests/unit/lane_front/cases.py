import json
import random
import struct
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import deflate as encode  # noqa: E402
from model import inflate  # noqa: E402
from model import stream  # noqa: E402
from model.codes import deepest_set  # noqa: E402

WORDS = ("the of and to in is that for it as was with be by on not he this are or his from at "
         "which but have an they you were her she there been one all we their has would when if "
         "so no more out do said what up its about into than them can only other new some could "
         "time these two may then first any my now such like our over man me even most made after "
         "also did many before must through back years where much your way well down should because "
         "each just those people how too little state good very make world still own see men work "
         "long get here between both life being under never day same another know while last might "
         "us great old year off come since against go came right used take three").split()
MARKUP = ["<p>", "</p>", "<div class=\"item\">", "</div>", "<a href=\"/index.html\">", "</a>",
          "{\"id\": ", ", \"name\": \"", "\"}", "\r\n", "\n\n"]


def text(size, seed):
    rng = random.Random(seed)
    parts = []
    length = 0
    while length < size:
        if rng.random() < 0.08:
            piece = rng.choice(MARKUP)
        elif rng.random() < 0.05:
            piece = str(rng.randrange(100000)) + " "
        else:
            word = rng.choice(WORDS)
            if rng.random() < 0.1:
                word = word.capitalize()
            piece = word + rng.choice([" ", " ", " ", " ", ", ", ". "])
        parts.append(piece)
        length += len(piece)
    return "".join(parts).encode()[:size]


def skewed(size, seed, ratio=0.75):
    """Bytes with geometric symbol frequencies, which give long literal codes."""
    rng = random.Random(seed)
    order = list(range(256))
    rng.shuffle(order)
    weights = [ratio ** rank for rank in range(256)]
    return bytes(rng.choices(order, weights, k=size))


def wrap(deflated, data, fmt):
    if fmt == 1:
        return encode.zlib_wrap(deflated, data)
    if fmt == 2:
        return encode.gzip_wrap(deflated, data)
    return deflated


# CODE SETS

def lengths_from_counts(counts, symbols, rng, keep=()):
    """Spread a count per code length over `symbols` symbols; symbols in `keep` get codes."""
    lengths = []
    for length, number in enumerate(counts):
        lengths += [length] * number
    lengths.sort()
    used = list(keep) + [symbol for symbol in range(symbols) if symbol not in keep]
    head = used[:len(keep)]
    tail = used[len(keep):]
    rng.shuffle(tail)
    order = head + tail
    result = [0] * symbols
    for index, length in enumerate(lengths):
        result[order[index]] = length
    return result


def random_tokens(litlen, dist, count, rng):
    """Tokens that use only coded symbols: literals and matches within the bytes produced."""
    literals = [symbol for symbol in range(256) if litlen[symbol]]
    length_symbols = [symbol for symbol in range(257, 286) if litlen[symbol]]
    distance_symbols = [symbol for symbol in range(30) if dist[symbol]]
    tokens = []
    produced = 0
    for _ in range(count):
        if produced > 0 and length_symbols and distance_symbols and rng.random() < 0.4:
            symbol = rng.choice(length_symbols)
            index = symbol - 257
            base = inflate.LENGTH_BASE[index]
            extra = inflate.LENGTH_EXTRA[index]
            length = base + rng.randrange(1 << extra) if index != 28 else 258
            choices = [value for value in distance_symbols if inflate.DIST_BASE[value] <= produced]
            if choices:
                value = rng.choice(choices)
                low = inflate.DIST_BASE[value]
                high = min(low + (1 << inflate.DIST_EXTRA[value]) - 1, produced)
                tokens.append((length, rng.randint(low, high)))
                produced += length
                continue
        if literals:
            tokens.append(rng.choice(literals))
            produced += 1
    return tokens


def deepest_block(seed, final=1):
    rng = random.Random(seed)
    _, litlen_counts = deepest_set(286, 9)
    _, dist_counts = deepest_set(30, 9)
    litlen = lengths_from_counts(litlen_counts, 286, rng, keep=(256, 257, 65, 66, 67))
    dist = lengths_from_counts(dist_counts, 30, rng, keep=(0, 1, 2))
    tokens = random_tokens(litlen, dist, 3000, rng)
    writer = encode.BitWriter()
    encode.dynamic_block(writer, tokens, final, litlen=litlen, dist=dist)
    return writer, encode.expand(tokens)


def custom_block(litlen, dist, tokens, final=1, writer=None):
    writer = writer or encode.BitWriter()
    encode.dynamic_block(writer, tokens, final, litlen=litlen + [0] * (286 - len(litlen)),
                         dist=dist + [0] * (30 - len(dist)))
    return writer


def header_only(litlen, dist, final=1, symbols=None, hclen=None, length_lengths=None, tail=b"\x00" * 8):
    writer = encode.BitWriter()
    encode.dynamic_header(writer, litlen, dist, final, symbols=symbols, hclen=hclen,
                          length_lengths=length_lengths)
    return writer.bytes() + tail


def fixed_symbols(symbols, final=1):
    """A fixed block from raw (symbol, extra value, extra bits) codes, distances as ('d', ...)."""
    litlen_codes = encode.canonical(inflate.FIXED_LITLEN)
    writer = encode.BitWriter()
    writer.bits(final, 1)
    writer.bits(1, 2)
    for kind, symbol, value, bits in symbols:
        if kind == "l":
            writer.code(litlen_codes[symbol], inflate.FIXED_LITLEN[symbol])
        else:
            writer.code(symbol, 5)
        writer.bits(value, bits)
    return writer.bytes()


def zlib_header_bytes(cmf, flg_bits):
    for check in range(32):
        flg = (flg_bits & 0xE0) | check
        if (cmf * 256 + flg) % 31 == 0:
            return bytes([cmf, flg])
    raise ValueError


# GZIP MEMBERS
# Members are made with zlib and checked with zlib, member by member, so these cases do not depend on
# how the reference model treats bodies of several members.

def gzip_member(data, level=6, flags=0, extra=b"", name=b"", comment=b"", crc=None, size=None):
    header = bytes([0x1F, 0x8B, 8, flags, 0, 0, 0, 0, 0, 255])
    if flags & 0x04:
        header += struct.pack("<H", len(extra)) + extra
    if flags & 0x08:
        header += name + b"\x00"
    if flags & 0x10:
        header += comment + b"\x00"
    if flags & 0x02:
        header += struct.pack("<H", zlib.crc32(header) & 0xFFFF)
    compressor = zlib.compressobj(level, zlib.DEFLATED, -15)
    deflated = compressor.compress(data) + compressor.flush()
    crc = zlib.crc32(data) if crc is None else crc
    size = len(data) & 0xFFFFFFFF if size is None else size
    return header + deflated + struct.pack("<II", crc, size)


def inflate_prefix(data):
    """Bytes that zlib produces from a raw Deflate stream before it fails, fed one byte at a time."""
    decompressor = zlib.decompressobj(-15)
    out = bytearray()
    for position in range(len(data)):
        try:
            out += decompressor.decompress(data[position:position + 1])
        except zlib.error as error:
            return out, str(error)
        if decompressor.eof:
            break
    return out, None


def gzip_expect(data):
    """Decoder result of a gzip body from zlib, or None when Deflate data fails other than by a copy
    from before its member, which the reference model then decides."""
    result = {"stop": 0, "code": 0, "out": bytearray(), "ends": [], "complete": True}

    def stop(code, complete=True):
        result["stop"] = code
        result["code"] = result["code"] or code
        result["complete"] = complete
        return result

    position = 0
    while True:
        if len(data) - position < 10:
            return stop(8)
        flags = data[position + 3]
        if data[position:position + 3] != b"\x1f\x8b\x08" or flags & 0xE0:
            return stop(6)
        start = position + 10
        if flags & 0x04:
            if start + 2 > len(data):
                return stop(8)
            start += 2 + struct.unpack("<H", data[start:start + 2])[0]
            if start > len(data):
                return stop(8)
        for mask in (0x08, 0x10):
            if flags & mask:
                end = data.find(b"\x00", start)
                if end < 0:
                    return stop(8)
                start = end + 1
        if flags & 0x02:
            start += 2
            if start > len(data):
                return stop(8)
        decompressor = zlib.decompressobj(-15)
        try:
            member = decompressor.decompress(data[start:])
        except zlib.error:
            member, reason = inflate_prefix(data[start:])
            if reason is None or "too far back" not in reason:
                return None
            result["out"] += member
            return stop(5, False)
        result["out"] += member
        if not decompressor.eof:
            return stop(8, False)
        end = len(data) - len(decompressor.unused_data)
        if len(data) - end < 8:
            return stop(8)
        crc, size = struct.unpack("<II", data[end:end + 8])
        if crc != zlib.crc32(member) or size != len(member) & 0xFFFFFFFF:
            result["code"] = result["code"] or 7
        position = end + 8
        result["ends"].append([crc, size, int(position < len(data))])
        if position == len(data):
            return result


def member_cases(seed, add):
    rng = random.Random(seed + 700)
    one = text(3000, seed + 701)
    two = text(777, seed + 702)
    three = skewed(1501, seed + 703)
    first = gzip_member(one, 6)
    second = gzip_member(two, 9)
    add("members-two", first + second, 2)
    add("members-three", first + gzip_member(three, 1) + gzip_member(two, 6, flags=0x01), 2)
    add("members-odd-even", gzip_member(b"abc", 6) + gzip_member(b"defg", 6) + gzip_member(b"h", 6), 2)
    add("members-empty", gzip_member(b"", 6) + gzip_member(b"", 9) + gzip_member(two, 6) + gzip_member(b"", 1), 2)
    add("members-stored", gzip_member(one[:600], 0) + gzip_member(one[:9], 0), 2)
    add("members-fields", first + gzip_member(two, 6, flags=0x1E, extra=b"xy" * 150, name=b"second.txt",
                                              comment=b"member with every optional field"), 2)
    add("members-many", b"".join(gzip_member(text(rng.randint(0, 90), seed + 710 + index), 6)
                                 for index in range(12)), 2)
    bad_crc = gzip_member(one, 6, crc=zlib.crc32(one) ^ 0x10)
    bad_size = gzip_member(two, 6, size=len(two) + 1)
    add("members-crc-bad-first", bad_crc + second, 2)
    add("members-size-bad-middle", first + bad_size + second, 2)
    add("members-crc-bad-then-header", bad_crc + b"\x1f\x8b\x07" + b"\x00" * 20, 2)
    add("members-crc-bad-then-cut", bad_crc + second[:len(second) // 2], 2)
    add("members-garbage", first + b"more bytes after the member", 2)
    add("members-garbage-byte", first + b"\x00", 2)
    add("members-garbage-nine", first + second[:9], 2)
    add("members-header-cut", first + second[:4], 2)
    add("members-trailer-cut", first + second[:-3], 2)
    add("members-fields-cut", first + gzip_member(two, 6, flags=0x08, name=b"name")[:14], 2)
    # A copy that reaches one byte before the second member's first byte
    reach = fixed_symbols([("l", 97, 0, 0), ("l", 257, 0, 0), ("d", 1, 0, 0), ("l", 256, 0, 0)])
    add("members-copy-before", first + bytes([0x1F, 0x8B, 8, 0, 0, 0, 0, 0, 0, 255]) + reach
        + struct.pack("<II", 0, 4), 2)
    add("members-copy-within", first + bytes([0x1F, 0x8B, 8, 0, 0, 0, 0, 0, 0, 255])
        + fixed_symbols([("l", 97, 0, 0), ("l", 98, 0, 0), ("l", 257, 0, 0), ("d", 1, 0, 0), ("l", 256, 0, 0)])
        + struct.pack("<II", zlib.crc32(b"ababa"), 5), 2)


# CASES

def build_cases(seed):
    rng = random.Random(seed)
    cases = []

    def add(name, data, fmt):
        cases.append((name, bytes(data), fmt))

    # Library streams
    for fmt in (0, 1, 2):
        for level in (1, 6, 9):
            for size in (0, 1, 57, 3000, 24000):
                data = text(size, seed + size + level)
                add("zlib%d-%s-%d" % (level, stream.FORMAT_NAMES[fmt], size),
                    encode.zlib_compress(data, level, fmt), fmt)
    for size in (0, 9, 70000):
        add("stored-%d" % size, encode.zlib_compress(text(size, seed + 3), 0, 0), 0)
    add("skewed-raw", encode.zlib_compress(skewed(20000, seed), 9, 0), 0)
    add("skewed-gzip", encode.zlib_compress(skewed(5000, seed + 1, 0.9), 6, 2), 2)
    add("binary-zlib", encode.zlib_compress(bytes(rng.randrange(256) for _ in range(5000)), 6, 1), 1)

    # Fixed blocks
    for size in (0, 1, 40, 4000):
        data = text(size, seed + 11 + size)
        writer = encode.BitWriter()
        encode.fixed_block(writer, encode.tokenize(data), 1)
        for fmt in (0, 1, 2):
            add("fixed-%s-%d" % (stream.FORMAT_NAMES[fmt], size), wrap(writer.bytes(), data, fmt), fmt)
    writer = encode.BitWriter()
    encode.fixed_block(writer, [0, 255, 143, 144, (258, 1), (3, 2), 200, (10, 5)], 1)
    add("fixed-edges", writer.bytes(), 0)

    # Mixed blocks
    data = text(9000, seed + 21)
    writer = encode.BitWriter()
    encode.dynamic_block(writer, encode.tokenize(data[:3000]), 0)
    encode.stored_block(writer, data[3000:3100], 0)
    encode.fixed_block(writer, encode.tokenize(data[3100:6000]), 0)
    encode.stored_block(writer, b"", 0)
    encode.dynamic_block(writer, encode.tokenize(data[6000:]), 1)
    for fmt in (0, 1, 2):
        add("mixed-%s" % stream.FORMAT_NAMES[fmt], wrap(writer.bytes(), data, fmt), fmt)

    # Long codes and the deepest legal sets
    for index in range(3):
        writer, data = deepest_block(seed + 100 + index)
        add("deepest-%d" % index, writer.bytes(), 0)
        add("deepest-gzip-%d" % index, wrap(writer.bytes(), data, 2), 2)
    for index, ratio in enumerate((0.6, 0.8, 0.95)):
        data = skewed(6000, seed + 200 + index, ratio)
        add("skewed-%d" % index, encode.zlib_compress(data, 9, 0), 0)

    # Incomplete and single codes
    litlen = encode.limited_lengths([1] * 286, 15)
    tokens = random_tokens(litlen, [1] + [0] * 29, 500, rng)
    add("single-distance", custom_block(litlen, [1], tokens).bytes(), 0)
    tokens = [rng.randrange(256) for _ in range(300)]
    add("empty-distance", custom_block(litlen, [0], tokens).bytes(), 0)
    add("eob-only", custom_block([0] * 256 + [1], [0], []).bytes(), 0)

    # Errors
    add("btype3", b"\x07", 0)
    add("btype3-nonfinal", b"\x06\xff", 0)
    add("stored-nlen", b"\x01\x05\x00\x00\x00hello", 0)
    for hlit, hdist in ((30, 0), (0, 30), (31, 31)):
        writer = encode.BitWriter()
        writer.bits(1, 1)
        writer.bits(2, 2)
        writer.bits(hlit, 5)
        writer.bits(hdist, 5)
        writer.bits(15, 4)
        add("hlit%d-hdist%d" % (hlit + 257, hdist + 1), writer.bytes() + b"\xff" * 12, 0)
    add("clen-incomplete", header_only([8] * 257, [1], length_lengths=[0] * 8 + [1] + [0] * 10), 0)
    add("clen-over", header_only([8] * 257, [1], length_lengths=[1, 1, 1] + [0] * 5 + [1] + [0] * 10), 0)
    add("litlen-over", header_only([1, 1, 1] + [0] * 253 + [1], [1]), 0)
    add("litlen-complete-short", header_only([2, 2, 2] + [0] * 253 + [2], [1]), 0)
    add("litlen-incomplete", header_only([2, 2] + [0] * 254 + [2], [1]), 0)
    add("litlen-single-not-1", header_only([0] * 256 + [2], [1]), 0)
    add("no-eob", header_only([9] * 256 + [0] + [9] * 29 + [0] * 0, [1]), 0)
    complete = encode.limited_lengths([1] * 286, 15)
    add("distance-incomplete", header_only(complete, [2, 2]), 0)
    add("distance-over", header_only(complete, [1, 1, 1]), 0)
    # Six codes of length 1 reach twice the full limit at length 15, which looks complete in 16 bits
    add("distance-over-wrap", header_only(complete, [1] * 6), 0)
    # Sets with an even sum leave zero in the 17-bit first-code registers, as a set with no codes does
    add("distance-over-even", header_only(complete, [1] * 4), 0)
    add("distance-over-even-mixed", header_only(complete, [3, 1, 2, 1, 1, 3]), 0)
    # Sets that are over-subscribed at length 15 only
    deep = [length + 1 for length in range(14)] + [15] + [0] * 241 + [15]
    add("litlen-over-15", header_only(deep[:15] + [15] + deep[16:], [1]), 0)
    add("distance-over-15", header_only(deep, [length + 1 for length in range(14)] + [15, 15, 15]), 0)
    add("repeat-first", header_only([8] * 257, [1], symbols=[(16, 2, 0)] + [(8, 0, 0)] * 255), 0)
    add("repeat-past-end", header_only([8] * 257, [1],
                                       symbols=[(8, 0, 0)] * 250 + [(18, 7, 127)]), 0)
    add("distance-far", fixed_symbols([("l", 65, 0, 0), ("l", 257, 0, 0), ("d", 1, 0, 0), ("l", 256, 0, 0)]), 0)
    add("distance-first", fixed_symbols([("l", 257, 0, 0), ("d", 0, 0, 0), ("l", 256, 0, 0)]), 0)
    add("fixed-286", fixed_symbols([("l", 65, 0, 0), ("l", 286, 0, 0), ("l", 256, 0, 0)]), 0)
    add("fixed-287", fixed_symbols([("l", 287, 0, 0), ("l", 256, 0, 0)]), 0)
    add("fixed-dist30", fixed_symbols([("l", 65, 0, 0), ("l", 257, 0, 0), ("d", 30, 0, 0)]), 0)
    add("fixed-dist31", fixed_symbols([("l", 65, 0, 0), ("l", 258, 0, 0), ("d", 31, 0, 0)]), 0)
    writer = encode.BitWriter()
    encode.dynamic_header(writer, [0] * 256 + [1], [0], 1)
    writer.bits(1, 1)
    add("single-code-invalid", writer.bytes() + b"\x00", 0)
    litlen = complete
    writer = encode.BitWriter()
    encode.dynamic_header(writer, litlen, [1], 1)
    codes = encode.canonical(litlen + [0, 0])
    writer.code(codes[65], litlen[65])
    writer.code(codes[257], litlen[257])
    writer.bits(1, 1)
    add("single-distance-invalid", writer.bytes() + b"\x00" * 4, 0)
    writer = encode.BitWriter()
    encode.dynamic_header(writer, litlen, [0], 1)
    writer.code(codes[65], litlen[65])
    writer.code(codes[258], litlen[258])
    add("empty-distance-used", writer.bytes() + b"\x00" * 4, 0)

    # Wrapper headers
    add("zlib-cm7", b"\x77\x01" + b"\x03\x00" + b"\x00\x00\x00\x01", 1)
    add("zlib-cinfo8", zlib_header_bytes(0x88, 0) + b"\x03\x00\x00\x00\x00\x01", 1)
    add("zlib-fcheck", b"\x78\x9d\x03\x00\x00\x00\x00\x01", 1)
    add("zlib-fdict", zlib_header_bytes(0x78, 0x20) + b"\x00\x00\x00\x01\x03\x00\x00\x00\x00\x01", 1)
    add("zlib-cinfo7-level1", zlib_header_bytes(0x78, 0x00) + b"\x03\x00\x00\x00\x00\x01", 1)
    good_gzip = encode.zlib_compress(b"hello", 6, 2)
    add("gzip-id", b"\x1f\x8c" + good_gzip[2:], 2)
    add("gzip-cm", good_gzip[:2] + b"\x07" + good_gzip[3:], 2)
    add("gzip-flg", good_gzip[:3] + b"\x20" + good_gzip[4:], 2)
    add("gzip-short-bad-id", b"\x00\x01\x02", 2)
    data = text(700, seed + 31)
    deflated = encode.zlib_compress(data, 6, 0)
    for extra, name, comment, crc in ((b"ab", None, None, False), (b"", b"a.txt", None, False),
                                      (None, b"", b"note", True), (b"x" * 300, b"name", b"c", True),
                                      (None, None, None, True)):
        header = encode.gzip_header(extra=extra, name=name, comment=comment, header_crc=crc, text=True)
        add("gzip-fields-%d" % len(header), encode.gzip_wrap(deflated, data, header), 2)

    # Trailers, truncation, data after the end, format
    add("zlib-adler-bad", encode.zlib_compress(data, 6, 1)[:-1] + b"\x00", 1)
    body = encode.zlib_compress(data, 6, 2)
    add("gzip-crc-bad", body[:-8] + bytes([body[-8] ^ 1]) + body[-7:], 2)
    add("gzip-isize-bad", body[:-1] + bytes([body[-1] ^ 1]), 2)
    add("gzip-crc-bad-then-data", body[:-8] + bytes([body[-8] ^ 1]) + body[-7:] + b"x", 2)
    for fmt in (0, 1, 2):
        full = encode.zlib_compress(data, 6, fmt)
        for cut in sorted({1, 2, 5, 11, len(full) // 2, len(full) - 9, len(full) - 5, len(full) - 1}):
            if 0 < cut < len(full):
                add("cut-%s-%d" % (stream.FORMAT_NAMES[fmt], cut), full[:cut], fmt)
        add("after-%s" % stream.FORMAT_NAMES[fmt], full + b"\x00", fmt)
        add("after-%s-many" % stream.FORMAT_NAMES[fmt], full + b"more bytes after the end", fmt)
        add("empty-%s" % stream.FORMAT_NAMES[fmt], b"", fmt)
    add("format3", b"\x03\x00", 3)
    add("format3-empty", b"", 3)
    add("stored-empty", b"\x01\x00\x00\xff\xff", 0)
    add("fixed-empty", b"\x03\x00", 0)
    add("one-byte-01", b"\x01", 0)
    add("one-byte-03", b"\x03", 0)
    stored = encode.zlib_compress(text(100, seed + 41), 0, 0)
    for cut in (3, 5, 6, 50, len(stored) - 1):
        add("cut-stored-%d" % cut, stored[:cut], 0)

    # Random corruption
    sources = [encode.zlib_compress(text(2000, seed + 50 + index), level, fmt)
               for index, (level, fmt) in enumerate(((1, 0), (6, 1), (9, 2), (6, 0)))]
    writer = encode.BitWriter()
    encode.fixed_block(writer, encode.tokenize(text(1500, seed + 60)), 1)
    sources.append(writer.bytes())
    formats = [0, 1, 2, 0, 0]
    for index in range(60):
        pick = index % len(sources)
        body = bytearray(sources[pick])
        for _ in range(rng.randint(1, 3)):
            position = rng.randrange(len(body))
            body[position] ^= 1 << rng.randrange(8)
        add("corrupt-%d" % index, body, formats[pick])

    member_cases(seed, add)
    return cases


# LINK WORDS

def words_of(data, fmt, tag, rng):
    beats = []
    position = 0
    while True:
        size = 0 if rng.random() < 0.06 else rng.randint(1, 16)
        size = min(size, len(data) - position)
        beats.append(data[position:position + size])
        position += size
        if position >= len(data) and (rng.random() < 0.8 or len(beats) > 1 or not data):
            break
    words = []
    for beat in beats:
        pieces = [beat[offset:offset + 4] for offset in range(0, len(beat), 4)] or [b""]
        for piece in pieces:
            value = int.from_bytes(piece + bytes(rng.randrange(256) for _ in range(4 - len(piece))), "little")
            words.append([value, (1 << len(piece)) - 1, 0, 0])
    words[0][2] = 1
    words[-1][3] = 1
    return ["%08x %x %x %x %x %02x" % (value, keep, first, last, fmt, tag) for value, keep, first, last in words]


def header_terms(block):
    """Terms of the block-header cost formula of a dynamic block."""
    if block["kind"] != 2 or "litlen" not in block:
        return None
    lengths = list(block["litlen"][:block["hlit"]]) + list(block["dist"][:block["hdist"]])
    distance = block["dist"]
    short = [length for length in distance if 0 < length <= 9]
    return {"hclen": block["hclen"], "symbols": block["header_symbols"],
            "words": (block["hlit"] + block["hdist"] + 15) // 16,
            "nonzero": sum(1 for length in lengths if length),
            "walk": sum(max(1, 1 << (7 - length)) if length <= 7 else 1 for length in short),
            "short": sum(1 << (9 - length) for length in short)}


def generate(seed, out, only=None):
    cases = [case for case in build_cases(seed) if only is None or only in case[0]]
    lines = []
    expected = []
    for index, (name, data, fmt) in enumerate(cases):
        tag = index % 256
        lines += words_of(data, fmt, tag, random.Random("%d-%s" % (seed, name)))
        expect = {"name": name, "format": fmt, "tag": tag, "size": len(data)}
        members = gzip_expect(data) if fmt == stream.GZIP else None
        if members is not None:
            expect.update(stop=members["stop"], code=members["code"], reason="from zlib",
                          out=members["out"].hex(), complete=members["complete"], ends=members["ends"],
                          blocks=[], headers=[])
        else:
            body = stream.decode_body(data, fmt)
            copies = []
            for block in body.trace.blocks:
                for event in block["events"]:
                    if event[0] == "copy":
                        copies.append([event[1], event[2]])
            # The decoder ends with END for a trailer mismatch, which the output half reports.
            stop = getattr(body, "stop", 0 if body.code == inflate.TRAILER else body.code)
            expect.update(stop=stop, code=body.code, reason=body.reason, out=body.out.hex(), copies=copies,
                          complete=stop in (0, inflate.HEADER, inflate.AFTER_END, inflate.FORMAT),
                          ends=[[body.checksum, body.size, 0]] if stop == 0 else [],
                          blocks=[block["kind"] for block in body.trace.blocks],
                          headers=[header_terms(block) for block in body.trace.blocks])
        expected.append(expect)
    Path(out, "words.txt").write_text("\n".join(lines) + "\n")
    Path(out, "pairs.txt").unlink(missing_ok=True)
    Path(out, "expected.json").write_text(json.dumps(expected))
    print("cases %d words %d" % (len(cases), len(lines)))


# CHECK

def read_tokens(path):
    bodies = []
    current = None
    sizes = []
    pairs = []
    for line in Path(path).read_text().split("\n"):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "P":
            pairs.append((int(fields[1]), int(fields[2])))
        if fields[0] == "T":
            kind = int(fields[1])
            token = (kind, int(fields[2], 16), int(fields[3], 16), int(fields[4]), int(fields[5]), int(fields[6]),
                     int(fields[7]), int(fields[8]))
            if kind == 0:
                current = {"tokens": [], "stats": None}
                bodies.append(current)
            if current is None:
                current = {"tokens": [], "stats": None, "orphan": True}
                bodies.append(current)
            current["tokens"].append(token)
        elif fields[0] == "S" and current is not None:
            current["stats"] = [int(value) for value in fields[1:]]
        elif fields[0] == "C":
            sizes.append((int(fields[1]), int(fields[2])))
    for body, size in zip(bodies, sizes):
        body["counts"] = size
    return bodies, pairs


def check_body(expect, got):
    tokens = got["tokens"]
    if not tokens or tokens[0][0] != 0:
        return "no BEGIN"
    begin = tokens[0]
    if begin[1] & 0xFF != expect["tag"] or (begin[1] >> 8) & 3 != expect["format"]:
        return "BEGIN %03x" % begin[1]
    out = bytearray()
    copies = []
    ends = []
    member = 0
    seen_in = 0
    for kind, data, aux, count, length, distance, in_bytes, out_bytes in tokens[1:]:
        if kind == 1:
            if not 1 <= count <= 4:
                return "LIT count %d" % count
            out += data.to_bytes(4, "little")[:count]
        elif kind == 2:
            if not (3 <= length <= 258 and 1 <= distance <= 32768) or distance > len(out) - member:
                return "COPY %d %d at %d of its member" % (length, distance, len(out) - member)
            for _ in range(length):
                out.append(out[-distance])
            copies.append([length, distance])
        elif kind == 3:
            ends.append([data, aux, count & 1])
            member = len(out)
        elif kind != 4:
            return "token kind %d inside the body" % kind
        if out_bytes != len(out) or in_bytes < seen_in or in_bytes > expect["size"]:
            return "byte counts %d %d after %d bytes" % (in_bytes, out_bytes, len(out))
        seen_in = in_bytes
    last = tokens[-1]
    if any(token[0] == 4 or (token[0] == 3 and not token[3] & 1) for token in tokens[1:-1]):
        return "END or ERROR inside the body"
    model_out = bytes.fromhex(expect["out"])
    stop = expect["stop"]
    if stop == 0:
        if last[0] != 3 or last[3] & 1:
            return "ERROR %d where the body ends without an error" % last[1]
        if ends != expect["ends"]:
            return "END values %s, expected %s" % (ends, expect["ends"])
    else:
        if last[0] != 4:
            return "END where the body stops with code %d (%s)" % (stop, expect["reason"])
        if last[1] != stop:
            return "code %d, expected %d (%s)" % (last[1], stop, expect["reason"])
        if ends != expect["ends"][:len(ends)]:
            return "END values %s, expected %s" % (ends, expect["ends"])
    if expect["complete"]:
        if bytes(out) != model_out:
            return "output differs (%d bytes, expected %d)" % (len(out), len(model_out))
    elif not model_out.startswith(bytes(out)):
        return "output is not a prefix of the expected one"
    if "copies" in expect and copies != expect["copies"][:len(copies)]:
        return "copies differ"
    if "copies" in expect and expect["complete"] and copies != expect["copies"]:
        return "copies differ"
    counts = got.get("counts")
    if counts is None or counts[1] != len(out):
        return "final OUT_BYTES %s, %d bytes" % (counts, len(out))
    if stop == 0 and counts[0] != expect["size"]:
        return "final IN_BYTES %d, body %d" % (counts[0], expect["size"])
    if counts[0] > expect["size"] or counts[0] < seen_in:
        return "final IN_BYTES %d" % counts[0]
    return None


def check(out, report_rate=False):
    expected = json.loads(Path(out, "expected.json").read_text())
    bodies, pairs = read_tokens(Path(out, "tokens.txt"))
    failures = 0
    rates = []
    for index, expect in enumerate(expected):
        if index >= len(bodies):
            print("FAIL %s: no tokens" % expect["name"])
            failures += 1
            continue
        reason = check_body(expect, bodies[index])
        stats = bodies[index]["stats"]
        if reason is not None:
            print("FAIL %s: %s" % (expect["name"], reason))
            failures += 1
        elif stats:
            rates.append((expect["name"], len(bytes.fromhex(expect["out"])), stats, expect["blocks"]))
    if len(bodies) > len(expected):
        print("FAIL %d extra bodies" % (len(bodies) - len(expected)))
        failures += 1

    # The pairs of IN_BYTES and OUT_BYTES must come in the same order at every input and token timing.
    # The first run of a seed writes them, and the others compare.
    reference = Path(out, "pairs.txt")
    text_pairs = "".join("%d %d\n" % pair for pair in pairs)
    if not reference.exists():
        reference.write_text(text_pairs)
        print("pairs %d written" % len(pairs))
    else:
        first = [tuple(int(value) for value in line.split()) for line in reference.read_text().split("\n") if line]
        if first != pairs:
            at = next((index for index, (one, two) in enumerate(zip(first, pairs)) if one != two),
                      min(len(first), len(pairs)))
            print("FAIL byte count pairs differ from the first timing at pair %d of %d: %s, first run %s"
                  % (at, len(first), pairs[at] if at < len(pairs) else None, first[at] if at < len(first) else None))
            failures += 1
        else:
            print("pairs %d equal to the first timing" % len(pairs))
    if report_rate:
        for name, size, stats, blocks in rates:
            if size >= 3000:
                cycles, header, block_count, steps = stats
                print("RATE %-24s bytes %6d cycles %6d header %5d blocks %2d steps %6d bytes/cycle %.2f"
                      % (name, size, cycles, header, block_count, steps, size / max(cycles - header, 1)))
    print("%s %d of %d bodies" % ("PASS" if failures == 0 else "FAIL", len(expected) - failures, len(expected)))
    return failures


if __name__ == "__main__":
    command, folder = sys.argv[1], sys.argv[2]
    if command == "generate":
        generate(int(sys.argv[3]) if len(sys.argv) > 3 else 1, folder, sys.argv[4] if len(sys.argv) > 4 else None)
    else:
        sys.exit(1 if check(folder, report_rate=len(sys.argv) > 3) else 0)
