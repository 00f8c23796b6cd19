import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", ".."))
INSTANCE = re.compile(r"^ *(\S+) (\\?\S+) +\((.*?)\);", re.M | re.S)
PASSING = re.compile(r"chain \d+: \d+ (flops, parity|stages measured, \d+ bits compared)|\d+ scan flops|SCAN ")


# DAMAGE
# Each damage edits the first matching instance of a tile netlist written by OpenROAD.
def tie_pin(text, cell_prefix, pin, value):
    for match in INSTANCE.finditer(text):
        if match.group(1).startswith(cell_prefix):
            body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}({value})", match.group(3), count=1)
            detail = f"{pin} of {match.group(2).strip()} tied to {value}"
            return text[:match.start(3)] + body + text[match.end(3):], detail
    raise RuntimeError(f"no {cell_prefix} instance")


def scan_enable_low(text):
    return tie_pin(text, "SDFH", "SE", "1'b0")


def clock_gate_closed(text):
    return tie_pin(text, "ICG", "SE", "1'b0")


def skip_flop(text):
    flops = [match for match in INSTANCE.finditer(text) if match.group(1).startswith("SDFH")]
    first = flops[0]
    scan_input = re.search(r"\.SI\(([^)]*)\)", first.group(3)).group(1)
    output = re.search(r"\.QN\(([^)]*)\)", first.group(3)).group(1)
    for match in flops[1:]:
        if re.search(rf"\.SI\({re.escape(output)}\)", match.group(3)):
            body = match.group(3).replace(f".SI({output})", f".SI({scan_input})")
            detail = f"{match.group(2).strip()} takes SI from in front of {first.group(2).strip()}"
            return text[:match.start(3)] + body + text[match.end(3):], detail
    raise RuntimeError("the first flop drives no scan input directly")


DAMAGES = {"scan_enable_low": scan_enable_low, "clock_gate_closed": clock_gate_closed, "skip_flop": skip_flop}


def flush(netlist, work):
    command = [sys.executable, os.path.join(HERE, "flush.py"), "olr_tile", netlist, "--work", work]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1200)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a stitched tile netlist")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "own_checks", "scan_bad_input"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as stream:
        original = stream.read()

    missed = 0
    cases = [(name, damage) for name, damage in DAMAGES.items()] + [("missing_netlist", None)]
    for name, damage in cases:
        netlist = os.path.join(arguments.work, f"{name}.v")
        if damage is None:
            detail = "netlist file absent"
            if os.path.exists(netlist):
                os.remove(netlist)
        else:
            text, detail = damage(original)
            with open(netlist, "w") as stream:
                stream.write(text)
        code, lines = flush(netlist, os.path.join(arguments.work, name))
        caught = code != 0 and lines and lines[-1] == "SCAN FAIL olr_tile"
        reason = next((line for line in lines if not PASSING.match(line)), "no fault reported")
        print(f"{name}: {detail}: {'caught' if caught else 'MISSED'} ({reason})")
        missed += not caught

    print("BAD INPUT PASS" if missed == 0 else "BAD INPUT FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
