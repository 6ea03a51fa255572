"""Endpoints whose slack moved in ECO 1"""

import csv
import sys
from pathlib import Path

THRESHOLD_PS = 1.0


def read(path):
    slacks = {}
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            slacks[(row["corner"], row["check"], row["endpoint"])] = float(row["slack_ps"])
    return slacks


def main():
    folder = Path(sys.argv[1])
    for mode in ("func", "scan_shift"):
        before = read(folder / f"release.{mode}.endpoints.tsv")
        after = read(folder / f"eco1.{mode}.endpoints.tsv")
        for corner in ("ss", "tt", "ff"):
            for check in ("setup", "hold"):
                keys = {key for key in before.keys() | after.keys() if key[:2] == (corner, check)}
                worst_before = min(before[key] for key in keys if key in before)
                worst_after = min(after[key] for key in keys if key in after)
                moved = sorted((after[key] - before[key], key[2]) for key in keys
                               if key in before and key in after and abs(after[key] - before[key]) > THRESHOLD_PS)
                new = sorted(key[2] for key in keys if key not in before)
                gone = sorted(key[2] for key in keys if key not in after)
                print(f"{mode} {corner} {check}: worst {worst_before:.1f} -> {worst_after:.1f} ps, "
                      f"{len(moved)} endpoints moved by more than {THRESHOLD_PS:.0f} ps, {len(new)} new, {len(gone)} gone")
                for change, endpoint in moved[:5]:
                    print(f"  {endpoint}: {before[(corner, check, endpoint)]:.1f} -> "
                          f"{after[(corner, check, endpoint)]:.1f} ps ({change:+.1f})")
                if moved and moved[-1][0] > 0:
                    change, endpoint = moved[-1]
                    print(f"  most improved {endpoint}: {change:+.1f} ps")
                for endpoint in new[:3]:
                    print(f"  new endpoint {endpoint}: {after[(corner, check, endpoint)]:.1f} ps")


if __name__ == "__main__":
    main()
