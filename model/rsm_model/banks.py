BANKS = 8
WORDS = 512
BIN_MAX = 0xFFFF


def empty():
    return [[0] * WORDS for _ in range(BANKS)]


def bank_pair(hyp, d):
    """Odd Doppler rows of map k sit in the bank pair of map k + 1, so a post's four bins use four banks."""
    return (hyp + (d & 1)) & 3


def bin_location(hyp, r, d):
    return 2 * bank_pair(hyp, d) + (r & 1), 16 * d + (r >> 1)


def route(valid, addr, inc, hyp):
    """Bank updates of one lane request, in crossbar order (slot 2 pd + pr)."""
    updates = []
    for slot in range(4):
        if (valid >> slot) & 1:
            word = (addr >> (9 * slot)) & 0x1FF
            increment = (inc >> (8 * slot)) & 0xFF
            updates.append((2 * ((hyp + (slot >> 1)) & 3) + (slot & 1), word, increment))
    return updates


def apply(updates, banks=None):
    """Add (bank, word, increment) updates in order; returns (banks, saturated)."""
    banks = empty() if banks is None else [list(bank) for bank in banks]
    saturated = False
    for bank, word, increment in updates:
        total = banks[bank][word] + increment
        if total > BIN_MAX:
            total = BIN_MAX
            saturated = True
        banks[bank][word] = total
    return banks, saturated
