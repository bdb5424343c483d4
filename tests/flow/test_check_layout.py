"""check_layout passes on the placed levels and fails on broken copies of them."""
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run_check(def_path, lefs):
    env = dict(os.environ, CHECK_DEF=def_path, CHECK_LEFS=" ".join(lefs))
    result = subprocess.run(["openroad", "-no_splash", "-exit", "scripts/check_layout.tcl"],
                            cwd=ROOT, env=env, capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def broken_copy(def_path, folder, edit):
    with open(def_path) as source:
        text = source.read()
    changed = edit(text)
    if changed == text:
        raise SystemExit(f"the edit changed nothing in {def_path}")
    path = os.path.join(folder, os.path.basename(def_path))
    with open(path, "w") as target:
        target.write(changed)
    return path


def drop_supply(text):
    # the first cell named on the VDD special net loses its supply
    match = re.search(r"- VDD \( PIN VDD \) \( (\S+) VDD \)", text)
    if not match:
        return text
    return text.replace(f"( {match.group(1)} VDD )", "", 1)


def macro_outside(text):
    # the first macro placed in the components moves past the die's east edge
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    match = re.search(r"(- \S+ fake\w+ \+ (?:PLACED|FIXED) \( )(\d+) (\d+)( \))", text)
    if not die or not match:
        return text
    moved = f"{match.group(1)}{int(die.group(3)) + 1000} {match.group(3)}{match.group(4)}"
    return text.replace(match.group(0), moved, 1)


def main():
    if len(sys.argv) < 4 or "--lef" not in sys.argv:
        raise SystemExit("usage: test_check_layout.py PARTITION_DEF TOP_DEF --lef LEF...")
    partition_def, top_def = sys.argv[1], sys.argv[2]
    lefs = sys.argv[sys.argv.index("--lef") + 1:]
    failures = 0
    cases = [("partition as placed", partition_def, None, 0),
             ("top as placed", top_def, None, 0),
             ("partition with a cell off VDD", partition_def, drop_supply, 1),
             ("top with a macro outside the die", top_def, macro_outside, 1)]
    with tempfile.TemporaryDirectory() as folder:
        for name, path, edit, expected in cases:
            target = broken_copy(path, folder, edit) if edit else path
            status, output = run_check(target, lefs)
            verdict = "ok" if status == expected else "WRONG"
            print(f"{verdict}: {name}: exit {status}, expected {expected}")
            if status != expected:
                print(output[-2000:])
                failures += 1
    print(f"{len(cases) - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
