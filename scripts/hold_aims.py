#!/usr/bin/env python3
"""Hold slack of a sign-off run against the project's own hold aims.

usage: hold_aims.py REPORT.json --level NAME --min PS [--at-least A0_REPORT.json]

The plan's aims, in "Timing budgets" and in the derivatives' sections, are
tighter than the sign-off bar of hold slack >= 0 with the 8 ps uncertainty:

- every level: hold slack of at least --min ps (6 ps, the repair margin)
  at SS and at FF, in every mode;
- with --at-least: hold slack at SS and at FF no less than that of the
  level whose sign-off report is given (A0's, for the derivatives).

The figures are those that the sign-off run wrote into its report.json
(hold_slack_MODE_CORNER_ns). A missing report, a report of another level,
one without a verdict or without a figure for SS or FF fails the check, as
does a figure under its aim.
"""

import argparse
import json
import sys

CORNERS = ("SS", "FF")


def fail(message):
    print(f"FAIL hold-aims: {message}")
    sys.exit(1)


def read_report(path, level=None):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(report, dict) or "figures" not in report or "verdict" not in report:
        fail(f"{path} has no verdict or no figures")
    if level is not None and report.get("name") != level:
        fail(f"{path} is the report of {report.get('name')!r}, not of {level}")
    return report


def worst_by_corner(report, path):
    """Least hold slack in ps at each corner, over the modes that the run timed."""
    figures = report["figures"]
    worst = {}
    for corner in CORNERS:
        values = [
            value
            for name, value in figures.items()
            if name.startswith("hold_slack_") and name.endswith(f"_{corner}_ns") and name.count("_") == 4
        ]
        if not values:
            fail(f"{path} gives no hold slack at {corner}")
        if not all(isinstance(value, (int, float)) for value in values):
            fail(f"{path} gives a hold slack at {corner} that is not a number")
        worst[corner] = 1000.0 * min(values)
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--level", required=True, help="the level's name in the sign-off report")
    parser.add_argument("--min", type=float, required=True, help="least hold slack at SS and FF, in ps")
    parser.add_argument("--at-least", help="sign-off report of the level whose hold slack is an aim too")
    arguments = parser.parse_args()

    report = read_report(arguments.report, arguments.level)
    worst = worst_by_corner(report, arguments.report)
    aims = {corner: [(arguments.min, f"the {arguments.min:g} ps margin")] for corner in CORNERS}
    if arguments.at_least:
        other = read_report(arguments.at_least)
        other_worst = worst_by_corner(other, arguments.at_least)
        for corner in CORNERS:
            aims[corner].append((other_worst[corner], f"{other['name']}'s {other_worst[corner]:+.1f} ps"))

    misses = []
    for corner in CORNERS:
        for aim, label in aims[corner]:
            verdict = "meets" if worst[corner] >= aim else "misses"
            print(f"hold-aims: {arguments.level} {corner} {worst[corner]:+.1f} ps {verdict} {label}")
            if worst[corner] < aim:
                misses.append(f"{corner} {worst[corner]:+.1f} ps under {label}")
    if misses:
        fail(f"{arguments.level}: " + "; ".join(misses))
    print(f"PASS hold-aims: {arguments.level} meets every hold aim at SS and FF")


if __name__ == "__main__":
    main()
