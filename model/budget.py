ROOT_BITS = 9
DYNAMIC_LITERALS = 3
FIXED_LITERALS = 2
STORED_BYTES = 4
STORED_HEADER_CYCLES = 2

# Placeholder for the table build until the lane RTL measures it
TABLE_BUILD_CYCLES = 768
DYNAMIC_HEADER_CYCLES = 20


def header_cycles(block):
    if block["kind"] == 2:
        return DYNAMIC_HEADER_CYCLES + block["header_symbols"] + TABLE_BUILD_CYCLES
    if block["kind"] == 0:
        return STORED_HEADER_CYCLES
    return 1


def lookup_cycles(length):
    return 1 if length <= ROOT_BITS else 2


def steps(block, out, position):
    """Yield (cycles, token) per decoder step of a block whose output starts at out[position]."""
    events = block["events"]
    kind = block["kind"]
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
                cycles = 1
            else:
                if event[2] <= ROOT_BITS:
                    total = event[2]
                    while len(group) < DYNAMIC_LITERALS and index + len(group) < len(events):
                        following = events[index + len(group)]
                        if following[0] != "lit" or total + following[2] > ROOT_BITS:
                            break
                        total += following[2]
                        group.append(following)
                cycles = lookup_cycles(event[2])
            chunk = bytes(symbol[1] for symbol in group)
            position += len(chunk)
            index += len(group)
            yield cycles, ("lit", chunk)
        elif event[0] == "copy":
            _, length, distance, length_bits, distance_bits = event
            if kind == 1:
                cycles = 2
            else:
                cycles = lookup_cycles(length_bits) + lookup_cycles(distance_bits)
            position += length
            index += 1
            yield cycles, ("copy", length, distance)
        else:
            index += 1
            yield (1 if kind == 1 else lookup_cycles(event[1])), ("end",)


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
