import argparse
import os
import random
import sys
import zlib

from model import deflate as enc
from model import inflate
from model.automaton import Automaton, load_writes
from model.dse_model import LANES, Beat, DseModel, expect_lines
from model.rules import RULE_SETS
from model.stream import FORMAT_NAMES, GZIP, RAW, ZLIB, decode_body
from model.vectors import (EXPECT_DIGITS, INGRESS_DIGITS, TABLE_DIGITS, TOKEN_DIGITS, expect_line, ingress_line,
                           table_line, token_line, write_lines)
from tests.cases.generate import register_counts
from tests.cases.textgen import TextGenerator

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATOR = "tests/cases/eco/generate.py"

LANE_WINDOW = 0x400
RATIO_LIMIT = 0x28
LIMITS = (1, 3, 6, 8)  # RATIO_LIMIT of lanes 0 to 3 in the guard set
FIRST_TAG = 0x40
WRAPPER_BYTES = {RAW: 0, ZLIB: 2, GZIP: 10}


class Case:
    def __init__(self, name, fmt, data, code):
        self.name = name
        self.format = fmt
        self.data = bytes(data)
        self.code = code  # with the guard set's limit of its lane


# STEP COUNTS
# The pairs (IN_BYTES, OUT_BYTES) after every step of a body's Deflate stream, from the model's own
# decoder, so that a body can be built to meet a limit exactly.

class StepPairs(inflate.Progress):
    def __init__(self):
        super().__init__()
        self.pairs = []

    def step(self, bit, out):
        super().step(bit, out)
        self.pairs.append((self.in_bytes, out))


def step_pairs(data, fmt):
    progress = StepPairs()
    _, _, error = inflate.inflate(data, WRAPPER_BYTES[fmt], bytearray(), None, 0, progress)
    if error is not None:
        raise SystemExit("built stream fails: %s" % error.reason)
    return progress.pairs


def wrap(stream, text, fmt):
    if fmt == ZLIB:
        return enc.zlib_wrap(stream, text)
    if fmt == GZIP:
        return enc.gzip_wrap(stream, text)
    return stream


def fixed_body(tokens, fmt):
    writer = enc.BitWriter()
    enc.fixed_block(writer, tokens, 1)
    return wrap(writer.bytes(), enc.expand(tokens), fmt)


def dynamic_body(tokens, fmt):
    writer = enc.BitWriter()
    enc.dynamic_block(writer, tokens, 1)
    return wrap(writer.bytes(), enc.expand(tokens), fmt)


def boundary_bodies(prefix, limit, fmt):
    """Two fixed-block bodies: text, then runs of one byte copied at distance 1. In the first the
    output reaches 2^limit times the input exactly at the last copy, in the second it passes it by
    one byte there."""
    def margins(copies, last):
        data = fixed_body(prefix + [(258, 1)] * copies + [(last, 1)], fmt)
        return data, [out - (count << limit) for count, out in step_pairs(data, fmt)]

    found = {}
    for copies in range(64):
        if max(margins(copies, 258)[1]) < 0:
            continue
        for last in range(3, 259):
            data, margin = margins(copies, last)
            copy_step = len(margin) - 2  # the end-of-block step follows the last copy
            if max(margin[:copy_step]) < 0 and margin[copy_step] in (0, 1) and max(margin) == margin[copy_step]:
                found.setdefault(margin[copy_step], data)
            if len(found) == 2:
                return found[0], found[1]
    raise SystemExit("no boundary bodies for limit %d" % limit)


# BODIES

def blocks_after_trip(text):
    """A raw body of four fixed blocks: runs that trip a limit of 64 at the first copy of the first
    block, then three blocks of text whose headers a lane past its trip must not read."""
    writer = enc.BitWriter()
    enc.fixed_block(writer, [ord("r")] + [(258, 1)] * 12, 0)
    for index in range(3):
        enc.fixed_block(writer, list(text[index * 20:index * 20 + 20]), 1 if index == 2 else 0)
    return writer.bytes()


def literal_run(count):
    """Literals of one byte value and a last other one, which a dynamic block codes in 1 and 2 bits,
    so that each lookup takes three literals and no step is a copy."""
    return [ord("a")] * count + [ord("b")]


def guard_rounds():
    """Bodies by round; the body at index c of a round lands on lane c."""
    text = TextGenerator(81, plant_rate=0.1)
    prefix = list(text.text("headers", 16)[:16])
    raw_equal, raw_past = boundary_bodies(prefix, LIMITS[0], RAW)
    zlib_equal, zlib_past = boundary_bodies(prefix, LIMITS[1], ZLIB)
    gzip_equal, gzip_past = boundary_bodies(prefix, LIMITS[2], GZIP)

    stored = random.Random(82).randbytes(200)
    first_member = enc.zlib_compress(stored, 0, GZIP)
    second_member = enc.zlib_compress(b"z" * 1500, 9, GZIP)
    short_member = enc.zlib_compress(text.text("json", 16)[:16], 6, GZIP)
    bomb_member = enc.zlib_compress(b"q" * 6144, 9, GZIP)

    return [
        [Case("text-zlib", ZLIB, enc.zlib_compress(text.text("headers", 3000)[:3000], 6, ZLIB), 11),
         Case("text-gzip", GZIP, enc.zlib_compress(text.text("json", 1500)[:1500], 6, GZIP), 0),
         Case("bomb-gzip", GZIP, enc.zlib_compress(b"x" * 4096, 9, GZIP), 11),
         Case("bomb-zlib", ZLIB, enc.zlib_compress(b"\x00" * 8192, 9, ZLIB), 11)],
        [Case("equal-raw", RAW, raw_equal, 0),
         Case("equal-zlib", ZLIB, zlib_equal, 0),
         Case("equal-gzip", GZIP, gzip_equal, 0),
         Case("bomb-raw", RAW, enc.zlib_compress(b"a" * 8192, 9, RAW), 11)],
        [Case("past-raw", RAW, raw_past, 11),
         Case("past-zlib", ZLIB, zlib_past, 11),
         Case("past-gzip", GZIP, gzip_past, 11),
         Case("fixed-runs-raw", RAW, fixed_body([ord("r")] + [(258, 1)] * 16, RAW), 0)],
        [Case("stored-raw", RAW, enc.zlib_compress(stored, 0, RAW), 0),
         Case("members-counts-run-on", GZIP, first_member + second_member, 0),
         Case("members-second-trips", GZIP, short_member + bomb_member, 11),
         Case("text-raw", RAW, enc.zlib_compress(text.text("html", 1200)[:1200], 6, RAW), 0)],
        [Case("literal-run-raw", RAW, dynamic_body(literal_run(600), RAW), 11),
         Case("second-member-alone", GZIP, second_member, 11),
         Case("blocks-after-trip", RAW, blocks_after_trip(text.text("html", 60)[:60]), 11)],
    ]


# SCHEDULE
# In a round every body's first beat comes before any last beat, and a round starts after the last
# beat of the one before, so body c of a round opens on lane c. A body of one beat is cut in two.

def pieces(data):
    parts = [data[start:start + 16] for start in range(0, len(data), 16)]
    if len(parts) == 1:
        half = len(data) // 2
        parts = [data[:half], data[half:]]
    return parts


def schedule(rounds):
    beats = []
    names = {}
    tag = FIRST_TAG
    for cases in rounds:
        queues = []
        for case in cases:
            names[tag] = case
            queues.append([tag, case, pieces(case.data), 0])
            tag += 1
        while queues:
            for entry in list(queues):
                tag_of, case, parts, index = entry
                beats.append(Beat(parts[index], index == 0, index == len(parts) - 1, tag_of, case.format))
                entry[3] += 1
                if entry[3] == len(parts):
                    queues.remove(entry)
    return beats, names


# OUTPUT

def limit_writes(limits):
    return [(LANE_WINDOW + 0x100 * lane + RATIO_LIMIT, limit) for lane, limit in enumerate(limits)]


def table_writes():
    writes = []
    for number, rules in enumerate(RULE_SETS):
        writes += load_writes(number, Automaton(rules).images())
    return writes


def check_against_zlib(case, body, limit):
    """A body that the guard stops is a prefix of what zlib inflates, and its counts pass the limit;
    any other body is what zlib gives."""
    window = {RAW: -15, ZLIB: 15, GZIP: 31}[case.format]
    out = bytearray()
    data = case.data
    while data:
        decoder = zlib.decompressobj(window)
        out += decoder.decompress(data)
        data = decoder.unused_data if case.format == GZIP else b""
    if body.code == 11:
        agrees = out.startswith(body.out)
        agrees = agrees and body.out_bytes > body.in_bytes << limit and body.out_bytes == len(body.out)
    else:
        agrees = bytes(out) == bytes(body.out)
    if not agrees:
        raise SystemExit("%s: model output of %d bytes does not fit zlib's %d bytes" % (case.name, len(body.out),
                                                                                         len(out)))


def write_set(root, name, rounds, limits):
    directory = os.path.join(root, name)
    os.makedirs(directory, exist_ok=True)
    beats, names = schedule(rounds)
    writes = limit_writes(limits) + table_writes()
    model = DseModel()
    records = model.run(beats, writes)

    for record in records:
        case = names[record.tag]
        wanted = case.code if limits[record.lane] else 0
        if record.code != wanted:
            raise SystemExit("%s/%s: model gives code %d (%s), the case expects %d" % (
                name, case.name, record.code, record.body.reason, wanted))
        check_against_zlib(case, record.body, limits[record.lane])

    write_lines(os.path.join(directory, "ingress.hex"), [ingress_line(beat) for beat in beats], INGRESS_DIGITS)
    write_lines(os.path.join(directory, "expect.hex"), [expect_line(line) for line in expect_lines(records)],
                EXPECT_DIGITS)
    write_lines(os.path.join(directory, "tables.hex"), [table_line(write) for write in writes], TABLE_DIGITS)
    tokens = [token for record in records for token in record.tokens()]
    write_lines(os.path.join(directory, "tokens.hex"), [token_line(token) for token in tokens], TOKEN_DIGITS)

    with open(os.path.join(directory, "bodies.txt"), "w") as handle:
        handle.write("# made by %s\n" % GENERATOR)
        handle.write("# RATIO_LIMIT of lanes 0 to 3: %s\n" % " ".join(str(limit) for limit in limits))
        handle.write("# tag lane format code body_bytes out_bytes IN_BYTES OUT_BYTES zlib name (reason)\n")
        for record in records:
            case = names[record.tag]
            handle.write("%3d %d %-7s %2d %6d %6d %6d %6d %-8s %s%s\n" % (
                record.tag, record.lane, FORMAT_NAMES[record.format], record.code, len(record.data),
                len(record.body.out), record.body.in_bytes, record.body.out_bytes,
                "differs" if record.code == 11 else "same", case.name,
                " (%s)" % record.body.reason if record.code else ""))

    with open(os.path.join(directory, "counts.txt"), "w") as handle:
        handle.write("# made by %s\n" % GENERATOR)
        handle.write("# tag BLOCK_COUNT HEADER_CYCLES (-1 where the model gives none)\n")
        for record in records:
            handle.write("%3d %3d %6d\n" % ((record.tag,) + register_counts(record)))
    output = sum(len(record.body.out) for record in records)
    print("%-9s %3d bodies %5d beats %7d output bytes %4d tripped" % (
        name, len(records), len(beats), output, sum(1 for record in records if record.code == 11)))


def main():
    parser = argparse.ArgumentParser(description="Generate the vector sets of the expansion guard")
    parser.add_argument("--out", default=os.path.join(HERE, "vectors"))
    arguments = parser.parse_args()

    rounds = guard_rounds()
    write_set(arguments.out, "guard_off", rounds, (0,) * LANES)
    write_set(arguments.out, "guard", rounds, LIMITS)
    return 0


if __name__ == "__main__":
    sys.exit(main())
