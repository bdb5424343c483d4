#!/usr/bin/env python3
"""The route check passes a clean log, and fails on negative slack, violations and missing figures."""
import os
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "check_route.py")

CASES = [
    ("clean", "worst slack max 3.4\nworst slack min 0.2\nrouter violations 0\n", "", 0),
    ("negative setup", "worst slack max -3.4\nworst slack min 0.2\nrouter violations 0\n", "", 1),
    ("negative hold", "worst slack max 3.4\nworst slack min -0.1\nrouter violations 0\n", "", 1),
    ("router violations", "worst slack max 3.4\nworst slack min 0.2\nrouter violations 7\n", "", 1),
    ("listed hold", "worst slack max 3.4\nworst slack min -0.1\nrouter violations 0\n",
     "top_route_hold  a reason\n", 0),
    ("last figure counts", "worst slack max -9\nworst slack max 1\nworst slack min 0\nrouter violations 0\n", "", 0),
    ("no hold figure", "worst slack max 3.4\nrouter violations 0\n", "", 2),
]


def run(log_text, pending_text):
    with tempfile.TemporaryDirectory() as folder:
        log = os.path.join(folder, "route.log")
        pending = os.path.join(folder, "pending")
        with open(log, "w") as handle:
            handle.write(log_text)
        with open(pending, "w") as handle:
            handle.write(pending_text)
        result = subprocess.run([sys.executable, SCRIPT, "--level", "top", "--log", log, "--pending", pending],
                                capture_output=True, text=True)
        return result.returncode


def main():
    failed = 0
    for name, log_text, pending_text, expected in CASES:
        code = run(log_text, pending_text)
        status = "ok" if code == expected else "FAILED"
        failed += code != expected
        print(f"{status}: {name} (exit {code}, expected {expected})")
    missing = subprocess.run([sys.executable, SCRIPT, "--level", "top", "--log", "/nonexistent/route.log"],
                             capture_output=True, text=True).returncode
    failed += missing != 2
    print(f"{'ok' if missing == 2 else 'FAILED'}: missing log (exit {missing}, expected 2)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
