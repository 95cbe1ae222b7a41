"""128-bit record and force word formats."""

from dataclasses import dataclass

from .arith import to_signed, to_unsigned

LIST1 = 0
LIST2 = 1
OWN = 2
FPRIME = 3
FORCE = 4
CONFIG = 5
DRAIN = 6
UNUSED = 7

PAYLOAD_BITS = 120
COMPONENT_BITS = 48


@dataclass(frozen=True)
class Record:
    kind: int
    atom: int
    last: int
    fprime: int
    x: int
    y: int
    z: int


def pack_record(kind, atom=0, last=0, x=0, y=0, z=0, fprime=0):
    word = to_unsigned(x, 32)
    word |= to_unsigned(y, 32) << 32
    word |= to_unsigned(z, 32) << 64
    word |= to_unsigned(fprime, 24) << 96
    word |= (last & 1) << 120
    word |= (atom & 0xF) << 121
    word |= (kind & 7) << 125
    return word


def unpack_record(word):
    return Record(
        kind=(word >> 125) & 7,
        atom=(word >> 121) & 0xF,
        last=(word >> 120) & 1,
        fprime=to_signed(word >> 96, 24),
        x=to_signed(word, 32),
        y=to_signed(word >> 32, 32),
        z=to_signed(word >> 64, 32),
    )


def is_terminator(word):
    """A list word with atom bit 0 and last set carries no candidate."""
    record = unpack_record(word)
    return record.kind in (LIST1, LIST2) and record.last == 1 and record.atom & 1 == 1


def terminator(kind, x=0, y=0, z=0):
    return pack_record(kind, atom=1, last=1, x=x, y=y, z=z)


def fprime_record(own_word, fprime):
    """The atom's OWN record with kind FPRIME and the computed F'."""
    mask = ~((7 << 125) | (0xFFFFFF << 96))
    word = own_word & mask & ((1 << 128) - 1)
    return word | (FPRIME << 125) | (to_unsigned(fprime, 24) << 96)


# Force words

def force_word_count(columns):
    return -(-COMPONENT_BITS * 3 * columns // PAYLOAD_BITS)


def force_words(row, forces, columns):
    """Force words of one row from [(fx, fy, fz), ...] of columns 0 upwards."""
    if len(forces) != columns:
        raise ValueError("one force triple per column")
    packed = 0
    position = 0
    for triple in forces:
        for component in triple:
            packed |= to_unsigned(component, COMPONENT_BITS) << position
            position += COMPONENT_BITS
    words = []
    for number in range(force_word_count(columns)):
        payload = (packed >> (PAYLOAD_BITS * number)) & ((1 << PAYLOAD_BITS) - 1)
        words.append((FORCE << 125) | (row << 123) | (number << 120) | payload)
    return words


def unpack_force_words(words, columns):
    """Inverse of force_words for one row: (row, [(fx, fy, fz), ...])."""
    rows = {(word >> 123) & 3 for word in words}
    if len(rows) != 1 or len(words) != force_word_count(columns):
        raise ValueError("expected the complete words of one row")
    packed = 0
    for word in words:
        number = (word >> 120) & 7
        packed |= (word & ((1 << PAYLOAD_BITS) - 1)) << (PAYLOAD_BITS * number)
    forces = []
    for column in range(columns):
        triple = []
        for axis in range(3):
            position = COMPONENT_BITS * (3 * column + axis)
            triple.append(to_signed(packed >> position, COMPONENT_BITS))
        forces.append(tuple(triple))
    return rows.pop(), forces
