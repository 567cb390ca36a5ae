#!/usr/bin/env python3
"""Spare cells of a layout by type and region, used and free, and the registers' distance to them."""
import argparse
import numpy
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
REGISTER = re.compile(r"^(SDFH|DFFH|DFFL|DLL|ASYNC_DFF)")


def fail(message):
    print(f"fault: {message}")
    print("FAIL")
    sys.exit(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units or "COMPONENTS" not in text:
        fail(f"{path} is not a placed DEF")
    micron = float(units.group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    components = {name.replace("\\", ""): (master, int(x) / micron, int(y) / micron)
                  for name, master, x, y in COMPONENT.findall(section)}
    nets = text[text.index("\nNETS"):text.index("\nEND NETS")] if "\nNETS" in text else ""
    return components, nets


def region(name):
    match = re.match(r"spare_s(\d+)_", name)
    return f"stage {match.group(1)}" if match else "grid"


def kind(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--reach", type=float, default=15.0, help="largest distance of a register to a grid spare, um")
    args = parser.parse_args()

    components, nets = read_def(args.layout)
    spares = {name: value for name, value in components.items()
              if name.startswith("spare_") and "_tie_" not in name}
    ties = [name for name in components if name.startswith("spare_") and "_tie_" in name]
    if not spares:
        fail(f"no spare cells in {args.layout}")
    cells = [name for name, (master, _, _) in components.items()
             if not re.match(r"(FILLER|DECAP|TAPCELL)", master) and master != "fakeram_256x128"]

    # a spare is used where its output pin stands in a net; inputs on tie nets only otherwise
    used = {name for name in re.findall(r"\(\s*(spare_\S+)\s+Y\s*\)", nets) if name in spares}

    regions = sorted({region(name) for name in spares}, key=lambda item: (item != "grid", item))
    kinds = sorted({kind(master) for master, _, _ in spares.values()})
    print(f"layout {args.layout}")
    print(f"spare cells {len(spares)} and tie cells {len(ties)}, of {len(cells)} cells "
          f"({100.0 * len(spares) / len(cells):.2f}% spare)")
    clusters = {re.match(r"(spare_g\d+_\d+)_", name).group(1) for name in spares if region(name) == "grid"}
    print(f"grid clusters {len(clusters)}")
    print()
    print("free / all by type and region")
    print(f"{'type':12s}" + "".join(f"{item:>11s}" for item in regions) + f"{'total':>11s}")
    for item in kinds:
        row = f"{item:12s}"
        total_free = total = 0
        for place in regions:
            members = [name for name, (master, _, _) in spares.items()
                       if kind(master) == item and region(name) == place]
            free = [name for name in members if name not in used]
            total_free += len(free)
            total += len(members)
            row += f"{len(free):>5d} / {len(members):<3d}"
        print(row + f"{total_free:>5d} / {total:<3d}")
    print()

    if used:
        print(f"used spares {len(used)}")
        for name in sorted(used):
            master, x, y = spares[name]
            print(f"  {name:24s} {master:24s} at {x:8.2f} {y:8.2f} um")
        print()

    # every register near a grid cluster
    grid = numpy.array([(x, y) for name, (_, x, y) in spares.items() if region(name) == "grid"])
    registers = [(name, x, y) for name, (master, x, y) in components.items() if REGISTER.match(master)]
    distances = []
    for start in range(0, len(registers), 1000):
        chunk = registers[start:start + 1000]
        points = numpy.array([(x, y) for _, x, y in chunk])
        nearest = numpy.sqrt(((points[:, None, :] - grid[None, :, :]) ** 2).sum(axis=2)).min(axis=1)
        distances.extend((float(distance), name) for distance, (name, _, _) in zip(nearest, chunk))
    if not distances:
        fail("no registers found")
    distances.sort()
    worst, worst_name = distances[-1]
    middle = distances[len(distances) // 2][0]
    share = 100.0 * sum(1 for distance, _ in distances if distance <= args.reach) / len(distances)
    print(f"registers {len(distances)}: distance to the nearest grid spare median {middle:.1f} um, "
          f"largest {worst:.1f} um ({worst_name}), {share:.2f}% within {args.reach:.0f} um")
    if worst <= args.reach * 1.2:
        print("PASS")
    else:
        print(f"fault: a register lies {worst:.1f} um from the nearest grid spare, beyond {args.reach * 1.2:.0f} um")
        print("FAIL")


if __name__ == "__main__":
    main()
