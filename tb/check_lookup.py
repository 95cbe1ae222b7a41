#!/usr/bin/env python3
"""Lookup round trip of the cluster, from the bench built with a probe in every tile."""

import argparse
import hashlib
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DESIGN = "designs/cluster.json"
PROBE = "tb/lookup_probe.sv"
CLOCK_GATE = "tb/icg_model.sv"
BAD_INPUTS = "tests/cases/lookup"
BUILD = "build/lookup"
FIGURE = "lookup_round_trip_cycles"


class Failure(Exception):
    pass


def read_design():
    path = os.path.join(ROOT, DESIGN)
    if not os.path.isfile(path):
        raise Failure(f"{DESIGN} is missing")
    try:
        with open(path) as handle:
            design = json.load(handle)
        files = design["files"]
        bench = design["bench"]
        period = design["clocks"][0]["period_ns"]
        return files, bench["files"], bench["top"], bench["plusargs"], period
    except (ValueError, KeyError, IndexError, TypeError) as error:
        raise Failure(f"{DESIGN} can't be read: {error}")


def sources(rtl, bench, probe):
    # the bench files of the tile level list the cluster's RTL again, so keep one copy of each
    listed = []
    for name in rtl + ["sim/fakeram_256x128.v", CLOCK_GATE] + bench + [probe]:
        if name not in listed:
            listed.append(name)
    for name in listed:
        if not os.path.isfile(os.path.join(ROOT, name)):
            raise Failure(f"{name} is missing")
    return listed


def build(files, top, folder):
    digest = hashlib.sha256()
    for name in files:
        digest.update(name.encode())
        with open(os.path.join(ROOT, name), "rb") as handle:
            digest.update(handle.read())
    target = os.path.join(ROOT, folder, "obj_" + digest.hexdigest()[:12])
    binary = os.path.join(target, "bench")
    if os.path.isfile(binary):
        return binary

    os.makedirs(target, exist_ok=True)
    log = target + ".log"
    verilate = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
                "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", "2",
                "--top-module", top, "--Mdir", target, "-o", "bench"] + files
    with open(log, "w") as handle:
        try:
            status = subprocess.run(verilate, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
        except FileNotFoundError:
            raise Failure("verilator is not installed")
        except subprocess.TimeoutExpired:
            raise Failure("the bench build timed out")
    if status != 0 or not os.path.isfile(binary):
        raise Failure(f"the bench does not build, see {os.path.relpath(log, ROOT)}")
    return binary


def run(binary, plusargs, period, extra, timeout, folder):
    name = plusargs.replace("+", "").replace(" ", ",")
    log = os.path.join(ROOT, folder, f"run.{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + extra + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise Failure(f"run {name} timed out after {timeout} s")
    seconds = time.time() - start
    with open(log) as handle:
        lines = handle.read().splitlines()

    verdicts = [line for line in lines if line.startswith("BENCH ")]
    lookups = [line for line in lines if line.startswith("LOOKUP ")]
    figures = [line.split()[2] for line in lines if line.startswith(f"FIGURE {FIGURE} ")]
    errors = [line for line in lines if line.startswith("MISMATCH")]
    if status != 0 or not verdicts or verdicts[-1] != "BENCH PASS" or any("%Error" in line for line in lines):
        detail = errors[0] if errors else (verdicts[-1] if verdicts else f"exit {status}, no verdict")
        raise Failure(f"run {name} did not pass: {detail}")
    if not lookups:
        raise Failure(f"run {name} printed no LOOKUP line, so no probe was bound")
    figure = None
    if figures:
        if not re.fullmatch(r"\d+", figures[-1]):
            raise Failure(f"run {name} printed an unreadable figure {figures[-1]}")
        figure = int(figures[-1])
    print(f"{name}: pass in {seconds:.1f} s, {lookups[-1]}")
    return figure


def check(runs, extra, probe, timeout, folder):
    rtl, bench, top, listed, period = read_design()
    files = sources(rtl, bench, probe)
    binary = build(files, top, folder)
    figure = None
    for plusargs in runs if runs else listed:
        value = run(binary, plusargs, period, extra, timeout, folder)
        if value is not None and "+test=workload" in plusargs.split():
            figure = value
    if figure is None:
        raise Failure(f"no workload run printed FIGURE {FIGURE}")
    print(f"FIGURE {FIGURE} {figure}")


def read_bad_input(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, separator, value = line.partition("=")
            if not separator or key.strip() not in ("runs", "plusargs", "probe", "timeout", "expect"):
                raise Failure(f"{path}:{number} can't be read: {line}")
            settings[key.strip()] = value.strip()
    if "expect" not in settings:
        raise Failure(f"{path} gives no expected failure")
    return settings


def self_test(folder):
    directory = os.path.join(ROOT, BAD_INPUTS)
    names = sorted(name for name in os.listdir(directory) if name.endswith(".txt")) if os.path.isdir(directory) else []
    if not names:
        raise Failure(f"no bad inputs in {BAD_INPUTS}")
    missed = []
    for name in names:
        settings = read_bad_input(os.path.join(directory, name))
        runs = [item.strip() for item in settings.get("runs", "").split(";") if item.strip()]
        try:
            check(runs, settings.get("plusargs", "").split(), settings.get("probe", PROBE),
                  float(settings.get("timeout", "120")), folder)
        except Failure as failure:
            if settings["expect"] in str(failure):
                print(f"SELF-TEST {name} fails as it must: {failure}")
                continue
            missed.append(f"{name} failed for another reason: {failure}")
            continue
        missed.append(f"{name} passed")
    for line in missed:
        print(f"SELF-TEST FAIL: {line}")
    return not missed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=int, default=None, help="round trip limit in cycles (the bench's default is 12)")
    parser.add_argument("--run", action="append", default=[], help="plusargs of one run (default: every run of the bench)")
    parser.add_argument("--build", default=BUILD)
    parser.add_argument("--self-test", action="store_true", help="run the bad inputs, each of which must fail")
    arguments = parser.parse_args()

    try:
        if arguments.self_test:
            passed = self_test(arguments.build)
            print("LOOKUP SELF-TEST PASS" if passed else "LOOKUP SELF-TEST FAIL")
            return 0 if passed else 1
        extra = [] if arguments.limit is None else [f"+round_trip_limit={arguments.limit}"]
        check(arguments.run, extra, PROBE, 120.0, arguments.build)
    except Failure as failure:
        print(f"LOOKUP CHECK FAIL: {failure}")
        return 1
    except OSError as error:
        print(f"LOOKUP CHECK FAIL: {error}")
        return 1
    print("LOOKUP CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
