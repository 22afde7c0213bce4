"""PCLK period of each speed grade, as the grade constraints set it."""
import os
import re

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
GRADE_SDC = os.path.join(ROOT, "constraints", "dsr_chip.grade.sdc")


def periods(path=GRADE_SDC):
    found = {}
    grade = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*(\d+)\s*\{\s*$", line)
            if match:
                grade = match.group(1)
                continue
            match = re.match(r"^\s*set pclk_period\s+([0-9.]+)\s*$", line)
            if match and grade:
                found[grade] = float(match.group(1))
                grade = None
    if not found:
        raise SystemExit("%s sets no pclk_period for any grade" % path)
    return found


def period(grade):
    table = periods()
    if grade not in table:
        raise SystemExit("unknown speed grade %s: the constraints know %s" % (grade, ", ".join(sorted(table))))
    return table[grade]
