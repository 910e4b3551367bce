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


def write_json(build, name, data):
    path = os.path.join(build, name)
    with open(path, "w") as handle:
        json.dump(data, handle)
    return path


def write_text(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def edit(text, old, new):
    if old not in text:
        raise SystemExit("selftest: '%s' not found in the test plan" % old.splitlines()[0])
    return text.replace(old, new)


def top_module(data):
    return [module for module in data["modules"].values() if module.get("attributes", {}).get("top")][0]


def driver(module, bit):
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(port) == "output" and bit in bits:
                return name
    raise SystemExit("selftest: no driver of bit %s in the test netlist" % bit)


def net_name(module, bit):
    names = [name for name, net in module["netnames"].items() if bit in net["bits"]]
    return min(names, key=lambda name: (name.count("$"), len(name)))


# the stage flop of a synchronizer whose data comes from outside it
def first_stage(module, instance):
    flops = {name: cell for name, cell in module["cells"].items()
             if name.startswith(instance + ".") and cell.get("attributes", {}).get("fre_sync_stage")}
    outputs = {cell["connections"]["Q"][0] for cell in flops.values()}
    firsts = [name for name, cell in flops.items() if cell["connections"]["DI"][0] not in outputs]
    if len(firsts) != 1:
        raise SystemExit("selftest: %s has %d first stages in the test netlist" % (instance, len(firsts)))
    return firsts[0]


# flops behind a bit, through lookup tables
def cone_flops(module, bit):
    name = driver(module, bit)
    cell = module["cells"][name]
    if cell["type"] == "TRELLIS_FF":
        return [name]
    return [flop for port, bits in cell["connections"].items()
            if cell.get("port_directions", {}).get(port) == "input"
            for source in bits if isinstance(source, int) for flop in cone_flops(module, source)]


def add_cell(data, name, kind, connections, directions):
    top_module(data)["cells"][name] = {"type": kind, "connections": connections, "port_directions": directions,
                                       "parameters": {}, "attributes": {}}


def rename_clock(report, old, new):
    data = copy.deepcopy(report)
    data["fmax"] = {new if name == old else name: figures for name, figures in data["fmax"].items()}
    for entry in data["detailed_net_timings"]:
        for item in [entry] + entry["endpoints"]:
            if item["event"] == "posedge " + old:
                item["event"] = "posedge " + new
    return data


def main():
    parser = argparse.ArgumentParser(description="route the crossing test design and check that the crossing "
                                                 "check passes on it and on each reworked input that should pass, "
                                                 "and fails on each broken input")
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

    module = top_module(netlist_data)
    toggle_first = first_stage(module, "toggle_sync")
    toggle_bit = module["cells"][toggle_first]["connections"]["DI"][0]
    toggle_flop = driver(module, toggle_bit)
    reset_flops = [name for name in module["cells"] if name.startswith("slow_reset.") and
                   module["cells"][name].get("attributes", {}).get("fre_sync_stage")]
    reset_first = first_stage(module, "slow_reset")
    reset_line = module["cells"][reset_first]["connections"]["LSR"][0]
    ready_flop = cone_flops(module, reset_line)[0]
    fast_bit = module["cells"][toggle_first]["connections"]["CLK"][0]
    slow_bit = module["cells"][toggle_flop]["connections"]["CLK"][0]
    spare = max(bit for cell in module["cells"].values() for bits in cell["connections"].values()
                for bit in bits if isinstance(bit, int)) + 1

    # inputs with the expected result and, for a failure, a piece of the message it must give
    cases = [("routed test design as built", "pass", "", report, netlist, plan)]

    def case(name, expected, message, report_path=report, netlist_path=netlist, plan_path=plan):
        cases.append((name, expected, message, report_path, netlist_path, plan_path))

    path = os.path.join(build, "plan-unlisted.rst")
    write_text(path, "\n".join(line for line in plan_text.splitlines() if "toggle_sync" not in line) + "\n")
    case("crossing missing from the table", "fail", "toggle_sync (fre_sync) is in no row", plan_path=path)

    path = os.path.join(build, "plan-extra.rst")
    write_text(path, edit(plan_text, "``toggle``      ``slow_clk``",
                          "spare words     ``slow_clk``  ``fast_clk``  ``fre_async_fifo``\n``toggle``      ``slow_clk``"))
    case("listed crossing with no synchronizer", "fail", "row 'spare words' (fre_async_fifo) matches no",
         plan_path=path)

    path = os.path.join(build, "plan-no-section.rst")
    write_text(path, plan_text.replace("Clock-domain crossings", "Crossings"))
    case("crossing section missing", "fail", "section 'Clock-domain crossings' not found", plan_path=path)

    data = copy.deepcopy(report_data)
    del data["detailed_net_timings"]
    case("report without detailed net timings", "fail", "section 'detailed_net_timings' missing",
         report_path=write_json(build, "report-no-timings.json", data))

    data = copy.deepcopy(report_data)
    del data["fmax"]
    case("report without clock constraints", "fail", "section 'fmax' missing",
         report_path=write_json(build, "report-no-fmax.json", data))

    data = copy.deepcopy(report_data)
    raised = False
    for entry in data["detailed_net_timings"]:
        for sink in entry["endpoints"]:
            if not raised and "write_pointer_sync" in sink["cell"] and entry["event"] != sink["event"]:
                sink["delay"] = [7.2, 7.5]
                raised = True
    case("write pointer bit at 7.5 ns against 7.0 ns", "fail", "routed delay 7.50 ns not below 7.00 ns",
         report_path=write_json(build, "report-slow.json", data))

    data = copy.deepcopy(report_data)
    data["detailed_net_timings"][0]["endpoints"][0]["delay"] = "fast"
    case("unparsed net timing entry", "fail", "net timing entry not understood",
         report_path=write_json(build, "report-unparsed.json", data))

    path = os.path.join(build, "report-truncated.json")
    with open(report) as handle:
        write_text(path, handle.read()[:5000])
    case("truncated report", "fail", "cannot read", report_path=path)

    data = copy.deepcopy(netlist_data)
    for cell in top_module(data)["cells"].values():
        cell.get("attributes", {}).pop("fre_sync_stage", None)
    case("netlist without synchronizer attributes", "fail", "no flop carries the fre_sync_stage attribute",
         netlist_path=write_json(build, "netlist-no-stages.json", data))

    data = copy.deepcopy(netlist_data)
    for name, cell in top_module(data)["cells"].items():
        if name.startswith("toggle_sync."):
            cell.get("attributes", {}).pop("fre_sync_stage", None)
    case("crossing into a flop that is no synchronizer", "fail", "unlisted crossing slow_clk -> fast_clk",
         netlist_path=write_json(build, "netlist-plain-flop.json", data))

    data = copy.deepcopy(report_data)
    for entry in data["detailed_net_timings"]:
        if any(sink["cell"] == toggle_first for sink in entry["endpoints"]):
            entry["event"] = "posedge fast_clk"
    case("report launch other than the netlist's", "fail", "report launches %s from fast_clk" % toggle_first,
         report_path=write_json(build, "report-wrong-launch.json", data))

    # clock names of the report through the aliases of the clock table
    alias_plan = edit(plan_text, "============  ===========\nClock         Frequency\n"
                      "============  ===========\n``fast_clk``  142.857 MHz\n``slow_clk``  50 MHz\n"
                      "============  ===========\n",
                      "=======================  ===========\nClock                    Frequency\n"
                      "=======================  ===========\n``fast`` (``fast_clk``)  142.857 MHz\n"
                      "``slow_clk``             50 MHz\n=======================  ===========\n")
    head, _, tail = alias_plan.partition("Clock-domain crossings")
    alias_plan = head + "Clock-domain crossings" + tail.replace("``fast_clk``", "``fast``    ")
    alias_path = os.path.join(build, "plan-alias.rst")
    write_text(alias_path, alias_plan)
    case("report clock $glbnet$fast_clk$TRELLIS_IO_IN, plan alias fast", "pass", "",
         report_path=write_json(build, "report-global-name.json",
                                rename_clock(report_data, "fast_clk", "$glbnet$fast_clk$TRELLIS_IO_IN")),
         plan_path=alias_path)
    case("report clock that the clock table lacks", "fail", "clock $glbnet$spare_clk is not in the clock table",
         report_path=write_json(build, "report-spare-clock.json",
                                rename_clock(report_data, "fast_clk", "$glbnet$spare_clk")))
    path = os.path.join(build, "plan-frequency.rst")
    write_text(path, edit(plan_text, "``fast_clk``  142.857 MHz", "``fast_clk``  100 MHz    "))
    case("clock table frequency other than the constraint", "fail", "the clock table gives 100.0 MHz",
         plan_path=path)

    # reset synchronizer input, checked in the netlist
    data = copy.deepcopy(report_data)
    for entry in data["detailed_net_timings"]:
        if any(sink["cell"] in reset_flops and sink["port"] == "LSR" for sink in entry["endpoints"]):
            entry["event"] = "posedge slow_clk"
            entry["endpoints"] += [dict(sink, delay=[0.5, 0.6]) for sink in entry["endpoints"]]
    case("reset input listed twice under the destination clock", "pass", "",
         report_path=write_json(build, "report-reset-twice.json", data))

    data = copy.deepcopy(netlist_data)
    top_module(data)["cells"][toggle_flop]["connections"]["CE"] = [reset_line]
    case("reset input also reaching a data pin", "fail",
         "asynchronous input (net %s) also reaches %s.CE" % (net_name(module, reset_line), toggle_flop),
         netlist_path=write_json(build, "netlist-reset-data.json", data))

    data = copy.deepcopy(netlist_data)
    top_module(data)["cells"][reset_first]["connections"]["DI"] = [toggle_bit]
    case("reset synchronizer first stage D from a flop", "fail", "first stage D is not a constant",
         netlist_path=write_json(build, "netlist-reset-d.json", data))

    data = copy.deepcopy(netlist_data)
    for name in reset_flops:
        top_module(data)["cells"][name]["parameters"]["SRMODE"] = "LSR_OVER_CE"
    case("reset synchronizer cleared synchronously", "fail", "clears synchronously (SRMODE LSR_OVER_CE)",
         netlist_path=write_json(build, "netlist-reset-sync.json", data))

    path = os.path.join(build, "plan-reset-source.rst")
    write_text(path, edit(plan_text, "slow reset      ``fast_clk``", "slow reset      ``slow_clk``"))
    case("reset row naming another source clock", "fail", "slow_reset: crossing fast_clk -> slow_clk is in no row",
         plan_path=path)

    # a source with no timing arc, a PLL lock pin
    lock_plan = os.path.join(build, "plan-lock.rst")
    write_text(lock_plan, edit(plan_text, "``toggle``      ``slow_clk``", "``toggle``      PLL         "))
    data = copy.deepcopy(netlist_data)
    add_cell(data, "lock_source", "EHXPLLL", {"LOCK": [spare]}, {"LOCK": "output"})
    top_module(data)["cells"][toggle_first]["connections"]["DI"] = [spare]
    lock_netlist = write_json(build, "netlist-lock.json", data)
    data = copy.deepcopy(report_data)
    for entry in data["detailed_net_timings"]:
        entry["endpoints"] = [sink for sink in entry["endpoints"] if sink["cell"] != toggle_first]
    data["detailed_net_timings"] = [entry for entry in data["detailed_net_timings"] if entry["endpoints"]]
    lock_report = write_json(build, "report-lock.json", data)
    case("synchronizer on a PLL lock pin", "pass", "", lock_report, lock_netlist, lock_plan)
    case("PLL lock pin with a timed path in the report", "fail", "though its source has no timing arc",
         report, lock_netlist, lock_plan)

    data = copy.deepcopy(netlist_data)
    add_cell(data, "lock_source", "EHXPLLL", {"LOCK": [spare]}, {"LOCK": "output"})
    add_cell(data, "lock_and_toggle", "LUT4", {"A": [spare], "B": [toggle_bit], "C": ["0"], "D": ["0"],
                                               "Z": [spare + 1]},
             {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"})
    top_module(data)["cells"][toggle_first]["connections"]["DI"] = [spare + 1]
    case("PLL lock pin combined with a flop", "fail", "source mixes untimed lock_source LOCK",
         lock_report, write_json(build, "netlist-lock-mixed.json", data), lock_plan)

    # a source behind a global buffer
    data = copy.deepcopy(netlist_data)
    add_cell(data, "toggle_buffer", "DCCA", {"CLKI": [toggle_bit], "CE": ["1"], "CLKO": [spare]},
             {"CLKI": "input", "CE": "input", "CLKO": "output"})
    top_module(data)["netnames"]["toggle_global"] = {"bits": [spare], "attributes": {}}
    top_module(data)["cells"][toggle_first]["connections"]["DI"] = [spare]
    buffer_netlist = write_json(build, "netlist-buffer.json", data)
    case("source through a global buffer absent from the report", "fail",
         "passes global buffer toggle_buffer, and the report has no delay for net toggle_global",
         netlist_path=buffer_netlist)
    data = copy.deepcopy(report_data)
    for entry in list(data["detailed_net_timings"]):
        if any(sink["cell"] == toggle_first for sink in entry["endpoints"]):
            data["detailed_net_timings"].append(dict(copy.deepcopy(entry), net="toggle_global"))
    case("source through a global buffer with both nets in the report", "pass", "",
         write_json(build, "report-buffer.json", data), buffer_netlist)

    # a source in the destination clock, cleared asynchronously by a reset from the other clock
    own_plan = os.path.join(build, "plan-own.rst")
    write_text(own_plan, edit(plan_text, "slow reset      ``fast_clk``  ``slow_clk``",
                              "slow reset      ``slow_clk``  ``fast_clk``"))
    data = copy.deepcopy(netlist_data)
    cells = top_module(data)["cells"]
    cells[toggle_flop]["connections"]["CLK"] = [fast_bit]
    cells[ready_flop]["connections"]["CLK"] = [slow_bit]
    for name in reset_flops:
        cells[name]["connections"]["CLK"] = [fast_bit]
    own_netlist = write_json(build, "netlist-own.json", data)
    own_report = os.path.join(build, "report-wrong-launch.json")
    case("source in its own clock, cleared from the other", "pass", "", own_report, own_netlist, own_plan)
    cells[toggle_flop]["connections"]["LSR"] = cells[toggle_first]["connections"]["LSR"]
    case("source in its own clock, cleared by the synchronizer's reset", "fail",
         "is cleared by no reset from another clock", own_report,
         write_json(build, "netlist-own-shared.json", data), own_plan)

    failures = 0
    results = []
    for index, (name, expected, message, report_path, netlist_path, plan_path) in enumerate(cases):
        status, text = check(build, report_path, netlist_path, plan_path, "case%d" % index)
        messages = [line for line in text.splitlines() if line.startswith("crossings:")]
        if expected == "pass":
            result = "pass" if status == 0 else "FAIL"
            shown = messages[0] if messages else ""
        else:
            found = [line for line in messages if message in line]
            result = "fail" if status != 0 and found else "PASS" if status == 0 else "OTHER"
            shown = found[0] if found else messages[0] if messages else ""
        if result != expected:
            failures += 1
            print(text)
        results.append((name, expected, result, shown))

    print("%-62s %-8s %-6s  %s" % ("input", "expected", "result", "message"))
    for name, expected, result, message in results:
        print("%-62s %-8s %-6s  %s" % (name, expected, result, message[:140]))
    print()
    print("%d of %d inputs behaved as expected" % (len(results) - failures, len(results)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
