"""Writes the test cases in tests/cases from the reference model."""

import argparse
import os
from dataclasses import dataclass, field
from math import isqrt, sqrt

from .arith import high_coefficients, table_word, to_signed
from .cluster import PRODUCT_SITES, Cluster, Config, atoms, fprime_order, pair_geometry
from .fabric import NO_DEPENDENCY, Candidate, own_candidate, plan_step
from .prng import SplitMix
from .records import LIST1, LIST2, is_terminator, unpack_record
from .tables import eam_table, random_word, write_table

ANGSTROM = 1 << 20
MAX16 = 0x7FFF
MIN16 = -0x8000
LARGEST = (1 << 23) - 1
REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


@dataclass
class Step:
    plan: object
    covers: str


@dataclass
class Case:
    name: str
    summary: str
    config: Config
    table: list
    steps: list = field(default_factory=list)
    table_b: list = None


def wrap(value):
    return to_signed(value, 32)


def place(center, offset):
    return tuple(wrap(c + o) for c, o in zip(center, offset))


# Workload geometry

# rc = 5.6 A with 2^20 LSB per angstrom, so shift 22 keeps the cutoff under 2^45
WORKLOAD_CUTOFF = round(5.6 * ANGSTROM) ** 2
WORKLOAD_SHIFT = 22
WORKLOAD_ESHIFT = 5
FCC_SIDE = 3.61
FCC_BASIS = [(0.0, 0.0, 0.0), (0.5, 0.5, 0.0), (0.5, 0.0, 0.5), (0.0, 0.5, 0.5)]


def workload_config(columns):
    return Config(WORKLOAD_CUTOFF, WORKLOAD_SHIFT, WORKLOAD_ESHIFT, columns)


def workload_table(variant="a"):
    span = WORKLOAD_CUTOFF / (1 << (23 + WORKLOAD_SHIFT))
    if variant == "a":
        return eam_table(span, 1 << 22, 1 << 17, -(1 << 22), 8)
    return eam_table(span, 3 << 20, 3 << 16, -(3 << 20), 4)


def fcc_patch(prng, columns):
    """Own atoms on a 2 x 2 x 1 block of FCC cells, in angstrom about its centre."""
    sites = []
    for i in range(2):
        for j in range(2):
            for bx, by, bz in FCC_BASIS:
                sites.append(((i + bx) * FCC_SIDE, (j + by) * FCC_SIDE, bz * FCC_SIDE))
    centre = [sum(site[axis] for site in sites) / len(sites) for axis in range(3)]
    patch = {}
    for atom in atoms(columns):
        patch[atom] = tuple(sites[atom][axis] - centre[axis] + 0.3 * (prng.uniform() - 0.5) for axis in range(3))
    return patch


def scatter(prng, occupied, count, box, spacing=1.1):
    """Random points in box = (x, y, z) extents, at least spacing from each other."""
    points = []
    while len(points) < count:
        point = tuple((prng.uniform() - 0.5) * extent for extent in box)
        near = any(sum((a - b) * (a - b) for a, b in zip(point, other)) < spacing * spacing
                   for other in occupied + points)
        if not near:
            points.append(point)
    return points


def to_lsb(center, point):
    return place(center, [round(value * ANGSTROM) for value in point])


def random_atom(prng, columns):
    return prng.choice(atoms(columns))


def crystal_step(prng, cluster, center, foreign, own_copies=1, box=(12.0, 8.0, 8.0), even_last=False,
                 **plan_options):
    """Own FCC patch with foreign atoms scattered in a box around it."""
    columns = cluster.config.columns
    patch = fcc_patch(prng, columns)
    positions = {atom: to_lsb(center, point) for atom, point in patch.items()}
    points = scatter(prng, list(patch.values()), foreign, box)
    candidates = [own_candidate(atom, positions) for atom in positions for _ in range(own_copies)]
    candidates += [Candidate(*to_lsb(center, point), atom=random_atom(prng, columns)) for point in points]
    prng.shuffle(candidates)

    # an even atom last lets the pass-one list end with the last bit instead of a terminator
    if even_last:
        swap = max(index for index, candidate in enumerate(candidates) if candidate.atom % 2 == 0)
        candidates.append(candidates.pop(swap))
    return plan_step(cluster, positions, candidates, **plan_options)


def accepted_share(plan):
    result = plan.result
    total = len(result.list_one) * len(result.accepted)
    return sum(pair[0] for pair in result.accepted.values()) / total if total else 0.0


def tile_accepts(cluster, position, candidate):
    pair = pair_geometry(position, candidate.position, cluster.config.cutoff, cluster.config.shift)
    return pair.accepted


# Cases on the workload table

def case_workload(columns):
    config = workload_config(columns)
    table = workload_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x5757)
    own_count = len(atoms(columns))
    centers = [
        (0x1A2B3C4D, -0x0F1E2D3C, 0x05A5A5A5),
        (-0x3C4D5E6F, 0x6E5D4C3B, -0x11223344),
        # box straddles +2^31 in x and -2^31 in y
        (0x7FFFFFFF - ANGSTROM, -0x80000000 + 2 * ANGSTROM, 0),
    ]
    ends = [("mark", "mark"), ("terminator", "terminator"), ("mark", "mark")]
    covers = [
        "256 candidates, own atoms included, pass one ends with a last bit",
        "256 candidates, both lists closed by terminators",
        "256 candidates in a box that wraps at 2^31 in x and y",
    ]
    case = Case("workload", "Realistic steps of 256 candidates on a smooth EAM table. Own atoms sit on an "
                "FCC patch and the other candidates are scattered around it, so about half of the pairs "
                "are accepted. Nothing clamps or saturates.", config, table)
    for center, (end_one, end_two), text in zip(centers, ends, covers):
        plan = crystal_step(prng, cluster, center, 256 - own_count, even_last=end_one == "mark",
                            end_one=end_one, end_two=end_two)
        check(plan.result.flags == 0, "workload must not clamp or saturate")
        check(0.4 <= accepted_share(plan) <= 0.7, "workload acceptance out of range")
        case.steps.append(Step(plan, text))
    return case


def case_short(columns):
    config = workload_config(columns)
    table = workload_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x5151)
    case = Case("short", "Short, empty and all-dropped lists on the workload table.", config, table)
    center = (0x00400000, 0x00800000, -0x00C00000)

    # Five candidates
    patch = fcc_patch(prng, columns)
    positions = {atom: to_lsb(center, point) for atom, point in patch.items()}
    near = scatter(prng, list(patch.values()), 3, (10.0, 8.0, 8.0))
    candidates = [own_candidate(atoms(columns)[1], positions), own_candidate(atoms(columns)[-1], positions)]
    candidates += [Candidate(*to_lsb(center, point), atom=atom) for point, atom in zip(near, (5, 9, 6))]
    case.steps.append(Step(plan_step(cluster, positions, candidates), "five candidates, pass one ends with a last bit"))

    # Empty lists
    case.steps.append(Step(plan_step(cluster, positions, []), "empty lists, one terminator each"))

    # Nothing within the cutoff
    dropped = []
    while len(dropped) < 24:
        kind = len(dropped) % 3
        if kind == 0:
            offset = tuple((prng.uniform() - 0.5) * 15.0 for _ in range(3))
        elif kind == 1:
            offset = (prng.choice([-1, 1]) * (8.0 + prng.uniform()), 0.0, 0.0)
        else:
            offset = ((prng.uniform() - 0.5) * 3.0, 2048.0, (prng.uniform() - 0.5) * 3.0)
        candidate = Candidate(*to_lsb(center, offset), atom=random_atom(prng, columns))
        if not any(tile_accepts(cluster, positions[atom], candidate) for atom in positions):
            dropped.append(candidate)
    plan = plan_step(cluster, positions, dropped)
    check(all(pair == (0, 0) for pair in plan.result.accepted.values()), "all-dropped list accepted a pair")
    case.steps.append(Step(plan, "24 candidates, every pair dropped by the cutoff or the 24-bit fit"))

    # One candidate each way
    single = Candidate(*to_lsb(center, (1.5, -2.0, 0.5)), atom=7)
    case.steps.append(Step(plan_step(cluster, positions, [single]), "one candidate and a terminator"))
    own = own_candidate(atoms(columns)[6], positions)
    case.steps.append(Step(plan_step(cluster, positions, [own]), "one own atom with the last bit set"))
    return case


def case_selfpairs(columns):
    config = workload_config(columns)
    table = workload_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x5E1F)
    existing = atoms(columns)
    case = Case("selfpairs", "Lists that hold the cluster's own atoms, whose pairs with themselves have "
                "r^2 = 0 and must be dropped.", config, table)
    center = (-0x12345678, 0x23456789, 0x00001000)

    patch = fcc_patch(prng, columns)
    positions = {atom: to_lsb(center, point) for atom, point in patch.items()}
    candidates = [own_candidate(atom, positions) for atom in existing]
    prng.shuffle(candidates)
    case.steps.append(Step(plan_step(cluster, positions, candidates), "the own atoms only"))

    plan = crystal_step(prng, cluster, center, 32, own_copies=2)
    case.steps.append(Step(plan, "every own atom twice, with 32 foreign atoms"))

    patch = fcc_patch(prng, columns)
    positions = {atom: to_lsb(center, point) for atom, point in patch.items()}
    lone = existing[5]
    plan = plan_step(cluster, positions, [own_candidate(lone, positions, stale=0x5A5A5A)])
    check(plan.result.accepted[lone] == (0, 0), "self pair accepted")
    case.steps.append(Step(plan, f"atom {lone} alone, with a stale F' field in pass one"))
    return case


def case_reload(columns):
    config = workload_config(columns)
    table = workload_table("a")
    table_b = workload_table("b")
    cluster = Cluster(config, table)
    prng = SplitMix(0x7AB1E)
    case = Case("reload", "Two steps with a table reload between them. table.hex is loaded before step 0 "
                "and table_b.hex before step 1.", config, table, table_b=table_b)
    plan = crystal_step(prng, cluster, (0x0ABCDEF0, 0x01234567, -0x07654321), 112, box=(10.0, 7.0, 7.0))
    case.steps.append(Step(plan, "128 candidates on table.hex"))
    cluster.load_table(table_b)
    plan = crystal_step(prng, cluster, (-0x6ABCDEF0, 0x31234567, 0x17654321), 112, box=(10.0, 7.0, 7.0))
    case.steps.append(Step(plan, "128 other candidates on table_b.hex"))
    return case


def case_early(columns):
    config = workload_config(columns)
    table = workload_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0xEA51)
    existing = atoms(columns)
    case = Case("early", "Pass-two words of foreign atoms whose F' is known before the step. Their "
                "dependency is ff and they are sent among the last pass-one words, one of them even "
                "ahead of pass-one record 0.", config, table)
    center = (0x33333333, -0x44444444, 0x55555555)
    patch = fcc_patch(prng, columns)
    positions = {atom: to_lsb(center, point) for atom, point in patch.items()}
    points = scatter(prng, list(patch.values()), 80, (12.0, 8.0, 8.0))
    candidates = [own_candidate(atom, positions) for atom in existing]
    for number, point in enumerate(points):
        candidates.append(Candidate(*to_lsb(center, point), atom=random_atom(prng, columns), early=number % 2 == 0))
    prng.shuffle(candidates)
    own_count = len(existing)

    def interleave(words, dependencies):
        first = [n for n, word in enumerate(words) if unpack_record(word).kind == LIST1]
        second = [n for n, word in enumerate(words) if unpack_record(word).kind == LIST2]
        ready = [n for n in second if dependencies[n] == NO_DEPENDENCY]
        late = [n for n in second if dependencies[n] != NO_DEPENDENCY]
        split = len(first) - (len(ready) - 1)
        order = list(range(own_count)) + ready[:1] + first[:split]
        for index, extra in zip(first[split:], ready[1:]):
            order += [extra, index]
        order += late
        return [words[n] for n in order], [dependencies[n] for n in order]

    plan = plan_step(cluster, positions, candidates, arrange=interleave)
    ready = sum(candidate.early for candidate in candidates)
    case.steps.append(Step(plan, f"{len(candidates)} candidates, {ready} pass-two words sent before the "
                           "pass-one list ends"))
    return case


def case_junk(columns):
    config = workload_config(columns)
    table = workload_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x1B1B)
    case = Case("junk", "Fabric words of kinds 3 to 7 between and inside the lists, which the cluster "
                "accepts and drops, and terminators with a nonzero payload.", config, table)
    center = (0x0F0F0F0F, 0x70707070, -0x0F0F0F0F)
    own_count = len(atoms(columns))

    def junk_word(kind):
        payload = (prng.next() << 64) | prng.next()
        return (kind << 125) | (payload & ((1 << 125) - 1))

    def sprinkle(words, dependencies):
        first = [n for n, word in enumerate(words) if unpack_record(word).kind == LIST1]
        second = [n for n, word in enumerate(words) if unpack_record(word).kind == LIST2]
        places = {0: 3, 5: 4, first[20]: 5, first[-1] + 1: 6, second[10]: 7, len(words): 4}
        arranged = []
        needs = []
        for index in range(len(words) + 1):
            if index in places:
                arranged.append(junk_word(places[index]))
                needs.append(NO_DEPENDENCY)
            if index < len(words):
                word = words[index]
                if is_terminator(word):
                    word |= (prng.next() << 32 | prng.next()) & ((1 << 96) - 1)
                arranged.append(word)
                needs.append(dependencies[index])
        return arranged, needs

    plan = crystal_step(prng, cluster, center, 64 - own_count, box=(10.0, 7.0, 7.0),
                        end_one="terminator", end_two="terminator", arrange=sprinkle)
    case.steps.append(Step(plan, "64 candidates with six words of kinds 3 to 7"))
    return case


# Arithmetic extremes

EXTREMES_SHIFT = 23
EXTREMES_ESHIFT = 4


def extremes_table():
    prng = SplitMix(0xE7E7)
    words = [random_word(prng, 0x0800) for _ in range(128)]
    words += [random_word(prng, 0x1000) for _ in range(128)]

    # saturating density, pair and slope at the far end
    words[127] = table_word((MAX16,) * 4, (MAX16,) * 4)
    # most negative density, pair term of either sign
    words[64] = table_word((MIN16,) * 4, (MAX16,) * 4)
    words[65] = table_word((MIN16,) * 4, (MIN16,) * 4)
    # Horner value saturates in the first step and comes back in range
    words[32] = table_word((MAX16, MAX16, MIN16, 0x0400), (MIN16, MIN16, MAX16, 0x0100))
    # constant density terms that set a chosen density
    words[16] = table_word((0, 0, 0, 0x3000), (0, 0, 0, 0x0010))
    words[17] = table_word((0, 0, 0, 0x0800), (0, 0, 0, -0x0010))

    words[128 + 0] = table_word(high_coefficients(words[128]), (0x1111, 0x2222, 0x3333, MIN16))
    words[128 + 96] = table_word(high_coefficients(words[128 + 96]), (MAX16,) * 4)
    words[128 + 127] = table_word(high_coefficients(words[255]), (0, 0, 0, 0x6000))
    return words


def extremes_config(columns):
    return Config(1 << 46, EXTREMES_SHIFT, EXTREMES_ESHIFT, columns)


def line_positions(columns, base):
    """Own atoms on a line in y, 256 apart."""
    return {atom: place(base, (0, 256 * atom, 0)) for atom in atoms(columns)}


def closing_atoms(columns):
    """The last atom in F' order, and the others."""
    last = fprime_order(columns)[-1]
    return last, [atom for atom in atoms(columns) if atom != last]


def pull_in(offset, amount):
    """Shorten the long component of an axial offset."""
    return tuple(value - amount if value > 1 << 22 else value + amount if value < -(1 << 22) else value
                 for value in offset)


def extremes_positive(prng, cluster):
    columns = cluster.config.columns
    base = (0x7FC00000, 0x01000000, -0x40000000)
    positions = line_positions(columns, base)
    last, others = closing_atoms(columns)

    # Tiles sit 0 to 3840 apart in y, so the y offsets keep every tile in interval 127
    diagonal = 4840000
    axial = [
        (LARGEST, 1920, 0), (-LARGEST, 1920, 0),
        (0, LARGEST, 0), (0, 3840 - LARGEST, 0),
        (0, 1920, LARGEST), (0, 1920, -LARGEST),
    ]
    diagonals = [
        (diagonal, 1920 + diagonal, diagonal), (-diagonal, 1920 - diagonal, diagonal),
        (diagonal, 1920 - diagonal, -diagonal), (-diagonal, 1920 + diagonal, -diagonal),
    ]

    # Closing runs leave fz, fx and then fy at their limits, since each run keeps the other sums
    closing = [(0, 1920, LARGEST)] * 6 + [(LARGEST, 1920, 0)] * 6 + [(0, 3840 - LARGEST, 0)] * 6
    opening = []
    while len(opening) < 256 - len(closing):
        opening += [prng.choice(axial + diagonals)] * prng.between(1, 4)
    opening = opening[:256 - len(closing)]

    candidates = []
    for number, offset in enumerate(opening + closing):
        # pulling axial offsets in by less than 25000 varies the fraction within interval 127
        if offset not in diagonals:
            offset = pull_in(offset, prng.below(25000))
        fprime = 0x600000
        if number < len(opening) and number % 16 == 5:
            fprime = -0x800000
        elif number < len(opening) and number % 16 == 11:
            fprime = LARGEST
        atom = prng.choice(others) if number < len(opening) else last
        candidates.append(Candidate(*place(base, offset), atom=atom, fprime=fprime))

    plan = plan_step(cluster, positions, candidates)
    result = plan.result
    limit = (1 << 47) - 1
    check(all(pair == (256, 256) for pair in result.accepted.values()), "extreme pairs must all be accepted")
    check(all(value == 0x7FFFFF00 for value in result.densities.values()), "density must be 256 x 0x7FFFFF")
    check(all(value == 0x600000 for value in result.fprimes.values()), "F' must be 0x600000")
    check(all(value == (limit, -limit - 1, limit) for value in result.forces.values()), "forces must end at the limits")
    check(result.flags == 3, "positive extremes must clamp and saturate")
    return Step(plan, "256 pairs in interval 127 for every tile, density above the table, F' sum "
                "0x600000 + 0x600000, saturation everywhere, forces end at the limits")


def extremes_negative(prng, cluster):
    columns = cluster.config.columns
    base = (-0x80000000 + 0x100, -0x20000000, 0x3FFF0000)
    positions = line_positions(columns, base)
    last, others = closing_atoms(columns)
    near = isqrt((1 << 45) + (1 << 38))
    far = isqrt((1 << 45) + (1 << 39) + (1 << 38))

    # Seven pairs in interval 64 take any sum to its limit, so the runs end at fx, fz and then fy
    closing = [(0, 1)] * 7 + [(2, -1)] * 7 + [(1, 1)] * 7
    opening = 256 - len(closing)

    candidates = []
    for number in range(256):
        if number < opening:
            distance = far if number % 5 in (1, 3) else near
            axis = prng.below(3)
            sign = prng.choice([1, -1])
        else:
            distance = near
            axis, sign = closing[number - opening]
        offset = [0, 1920, 0]
        offset[axis] += sign * (distance - prng.below(10000))
        fprime = -0x800000
        if number < opening and number % 8 == 3:
            fprime = LARGEST
        elif number < opening and number % 8 == 6:
            fprime = 1
        atom = prng.choice(others) if number < opening else last
        candidates.append(Candidate(*place(base, offset), atom=atom, fprime=fprime))

    plan = plan_step(cluster, positions, candidates)
    result = plan.result
    limit = (1 << 47) - 1
    check(all(pair == (256, 256) for pair in result.accepted.values()), "extreme pairs must all be accepted")
    check(all(value == -(1 << 31) for value in result.densities.values()), "density must be -2^31")
    check(all(value == -(1 << 23) for value in result.fprimes.values()), "F' must be -2^23")
    check(all(value == (limit, limit, -limit - 1) for value in result.forces.values()), "forces must end at the limits")
    check(result.flags == 2, "negative extremes saturate without a clamp")
    return Step(plan, "256 pairs in intervals 64 and 65, density -2^31 below the table, F' sum -2^24, "
                "scale product 2^47, forces end at the limits")


def vector_with_square(target, limit=LARGEST):
    """(a, b, c) with a^2 + b^2 + c^2 == target and every |value| <= limit."""
    # a sum of three squares that is a multiple of 4 has three even terms
    scale = 1
    while target % 4 == 0 and target:
        target //= 4
        scale *= 2
    first = min(isqrt(target), limit // scale)
    for a in range(first, max(first - 64, -1), -1):
        rest = target - a * a
        for b in range(min(isqrt(rest), a), isqrt(rest // 2) - 1, -1):
            c = isqrt(rest - b * b)
            if c * c == rest - b * b:
                return (a * scale, b * scale, c * scale)
    raise ValueError(f"no vector found for {target * scale * scale}")


def direction(prng, length):
    """Integer vector of about the given length in a random direction."""
    # only IEEE basic operations and sqrt, so every platform rounds alike
    while True:
        vector = [2 * prng.uniform() - 1 for _ in range(3)]
        norm = sum(value * value for value in vector)
        if 0.01 < norm <= 1:
            return tuple(round(length * value / sqrt(norm)) for value in vector)


def extremes_edges(prng, cluster):
    columns = cluster.config.columns
    existing = atoms(columns)
    positions = {}
    for atom in existing:
        positions[atom] = (wrap(atom << 28), wrap(prng.next()), wrap(prng.next()))
    roles = dict(zip(("edges", "horner", "embedding", "wrap", "sums"), existing))
    positions[roles["wrap"]] = (0x7FFFFFF0, -0x7FFFFFF8, -8)
    candidates = []

    def near(atom, offset, **options):
        options.setdefault("stale", prng.below(1 << 24))
        candidates.append(Candidate(*place(positions[atom], offset), atom=random_atom(prng, columns), **options))

    # Fit and cutoff edges
    edges = [
        (-(1 << 23), 0, 0), (1 << 23, 0, 0), (0, -(1 << 23), 0), (0, 0, 1 << 23),
        (0, LARGEST, 0), (0, 0, -LARGEST), (LARGEST, 1 << 12, 0),
        ((1 << 24) + 5, 0, 0), (-(1 << 31), 0, 0), (0, -3, 0), (1, 0, 0),
        vector_with_square((1 << 46) - 2), vector_with_square(127 << 39),
        vector_with_square((1 << 39) - 2), vector_with_square(1 << 39),
    ]
    for offset in edges:
        near(roles["edges"], offset)

    # Saturation inside the Horner chain
    for fraction in (0x0100, 0x4000, 0x8000, 0xC000, 0xFFF0):
        length = isqrt((32 << 39) + (fraction << 23))
        offset = [0, 0, 0]
        offset[prng.below(3)] = length * prng.choice([1, -1])
        near(roles["horner"], tuple(offset))

    # Density 0x6080000 puts the embedding in interval 96 at fraction 0x8000
    for _ in range(32):
        near(roles["embedding"], direction(prng, isqrt((16 << 39) + (1 << 38))))
    near(roles["embedding"], direction(prng, isqrt((17 << 39) + (1 << 38))))

    # Differences across the 32-bit wrap
    for _ in range(10):
        near(roles["wrap"], tuple(prng.between(-(1 << 22), 1 << 22) for _ in range(3)))

    # F' sums with chosen F'_j
    for fprime in (-0x800000, LARGEST, 0x600000, -0x600000, 0, 1, -1, -0x800000, LARGEST, 0x400000):
        near(roles["sums"], tuple(prng.between(-(1 << 22), 1 << 22) for _ in range(3)), fprime=fprime)

    for atom in existing[len(roles):]:
        for _ in range(8):
            near(atom, tuple(prng.between(-LARGEST, LARGEST) for _ in range(3)))

    candidates += [own_candidate(atom, positions, stale=prng.below(1 << 24)) for atom in existing]
    prng.shuffle(candidates)
    plan = plan_step(cluster, positions, candidates)
    result = plan.result
    check(result.densities[roles["embedding"]] == 0x6080000, "embedding density recipe failed")
    check(result.fprimes[roles["embedding"]] == LARGEST, "embedding must saturate")
    check(result.accepted[roles["edges"]][0] == 8, "edge pairs accepted")
    check(result.accepted[roles["wrap"]][0] == 10, "wrap pairs accepted")
    return Step(plan, "fit and cutoff edges (-2^23 and +2^23 dropped, 2^23 - 1 and r^2 = 2^46 - 2 "
                "accepted), wrap at 2^31, Horner saturation that recovers, F' saturation, self pairs, "
                "stale F' fields in pass one")


def case_extremes(columns):
    config = extremes_config(columns)
    table = extremes_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0xE4E4)
    case = Case("extremes", "Arithmetic extremes with the largest cutoff (2^46, shift 23) on a table whose "
                "special intervals saturate.", config, table)
    case.steps.append(extremes_positive(prng, cluster))
    case.steps.append(extremes_negative(prng, cluster))
    case.steps.append(extremes_edges(prng, cluster))
    return case


# Saturation in one place

SATURATION_SHIFT = 23
SATURATION_ESHIFT = 4
FPRIME_ALL = 0x040000
SLOPE_UP = 20
SLOPE_DOWN = 21
SPLINE_STEP2 = (40, 41)
SPLINE_STEP3 = (60, 61)
SPECIAL = (SLOPE_UP, SLOPE_DOWN) + SPLINE_STEP2 + SPLINE_STEP3


def saturation_table():
    prng = SplitMix(0x5A7)
    words = [random_word(prng, 0x0800) for _ in range(128)]

    # every density gives the same F', and no F' saturates
    for _ in range(128):
        words.append(table_word(high_coefficients(random_word(prng, 0x1000)), (0, 0, 0, FPRIME_ALL >> 8)))

    # g0 leaves the 24-bit range upwards or downwards above fraction 0xE800
    words[SLOPE_UP] = table_word((MAX16, 10000, MAX16, 0), (0, 0, 0, 0x0100))
    words[SLOPE_DOWN] = table_word((MIN16, -10000, MIN16, 0), (0, 0, 0, 0x0100))

    # Only the second step of the density cubic, or of the pair cubic, saturates above fraction 0x8000.
    words[SPLINE_STEP2[0]] = table_word((0, 0x4000, 0x6000, -0x4000), (0, 0, 0, 0x0100))
    words[SPLINE_STEP2[1]] = table_word((0, 0, 0x0100, 0x0100), (0, 0x4000, 0x6000, -0x4000))

    # Only the third step saturates. A negative g0 keeps T below the limit when P saturates.
    words[SPLINE_STEP3[0]] = table_word((0, 0, 0x4000, 0x6000), (0, 0, 0, 0x0100))
    words[SPLINE_STEP3[1]] = table_word((0, 0, -0x0100, 0x0100), (0, 0, 0x4000, 0x6000))
    return words


def axial(prng, index, fraction, axis=None):
    """Offset along one axis whose r^2 >> 23 has this index and about this fraction."""
    offset = [0, 0, 0]
    offset[prng.below(3) if axis is None else axis] = isqrt((index << 39) + (fraction << 23)) * prng.choice([1, -1])
    return tuple(offset)


def saturation_step(prng, cluster, chosen, covers):
    """One step from chosen[atom] = [(index, fraction, axis, fprime), ...] near each tile."""
    columns = cluster.config.columns
    positions = {atom: (wrap(atom << 28), wrap(prng.next()), wrap(prng.next())) for atom in atoms(columns)}
    candidates = []
    for atom, pairs in chosen.items():
        for index, fraction, axis, fprime in pairs:
            offset = axial(prng, index, fraction, axis)
            candidates.append(Candidate(*place(positions[atom], offset), atom=random_atom(prng, columns),
                                        fprime=fprime, stale=prng.below(1 << 24)))
    prng.shuffle(candidates)
    plan = plan_step(cluster, positions, candidates)
    result = plan.result
    check(all(pair == (len(chosen[atom]), len(chosen[atom])) for atom, pair in result.accepted.items()),
          "each pair must be accepted by its own tile alone")
    check(all(value == FPRIME_ALL for value in result.fprimes.values()), "F' must be the table's constant")
    check(not result.clamp and not any(result.evaluator_saturated.values()), "the evaluator must not clamp or saturate")
    return Step(plan, covers)


def plain_pair(prng):
    index = prng.below(128)
    while index in SPECIAL:
        index = prng.below(128)
    return (index, prng.below(1 << 16), None, None)


def case_saturation(columns):
    config = Config(1 << 46, SATURATION_SHIFT, SATURATION_ESHIFT, columns)
    table = saturation_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x5A75)
    existing = atoms(columns)
    case = Case("saturation", "Steps in which the saturation of one step of the tile's arithmetic decides the "
                "result. Tiles sit 2^28 apart in x, so each pair belongs to one tile, and every density gives "
                f"F' = 0x{FPRIME_ALL:06x}.", config, table)

    # g0 saturates both ways with F' sums of +-0x140000 and P = 0x10000, so its sign shows in fx and fy
    chosen = {}
    for atom in existing:
        chosen[atom] = [(SLOPE_UP, 0xF000 + prng.below(0x0F00), 0, 0x100000),
                        (SLOPE_DOWN, 0xF000 + prng.below(0x0F00), 1, -0x180000)]
    step = saturation_step(prng, cluster, chosen, "g0 saturated upwards and downwards in every tile, "
                           "with the scaled term unsaturated")
    sites = step.plan.result.saturation_sites
    check(all("derivative step 2" in sites[atom] and not sites[atom] & set(PRODUCT_SITES) for atom in existing),
          "g0 must saturate in every tile, and nothing after it")
    case.steps.append(step)

    # The sticky SAT flag of the step comes from this one tile and this one step of its cubic.
    for number, target in enumerate(existing):
        chosen = {atom: [plain_pair(prng)] for atom in existing}
        chosen[target] = [(SPLINE_STEP2[number % 2], 0x9000 + prng.below(0x6000), None, None)]
        cubic = "density" if number % 2 == 0 else "pair"
        step = saturation_step(prng, cluster, chosen, f"only the second step of the {cubic} cubic of "
                               f"atom {target} saturates")
        result = step.plan.result
        check(result.flags == 2, "the step must saturate")
        check(all(result.saturation_sites[atom] == ({"spline step 2"} if atom == target else set())
                  for atom in existing), f"only atom {target} may saturate, in the second step")
        case.steps.append(step)

    chosen = {atom: [(SPLINE_STEP3[number % 2], 0x9000 + prng.below(0x6000), None, None)]
              for number, atom in enumerate(existing)}
    step = saturation_step(prng, cluster, chosen, "only the third step of the density or pair cubic "
                           "saturates, in every tile")
    check(all(sites == {"spline step 3"} for sites in step.plan.result.saturation_sites.values()),
          "only the third steps may saturate")
    case.steps.append(step)
    return case


# Shift range

def random_table(seed):
    prng = SplitMix(seed)
    return [random_word(prng, 0x0800) for _ in range(128)] + [random_word(prng, 0x1000) for _ in range(128)]


def scattered_step(prng, cluster, center, spread, reach, foreign):
    columns = cluster.config.columns
    positions = {atom: place(center, [prng.between(-spread, spread) for _ in range(3)]) for atom in atoms(columns)}
    candidates = [own_candidate(atom, positions) for atom in positions]
    for _ in range(foreign):
        offset = [prng.between(-reach, reach) for _ in range(3)]
        candidates.append(Candidate(*place(center, offset), atom=random_atom(prng, columns)))
    prng.shuffle(candidates)
    return plan_step(cluster, positions, candidates)


def case_lowshift(columns):
    config = Config(1 << 23, 0, 0, columns)
    table = random_table(0x10)
    cluster = Cluster(config, table)
    prng = SplitMix(0x1010)
    case = Case("lowshift", "Shift 0 with the largest cutoff it allows (2^23) and embedding shift 0, on a "
                "table of random coefficients.", config, table)
    plan = scattered_step(prng, cluster, (0x6543210F, -0x1234567, 0x7654321), 1500, 2600, 80)
    case.steps.append(Step(plan, f"{len(plan.result.list_one)} candidates within about 2,900 LSB"))
    return case


def case_highshift(columns):
    config = Config(1 << 46, 31, 31, columns)
    table = random_table(0x31)
    cluster = Cluster(config, table)
    prng = SplitMix(0x3131)
    case = Case("highshift", "Shift 31 and embedding shift 31, so every lookup uses interval 0, on a table "
                "of random coefficients.", config, table)
    plan = scattered_step(prng, cluster, (-0x6543210F, 0x1234567, -0x7654321), 1 << 22, LARGEST, 80)
    case.steps.append(Step(plan, f"{len(plan.result.list_one)} candidates spread over the full 24-bit range"))
    return case


CASES = [
    case_workload,
    case_short,
    case_extremes,
    case_saturation,
    case_selfpairs,
    case_reload,
    case_early,
    case_junk,
    case_lowshift,
    case_highshift,
]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


# Output

def write_words(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def case_words(case):
    words = case.config.case_words() + [len(case.steps)]
    for step in case.steps:
        result = step.plan.result
        words += [len(step.plan.words), len(result.output_words), result.flags]
    return words


def regenerate_command(columns):
    return f"python3 -m model.make_cases --columns {columns}"


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".hex") or name == "README.rst":
            os.remove(os.path.join(folder, name))

    write_words(os.path.join(folder, "case.hex"), case_words(case), 8)
    write_table(os.path.join(folder, "table.hex"), case.table)
    if case.table_b is not None:
        write_table(os.path.join(folder, "table_b.hex"), case.table_b)
    for number, step in enumerate(case.steps):
        plan = step.plan
        write_words(os.path.join(folder, f"step{number}_in.hex"), plan.words, 32)
        write_words(os.path.join(folder, f"step{number}_dep.hex"), plan.dependencies, 2)
        write_words(os.path.join(folder, f"step{number}_out.hex"), plan.result.output_words, 32)

    with open(os.path.join(folder, "README.rst"), "w") as handle:
        handle.write(case_readme(case))


def case_readme(case):
    columns = case.config.columns
    config = case.config
    rows = [("step", "input words", "output words", "flags", "accepted pairs", "exercises")]
    for number, step in enumerate(case.steps):
        result = step.plan.result
        possible = len(result.list_one) * len(result.accepted)
        accepted = sum(pair[0] for pair in result.accepted.values())
        rows.append((str(number), str(len(step.plan.words)), str(len(result.output_words)),
                     f"{result.flags}", f"{accepted} of {possible}", step.covers))
    lines = [
        f"Generated by model/make_cases.py for COLUMNS = {columns}, do not edit.",
        "",
        case.name,
        "=" * len(case.name),
        "",
        case.summary,
        "",
        f"The cutoff is 0x{config.cutoff:x}, the pair shift {config.shift} and the embedding shift "
        f"{config.eshift}. Flags are the sticky status after the step (bit 0 CLAMP, bit 1 SAT), and "
        "accepted pairs count pass one over all tiles.",
        "",
    ]
    lines += rst_table(rows)
    lines += ["", f"Regenerate every case from the repository root with ``{regenerate_command(columns)}``.", ""]
    return "\n".join(lines)


def rst_table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            lines.append(rule)
    lines.append(rule)
    return lines


def index_readme(cases, columns):
    rows = [("case", "steps", "content")]
    for case in cases:
        rows.append((case.name, str(len(case.steps)), case.summary.split(". ")[0].rstrip(".")))
    lines = [
        f"Generated by model/make_cases.py for COLUMNS = {columns}, do not edit.",
        "",
        "Test cases",
        "==========",
        "",
        "Each folder holds one case for the cluster testbench, computed by the reference model. "
        "The testbench reads the files with ``$readmemh``, so they carry no header.",
        "",
    ]
    lines += rst_table(rows)
    lines += [
        "",
        "Files",
        "-----",
        "",
    ]
    files = [
        ("file", "content"),
        ("case.hex", "32-bit words: COLUMNS, cutoff bits 31:0, cutoff bits 46:32, shift, eshift, number "
         "of steps S, then for each step the number of input words, the number of expected output "
         "words and the expected flags (bit 0 CLAMP, bit 1 SAT)"),
        ("table.hex", "256 table words of 128 bits, loaded into all four table SRAMs"),
        ("table_b.hex", "second table of the reload case, loaded before its step 1"),
        ("step<k>_in.hex", "fabric input words of step k in the order they are offered"),
        ("step<k>_dep.hex", "for each input word, ff or the atom whose F' record must have been "
         "accepted on fab_out before the word is offered"),
        ("step<k>_out.hex", "expected fab_out words: F' records by atom, then force words by row and "
         "word number"),
    ]
    lines += rst_table(files)
    lines += [
        "",
        "Words are offered in file order. A word waits for its dependency and for every word before "
        "it, so the pass-two list is written into SRAM B in file order, which fixes the order of "
        "the saturating force sums. Output words may be matched in any order.",
        "",
        f"Regenerate from the repository root with ``{regenerate_command(columns)}``.",
        "",
    ]
    return "\n".join(lines)


def build(columns):
    return [make(columns) for make in CASES]


def main():
    parser = argparse.ArgumentParser(description="Write the cluster test cases.")
    parser.add_argument("--columns", type=int, choices=(3, 4), default=3)
    parser.add_argument("--output", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    cases = build(arguments.columns)
    for case in cases:
        write_case(case, os.path.join(arguments.output, case.name))
        shares = ", ".join(f"{accepted_share(step.plan):.2f}" for step in case.steps)
        flags = ", ".join(str(step.plan.result.flags) for step in case.steps)
        print(f"{case.name}: {len(case.steps)} steps, accepted {shares}, flags {flags}")
    with open(os.path.join(arguments.output, "README.rst"), "w") as handle:
        handle.write(index_readme(cases, arguments.columns))


if __name__ == "__main__":
    main()
