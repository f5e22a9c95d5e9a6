"""Write the equivalence check of a sign-off report as text for the hand-off.

Usage: handoff_equiv.py REPORT.json
Prints the level, the command's version, the verdict of the run and of its equivalence
check with each item. Exits 1 if the report has no equivalence check, or if that check
did not pass, so that no hand-off carries an unproven netlist.
"""
import json
import sys


def main(path):
    report = json.load(open(path))
    checks = report.get("checks", {})
    equiv = checks.get("equiv")
    print(f"level {report.get('name')}, signoff {report.get('version')}, run verdict {report.get('verdict')}")
    if not isinstance(equiv, dict):
        print("equiv: not in the report")
        return 1
    print(f"equiv: {equiv.get('status')}")
    for item in equiv.get("items", []):
        print(f"  {item.get('status')}  {item.get('name')}: {item.get('text')}")
    for note in equiv.get("notes", []):
        print(f"  note: {note}")
    return 0 if equiv.get("status") == "pass" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
