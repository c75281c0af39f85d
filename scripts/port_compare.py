#!/usr/bin/env python3
"""Port traces of two RTL versions, compared run by run."""

import argparse
import concurrent.futures
import shutil
import subprocess
import sys
import time
from pathlib import Path


class Job:
    def __init__(self, fields):
        self.run, self.version, scopes, folder, log, self.command = fields
        self.scopes = sorted(scopes.split(","))
        self.folder = Path(folder)
        self.log = Path(log)
        self.status = None
        self.seconds = 0.0


def read_jobs(path):
    runs = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"port-compare: {path}:{number}: expected 6 fields, found {len(fields)}")
        job = Job(fields)
        runs.setdefault(job.run, []).append(job)
    order = None
    for run, jobs in runs.items():
        if len(jobs) != 2:
            sys.exit(f"port-compare: run {run} has {len(jobs)} versions, expected 2")
        versions = [job.version for job in jobs]
        order = order or versions
        if versions != order:
            sys.exit(f"port-compare: run {run} lists {' and '.join(versions)}, the first run {' and '.join(order)}")
    return runs


# Values that stand for each other, by column: reference value to candidate value
def read_pairs(texts):
    pairs = {}
    for text in texts:
        column, _, values = text.partition("=")
        reference, _, candidate = values.partition(":")
        if ":" not in column or not reference or not candidate or reference == candidate:
            sys.exit(f"port-compare: --id-pair {text}: expected DIRECTION:PORT=REFERENCE:CANDIDATE")
        pairs.setdefault(column, {})[reference.lower()] = candidate.lower()
    return pairs


def simulate(job, timeout):
    if job.folder.exists():
        shutil.rmtree(job.folder)
    job.folder.mkdir(parents=True)
    job.log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with job.log.open("w") as log:
        try:
            job.status = subprocess.run(job.command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            job.status = "timeout"
    job.seconds = time.monotonic() - start
    return job


# Bench result of one simulation, or None when it passed
def bench_problem(job):
    if job.status == "timeout":
        return f"{job.version}: stopped after the time limit, log {job.log}"
    lines = job.log.read_text(errors="replace").splitlines() if job.log.exists() else []
    failure = next((line for line in lines if line.startswith("BENCH FAIL")), "")
    if job.status == 0 and not failure and any(line.startswith("BENCH PASS") for line in lines):
        return None
    if not failure:
        failure = next((line for line in lines if "error" in line.lower()), "no BENCH PASS")
    return f"{job.version}: exit {job.status}, {failure}, log {job.log}"


RESET_INPUTS = ("in:rst_n", "in:reg_rst_n")


class Trace:
    def __init__(self, path):
        self.path = path
        self.instance = None
        self.columns = []
        self.end = None

    def samples(self):
        with self.path.open() as stream:
            for line in stream:
                line = line.rstrip("\n")
                if line.startswith("# instance "):
                    self.instance = line.split()[2]
                elif line.startswith("# columns "):
                    self.columns = line.split()[2:]
                elif line.startswith("# end"):
                    self.end = line.split()[2:]
                elif line:
                    yield line


def describe(columns, line):
    values = line.split()
    meta = {name: value for name, value in zip(columns, values) if ":" not in name}
    text = f"clk cycle {meta.get('clk_cycle', '?')}"
    if "reg_clk_cycle" in meta:
        text += f", reg_clk cycle {meta['reg_clk_cycle']}"
    return text + f", {meta.get('edge', '?')} edge at {meta.get('time_ns', '?')} ns"


# Ports whose values differ in a sample, leaving out each version's own ID
def differing_ports(columns, left, right, pairs):
    return [index for index, name in enumerate(columns)
            if ":" in name and left[index] != right[index]
            and pairs.get(name, {}).get(left[index]) != right[index]]


def first_difference(columns, reference, candidate, names, pairs):
    left = reference.split()
    right = candidate.split()
    if len(left) != len(columns) or len(right) != len(columns):
        return f"{describe(columns, reference)}: lines of {len(left)} and {len(right)} fields"
    differing = differing_ports(columns, left, right, pairs)
    if not differing:
        return f"{describe(columns, reference)}: the cycle or time columns differ"
    index = differing[0]
    text = (f"{describe(columns, reference)}: {columns[index]} {names[0]} {left[index]}, "
            f"{names[1]} {right[index]}")
    if len(differing) > 1:
        others = ", ".join(columns[other] for other in differing[1:])
        text += f" (also {others})"
    return text


# Compare one instance's traces, returning (samples, clk cycles, ID samples, problem)
def compare_trace(reference_path, candidate_path, names, pairs):
    reference = Trace(reference_path)
    candidate = Trace(candidate_path)
    samples = 0
    paired = 0
    differing = 0
    first = None
    resets = None
    left_stream = reference.samples()
    right_stream = candidate.samples()
    while True:
        left = next(left_stream, None)
        right = next(right_stream, None)
        if left is None or right is None:
            break
        if samples == 0 and (reference.columns != candidate.columns or not reference.columns):
            return samples, 0, 0, "the column headers differ or are missing"
        if samples == 0:
            resets = {index for index, name in enumerate(reference.columns) if name in RESET_INPUTS}
            if not resets:
                return samples, 0, 0, "no reset input among the columns"
            pairs = {name: values for name, values in pairs.items() if name in reference.columns}
        samples += 1
        # Registers hold no defined value before the first reset, so compare
        # from the sample on which every reset input has been low once
        if resets:
            values = left.split()
            resets = {index for index in resets if index >= len(values) or values[index] != "0"}
            if resets:
                continue
        if left == right:
            continue
        # A sample in which each side reads its own version's ID counts as equal
        left_values = left.split()
        right_values = right.split()
        if (pairs and len(left_values) == len(reference.columns) == len(right_values)
                and all(l == r for name, l, r in zip(reference.columns, left_values, right_values) if ":" not in name)
                and not differing_ports(reference.columns, left_values, right_values, pairs)):
            paired += 1
            continue
        differing += 1
        if first is None:
            first = first_difference(reference.columns, left, right, names, pairs)
    if left is not None or right is not None:
        shorter = names[0] if left is None else names[1]
        problem = f"the {shorter} trace ends after {samples} samples"
        return samples, 0, paired, problem if first is None else f"{first}; {problem}"
    if samples == 0:
        return 0, 0, 0, "empty trace"
    if reference.end is None or candidate.end is None:
        return samples, 0, paired, "a trace has no end line, the run stopped early"
    cycles = int(reference.end[0])
    if first is not None:
        return samples, cycles, paired, f"{first}; {differing} of {samples} samples differ"
    return samples, cycles, paired, None


def compare_traces(jobs, names, pairs):
    for job in jobs:
        found = sorted(path.name.removesuffix(".trace") for path in job.folder.glob("*.trace"))
        if found != job.scopes:
            missing = sorted(set(job.scopes) - set(found))
            extra = sorted(set(found) - set(job.scopes))
            return 0, 0, 0, (f"{job.version}: traces missing {' '.join(missing) or 'none'}, "
                             f"unexpected {' '.join(extra) or 'none'} in {job.folder}")
    samples = 0
    cycles = 0
    paired = 0
    for scope in jobs[0].scopes:
        count, scope_cycles, scope_paired, problem = compare_trace(
            jobs[0].folder / f"{scope}.trace", jobs[1].folder / f"{scope}.trace", names, pairs)
        samples += count
        cycles = max(cycles, scope_cycles)
        paired += scope_paired
        if problem:
            return samples, cycles, paired, f"{scope}: {problem}"
    return samples, cycles, paired, None


# Compare a run's two versions, returning (traces, samples, clk cycles, ID
# samples, problem). The traces of a failed bench are still compared, since
# their first difference usually shows the cause.
def compare_run(jobs, pairs):
    names = [job.version for job in jobs]
    problems = [problem for problem in map(bench_problem, jobs) if problem]
    samples, cycles, paired, trace_problem = compare_traces(jobs, names, pairs)
    if trace_problem:
        problems.append(trace_problem)
    return len(jobs[0].scopes), samples, cycles, paired, "; ".join(problems) or None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("jobs", help="run, version, instances, trace folder, log and command, tab-separated")
    parser.add_argument("--parallel", type=int, default=4, help="simulations at a time")
    parser.add_argument("--timeout", type=float, default=600, help="seconds for one simulation")
    parser.add_argument("--keep", action="store_true", help="keep the traces of passing runs")
    parser.add_argument("--id-pair", action="append", default=[], metavar="DIRECTION:PORT=REFERENCE:CANDIDATE",
                        help="hex values of a port that read as equal, the first version's then the second's")
    args = parser.parse_args()

    runs = read_jobs(args.jobs)
    pairs = read_pairs(args.id_pair)
    versions = " against ".join(job.version for job in next(iter(runs.values()))[::-1])
    print(f"port-compare: {len(runs)} runs, {versions}, {args.parallel} simulations at a time", flush=True)
    reference, candidate = (job.version for job in next(iter(runs.values())))
    for column, values in pairs.items():
        for left, right in values.items():
            print(f"port-compare: {column} equal where {reference} reads {left} and {candidate} {right}", flush=True)

    # Simulate both versions of every run, comparing each run as soon as both are done
    start = time.monotonic()
    passed = 0
    failed = 0
    total_cycles = 0
    total_samples = 0
    total_paired = 0
    done = {run: 0 for run in runs}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.parallel) as pool:
        futures = [pool.submit(simulate, job, args.timeout) for jobs in runs.values() for job in jobs]
        for future in concurrent.futures.as_completed(futures):
            job = future.result()
            done[job.run] += 1
            if done[job.run] < 2:
                continue
            jobs = runs[job.run]
            traces, samples, cycles, paired, problem = compare_run(jobs, pairs)
            seconds = max(job.seconds for job in jobs)
            total_cycles += cycles
            total_samples += samples
            total_paired += paired
            if problem:
                failed += 1
                print(f"FAIL  {job.run}: {problem}", flush=True)
            else:
                passed += 1
                print(f"pass  {job.run}: {cycles} clk cycles, {samples} samples in {traces} trace{'s' if traces > 1 else ''} equal, "
                      f"{paired} of them by the IDs, {seconds:.1f} s", flush=True)
                if not args.keep:
                    for finished in jobs:
                        shutil.rmtree(finished.folder, ignore_errors=True)

    print(f"port-compare: {passed + failed} runs compared over {total_cycles} clk cycles, {total_samples} samples, "
          f"{total_paired} equal by the IDs alone")
    print(f"port-compare: {time.monotonic() - start:.1f} s, logs beside {Path(args.jobs).parent}")
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed == len(runs) else 1


if __name__ == "__main__":
    sys.exit(main())
