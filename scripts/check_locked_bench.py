#!/usr/bin/env python3
# The locked bench on the ECO's RTL must pass every run but the register test, which may fail only on the
# CONTROL readbacks after its pattern writes, because release 1.2 reads bits 15:12 and 7:2 as 0. A run's log is
# LOGDIR/run.NAME.log with its exit code in run.NAME.rc, NAME being its plusargs joined by commas as sign-off
# names them (test=random,seed=1).
import argparse
import json
import os
import re
import sys

CONTROL = 2
NEW_BITS = 0x0000F0FC           # LIMIT_RATE1 15:12, LIMIT_RATE0 7:4, LIMIT_ENABLE1 3, LIMIT_ENABLE0 2
OLD_BITS = 0x00000003           # COMBINE, all that release 1.2 reads back
PATTERNS = (0xFFFFFFFF, 0xA5A5A5A5, 0x5A5A5A5A)   # the register test's writes that set new bits
EXPECTED = sorted((p & (OLD_BITS | NEW_BITS), p & OLD_BITS) for p in PATTERNS)   # (reads, expected)
REGS_RUN = "test=regs"

# Lines that a run may print. Anything else is unparsed and fails the check.
RE_REG_FAIL = re.compile(r"^BENCH FAIL \[[0-9.]+ ns, cycle [0-9]+\] register ([0-9]+) reads ([0-9a-fA-F]{8}), "
                         r"expected ([0-9a-fA-F]{8}) ?$")
RE_ANY_FAIL = re.compile(r"^BENCH FAIL \[")
RE_SUMMARY = re.compile(r"^[A-Za-z0-9_]+: [0-9]+ primitives, [0-9]+ descriptors, [0-9]+ fills checked$")
RE_ERRORS = re.compile(r"^[A-Za-z0-9_]+: ([0-9]+) errors$")
RE_FINISH = re.compile(r"^- \S+:[0-9]+: Verilog \$finish$")
RE_BENIGN = [
    re.compile(r"^$"),
    re.compile(r"^- S i m u l a t i o n   R e p o r t: "),
    re.compile(r"^- Verilator: (\$finish at|walltime|cpu) "),
    re.compile(r"^FIGURE [A-Za-z0-9_]+ -?[0-9.]+$"),
    re.compile(r"^walker [01]: "),
    re.compile(r"^note: "),
    re.compile(r"^SIGNOFF (place|clock|reset) "),
]
RE_BAD = re.compile(r"%Error|%Fatal|Assertion failed|\$error|\$stop|Segmentation|Aborted|core dumped", re.IGNORECASE)


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def load_design(path):
    with open(path) as handle:
        return json.load(handle)


def judge_run(log_dir, name):
    """Return (problems, register failure lines) for one run."""
    problems = []
    reg_lines = []
    log_path = os.path.join(log_dir, "run.%s.log" % name)
    rc_path = os.path.join(log_dir, "run.%s.rc" % name)
    if not os.path.isfile(log_path):
        return ["missing log %s" % log_path], reg_lines
    if not os.path.isfile(rc_path):
        problems.append("missing exit code %s" % rc_path)
    else:
        rc_text = open(rc_path).read().strip()
        if rc_text != "0":
            problems.append("simulator exit code %r" % rc_text)
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]

    verdicts = []          # BENCH PASS / BENCH FAIL closing lines, in order
    finished = False
    error_count = None
    fail_lines = 0
    for number, line in enumerate(lines, 1):
        where = "%s:%d" % (os.path.basename(log_path), number)
        if RE_BAD.search(line):
            problems.append("%s: simulator error or failed assertion: %s" % (where, line))
            continue
        if line in ("BENCH PASS", "BENCH FAIL"):
            verdicts.append(line)
            continue
        match = RE_REG_FAIL.match(line)
        if match:
            fail_lines += 1
            reg_lines.append((where, line, int(match.group(1)), int(match.group(2), 16), int(match.group(3), 16)))
            continue
        if RE_ANY_FAIL.match(line):
            fail_lines += 1
            problems.append("%s: failure: %s" % (where, line))
            continue
        match = RE_ERRORS.match(line)
        if match:
            error_count = int(match.group(1))
            continue
        if RE_FINISH.match(line):
            finished = True
            continue
        if RE_SUMMARY.match(line) or any(pattern.match(line) for pattern in RE_BENIGN):
            continue
        problems.append("%s: unparsed line: %r" % (where, line))

    if not finished:
        problems.append("%s: the run did not reach $finish" % os.path.basename(log_path))
    if len(verdicts) != 1:
        problems.append("%s: %d closing BENCH lines, expected one" % (os.path.basename(log_path), len(verdicts)))
    if error_count is not None and error_count != fail_lines:
        problems.append("%s: the run counts %d errors but printed %d failure lines"
                        % (os.path.basename(log_path), error_count, fail_lines))

    if name != REGS_RUN:
        if verdicts != ["BENCH PASS"] or fail_lines or error_count is not None:
            problems.append("%s: the run did not pass" % os.path.basename(log_path))
        for where, line, _, _, _ in reg_lines:
            problems.append("%s: failure: %s" % (where, line))
        return problems, []

    # the register test: only the expected CONTROL readback lines, and all of them
    found = []
    for where, line, index, got, want in reg_lines:
        diff = got ^ want
        if index != CONTROL:
            problems.append("%s: readback failure outside CONTROL: %s" % (where, line))
        elif diff == 0 or diff & ~NEW_BITS:
            problems.append("%s: CONTROL readback differs outside bits 15:12 and 7:2: %s" % (where, line))
        elif (got & OLD_BITS) != (want & OLD_BITS):
            problems.append("%s: CONTROL readback differs in COMBINE: %s" % (where, line))
        else:
            found.append((got, want))
    if sorted(found) != EXPECTED:
        problems.append("%s: CONTROL readback failures %s, expected exactly %s"
                        % (os.path.basename(log_path),
                           ", ".join("%08x/%08x" % pair for pair in found) or "none",
                           ", ".join("%08x/%08x" % pair for pair in EXPECTED)))
    if verdicts != ["BENCH FAIL"] or error_count != len(EXPECTED):
        problems.append("%s: the register test should end BENCH FAIL with %d errors"
                        % (os.path.basename(log_path), len(EXPECTED)))
    return problems, reg_lines


def main():
    parser = argparse.ArgumentParser(description="judge the locked bench's logs on the rate limit ECO")
    parser.add_argument("log_dir", nargs="?")
    parser.add_argument("--design", default="design.json", help="the locked design.json, for its runs")
    parser.add_argument("--runs", action="store_true", help="print the runs' plusargs and stop")
    parser.add_argument("--period", action="store_true", help="print the first clock's period in ns and stop")
    args = parser.parse_args()

    design = load_design(args.design)
    runs = design["bench"]["plusargs"]
    if args.runs:
        for plusargs in runs:
            print(plusargs)
        return 0
    if args.period:
        print(design["clocks"][0]["period_ns"])
        return 0
    if not args.log_dir:
        parser.error("give the folder of the logs")

    if REGS_RUN not in [run_name(p) for p in runs]:
        print("FAIL locked bench: %s names no register run" % args.design)
        return 1
    all_problems = []
    for plusargs in runs:
        name = run_name(plusargs)
        problems, reg_lines = judge_run(args.log_dir, name)
        state = "FAIL" if problems else ("PASS (expected failures only)" if name == REGS_RUN else "PASS")
        print("%-24s %s" % (name, state))
        for where, line, _, _, _ in reg_lines:
            print("  failing line %s: %s" % (where, line))
        for problem in problems:
            print("  problem: %s" % problem)
        all_problems += problems
    if all_problems:
        print("FAIL locked bench: %d problems in %d runs" % (len(all_problems), len(runs)))
        return 1
    print("PASS locked bench: %d runs, every run passes but %s, which fails only on the %d CONTROL readbacks of "
          "the new bits" % (len(runs), REGS_RUN, len(EXPECTED)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
