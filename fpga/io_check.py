#!/usr/bin/env python3
import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pinplan  # noqa: E402


def port_bits(ports):
    names = {}
    for name, port in ports.items():
        bits = port["bits"]
        offset = port.get("offset", 0)
        for index, bit in enumerate(bits):
            number = offset + (len(bits) - 1 - index if port.get("upto") else index)
            names[bit] = name if len(bits) == 1 else "%s[%d]" % (name, number)
    return names


def main():
    parser = argparse.ArgumentParser(description="check that every port of a packed or routed design sits "
                                                 "at its constrained pin with its I/O standard")
    parser.add_argument("design", help="JSON written by nextpnr --write")
    parser.add_argument("--lpf", required=True)
    parser.add_argument("--database", default=pinplan.DEFAULT_DATABASE)
    arguments = parser.parse_args()

    errors = []
    try:
        with open(arguments.design) as handle:
            design = json.load(handle)
        pins = pinplan.load_package(arguments.database)
    except (OSError, ValueError) as error:
        print("io_check: %s" % error, file=sys.stderr)
        return 1
    locations, standards, _, lpf_errors = pinplan.parse_lpf(arguments.lpf)
    errors += ["%s: %s" % (arguments.lpf, error) for error in lpf_errors]

    tops = [module for module in design.get("modules", {}).values() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        print("io_check: %s: expected one top module, found %d" % (arguments.design, len(tops)), file=sys.stderr)
        return 1
    names = port_bits(tops[0].get("ports", {}))
    if not names:
        errors.append("%s: the top module has no ports" % arguments.design)

    # one pad cell on every port bit
    pads = {}
    for cell_name, cell in tops[0].get("cells", {}).items():
        if cell.get("type") != "TRELLIS_IO":
            continue
        pad = cell.get("connections", {}).get("B", [None])[0]
        if pad not in names:
            errors.append("pad %s is not on a top-level port" % cell_name)
            continue
        if names[pad] in pads:
            errors.append("port %s has two pads" % names[pad])
        pads[names[pad]] = cell

    for bit, name in sorted(names.items(), key=lambda item: item[1]):
        cell = pads.get(name)
        if cell is None:
            errors.append("port %s has no pad" % name)
            continue
        attributes = cell.get("attributes", {})
        site = locations.get(name)
        standard = standards.get(name)
        if site is None or standard is None:
            errors.append("port %s has no LOCATE and IOBUF in %s" % (name, arguments.lpf))
            continue
        if attributes.get("LOC") != site:
            errors.append("port %s placed at %s, constrained to %s" % (name, attributes.get("LOC"), site))
        if attributes.get("IO_TYPE") != standard:
            errors.append("port %s has I/O standard %s, constrained to %s"
                          % (name, attributes.get("IO_TYPE"), standard))
        pin = pins.get(site)
        if pin is None:
            errors.append("port %s: site %s is not a ball of the package" % (name, site))
            continue
        bel = "X%d/Y%d/PIO%s" % (pin["col"], pin["row"], pin["pio"])
        if attributes.get("BEL") != bel:
            errors.append("port %s: pad cell at %s, ball %s is %s" % (name, attributes.get("BEL"), site, bel))

    for name in sorted(set(locations) - set(names.values())):
        errors.append("%s constrains %s, which is not a port of the design" % (arguments.lpf, name))

    for error in errors:
        print("io_check: %s" % error, file=sys.stderr)
    if errors:
        print("io_check: FAIL, %d problem(s)" % len(errors), file=sys.stderr)
        return 1
    used = sorted(set(standards[name] for name in names.values()))
    print("io_check: %d port bits, each on its constrained ball and bel with %s" % (len(names), ", ".join(used)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
