"""Smooth EAM tables fitted into the 16-bit spline coefficients."""

from math import sqrt

from .arith import table_word

INTERVALS = 128


def hermite(value0, value1, slope0, slope1):
    """Cubic in the fraction t through two values and slopes (per unit t)."""
    c3 = 2 * (value0 - value1) + slope0 + slope1
    c2 = 3 * (value1 - value0) - 2 * slope0 - slope1
    return (c3, c2, slope0, value0)


def quantize(coefficients):
    result = []
    for coefficient in coefficients:
        # coefficients enter the Horner steps as c * 2^8
        value = round(coefficient / 256)
        if not -0x8000 <= value <= 0x7FFF:
            raise ValueError(f"coefficient {coefficient} does not fit")
        result.append(value)
    return tuple(result)


def fit(function, slope, index):
    """Quantized coefficients of interval index, with u = (index + t) / 128."""
    width = 1.0 / INTERVALS
    start = index * width
    end = start + width
    return quantize(hermite(function(start), function(end), slope(start) * width, slope(end) * width))


def eam_table(cutoff_fraction, density_peak, pair_peak, fprime_low, knee):
    """Table words 0..255 for a cutoff at u = cutoff_fraction of the table span.

    Density (1 - w)^3 and pair factor (1 - w)^2 (3w - 1) in w = u / cutoff_fraction,
    embedding derivative fprime_low / sqrt(1 + knee * v) over the density span v.
    """
    # products rather than ** keep libm's pow out of the tables
    def density(u):
        w = u / cutoff_fraction
        return density_peak * (1 - w) * (1 - w) * (1 - w) if w < 1 else 0.0

    def density_slope(u):
        w = u / cutoff_fraction
        return -3 * density_peak * (1 - w) * (1 - w) / cutoff_fraction if w < 1 else 0.0

    def pair(u):
        w = u / cutoff_fraction
        return pair_peak * (1 - w) * (1 - w) * (3 * w - 1) if w < 1 else 0.0

    def pair_slope(u):
        w = u / cutoff_fraction
        return pair_peak * (1 - w) * (5 - 9 * w) / cutoff_fraction if w < 1 else 0.0

    def embedding(v):
        return 2 * fprime_low * (sqrt(1 + knee * v) - 1) / knee

    def fprime(v):
        return fprime_low / sqrt(1 + knee * v)

    def fprime_slope(v):
        return -fprime_low * knee / (2 * (1 + knee * v) * sqrt(1 + knee * v))

    words = []
    for index in range(INTERVALS):
        words.append(table_word(fit(density, density_slope, index), fit(pair, pair_slope, index)))
    for index in range(INTERVALS):
        words.append(table_word(fit(embedding, fprime, index), fit(fprime, fprime_slope, index)))
    return words


def random_word(prng, limit):
    """Table word with every coefficient in [-limit, limit]."""
    fields = [prng.between(-limit, limit) for _ in range(8)]
    return table_word(fields[:4], fields[4:])


def write_table(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:032x}\n")


def read_table(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    if len(words) != 256:
        raise ValueError(f"{path}: a table holds 256 words")
    return words
