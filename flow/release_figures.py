import csv
import hashlib
import json
import os
import re
import subprocess
import sys
import time

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LEVELS = {"olr_tile": "tile", "olr_top": "top"}
STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
POWER_FIGURES = ["power", "internal_power", "switching_power", "leakage_power",
                 "clock_power", "sequential_power", "combinational_power", "macro_power", "pad_power"]


class FigureError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    return path


def report_figure(section, name, path):
    value = section["figures"].get(name, {}).get("value")
    if not isinstance(value, (int, float)):
        raise FigureError(f"{path}: check {section['name']} has no figure {name}")
    return value


def report_section(report, name, path):
    if name not in report.get("checks", {}):
        raise FigureError(f"{path} has no {name} check")
    section = dict(report["checks"][name], name=name)
    if "figures" not in section:
        raise FigureError(f"{path}: check {name} has no figures")
    return section


def run_logged(command, log_path, environment=None, folder=REPO):
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=folder, env=environment, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        return result.returncode, log.read()


# DATABASE CELLS
# This part runs inside openroad -python, started by cell_figures below.
def count_database_cells(level, database_path):
    import odb
    database = odb.dbDatabase.create()
    odb.read_db(database, database_path)
    block = database.getChip().getBlock()
    if block.getName() != level:
        print(f"CELLS FAIL {database_path} holds {block.getName()}, not {level}")
        sys.exit(1)
    units = block.getDbUnitsPerMicron()
    kinds = {}
    for instance in block.getInsts():
        master = instance.getMaster()
        name = master.getName()
        if master.isBlock() or not STANDARD_CELL.match(name):
            kind = "macro " + name
        elif name.startswith("FILLER"):
            kind = "filler"
        elif name.startswith("DECAP"):
            kind = "decap"
        elif name.startswith("TAPCELL"):
            kind = "tap"
        else:
            kind = "cell"
        count, area = kinds.get(kind, (0, 0.0))
        kinds[kind] = (count + 1, area + master.getWidth() * master.getHeight() / units / units)
    for kind, (count, area) in sorted(kinds.items()):
        print(f"CELLS {kind} {count} {area:.4f}")


def cell_figures(level, build, output, placed_cells, cell_area):
    database = need(os.path.join(build, level, "6_final.odb"))
    log_path = os.path.join(output, f"cells_{level}.log")
    status, text = run_logged(["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                               "--cells", level, database], log_path)
    kinds = {}
    for line in text.splitlines():
        match = re.match(r"^CELLS (.+) (\d+) ([0-9.]+)$", line)
        if match:
            kinds[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    if status != 0 or "cell" not in kinds:
        raise FigureError(f"counting the cells of {database} failed, see {log_path}")

    # The sign-off's placed cells and cell area leave out fill, decap and tap cells.
    count, area = kinds["cell"]
    if count != placed_cells or abs(area - cell_area) > 0.01:
        raise FigureError(f"{database} has {count} cells of {area:.3f} um2, the sign-off reports "
                          f"{placed_cells} of {cell_area:.3f} um2")
    rows = [("standard_cell_area", f"{area:.3f}", "um2", database)]
    for kind in ("filler", "decap", "tap"):
        count, area = kinds.get(kind, (0, 0.0))
        rows.append((f"{kind}_cells", count, "cells", database))
        rows.append((f"{kind}_area", f"{area:.3f}", "um2", database))
    for kind, (count, area) in kinds.items():
        if kind.startswith("macro "):
            name = kind.split()[1]
            rows.append((f"macros_{name}", count, "instances", database))
            rows.append((f"macro_area_{name}", f"{area:.3f}", "um2", database))
    return rows


# THRESHOLD VOLTAGE
def vt_figures(level, build, output):
    database = need(os.path.join(build, level, "6_final.odb"))
    log_path = os.path.join(output, f"vt_{level}.log")
    _, text = run_logged(["openroad", "-python", "-no_splash", "-exit", "tests/vt/vt_share.py", level, database],
                         log_path)
    counts = re.search(rf"^{level}: (\d+) standard cells, LVT (\d+), RVT (\d+), SLVT (\d+), SRAM (\d+)$", text, re.M)
    verdict = re.search(rf"^VT (PASS|FAIL) {level} slvt_share", text, re.M)
    if not counts or not verdict:
        raise FigureError(f"tests/vt/vt_share.py gave no cell counts for {database}, see {log_path}")
    cells = int(counts.group(1))
    rows = [("vt_cells", cells, "cells", log_path)]
    for flavour, value in zip(("LVT", "RVT", "SLVT"), counts.groups()[1:4]):
        rows.append((f"{flavour}_cells", value, "cells", log_path))
        rows.append((f"{flavour}_share", f"{100.0 * int(value) / cells:.2f}", "%", log_path))
    rows.append(("vt_check", verdict.group(1), "", log_path))
    return rows


# HOLD BUFFERS
# flow/hold_classes.tcl reads the constraints from its working folder. The level's constraints are staged there
# as the build used them, from the working tree or else from the history, since the tree may have moved on.
def stage_constraints(level, build, work):
    record_path = need(os.path.join(build, "content_dates.json"))
    with open(record_path) as handle:
        record = json.load(handle)
    sources = []
    for name in (f"constraints/{level}.sdc", f"constraints/{level}.func.sdc", f"constraints/{level}.shift.sdc",
                 "flow/platform.tcl"):
        if name not in record:
            raise FigureError(f"{record_path} has no record of {name}")
        with open(os.path.join(REPO, name), "rb") as handle:
            versions = [("working tree", handle.read())]
        if name.startswith("constraints/"):
            commits = subprocess.run(["git", "rev-list", "HEAD", "--", name], cwd=REPO, capture_output=True,
                                     text=True).stdout.split()
            for commit in commits:
                text = subprocess.run(["git", "show", f"{commit}:{name}"], cwd=REPO, capture_output=True).stdout
                versions.append((f"commit {commit[:7]}", text))
        found = [(source, text) for source, text in versions if hashlib.sha1(text).hexdigest() == record[name][0]]
        if not found:
            raise FigureError(f"no version of {name} matches the one that {build} was built with")
        source, text = found[0]
        if source != "working tree":
            sources.append(f"{os.path.basename(name)} from {source}")
        if name.startswith("constraints/"):
            os.makedirs(os.path.join(work, "constraints"), exist_ok=True)
            with open(os.path.join(work, name), "wb") as handle:
                handle.write(text)
    return ", ".join(sources) or "working tree"


def hold_figures(level, build, output, staged):
    short = LEVELS[level]
    work = os.path.join(output, f"hold_{short}_work")

    folder = os.path.join(output, f"hold_{short}")
    environment = dict(os.environ,
                       HOLD_LEVEL=short,
                       HOLD_DB=need(os.path.join(build, level, "6_final.odb")),
                       HOLD_SPEF=need(os.path.join(build, level, "6_final_ff.spef")),
                       HOLD_TREE_DB=need(os.path.join(build, level, "5_cts.odb")),
                       HOLD_OUT=folder)
    if short == "top":
        environment["HOLD_VIEWS"] = os.path.join(build, "olr_tile", "views")
        environment["HOLD_TILE_INSERTION"] = need(os.path.join(build, "olr_top", "reports", "tile_insertion_ff.txt"))
    log_path = os.path.join(output, f"hold_{short}.log")
    status, text = run_logged(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit",
                               os.path.join(REPO, "flow", "hold_classes.tcl")], log_path, environment, work)
    passed = re.search(rf"^HOLD {short} PASS (\d+) hold buffers", text, re.M)
    if status != 0 or not passed:
        raise FigureError(f"flow/hold_classes.tcl failed for {level}, see {log_path}")

    table = need(os.path.join(folder, "classes.tsv"))
    total = int(passed.group(1))
    rows = [("hold_constraints", staged, "", os.path.join(build, "content_dates.json")),
            ("hold_buffers", total, "buffers", log_path)]
    counted = 0
    with open(table) as handle:
        for line in csv.DictReader(handle, delimiter="\t"):
            try:
                buffers = int(line["buffers"])
            except (KeyError, TypeError, ValueError):
                raise FigureError(f"{table}: cannot read the line {line}")
            counted += buffers
            rows.append((f"hold_buffers_{line['class'].replace(' ', '_')}", buffers, "buffers", table))
    if counted != total:
        raise FigureError(f"{table} holds {counted} buffers in its classes, the log {total}")
    return rows


# SIGN-OFF REPORT AND POWER TABLE
def signoff_figures(level, build):
    short = LEVELS[level]
    report_path = need(os.path.join(build, f"signoff_{short}", "report.json"))
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except ValueError as error:
        raise FigureError(f"{report_path}: {error}")
    if report.get("top") != level:
        raise FigureError(f"{report_path} is the report of {report.get('top')}, not {level}")
    rows = [("signoff_verdict", report.get("verdict"), "", report_path),
            ("signoff_version", report.get("version"), "", report_path)]

    power = report_section(report, "power", report_path)
    total_text = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    run = re.match(r"^([0-9.]+) mW on the run test=(\S+), mode (\S+), corner (\S+)$", total_text[0]) \
        if total_text else None
    if not run:
        raise FigureError(f"{report_path}: cannot read the power check's total line {total_text}")
    if run.group(4) != "TT":
        raise FigureError(f"{report_path}: power is at corner {run.group(4)}, not TT")
    rows.append(("power_run", f"test={run.group(2)} mode={run.group(3)} corner={run.group(4)}", "", report_path))
    for name in POWER_FIGURES:
        rows.append((name, f"{report_figure(power, name + '_mw', report_path):.4f}", "mW", report_path))
    rows.append(("workload", report_figure(power, "workload_ns", report_path), "ns", report_path))
    rows.append(("workload_energy", f"{report_figure(power, 'workload_energy_nj', report_path):.3f}", "nJ",
                 report_path))

    # The sign-off's own table per instance, summed by cell for the macros.
    folder = os.path.join(build, f"signoff_{short}", "power")
    with open(need(os.path.join(folder, "power.log"))) as handle:
        if "SCRIPT FINISHED" not in handle.read():
            raise FigureError(f"{folder}/power.log did not finish")
    table = need(os.path.join(folder, "instances.tsv"))
    sums = {}
    with open(table) as handle:
        for line in csv.DictReader(handle, delimiter="\t"):
            try:
                key = "standard_cells" if STANDARD_CELL.match(line["cell"]) else line["cell"]
                count, value = sums.get(key, (0, 0.0))
                sums[key] = (count + 1, value + float(line["total_w"]))
            except (KeyError, TypeError, ValueError):
                raise FigureError(f"{table}: cannot read the line {line}")
    if "standard_cells" not in sums:
        raise FigureError(f"{table} lists no standard cell")
    for key, (count, value) in sorted(sums.items()):
        rows.append((f"power_table_{key}", f"{1e3 * value:.4f}", f"mW over {count} instances", table))

    placement = report_section(report, "placement", report_path)
    placed_cells = report_figure(placement, "placed_cells", report_path)
    cell_area = report_figure(placement, "cell_area_um2", report_path)
    rows.append(("placed_cells", placed_cells, "cells", report_path))
    rows.append(("signoff_cell_area", f"{cell_area:.3f}", "um2", report_path))
    rows.append(("signoff_macro_area", f"{report_figure(placement, 'macro_area_um2', report_path):.3f}", "um2",
                 report_path))

    # The flow's own summary counts the same cells, so a difference means a mixed build folder.
    summary_path = need(os.path.join(build, level, "reports", "final_summary.txt"))
    with open(summary_path) as handle:
        cells = re.findall(r"^cells\s+(\d+)$", handle.read(), re.M)
    if cells != [str(placed_cells)]:
        raise FigureError(f"{summary_path} gives cells {cells}, the sign-off {placed_cells}")
    return rows, power.get("notes", []), placed_cells, cell_area


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--cells":
        count_database_cells(sys.argv[2], sys.argv[3])
        return 0
    if len(sys.argv) != 3:
        print("usage: release_figures.py BUILD_DIR OUT_DIR")
        return 2
    build = os.path.abspath(sys.argv[1])
    output = os.path.abspath(sys.argv[2])
    if output == build or output.startswith(build + os.sep):
        print(f"FIGURES FAIL the output folder {output} lies inside the build folder")
        return 1
    os.makedirs(output, exist_ok=True)

    # The report and file checks of both levels come first, since the hold count takes minutes.
    started = time.time()
    figures = {}
    try:
        signoff = {level: signoff_figures(level, build) for level in LEVELS}
        staged = {level: stage_constraints(level, build, os.path.join(output, f"hold_{LEVELS[level]}_work"))
                  for level in LEVELS}
        for level in LEVELS:
            rows, _, placed_cells, cell_area = signoff[level]
            rows = rows + cell_figures(level, build, output, placed_cells, cell_area)
            rows += vt_figures(level, build, output)
            rows += hold_figures(level, build, output, staged[level])
            with open(os.path.join(output, f"{level}.tsv"), "w") as handle:
                handle.write("figure\tvalue\tunit\tsource\n")
                for row in rows:
                    handle.write("\t".join(str(value) for value in row) + "\n")
            figures[level] = {row[0]: row for row in rows}
    except (FigureError, OSError, ValueError) as error:
        print(f"FIGURES FAIL {error}")
        return 1

    # TABLE
    names = []
    for level in LEVELS:
        position = 0
        for name in figures[level]:
            if name in names:
                position = names.index(name) + 1
            else:
                names.insert(position, name)
                position += 1
    print(f"{'figure':28} {'olr_tile':>34} {'olr_top':>34}  unit")
    for name in names:
        values = [str(figures[level][name][1]) if name in figures[level] else "-" for level in LEVELS]
        unit = next(figures[level][name][2] for level in LEVELS if name in figures[level])
        print(f"{name:28} {values[0]:>34} {values[1]:>34}  {unit}")
    for level in LEVELS:
        for note in signoff[level][1]:
            print(f"{level} power note: {note}")
    print(f"FIGURES PASS {', '.join(os.path.join(output, level + '.tsv') for level in LEVELS)} "
          f"in {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
