#!/usr/bin/env python3
# ==============================================================================
# check_views.py  corner order of a block's timing views
# ==============================================================================

import argparse
import re
import sys

ARC_TABLES = {
    "rising_edge": ("cell_rise", "cell_fall"),
    "falling_edge": ("cell_rise", "cell_fall"),
    "setup_rising": ("rise_constraint", "fall_constraint"),
    "setup_falling": ("rise_constraint", "fall_constraint"),
    "max_clock_tree_path": ("cell_rise", "cell_fall"),
}
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
SETUP = ("setup_rising", "setup_falling")
INSERTION = ("max_clock_tree_path",)


def read_view(path):
    """Worst value of each arc, keyed by pin, related pin and timing type."""
    with open(path) as file:
        text = re.sub(r"\\[ \t]*\n", " ", file.read())
    header = {}
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", text, re.M)
        if not match:
            raise ValueError(f"{path}: no {name}")
        header[name] = float(match.group(1))

    arcs = {}
    pin = None
    timing = None
    table = None
    depth = 0
    pin_depth = timing_depth = table_depth = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        opened = stripped.endswith("{")
        if opened:
            depth += 1
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', stripped)
            if match:
                pin, pin_depth = match.group(1), depth
            elif stripped.startswith("timing") and pin is not None:
                timing, timing_depth = {"related": None, "type": None, "values": {}}, depth
            elif timing is not None:
                table, table_depth = stripped.split("(")[0].strip(), depth
            continue
        if stripped == "}":
            if table_depth == depth:
                table = table_depth = None
            elif timing_depth == depth:
                kind = timing["type"] or "combinational"
                if kind in ARC_TABLES:
                    wanted = [timing["values"].get(name) for name in ARC_TABLES[kind]]
                    found = [value for value in wanted if value is not None]
                    if not found:
                        raise ValueError(f"{path}:{number}: {kind} arc of {pin} without a table")
                    arcs[(pin, timing["related"], kind)] = max(found)
                timing = timing_depth = None
            elif pin_depth == depth:
                pin = pin_depth = None
            depth -= 1
            continue
        if timing is None:
            continue
        match = re.match(r'related_pin\s*:\s*"?([^";]+)"?\s*;', stripped)
        if match:
            timing["related"] = match.group(1)
            continue
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing["type"] = match.group(1)
            continue
        match = re.match(r'values\s*\((.*)\)\s*;', stripped)
        if match and table is not None:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", match.group(1))]
            if not numbers:
                raise ValueError(f"{path}:{number}: empty values")
            timing["values"][table] = max(numbers)
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")
    return header, arcs


def worst(arcs, kinds):
    chosen = [(value, key[0]) for key, value in arcs.items() if key[2] in kinds]
    return max(chosen) if chosen else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slow")
    parser.add_argument("typical")
    parser.add_argument("fast")
    args = parser.parse_args()

    corners = ("slow", "typical", "fast")
    views = {}
    for corner in corners:
        try:
            views[corner] = read_view(getattr(args, corner))
        except (OSError, ValueError) as error:
            print(f"check_views: FAIL {error}")
            return 1

    failures = []
    print(f"{'corner':<9}{'V':>6}{'C':>7}{'arcs':>7}{'clock to output, ps':>22}{'setup, ps':>12}{'insertion, ps':>15}")
    for corner in corners:
        header, arcs = views[corner]
        figures = [worst(arcs, kinds) for kinds in (CLOCK_TO_OUTPUT, SETUP, INSERTION)]
        for kinds, figure in zip(("clock-to-output", "setup", "insertion"), figures):
            if figure is None:
                failures.append(f"{corner} view has no {kinds} arc")
        shown = [f"{figure[0]:.1f}" if figure else "none" for figure in figures]
        print(f"{corner:<9}{header['nom_voltage']:>6.2f}{header['nom_temperature']:>7.0f}{len(arcs):>7}"
              f"{shown[0]:>22}{shown[1]:>12}{shown[2]:>15}")

    keys = [set(views[corner][1]) for corner in corners]
    if not keys[0] == keys[1] == keys[2]:
        failures.append(f"the views differ in their arcs ({' / '.join(str(len(k)) for k in keys)})")

    voltages = [views[corner][0]["nom_voltage"] for corner in corners]
    if not voltages[0] < voltages[1] < voltages[2]:
        failures.append(f"supply voltages {voltages} do not rise from slow to fast")

    # Every clock-to-output arc must be faster at each faster corner. Setup
    # arcs subtract the clock's own insertion, so single arcs can turn, and
    # only their worst must follow the corners.
    common = keys[0] & keys[1] & keys[2]
    turned = []
    for key in sorted(common):
        if key[2] not in CLOCK_TO_OUTPUT:
            continue
        values = [views[corner][1][key] for corner in corners]
        if not values[0] > values[1] > values[2]:
            turned.append((key[0], values))
    if turned:
        pin, values = turned[0]
        failures.append(f"{len(turned)} clock-to-output arcs are not faster at faster corners, "
                        f"first {pin} at {values[0]:.1f}, {values[1]:.1f} and {values[2]:.1f} ps")
    for kinds, label in ((SETUP, "setup"), (INSERTION, "insertion")):
        figures = [worst(views[corner][1], kinds) for corner in corners]
        if None not in figures and not figures[0][0] > figures[1][0] > figures[2][0]:
            failures.append(f"worst {label} does not fall from slow to fast: "
                            + ", ".join(f"{figure[0]:.1f}" for figure in figures))
    setup_turned = sum(1 for key in common if key[2] in SETUP
                       and not views["slow"][1][key] >= views["fast"][1][key])
    print(f"setup arcs larger at fast than at slow: {setup_turned}")

    for failure in failures:
        print(f"check_views: FAIL {failure}")
    if failures:
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
