#!/usr/bin/env python3
"""Verdict on the clock tree figures of every corner."""
import argparse
import re
import sys

LATENCY_LIMIT = 3.5
GROUP_SKEW_LIMIT = 0.3
# planned shift stagger per corner, each group to the west later than the next
STAGGER_PLAN = {"slow": 3.9, "typ": 2.5, "fast": 1.7}
STAGGER_TOLERANCE = 0.2


def read(path):
    text = open(path, errors="replace").read()
    groups = {int(group): (int(count), float(mean), float(low), float(high)) for group, count, mean, low, high in
              re.findall(r"^CLOCKS \w+ \w+ group (\d) registers (\d+) mean (\S+) min (\S+) max (\S+)", text, re.M)}
    header = re.search(r"^CLOCKS \w+ \w+ registers (\d+) spi (\d+) pad (\d+) outside_groups (\d+)", text, re.M)
    latest = re.search(r"^CLOCKS \w+ \w+ latest (\S+) at (\S+)", text, re.M)
    ports = re.search(r"^CLOCKS \w+ \w+ port_registers (\d+) min (\S+) max (\S+)", text, re.M)
    pad = re.search(r"^CLOCKS \w+ \w+ pad_in (\S+) pad_out (\S+)", text, re.M)
    done = re.search(r"^CLOCKS \w+ \w+ done", text, re.M) if pad else None
    return groups, header, latest, ports, done, pad


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    problems = []
    rows = []
    for corner in ("slow", "typ", "fast"):
        try:
            func = read("%s/%s_func.log" % (args.folder, corner))
            shift = read("%s/%s_shift.log" % (args.folder, corner))
        except OSError as error:
            problems.append("%s: %s" % (corner, error.strerror))
            continue
        for mode, (groups, header, latest, ports, done, _) in (("func", func), ("shift", shift)):
            if not done or len(groups) != 4 or not header or not latest or (mode == "func" and not ports):
                problems.append("%s %s: timing session incomplete" % (corner, mode))
            elif int(header.group(4)):
                problems.append("%s %s: %s registers reached from no group mux" % (corner, mode, header.group(4)))
        if any(problem.startswith(corner) for problem in problems):
            continue
        groups, _, latest, ports, _, pad = func
        insertion = float(latest.group(1)) - float(pad.group(1))
        means = [groups[group][1] for group in range(4)]
        skew = max(means) - min(means)
        spread = max(groups[group][3] for group in range(4)) - min(groups[group][2] for group in range(4))
        port_skew = float(ports.group(3)) - float(ports.group(2))
        steps = [shift[0][group + 1][1] - shift[0][group][1] for group in range(3)]
        rows.append("%s: insertion from the pad max %.3f ns, group means %s, group skew %.3f ns, all-pin spread %.3f ns, "
                    "port registers %s spread %.3f ns, shift steps %s ns"
                    % (corner, insertion, "/".join("%.3f" % mean for mean in means), skew, spread,
                       ports.group(1), port_skew, "/".join("%.2f" % step for step in steps)))
        if corner == "slow" and insertion > LATENCY_LIMIT:
            problems.append("slow insertion %.3f ns over %.1f at %s" % (insertion, LATENCY_LIMIT, latest.group(2)))
        if skew > GROUP_SKEW_LIMIT:
            problems.append("%s group skew %.3f ns over %.1f" % (corner, skew, GROUP_SKEW_LIMIT))
        plan = STAGGER_PLAN[corner]
        for group, step in enumerate(steps):
            if abs(step - plan) > STAGGER_TOLERANCE * plan:
                problems.append("%s shift step %d to %d %.2f ns, planned %.1f" % (corner, group, group + 1, step, plan))
    for row in rows:
        print(row)
    if problems:
        print("FAIL clock_tree: " + "; ".join(problems))
        return 1
    print("PASS clock_tree: insertion, group skew and shift stagger within plan at three corners")
    return 0


if __name__ == "__main__":
    sys.exit(main())
