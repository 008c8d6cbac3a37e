import argparse
import os
import sys

from model import deflate
from model.budget import body_steps
from model.dse_model import DseModel
from model.stream import decode_body
from model.vectors import read_ingress

LINE_BYTES = 16
COPY_BYTES = 16
TOKEN_FIFO = 4
DRAIN_BYTES = 2
WARM_UP = 1024
ROB_DEPTHS = (4, 8, 12)


class Estimate:
    def __init__(self, body):
        self.size = len(body.out)
        self.input = len(body.data)
        self.steps = []
        self.blocks = []
        for kind, header, steps in body_steps(body):
            self.blocks.append((kind, header))
            for cycles, token in steps:
                if token[0] == "lit":
                    self.steps.append((cycles, len(token[1])))
                elif token[0] == "copy":
                    self.steps.append((cycles, token[1]))
                else:
                    self.steps.append((cycles, 0))
        self.decode_cycles = sum(cycles for cycles, _ in self.steps)
        self.header_cycles = sum(header for _, header in self.blocks)
        self.dynamic_blocks = sum(1 for kind, _ in self.blocks if kind == 2)

    @property
    def rate(self):
        return self.size / self.decode_cycles

    @property
    def rate_with_headers(self):
        return self.size / (self.decode_cycles + self.header_cycles)

    def bubbles(self, rob_depth, warm_up=WARM_UP):
        """Fraction of output cycles without a beat once the first `warm_up` bytes have left."""
        steps = self.steps
        step = 0
        remaining = steps[0][0] if steps else 0
        fifo = []
        written = 0
        drained = 0
        idle = 0
        busy = 0
        while drained < self.size:
            # drain
            ready = written - drained
            if ready >= DRAIN_BYTES or (ready and written == self.size):
                if drained >= warm_up:
                    busy += 1
                drained += min(ready, DRAIN_BYTES)
            elif drained >= warm_up:
                idle += 1

            # copy engine into the reorder buffer
            if fifo:
                limit = (drained // LINE_BYTES + rob_depth) * LINE_BYTES
                move = min(fifo[0], COPY_BYTES, limit - written)
                written += move
                fifo[0] -= move
                if fifo[0] == 0:
                    fifo.pop(0)

            # decoder
            if step < len(steps) and len(fifo) < TOKEN_FIFO:
                remaining -= 1
                if remaining == 0:
                    if steps[step][1]:
                        fifo.append(steps[step][1])
                    step += 1
                    if step < len(steps):
                        remaining = steps[step][0]
        return idle / (idle + busy) if idle + busy else 0.0


def workload_bodies(directory):
    model = DseModel()
    return model.run(read_ingress(os.path.join(directory, "ingress.hex")))


def variants(text):
    """The same text as zlib levels 1, 6 and 9 and as our own fixed-code blocks."""
    streams = [("zlib level %d" % level, deflate.zlib_compress(text, level, 0)) for level in (1, 6, 9)]
    writer = deflate.BitWriter()
    tokens = deflate.tokenize(text)
    chunk = 4096
    for start in range(0, len(tokens), chunk):
        deflate.fixed_block(writer, tokens[start:start + chunk], start + chunk >= len(tokens))
    streams.append(("fixed blocks", writer.bytes()))
    return streams


def main():
    parser = argparse.ArgumentParser(description="Decode rate of each workload body against a 2 B/cycle drain")
    parser.add_argument("vectors", nargs="?", default="tests/cases/vectors/workload")
    parser.add_argument("--warm-up", type=int, default=WARM_UP, help="output bytes before bubbles count")
    arguments = parser.parse_args()
    warm_up = arguments.warm_up

    records = workload_bodies(arguments.vectors)
    print("Bodies as sent (zlib level 6), bubbles after %d output bytes" % warm_up)
    print("lane  tag  format  out bytes  ratio  B/cycle  bubbles ROB 4 / 8 / 12")
    for record in records:
        estimate = Estimate(record.body)
        bubbles = " / ".join("%.3f" % estimate.bubbles(depth, warm_up) for depth in ROB_DEPTHS)
        print("%4d  %3d  %6s  %9d  %5.2f  %7.2f  %s" % (
            record.lane, record.tag, ("raw", "zlib", "gzip", "-")[record.format], estimate.size,
            estimate.size / estimate.input, estimate.rate, bubbles))

    print()
    print("Block headers")
    print("lane  dynamic blocks  header cycles  B/cycle with headers")
    for record in records:
        estimate = Estimate(record.body)
        print("%4d  %14d  %13d  %20.2f" % (record.lane, estimate.dynamic_blocks, estimate.header_cycles,
                                         estimate.rate_with_headers))

    print()
    print("Same text, other encodings")
    print("lane  encoding        ratio  B/cycle  with headers  bubbles ROB 4 / 8 / 12")
    failed = False
    for record in records:
        for name, stream in variants(bytes(record.body.out)):
            body = decode_body(stream, 0)
            if body.code or body.out != record.body.out:
                print("decode of %s failed" % name)
                failed = True
                continue
            estimate = Estimate(body)
            bubbles = " / ".join("%.3f" % estimate.bubbles(depth, warm_up) for depth in ROB_DEPTHS)
            print("%4d  %-14s  %5.2f  %7.2f  %12.2f  %s" % (
                record.lane, name, estimate.size / estimate.input, estimate.rate, estimate.rate_with_headers, bubbles))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
