import argparse
import glob
import re
import os
import random
import subprocess
import sys

from netlist import Design, NetlistError, read_netlists

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", ".."))
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
SCAN_FLOP = "SDFH"
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV",)
# The reset synchronizers' asynchronous flops are the only flops outside the chains, because test_mode bypasses them.
UNCHAINED = ("DFFASRHQN",)

# Chain j of the top runs through segment j of every tile in order. Chain 8 stays in the top.
LEVELS = {
    "olr_tile": {"chains": 8, "clocks": ["core_clk"] * 8, "tiles": 0},
    "olr_top": {"chains": 9, "clocks": ["core_clk"] * 8 + ["apb_clk"], "tiles": 8},
}


class ScanError(Exception):
    pass


def kind(cell):
    if cell.startswith(SCAN_FLOP):
        return "flop"
    if cell.startswith(BUFFERS):
        return "buffer"
    if cell.startswith(INVERTERS):
        return "inverter"
    return "other"


# STRUCTURAL TRACE
# From a net, follow buffers and inverters to the next scan input or scan_out port. Exactly one must be found.
def next_stage(design, net, outputs):
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, inversions = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in outputs:
            found.append(("port", outputs[net], inversions))
        for number, pin in design.loads.get(net, []):
            cell = design.leaves[number][0]
            if kind(cell) == "flop" and pin == "SI":
                found.append(("flop", number, inversions))
            elif kind(cell) in ("buffer", "inverter") and pin == "A":
                step = 1 if kind(cell) == "inverter" else 0
                pending.append((design.find(design.leaves[number][2]["Y"]), inversions + step))
    return found


def clock_root(design, net, memo):
    path = []
    while net not in memo:
        path.append(net)
        if net not in design.drivers:
            root = net if "/" not in net else None
            break
        number, pin = design.drivers[net]
        cell, _, pins = design.leaves[number]
        if kind(cell) in ("buffer", "inverter"):
            net = design.find(pins["A"])
        elif cell.startswith("ICG") and pin == "GCLK":
            net = design.find(pins["CLK"])
        else:
            root = None
            break
    else:
        root = memo[net]
    for visited in path:
        memo[visited] = root
    return root


def trace_chains(design, module, level):
    settings = LEVELS[level]
    scan_in = module.bits("scan_in")
    scan_out = module.bits("scan_out")
    if len(scan_in) != settings["chains"] or len(scan_out) != settings["chains"]:
        raise ScanError(f"{level} has {len(scan_in)} scan inputs and {len(scan_out)} scan outputs")
    outputs = {design.find(bit): bit for bit in scan_out}
    memo = {}
    chains = []
    owner = {}
    for chain in range(settings["chains"]):
        start = f"scan_in[{chain}]"
        net = design.find(start)
        flops = []
        inversions = 0
        while True:
            found = next_stage(design, net, outputs)
            if len(found) != 1:
                where = design.leaves[flops[-1]][1] if flops else start
                raise ScanError(f"chain {chain}: {len(found)} next stages after {where}")
            stage, target, steps = found[0]
            inversions += steps
            if stage == "port":
                if target != f"scan_out[{chain}]":
                    raise ScanError(f"chain {chain} ends on {target}")
                break
            if target in owner:
                raise ScanError(f"chain {chain} reaches {design.leaves[target][1]}, already in chain {owner[target]}")
            owner[target] = chain
            flops.append(target)
            inversions += 1
            net = design.find(design.leaves[target][2]["QN"])

        for number in flops:
            cell, path, pins = design.leaves[number]
            root = clock_root(design, design.find(pins["CLK"]), memo)
            if root != settings["clocks"][chain]:
                raise ScanError(f"chain {chain}: {path} is clocked from {root}, not {settings['clocks'][chain]}")

        # Blocks along the chain in order, the level's own flops named after the level
        segments = []
        for number in flops:
            path = design.leaves[number][1]
            segment = path.split("/")[0] if "/" in path else level
            if not segments or segments[-1][0] != segment:
                segments.append([segment, 0])
            segments[-1][1] += 1
        chains.append({"flops": len(flops), "parity": inversions % 2, "segments": segments})

    scan_flops = [number for number, leaf in enumerate(design.leaves) if kind(leaf[0]) == "flop"]
    unchained = [design.leaves[number][1] for number in scan_flops if number not in owner]
    if unchained:
        raise ScanError(f"{len(unchained)} scan flops in no chain, among them {unchained[:3]}")
    plain = [path for cell, path, _ in design.leaves
             if (cell.startswith(("DFF", "DHL", "DLL", "SDF", "ASYNC")) and kind(cell) != "flop"
                 and not cell.startswith(UNCHAINED))]
    if plain:
        raise ScanError(f"{len(plain)} flops or latches without scan, among them {plain[:3]}")

    tiles = settings["tiles"]
    if tiles:
        for chain, record in enumerate(chains):
            names = [name for name, _ in record["segments"] if name != level]
            expected = [f"u_tile_{tile}" for tile in range(tiles)] if chain < tiles else []
            if names != expected:
                raise ScanError(f"chain {chain} passes {names}, expected {expected}")
    return chains, len(scan_flops)


# CELL MODELS
# Combinational cells come from the kit's Liberty through Yosys. Flops, the clock gate and the SRAM are the hand
# models in cells/, because read_liberty leaves the clock gate out and the kit's own Verilog misbehaves in Verilator.
def cell_models(design, work):
    lib_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE"):
            found = glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise ScanError(f"no single Liberty file for {group} {vt} in {lib_dir}")
            libraries += found
    liberty_models = os.path.join(work, "cells_liberty.v")
    script = " ".join(f"read_liberty -ignore_miss_func {path};" for path in libraries)
    script += f" write_verilog -noattr {liberty_models}"
    run(["yosys", "-q", "-p", script], os.path.join(work, "cells_yosys.log"))

    # Cells with no pin at all (taps, fillers) get empty modules.
    hand_models = sorted(glob.glob(os.path.join(HERE, "cells", "*.v")))
    empty = sorted({cell for cell, _, pins in design.leaves if not pins})
    physical_models = os.path.join(work, "cells_physical.v")
    with open(physical_models, "w") as stream:
        for cell in empty:
            stream.write(f"module {cell};\nendmodule\n")

    # The hand models are written for LVT; the RVT and SLVT flavours of a cell have the same function, and the
    # top's ECO stage moves flops to RVT for hold.
    flavour_models = os.path.join(work, "cells_flavours.v")
    with open(flavour_models, "w") as stream:
        for path in hand_models:
            text = open(path).read()
            for name in re.findall(r"^\s*module\s+(\w+_ASAP7_75t)_L\b", text, re.M):
                for flavour in ("R", "SL"):
                    stream.write(re.sub(rf"\b{name}_L\b", f"{name}_{flavour}", text))
    return [liberty_models, physical_models, flavour_models] + hand_models


def run(command, log, timeout=1200):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout,
                                    env=dict(os.environ, TMPDIR="/tmp"))
    except subprocess.TimeoutExpired:
        raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode:
        with open(log) as stream:
            tail = stream.read().splitlines()[-15:]
        raise ScanError(f"{command[0]} failed, see {log}:\n" + "\n".join(tail))


# STIMULUS
# Zeros fill every chain, a single one measures its length, and a pseudo-random sequence per chain follows,
# then zeros again until the last random bit has left the longest chain.
def stimulus(chains, longest, seed):
    margin = longest + 16
    generator = random.Random(seed)
    streams = []
    for _ in range(chains):
        bits = [0] * margin + [1] + [0] * margin
        bits += [generator.getrandbits(1) for _ in range(2 * margin)]
        bits += [0] * margin
        streams.append(bits)
    return streams, margin


def analyse(chain, sent, received, margin, expected):
    # The one is sent in cycle margin. Before it the chain holds only zeros, so the output shows the parity.
    parity = received[margin]
    changes = [cycle for cycle in range(margin, 2 * margin + 1) if received[cycle] != parity]
    if len(changes) != 1:
        return f"chain {chain}: the single one came out {len(changes)} times"
    length = changes[0] - margin
    if length != expected["flops"]:
        return f"chain {chain}: {length} stages measured, {expected['flops']} in the netlist"
    if parity != expected["parity"]:
        return f"chain {chain}: output parity {parity}, {expected['parity']} expected from the inversions"
    for cycle in range(length, len(received)):
        if received[cycle] != sent[cycle - length] ^ parity:
            return f"chain {chain}: bit sent in cycle {cycle - length} came out wrong in cycle {cycle}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="+", help="the level's netlist first, then the netlists of its blocks")
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work or os.path.join(REPO, "build", "own_checks", f"scan_{arguments.level}"))
    os.makedirs(work, exist_ok=True)

    try:
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise ScanError(f"no netlist {path}")
        modules = read_netlists(arguments.netlists)
        design = Design(modules, arguments.level)
        design.index(OUTPUT_PINS)
        chains, flop_count = trace_chains(design, modules[arguments.level], arguments.level)
        for chain, record in enumerate(chains):
            route = " ".join(f"{name}:{count}" for name, count in record["segments"])
            print(f"chain {chain}: {record['flops']} flops, parity {record['parity']}, {route}")
        print(f"{flop_count} scan flops, all in chains")

        sources = cell_models(design, work) + [os.path.abspath(path) for path in arguments.netlists]
        sources.append(os.path.join(HERE, "scan_tb.sv"))
        defines = ["-DOLR_TOP"] if arguments.level == "olr_top" else []
        run(["verilator", "--binary", "-j", str(arguments.threads), "--top-module", "scan_tb",
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP", "-Wno-PINMISSING", "--Mdir",
             os.path.join(work, "obj"), *defines, *sources], os.path.join(work, "verilator.log"))

        streams, margin = stimulus(len(chains), max(record["flops"] for record in chains), arguments.seed)
        cycles = len(streams[0])
        stimulus_file = os.path.join(work, "stimulus.txt")
        response_file = os.path.join(work, "response.txt")
        with open(stimulus_file, "w") as stream:
            for cycle in range(cycles):
                stream.write("".join(str(streams[chain][cycle]) for chain in reversed(range(len(chains)))) + "\n")
        if os.path.exists(response_file):
            os.remove(response_file)
        run([os.path.join(work, "obj", "Vscan_tb"), f"+stimulus={stimulus_file}", f"+response={response_file}",
             f"+cycles={cycles}"], os.path.join(work, "simulation.log"))

        with open(response_file) as stream:
            lines = stream.read().split()
        if len(lines) != cycles or any(len(line) != len(chains) or set(line) - {"0", "1"} for line in lines):
            raise ScanError(f"{response_file} does not hold {cycles} lines of {len(chains)} known bits")
        faults = []
        for chain, record in enumerate(chains):
            received = [int(line[len(chains) - 1 - chain]) for line in lines]
            fault = analyse(chain, streams[chain], received, margin, record)
            print(fault or f"chain {chain}: {record['flops']} stages measured, {cycles - record['flops']} bits compared")
            if fault:
                faults.append(fault)
        if faults:
            raise ScanError(f"{len(faults)} of {len(chains)} chains failed")
    except (ScanError, NetlistError, OSError) as error:
        print(error)
        print(f"SCAN FAIL {arguments.level}")
        return 1
    print(f"SCAN PASS {arguments.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
