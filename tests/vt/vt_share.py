import argparse
import os
import re
import sys

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, os.path.join(REPO, "tests", "scan"))

from netlist import NetlistError, read_netlists  # noqa: E402

STANDARD_CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
# Taps, fillers and decaps carry no logic and are left out of the share.
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
LIMIT_PERCENT = 32.0


class ShareError(Exception):
    pass


def masters_from_netlist(path, level):
    modules = read_netlists([path])
    if level not in modules:
        raise ShareError(f"{path} has no module {level}")
    return [cell for cell, _, _ in modules[level].instances]


def masters_from_database(path, level):
    try:
        import odb
    except ImportError:
        raise ShareError("reading a database needs openroad -python")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise ShareError(f"{path} holds no block")
    block = chip.getBlock()
    if block.getName() != level:
        raise ShareError(f"{path} holds {block.getName()}, not {level}")
    return [inst.getMaster().getName() for inst in block.getInsts()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", help="module or block name, olr_tile or olr_top")
    parser.add_argument("design", help="netlist (.v) or database (.odb)")
    arguments = parser.parse_args()

    try:
        if not os.path.isfile(arguments.design):
            raise ShareError(f"no file {arguments.design}")
        if arguments.design.endswith(".odb"):
            masters = masters_from_database(arguments.design, arguments.level)
        else:
            masters = masters_from_netlist(arguments.design, arguments.level)

        counts = {flavour: 0 for flavour in FLAVOURS.values()}
        others = {}
        for master in masters:
            match = STANDARD_CELL.match(master)
            if match and not master.startswith(PHYSICAL):
                counts[FLAVOURS[match.group(1)]] += 1
            else:
                others[master] = others.get(master, 0) + 1
        cells = sum(counts.values())
        if cells == 0:
            raise ShareError(f"no standard cells in {arguments.level}")
    except (ShareError, NetlistError, OSError, RuntimeError) as error:
        print(error)
        print(f"VT FAIL {arguments.level}")
        return 1

    share = 100.0 * counts["SLVT"] / cells
    print(f"{arguments.level}: {cells} standard cells, " + ", ".join(f"{key} {value}" for key, value in counts.items()))
    if others:
        print("not counted: " + ", ".join(f"{name} {count}" for name, count in sorted(others.items())))
    verdict = "PASS" if share <= LIMIT_PERCENT else "FAIL"
    print(f"VT {verdict} {arguments.level} slvt_share {share:.1f}% (limit {LIMIT_PERCENT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
