#!/usr/bin/env python3
import argparse
import json
import re
import sys


def constraints_from_lpf(path):
    clocks = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*FREQUENCY\s+(?:PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz', line)
            if match:
                clocks[match.group(1)] = float(match.group(2))
    return clocks


def base_name(net):
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


def hold_check(path):
    # nextpnr prints its min-delay violations after the last timing report and nothing when there
    # are none, so the report itself must be found before no violation can count as a pass
    try:
        with open(path, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        return ["cannot read %s: %s" % (path, error)]
    routed = [index for index, line in enumerate(lines) if "Routing complete" in line or "Router1 time" in line
              or "Router2 time" in line]
    if not routed:
        return ["%s: no finished routing in the log" % path]
    after = lines[routed[-1]:]
    if not any("Max frequency for clock" in line for line in after):
        return ["%s: no timing report after routing" % path]
    errors = []
    counted = [line for line in after if "Hold/min time violations" in line]
    named = [line for line in after if "Hold/min time violation for" in line]
    if counted or named:
        errors.append("%s: %s" % (path, (counted or named)[0].strip()))
        for line in named[:10]:
            errors.append("hold: %s" % line.split("Hold/min time violation", 1)[1].strip())
    else:
        print("hold: no min-delay violation after routing (%s)" % path)
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--lpf", help="every FREQUENCY net or port of this file must be reported and met")
    parser.add_argument("--no-paths", action="append", default=[],
                        help="a constrained clock that only drives output registers with constant data")
    parser.add_argument("--out-of-context", action="store_true", help="print Fmax only, no utilization needed")
    parser.add_argument("--log", help="nextpnr log of the run: its routed timing report must be there and "
                                      "show no hold (min-delay) violation")
    arguments = parser.parse_args()

    try:
        with open(arguments.report) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print("pnr_report: cannot read %s: %s" % (arguments.report, error), file=sys.stderr)
        return 2

    errors = []
    sections = ["fmax"] if arguments.out_of_context else ["fmax", "utilization"]
    for section in sections:
        if not isinstance(report.get(section), dict) or not report[section]:
            errors.append("section '%s' missing or empty" % section)
    if errors:
        for error in errors:
            print("pnr_report: %s: %s" % (arguments.report, error), file=sys.stderr)
        return 1

    print("%-32s %10s %10s %8s" % ("clock", "achieved", "target", "slack"))
    achieved = {}
    for net, figures in sorted(report["fmax"].items()):
        try:
            value = float(figures["achieved"])
            target = float(figures["constraint"])
        except (KeyError, TypeError, ValueError):
            errors.append("clock %s: entry not understood: %r" % (net, figures))
            continue
        achieved[base_name(net)] = (value, target)
        slack = 1000.0 / target - 1000.0 / value
        print("%-32s %7.2f MHz %7.2f MHz %5.2f ns" % (net, value, target, slack))
        if value < target:
            errors.append("clock %s: %.2f MHz below %.2f MHz" % (net, value, target))

    if arguments.lpf:
        for name, frequency in constraints_from_lpf(arguments.lpf).items():
            if name not in achieved and name not in arguments.no_paths:
                errors.append("clock %s constrained in %s but not reported" % (name, arguments.lpf))

    if arguments.log:
        errors += hold_check(arguments.log)

    if not arguments.out_of_context:
        print()
        print("%-20s %10s %10s" % ("resource", "used", "available"))
        for cell, figures in sorted(report["utilization"].items()):
            try:
                used, available = int(figures["used"]), int(figures["available"])
            except (KeyError, TypeError, ValueError):
                errors.append("utilization %s: entry not understood: %r" % (cell, figures))
                continue
            if used:
                print("%-20s %10d %10d" % (cell, used, available))

    for error in errors:
        print("pnr_report: %s" % error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
