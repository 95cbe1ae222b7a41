"""Bit-exact behaviour of one cluster step."""

from dataclasses import dataclass, field

from .arith import (
    accumulate,
    cubic,
    cubic_steps,
    derivative_steps,
    fits,
    fprime_sum,
    high_coefficients,
    low_coefficients,
    pair_factor,
    scale_term,
    to_signed,
)
from .records import (
    LIST1,
    LIST2,
    OWN,
    force_words,
    fprime_record,
    is_terminator,
    unpack_record,
)

ROWS = 4
LIST_WORDS = 256
CUTOFF_LIMIT = 1 << 46


def atoms(columns):
    """Atom indices of the tile positions that exist, in index order."""
    return [4 * row + column for row in range(ROWS) for column in range(columns)]


def fprime_order(columns):
    """Atoms in the order the cluster sends F' records."""
    return [4 * row + column for column in range(columns) for row in range(ROWS)]


def dependency_atom(atom, columns):
    """Cluster atom whose F' record releases a candidate with this atom field."""
    existing = atoms(columns)
    if atom in existing:
        return atom
    return existing[atom % len(existing)]


# Configuration

def config_refused(cutoff, shift):
    """Range rule of the ring node's COMMIT."""
    return cutoff > CUTOFF_LIMIT or cutoff > (1 << (23 + shift))


def config_from_registers(cutoff_low, cutoff_high, shift_register):
    """(cutoff, shift, eshift) from CUTOFF_LO, CUTOFF_HI and SHIFT."""
    cutoff = ((cutoff_high & 0x7FFF) << 32) | (cutoff_low & 0xFFFFFFFF)
    return cutoff, shift_register & 0x1F, (shift_register >> 8) & 0x1F


@dataclass(frozen=True)
class Config:
    cutoff: int
    shift: int
    eshift: int
    columns: int = 4

    def __post_init__(self):
        if self.columns not in (3, 4):
            raise ValueError("COLUMNS is 3 or 4")
        if not (0 <= self.shift < 32 and 0 <= self.eshift < 32):
            raise ValueError("shifts are five bits")
        if not 0 <= self.cutoff < (1 << 47):
            raise ValueError("cutoff is 47 bits")
        if config_refused(self.cutoff, self.shift):
            raise ValueError("the ring node refuses this configuration")

    def case_words(self):
        return [
            self.columns,
            self.cutoff & 0xFFFFFFFF,
            self.cutoff >> 32,
            self.shift,
            self.eshift,
        ]


# Pair geometry

@dataclass(frozen=True)
class Pair:
    dx: int
    dy: int
    dz: int
    fit: bool
    r2: int
    accepted: bool
    index: int
    fraction: int


def pair_geometry(own, candidate, cutoff, shift):
    """Differences candidate - own modulo 2^32, tests, index and fraction."""
    dx, dy, dz = (to_signed(c - o, 32) for c, o in zip(candidate, own))
    fit = fits(dx, 24) and fits(dy, 24) and fits(dz, 24)
    r2 = dx * dx + dy * dy + dz * dz
    accepted = fit and r2 < cutoff and r2 != 0
    scaled = r2 >> shift
    return Pair(dx, dy, dz, fit, r2, accepted, (scaled >> 16) & 0x7F, scaled & 0xFFFF)


# Atom tile

# places of the tile that can saturate, in the order of its pipeline
SPLINE_SITES = ("spline step 1", "spline step 2", "spline step 3")
DERIVATIVE_SITES = ("derivative step 1", "derivative step 2")
PRODUCT_SITES = ("scale", "factor", "force x", "force y", "force z")


class Tile:
    def __init__(self, row, column):
        self.row = row
        self.column = column
        self.position = (0, 0, 0)
        self.density = 0
        self.forces = [0, 0, 0]
        self.fprime = 0
        self.saturated = False
        self.saturation_sites = set()
        self.accepted = [0, 0]

    @property
    def atom(self):
        return 4 * self.row + self.column

    def load_own(self, x, y, z):
        self.position = (x, y, z)
        self.density = 0
        self.forces = [0, 0, 0]
        self.saturated = False
        self.saturation_sites = set()
        self.accepted = [0, 0]

    def load_fprime(self, fprime):
        self.fprime = fprime

    def note_saturation(self, sites, flags):
        """Sticky flag, and the names of the places that saturated since OWN."""
        for site, flag in zip(sites, flags):
            if flag:
                self.saturated = True
                self.saturation_sites.add(site)

    def pass_one(self, record, table, config):
        pair = pair_geometry(self.position, (record.x, record.y, record.z), config.cutoff, config.shift)
        if not pair.accepted:
            return pair
        term, flags = cubic_steps(high_coefficients(table[pair.index]), pair.fraction)
        self.note_saturation(SPLINE_SITES, flags)

        # 256 terms of 24 bits cannot leave 32 bits
        self.density = to_signed(self.density + term, 32)
        self.accepted[0] += 1
        return pair

    def pass_two(self, record, table, config):
        pair = pair_geometry(self.position, (record.x, record.y, record.z), config.cutoff, config.shift)
        if not pair.accepted:
            return pair
        word = table[pair.index]
        pair_term, pair_flags = cubic_steps(low_coefficients(word), pair.fraction)
        g0, slope_flags = derivative_steps(high_coefficients(word), pair.fraction)
        scaled, scale_flag = scale_term(fprime_sum(self.fprime, record.fprime), g0)
        factor, factor_flag = pair_factor(pair_term, scaled)
        flags = pair_flags + slope_flags + [scale_flag, factor_flag]
        for axis, difference in enumerate((pair.dx, pair.dy, pair.dz)):
            self.forces[axis], flag = accumulate(self.forces[axis], factor * difference)
            flags.append(flag)
        self.note_saturation(SPLINE_SITES + DERIVATIVE_SITES + PRODUCT_SITES, flags)
        self.accepted[1] += 1
        return pair

    def result(self, select):
        """DRAIN answer: 0 density (sign-extended), 1 fx, 2 fy, 3 fz."""
        if select == 0:
            return self.density
        return self.forces[select - 1]


# Embedding evaluator

def embedding_lookup(density, eshift):
    """(index, fraction, clamped) for a drained density."""
    if density < 0:
        return 0, 0, False
    scaled = density >> eshift
    if scaled >= 1 << 23:
        return 127, 0xFFFF, True
    return (scaled >> 16) & 0x7F, scaled & 0xFFFF, False


def evaluate_fprime(density, eshift, table):
    """(F', clamped, saturated) from word 128 + index of the row's table."""
    index, fraction, clamped = embedding_lookup(density, eshift)
    fprime, saturated = cubic(low_coefficients(table[128 + index]), fraction)
    return fprime, clamped, saturated


# Cluster step

@dataclass
class StepResult:
    own_words: dict = field(default_factory=dict)
    list_one: list = field(default_factory=list)
    list_two: list = field(default_factory=list)
    densities: dict = field(default_factory=dict)
    fprimes: dict = field(default_factory=dict)
    clamped: dict = field(default_factory=dict)
    evaluator_saturated: dict = field(default_factory=dict)
    tile_saturated: dict = field(default_factory=dict)
    saturation_sites: dict = field(default_factory=dict)
    accepted: dict = field(default_factory=dict)
    forces: dict = field(default_factory=dict)
    fprime_words: list = field(default_factory=list)
    force_words: list = field(default_factory=list)

    @property
    def clamp(self):
        return any(self.clamped.values())

    @property
    def saturated(self):
        return any(self.evaluator_saturated.values()) or any(self.tile_saturated.values())

    @property
    def flags(self):
        """Sticky status after the step: bit 0 CLAMP, bit 1 SAT."""
        return int(self.clamp) | (int(self.saturated) << 1)

    @property
    def output_words(self):
        """F' records by atom, then force words by row and word number."""
        return self.fprime_words + self.force_words


class Cluster:
    def __init__(self, config, table):
        self.config = config
        self.tables = [list(table) for _ in range(ROWS)]
        self.tiles = {atom: Tile(atom // 4, atom % 4) for atom in atoms(config.columns)}
        for words in self.tables:
            if len(words) != 256:
                raise ValueError("a table holds 256 words")

    def load_table(self, words, rows=range(ROWS)):
        """Table write to the rows selected by the ring's table mask."""
        if len(words) != 256:
            raise ValueError("a table holds 256 words")
        for row in rows:
            self.tables[row] = list(words)

    def run_step(self, words):
        """Consume one step's fabric input words and return what it gives."""
        result = StepResult()
        lists = {LIST1: result.list_one, LIST2: result.list_two}
        ended = {LIST1: False, LIST2: False}
        started = False

        # Steer the input by kind
        for word in words:
            record = unpack_record(word)
            if record.kind == OWN:
                if not started and record.atom != 0:
                    raise ValueError("a step starts with the OWN record of atom 0")
                if record.atom not in self.tiles or record.atom in result.own_words:
                    raise ValueError(f"unexpected OWN record of atom {record.atom}")
                started = True
                result.own_words[record.atom] = word
                self.tiles[record.atom].load_own(record.x, record.y, record.z)
            elif record.kind in lists:
                if not started:
                    raise ValueError("list word before the step's OWN records")
                if ended[record.kind]:
                    raise ValueError("list word after the end of its list")
                if is_terminator(word):
                    ended[record.kind] = True
                    continue
                lists[record.kind].append(word)
                if len(lists[record.kind]) > LIST_WORDS:
                    raise ValueError("a list holds at most 256 candidates")
                if record.last:
                    ended[record.kind] = True
        if set(result.own_words) != set(self.tiles):
            raise ValueError("every tile needs its OWN record")
        if not (ended[LIST1] and ended[LIST2]):
            raise ValueError("both lists must end")

        # Pass one
        for word in result.list_one:
            record = unpack_record(word)
            for tile in self.tiles.values():
                tile.pass_one(record, self.tables[tile.row], self.config)

        # Embedding and F' records
        for atom, tile in self.tiles.items():
            fprime, clamped, saturated = evaluate_fprime(
                tile.density, self.config.eshift, self.tables[tile.row])
            tile.load_fprime(fprime)
            result.densities[atom] = tile.result(0)
            result.fprimes[atom] = fprime
            result.clamped[atom] = clamped
            result.evaluator_saturated[atom] = saturated
            result.fprime_words.append(fprime_record(result.own_words[atom], fprime))

        # Pass two
        for word in result.list_two:
            record = unpack_record(word)
            for tile in self.tiles.values():
                tile.pass_two(record, self.tables[tile.row], self.config)

        # Forces by row
        for atom, tile in self.tiles.items():
            result.forces[atom] = tuple(tile.result(select) for select in (1, 2, 3))
            result.tile_saturated[atom] = tile.saturated
            result.saturation_sites[atom] = frozenset(tile.saturation_sites)
            result.accepted[atom] = tuple(tile.accepted)
        for row in range(ROWS):
            triples = [result.forces[4 * row + column] for column in range(self.config.columns)]
            result.force_words.extend(force_words(row, triples, self.config.columns))
        return result
