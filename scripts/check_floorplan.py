#!/usr/bin/env python3
"""Holds the placed layout and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
import tomllib
from pathlib import Path

DIE_WIDTH_UM = 272.16
DIE_HEIGHT_UM = 181.44
DIE_ASPECT = 1.5
UTILIZATION_PCT = 50.0
UTILIZATION_TOLERANCE_PCT = 2.0
MACRO_ORIENTATIONS = {"R0", "MY"}
EDGE_KEEPOUT_UM = 14.0
CHAIN_COUNT = 24
CHAIN_SPREAD = 0.02
SCAN_CLOCKS = {"clk_core", "clk_ctrl"}
TOLERANCE_UM = 0.01


def read_facts(path):
    facts = {"macro": [], "pin": [], "chain": [], "plain_flops": []}
    for line in Path(path).read_text().splitlines():
        key, *values = line.split()
        if key == "cells_vt":
            facts.setdefault(key, {})[values[0]] = int(values[1])
        elif key in ("macro", "pin", "chain", "plain_flops"):
            facts[key].append(values)
        elif key in ("die", "core"):
            facts[key] = [float(value) for value in values]
        elif key in ("stage", "signal_layers", "top_signal_layer"):
            facts[key] = values[0]
        else:
            facts[key] = float(values[0])
    return facts


def layer_number(name):
    return int(name.lstrip("M"))


def stream_order(prefix):
    names = [f"{prefix}_tvalid", f"{prefix}_tlast"]
    for lane in range(64):
        names += [f"{prefix}_tdata[{8 * lane + bit}]" for bit in range(8)]
        names.append(f"{prefix}_tkeep[{lane}]")
    return names


def check_macros(facts, failures):
    left, bottom, right, top = facts["core"]
    boxes = []
    for name, master, orientation, *box in facts["macro"]:
        x1, y1, x2, y2 = map(float, box)
        boxes.append((name, x1, y1, x2, y2))
        if orientation not in MACRO_ORIENTATIONS:
            failures.append(f"macro {name} ({master}) is {orientation}, not R0 or MY")
        if x1 < left - TOLERANCE_UM or y1 < bottom - TOLERANCE_UM or x2 > right + TOLERANCE_UM or y2 > top + TOLERANCE_UM:
            failures.append(f"macro {name} lies outside the core")
        for edge, gap in (("west", x1 - left), ("south", y1 - bottom), ("east", right - x2), ("north", top - y2)):
            if TOLERANCE_UM < gap < EDGE_KEEPOUT_UM - TOLERANCE_UM:
                failures.append(f"macro {name} is {gap:.2f} um from the {edge} core edge (flush or at least {EDGE_KEEPOUT_UM} um)")
    for index, (name, x1, y1, x2, y2) in enumerate(boxes):
        for other, u1, v1, u2, v2 in boxes[index + 1:]:
            if min(x2, u2) - max(x1, u1) > TOLERANCE_UM and min(y2, v2) - max(y1, v1) > TOLERANCE_UM:
                failures.append(f"macros {name} and {other} overlap")
    return boxes


def check_pins(facts, boxes, failures):
    die_left, die_bottom, die_right, die_top = facts["die"]
    pins = {name: (layer, float(x), float(y)) for name, layer, x, y in facts["pin"]}
    top_layer = layer_number(facts["top_signal_layer"])

    def side(x, y):
        if x - die_left < 1.0:
            return "west"
        if die_right - x < 1.0:
            return "east"
        if y - die_bottom < 1.0:
            return "south"
        if die_top - y < 1.0:
            return "north"
        return "inside"

    for name, (layer, x, y) in pins.items():
        wanted = "west" if name.startswith("s_axis") else "east" if name.startswith("m_axis") else "south"
        if side(x, y) != wanted:
            failures.append(f"pin {name} is on the {side(x, y)} edge, not {wanted}")
        if layer_number(layer) > top_layer:
            failures.append(f"pin {name} is on {layer}, above {facts['top_signal_layer']}")

    for prefix in ("s_axis", "m_axis"):
        heights = [pins[name][2] for name in stream_order(prefix) if name in pins]
        if len(heights) != 578:
            failures.append(f"{prefix}: {len(heights)} of 578 stream pins placed")
        elif any(later <= earlier for earlier, later in zip(heights, heights[1:])):
            failures.append(f"{prefix}: pins are not in lane order from south to north")

    line_bottom = min((y1 for name, x1, y1, x2, y2 in boxes if "delay_line" in name), default=None)
    egress_top = max((y for name, (layer, x, y) in pins.items() if name.startswith("m_axis")), default=None)
    if line_bottom is not None and egress_top is not None and egress_top > line_bottom:
        failures.append(f"egress pins reach {egress_top:.2f} um, above the delay-line block at {line_bottom:.2f} um")


def check_chains(facts, failures):
    # the floorplan's facts are written before the scan swap
    if facts["stage"] == "floorplan" and facts.get("scan_flops", 0) == 0:
        return "no scan flops yet"
    for clock, count in facts["plain_flops"]:
        if clock in SCAN_CLOCKS:
            failures.append(f"{count} plain flops on {clock} left outside scan")
    if facts.get("scan_flops", 0) == 0:
        failures.append(f"no scan flops at the {facts['stage']} stage")
        return "no scan flops"
    lengths = [int(length) for chain, length, latches in facts["chain"]]
    if len(lengths) != CHAIN_COUNT:
        failures.append(f"{len(lengths)} scan chains, not {CHAIN_COUNT}")
        return "chains missing"
    if sum(lengths) != facts["scan_flops"]:
        failures.append(f"chains hold {sum(lengths)} flops of {facts['scan_flops']:.0f}")
    spread = (max(lengths) - min(lengths)) / min(lengths)
    if spread > CHAIN_SPREAD:
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
    return f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("floorplan", help="facts written at the floorplan")
    parser.add_argument("placed", help="facts written after placement")
    parser.add_argument("--limits", default="signoff/siit_pipe.limits.toml")
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    floorplan = read_facts(arguments.floorplan)
    placed = read_facts(arguments.placed)
    failures = []

    for facts in (floorplan, placed):
        die_left, die_bottom, die_right, die_top = facts["die"]
        width, height = die_right - die_left, die_top - die_bottom
        if abs(width - DIE_WIDTH_UM) > TOLERANCE_UM or abs(height - DIE_HEIGHT_UM) > TOLERANCE_UM:
            failures.append(f"die at the {facts['stage']} stage is {width:.2f} x {height:.2f} um, not {DIE_WIDTH_UM} x {DIE_HEIGHT_UM}")
        if abs(width / height - DIE_ASPECT) > 0.001:
            failures.append(f"die at the {facts['stage']} stage is {width / height:.3f} to 1, not {DIE_ASPECT} to 1")

    utilization = floorplan["utilization_pct"]
    if abs(utilization - UTILIZATION_PCT) > UTILIZATION_TOLERANCE_PCT:
        failures.append(f"utilization at the floorplan is {utilization:.1f}%, not {UTILIZATION_PCT:.0f}%")

    wanted_layer = limits["routing"]["top_layer"]
    if placed["top_signal_layer"] != wanted_layer:
        failures.append(f"flow routes signals up to {placed['top_signal_layer']}, the limit is {wanted_layer}")
    if re.fullmatch(r"M\d+-M\d+", placed["signal_layers"]) is None or placed["signal_layers"].split("-")[1] != wanted_layer:
        failures.append(f"signal layers {placed['signal_layers']} do not end at {wanted_layer}")

    boxes = check_macros(placed, failures)
    check_pins(placed, boxes, failures)
    chains = check_chains(placed, failures)
    if placed.get("unconnected_supply_pins", 0):
        failures.append(f"{placed['unconnected_supply_pins']:.0f} supply pins unconnected")
    if placed.get("unplaced", 0) and placed["stage"] != "floorplan":
        failures.append(f"{placed['unplaced']:.0f} instances unplaced")

    die_left, die_bottom, die_right, die_top = placed["die"]
    print(f"die {die_right - die_left:.2f} x {die_top - die_bottom:.2f} um, utilization {utilization:.1f}% at the floorplan, {len(boxes)} macros, {len(placed['pin'])} pins, {chains}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
