from .banks import bin_location
from .config import saturate

BINS = 1024
SUM_BITS = 48


def bin_values(meas, banks, index):
    r = index & 31
    d = index >> 5
    predicted = []
    for k in range(4):
        bank, word = bin_location(k, r, d)
        predicted.append(banks[bank][word])
    return meas[index], predicted


def sweep(meas, banks):
    """Normal equations of one sweep: ((A11, A12, A13, A22, A23, A33), (g1, g2, g3), E)."""
    a = [0] * 6
    g = [0] * 3
    energy = 0
    pairs = [(0, 0), (0, 1), (0, 2), (1, 1), (1, 2), (2, 2)]

    for index in range(BINS):
        m, p = bin_values(meas, banks, index)
        e = m - p[0]
        j = [p[k] - p[0] for k in (1, 2, 3)]
        for n, (row, col) in enumerate(pairs):
            a[n] += j[row] * j[col]
        for k in range(3):
            g[k] += j[k] * e
        energy += e * e

    # exact by construction, the check only guards the format
    for value in a + g + [energy]:
        assert saturate(value, SUM_BITS) == value
    return tuple(a), tuple(g), energy

