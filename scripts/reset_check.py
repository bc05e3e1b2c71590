#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shlex
import sys

from scan_shift import defined_modules, netlist_masters, run_logged

CLOCK_GATE = re.compile(r"\b(ICGx\w+_ASAP7_75t_\w+)\b")
PHASE = re.compile(r"^RESET PHASE (.+) at (\d+)$")
ERROR = re.compile(r"^RESET ERROR (\d+) (\S+) (\S+) (.+)$")
GATE = re.compile(r"^RESET GATE (\d+) (\S+) enable ([01xzXZ])$")
ACTIVITY = re.compile(r"^RESET ACTIVITY (\w+) high=(\d+)$")
CONTROLS = ("dp_req_valid", "dp_flush", "dp_rsp_ready", "fetch_valid", "fetch_flush", "be_redirect_ready",
            "be_commit_ready", "l2_valid", "apb_pready", "apb_pslverr")
SUMMARY = re.compile(r"^RESET SUMMARY samples=(\d+) errors=(\d+)$")

# A gate passes a clock only on an enable known to be 1, so that every gate whose enable
# the reset does not force stays closed from power-up; an X enable after reset is reported.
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

  assign GCLK = CLK & (enable_latched === 1'b1);

  // Report an unknown enable once both resets have ended
  always @(posedge CLK)
    if (reset_check_tb.gate_check && enable_latched !== 1'b0 && enable_latched !== 1'b1)
      $display("RESET GATE %0t %m enable %b", $realtime, enable_latched);
endmodule
"""


def fail(message):
    print(f"reset_check: FAIL {message}", flush=True)
    sys.exit(1)


# Write the check's clock gate model for every gate cell that the sources name
def write_clock_gates(path, sources, models):
    names = set()
    for source in sources:
        with open(source) as handle:
            names.update(CLOCK_GATE.findall(handle.read()))
    names -= defined_modules(models)
    if not names:
        fail("the sources name no clock gate cell")
    with open(path, "w") as handle:
        handle.write("// Clock gates closed unless enabled, written by reset_check.py\n\n")
        handle.write("\n".join(CLOCK_GATE_MODEL.format(name=name) for name in sorted(names)))
    print(f"reset_check: clock gate model for {', '.join(sorted(names))}", flush=True)


# Give the netlist's physical cells, which have no function, empty modules
def write_stubs(path, netlist, models):
    masters = netlist_masters(netlist)
    defined = defined_modules(models) | defined_modules([netlist])
    stubs = []
    for master in sorted(masters):
        if master in defined or CLOCK_GATE.fullmatch(master):
            continue
        if masters[master]:
            fail(f"no model for {master}, which the netlist connects")
        stubs.append(f"module {master} ();\nendmodule\n")
    with open(path, "w") as handle:
        handle.write("// Physical cells, written by reset_check.py\n\n" + "\n".join(stubs))
    print(f"reset_check: {len(masters)} masters in the netlist, {len(stubs)} without function", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset")
    parser.add_argument("--sources", nargs="+", required=True, help="RTL files or a netlist")
    parser.add_argument("--netlist", action="store_true", help="the sources are one gate-level netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--run", required=True, help="simulator command; {files}, {top}, {work} and {seed} are filled in")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--min-samples", type=int, default=5000, help="fewest checked samples for a valid run")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    # Check the inputs
    for path in arguments.sources + arguments.models + [arguments.bench]:
        if not os.path.isfile(path):
            fail(f"no file {path}")
    if arguments.netlist and len(arguments.sources) != 1:
        fail("a netlist run takes exactly one netlist")
    os.makedirs(arguments.work, exist_ok=True)
    kind = "netlist" if arguments.netlist else "RTL"
    print(f"reset_check: {kind} from {len(arguments.sources)} files, work in {arguments.work}", flush=True)

    # Write the models and the file list
    extra = [os.path.join(arguments.work, "clock_gates.v")]
    write_clock_gates(extra[0], arguments.sources, arguments.models)
    if arguments.netlist:
        extra.append(os.path.join(arguments.work, "physical_cells.v"))
        write_stubs(extra[1], arguments.sources[0], arguments.models)
    file_list = os.path.join(arguments.work, "files.f")
    with open(file_list, "w") as handle:
        for path in arguments.models + extra + arguments.sources + [arguments.bench]:
            handle.write(os.path.abspath(path) + "\n")

    # Simulate, echoing the phases and errors as they come
    values = {"files": file_list, "top": "reset_check_tb", "work": arguments.work, "seed": arguments.seed}
    command = [token.format(**values) for token in shlex.split(arguments.run)]
    log_path = os.path.join(arguments.work, "run.log")
    shown_gates = []

    def echo(line):
        if line.startswith("RESET GATE"):
            shown_gates.append(line)
            return len(shown_gates) <= 20
        return line.startswith("RESET ")

    status, lines, seconds = run_logged(command, log_path, arguments.timeout, echo, "reset_check")
    phases = []
    errors = []
    gates = []
    highs = {}
    summary = None
    done = False
    for line in lines:
        if not line.startswith("RESET "):
            continue
        if line == "RESET DONE":
            done = True
        elif PHASE.match(line):
            phases.append(line)
        elif ERROR.match(line):
            errors.append(line)
        elif GATE.match(line):
            gates.append(line)
        elif ACTIVITY.match(line):
            highs[ACTIVITY.match(line).group(1)] = int(ACTIVITY.match(line).group(2))
        elif SUMMARY.match(line):
            summary = SUMMARY.match(line)
        else:
            fail(f"unexpected bench line: {line}")

    # Judge the run
    problems = []
    if status != 0:
        problems.append(f"the simulator ended with status {status}")
    if not done or summary is None:
        fail(f"the run ended without its summary after {seconds:.1f} s; {'; '.join(problems)}; log {log_path}")
    samples, counted = int(summary.group(1)), int(summary.group(2))
    if len(phases) != 6:
        problems.append(f"the run went through {len(phases)} of 6 phases")
    if samples < arguments.min_samples:
        problems.append(f"only {samples} samples were checked")

    # Every control output must have been both checked and seen high, or the traffic did not reach it
    idle = [name for name in CONTROLS if highs.get(name, 0) == 0]
    if idle:
        problems.append(f"never seen high after reset: {', '.join(idle)}")
    if counted < len(errors):
        problems.append(f"the summary counts {counted} errors, the log shows {len(errors)}")
    if counted:
        problems.append(f"{counted} output samples broke a rule")
    if gates:
        problems.append(f"{len(gates)} gated clock edges had an unknown enable")
    print(f"reset_check: {samples} samples checked, {counted} errors, "
          f"{len(gates)} clock gate edges with an unknown enable ({seconds:.1f} s)", flush=True)
    if problems:
        fail(f"{kind}: {'; '.join(problems)}; log {log_path}")
    print(f"reset_check: PASS ({kind}, {seconds:.1f} s)", flush=True)


if __name__ == "__main__":
    main()
