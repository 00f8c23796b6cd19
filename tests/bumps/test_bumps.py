#!/usr/bin/env python3
"""Unit test of flow/olr_top/bumps.py on a small strap report: the feed points it writes, its check mode, and
its refusal of a report that leaves a bump without a strap of its net."""
import os
import subprocess
import sys
import tempfile

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "olr_top", "bumps.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
import bumps  # noqa: E402

CONFIG = f"[power]\n{bumps.BEGIN}\nsources.VDD = []\n{bumps.END}\n[other]\n"


def run(*arguments):
    return subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True)


def straps(path, pitch, vss=True):
    # VDD and VSS alternate every pitch / 2 over a 100 um by 60 um die; without vss, one VSS strap at x 90 um.
    with open(path, "w") as stream:
        stream.write("net,x_um,width_um,y_low_um,y_high_um\n")
        x = 1.0
        index = 0
        while x < 99.0:
            net = "VDD" if index % 2 == 0 else "VSS"
            if vss or net == "VDD":
                stream.write(f"{net},{x:.3f},1.800,0.000,60.000\n")
            x += pitch / 2
            index += 1
        if not vss:
            stream.write("VSS,90.000,1.800,0.000,60.000\n")


def main():
    failures = []
    with tempfile.TemporaryDirectory() as work:
        report = os.path.join(work, "straps.csv")
        config = os.path.join(work, "config.toml")
        straps(report, 6.0)
        with open(config, "w") as stream:
            stream.write(CONFIG)

        # Two bump columns (15.88 and 59.08 um) in three rows, checkerboard: column 0 has VDD in rows 0 and 2.
        if run(report, config, "--check").returncode == 0:
            failures.append("--check passed a configuration with stale feed points")
        result = run(report, config)
        if result.returncode != 0:
            failures.append(f"writing failed: {result.stderr}")
        text = open(config).read()
        if not text.endswith("[other]\n") or text.count("sources.VDD") != 1:
            failures.append("the lines outside the markers changed")
        vdd = text.split("sources.VDD = [")[1].split("]\n")[0]
        # Column 0 row 0: VDD straps at 1 + 6k lie wholly within 7.88..23.88 at x = 13 and 19.
        for point in ('["M9", 13.000, 10.00]', '["M9", 19.000, 16.00]', '["M9", 13.000, 56.00]'):
            if point not in vdd:
                failures.append(f"missing VDD feed point {point}")
        if '["M9", 7.000,' in vdd or '["M9", 25.000,' in vdd:
            failures.append("a VDD strap outside the pad got feed points")
        if run(report, config, "--check").returncode != 0:
            failures.append("--check failed a configuration it had just written")

        # A report without VSS straps near the west edge leaves the VSS bump of column 0 with none under its pad.
        straps(report, 6.0, vss=False)
        result = run(report, config)
        if result.returncode == 0 or "no VSS strap" not in result.stderr:
            failures.append("a bump without a strap of its net was accepted")

    for failure in failures:
        print("FAIL", failure)
    print("bumps: " + ("PASS" if not failures else f"{len(failures)} failures"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
