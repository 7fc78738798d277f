# ============================================================================
# def_reader.py  DEF, LEF and settings reading for the checks
# ============================================================================

import os
import re


def read_settings(paths):
    """Single-line 'set name value' pairs of Tcl settings files, later files
    replacing earlier values."""
    settings = {}
    for path in [paths] if isinstance(paths, str) else paths:
        with open(path) as file:
            for line in file:
                match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
                if match:
                    value = match.group(2)
                    if value.startswith("{") and value.endswith("}"):
                        value = value[1:-1]
                    settings[match.group(1)] = value
    return settings


def lef_files(settings):
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    names = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
             settings["data_bank"] + ".lef", settings["const_bank"] + ".lef"]
    return [os.path.join(lef_dir, name) for name in names]


def read_lef_macros(paths):
    """Master name -> dict(width, height, pins: {name: [(layer, x0, y0, x1, y1)]}, block)."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"width": 0.0, "height": 0.0, "pins": {}, "block": False}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    macros[name]["width"] = float(words[1])
                    macros[name]["height"] = float(words[3])
                elif words[0] == "CLASS" and words[1] == "BLOCK":
                    macros[name]["block"] = True
                elif words[0] == "PIN":
                    pin = words[1]
                    macros[name]["pins"].setdefault(pin, [])
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    macros[name]["pins"][pin].append((layer, *map(float, words[1:5])))
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return macros


def read_def(path):
    """Components, pins, nets, blockages, die and rows of a DEF file."""
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "rows": [], "units": 1000}
    section = None
    record = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not stripped:
                continue
            if section is None:
                words = stripped.split()
                if words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = tuple(numbers[:4])
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES"):
                    section = words[0]
                continue
            if stripped.startswith("END " + section):
                section = None
                continue
            record += " " + stripped
            if not stripped.endswith(";"):
                continue
            parse_record(design, section, record.strip())
            record = ""
    return design


def parse_record(design, section, record):
    units = design["units"]
    if section == "COMPONENTS":
        words = record.split()
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
        design["components"][words[1]] = {
            "master": words[2],
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
            "orient": placed.group(4) if placed else None,
        }
    elif section == "PINS":
        words = record.split()
        layer = re.search(r"\+ LAYER (\w+)", record)
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", record)
        design["pins"][words[1]] = {
            "net": re.search(r"\+ NET (\S+)", record).group(1),
            "direction": re.search(r"\+ DIRECTION (\w+)", record).group(1),
            "layer": layer.group(1) if layer else None,
            "x": int(placed.group(2)) / units if placed else None,
            "y": int(placed.group(3)) / units if placed else None,
        }
    elif section == "NETS":
        name = record.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", record)
    elif section == "BLOCKAGES":
        rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
        if rect and "PLACEMENT" in record:
            design["blockages"].append({
                "soft": "SOFT" in record,
                "box": tuple(int(value) / units for value in rect.groups()),
            })


def placed_box(component, master):
    """Outline of a placed component in microns."""
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)
