#!/usr/bin/env python3
"""Runs every bench run of a design on its RTL and on a copy with one change, and compares every
output port at every clock edge. Exits 1 on any difference, or on a run that does not finish."""

import argparse
import json
import os
import shlex
import subprocess
import sys


def trace(log):
    lines = []
    finished = False
    with open(log) as handle:
        for line in handle:
            if line.startswith("PORTS ") or line.startswith("RING "):
                lines.append(line.rstrip("\n"))
            elif line.strip() in ("BENCH PASS", "BENCH FAIL") or line.startswith("BENCH FAIL"):
                finished = True
    return lines, finished


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design description: RTL files and bench runs")
    parser.add_argument("--file", required=True, help="RTL file to change")
    parser.add_argument("--old", required=True, help="text to replace, found exactly once")
    parser.add_argument("--new", required=True)
    parser.add_argument("--models", action="append", default=[], help="simulation models of macros and cells")
    parser.add_argument("--top-file", required=True, help="the module that holds the bench and prints the ports")
    parser.add_argument("--sim", required=True, help="simulator command; {files} is the file list, {args} the plusargs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    if args.file not in design["files"]:
        sys.exit(f"mutant trace: {args.file} is not a file of {args.design}")
    text = open(args.file).read()
    if text.count(args.old) != 1:
        sys.exit(f"mutant trace: '{args.old}' occurs {text.count(args.old)} times in {args.file}, not once")

    os.makedirs(args.out, exist_ok=True)
    changed = os.path.join(args.out, os.path.basename(args.file))
    with open(changed, "w") as handle:
        handle.write(text.replace(args.old, args.new))

    lists = {}
    for version in ("original", "changed"):
        files = [changed if (version == "changed" and path == args.file) else path for path in design["files"]]
        files += args.models + design["bench"]["files"] + [args.top_file]
        lists[version] = os.path.join(args.out, version + ".f")
        with open(lists[version], "w") as handle:
            handle.write("\n".join(files) + "\n")

    failures = 0
    edges = 0
    for number, plusargs in enumerate(design["bench"]["plusargs"]):
        traces = {}
        for version in ("original", "changed"):
            log = os.path.join(args.out, f"run{number}_{version}.log")
            command = args.sim.format(files=shlex.quote(lists[version]), args=plusargs)
            with open(log, "w") as handle:
                status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
            lines, finished = trace(log)
            traces[version] = lines
            if not finished or not lines:
                print(f"FAIL {plusargs} ({version}): the run did not finish (exit {status}, {len(lines)} samples); see {log}")
                failures += 1
        original, changed_lines = traces["original"], traces["changed"]
        if not original or not changed_lines:
            continue
        first = next((k for k, (a, b) in enumerate(zip(original, changed_lines)) if a != b), None)
        if first is None and len(original) != len(changed_lines):
            first = min(len(original), len(changed_lines))
        if first is not None:
            shown_a = original[first] if first < len(original) else "(end)"
            shown_b = changed_lines[first] if first < len(changed_lines) else "(end)"
            print(f"FAIL {plusargs}: sample {first} differs: '{shown_a}' against '{shown_b}'")
            failures += 1
        else:
            print(f"same {plusargs}: {len(original)} samples")
            edges += len(original)
    runs = len(design["bench"]["plusargs"])
    print(f"mutant trace: {runs} runs, {edges} samples equal, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
