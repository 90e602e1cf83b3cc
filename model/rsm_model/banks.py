BANKS = 8
WORDS = 512
BIN_MAX = 0xFFFF


def empty():
    return [[0] * WORDS for _ in range(BANKS)]


def bin_location(hyp, r, d):
    return 2 * hyp + (r & 1), 16 * d + (r >> 1)


def route(valid, addr, inc, hyp):
    """Bank updates of one lane request, in crossbar order (even bin first)."""
    updates = []
    for parity in (0, 1):
        if (valid >> parity) & 1:
            word = (addr >> (9 * parity)) & 0x1FF
            increment = (inc >> (8 * parity)) & 0xFF
            updates.append((2 * hyp + parity, word, increment))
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
