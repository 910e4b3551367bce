#!/usr/bin/env python3
import argparse
import json
import re
import sys

LIBRARY = re.compile(r"^/|share/yosys")
INPUT_REGISTERS = ("IDDRX1F", "IOLOGIC", "SIOLOGIC")


class CheckError(Exception):
    pass


def base_name(net):
    net = re.sub(r"^\$glbnet\$", "", net)
    return re.sub(r"\$TRELLIS_IO_IN$", "", net)


def event_clock(event):
    if event == "<async>":
        return None
    match = re.match(r"(posedge|negedge) (.+)$", event)
    if not match:
        raise CheckError("clock event %r not understood" % event)
    return base_name(match.group(2))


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

    # clock aliases from the clock table, such as brg_clk (bridge_clk)
    aliases = {}
    for table in simple_tables(section(lines, "Clocks")):
        if not table or table[0][0] != "Clock":
            continue
        for row in table[1:]:
            names = re.findall(r"``([^`]+)``", row[0])
            for name in names:
                aliases[name] = names[0]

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
        rows.append({
            "signal": signal,
            "from": [aliases.get(name, name) for name in re.findall(r"``([^`]+)``", source)],
            "to": [aliases.get(name, name) for name in re.findall(r"``([^`]+)``", destination)],
            "module": modules[0],
            "instances": instances,
            "both_ways": "both ways" in signal,
            "paths": [],
        })
    if not rows:
        raise CheckError("crossing table has no rows")
    return rows, aliases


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
        self.spans = {}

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
        for name, net in top.get("netnames", {}).items():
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


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise CheckError("cannot read %s: %s" % (path, error))
    for key, kind in (("fmax", dict), ("detailed_net_timings", list)):
        if not isinstance(report.get(key), kind) or not report[key]:
            raise CheckError("%s: section '%s' missing or empty (run nextpnr with --report and "
                             "--detailed-timing-report)" % (path, key))
    periods = {}
    for net, figures in report["fmax"].items():
        try:
            periods[base_name(net)] = 1000.0 / float(figures["constraint"])
        except (KeyError, TypeError, ValueError, ZeroDivisionError):
            raise CheckError("%s: fmax entry of %s not understood: %r" % (path, net, figures))

    endpoints = []
    for entry in report["detailed_net_timings"]:
        try:
            launch = event_clock(entry["event"])
            for sink in entry["endpoints"]:
                minimum, maximum = (float(value) for value in sink["delay"])
                endpoints.append({"net": entry["net"], "driver": entry["driver"], "launch": launch,
                                  "cell": sink["cell"], "port": sink["port"],
                                  "capture": event_clock(sink["event"]), "min": minimum, "max": maximum})
        except (KeyError, TypeError, ValueError) as error:
            raise CheckError("%s: net timing entry not understood (%s): %r" % (path, error, entry)[:300])
    return periods, endpoints


def covers(row, netlist, instance):
    module = netlist.instance_module.get(instance)
    parent, parent_module = netlist.parent(instance)
    if row["module"] == module and (not row["instances"] or instance in row["instances"]):
        return True
    return row["module"] == parent_module and (not row["instances"] or parent in row["instances"])


def main():
    parser = argparse.ArgumentParser(description="check routed clock-domain crossings against the crossing table")
    parser.add_argument("report", nargs="?", help="nextpnr --report output, written with --detailed-timing-report")
    parser.add_argument("--static", action="store_true",
                        help="compare the synchronizers of the netlist with the table only, without routed delays")
    parser.add_argument("--netlist", required=True, help="synthesized JSON netlist that was placed and routed")
    parser.add_argument("--plan", required=True, help="clock and reset plan with the crossing table")
    parser.add_argument("--output", help="file for the crossing table with its routed delays")
    arguments = parser.parse_args()

    if not arguments.static and not arguments.report:
        print("crossings: no report given; --static compares the netlist with the table only", file=sys.stderr)
        return 1
    try:
        rows, aliases = read_plan(arguments.plan)
        netlist = Netlist(arguments.netlist)
        if not arguments.static:
            periods, endpoints = read_report(arguments.report)
    except (OSError, ValueError, CheckError) as error:
        print("crossings: %s" % error, file=sys.stderr)
        return 1

    errors = []

    def clock(name):
        return aliases.get(name, name) if name else None

    # every instance that the table names must exist, and every synchronizer must be in the table
    for row in rows:
        for instance in row["instances"]:
            if instance not in netlist.instance_module:
                errors.append("row '%s': instance %s not found in the netlist" % (row["signal"], instance))
    for instance in netlist.synchronizers:
        if not any(covers(row, netlist, instance) for row in rows):
            errors.append("synchronizer %s (%s) is in no row of the crossing table"
                          % (instance, netlist.instance_module.get(instance)))
    if arguments.static:
        for error in errors:
            print("crossings: %s" % error, file=sys.stderr)
        print("crossings: %d synchronizers in the netlist, %d rows, %d problems"
              % (len(netlist.synchronizers), len(rows), len(errors)))
        return 1 if errors else 0

    # crossing endpoints, grouped by synchronizer instance; a reset may enter any stage of a
    # synchronizer, data only the first
    groups = {}
    inputs = 0
    for endpoint in endpoints:
        launch, capture = clock(endpoint["launch"]), clock(endpoint["capture"])
        if launch == capture or capture is None:
            continue
        stage = netlist.stages.get(endpoint["cell"])
        kind = "reset" if endpoint["port"] == "LSR" else "data"
        if stage is not None and (stage["first"] or kind == "reset"):
            groups.setdefault((stage["instance"], kind, launch, capture), []).append(endpoint)
            continue
        if launch is None and netlist.is_input(endpoint):
            inputs += 1
            continue
        errors.append("unlisted crossing %s -> %s into %s.%s (net %s, %.2f ns): not a synchronizer input"
                      % (launch or "<async>", capture, endpoint["cell"], endpoint["port"], endpoint["net"],
                         endpoint["max"]))

    # first-stage flops whose data comes from another flop must all show a crossing
    seen = {(endpoint["cell"]) for group in groups.values() for endpoint in group}
    for name, stage in sorted(netlist.stages.items()):
        if stage["first"] and not stage["constant"] and name not in seen:
            errors.append("synchronizer input %s (%s) has no routed crossing delay" % (name, stage["instance"]))

    results = []
    for (instance, kind, launch, capture), group in sorted(groups.items(), key=lambda item: tuple(map(str, item[0]))):
        parent, parent_module = netlist.parent(instance)
        local = instance.rpartition(".")[2]

        # the data direction of a fifo is that of its write pointer
        direction = (launch, capture)
        if parent_module == "fre_async_fifo":
            if local == "read_pointer_sync":
                direction = (capture, launch)
            elif local != "write_pointer_sync":
                errors.append("fifo synchronizer %s is neither the read nor the write pointer" % instance)

        matched = None
        for row in rows:
            if not covers(row, netlist, instance):
                continue
            source_ok = not row["from"] or direction[0] in row["from"]
            destination_ok = not row["to"] or direction[1] in row["to"]
            if row["both_ways"]:
                reverse = ((not row["from"] or direction[1] in row["from"]) and
                           (not row["to"] or direction[0] in row["to"]))
                source_ok, destination_ok = (source_ok and destination_ok) or reverse, True
            if source_ok and destination_ok:
                matched = row
                break

        worst = max(endpoint["max"] for endpoint in group)
        skew = worst - min(endpoint["min"] for endpoint in group)
        bound = None
        status = "ok"
        if kind == "data" and launch is not None:
            if launch not in periods or capture not in periods:
                errors.append("%s: clock %s has no constraint in the report" % (instance,
                              launch if launch not in periods else capture))
                status = "no bound"
            else:
                bound = min(periods[launch], periods[capture])
                if worst >= bound:
                    errors.append("%s: %s -> %s routed delay %.2f ns not below %.2f ns"
                                  % (instance, launch, capture, worst, bound))
                    status = "too slow"
                if len(group) > 1 and skew >= bound:
                    errors.append("%s: skew %.2f ns across %d bits not below %.2f ns"
                                  % (instance, skew, len(group), bound))
                    status = "skew"
        if matched is None:
            errors.append("unlisted crossing %s -> %s into %s (%s, %d bits)"
                          % (launch or "<async>", capture, instance, kind, len(group)))
            status = "unlisted"
        else:
            matched["paths"].append(instance)
        results.append((matched["signal"] if matched else "-", instance, kind, launch or "<async>", capture,
                        len(group), worst, skew if len(group) > 1 else None, bound, status))

    for row in rows:
        if not row["paths"]:
            errors.append("row '%s' (%s) has no routed crossing" % (row["signal"], row["module"]))

    text = ["%-28s %-44s %-5s %-10s %-10s %4s %8s %8s %8s  %s" % ("signal", "instance", "kind", "from", "to", "bits",
                                                                  "delay", "skew", "bound", "status")]
    for signal, instance, kind, launch, capture, bits, worst, skew, bound, status in results:
        text.append("%-28s %-44s %-5s %-10s %-10s %4d %8.2f %8s %8s  %s" % (
            signal[:28], instance[:44], kind, launch[:10], capture[:10], bits, worst,
            "%.2f" % skew if skew is not None else "-", "%.2f" % bound if bound is not None else "-", status))
    text.append("")
    text.append("%d crossings in %d rows, %d pin input paths left to the interface budgets, %d problems"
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
