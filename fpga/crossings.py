#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIBRARY = re.compile(r"^/|share/yosys")
INPUT_REGISTERS = ("IDDRX1F", "IOLOGIC", "SIOLOGIC")
DATA_PORTS = ("DI", "M")

# output ports launched by a clock pin of their own cell
LAUNCHING = {"TRELLIS_FF": "CLK", "IDDRX1F": "SCLK", "ODDRX1F": "SCLK", "TRELLIS_DPR16X4": "WCK"}
COMBINATIONAL = ("LUT4", "CCU2C", "DCCA", "$_TBUF_", "DELAYG")
GLOBAL_BUFFERS = ("DCCA",)

# nextpnr gives every port of these hard blocks the timing class TMG_IGNORE
UNTIMED = ("EHXPLLL",)


class CheckError(Exception):
    pass


def base_name(net):
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


# simple reStructuredText tables: the border gives the columns, and a row whose first column is
# empty continues the row above
def simple_tables(lines):
    tables = []
    number = 0
    while number < len(lines):
        if re.match(r"^=+( +=+)+\s*$", lines[number]):
            border = lines[number]
            columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]
            rows = []
            number += 1
            borders = 1
            while number < len(lines) and borders < 3:
                line = lines[number]
                if line.rstrip() == border.rstrip():
                    borders += 1
                elif line.strip():
                    cells = []
                    for index, (start, end) in enumerate(columns):
                        stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
                        cells.append(line[start:stop].strip())
                    if cells[0] or not rows:
                        rows.append(cells)
                    else:
                        rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], cells)]
                number += 1
            if borders < 3:
                raise CheckError("table at line %d is not closed" % (number + 1))
            tables.append(rows)
        else:
            number += 1
    return tables


def section(lines, title):
    for number in range(len(lines) - 1):
        if lines[number].strip() == title and re.match(r"^[-=~^\"']{3,}\s*$", lines[number + 1]):
            level = lines[number + 1][0]
            end = number + 2
            while end < len(lines):
                if (end + 1 < len(lines) and lines[end].strip() and
                        re.match(r"^%s{3,}\s*$" % re.escape(level), lines[end + 1])):
                    break
                end += 1
            return lines[number + 2:end]
    raise CheckError("section '%s' not found" % title)


def read_plan(path):
    with open(path) as handle:
        lines = handle.read().splitlines()

    # clock names and aliases from the clock table, such as brg_clk (bridge_clk), with frequencies
    aliases = {}
    frequencies = {}
    for table in simple_tables(section(lines, "Clocks")):
        if not table or table[0][0] != "Clock":
            continue
        for row in table[1:]:
            names = re.findall(r"``([^`]+)``", row[0])
            for name in names:
                aliases[name] = names[0]
            match = re.match(r"([0-9.]+)\s*MHz", row[1]) if len(row) > 1 else None
            if names and match:
                frequencies[names[0]] = float(match.group(1))
    if not aliases:
        raise CheckError("clock table (Clock, Frequency) not found in section 'Clocks'")

    tables = [table for table in simple_tables(section(lines, "Clock-domain crossings"))
              if table and table[0][:4] == ["Signal", "From", "To", "Method"]]
    if len(tables) != 1:
        raise CheckError("expected one crossing table (Signal, From, To, Method), found %d" % len(tables))
    rows = []
    for cells in tables[0][1:]:
        if len(cells) != 4:
            raise CheckError("crossing row not understood: %r" % cells)
        signal, source, destination, method = cells
        names = re.findall(r"``([^`]+)``", method)
        modules = [name for name in names if name.startswith("fre_")]
        if not modules:
            raise CheckError("crossing row '%s': no synchronizing module in '%s'" % (signal, method))
        instances = []
        for group in re.findall(r"\(([^)]*)\)", method):
            instances += re.findall(r"``([^`]+)``", group)
        clocks = []
        for column in (source, destination):
            named = re.findall(r"``([^`]+)``", column)
            for name in named:
                if name not in aliases:
                    raise CheckError("crossing row '%s': clock %s is not in the clock table" % (signal, name))
            clocks.append([aliases[name] for name in named])
        rows.append({
            "signal": signal,
            "from": clocks[0],
            "to": clocks[1],
            "module": modules[0],
            "instances": instances,
            "both_ways": "both ways" in signal,
            "results": [],
        })
    if not rows:
        raise CheckError("crossing table has no rows")
    return rows, aliases, frequencies


def module_spans(path):
    spans = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                spans.append((number, match.group(1)))
    return spans


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            design = json.load(handle)
        tops = [name for name, module in design.get("modules", {}).items()
                if module.get("attributes", {}).get("top")]
        if len(tops) != 1:
            raise CheckError("%s: expected one top module, found %d" % (path, len(tops)))
        top = design["modules"][tops[0]]
        self.cells = top.get("cells", {})
        self.netnames = top.get("netnames", {})
        self.spans = {}

        # connectivity by bit
        self.drivers = {}
        self.users = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell.get("connections", {}).items():
                for index, bit in enumerate(bits):
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.users.setdefault(bit, []).append((name, port))
        self.pins = {}
        for name, port in top.get("ports", {}).items():
            if port.get("direction") in ("input", "inout"):
                for bit in port["bits"]:
                    if isinstance(bit, int):
                        self.pins[bit] = name
        self.names = {}
        for name, net in self.netnames.items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.names.setdefault(bit, []).append(name)

        # an instance takes the module of most cells named under it; cell names follow the nets
        # they drive, so a few fall under a neighbouring instance
        votes = {}
        for name, cell in self.cells.items():
            module = self.module_of(cell.get("attributes", {}).get("src", ""))
            if module:
                prefix = name.rsplit(".", 1)[0] if "." in name else ""
                count = votes.setdefault(prefix, {})
                count[module] = count.get(module, 0) + 1
        self.instance_module = {prefix: max(count, key=count.get) for prefix, count in votes.items()}
        self.instance_module[""] = tops[0]

        # synchronizer stages by the register net of their instance
        self.stage_of = {}
        for name, net in self.netnames.items():
            if name.endswith(".stage"):
                for bit in net["bits"]:
                    if isinstance(bit, int):
                        self.stage_of[bit] = name[:-len(".stage")]

        # flops that carry the stage attribute; a first stage takes its data from outside the
        # synchronizer, and a later stage belongs to the instance of the flop before it
        flops = {}
        for name, cell in self.cells.items():
            if cell.get("type") == "TRELLIS_FF" and cell.get("attributes", {}).get("fre_sync_stage"):
                flops[cell["connections"].get("Q", [None])[0]] = name
        self.stages = {}
        for output, name in flops.items():
            data = self.cells[name]["connections"].get("DI", [None])[0]
            self.stages[name] = {"first": data not in flops, "constant": not isinstance(data, int),
                                 "instance": None}
        for output, name in flops.items():
            chain = [name]
            while self.stage_of.get(self.cells[chain[-1]]["connections"]["Q"][0]) is None:
                data = self.cells[chain[-1]]["connections"].get("DI", [None])[0]
                if data not in flops or len(chain) > 8:
                    break
                chain.append(flops[data])
            instance = self.stage_of.get(self.cells[chain[-1]]["connections"]["Q"][0])
            if instance is None:
                raise CheckError("synchronizer flop %s belongs to no '<instance>.stage' register" % name)
            self.stages[name]["instance"] = instance
            self.instance_module[instance] = self.module_of(self.cells[name].get("attributes", {}).get("src", ""))
        if not self.stages:
            raise CheckError("%s: no flop carries the fre_sync_stage attribute" % path)

        # a small instance can lose the vote to its parent's net names, so an instance with both
        # pointer synchronizers is taken for an asynchronous fifo
        self.synchronizers = sorted({stage["instance"] for stage in self.stages.values()})
        for instance in self.synchronizers:
            parent, _, local = instance.rpartition(".")
            if local == "write_pointer_sync" and parent + ".read_pointer_sync" in self.synchronizers:
                self.instance_module[parent] = "fre_async_fifo"
        self.clocks = {}

    def parent(self, instance):
        parent = instance.rpartition(".")[0]
        return parent, self.instance_module.get(parent)

    # pin inputs reach the fabric through their I/O registers, which the interface budgets cover
    def is_input(self, endpoint):
        cell = self.cells.get(endpoint["cell"], {})
        return cell.get("type") in INPUT_REGISTERS or endpoint["driver"].endswith("$tr_io")

    def module_of(self, source):
        for part in source.split("|"):
            match = re.match(r"(.+?):(\d+)", part)
            if not match or LIBRARY.search(match.group(1)):
                continue
            path, line = match.group(1), int(match.group(2))
            if path not in self.spans:
                try:
                    self.spans[path] = module_spans(path)
                except OSError:
                    self.spans[path] = []
            found = None
            for start, module in self.spans[path]:
                if start <= line:
                    found = module
            if found:
                return found
        return None

    # clock nets by their top-level names, which the clock table gives
    def name_clocks(self, aliases):
        for name, net in self.netnames.items():
            if "." in name or name not in aliases:
                continue
            for bit in net["bits"]:
                if isinstance(bit, int):
                    if self.clocks.get(bit, aliases[name]) != aliases[name]:
                        raise CheckError("net %s carries two clocks, %s and %s" % (name, self.clocks[bit],
                                                                                   aliases[name]))
                    self.clocks[bit] = aliases[name]

    def net_name(self, bit):
        names = self.names.get(bit, ["bit %s" % bit])
        return min(names, key=lambda name: (name.count("$"), len(name)))

    def flop_clock(self, name):
        return self.clocks.get(self.cells[name]["connections"]["CLK"][0])

    def is_async_clear(self, name):
        cell = self.cells[name]
        return (cell.get("type") == "TRELLIS_FF" and cell.get("parameters", {}).get("SRMODE") == "ASYNC" and
                isinstance(cell["connections"].get("LSR", ["0"])[0], int))

    # what drives a bit through combinational cells: launching flops and rams with their clocks,
    # device pins, untimed hard-block pins and global buffers on the way
    def cone(self, start):
        found = {"flops": {}, "pins": set(), "hard": set(), "buffers": set(), "unknown": set(), "logic": 0}
        stack = [start]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if len(seen) > 100000:
                raise CheckError("fan-in of %s has more than 100,000 nets" % self.net_name(start))
            if bit not in self.drivers:
                if bit in self.pins:
                    found["pins"].add(self.pins[bit])
                else:
                    found["unknown"].add("undriven net %s" % self.net_name(bit))
                continue
            name, port, _ = self.drivers[bit]
            cell = self.cells[name]
            kind = cell.get("type")
            inputs = [port_name for port_name, direction in cell.get("port_directions", {}).items()
                      if direction == "input"]
            if kind in LAUNCHING:
                clock = self.clocks.get(cell["connections"][LAUNCHING[kind]][0])
                found["flops"][name] = clock
                if clock is None:
                    found["unknown"].add("clock of %s (net %s) is not in the clock table"
                                         % (name, self.net_name(cell["connections"][LAUNCHING[kind]][0])))
                if kind == "TRELLIS_DPR16X4":
                    stack += cell["connections"].get("RAD", [])
            elif kind == "DP16KD":
                clock_port = "CLKA" if port.startswith("DOA") else "CLKB"
                clock = self.clocks.get(cell["connections"][clock_port][0])
                found["flops"][name] = clock
                if clock is None:
                    found["unknown"].add("clock of %s is not in the clock table" % name)
            elif kind in COMBINATIONAL:
                found["logic"] += 1
                if kind in GLOBAL_BUFFERS:
                    found["buffers"].add(name)
                for port_name in inputs:
                    stack += cell["connections"].get(port_name, [])
            elif kind in UNTIMED:
                found["hard"].add("%s %s" % (name, port))
            else:
                found["unknown"].add("cell %s of type %s" % (name, kind))
        return found

    # reset synchronizers among the flops that drive a bit
    def reset_sources(self, bit):
        instances = set()
        if isinstance(bit, int):
            for name in self.cone(bit)["flops"]:
                stage = self.stages.get(name)
                if stage and self.instance_module.get(stage["instance"]) == "fre_reset_sync":
                    instances.add(stage["instance"])
        return instances

    # clocks that reach the asynchronous input of a reset synchronizer
    def reset_origin(self, instance):
        clocks = set()
        for name, stage in self.stages.items():
            if stage["instance"] == instance:
                line = self.cells[name]["connections"].get("LSR", ["0"])[0]
                if isinstance(line, int):
                    clocks |= set(self.cone(line)["flops"].values())
        return clocks


class Report:
    def __init__(self, path, aliases, frequencies):
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read %s: %s" % (path, error))
        for key, kind in (("fmax", dict), ("detailed_net_timings", list)):
            if not isinstance(report.get(key), kind) or not report[key]:
                raise CheckError("%s: section '%s' missing or empty (run nextpnr with --report and "
                                 "--detailed-timing-report)" % (path, key))
        self.path = path
        self.aliases = aliases

        # clock periods by the name of the clock table
        self.periods = {}
        for net, figures in report["fmax"].items():
            clock = self.clock(net)
            try:
                frequency = float(figures["constraint"])
                self.periods[clock] = 1000.0 / frequency
            except (KeyError, TypeError, ValueError, ZeroDivisionError):
                raise CheckError("%s: fmax entry of %s not understood: %r" % (path, net, figures))
            planned = frequencies.get(clock)
            if planned is None or abs(frequency - planned) > planned * 1e-4:
                raise CheckError("%s: clock %s is constrained to %.3f MHz, the clock table gives %s MHz"
                                 % (path, net, frequency, planned))

        # a sink reached from more than one clock is listed once for each, all under the launch
        # event of the net's first sink, so the launch of such a sink is not known from the report
        self.endpoints = []
        self.nets = set()
        count = {}
        for entry in report["detailed_net_timings"]:
            try:
                launch = self.event(entry["event"])
                self.nets.add(entry["net"])
                for sink in entry["endpoints"]:
                    minimum, maximum = (float(value) for value in sink["delay"])
                    endpoint = {"net": entry["net"], "driver": entry["driver"], "launch": launch,
                                "cell": sink["cell"], "port": sink["port"],
                                "capture": self.event(sink["event"]), "min": minimum, "max": maximum}
                    key = (endpoint["net"], endpoint["cell"], endpoint["port"], endpoint["capture"])
                    count[key] = count.get(key, 0) + 1
                    self.endpoints.append(endpoint)
            except (KeyError, TypeError, ValueError) as error:
                raise CheckError(("%s: net timing entry not understood (%s): %r" % (path, error, entry))[:300])
        self.sinks = {}
        for endpoint in self.endpoints:
            endpoint["listed"] = count[(endpoint["net"], endpoint["cell"], endpoint["port"], endpoint["capture"])]
            self.sinks.setdefault((endpoint["cell"], endpoint["port"]), []).append(endpoint)

    def clock(self, net):
        name = base_name(net)
        if name not in self.aliases:
            raise CheckError("%s: clock %s is not in the clock table" % (self.path, net))
        return self.aliases[name]

    def event(self, event):
        if event == "<async>":
            return None
        match = re.match(r"(posedge|negedge) (.+)$", event)
        if not match:
            raise CheckError("%s: clock event %r not understood" % (self.path, event))
        return self.clock(match.group(2))

    def data_rows(self, cell):
        return [endpoint for port in DATA_PORTS for endpoint in self.sinks.get((cell, port), [])]


def covers(row, netlist, instance):
    module = netlist.instance_module.get(instance)
    parent, parent_module = netlist.parent(instance)
    if row["module"] == module and (not row["instances"] or instance in row["instances"]):
        return True
    return row["module"] == parent_module and (not row["instances"] or parent in row["instances"])


def clock_text(clock):
    return clock if clock else "<async>"


# the asynchronous input of a reset synchronizer has no bound of its own: it must reach nothing but
# asynchronous clear pins of reset synchronizers and flops of its own single clock, and the first
# stage must take a constant
def check_reset(netlist, instance, flops):
    problems = []
    clock = netlist.flop_clock(flops[0])
    lines = {netlist.cells[name]["connections"].get("LSR", ["0"])[0] for name in flops}
    if len(lines) != 1 or not isinstance(next(iter(lines)), int):
        return clock, set(), "", ["flops do not share one asynchronous input"]
    line = lines.pop()
    if clock is None:
        problems.append("clock of %s is not in the clock table" % flops[0])
    if len(flops) < 2:
        problems.append("%d stage, not two" % len(flops))
    for name in flops:
        if not netlist.is_async_clear(name):
            problems.append("%s clears synchronously (SRMODE %s)"
                            % (name, netlist.cells[name].get("parameters", {}).get("SRMODE", "LSR_OVER_CE")))
        if netlist.flop_clock(name) != clock:
            problems.append("%s is clocked by %s, not %s" % (name, netlist.flop_clock(name), clock))
    firsts = [name for name in flops if netlist.stages[name]["first"]]
    if len(firsts) != 1 or not netlist.stages[firsts[0]]["constant"]:
        problems.append("first stage D is not a constant")

    cone = netlist.cone(line)
    problems += sorted(cone["unknown"])
    sources = set(cone["flops"].values())
    if cone["pins"]:
        sources.add(None)
    if cone["hard"] or (not cone["flops"] and not cone["pins"]):
        problems.append("asynchronous input comes from %s" % (", ".join(sorted(cone["hard"])) or "a constant"))
    for user, port in netlist.users.get(line, []):
        stage = netlist.stages.get(user)
        if (port == "LSR" and stage and netlist.is_async_clear(user) and
                netlist.instance_module.get(stage["instance"]) == "fre_reset_sync"):
            continue
        cell = netlist.cells[user]
        if cell.get("type") == "TRELLIS_FF" and len(sources) == 1 and netlist.flop_clock(user) in sources:
            continue
        problems.append("asynchronous input (net %s) also reaches %s.%s" % (netlist.net_name(line), user, port))
    users = netlist.users.get(line, [])
    clears = len([user for user, port in users if port == "LSR" and user in netlist.stages])
    note = "D constant, %s drives %d synchronizer clear pins" % (netlist.net_name(line), clears)
    if len(users) > clears:
        note += " and %d %s of %s flops" % (len(users) - clears, "pin" if len(users) - clears == 1 else "pins",
                                          clock_text(next(iter(sources), None)))
    if cone["buffers"]:
        note += ", through " + ", ".join(sorted(cone["buffers"]))
    return clock, sources, note, problems


# the first-stage inputs of a data synchronizer, each sorted by what drives it
def check_data(netlist, report, instance, firsts):
    bits = []
    for name in firsts:
        capture = netlist.flop_clock(name)
        data = netlist.cells[name]["connections"].get("DI", ["0"])[0]
        bit = {"cell": name, "capture": capture, "launch": None, "problems": [], "rule": None,
               "max": None, "min": None, "sources": [], "note": ""}
        bits.append(bit)
        if capture is None:
            bit["problems"].append("clock of %s is not in the clock table" % name)
        if not isinstance(data, int):
            bit["problems"].append("first stage %s takes the constant %s, nothing crosses" % (name, data))
            continue
        cone = netlist.cone(data)
        bit["problems"] += sorted(cone["unknown"])
        launches = set(cone["flops"].values())
        if cone["pins"]:
            launches.add(None)
        bit["sources"] = sorted(cone["flops"]) + sorted(cone["pins"]) + sorted(cone["hard"])
        rows = report.data_rows(name) if report else []

        if cone["hard"]:
            bit["rule"] = "hard pin"
            bit["launch"] = "untimed"
            if launches:
                bit["problems"].append("source mixes untimed %s with timed %s" % (
                    ", ".join(sorted(cone["hard"])), ", ".join((sorted(cone["flops"]) + sorted(cone["pins"]))[:3])))
            elif rows:
                bit["problems"].append("report times %s from %s though its source has no timing arc"
                                       % (name, clock_text(rows[0]["launch"])))
            bit["note"] = "from %s, no timing arc" % ", ".join(sorted(cone["hard"]))
            continue
        if not launches:
            bit["problems"].append("first stage %s has no source" % name)
            continue
        if len(launches) > 1:
            bit["problems"].append("source of %s comes from %d clocks (%s)"
                                   % (name, len(launches), ", ".join(sorted(map(clock_text, launches)))))
        bit["launch"] = sorted(launches, key=str)[0]
        bit["rule"] = ("global buffer" if cone["buffers"] else "pin" if bit["launch"] is None else
                       "own clock" if bit["launch"] == capture else "timed")
        if cone["buffers"]:
            bit["note"] = "through %s" % ", ".join(sorted(cone["buffers"]))

        # a source in the destination clock crosses only by an asynchronous clear that the
        # synchronizer itself does not share, from a reset synchronizer of the same clock whose
        # input comes from another clock
        bit["origin"] = {bit["launch"]}
        if bit["rule"] == "own clock":
            own = netlist.reset_sources(netlist.cells[name]["connections"].get("LSR", ["0"])[0])
            clears = set()
            for source in cone["flops"]:
                if netlist.is_async_clear(source):
                    clears |= netlist.reset_sources(netlist.cells[source]["connections"]["LSR"][0])
            clears -= own
            origin = set()
            for clear in sorted(clears):
                clock = netlist.flop_clock(next(flop for flop, stage in netlist.stages.items()
                                                if stage["instance"] == clear))
                if clock != capture:
                    bit["problems"].append("source of %s is cleared by %s, which releases on %s"
                                           % (name, clear, clock))
                origin |= netlist.reset_origin(clear) - {capture}
            if not origin:
                bit["problems"].append("source of %s is in its own clock and is cleared by no reset from "
                                       "another clock, nothing crosses" % name)
            bit["origin"] = origin
            bit["note"] = "%s cleared by %s" % (", ".join(sorted(cone["flops"])), ", ".join(sorted(clears)) or "-")

        if report is None:
            continue

        # the routed delay from the report, whose launch must agree with the netlist
        if not rows:
            bit["problems"].append("%s has no routed delay in the report" % name)
            continue
        if rows[0]["listed"] == 1 and rows[0]["launch"] != bit["launch"]:
            bit["problems"].append("report launches %s from %s, the netlist from %s"
                                   % (name, clock_text(rows[0]["launch"]), clock_text(bit["launch"])))
        elif rows[0]["listed"] != len(launches):
            bit["problems"].append("report lists %s from %d clocks, the netlist from %d"
                                   % (name, rows[0]["listed"], len(launches)))
        if any(row["capture"] != capture for row in rows):
            bit["problems"].append("report captures %s on %s, the netlist on %s"
                                   % (name, clock_text(rows[0]["capture"]), capture))
        bit["max"] = max(row["max"] for row in rows)
        bit["min"] = min(row["min"] for row in rows)

        # nextpnr lists a net only where it ends at a register, which a buffer input never does, and
        # its paths carry the global net at zero delay, so such a figure is refused without both nets
        for buffer in sorted(cone["buffers"]):
            connections = netlist.cells[buffer]["connections"]
            missing = [netlist.net_name(connections[port][0]) for port in ("CLKI", "CLKO")
                       if not set(netlist.names.get(connections[port][0], [])) & report.nets]
            if missing:
                bit["problems"].append("source of %s passes global buffer %s, and the report has no delay "
                                       "for net %s" % (name, buffer, " or ".join(missing)))

    return bits


def main():
    parser = argparse.ArgumentParser(description="check routed clock-domain crossings against the crossing table")
    parser.add_argument("report", nargs="?", help="nextpnr --report output, written with --detailed-timing-report")
    parser.add_argument("--static", action="store_true",
                        help="check the synchronizers of the netlist against the table only, without routed delays")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist that was placed and routed")
    parser.add_argument("--plan", required=True, help="clock and reset plan with the crossing table")
    parser.add_argument("--output", help="file for the crossing table with its routed delays")
    arguments = parser.parse_args()

    if not arguments.static and not arguments.report:
        print("crossings: no report given; --static compares the netlist with the table only", file=sys.stderr)
        return 1
    try:
        rows, aliases, frequencies = read_plan(arguments.plan)
        netlist = Netlist(arguments.netlist)
        netlist.name_clocks(aliases)
        report = None if arguments.static else Report(arguments.report, aliases, frequencies)
    except (OSError, ValueError, CheckError) as error:
        print("crossings: %s" % error, file=sys.stderr)
        return 1

    errors = []

    # every instance that the table names must exist, and every synchronizer must be in the table
    for row in rows:
        for instance in row["instances"]:
            if instance not in netlist.instance_module:
                errors.append("row '%s': instance %s not found in the netlist" % (row["signal"], instance))
    for instance in netlist.synchronizers:
        if not any(covers(row, netlist, instance) for row in rows):
            errors.append("synchronizer %s (%s) is in no row of the crossing table"
                          % (instance, netlist.instance_module.get(instance)))

    # each synchronizer by the rule that fits its input
    results = []
    try:
        for instance in netlist.synchronizers:
            flops = sorted(name for name, stage in netlist.stages.items() if stage["instance"] == instance)
            parent, parent_module = netlist.parent(instance)
            local = instance.rpartition(".")[2]
            result = {"instance": instance, "bits": 0, "delay": None, "skew": None, "bound": None,
                      "problems": [], "note": ""}
            results.append(result)

            if netlist.instance_module.get(instance) == "fre_reset_sync":
                capture, sources, note, problems = check_reset(netlist, instance, flops)
                result.update(rule="reset", capture=capture, bits=len(flops), problems=problems, note=note)
                foreign = sorted(map(clock_text, sources - {capture}))
                result["launch"] = ", ".join(foreign) or clock_text(capture)
                result["sources"] = sources
                direction = None
            else:
                bits = check_data(netlist, report, instance, [name for name in flops if netlist.stages[name]["first"]])
                result["bits"] = len(bits)
                if not bits:
                    raise CheckError("synchronizer %s has no first stage" % instance)
                for bit in bits:
                    result["problems"] += bit["problems"]
                rules = {bit["rule"] for bit in bits}
                launches = {bit["launch"] for bit in bits}
                captures = {bit["capture"] for bit in bits}
                if len(rules) != 1 or len(launches) != 1 or len(captures) != 1:
                    result["problems"].append("bits differ in rule or clocks (%s)" % ", ".join(sorted(map(str, rules))))
                result["rule"] = sorted(map(str, rules))[0]
                launch = bits[0]["launch"]
                capture = result["capture"] = bits[0]["capture"]
                origin = frozenset(bits[0].get("origin", {launch}))
                result["launch"] = ", ".join(sorted(map(clock_text, origin))) if len(launches) == 1 else "mixed"
                result["note"] = "; ".join(sorted({bit["note"] for bit in bits if bit["note"]}))
                if report is not None and bits[0]["rule"] in ("timed", "pin", "own clock", "global buffer"):
                    delays = [bit["max"] for bit in bits if bit["max"] is not None]
                    if delays:
                        result["delay"] = max(delays)
                        if len(delays) > 1:
                            result["skew"] = result["delay"] - min(bit["min"] for bit in bits if bit["min"] is not None)
                    clocks = [clock for clock in (launch, capture) if clock and clock != "untimed"]
                    missing = [clock for clock in clocks if clock not in report.periods]
                    if missing:
                        result["problems"].append("clock %s has no constraint in the report" % missing[0])
                    elif delays:
                        result["bound"] = min(report.periods[clock] for clock in clocks)
                        if result["delay"] >= result["bound"]:
                            result["problems"].append("%s -> %s routed delay %.2f ns not below %.2f ns" % (
                                clock_text(launch), capture, result["delay"], result["bound"]))
                        if result["skew"] is not None and result["skew"] >= result["bound"]:
                            result["problems"].append("skew %.2f ns across %d bits not below %.2f ns" % (
                                result["skew"], len(delays), result["bound"]))

                # the data direction of a fifo is that of its write pointer
                direction = (origin, capture)
                if parent_module == "fre_async_fifo":
                    if local == "read_pointer_sync":
                        direction = (frozenset({capture}), launch)
                    elif local != "write_pointer_sync":
                        result["problems"].append("fifo synchronizer is neither the read nor the write pointer")

            # the row that lists the synchronizer with its clocks
            matched = None
            for row in rows:
                if not covers(row, netlist, instance):
                    continue
                if direction is None:
                    source_ok = set(row["from"]) <= result["sources"]
                    destination_ok = not row["to"] or capture in row["to"]
                    unlisted = result["sources"] - set(row["from"]) - {capture}
                    if source_ok and destination_ok and unlisted:
                        result["problems"].append("asynchronous input also comes from %s, which the row does not list"
                                                  % ", ".join(sorted(map(clock_text, unlisted))))
                else:
                    source_ok = not row["from"] or direction[0] <= set(row["from"])
                    destination_ok = not row["to"] or direction[1] in row["to"]
                    if row["both_ways"]:
                        reverse = ((not row["from"] or direction[1] in row["from"]) and
                                   (not row["to"] or direction[0] <= set(row["to"])))
                        source_ok, destination_ok = (source_ok and destination_ok) or reverse, True
                if source_ok and destination_ok:
                    matched = row
                    break
            if matched is None:
                result["problems"].append("crossing %s -> %s is in no row with these clocks"
                                          % (result["launch"], capture))
            else:
                matched["results"].append(result)
            result["signal"] = matched["signal"] if matched else "-"
            errors += ["%s: %s" % (instance, problem) for problem in result["problems"]]
    except CheckError as error:
        print("crossings: %s" % error, file=sys.stderr)
        return 1

    # every crossing of the report must end at a synchronizer input
    inputs = 0
    if report is not None:
        reported = set()
        launches = {}
        for endpoint in report.endpoints:
            key = (endpoint["cell"], endpoint["port"])
            if key in reported:
                continue
            if endpoint["listed"] == 1:
                sources = {endpoint["launch"]}
            else:
                if endpoint["net"] not in launches:
                    cell = netlist.cells.get(endpoint["cell"])
                    port = "DI" if endpoint["port"] == "M" else endpoint["port"]
                    if cell is None or not isinstance(cell["connections"].get(port, ["0"])[0], int):
                        errors.append("sink %s.%s is listed from %d clocks, and the netlist cannot name them"
                                      % (endpoint["cell"], endpoint["port"], endpoint["listed"]))
                        reported.add(key)
                        continue
                    cone = netlist.cone(cell["connections"][port][0])
                    launches[endpoint["net"]] = set(cone["flops"].values()) | ({None} if cone["pins"] else set())
                sources = launches[endpoint["net"]]
            foreign = sources - {endpoint["capture"]}
            if not foreign or endpoint["capture"] is None:
                continue
            stage = netlist.stages.get(endpoint["cell"])
            module = netlist.instance_module.get(stage["instance"]) if stage else None
            if stage and module == "fre_reset_sync" and endpoint["port"] == "LSR":
                continue
            if stage and module != "fre_reset_sync" and stage["first"] and endpoint["port"] in DATA_PORTS:
                continue
            if foreign == {None} and netlist.is_input(endpoint):
                inputs += 1
                continue
            reported.add(key)
            errors.append("unlisted crossing %s -> %s into %s.%s (net %s, %.2f ns): not a synchronizer input"
                          % ("/".join(sorted(map(clock_text, foreign))), endpoint["capture"], endpoint["cell"],
                             endpoint["port"], endpoint["net"], endpoint["max"]))

    # every row ends in a pass with its figure or in a named failure
    summary = []
    for row in rows:
        if not row["results"]:
            errors.append("row '%s' (%s) matches no synchronizer of the netlist" % (row["signal"], row["module"]))
            summary.append((row["signal"], "-", "fail: no synchronizer"))
            continue
        failed = [result for result in row["results"] if result["problems"]]
        rules = ", ".join(sorted({result["rule"] for result in row["results"]}))
        if failed:
            summary.append((row["signal"], rules, "fail: %s" % failed[0]["problems"][0]))
            continue
        margins = [(result["bound"] - result["delay"], result) for result in row["results"]
                   if result["bound"] is not None]
        if margins:
            margin, worst = min(margins, key=lambda item: item[0])
            figure = "%.2f ns below %.2f ns" % (worst["delay"], worst["bound"])
            skews = [result["skew"] for result in row["results"] if result["skew"] is not None]
            if skews:
                figure += ", skew %.2f ns" % max(skews)
        elif report is None and not {result["rule"] for result in row["results"]} <= {"reset", "hard pin"}:
            figure = "netlist only"
        else:
            figure = "; ".join(sorted({result["note"] for result in row["results"]}))
        summary.append((row["signal"], rules, "pass, %s" % figure))

    text = ["%-28s %-44s %-13s %-10s %-10s %4s %8s %8s %8s  %s" % (
        "signal", "instance", "rule", "from", "to", "bits", "delay", "skew", "bound", "status")]
    for result in sorted(results, key=lambda result: (result["signal"], result["instance"])):
        text.append("%-28s %-44s %-13s %-10s %-10s %4d %8s %8s %8s  %s" % (
            result["signal"][:28], result["instance"][:44], result["rule"], str(result["launch"])[:10],
            str(result["capture"])[:10], result["bits"],
            "%.2f" % result["delay"] if result["delay"] is not None else "-",
            "%.2f" % result["skew"] if result["skew"] is not None else "-",
            "%.2f" % result["bound"] if result["bound"] is not None else "-",
            ("fail" if result["problems"] else "pass") + (", " + result["note"] if result["note"] else "")))
    text.append("")
    text.append("%-28s %-24s %s" % ("row", "rule", "result"))
    for signal, rules, outcome in summary:
        text.append("%-28s %-24s %s" % (signal[:28], rules, outcome))
    text.append("")
    text.append("%d synchronizers in %d rows, %d pin input paths left to the interface budgets, %d problems"
                % (len(results), len(rows), inputs, len(errors)))
    if arguments.output:
        with open(arguments.output, "w") as handle:
            handle.write("\n".join(text + ["crossings: %s" % error for error in errors]) + "\n")
    print("\n".join(text))
    for error in errors:
        print("crossings: %s" % error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
