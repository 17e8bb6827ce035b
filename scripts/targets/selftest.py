#!/usr/bin/env python3
# Target script self-test
import argparse
import json
import os
import re
import shutil
import subprocess
import sys

SCRIPTS = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(SCRIPTS))


def openroad(script, environment):
    command = [os.environ.get("OPENROAD", "openroad"), "-no_init", "-no_splash", "-threads", "4", "-exit", os.path.join(SCRIPTS, script)]
    result = subprocess.run(command, env=dict(os.environ, **environment), cwd=ROOT, capture_output=True, text=True)
    lines = [line for line in result.stdout.splitlines() if line.startswith(("planted", "wrote"))]
    print("\n".join(f"  {line}" for line in lines))
    if result.returncode or not any(line.startswith("wrote") for line in lines):
        sys.stderr.write(result.stdout[-2000:] + result.stderr[-2000:])
        sys.exit(f"error: {script} could not build its bad input")


def drop_report(path, drops, not_run=(), inputs=None):
    """A sign-off report whose ir check gives these rail texts."""
    items = [{"name": f"drop/{rail}", "status": "pass", "text": text} for rail, text in drops.items()]
    report = {"verdict": "FAIL", "not_run": list(not_run), "inputs": inputs or {}, "figures": {},
              "checks": {"ir": {"status": "fail", "items": items, "notes": [], "figures": {}}}}
    with open(path, "w") as handle:
        json.dump(report, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Feed each target a bad input and expect the miss it causes")
    parser.add_argument("--out", default="build/targets/selftest")
    parser.add_argument("--engine-placed", default="build/engine/pnr/4_place.odb")
    parser.add_argument("--top-placed", default="build/spectrometer/pnr/4_place.odb")
    parser.add_argument("--engine-netlist", default="build/engine/synth.v")
    parser.add_argument("--top-netlist", default="build/spectrometer/synth.v")
    parser.add_argument("--engine-views", default="build/engine/views")
    parser.add_argument("--removed", default="build/cells/removed.txt")
    options = parser.parse_args()
    os.chdir(ROOT)
    for path in (options.engine_placed, options.top_placed, options.engine_netlist, options.top_netlist, options.removed):
        if not os.path.isfile(path):
            sys.exit(f"error: the self-test needs {path}")
    out = options.out
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)

    # Build a database with a clock tree cell and one with hold buffers over 10% of the cell area
    print("building the bad inputs")
    plant = {"TARGETS_DB": options.engine_placed, "TARGETS_PLANT_MASTER": "sg13g2_buf_16"}
    openroad("plant.tcl", dict(plant, TARGETS_PLANT_SHARE="0", TARGETS_PLANT_NAME="clkbuf_planted_%d",
                               TARGETS_OUT=f"{out}/tree.odb"))
    openroad("plant.tcl", dict(plant, TARGETS_PLANT_SHARE="15", TARGETS_PLANT_NAME="u_preacc/hold9%05d",
                               TARGETS_OUT=f"{out}/hold.odb"))

    # Build a netlist with a removed cell
    with open(options.removed) as handle:
        removed = handle.readline().strip()
    with open(options.engine_netlist) as handle:
        text = handle.read()
    with open(f"{out}/removed.v", "w") as handle:
        handle.write(text.replace("endmodule", f"  {removed} planted_removed_cell ();\nendmodule", 1))
    print(f"  planted {removed} in {out}/removed.v")

    # Build a top netlist with one more register in front of engine 2's phase bit 5
    openroad("extra_stage.tcl", {"LEVEL": "spectrometer", "PNR": out, "ENGINE_VIEWS": options.engine_views,
                                 "TARGETS_NETLIST": options.top_netlist, "TARGETS_ENGINE": "u_engine2",
                                 "TARGETS_PIN": "phase_frac[5]", "TARGETS_OUT": f"{out}/extra_stage.v"})

    # Build sign-off reports, one over the engine's share, one unreadable, one for the top within its share
    drop_report(f"{out}/engine_over.json", {"VDD": "2.4 % (at most 2), 28.8 mV at planted (1, 2)",
                                            "VSS": "1.1 % (at most 2), 13.2 mV at planted (1, 2)"})
    drop_report(f"{out}/engine_unread.json", {"VDD": "no figure here"})
    drop_report(f"{out}/engine_left_out.json", {}, not_run=["ir"])
    drop_report(f"{out}/engine_stale.json", {"VDD": "1 % (at most 2), 12 mV at planted (1, 2)"},
                inputs={f"{out}/tree.odb": "0" * 64})
    drop_report(f"{out}/top_within.json", {"VDD": "0.5 % (at most 1), 6 mV at planted (1, 2)",
                                           "VSS": "0.4 % (at most 1), 4.8 mV at planted (1, 2)"})

    # Each case: what it feeds the script, and the only misses that it may cause
    common = ["--engine-placed", options.engine_placed, "--top-placed", options.top_placed,
              "--engine-views", options.engine_views]
    reports = ["--top-report", f"{out}/top_within.json"]
    cases = [
        ("utilization off its target", ["--only", "utilization", "--set", "utilization.target_pct=60"],
         r"utilization, engine: [\d.]+% is [\d.]+ points from 60%, more than 1$"),
        ("utilization after the clock tree", ["--only", "utilization", "--engine-placed", f"{out}/tree.odb"],
         r"utilization, engine: not measured, .* holds 1 clock tree cells \(clkbuf_planted_0\)"),
        ("channels over their limit", ["--only", "channels", "--set", "channels.max_um=10"],
         r"channel u_engine\d to u_engine\d, spectrometer: [\d.]+ um, over 10$"),
        ("utilization with cells not placed", ["--only", "utilization", "--engine-placed", f"{out}/hold.odb"],
         r"utilization, engine: not measured, \d+ standard cells of .*hold.odb are not placed$"),
        ("utilization without scan", ["--only", "utilization", "--set", "database.scan_pin=NONE"],
         r"utilization, engine: not measured, .* has no scan flop$"),
        ("too few engines", ["--only", "channels", "--set", "channels.engines=5"],
         r"channels, spectrometer: not measured, .* holds engines \[0, 1, 2, 3\], not 0 to 4$"),
        ("an engine outline that the top does not place", ["--only", "channels", "--engine-placed", options.top_placed],
         r"engine abstract in the top, spectrometer: the top places an engine of [\d.]+ x [\d.]+ um, the engine is"),
        ("hold buffers over 10%", ["--only", "hold", "--engine-final", f"{out}/hold.odb", "--top-final", f"{out}/hold.odb"],
         r"hold buffers, (engine|spectrometer): 1[45]\.\d\d% of the cell area is not under 10%$"),
        ("hold buffers of a missing database", ["--only", "hold", "--engine-final", f"{out}/missing.odb",
                                                "--top-final", f"{out}/missing.odb"],
         r"hold buffers, (engine|spectrometer): not measured, .*missing.odb does not exist"),
        ("hold buffers that are no buffers", ["--only", "hold", "--engine-final", f"{out}/hold.odb",
                                              "--top-final", f"{out}/hold.odb", "--set", "hold_buffers.buffer_masters=sg13g2_inv_*"],
         r"hold buffers, (engine|spectrometer): not measured, cells named as hold buffers are of sg13g2_buf_16, not buffers$"),
        ("a removed cell", ["--only", "cells", "--cell-files", f"{out}/removed.v"],
         r"removed cells, both: FAIL: 1 offending instances"),
        ("a missing netlist", ["--only", "cells", "--cell-files", options.top_netlist, f"{out}/missing.v"],
         r"removed cells, both: not measured, 0 in 1 files, and 1 files do not exist"),
        ("one more phase stage", ["--only", "phase", "--top-netlist", f"{out}/extra_stage.v",
                                  "--engine-netlist", options.engine_netlist],
         r"phase latency to u_engine2, both: 4, 5 cycles on 32 bits, the bits differ and 5 is over 4$|"
         r"phase latency, equal at every engine, both: the engines see the phase after different numbers of cycles$"),
        ("no predictor register", ["--only", "phase", "--top-netlist", options.top_netlist,
                                   "--engine-netlist", options.engine_netlist, "--set", "phase.start=u_nothing*"],
         r"phase latency, spectrometer: not measured, no register matches u_nothing\*$"),
        ("an engine drop over its share", ["--only", "ir", "--engine-report", f"{out}/engine_over.json", *reports],
         r"static IR drop VDD, engine: 2.4% is over the engine share of 2%$"),
        ("an unreadable drop", ["--only", "ir", "--engine-report", f"{out}/engine_unread.json", *reports],
         r"static IR drop, engine: not measured, the drop of VDD could not be read"),
        ("a report without the ir check", ["--only", "ir", "--engine-report", f"{out}/engine_left_out.json", *reports],
         r"static IR drop, engine: not measured, the sign-off run of .* left the ir check out$"),
        ("a report of another database", ["--only", "ir", "--engine-report", f"{out}/engine_stale.json", *reports],
         r"static IR drop, engine: not measured, .* was made from another .*tree.odb than the one there now$"),
        ("no sign-off report", ["--only", "ir", "--engine-report", f"{out}/missing.json", *reports],
         r"static IR drop, engine: not measured, no sign-off report at"),
    ]

    # Run each case and expect exit 1 with its own misses alone
    failures = 0
    for number, (name, arguments, expected) in enumerate(cases):
        folder = f"{out}/case{number}"
        command = [sys.executable, os.path.join(SCRIPTS, "targets.py"), "--out", folder, *common, *arguments]
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        with open(f"{folder}.log", "w") as handle:
            handle.write(result.stdout + result.stderr)
        misses = [line[len("miss: "):] for line in result.stdout.splitlines() if line.startswith("miss: ")]
        stray = [miss for miss in misses if not re.match(expected, miss)]
        ok = result.returncode == 1 and misses and not stray
        print(f"{'PASS' if ok else 'FAIL'} {name}: exit {result.returncode}, "
              + ("; ".join(stray or misses) if misses else "no miss") + f" ({folder}.log)")
        failures += not ok

    if failures:
        print(f"SELFTEST FAIL: {failures} of {len(cases)} bad inputs were not caught for the expected reason")
        return 1
    print(f"SELFTEST PASS: {len(cases)} bad inputs caught for the expected reason")
    return 0


if __name__ == "__main__":
    sys.exit(main())
