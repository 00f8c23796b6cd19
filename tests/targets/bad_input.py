import argparse
import os
import re
import shutil
import subprocess
import sys

import odb

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECK = os.path.join(REPO, "tests", "targets", "check_targets.py")


# DAMAGE
def move_pin(block, name, side):
    bterm = block.findBTerm(name)
    bpin = bterm.getBPins()[0]
    box = bpin.getBoxes()[0]
    layer = box.getTechLayer()
    die = block.getDieArea()
    width = box.yMax() - box.yMin()
    length = box.xMax() - box.xMin()
    middle = (die.xMin() + die.xMax()) // 2
    odb.dbBPin_destroy(bpin)
    bpin = odb.dbBPin_create(bterm)
    if side == "north":
        odb.dbBox_create(bpin, layer, middle, die.yMax() - length, middle + width, die.yMax())
    else:
        odb.dbBox_create(bpin, layer, middle, die.yMin(), middle + width, die.yMin() + length)
    bpin.setPlacementStatus("PLACED")
    return f"{name} moved to the {side} edge"


def add_plain_flop(block):
    master = block.getDb().findMaster("DFFHQNx1_ASAP7_75t_L")
    odb.dbInst_create(block, master, "extra_plain_flop")
    return "one DFFHQNx1 added"


def break_chain(block):
    flop = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
    flop.findITerm("SI").disconnect()
    return f"SI of {flop.getName()} disconnected"


# Fixed macros must be released before their orientation can change.
def turn(inst, orient):
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setOrient(orient)
    inst.setPlacementStatus(status)


def rotate_tile(block):
    turn(block.findInst("u_tile_3"), "MX")
    return "u_tile_3 turned to MX"


def turn_sram(block):
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"),
                   key=lambda inst: -inst.getBBox().xMin())
    turn(srams[0], "MY")
    return f"{srams[0].getName()} in the east column turned to MY"


def open_channel(block):
    tile_0 = block.findInst("u_tile_0").getBBox()
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        if box.xMin() <= tile_0.xMax() < box.xMax():
            odb.dbBlockage_destroy(blockage)
            return "blockage of the channel between u_tile_0 and u_tile_1 removed"
    raise RuntimeError("no blockage found in the first channel")


# SCAN DAMAGE
def scan_loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()
            and re.fullmatch(r"SI|scan_in\[\d+\]", iterm.getMTerm().getName())]


def first_flop(block, chain):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    while not scan_loads(net):
        buffers = [iterm.getInst() for iterm in net.getITerms() if iterm.isInputSignal()
                   and iterm.getInst().getMaster().getName().startswith(("BUF", "HB"))]
        if len(buffers) != 1:
            raise RuntimeError(f"scan_in[{chain}] reaches no flop through buffers")
        net = buffers[0].findITerm("Y").getNet()
    return scan_loads(net)[0].getInst()


def next_load(flop):
    loads = scan_loads(flop.findITerm("QN").getNet())
    if len(loads) != 1:
        raise RuntimeError(f"{flop.getName()} reaches the next stage through a buffer")
    return loads[0]


# The flop's successor takes over its SI net, and the flop is left with an open SI.
def unlink(flop):
    si = flop.findITerm("SI")
    source = si.getNet()
    successor = next_load(flop)
    si.disconnect()
    successor.disconnect()
    successor.connect(source)


def link(flop, after):
    net = after.findITerm("QN").getNet()
    successor = next_load(after)
    successor.disconnect()
    flop.findITerm("SI").connect(net)
    successor.connect(flop.findITerm("QN").getNet())


def skip_flop(block):
    flop = first_flop(block, 0)
    unlink(flop)
    return f"chain 0 skips {flop.getName()}"


def move_flop(block, source, target):
    flop = first_flop(block, source)
    unlink(flop)
    link(flop, first_flop(block, target))
    return f"{flop.getName()} moved from chain {source} to chain {target}"


def swap_segments(block):
    tile = block.findInst("u_tile_3")
    for side in ("in", "out"):
        first = tile.findITerm(f"scan_{side}[1]")
        second = tile.findITerm(f"scan_{side}[2]")
        first_net, second_net = first.getNet(), second.getNet()
        first.disconnect()
        second.disconnect()
        first.connect(second_net)
        second.connect(first_net)
    return "segments 1 and 2 of u_tile_3 swapped"


def extra_scan_port(block):
    bterm = odb.dbBTerm_create(odb.dbNet_create(block, "scan_in_extra"), "scan_in[9]")
    bterm.setIoType("INPUT")
    return "port scan_in[9] added"


def enable_from_test_mode(block):
    flop = first_flop(block, 0)
    se = flop.findITerm("SE")
    se.disconnect()
    se.connect(block.findBTerm("test_mode").getNet())
    return f"SE of {flop.getName()} moved to test_mode"


def damaged_database(source, target, damage):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    detail = damage(db.getChip().getBlock())
    odb.write_db(db, target)
    return detail


def damaged_flow(level, target, pattern, replacement):
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(os.path.join(REPO, "flow", level), os.path.join(target, level))
    shutil.copy(os.path.join(REPO, "flow", "platform.tcl"), target)
    changed = 0
    for folder, _, files in os.walk(target):
        for file in files:
            path = os.path.join(folder, file)
            with open(path) as stream:
                text = stream.read()
            new_text, count = re.subn(pattern, replacement, text, flags=re.M)
            if count:
                changed += count
                with open(path, "w") as stream:
                    stream.write(new_text)
    if not changed:
        raise RuntimeError(f"pattern {pattern!r} not found in the flow scripts")
    return os.path.join(target, level)


# CASES
parser = argparse.ArgumentParser(description="Show that the target check fails on damaged copies.")
parser.add_argument("--tile", default=os.path.join(REPO, "build", "olr_tile", "4_place.odb"))
parser.add_argument("--top", default=os.path.join(REPO, "build", "olr_top", "4_place.odb"))
parser.add_argument("--out", default=os.path.join(REPO, "build", "targets_bad"))
parser.add_argument("--level", choices=("olr_tile", "olr_top"), action="append")
args = parser.parse_args()
levels = args.level or ["olr_tile", "olr_top"]
os.makedirs(args.out, exist_ok=True)

cases = [
    ("olr_tile", "east_pin_north", "west_east_partners", lambda block: move_pin(block, "casc_out[100]", "north")),
    ("olr_tile", "plain_flop", "scan_flops", add_plain_flop),
    ("olr_tile", "broken_chain", "chains", break_chain),
    ("olr_tile", "layer_m7", "routing_settings", (r"^set signal_layers M2-M6$", "set signal_layers M2-M7")),
    ("olr_tile", "no_layer_setting", "routing_settings", (r"^\s*set_routing_layers\b.*$", "")),
    ("olr_tile", "missing_database", "database", None),
    ("olr_top", "tile_mx", "tile_orientation", rotate_tile),
    ("olr_top", "sram_my", "sram_placement", turn_sram),
    ("olr_top", "open_channel", "channel_keepouts", open_channel),
    ("olr_top", "link_pin_south", "pin_edges", lambda block: move_pin(block, "in_eg_valid", "south")),
    ("olr_top", "extra_scan_port", "chain_ports", extra_scan_port),
    ("olr_top", "skipped_flop", "chains", skip_flop),
    ("olr_top", "swapped_segments", "chain_tiles", swap_segments),
    ("olr_top", "uneven_chains", "chain_lengths", lambda block: move_flop(block, 0, 1)),
    ("olr_top", "apb_flop_in_chain_0", "chain_clocks", lambda block: move_flop(block, 8, 0)),
    ("olr_top", "enable_from_test_mode", "scan_enable", enable_from_test_mode),
]

failures = 0
for level, case, expected, damage in cases:
    if level not in levels:
        continue
    source = args.tile if level == "olr_tile" else args.top
    database = os.path.join(args.out, f"{level}_{case}.odb")
    flow = []
    try:
        if damage is None:
            database = os.path.join(args.out, "missing.odb")
            detail = "no database"
        elif isinstance(damage, tuple):
            database = source
            flow = ["--flow", damaged_flow(level, os.path.join(args.out, f"flow_{case}"), *damage)]
            detail = "flow settings changed"
        else:
            if not os.path.isfile(source):
                raise RuntimeError(f"{source} does not exist")
            detail = damaged_database(source, database, damage)
    except Exception as error:
        print(f"FAIL  {level} {case}: the damaged copy could not be made ({error})")
        failures += 1
        continue

    run = subprocess.run(["openroad", "-python", "-no_splash", "-exit", CHECK, level, database] + flow,
                         capture_output=True, text=True)
    lines = run.stdout.splitlines()
    caught = [line for line in lines if line.startswith(f"FAIL  {expected} ")]
    if run.returncode != 0 and caught and lines and lines[-1].endswith("FAIL"):
        print(f"PASS  {level} {case} ({detail}): {caught[0]}")
    else:
        print(f"FAIL  {level} {case} ({detail}): the check did not fail on {expected} (exit {run.returncode})")
        failures += 1

print(f"BAD_INPUT {'PASS' if failures == 0 else 'FAIL'}")
sys.exit(0 if failures == 0 else 1)
