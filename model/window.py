import argparse
import sys
from collections import deque

from model.budget import Costs, header_cycles
from model.inflate import DIST_BASE, DIST_EXTRA, DYNAMIC_LITERALS, LENGTH_EXTRA, ROOT_BITS
from model.rate import workload_bodies

LINE_BYTES = 16
HISTORY_BANKS = 8
TOKEN_FIFO = 4
ROB_DEPTH = 4
WARM_UP = 1024
GAP_CYCLES = 64
CYCLE_LIMIT = 4

# Start of each body, as the RTL bench run of the workload shows it
FIRST_WORD = 7
WORD_SPACING = 2
WRAPPER_CYCLES = (0, 1, 3)
HEADER_EXTRA = 1

# Bit window
WORD_BITS = 32
REFILL_LIMIT = 64
WINDOW_BITS = 96
STEP_BITS = 32
LONG_STEP_BITS = 40

# Ends of a first literal code at which the second-literal decoder reads (codes of 5 bits or more)
PAIR_OFFSETS = range(5, ROOT_BITS + 1)


def distance_symbol(distance):
    return max(index for index, base in enumerate(DIST_BASE) if base <= distance)


# DECODER
# A step is (free, entry, bits, need). A free cycle runs whatever the token pipeline does (the
# prime and long-code find states). Any other cycle waits while the pipeline is stalled or the
# window holds fewer than `need` bits, then consumes `bits` and passes `entry` to the first
# pipeline stage: ("lit", count), ("len", length), ("dist", distance), ("copy", length, distance)
# or None.

class Decoder:
    """Steps of the lane decoder as built, or with the decoder changes of the attempts.

    With `match_entries` a first-level entry also holds a match whose length code, its extra bits
    and the distance code lie within the index, and the match takes one step. With `pairs` a
    lookup whose literals end at bit 5 to 9 takes one more literal whose code has `pairs` bits or
    fewer, read from a table of short codes.
    """

    def __init__(self, match_entries=False, pairs=0):
        self.match_entries = match_entries
        self.pairs = pairs

    @staticmethod
    def lead(cycles):
        """Cycles of a long code before the step that consumes it."""
        return [(False, None, 0, STEP_BITS), (True, None, 0, 0)][:cycles - 1]

    def literals(self, events, index):
        """Literals that one lookup takes, and their code bits."""
        bits = events[index][2]
        count = 1
        if bits > ROOT_BITS:
            return count, bits
        while count < DYNAMIC_LITERALS and index + count < len(events):
            following = events[index + count]
            if following[0] != "lit" or bits + following[2] > ROOT_BITS:
                break
            bits += following[2]
            count += 1
        if self.pairs and bits in PAIR_OFFSETS and index + count < len(events):
            following = events[index + count]
            if following[0] == "lit" and following[2] <= self.pairs:
                bits += following[2]
                count += 1
        return count, bits

    def steps(self, block):
        costs = Costs(block)
        events = block["events"]
        steps = [(True, None, 0, 0)]
        index = 0
        while index < len(events):
            event = events[index]
            if event[0] == "lit":
                count, bits = self.literals(events, index)
                steps += self.lead(costs.litlen(event[1]))
                steps.append((False, ("lit", count), bits, STEP_BITS))
                index += count
            elif event[0] == "copy":
                _, length, distance, length_code, distance_code, symbol = event
                length_bits = length_code + LENGTH_EXTRA[symbol - 257]
                distance_bits = distance_code + DIST_EXTRA[distance_symbol(distance)]
                steps += self.lead(costs.litlen(symbol))
                if self.match_entries and length_bits + distance_code <= ROOT_BITS:
                    steps.append((False, ("copy", length, distance), length_bits + distance_bits, STEP_BITS))
                else:
                    cycles = costs.distance(distance_code)
                    steps.append((False, ("len", length), length_bits, STEP_BITS))
                    steps += self.lead(cycles)
                    steps.append((False, ("dist", distance), distance_bits, STEP_BITS if cycles == 1 else LONG_STEP_BITS))
                index += 1
            else:
                steps += self.lead(costs.litlen(256))
                steps.append((False, None, event[1], STEP_BITS))
                index += 1
        return steps


# LANE

class Lane:
    """One lane from its prime state to its last data beat, cycle by cycle.

    Words reach the bit window whenever it takes one, and east credits are never short, which is
    what the RTL bench run of the workload shows for the paced source.
    """

    def __init__(self, steps, size, start, token_fifo=TOKEN_FIFO, rob_depth=ROB_DEPTH):
        self.steps = steps
        self.size = size
        self.start = start
        self.token_fifo = token_fifo
        self.rob_depth = rob_depth
        self.stalls = 0
        self.input_waits = 0

    def room(self, dst, lines_used, length):
        if dst % LINE_BYTES + length > LINE_BYTES:
            return lines_used <= self.rob_depth - 2
        return lines_used <= self.rob_depth - 1

    def run(self):
        """Output bytes of every cycle, as out_valid shows them."""
        steps = self.steps
        step = 0
        bits = WINDOW_BITS
        first = second = token = None
        pending_length = 0
        fifo = deque()
        copy_active = False
        copy_remaining = copy_distance = copy_source = copy_length = 0
        dst = 0
        lines_used = 0
        merges = deque()
        address = None
        prod = 0
        history_line = 0
        head_line = 0
        send = 0
        out = [0] * (self.start + 1)
        cycle = 0
        while send < self.size:
            if cycle > self.start + CYCLE_LIMIT * self.size:
                raise RuntimeError("lane stopped at byte %d of %d" % (send, self.size))
            out.append(0)

            # token FIFO
            ready = len(fifo) < self.token_fifo
            stall = token is not None and not ready
            push = token if token is not None and ready else None

            # history reads of the address stage hold off a line write to their bank
            banks = set()
            if address is not None:
                source, length = address
                ahead = source // LINE_BYTES - head_line
                if ahead < 2:
                    banks.add(source // LINE_BYTES % HISTORY_BANKS)
                if source % LINE_BYTES + length > LINE_BYTES and ahead <= 0:
                    banks.add((source // LINE_BYTES + 1) % HISTORY_BANKS)
            grant = history_line < prod // LINE_BYTES and history_line % HISTORY_BANKS not in banks
            head_free = history_line > head_line and send // LINE_BYTES > head_line

            # sequencer
            address = None
            length = 0
            chunk = None
            if copy_active:
                length = copy_length
                chunk = (copy_remaining, copy_distance, copy_source)
            elif fifo:
                head = fifo[0]
                if head[0] == "lit":
                    length = head[1]
                else:
                    length = min(head[1], head[2], LINE_BYTES)
                    chunk = (head[1], head[2], dst - head[2])
            new_line = False
            if length and self.room(dst, lines_used, length):
                if not copy_active:
                    fifo.popleft()
                if chunk is not None:
                    remaining, distance, source = chunk
                    address = (source, length)
                    remaining -= length
                    short = distance < LINE_BYTES
                    copy_active = remaining > 0
                    copy_remaining = remaining
                    copy_distance = distance * 2 if short else distance
                    copy_source = source if short else source + LINE_BYTES
                    copy_length = min(remaining, copy_distance, LINE_BYTES)
                new_line = dst % LINE_BYTES + length >= LINE_BYTES
                dst += length
                merges.append((cycle + 3, dst))

            # decoder and bit window
            entry = None
            consumed = 0
            if cycle >= self.start and step < len(steps):
                free, value, take, need = steps[step]
                if free:
                    step += 1
                elif stall:
                    self.stalls += 1
                elif bits < need:
                    self.input_waits += 1
                else:
                    step += 1
                    entry = value
                    consumed = take
                bits += (WORD_BITS if bits <= REFILL_LIMIT else 0) - consumed

            # token pipeline
            if not stall:
                made = None
                if second is not None:
                    if second[0] == "len":
                        pending_length = second[1]
                    elif second[0] == "dist":
                        made = ("copy", pending_length, second[1])
                    else:
                        made = second
                token = made
                second = first
                first = entry
            if push is not None:
                fifo.append(push)

            # output link
            available = prod - send
            if available >= 2:
                out[cycle + 1] = 2
                send += 2
            elif available == 1 and send == self.size - 1:
                out[cycle + 1] = 1
                send += 1

            # registers
            while merges and merges[0][0] == cycle:
                prod = merges.popleft()[1]
            lines_used += int(new_line) - int(head_free)
            history_line += int(grant)
            head_line += int(head_free)
            cycle += 1
        return out


# WORKLOAD

def lane_start(record, block):
    """Cycle of the prime state: first word, wrapper fields, block header and table build."""
    return (FIRST_WORD + WORD_SPACING * record.lane + WRAPPER_CYCLES[record.format]
            + header_cycles(block) + HEADER_EXTRA)


def workload_lanes(vectors, decoder, token_fifo=TOKEN_FIFO, rob_depth=ROB_DEPTH, moves=(0, 0, 0, 0)):
    lanes = []
    for record in workload_bodies(vectors):
        blocks = record.body.trace.blocks
        if len(blocks) != 1 or blocks[0]["kind"] != 2:
            raise ValueError("lane %d: the workload bodies hold one dynamic block each" % record.lane)
        start = lane_start(record, blocks[0]) + moves[record.lane]
        lane = Lane(decoder.steps(blocks[0]), len(record.body.out), start, token_fifo, rob_depth)
        lanes.append((record, lane))
    return lanes


def window(traces, warm_up=WARM_UP):
    """From the cycle after the last lane's warm-up byte to the cycle before the first lane's last byte."""
    starts = []
    ends = []
    for trace in traces:
        total = 0
        warm = None
        for cycle, count in enumerate(trace):
            total += count
            if warm is None and total >= warm_up:
                warm = cycle
        starts.append(warm + 1)
        ends.append(max(cycle for cycle, count in enumerate(trace) if count) - 1)
    return max(starts), min(ends)


def bubble_stretches(trace, first, last):
    """Runs of cycles without a beat, joined across gaps shorter than GAP_CYCLES: (start, end, idle, bytes before)."""
    stretches = []
    for cycle in range(first, last + 1):
        if trace[cycle]:
            continue
        if stretches and cycle - stretches[-1][1] < GAP_CYCLES:
            stretches[-1][1] = cycle
            stretches[-1][2] += 1
        else:
            stretches.append([cycle, cycle, 1, sum(trace[:cycle])])
    return stretches


def decoder_profile(steps, size, span=WARM_UP):
    """Decoder bytes per cycle and share of cycles that take literals, per `span` output bytes."""
    profile = []
    produced = cycles = literal_cycles = 0
    base_bytes = base_cycles = base_literals = 0
    pending = 0
    for _, entry, _, _ in steps:
        cycles += 1
        if entry is None:
            continue
        if entry[0] == "lit":
            produced += entry[1]
            literal_cycles += 1
        elif entry[0] == "len":
            pending = entry[1]
        elif entry[0] == "dist":
            produced += pending
        else:
            produced += entry[1]
        if produced >= base_bytes + span or produced == size:
            spent = cycles - base_cycles
            profile.append((base_bytes, (produced - base_bytes) / spent, (literal_cycles - base_literals) / spent))
            base_bytes, base_cycles, base_literals = produced, cycles, literal_cycles
    return profile


def main():
    parser = argparse.ArgumentParser(description="Throughput window of the workload run, four lanes cycle by cycle")
    parser.add_argument("vectors", nargs="?", default="tests/cases/vectors/workload")
    parser.add_argument("--token-fifo", type=int, default=TOKEN_FIFO, help="token FIFO entries (4)")
    parser.add_argument("--rob-depth", type=int, default=ROB_DEPTH, help="reorder-buffer lines (4)")
    parser.add_argument("--match-entries", action="store_true",
                        help="first-level entries that hold a whole match within the index")
    parser.add_argument("--pairs", type=int, default=0,
                        help="second literal of a lookup, with a code of up to this many bits (0: none)")
    parser.add_argument("--move", default="0,0,0,0",
                        help="cycles added to the start of lanes 0 to 3, for example 20,-20,0,0")
    parser.add_argument("--stretches", action="store_true", help="list the cycles without a beat in the window")
    parser.add_argument("--profile", action="store_true", help="decoder rate per 1,024 output bytes of each body")
    parser.add_argument("--trace", help="write the output bytes of every lane and cycle to this file")
    arguments = parser.parse_args()

    decoder = Decoder(arguments.match_entries, arguments.pairs)
    moves = [int(value) for value in arguments.move.split(",")]
    if len(moves) != 4:
        parser.error("--move takes four values")
    lanes = workload_lanes(arguments.vectors, decoder, arguments.token_fifo, arguments.rob_depth, moves)
    traces = [lane.run() for _, lane in lanes]
    first, last = window(traces)
    length = last - first + 1

    print("token FIFO %d, ROB_DEPTH %d, match entries %s, pairs %d" % (
        arguments.token_fifo, arguments.rob_depth, "yes" if arguments.match_entries else "no", arguments.pairs))
    print("window: lane cycles %d to %d, %d cycles" % (first, last, length))
    print("lane  start  decoder B/cycle  window B/cycle  idle cycles  stalled  input waits")
    total = 0
    for (record, lane), trace in zip(lanes, traces):
        sent = sum(trace[first:last + 1])
        total += sent
        idle = sum(1 for count in trace[first:last + 1] if count == 0)
        print("%4d  %5d  %15.2f  %14.4f  %11d  %7d  %11d" % (
            record.lane, lane.start, lane.size / len(lane.steps), sent / length, idle, lane.stalls, lane.input_waits))
    print("window: %.4f bytes per cycle" % (total / length))

    if arguments.stretches:
        for (record, lane), trace in zip(lanes, traces):
            for start, end, idle, before in bubble_stretches(trace, first, last):
                print("lane %d: cycles %d to %d, %d without a beat, from output byte %d" % (
                    record.lane, start, end, idle, before))

    if arguments.profile:
        for record, lane in lanes:
            print("lane %d decoder:" % record.lane, " ".join(
                "%.2f (%d%%)" % (rate, round(100 * share)) for _, rate, share in decoder_profile(lane.steps, lane.size)))

    if arguments.trace:
        with open(arguments.trace, "w") as handle:
            for cycle in range(max(len(trace) for trace in traces)):
                handle.write("%d %s\n" % (cycle, " ".join(str(trace[cycle]) if cycle < len(trace) else "0"
                                                         for trace in traces)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
