"""Fixed-point arithmetic of the tiles and the embedding evaluator."""


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    if value > high:
        return high, True
    if value < low:
        return low, True
    return value, False


def _check(name, value, bits, signed=True):
    if signed:
        good = fits(value, bits)
    else:
        good = 0 <= value < (1 << bits)
    if not good:
        raise ValueError(f"{name} {value} does not fit in {bits} bits")


def horner_step(value, fraction, addend):
    """One step: sat24(((value * fraction) >> 16) + addend) and its flag."""
    _check("value", value, 24)
    _check("fraction", fraction, 16, signed=False)
    _check("addend", addend, 24)

    # Python's >> floors, which is the arithmetic shift of the hardware
    return saturate(((value * fraction) >> 16) + addend, 24)


def cubic_steps(coefficients, fraction):
    """Cubic from (c3, c2, c1, c0), with the flag of each of its three steps."""
    c3, c2, c1, c0 = coefficients
    value = c3 << 8
    flags = []
    for coefficient in (c2, c1, c0):
        value, flag = horner_step(value, fraction, coefficient << 8)
        flags.append(flag)
    return value, flags


def cubic(coefficients, fraction):
    """Density, pair and embedding cubic from (c3, c2, c1, c0)."""
    value, flags = cubic_steps(coefficients, fraction)
    return value, any(flags)


def derivative_steps(coefficients, fraction):
    """Derivative g0 from the density word's (c3, c2, c1, c0), with the flag of each step."""
    c3, c2, c1, _ = coefficients
    g2 = (3 * c3) << 6
    g1, flag1 = horner_step(g2, fraction, c2 << 7)
    g0, flag0 = horner_step(g1, fraction, c1 << 6)
    return g0, [flag1, flag0]


def cubic_derivative(coefficients, fraction):
    """Derivative quadratic g0 from the density word's (c3, c2, c1, c0)."""
    value, flags = derivative_steps(coefficients, fraction)
    return value, any(flags)


def fprime_sum(fprime_i, fprime_j):
    _check("F'_i", fprime_i, 24)
    _check("F'_j", fprime_j, 24)
    return fprime_i + fprime_j


def scale_term(fprime_total, g0):
    """sat24((S * g0) >> 23) with S the exact 25-bit F' sum."""
    _check("S", fprime_total, 25)
    _check("g0", g0, 24)
    return saturate((fprime_total * g0) >> 23, 24)


def pair_factor(pair, scaled):
    """T = sat24(P + scaled term)."""
    return saturate(pair + scaled, 24)


def accumulate(accumulator, product):
    """48-bit saturating force accumulation."""
    _check("accumulator", accumulator, 48)
    _check("product", product, 48)
    return saturate(accumulator + product, 48)


# Table words

def coefficient_fields(word):
    """The eight signed 16-bit fields of a table word, bits 127:112 first."""
    return [to_signed(word >> shift, 16) for shift in range(112, -16, -16)]


def high_coefficients(word):
    """c3..c0 of a pair word, or the F coefficients of an embedding word."""
    return tuple(coefficient_fields(word)[:4])


def low_coefficients(word):
    """p3..p0 of a pair word, or e3..e0 of an embedding word."""
    return tuple(coefficient_fields(word)[4:])


def table_word(high, low):
    word = 0
    for coefficient in tuple(high) + tuple(low):
        _check("coefficient", coefficient, 16)
        word = (word << 16) | to_unsigned(coefficient, 16)
    return word
