#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# run_bench.py : run every bench run and judge its last line
# ---------------------------------------------------------------------------
import argparse
import json
import pathlib
import re
import subprocess
import sys
import time


def judge(log_text):
    lines = [line for line in log_text.splitlines() if line.strip()]
    if any("BENCH FAIL" in line for line in lines):
        return "FAIL"
    if any(re.search(r"\$error|Assertion failed|assertion", line, re.I) for line in lines):
        return "FAIL"
    if not lines or lines[-1].strip() != "BENCH PASS":
        # The simulator may print its own closing lines after the bench's.
        passes = [line for line in lines if line.strip() == "BENCH PASS"]
        return "PASS" if passes and not any("Error" in line for line in lines) else "FAIL"
    return "PASS"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--files", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", default="1")
    parser.add_argument("--threads", default="2")
    parser.add_argument("--command", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    design = json.load(open(arguments.design))
    period = design["clocks"][0]["period_ns"]
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    failures = 0
    for plusargs in design["bench"]["plusargs"]:
        name = re.sub(r"[^A-Za-z0-9=_.-]+", "_", plusargs.replace("+", "")).strip("_")
        words = f"{plusargs} +period_ns={period}"
        command = arguments.command.format(files=arguments.files, seed=arguments.seed,
                                           threads=arguments.threads, plusargs=words)
        start = time.time()
        try:
            result = subprocess.run(command, shell=True, capture_output=True, text=True,
                                    timeout=arguments.timeout)
            text = result.stdout + result.stderr
            verdict = judge(text) if result.returncode == 0 else "FAIL"
        except subprocess.TimeoutExpired as expired:
            text = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
            verdict = "FAIL"
        seconds = time.time() - start
        (out / f"{name}.log").write_text(text)
        figures = re.findall(r"^FIGURE (\S+) (\S+)", text, re.M)
        shown = " ".join(f"{key}={value}" for key, value in figures)
        print(f"{verdict:5} {seconds:7.1f} s  {plusargs}  {shown}")
        failures += verdict != "PASS"

    print(f"{failures} failing run(s)")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
