RULES_PER_AUTOMATON = 4
MAX_STATES = 256
MAX_CLASSES0 = 16
MAX_CLASSES1 = 15
MAX_PAIR_CLASSES = 16
NO_BYTE = 15
MAP_WORDS = 64
ROWS = 256

SCAN_BASE = 0x800
STAGE = [SCAN_BASE + 4 * index for index in range(4)]
COMMIT = SCAN_BASE + 0x10
BYTE_MAP0 = 0
BYTE_MAP1 = 1
PAIR_MAP = 2
TRANSITION0 = 3
TRANSITION1 = 4


class RuleError(Exception):
    pass


class Rule:
    def __init__(self, pattern, nocase=False):
        self.pattern = pattern.encode() if isinstance(pattern, str) else bytes(pattern)
        self.nocase = nocase
        if nocase:
            self.pattern = self.pattern.lower()

    def accepts(self, index, byte):
        if self.nocase and 0x41 <= byte <= 0x5A:
            byte += 0x20
        return self.pattern[index] == byte

    def __repr__(self):
        text = self.pattern.decode("latin-1")
        return "%r%s" % (text, " nocase" if self.nocase else "")


def lower(data):
    return bytes(byte + 0x20 if 0x41 <= byte <= 0x5A else byte for byte in data)


def reference_flags(rules, data):
    flags = [0] * len(data)
    folded = None
    for number, rule in enumerate(rules):
        if rule.nocase:
            if folded is None:
                folded = lower(data)
            text = folded
        else:
            text = bytes(data)
        start = text.find(rule.pattern)
        while start >= 0:
            flags[start + len(rule.pattern) - 1] |= 1 << number
            start = text.find(rule.pattern, start + 1)
    return flags


# BYTE AUTOMATON

def byte_automaton(rules):
    # a state is the set of live partial matches, as in Aho-Corasick
    start = frozenset()
    states = [start]
    index = {start: 0}
    delta = []
    position = 0
    while position < len(states):
        current = states[position]
        row = []
        for byte in range(256):
            following = set()
            for number, rule in enumerate(rules):
                if rule.accepts(0, byte):
                    following.add((number, 1))
            for number, matched in current:
                rule = rules[number]
                if matched < len(rule.pattern) and rule.accepts(matched, byte):
                    following.add((number, matched + 1))
            following = frozenset(following)
            if following not in index:
                index[following] = len(states)
                states.append(following)
            row.append(index[following])
        delta.append(row)
        position += 1
    output = []
    for state in states:
        flags = 0
        for number, matched in state:
            if matched == len(rules[number].pattern):
                flags |= 1 << number
        output.append(flags)
    return delta, output


def refine(signature, successors, count):
    """Merge equivalent states; returns a block number per state, state 0 in block 0."""
    block = [None] * count
    names = {}
    for state in range(count):
        block[state] = names.setdefault(signature(state), len(names))
    while True:
        names = {}
        refined = [names.setdefault((block[state], tuple(block[s] for s in successors(state))), len(names))
                   for state in range(count)]
        if len(names) == len(set(block)):
            break
        block = refined
    order = {}
    for state in range(count):
        order.setdefault(block[state], len(order))
    return [order[block[state]] for state in range(count)]


class Automaton:
    def __init__(self, rules):
        if not 1 <= len(rules) <= RULES_PER_AUTOMATON:
            raise RuleError("%d rules, at most %d fit" % (len(rules), RULES_PER_AUTOMATON))
        self.rules = list(rules)
        delta, output = byte_automaton(self.rules)

        # byte classes of the byte automaton
        columns = {}
        byte_class = []
        for byte in range(256):
            column = tuple(row[byte] for row in delta)
            byte_class.append(columns.setdefault(column, len(columns)))
        representative = [byte_class.index(number) for number in range(len(columns))]
        classes = range(len(columns))

        # states at even offsets and their pair moves
        def pair(state, first, second):
            middle = delta[state][representative[first]]
            last = delta[middle][representative[second]]
            return last, output[middle], output[last]

        even = [0]
        seen = {0}
        position = 0
        while position < len(even):
            for first in classes:
                for second in classes:
                    last = pair(even[position], first, second)[0]
                    if last not in seen:
                        seen.add(last)
                        even.append(last)
            position += 1
        pairs = [(first, second) for first in classes for second in classes]
        moves = [[pair(state, first, second) for first, second in pairs] for state in even]
        where = {state: number for number, state in enumerate(even)}

        # fewest stride-2 states
        block = refine(lambda state: tuple((move[1], move[2]) for move in moves[state]),
                       lambda state: [where[move[0]] for move in moves[state]], len(even))
        self.state_count = max(block) + 1
        if self.state_count > MAX_STATES:
            raise RuleError("%d states, at most %d fit" % (self.state_count, MAX_STATES))
        members = {}
        for state, number in enumerate(block):
            members.setdefault(number, state)
        column = {}
        for index, key in enumerate(pairs):
            column[key] = tuple((block[where[moves[members[number]][index][0]]],
                                 moves[members[number]][index][1], moves[members[number]][index][2])
                                for number in range(self.state_count))

        # byte classes of each position
        names0 = {}
        group0 = [names0.setdefault(tuple(column[(first, second)] for second in classes), len(names0))
                  for first in classes]
        names1 = {}
        group1 = [names1.setdefault(tuple(column[(first, second)] for first in classes), len(names1))
                  for second in classes]
        if len(names0) > MAX_CLASSES0:
            raise RuleError("%d classes for byte 0, at most %d fit" % (len(names0), MAX_CLASSES0))
        if len(names1) > MAX_CLASSES1:
            raise RuleError("%d classes for byte 1, at most %d fit" % (len(names1), MAX_CLASSES1))
        self.class0 = [group0[byte_class[byte]] for byte in range(256)]
        self.class1 = [group1[byte_class[byte]] for byte in range(256)]

        # pair classes
        names = {}
        self.pair_class = {}
        self.entries = []
        for first in classes:
            for second in classes:
                key = (group0[first], group1[second])
                if key in self.pair_class:
                    continue
                value = column[(first, second)]
                if value not in names:
                    names[value] = len(names)
                    self.entries.append(value)
                self.pair_class[key] = names[value]
        if len(names) > MAX_PAIR_CLASSES:
            raise RuleError("%d pair classes, at most %d fit" % (len(names), MAX_PAIR_CLASSES))

        # A lone byte 0 ends the body, so its next state is never used. Any pair class that
        # starts with the same class gives the right flags for byte 0.
        for first in range(len(names0)):
            self.pair_class[(first, NO_BYTE)] = self.pair_class[(first, 0)]

        self.build_images()

    def build_images(self):
        self.byte_map = [self.map_image(self.class0), self.map_image(self.class1)]
        cells = [0] * (MAP_WORDS * 4)
        for (first, second), value in self.pair_class.items():
            cells[(first << 4) | second] = value
        self.pair_map = [sum(cells[4 * address + field] << (7 * field) for field in range(4))
                         for address in range(MAP_WORDS)]
        rows = []
        for state in range(ROWS):
            row = 0
            if state < self.state_count:
                for number, value in enumerate(self.entries):
                    following, flags0, flags1 = value[state]
                    row |= (following | flags0 << 8 | flags1 << 12) << (16 * number)
            rows.append(row)
        mask = (1 << 128) - 1
        self.transition = [[row & mask for row in rows], [row >> 128 for row in rows]]

    @staticmethod
    def map_image(classes):
        return [sum(classes[4 * address + field] << (7 * field) for field in range(4))
                for address in range(MAP_WORDS)]

    def images(self):
        return {BYTE_MAP0: self.byte_map[0], BYTE_MAP1: self.byte_map[1], PAIR_MAP: self.pair_map,
                TRANSITION0: self.transition[0], TRANSITION1: self.transition[1]}

    def summary(self):
        return "%d states, %d and %d byte classes, %d pair classes" % (
            self.state_count, max(self.class0) + 1, max(self.class1) + 1, len(self.entries))


def load_writes(automaton_number, images):
    writes = []
    for target in (BYTE_MAP0, BYTE_MAP1, PAIR_MAP, TRANSITION0, TRANSITION1):
        for address, word in enumerate(images[target]):
            words = 4 if target >= TRANSITION0 else 1
            for index in range(words):
                writes.append((STAGE[index], (word >> (32 * index)) & 0xFFFFFFFF))
            writes.append((COMMIT, address | target << 8 | automaton_number << 12))
    return writes


def scan(images, data):
    """Flags per byte, read from the table words as the automaton reads them."""
    flags = []
    state = 0
    for index in range(0, len(data), 2):
        first = data[index]
        class0 = (images[BYTE_MAP0][first >> 2] >> (7 * (first & 3))) & 15
        if index + 1 < len(data):
            second = data[index + 1]
            class1 = (images[BYTE_MAP1][second >> 2] >> (7 * (second & 3))) & 15
        else:
            class1 = NO_BYTE
        word = images[PAIR_MAP][(class0 << 2) | (class1 >> 2)]
        pair_class = (word >> (7 * (class1 & 3))) & 15
        if pair_class < 8:
            entry = (images[TRANSITION0][state] >> (16 * pair_class)) & 0xFFFF
        else:
            entry = (images[TRANSITION1][state] >> (16 * (pair_class - 8))) & 0xFFFF
        flags.append((entry >> 8) & 15)
        if class1 != NO_BYTE:
            flags.append((entry >> 12) & 15)
        state = entry & 0xFF
    return flags
