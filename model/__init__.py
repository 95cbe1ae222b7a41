"""Reference model of the Turku-FC force cluster."""

from .arith import (
    accumulate,
    cubic,
    cubic_derivative,
    cubic_steps,
    derivative_steps,
    horner_step,
    saturate,
    scale_term,
    table_word,
    to_signed,
)
from .cluster import (
    Cluster,
    Config,
    StepResult,
    Tile,
    atoms,
    config_from_registers,
    config_refused,
    dependency_atom,
    embedding_lookup,
    evaluate_fprime,
    fprime_order,
    pair_geometry,
)
from .fabric import NO_DEPENDENCY, Candidate, StepPlan, own_candidate, pass_two_order, plan_step
from .records import force_words, pack_record, unpack_force_words, unpack_record
