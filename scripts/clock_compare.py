#!/usr/bin/env python3
# usage: scripts/clock_compare.py REFERENCE OTHER, two listings of scripts/clock_arrivals.tcl
import statistics
import sys


def load(path):
    pins = {}
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            pins[fields[0]] = {"master": fields[1], "driver": fields[2], "arrival": float(fields[3])}
    if not pins:
        sys.exit(f"clock_compare: {path} holds no pins")
    return pins


def is_sink(pin):
    return pin["master"].startswith(("sg13g2_sdf", "sg13g2_df", "RM_"))


def summary(name, pins, sinks):
    flops = [pins[sink]["arrival"] for sink in sinks if not pins[sink]["master"].startswith("RM_")]
    srams = [pins[sink]["arrival"] for sink in sinks if pins[sink]["master"].startswith("RM_")]
    print(f"{name}: flops {min(flops):.3f} to {max(flops):.3f} mean {statistics.mean(flops):.3f}, "
          f"srams {min(srams):.3f} to {max(srams):.3f} mean {statistics.mean(srams):.3f}, "
          f"skew {max(flops + srams) - min(flops + srams):.3f}, lead {statistics.mean(flops) - statistics.mean(srams):.3f}")


def driver_input(pins, driver):
    instance = driver.rsplit("/", 1)[0]
    for name in (instance + "/A", instance + "/CLK"):
        if name in pins:
            return name
    return None


reference = load(sys.argv[1])
other = load(sys.argv[2])
sinks = [pin for pin in reference if is_sink(reference[pin]) and pin in other]
differences = [reference[sink]["arrival"] - other[sink]["arrival"] for sink in sinks]
print(f"{len(sinks)} clock pins, reference minus other: mean {statistics.mean(differences):+.3f} "
      f"sd {statistics.pstdev(differences):.3f} range {min(differences):+.3f} to {max(differences):+.3f}")
summary("reference", reference, sinks)
summary("other", other, sinks)

# stage errors by driving cell
stages = {}
for pin, entry in reference.items():
    if pin not in other:
        continue
    reference_input = driver_input(reference, entry["driver"])
    other_input = driver_input(other, other[pin]["driver"])
    if reference_input is None or other_input is None:
        continue
    error = (entry["arrival"] - reference[reference_input]["arrival"]) - \
        (other[pin]["arrival"] - other[other_input]["arrival"])
    stages.setdefault(reference[reference_input]["master"], []).append(error)
for master, errors in sorted(stages.items()):
    print(f"stage {master}: {len(errors)} pins, mean {statistics.mean(errors):+.3f} "
          f"range {min(errors):+.3f} to {max(errors):+.3f}")
