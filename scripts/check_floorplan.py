#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  placed design against floorplan and scan targets
# ==============================================================================

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # odb comes with OpenROAD's own Python, so the script runs again inside it.
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", __file__] + sys.argv[1:])


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["mee_partition", "nutria_mee"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--vars", required=True, help="ORFS variable file of the level")
    parser.add_argument("--placed-odb", help="the level's placed database, which the utilization target judges")
    parser.add_argument("--utilization", type=float, default=52.0, help="partition target, percent")
    parser.add_argument("--utilization-tolerance", type=float, default=2.0)
    parser.add_argument("--aspect", type=float, default=1.5, help="partition height over width")
    parser.add_argument("--aspect-tolerance", type=float, default=0.03)
    parser.add_argument("--max-chain", type=int, default=1000)
    parser.add_argument("--max-channel", type=float, default=12.0, help="top channel width, um")
    parser.add_argument("--keepout", type=float, default=40.0, help="top keep-out side with halo, um")
    return parser.parse_args()


class Checker:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
        else:
            self.failures.append(message)
        return condition


# ------------------------------------------------------------------------------
# Geometry helpers
# ------------------------------------------------------------------------------
def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return tuple(microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def pin_edge(block, bterm):
    die = box_microns(block, block.getDieArea())
    box = box_microns(block, bterm.getBBox())
    distances = {
        "west": box[0] - die[0],
        "south": box[1] - die[1],
        "east": die[2] - box[2],
        "north": die[3] - box[3],
    }
    return min(distances, key=distances.get), box


def read_flow_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r'set env\((\w+)\) "?(.*?)"?$', line.strip())
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------
def follow_buffers(net):
    """Loads of a net, looking through buffers and inverters inserted by repair."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if re.match(r"(BUF|INV|HB)\w*", master) and not iterm.getInst().getName().startswith("spare_"):
            output = next(t for t in iterm.getInst().getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                loads += follow_buffers(output.getNet())
        else:
            loads.append(iterm)
    return loads


def port_net_through_buffers(net):
    """Nets that reach a port from this net through buffers and inverters."""
    reached = [net]
    for iterm in net.getITerms():
        if iterm.isInputSignal() and re.match(r"(BUF|INV|HB)\w*", iterm.getInst().getMaster().getName()):
            output = next(t for t in iterm.getInst().getITerms() if t.isOutputSignal())
            if output.getNet() is not None:
                reached += port_net_through_buffers(output.getNet())
    return reached


def trace_chains(block):
    chains = {}
    for bterm in block.getBTerms():
        match = re.match(r"scan_in\[(\d+)\]$", bterm.getName())
        if not match or bterm.getNet() is None:
            continue
        index = int(match.group(1))
        flops = []
        net = bterm.getNet()
        while True:
            scan_loads = [t for t in follow_buffers(net)
                          if t.getMTerm().getName() == "SI" and t.getInst().getMaster().getName().startswith("SDFH")]
            if not scan_loads:
                break
            if len(scan_loads) > 1 or len(flops) > 100000:
                flops.append(None)
                break
            inst = scan_loads[0].getInst()
            flops.append(inst)
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        end_nets = port_net_through_buffers(net) if net is not None else []
        ends = [b.getName() for n in end_nets for b in n.getBTerms() if b.getName().startswith("scan_out")]
        chains[index] = (flops, ends)
    return chains


def clock_of(inst):
    """The clock port behind a flop, traced up through the tree's buffers and gates."""
    net = inst.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None or net.getBTerms():
            break
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            break
        cell = driver.getInst()
        source = cell.findITerm("CLK" if cell.getMaster().getName().startswith("ICG") else "A")
        if source is None or source.getNet() is None:
            break
        net = source.getNet()
    return net.getName() if net is not None else None


# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# Taps, decaps and fill are physical only, and spares are reserve. The
# cells that remain, with the macros, count against the core.
def counted(inst):
    master = inst.getMaster()
    if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL"):
        return False
    return not inst.getName().startswith("spare_") and not master.getName().startswith(("FILL", "DECAP", "TAPCELL"))


def cell_areas(block):
    areas = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or counted(inst):
            master = inst.getMaster()
            areas[inst.getName()] = (microns(block, master.getWidth()) * microns(block, master.getHeight()), inst)
    return areas


# The target is judged at placement. A later database reports what the tree
# and repair added since, apart.
def check_utilization(block, args, check):
    core = box_microns(block, block.getCoreArea())
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    areas = cell_areas(block)
    if args.placed_odb:
        database = odb.dbDatabase.create()
        odb.read_db(database, args.placed_odb)
        placed = cell_areas(database.getChip().getBlock())
    else:
        placed = areas
    utilization = 100.0 * sum(area for area, _ in placed.values()) / core_area
    check.expect(abs(utilization - args.utilization) <= args.utilization_tolerance,
                 f"utilization {utilization:.1f}% at placement is outside {args.utilization} +- {args.utilization_tolerance}%")
    tree = 0.0
    repair = 0.0
    for name, (area, inst) in areas.items():
        if name in placed:
            continue
        outputs = [term.getNet() for term in inst.getITerms() if term.isOutputSignal() and term.getNet() is not None]
        if any(net.getSigType() == "CLOCK" for net in outputs):
            tree += area
        else:
            repair += area
    print(f"utilization {utilization:.1f}% at placement, grown since by {100.0 * tree / core_area:.1f}% "
          f"for the clock tree and {100.0 * repair / core_area:.1f}% for repair")


# ------------------------------------------------------------------------------
# Partition
# ------------------------------------------------------------------------------
def check_partition(block, settings, args, check):
    core = box_microns(block, block.getCoreArea())
    core_width = core[2] - core[0]
    core_height = core[3] - core[1]

    check_utilization(block, args, check)

    aspect = core_height / core_width
    check.expect(abs(aspect - args.aspect) <= args.aspect_tolerance * args.aspect,
                 f"core aspect {aspect:.3f} is not {args.aspect}")

    key_rams = []
    tag_rams = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if name == "fakeram7_64x256":
            key_rams.append(inst)
        elif name == "fakeram_256x64":
            tag_rams.append(inst)
    if check.expect(len(key_rams) == 1 and len(tag_rams) == 2,
                    f"found {len(key_rams)} key RAMs and {len(tag_rams)} tag RAMs, expected 1 and 2"):
        key = key_rams[0]
        box = box_microns(block, key.getBBox())
        check.expect(box[0] - core[0] < 1.0 and box[1] - core[1] < 1.0,
                     f"key RAM {key.getName()} is not in the south-west corner of the core")
        check.expect(key.getOrient() == "MY", f"key RAM orientation is {key.getOrient()}, expected MY (pins east)")
        boxes = sorted((box_microns(block, t.getBBox()), t) for t in tag_rams)
        for box, tag in boxes:
            check.expect(core[2] - box[2] < 1.0, f"tag RAM {tag.getName()} is not on the east edge")
            check.expect(tag.getOrient() == "R0", f"tag RAM {tag.getName()} orientation is {tag.getOrient()}, expected R0 (pins west)")
        lower, upper = boxes[0][0], boxes[1][0]
        check.expect(abs(lower[0] - upper[0]) < 0.01 and lower[3] <= upper[1],
                     "tag RAMs are not stacked one above the other")

    die = box_microns(block, block.getDieArea())
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, box = pin_edge(block, bterm)
        check.expect(edge == "north", f"pin {bterm.getName()} is on the {edge} edge, expected north")
        if bterm.getName() == "clk":
            middle = (box[0] + box[2]) / 2
            check.expect(abs(middle - (die[0] + die[2]) / 2) < 0.5, f"clock pin at x {middle:.2f} is not mid-edge")

    check_layers(block, settings, "M5", check)
    check_scan(block, {"clk": 4}, 4, args, check)


# ------------------------------------------------------------------------------
# Top
# ------------------------------------------------------------------------------
def check_top(block, settings, args, check):
    die = box_microns(block, block.getDieArea())
    width = die[2] - die[0]
    height = die[3] - die[1]

    partitions = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "mee_partition":
            match = re.search(r"u_partition_(\d)$", inst.getName())
            if match:
                partitions[int(match.group(1))] = inst
    if check.expect(sorted(partitions) == list(range(8)), f"found partitions {sorted(partitions)}, expected 0 to 7"):
        boxes = {i: box_microns(block, p.getBBox()) for i, p in partitions.items()}
        for i in range(4):
            lower, upper = boxes[i], boxes[i + 4]
            check.expect(partitions[i].getOrient() == "R0", f"partition {i} orientation {partitions[i].getOrient()}, expected R0")
            check.expect(partitions[i + 4].getOrient() == "MX",
                         f"partition {i + 4} orientation {partitions[i + 4].getOrient()}, expected MX")
            check.expect(abs(lower[0] - upper[0]) < 0.01 and lower[3] < upper[1],
                         f"partition {i + 4} is not directly above partition {i}")
        for row in ((0, 1, 2, 3), (4, 5, 6, 7)):
            for left, right in zip(row, row[1:]):
                channel = boxes[right][0] - boxes[left][2]
                check.expect(0 < channel <= args.max_channel,
                             f"channel between partitions {left} and {right} is {channel:.2f} um")

    centre_x = die[0] + 0.35 * width
    centre_y = die[1] + 0.5 * height
    half = args.keepout / 2
    keepout = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    # The placement blockage may reach up to 2 um past the keep-out.
    blocked = [box_microns(block, b.getBBox()) for b in block.getBlockages()]
    check.expect(any(all(-0.01 <= inner - outer < 2.0 for inner, outer in
                         zip((keepout[0], keepout[1], box[2], box[3]), (box[0], box[1], keepout[2], keepout[3])))
                     for box in blocked),
                 f"no placement blockage over the {args.keepout} um keep-out centred at ({centre_x:.1f}, {centre_y:.1f})")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        covered = [box_microns(block, o.getBBox()) for o in block.getObstructions()
                   if o.getInstance() is None and o.getBBox().getTechLayer().getName() == layer]
        check.expect(any(all(abs(a - b) < 0.6 for a, b in zip(box, keepout)) for box in covered),
                     f"no {layer} routing blockage over the keep-out")
    for inst in block.getInsts():
        if inst.isPlaced() and overlaps(box_microns(block, inst.getBBox()), keepout):
            check.expect(False, f"instance {inst.getName()} lies in the keep-out")

    column_width = width / 4
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        edge, box = pin_edge(block, bterm)
        if name.startswith("fab_"):
            wanted = "north"
        elif name.startswith(("mc_", "tf_")):
            wanted = "south"
        else:
            wanted = "west"
        check.expect(edge == wanted, f"pin {name} is on the {edge} edge, expected {wanted}")
        match = re.match(r"(fab_req_data|fab_rsp_data|mc_req_data|mc_rsp_data)\[(\d+)\]$", name)
        if match:
            column = int(match.group(2)) // 128
            middle = (box[0] + box[2]) / 2
            check.expect(column * column_width <= middle - die[0] <= (column + 1) * column_width,
                         f"pin {name} is not over column {column}")

    check_layers(block, settings, "M7", check)
    check_scan(block, {"clk": 12, "ring_clk": 1}, 45, args, check)


# ------------------------------------------------------------------------------
# Shared checks
# ------------------------------------------------------------------------------
def check_layers(block, settings, top_layer, check):
    check.expect(settings.get("MAX_ROUTING_LAYER") == top_layer,
                 f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, expected {top_layer}")
    limit = block.getTech().findLayer(top_layer).getRoutingLevel()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                level = box.getTechLayer().getRoutingLevel()
                check.expect(level <= limit, f"pin {bterm.getName()} is on {box.getTechLayer().getName()}, above {top_layer}")
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                layer = wire.getTechLayer()
                if layer is not None and layer.getRoutingLevel() > limit:
                    check.expect(False, f"supply wire of {net.getName()} on {layer.getName()}, above {top_layer}")
                    return


def check_scan(block, chains_per_clock, port_count, args, check):
    chains = trace_chains(block)
    on_chain = set()
    per_clock = {}
    for index, (flops, ends) in sorted(chains.items()):
        if not flops:
            continue
        check.expect(None not in flops, f"chain {index} branches")
        flops = [f for f in flops if f is not None]
        check.expect(len(flops) <= args.max_chain, f"chain {index} holds {len(flops)} flops, over {args.max_chain}")
        clocks = {clock_of(f) for f in flops}
        check.expect(len(clocks) == 1, f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        check.expect(ends == [f"scan_out[{index}]"], f"chain {index} ends at {ends or 'no port'}")
        for clock in clocks:
            per_clock[clock] = per_clock.get(clock, 0) + 1
        on_chain.update(f.getName() for f in flops)
    for clock, count in chains_per_clock.items():
        check.expect(per_clock.get(clock, 0) == count,
                     f"{per_clock.get(clock, 0)} chains on {clock}, expected {count}")
    missing = [i.getName() for i in block.getInsts()
               if i.getMaster().getName().startswith("SDFH") and i.getName() not in on_chain]
    check.expect(not missing, f"{len(missing)} scan flops are on no chain, first {missing[:3]}")
    print(f"scan: {len(on_chain)} flops on {sum(per_clock.values())} chains, longest "
          f"{max((len(f) for f, _ in chains.values()), default=0)}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    args = parse_arguments()
    if not all(os.path.exists(path) for path in (args.odb, args.vars, args.placed_odb or args.odb)):
        print(f"check_floorplan: cannot read {args.odb}, {args.placed_odb} or {args.vars}")
        sys.exit(1)
    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    settings = read_flow_settings(args.vars)
    check = Checker()
    if args.level == "mee_partition":
        check_partition(block, settings, args, check)
    else:
        check_top(block, settings, args, check)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"level {args.level}, database {args.odb}")
    print(f"check_floorplan: {check.passes} passed, {len(check.failures)} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    try:
        main()
    except SystemExit:
        raise
    except Exception as error:
        print(f"check_floorplan: could not run: {error!r}")
        sys.exit(1)
