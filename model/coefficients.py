"""Interpolator coefficient table shared by the reference model and the ROM generator."""

from fractions import Fraction

PHASES = 64
COEFFICIENT_BITS = 9
COEFFICIENT_SCALE = 128


def tap_offsets(taps):
    return list(range(-(taps // 2 - 1), taps // 2 + 1))


def round_half_away(value):
    magnitude = abs(value)
    whole = int(magnitude)
    if magnitude - whole >= Fraction(1, 2):
        whole += 1
    return whole if value >= 0 else -whole


def lagrange_weights(taps, mu):
    offsets = tap_offsets(taps)
    weights = []
    for k, node in enumerate(offsets):
        weight = Fraction(1)
        for j, other in enumerate(offsets):
            if j != k:
                weight *= Fraction(mu - other, node - other)
        weights.append(weight)
    return weights


def coefficient_table(taps):
    if taps not in (4, 6, 8):
        raise ValueError(f"TAPS must be 4, 6 or 8, not {taps}")
    limit = 1 << (COEFFICIENT_BITS - 1)
    table = []
    for phase in range(PHASES):
        mu = Fraction(phase, PHASES)
        row = [round_half_away(weight * COEFFICIENT_SCALE) for weight in lagrange_weights(taps, mu)]
        if any(not -limit <= value < limit for value in row):
            raise ValueError(f"coefficient out of range at phase {phase}: {row}")
        table.append(row)
    return table


if __name__ == "__main__":
    for taps in (4, 6, 8):
        table = coefficient_table(taps)
        print(taps, min(min(row) for row in table), max(max(row) for row in table), table[32])
