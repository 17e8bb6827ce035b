#!/usr/bin/env python3
# Strict antenna check on a GDS, which the sign-off command does not make.
#
# The kit's antenna deck credits a gate's net with a diode wherever any diffusion joins the net,
# even when only a higher metal joins it, so a gate charged on Metal3 before the driver's Metal4
# is drawn passes. The sign-off tool's notes on closing (IHP section) give a stricter reading: each
# layer's ratio counts as protected only when a diffusion larger than 0.16 um2 joins the net up to
# that layer, and the diode flag of the rules with diode is never set. This script writes that
# reading of the kit's deck into the output folder at run time (the kit's file is read, not kept),
# runs it in KLayout, and reads every marker from the report. Each gate shape over the kit's limit
# is also listed in over_limit.tsv beside the report, which the diode stage reads.
#
# Judgement: a marker of a rule without diode (Ant.b metal, Ant.d via) passes when its cumulative
# ratio is within the tolerance factor over the kit's limit (1.10: up to 220 against 200, as the
# same notes allow for this reading); a marker of any other rule fails. A missing report, an
# unknown category, a marker without its ratio or a KLayout error fails the check.
import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The deck's cumulative ratio property for each category of the rules without diode
RATIO_TAGS = {
    "Ant.b_Metal1": "m1_ratio", "Ant.b_Metal2": "sum_m1_m2", "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4", "Ant.b_Metal5": "sum_m1_m5", "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
    "Ant.d_Via1": "sum_v1", "Ant.d_Via2": "sum_v1_v2", "Ant.d_Via3": "sum_v1_v3", "Ant.d_Via4": "sum_v1_v4",
    "Ant.d_TopVia1": "sum_v1_tv1", "Ant.d_TopVia2": "sum_v1_tv2",
}
# Every category the deck writes, so that a report without one of them fails
OTHER_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [name.replace("Ant.b", "Ant.e") for name in RATIO_TAGS if name.startswith("Ant.b")] + \
    [name.replace("Ant.d", "Ant.f") for name in RATIO_TAGS if name.startswith("Ant.d")]

# The three edits of the kit's deck, each of which must match exactly once
EDITS = [
    ("diode flag never set", r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    ("diode shape in each layer's ratio", r"\{ var =>", '{ "d" => diode, var =>'),
    ("ratio zero only where a diode joins up to that layer", r"area\(#\{var\}\)",
     "area(d) > 0.16 ? 0 : area(#{var})"),
]


def write_deck(kit_deck, path):
    with open(kit_deck) as handle:
        text = handle.read()
    for what, pattern, replacement in EDITS:
        text, count = re.subn(pattern, lambda match: replacement, text)
        if count != 1:
            sys.exit(f"error: the kit's deck changed: edit '{what}' matched {count} times, not once")
    # The deck finds its rule files beside itself
    text, count = re.subn(r"^ *script_dir = .*$", f"script_dir = '{os.path.dirname(kit_deck)}'", text, flags=re.M)
    if count != 1:
        sys.exit(f"error: the kit's deck changed: script_dir matched {count} times, not once")
    with open(path, "w") as handle:
        handle.write(text)


def kit_limits(kit_deck):
    import json
    with open(os.path.join(os.path.dirname(kit_deck), "sg13g2_tech_default.json")) as handle:
        rules = json.load(handle)

    def find(node):
        if isinstance(node, dict):
            if "Ant_b" in node and "Ant_d" in node:
                return node
            for value in node.values():
                found = find(value)
                if found:
                    return found
        return None
    found = find(rules)
    if not found:
        sys.exit("error: no Ant_b and Ant_d limits in the kit's rule file")
    return {"Ant.b": float(found["Ant_b"]), "Ant.d": float(found["Ant_d"])}


def read_report(path):
    if not os.path.exists(path):
        sys.exit(f"error: no report at {path}")
    root = ElementTree.parse(path).getroot()
    categories = {node.findtext("name") for node in root.iter("category")}
    missing = [name for name in list(RATIO_TAGS) + OTHER_CATEGORIES if name not in categories]
    if missing:
        sys.exit(f"error: the report lacks categories {', '.join(missing)}")
    markers = []
    items = root.find("items")
    for item in (items if items is not None else []):
        category = item.findtext("category", "").strip("'")
        cell = item.findtext("cell", "")
        polygon, values = None, {}
        for value in item.iter("value"):
            text = value.text or ""
            tagged = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if tagged:
                values[tagged.group(1)] = float(tagged.group(2))
            elif text.startswith(("polygon:", "box:")):
                polygon = text
            elif text.startswith("float:"):
                continue
            else:
                sys.exit(f"error: unparsed value in a {category} marker: {text}")
        if category not in categories:
            sys.exit(f"error: a marker in an unknown category {category}")
        if polygon is None:
            sys.exit(f"error: a {category} marker in {cell} has no shape")
        points = [tuple(float(c) for c in point.split(",")) for point in re.findall(r"[-\d.]+,[-\d.]+", polygon)]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        markers.append((category, cell, x, y, values))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell name")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"))
    parser.add_argument("--tolerance", type=float, default=1.10,
                        help="factor over the kit's limit that a ratio without diode may reach")
    parser.add_argument("--klayout", default="klayout")
    arguments = parser.parse_args()
    # KLayout resolves the deck's paths from its own folder
    arguments.gds, arguments.out = os.path.abspath(arguments.gds), os.path.abspath(arguments.out)

    os.makedirs(arguments.out, exist_ok=True)
    deck = os.path.join(arguments.out, "strict_antenna.drc")
    report = os.path.join(arguments.out, "antenna.lyrdb")
    log = os.path.join(arguments.out, "klayout.log")
    listing = os.path.join(arguments.out, "over_limit.tsv")
    for stale in (report, listing):
        if os.path.exists(stale):
            os.remove(stale)
    if not os.path.exists(arguments.gds):
        sys.exit(f"error: no GDS at {arguments.gds}")
    write_deck(arguments.kit_deck, deck)
    limits = kit_limits(arguments.kit_deck)

    command = [arguments.klayout, "-b", "-r", deck, "-rd", f"input={arguments.gds}",
               "-rd", f"topcell={arguments.top}", "-rd", f"report={report}"]
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"error: KLayout stopped with status {result.returncode}, log in {log}")
    markers = read_report(report)

    # One row a gate shape: its worst category, ratio and verdict
    gates = {}
    failures = 0
    for category, cell, x, y, values in markers:
        rule = category.split("_")[0]
        if category in RATIO_TAGS:
            tag = RATIO_TAGS[category]
            if tag not in values:
                sys.exit(f"error: a {category} marker in {cell} at ({x:.3f}, {y:.3f}) has no {tag}")
            ratio, limit = values[tag], limits[rule]
            verdict = "within tolerance" if ratio <= limit * arguments.tolerance else "FAIL"
        else:
            ratio, limit, verdict = float("nan"), float("nan"), "FAIL"
        key = (cell, round(x, 3), round(y, 3))
        row = (category, ratio, limit, verdict)
        if key not in gates or verdict == "FAIL" or (gates[key][3] != "FAIL" and ratio > gates[key][1]):
            gates[key] = row

    lines = [f"strict antenna check of {arguments.gds} (top {arguments.top}): {len(markers)} markers, "
             f"{len(gates)} gate shapes; tolerance {arguments.tolerance:.2f} over the kit's limits "
             f"(Ant.b {limits['Ant.b']:g}, Ant.d {limits['Ant.d']:g})",
             f"{'cell':<24} {'x um':>10} {'y um':>10}  {'worst category':<18} {'ratio':>9} {'limit':>7}  verdict"]
    for (cell, x, y), (category, ratio, limit, verdict) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        failures += verdict == "FAIL"
        lines.append(f"{cell:<24} {x:>10.3f} {y:>10.3f}  {category:<18} {ratio:>9.1f} {limit:>7g}  {verdict}")
    worst = max((row[1] for row in gates.values()), default=0.0)
    if failures:
        lines.append(f"FAIL: {failures} gate shapes over the tolerance or under another rule, worst ratio {worst:.1f}")
    else:
        lines.append(f"PASS: {len(gates)} gate shapes over the kit's limit, none over the tolerance; "
                     f"worst ratio {worst:.1f}")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "strict_antenna.rpt"), "w") as handle:
        handle.write(text)

    # The same gate shapes for the diode stage, one a line
    with open(listing, "w") as handle:
        handle.write("level\tcell\tx_um\ty_um\tcategory\tlayer\tratio\tlimit\tverdict\n")
        for (cell, x, y), (category, ratio, limit, verdict) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
            layer = category.split("_", 1)[1] if "_" in category else ""
            handle.write(f"{arguments.top}\t{cell}\t{x:.3f}\t{y:.3f}\t{category}\t{layer}\t{ratio:.1f}\t{limit:g}\t{verdict}\n")
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
