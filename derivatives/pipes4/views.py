# Hand-off views of the four-pipe derivative under their own cell name.
#
# The RTL top, and so every view that the shared scripts write, is named rate_estimator. The derivative's views carry
# the cell name rate_estimator_pipes4, so that a top-level library can hold them beside those of release 1.1. This
# script copies one view and renames the cell in it: the GDS top cell, the LEF macro, the Liberty library and cell,
# the netlist module, the SPEF design and the SDC's current design. It changes nothing else, and fails when the view
# does not hold the expected name lines or when any other line would differ.
#
#   python3 derivatives/pipes4/views.py IN OUT [NAME]
#
# NAME is the new cell name, rate_estimator_pipes4 by default (release 2.1 gives rate_estimator_pipes4_compact).

import re
import sys

OLD = "rate_estimator"
NEW = "rate_estimator_pipes4"

# For each kind of text view, the lines that name the cell, and how many of each the view must hold
RULES = {
    ".lef": [(r"^MACRO rate_estimator$", 1), (r"^  FOREIGN rate_estimator 0 0 ;$", 1), (r"^END rate_estimator$", 1)],
    ".lib": [(r"^library \(rate_estimator_(ss|ff)\) \{$", 1), (r'^  cell \("rate_estimator"\) \{$', 1)],
    ".v": [(r"^module rate_estimator \(", 1)],
    ".spef": [(r'^\*DESIGN "rate_estimator"$', 1)],
    ".sdc": [(r"^current_design rate_estimator$", 1)],
}


def rename_text(src, dst, rules):
    with open(src) as handle:
        lines = handle.read().split("\n")
    counts = [0] * len(rules)
    changed = 0
    for index, line in enumerate(lines):
        for rule, (pattern, _) in enumerate(rules):
            if re.match(pattern, line):
                counts[rule] += 1
                new = re.sub(r"\brate_estimator(?=(_ss|_ff)?\b)", NEW, line, count=1)
                if new == line:
                    sys.exit(f"VIEWS FAILED: {src}:{index + 1} names the cell but was not renamed")
                lines[index] = new
                changed += 1
                break
    for (pattern, wanted), found in zip(rules, counts):
        if found != wanted:
            sys.exit(f"VIEWS FAILED: {src} has {found} lines matching {pattern}, expected {wanted}")
    with open(dst, "w") as handle:
        handle.write("\n".join(lines))
    print(f"Wrote {dst}: {changed} lines renamed from {OLD} to {NEW}, {len(lines) - changed} lines unchanged")


def rename_gds(src, dst):
    import klayout.db as db

    layout = db.Layout()
    layout.read(src)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [OLD]:
        sys.exit(f"VIEWS FAILED: {src} has top cells {tops}, expected [{OLD}]")
    if layout.cell(NEW) is not None:
        sys.exit(f"VIEWS FAILED: {src} already holds a cell {NEW}")
    layout.cell(OLD).name = NEW
    layout.write(dst)
    check = db.Layout()
    check.read(dst)
    tops = [cell.name for cell in check.top_cells()]
    if tops != [NEW] or check.cells() != layout.cells():
        sys.exit(f"VIEWS FAILED: {dst} has top cells {tops} and {check.cells()} cells")
    print(f"Wrote {dst}: top cell renamed from {OLD} to {NEW}, {check.cells()} cells")


def main():
    global NEW
    src, dst = sys.argv[1], sys.argv[2]
    if len(sys.argv) > 3:
        NEW = sys.argv[3]
    suffix = "." + src.rsplit(".", 1)[-1]
    if suffix == ".gds":
        rename_gds(src, dst)
    elif suffix in RULES:
        rename_text(src, dst, RULES[suffix])
    else:
        sys.exit(f"VIEWS FAILED: no rule for {src}")


if __name__ == "__main__":
    main()
