#!/usr/bin/env python3
# Scan shift check

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import threading
import time

PORT_BIT = re.compile(r"^(\w+)\[(\d+)\]$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)$")
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
SAMPLE = re.compile(r"^SCAN SAMPLE (\d+) ([01xzXZ]{16})$")
PROGRESS = re.compile(r"^SCAN PROGRESS ")
DONE = re.compile(r"^SCAN DONE (\d+)$")

CLOCK_GATE_MODEL = """module {name} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg enable_latched;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched <= ENA | SE;

  assign GCLK = CLK & enable_latched;
endmodule
"""


def fail(message):
    print(f"scan_shift: FAIL {message}", flush=True)
    sys.exit(1)


# Read the chain file and check that it describes usable chains
def load_chains(path):
    print(f"scan_shift: reading chains from {path}", flush=True)
    if not os.path.isfile(path):
        fail(f"no chain file {path}")
    with open(path) as handle:
        data = json.load(handle)
    chains = data.get("chains")
    if not chains:
        fail(f"{path} lists no chains")
    inverts = data.get("every_cell_inverts")
    if not isinstance(inverts, bool):
        fail(f"{path} does not say whether every cell inverts")
    used = set()
    for chain in chains:
        for key in ("index", "clock", "scan_in", "scan_out", "length", "cells"):
            if key not in chain:
                fail(f"chain {chain.get('index', '?')} has no {key}")
        if chain["length"] != len(chain["cells"]) or chain["length"] < 1:
            fail(f"chain {chain['index']} gives length {chain['length']} for {len(chain['cells'])} cells")
        bits = []
        for key in ("scan_in", "scan_out"):
            match = PORT_BIT.match(chain[key])
            if not match or not 0 <= int(match.group(2)) < 16:
                fail(f"chain {chain['index']}: {chain[key]} is no bit of a 16-bit scan port")
            bits.append(int(match.group(2)))
        chain["in_bit"], chain["out_bit"] = bits
        if chain["in_bit"] in used:
            fail(f"chain {chain['index']} shares {chain['scan_in']} with another chain")
        used.add(chain["in_bit"])
        chain["inversions"] = chain["length"] % 2 if inverts else 0
    return chains, inverts


# List each master of the netlist, and whether any of its instances has a connection
def netlist_masters(path):
    masters = {}
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            connected = not re.match(r"^\s*\)\s*;", match.group(3))
            masters[match.group(1)] = masters.get(match.group(1), False) or connected
    return masters


def defined_modules(paths):
    names = set()
    for path in paths:
        with open(path) as handle:
            for line in handle:
                match = MODULE.match(line)
                if match:
                    names.add(match.group(1))
    return names


# Write the models that the Liberty leaves out: clock gates, and empty physical cells
def write_extra_models(path, netlist, models):
    masters = netlist_masters(netlist)
    defined = defined_modules(models)
    if "hallway_ftb" not in defined_modules([netlist]):
        fail(f"{netlist} holds no module hallway_ftb")
    texts = ["// Cells without a Liberty function, written by scan_shift.py\n"]
    gates = 0
    for master in sorted(masters):
        if master in defined or master == "hallway_ftb":
            continue
        if CLOCK_GATE.match(master):
            texts.append(CLOCK_GATE_MODEL.format(name=master))
            gates += 1
        elif not masters[master]:
            texts.append(f"module {master} ();\nendmodule\n")
        else:
            fail(f"no model for {master}, which the netlist connects")
    with open(path, "w") as handle:
        handle.write("\n".join(texts))
    print(f"scan_shift: {len(masters)} masters in the netlist, {gates} clock gate models written", flush=True)


# Draw an own random sequence for every scan input bit
def write_patterns(path, chains, cycles, seed):
    bits = [[0] * cycles for _ in range(16)]
    for chain in chains:
        generator = random.Random(seed * 1000 + chain["index"])
        bits[chain["in_bit"]] = [generator.getrandbits(1) for _ in range(cycles)]
    with open(path, "w") as handle:
        for cycle in range(cycles):
            word = sum(bits[bit][cycle] << bit for bit in range(16))
            handle.write(f"{word:04x}\n")
    return bits


def expand(template, values):
    return [token.format(**values) for token in shlex.split(template)]


# Run a command with its output in a log, echoing the lines that report progress
def run_logged(command, log_path, timeout, echo, label):
    print(f"{label}: running {' '.join(command)}", flush=True)
    start = time.time()
    lines = []
    expired = threading.Event()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"{label}: FAIL cannot start {command[0]}: {error}", flush=True)
            sys.exit(1)
        timer = threading.Timer(timeout, lambda: (expired.set(), process.kill()))
        timer.start()
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if echo(line):
                print(f"  {line.rstrip()}", flush=True)
        status = process.wait()
        timer.cancel()
    if expired.is_set():
        print(f"{label}: FAIL {command[0]} ran past {timeout} s; log {log_path}", flush=True)
        sys.exit(1)
    return status, lines, time.time() - start


# Find every delay and polarity under which the output repeats the input; an unknown bit matches nothing
def matches(out_bits, in_bits, cycles, window):
    found = []
    input_value = sum(bit << cycle for cycle, bit in enumerate(in_bits))
    ones = sum(1 << cycle for cycle, bit in enumerate(out_bits) if bit == "1")
    zeros = sum(1 << cycle for cycle, bit in enumerate(out_bits) if bit == "0")
    for delay in range(1, cycles - window + 2):
        width = cycles - delay + 1
        mask = (1 << width) - 1
        for inverted in (0, 1):
            wanted = (input_value & mask) ^ (mask if inverted else 0)
            if (ones >> delay) & mask == wanted and (zeros >> delay) & mask == wanted ^ mask:
                found.append((delay, inverted))
    return found


def main():
    parser = argparse.ArgumentParser(description="Shift a known pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="netlist with stitched chains")
    parser.add_argument("--chains", required=True, help="chain order written by the layout flow")
    parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
    parser.add_argument("--bench", required=True, help="shift bench")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--build", default="", help="build command, for a simulator that builds first; "
                        "{files}, {top} and {work} are filled in")
    parser.add_argument("--run", required=True, help="run command; {files}, {top}, {work}, {patterns}, {cycles} "
                        "and {seed} are filled in")
    parser.add_argument("--window", type=int, default=256, help="bits compared after the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--balance", type=float, default=0.05, help="largest spread of a clock's chain lengths")
    parser.add_argument("--build-timeout", type=int, default=3600)
    parser.add_argument("--run-timeout", type=int, default=900)
    arguments = parser.parse_args()
    start = time.time()

    # Check the inputs
    for path in [arguments.netlist, arguments.bench] + arguments.models:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    chains, inverts = load_chains(arguments.chains)
    os.makedirs(arguments.work, exist_ok=True)
    longest = max(chain["length"] for chain in chains)
    cycles = longest + arguments.window
    print(f"scan_shift: {len(chains)} chains, longest {longest}, {cycles} shift cycles, "
          f"{'every cell inverts' if inverts else 'no cell inverts'}", flush=True)

    # Write the extra models, the patterns and the file list
    extra = os.path.join(arguments.work, "extra_cells.v")
    write_extra_models(extra, arguments.netlist, arguments.models)
    pattern_path = os.path.join(arguments.work, "patterns.hex")
    in_bits = write_patterns(pattern_path, chains, cycles, arguments.seed)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        for path in arguments.models + [extra, arguments.netlist, arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # Build the bench
    values = {"files": file_list, "top": "scan_shift_tb", "work": arguments.work,
              "patterns": pattern_path, "cycles": cycles, "seed": arguments.seed}
    if arguments.build:
        status, _, build_seconds = run_logged(expand(arguments.build, values),
                                              os.path.join(arguments.work, "build.log"),
                                              arguments.build_timeout, lambda line: "%Error" in line,
                                              "scan_shift")
        if status != 0:
            fail(f"the build ended with status {status}; log {arguments.work}/build.log")
        print(f"scan_shift: built in {build_seconds:.1f} s", flush=True)

    # Shift and collect the samples
    status, lines, run_seconds = run_logged(expand(arguments.run, values), os.path.join(arguments.work, "run.log"),
                                            arguments.run_timeout,
                                            lambda line: line.startswith(("SCAN PROGRESS", "SCAN ERROR", "SCAN DONE")),
                                            "scan_shift")
    if status != 0:
        fail(f"the run ended with status {status}; log {arguments.work}/run.log")
    samples = {}
    done = None
    for line in lines:
        if not line.startswith("SCAN "):
            continue
        sample = SAMPLE.match(line)
        ending = DONE.match(line)
        if sample:
            samples[int(sample.group(1))] = sample.group(2)[::-1]
        elif ending:
            done = int(ending.group(1))
        elif not PROGRESS.match(line):
            fail(f"unexpected bench line: {line}")
    if done != cycles or sorted(samples) != list(range(cycles + 1)):
        fail(f"the run gave {len(samples)} of {cycles + 1} samples and {'no end' if done is None else 'an end'}")
    print(f"scan_shift: shifted {cycles} cycles in {run_seconds:.1f} s", flush=True)

    # Compare each chain's output with its input, delayed by its length
    failures = 0
    print("scan_shift: chain  clock     length  inverted  seen as             verdict", flush=True)
    for chain in chains:
        out_bits = [samples[cycle][chain["out_bit"]] for cycle in range(cycles + 1)]
        found = matches(out_bits, in_bits[chain["in_bit"]], cycles, arguments.window)
        expected = (chain["length"], chain["inversions"])
        if expected in found:
            seen, verdict = f"{expected[0]} cycles", "pass"
        elif found:
            delay, inverted = found[0]
            seen, verdict = f"{delay} cycles{', inverted' if inverted != expected[1] else ''}", "FAIL"
        else:
            seen, verdict = "pattern not seen", "FAIL"
        if verdict != "pass":
            failures += 1
        print(f"scan_shift: {chain['index']:5d}  {chain['clock']:8s}  {chain['length']:6d}  "
              f"{'yes' if chain['inversions'] else 'no':8s}  {seen:18s}  {verdict}", flush=True)

    # Hold each clock's chains to the balance target
    for clock in sorted({chain["clock"] for chain in chains}):
        lengths = [chain["length"] for chain in chains if chain["clock"] == clock]
        spread = (max(lengths) - min(lengths)) / max(lengths)
        verdict = "pass" if spread <= arguments.balance else "FAIL"
        if verdict != "pass":
            failures += 1
        print(f"scan_shift: {clock}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} cells, "
              f"{100 * spread:.2f}% apart (limit {100 * arguments.balance:.0f}%) {verdict}", flush=True)

    total = time.time() - start
    if failures:
        fail(f"{failures} of {len(chains)} chains or balance checks failed ({total:.1f} s)")
    print(f"scan_shift: PASS, {len(chains)} chains shifted ({total:.1f} s)", flush=True)


if __name__ == "__main__":
    main()
