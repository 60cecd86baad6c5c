#!/usr/bin/env python3
# One SymbiYosys task with an expected status

import argparse
import datetime
import pathlib
import shutil
import subprocess
import sys
import time

TOOLS = ["sby", "yosys", "yosys-smtbmc", "yosys-abc", "yices-smt2"]


def main():
    parser = argparse.ArgumentParser(description="Run one sby task and check its status")
    parser.add_argument("config", help="the .sby file")
    parser.add_argument("task")
    parser.add_argument("directory", help="work directory of the task, removed first")
    parser.add_argument("--expect", choices=["PASS", "FAIL"], required=True)
    parser.add_argument("--name", required=True, help="label for the progress lines")
    parser.add_argument("--record", help="file to append the result line to")
    args = parser.parse_args()

    # Refuse to run without the tools, so that an old status cannot count
    missing = [tool for tool in TOOLS if shutil.which(tool) is None]
    if missing:
        sys.exit(f"formal: {args.name}: missing {', '.join(missing)}")

    # Start from an empty work directory
    directory = pathlib.Path(args.directory)
    if directory.exists():
        shutil.rmtree(directory)
    directory.parent.mkdir(parents=True, exist_ok=True)
    log_path = directory.parent / f"{directory.name}.log"

    started = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    command = ["sby", "-f", "-j", "1", "-d", str(directory), args.config, args.task]
    print(f"formal: {args.name}: {' '.join(command)}", flush=True)
    begin = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if "Warning: Treating" not in line:
                sys.stdout.write(line)
                sys.stdout.flush()
        process.wait()
    elapsed = time.monotonic() - begin

    # Read the final status line that sby wrote
    status_path = directory / "status"
    status = status_path.read_text().split() if status_path.exists() else []
    verdict = status[0] if status else "NONE"
    summary = [line.rstrip() for line in open(log_path) if " DONE (" in line]
    done = summary[-1].split("] ", 1)[-1] if summary else "no DONE line"

    # A failure counts only with a trace from the initial state
    problems = []
    if verdict != args.expect:
        problems.append(f"status {verdict}, expected {args.expect}")
    if args.expect == "FAIL" and verdict == "FAIL":
        traces = sorted(directory.glob("engine_*/trace*.vcd"))
        induction = [trace for trace in traces if "induct" in trace.name]
        if not traces or induction:
            problems.append("no counterexample from the initial state")
        failed = [line.split("summary:", 1)[1].strip() for line in open(log_path)
                  if "summary:" in line and "failed assertion" in line]
        for line in failed:
            print(f"formal: {args.name}: {line}")

    result = (f"{args.name}: {done}, {elapsed:.0f} s, started {started}, "
              f"command {' '.join(command)}")
    print(f"formal: {result}")
    if args.record:
        with open(args.record, "a") as record:
            record.write(result + ("" if not problems else f", REJECTED ({'; '.join(problems)})") + "\n")
    if problems:
        sys.exit(f"formal: {args.name}: {'; '.join(problems)}")
    print(f"formal: {args.name}: {args.expect} as expected")


if __name__ == "__main__":
    main()
