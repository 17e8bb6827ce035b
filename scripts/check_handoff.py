#!/usr/bin/env python3
# Hand-off completeness check
import argparse
import collections
import os
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"
GDS_END = b"\x00\x04\x04\x00"
SOURCE = re.compile(r"^\s*source\s+flow/constraints/(\S+)", re.M)


def kit_corners(path):
    """Voltage, temperature and capacitance scale of each corner in the kit settings"""
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^set corners \{\n(.*?)^\}", text, re.S | re.M)
    scales = re.search(r"^set extraction_cap_scales \{([^}]*)\}", text, re.M)
    if not block or not scales:
        sys.exit(f"error: no corners or extraction scales in {path}")
    corners = {}
    for name, cells in re.findall(r"^\s*(\w+)\s+(\S+)\s+\S+\s*$", block.group(1), re.M):
        match = re.fullmatch(r"\w+?_(\d+)p(\d+)V_(m?)(\d+)C", cells)
        if not match:
            sys.exit(f"error: corner {name} in {path}: unread Liberty corner {cells}")
        temperature = float(match[4]) * (-1 if match[3] else 1)
        corners[name] = {"voltage": float(f"{match[1]}.{match[2]}"), "temperature": temperature}
    words = scales.group(1).split()
    for name, scale in zip(words[::2], words[1::2]):
        if name in corners:
            corners[name]["scale"] = float(scale)
    return corners


def head(path, size=65536):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def tail(path, size=4096):
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - size))
        return handle.read().decode("utf-8", "replace")


def attribute(text, name):
    match = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)\s*;", text, re.M)
    return float(match.group(1)) if match else None


# Checks of each kind of view, each giving a list of faults
def check_gds(path, level):
    with open(path, "rb") as handle:
        start = handle.read(4)
        handle.seek(-4, os.SEEK_END)
        end = handle.read(4)
    faults = []
    if start != GDS_HEADER:
        faults.append("no GDS header record")
    if end != GDS_END:
        faults.append("no end-of-library record, truncated")
    return faults


def check_lef(path, level):
    text = head(path, os.path.getsize(path))
    faults = []
    if not re.search(rf"^MACRO {level}\s*$", text, re.M):
        faults.append(f"no MACRO {level}")
    if not re.search(r"^\s*PIN\s", text, re.M):
        faults.append("no pins")
    if not text.rstrip().endswith("END LIBRARY"):
        faults.append("no END LIBRARY, truncated")
    return faults


def check_liberty(path, level, corner):
    text = head(path, os.path.getsize(path))
    faults = []
    if not re.search(rf"^library \({level}_{corner.name}\)", text, re.M):
        faults.append(f"not library {level}_{corner.name}")
    if not re.search(rf'^\s*cell\s*\("?{level}"?\)', text, re.M):
        faults.append(f"no cell {level}")
    for name in ("voltage", "temperature"):
        value = attribute(text, f"nom_{name}")
        if value is None or abs(value - corner.values[name]) > 1e-6:
            faults.append(f"nom_{name} {value}, the {corner.name} corner has {corner.values[name]}")
    if text.count("{") != text.count("}"):
        faults.append("unbalanced braces, truncated")
    return faults


def check_netlist(path, level):
    faults = []
    if not re.search(rf"^module {level}\b", head(path), re.M):
        faults.append(f"no module {level}")
    if not tail(path).rstrip().endswith("endmodule"):
        faults.append("no endmodule at the end, truncated")
    return faults


def check_spef(path, level, corner):
    text = head(path, 4096)
    faults = []
    if not text.startswith("*SPEF"):
        faults.append("no *SPEF header")
    if f'*DESIGN "{level}"' not in text:
        faults.append(f"not design {level}")
    match = re.search(r"^\*C_UNIT\s+([\d.]+)\s+PF", text, re.M)
    scale = corner.values["scale"]
    if not match or abs(float(match.group(1)) - scale) > 1e-6:
        faults.append(f"capacitance unit {match.group(1) if match else 'missing'} pF, the {corner.name} corner has {scale}")
    if not re.search(r"^\*END\s*$", tail(path), re.M):
        faults.append("no *END at the end, truncated")
    return faults


def check_written_sdc(path, level):
    text = head(path, os.path.getsize(path))
    faults = []
    if not re.search(rf"^current_design {level}\s*$", text, re.M):
        faults.append(f"no current_design {level}")
    if "create_clock" not in text:
        faults.append("no clock")
    return faults


def check_constraints(path, level):
    return [] if "create_clock" in head(path, os.path.getsize(path)) else ["no clock"]


def check_included(path, level):
    return []


def check_cell_list(path):
    with open(path) as handle:
        names = [line.strip() for line in handle if line.strip()]
    faults = [] if names else ["no cell"]
    faults += [f"not a cell name: {name}" for name in names if not re.fullmatch(r"sg13g2_\w+", name)]
    return faults


Corner = collections.namedtuple("Corner", "name values")


def expected_views(levels, corners, modes):
    views = [("removed_cells.txt", check_cell_list, ())]
    for level in levels:
        views.append((f"{level}/{level}.gds", check_gds, (level,)))
        views.append((f"{level}/{level}.lef", check_lef, (level,)))
        views.append((f"{level}/{level}.v", check_netlist, (level,)))
        for corner in corners:
            views.append((f"{level}/{level}_{corner.name}.lib", check_liberty, (level, corner)))
            views.append((f"{level}/{level}_{corner.name}.spef", check_spef, (level, corner)))
        for mode in modes:
            views.append((f"{level}/{level}_{mode}.sdc", check_written_sdc, (level,)))
            views.append((f"{level}/constraints/{level}_{mode}.sdc", check_constraints, (level,)))
    return views


def main():
    parser = argparse.ArgumentParser(description="Check that a hand-off folder holds every view")
    parser.add_argument("folder")
    parser.add_argument("--levels", nargs="+", default=["engine", "spectrometer"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--kit", default="flow/stages/kit.tcl", help="kit settings with the corners")
    options = parser.parse_args()

    # Read the corners
    settings = kit_corners(options.kit)
    corners = []
    for name in options.corners:
        if name not in settings or "scale" not in settings[name]:
            sys.exit(f"error: corner {name} is not set up in {options.kit}")
        corners.append(Corner(name, settings[name]))

    # Check every view, and every project file that a mode's constraints source
    print(f"checking {options.folder}")
    missing = 0
    total = 0
    views = expected_views(options.levels, corners, options.modes)
    names = [view[0] for view in views]
    position = 0
    while position < len(views):
        name, check, arguments = views[position]
        position += 1
        path = os.path.join(options.folder, name)
        if not os.path.isfile(path):
            faults = ["missing"]
        elif os.path.getsize(path) == 0:
            faults = ["empty"]
        else:
            faults = check(path, *arguments)
        if check in (check_constraints, check_included) and os.path.isfile(path):
            for included in SOURCE.findall(head(path, os.path.getsize(path))):
                view = os.path.join(os.path.dirname(name), included)
                if view not in names:
                    names.append(view)
                    views.append((view, check_included, arguments))
        if faults:
            missing += 1
            print(f"FAIL {name}: {'; '.join(faults)}")
        else:
            size = os.path.getsize(path)
            total += size
            print(f"ok   {size:>13,}  {name}")

    # Name files that no view accounts for
    for root, _, files in os.walk(options.folder):
        for file in sorted(files):
            name = os.path.relpath(os.path.join(root, file), options.folder)
            if name not in names:
                print(f"note: {name} is no listed view")

    if missing:
        print(f"HANDOFF INCOMPLETE: {missing} of {len(views)} views missing or faulty in {options.folder}")
        sys.exit(1)
    print(f"HANDOFF COMPLETE: {len(views)} views, {total / 1e6:,.1f} MB in {options.folder}")


if __name__ == "__main__":
    main()
