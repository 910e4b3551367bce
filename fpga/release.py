#!/usr/bin/env python3
import argparse
import concurrent.futures
import datetime
import glob
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def git(*arguments):
    return subprocess.run(["git"] + list(arguments), cwd=ROOT, stdout=subprocess.PIPE,
                          stderr=subprocess.STDOUT, universal_newlines=True)


def read(path):
    try:
        with open(path, errors="replace") as handle:
            return handle.read()
    except OSError:
        return ""


def minutes(seconds):
    return "%d min" % round(seconds / 60.0) if seconds >= 60 else "%d s" % round(seconds)


class Release:
    def __init__(self, build, make, jobs):
        self.build = build
        self.make = make
        self.jobs = jobs
        self.logs = os.path.join(build, "release")
        os.makedirs(self.logs, exist_ok=True)
        self.steps = {}

    def run(self, target, *settings):
        log = os.path.join(self.logs, target + ".log")
        command = [self.make, "--no-print-directory", "BUILD=" + self.build, "TB_JOBS=%d" % self.jobs]
        command += list(settings) + [target]
        start = time.time()
        with open(log, "w") as handle:
            handle.write(" ".join(command) + "\n")
            handle.flush()
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT).returncode
        self.steps[target] = {"status": status, "seconds": time.time() - start, "log": log}
        print("release: %-20s %s after %s" % (target, "pass" if status == 0 else "FAIL (%d)" % status,
                                              minutes(time.time() - start)), flush=True)
        return status

    def skip(self, target, reason):
        self.steps[target] = {"status": None, "seconds": 0.0, "log": "", "reason": reason}
        print("release: %-20s not run: %s" % (target, reason), flush=True)

    def result(self, target):
        step = self.steps.get(target)
        if step is None or step["status"] is None:
            return "not run"
        return "pass" if step["status"] == 0 else "FAIL"

    def log(self, target):
        step = self.steps.get(target)
        return read(step["log"]) if step and step["log"] else ""


def last(pattern, text, default="-"):
    found = re.findall(pattern, text, re.M)
    return found[-1] if found else default


def coverage_figures(release):
    text = read(os.path.join(release.build, "tb", "coverage", "coverage.txt"))
    head = last(r"^line coverage of .*$", text)
    match = re.search(r"(\d+) of (\d+) lines, ([0-9.]+) %", head)
    figure = "%s %% (%s of %s lines)" % (match.group(3), match.group(1), match.group(2)) if match else "-"
    units = re.findall(r"^(fre_\w+)\s+\S+\s+(\d+)\s+(\d+)\s+([0-9.]+) %", text, re.M)
    lowest = ["%s %s %%" % (name, share) for name, _, _, share in units if float(share) < 100.0][:4]
    return figure + ("; lowest " + ", ".join(lowest) if lowest else ""), units


def netlist_figures(release):
    folders = glob.glob(os.path.join(release.build, "tb", "netlist", "*", "runs", "smoke-short"))
    folder = folders[0] if folders else ""
    sim = read(os.path.join(folder, "sim.log"))
    cycles = last(r"^tb: (\d+) engine cycles", sim)
    verdict = last(r"^tb: (PASS|FAIL)$", sim)
    pins = last(r"^netlist: (\d+ pin samples compared with the RTL, \d+ differ)", sim)
    errors = re.findall(r"^tb: error at cycle \d+: (.*)$", sim, re.M)
    pins = "; ".join([pins] + re.findall(r"^netlist: (\S+ differs in \d+ samples from cycle \d+)$", sim, re.M)[:4])
    runner = last(r"^smoke\s+short\s+(?:icarus|verilator)\s+(.*)$", release.log("netlist-smoke"))
    seconds = last(r"\s(\d+\.\d)\s+\d+\s", runner)
    reference = "reference model " + last(r"^result=(\w+)", read(os.path.join(folder, "summary.txt")), "not run")
    figure = "testbench %s, %s, %s engine cycles in %s s of simulation; %s" % (verdict, reference, cycles, seconds,
                                                                              pins)
    if errors:
        figure += "; first error: %s" % errors[0][:120]
    return figure


def fourstate_figures(release):
    text = release.log("fourstate")
    counts = last(r"^(\d+ passed, \d+ failed)$", text)
    control = "negative control fails" if "the check fails a copy with an unknown LED" in text else \
        "negative control did not fail"
    unknown = last(r"^fourstate: (no unknown control output after reset in .*|unknown control outputs in .*)$", text)
    failed = re.findall(r"^(\w+)\s+short\s+icarus\s+fail\s+\S+\s+\d+\s+\S+\s+\S+\s+(.*)$", text, re.M)
    figure = "%s; %s; %s" % (counts, unknown, control)
    if failed:
        figure += "; failed: " + ", ".join("%s (%s)" % (name, note.strip()[:60]) for name, note in failed)
    return figure


def full_figures(release):
    rows = []
    for summary in sorted(glob.glob(os.path.join(release.build, "tb", "verilator", "runs", "*-full", "summary.txt"))):
        values = dict(line.split("=", 1) for line in read(summary).splitlines() if "=" in line)
        case = os.path.basename(os.path.dirname(summary))[:-len("-full")]
        ports = " ".join(values.get("lookups_per_cycle_port%d" % port, "-") for port in range(4))
        rows.append((case, values.get("result", "-"), values.get("cycles", "-"),
                     values.get("registrations_per_second", "-"), ports, values.get("visibility_max", "-"),
                     values.get("visibility_over_limit", "-")))
    counts = last(r"^(\d+ passed, \d+ failed)$", release.log("full-sim"))
    return counts, rows


def main():
    parser = argparse.ArgumentParser(description="release checks from a clean checkout, with a summary")
    parser.add_argument("--build", required=True, help="folder under which the release gets a fresh build")
    parser.add_argument("--make", default="make")
    parser.add_argument("--jobs", type=int, default=3, help="simulations run at once by each simulation step")
    parser.add_argument("--seed", default="1", help="the committed seed")
    arguments = parser.parse_args()

    # results must name a commit, so the tree must hold nothing uncommitted
    head = git("rev-parse", "HEAD")
    dirty = git("status", "--porcelain")
    if head.returncode != 0 or dirty.returncode != 0:
        print("release: not a git checkout: %s" % (head.stdout + dirty.stdout).strip())
        return 1
    if dirty.stdout.strip():
        print("release: the checkout holds uncommitted changes:\n%s" % dirty.stdout.rstrip())
        return 1
    commit = head.stdout.strip()

    build = os.path.abspath(os.path.join(arguments.build, "release-" + commit[:12]))
    if os.path.exists(build):
        shutil.rmtree(build)
    os.makedirs(build)
    started = datetime.datetime.now(datetime.timezone.utc)
    print("release: commit %s, building everything afresh in %s" % (commit, build), flush=True)
    release = Release(build, arguments.make, arguments.jobs)

    # synthesis once, before the steps that read its netlist
    release.run("synth")
    release.run("pins")

    parallel = ["coverage", "full-sim", "fourstate", "crossings-selftest"]
    after_synthesis = ["netlist-smoke", "pnr-seeds", "io-check", "crossings-static"]
    if release.result("synth") != "pass":
        for target in after_synthesis:
            release.skip(target, "synthesis failed")
        after_synthesis = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(parallel) + len(after_synthesis)) as pool:
        list(pool.map(release.run, parallel + after_synthesis))

    # routed checks of the committed seed
    report = os.path.join(build, "fpga", "report-%s.json" % arguments.seed)
    if os.path.isfile(report):
        release.run("crossings", "SEED=" + arguments.seed)
    else:
        release.skip("crossings", "seed %s left no timing report" % arguments.seed)
    if read(os.path.join(build, "fpga", "pnr-%s.status" % arguments.seed)).strip() == "0":
        release.run("bit", "SEED=" + arguments.seed)
    else:
        release.skip("bit", "seed %s did not meet timing" % arguments.seed)

    # summary
    coverage, units = coverage_figures(release)
    full_counts, full_rows = full_figures(release)
    seeds = read(os.path.join(build, "fpga", "seeds.txt")).rstrip()
    crossings = read(os.path.join(build, "fpga", "crossings-%s.txt" % arguments.seed)).rstrip()
    pad_line = last(r"^io_check: .*$", release.log("io-check"))
    static_line = last(r"^\d+ synchronizers in \d+ rows.*$", release.log("crossings-static"))
    selftest_line = last(r"^\d+ of \d+ inputs behaved as expected$", release.log("crossings-selftest"))
    seeds_line = last(r"^committed seed .*$", seeds)

    rows = [
        ("Line coverage of the design, short and full frames", "coverage", coverage),
        ("Smoke case on the synthesized netlist", "netlist-smoke", netlist_figures(release)),
        ("Four-state run of the short frames (Icarus)", "fourstate", fourstate_figures(release)),
        ("Place and route, seeds %s" % " ".join(re.findall(r"^(\d+)\s", seeds, re.M)) if seeds else
         "Place and route, four seeds", "pnr-seeds", seeds_line),
        ("Pin plan against the package database", "pins", last(r"^pinplan: .*$", release.log("pins"))),
        ("Every port on its ball with its I/O standard", "io-check", pad_line),
        ("Every synchronizer in the crossing table", "crossings-static", static_line),
        ("Routed crossing delays, seed %s" % arguments.seed, "crossings",
         last(r"^\d+ synchronizers in \d+ rows.*$", crossings)),
        ("Crossing check on its test design and broken inputs", "crossings-selftest", selftest_line),
        ("Bitstream of seed %s" % arguments.seed, "bit",
         "built" if os.path.isfile(os.path.join(build, "fpga", "fre_top-%s.bit" % arguments.seed)) else "-"),
        ("Full-length frames (Verilator) with the reference model", "full-sim", full_counts),
    ]

    failed = [target for target in ["synth"] + [row[1] for row in rows] if release.result(target) != "pass"]
    lines = ["# Release checks", "",
             "Commit %s, run from a clean checkout on %s UTC with every output rebuilt. %s" % (
                 commit, started.strftime("%Y-%m-%d %H:%M"),
                 "Every check passed." if not failed else "Not released: %s did not pass." % ", ".join(failed)),
             "", "| Check | Target | Result | Figure | Wall time |", "|---|---|---|---|---|"]
    for title, target, figure in rows:
        step = release.steps.get(target, {})
        result = release.result(target)
        if result == "not run" and step.get("reason"):
            figure = step["reason"]
        lines.append("| %s | `make %s` | %s | %s | %s |" % (title, target, result, figure.replace("|", "/"),
                                                            minutes(step.get("seconds", 0.0)) if step else "-"))
    lines += ["", "## Full-length frames", "",
              "| Case | Reference model | Engine cycles | Registrations a second | Lookups a cycle, ports 0 to 3 "
              "| Largest visibility | Over the bound |", "|---|---|---|---|---|---|---|"]
    lines += ["| `%s` | %s | %s | %s | %s | %s | %s |" % row for row in full_rows]
    lines += ["", "## Line coverage by unit", "", "| Unit | Lines | Covered | Share |", "|---|---|---|---|"]
    lines += ["| `%s` | %s | %s | %s %% |" % unit for unit in units]
    lines += ["", "The uncovered lines are listed by unit in `tb/coverage/uncovered.txt` of the build folder.",
              "", "## Place and route", "", "```", seeds or "no seed was run", "```",
              "", "## Crossings", "", "```", crossings or "no routed crossing report", "```", ""]
    summary = os.path.join(build, "release", "summary.md")
    with open(summary, "w") as handle:
        handle.write("\n".join(lines))
    print("\n".join(lines[:len(rows) + 6]))
    print("release: summary in %s" % summary)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
