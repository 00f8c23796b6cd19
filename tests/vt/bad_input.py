import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
REPO = os.path.abspath(os.path.join(HERE, "..", ".."))
CELL = re.compile(r"^( *[A-Za-z0-9]+_ASAP7_75t_)L( )", re.M)


# DAMAGE
def slvt_heavy(text):
    total = len(CELL.findall(text))
    swapped = {"count": 0}

    def swap(match):
        if swapped["count"] >= 0.4 * total:
            return match.group(0)
        swapped["count"] += 1
        return f"{match.group(1)}SL{match.group(2)}"

    return CELL.sub(swap, text), f"{swapped['count'] if total else 0} LVT cells turned into SLVT"


def truncated(text):
    return text[: len(text) // 2], "netlist cut in half"


DAMAGES = {"slvt_heavy": slvt_heavy, "truncated": truncated}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="a tile netlist")
    parser.add_argument("--work", default=os.path.join(REPO, "build", "own_checks", "vt_bad_input"))
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    with open(arguments.netlist) as stream:
        original = stream.read()

    missed = 0
    for name in list(DAMAGES) + ["missing_netlist"]:
        netlist = os.path.join(arguments.work, f"{name}.v")
        if name in DAMAGES:
            text, detail = DAMAGES[name](original)
            with open(netlist, "w") as stream:
                stream.write(text)
        else:
            detail = "netlist file absent"
            if os.path.exists(netlist):
                os.remove(netlist)
        result = subprocess.run([sys.executable, os.path.join(HERE, "vt_share.py"), "olr_tile", netlist],
                                capture_output=True, text=True, timeout=600)
        lines = result.stdout.strip().splitlines()
        caught = result.returncode != 0 and bool(lines) and lines[-1].startswith("VT FAIL")
        print(f"{name}: {detail}: {'caught' if caught else 'MISSED'} ({lines[-1] if lines else 'no output'})")
        missed += not caught

    print("BAD INPUT PASS" if missed == 0 else "BAD INPUT FAIL")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
