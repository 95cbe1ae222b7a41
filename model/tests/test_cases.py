import filecmp
import os

import pytest

from model import make_cases
from model.cluster import PRODUCT_SITES, Cluster, Config, atoms
from model.records import LIST1, OWN, unpack_record
from model.tables import read_table

CASES = os.path.join(make_cases.REPOSITORY, "tests", "cases")
NAMES = ["workload", "short", "extremes", "saturation", "selfpairs", "reload"]


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def committed_columns():
    path = os.path.join(CASES, "workload", "case.hex")
    if not os.path.exists(path):
        pytest.fail(f"{path} is missing, run python3 -m model.make_cases")
    return read_words(path)[0]


@pytest.fixture(scope="module")
def generated(tmp_path_factory):
    folder = tmp_path_factory.mktemp("cases")
    columns = committed_columns()
    cases = make_cases.build(columns)
    for case in cases:
        make_cases.write_case(case, str(folder / case.name))
    return folder, cases


def test_team_cases_exist():
    for name in NAMES:
        assert os.path.isdir(os.path.join(CASES, name)), name


def test_committed_cases_match_generator(generated):
    folder, cases = generated
    for case in cases:
        fresh = folder / case.name
        names = sorted(os.listdir(fresh))
        assert sorted(os.listdir(os.path.join(CASES, case.name))) == names, case.name
        match, mismatch, errors = filecmp.cmpfiles(fresh, os.path.join(CASES, case.name), names, shallow=False)
        assert not mismatch and not errors, f"{case.name}: {mismatch + errors} differ"
    with open(os.path.join(CASES, "README.rst")) as handle:
        assert handle.read() == make_cases.index_readme(cases, cases[0].config.columns)


def replay(name):
    """Run the model on the case files alone."""
    folder = os.path.join(CASES, name)
    header = read_words(os.path.join(folder, "case.hex"))
    columns, low, high, shift, eshift, steps = header[:6]
    cluster = Cluster(Config((high << 32) | low, shift, eshift, columns), read_table(os.path.join(folder, "table.hex")))
    for step in range(steps):
        if name == "reload" and step == 1:
            cluster.load_table(read_table(os.path.join(folder, "table_b.hex")))
        inputs, outputs, flags = header[6 + 3 * step:9 + 3 * step]
        words = read_words(os.path.join(folder, f"step{step}_in.hex"))
        needs = read_words(os.path.join(folder, f"step{step}_dep.hex"))
        expected = read_words(os.path.join(folder, f"step{step}_out.hex"))
        yield columns, words, needs, expected, (inputs, outputs, flags), cluster.run_step(words)


def case_folders():
    if not os.path.isdir(CASES):
        return NAMES
    return sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, 'case.hex')))


@pytest.mark.parametrize("name", case_folders())
def test_case_files_agree_with_the_model(name):
    for columns, words, needs, expected, counts, result in replay(name):
        assert counts == (len(words), len(expected), result.flags)
        assert len(needs) == len(words)
        assert result.output_words == expected
        assert all(need == 0xFF or need in atoms(columns) for need in needs)
        kinds = [unpack_record(word).kind for word in words]
        assert all(need == 0xFF for kind, need in zip(kinds, needs) if kind in (OWN, LIST1))


def test_workload_is_realistic():
    for _, _, _, _, _, result in replay("workload"):
        assert len(result.list_one) == 256
        share = sum(pair[0] for pair in result.accepted.values()) / (256 * len(result.accepted))
        assert 0.4 <= share <= 0.7
        assert result.flags == 0
        own = {(record.x, record.y, record.z) for record in map(unpack_record, result.own_words.values())}
        listed = {(record.x, record.y, record.z) for record in map(unpack_record, result.list_one)}
        assert own <= listed


def test_extremes_reach_the_limits():
    flags = [result.flags for *_, result in replay("extremes")]
    assert flags == [3, 2, 2]


def test_saturation_steps_have_one_source():
    results = [result for *_, result in replay("saturation")]
    existing = sorted(results[0].saturation_sites)
    assert all(result.flags == 2 for result in results)
    assert len(results) == len(existing) + 2

    # g0 saturates in every tile, with nothing after it that could hide its value
    assert all("derivative step 2" in sites and not sites & set(PRODUCT_SITES) for sites in results[0].saturation_sites.values())

    for target, result in zip(existing, results[1:-1]):
        assert not any(result.evaluator_saturated.values())
        assert {atom: set(sites) for atom, sites in result.saturation_sites.items() if sites} == {target: {"spline step 2"}}
    assert all(sites == {"spline step 3"} for sites in results[-1].saturation_sites.values())
