from model.cluster import Cluster, Config, atoms, dependency_atom, fprime_order
from model.fabric import (
    NO_DEPENDENCY,
    Candidate,
    invent_fprime,
    list_words,
    own_candidate,
    pass_two_order,
    plan_step,
)
from model.records import LIST1, LIST2, OWN, is_terminator, unpack_record
from model.tables import eam_table


def test_dependency_of_foreign_atoms():
    assert dependency_atom(7, 4) == 7
    assert dependency_atom(6, 3) == 6
    # atoms 3, 7, 11 and 15 have no tile with three columns
    assert dependency_atom(7, 3) == atoms(3)[7]
    assert dependency_atom(15, 3) == atoms(3)[3]


def test_pass_two_order_follows_fprime_records():
    candidates = [Candidate(atom, 0, 0, atom) for atom in (15, 0, 5, 4, 3, 12, 5)]
    order = [candidate.atom for candidate in pass_two_order(candidates, 4)]
    assert order == [0, 4, 12, 5, 5, 3, 15]
    early = Candidate(99, 0, 0, 15, early=True)
    assert pass_two_order(candidates + [early], 4)[0] == early


def test_invented_fprime_is_fixed_and_near_its_atom():
    fprimes = {atom: -0x300000 + atom for atom in atoms(4)}
    candidate = Candidate(0x12345678, -5, 77, 9)
    first = invent_fprime(candidate, fprimes, 4)
    assert first == invent_fprime(candidate, fprimes, 4)
    assert abs(first - fprimes[9]) <= 0x40000
    assert first != invent_fprime(Candidate(0x12345679, -5, 77, 9), fprimes, 4)


def test_list_ends():
    even = [Candidate(1, 2, 3, 4)]
    odd = [Candidate(1, 2, 3, 5)]
    marked = list_words(LIST1, even, None)
    assert len(marked) == 1 and unpack_record(marked[0]).last == 1 and not is_terminator(marked[0])
    closed = list_words(LIST1, odd, None)
    assert len(closed) == 2 and is_terminator(closed[1])
    assert len(list_words(LIST2, even, {even[0]: 0}, end="terminator")) == 2
    assert len(list_words(LIST1, [], None)) == 1


def small_step(columns):
    config = Config(round(5.6 * (1 << 20)) ** 2, 22, 5, columns)
    cluster = Cluster(config, eam_table(0.98, 1 << 22, 1 << 17, -(1 << 22), 8))
    positions = {atom: ((atom % 4) << 21, (atom // 4) << 21, 0) for atom in atoms(columns)}
    candidates = [own_candidate(atom, positions) for atom in atoms(columns)]
    candidates += [Candidate(3 << 20, 5 << 20, 1 << 20, atom) for atom in (0, 5, 6, 2)]
    return cluster, positions, candidates


def test_plan_step_words_and_dependencies():
    for columns in (3, 4):
        cluster, positions, candidates = small_step(columns)
        plan = plan_step(cluster, positions, candidates)
        kinds = [unpack_record(word).kind for word in plan.words]
        own = kinds.count(OWN)
        assert own == len(atoms(columns))
        assert all(need == NO_DEPENDENCY for kind, need in zip(kinds, plan.dependencies) if kind in (OWN, LIST1))

        # pass-two dependencies never go back in F' order
        rank = {atom: place for place, atom in enumerate(fprime_order(columns))}
        needs = [need for kind, need in zip(kinds, plan.dependencies) if kind == LIST2]
        assert [rank[need] for need in needs] == sorted(rank[need] for need in needs)

        # own atoms carry their computed F' in pass two
        for word in plan.result.list_two:
            record = unpack_record(word)
            if (record.x, record.y, record.z) == positions.get(record.atom):
                assert record.fprime == plan.result.fprimes[record.atom]
