#!/usr/bin/env python3
import argparse
import copy
import json
import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join("tests", "cases", "crossings")
SOURCES = ["rtl/fre_async_fifo.v", "rtl/fre_ram_dc.v", "rtl/fre_sync.v", "rtl/fre_reset_sync.v",
           os.path.join(CASES, "crossing_pair.v")]


def run(command, log=None):
    print("selftest: %s" % " ".join(command))
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, cwd=ROOT)
    text = result.stdout.decode("utf-8", "replace")
    if log:
        with open(log, "w") as handle:
            handle.write(text)
    return result.returncode, text


def check(build, report, netlist, plan, name):
    output = os.path.join(build, "crossings-%s.txt" % name)
    return run([sys.executable, "fpga/crossings.py", report, "--netlist", netlist, "--plan", plan,
                "--output", output])


def write_json(path, data):
    with open(path, "w") as handle:
        json.dump(data, handle)


def main():
    parser = argparse.ArgumentParser(description="route the crossing test design and check that the crossing "
                                                 "check passes on it and fails on each broken input")
    parser.add_argument("--build", required=True)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    os.makedirs(build, exist_ok=True)

    # synthesis and out-of-context place and route, each clock constrained on its own
    netlist = os.path.join(build, "crossing_pair.json")
    report = os.path.join(build, "report.json")
    cells = subprocess.run([arguments.yosys + "-config", "--datdir"], stdout=subprocess.PIPE,
                           universal_newlines=True).stdout.strip() + "/ecp5/cells_bb.v"
    status, _ = run([arguments.yosys, "-q", "-l", os.path.join(build, "synth.log"), "-p",
                     "read_slang -v %s %s --top crossing_pair; synth_ecp5 -nowidelut -top crossing_pair -json %s"
                     % (cells, " ".join(SOURCES), netlist)])
    if status != 0:
        print("selftest: synthesis failed, see %s" % os.path.join(build, "synth.log"))
        return 1
    status, _ = run([arguments.nextpnr, "--85k", "--package", "CABGA756", "--speed", "8", "--out-of-context",
                     "--json", netlist, "--pre-pack", os.path.join(CASES, "crossing_pair_clocks.py"),
                     "--placer", "static", "--seed", "1", "--report", report, "--detailed-timing-report",
                     "--log", os.path.join(build, "pnr.log"), "--quiet"])
    if status != 0:
        print("selftest: place and route failed, see %s" % os.path.join(build, "pnr.log"))
        return 1

    plan = os.path.join(CASES, "crossing_pair.rst")
    with open(os.path.join(ROOT, plan)) as handle:
        plan_text = handle.read()
    with open(report) as handle:
        report_data = json.load(handle)
    with open(netlist) as handle:
        netlist_data = json.load(handle)

    # broken inputs, each of which must fail
    broken = []

    path = os.path.join(build, "plan-unlisted.rst")
    with open(path, "w") as handle:
        handle.write("\n".join(line for line in plan_text.splitlines() if "toggle_sync" not in line) + "\n")
    broken.append(("crossing missing from the table", report, netlist, path))

    path = os.path.join(build, "plan-extra.rst")
    with open(path, "w") as handle:
        handle.write(plan_text.replace(
            "``toggle``      ``slow_clk``",
            "spare words     ``slow_clk``  ``fast_clk``  ``fre_async_fifo``\n``toggle``      ``slow_clk``"))
    broken.append(("listed crossing with no routed path", report, netlist, path))

    path = os.path.join(build, "plan-no-section.rst")
    with open(path, "w") as handle:
        handle.write(plan_text.replace("Clock-domain crossings", "Crossings"))
    broken.append(("crossing section missing", report, netlist, path))

    data = copy.deepcopy(report_data)
    del data["detailed_net_timings"]
    path = os.path.join(build, "report-no-timings.json")
    write_json(path, data)
    broken.append(("report without detailed net timings", path, netlist, plan))

    data = copy.deepcopy(report_data)
    del data["fmax"]
    path = os.path.join(build, "report-no-fmax.json")
    write_json(path, data)
    broken.append(("report without clock constraints", path, netlist, plan))

    data = copy.deepcopy(report_data)
    raised = False
    for entry in data["detailed_net_timings"]:
        for sink in entry["endpoints"]:
            if not raised and "write_pointer_sync" in sink["cell"] and entry["event"] != sink["event"]:
                sink["delay"] = [7.2, 7.5]
                raised = True
    path = os.path.join(build, "report-slow.json")
    write_json(path, data)
    broken.append(("write pointer bit at 7.5 ns against 7.0 ns", path, netlist, plan))

    data = copy.deepcopy(report_data)
    data["detailed_net_timings"][0]["endpoints"][0]["delay"] = "fast"
    path = os.path.join(build, "report-unparsed.json")
    write_json(path, data)
    broken.append(("unparsed net timing entry", path, netlist, plan))

    path = os.path.join(build, "report-truncated.json")
    with open(report) as handle, open(path, "w") as output:
        output.write(handle.read()[:5000])
    broken.append(("truncated report", path, netlist, plan))

    data = copy.deepcopy(netlist_data)
    for module in data["modules"].values():
        for cell in module.get("cells", {}).values():
            cell.get("attributes", {}).pop("fre_sync_stage", None)
    path = os.path.join(build, "netlist-no-stages.json")
    write_json(path, data)
    broken.append(("netlist without synchronizer attributes", report, path, plan))

    data = copy.deepcopy(netlist_data)
    for module in data["modules"].values():
        for cell_name, cell in module.get("cells", {}).items():
            if cell_name.startswith("toggle_sync."):
                cell.get("attributes", {}).pop("fre_sync_stage", None)
    path = os.path.join(build, "netlist-plain-flop.json")
    write_json(path, data)
    broken.append(("crossing into a flop that is no synchronizer", report, path, plan))

    failures = 0
    status, text = check(build, report, netlist, plan, "good")
    print(text)
    results = [("routed test design as built", "pass", "pass" if status == 0 else "FAIL", "")]
    if status != 0:
        failures += 1
    for index, (name, report_path, netlist_path, plan_path) in enumerate(broken):
        status, text = check(build, report_path, netlist_path, plan_path, "broken%d" % index)
        messages = [line for line in text.splitlines() if line.startswith("crossings:")]
        results.append((name, "fail", "fail" if status != 0 else "PASS", messages[0] if messages else ""))
        if status == 0:
            failures += 1

    print("%-46s %-8s %-6s  %s" % ("input", "expected", "result", "first message"))
    for name, expected, result, message in results:
        print("%-46s %-8s %-6s  %s" % (name, expected, result, message[:110]))
    print()
    print("%d of %d inputs behaved as expected" % (len(results) - failures, len(results)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
