#!/usr/bin/env python3
"""Cases of the flags run: a step that saturates at its very end, one that clamps, and quiet steps."""

import argparse
import os
import sys
from math import isqrt

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.arith import table_word  # noqa: E402
from model.cluster import DERIVATIVE_SITES, Cluster, Config, atoms  # noqa: E402
from model.fabric import Candidate, plan_step  # noqa: E402
from model.make_cases import rst_table, write_words  # noqa: E402
from model.prng import SplitMix  # noqa: E402
from model.tables import write_table  # noqa: E402

GENERATOR = "tb/make_flag_cases.py"
COLUMNS = 3
CUTOFF = 1 << 46
SHIFT = 23
SMALL = 31
SATURATING = 100
CLAMPING = 50
PAIRS = 3


def small_word(prng):
    return table_word([prng.between(0, SMALL) for _ in range(4)], [prng.between(0, SMALL) for _ in range(4)])


def saturation_table():
    prng = SplitMix(0xF1A6)
    words = [small_word(prng) for _ in range(256)]
    words[SATURATING] = table_word((10,) * 4, (0x7FFF,) * 4)
    return words


# c0 alone, so three pairs add 0x900000 to the density and g0 stays 0
def clamp_table():
    prng = SplitMix(0xC1A4)
    words = [small_word(prng) for _ in range(256)]
    words[CLAMPING] = table_word((0, 0, 0, 0x3000), [prng.between(0, SMALL) for _ in range(4)])
    return words


def wrap(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def last_tile(columns):
    """Row 3's last column, whose results reach the spine last."""
    return 12 + columns - 1


def step_plan(prng, cluster, special, index):
    """Three pass-one candidates near every atom, those of the special atom at one table word."""
    columns = cluster.config.columns
    spare = [number for number in range(1, 128) if number not in (SATURATING, CLAMPING)]
    positions = {atom: (wrap(atom << 26), wrap(prng.next()), wrap(prng.next())) for atom in atoms(columns)}
    candidates = []
    for atom in atoms(columns):
        for _ in range(PAIRS):
            offset = [0, 0, 0]
            if atom == special:
                # along +x, so the three force products add up in fx
                offset[0] = isqrt((index << 39) + ((0x4000 + prng.below(0xB000)) << 23))
            else:
                axis = prng.below(3)
                offset[axis] = isqrt((prng.choice(spare) << 39) + (prng.below(1 << 16) << 23)) * prng.choice([1, -1])
            position = tuple(wrap(own + step) for own, step in zip(positions[atom], offset))
            candidates.append(Candidate(*position, atom=atom, fprime=0))
    prng.shuffle(candidates)
    return plan_step(cluster, positions, candidates)


def check(condition, message):
    if not condition:
        raise SystemExit(f"{GENERATOR}: {message}")


def saturation_case(columns):
    config = Config(CUTOFF, SHIFT, 20, columns)
    table = saturation_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0x5A7F)
    special = last_tile(columns)

    busy = step_plan(prng, cluster, special, SATURATING)
    result = busy.result
    check(result.flags == 2, "the saturating step must set SAT alone")
    check(not any(result.evaluator_saturated.values()), "the evaluator must not saturate")
    for atom, sites in result.saturation_sites.items():
        if atom != special:
            check(not sites, f"atom {atom} must not saturate")
    sites = result.saturation_sites[special]
    check({"spline step 2", "factor", "force x"} <= sites, f"atom {special} saturates only in {sorted(sites)}")
    check(not sites & set(DERIVATIVE_SITES), "the density derivative must not saturate")
    check(result.densities[special] < 1 << 20, "every density must stay in embedding interval 0")

    quiet = step_plan(prng, cluster, special, 1 + prng.below(99))
    check(quiet.result.flags == 0, "the quiet step must not clamp or saturate")
    steps = [(busy, f"the three pairs of atom {special} saturate P, T and fx in pass two"),
             (quiet, "nothing clamps or saturates")]
    return "flags", config, table, steps


def clamp_case(columns):
    config = Config(CUTOFF, SHIFT, 0, columns)
    table = clamp_table()
    cluster = Cluster(config, table)
    prng = SplitMix(0xC1A5)
    special = last_tile(columns)

    busy = step_plan(prng, cluster, special, CLAMPING)
    result = busy.result
    check(result.flags == 1, "the clamping step must set CLAMP alone")
    check([atom for atom, clamped in result.clamped.items() if clamped] == [special], "only the special atom may clamp")

    quiet = step_plan(prng, cluster, special, 1 + prng.below(49))
    check(quiet.result.flags == 0, "the quiet step must not clamp or saturate")
    steps = [(busy, f"the density of atom {special} is 0x{result.densities[special]:x} and clamps"),
             (quiet, "nothing clamps or saturates")]
    return "clamp", config, table, steps


def readme(name, config, steps):
    rows = [("step", "input words", "output words", "flags", "content")]
    for number, (plan, text) in enumerate(steps):
        rows.append((str(number), str(len(plan.words)), str(len(plan.result.output_words)), str(plan.result.flags), text))
    lines = [
        f"Generated by {GENERATOR} with the reference model, do not edit.",
        "",
        name,
        "=" * len(name),
        "",
        f"Atoms sit 2^26 apart in x, each with {PAIRS} candidates near it, and every pass-two word carries F' = 0.",
        f"The cutoff is 0x{config.cutoff:x}, the pair shift {config.shift} and the embedding shift {config.eshift}.",
        "The files have the format of the model's cases.",
        "",
    ]
    lines += rst_table(rows)
    lines += ["", f"Regenerate from the repository root with ``python3 {GENERATOR}``.", ""]
    return "\n".join(lines)


def write_case(folder, name, config, table, steps):
    path = os.path.join(folder, name)
    os.makedirs(path, exist_ok=True)
    header = config.case_words() + [len(steps)]
    for plan, _ in steps:
        header += [len(plan.words), len(plan.result.output_words), plan.result.flags]
    write_words(os.path.join(path, "case.hex"), header, 8)
    write_table(os.path.join(path, "table.hex"), table)
    for number, (plan, _) in enumerate(steps):
        write_words(os.path.join(path, f"step{number}_in.hex"), plan.words, 32)
        write_words(os.path.join(path, f"step{number}_dep.hex"), plan.dependencies, 2)
        write_words(os.path.join(path, f"step{number}_out.hex"), plan.result.output_words, 32)
    with open(os.path.join(path, "README.rst"), "w") as handle:
        handle.write(readme(name, config, steps))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    arguments = parser.parse_args()
    for make in (saturation_case, clamp_case):
        name, config, table, steps = make(COLUMNS)
        write_case(arguments.output, name, config, table, steps)
        print(f"{name}: flags {', '.join(str(plan.result.flags) for plan, _ in steps)}")


if __name__ == "__main__":
    main()
