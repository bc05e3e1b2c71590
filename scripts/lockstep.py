#!/usr/bin/env python3
# Lockstep runs of two releases

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys
import threading
import time

OUTPUT = re.compile(r"^\s*output\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\]\s*)?(\w+)", re.MULTILINE)
COMPARED = re.compile(r'^\s*compare\(clock_name, cycle, "(\w+)"', re.MULTILINE)
EDGES = re.compile(r"^lockstep: compared from clk_core cycle (-?\d+) and pclk cycle (-?\d+), (\d+) clk_core and "
                   r"(\d+) pclk edges$")
COUNTS = re.compile(r"^lockstep: (\d+) samples with unknown bits in release 1\.1, (\d+) mismatches$")
MISMATCH = re.compile(r"^lockstep: (MISMATCH|FAIL first mismatch) (.+)$")
PROGRESS = re.compile(r"^(cycles_random: seed \d+, cycle|lockstep: MISMATCH)")
print_lock = threading.Lock()


def say(message):
    with print_lock:
        print(message, flush=True)


def fail(message):
    say(f"lockstep: FAIL {message}")
    sys.exit(1)


# Hold the wrapper to the reference's outputs, so that no output goes uncompared
def check_outputs(wrapper, reference_top):
    with open(reference_top) as handle:
        outputs = set(OUTPUT.findall(handle.read()))
    with open(wrapper) as handle:
        compared = set(COMPARED.findall(handle.read()))
    if not outputs:
        fail(f"no outputs found in {reference_top}")
    missing = sorted(outputs - compared)
    unknown = sorted(compared - outputs)
    if missing or unknown:
        fail(f"the wrapper compares {sorted(compared)}; not compared: {missing}; not outputs: {unknown}")
    say(f"lockstep: the wrapper compares all {len(outputs)} outputs of {reference_top}")


def expand(template, values):
    return shlex.split(template.format(**values))


def run_logged(command, log_path, timeout, label):
    start = time.time()
    expired = threading.Event()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            log.write(f"cannot start {command[0]}: {error}\n")
            return None, time.time() - start, False
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            if label and PROGRESS.match(line):
                say(f"  {label}: {line.rstrip()}")
        status = process.wait()
        timer.cancel()
    return status, time.time() - start, expired.is_set()


# Judge one run from its exit status and the lines that the bench and the wrapper print
def judge(label, status, seconds, expired, log_path, finished, expect):
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    edges = counts = None
    first = ""
    for line in lines:
        edges = EDGES.match(line) or edges
        counts = COUNTS.match(line) or counts
        mismatch = MISMATCH.match(line)
        if mismatch and not first:
            first = mismatch.group(2)
    bench_done = any(finished.search(line) for line in lines)
    bench_failed = [line for line in lines if line.startswith("BENCH FAIL:")]
    result = {"label": label, "seconds": seconds, "mismatches": 0, "core": 0, "pclk": 0, "unknown": 0}
    if expired:
        result["verdict"] = "FAIL (ran past its time limit)"
        return result
    if edges is None or counts is None:
        result["verdict"] = f"FAIL (no lockstep summary, exit {status})"
        return result
    result.update(core=int(edges.group(3)), pclk=int(edges.group(4)), unknown=int(counts.group(1)),
                  mismatches=int(counts.group(2)))
    if expect == "mismatch":
        result["verdict"] = "caught" if result["mismatches"] else "not caught"
    elif result["mismatches"]:
        result["verdict"] = "FAIL (mismatches)"
    elif not bench_done or bench_failed:
        result["verdict"] = "FAIL (bench: " + (bench_failed[0] if bench_failed else "did not finish") + ")"
    elif status != 0:
        result["verdict"] = f"FAIL (exit {status})"
    elif result["core"] == 0 or result["pclk"] == 0:
        result["verdict"] = "FAIL (nothing compared)"
    else:
        result["verdict"] = "pass"
    result["first"] = first
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--files", required=True, help="file list of both copies, the models, wrapper and bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--build", default="", help="build command, once; {files} {top} {work}")
    parser.add_argument("--run", required=True, help="run command; {files} {top} {work} {args} {seed}")
    parser.add_argument("--runs", required=True, help="the plusargs of each run, separated by semicolons")
    parser.add_argument("--common", default="", help="plusargs added to every run")
    parser.add_argument("--finished", required=True, help="line that the bench prints when it ends well")
    parser.add_argument("--wrapper", required=True)
    parser.add_argument("--reference-top", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--expect", choices=("pass", "mismatch"), default="pass")
    arguments = parser.parse_args()

    runs = [run.strip() for run in arguments.runs.split(";") if run.strip()]
    if not runs:
        fail(f"{arguments.name}: no runs")
    check_outputs(arguments.wrapper, arguments.reference_top)
    os.makedirs(arguments.work, exist_ok=True)
    values = {"files": arguments.files, "top": arguments.top, "work": arguments.work}
    start = time.time()

    # Build once where the simulator compiles ahead
    if arguments.build:
        say(f"lockstep: {arguments.name}: building {arguments.top}")
        log_path = os.path.join(arguments.work, "build.log")
        status, seconds, expired = run_logged(expand(arguments.build, values), log_path, arguments.timeout, "")
        if status != 0 or expired:
            with open(log_path, errors="replace") as handle:
                tail = handle.readlines()[-20:]
            say("".join(tail).rstrip())
            fail(f"{arguments.name}: build failed after {seconds:.0f} s; log {log_path}")
        say(f"lockstep: {arguments.name}: built in {seconds:.0f} s")

    # Run every entry, a few at a time
    def one_run(plusargs):
        name = re.sub(r"[^A-Za-z0-9]+", "_", plusargs.replace("+", "")).strip("_")
        seed = re.search(r"\+seed=(\d+)", plusargs)
        run_values = dict(values, args=f"{plusargs} {arguments.common}".strip(), seed=seed.group(1) if seed else "1")
        log_path = os.path.join(arguments.work, f"{name}.log")
        label = f"{arguments.name}, {plusargs}"
        status, seconds, expired = run_logged(expand(arguments.run, run_values), log_path, arguments.timeout, label)
        result = judge(plusargs, status, seconds, expired, log_path, re.compile(arguments.finished), arguments.expect)
        say(f"lockstep: {arguments.name}, {plusargs}: {result['verdict']}, {result['core']} clk_core and "
            f"{result['pclk']} pclk edges compared, {result['mismatches']} mismatches, {result['seconds']:.1f} s, "
            f"log {log_path}")
        if result.get("first"):
            say(f"  first mismatch: {result['first']}")
        return result

    say(f"lockstep: {arguments.name}: {len(runs)} runs, {arguments.threads} at a time")
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.threads) as pool:
        results = list(pool.map(one_run, runs))

    # Summarize
    core = sum(result["core"] for result in results)
    pclk = sum(result["pclk"] for result in results)
    mismatches = sum(result["mismatches"] for result in results)
    unknown = sum(result["unknown"] for result in results)
    seconds = time.time() - start
    if arguments.expect == "mismatch":
        caught = [result for result in results if result["verdict"] == "caught"]
        broken = [result for result in results if result["verdict"].startswith("FAIL")]
        say(f"lockstep: {arguments.name}: {len(caught)} of {len(results)} runs caught the change with "
            f"{mismatches} mismatches, {len(broken)} could not complete, {seconds:.0f} s")
        if broken or not caught:
            fail(f"{arguments.name}: the change was not shown failing")
        say(f"lockstep: {arguments.name}: CAUGHT")
        return
    passed = [result for result in results if result["verdict"] == "pass"]
    say(f"lockstep: {arguments.name}: {len(passed)} of {len(results)} runs pass, {core} clk_core and {pclk} pclk "
        f"edges compared, {unknown} samples with unknown bits in release 1.1, {mismatches} mismatches, {seconds:.0f} s")
    if len(passed) != len(results):
        fail(f"{arguments.name}: {len(results) - len(passed)} runs failed")
    say(f"lockstep: {arguments.name}: PASS")


if __name__ == "__main__":
    main()
