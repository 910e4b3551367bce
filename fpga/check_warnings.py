#!/usr/bin/env python3
"""Fail on any warning in a tool log that the waiver list does not name."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--waivers", required=True)
    args = parser.parse_args()

    patterns = []
    reason = None
    for number, line in enumerate(open(args.waivers, encoding="utf-8"), 1):
        line = line.rstrip("\n")
        if not line.strip():
            continue
        if line.startswith("#"):
            reason = line
            continue
        if reason is None:
            sys.exit("check_warnings: %s line %d: waiver without a reason above it" % (args.waivers, number))
        patterns.append(re.compile(line))
        reason = None

    try:
        lines = open(args.log, encoding="utf-8", errors="replace").read().splitlines()
    except OSError as error:
        sys.exit("check_warnings: cannot read %s: %s" % (args.log, error))
    if not any("End of script" in line or "Printing statistics" in line for line in lines):
        sys.exit("check_warnings: %s does not look like a finished yosys log" % args.log)

    unlisted = [line for line in lines if re.search(r"warning", line, re.I) and
                not re.search(r"\b0 warnings\b", line) and not any(p.search(line) for p in patterns)]
    for line in unlisted[:20]:
        print("unlisted warning: " + line, file=sys.stderr)
    if unlisted:
        sys.exit("check_warnings: %d unlisted warnings in %s" % (len(unlisted), args.log))
    print("check_warnings: %s has no unlisted warning" % args.log)


if __name__ == "__main__":
    main()
