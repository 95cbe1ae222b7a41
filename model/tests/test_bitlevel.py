from model.arith import accumulate, horner_step, scale_term
from model.prng import SplitMix


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value | -(value & (1 << (bits - 1)))


def clamp_bits(total, bits):
    """Saturate a (bits + 1)-bit two's complement sum held as an unsigned vector."""
    top = (total >> bits) & 1
    below = (total >> (bits - 1)) & 1
    if top == below:
        return total & ((1 << bits) - 1), False
    return ((1 << (bits - 1)) - 1) if top == 0 else (1 << (bits - 1)), True


def horner_by_bits(value, fraction, addend):
    # 40-bit product of a sign-extended value, bits 39:16 kept
    product = ((value & 0xFFFFFFFFFF) * fraction) & ((1 << 40) - 1)
    shifted = (product >> 16) & 0xFFFFFF
    total = (sign_extend(shifted, 24) + sign_extend(addend, 24)) & ((1 << 25) - 1)
    result, flag = clamp_bits(total, 24)
    return sign_extend(result, 24), flag


def scale_by_bits(total, g0):
    product = ((total & ((1 << 49) - 1)) * (g0 & ((1 << 49) - 1))) & ((1 << 49) - 1)
    shifted = sign_extend(product >> 23, 26)
    if shifted > (1 << 23) - 1:
        return (1 << 23) - 1, True
    if shifted < -(1 << 23):
        return -(1 << 23), True
    return shifted, False


def corners(bits, signed=True):
    low = -(1 << (bits - 1)) if signed else 0
    high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
    return [low, low + 1, -1, 0, 1, high - 1, high] if signed else [0, 1, 0x8000, high - 1, high]


def test_horner_matches_a_bit_vector_datapath():
    prng = SplitMix(11)
    samples = [(v, f, a) for v in corners(24) for f in corners(16, False) for a in corners(24)]
    for _ in range(5000):
        samples.append((prng.between(-(1 << 23), (1 << 23) - 1), prng.below(1 << 16),
                        prng.between(-(1 << 23), (1 << 23) - 1)))
    for value, fraction, addend in samples:
        assert horner_step(value, fraction, addend) == horner_by_bits(value, fraction, addend)


def test_scale_matches_a_bit_vector_datapath():
    prng = SplitMix(12)
    samples = [(s, g) for s in corners(25) for g in corners(24)]
    for _ in range(5000):
        samples.append((prng.between(-(1 << 24), (1 << 24) - 2), prng.between(-(1 << 23), (1 << 23) - 1)))
    for total, g0 in samples:
        assert scale_term(total, g0) == scale_by_bits(total, g0)


def test_accumulator_matches_a_bit_vector_adder():
    prng = SplitMix(13)
    for _ in range(5000):
        value = prng.between(-(1 << 47), (1 << 47) - 1)
        product = prng.between(-(1 << 46), 1 << 46)
        total = (value + product) & ((1 << 49) - 1)
        result, flag = clamp_bits(total, 48)
        assert accumulate(value, product) == (sign_extend(result, 48), flag)
