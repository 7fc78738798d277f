#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py  floorplan, pin and scan rules on a placed DEF
# ============================================================================

import argparse
import re
import sys

from def_reader import lef_files, placed_box, read_def, read_lef_macros, read_settings

TOLERANCE = 0.01
# Banks sit on the M4 track just below the core top
M4_PITCH  = 0.048
failures = []


def check(condition, message):
    print(("PASS  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def overlaps(a, b):
    return a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE


def grow(box, margin):
    return (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)


def cell_area(design, masters):
    cells = macros = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        area = master["width"] * master["height"]
        if master["block"]:
            macros += area
        elif not component["master"].startswith("FILLER"):
            cells += area
    return cells, macros


def expected_south_order(lanes):
    order = []
    for slot in range(lanes):
        if slot == lanes // 2:
            order += ["load_valid", "load_ready", "result_valid", "result_ready"]
        for bus in ("load_data", "result_data"):
            order += [f"{bus}[{bit}]" for bit in range(32 * slot, 32 * slot + 32)]
    for slot in range(lanes, 8):
        for bus in ("load_data", "result_data"):
            order += [f"{bus}[{bit}]" for bit in range(32 * slot, 32 * slot + 32)]
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--settings", action="append", required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--block-outline", action="store_true",
                        help="the outline is the one frozen in the settings, not sized from this netlist")
    parser.add_argument("--lane-order", action="store_true",
                        help="each lane's cells lie between its bank and its slot, in lane order")
    parser.add_argument("--frozen-area", type=float,
                        help="cells and macros in um2 at RTL freeze, from which the frozen outline is sized")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    masters = read_lef_macros(lef_files(settings))
    design = read_def(args.def_path)
    lanes = args.lanes

    # ------------------------------------------------------------------------
    # Outline and utilization
    # ------------------------------------------------------------------------
    margin = float(settings["core_margin"])
    die = tuple(value / design["units"] for value in design["die"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = core[2] - core[0], core[3] - core[1]
    core_area = width * height
    aspect = float(settings["aspect"])
    check(abs(width / height - aspect) < 0.01, f"core {width:.2f} x {height:.2f} um, aspect {width / height:.3f} (target {aspect})")

    start_cells, start_macros = cell_area(read_def(args.floorplan_def), masters)
    start = (start_cells + start_macros) / core_area
    target = float(settings["start_util"])
    if args.block_outline:
        # Another grade of the block keeps its frozen outline, whatever its
        # own netlist starts at.
        frozen = [float(value) for value in settings["core_size"].split()]
        check(abs(width - frozen[0]) < 0.001 and abs(height - frozen[1]) < 0.001,
              f"core {width:.3f} x {height:.3f} um, the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")
        if args.frozen_area:
            # Whole rows and sites round the core up by less than one row and
            # one column.
            sized = args.frozen_area / target
            check(0 <= core_area - sized < height * 0.054 + width * 0.270 + 1e-6,
                  f"core {core_area:.0f} um2 sized from {args.frozen_area:.0f} um2 at {100 * target:.0f}% ({sized:.0f} um2, rounded up)")
        print(f"note  this netlist starts at {100 * start:.1f}% of the frozen outline")
    else:
        check(abs(start - target) < 0.005, f"starting utilization {100 * start:.1f}% (target {100 * target:.0f}%)")

    cells, macros = cell_area(design, masters)
    placed = (cells + macros) / core_area
    limit = float(settings["max_placed_util"])
    check(placed <= limit, f"placed utilization {100 * placed:.1f}% (at most {100 * limit:.0f}%)")

    # ------------------------------------------------------------------------
    # Macros
    # ------------------------------------------------------------------------
    banks = []
    const = None
    for name, component in design["components"].items():
        if component["master"] == settings["data_bank"]:
            lane = re.search(r"lane[^0-9.]*(\d+)", name)
            banks.append((int(lane.group(1)) if lane else -1, name, component))
        elif component["master"] == settings["const_bank"]:
            const = (name, component)
    check(len(banks) == lanes and const is not None, f"{len(banks)} data banks and {0 if const is None else 1} constant bank")
    if const is None or len(banks) != lanes:
        return finish()
    banks.sort(key=lambda entry: entry[0])
    check([entry[0] for entry in banks] == list(range(lanes)), "one data bank for each lane")

    west_count = (lanes + 1) // 2
    halo = float(settings["macro_halo"])
    row = [(entry[2]["x"], entry[1], entry[2], f"lane {entry[0]}", "FN" if entry[0] < west_count else "N") for entry in banks]
    row.append((const[1]["x"], const[0], const[1], "constant", "N"))
    boxes = []
    for x, name, component, label, orient in row:
        box = placed_box(component, masters[component["master"]])
        boxes.append(box)
        inside = box[0] >= core[0] - TOLERANCE and box[2] <= core[2] + TOLERANCE and box[1] >= core[1] - TOLERANCE
        check(inside and -TOLERANCE < core[3] - box[3] < M4_PITCH, f"{label} bank in the north row, flush with the core top")
        check(component["orient"] == orient,
              f"{label} bank orientation {component['orient']} (needs {orient}, pins facing {'east' if orient == 'FN' else 'west'})")
    clashes = [f"{row[first][3]} and {row[second][3]}" for first in range(len(boxes))
               for second in range(first + 1, len(boxes)) if overlaps(boxes[first], boxes[second])]
    check(not clashes, "banks apart" + (": " + ", ".join(clashes) + " overlap" if clashes else ""))

    column = width / lanes
    const_box = boxes[-1]
    offset = (const_box[0] + const_box[2]) / 2 - (core[0] + core[2]) / 2
    check(abs(offset) <= 5.0, f"constant bank {offset:+.1f} um from the centre of the lanes")
    channel = float(settings["data_channel"])
    for lane, box in enumerate(boxes[:-1]):
        edge = box[2] if lane < west_count else box[0]
        left, right = core[0] + lane * column, core[0] + (lane + 1) * column
        check(left - channel <= edge <= right + channel, f"lane {lane} bank pin edge at {edge:.1f} um, within one channel of its column, {left:.1f} to {right:.1f} um")

    order = [entry[3] for entry in sorted(row, key=lambda entry: entry[0])]
    expected = [f"lane {lane}" for lane in range(west_count)] + ["constant"] + [f"lane {lane}" for lane in range(west_count, lanes)]
    check(order == expected, "bank order west to east: " + ", ".join(order))

    # Keep-outs: halos and the channels beside the pin edges
    intruders = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["block"] or component["x"] is None:
            continue
        box = placed_box(component, master)
        if any(overlaps(box, grow(macro, halo)) for macro in boxes):
            intruders += 1
    check(intruders == 0, f"no cell within the {halo} um halos ({intruders} found)")

    for (x, name, component, label, orient), box in zip(row, boxes):
        edge = box[2] if orient == "FN" else box[0]
        if abs(edge - core[0]) < TOLERANCE or abs(edge - core[2]) < TOLERANCE:
            continue
        channel = [blockage for blockage in design["blockages"] if blockage["soft"]
                   and (abs(blockage["box"][0] - edge) < TOLERANCE or abs(blockage["box"][2] - edge) < TOLERANCE)
                   and blockage["box"][3] >= box[3] - TOLERANCE and blockage["box"][1] < box[1]]
        check(bool(channel), f"{label} bank pin channel kept by a soft blockage")

    # ------------------------------------------------------------------------
    # Pins
    # ------------------------------------------------------------------------
    south = expected_south_order(lanes)
    pins = design["pins"]
    low, high = settings["signal_layers"].split("-")
    allowed = [f"M{index}" for index in range(int(low[1:]), int(high[1:]) + 1)]
    check(settings["signal_layers"] == "M2-M7", f"signal layers {settings['signal_layers']}")
    check(all(pin["layer"] in allowed for pin in pins.values()), f"every pin on {low} to {high}")
    check(all(pin["x"] is not None for pin in pins.values()), "every pin placed")

    on_south = [name for name in pins if pins[name]["y"] is not None and pins[name]["y"] < die[1] + 0.5]
    on_west = [name for name in pins if pins[name]["x"] is not None and pins[name]["x"] < die[0] + 0.5]
    check(sorted(on_south) == sorted(south), f"south edge holds the streams and only them ({len(on_south)} pins)")
    check(sorted(on_west) == sorted(set(pins) - set(south)), f"west edge holds every other port ({len(on_west)} pins)")
    actual = sorted(on_south, key=lambda name: pins[name]["x"])
    check(actual == south, "south pin order: slot by slot, load then result bits, lane 0 at the west")

    spans = []
    for slot in range(lanes):
        xs = [pins[f"{bus}[{bit}]"]["x"] for bus in ("load_data", "result_data") for bit in range(32 * slot, 32 * slot + 32)]
        spans.append(max(xs) - min(xs))
    check(max(spans) - min(spans) < 0.05 * max(spans), f"lane slots in equal shares ({min(spans):.1f} to {max(spans):.1f} um)")
    unused = [pins[f"{bus}[{bit}]"]["x"] for bus in ("load_data", "result_data") for bit in range(32 * lanes, 256)]
    if unused:
        check(min(unused) > max(pins[f"result_data[{32 * lanes - 1}]"]["x"], 0) and
              (max(unused) - min(unused)) / max(len(unused) - 1, 1) <= 0.2,
              f"slots {lanes} to 7 packed at the east end")

    # ------------------------------------------------------------------------
    # Lanes in data-flow order
    # ------------------------------------------------------------------------
    # Each lane's cells, by the median of their x, lie west to east in lane
    # order, and between the middle of the lane's bank and of its slot, with
    # half a slot to spare on either side.
    if args.lane_order:
        places = {}
        for name, component in design["components"].items():
            member = re.match(r"u_engine\.u_lane\\?\[(\d+)\\?\]\.", name)
            if member and component["x"] is not None:
                places.setdefault(int(member.group(1)), []).append(component["x"])
        medians = [sorted(places.get(lane, [0.0]))[len(places.get(lane, [0.0])) // 2] for lane in range(lanes)]
        check(medians == sorted(medians), "lane cells west to east in lane order: " +
              ", ".join(f"{median:.1f}" for median in medians) + " um")
        # The lane regions serve the first placement only, and the flow drops
        # them before the timing-driven one.
        with open(args.def_path) as file:
            groups = [line.split()[1] for line in file if re.match(r"(REGIONS|GROUPS) [0-9]+ ;", line)]
        check(all(count == "0" for count in groups), f"no regions or groups left in the layout ({', '.join(groups) or 'none'})")
        for lane, box in enumerate(boxes[:-1]):
            xs = [pins[f"{bus}[{bit}]"]["x"] for bus in ("load_data", "result_data") for bit in range(32 * lane, 32 * lane + 32)]
            slot = (min(xs) + max(xs)) / 2
            bank = (box[0] + box[2]) / 2
            low, high = min(bank, slot) - spans[lane] / 2, max(bank, slot) + spans[lane] / 2
            check(low <= medians[lane] <= high,
                  f"lane {lane} cells at {medians[lane]:.1f} um, between its bank ({bank:.1f}) and slot ({slot:.1f})")

    # ------------------------------------------------------------------------
    # Scan chains
    # ------------------------------------------------------------------------
    terms = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            terms.setdefault(inst, {})[pin] = net
    first_stage = re.compile(settings["sync_first_stage"])
    lengths = []
    for chain in range(int(settings["scan_chains"])):
        port = f"scan_in[{chain}]"
        net = pins[port]["net"] if port in pins else None
        members = []
        ended = False
        while net is not None and len(members) < 100000:
            connections = design["nets"].get(net, [])
            if ("PIN", f"scan_out[{chain}]") in connections:
                ended = True
                break
            step = [(inst, pin) for inst, pin in connections
                    if inst != "PIN" and (pin == "SI" or (pin == "D" and design["components"][inst]["master"].startswith("DLL"))
                                          or (pin == "A" and inst.startswith("scan_out_buffer")))]
            if len(step) != 1:
                break
            inst, pin = step[0]
            if inst.startswith("scan_out_buffer"):
                net = terms[inst].get("Y")
                continue
            members.append(inst)
            net = terms[inst].get("QN", terms[inst].get("Q"))
        latches = [index for index, inst in enumerate(members) if design["components"][inst]["master"].startswith("DLL")]
        flops = len(members) - len(latches)
        lengths.append(flops)
        check(ended, f"chain {chain} runs from scan_in to scan_out ({flops} flops)")
        if chain == 7:
            check(len(latches) == 1 and 0 < latches[0] < len(members) - 1, "chain 7 has one lockup latch between its domains")
            if latches:
                check(not first_stage.search(members[latches[0] - 1].replace("\\", "")),
                      "chain 7's lockup latch does not follow a synchronizer's first stage")
        else:
            check(not latches, f"chain {chain} has no latch")
        if members:
            check(not first_stage.search(members[-1].replace("\\", "")), f"chain {chain} does not end on a synchronizer's first stage")
    if lengths:
        # Specification section 7.1: lengths differ by at most one flop
        check(max(lengths) - min(lengths) <= 1, f"chains balanced within one flop ({min(lengths)} to {max(lengths)} flops)")
    return finish()


def finish():
    print(f"{len(failures)} failed" if failures else "floorplan and scan check passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
