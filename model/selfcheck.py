import argparse
import os
import sys
import zlib

from model.automaton import reference_flags
from model.codes import second_level_entries
from model.dse_model import COPY, LIT, DseModel, expect_lines
from model.rules import RULE_SETS
from model.vectors import read_expect, read_ingress, read_tables, read_tokens

WINDOW_BITS = {0: -15, 1: 15, 2: 31}
DEEPEST_LITLEN = 340
DEEPEST_DIST = 80


def zlib_decode(data, fmt):
    """Return (output, outcome) from zlib, fed one byte at a time to keep the output before an error."""
    decoder = zlib.decompressobj(WINDOW_BITS[fmt])
    out = bytearray()
    try:
        for index in range(len(data)):
            out += decoder.decompress(data[index:index + 1])
        out += decoder.flush()
    except zlib.error:
        return out, "error"
    if not decoder.eof:
        return out, "truncated"
    if decoder.unused_data:
        return out, "after end"
    return out, "ok"


def zlib_members(data, body):
    """Return (output, outcomes) from zlib, one gzip member at a time.

    zlib stops at a trailer mismatch, so the next member starts where the model ends the failing one.
    """
    out = bytearray()
    outcomes = []
    position = 0
    while True:
        decoder = zlib.decompressobj(WINDOW_BITS[2])
        try:
            for index in range(position, len(data)):
                out += decoder.decompress(data[index:index + 1])
                if decoder.eof:
                    break
        except zlib.error as error:
            number = len(outcomes)
            if "incorrect data check" not in str(error) and "incorrect length check" not in str(error):
                return out, outcomes + ["error"]
            if number >= len(body.members) or body.members[number].end is None:
                return out, outcomes + ["trailer"]
            outcomes.append("trailer")
            position = body.members[number].end
            if position == len(data):
                return out, outcomes
            continue
        if not decoder.eof:
            return out, outcomes + ["truncated"]
        outcomes.append("ok")
        position = index + 1
        if position == len(data):
            return out, outcomes


def member_outcomes(body):
    """What zlib must find member by member, from the model's own parse."""
    outcomes = []
    for member in body.members:
        if not member.trailer:
            break
        output = body.out[member.out_start:member.out_end]
        good = member.checksum == zlib.crc32(output) and member.size == len(output) & 0xFFFFFFFF
        outcomes.append("ok" if good else "trailer")
    if body.stop:
        outcomes.append({8: "truncated"}.get(body.stop, "error"))
    return outcomes


def zlib_agrees(record):
    body = record.body
    if record.format == 2:
        out, outcomes = zlib_members(body.data, body)
        agrees = outcomes == member_outcomes(body) and bytes(out) == bytes(body.out)
        return agrees, ",".join(outcomes), len(out)
    out, outcome = zlib_decode(body.data, record.format)
    wanted = {0: "ok", 8: "truncated", 9: "after end"}.get(record.code, "error")
    return outcome == wanted and bytes(out) == bytes(body.out), outcome, len(out)


def replay(tokens):
    """Output bytes rebuilt from LIT and COPY tokens."""
    out = bytearray()
    for token in tokens:
        if token["kind"] == LIT:
            out += token["data"].to_bytes(4, "little")[:token["count"]]
        elif token["kind"] == COPY:
            start = len(out) - token["distance"]
            for offset in range(token["length"]):
                out.append(out[start + offset])
    return out


def read_bodies(path):
    notes = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            notes[int(fields[0])] = (fields[8], fields[9])
    return notes


def check_set(directory, report):
    name = os.path.basename(directory)
    beats = read_ingress(os.path.join(directory, "ingress.hex"))
    writes = read_tables(os.path.join(directory, "tables.hex"))
    model = DseModel()
    records = model.run(beats, writes)
    notes = read_bodies(os.path.join(directory, "bodies.txt"))

    # expected egress
    wanted = read_expect(os.path.join(directory, "expect.hex"))
    got = expect_lines(records)
    if wanted != got:
        index = next((index for index, pair in enumerate(zip(wanted, got)) if pair[0] != pair[1]),
                     min(len(wanted), len(got)))
        report("%s: expect.hex differs from the model at line %d (%d lines, model %d)" % (
            name, index + 1, len(wanted), len(got)))

    # decoder tokens
    tokens = read_tokens(os.path.join(directory, "tokens.hex"))
    model_tokens = [token for record in records for token in record.tokens()]
    if tokens != model_tokens:
        report("%s: tokens.hex differs from the model" % name)
    position = 0
    for record in records:
        count = len(record.tokens())
        if replay(tokens[position:position + count]) != record.body.out:
            report("%s: tokens of tag %d do not rebuild its output" % (name, record.tag))
        position += count

    # byte counts of a good body from the decoder steps against its length and output
    for record in records:
        body = record.body
        if body.stop == 0 and (body.progress.in_bytes, body.progress.out) != (len(body.data), len(body.out)):
            report("%s: steps of tag %d end at %d input and %d output bytes, the body has %d and %d" % (
                name, record.tag, body.progress.in_bytes, body.progress.out, len(body.data), len(body.out)))

    # flags from the loaded tables against a plain search
    for record in records:
        if record.flags != reference_flags(RULE_SETS[record.lane], record.body.out):
            report("%s: flags of tag %d differ from a plain search" % (name, record.tag))

    # every stream against zlib
    checked = 0
    for record in records:
        note, case = notes[record.tag]
        if note == "n/a":
            continue
        agrees, outcome, size = zlib_agrees(record)
        checked += 1
        if note == "same" and not agrees:
            report("%s: %s (tag %d) code %d with %d bytes, zlib gives %s with %d bytes" % (
                name, case, record.tag, record.code, len(record.body.out), outcome, size))
        if note == "differs" and agrees:
            report("%s: %s (tag %d) is listed as differing from zlib but agrees" % (name, case, record.tag))
        if case == "deepest-codes":
            block = record.body.trace.blocks[0]
            litlen = second_level_entries(block["litlen"], 9)
            dist = second_level_entries(block["dist"], 9)
            print("%s: %s needs %d second-level literal/length and %d second-level distance entries" % (
                name, case, litlen, dist))
            if (litlen, dist) != (DEEPEST_LITLEN, DEEPEST_DIST):
                report("%s: deepest code set gives %d and %d entries" % (name, litlen, dist))

    output = sum(len(record.body.out) for record in records)
    print("%s: %d bodies, %d beats, %d output bytes, %d tokens, %d streams against zlib" % (
        name, len(records), len(beats), output, len(tokens), checked))


def main():
    parser = argparse.ArgumentParser(description="Check the vector sets against the model and zlib")
    parser.add_argument("--vectors", default="tests/cases/vectors")
    arguments = parser.parse_args()

    failures = []

    def report(message):
        failures.append(message)
        print("FAIL " + message)

    sets = sorted(entry for entry in os.listdir(arguments.vectors)
                  if os.path.isdir(os.path.join(arguments.vectors, entry)))
    if not sets:
        report("no vector sets under %s" % arguments.vectors)
    for entry in sets:
        check_set(os.path.join(arguments.vectors, entry), report)
    print("%d failures" % len(failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
