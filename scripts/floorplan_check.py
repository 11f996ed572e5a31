#!/usr/bin/env python3
"""Hold a layout to the floorplan and scan targets of the specification."""

import argparse
import json
import re
import sys

ASPECT = 1.5
NOTCH_WIDTH = 0.30
NOTCH_HEIGHT = 0.40
UTILIZATION = (0.5275, 0.5325)
SITE = 0.054
ROW = 0.27
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
SUPPLY_LAYER = "M9"
ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
ALL_METALS = ROUTING_LAYERS + ["M8", "M9"]
SAMPLE_CHAINS = 7
PLACED = ("PLACED", "FIRM", "LOCKED", "COVER")
TOLERANCE = 0.002
SPARE_KINDS = {"tie", "nand2", "nor2", "inv_a", "inv_b", "aoi22", "oai22", "mux", "buf", "flop"}
SPARE_SHARE = (0.01, 0.02)
SPARE = re.compile(r"^spare_(.+)_(\d+)_([a-z0-9_]+)$")


def load(path):
    try:
        with open(path) as handle:
            layout = json.load(handle)
        for key in ("stage", "die", "core", "bands", "rows", "blockages", "obstructions",
                    "routing_layers", "pins", "instances", "port_nets"):
            layout[key]
        return layout
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"floorplan_check: cannot read {path}: {error}")


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and second[0] < first[2] - TOLERANCE
            and first[1] < second[3] - TOLERANCE and second[1] < first[3] - TOLERANCE)


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def plain(name):
    return name.replace("\\", "")


def leaf(name):
    return plain(name).split(".")[-1]


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, rule, passed, detail):
        print(f"floorplan_check: {'pass' if passed else 'FAIL'}: {rule}: {detail}")
        if not passed:
            self.failures += 1


def check_outline(layout, report):
    lx, ly, ux, uy = layout["die"]
    ratio = (ux - lx) / (uy - ly)
    report.check("outline", abs(ratio - ASPECT) <= 0.01,
                 f"{ux - lx:.3f} x {uy - ly:.3f} um, {ratio:.3f}:1 for {ASPECT}:1")
    notch = layout["bands"]["notch"]
    width = (notch[2] - notch[0]) / (ux - lx)
    height = (notch[3] - notch[1]) / (uy - ly)
    in_corner = abs(notch[2] - ux) < TOLERANCE and abs(notch[3] - uy) < TOLERANCE
    report.check("notch", in_corner and abs(width - NOTCH_WIDTH) <= SITE / (ux - lx) + 0.001
                 and abs(height - NOTCH_HEIGHT) <= ROW / (uy - ly) + 0.001,
                 f"northeast corner {'yes' if in_corner else 'no'}, {100 * width:.1f}% of the width "
                 f"by {100 * height:.1f}% of the height")


def check_keepout(layout, report):
    notch = layout["bands"]["notch"]
    rows = [row for row in layout["rows"] if overlaps(row, notch)]
    report.check("notch rows", not rows, f"{len(rows)} rows reach into the notch")
    hard = [blockage for blockage in layout["blockages"]
            if not blockage["soft"] and covers(blockage["box"], notch)]
    report.check("notch placement blockage", bool(hard), f"{len(hard)} hard blockages cover it")
    layers = {obstruction["layer"] for obstruction in layout["obstructions"]
              if covers(obstruction["box"], notch)}
    missing = [layer for layer in ALL_METALS if layer not in layers]
    report.check("notch routing blockage", not missing,
                 "every metal is blocked" if not missing else f"open on {', '.join(missing)}")
    inside = [inst["name"] for inst in layout["instances"]
              if inst["status"] in PLACED and overlaps(inst["box"], notch)]
    report.check("notch empty", not inside,
                 f"{len(inside)} instances in it" + (f", such as {inside[0]}" if inside else ""))


def check_utilization(layout, report):
    core = layout["core"]
    notch = layout["bands"]["notch"]
    notched = area(core) - area(notch)
    used = sum(area(inst["box"]) for inst in layout["instances"]
               if not inst["master"].startswith(("FILLER", "DECAP")))
    share = used / notched
    low, high = UTILIZATION
    report.check("utilization", low <= share <= high,
                 f"{layout['stage']}: {100 * share:.2f}% of the notched core, "
                 f"for {100 * low:.2f}% to {100 * high:.2f}%")


def pin_edge(pin, die):
    box = pin["box"]
    if abs(box[0] - die[0]) < TOLERANCE:
        return "west"
    if abs(box[2] - die[2]) < TOLERANCE:
        return "east"
    if abs(box[1] - die[1]) < TOLERANCE:
        return "south"
    if abs(box[3] - die[3]) < TOLERANCE:
        return "north"
    return "inside"


def wanted_edge(name):
    if name.startswith("adc_"):
        return "west"
    if name.startswith("out_"):
        return "east"
    if re.match(r"(h|clk$|rst_n$|scan_|test_mode$)", name):
        return "south"
    return None


def check_pins(layout, report):
    die = layout["die"]
    notch = layout["bands"]["notch"]
    signal_pins = [pin for pin in layout["pins"] if pin["use"] not in ("POWER", "GROUND")]
    names = {pin["name"] for pin in signal_pins}
    ports = set(layout["port_nets"]) - {"VDD", "VSS"}
    report.check("pins placed", ports <= names and all(pin["status"] in PLACED for pin in signal_pins),
                 f"{len(names)} of {len(ports)} ports have a placed pin")
    wrong = []
    for pin in signal_pins:
        edge = wanted_edge(pin["name"])
        found = pin_edge(pin, die)
        if edge is None or found != edge:
            wrong.append(f"{pin['name']} on the {found} edge")
        elif pin["layer"] not in EDGE_LAYERS[edge]:
            wrong.append(f"{pin['name']} on {pin['layer']}")
        elif edge == "east" and pin["box"][3] > notch[1] + TOLERANCE:
            wrong.append(f"{pin['name']} beside the notch")
    report.check("pin sides and layers", not wrong,
                 f"{len(signal_pins)} pins" + (f", wrong: {', '.join(wrong[:5])}" if wrong else ""))
    west_x, east_x = layout["bands"]["array_x"][:2]
    middle = (west_x + east_x) / 2
    clock = [pin for pin in signal_pins if pin["name"] == "clk"]
    offset = abs((clock[0]["box"][0] + clock[0]["box"][2]) / 2 - middle) if clock else None
    report.check("clock pin", offset is not None and offset <= 1.0,
                 "clk is missing" if offset is None else
                 f"clk is {offset:.2f} um from the array's middle at {middle:.2f} um")
    supplies = [pin for pin in layout["pins"] if pin["use"] in ("POWER", "GROUND")]
    report.check("supply pins", bool(supplies) and all(pin["layer"] == SUPPLY_LAYER for pin in supplies),
                 f"{len(supplies)} supply pin shapes, layers "
                 f"{', '.join(sorted({pin['layer'] for pin in supplies})) or 'none'}")


def check_macros(layout, report, srams):
    core = layout["core"]
    west_x, east_x = layout["bands"]["array_x"][:2]
    middle = (west_x + east_x) / 2
    macros = [inst for inst in layout["instances"] if inst["class"].startswith("BLOCK")]
    report.check("macros present", bool(macros), f"{len(macros)} macros")
    if srams is not None:
        found = sum(1 for macro in macros if macro["master"] == "fakeram7_64x28")
        report.check("SRAM count", found == srams and found == len(macros),
                     f"{found} fakeram7_64x28 of {len(macros)} macros, {srams} wanted")
    for macro in macros:
        box = macro["box"]
        centre = (box[0] + box[2]) / 2
        # The macro under the middle faces west, as the floorplan places it
        wanted = "MY" if centre < middle - 0.1 else "R0"
        problems = []
        if macro["status"] not in ("FIRM", "LOCKED"):
            problems.append(f"status {macro['status']}")
        if abs(box[1] - core[1]) > TOLERANCE:
            problems.append(f"{box[1] - core[1]:.3f} um above the south edge")
        if macro["orient"] != wanted:
            problems.append(f"{macro['orient']} faces away from the middle, {wanted} wanted")
        if not covers(core, box) or overlaps(box, layout["bands"]["notch"]):
            problems.append("outside the notched core")
        for other in macros:
            if other is not macro and overlaps(box, other["box"]):
                problems.append(f"overlaps {other['name']}")
        report.check(f"macro {plain(macro['name'])}", not problems,
                     ", ".join(problems) or f"{macro['orient']} at {box[0]:.3f} {box[1]:.3f}")


def check_layers(layout, report):
    low, high = layout["routing_layers"]
    passed = low in ROUTING_LAYERS and high in ROUTING_LAYERS
    report.check("routing layers", passed, f"signals on {low} to {high}, allowed M1 to M7")


def trace_chains(layout):
    """Follow each chain from scan_in[i] through SI and QN to scan_out[i]."""
    by_si = {}
    by_input = {}
    for inst in layout["instances"]:
        nets = inst["nets"]
        if "SI" in nets:
            by_si.setdefault(nets["SI"], []).append(inst)
        if "A" in nets and "Y" in nets and inst["master"].startswith(("BUF", "HB", "INV")):
            by_input.setdefault(nets["A"], []).append(inst)
    chains = {}
    problems = []
    index = 0
    while f"scan_in[{index}]" in layout["port_nets"]:
        net = layout["port_nets"][f"scan_in[{index}]"]
        out_net = layout["port_nets"].get(f"scan_out[{index}]")
        chain = []
        seen = set()
        while True:
            # Look through buffer and inverter trees, which repairs put on a flip-flop's
            # output, for the next scan input
            loads = []
            reached = {net}
            frontier = [net]
            while frontier:
                step = frontier.pop()
                loads += by_si.get(step, [])
                for buffer in by_input.get(step, []):
                    if buffer["nets"]["Y"] not in reached:
                        reached.add(buffer["nets"]["Y"])
                        frontier.append(buffer["nets"]["Y"])
            if len(loads) > 1:
                problems.append(f"chain {index} forks at net {net}")
                break
            if not loads:
                if out_net in reached:
                    break
                problems.append(f"chain {index} stops at net {net}, short of scan_out[{index}]")
                break
            inst = loads[0]
            if inst["name"] in seen:
                problems.append(f"chain {index} loops at {inst['name']}")
                break
            seen.add(inst["name"])
            chain.append(inst)
            net = inst["nets"].get("QN")
        chains[index] = chain
        index += 1
    return chains, problems


def check_scan(layout, report):
    chains, problems = trace_chains(layout)
    report.check("scan chains", len(chains) == SAMPLE_CHAINS + 1 and not problems,
                 f"{len(chains)} chains traced" + (f", {'; '.join(problems[:3])}" if problems else ""))
    flops = [inst for inst in layout["instances"] if inst["master"].startswith("SDF")]
    counts = {}
    for chain in chains.values():
        for inst in chain:
            counts[inst["name"]] = counts.get(inst["name"], 0) + 1
    missing = [inst["name"] for inst in flops if counts.get(inst["name"], 0) != 1]
    report.check("every scan flip-flop on one chain", flops and not missing,
                 f"{len(flops)} scan flip-flops" + (f", {len(missing)} not on exactly one chain, "
                                                   f"such as {missing[0]}" if missing else ""))
    synchronizers = [inst["name"] for chain in chains.values() for inst in chain
                     if leaf(inst["name"]).startswith("sync_")]
    report.check("no synchronizer on a chain", not synchronizers,
                 f"{len(synchronizers)} synchronizer stages on chains")
    wrong_clock = [f"chain {index}: {inst['name']} on {inst['clock'] or 'no clock'}"
                   for index, chain in chains.items() for inst in chain
                   if inst["clock"] != ("hclk" if index == SAMPLE_CHAINS else "clk")]
    report.check("chain clocks", not wrong_clock,
                 "chains 0 to 6 on clk, chain 7 on hclk" +
                 (f", wrong: {'; '.join(wrong_clock[:3])}" if wrong_clock else ""))
    lengths = [len(chains.get(index, [])) for index in range(SAMPLE_CHAINS)]
    report.check("chain lengths", lengths and max(lengths) - min(lengths) <= 1,
                 f"chains 0 to 6 hold {lengths}, chain 7 holds {len(chains.get(SAMPLE_CHAINS, []))}")


def check_spares(layout, report, allowed_regions):
    groups = {}
    spare_area = 0.0
    cell_area = 0.0
    for inst in layout["instances"]:
        if inst["class"].startswith("BLOCK") or inst["master"].startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        cell_area += area(inst["box"])
        match = SPARE.match(plain(inst["name"]))
        if not match:
            continue
        region, index, kind = match.groups()
        groups.setdefault((region, index), {})[kind] = inst
        spare_area += area(inst["box"])
    regions = {}
    for region, _ in groups:
        name = "array" if region.startswith("phase") else region
        regions[name] = regions.get(name, 0) + 1
    kinds = {}
    for members in groups.values():
        for kind, inst in members.items():
            kinds[inst["master"]] = kinds.get(inst["master"], 0) + 1
    print("floorplan_check: spare cells by kind: " +
          ", ".join(f"{count} {master}" for master, count in sorted(kinds.items())))
    report.check("spare regions", all(regions.get(name, 0) > 0 for name in ("array", "output", "bus")),
                 ", ".join(f"{count} groups in the {name}" for name, count in sorted(regions.items())) or "no spares")
    incomplete = [f"spare_{region}_{index}" for (region, index), members in groups.items()
                  if set(members) != SPARE_KINDS]
    report.check("spare groups complete", groups and not incomplete,
                 f"{len(groups)} groups of {len(SPARE_KINDS)} cells" +
                 (f", incomplete: {', '.join(incomplete[:3])}" if incomplete else ""))
    # A spare is used once its output drives a net or its input leaves the tie
    used = {}
    unused = {}
    for (region, index), members in sorted(groups.items()):
        tie_net = f"spare_{region}_{index}_low"
        name = "array" if region.startswith("phase") else region
        for kind, inst in sorted(members.items()):
            if kind == "tie":
                continue
            if "Y" in inst["nets"] or "QN" in inst["nets"] or inst["nets"].get("A", tie_net) != tie_net:
                used.setdefault((name, inst["master"]), []).append(plain(inst["name"]))
            else:
                unused[(name, inst["master"])] = unused.get((name, inst["master"]), 0) + 1
    for name in ("array", "output", "bus"):
        print(f"floorplan_check: spares in the {name}, used: " +
              (", ".join(f"{len(names)} {master}" for (region, master), names in sorted(used.items())
                         if region == name) or "none") +
              "; free: " + ", ".join(f"{count} {master}" for (region, master), count in sorted(unused.items())
                                      if region == name))
    free = sum(unused.values())
    used_count = sum(len(names) for names in used.values())
    outside = [names[0] for (name, _), names in sorted(used.items()) if name not in allowed_regions]
    report.check("spares used", not outside,
                 f"{used_count} used, {free} free, used ones allowed in " +
                 (", ".join(allowed_regions) or "no region") +
                 (f", such as {outside[0]} outside them" if outside else ""))
    share = spare_area / cell_area if cell_area else 0.0
    low, high = SPARE_SHARE
    report.check("spare area", low <= share <= high,
                 f"{spare_area:.1f} um2, {100 * share:.2f}% of {cell_area:.1f} um2 of standard cells, "
                 f"for {100 * low:.0f}% to {100 * high:.0f}%")

    # The output stage and the bus unit hold more spares for their area than the array
    def density(names, box):
        count = sum(1 for (region, _), members in groups.items()
                    if (region.startswith("phase") and "array" in names or region in names)
                    and covers(box, members.get("tie", {"box": [0, 0, 0, 0]})["box"]))
        return count / area(box) if area(box) else 0.0
    bands = layout["bands"]
    west_x, east_x, notch_x = bands["array_x"]
    south_top = bands["south"][3]
    array_box = [west_x, south_top, east_x, layout["core"][3]]
    array = density({"array"}, array_box)
    east = bands["east"]
    output = density({"output"}, [east[0], layout["core"][1], east[2], east[3]])
    report.check("spares near the outputs", output > array,
                 f"{output * 1000:.2f} groups per 1000 um2 in the east column and below it, "
                 f"against {array * 1000:.2f} in the array")
    bus = density({"bus"}, bands["south"])
    report.check("spares near the bus unit", bus > array,
                 f"{bus * 1000:.2f} groups per 1000 um2 in the south band, against {array * 1000:.2f} in the array")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON of the placed stage, written by the flow's dump stage")
    parser.add_argument("--start", required=True,
                        help="JSON of the stage after the scan swap, for the starting utilization")
    parser.add_argument("--srams", type=int, metavar="COUNT",
                        help="number of fakeram7_64x28 macros that the layout must hold, one a bank")
    parser.add_argument("--spares-used-in", nargs="*", default=[], metavar="REGION",
                        help="regions (array, output, bus) whose spares a change may use")
    arguments = parser.parse_args()

    start = load(arguments.start)
    placed = load(arguments.placed)
    report = Report()
    print(f"floorplan_check: {placed['stage']}, starting utilization from {start['stage']}")
    check_outline(placed, report)
    check_keepout(placed, report)
    check_utilization(start, report)
    check_pins(placed, report)
    check_macros(placed, report, arguments.srams)
    check_layers(placed, report)
    check_scan(placed, report)
    check_spares(placed, report, arguments.spares_used_in)
    print(f"floorplan_check: {'FAIL, ' + str(report.failures) + ' rules broken' if report.failures else 'pass'}")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
