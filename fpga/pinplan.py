#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DEFAULT_DATABASE = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA756"
IO_TYPE = "LVCMOS33"
STANDARD_VOLTAGE = {
    "LVCMOS33": 3.3, "LVCMOS33D": 3.3, "LVTTL33": 3.3, "LVCMOS25": 2.5, "LVCMOS25D": 2.5,
    "LVCMOS18": 1.8, "LVCMOS18D": 1.8, "LVCMOS15": 1.5, "LVCMOS12": 1.2, "SSTL135_I": 1.35,
    "SSTL135_II": 1.35, "SSTL15_I": 1.5, "SSTL15_II": 1.5, "SSTL18_I": 1.8, "SSTL18_II": 1.8,
    "HSUL12": 1.2, "LVDS": 2.5, "LVDS25": 2.5,
}

CLOCKS = [
    ("clk_osc", "PORT", 25.0, "board oscillator"),
    ("bridge_clk", "PORT", 100.0, "bridge chip clock"),
    ("clk", "NET", 50.0, "engine, PLL A CLKOP"),
    ("sdr_clk", "NET", 142.857, "SDRAM controller, PLL B CLKOP"),
    ("sdr_clk_shifted", "NET", 142.857, "forwarded SDRAM clock, PLL B CLKOS"),
]

INTERFACE_BANKS = {"sdram": (6, 7), "bridge": (2, 3), "board": None}


def bus(name, width):
    return ["%s[%d]" % (name, index) for index in range(width)]


def signal_list():
    sdram_data = []
    for byte in range(4):
        sdram_data.append(bus("sdram_dq", 32)[8 * byte:8 * byte + 8] + ["sdram_dqm[%d]" % byte])
    sdram_command = (["sdram_clk", "sdram_cke", "sdram_cs_n", "sdram_ras_n", "sdram_cas_n",
                      "sdram_we_n"] + bus("sdram_ba", 2) + bus("sdram_a", 13))
    bridge_data = bus("bridge_data", 32) + bus("bridge_be", 4)
    bridge_control = ["bridge_rxf_n", "bridge_txe_n", "bridge_rd_n", "bridge_wr_n",
                      "bridge_oe_n", "bridge_wakeup_n", "bridge_reset_n"]
    board = ["reset_button_n"] + bus("led", 4)
    return sdram_data, sdram_command, bridge_data, bridge_control, board


def interface_of(port):
    if port.startswith("sdram_"):
        return "sdram"
    if port.startswith("bridge_"):
        return "bridge"
    return "board"


def load_package(database):
    with open(database) as handle:
        data = json.load(handle)
    if PACKAGE not in data.get("packages", {}):
        raise SystemExit("pinplan: package %s not in %s" % (PACKAGE, database))
    metadata = {}
    for entry in data["pio_metadata"]:
        metadata[(entry["row"], entry["col"], entry["pio"])] = entry
    pins = {}
    for ball, location in data["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        if key not in metadata:
            raise SystemExit("pinplan: ball %s has no PIO metadata" % ball)
        entry = metadata[key]
        pins[ball] = {
            "ball": ball, "bank": entry["bank"], "row": key[0], "col": key[1], "pio": key[2],
            "group": entry.get("dqs", ""), "function": entry.get("function", ""),
        }
    return pins


def edge_order(pin):
    return (pin["bank"], pin["row"], pin["col"], pin["pio"])


def is_pll_pad(pin):
    return re.fullmatch(r"[UL][LR]C_GPLL\d+T_IN", pin["function"]) is not None


def is_primary_clock_pad(pin):
    return re.fullmatch(r"PCLKT\d+_\d+", pin["function"]) is not None


def is_strobe(pin):
    return re.fullmatch(r"[LR]DQSN?\d+", pin["group"]) is not None


def is_reserved(pin):
    # keep pll pads, reference inputs and complementary pads free for later use
    return ("GPLL" in pin["function"] or pin["function"].startswith("VREF")
            or re.fullmatch(r"PCLKC\d+_\d+", pin["function"]) is not None)


def bank_pins(pins, bank):
    return sorted((pin for pin in pins.values() if pin["bank"] == bank), key=edge_order)


def group_pins(pins, group):
    return sorted((pin for pin in pins.values() if pin["group"] == group), key=edge_order)


def take(candidates, count, used, what):
    chosen = [pin for pin in candidates if pin["ball"] not in used][:count]
    if len(chosen) < count:
        raise SystemExit("pinplan: not enough pins for %s" % what)
    for pin in chosen:
        used.add(pin["ball"])
    return chosen


def plan(pins):
    sdram_data, sdram_command, bridge_data, bridge_control, board = signal_list()
    assignment = {}
    used = set()

    # clock inputs
    oscillator = [pin for pin in bank_pins(pins, 7) if is_pll_pad(pin)]
    bridge_clock = [pin for pin in bank_pins(pins, 3) if is_primary_clock_pad(pin)]
    if not oscillator or not bridge_clock:
        raise SystemExit("pinplan: clock pads not found in the database")
    assignment["clk_osc"] = oscillator[0]
    assignment["bridge_clk"] = bridge_clock[0]
    used.update([oscillator[0]["ball"], bridge_clock[0]["ball"]])

    # sdram byte lanes, one strobe group each
    lanes = ["LDQ53", "LDQ65", "LDQ77", "LDQ89"]
    for byte, signals in enumerate(sdram_data):
        candidates = [pin for pin in group_pins(pins, lanes[byte])
                      if not is_reserved(pin) and not is_strobe(pin) and pin["bank"] == 6]
        for name, pin in zip(signals, take(candidates, len(signals), used, lanes[byte])):
            assignment[name] = pin

    # sdram clock, command and address
    candidates = [pin for group in ("LDQ41", "LDQ29") for pin in group_pins(pins, group)
                  if not is_reserved(pin) and not is_strobe(pin) and pin["bank"] == 7]
    candidates.sort(key=lambda pin: -pin["row"])
    for name, pin in zip(sdram_command, take(candidates, len(sdram_command), used, "sdram command")):
        assignment[name] = pin

    # bridge data, then control
    candidates = [pin for pin in bank_pins(pins, 3) if not is_reserved(pin)]
    for name, pin in zip(bridge_data + bridge_control,
                         take(candidates, len(bridge_data) + len(bridge_control), used, "bridge")):
        assignment[name] = pin

    # button and leds
    candidates = sorted((pin for pin in bank_pins(pins, 0) if not pin["function"]),
                        key=lambda pin: (pin["col"], pin["pio"]))
    for name, pin in zip(board, take(candidates, len(board), used, "board")):
        assignment[name] = pin
    return assignment


def port_order():
    sdram_data, sdram_command, bridge_data, bridge_control, board = signal_list()
    ordered = ["clk_osc"] + board + ["sdram_clk"]
    ordered += [name for name in sdram_command if name != "sdram_clk"]
    ordered += [name for lane in sdram_data for name in lane]
    ordered += ["bridge_clk"] + bridge_data + bridge_control
    return ordered


def write_lpf(path, assignment):
    lines = ["# generated by fpga/pinplan.py from the Trellis package database", ""]
    lines.append("# clocks")
    for name, kind, frequency, _ in CLOCKS:
        lines.append('FREQUENCY %s "%s" %s MHz;' % (kind, name, frequency))
    sections = [
        ("oscillator, button and leds", lambda name: interface_of(name) == "board"),
        ("sdram", lambda name: interface_of(name) == "sdram"),
        ("bridge", lambda name: interface_of(name) == "bridge"),
    ]
    for title, selected in sections:
        lines += ["", "# " + title]
        for name in port_order():
            if selected(name):
                lines.append('LOCATE COMP "%s" SITE "%s";' % (name, assignment[name]["ball"]))
                lines.append('IOBUF PORT "%s" IO_TYPE=%s;' % (name, IO_TYPE))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        out.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    out.append(rule)
    return out


def compress(names):
    buses = {}
    order = []
    for name in names:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base = match.group(1) if match else name
        if base not in buses:
            buses[base] = []
            order.append(base)
        if match:
            buses[base].append(int(match.group(2)))
    out = []
    for base in order:
        indices = buses[base]
        out.append("%s[%d:%d]" % (base, max(indices), min(indices)) if indices else base)
    return ", ".join(out)


def write_doc(path, pins, assignment):
    text = []
    title = "Pin and Bank Plan"
    text += [title, "=" * len(title), ""]
    text.append("This page is generated by ``fpga/pinplan.py`` from the Trellis package database "
                "(LFE5U-85F, %s), together with the pin constraints in ``fpga/fre_top.lpf``. "
                "Edit the script, never this page." % PACKAGE)
    text.append("")
    text.append("The SDRAM occupies the left edge (banks 6 and 7) and the bridge the right edge "
                "(bank 3). Each SDRAM byte lane (eight DQ and its DQM) sits in one DQS group of "
                "bank 6, and the clock, command and address pins fill two DQS groups of bank 7. "
                "The bridge data and byte enables take consecutive pads of bank 3 in edge order, "
                "followed by the bridge control pins. The reset button and the LEDs are placed in "
                "bank 0. Every pin uses %s, and every bank that is used runs at 3.3 V." % IO_TYPE)
    text.append("")
    text.append("The database names the dedicated PLL input pads ``<corner>_GPLL<n>T_IN`` (the "
                "corner names the PLL they feed) and the primary clock pads ``PCLKT<bank>_<n>``. "
                "The oscillator is placed on a dedicated PLL pad, so PLL A takes it without "
                "fabric routing and PLL B takes it through the clock network. The bridge clock is "
                "placed on a primary clock pad, which drives the global clock network directly "
                "and can also serve as the reference of any PLL through that network. Pads "
                "listed with a ``GPLL``, ``VREF`` or ``PCLKC`` function are kept free.")
    text.append("")

    heading = "Clock inputs"
    text += [heading, "-" * len(heading), ""]
    rows = []
    for name in ("clk_osc", "bridge_clk"):
        pin = assignment[name]
        rows.append((name, pin["ball"], pin["bank"], pin["function"]))
    text += table(("port", "ball", "bank", "database function"), rows)
    text.append("")

    heading = "Pins by interface"
    text += [heading, "-" * len(heading), ""]
    rows = []
    for name in port_order():
        pin = assignment[name]
        rows.append((name, pin["ball"], pin["bank"], pin["group"] or "-", pin["function"] or "-"))
    text += table(("port", "ball", "bank", "DQS group", "database function"), rows)
    text.append("")

    heading = "Pins by bank"
    text += [heading, "-" * len(heading), ""]
    rows = []
    for bank in sorted({pin["bank"] for pin in pins.values()}):
        names = [name for name in port_order() if assignment[name]["bank"] == bank]
        available = len(bank_pins(pins, bank))
        voltage = "3.3 V" if names else "free"
        rows.append((bank, available, len(names), voltage, compress(names) or "-"))
    text += table(("bank", "pads", "used", "VCCIO", "ports"), rows)
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")


def parse_lpf(path):
    locations, standards, frequencies, errors = {}, {}, {}, []
    with open(path) as handle:
        content = handle.read()
    for number, raw in enumerate(content.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;', line)
        if match:
            if match.group(1) in locations:
                errors.append("line %d: %s located twice" % (number, match.group(1)))
            locations[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF\s+PORT\s+"([^"]+)"\s+(.*);', line)
        if match:
            settings = dict(item.split("=", 1) for item in match.group(2).split() if "=" in item)
            if "IO_TYPE" not in settings:
                errors.append("line %d: IOBUF without IO_TYPE" % number)
            standards[match.group(1)] = settings.get("IO_TYPE", "")
            continue
        match = re.fullmatch(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;', line)
        if match:
            frequencies[match.group(2)] = float(match.group(3))
            continue
        errors.append("line %d: not understood: %s" % (number, raw.strip()))
    return locations, standards, frequencies, errors


def check(path, pins):
    locations, standards, frequencies, errors = parse_lpf(path)
    expected = port_order()

    for name in expected:
        if name not in locations:
            errors.append("%s: no LOCATE" % name)
        if name not in standards:
            errors.append("%s: no IOBUF" % name)
    for name in sorted(set(locations) | set(standards)):
        if name not in expected:
            errors.append("%s: not a port of fre_top" % name)

    sites = {}
    bank_voltage = {}
    for name, site in sorted(locations.items()):
        if site not in pins:
            errors.append("%s: site %s is not a ball of %s" % (name, site, PACKAGE))
            continue
        if site in sites:
            errors.append("%s: site %s already used by %s" % (name, site, sites[site]))
        sites[site] = name
        bank = pins[site]["bank"]
        allowed = INTERFACE_BANKS.get(interface_of(name))
        if allowed and bank not in allowed:
            errors.append("%s: %s interface pin in bank %d, allowed banks %s"
                          % (name, interface_of(name), bank, "/".join(map(str, allowed))))
        if interface_of(name) == "board" and bank in (2, 3, 6, 7, 8) and name != "clk_osc":
            errors.append("%s: board pin in bank %d" % (name, bank))
        standard = standards.get(name)
        if standard is not None:
            voltage = STANDARD_VOLTAGE.get(standard)
            if voltage is None:
                errors.append("%s: unknown I/O standard %s" % (name, standard))
            else:
                bank_voltage.setdefault(bank, set()).add(voltage)
            if standard != IO_TYPE:
                errors.append("%s: I/O standard %s, expected %s" % (name, standard, IO_TYPE))
    for bank, voltages in sorted(bank_voltage.items()):
        if voltages != {3.3}:
            errors.append("bank %d: VCCIO mix %s, every used bank must be 3.3 V"
                          % (bank, sorted(voltages)))

    if "clk_osc" in locations and locations["clk_osc"] in pins:
        if not is_pll_pad(pins[locations["clk_osc"]]):
            errors.append("clk_osc: site %s is not a dedicated PLL input" % locations["clk_osc"])
    if "bridge_clk" in locations and locations["bridge_clk"] in pins:
        if not is_primary_clock_pad(pins[locations["bridge_clk"]]):
            errors.append("bridge_clk: site %s is not a primary clock input" % locations["bridge_clk"])
    for name, _, frequency, _ in CLOCKS:
        if name not in frequencies:
            errors.append("%s: no FREQUENCY constraint" % name)
        elif abs(frequencies[name] - frequency) > 0.01:
            errors.append("%s: FREQUENCY %s MHz, expected %s MHz" % (name, frequencies[name], frequency))
    return errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", default=os.environ.get("TRELLIS_IODB", DEFAULT_DATABASE))
    parser.add_argument("--lpf", default="fpga/fre_top.lpf")
    parser.add_argument("--doc", default="doc/pin_plan.rst")
    parser.add_argument("--check", metavar="LPF", help="check an existing constraint file only")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.database):
        print("pinplan: database %s not found" % arguments.database, file=sys.stderr)
        return 2
    pins = load_package(arguments.database)

    if arguments.check:
        if not os.path.exists(arguments.check):
            print("pinplan: %s not found" % arguments.check, file=sys.stderr)
            return 2
        errors = check(arguments.check, pins)
        for error in errors:
            print("pinplan: %s: %s" % (arguments.check, error), file=sys.stderr)
        if errors:
            print("pinplan: FAIL, %d problem(s)" % len(errors), file=sys.stderr)
            return 1
        print("pinplan: %s passes (%d ports)" % (arguments.check, len(port_order())))
        return 0

    assignment = plan(pins)
    write_lpf(arguments.lpf, assignment)
    write_doc(arguments.doc, pins, assignment)
    errors = check(arguments.lpf, pins)
    for error in errors:
        print("pinplan: %s" % error, file=sys.stderr)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
