#!/usr/bin/env python3
# Power and cell breakdown of a level

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

# Rounding of the tables: power in mW to three places, area in um2 to two
POWER_TOLERANCE_MW = 0.0005
AREA_TOLERANCE_UM2 = 0.005

CELL_COLUMNS = ["instance", "master", "class", "unit", "vt", "area_um2", "drives_clock",
                "clock_internal_w", "clock_switching_w", "clock_leakage_w", "clock_toggles_per_s"]
POWER_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "macro_power_mw", "placed_cells", "cell_area_um2", "macro_area_um2", "workload_ns"]

# Rows of the class table, in order, with the classes of cells.tsv that each takes
CLASS_ROWS = [
    ("Clock tree buffers", ["clock_buffer"]),
    ("Clock tree inverters", ["clock_inverter"]),
    ("Clock gates", ["clock_gate"]),
    ("Register clock pins (estimate)", None),
    ("Registers, less their clock pins", ["register"]),
    ("Combinational logic", ["logic"]),
    ("Tie cells", ["tie"]),
    ("Scan output inverters", ["scan_inverter"]),
    ("Hold buffers", ["hold_buffer"]),
    ("Repair buffers", ["repair_buffer"]),
    ("Gates copied by timing repair", ["clone"]),
    ("Port buffers", ["port_buffer"]),
    ("Spare cells", ["spare"]),
    ("Taps", ["tap"]),
    ("Fill", ["fill"]),
    ("Memories, Liberty power", ["memory"]),
    ("Memories, stated power", None),
    ("Partitions, their own sign-off power", ["partition"]),
]
PHYSICAL = {"tap", "fill"}
MACROS = {"memory", "partition"}
VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT", "-": "none (macros)"}


def fail(message):
    raise SystemExit(f"breakdown: FAIL {message}")


def read_table(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in columns if column not in header]
    if missing:
        fail(f"{path} has no column {', '.join(missing)}")
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number} has {len(fields)} fields, the header {len(header)}")
        row = dict(zip(header, fields))
        if row["instance"] in rows:
            fail(f"{path} names {row['instance']} twice")
        rows[row["instance"]] = row
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: {row['instance']} has {column} {row[column]!r}")


def load_config(path, root):
    """The [power] and [[macro]] entries of a sign-off configuration and its includes."""
    if not path.is_file():
        fail(f"{path} is missing")
    settings = tomllib.loads(path.read_text())
    included = settings.get("include", [])
    macro_mw = dict(settings.get("power", {}).get("macro_mw", {}))
    macros = list(settings.get("macro", []))
    for name in [included] if isinstance(included, str) else included:
        more_mw, more_macros = load_config(root / name, root)
        macro_mw |= more_mw
        macros += more_macros
    return macro_mw, macros


def stated_power(config, project, build_root, masters):
    """mW that sign-off adds to each copy of a macro: power.macro_mw, else a block's own run."""
    macro_mw, macros = load_config(config, project)
    stated = {master: float(mw) for master, mw in macro_mw.items()}
    for macro in macros:
        name = macro.get("name")
        if name in stated or "report" not in macro or name not in masters:
            continue
        path = build_root / macro["report"]
        if not path.is_file():
            fail(f"{path}, the sign-off report of {name}, is missing")
        figures = json.loads(path.read_text()).get("figures", {})
        if "power_mw" not in figures:
            fail(f"{path} has no power_mw")
        stated[name] = figures["power_mw"]
    return stated


def read_activity(path):
    """{pin: (toggles per second, share of time high)} from sign-off's annotation script."""
    if not path.is_file():
        fail(f"{path}, the activity that sign-off computed power with, is missing")
    activity = {}
    for line in path.read_text().splitlines():
        found = re.match(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$', line)
        if found:
            pin = re.sub(r"\\(.)", r"\1", found[1])
            activity[pin] = (float(found[2]), float(found[3]))
    if not activity:
        fail(f"{path} holds no activity line")
    return activity


class Sum:
    def __init__(self):
        self.cells = 0
        self.area = 0.0
        self.internal = 0.0
        self.switching = 0.0
        self.leakage = 0.0

    def add(self, cells, area, internal, switching, leakage):
        self.cells += cells
        self.area += area
        self.internal += internal
        self.switching += switching
        self.leakage += leakage

    @property
    def total(self):
        return self.internal + self.switching + self.leakage


def table(header, rows, align):
    """A reStructuredText simple table; align holds l or r for each column."""
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [cell.ljust(width) if side == "l" else cell.rjust(width) for cell, width, side in zip(row, widths, align)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(text[0]), rule] + [line(row) for row in text[1:]] + [rule])


def mw(watts):
    return f"{watts * 1e3:.3f}"


def power_row(label, part, total_watts, cells=True, parts=True):
    share = 100 * part.total / total_watts if total_watts else 0.0
    return [label, part.cells if cells else "", f"{part.area:.2f}" if cells else "",
            *([mw(part.internal), mw(part.switching), mw(part.leakage)] if parts else ["", "", ""]),
            mw(part.total), f"{share:.1f}"]


def main():
    parser = argparse.ArgumentParser(description="power and cells of a level by class, unit and threshold voltage")
    parser.add_argument("--level", required=True)
    parser.add_argument("--cells", required=True, type=Path, help="cells.tsv of flow/report/breakdown.tcl")
    parser.add_argument("--signoff", required=True, type=Path, help="the level's sign-off folder")
    parser.add_argument("--config", required=True, type=Path, help="signoff/LEVEL.toml")
    parser.add_argument("--build-root", required=True, type=Path, help="the folder that holds the build folder")
    parser.add_argument("--output", required=True, type=Path)
    arguments = parser.parse_args()
    project = Path.cwd()
    print(f"breakdown: {arguments.level} from {arguments.cells} and {arguments.signoff}")

    # Read the inputs
    cells = read_table(arguments.cells, CELL_COLUMNS)
    power_file = arguments.signoff / "power" / "instances.tsv"
    power = read_table(power_file, POWER_COLUMNS)
    report_file = arguments.signoff / "report.json"
    if not report_file.is_file():
        fail(f"{report_file} is missing")
    report = json.loads(report_file.read_text())
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{report_file} has no figure {', '.join(missing)}")
    activity = read_activity(arguments.signoff / "activity" / "activity.tcl")
    items = report.get("checks", {}).get("power", {}).get("items", [])
    stated_run = [re.search(r"on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", "")) for item in items
                  if item.get("name") == "total"]
    if not stated_run or not stated_run[0]:
        fail(f"{report_file} does not say which run, mode and corner the power comes from")
    workload, mode, corner = stated_run[0].groups()

    # Every instance has a class and a power row, and both name the same cell
    unclassed = [name for name, row in cells.items() if row["class"] in ("", "-")]
    if unclassed:
        fail(f"{len(unclassed)} instances have no class, such as {', '.join(unclassed[:5])}")
    only_layout = sorted(set(cells) - set(power))
    only_power = sorted(set(power) - set(cells))
    if only_layout or only_power:
        sides = [f"{len(names)} {text} ({', '.join(names[:3])}{', ...' if len(names) > 3 else ''})"
                 for names, text in ((only_layout, "instances of the database have no power row"),
                                     (only_power, "power rows name no instance of the database")) if names]
        fail(" and ".join(sides))
    other = [name for name in cells if cells[name]["master"] != power[name]["cell"]]
    if other:
        fail(f"{len(other)} instances have another cell in the sign-off run, such as {other[0]}: "
             f"{cells[other[0]]['master']} against {power[other[0]]['cell']}")
    print(f"breakdown: {len(cells)} instances, each with a class and a power row")

    # Power the sign-off adds to macros
    masters = {row["master"] for row in cells.values() if row["class"] in MACROS}
    stated = stated_power(arguments.config, project, arguments.build_root, masters)
    added = {name: stated[row["master"]] / 1e3 for name, row in cells.items()
             if row["class"] in MACROS and row["master"] in stated}

    # Sums by class, unit and threshold voltage
    by_class = defaultdict(Sum)
    by_unit = defaultdict(Sum)
    register_units = defaultdict(Sum)
    clock_units = defaultdict(Sum)
    running_units = defaultdict(Sum)
    running = Sum()
    by_vt = defaultdict(Sum)
    estimate = Sum()
    spare_clock = Sum()
    stated_sum = Sum()
    signoff_clock = Sum()
    total = Sum()
    for name, row in cells.items():
        watts = [number(power[name], column, power_file) for column in ("internal_w", "switching_w", "leakage_w")]
        area = number(row, "area_um2", arguments.cells)
        kind = row["class"]
        by_class[kind].add(1, area, *watts)
        by_vt[row["vt"]].add(1, area, *watts)
        total.add(1, area, *watts)
        if kind == "logic":
            by_unit[row["unit"]].add(1, area, *watts)
        if row["drives_clock"] == "1":
            signoff_clock.add(1, area, *watts)
        if row["clock_internal_w"] != "-":
            pin = [number(row, column, arguments.cells) for column in ("clock_internal_w", "clock_switching_w", "clock_leakage_w")]
            if kind == "register":
                estimate.add(0, 0.0, *pin)
                register_units[row["unit"]].add(1, area, *watts)
                clock_units[row["unit"]].add(1, area, *pin)

                # The clock pin at the toggle rate that the workload gave it
                key = f"{name.replace('/', '.')}.CLK"
                if key not in activity:
                    fail(f"the sign-off activity has no {key}")
                share = activity[key][0] / number(row, "clock_toggles_per_s", arguments.cells)
                running.add(0, 0.0, pin[0] * share, pin[1] * share, pin[2])
                running_units[row["unit"]].add(1, area, pin[0] * share, pin[1] * share, pin[2])
            elif kind == "spare":
                spare_clock.add(1, area, *pin)
        if name in added:
            stated_sum.add(0, 0.0, 0.0, 0.0, added[name])

    # Reconcile with the sign-off report
    problems = []
    signoff_total = total.total + stated_sum.total
    if abs(signoff_total * 1e3 - figures["power_mw"]) > POWER_TOLERANCE_MW:
        problems.append(f"the rows and the stated macro power sum to {signoff_total * 1e3:.4f} mW, "
                        f"sign-off reports {figures['power_mw']:.4f} mW")
    for part, watts in (("internal", total.internal), ("switching", total.switching), ("leakage", total.leakage)):
        if abs(watts * 1e3 - figures[f"{part}_power_mw"]) > POWER_TOLERANCE_MW:
            problems.append(f"{part} power sums to {watts * 1e3:.4f} mW, sign-off reports {figures[f'{part}_power_mw']:.4f} mW")
    placed = [row for row in cells.values() if row["class"] not in PHYSICAL | MACROS]
    placed_area = sum(float(row["area_um2"]) for row in placed)
    macro_area = sum(by_class[kind].area for kind in MACROS)
    if len(placed) != figures["placed_cells"]:
        problems.append(f"{len(placed)} placed cells, sign-off reports {figures['placed_cells']}")
    if abs(placed_area - figures["cell_area_um2"]) > AREA_TOLERANCE_UM2:
        problems.append(f"{placed_area:.3f} um2 of cells, sign-off reports {figures['cell_area_um2']:.3f} um2")
    if abs(macro_area - figures["macro_area_um2"]) > AREA_TOLERANCE_UM2:
        problems.append(f"{macro_area:.3f} um2 of macros, sign-off reports {figures['macro_area_um2']:.3f} um2")
    macro_signoff = by_class["memory"].total + by_class["partition"].total + stated_sum.total
    if abs(macro_signoff * 1e3 - figures["macro_power_mw"]) > POWER_TOLERANCE_MW:
        problems.append(f"macros draw {macro_signoff * 1e3:.4f} mW, sign-off reports {figures['macro_power_mw']:.4f} mW")
    for problem in problems:
        print(f"breakdown: {problem}")
    if problems:
        fail(f"{len(problems)} totals do not match the sign-off report {report_file}")
    print(f"breakdown: {signoff_total * 1e3:.3f} mW and {len(placed)} placed cells, as sign-off reports")

    # Cells that sign-off counts as clock power against the clock classes
    clock_classes = {"clock_buffer", "clock_inverter", "clock_gate"}
    off_tree = sorted(name for name, row in cells.items() if row["drives_clock"] == "1" and row["class"] not in clock_classes)
    quiet = sorted(name for name, row in cells.items() if row["drives_clock"] != "1" and row["class"] in clock_classes)
    for names, text in ((off_tree, "drive a clock outside the clock classes"), (quiet, "of the clock classes drive no clock")):
        if names:
            print(f"breakdown: {len(names)} cells {text}, such as {', '.join(names[:3])}")

    # Memory activity on the workload
    # The clock port's toggles give the clocks of the run
    if "clk" not in activity:
        fail("the sign-off activity has no clk port")
    clocks = activity["clk"][0] * figures["workload_ns"] * 1e-9 / 2
    memory_rows = []
    for name, row in sorted(cells.items()):
        if row["class"] != "memory":
            continue
        pins = {}
        for pin in ("ce_in", "we_in"):
            key = f"{name}.{pin}".replace("/", ".")
            if key not in activity:
                fail(f"the sign-off activity has no {key}")
            pins[pin] = activity[key][1] * clocks
        liberty = float(power[name]["total_w"])
        memory_rows.append([name, row["master"], f"{pins['ce_in']:.0f}", f"{100 * pins['ce_in'] / clocks:.1f}",
                            f"{pins['we_in']:.0f}", f"{100 * pins['we_in'] / clocks:.1f}", mw(liberty),
                            mw(added.get(name, 0.0))])

    # Write the report
    whole = signoff_total
    registers = by_class["register"]
    rest = Sum()
    rest.add(registers.cells, registers.area, registers.internal - running.internal,
             registers.switching - running.switching, registers.leakage - running.leakage)
    rows = []
    clock_network = Sum()
    for label, kinds in CLASS_ROWS:
        if label.startswith("Register clock pins"):
            part = running
        elif label.startswith("Registers"):
            part = rest
        elif label == "Memories, stated power":
            part = stated_sum
        else:
            part = Sum()
            for kind in kinds:
                source = by_class[kind]
                part.add(source.cells, source.area, source.internal, source.switching, source.leakage)
        if part.cells == 0 and part.total == 0:
            continue
        if label.startswith("Clock") or label.startswith("Register clock"):
            clock_network.add(part.cells, part.area, part.internal, part.switching, part.leakage)
        rows.append(power_row(label, part, whole, cells=part.cells > 0, parts=part is not stated_sum))
    rows.append(power_row("Total", total, whole)[:-2] + [mw(whole), "100.0"])
    header = ["Class", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"]
    align = "lrrrrrrr"

    unit_rows = [power_row(unit, part, whole) for unit, part in sorted(by_unit.items(), key=lambda item: -item[1].total)]
    register_rows = []
    for unit, part in sorted(register_units.items(), key=lambda item: -item[1].total):
        pins = clock_units[unit]
        register_rows.append([unit, part.cells, mw(part.total), mw(pins.total), mw(running_units[unit].total),
                              mw(part.total - running_units[unit].total)])
    register_rows.append(["Total", registers.cells, mw(registers.total), mw(estimate.total), mw(running.total),
                          mw(registers.total - running.total)])
    vt_rows = []
    for vt, part in sorted(by_vt.items(), key=lambda item: -item[1].leakage):
        share = 100 * part.leakage / total.leakage if total.leakage else 0.0
        vt_rows.append([VT_NAMES.get(vt, vt), part.cells, f"{part.area:.2f}", mw(part.leakage), f"{share:.1f}"])

    run = figures["workload_ns"]
    lines = [
        f"{arguments.level} power and cells",
        "=" * len(f"{arguments.level} power and cells"),
        "",
        f"The sign-off run puts {arguments.level} at {figures['power_mw']:.3f} mW at the {corner} corner in the {mode} "
        f"mode, with the activity of the bench run {workload} over {run:.0f} ns ({clocks:.0f} clocks). "
        f"The database holds {len(cells)} instances, of which {len(placed)} are placed cells "
        f"({placed_area:.2f} um2). Each instance is counted in exactly one class, by the way the flow makes it, "
        "and the totals below equal the sign-off figures.",
        "",
        "Power by class",
        "--------------",
        "",
        table(header, rows, align),
        "",
        f"The clock network draws {mw(clock_network.total)} mW, of which {mw(running.total)} mW is the estimate "
        "for the register clock pins. Sign-off counts the cells that drive a clock as its clock power "
        f"({figures['clock_power_mw']:.3f} mW, against {mw(signoff_clock.total)} mW for the {signoff_clock.cells} cells "
        "that drive a clock in this database) and leaves the register clock pins with the registers "
        f"({figures['sequential_power_mw']:.3f} mW, spare flops included).",
        "",
    ]
    if off_tree or quiet:
        lines += [
            f"Of the cells that sign-off counts as clock power, {len(off_tree)} are not in a clock class "
            f"({', '.join(off_tree[:3]) or 'none'}), and {len(quiet)} cells of the clock classes drive no clock "
            f"({', '.join(quiet[:3]) or 'none'}).",
            "",
        ]
    lines += [
        "The register clock pins are an estimate, not a sign-off figure. The same database, Liberty and the "
        "parasitics of the sign-off run were timed at the typical corner with every data net held still (no "
        "toggles, high half of the time) and each clock running at its period, so that a register draws only the "
        f"internal power of its clock pin and its leakage: {mw(estimate.total)} mW for all registers. A register "
        "behind a clock gate sees fewer clock edges in the workload, so the internal power of each clock pin is "
        "then scaled by the toggle rate that the sign-off activity gives that pin, which gives the figure in the "
        "table. The registers' row is the sign-off power of the registers less that figure.",
        "",
    ]
    if spare_clock.cells:
        lines += [
            f"The {spare_clock.cells} spare flops stand on clock leaves and draw about {mw(spare_clock.total)} mW "
            "at their clock pins by the same estimate, which the spare cells' row holds.",
            "",
        ]
    if stated_sum.total:
        lines += [
            "Sign-off adds the power that the specification states to each copy of a memory, and a partition's own "
            "sign-off power to each copy of it, on top of what their Liberty views give. "
            f"These amount to {mw(stated_sum.total)} mW.",
            "",
        ]
    lines += [
        "Combinational logic by unit",
        "---------------------------",
        "",
        "Synthesis keeps the names of registers and memories only, so a gate takes the unit of most of its loads. "
        "The units are assigned from the registers, memories and output ports backwards, and a gate that drives "
        f"nothing takes the unit of its drivers. Logic of {arguments.level}'s own module counts as {arguments.level}.",
        "",
        table(["Unit", "Cells", "Area (um2)", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"],
              unit_rows, align),
        "",
        "Registers by unit",
        "-----------------",
        "",
        "The first estimate of the clock pins has every clock running at its period, and the second takes each "
        "clock pin at the toggle rate of the workload. The rest is the sign-off power of the registers less the "
        "second.",
        "",
        table(["Unit", "Registers", "Sign-off (mW)", "Clock pins at the period (mW)", "Clock pins on the workload (mW)",
               "Rest (mW)"], register_rows, "lrrrrr"),
        "",
        "Leakage by threshold voltage",
        "----------------------------",
        "",
        table(["Threshold voltage", "Cells", "Area (um2)", "Leakage (mW)", "Share (%)"], vt_rows, "lrrrr"),
        "",
    ]
    if memory_rows:
        lines += [
            "Memory activity",
            "---------------",
            "",
            f"The clocks in which each memory's enable (ce_in) and write (we_in) are high, out of the {clocks:.0f} "
            "clocks of the workload, come from the activity that sign-off computed power with: the share of the run "
            "in which the pin was high, times the clocks of the run. This counts whole clocks because registers drive "
            "both pins, and in that simulation, which has no delays, they change only at clock edges.",
            "",
            table(["Memory", "Master", "Enable clocks", "Enable (%)", "Write clocks", "Write (%)", "Liberty (mW)",
                   "Stated (mW)"], memory_rows, "llrrrrrr"),
            "",
        ]
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(lines))
    print(f"breakdown: wrote {arguments.output}")


if __name__ == "__main__":
    sys.exit(main())
