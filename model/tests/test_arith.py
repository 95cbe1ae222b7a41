import pytest

from model.arith import (
    accumulate,
    cubic,
    cubic_derivative,
    cubic_steps,
    derivative_steps,
    fprime_sum,
    high_coefficients,
    horner_step,
    low_coefficients,
    pair_factor,
    saturate,
    scale_term,
    table_word,
    to_signed,
)

MAX24 = (1 << 23) - 1
MIN24 = -(1 << 23)
MAX48 = (1 << 47) - 1
MIN48 = -(1 << 47)


def test_saturate_limits():
    assert saturate(MAX24, 24) == (MAX24, False)
    assert saturate(MAX24 + 1, 24) == (MAX24, True)
    assert saturate(MIN24, 24) == (MIN24, False)
    assert saturate(MIN24 - 1, 24) == (MIN24, True)


def test_to_signed():
    assert to_signed(0x800000, 24) == MIN24
    assert to_signed(0xFFFFFFFF, 32) == -1
    assert to_signed(0x1_0000_0005, 32) == 5


# Horner steps

def test_horner_step_by_hand():
    # 2^20 * 0.5 + 0x100
    assert horner_step(0x100000, 0x8000, 0x100) == (0x80100, False)
    assert horner_step(1, 0xFFFF, 0) == (0, False)


def test_horner_step_rounds_toward_minus_infinity():
    assert horner_step(-1, 1, 0) == (-1, False)
    # -3 * 0.5 = -1.5
    assert horner_step(-3, 0x8000, 0) == (-2, False)
    assert horner_step(-0x10000, 0xFFFF, 0) == (-0xFFFF, False)


def test_horner_step_saturates():
    assert horner_step(MAX24, 0xFFFF, 0x7FFF00) == (MAX24, True)
    assert horner_step(MIN24, 0xFFFF, MIN24) == (MIN24, True)
    assert horner_step(0, 0, MAX24) == (MAX24, False)


def test_horner_step_checks_operands():
    with pytest.raises(ValueError):
        horner_step(1 << 23, 0, 0)
    with pytest.raises(ValueError):
        horner_step(0, 0x10000, 0)


def test_cubic_by_hand():
    # (t^3 + 2t^2 + 3t + 4) * 256 at t = 0.5 is 6.125 * 256
    assert cubic((1, 2, 3, 4), 0x8000) == (1568, False)
    assert cubic((0x1234, -0x777, 0x7FFF, -0x8000), 0) == (-0x800000, False)


def test_cubic_saturates_per_step():
    # h2 saturates to 0x7FFFFF, where one saturation at the end would give -786528
    assert cubic((0x7FFF, 0x7FFF, -0x8000, 0x0400), 0x8000) == (-1835009, True)


def test_cubic_extremes():
    assert cubic((0x7FFF,) * 4, 0xFFFE) == (MAX24, True)
    assert cubic((-0x8000,) * 4, 0x1234) == (MIN24, True)
    # no flag at fraction 0, where every step is exact
    assert cubic((-0x8000,) * 4, 0) == (MIN24, False)


def test_cubic_derivative_by_hand():
    # 64 * (3 t^2 + 4 t + 3) at t = 0.5 is 64 * 5.75
    assert cubic_derivative((1, 2, 3, 99), 0x8000) == (368, False)
    assert cubic_derivative((-0x8000, -0x8000, -0x8000, 0), 0x8000) == (-5767168, False)


def test_cubic_derivative_saturates():
    assert cubic_derivative((-0x8000, -0x8000, -0x8000, 0), 0xFFFF) == (MIN24, True)
    assert cubic_derivative((0x7FFF, 0x7FFF, 0x7FFF, 0), 0xFFFF) == (MAX24, True)


def test_steps_flag_where_they_saturate():
    # h2 = 0x400000, h1 = 0x400000 * 0.75 + 0x600000 saturates, h0 = 0x7FFFFF * 0.75 - 0x400000
    assert cubic_steps((0, 0x4000, 0x6000, -0x4000), 0xC000) == (0x1FFFFF, [False, True, False])
    assert cubic_steps((0, 0, 0x4000, 0x6000), 0xC000) == (MAX24, [False, False, True])
    assert cubic_steps((1, 2, 3, 4), 0x8000) == (1568, [False, False, False])


def test_derivative_steps_flag_where_they_saturate():
    # g1 stays in range, g0 leaves it upwards or downwards
    assert derivative_steps((0x7FFF, 10000, 0x7FFF, 0), 0xFF00) == (MAX24, [False, True])
    assert derivative_steps((-0x8000, -10000, -0x8000, 0), 0xFF00) == (MIN24, [False, True])
    assert derivative_steps((0x7FFF, 0x7FFF, 0x7FFF, 0), 0xFFFF) == (MAX24, [True, True])


# Pass-two arithmetic

def test_fprime_sum_is_exact():
    # 0xC00000 would read as negative in 24 bits
    assert fprime_sum(0x600000, 0x600000) == 0xC00000
    assert fprime_sum(MIN24, MIN24) == -(1 << 24)
    assert fprime_sum(MAX24, MAX24) == (1 << 24) - 2


def test_scale_term():
    assert scale_term(0xC00000, 1 << 20) == (1572864, False)
    assert scale_term(0xC00000, MAX24) == (MAX24, True)
    # (-2^24) * (-2^23) = 2^47, the largest scale product
    assert scale_term(-(1 << 24), MIN24) == (MAX24, True)
    assert scale_term(-(1 << 24), MAX24) == (MIN24, True)
    assert scale_term(-1, 1) == (-1, False)


def test_pair_factor_overflow():
    # the scaled density term added to the pair term overflows 24 bits
    assert pair_factor(MAX24, 1) == (MAX24, True)
    assert pair_factor(MIN24, -1) == (MIN24, True)
    assert pair_factor(MAX24, MIN24) == (-1, False)
    assert pair_factor(100, -200) == (-100, False)


def test_accumulator_saturates_in_256_extreme_pairs():
    product = MAX24 * MAX24
    value = 0
    flags = []
    for _ in range(256):
        value, flag = accumulate(value, product)
        flags.append(flag)
    assert value == MAX48
    # two products of 2^46 - 2^24 + 1 still fit
    assert flags[:3] == [False, False, True]
    assert all(flags[2:])


def test_accumulator_saturation_is_order_dependent():
    product = MAX24 * MAX24
    value = 0
    for step in (product, product, product, -product):
        value, _ = accumulate(value, step)
    assert value == MAX48 - product
    value = 0
    for step in (-product, product, product, product):
        value, _ = accumulate(value, step)
    assert value == 2 * product


def test_accumulator_negative_limit():
    value, flag = accumulate(MIN48 + 5, -6)
    assert (value, flag) == (MIN48, True)


# Table words

def test_table_word_fields():
    word = table_word((1, -1, 0x7FFF, -0x8000), (0x1234, 0, -2, 3))
    assert word == 0x0001_FFFF_7FFF_8000_1234_0000_FFFE_0003
    assert high_coefficients(word) == (1, -1, 0x7FFF, -0x8000)
    assert low_coefficients(word) == (0x1234, 0, -2, 3)
