#!/usr/bin/env python3
"""Every listed bench run of a design file, at other seeds."""
import argparse
import concurrent.futures
import csv
import json
import pathlib
import re
import subprocess
import sys
import time


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def one_run(bench, root, leading, plusargs, seed, period, log_dir, timeout):
    # the run keeps its other plusargs, and +period_ns goes last as in the sign-off runs
    words = re.sub(r"\+seed=\d+", f"+seed={seed}", plusargs).split()
    command = [bench, *leading, *words, f"+period_ns={period:g}"]
    log = log_dir / f"{run_name(' '.join(words))}.log"
    start = time.monotonic()
    try:
        result = subprocess.run(command, cwd=root, stdin=subprocess.DEVNULL, capture_output=True, text=True, timeout=timeout)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nrun stopped after the time limit\n"
    log.write_text(text)
    # passed when the last verdict line is BENCH PASS and no line says BENCH FAIL
    lines = [line for line in text.splitlines() if line.strip()]
    verdict_lines = [line for line in lines if line.startswith("BENCH ")]
    passed = bool(verdict_lines) and verdict_lines[-1] == "BENCH PASS" and "BENCH FAIL" not in verdict_lines
    first_error = next((line for line in lines if line.startswith("ERROR")), "")
    if not passed and not first_error:
        first_error = lines[-1] if lines else "no output"
    seconds = time.monotonic() - start
    return plusargs.split()[0], seed, passed, seconds, first_error


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True, help="design file whose bench runs are taken")
    parser.add_argument("--bench", required=True, help="bench executable built from the same sources")
    parser.add_argument("--root", required=True, help="source root the runs start from")
    parser.add_argument("--period", type=float, required=True, help="clk_core period in ns")
    parser.add_argument("--first", type=int, default=101)
    parser.add_argument("--last", type=int, default=150)
    parser.add_argument("--leading", default="", help="arguments placed ahead of the plusargs, as the sign-off command places its own")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", required=True, help="folder for the logs and results.csv")
    args = parser.parse_args()

    design = json.loads(pathlib.Path(args.design).read_text())
    runs = design["bench"]["plusargs"]
    out = pathlib.Path(args.out)
    bench = str(pathlib.Path(args.bench).resolve())
    root = pathlib.Path(args.root).resolve()
    futures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for plusargs in runs:
            log_dir = out / run_name(re.sub(r"\+seed=\d+", "", plusargs))
            log_dir.mkdir(parents=True, exist_ok=True)
            for seed in range(args.first, args.last + 1):
                futures.append(pool.submit(one_run, bench, root, args.leading.split(), plusargs, seed, args.period, log_dir, args.timeout))
        results = [future.result() for future in futures]

    with open(out / "results.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["run", "seed", "verdict", "seconds", "first error"])
        for test, seed, passed, seconds, error in results:
            writer.writerow([test, seed, "pass" if passed else "fail", f"{seconds:.2f}", error])

    failures = [result for result in results if not result[2]]
    for test, seed, _, _, error in failures:
        print(f"FAIL {test} seed {seed}: {error}")
    print(f"{len(results) - len(failures)} of {len(results)} runs passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
