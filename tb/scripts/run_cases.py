#!/usr/bin/env python3
"""Runs testbench cases in parallel, one line per case and a closing count."""
import argparse
import concurrent.futures
import os
import subprocess
import sys
import time


def run_case(simulator, case, log_directory, timeout, extra, coverage_directory, init):
    name = os.path.splitext(os.path.basename(case))[0]
    log_path = os.path.join(log_directory, name + ".log")
    seed = 1
    known_issue = None
    known_failure = None
    with open(case) as text:
        for line in text:
            words = line.split("#")[0].split()
            if len(words) == 2 and words[0] == "seed":
                seed = int(words[1])
            if words and words[0] == "known_issue":
                known_issue = " ".join(words[1:])
            if words and words[0] == "known_failure":
                known_failure = " ".join(words[1:])
    command = [simulator, "+case=" + case, "+verilator+seed+%d" % (seed % 2**31 or 1),
               "+verilator+rand+reset+%d" % (2 if init == "random" else 0)] + extra
    if coverage_directory:
        command.append("+verilator+coverage+file+" + os.path.join(coverage_directory, name + ".dat"))
    known = (known_issue, known_failure) if known_issue or known_failure else None
    start = time.monotonic()
    with open(log_path, "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = None
    elapsed = time.monotonic() - start
    with open(log_path) as log:
        lines = log.read().splitlines()
    if status is None:
        return name, "timeout", "wall-clock timeout after %d s" % timeout, elapsed, log_path, known
    verdict = [line for line in lines if line.startswith("tb: PASS") or line.startswith("tb: FAIL")]
    if status == 0 and verdict and verdict[-1].startswith("tb: PASS"):
        return name, "pass", verdict[-1][len("tb: PASS "):], elapsed, log_path, known
    if verdict and verdict[-1].startswith("tb: FAIL"):
        index = lines.index(verdict[-1])
        detail = "\n".join(lines[index:index + 40])
        return name, "fail", detail, elapsed, log_path, known
    detail = "simulator ended with status %s and no verdict:\n%s" % (status, "\n".join(lines[-15:]))
    return name, "crash", detail, elapsed, log_path, known


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--expect-fail", action="store_true",
                        help="a case passes only when the simulator reports FAIL (checker self-test)")
    parser.add_argument("--expect-detail", help="with --expect-fail, text the failure report must contain")
    parser.add_argument("--extra", action="append", default=[])
    parser.add_argument("--init", choices=["random", "zero"], default="zero",
                        help="initial value of every flop without one: random (seeded by the case) or zero")
    parser.add_argument("--coverage-dir", help="write each case's line coverage to DIR/CASE.dat")
    parser.add_argument("cases", nargs="+")
    args = parser.parse_args()

    os.makedirs(args.logs, exist_ok=True)
    if args.coverage_dir:
        os.makedirs(args.coverage_dir, exist_ok=True)
    if not os.access(args.simulator, os.X_OK):
        print("FAIL all: simulator %s is missing" % args.simulator)
        print("0 passed, %d failed" % len(args.cases))
        return 1

    passed = failed = misses = 0
    start = time.monotonic()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_case, args.simulator, case, args.logs, args.timeout, args.extra, args.coverage_dir, args.init)
                   for case in sorted(args.cases)]
        for future in concurrent.futures.as_completed(futures):
            name, outcome, detail, elapsed, log_path, known = future.result()
            ok = outcome == "pass"
            summary_lines = 1
            # A listed miss must still fail with the verdict its case names.
            # Any other failure, a crash or a timeout fails the run, and once
            # the case passes its known_issue lines have to go.
            if known and not args.expect_fail:
                known_issue, known_failure = known
                problem = None
                if not known_issue or not known_failure:
                    problem = "a listed miss needs both known_issue and known_failure"
                elif ok:
                    problem = "passes, but is listed as a known issue (%s)" % known_issue
                elif outcome != "fail":
                    problem = "listed as a known issue, but ended without its failure (%s)" % outcome
                elif known_failure not in " ".join(detail.split()):
                    problem = "failed, but not with the listed failure '%s'" % known_failure
                if problem:
                    failed += 1
                    print("FAIL %-36s %6.1f s  %s, log %s" % (name, elapsed, problem, log_path), flush=True)
                    for line in detail.splitlines()[:12]:
                        print("    " + line, flush=True)
                else:
                    misses += 1
                    print("MISS %-36s %6.1f s  known issue: %s" % (name, elapsed, known_issue), flush=True)
                    for line in detail.splitlines()[:3]:
                        print("    " + line, flush=True)
                continue
            if args.expect_fail:
                if ok:
                    ok, detail = False, "the checker passed a stream it should have failed"
                elif args.expect_detail and args.expect_detail not in detail:
                    detail = "failed, but not with '%s':\n%s" % (args.expect_detail, detail)
                else:
                    ok = True
                summary_lines = 12
            if ok:
                passed += 1
                lines = detail.splitlines()
                print("PASS %-36s %6.1f s  %s" % (name, elapsed, lines[0]), flush=True)
                for line in lines[1:summary_lines]:
                    print("    " + line, flush=True)
            else:
                failed += 1
                print("FAIL %-36s %6.1f s  log %s" % (name, elapsed, log_path), flush=True)
                for line in detail.splitlines():
                    print("    " + line, flush=True)
    print("tb: %d cases in %.0f s with %d jobs" % (passed + failed + misses, time.monotonic() - start, args.jobs))
    if misses:
        print("%d passed, %d listed misses, %d failed" % (passed, misses, failed))
    else:
        print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
