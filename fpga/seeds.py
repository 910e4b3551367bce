#!/usr/bin/env python3
import argparse
import json
import os
import sys

from pnr_report import base_name


def read_seed(build, seed):
    result = {"seed": seed, "status": "not run", "clocks": {}, "note": ""}
    status_path = os.path.join(build, "pnr-%s.status" % seed)
    if not os.path.isfile(status_path):
        result["note"] = "no status file"
        return result
    with open(status_path) as handle:
        text = handle.read().strip()
    result["status"] = "pass" if text == "0" else "fail"
    report_path = os.path.join(build, "report-%s.json" % seed)
    try:
        with open(report_path) as handle:
            report = json.load(handle)
        for net, figures in report.get("fmax", {}).items():
            result["clocks"][net] = (float(figures["achieved"]), float(figures["constraint"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        result["note"] = "no timing report (%s)" % type(error).__name__
    if result["status"] == "fail":
        log_path = os.path.join(build, "pnr-%s.out" % seed)
        lines = []
        if os.path.isfile(log_path):
            with open(log_path) as handle:
                lines = [line.strip() for line in handle if "ERROR" in line or "pnr_report:" in line]
        if lines:
            result["note"] = lines[-1][:90]
    return result


def main():
    parser = argparse.ArgumentParser(description="the place-and-route results of several seeds side by side")
    parser.add_argument("--build", required=True)
    parser.add_argument("--committed", required=True)
    parser.add_argument("seeds", nargs="+")
    parser.add_argument("--output")
    arguments = parser.parse_args()

    results = [read_seed(arguments.build, seed) for seed in arguments.seeds]
    clocks = sorted({net for result in results for net in result["clocks"]})
    lines = ["%-6s %-10s %-7s %s  %s" % ("seed", "role", "result",
                                          " ".join("%16s" % base_name(net)[-16:] for net in clocks), "note")]
    for result in results:
        role = "committed" if result["seed"] == arguments.committed else "other"
        figures = []
        for net in clocks:
            if net in result["clocks"]:
                achieved, target = result["clocks"][net]
                figures.append("%7.2f / %6.2f" % (achieved, target))
            else:
                figures.append("%16s" % "-")
        lines.append("%-6s %-10s %-7s %s  %s" % (result["seed"], role, result["status"], " ".join(figures),
                                                result["note"]))

    # the committed seed must meet every clock, and at least one other seed as well
    committed = [result for result in results if result["seed"] == arguments.committed]
    others = [result for result in results if result["seed"] != arguments.committed]
    verdict = (len(committed) == 1 and committed[0]["status"] == "pass" and
               any(result["status"] == "pass" for result in others) and len(others) >= 3)
    lines.append("")
    lines.append("committed seed %s: %s; other seeds meeting every clock: %d of %d; %s" % (
        arguments.committed, committed[0]["status"] if committed else "not run",
        sum(result["status"] == "pass" for result in others), len(others), "PASS" if verdict else "FAIL"))
    text = "\n".join(lines)
    print(text)
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write(text + "\n")
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
