"""Compare the signal pins of two block abstracts (LEF): the outline, and for each port or bus its edge and the span
of its pins' offsets along that edge in each. Prints an RST table for the integration notes.

Usage: pin_compare.py OLD.lef NEW.lef
"""
import re
import sys


def read_pins(path):
    text = open(path).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not match:
        sys.exit(f"pin_compare: no SIZE in {path}")
    width, height = map(float, match.groups())
    pins = {}
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1(?=\s)", text, re.S):
        name, body = pin.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        rect = re.search(r"LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not rect:
            sys.exit(f"pin_compare: pin {name} in {path} has no rectangle")
        x0, y0, x1, y1 = map(float, rect.groups()[1:])
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distances = {"west": x, "east": width - x, "south": y, "north": height - y}
        edge = min(distances, key=distances.get)
        offset = y if edge in ("west", "east") else x
        pins[name] = (edge, offset)
    if not pins:
        sys.exit(f"pin_compare: no signal pins in {path}")
    return (width, height), pins


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    (old_w, old_h), old = read_pins(sys.argv[1])
    (new_w, new_h), new = read_pins(sys.argv[2])
    if set(old) != set(new):
        sys.exit(f"pin_compare: the pin sets differ: {sorted(set(old) ^ set(new))[:10]}")
    groups = {}
    for name in old:
        groups.setdefault(bus(name), []).append(name)
    print(f"Outline: {old_w:.3f} x {old_h:.3f} um, then {new_w:.3f} x {new_h:.3f} um; {len(old)} signal pins")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Port")
    print("     - Pins")
    print("     - Edge")
    print("     - Offsets, first")
    print("     - Offsets, second")
    print("     - Largest move")
    moved_edges = 0
    for group in sorted(groups, key=lambda g: (old[groups[g][0]][0], min(old[n][1] for n in groups[g]))):
        names = groups[group]
        edges = {old[n][0] for n in names} | {new[n][0] for n in names}
        if any(old[n][0] != new[n][0] for n in names):
            moved_edges += 1
        old_offsets = [old[n][1] for n in names]
        new_offsets = [new[n][1] for n in names]
        largest = max(abs(new[n][1] - old[n][1]) for n in names)
        print(f"   * - ``{group}``")
        print(f"     - {len(names)}")
        print(f"     - {', '.join(sorted(edges))}")
        print(f"     - {min(old_offsets):.3f} to {max(old_offsets):.3f}")
        print(f"     - {min(new_offsets):.3f} to {max(new_offsets):.3f}")
        print(f"     - {largest:.3f}")
    print()
    print(f"Ports or buses with a pin on another edge: {moved_edges}")


if __name__ == "__main__":
    main()
