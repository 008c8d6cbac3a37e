from model.deflate import canonical
from model.inflate import MAX_BITS


def second_level_entries(lengths, root):
    """Entries of the second-level tables that a code set needs behind a `root`-bit first level.

    Every first-level index that starts longer codes points at a table of
    2^(D - root) entries, D being the longest code under that index.
    """
    codes = canonical(lengths)
    deepest = {}
    for symbol, length in enumerate(lengths):
        if length > root:
            prefix = codes[symbol] >> (length - root)
            deepest[prefix] = max(deepest.get(prefix, 0), length)
    return sum(1 << (length - root) for length in deepest.values())


def popcount(value):
    return bin(value).count("1")


def deepest_set(symbols, root, maximum=MAX_BITS):
    """Complete code on at most `symbols` symbols with the most second-level entries.

    Returns (entries, lengths) with lengths as a count per code length. The
    codes longer than `root` fill the spare first-level indexes (slots) in
    canonical order, so the slots' deepest lengths never decrease. A slot
    whose codes run from length m to D costs at least 2^(m - root) + D - m
    symbols and adds 2^(D - root) entries.
    """
    # best[(last depth, slots, symbols)] = (entries, previous state, slot)
    best = {(root, 0, 0): (0, None, None)}
    frontier = [(root, 0, 0)]
    while frontier:
        following = []
        for key in frontier:
            depth, slots, used = key
            entries = best[key][0]
            lowest = max(depth, root + 1)
            for last in range(lowest, maximum + 1):
                cost = (1 << (lowest - root)) + last - lowest
                if used + cost > symbols or slots + 1 > 1 << root:
                    continue
                state = (last, slots + 1, used + cost)
                value = entries + (1 << (last - root))
                if state not in best:
                    following.append(state)
                    best[state] = (value, key, (lowest, last))
                elif best[state][0] < value:
                    best[state] = (value, key, (lowest, last))
        frontier = following

    winner = None
    for state, (entries, _, _) in best.items():
        depth, slots, used = state
        if slots and used + popcount((1 << root) - slots) <= symbols:
            if winner is None or entries > best[winner][0]:
                winner = state
    entries = best[winner][0]
    path = []
    state = winner
    while best[state][1] is not None:
        path.append(best[state][2])
        state = best[state][1]
    path.reverse()

    count = [0] * (maximum + 1)
    spare = (1 << root) - len(path)
    for bit in range(root):
        if spare >> bit & 1:
            count[root - bit] += 1
    for lowest, last in path:
        if last == lowest:
            count[last] += 1 << (last - root)
        else:
            count[lowest] += (1 << (lowest - root)) - 1
            for length in range(lowest + 1, last):
                count[length] += 1
            count[last] += 2
    return entries, count
