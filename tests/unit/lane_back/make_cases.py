#!/usr/bin/env python3
"""Token streams and expected output beats for the lane output half testbench."""

import argparse
import os
import random
import sys
import zlib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", ".."))

from model import inflate  # noqa: E402

BEGIN, LIT, COPY, END, ERROR = range(5)
RAW, ZLIB, GZIP = range(3)

WORDS = ("the a of to and in is it that for on was with as by at be this from or have not are an "
         "which one but all were when we there can more if will out so up said what its about into "
         "than them only other new some could time these two may first then do any like my now over "
         "such our man me even most made after also did many before must through back years where much "
         "your way well down should because each just those people how too little state good very make "
         "world still own see men work long get here between both life being under never day same "
         "another know while last might us great old year off come since against go came right used "
         "request header content length encoding gzip deflate accept cookie session token user agent "
         "host connection keep alive cache control json value field name type id status ok error").split()


class Body:
    def __init__(self, tag, fmt):
        self.tag = tag
        self.format = fmt
        self.tokens = []
        self.out = bytearray()
        self.code = 0
        self.bad_check = False
        self.bad_size = False
        self.error = None
        self.member_start = 0
        self.member_bad = False

    @property
    def member_bytes(self):
        return len(self.out) - self.member_start

    def lit(self, data):
        data = bytes(data)
        assert 1 <= len(data) <= 4
        self.tokens.append((LIT, int.from_bytes(data, "little"), 0, len(data), 0, 0))
        self.out += data

    def copy(self, length, distance):
        assert 3 <= length <= 258 and 1 <= distance <= min(32768, self.member_bytes)
        self.tokens.append((COPY, 0, 0, 0, length, distance))
        for _ in range(length):
            self.out.append(self.out[-distance])

    def member_end(self, bad_check=False, bad_size=False):
        """END of a gzip member with another to follow (tok_count 1)."""
        member = bytes(self.out[self.member_start:])
        check = zlib.crc32(member) ^ (1 << 3 if bad_check else 0)
        size = (len(member) + (1 if bad_size else 0)) & 0xFFFFFFFF
        self.tokens.append((END, check, size, 1, 0, 0))
        self.member_bad = self.member_bad or bad_check or bad_size
        self.member_start = len(self.out)

    def literals(self, data, rng):
        position = 0
        while position < len(data):
            size = rng.randint(1, 4)
            self.lit(data[position:position + size])
            position += size

    def stream(self):
        tokens = [(BEGIN, self.tag | self.format << 8, 0, 0, 0, 0)] + self.tokens
        # A trailer mismatch of an earlier member comes first in the stream.
        if self.error is not None:
            tokens.append((ERROR, self.error, 0, 0, 0, 0))
            self.code = 7 if self.member_bad else self.error
            return tokens
        check = 0
        size = 0
        member = bytes(self.out[self.member_start:])
        if self.format == ZLIB:
            check = zlib.adler32(member)
        elif self.format == GZIP:
            check = zlib.crc32(member)
            size = len(member) & 0xFFFFFFFF
        if self.bad_check:
            check ^= 1 << 9
        if self.bad_size:
            size = (size + 1) & 0xFFFFFFFF
        if self.format != RAW and (self.bad_check or self.bad_size or self.member_bad):
            self.code = 7
        tokens.append((END, check, size, 0, 0, 0))
        return tokens

    def beats(self):
        beats = []
        for position in range(0, len(self.out), 2):
            pair = self.out[position:position + 2]
            keep = 3 if len(pair) == 2 else 1
            beats.append((keep, 0, 0, int.from_bytes(pair, "little"), self.tag))
        beats.append((0, 1, 1 if self.code else 0, self.code, self.tag))
        return beats


def text(rng, size):
    words = []
    length = 0
    while length < size:
        word = rng.choice(WORDS)
        if rng.random() < 0.08:
            word = word.capitalize() + rng.choice(".,;:")
        words.append(word)
        length += len(word) + 1
    return " ".join(words).encode()[:size]


def from_deflate(body, data, rng, level=9):
    """Tokens of zlib's own compression of data, taken from the reference decoder's trace."""
    stream = zlib.compress(data, level)[2:-4]
    trace = inflate.Trace()
    out, _, error = inflate.inflate(stream, 0, bytearray(), trace)
    assert error is None and bytes(out) == data
    pending = bytearray()
    for block in trace.blocks:
        for event in block["events"]:
            if event[0] == "lit":
                pending.append(event[1])
                if len(pending) == 4 or rng.random() < 0.4:
                    body.lit(pending)
                    pending = bytearray()
            elif event[0] == "copy":
                if pending:
                    body.lit(pending)
                    pending = bytearray()
                body.copy(event[1], event[2])
            elif event[0] == "stored":
                pass
    if pending:
        body.lit(pending)
    assert bytes(body.out) == data


def random_body(body, rng, size):
    size += len(body.out)
    while len(body.out) < size:
        if body.member_bytes < 4 or rng.random() < 0.5:
            body.lit(bytes(rng.randrange(256) for _ in range(rng.randint(1, 4))))
        else:
            distance = rng.choice([rng.randint(1, 16), rng.randint(1, 64), rng.randint(1, 32768)])
            body.copy(rng.randint(3, 258), min(distance, body.member_bytes))


def literal_bytes(body, rng, size):
    while size:
        count = min(size, rng.randint(1, 4))
        body.lit(bytes(rng.randrange(256) for _ in range(count)))
        size -= count


def case_literals(rng):
    bodies = []
    for tag in range(3):
        body = Body(0x10 + tag, [RAW, ZLIB, GZIP][tag])
        body.literals(text(rng, 1500 + 333 * tag), rng)
        bodies.append(body)
    return bodies


def case_distance_one(rng):
    body = Body(0x21, ZLIB)
    body.lit(b"a")
    body.copy(258, 1)
    for length in (3, 4, 5, 15, 16, 17, 31, 32, 33, 100, 258):
        for distance in range(1, 18):
            body.lit(bytes(rng.randrange(256) for _ in range(4)))
            body.copy(length, min(distance, len(body.out)))
    return [body]


def case_runs(rng):
    body = Body(0x25, GZIP)
    body.lit(b"ab")
    for _ in range(60):
        body.copy(258, 1)
        body.copy(258, 2)
        body.lit(b"xyz")
        body.copy(258, 3)
    return [body]


def case_conflict(rng):
    """Short copies from one far line keep its bank busy, so line writes queue up and the lines
    then leave the buffer in consecutive cycles, while other copies read next to the oldest line."""
    body = Body(0x35, ZLIB)
    body.literals(bytes(rng.randrange(256) for _ in range(4096)), rng)
    for _ in range(400):
        line = len(body.out) // 16 - rng.randrange(16, min(1500, len(body.out) // 16))
        for _ in range(rng.randint(4, 24)):
            body.copy(16, len(body.out) - 16 * line)
        for _ in range(rng.randint(1, 6)):
            body.copy(rng.randint(3, 40), rng.randint(80, 200))
            if rng.random() < 0.3:
                body.lit(bytes(rng.randrange(256) for _ in range(rng.randint(1, 4))))
    return [body]


def case_long_copies(rng):
    body = Body(0x31, GZIP)
    body.literals(text(rng, 40000), rng)
    for distance in (16, 17, 31, 32, 100, 127, 128, 129, 144, 256, 1000, 2048, 4096, 30000, 32767):
        for _ in range(3):
            body.copy(258, distance)
        body.lit(b"xyz")
    return [body]


def case_far(rng):
    body = Body(0x41, GZIP)
    body.literals(bytes(rng.randrange(256) for _ in range(32768)), rng)
    for _ in range(40):
        body.copy(258, 32768)
    for distance in (32768, 32767, 32766, 32760, 32753):
        body.copy(rng.randint(3, 258), distance)
        body.lit(bytes(rng.randrange(256) for _ in range(rng.randint(1, 4))))
    body.copy(258, 32768)
    return [body]


def case_in_flight(rng):
    body = Body(0x51, ZLIB)
    body.literals(bytes(rng.randrange(256) for _ in range(64)), rng)
    for _ in range(3000):
        choice = rng.random()
        if choice < 0.4:
            body.lit(bytes(rng.randrange(256) for _ in range(rng.randint(1, 4))))
        else:
            body.copy(rng.randint(3, 40), rng.randint(1, min(80, len(body.out))))
    return [body]


def case_bodies(rng):
    bodies = []
    for index in range(40):
        body = Body(index, rng.choice([RAW, ZLIB, GZIP]))
        size = rng.choice([0, 0, 1, 2, 3, 15, 16, 17, 31, 33, rng.randint(1, 300)])
        if size:
            body.literals(text(rng, size), rng)
        bodies.append(body)
    return bodies


def case_errors(rng):
    bodies = []
    for index, code in enumerate((1, 2, 3, 4, 5, 6, 8, 9, 10, 4, 9)):
        body = Body(0x80 + index, rng.choice([RAW, ZLIB, GZIP]))
        if code not in (6, 10):
            random_body(body, rng, rng.choice([1, 5, 40, 700]))
        body.error = code
        bodies.append(body)
        good = Body(0xA0 + index, ZLIB)
        random_body(good, rng, 50)
        bodies.append(good)
    return bodies


def case_trailer(rng):
    bodies = []
    settings = [(ZLIB, True, False), (GZIP, True, False), (GZIP, False, True), (ZLIB, False, False),
                (GZIP, False, False), (RAW, True, True)]
    for index, (fmt, bad_check, bad_size) in enumerate(settings):
        body = Body(0xC0 + index, fmt)
        random_body(body, rng, rng.randint(1, 2000))
        body.bad_check = bad_check
        body.bad_size = bad_size
        bodies.append(body)
    empty = Body(0xCF, GZIP)
    empty.bad_size = True
    bodies.append(empty)
    return bodies


def case_text(rng):
    bodies = []
    for index, fmt in enumerate((ZLIB, GZIP, RAW)):
        body = Body(0xE0 + index, fmt)
        from_deflate(body, text(rng, 20000), rng, level=9 - 3 * index)
        bodies.append(body)
    return bodies


def case_dense(rng):
    body = Body(0xF0, GZIP)
    from_deflate(body, text(rng, 60000), rng)
    return [body]


def case_random(rng):
    bodies = []
    for index in range(12):
        body = Body(0x60 + index, rng.choice([RAW, ZLIB, GZIP]))
        random_body(body, rng, rng.randint(0, 5000))
        bodies.append(body)
    return bodies


def case_members(rng):
    """gzip bodies of several members: odd and even member ends, empty members, trailer mismatches
    before and after good members, and errors after a bad member."""
    bodies = []
    sizes = [[3, 4, 1], [1, 1], [0, 0, 5], [17, 0], [0], [2000, 33, 700], [31, 16, 15, 1, 2]]
    for index, members in enumerate(sizes):
        body = Body(0x70 + index, GZIP)
        for number, size in enumerate(members):
            if size:
                random_body(body, rng, size)
            if number < len(members) - 1:
                body.member_end()
        bodies.append(body)
    many = Body(0x7A, GZIP)
    for _ in range(40):
        random_body(many, rng, rng.randint(0, 9))
        many.member_end()
    bodies.append(many)

    # Empty members after an odd member end, whose end waits for the next member's first byte
    exact = [[1, 0, 2], [1, 0, 0, 2], [101, 0, 7], [3, 0, 0], [1, 0]]
    for index, members in enumerate(exact):
        body = Body(0xA0 + index, GZIP)
        for number, size in enumerate(members):
            literal_bytes(body, rng, size)
            if number < len(members) - 1:
                body.member_end()
        bodies.append(body)
    before_error = Body(0xA8, GZIP)
    literal_bytes(before_error, rng, 1)
    before_error.member_end()
    before_error.member_end()
    before_error.error = 6
    bodies.append(before_error)
    bad_empty = Body(0xA9, GZIP)
    literal_bytes(bad_empty, rng, 3)
    bad_empty.member_end()
    bad_empty.member_end(bad_check=True)
    literal_bytes(bad_empty, rng, 2)
    bodies.append(bad_empty)
    for index, (bad_check, bad_size, error, last_bad) in enumerate(
            ((True, False, None, False), (False, True, None, False), (True, False, 6, False),
             (False, True, 8, False), (False, False, 5, False), (False, False, None, True),
             (False, False, 6, False))):
        body = Body(0x80 + index, GZIP)
        random_body(body, rng, rng.randint(1, 600))
        body.member_end(bad_check, bad_size)
        if error != 6:
            random_body(body, rng, rng.randint(1, 600))
        body.error = error
        body.bad_check = last_bad
        bodies.append(body)
        good = Body(0x90 + index, rng.choice([ZLIB, GZIP]))
        random_body(good, rng, 50)
        bodies.append(good)
    return bodies


CASES = {
    "literals": case_literals,
    "distance_one": case_distance_one,
    "runs": case_runs,
    "conflict": case_conflict,
    "long_copies": case_long_copies,
    "far": case_far,
    "in_flight": case_in_flight,
    "bodies": case_bodies,
    "errors": case_errors,
    "trailer": case_trailer,
    "text": case_text,
    "dense": case_dense,
    "random": case_random,
    "members": case_members,
}


def write_case(name, directory, seed):
    rng = random.Random("%s-%d" % (name, seed))
    bodies = CASES[name](rng)
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "tokens.txt"), "w") as handle:
        for body in bodies:
            for token in body.stream():
                handle.write("%x %x %x %x %x %x\n" % token)
    with open(os.path.join(directory, "beats.txt"), "w") as handle:
        for body in bodies:
            for beat in body.beats():
                handle.write("%x %x %x %x %x\n" % beat)
    last = bodies[-1]
    with open(os.path.join(directory, "summary.txt"), "w") as handle:
        handle.write("%x %x %x %x\n" % (len(bodies), sum(1 for body in bodies if body.code), last.code, last.tag))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("cases", nargs="*", default=sorted(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        write_case(name, os.path.join(arguments.directory, name), arguments.seed)


if __name__ == "__main__":
    main()
