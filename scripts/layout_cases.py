#!/usr/bin/env python3
"""Broken copies of layout facts for the project's layout checks."""

import argparse
import copy
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))


def first(items, test):
    for item in items:
        if test(item):
            return item
    raise SystemExit("layout_cases: no item to break in the input")


def grow_die(layout):
    layout["die"][2] *= 1.2


def shift_notch(layout):
    layout["bands"]["notch"][0] += 5.0


def row_into_notch(layout):
    notch = layout["bands"]["notch"]
    layout["rows"].append([notch[0] - 1.0, notch[1] + 1.0, notch[0] + 1.0, notch[1] + 1.27])


def open_m5_over_notch(layout):
    layout["obstructions"] = [item for item in layout["obstructions"] if item["layer"] != "M5"]


def soften_blockage(layout):
    for blockage in layout["blockages"]:
        blockage["soft"] = True


def cell_in_notch(layout):
    notch = layout["bands"]["notch"]
    inst = first(layout["instances"], lambda item: item["class"] == "CORE")
    inst["box"] = [notch[0] + 2.0, notch[1] + 2.0, notch[0] + 2.5, notch[1] + 2.27]


def adc_pin_east(layout):
    pin = first(layout["pins"], lambda item: item["name"] == "adc_data[0]")
    width = pin["box"][2] - pin["box"][0]
    pin["box"][2] = layout["die"][2]
    pin["box"][0] = pin["box"][2] - width


def out_pin_layer(layout):
    first(layout["pins"], lambda item: item["name"].startswith("out_"))["layer"] = "M5"


def clock_pin_aside(layout):
    pin = first(layout["pins"], lambda item: item["name"] == "clk")
    pin["box"][0] += 20.0
    pin["box"][2] += 20.0


def supply_pin_low(layout):
    first(layout["pins"], lambda item: item["use"] == "POWER")["layer"] = "M2"


def macro_turned(layout):
    first(layout["instances"], lambda item: item["class"].startswith("BLOCK"))["orient"] = "R180"


def macro_lifted(layout):
    macro = first(layout["instances"], lambda item: item["class"].startswith("BLOCK"))
    macro["box"][1] += 1.0
    macro["box"][3] += 1.0


def layers_to_m8(layout):
    layout["routing_layers"][1] = "M8"


def chain_cut(layout):
    flop = first(layout["instances"], lambda item: item["master"].startswith("SDF"))
    flop["nets"]["SI"] = "broken_net"


def chain_fork(layout):
    flops = [item for item in layout["instances"] if item["master"].startswith("SDF")]
    flops[1]["nets"]["SI"] = flops[0]["nets"]["SI"]


def chain_wrong_clock(layout):
    flop = first(layout["instances"], lambda item: item["master"].startswith("SDF") and item["clock"] == "clk")
    flop["clock"] = "hclk"


def chain_synchronizer(layout):
    flop = first(layout["instances"], lambda item: item["master"].startswith("SDF"))
    flop["name"] = flop["name"].rsplit(".", 1)[0] + ".sync_first"


def chains_unbalanced(layout):
    # Take two flip-flops out of chain 0, each by joining its neighbours
    by_input = {item["nets"]["A"]: item for item in layout["instances"] if "A" in item["nets"]}
    first_net = layout["port_nets"]["scan_in[0]"]
    if first_net in by_input:
        first_net = by_input[first_net]["nets"]["Y"]
    for _ in range(2):
        by_si = {item["nets"]["SI"]: item for item in layout["instances"] if "SI" in item["nets"]}
        head = by_si[first_net]
        middle = by_si[head["nets"]["QN"]]
        tail = by_si[middle["nets"]["QN"]]
        tail["nets"]["SI"] = head["nets"]["QN"]
        middle["master"] = "DFFHQNx1_ASAP7_75t_L"
        del middle["nets"]["SI"]


def start_too_full(layout):
    layout["instances"].extend(copy.deepcopy(layout["instances"][: len(layout["instances"]) // 20]))


def start_at_52(layout):
    # Drop cells until the start is 52.0%, the old window's floor
    def area(box):
        return (box[2] - box[0]) * (box[3] - box[1])
    notched = area(layout["core"]) - area(layout["bands"]["notch"])
    counted = [inst for inst in layout["instances"] if not inst["master"].startswith(("FILLER", "DECAP"))]
    used = sum(area(inst["box"]) for inst in counted)
    while used > 0.520 * notched:
        inst = counted.pop()
        if inst["class"] == "CORE":
            layout["instances"].remove(inst)
            used -= area(inst["box"])


def west_band_crowded(layout):
    west = layout["bands"]["west"]
    for inst in layout["instances"][: len(layout["instances"]) // 4]:
        if inst["class"] == "CORE":
            inst["box"] = [west[0] + 1.0, west[1] + 1.0, west[0] + 1.0 + inst["box"][2] - inst["box"][0],
                           west[1] + 1.27]


def spare_output_used(layout):
    inst = first(layout["instances"], lambda item: item["name"].startswith("spare_") and item["name"].endswith("_nand2"))
    inst["nets"]["Y"] = "spare_used"


def spare_group_short(layout):
    inst = first(layout["instances"], lambda item: item["name"].startswith("spare_") and item["name"].endswith("_mux"))
    layout["instances"].remove(inst)


def spares_off_outputs(layout):
    array = first(layout["instances"], lambda item: item["name"].startswith("spare_phase"))
    for inst in layout["instances"]:
        if inst["name"].startswith("spare_output_"):
            inst["box"] = list(array["box"])


# Each case: name, input it breaks, how, and the check that must then fail
CASES = [
    ("outline", "placed", grow_die, "floorplan"),
    ("notch size", "placed", shift_notch, "floorplan"),
    ("row in notch", "placed", row_into_notch, "floorplan"),
    ("notch open on M5", "placed", open_m5_over_notch, "floorplan"),
    ("notch blockage soft", "placed", soften_blockage, "floorplan"),
    ("cell in notch", "placed", cell_in_notch, "floorplan"),
    ("starting utilization", "start", start_too_full, "floorplan"),
    ("start at 52.0%", "start", start_at_52, "floorplan"),
    ("ADC pin on the east edge", "placed", adc_pin_east, "floorplan"),
    ("output pin on M5", "placed", out_pin_layer, "floorplan"),
    ("clock pin off the middle", "placed", clock_pin_aside, "floorplan"),
    ("supply pin on M2", "placed", supply_pin_low, "floorplan"),
    ("SRAM turned", "placed", macro_turned, "floorplan"),
    ("SRAM off the south edge", "placed", macro_lifted, "floorplan"),
    ("routing up to M8", "placed", layers_to_m8, "floorplan"),
    ("chain cut", "placed", chain_cut, "floorplan"),
    ("chain fork", "placed", chain_fork, "floorplan"),
    ("chain on the wrong clock", "placed", chain_wrong_clock, "floorplan"),
    ("synchronizer on a chain", "placed", chain_synchronizer, "floorplan"),
    ("chains unbalanced", "placed", chains_unbalanced, "floorplan"),
    ("spare output used", "placed", spare_output_used, "floorplan"),
    ("spare group without its multiplexer", "placed", spare_group_short, "floorplan"),
    ("no spares near the outputs", "placed", spares_off_outputs, "floorplan"),
    ("band density", "placed", west_band_crowded, "utilization"),
]


def run(check, start, placed):
    if check == "floorplan":
        command = [sys.executable, os.path.join(HERE, "floorplan_check.py"), "--start", start, placed]
    else:
        command = [sys.executable, os.path.join(HERE, "utilization.py"), "--limits", placed]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def write(path, layout):
    with open(path, "w") as handle:
        json.dump(layout, handle)


# The unbroken inputs must pass, each broken copy must fail its check, and so
# must a missing or unreadable input. The copies stay in the build folder.
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="JSON of the stage after the scan swap")
    parser.add_argument("--placed", required=True, help="JSON of the placed stage")
    parser.add_argument("--out", required=True, help="folder for the broken copies")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(arguments.start) as handle:
        start = json.load(handle)
    with open(arguments.placed) as handle:
        placed = json.load(handle)

    wrong = 0
    for check in ("floorplan", "utilization"):
        code, text = run(check, arguments.start, arguments.placed)
        print(f"layout_cases: {check} on the real inputs: {'pass' if code == 0 else 'FAIL'}")
        if code != 0:
            print(text)
            wrong += 1

    for index, (name, target, breaker, check) in enumerate(CASES):
        broken = copy.deepcopy(start if target == "start" else placed)
        breaker(broken)
        path = os.path.join(arguments.out, f"case_{index:02d}.json")
        write(path, broken)
        start_path = path if target == "start" else arguments.start
        placed_path = path if target == "placed" else arguments.placed
        code, text = run(check, start_path, placed_path)
        failed_lines = [line for line in text.splitlines() if "FAIL:" in line]
        caught = code != 0
        print(f"layout_cases: {name}: {'caught' if caught else 'MISSED'}"
              + (f" ({failed_lines[0].split('FAIL: ', 1)[1]})" if failed_lines else ""))
        wrong += 0 if caught else 1

    missing = os.path.join(arguments.out, "missing.json")
    garbage = os.path.join(arguments.out, "garbage.json")
    with open(garbage, "w") as handle:
        handle.write("stage 5_place\n")
    for name, path in (("missing input", missing), ("unparsed input", garbage)):
        for check in ("floorplan", "utilization"):
            code, _ = run(check, path, path)
            print(f"layout_cases: {check} on a {name}: {'caught' if code != 0 else 'MISSED'}")
            wrong += 0 if code != 0 else 1

    print(f"layout_cases: {'pass' if wrong == 0 else f'FAIL, {wrong} cases wrong'}")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
