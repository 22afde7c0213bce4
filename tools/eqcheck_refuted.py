#!/usr/bin/env python3
# usage: eqcheck_refuted.py DIR   (DIR holds the report.json and eqcheck.log of one eqcheck job; exit 0 only for a refutation)
import json
import pathlib
import re
import sys

VERDICT = re.compile(r"\] Verdict: (\S+) \(exit (\d+)\)")


def verdict(folder):
    report_path = folder / "report.json"
    log_path = folder / "eqcheck.log"
    if not report_path.is_file() or not log_path.is_file():
        return None, "no report.json or eqcheck.log in %s" % folder
    try:
        report = json.loads(report_path.read_text())
        comparison = report["comparison"]
        stated = (report["verdict"], int(report["exit_code"]))
    except (ValueError, KeyError, TypeError) as error:
        return None, "unreadable report %s (%s)" % (report_path, error)

    # The log's verdict line and the report must tell the same.
    lines = VERDICT.findall(log_path.read_text(errors="replace"))
    if len(lines) != 1:
        return None, "%d verdict lines in %s, not 1" % (len(lines), log_path)
    logged = (lines[0][0], int(lines[0][1]))
    if logged != stated:
        return None, "the log says %s (exit %d), the report %s (exit %d)" % (logged + stated)

    summary = "%s (exit %d)%s" % (stated[0], stated[1], ": " + report["why"] if report.get("why") else "")
    # Exit 1 is the only refutation. Exit 2 covers a time-out and a search
    # that found a difference at a register but no trace to a port.
    if stated != ("NOT-EQUIVALENT", 1) or comparison.get("difference_kind") != "refuted":
        return False, summary
    traced = [item for item in comparison.get("differences", []) if item.get("witness") and item.get("frames", 0) >= 1]
    if not traced:
        return False, summary + ", but no difference carries a trace"
    first = traced[0]
    return True, "%s; %d traced, the first at %s over %d frame%s" \
        % (summary, len(traced), first["golden"], first["frames"], "" if first["frames"] == 1 else "s")


def main():
    refuted, summary = verdict(pathlib.Path(sys.argv[1]))
    if refuted is None:
        print("eqcheck_refuted.py: " + summary)
        return 1
    print(("refuted: " if refuted else "not refuted: ") + summary)
    return 0 if refuted else 1


if __name__ == "__main__":
    sys.exit(main())
