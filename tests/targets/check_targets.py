import argparse
import glob
import os
import re
import sys

import odb

REPO = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {name:<22} {detail}")


def microns(value):
    return value / DBU


def x_center(box):
    return (box.xMin() + box.xMax()) // 2


def y_center(box):
    return (box.yMin() + box.yMax()) // 2


# DATABASE
def read_block(path):
    if not os.path.isfile(path):
        report("database", False, f"{path} does not exist")
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        report("database", False, f"{path} holds no block")
        return None
    return db


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def edge_of(box, die):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides[0] if len(sides) == 1 else "+".join(sides) or "inside"


def signal_bterms(block):
    return [b for b in block.getBTerms() if b.getSigType() not in ("POWER", "GROUND")]


def is_flop(master):
    return master.isSequential() and not master.isBlock() and not master.getName().startswith("ICG")


def is_scan_flop(master):
    return master.getName().startswith(("SDFH", "SDFL"))


# FLOW SETTINGS
# The top routing layer is read from the flow's own scripts: the ranges given to set_routing_layers and any
# -top_routing_layer or -max_routing_layer option. Variables are resolved from plain "set" lines.
def top_routing_layer(scripts, tech):
    variables = {}
    values = []
    for path in scripts:
        with open(path) as stream:
            text = stream.read()
        for name, value in re.findall(r"^\s*set\s+(\w+)\s+(\S+)\s*$", text, re.M):
            variables[name] = value
        for line in re.findall(r"^\s*set_routing_layers\b.*$", text, re.M):
            values += [(path, value) for value in re.findall(r"-(?:signal|clock)\s+(\S+)", line)]
        values += [(path, value) for value in re.findall(r"-(?:top|max)_routing_layer\s+(\S+)", text)]

    if not values:
        return None, "no set_routing_layers or top routing layer option in " + \
            ", ".join(os.path.relpath(path, REPO) for path in scripts)

    levels = []
    for path, value in values:
        variable = re.fullmatch(r"\$\{?(?:::)?(\w+)\}?", value)
        if variable:
            value = variables.get(variable.group(1))
        layer_name = value.split("-")[-1] if value else None
        layer = tech.findLayer(layer_name) if layer_name else None
        if layer is None or layer.getRoutingLevel() == 0:
            return None, f"cannot resolve routing layer setting {value!r} in {os.path.relpath(path, REPO)}"
        levels.append(layer)
    return max(levels, key=lambda layer: layer.getRoutingLevel()), f"{len(values)} settings read"


def check_routing_settings(name, scripts, tech, limit):
    layer, detail = top_routing_layer(scripts, tech)
    if layer is None:
        report(name, False, detail)
        return None
    limit_layer = tech.findLayer(limit)
    report(name, layer.getRoutingLevel() <= limit_layer.getRoutingLevel(),
           f"top routing layer {layer.getName()} (limit {limit}, {detail})")
    return layer


def check_pin_layers(name, block, bterms, limit_layer):
    high = []
    for bterm in bterms:
        for box in pin_boxes(bterm):
            layer = box.getTechLayer()
            if layer.getRoutingLevel() > limit_layer.getRoutingLevel():
                high.append(f"{bterm.getName()} on {layer.getName()}")
    report(name, not high and bool(bterms),
           f"{len(bterms)} pins at or below {limit_layer.getName()}" if not high
           else f"{len(high)} above {limit_layer.getName()}, e.g. {', '.join(high[:4])}")


def check_scan_flops(name, block, exception_prefixes, exception_count):
    plain = []
    excepted = []
    flops = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not is_flop(master):
            continue
        flops += 1
        if is_scan_flop(master):
            continue
        if inst.getName().startswith(exception_prefixes):
            excepted.append(inst.getName())
        else:
            plain.append(f"{inst.getName()} ({master.getName()})")
    passed = flops > 0 and not plain and len(excepted) <= exception_count
    detail = f"{flops} flops, {flops - len(plain) - len(excepted)} scan, {len(excepted)} reset synchronizer"
    if plain:
        detail += f", {len(plain)} not scan, e.g. {', '.join(plain[:3])}"
    if len(excepted) > exception_count:
        detail += f", more synchronizer flops than the {exception_count} expected"
    report(name, passed, detail)


# TILE
WEST_PINS = re.compile(r"^(casc_in\[\d+\]|casc_in_valid|casc_in_update|cfg_in_data|cfg_in_shift|scan_in\[\d+\]"
                       r"|scan_en_in|test_mode_in)$")
TILE_SOUTH = ("core_clk", "rst_n")


def east_partner(name):
    return name.replace("_in", "_out", 1)


def check_tile(db, settings):
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()

    # outline
    ratio = die.dy() / die.dx()
    report("aspect", abs(ratio - 2.0) <= 0.02,
           f"die {microns(die.dx()):.3f} x {microns(die.dy()):.3f} um, height/width {ratio:.4f} (2 within 1%)")

    # Utilization is the area of every standard cell except well taps and fillers over the area of the rows.
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.isBlock():
            continue
        cell_area += master.getWidth() * master.getHeight()
    core_area = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    utilization = 100.0 * cell_area / core_area if core_area else 0.0
    report("utilization", core_area > 0 and abs(utilization - 52.0) <= 2.0,
           f"{utilization:.1f}% (cells without taps {cell_area / DBU / DBU:.0f} um2 over rows "
           f"{core_area / DBU / DBU:.0f} um2, 52 +-2)")

    # west and east partners
    bterms = signal_bterms(block)
    names = {b.getName(): b for b in bterms}
    west = sorted(n for n in names if WEST_PINS.match(n))
    problems = []
    layers = set()
    for name in west:
        partner = names.get(east_partner(name))
        if partner is None:
            problems.append(f"{name} has no partner {east_partner(name)}")
            continue
        west_boxes = pin_boxes(names[name])
        east_boxes = pin_boxes(partner)
        if len(west_boxes) != 1 or len(east_boxes) != 1:
            problems.append(f"{name} or its partner is not placed as one shape")
            continue
        west_box, east_box = west_boxes[0], east_boxes[0]
        if edge_of(west_box, die) != "west":
            problems.append(f"{name} on the {edge_of(west_box, die)} edge")
        if edge_of(east_box, die) != "east":
            problems.append(f"{partner.getName()} on the {edge_of(east_box, die)} edge")
        if west_box.getTechLayer().getName() != east_box.getTechLayer().getName():
            problems.append(f"{name} on {west_box.getTechLayer().getName()}, "
                            f"partner on {east_box.getTechLayer().getName()}")
        if y_center(west_box) != y_center(east_box):
            problems.append(f"{name} at y {microns(y_center(west_box)):.3f}, "
                            f"partner at {microns(y_center(east_box)):.3f}")
        grid = block.findTrackGrid(west_box.getTechLayer())
        if grid is None or y_center(west_box) not in set(grid.getGridY()):
            problems.append(f"{name} off the {west_box.getTechLayer().getName()} tracks")
        layers.add(west_box.getTechLayer().getName())
    expected_west = 576 + 2 + 2 + 8 + 2
    if len(west) != expected_west:
        problems.append(f"{len(west)} west pins, {expected_west} expected")
    report("west_east_partners", not problems,
           f"{len(west)} pairs on {'/'.join(sorted(layers))}" if not problems
           else f"{len(problems)} problems, e.g. {'; '.join(problems[:3])}")

    # edge pin layers
    off_layer = sorted(n for n in west + [east_partner(w) for w in west] if n in names
                       and any(box.getTechLayer().getName() not in ("M4", "M6") for box in pin_boxes(names[n])))
    report("edge_pin_layers", not off_layer and bool(west),
           "west and east pins on M4/M6 only" if not off_layer else f"{len(off_layer)} off M4/M6, e.g. {off_layer[:3]}")

    south_problems = []
    for name in TILE_SOUTH:
        boxes = pin_boxes(names[name]) if name in names else []
        if not boxes:
            south_problems.append(f"{name} missing or unplaced")
        elif edge_of(boxes[0], die) != "south":
            south_problems.append(f"{name} on the {edge_of(boxes[0], die)} edge")
        elif abs(x_center(boxes[0]) - x_center(die)) > die.dx() / 10:
            south_problems.append(f"{name} at x {microns(x_center(boxes[0])):.2f}, away from the middle")
    report("south_pins", not south_problems,
           "core_clk, rst_n at the middle of the south edge on "
           + "/".join(sorted({box.getTechLayer().getName() for n in TILE_SOUTH if n in names
                              for box in pin_boxes(names[n])}))
           if not south_problems else "; ".join(south_problems))

    expected = set(west) | {east_partner(w) for w in west} | set(TILE_SOUTH)
    stray = sorted(set(names) - expected)
    report("no_other_pins", not stray, "every signal pin accounted for" if not stray else f"unexpected {stray[:5]}")

    # routing layers
    top_layer = check_routing_settings("routing_settings", settings, tech, "M6") or tech.findLayer("M6")
    check_pin_layers("pin_layers", block, list(block.getBTerms()), top_layer)
    high = sorted({box.getTechLayer().getName() for net in block.getNets() for swire in net.getSWires()
                   for box in swire.getWires() if box.getTechLayer() is not None
                   and box.getTechLayer().getRoutingLevel() > top_layer.getRoutingLevel()})
    report("grid_layers", not high, f"supply grid at or below {top_layer.getName()}" if not high
           else f"supply grid uses {high}")

    check_scan_flops("scan_flops", block, (), 0)

    # CHAINS
    check_tile_chains(block)
    check_scan_enable(block, "scan_en_in")


# Chain j runs from scan_in[j] through SI and QN of its flops to scan_out[j]. Buffers and inverters on the way
# are followed, and every other cell or port on a net is functional load. A tile macro is entered at its
# scan_in[k] pin.
def chain_sinks(net, seen):
    sinks = []
    bterms = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        pin = iterm.getMTerm().getName()
        if (is_scan_flop(master) and pin == "SI") or (master.isBlock() and pin.startswith("scan_in")):
            sinks.append(iterm)
        elif master.getName().startswith(("BUF", "INV", "HB")) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    more_sinks, more_bterms = chain_sinks(out.getNet(), seen)
                    sinks += more_sinks
                    bterms += more_bterms
    bterms += [b.getName() for b in net.getBTerms() if b.getName().startswith("scan_out")]
    return sinks, bterms


# Returns the stages of one chain, each a flop or a (tile, segment) pair, and the first problem met. A tile
# entered at scan_in[k] is left at its own scan_out[k].
def walk_chain(block, chain, on_chain, tile_pins):
    start = block.findBTerm(f"scan_in[{chain}]")
    if start is None or start.getNet() is None:
        return [], f"scan_in[{chain}] missing or unconnected"
    net = start.getNet()
    stages = []
    while True:
        sinks, outputs = chain_sinks(net, set())
        if len(sinks) + len(outputs) != 1:
            flops = sum(1 for stage in stages if not isinstance(stage, tuple))
            return stages, (f"chain {chain} forks or breaks after {flops} flops at net {net.getName()} "
                            f"({len(sinks)} scan inputs, ports {outputs[:2]})")
        if outputs:
            if outputs[0] != f"scan_out[{chain}]":
                return stages, f"chain {chain} ends at {outputs[0]}"
            return stages, None

        inst = sinks[0].getInst()
        if inst.getMaster().isBlock():
            segment = int(re.fullmatch(r"scan_in\[(\d+)\]", sinks[0].getMTerm().getName()).group(1))
            if (inst.getName(), segment) in tile_pins:
                return stages, f"chain {chain} enters {inst.getName()} scan_in[{segment}] a second time"
            tile_pins.add((inst.getName(), segment))
            stages.append((inst.getName(), segment))
            out = inst.findITerm(f"scan_out[{segment}]")
            if out is None or out.getNet() is None:
                return stages, f"chain {chain} stops at {inst.getName()} with no scan_out[{segment}] net"
            net = out.getNet()
            continue

        if inst.getName() in on_chain:
            return stages, f"chain {chain} meets {inst.getName()} a second time"
        on_chain.add(inst.getName())
        stages.append(inst)
        qn = inst.findITerm("QN")
        if qn is None or qn.getNet() is None:
            return stages, f"chain {chain} stops at {inst.getName()} with no QN net"
        net = qn.getNet()


def check_tile_chains(block):
    scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    on_chain = set()
    lengths = []
    problems = []
    for chain in range(8):
        stages, problem = walk_chain(block, chain, on_chain, set())
        if problem:
            problems.append(problem)
            continue
        if any(isinstance(stage, tuple) for stage in stages):
            problems.append(f"chain {chain} passes a macro")
        lengths.append(len(stages))
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:2]}")
    report("chains", not problems and len(lengths) == 8,
           f"8 chains of {min(lengths)} to {max(lengths)} flops, {len(on_chain)} of {len(scan_flops)} scan flops"
           if not problems else "; ".join(problems[:3]))


# Every SE pin must reach the scan enable port through buffers alone.
def scan_enable_source(net, cache):
    key = net.getName()
    if key not in cache:
        source = None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if ports and not drivers:
            source = ports[0]
        elif len(drivers) == 1 and drivers[0].getInst().getMaster().getName().startswith(("BUF", "HB")):
            inputs = [i for i in drivers[0].getInst().getITerms() if i.isInputSignal() and i.getNet()]
            if len(inputs) == 1:
                source = scan_enable_source(inputs[0].getNet(), cache)
        cache[key] = source
    return cache[key]


def check_scan_enable(block, port):
    cache = {}
    wrong = []
    flops = 0
    for inst in block.getInsts():
        if not is_scan_flop(inst.getMaster()):
            continue
        flops += 1
        se = inst.findITerm("SE")
        source = scan_enable_source(se.getNet(), cache) if se is not None and se.getNet() is not None else None
        if source != port:
            wrong.append(f"{inst.getName()} from {source}")
    report("scan_enable", flops > 0 and not wrong,
           f"SE of {flops} scan flops buffered from {port}" if not wrong
           else f"{len(wrong)} scan flops not driven by {port}, e.g. {wrong[:2]}")


# TOP
TOP_SOUTH = re.compile(r"^(apb_p\w+(\[\d+\])?|core_clk|apb_clk|core_rst_n|apb_rst_n|scan_en|test_mode"
                       r"|scan_in\[\d+\]|scan_out\[\d+\])$")


TILE_ROW = [f"u_tile_{k}" for k in range(8)]
TOP_CHAINS = 9


# The clock port of a flop is found back through clock gates and buffers.
def clock_port(iterm, cache):
    net = iterm.getNet()
    if net is None:
        return None
    key = net.getName()
    if key not in cache:
        cache[key] = None
        ports = [b.getName() for b in net.getBTerms() if b.getIoType() == "INPUT"]
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if ports and not drivers:
            cache[key] = ports[0]
        elif len(drivers) == 1:
            gate = drivers[0].getInst()
            name = gate.getMaster().getName()
            source = gate.findITerm("CLK") if name.startswith("ICG") else \
                gate.findITerm("A") if name.startswith(("BUF", "INV", "HB")) else None
            if source is not None:
                cache[key] = clock_port(source, cache)
    return cache[key]


def covered(region, boxes):
    # Every cell of the grid made by the region and the boxes' edges must lie inside some box.
    x1, y1, x2, y2 = region
    xs = sorted({x1, x2} | {b[0] for b in boxes if x1 < b[0] < x2} | {b[2] for b in boxes if x1 < b[2] < x2})
    ys = sorted({y1, y2} | {b[1] for b in boxes if y1 < b[1] < y2} | {b[3] for b in boxes if y1 < b[3] < y2})
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if not any(b[0] <= xa and b[2] >= xb and b[1] <= ya and b[3] >= yb for b in boxes):
                return False
    return True


def check_top(db, settings):
    block = db.getChip().getBlock()
    tech = db.getTech()
    die = block.getDieArea()

    # tile row
    tiles = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == "olr_tile"}
    names = [f"u_tile_{k}" for k in range(8)]
    row = [tiles.get(name) for name in names]
    if len(tiles) != 8 or None in row:
        report("tile_row", False, f"found tiles {sorted(tiles)}, expected {names}")
        row = []
    else:
        boxes = [tile.getBBox() for tile in row]
        same_y = len({box.yMin() for box in boxes}) == 1
        ordered = all(a.xMax() <= b.xMin() for a, b in zip(boxes, boxes[1:]))
        orients = {tile.getName(): tile.getOrient() for tile in row}
        report("tile_row", same_y and ordered,
               f"one row at y {microns(boxes[0].yMin()):.3f} um, u_tile_0..u_tile_7 west to east"
               if same_y and ordered else f"y {sorted({microns(b.yMin()) for b in boxes})}, in order {ordered}")
        report("tile_orientation", set(orients.values()) == {"R0"},
               "all R0" if set(orients.values()) == {"R0"}
               else ", ".join(f"{n} {o}" for n, o in orients.items() if o != "R0"))
        channels = [microns(b.xMin() - a.xMax()) for a, b in zip(boxes, boxes[1:])]
        report("tile_channels", ordered and max(channels) <= 10.0,
               f"{min(channels):.3f} to {max(channels):.3f} um (at most 10)")

        # keep-outs
        blockages = [b.getBBox() for b in block.getBlockages()]
        blockages = [(b.xMin(), b.yMin(), b.xMax(), b.yMax()) for b in blockages]
        open_channels = []
        filled = []
        for k, (a, b) in enumerate(zip(boxes, boxes[1:])):
            region = (a.xMax(), a.yMin(), b.xMin(), a.yMax())
            if region[2] > region[0] and not covered(region, blockages):
                open_channels.append(f"{k}-{k + 1}")
            for inst in block.getInsts():
                if inst.getMaster().isBlock() or not inst.isPlaced():
                    continue
                box = inst.getBBox()
                if box.xMax() > region[0] and box.xMin() < region[2] and box.yMax() > region[1] \
                        and box.yMin() < region[3]:
                    filled.append(inst.getName())
        report("channel_keepouts", not open_channels,
               f"7 channels under placement blockages ({len(blockages)} blockages)" if not open_channels
               else f"channels {', '.join(open_channels)} not covered by placement blockages")
        report("channel_cells", not filled,
               "no cell placed in a channel" if not filled
               else f"{len(filled)} cells in channels, e.g. {', '.join(filled[:3])}")

    # SRAM columns
    srams = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram7_256x32"]
    if len(srams) != 4:
        report("sram_placement", False, f"{len(srams)} fakeram7_256x32 instances, 4 expected")
    else:
        ordered_srams = sorted(srams, key=lambda sram: x_center(sram.getBBox()))
        columns = {"west": ordered_srams[:2], "east": ordered_srams[2:]}
        problems = []
        for side, orient in (("west", "MY"), ("east", "R0")):
            column = columns[side]
            if len({sram.getBBox().xMin() for sram in column}) != 1:
                problems.append(f"{side} column not aligned ({', '.join(s.getName() for s in column)})")
            for sram in column:
                box = sram.getBBox()
                if sram.getOrient() != orient:
                    problems.append(f"{sram.getName()} {sram.getOrient()} in the {side} column")
                if row and box.xMax() > row[0].getBBox().xMin():
                    problems.append(f"{sram.getName()} not west of u_tile_0")
                # Signal pins must sit on the side that faces the other column.
                facing = box.xMax() if side == "west" else box.xMin()
                for iterm in sram.getITerms():
                    if iterm.getSigType() in ("POWER", "GROUND"):
                        continue
                    pin = iterm.getBBox()
                    if abs(x_center(pin) - facing) > (box.xMax() - box.xMin()) / 4:
                        problems.append(f"{sram.getName()} pin {iterm.getMTerm().getName()} away from the channel")
                        break
        if columns["west"][-1].getBBox().xMax() > columns["east"][0].getBBox().xMin():
            problems.append("the SRAM columns overlap")
        report("sram_placement", not problems,
               "two columns of two, west MY and east R0, pins facing the channel" if not problems
               else "; ".join(problems[:3]))

    # pins
    bterms = signal_bterms(block)
    misplaced = []
    for bterm in bterms:
        name = bterm.getName()
        boxes = pin_boxes(bterm)
        if name.startswith("in_"):
            side = "west"
        elif name.startswith("out_"):
            side = "east"
        elif TOP_SOUTH.match(name):
            side = "south"
        else:
            misplaced.append(f"{name} belongs to no edge")
            continue
        if not boxes:
            misplaced.append(f"{name} unplaced")
        elif any(edge_of(box, die) != side for box in boxes):
            misplaced.append(f"{name} on the {edge_of(boxes[0], die)} edge, {side} expected")
    report("pin_edges", not misplaced and bool(bterms),
           f"{len(bterms)} signal pins: in_* west, out_* east, APB, clocks, resets and test south"
           if not misplaced else f"{len(misplaced)} problems, e.g. {'; '.join(misplaced[:3])}")

    check_pin_layers("pin_layers", block, bterms, tech.findLayer("M7"))
    check_routing_settings("routing_settings", settings, tech, "M7")

    check_scan_flops("scan_flops", block, ("u_core_reset_sync", "u_apb_reset_sync"), 4)

    # CHAINS
    check_top_chains(block)
    check_scan_enable(block, "scan_en")


# Chains 0 to 7 run in core_clk from scan_in[j] through a west part of the top, segment j of u_tile_0 to u_tile_7
# and an east part to scan_out[j]. Chain 8 holds the apb_clk flops and passes no tile. The flow cuts each side
# into eighths, so the west parts differ by at most one flop and so do the east parts.
def check_top_chains(block):
    names = [f"scan_{side}[{chain}]" for side in ("in", "out") for chain in range(TOP_CHAINS)]
    ports = {b.getName(): b.getIoType() for b in block.getBTerms() if re.match(r"scan_(in|out)\b", b.getName())}
    wrong = [f"{name} missing" for name in names if name not in ports]
    wrong += [f"{name} is {ports[name]}" for name in names if name in ports
              and ports[name] != ("INPUT" if name.startswith("scan_in") else "OUTPUT")]
    wrong += [f"unexpected {name}" for name in sorted(set(ports) - set(names))]
    report("chain_ports", not wrong, "scan_in[8:0] and scan_out[8:0]" if not wrong else "; ".join(wrong[:3]))

    scan_flops = {inst.getName() for inst in block.getInsts() if is_scan_flop(inst.getMaster())}
    on_chain = set()
    tile_pins = set()
    walks = {}
    problems = []
    for chain in range(TOP_CHAINS):
        stages, problem = walk_chain(block, chain, on_chain, tile_pins)
        if problem:
            problems.append(problem)
        else:
            walks[chain] = stages
    missing = scan_flops - on_chain
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, e.g. {sorted(missing)[:2]}")
    report("chains", not problems and bool(scan_flops),
           f"{TOP_CHAINS} chains from scan_in[j] to scan_out[j], {len(on_chain)} of {len(scan_flops)} scan flops"
           if not problems else "; ".join(problems[:3]))

    # tile segments
    untraced = [chain for chain in range(TOP_CHAINS) if chain not in walks]
    order_problems = [f"chain {chain} not traced" for chain in untraced]
    parts = {}
    for chain, stages in walks.items():
        tiles = [stage for stage in stages if isinstance(stage, tuple)]
        counts = [0]
        for stage in stages:
            if isinstance(stage, tuple):
                counts.append(0)
            else:
                counts[-1] += 1
        expected = [(name, chain) for name in TILE_ROW] if chain < 8 else []
        if tiles != expected:
            step = next(k for k in range(max(len(tiles), len(expected))) if tiles[k:k + 1] != expected[k:k + 1])
            found = "{} scan_in[{}]".format(*tiles[step]) if step < len(tiles) else "no tile"
            wanted = "{} scan_in[{}]".format(*expected[step]) if step < len(expected) else "no tile"
            order_problems.append(f"chain {chain} passes {found} as tile {step}, {wanted} expected")
        elif any(counts[1:-1]):
            order_problems.append(f"chain {chain} holds {sum(counts[1:-1])} flops between tiles")
        parts[chain] = counts
    report("chain_tiles", not order_problems,
           "chains 0 to 7 through segment j of u_tile_0 to u_tile_7 in order, 8 tiles each, chain 8 no tile"
           if not order_problems else "; ".join(order_problems[:3]))

    # top-side lengths
    through = [chain for chain in range(8) if chain in parts and len(parts[chain]) == 9]
    west = [parts[chain][0] for chain in through]
    east = [parts[chain][-1] for chain in through]
    apb = parts.get(8, [])
    balanced = len(through) == 8 and max(west) - min(west) <= 1 and max(east) - min(east) <= 1 and len(apb) == 1
    report("chain_lengths", balanced,
           f"west parts {min(west)} to {max(west)}, east parts {min(east)} to {max(east)}, chain 8 {apb[0]} flops"
           if balanced else f"chains {through} traced through 8 tiles, west parts {west}, east parts {east}, "
                            f"chain 8 parts {apb}")
    for chain in sorted(parts):
        counts = parts[chain]
        if len(counts) > 1:
            print(f"      chain {chain}  {counts[0]} flops west, {len(counts) - 1} tiles, {counts[-1]} flops east")
        else:
            print(f"      chain {chain}  {counts[0]} flops, no tile")

    # clock domains
    cache = {}
    mixed = [f"chain {chain} not traced" for chain in untraced]
    for chain, stages in walks.items():
        clocks = {clock_port(stage.findITerm("CLK"), cache) for stage in stages if not isinstance(stage, tuple)}
        expected = "core_clk" if chain < 8 else "apb_clk"
        if clocks - {expected}:
            mixed.append(f"chain {chain} holds flops of {sorted(str(clock) for clock in clocks - {expected})}")
    report("chain_clocks", not mixed, "chains 0 to 7 in core_clk, chain 8 in apb_clk" if not mixed
           else "; ".join(mixed[:3]))


# MAIN
parser = argparse.ArgumentParser(description="Hold a placed database and its flow settings to the floorplan "
                                             "and scan targets.")
parser.add_argument("level", choices=("olr_tile", "olr_top"))
parser.add_argument("database")
parser.add_argument("--flow", help="flow folder of the level (default flow/LEVEL)")
args = parser.parse_args()

flow_dir = args.flow or os.path.join(REPO, "flow", args.level)
settings = sorted(glob.glob(os.path.join(flow_dir, "*.tcl")))
platform = os.path.join(os.path.dirname(flow_dir.rstrip("/")), "platform.tcl")
if os.path.isfile(platform):
    settings.insert(0, platform)

db = read_block(args.database)
if not settings:
    report("flow_settings", False, f"no flow scripts in {flow_dir}")
if db is not None:
    DBU = db.getChip().getBlock().getDbUnitsPerMicron()
    print(f"{args.level}: {args.database}")
    try:
        if args.level == "olr_tile":
            check_tile(db, settings)
        else:
            check_top(db, settings)
    except Exception as error:
        report("internal", False, f"{type(error).__name__}: {error}")

passed = bool(results) and all(results)
print(f"TARGETS {args.level} {'PASS' if passed else 'FAIL'}")
sys.exit(0 if passed else 1)
