import pytest

from model.arith import table_word
from model.cluster import (
    Cluster,
    Config,
    Tile,
    atoms,
    config_from_registers,
    config_refused,
    embedding_lookup,
    evaluate_fprime,
    fprime_order,
    pair_geometry,
)
from model.records import LIST1, LIST2, OWN, pack_record, terminator, unpack_force_words, unpack_record

LARGEST = (1 << 23) - 1
MAX48 = (1 << 47) - 1


def blank_table():
    return [0] * 256


def step_words(positions, candidates, fprimes=None):
    """OWN records and both lists of (x, y, z) candidates, with F'_j from fprimes."""
    words = [pack_record(OWN, atom, 0, *positions[atom]) for atom in sorted(positions)]
    words += [pack_record(LIST1, 0, 0, *position) for position in candidates] + [terminator(LIST1)]
    for number, position in enumerate(candidates):
        fprime = fprimes[number] if fprimes else 0
        words.append(pack_record(LIST2, 0, 0, *position, fprime=fprime))
    return words + [terminator(LIST2)]


# Configuration range rules

def test_config_range_rules():
    assert not config_refused(1 << 46, 23)
    assert config_refused((1 << 46) + 1, 23)
    assert config_refused((1 << 46) + 1, 31)
    assert config_refused(1 << 46, 22)
    assert not config_refused(1 << 45, 22)
    assert not config_refused(1 << 23, 0)
    assert config_refused((1 << 23) + 1, 0)
    assert not config_refused(0, 0)


def test_refused_config_is_rejected():
    with pytest.raises(ValueError):
        Config(1 << 46, 22, 0)
    Config(1 << 46, 23, 0)


def test_config_from_registers():
    assert config_from_registers(0x293D70A4, 0x00001F5C, 0x0516) == (0x1F5C293D70A4, 22, 5)
    # CUTOFF_HI holds bits 46:32 in its bits 14:0
    assert config_from_registers(0, 0xFFFF4000, 0xFFFF) == (1 << 46, 31, 31)


def test_case_words():
    assert Config(0x1F5C293D70A4, 22, 5).case_words() == [4, 0x293D70A4, 0x1F5C, 22, 5]


# Geometry

def test_differences_wrap_modulo_2_32():
    pair = pair_geometry((0x7FFFFFFF, 0, -(1 << 31)), (-0x7FFFFFFF, 5, (1 << 31) - 1), 1 << 46, 23)
    assert (pair.dx, pair.dy, pair.dz) == (2, 5, -1)
    assert pair.accepted and pair.r2 == 30


def test_fit_is_24_bits_of_the_32_bit_difference():
    assert not pair_geometry((0, 0, 0), ((1 << 24) + 5, 0, 0), 1 << 46, 23).fit
    assert not pair_geometry((0, 0, 0), (-(1 << 31), 0, 0), 1 << 46, 23).fit
    assert pair_geometry((0, 0, 0), (0, -(1 << 23), 0), 1 << 46, 23).fit
    assert not pair_geometry((0, 0, 0), (0, 1 << 23, 0), 1 << 46, 23).fit


def test_difference_of_2_23_is_dropped_by_both_atoms():
    here, there = (0, 0, 0), (1 << 23, 0, 0)
    forward = pair_geometry(here, there, 1 << 46, 23)
    backward = pair_geometry(there, here, 1 << 46, 23)
    assert not forward.fit and not forward.accepted
    assert backward.fit and backward.r2 == 1 << 46 and not backward.accepted


def test_largest_accepted_pair():
    pair = pair_geometry((0, 0, 0), (0, -LARGEST, 0), 1 << 46, 23)
    assert pair.accepted
    assert (pair.index, pair.fraction) == (127, 0xFFFE)


def test_cutoff_is_strict_and_zero_is_dropped():
    assert not pair_geometry((0, 0, 0), (3, 4, 0), 25, 0).accepted
    assert pair_geometry((0, 0, 0), (3, 4, 0), 26, 0).accepted
    assert not pair_geometry((7, 7, 7), (7, 7, 7), 1 << 46, 23).accepted


def test_index_and_fraction():
    # r^2 = 0x1000000 + 0x4DA90, shifted right by 4
    pair = pair_geometry((0, 0, 0), (0x1000, 0x234, 0), 1 << 27, 4)
    assert pair.r2 == 0x104DA90
    assert (pair.index, pair.fraction) == (0x10, 0x4DA9)


# Embedding evaluator

def test_embedding_lookup():
    assert embedding_lookup(-1, 4) == (0, 0, False)
    assert embedding_lookup(-(1 << 31), 0) == (0, 0, False)
    assert embedding_lookup(0x123456 << 4, 4) == (0x12, 0x3456, False)
    assert embedding_lookup(((1 << 23) << 4) - 1, 4) == (127, 0xFFFF, False)
    assert embedding_lookup((1 << 23) << 4, 4) == (127, 0xFFFF, True)
    assert embedding_lookup((1 << 31) - 1, 0) == (127, 0xFFFF, True)


def test_embedding_clamps_above_and_below():
    table = blank_table()
    table[128] = table_word((0, 0, 0, 0), (0x1111, 0x2222, 0x3333, -0x8000))
    table[255] = table_word((0, 0, 0, 0), (0, 0, 0, 0x6000))
    assert evaluate_fprime(0x7FFFFF00, 4, table) == (0x600000, True, False)
    assert evaluate_fprime(-(1 << 31), 4, table) == (-(1 << 23), False, False)


def test_embedding_saturation():
    table = blank_table()
    table[128 + 96] = table_word((0, 0, 0, 0), (0x7FFF,) * 4)
    assert evaluate_fprime(0x6080000, 4, table) == (LARGEST, False, True)


# Tile

def hand_table():
    table = blank_table()
    table[3] = table_word((0, 0, 0x40, 0x100), (0, 0, 0, -0x10))
    return table


def test_tile_pair_by_hand():
    config = Config(1 << 23, 0, 0)
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)

    # r^2 = 250000 = 0x3D090: index 3, fraction 0xD090
    candidate = pack_record(LIST1, x=300, y=400)
    tile.pass_one(unpack_record(candidate), hand_table(), config)
    assert tile.density == 16384 * 0xD090 // 65536 + 0x10000

    # S = 0.75, g0 = 0x40 * 64 = 4096, T = -4096 + 3072
    tile.load_fprime(0x400000)
    tile.pass_two(unpack_record(pack_record(LIST2, x=300, y=400, fprime=0x200000)), hand_table(), config)
    assert tile.forces == [-1024 * 300, -1024 * 400, 0]
    assert not tile.saturated


def test_self_pair_is_dropped():
    config = Config(1 << 23, 0, 0)
    tile = Tile(1, 2)
    tile.load_own(300, 400, 0)
    table = hand_table()
    table[0] = table_word((0, 0, 0, 0x7FFF), (0, 0, 0, 0x7FFF))
    tile.pass_one(unpack_record(pack_record(LIST1, x=300, y=400)), table, config)
    assert tile.density == 0 and tile.accepted == [0, 0]


def test_fprime_sum_above_24_bits_scales_positive():
    config = Config(1 << 46, 23, 0)
    table = blank_table()
    # g0 = 0x4000 * 64 = 2^20 at any fraction
    table[0] = table_word((0, 0, 0x4000, 0), (0, 0, 0, 0))
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)
    tile.load_fprime(0x600000)
    tile.pass_two(unpack_record(pack_record(LIST2, x=1, fprime=0x600000)), table, config)
    # S * g0 >> 23 = 0xC00000 * 2^20 >> 23 = 1572864, times dx = 1
    assert tile.forces == [1572864, 0, 0]


def test_pair_term_plus_scaled_term_saturates():
    config = Config(1 << 46, 23, 0)
    table = blank_table()
    table[0] = table_word((0, 0, 0x4000, 0), (0, 0, 0, 0x7FFF))
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)
    tile.load_fprime(0x100000)
    tile.pass_two(unpack_record(pack_record(LIST2, x=-1, fprime=0)), table, config)
    assert tile.forces == [-LARGEST, 0, 0]
    assert tile.saturated


def test_saturation_sites_name_the_step():
    config = Config(1 << 46, 23, 0)
    table = blank_table()
    # r^2 just below 2^39 * 1.75: index 1, fraction 0xBFFF
    table[1] = table_word((0, 0x4000, 0x6000, -0x4000), (0, 0, 0x4000, 0x6000))
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)
    offset = 980853
    pair = pair_geometry((0, 0, 0), (offset, 0, 0), config.cutoff, config.shift)
    assert (pair.index, pair.fraction) == (1, 0xBFFF)
    tile.pass_one(unpack_record(pack_record(LIST1, x=offset)), table, config)
    assert tile.saturation_sites == {"spline step 2"}

    # P saturates in the third step, and T = P because S * g0 is below 2^23
    tile.load_own(0, 0, 0)
    tile.pass_two(unpack_record(pack_record(LIST2, x=offset, fprime=1)), table, config)
    assert tile.saturation_sites == {"spline step 3"}
    assert tile.saturated
    tile.load_own(0, 0, 0)
    assert tile.saturation_sites == set() and not tile.saturated


def test_accumulators_saturate_over_256_extreme_pairs():
    config = Config(1 << 46, 23, 0)
    table = blank_table()
    table[127] = table_word((0x7FFF,) * 4, (0x7FFF,) * 4)
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)
    tile.load_fprime(0x600000)

    # 2^23 - 1 on two axes leaves the cutoff
    tile.pass_two(unpack_record(pack_record(LIST2, x=LARGEST, y=-LARGEST, fprime=0x600000)), table, config)
    assert tile.accepted[1] == 0

    for record in (pack_record(LIST2, x=LARGEST, fprime=0x600000), pack_record(LIST2, y=-LARGEST, fprime=0x600000)):
        for _ in range(128):
            tile.pass_two(unpack_record(record), table, config)
    assert tile.forces == [MAX48, -MAX48 - 1, 0]
    assert tile.saturated and tile.accepted[1] == 256


def test_density_of_256_most_negative_terms():
    config = Config(1 << 46, 23, 0)
    table = blank_table()
    table[64] = table_word((-0x8000,) * 4, (0,) * 4)
    tile = Tile(0, 0)
    tile.load_own(0, 0, 0)
    distance = 5954700
    record = unpack_record(pack_record(LIST1, z=distance))
    for _ in range(256):
        assert tile.pass_one(record, table, config).index == 64
    assert tile.density == -(1 << 31)


# Whole step

def line(columns, spacing=1000):
    return {atom: (spacing * atom, 0, 0) for atom in atoms(columns)}


def test_orders():
    assert atoms(3) == [0, 1, 2, 4, 5, 6, 8, 9, 10, 12, 13, 14]
    assert fprime_order(4)[:6] == [0, 4, 8, 12, 1, 5]
    assert fprime_order(3)[-4:] == [2, 6, 10, 14]


def test_step_matches_tiles():
    config = Config(1 << 23, 0, 0)
    table = hand_table()
    table[0] = table_word((0, 0, 0x10, 0x20), (0, 0, 1, -1))
    table[128] = table_word((0, 0, 0, 0), (0, 0, 0x100, -0x2000))
    cluster = Cluster(config, table)
    positions = line(4)
    candidates = [(1000 * atom + 300, 400, 0) for atom in (0, 5, 9)] + [(5000, 0, 0)]
    result = cluster.run_step(step_words(positions, candidates, [0x123456, -0x200000, 0, 0x7FFFFF]))

    # tile 5 drops its own atom and sees (5300, 400, 0) as tile 0 sees (300, 400, 0)
    assert result.accepted[5] == (1, 1)
    assert result.densities[5] == result.densities[0] != 0
    assert result.forces[5] != result.forces[0]
    assert len(result.fprime_words) == 16 and len(result.force_words) == 20
    record = unpack_record(result.fprime_words[5])
    assert (record.kind, record.atom, record.x, record.fprime) == (3, 5, 5000, result.fprimes[5])
    row, forces = unpack_force_words(result.force_words[5:10], 4)
    assert row == 1 and forces[1] == result.forces[5]
    assert result.flags == 0


def test_flags_are_per_step():
    config = Config(1 << 46, 23, 4)
    table = blank_table()
    table[127] = table_word((0x7FFF,) * 4, (0,) * 4)
    cluster = Cluster(config, table)
    positions = line(4)
    far = [(1000 * atom + LARGEST, 0, 0) for atom in range(1)]
    saturating = cluster.run_step(step_words(positions, far * 20))
    assert saturating.flags == 3
    quiet = cluster.run_step(step_words(positions, []))
    assert quiet.flags == 0


def test_step_rejects_incomplete_input():
    cluster = Cluster(Config(1 << 23, 0, 0), blank_table())
    words = step_words(line(4), [(1, 2, 3)])
    with pytest.raises(ValueError):
        cluster.run_step(words[1:])
    with pytest.raises(ValueError):
        cluster.run_step(words[:-1])
    with pytest.raises(ValueError):
        cluster.run_step(step_words(line(4), [(1, 2, 3)] * 257))


def test_dropped_kinds_change_nothing():
    cluster = Cluster(Config(1 << 23, 0, 0), hand_table())
    words = step_words(line(4), [(300, 400, 0), (1300, 400, 0)])
    plain = cluster.run_step(words)
    junk = [(kind << 125) | 0x1234 for kind in range(3, 8)]
    mixed = cluster.run_step(junk[:1] + words[:20] + junk[1:] + words[20:])
    assert mixed.output_words == plain.output_words
