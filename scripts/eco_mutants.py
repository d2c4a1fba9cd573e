#!/usr/bin/env python3
# STATUS summary mutants

import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
import time
import tomllib

SLAVE = "rtl/top/axi_slave.sv"
STATUS_LINE = "      STATUS: read_value = {25'd0, range_flag, |sat_flags, status};"
SUMMARY = "{25'd0, range_flag, |sat_flags, status}"


def status_with(summary):
    return [(SUMMARY, summary)]


def mutants():
    found = []

    # one flag left out of the OR
    for bit in range(7):
        mask = "".join("0" if position == bit else "1" for position in range(6, -1, -1))
        found.append((f"sat_flags[{bit}]_left_out", status_with(f"{{25'd0, range_flag, |(sat_flags & 7'b{mask}), status}}")))

    found.append(("or_made_and", status_with("{25'd0, range_flag, &sat_flags, status}")))
    found.append(("bit5_stuck_0", status_with("{25'd0, range_flag, 1'b0, status}")))
    found.append(("bit5_stuck_1", status_with("{25'd0, range_flag, 1'b1, status}")))
    found.append(("bit6_stuck_0", status_with("{25'd0, 1'b0, |sat_flags, status}")))
    found.append(("bit6_stuck_1", status_with("{25'd0, 1'b1, |sat_flags, status}")))
    found.append(("bits_5_6_swapped", status_with("{25'd0, |sat_flags, range_flag, status}")))
    found.append(("range_flag_as_count_bit_15", status_with("{25'd0, range_count[15], |sat_flags, status}")))

    # the summary read in another register instead of STATUS
    found.append(("summary_in_sat_flags_read", [
        (SUMMARY, "{27'd0, status}"),
        ("SAT_FLAGS: read_value = {25'd0, sat_flags};", "SAT_FLAGS: read_value = {23'd0, range_flag, |sat_flags, sat_flags};"),
    ]))
    found.append(("summary_in_fifo_level_read", [
        (SUMMARY, "{27'd0, status}"),
        ("FIFO_LEVEL: read_value = {24'd0, fifo_level};", "FIFO_LEVEL: read_value = {22'd0, range_flag, |sat_flags, fifo_level};"),
    ]))
    return found


def say(text):
    print(f"mutants: {text}", flush=True)


def stop(text):
    say(f"ERROR, {text}")
    sys.exit(2)


def mutate(text, edits):
    for old, new in edits:
        if text.count(old) != 1:
            raise ValueError(f"'{old}' is not found exactly once")
        text = text.replace(old, new)
    return text


def verilator_command(design, files, include_dirs, obj_dir, jobs):
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", obj_dir, "--prefix", "Vbench",
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000", "--build-jobs", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1"]
    command += [f"-I{directory}" for directory in include_dirs]
    return command + files


def run_outcome(log_text, status, timed_out):
    if timed_out:
        return "hang"
    lines = [line for line in log_text.splitlines() if line.strip() and not line.startswith("- ")]
    if any("BENCH FAIL" in line for line in lines):
        return "BENCH FAIL"
    if any(line.startswith("%Error") or "Assertion failed" in line for line in lines):
        return "error"
    if status != 0:
        return f"exit {status}"
    if not lines or lines[-1].strip() != "BENCH PASS":
        return "no BENCH PASS"
    return None


def build_and_run(name, edits, context):
    folder = os.path.join(context["build"], name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    # write the mutant into a scratch copy of the slave
    slave = os.path.join(folder, "axi_slave.sv")
    with open(slave, "w") as handle:
        handle.write(mutate(context["slave_text"], edits))
    files = [context["models"]] + [slave if path == context["slave_path"] else path for path in context["rtl"]]
    files += context["bench_files"]

    start = time.time()
    command = verilator_command(context["design"], files, context["include_dirs"], os.path.join(folder, "obj"), 1)
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0
    if not built:
        return name, "unbuilt", f"build failed, see {folder}/build.log", time.time() - start

    # Every run is made, so that the log shows each one's outcome.
    failures = []
    for plusargs in context["runs"]:
        label = ",".join(argument.lstrip("+") for argument in plusargs if argument.startswith("+test"))
        command = [os.path.join(folder, "obj", "bench"), "+verilator+seed+1"] + plusargs
        log_path = os.path.join(folder, f"run.{label}.log")
        timed_out = False
        with open(log_path, "w") as log:
            try:
                status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT,
                                        timeout=context["timeout"]).returncode
            except subprocess.TimeoutExpired:
                status = -1
                timed_out = True
        with open(log_path, errors="replace") as log:
            outcome = run_outcome(log.read(), status, timed_out)
        if outcome:
            failures.append(f"{label}: {outcome}")
    return name, "failed" if failures else "passed", "; ".join(failures), time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--config", default="signoff/ljpme_spreader_eco.toml")
    parser.add_argument("--source", required=True, help="the patched copy, as make eco-source writes it")
    parser.add_argument("--testbench", help="a testbench folder to use in place of the copy's tb/")
    parser.add_argument("--build", required=True)
    parser.add_argument("--tests", default="saturation")
    parser.add_argument("--cell-models", default="scripts/clock_gate_cells.v")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    with open(args.config, "rb") as handle:
        config = tomllib.load(handle)
    source = os.path.normpath(args.source)
    slave_path = os.path.join(source, SLAVE)
    if slave_path not in design["files"]:
        stop(f"{args.design} does not name {slave_path}")
    missing = [path for path in design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
    if missing:
        stop(f"missing {', '.join(missing)}; run make eco-source first")
    with open(slave_path) as handle:
        slave_text = handle.read()
    if slave_text.count(STATUS_LINE) != 1:
        stop(f"{slave_path} does not hold the patched STATUS line exactly once")

    # Swap the copy's testbench for another one if asked.
    bench_dir = os.path.join(source, "tb")

    def bench_path(path):
        if args.testbench and os.path.normpath(path).startswith(bench_dir + os.sep):
            return os.path.join(args.testbench, os.path.relpath(path, bench_dir))
        if args.testbench and os.path.normpath(path) == bench_dir:
            return args.testbench
        return path

    bench_files = [bench_path(path) for path in design["bench"]["files"]]
    inc = [bench_path(path) for path in design["bench"]["inc"] + design["inc"]]
    include_dirs = []
    for directory in inc + [os.path.dirname(path) for path in design["files"] + bench_files] + ["."]:
        if directory not in include_dirs:
            include_dirs.append(directory)

    # runs of the chosen tests, with the first clock's period added last
    tests = args.tests.split(",")
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = entry.split()
        if any(word in [f"+test={test}" for test in tests] for word in words):
            runs.append(words + [f"+period_ns={period:g}"])
    if len(runs) != len(tests):
        stop(f"the design's bench has no run for each of {args.tests}")

    # macro models from the configuration, and the kit's clock gate cells
    os.makedirs(args.build, exist_ok=True)
    models = os.path.join(args.build, "models.sv")
    model_files = [path for macro in config.get("macro", []) for path in macro.get("model", [])] + [args.cell_models]
    for path in model_files:
        if not os.path.isfile(path):
            stop(f"missing model {path}")
    with open(models, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        for path in model_files:
            handle.write(f'`include "{os.path.abspath(path)}"\n')

    context = {"design": design, "slave_path": slave_path, "slave_text": slave_text, "rtl": design["files"],
               "bench_files": bench_files, "include_dirs": include_dirs, "models": models, "runs": runs,
               "build": args.build, "timeout": args.timeout}
    variants = mutants()
    say(f"{len(variants)} mutants of {SLAVE}, bench {bench_dir if not args.testbench else args.testbench}, "
        f"runs {', '.join(' '.join(run) for run in runs)}, {args.jobs} at a time")

    # The unchanged copy must pass before any mutant counts.
    name, state, detail, seconds = build_and_run("unchanged", [], context)
    if state != "passed":
        stop(f"the unchanged copy {state}: {detail}")
    say(f"unchanged copy passes ({seconds:.0f} s)")

    outcomes = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(build_and_run, name, edits, context) for name, edits in variants]
        for future in concurrent.futures.as_completed(futures):
            name, state, detail, seconds = future.result()
            outcomes[name] = (state, detail)
            verdict = {"failed": "caught", "passed": "survived"}.get(state, "not run")
            say(f"{name} {verdict}{', ' + detail if detail else ''} ({seconds:.0f} s)")

    unbuilt = [name for name, (state, _) in outcomes.items() if state == "unbuilt"]
    survivors = [name for name, (state, _) in outcomes.items() if state == "passed"]
    if unbuilt:
        stop(f"{len(unbuilt)} mutants could not be built: {', '.join(sorted(unbuilt))}")
    if survivors:
        say(f"FAIL, {len(survivors)} of {len(variants)} survived: {', '.join(sorted(survivors))}")
        sys.exit(1)
    say(f"PASS, {len(variants)} of {len(variants)} caught")


if __name__ == "__main__":
    main()
