#!/usr/bin/env python3
"""Checks run_cases.py's verdicts on listed misses with stand-in simulators."""
import os
import subprocess
import sys
import tempfile

RUNNER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "run_cases.py")

LISTED = "known_issue blocks come too fast\nknown_failure merged 2 blocks, the model commits 3\n"

# Stand-in simulators: what each prints and how it ends
SIMULATORS = {
    "listed": 'print("tb: FAIL case at 1 us\\nhistograms merged 2 blocks, the model commits 3"); sys.exit(1)',
    "other": 'print("tb: FAIL case at 1 us\\nblock 0 record word 3 differs from the model"); sys.exit(1)',
    "crash": 'print("tb: running"); sys.stdout.flush(); os.kill(os.getpid(), signal.SIGSEGV)',
    "hang": 'time.sleep(30)',
    "pass": 'print("tb: PASS 3 records"); sys.exit(0)',
}

# Case text, simulator, expected exit status and the runner's line for the case
CHECKS = [
    ("listed miss, listed failure", LISTED, "listed", 0, "MISS case"),
    ("listed miss, other failure", LISTED, "other", 1, "FAIL case"),
    ("listed miss, crash", LISTED, "crash", 1, "FAIL case"),
    ("listed miss, timeout", LISTED, "hang", 1, "FAIL case"),
    ("listed miss that passes", LISTED, "pass", 1, "FAIL case"),
    ("listed miss without its failure text", "known_issue blocks come too fast\n", "listed", 1, "FAIL case"),
    ("plain case that passes", "", "pass", 0, "PASS case"),
    ("plain case that fails", "", "other", 1, "FAIL case"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, body in SIMULATORS.items():
            path = os.path.join(work, name)
            with open(path, "w") as script:
                script.write("#!%s\nimport os, signal, sys, time\n%s\n" % (sys.executable, body))
            os.chmod(path, 0o755)
        for index, (title, case_text, simulator, status, line) in enumerate(CHECKS):
            folder = os.path.join(work, "check%d" % index)
            os.makedirs(folder)
            case = os.path.join(folder, "case.case")
            with open(case, "w") as text:
                text.write("blocks 1\n" + case_text)
            result = subprocess.run([sys.executable, RUNNER, "--simulator", os.path.join(work, simulator),
                                     "--logs", os.path.join(folder, "logs"), "--timeout", "3", case],
                                    capture_output=True, text=True)
            lines = result.stdout.splitlines()
            seen = any(text.startswith(line) for text in lines)
            if result.returncode != status or not seen:
                failures += 1
                print("FAIL %s: exit %d (expected %d), no line '%s' in:\n    %s"
                      % (title, result.returncode, status, line, "\n    ".join(lines)))
            else:
                print("PASS %s: exit %d, %s" % (title, result.returncode,
                                               next(text for text in lines if text.startswith(line)).split("  ")[-1]))
    print("%d passed, %d failed" % (len(CHECKS) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
