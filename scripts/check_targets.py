#!/usr/bin/env python3
"""Holds a placed or routed database to the SLVT and hold-buffer targets and reports its utilization."""

import argparse
import os
import shutil
import subprocess
import sys
from pathlib import Path

SLVT_MAX_PCT = 35.0
HOLD_AREA_MAX_PCT = 8.0

# Taps, fill, decap, end caps and antenna diodes are not logic, so they count in neither share.
PHYSICAL_TYPES = {"CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = ("TAPCELL", "FILLER", "DECAP")
MACRO_TYPES = {"BLOCK", "BLOCK_BLACKBOX", "BLOCK_SOFT", "RING", "COVER", "COVER_BUMP", "PAD"}


def fail(message, details=()):
    for line in details:
        print(f"  {line}")
    print(f"FAIL check_targets: {message}")
    sys.exit(1)


def write_report(database, report, prefixes, timeout):
    if shutil.which("openroad") is None:
        fail("openroad is not installed")
    if not Path(database).is_file():
        fail(f"database {database} not found")
    environment = dict(os.environ)
    flow_home = environment.get("FLOW_HOME")
    if "PLATFORM_DIR" not in environment and flow_home:
        environment["PLATFORM_DIR"] = f"{flow_home}/platforms/asap7"
    environment.setdefault("LIB_CACHE", "build/flow/lib")
    environment.setdefault("THREADS", "4")
    environment.setdefault("BUILD", str(report.parent))
    if "PLATFORM_DIR" not in environment:
        fail("neither PLATFORM_DIR nor FLOW_HOME is set")
    if not Path(environment["LIB_CACHE"], ".done").is_file():
        fail(f"the Liberty cache {environment['LIB_CACHE']} is not built (make synth builds it)")
    environment["TARGET_DB"] = str(database)
    environment["TARGET_REPORT"] = str(report)
    environment["TARGET_HOLD_PREFIXES"] = " ".join(prefixes)

    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    log = report.with_suffix(".log")
    command = ["openroad", "-exit", "-no_init", "-log", str(log), "scripts/target_report.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"openroad did not finish within {timeout} s")
    if result.returncode != 0:
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "ERROR" in line or "Error" in line]
        fail(f"openroad stopped with exit status {result.returncode} (log {log})", errors[-10:])


def read_report(report):
    if not report.is_file():
        fail(f"report {report} not found")
    facts = {"masters": [], "buffers": {}}
    problems = []
    for number, line in enumerate(report.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if not fields:
                continue
            if fields[0] == "database" and len(fields) == 2:
                facts["database"] = fields[1]
            elif fields[0] == "hold_prefixes" and len(fields) >= 2:
                facts["hold_prefixes"] = fields[1:]
            elif fields[0] in ("die", "core") and len(fields) == 5:
                facts[fields[0]] = [float(value) for value in fields[1:]]
            elif fields[0] == "master" and len(fields) == 8:
                name, kind, count, area, buffer, library, hold = fields[1:]
                if buffer not in ("0", "1", "-"):
                    raise ValueError(buffer)
                facts["masters"].append({"name": name, "type": kind, "count": int(count), "area": float(area),
                                         "buffer": buffer == "1", "liberty": buffer != "-",
                                         "library": library, "hold": int(hold)})
            elif fields[0] == "buffers" and len(fields) == 3:
                facts["buffers"][fields[1]] = int(fields[2])
            elif fields[0] == "end" and len(fields) == 1:
                facts["end"] = True
            else:
                raise ValueError(fields[0])
        except ValueError:
            problems.append(f"line {number}: {line}")
    if problems:
        fail(f"{len(problems)} unparsed lines in {report}", problems[:10])
    for key in ("hold_prefixes", "die", "core", "end"):
        if key not in facts:
            fail(f"report {report} has no '{key}' record")
    if not facts["masters"]:
        fail(f"report {report} lists no instances")
    return facts


def threshold(master):
    for vt in ("SLVT", "LVT", "RVT"):
        if f"_{vt}_" in master["library"]:
            return vt
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", nargs="?", help="placed or routed .odb; without it, --report is read as it stands")
    parser.add_argument("--report", default="build/checks/targets.rpt")
    parser.add_argument("--hold-prefix", action="append", dest="hold_prefixes",
                        help="instance name prefix of the hold buffers (repeatable, default hold)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for openroad")
    args = parser.parse_args()
    prefixes = args.hold_prefixes or ["hold"]
    report = Path(args.report)

    if args.database:
        write_report(args.database, report, prefixes, args.timeout)
    facts = read_report(report)
    if args.hold_prefixes and facts["hold_prefixes"] != prefixes:
        fail(f"{report} counts hold buffers named {' '.join(facts['hold_prefixes'])}, not {' '.join(prefixes)}")
    prefixes = facts["hold_prefixes"]

    # instances by kind
    logic = [master for master in facts["masters"]
             if master["type"] not in PHYSICAL_TYPES | MACRO_TYPES and not master["name"].startswith(PHYSICAL_NAMES)]
    macros = [master for master in facts["masters"] if master["type"] in MACRO_TYPES]
    physical = [master for master in facts["masters"] if master not in logic and master not in macros]
    unknown = [master["name"] for master in logic if not master["liberty"] or threshold(master) is None]
    if unknown:
        fail(f"{len(unknown)} cell masters have no Liberty view or threshold", unknown[:10])

    instances = sum(master["count"] for master in logic)
    cell_area = sum(master["count"] * master["area"] for master in logic)
    macro_area = sum(master["count"] * master["area"] for master in macros)
    physical_area = sum(master["count"] * master["area"] for master in physical)
    left, bottom, right, top = facts["core"]
    core_area = (right - left) * (top - bottom)
    if instances == 0 or core_area <= 0:
        fail("no logic cells or no core area in the report")

    # SLVT share of the logic instances
    by_vt = {vt: sum(master["count"] for master in logic if threshold(master) == vt) for vt in ("LVT", "RVT", "SLVT")}
    slvt_pct = 100.0 * by_vt["SLVT"] / instances

    # Hold buffers: buffers and delay cells named for hold repair. Others under those names are shown.
    hold_count = sum(master["hold"] for master in logic if master["buffer"])
    hold_area = sum(master["hold"] * master["area"] for master in logic if master["buffer"])
    hold_pct = 100.0 * hold_area / cell_area
    misnamed = [f"{master['hold']} x {master['name']}" for master in facts["masters"] if master["hold"] and not master["buffer"]]

    # Filler cells only close the rows after routing, so utilization leaves them out; taps,
    # decap, end caps and diodes stay in.
    fill_area = sum(master["count"] * master["area"] for master in physical if master["type"] == "CORE_SPACER")
    placed_physical_area = physical_area - fill_area
    utilization_pct = 100.0 * (cell_area + placed_physical_area + macro_area) / core_area
    free_area = core_area - macro_area
    cell_utilization_pct = 100.0 * (cell_area + placed_physical_area) / free_area if free_area > 0 else float("nan")

    print(f"  database {facts.get('database', '(not named)')}")
    print(f"  logic instances {instances} (LVT {by_vt['LVT']}, RVT {by_vt['RVT']}, SLVT {by_vt['SLVT']}), "
          f"macros {sum(master['count'] for master in macros)}, taps and fill {sum(master['count'] for master in physical)}")
    print(f"  areas in um2: cells {cell_area:.1f}, taps and fill {physical_area:.1f} (fill {fill_area:.1f}), "
          f"macros {macro_area:.1f}, core {core_area:.1f}")
    print(f"  utilization without fill {utilization_pct:.2f}% of the core, standard cells "
          f"{cell_utilization_pct:.2f}% of the area beside the macros")
    shown = sorted(facts["buffers"].items(), key=lambda item: -item[1])[:8]
    print("  buffers by name: " + (", ".join(f"{prefix} {count}" for prefix, count in shown) or "none"))
    if misnamed:
        print(f"  named {'/'.join(prefixes)} but not buffers, not counted: {', '.join(misnamed)}")

    results = [
        (slvt_pct <= SLVT_MAX_PCT, f"SLVT {slvt_pct:.1f}% of instances (at most {SLVT_MAX_PCT:.0f}%)"),
        (hold_pct < HOLD_AREA_MAX_PCT,
         f"hold buffers {hold_pct:.2f}% of cell area, {hold_count} named {'/'.join(prefixes)}* (under {HOLD_AREA_MAX_PCT:.0f}%)"),
    ]
    for passed, text in results:
        print(f"  {'pass' if passed else 'FAIL'}: {text}")
    figure = "; ".join(text for _, text in results) + f"; utilization without fill {utilization_pct:.1f}%"
    if all(passed for passed, _ in results):
        print(f"PASS check_targets: {figure}")
    else:
        print(f"FAIL check_targets: {figure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
