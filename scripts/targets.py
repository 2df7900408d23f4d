#!/usr/bin/env python3
# ============================================================================
# targets.py  Latency, stage balance, fanout, utilization and Vt mix
# ============================================================================

import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT = os.path.join(ROOT, "build", "targets")
FLOW = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
NLDM = os.path.join(FLOW, "platforms", "asap7", "lib", "NLDM")
LEF = os.path.join(FLOW, "platforms", "asap7", "lef")

# Limits of the specification
LATENCY_MAX = 44
STAGE_MIN_PS = 650.0
STAGE_MAX_PS = 950.0
FANOUT_MAX = 16
SLVT_MAX_PCT = 28.0
# Utilization is judged as the specification defines it: the synthesized
# cells over the placeable area of the floorplan, which the statement of work
# calls the starting utilization. Scan, placement repair, the clock tree,
# hold buffers and the ECO add cells later, so the placed and routed figures
# are reported and judged by no limit.
UTILIZATION = {"vbf_tile": (60.0, 0.0), "vieste_bf": (52.0, 1.08)}
UTILIZATION_TOLERANCE = 3.0

# Reset fanout trees and synchronizer first stages are outside the fanout rule
FANOUT_EXCLUDE = "in_rst_n* rst_n* rst_half_n* rst_tile_n* *reset_sync* *u_*sync*.meta*"

results = []


def record(name, value, limit, ok, source):
    """ok is True or False for a target, None for a figure that no limit judges."""
    results.append((name, value, limit, ok, source))


def run(argv, log, env=None, timeout=3600):
    with open(log, "w") as handle:
        done = subprocess.run(argv, cwd=ROOT, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    return done.returncode


def libs(corner, flavors=("LVT", "SLVT")):
    files = []
    for flavor in flavors:
        files += sorted(glob.glob(os.path.join(NLDM, f"asap7sc7p5t_*_{flavor}_{corner}_nldm_*.lib*")))
    files += [os.path.join(NLDM, "fakeram_256x128.lib"), os.path.join(NLDM, "fakeregfile_128x64.lib")]
    return [name for name in files if "FAKE" not in name]


def openroad(script, log, **values):
    env = dict(os.environ, **{key: str(value) for key, value in values.items()})
    return run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", script], log, env)


def read_keys(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 2:
                table[fields[0]] = fields[1:]
    return table


# ----------------------------------------------------------------------------
# Latency, from the workload run without backpressure
# ----------------------------------------------------------------------------

def latency():
    build = os.path.join(OUT, "bench")
    sources = sorted(glob.glob(os.path.join(ROOT, "rtl", "*.sv")))
    sources += sorted(glob.glob(os.path.join(ROOT, "tb", "sram", "*.sv")))
    sources += [os.path.join(ROOT, "tb", "cells", "ICGx2_ASAP7_75t_L.sv"), os.path.join(ROOT, "tb", "vieste_bf_tb.sv")]
    argv = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "-Wno-UNOPTFLAT", "--timescale", "1ns/1ps", "--top-module", "vieste_bf_tb", "-Mdir", build,
            "-o", "bench"] + sources
    log = os.path.join(OUT, "latency_build.log")
    if run(argv, log) != 0:
        record("latency_cycles", "build failed", f"<= {LATENCY_MAX}", False, log)
        return
    log = os.path.join(OUT, "latency_run.log")
    run([os.path.join(build, "bench"), "+test=workload", "+period_ns=1.0"], log, timeout=600)
    text = open(log).read()
    found = re.search(r"FIGURE latency_cycles\s+([0-9.]+)", text)
    # The simulator prints its own report after the verdict line
    passed = re.search(r"^BENCH PASS$", text, re.M) is not None and re.search(r"^BENCH FAIL", text, re.M) is None
    if not found:
        record("latency_cycles", "not printed", f"<= {LATENCY_MAX}", False, log)
        return
    value = float(found.group(1))
    record("latency_cycles", f"{value:g}", f"<= {LATENCY_MAX}", passed and value <= LATENCY_MAX, "bench test=workload")


# ----------------------------------------------------------------------------
# Stage balance of the tile pipeline at SS
# ----------------------------------------------------------------------------

def stage_balance(label, database, spef=""):
    if not os.path.exists(database):
        record(f"stage_balance_{label}", "no database", f"{STAGE_MIN_PS:g}-{STAGE_MAX_PS:g} ps", False, database)
        return
    if spef and not os.path.exists(spef):
        record(f"stage_balance_{label}", "no parasitics", f"{STAGE_MIN_PS:g}-{STAGE_MAX_PS:g} ps", False, spef)
        return
    report = os.path.join(OUT, f"stages_{label}.rpt")
    code = openroad(os.path.join(ROOT, "scripts", "stage_balance.tcl"), report + ".log",
                    LIBS=" ".join(libs("SS")), DESIGN_DB=database, SPEF=spef,
                    SDC=os.path.join(ROOT, "constraints", "vbf_tile_func.sdc"),
                    RC_SCRIPT=os.path.join(FLOW, "platforms", "asap7", "setRC.tcl"), REPORT=report)
    if code != 0 or not os.path.exists(report):
        record(f"stage_balance_{label}", "not measured", f"{STAGE_MIN_PS:g}-{STAGE_MAX_PS:g} ps", False, report + ".log")
        return
    for line in open(report).read().splitlines()[1:]:
        fields = line.split()
        if len(fields) < 2:
            continue
        try:
            delay = float(fields[1])
        except ValueError:
            record(f"stage_{fields[0]}_{label}_ps", fields[1], f"{STAGE_MIN_PS:g}-{STAGE_MAX_PS:g}", False, report)
            continue
        ok = STAGE_MIN_PS <= delay <= STAGE_MAX_PS
        record(f"stage_{fields[0]}_{label}_ps", f"{delay:.0f}", f"{STAGE_MIN_PS:g}-{STAGE_MAX_PS:g}", ok, report)


# ----------------------------------------------------------------------------
# Fanout of functional flops, through buffers and inverters
# ----------------------------------------------------------------------------

def fanout(label, top, database="", netlist=""):
    source = database or netlist
    if not os.path.exists(source):
        record(f"fanout_{label}", "no input", f"<= {FANOUT_MAX}", False, source)
        return
    report = os.path.join(OUT, f"fanout_{label}.rpt")
    lefs = [os.path.join(LEF, "asap7_tech_1x_201209.lef")] + sorted(glob.glob(os.path.join(LEF, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(LEF, "fakeram_256x128.lef"), os.path.join(LEF, "fakeregfile_128x64.lef")]
    # The top's estimate variant is built on the planned tile abstract
    views = "estimate" if os.environ.get("TOP_VARIANT") == "estimate" else "views"
    tile_lef = os.path.join(ROOT, "build", "vieste_bf", "estimate", "vbf_tile.lef") if views == "estimate" \
        else os.path.join(ROOT, "build", "vbf_tile", "views", "vbf_tile.lef")
    if top == "vieste_bf":
        lefs.append(tile_lef)
    code = openroad(os.path.join(ROOT, "scripts", "fanout.tcl"), report + ".log",
                    DESIGN_DB=database, NETLIST=netlist, TOP=top, LEFS=" ".join(lefs),
                    LIBS=" ".join(libs("SS")), LIMIT=FANOUT_MAX, EXCLUDE=FANOUT_EXCLUDE, REPORT=report)
    if code != 0 or not os.path.exists(report):
        record(f"fanout_{label}", "not measured", f"<= {FANOUT_MAX}", False, report + ".log")
        return
    keys = read_keys(report)
    worst = int(keys["worst"][0])
    misses = int(keys["misses"][0])
    record(f"fanout_{label}", f"{worst} ({misses} over)", f"<= {FANOUT_MAX}", misses == 0, report)


# ----------------------------------------------------------------------------
# Utilization and threshold-voltage mix
# ----------------------------------------------------------------------------

def measure_area(label, top, database):
    """Runs utilization.tcl on one database and returns its keys, or None."""
    _, halo = UTILIZATION[top]
    report = os.path.join(OUT, f"utilization_{label}.rpt")
    if not os.path.exists(database):
        return None, database
    code = openroad(os.path.join(ROOT, "scripts", "utilization.tcl"), report + ".log",
                    DESIGN_DB=database, HALO_UM=halo, REPORT=report)
    if code != 0 or not os.path.exists(report):
        return None, report + ".log"
    return read_keys(report), report


def utilization_start(label, top, synthesized, floorplan):
    """Synthesized cell area over the floorplan's placeable area, judged."""
    target, _ = UTILIZATION[top]
    cells, cells_source = measure_area(f"{label}_cells", top, synthesized)
    area, area_source = measure_area(label, top, floorplan)
    if cells is None or area is None:
        record(f"utilization_{label}_pct", "not measured", "", False,
               cells_source if cells is None else area_source)
        return
    cell_area = float(cells["cell_area_um2"][0])
    placeable = float(area["placeable_area_um2"][0])
    if placeable <= 0:
        record(f"utilization_{label}_pct", "no placeable area", "", False, area_source)
        return
    value = 100.0 * cell_area / placeable
    record(f"utilization_{label}_pct", f"{value:.1f}", f"{target:g} +- {UTILIZATION_TOLERANCE:g}",
           abs(value - target) <= UTILIZATION_TOLERANCE, area_source)


def utilization(label, top, database):
    """Cell area of a placed or routed level over its placeable area, reported."""
    keys, source = measure_area(label, top, database)
    if keys is None:
        record(f"utilization_{label}", "not measured", "", False, source)
        return
    value = float(keys["utilization_pct"][0])
    share = float(keys["slvt_pct"][0])
    record(f"utilization_{label}_pct", f"{value:.1f}", "reported", None, source)
    record(f"slvt_{label}_pct", f"{share:.1f}", f"<= {SLVT_MAX_PCT:g}", share <= SLVT_MAX_PCT, source)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    os.makedirs(OUT, exist_ok=True)
    known = ["latency", "synth", "floorplan", "place", "route"]
    stages = sys.argv[1:] or known
    unknown = [stage for stage in stages if stage not in known]
    if unknown:
        print(f"usage: targets.py [{' | '.join(known)}] ...; unknown: {' '.join(unknown)}", file=sys.stderr)
        return 2
    tile = os.path.join(ROOT, "build", "vbf_tile", "results", "asap7", "vbf_tile", "base")
    top = os.path.join(ROOT, "build", "vieste_bf", "results", "asap7", "vieste_bf", os.environ.get("TOP_VARIANT", "base"))
    if "latency" in stages:
        latency()
    if "synth" in stages:
        fanout("tile_synth", "vbf_tile", netlist=os.path.join(tile, "1_2_yosys.v"))
        fanout("top_synth", "vieste_bf", netlist=os.path.join(top, "1_2_yosys.v"))
    if "floorplan" in stages:
        utilization_start("tile_floorplan", "vbf_tile", os.path.join(tile, "1_synth.odb"),
                          os.path.join(tile, "2_floorplan.odb"))
        utilization_start("top_floorplan", "vieste_bf", os.path.join(top, "1_synth.odb"),
                          os.path.join(top, "2_floorplan.odb"))
    if "place" in stages:
        stage_balance("tile_place", os.path.join(tile, "3_place.odb"))
        fanout("tile_place", "vbf_tile", database=os.path.join(tile, "3_place.odb"))
        fanout("top_place", "vieste_bf", database=os.path.join(top, "3_place.odb"))
        utilization("tile_place", "vbf_tile", os.path.join(tile, "3_place.odb"))
        utilization("top_place", "vieste_bf", os.path.join(top, "3_place.odb"))
    if "route" in stages:
        stage_balance("tile_route", os.path.join(tile, "6_final.odb"), os.path.join(tile, "6_final.spef"))
        utilization("tile_route", "vbf_tile", os.path.join(tile, "6_final.odb"))
        routed = os.path.join(os.path.dirname(top), os.environ.get("TOP_ROUTE_VARIANT", os.path.basename(top)))
        utilization("top_route", "vieste_bf", os.path.join(routed, "6_final.odb"))

    width = max(len(row[0]) for row in results)
    met = failed = reported = 0
    for name, value, limit, ok, source in results:
        if ok is None:
            reported += 1
            status = "info"
        elif ok:
            met += 1
            status = "pass"
        else:
            failed += 1
            status = "MISS"
        print(f"{status}  {name:<{width}}  {value:>16}  {limit:<16}  {os.path.relpath(source, ROOT) if source.startswith('/') else source}")
    print(f"targets: {met} met, {failed} missed, {reported} reported without a limit")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
