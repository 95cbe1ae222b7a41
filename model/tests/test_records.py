from model.records import (
    FORCE,
    LIST1,
    LIST2,
    OWN,
    force_word_count,
    force_words,
    fprime_record,
    is_terminator,
    pack_record,
    terminator,
    unpack_force_words,
    unpack_record,
)


def test_record_layout():
    word = pack_record(OWN, atom=5, last=0, x=1, y=2, z=3, fprime=-1)
    assert word == 0x4A_FFFFFF_00000003_00000002_00000001
    record = unpack_record(word)
    assert (record.kind, record.atom, record.last, record.fprime) == (OWN, 5, 0, -1)
    assert (record.x, record.y, record.z) == (1, 2, 3)


def test_record_coordinates_are_signed():
    record = unpack_record(pack_record(LIST1, x=-1, y=-(1 << 31), z=(1 << 31) - 1))
    assert (record.x, record.y, record.z) == (-1, -(1 << 31), (1 << 31) - 1)


def test_terminator():
    assert is_terminator(terminator(LIST1))
    assert is_terminator(terminator(LIST2))
    # the last candidate of a list with an even atom index
    assert not is_terminator(pack_record(LIST1, atom=6, last=1))
    assert not is_terminator(pack_record(LIST2, atom=7, last=0))
    assert not is_terminator(pack_record(OWN, atom=7, last=1))


def test_fprime_record_is_the_own_record():
    own = pack_record(OWN, atom=5, x=0x11111111, y=0x22222222, z=0x33333333)
    assert fprime_record(own, 0x600000) == 0x6A_600000_33333333_22222222_11111111
    assert unpack_record(fprime_record(own, -0x800000)).fprime == -0x800000


def test_force_word_counts():
    assert force_word_count(4) == 5
    assert force_word_count(3) == 4


def test_force_words_by_hand():
    zero = (0, 0, 0)
    words = force_words(2, [(1, 0, 0x123456789ABC), zero, zero, zero], 4)
    assert len(words) == 5
    # kind 4, row 2, word 0
    assert words[0] == (0x90 << 120) | (0x789ABC << 96) | 1
    assert words[1] == (0x91 << 120) | 0x123456
    assert words[4] == 0x94 << 120


def test_force_words_negative_and_last_column():
    zero = (0, 0, 0)
    words = force_words(3, [(0, -1, 0), zero, zero, (0, 0, -2)], 4)
    assert words[0] == (0x98 << 120) | (((1 << 48) - 1) << 48)
    # column 3 fz is bits 575:528, bits 95:48 of word 4, with zero padding above
    assert words[4] == (0x9C << 120) | (((1 << 48) - 2) << 48)


def test_force_words_three_columns():
    zero = (0, 0, 0)
    words = force_words(1, [zero, zero, (0, 0, 5)], 3)
    assert len(words) == 4
    assert words[3] == (0x8B << 120) | (5 << 24)
    assert all((word >> 125) == FORCE for word in words)


def test_force_words_round_trip():
    forces = [((1 << 47) - 1, -(1 << 47), -1), (5, -6, 7), (0, 1 << 40, -(1 << 40)), (3, 2, 1)]
    for columns in (3, 4):
        assert unpack_force_words(force_words(1, forces[:columns], columns), columns) == (1, forces[:columns])
