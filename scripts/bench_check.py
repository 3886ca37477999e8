#!/usr/bin/env python3
# Bench runs at other seeds and periods, and the bench on planted faults

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def listed_runs():
    with open(os.path.join(ROOT, "design.json")) as handle:
        return json.load(handle)["bench"]["plusargs"]


def apply_patch(folder, patch):
    result = subprocess.run(["patch", "-s", "-p1", "-d", folder, "-i", os.path.abspath(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"{patch} does not apply in {folder}: {result.stdout}{result.stderr}")


def make_sources(folder, fault=None):
    """Copy rtl/ and tb/ and plant the fault."""
    if os.path.exists(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for name in ("rtl", "tb"):
        shutil.copytree(os.path.join(ROOT, name), os.path.join(folder, name))
    if fault:
        apply_patch(folder, os.path.join(ROOT, fault))
    return folder


def file_list(folder, list_name, prefix):
    """Read a files.f, keeping the defines and kit paths and placing the project's files under folder."""
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    options = []
    files = []
    with open(os.path.join(folder, list_name)) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("//") or line.startswith("#"):
                continue
            if line.startswith("-"):
                options.append(line)
            elif line.startswith("$PDK_ROOT"):
                files.append(line.replace("$PDK_ROOT", pdk_root))
            else:
                files.append(os.path.join(folder, prefix, re.sub(r"^.*?" + prefix + "/", "", line)))
    return options, files


def build_bench(folder, log):
    """Build the bench of the sources in folder with Verilator; return the binary."""
    obj = os.path.join(folder, "obj")
    rtl_options, rtl_files = file_list(folder, "rtl/files.f", "rtl")
    tb_options, tb_files = file_list(folder, "tb/files.f", "tb")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "tpoh_tb", "-Mdir", obj, "-o", "tpoh_tb", "-j", "4"]
    command += rtl_options + tb_options
    command += [os.path.join(folder, "tb", "sg13g2_slgcp_1.sv")] + rtl_files + tb_files
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"bench build failed, see {log}")
    return os.path.join(obj, "tpoh_tb")


def run_bench(binary, plusargs, period, log, limit_s):
    """Run one bench run; return (verdict, seconds, first error line)."""
    command = [binary] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=limit_s, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", time.time() - start, ""
    seconds = time.time() - start
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    first_error = next((line for line in lines if "ERROR" in line or "BENCH FAIL" in line), "")
    bench_lines = [line for line in lines if line.startswith("BENCH ")]
    if bench_lines and bench_lines[-1].startswith("BENCH PASS") and not any(
            line.startswith("BENCH FAIL") for line in bench_lines):
        return "PASS", seconds, first_error
    if any(line.startswith("BENCH FAIL") for line in bench_lines):
        return "FAIL", seconds, first_error
    return "CRASH", seconds, first_error


def label(plusargs):
    return plusargs.replace("+", "").replace(" ", "_").replace("=", "")


def seeds(args):
    """Every listed run at its listed seed and at each seed given, at each period."""
    benches = ["bench"]
    binaries = {}
    for name in benches:
        folder = make_sources(os.path.join(args.out, name))
        print(f"bench-seeds: building the {name} bench", flush=True)
        binaries[name] = build_bench(folder, os.path.join(args.out, f"{name}_build.log"))

    jobs = []
    for name in benches:
        for run in listed_runs():
            if args.only and run.split()[0] != f"+test={args.only}":
                continue
            bare = " ".join(word for word in run.split() if not word.startswith("+seed="))
            variants = [run] + [f"{bare} +seed={seed}" for seed in args.seeds]
            variants = [" ".join([variant] + args.plusarg) for variant in variants]
            for plusargs in variants:
                for period in args.periods:
                    jobs.append((name, plusargs, period))

    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {}
        for name, plusargs, period in jobs:
            log = os.path.join(logs, f"{name}_{label(plusargs)}@{period}.log")
            futures[pool.submit(run_bench, binaries[name], plusargs, period, log, args.limit)] = \
                (name, plusargs, period, log)
        for future in concurrent.futures.as_completed(futures):
            name, plusargs, period, log = futures[future]
            verdict, seconds, error = future.result()
            results.append((name, plusargs, period, verdict, seconds, error, log))
            if verdict != "PASS":
                print(f"bench-seeds: {verdict} {name} {plusargs} +period_ns={period}: {error}", flush=True)

    results.sort()
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        for name, plusargs, period, verdict, seconds, error, log in results:
            phase = ""
            with open(log, errors="replace") as run_log:
                match = re.search(r"clk_rx starts [^\n]*", run_log.read())
                if match:
                    phase = match.group(0)
            handle.write(f"{verdict}\t{name}\t{plusargs}\t{period}\t{seconds:.1f}\t{phase}\t{error}\n")
    passed = sum(1 for result in results if result[3] == "PASS")
    print(f"bench-seeds: {passed} of {len(results)} runs passed (summary in {args.out}/summary.txt)")
    return 0 if results and passed == len(results) else 1


def faults(args):
    """Each planted fault must make its run fail with its message at every period."""
    table = []
    with open(os.path.join(ROOT, args.table)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 3:
                raise RuntimeError(f"{args.table}:{number}: expected patch, run and pattern")
            table.append(fields)

    def build_one(entry):
        patch, run, message = entry
        name = os.path.splitext(os.path.basename(patch))[0]
        folder = make_sources(os.path.join(args.out, name), patch)
        print(f"bench-faults: building {name}", flush=True)
        return name, build_bench(folder, os.path.join(args.out, f"{name}_build.log"))

    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs // 4)) as pool:
        binaries = dict(pool.map(build_one, table))

    logs = os.path.join(args.out, "logs")
    os.makedirs(logs, exist_ok=True)
    failures = 0
    lines = []
    jobs = []
    for patch, run, message in table:
        name = os.path.splitext(os.path.basename(patch))[0]
        for period in args.periods:
            jobs.append((name, run, period, message))
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {}
        for name, run, period, message in jobs:
            log = os.path.join(logs, f"{name}_{label(run)}@{period}.log")
            futures[pool.submit(run_bench, binaries[name], run, period, log, args.limit)] = \
                (name, run, period, message, log)
        for future in concurrent.futures.as_completed(futures):
            name, run, period, message, log = futures[future]
            verdict, seconds, error = future.result()
            with open(log, errors="replace") as handle:
                text = handle.read()
            hits = len(re.findall(message, text))
            caught = verdict == "FAIL" and hits > 0
            if not caught:
                failures += 1
            lines.append(f"{'CAUGHT' if caught else 'MISSED'}\t{name}\t{run}\t{period}\t{verdict}\t"
                         f"{hits} x '{message}'\t{error}")
            print(f"bench-faults: {lines[-1]}", flush=True)
    lines.sort()
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bench-faults: {len(lines) - failures} of {len(lines)} fault runs caught "
          f"(summary in {args.out}/summary.txt)")
    return 0 if failures == 0 and lines else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["seeds", "faults"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--periods", nargs="+", default=["10", "9.615", "8.333"])
    parser.add_argument("--seeds", nargs="+", default=["1", "2", "3"])
    parser.add_argument("--table", default="tests/cases/bench_faults.tsv")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--limit", type=float, default=300.0)
    parser.add_argument("--only", help="one listed run, by its test name")
    parser.add_argument("--plusarg", nargs="*", default=[], help="added to every run")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    args.out = os.path.abspath(args.out)
    try:
        return seeds(args) if args.mode == "seeds" else faults(args)
    except RuntimeError as error:
        print(f"bench-{args.mode}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
