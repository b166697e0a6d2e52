#!/usr/bin/env python3
"""What differs between two views folders of antlia_sce, as an integrator swapping one macro for the other sees it.

usage: scripts/views_compare.py OLD_VIEWS NEW_VIEWS

Reads each folder's abstract (antlia_sce.lef), timing models (antlia_sce_<corner>.lib) and constraints
(antlia_sce_<mode>_<corner>.sdc) and prints: the outline and pins (names, directions, uses, shapes on each layer)
and the largest antenna ratio of the block's own metal to gate on a pin; per corner, the model's pins, their arc kinds
(related pin and timing type) and the clock tree paths (rise); per mode and corner, the constraint lines that
differ. It exits 1 when a file is missing or a LEF pin or Liberty cell cannot be read, and 0 otherwise, whatever
differs: it is a report, and the sign-off's frozen check judges the footprint.
"""
import re
import sys
from pathlib import Path

CORNERS = ("slow_1p08V_125C", "fast_1p32V_m40C")
MODES = ("func", "shift")


def fail(message):
    print(f"views_compare: {message}")
    sys.exit(1)


def read(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def lef_pins(text, name):
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        fail(f"{name}: no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pin, body = match.group(1), match.group(2)
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.\s]+);", line)
            if found and layer:
                shapes.append((layer, tuple(float(value) for value in found.group(1).split())))
        gate = {m.group(2): float(m.group(1))
                for m in re.finditer(r"ANTENNAGATEAREA\s+([\d.]+)\s+LAYER\s+(\S+)", body)}
        metal = {m.group(2): float(m.group(1))
                 for m in re.finditer(r"ANTENNAPARTIALMETALAREA\s+([\d.]+)\s+LAYER\s+(\S+)", body)}
        diffusion = {m.group(2) for m in re.finditer(r"ANTENNADIFFAREA\s+([\d.]+)\s+LAYER\s+(\S+)", body)}
        # as the views' abstract check reads it: on layers with no diode joined
        ratio = max((area / gate[layer] for layer, area in metal.items() if gate.get(layer) and layer not in diffusion),
                    default=0.0)
        pins[pin] = {"direction": direction.group(1) if direction else "",
                     "use": use.group(1) if use else "SIGNAL", "shapes": sorted(shapes), "ratio": ratio}
    if not pins:
        fail(f"{name}: no PIN read")
    return (float(size.group(1)), float(size.group(2))), pins


def liberty(text, name):
    cell = re.search(r"cell\s*\(\s*\"?antlia_sce\"?\s*\)", text)
    if not cell:
        fail(f"{name}: no cell antlia_sce")
    pins = {}
    clocks = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        pin = match.group(1)
        # the pin's group, up to its closing brace
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        body = text[match.end():index]
        direction = re.search(r"direction\s*:\s*\"?(\w+)", body)
        arcs = set()
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{(.*?)\n\s*\}", body, re.S):
            related = re.search(r"related_pin\s*:\s*\"?([^\";]+)", timing.group(1))
            kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing.group(1))
            kind = kind.group(1) if kind else "combinational"
            arcs.add(((related.group(1).strip() if related else "?"), kind))
            value = re.search(r"cell_rise[^{]*\{\s*values\s*\(\s*\"([-\d.]+)", timing.group(1))
            if kind.endswith("clock_tree_path") and value:
                clocks[f"{pin} {kind}"] = float(value.group(1))
        pins[pin] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    if not pins:
        fail(f"{name}: no pin read")
    return pins, clocks


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        sys.exit(2)
    old, new = Path(sys.argv[1]), Path(sys.argv[2])
    print(f"views of {new} against {old}")

    (old_size, old_pins), (new_size, new_pins) = (lef_pins(read(folder / "antlia_sce.lef"), folder / "antlia_sce.lef")
                                                  for folder in (old, new))
    print(f"outline: {new_size[0]:.3f} x {new_size[1]:.3f} um, "
          + ("the same" if old_size == new_size else f"against {old_size[0]:.3f} x {old_size[1]:.3f}"))
    only_old, only_new = sorted(set(old_pins) - set(new_pins)), sorted(set(new_pins) - set(old_pins))
    print(f"pins: {len(new_pins)} against {len(old_pins)}; only in the old: {only_old or 'none'}; "
          f"only in the new: {only_new or 'none'}")
    common = sorted(set(old_pins) & set(new_pins))
    moved = [pin for pin in common if old_pins[pin]["shapes"] != new_pins[pin]["shapes"]]
    kind = [pin for pin in common if (old_pins[pin]["direction"], old_pins[pin]["use"])
            != (new_pins[pin]["direction"], new_pins[pin]["use"])]
    print(f"pin shapes (layer and rectangle) that differ: {len(moved)} of {len(common)}"
          + (f" ({', '.join(moved[:8])}{' ...' if len(moved) > 8 else ''})" if moved else ""))
    print(f"pin directions or uses that differ: {kind or 'none'}")
    for label, pins in (("old", old_pins), ("new", new_pins)):
        pin = max(pins, key=lambda name: pins[name]["ratio"])
        print(f"largest antenna ratio of the block's metal to gate on a pin, {label}: {pins[pin]['ratio']:.0f} ({pin})")

    for corner in CORNERS:
        name = f"antlia_sce_{corner}.lib"
        (old_lib, old_clocks), (new_lib, new_clocks) = (
            liberty(read(folder / name), folder / name) for folder in (old, new))
        same_pins = set(old_lib) == set(new_lib)
        arcs_differ = [pin for pin in set(old_lib) & set(new_lib) if old_lib[pin]["arcs"] != new_lib[pin]["arcs"]]
        print(f"{name}: pins {'the same' if same_pins else 'differ'} ({len(new_lib)}); pins whose arc kinds differ: "
              f"{sorted(arcs_differ) or 'none'}")
        for figure in sorted(set(old_clocks) | set(new_clocks)):
            print(f"  {figure}: new {new_clocks.get(figure, 'none')}, old {old_clocks.get(figure, 'none')}")

    for mode in MODES:
        for corner in CORNERS:
            name = f"antlia_sce_{mode}_{corner}.sdc"
            old_lines = [line for line in read(old / name).splitlines() if line.strip() and not line.startswith("#")]
            new_lines = [line for line in read(new / name).splitlines() if line.strip() and not line.startswith("#")]
            changed = sorted(set(new_lines) ^ set(old_lines))
            print(f"{name}: {len(new_lines)} lines, {len(set(new_lines) - set(old_lines))} not in the old, "
                  f"{len(set(old_lines) - set(new_lines))} not in the new")
            for line in changed[:6]:
                print(f"  {'+' if line in new_lines else '-'} {line[:150]}")


if __name__ == "__main__":
    main()
