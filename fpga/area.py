#!/usr/bin/env python3
"""Unit sizes from a hierarchical synthesis against the budgets of the Engine Specification."""
import argparse
import collections
import json
import re
import sys

# unit name as in the budget table, and the instance paths below fre_top that it owns
UNITS = [
    ("scheduler", ["core.front.sched"]),
    ("lanes and front end", ["core.front"]),
    ("descriptor cache", ["core.lookup.desc_cache"]),
    ("translation cache", ["core.lookup.xlat_cache"]),
    ("tracker", ["core.lookup.tracker"]),
    ("lookup ports and generators", ["core.lookup.ports"]),
    ("refill unit", ["core.lookup.refill"]),
    ("lookup core glue", ["core.lookup"]),
    ("DMA and SDRAM controller", ["core.dma", "core.sdram"]),
    ("bridge, host port and registers", ["core.phy", "core.host", "core.regs", "core.register_clock"]),
    ("trace", ["core.trace"]),
    ("top level", [""]),
]

# a distributed RAM block takes three slices, six LUT sites; a carry cell takes two
WEIGHTS = {"LUT4": 1, "CCU2C": 2, "TRELLIS_DPR16X4": 6}


def fail(message):
    print("area: " + message, file=sys.stderr)
    sys.exit(1)


def read_budgets(path):
    text = open(path, encoding="utf-8").read()
    match = re.search(r"\nLogic Budget\n=+\n(.*?)\n[^\n]+\n=+\n", text, re.S)
    if not match:
        fail("no Logic Budget section in " + path)

    # list-table rows of three cells: unit, contents, budget
    budgets = {}
    for row in re.split(r"\n   \* - ", match.group(1))[1:]:
        row = row.split("\n\n")[0]
        cells = [cell.strip() for cell in re.split(r"\n     - ", row)]
        if len(cells) != 3:
            fail("budget row with %d cells: %s" % (len(cells), cells[0]))
        if cells[0] == "Unit":
            continue
        if not re.fullmatch(r"[0-9,]+", cells[2]):
            fail("budget of '%s' is not a number: %s" % (cells[0], cells[2]))
        budgets[cells[0]] = int(cells[2].replace(",", ""))
    for unit, _ in UNITS:
        if unit not in budgets:
            fail("budget table has no row for '%s'" % unit)
    if len(budgets) != len(UNITS):
        fail("budget table rows without a unit here: %s" % sorted(set(budgets) - {unit for unit, _ in UNITS}))
    return budgets


def unit_of(path):
    # the longest matching prefix wins, so a unit inside another is taken out of it
    best, best_length = None, -1
    for unit, prefixes in UNITS:
        for prefix in prefixes:
            if prefix == "" or path == prefix or path.startswith(prefix + ".") or path.startswith(prefix + "["):
                if len(prefix) > best_length:
                    best, best_length = unit, len(prefix)
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stat", help="yosys 'stat -json' output of a synthesis with hierarchy kept")
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("--out", help="write the table here as well")
    args = parser.parse_args()

    budgets = read_budgets(args.spec)
    try:
        modules = json.load(open(args.stat, encoding="utf-8"))["modules"]
    except (OSError, ValueError, KeyError) as error:
        fail("cannot read %s: %s" % (args.stat, error))

    totals = collections.defaultdict(collections.Counter)
    seen = 0
    for name, module in modules.items():
        name = name.lstrip("\\")
        if "$" not in name:
            if name == "fre_top":
                path = ""
            else:
                continue
        else:
            path = name.split("$", 1)[1]
            if path != "fre_top" and not path.startswith("fre_top."):
                fail("unexpected instance path " + path)
            path = path[len("fre_top."):] if path != "fre_top" else ""
        cells = module.get("num_cells_by_type")
        if cells is None:
            fail("no cell counts for " + name)
        unknown = [cell for cell in cells if cell.startswith("$") and cell != "$_TBUF_"]
        if unknown:
            fail("unmapped cells %s in %s" % (", ".join(unknown), name))
        unit = unit_of(path)
        totals[unit]["lut"] += sum(WEIGHTS.get(cell, 0) * count for cell, count in cells.items())
        totals[unit]["ff"] += cells.get("TRELLIS_FF", 0)
        totals[unit]["ebr"] += cells.get("DP16KD", 0)
        totals[unit]["mult"] += cells.get("MULT18X18D", 0)
        seen += 1
    if seen < 10:
        fail("only %d modules with instance paths; was the hierarchy kept?" % seen)

    lines = ["| unit | LUT4 | budget | share | FF | EBR | within |", "|---|---|---|---|---|---|---|"]
    over = []
    total = collections.Counter()
    for unit, _ in UNITS:
        size = totals[unit]
        within = size["lut"] <= budgets[unit] and size["mult"] == 0
        if not within:
            over.append(unit)
        lines.append("| %s | %s | %s | %d %% | %s | %d | %s |" % (
            unit, format(size["lut"], ","), format(budgets[unit], ","), round(100.0 * size["lut"] / budgets[unit]),
            format(size["ff"], ","), size["ebr"], "yes" if within else "no"))
        total.update(size)
    budget_total = sum(budgets[unit] for unit, _ in UNITS)
    lines.append("| total | %s | %s | %d %% | %s | %d | %s |" % (
        format(total["lut"], ","), format(budget_total, ","), round(100.0 * total["lut"] / budget_total),
        format(total["ff"], ","), total["ebr"], "yes" if total["lut"] <= budget_total else "no"))
    if total["mult"]:
        lines.append("multipliers: %d (none allowed)" % total["mult"])
    table = "\n".join(lines)
    print(table)
    if args.out:
        open(args.out, "w", encoding="utf-8").write(table + "\n")
    if over:
        print("over budget: " + ", ".join(over), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
