"""Fabric side of a step: list words, pass-two order and dependencies."""

from dataclasses import dataclass, replace
from typing import Optional

from .arith import saturate
from .cluster import StepResult, atoms, dependency_atom, fprime_order
from .prng import mix
from .records import LIST1, LIST2, OWN, pack_record, terminator, unpack_record

NO_DEPENDENCY = 0xFF


@dataclass(frozen=True)
class Candidate:
    x: int
    y: int
    z: int
    atom: int
    own: bool = False
    # F' of a foreign atom, invented from the dependency atom's F' when None
    fprime: Optional[int] = None
    # foreign F' known before the step, so its pass-two word depends on nothing
    early: bool = False
    # fprime field of the pass-one word, which pass one must ignore
    stale: int = 0

    @property
    def position(self):
        return (self.x, self.y, self.z)


def own_candidate(atom, positions, stale=0):
    x, y, z = positions[atom]
    return Candidate(x, y, z, atom, own=True, stale=stale)


def invent_fprime(candidate, fprimes, columns):
    """F' of a foreign atom: its dependency atom's F' plus a fixed offset."""
    key = mix(candidate.x & 0xFFFFFFFF)
    key = mix(key ^ (candidate.y & 0xFFFFFFFF))
    key = mix(key ^ (candidate.z & 0xFFFFFFFF))
    key = mix(key ^ candidate.atom)
    offset = (key & 0x7FFFF) - 0x40000
    base = fprimes[dependency_atom(candidate.atom, columns)]
    return saturate(base + offset, 24)[0]


def candidate_fprime(candidate, fprimes, columns):
    if candidate.own:
        return fprimes[candidate.atom]
    if candidate.fprime is not None:
        return candidate.fprime
    return invent_fprime(candidate, fprimes, columns)


def candidate_dependency(candidate, columns):
    if candidate.early and not candidate.own:
        return NO_DEPENDENCY
    return dependency_atom(candidate.atom, columns)


def pass_two_order(candidates, columns):
    """Candidates in the order their F' becomes known, stable within an atom."""
    rank = {atom: position for position, atom in enumerate(fprime_order(columns))}

    def key(numbered):
        number, candidate = numbered
        dependency = candidate_dependency(candidate, columns)
        return (-1 if dependency == NO_DEPENDENCY else rank[dependency], number)

    return [candidate for _, candidate in sorted(enumerate(candidates), key=key)]


def own_words(positions):
    return [pack_record(OWN, atom, 0, *positions[atom]) for atom in sorted(positions)]


def list_words(kind, candidates, fprimes, end="mark"):
    """List words; end is "mark" (last bit on an even-atom final word) or "terminator"."""
    words = []
    for candidate in candidates:
        fprime = candidate.stale if fprimes is None else fprimes[candidate]
        words.append(pack_record(kind, candidate.atom, 0, *candidate.position, fprime=fprime))
    if words and end == "mark" and candidates[-1].atom % 2 == 0:
        words[-1] |= 1 << 120
    else:
        words.append(terminator(kind))
    return words


@dataclass
class StepPlan:
    words: list
    dependencies: list
    pass_two: list
    result: StepResult


def same_candidates(list_one, list_two):
    def key(word):
        record = unpack_record(word)
        return (record.atom, record.x, record.y, record.z)

    return sorted(map(key, list_one)) == sorted(map(key, list_two))


def plan_step(cluster, positions, candidates, end_one="mark", end_two="mark", arrange=None):
    """Input words, dependencies and expected result of one step.

    arrange(words, dependencies) may reorder the words or add others and
    returns the new pair. The result is computed from the arranged words.
    """
    columns = cluster.config.columns
    if sorted(positions) != atoms(columns):
        raise ValueError("one position per existing atom")
    for candidate in candidates:
        if candidate.own and candidate.position != tuple(positions[candidate.atom]):
            raise ValueError(f"own candidate {candidate.atom} is not at its atom's position")

    # Pass one alone gives the F' of the cluster's atoms
    first = own_words(positions) + list_words(LIST1, candidates, None, end_one)
    probe = cluster.run_step(first + [terminator(LIST2)])

    # Pass-two list in F' order
    ordered = pass_two_order(candidates, columns)
    filled = {}
    for candidate in ordered:
        filled[candidate] = candidate_fprime(candidate, probe.fprimes, columns)
    second = list_words(LIST2, ordered, filled, end_two)
    second_dependencies = [candidate_dependency(candidate, columns) for candidate in ordered]
    while len(second_dependencies) < len(second):
        second_dependencies.append(second_dependencies[-1] if second_dependencies else NO_DEPENDENCY)

    words = first + second
    dependencies = [NO_DEPENDENCY] * len(first) + second_dependencies
    if arrange is not None:
        words, dependencies = arrange(words, dependencies)

    result = cluster.run_step(words)
    if result.fprimes != probe.fprimes:
        raise AssertionError("F' changed with the arrangement of the input")
    if not same_candidates(result.list_one, result.list_two):
        raise ValueError("the pass-two list must hold the pass-one candidates")
    pass_two = [replace(candidate, fprime=filled[candidate]) for candidate in ordered]
    return StepPlan(words, dependencies, pass_two, result)
