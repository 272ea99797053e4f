#!/usr/bin/env python3
# ============================================================================
# ci_run.py : runs the CI steps side by side
# ============================================================================

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

NAME = re.compile(r"[A-Za-z0-9_.+][A-Za-z0-9_.+-]*$")
FAILED = ("FAIL", "timeout", "not run", "interrupted")
KILL_GRACE_S = 10
POLL_S = 0.25
TAIL_LINES = 30


class Interrupted(Exception):
    pass


def reject(message):
    print(f"ci_run: {message}", file=sys.stderr)
    sys.exit(2)


# ----------------------------------------------------------------------------
# Step table
# ----------------------------------------------------------------------------

class Step:
    def __init__(self, name, threads, after, line):
        self.name = name
        self.threads = threads
        self.after = after
        self.line = line
        self.status = "waiting"
        self.reason = ""
        self.process = None
        self.start = None
        self.end = None
        self.kill_at = None


def read_table(path, cores):
    try:
        text = Path(path).read_text()
    except OSError as error:
        reject(f"cannot read {path}: {error}")

    steps = {}
    for number, line in enumerate(text.splitlines(), 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        where = f"{path}:{number}"
        if len(fields) < 3:
            reject(f"{where}: want 'step threads after', got '{line.strip()}'")
        name, threads, after = fields[0], fields[1], fields[2:]
        if not NAME.match(name):
            reject(f"{where}: bad step name '{name}'")
        if not re.fullmatch(r"[0-9]+", threads) or int(threads) < 1:
            reject(f"{where}: threads of {name} must be an integer of 1 or more, not '{threads}'")
        if int(threads) > cores:
            reject(f"{where}: {name} needs {threads} threads, more than --cores {cores}")
        if after == ["-"]:
            after = []
        for other in after:
            if not NAME.match(other):
                reject(f"{where}: bad dependency '{other}' of {name}")
        if len(set(after)) != len(after):
            reject(f"{where}: {name} lists a dependency twice")
        if name in steps:
            reject(f"{where}: step {name} already given on line {steps[name].line}")
        steps[name] = Step(name, int(threads), after, number)

    if not steps:
        reject(f"{path}: no steps")
    for step in steps.values():
        for other in step.after:
            if other not in steps:
                reject(f"{path}:{step.line}: {step.name} runs after unknown step {other}")

    # Cycle search
    state = {}
    for root in steps:
        stack = [(root, iter(steps[root].after))]
        state[root] = "open"
        while stack:
            name, children = stack[-1]
            child = next(children, None)
            if child is None:
                state[name] = "done"
                stack.pop()
            elif state.get(child) == "open":
                cycle = [entry[0] for entry in stack]
                cycle = cycle[cycle.index(child):] + [child]
                reject(f"{path}: cycle {' -> '.join(cycle)}")
            elif child not in state:
                state[child] = "open"
                stack.append((child, iter(steps[child].after)))
    return list(steps.values())


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

def kill_group(step, sig):
    try:
        os.killpg(step.process.pid, sig)
    except ProcessLookupError:
        pass


def start(step, make, log_dir, origin):
    print(f"=== start {step.name} ({step.threads} threads)", flush=True)
    with open(log_dir / f"{step.name}.log", "w") as log:
        step.process = subprocess.Popen(make + [step.name], stdout=log, stderr=subprocess.STDOUT,
                                        stdin=subprocess.DEVNULL, start_new_session=True)
    step.start = time.monotonic() - origin
    step.status = "running"


def tail(path):
    try:
        with open(path, "rb") as log:
            log.seek(max(0, log.seek(0, os.SEEK_END) - 65536))
            lines = log.read().decode(errors="replace").splitlines()[-TAIL_LINES:]
    except OSError as error:
        lines = [f"cannot read {path}: {error}"]
    print("\n".join(lines), flush=True)


def check(step, log_dir, origin, timeout_s):
    now = time.monotonic() - origin
    code = step.process.poll()
    if code is None:
        if step.kill_at is None and now - step.start > timeout_s:
            step.kill_at = now + KILL_GRACE_S
            kill_group(step, signal.SIGTERM)
        elif step.kill_at is not None and now > step.kill_at:
            kill_group(step, signal.SIGKILL)
        return False

    # Leftovers of the step go too.
    kill_group(step, signal.SIGKILL)
    step.end = now
    if step.kill_at is not None:
        step.status = "timeout"
    else:
        step.status = "pass" if code == 0 else "FAIL"
    print(f"=== {step.status} {step.name} {step.end - step.start:.0f} s", flush=True)
    if step.status != "pass":
        tail(log_dir / f"{step.name}.log")
    return True


def skip_blocked(steps, by_name):
    changed = True
    while changed:
        changed = False
        for step in steps:
            if step.status != "waiting":
                continue
            blocker = next((other for other in step.after if by_name[other].status in FAILED), None)
            if blocker:
                step.status = "not run"
                step.reason = f"after {blocker}"
                print(f"=== not run {step.name} ({step.reason})", flush=True)
                changed = True


def run(steps, make, cores, log_dir, timeout_s, origin):
    by_name = {step.name: step for step in steps}
    running = []
    while True:
        for step in list(running):
            if check(step, log_dir, origin, timeout_s):
                running.remove(step)
        skip_blocked(steps, by_name)

        # Ready steps in table order
        used = sum(step.threads for step in running)
        for step in steps:
            if step.status != "waiting" or used + step.threads > cores:
                continue
            if all(by_name[other].status == "pass" for other in step.after):
                start(step, make, log_dir, origin)
                running.append(step)
                used += step.threads

        if not running:
            if any(step.status == "waiting" for step in steps):
                raise RuntimeError("steps wait with nothing running")
            return
        time.sleep(POLL_S)


def stop(steps, origin):
    running = [step for step in steps if step.process is not None and step.end is None]
    for step in running:
        kill_group(step, signal.SIGTERM)
    deadline = time.monotonic() + KILL_GRACE_S
    for step in running:
        try:
            step.process.wait(max(0.1, deadline - time.monotonic()))
        except subprocess.TimeoutExpired:
            pass
        kill_group(step, signal.SIGKILL)
        step.process.wait()
        step.end = time.monotonic() - origin
        step.status = "interrupted"
        print(f"=== interrupted {step.name}", flush=True)
    for step in steps:
        if step.status == "waiting":
            step.status = "not run"
            step.reason = "interrupted"


# ----------------------------------------------------------------------------
# Times table
# ----------------------------------------------------------------------------

def peak_threads(steps):
    started = [step for step in steps if step.start is not None]
    return max((sum(other.threads for other in started if other.start <= step.start < other.end)
                for step in started), default=0)


def table(steps, wall_s):
    width = max(len("step"), *(len(step.name) for step in steps))
    statuses = [step.status + (f" ({step.reason})" if step.reason else "") for step in steps]
    status_width = max(len("status"), *(len(status) for status in statuses))
    rows = [f"{'step':<{width}}  threads  {'status':<{status_width}}  start s  end s  duration s"]
    total = 0
    for step, status in zip(steps, statuses):
        if step.start is None:
            times = f"{'-':>7}  {'-':>5}  {'-':>10}"
        else:
            duration = step.end - step.start
            total += duration
            times = f"{step.start:7.0f}  {step.end:5.0f}  {duration:10.0f}"
        rows.append(f"{step.name:<{width}}  {step.threads:7d}  {status:<{status_width}}  {times}")
    rows.append("")
    rows.append(f"wall time          {wall_s:.0f} s")
    rows.append(f"sum of step times  {total:.0f} s")
    rows.append(f"peak threads       {peak_threads(steps)}")
    return "\n".join(rows) + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def on_signal(number, frame):
    raise Interrupted(signal.Signals(number).name)


def main():
    parser = argparse.ArgumentParser(
        description="Runs make targets side by side within a core budget. Each line of the table "
                    "holds a target, its threads and '-' or the steps that must pass first; '#' "
                    "starts a comment. A step starts once those passed and its threads fit beside "
                    "the running ones, ready steps in table order, so a later step that fits may "
                    "start before an earlier one that does not. A table with an unknown or "
                    "repeated step, a cycle, a line that does not parse or a step needing more "
                    "threads than --cores is rejected with exit 2. Exit 0 only when every step "
                    "passed, 1 otherwise, 130 when interrupted.")
    parser.add_argument("--steps", required=True, help="step table")
    parser.add_argument("--cores", type=int, required=True, help="threads that may run at once")
    parser.add_argument("--log-dir", type=Path, required=True, help="logs and times.txt")
    parser.add_argument("--timeout-s", type=float, default=3600, help="limit of each step (default 3600)")
    parser.add_argument("--make", default="make --no-print-directory", help="command given each target")
    args = parser.parse_args()
    if args.cores < 1:
        reject("--cores must be 1 or more")
    if args.timeout_s <= 0:
        reject("--timeout-s must be positive")
    make = shlex.split(args.make)
    if not make or not shutil.which(make[0]):
        reject(f"no command '{args.make}'")
    steps = read_table(args.steps, args.cores)
    try:
        args.log_dir.mkdir(parents=True, exist_ok=True)
    except OSError as error:
        reject(f"cannot make {args.log_dir}: {error}")

    signal.signal(signal.SIGINT, on_signal)
    signal.signal(signal.SIGTERM, on_signal)
    origin = time.monotonic()
    interrupted = None
    try:
        run(steps, make, args.cores, args.log_dir, args.timeout_s, origin)
    except Interrupted as error:
        interrupted = str(error)
    except BaseException:
        stop(steps, origin)
        raise
    if interrupted:
        signal.signal(signal.SIGINT, signal.SIG_IGN)
        signal.signal(signal.SIGTERM, signal.SIG_IGN)
        print(f"=== {interrupted}: ending the running steps", flush=True)
        stop(steps, origin)

    report = table(steps, time.monotonic() - origin)
    (args.log_dir / "times.txt").write_text(report)
    print()
    print(report, end="")
    failures = [step.name for step in steps if step.status != "pass"]
    print(f"{len(steps) - len(failures)} passed, {len(failures)} failed")
    if failures:
        print(f"failed: {' '.join(failures)}")
    if interrupted:
        sys.exit(130)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
