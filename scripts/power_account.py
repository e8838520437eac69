"""Power of a final layout by class and clock-tree level, from the sign-off command's per-instance power."""

import argparse
import collections
import math
import os
import re
import sys

CLASSES = [
    "clock tree",
    "clock gates",
    "gated registers",
    "free-running registers",
    "SRAM macros",
    "combinational logic",
    "repair buffers",
    "ties",
    "spares",
    "diodes",
    "other",
]
COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


class AccountError(Exception):
    pass


def read_power(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell"] + COLUMNS:
            raise AccountError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise AccountError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            if not math.isclose(math.fsum(values[:3]), values[3], rel_tol=1e-6, abs_tol=1e-15):
                raise AccountError(f"{path}:{number}: {fields[0]} parts don't add up to its total")
            if fields[0] in rows:
                raise AccountError(f"{path}:{number}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise AccountError(f"{path}: no instances")
    return rows


def read_classes(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "class", "detail", "clock", "level", "gate", "hold"]:
            raise AccountError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if (len(fields) != 8 or fields[2] not in CLASSES or not (fields[5] == "-" or fields[5].isdigit())
                    or fields[7] not in ("-", "none", "0", "1", "2")):
                raise AccountError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
            name, cell, kind, detail, clock, level, gate, hold = fields
            rows[name] = dict(cell=cell, kind=kind, detail=detail, clock=clock,
                              level=None if level == "-" else int(level), gate=gate, hold=hold)
    return rows


# The file ends in the block that applies the settings, which is the only text that isn't a setting.
def read_activity(path):
    activity = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    tail = False
    for number, line in enumerate(lines, start=1):
        if tail or not line:
            continue
        match = ACTIVITY_LINE.match(line)
        if match:
            try:
                density, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise AccountError(f"{path}:{number}: unparsed activity '{line}'")
            activity[match.group(1).replace("\\", "")] = (density, duty)
        elif line.startswith("foreach ") and activity:
            tail = True
        else:
            raise AccountError(f"{path}:{number}: unparsed line '{line}'")
    if not tail:
        raise AccountError(f"{path}: no closing block that applies the activity, so the file is cut short")
    return activity


def pin(activity, instance, name):
    key = f"{instance}.{name}"
    if key not in activity:
        raise AccountError(f"no activity for {key}")
    return activity[key]


def mw(value):
    return f"{1e3 * value:.4f}"


class Sums:
    def __init__(self):
        self.count = 0
        self.parts = [[] for _ in COLUMNS]

    def add(self, values):
        self.count += 1
        for part, value in zip(self.parts, values):
            part.append(value)

    def totals(self):
        return [math.fsum(part) for part in self.parts]

    @property
    def total(self):
        return math.fsum(self.parts[3])


def table(out, title, header, rows):
    out.append("")
    out.append(title)
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        cells = [str(value).ljust(width) if i == 0 else str(value).rjust(width)
                 for i, (value, width) in enumerate(zip(row, widths))]
        out.append("  ".join(cells).rstrip())


def sums_row(label, sums, total):
    return [label, sums.count] + [mw(value) for value in sums.totals()] + [f"{100 * sums.total / total:.2f}"]


def unit_of(register):
    path = register.split("$")[0].split(".")[:-1]
    return re.sub(r"\[\d+\]", "[*]", ".".join(path)) or "(top)"


def group_of(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def account(power_file, classes_file, activity_file, out_dir):
    power = read_power(power_file)
    classes = read_classes(classes_file)
    activity = read_activity(activity_file)

    missing = sorted(set(power) - set(classes))
    extra = sorted(set(classes) - set(power))
    if missing or extra:
        raise AccountError(f"{len(missing)} instances without a class (such as {missing[:1]}), "
                           f"{len(extra)} classed but without power (such as {extra[:1]})")
    for name, (cell, _) in power.items():
        if classes[name]["cell"] != cell:
            raise AccountError(f"{name} is {cell} in the power table but {classes[name]['cell']} in the database")

    total = Sums()
    by_class = collections.defaultdict(Sums)
    for name, (_, values) in power.items():
        total.add(values)
        by_class[classes[name]["kind"]].add(values)
    out = [f"power      {power_file}", f"classes    {classes_file}", f"activity   {activity_file}"]

    # Classes
    header = ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"]
    rows = [sums_row(kind, by_class[kind], total.total) for kind in CLASSES]
    rows.append(sums_row("total", total, total.total))
    table(out, "Power by class", header, rows)
    class_sum = math.fsum(by_class[kind].total for kind in CLASSES)
    difference = class_sum - total.total
    out.append("")
    out.append(f"check: classes {1e3 * class_sum:.6f} mW, instances {1e3 * total.total:.6f} mW, "
               f"difference {1e3 * difference:.3e} mW")
    if abs(difference) > 1e-12 or sum(by_class[kind].count for kind in CLASSES) != total.count:
        raise AccountError("the classes don't add up to the total of the instances")

    # Details within classes
    details = collections.defaultdict(Sums)
    for name, (cell, values) in power.items():
        row = classes[name]
        if row["kind"] in ("repair buffers", "other", "spares"):
            details[(row["kind"], row["detail"])].add(values)
    rows = [sums_row(f"{kind}: {detail}", sums, total.total) for (kind, detail), sums in sorted(details.items())]
    table(out, "Repair buffers, spares and other by kind", header, rows)
    unmatched = sorted(name for name, row in classes.items() if row["detail"] == "unmatched")
    for name in unmatched:
        out.append(f"  unmatched: {name} ({classes[name]['cell']}, {mw(power[name][1][3])} mW)")

    # Clock tree by cell type and level
    tree_kinds = ("clock tree", "clock gates")
    by_cell = collections.defaultdict(Sums)
    by_level = collections.defaultdict(Sums)
    sinks_at = collections.Counter()
    cells_at = collections.defaultdict(collections.Counter)
    for name, (cell, values) in power.items():
        row = classes[name]
        if row["kind"] in tree_kinds:
            key = (row["clock"], row["level"])
            by_level[key].add(values)
            cells_at[key][cell.replace("sg13g2_", "")] += 1
            if row["kind"] == "clock tree":
                branch = "free-running" if row["gate"] == "-" else "behind a gate"
                by_cell[(row["clock"], cell, branch)].add(values)
        elif row["level"] is not None:
            sinks_at[(row["clock"], row["level"])] += 1
    rows = [sums_row(f"{clock} {cell} {branch}", sums, total.total) + [f"{1e6 * sums.total / sums.count:.2f}"]
            for (clock, cell, branch), sums in sorted(by_cell.items())]
    table(out, "Clock tree by cell type and branch (clock gates not included)", header + ["uW per cell"], rows)
    rows = []
    for key in sorted(set(by_level) | set(sinks_at)):
        sums = by_level.get(key, Sums())
        cells = " ".join(f"{cell}:{count}" for cell, count in sorted(cells_at[key].items()))
        rows.append([f"{key[0]} {key[1]}", sums.count] + [mw(value) for value in sums.totals()]
                    + [sinks_at[key], cells or "-"])
    table(out, "Clock tree and gates by level from the root (sinks: registers, spare flops and SRAM clock pins at that level)",
          ["level", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "sinks", "cell types"], rows)

    # Clock gates
    behind = collections.defaultdict(lambda: {"registers": Sums(), "tree": Sums()})
    for name, (cell, values) in power.items():
        row = classes[name]
        if row["gate"] == "-":
            continue
        if row["kind"] == "clock tree":
            behind[row["gate"]]["tree"].add(values)
        elif row["kind"] in ("gated registers", "spares"):
            behind[row["gate"]]["registers"].add(values)
    gate_rows = []
    groups = collections.defaultdict(list)
    for name in sorted(name for name, row in classes.items() if row["kind"] == "clock gates"):
        enable = pin(activity, name, "GATE")[1]
        share = pin(activity, name, "GCLK")[0] / pin(activity, name, "CLK")[0]
        registers = behind[name]["registers"]
        tree = behind[name]["tree"]
        gate_rows.append([name, classes[name]["level"], f"{enable:.6f}", f"{share:.6f}", registers.count,
                          mw(registers.total), tree.count, mw(tree.total), mw(power[name][1][3])])
        groups[group_of(name)].append((enable, share, registers, tree, power[name][1][3]))
    gate_header = ["gate", "level", "enable duty", "clocked share", "registers", "registers mW", "tree cells",
                   "tree mW", "gate mW"]
    with open(os.path.join(out_dir, "gates.tsv"), "w") as handle:
        for row in [gate_header] + gate_rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    rows = []
    for group, members in sorted(groups.items()):
        enables = [member[0] for member in members]
        shares = [member[1] for member in members]
        rows.append([group, len(members), f"{min(enables):.5f}-{max(enables):.5f}",
                     f"{sum(shares) / len(shares):.5f}", sum(member[2].count for member in members),
                     mw(math.fsum(member[2].total for member in members)),
                     mw(math.fsum(member[3].total for member in members)),
                     mw(math.fsum(member[4] for member in members))])
    table(out, "Clock gates by group (each gate in gates.tsv; clocked share is GCLK toggles over CLK toggles)",
          ["group", "gates", "enable duty", "mean clocked share", "registers", "registers mW", "tree mW",
           "gates mW"], rows)

    # Registers
    kinds = collections.defaultdict(Sums)
    units = collections.defaultdict(Sums)
    quiet_units = collections.defaultdict(Sums)
    bins = collections.defaultdict(Sums)
    held = collections.defaultdict(Sums)
    edges = [0.01, 0.05, 0.2, 0.5]
    for name, (cell, values) in power.items():
        row = classes[name]
        if row["kind"] not in ("gated registers", "free-running registers"):
            continue
        kinds[row["kind"]].add(values)
        if row["kind"] != "free-running registers":
            continue
        units[unit_of(name)].add(values)
        cycles = pin(activity, name, "CLK")[0] / 2
        rate = pin(activity, name, "Q")[0] / cycles
        bins[sum(rate >= edge for edge in edges)].add(values)
        held[(row["hold"] != "none", sum(rate >= edge for edge in edges))].add(values)
        if rate < edges[0]:
            quiet_units[unit_of(name)].add(values)
    rows = []
    for kind, sums in sorted(kinds.items()):
        rows.append([kind, sums.count, mw(sums.total), f"{1e6 * sums.total / sums.count:.3f}"])
    table(out, "Registers, mean power per flop", ["class", "flops", "total mW", "uW per flop"], rows)
    labels = ["under 1%", "1% to 5%", "5% to 20%", "20% to 50%", "50% and over"]
    rows = [[labels[index], bins[index].count, mw(bins[index].total)] for index in range(len(labels))]
    table(out, "Free-running registers by output toggles per clock cycle, an upper bound on what gating can save",
          ["Q toggles per cycle", "flops", "total mW"], rows)
    rows = []
    for index, label in enumerate(labels):
        row = [label]
        for hold in (True, False):
            row += [held[(hold, index)].count, mw(held[(hold, index)].total)]
        rows.append(row)
    table(out, "Free-running registers with and without a hold path (Q reaches D through at most two cells)",
          ["Q toggles per cycle", "hold flops", "hold mW", "other flops", "other mW"], rows)
    rows = [[unit, sums.count, mw(sums.total), quiet_units[unit].count, mw(quiet_units[unit].total)]
            for unit, sums in sorted(units.items(), key=lambda item: -item[1].total)]
    table(out, "Free-running registers by unit", ["unit", "flops", "total mW", "under 1% flops", "under 1% mW"], rows)

    # SRAM ports
    rows = []
    for name in sorted(name for name, row in classes.items() if row["kind"] == "SRAM macros"):
        values = power[name][1]
        ports = []
        for port in "AB":
            enable = pin(activity, name, f"{port}_MEN")[1]
            write = pin(activity, name, f"{port}_WEN")[1]
            read = pin(activity, name, f"{port}_REN")[1]
            ports += [f"{enable:.4f}", f"{write:.4f}", f"{read:.4f}"]
        rows.append([name, power[name][0].replace("RM_IHPSG13_", "")] + ports + [mw(value) for value in values])
    table(out, "SRAM macros (the power table gives one figure per macro; enable, write and read duties per port)",
          ["macro", "cell", "A_MEN", "A_WEN", "A_REN", "B_MEN", "B_WEN", "B_REN", "internal mW", "switching mW",
           "leakage mW", "total mW"], rows)

    out.append("")
    out.append(f"POWER-ACCOUNT PASS {total.count} instances, {1e3 * total.total:.4f} mW in {len(CLASSES)} classes")
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True)
    parser.add_argument("--classes", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        for path in (arguments.power, arguments.classes, arguments.activity):
            if not os.path.isfile(path):
                raise AccountError(f"missing input {path}")
        os.makedirs(arguments.out, exist_ok=True)
        text = account(arguments.power, arguments.classes, arguments.activity, arguments.out)
    except (AccountError, OSError) as error:
        print(f"POWER-ACCOUNT FAIL {error}")
        return 1
    with open(os.path.join(arguments.out, "account.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
