import argparse
import os
import random
import struct
import sys
import zlib

from model import deflate as enc
from model.automaton import Automaton, RuleError, load_writes
from model.budget import header_cycles
from model.codes import deepest_set, second_level_entries
from model.dse_model import Beat, DseModel, expect_lines
from model.inflate import CODE_LENGTH_ORDER
from model.rules import REFUSED_SETS, RULE_SETS
from model.stream import FORMAT_NAMES, GZIP, INVALID, RAW, ZLIB
from model.vectors import (EXPECT_DIGITS, INGRESS_DIGITS, TABLE_DIGITS, TOKEN_DIGITS, expect_line,
                           ingress_line, table_line, token_line, write_lines)
from tests.cases.textgen import TextGenerator

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/cases/generate.py"


class Case:
    def __init__(self, name, fmt, data, zlib_note="same", sizes=None):
        self.name = name
        self.format = fmt
        self.data = bytes(data)
        self.zlib_note = zlib_note
        self.sizes = sizes
        self.expected_code = None

    def expect(self, code):
        self.expected_code = code
        return self


def dynamic_stream(tokens, final=1):
    writer = enc.BitWriter()
    enc.dynamic_block(writer, tokens, final)
    return writer.bytes()


def fixed_stream(tokens, final=1):
    writer = enc.BitWriter()
    enc.fixed_block(writer, tokens, final)
    return writer.bytes()


def zlib_header(cmf=0x78, level=2, dictionary=False, check=True):
    flg = level << 6 | (0x20 if dictionary else 0)
    flg |= (31 - (cmf * 256 + flg) % 31) % 31
    return bytes([cmf, flg if check else flg ^ 1])


def gzip_member(text, level=6, header=None):
    return enc.gzip_wrap(enc.zlib_compress(text, level, RAW), text, header)


# A gzip member header as gzip -9 writes it (XFL 2, OS 3), for the members with no data. RFC 1952 allows
# a member whose Deflate stream holds only an empty final block (03 00, CRC-32 0, ISIZE 0).
SMALL_MEMBER_HEADER = bytes.fromhex("1f8b0800000000000203")


def small_members(*texts):
    """gzip members of the given texts, one after the other, empty ones included."""
    return b"".join(gzip_member(text, 6, SMALL_MEMBER_HEADER) for text in texts)


def empty_member_body():
    """Members of 1, 0 and 2 bytes ("A", none, "BC"), 63 bytes; each member is checked against its
    bytes as written out by hand."""
    data = small_members(b"A", b"", b"BC")
    wanted = bytes.fromhex("1f8b0800000000000203" "7304008b9ed9d3" "01000000"
                           "1f8b0800000000000203" "0300" "00000000" "00000000"
                           "1f8b0800000000000203" "73720600" "522f436c" "02000000")
    if data != wanted:
        raise SystemExit("the members of 1, 0 and 2 bytes are not the bytes written out: %s" % data.hex())
    return data


# HAND-BUILT DEFLATE
# The member whose first copy reaches back is packed here without the model's encoder.

class HandBits:
    def __init__(self):
        self.value = 0
        self.count = 0

    def put(self, value, count):
        self.value |= value << self.count
        self.count += count

    def huffman(self, code, length):
        for shift in range(length - 1, -1, -1):
            self.put(code >> shift & 1, 1)

    def bytes(self):
        return self.value.to_bytes((self.count + 7) // 8, "little")


def fixed_code(symbol):
    if symbol < 144:
        return 0x30 + symbol, 8
    if symbol < 256:
        return 0x190 + symbol - 144, 9
    if symbol < 280:
        return symbol - 256, 7
    return 0xC0 + symbol - 280, 8


def reach_back_block(literal):
    """Final fixed block: one literal, a copy of 10 bytes at distance 100, end-of-block."""
    bits = HandBits()
    bits.put(1, 1)
    bits.put(1, 2)                         # fixed codes
    bits.huffman(*fixed_code(literal))
    bits.huffman(*fixed_code(264))         # length 10
    bits.huffman(13, 5)                    # distances 97 to 128
    bits.put(100 - 97, 5)
    bits.huffman(*fixed_code(256))
    return bits.bytes()


def reach_back_member(history, literal):
    """gzip member whose copy is legal only with `history` in front of it."""
    block = reach_back_block(literal)
    whole = bytearray(history) + bytes([literal])
    for _ in range(10):
        whole.append(whole[-100])
    output = bytes(whole[len(history):])

    # the block must decode to `output` once the history is given
    decoder = zlib.decompressobj(-15, zdict=bytes(history[-32768:]))
    if decoder.decompress(block) + decoder.flush() != output or not decoder.eof:
        raise SystemExit("hand-built block does not decode as intended")
    return enc.gzip_header() + block + struct.pack("<II", zlib.crc32(output), len(output))


# WORKLOAD

def workload_cases():
    cases = []
    plan = [("html", RAW, 11), ("json", ZLIB, 12), ("headers", GZIP, 13), ("mixed", ZLIB, 14)]
    for kind, fmt, seed in plan:
        generator = TextGenerator(seed, plant_rate=0.1)
        text = generator.plant_all(generator.text(kind, 16400))
        cases.append(Case("workload-%s" % kind, fmt, enc.zlib_compress(text, 6, fmt)))
    return cases


# BLOCKS

def deepest_block(rng):
    """Dynamic block on the code sets with the most second-level entries; every long code is used."""
    _, litlen_count = deepest_set(286, 9)
    _, dist_count = deepest_set(30, 9)
    litlen_lengths = sorted(length for length, count in enumerate(litlen_count) for _ in range(count))
    dist_lengths = sorted(length for length, count in enumerate(dist_count) for _ in range(count))

    # short distance codes go to the far distances, which the block never uses
    dist = [0] * 30
    long_codes = [length for length in dist_lengths if length > 9]
    short_codes = [length for length in dist_lengths if length <= 9]
    for symbol, length in enumerate(long_codes + short_codes):
        dist[symbol] = length
    used_dist = len(long_codes)

    symbols = list(range(286))
    rng.shuffle(symbols)
    litlen = [0] * 286
    for symbol, length in zip(symbols, litlen_lengths):
        litlen[symbol] = length

    text = TextGenerator(21).text("html", 2200)[:2200]
    tokens = list(text) + list(range(256))
    history = len(tokens)
    for index in range(58):
        symbol = 257 + index % 29
        base = enc.LENGTH_BASE[symbol - 257]
        extra = enc.LENGTH_EXTRA[symbol - 257]
        length = base + rng.randrange(1 << extra) if symbol != 285 else 258
        dist_symbol = index % used_dist
        distance = enc.DIST_BASE[dist_symbol] + rng.randrange(1 << enc.DIST_EXTRA[dist_symbol])
        tokens.append((length, min(distance, history)))
        history += length
    writer = enc.BitWriter()
    enc.dynamic_header(writer, litlen, dist, 1)
    enc.write_tokens(writer, tokens, litlen + [0, 0], dist + [0, 0])
    stream = writer.bytes()
    lit_entries = second_level_entries(litlen, 9)
    dist_entries = second_level_entries(dist, 9)
    return stream, enc.expand(tokens), lit_entries, dist_entries


def copies_tokens():
    tokens = [ord("a")]
    tokens += [(258, 1)] * 6
    tokens += list(b"xyz") + [(258, 3), (3, 3), (4, 2), (5, 1)]
    tokens += list(b"0123456789abcdef") + [(258, 16), (258, 17), (3, 258), (10, 100), (258, 200)]
    return tokens


def far_tokens():
    text = TextGenerator(22).text("mixed", 33000)[:32800]
    tokens = enc.tokenize(text)
    tokens += [(258, 32768), (3, 32768), (100, 32768), (258, 32768), (258, 32767), (17, 32766)]
    return tokens


def multi_block_stream():
    generator = TextGenerator(23)
    parts = [generator.text("html", 900)[:900], generator.text("json", 900)[:900],
             generator.text("headers", 900)[:900], generator.text("html", 700)[:700],
             generator.text("json", 800)[:800]]
    writer = enc.BitWriter()
    enc.stored_block(writer, parts[0], 0)
    enc.fixed_block(writer, tokenize_after(parts[0], parts[1]), 0)
    enc.stored_block(writer, b"", 0)
    whole = parts[0] + parts[1] + parts[2]
    tokens = tokenize_after(parts[0] + parts[1], parts[2])
    enc.dynamic_block(writer, tokens, 0)
    tokens = tokenize_after(whole, parts[3])
    enc.dynamic_block(writer, tokens, 0)
    whole += parts[3]
    enc.stored_block(writer, parts[4][:300], 0)
    whole += parts[4][:300]
    enc.fixed_block(writer, tokenize_after(whole, parts[4][300:]), 1)
    whole += parts[4][300:]
    return writer.bytes(), whole


def tokenize_after(history, text):
    """Tokens for `text` that may copy from `history`."""
    whole = history + text
    tokens = enc.tokenize(whole)
    position = 0
    for index, token in enumerate(tokens):
        end = position + (1 if isinstance(token, int) else token[0])
        if end > len(history):
            if position == len(history):
                return tokens[index:]
            # a match straddles the boundary, so its tail goes out as literals
            return list(whole[len(history):end]) + tokens[index + 1:]
        position = end
    return []


def incomplete_sets():
    """Three blocks on the incomplete sets that zlib accepts."""
    # only end-of-block, one code of length 1, no distance codes
    writer = enc.BitWriter()
    litlen = [0] * 257
    litlen[256] = 1
    enc.dynamic_header(writer, litlen, [0], 0)
    writer.code(0, 1)

    # literals with no distance codes
    text = b"no distance codes in this block, literals only. "
    counts = [0] * 286
    for byte in text:
        counts[byte] += 1
    counts[256] = 1
    litlen = enc.limited_lengths(counts, 15)
    enc.dynamic_header(writer, enc.trimmed(litlen, 257), [0], 0)
    enc.write_tokens(writer, list(text), litlen + [0, 0], [0] * 32)

    # one distance code of length 1
    tokens = list(b"abcabc") + [(20, 3), (9, 3)]
    counts, _ = enc.frequencies(tokens)
    litlen = enc.limited_lengths(counts, 15)
    dist = [0, 0, 1]
    enc.dynamic_header(writer, enc.trimmed(litlen, 257), dist, 1)
    enc.write_tokens(writer, tokens, litlen + [0, 0], dist + [0] * 29)
    return writer.bytes(), text + enc.expand(tokens)


def fill(space, count):
    """Code lengths for `count` symbols that use exactly `space` 512ths of the code space."""
    lengths = [9 - bit for bit in range(9, -1, -1) if space >> bit & 1 and bit < 9] or [0]
    lengths = [length for length in lengths if length]
    while len(lengths) < count:
        shortest = min(lengths)
        lengths.remove(shortest)
        lengths += [shortest + 1, shortest + 1]
    return sorted(lengths)


def literalize(tokens, history, refused):
    """Send the matches for which `refused(length, distance)` holds as literals instead."""
    out = bytearray(history)
    result = []
    for token in tokens:
        if isinstance(token, int):
            out.append(token)
            result.append(token)
            continue
        length, distance = token
        start = len(out) - distance
        for offset in range(length):
            out.append(out[start + offset])
        if refused(length, distance):
            result.extend(out[-length:])
        else:
            result.append(token)
    return result


def full_header_stream(text):
    """HLIT 286, HDIST 30 and HCLEN 19 in two blocks; code-length repeats run from the
    literal/length lengths into the distance lengths (lengths of 9 in the first block, zeros
    in the second)."""
    length_lengths = [4] * 13 + [5] * 6
    half = len(text) // 2
    writer = enc.BitWriter()

    litlen = [8] * 226 + [9] * 60
    dist = [9, 9, 9] + fill(509, 27)
    symbols = enc.run_length(litlen + dist)
    enc.dynamic_header(writer, litlen, dist, 0, symbols=symbols, hclen=19, length_lengths=length_lengths)
    enc.write_tokens(writer, enc.tokenize(text[:half]), litlen + [0, 0], dist + [0, 0])

    litlen = [8] * 232 + [9] * 48 + [0] * 6
    dist = [0, 0] + [4] * 4 + [5] * 24
    tokens = literalize(tokenize_after(text[:half], text[half:]), text[:half],
                        lambda length, distance: length >= 115 or distance <= 2)
    symbols = enc.run_length(litlen + dist)
    enc.dynamic_header(writer, litlen, dist, 1, symbols=symbols, hclen=19, length_lengths=length_lengths)
    enc.write_tokens(writer, tokens, litlen + [0, 0], dist + [0, 0])
    return writer.bytes()


def blocks_cases():
    rng = random.Random(31)
    generator = TextGenerator(32)
    cases = []

    for level in (1, 6, 9):
        for fmt in (RAW, ZLIB, GZIP):
            text = generator.text(rng.choice(["html", "json", "headers"]), 700)
            cases.append(Case("zlib-level%d-%s" % (level, FORMAT_NAMES[fmt]), fmt,
                              enc.zlib_compress(text, level, fmt)))

    text = generator.text("json", 1200)
    header = enc.gzip_header(extra=b"AP\x04\x00data", name=b"body.json", comment=b"from the generator",
                             header_crc=True, text=True, mtime=0x5F000000)
    cases.append(Case("gzip-optional-fields", GZIP, enc.gzip_wrap(enc.zlib_compress(text, 6, RAW), text, header)))
    header = bytearray(enc.gzip_header(name=b"x", header_crc=True))
    header[-1] ^= 0x5A
    cases.append(Case("gzip-header-crc-not-checked", GZIP,
                      enc.gzip_wrap(enc.zlib_compress(text[:300], 6, RAW), text[:300], bytes(header)),
                      zlib_note="differs: zlib checks FHCRC, the lane skips it"))
    header = enc.gzip_header(extra=b"", name=b"", comment=b"")
    cases.append(Case("gzip-empty-fields", GZIP, enc.gzip_wrap(enc.zlib_compress(text[:200], 1, RAW),
                                                             text[:200], header)))

    text = generator.text("html", 1500)
    cases.append(Case("fixed-own", RAW, fixed_stream(enc.tokenize(text))))
    compressor = zlib.compressobj(6, zlib.DEFLATED, 15, 8, zlib.Z_FIXED)
    text = generator.text("headers", 1200)
    cases.append(Case("fixed-zlib", ZLIB, compressor.compress(text) + compressor.flush()))

    text = generator.text("json", 900)
    cases.append(Case("stored-zlib-level0", ZLIB, enc.zlib_compress(text, 0, ZLIB)))
    writer = enc.BitWriter()
    enc.stored_block(writer, text[:5], 0)
    enc.stored_block(writer, b"", 0)
    enc.stored_block(writer, text[5:400], 0)
    enc.stored_block(writer, text[400:401], 0)
    enc.stored_block(writer, b"", 1)
    cases.append(Case("stored-several", GZIP, enc.gzip_wrap(writer.bytes(), text[:401], None)))

    stream, output, lit_entries, dist_entries = deepest_block(rng)
    print("deepest code set: %d second-level literal/length entries, %d distance entries "
          "(512 first-level + %d second-level)" % (lit_entries, 512 + dist_entries, dist_entries))
    cases.append(Case("deepest-codes", ZLIB, enc.zlib_wrap(stream, output)))

    tokens = copies_tokens()
    cases.append(Case("copies-short-distance", RAW, dynamic_stream(tokens)))
    cases.append(Case("copies-fixed", GZIP, enc.gzip_wrap(fixed_stream(tokens), enc.expand(tokens))))

    tokens = far_tokens()
    cases.append(Case("distance-32768", ZLIB, enc.zlib_wrap(dynamic_stream(tokens), enc.expand(tokens)),
                      sizes="random"))

    stream, output = multi_block_stream()
    cases.append(Case("multi-block", ZLIB, enc.zlib_wrap(stream, output)))
    cases.append(Case("multi-block-raw", RAW, stream, sizes="random"))

    stream, output = incomplete_sets()
    cases.append(Case("incomplete-sets", GZIP, enc.gzip_wrap(stream, output)))

    text = generator.text("html", 2000)
    cases.append(Case("full-header", RAW, full_header_stream(text), sizes="random"))

    text = generator.text("json", 600)
    cases.append(Case("zlib-window-1k", ZLIB, zlib_header(0x28, 0) + enc.zlib_compress(text, 9, RAW)
                      + struct.pack(">I", zlib.adler32(text))))

    for size in range(100, 116):
        writer = enc.BitWriter()
        enc.fixed_block(writer, enc.tokenize(text[:size]), 1)
        if writer.count:
            writer.bits(0xFF, 8 - writer.count)
            break
    cases.append(Case("padding-bits-set", RAW, writer.bytes()))

    cases.append(Case("beats-random-sizes", ZLIB, enc.zlib_compress(generator.text("headers", 1500), 6, ZLIB),
                      sizes="random"))

    # gzip bodies of several members
    members = TextGenerator(33)
    first = members.text("json", 700)
    second = members.text("html", 500)
    cases.append(Case("gzip-two-members", GZIP, gzip_member(first, 6) + gzip_member(second, 9)).expect(0))
    third = members.text("headers", 300)
    header = enc.gzip_header(extra=b"MB\x02\x00m2", name=b"second.html", comment=b"member two",
                             header_crc=True, text=True, mtime=0x5F000100)
    writer = enc.BitWriter()
    enc.stored_block(writer, third[:120], 0)
    enc.fixed_block(writer, enc.tokenize(third[120:]), 1)
    cases.append(Case("gzip-three-members-fields", GZIP,
                      gzip_member(first[:400], 1) + gzip_member(second, 6, header)
                      + enc.gzip_wrap(writer.bytes(), third), sizes="random").expect(0))
    first = members.text("html", 4000)
    second = members.text("json", 4000)
    cases.append(Case("gzip-two-members-long", GZIP, gzip_member(first, 6) + gzip_member(second, 6)).expect(0))

    # gzip members with no data, alone and in a row, between members with data
    cases.append(Case("gzip-members-1-0-2", GZIP, empty_member_body()).expect(0))
    cases.append(Case("gzip-members-1-0-0-2", GZIP, small_members(b"A", b"", b"", b"BC")).expect(0))
    text = members.text("html", 101)[:101]
    cases.append(Case("gzip-members-101-0-7", GZIP, small_members(text, b"", b"{\"k\":1}"),
                      sizes="random").expect(0))
    return cases


# CORRUPT

def header_bits(writer, hlit, hdist, hclen, final=1):
    writer.bits(final, 1)
    writer.bits(2, 2)
    writer.bits(hlit - 257, 5)
    writer.bits(hdist - 1, 5)
    writer.bits(hclen - 4, 4)


def length_code_lengths(writer, lengths, hclen=19):
    for index in range(hclen):
        writer.bits(lengths[CODE_LENGTH_ORDER[index]], 3)


def custom_sets(litlen, dist, tail=b"\x00" * 16):
    """A dynamic block header with the given (possibly bad) sets, then filler."""
    writer = enc.BitWriter()
    enc.dynamic_header(writer, enc.trimmed(litlen, 257), enc.trimmed(dist, 1), 1)
    writer.raw(tail)
    return writer.bytes()


def corrupt_cases():
    rng = random.Random(41)
    generator = TextGenerator(42)
    cases = []
    text = generator.text("html", 1200)
    tokens = enc.tokenize(text)

    # 1 block type
    cases.append(Case("r6-reserved-type", RAW, b"\x07").expect(1))
    writer = enc.BitWriter()
    enc.fixed_block(writer, tokens, 0)
    writer.bits(0b111, 3)
    writer.raw(b"\x00" * 40)
    cases.append(Case("block-type-3-later", ZLIB, zlib_header() + writer.bytes()).expect(1))

    # 2 stored length
    cases.append(Case("stored-nlen", RAW, b"\x01\x64\x00\x9a\xff" + text[:100]).expect(2))
    writer = enc.BitWriter()
    enc.fixed_block(writer, tokens[:200], 0)
    enc.stored_block(writer, text[:50], 1)
    data = bytearray(writer.bytes())
    data[-50 - 1] ^= 0x01
    cases.append(Case("stored-nlen-later", GZIP, enc.gzip_header(name=b"a.txt") + bytes(data) + b"\x00" * 8).expect(2))

    # 3 code set
    writer = enc.BitWriter()
    header_bits(writer, 287, 30, 19)
    writer.raw(b"\x55" * 20)
    cases.append(Case("hlit-287", RAW, writer.bytes()).expect(3))
    writer = enc.BitWriter()
    header_bits(writer, 286, 31, 19)
    writer.raw(b"\x55" * 20)
    cases.append(Case("hdist-31", ZLIB, zlib_header() + writer.bytes()).expect(3))

    litlen = [8] * 144 + [9] * 112 + [7] * 24 + [8] * 6
    dist = [5] * 30
    first_repeat = [(16, 2, 0)] + enc.run_length(litlen + dist)
    writer = enc.BitWriter()
    enc.dynamic_header(writer, litlen, dist, 1, symbols=first_repeat)
    writer.raw(b"\x00" * 20)
    cases.append(Case("repeat-no-previous", RAW, writer.bytes()).expect(3))
    symbols = enc.run_length(litlen + dist)
    symbols = symbols[:-1] + [(18, 7, 100)]
    writer = enc.BitWriter()
    enc.dynamic_header(writer, litlen, dist, 1, symbols=symbols)
    writer.raw(b"\x00" * 20)
    cases.append(Case("repeat-past-end", GZIP, enc.gzip_header() + writer.bytes()).expect(3))

    over = [0] * 257
    over[65] = over[66] = over[256] = 1
    cases.append(Case("litlen-over-subscribed", RAW, custom_sets(over, [1, 1])).expect(3))
    incomplete = [0] * 257
    incomplete[65] = incomplete[66] = incomplete[256] = 2
    cases.append(Case("litlen-incomplete", ZLIB, zlib_header() + custom_sets(incomplete, [1, 1])).expect(3))
    single = [0] * 257
    single[256] = 2
    cases.append(Case("litlen-single-length-2", RAW, custom_sets(single, [0])).expect(3))
    no_end = [0] * 257
    no_end[65] = no_end[66] = 1
    cases.append(Case("no-end-of-block-code", RAW, custom_sets(no_end, [1, 1])).expect(3))
    complete = [0] * 257
    complete[65] = complete[66] = 2
    complete[256] = 1
    cases.append(Case("dist-incomplete", RAW, custom_sets(complete, [1, 2, 0])).expect(3))
    cases.append(Case("dist-over-subscribed", GZIP, enc.gzip_header() + custom_sets(complete, [1, 1, 1])).expect(3))

    writer = enc.BitWriter()
    header_bits(writer, 257, 1, 19)
    lengths = [0] * 19
    lengths[0] = lengths[1] = lengths[2] = 1
    length_code_lengths(writer, lengths)
    writer.raw(b"\x00" * 20)
    cases.append(Case("length-code-over-subscribed", RAW, writer.bytes()).expect(3))
    writer = enc.BitWriter()
    header_bits(writer, 257, 1, 19)
    lengths = [0] * 19
    lengths[0] = 1
    lengths[1] = 2
    length_code_lengths(writer, lengths)
    writer.raw(b"\x00" * 20)
    cases.append(Case("length-code-incomplete", ZLIB, zlib_header() + writer.bytes()).expect(3))

    # 4 symbol
    for symbol in (286, 287):
        writer = enc.BitWriter()
        enc.fixed_block(writer, tokens[:50], 0)
        writer.bits(1, 1)
        writer.bits(1, 2)
        codes = enc.canonical(enc.FIXED_LITLEN)
        writer.code(codes[symbol], 8)
        writer.raw(b"\x00" * 20)
        cases.append(Case("fixed-litlen-%d" % symbol, RAW, writer.bytes()).expect(4))
    for symbol in (30, 31):
        writer = enc.BitWriter()
        writer.bits(1, 1)
        writer.bits(1, 2)
        enc.write_tokens(writer, tokens[:50], enc.FIXED_LITLEN, enc.FIXED_DIST, end=False)
        codes = enc.canonical(enc.FIXED_LITLEN)
        writer.code(codes[257], 7)
        writer.code(symbol, 5)
        writer.raw(b"\x00" * 20)
        cases.append(Case("fixed-dist-%d" % symbol, ZLIB, zlib_header() + writer.bytes()).expect(4))

    writer = enc.BitWriter()
    only_end = [0] * 257
    only_end[256] = 1
    enc.dynamic_header(writer, only_end, [0], 1)
    writer.bits(1, 1)
    writer.raw(b"\x00" * 20)
    cases.append(Case("litlen-unused-code", RAW, writer.bytes()).expect(4))

    lit_tokens = list(b"abcd") + [(4, 4)]
    counts, _ = enc.frequencies(lit_tokens)
    counts[257] += 1
    litlen = enc.limited_lengths(counts, 15)
    for dist, name in (([1], "dist-unused-code"), ([0], "dist-empty-used")):
        writer = enc.BitWriter()
        enc.dynamic_header(writer, enc.trimmed(litlen, 257), dist, 1)
        codes = enc.canonical(litlen)
        for byte in b"abcd":
            writer.code(codes[byte], litlen[byte])
        writer.code(codes[258], litlen[258])
        if dist == [1]:
            writer.bits(1, 1)
        writer.raw(b"\x00" * 20)
        cases.append(Case(name, GZIP, enc.gzip_header() + writer.bytes()).expect(4))

    # 5 distance
    cases.append(Case("distance-at-start", RAW, fixed_stream([(5, 1)] + list(b"tail"))).expect(5))
    cases.append(Case("distance-one-too-far", ZLIB,
                      zlib_header() + fixed_stream(list(text[:100]) + [(10, 101)] + list(text[:40]))).expect(5))
    writer = enc.BitWriter()
    enc.stored_block(writer, text[:300], 0)
    enc.dynamic_block(writer, list(text[300:400]) + [(30, 401)] + list(text[:50]), 1)
    cases.append(Case("distance-later-block", GZIP, enc.gzip_header() + writer.bytes() + b"\x00" * 8).expect(5))

    # 6 header
    body = enc.zlib_compress(text, 6, RAW)
    cases.append(Case("zlib-cm-7", ZLIB, zlib_header(0x77) + body).expect(6))
    cases.append(Case("zlib-cinfo-8", ZLIB, zlib_header(0x88) + body).expect(6))
    cases.append(Case("zlib-fcheck", ZLIB, zlib_header(check=False) + body).expect(6))
    cases.append(Case("zlib-fdict", ZLIB, zlib_header(dictionary=True) + b"\x00\x00\x00\x01" + body).expect(6))
    member = enc.gzip_wrap(body, text)
    for name, offset, value in (("gzip-id1", 0, 0x1E), ("gzip-id2", 1, 0x8C), ("gzip-cm-7", 2, 7),
                                ("gzip-flg-bit5", 3, 0x20), ("gzip-flg-bit6", 3, 0x40), ("gzip-flg-bit7", 3, 0x80)):
        data = bytearray(member)
        data[offset] = value
        cases.append(Case(name, GZIP, bytes(data), sizes="random" if offset == 3 else None).expect(6))

    # 7 trailer
    good = enc.zlib_wrap(body, text)
    cases.append(Case("zlib-adler", ZLIB, good[:-1] + bytes([good[-1] ^ 0x10])).expect(7))
    cases.append(Case("gzip-crc", GZIP, member[:-8] + bytes([member[-8] ^ 1]) + member[-7:]).expect(7))
    cases.append(Case("gzip-isize", GZIP, member[:-4] + struct.pack("<I", len(text) + 1)).expect(7))

    # 8 truncated
    cases.append(Case("r6-one-byte", RAW, b"\x03").expect(8))
    cases.append(Case("one-byte-stored", RAW, b"\x00").expect(8))
    cases.append(Case("one-byte-zlib", ZLIB, b"\x78").expect(8))
    cases.append(Case("one-byte-gzip", GZIP, b"\x1f").expect(8))
    cases.append(Case("empty-body", RAW, b"").expect(8))
    cases.append(Case("truncated-mid-block", RAW, body[:len(body) // 2]).expect(8))
    cases.append(Case("truncated-zlib-trailer", ZLIB, good[:-1]).expect(8))
    cases.append(Case("truncated-gzip-trailer", GZIP, member[:-3]).expect(8))
    cases.append(Case("truncated-gzip-header", GZIP, member[:5]).expect(8))
    named = enc.gzip_wrap(body, text, enc.gzip_header(name=b"a-long-file-name.html"))
    cases.append(Case("truncated-gzip-name", GZIP, named[:16]).expect(8))
    writer = enc.BitWriter()
    enc.stored_block(writer, text[:500], 1)
    cases.append(Case("truncated-stored", RAW, writer.bytes()[:200]).expect(8))
    header_only = dynamic_stream(tokens)
    cases.append(Case("truncated-dynamic-header", ZLIB, zlib_header() + header_only[:12]).expect(8))

    # 9 data after end
    cases.append(Case("raw-extra-byte", RAW, body + b"\x00").expect(9))
    cases.append(Case("zlib-extra-bytes", ZLIB, good + b"tail").expect(9))
    second = enc.gzip_wrap(enc.zlib_compress(b"x", 6, RAW), b"x")
    cases.append(Case("gzip-second-member", GZIP, member + second).expect(0))

    # gzip members after the first
    members = TextGenerator(43)
    first = members.text("html", 600)
    good = gzip_member(first)
    later = gzip_member(members.text("json", 400))
    bad_crc = good[:-8] + bytes([good[-8] ^ 0x04]) + good[-7:]
    cases.append(Case("gzip-bad-crc-then-good", GZIP, bad_crc + later).expect(7))
    cases.append(Case("gzip-member-then-garbage", GZIP, good + b"trailing bytes that are not a member").expect(6))
    cases.append(Case("gzip-member-then-zeros", GZIP, good + b"\x00" * 16).expect(6))
    cases.append(Case("gzip-member-then-short-header", GZIP, good + later[:6]).expect(8))
    cases.append(Case("gzip-second-member-reaches-back", GZIP, good + reach_back_member(first, ord("q"))).expect(5))
    bad_size = good[:-4] + struct.pack("<I", len(first) + 3)
    cases.append(Case("gzip-bad-isize-then-garbage", GZIP, bad_size + b"\xff" * 12).expect(7))
    cases.append(Case("gzip-members-1-0-then-garbage", GZIP,
                      small_members(b"A", b"") + b"not a member header").expect(6))
    cases.append(Case("gzip-members-1-0-then-short-header", GZIP,
                      small_members(b"A", b"") + SMALL_MEMBER_HEADER[:6]).expect(8))

    # 10 format
    cases.append(Case("format-3", INVALID, good, zlib_note="n/a").expect(10))
    cases.append(Case("format-3-empty", INVALID, b"", zlib_note="n/a").expect(10))

    # R6 bodies without output
    cases.append(Case("r6-empty-fixed", RAW, b"\x03\x00").expect(0))
    cases.append(Case("r6-empty-stored", RAW, b"\x01\x00\x00\xff\xff").expect(0))

    # long bad bodies beside good ones
    junk = bytes(rng.randrange(256) for _ in range(3000))
    cases.append(Case("bad-header-long-body", ZLIB, zlib_header(0x79) + junk).expect(6))
    cases.append(Case("reserved-type-long-body", RAW, b"\x07" + junk).expect(1))
    for index in range(3):
        text = generator.text(["html", "json", "headers"][index], 1500)
        cases.append(Case("good-%d" % index, index, enc.zlib_compress(text, 6, index)).expect(0))
    return cases


def literal_only_block(dist, text, final=1):
    """A dynamic block of the literals of `text` under the given distance lengths, however bad."""
    counts = [0] * 286
    for byte in text:
        counts[byte] += 1
    counts[256] = 1
    litlen = enc.limited_lengths(counts, 15)
    writer = enc.BitWriter()
    enc.dynamic_header(writer, enc.trimmed(litlen, 257), list(dist), final)
    enc.write_tokens(writer, list(text), litlen + [0, 0], [0] * 32)
    return writer.bytes()


def split_codes(lengths, count, rng):
    """Replace codes by two one bit longer, which keeps the Kraft sum, up to `count` codes."""
    lengths = list(lengths)
    while len(lengths) < count:
        choices = [index for index, length in enumerate(lengths) if length < 15]
        length = lengths.pop(rng.choice(choices))
        lengths += [length + 1, length + 1]
    return lengths


def over_subscribed_distance_cases():
    """Literal-only bodies whose distance set is over-subscribed, each followed by a good body."""
    rng = random.Random(43)
    generator = TextGenerator(44)
    bad = []

    # Kraft sums of exactly 2, which the sets' 17-bit first-code registers see as zero
    bad.append(("dist-over-sum-2-four-codes", [1, 1, 1, 1], b"aba"))
    bad.append(("dist-over-sum-2-six-codes", [3, 1, 2, 1, 1, 3], bytes.fromhex("c4ca5ec45e5ecac4c4ca5eca")))
    text = bytes(rng.choice(b"etaoin shrdlu") for _ in range(53))
    bad.append(("dist-over-sum-2-ten-codes", [2, 2, 0, 2, 5, 4, 1, 5, 3, 1], text))

    # Drawn sets with even and odd integer sums and with sums between them
    for index, (ones, extra) in enumerate([(4, 0), (8, 0), (4, 4), (12, 6), (6, 0), (10, 2), (2, 1), (5, 3)]):
        lengths = split_codes([1] * ones, ones + extra, rng)
        if index >= 6:
            lengths.append(rng.randrange(2, 9))
        dist = [0] * rng.randrange(len(lengths), 31)
        for position, length in zip(rng.sample(range(len(dist)), len(lengths)), lengths):
            dist[position] = length
        sum_name = "%d" % (ones // 2) if index < 6 else "fraction"
        text = generator.text("headers", rng.randrange(20, 200))
        bad.append(("dist-over-sum-%s-drawn-%d" % (sum_name, index), dist, text))

    cases = []
    for index, (name, dist, text) in enumerate(bad):
        fmt = [RAW, ZLIB, GZIP][index % 3]
        data = literal_only_block(dist, text)
        if fmt == ZLIB:
            data = zlib_header() + data + b"\x00" * 4
        elif fmt == GZIP:
            data = enc.gzip_header() + data + b"\x00" * 8
        cases.append(Case(name, fmt, data, sizes="random" if index % 2 else None).expect(3))
        follow = generator.text(["html", "json", "headers"][index % 3], 300)
        cases.append(Case("after-%s" % name, fmt, enc.zlib_compress(follow, 6, fmt)).expect(0))
    return cases


# AUTOMATA

def automata_cases():
    generator = TextGenerator(51, plant_rate=0.3)
    cases = []

    # the first four bodies open together, so body c lands on lane c
    endings = [b"..%2F", b"<IfR", b"UNION select", b"/bin/sh"]
    for lane, ending in enumerate(endings):
        text = generator.dense(301)[:301 - len(ending)] + ending
        cases.append(Case("odd-tail-lane%d" % lane, RAW, enc.zlib_compress(text, 9, RAW)))

    for index in range(8):
        text = generator.dense(2000 + 37 * index)
        fmt = index % 3
        cases.append(Case("dense-%d" % index, fmt, enc.zlib_compress(text, 6, fmt)))
    return cases


# SMALL

def small_cases():
    generator = TextGenerator(61, plant_rate=0.5)
    cases = []
    for index in range(5):
        text = generator.text(["html", "json", "headers"][index % 3], 200 + 90 * index)[:200 + 90 * index]
        fmt = index % 3
        cases.append(Case("short-%d" % index, fmt, enc.zlib_compress(text, 6, fmt)))
    cases.append(Case("short-empty", RAW, b"\x03\x00"))
    good = enc.zlib_compress(b"checksum will not match", 6, ZLIB)
    cases.append(Case("short-bad-adler", ZLIB, good[:-1] + bytes([good[-1] ^ 0xFF])).expect(7))
    members = TextGenerator(62)
    cases.append(Case("short-two-members", GZIP, gzip_member(members.text("json", 150)[:150])
                      + gzip_member(members.text("html", 120)[:120], 9)).expect(0))
    return cases


# SCHEDULES

def chunks(case, rng):
    data = case.data
    if case.sizes != "random":
        pieces = [data[start:start + 16] for start in range(0, len(data), 16)]
        return pieces or [b""]
    pieces = []
    position = 0
    while position < len(data):
        size = rng.choice([0, 1, 3, 7, 8, 13, 15, 16, 16, 16])
        pieces.append(data[position:position + size])
        position += size
    return pieces or [b""]


def schedule(cases, rng, width=4, gaps=(0,), first_tag=0x20):
    """Beats for `cases`, at most `width` bodies open, interleaved beat by beat."""
    queue = [first_tag + index for index in range(len(cases))]
    pending = list(zip(queue, cases))
    open_bodies = []
    beats = []
    while pending or open_bodies:
        while pending and len(open_bodies) < width:
            tag, case = pending.pop(0)
            open_bodies.append([tag, case, chunks(case, rng), 0])
        for entry in list(open_bodies):
            tag, case, pieces, index = entry
            beats.append(Beat(pieces[index], index == 0, index == len(pieces) - 1, tag, case.format,
                              rng.choice(gaps)))
            entry[3] += 1
            if entry[3] == len(pieces):
                open_bodies.remove(entry)
    return beats, dict(zip(queue, cases))


# OUTPUT

def table_writes():
    writes = []
    for number, rules in enumerate(RULE_SETS):
        writes += load_writes(number, Automaton(rules).images())
    return writes


# HEADER_CYCLES counts the cycle of each block header, which the budget's cost of a dynamic block leaves
# out (its fixed and stored costs hold it). The count also grows while input or token space is short, so
# it is given only for bodies whose every block decodes, and the bench takes it as exact only where
# neither runs short.
def register_counts(record):
    blocks = record.body.trace.blocks
    if record.code not in (0, 7, 9):
        return len(blocks), -1
    cycles = 0
    for block in blocks:
        cost = header_cycles(block)
        if cost is None:
            return len(blocks), -1
        cycles += cost + (1 if block["kind"] == 2 else 0)
    return len(blocks), cycles


def write_set(root, name, beats, names, writes, notes=()):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    model = DseModel()
    records = model.run(beats, writes)

    for record in records:
        case = names[record.tag]
        if case.expected_code is not None and record.code != case.expected_code:
            raise SystemExit("%s/%s: model gives code %d (%s), case expects %d" % (
                name, case.name, record.code, record.body.reason, case.expected_code))

    write_lines(os.path.join(directory, "ingress.hex"), [ingress_line(beat) for beat in beats], INGRESS_DIGITS)
    write_lines(os.path.join(directory, "expect.hex"), [expect_line(line) for line in expect_lines(records)],
                EXPECT_DIGITS)
    write_lines(os.path.join(directory, "tables.hex"), [table_line(write) for write in writes], TABLE_DIGITS)
    tokens = [token for record in records for token in record.tokens()]
    write_lines(os.path.join(directory, "tokens.hex"), [token_line(token) for token in tokens], TOKEN_DIGITS)

    with open(os.path.join(directory, "bodies.txt"), "w") as handle:
        handle.write("# made by %s\n" % GENERATOR)
        handle.write("# tag lane format code body_bytes out_bytes IN_BYTES OUT_BYTES zlib name (reason)\n")
        for note in notes:
            handle.write("# %s\n" % note)
        for record in records:
            case = names[record.tag]
            handle.write("%3d %d %-7s %2d %6d %6d %6d %6d %-8s %s%s\n" % (
                record.tag, record.lane, FORMAT_NAMES[record.format], record.code, len(record.data),
                len(record.body.out), record.body.in_bytes, record.body.out_bytes, case.zlib_note.split(":")[0],
                case.name,
                " (%s)" % record.body.reason if record.code else ""))

    with open(os.path.join(directory, "counts.txt"), "w") as handle:
        handle.write("# made by %s\n" % GENERATOR)
        handle.write("# tag BLOCK_COUNT HEADER_CYCLES (-1 where the model gives none)\n")
        for record in records:
            handle.write("%3d %3d %6d\n" % ((record.tag,) + register_counts(record)))
    output = sum(len(record.body.out) for record in records)
    print("%-9s %3d bodies %5d beats %7d output bytes %6d token lines" % (
        name, len(records), len(beats), output, len(tokens)))
    return records


def main():
    parser = argparse.ArgumentParser(description="Generate the vector sets under tests/cases/vectors")
    parser.add_argument("--out", default=os.path.join(HERE, "vectors"))
    arguments = parser.parse_args()

    for rules in RULE_SETS:
        print("rules %s: %s" % (rules, Automaton(rules).summary()))
    for rules in REFUSED_SETS:
        try:
            Automaton(rules)
        except RuleError as error:
            print("refused %s: %s" % (rules, error))
            continue
        raise SystemExit("rule set %s was expected not to fit" % rules)
    writes = table_writes()

    beats, names = schedule(workload_cases(), random.Random(1))
    write_set(arguments.out, "workload", beats, names, writes)

    beats, names = schedule(blocks_cases(), random.Random(2), gaps=(0, 0, 0, 1, 3))
    write_set(arguments.out, "blocks", beats, names, writes)

    rng = random.Random(3)
    cases = corrupt_cases()
    rng.shuffle(cases)
    beats, names = schedule(cases, rng, gaps=(0, 0, 1, 2))
    # a beat for a tag that is not open is dropped
    beats.insert(len(beats) // 2, Beat(b"dropped", 0, 0, 0xEE, 0, 1))
    # one body at a time, so that each good body follows its bad one on the same lane
    tail, tail_names = schedule(over_subscribed_distance_cases(), rng, width=1, gaps=(0, 0, 1, 2),
                                first_tag=0x20 + len(cases))
    beats += tail
    names.update(tail_names)
    write_set(arguments.out, "corrupt", beats, names, writes,
              notes=["ingress holds one beat with tag 238 that opens no body; it is dropped"])

    beats, names = schedule(automata_cases(), random.Random(4))
    write_set(arguments.out, "automata", beats, names, writes)

    beats, names = schedule(small_cases(), random.Random(5), gaps=(0, 2, 5, 9))
    write_set(arguments.out, "small", beats, names, writes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
