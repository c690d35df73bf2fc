#!/usr/bin/env python3
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys
import time
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# warnings that are read and accepted
# 1212 is the kit's Liberty (timing groups on output pins). 1010 comes from
# the clk and reg_clk pair, whose crossings the SDC bounds with max delays.
# 198 is allowed only for cells without Liberty that carry no logic.
ACCEPTED_WARNINGS = {1010, 1212}
PHYSICAL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")

SESSION = r"""
suppress_msg 1212

proc flat_session {{}} {{
  foreach lib {{{libs}}} {{
    read_liberty $lib
  }}

  read_verilog {tile_netlist}
  read_verilog {top_netlist}
  link_design {top}

  # tiles linked as modules, never as Liberty cells
  set tiles {{}}
  foreach cell [get_cells *] {{
    if {{[get_property $cell ref_name] eq "{tile}"}} {{
      lappend tiles [get_full_name $cell]
      puts "FLAT TILE [get_full_name $cell] [get_property $cell is_hierarchical]"
    }}
  }}

  read_spef {top_spef}
  foreach tile $tiles {{
    read_spef -path $tile {tile_spef}
  }}

  set ::clock_tree_built 1
  puts "FLAT SDC BEGIN"
  read_sdc {sdc}
  puts "FLAT SDC END"
  set_propagated_clock [all_clocks]

  report_parasitic_annotation -report_unannotated > {annotation}
  puts "FLAT RESULT [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]"

  report_checks -path_delay max -group_path_count {paths} -endpoint_path_count 1 \
    -format full_clock_expanded -fields {{slew cap fanout}} -digits 1 > {report}
  report_checks -path_delay min -group_path_count {paths} -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1 >> {report}
}}

if {{[catch flat_session message]}} {{
  puts "FLAT ERROR $message"
  exit 1
}}
puts "FLAT DONE"
exit 0
"""


def tcl_word(text):
    return "{" + text + "}"


def corner_libraries(lib_dir, corner):
    found = []
    for flavour in ("L", "R", "SL"):
        found += sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavour}VT_{corner}_*.lib")))
    return found


# The kit's ICG arcs from CLK to GCLK hold this condition. With SE held at 1,
# as the shift modes hold scan_en, OpenSTA passes no clock edge through them,
# so the registers behind the clock gates go untimed and the port budgets'
# reference register is picked from the others. The shift modes therefore
# read Liberty without it (flow/top.mk, SHIFT_LIB_DIR). Flat, the reference is
# the register nearest the mean of both levels' registers, so it is not the
# top's sign-off's in any case: on run 022's final netlists the shift mode at
# FF read +6.0 ps of hold with the kit's Liberty and +7.1 ps with this one,
# where the top's sign-off, with the tiles as their views, read -3.4 ps.
ICG_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def session_lib_dir(args, mode_name):
    return args.shift_lib_dir if mode_name.startswith("shift") else args.lib_dir


def holds_icg_condition(path):
    with open(path) as liberty:
        return any(ICG_CONDITION in line for line in liberty)


def mode_sdc(mode):
    if mode.endswith(".sdc"):
        return os.path.abspath(mode), os.path.splitext(os.path.basename(mode))[0]
    return os.path.join(ROOT, "constraints", "sgu_top", mode + ".sdc"), mode


def read_annotation(path):
    counts = {}
    names = []
    with open(path) as report:
        for line in report:
            match = re.match(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line)
            if match:
                counts[match.group(2)] = int(match.group(1))
            elif line.strip():
                names.append(line.strip())
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise ValueError(f"{path}: no driver counts")
    return counts["unannotated"] + counts["partially unannotated"], names


def run_session(args, mode, corner):
    sdc, name = mode_sdc(mode)
    stem = os.path.join(args.out, f"{name}_{corner}")
    files = {
        "libs": " ".join(tcl_word(lib) for lib in corner_libraries(session_lib_dir(args, name), corner)),
        "tile_netlist": tcl_word(args.tile_netlist),
        "top_netlist": tcl_word(args.top_netlist),
        "top": args.top,
        "tile": args.tile,
        "top_spef": tcl_word(args.top_spef),
        "tile_spef": tcl_word(args.tile_spef),
        "sdc": tcl_word(sdc),
        "annotation": tcl_word(stem + ".annotation"),
        "report": tcl_word(stem + ".paths"),
        "paths": args.paths,
    }
    with open(stem + ".tcl", "w") as script:
        script.write(SESSION.format(**files))

    result = {"mode": name, "corner": corner, "problems": [], "notes": []}
    start = time.monotonic()
    try:
        with open(stem + ".log", "w") as log:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", stem + ".tcl"], cwd=ROOT,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        status = None
        result["problems"].append(f"timed out after {args.timeout} s")
    except OSError as failure:
        status = None
        result["problems"].append(f"sta did not start: {failure}")
    result["seconds"] = time.monotonic() - start
    if status is None:
        return result
    if status != 0:
        result["problems"].append(f"sta exit status {status}")

    # the log, then the path report, which takes the warnings of report_checks
    in_sdc = False
    done = False
    tiles = []
    physical = set()
    lines = []
    for path in (stem + ".log", stem + ".paths"):
        if os.path.isfile(path):
            with open(path) as text:
                lines += [line for line in text if path.endswith(".log") or re.match(r"(Warning|Error)", line)]
    for line in lines:
        line = line.rstrip("\n")
        if line == "FLAT SDC BEGIN":
            in_sdc = True
        elif line == "FLAT SDC END":
            in_sdc = False
        elif line == "FLAT DONE":
            done = True
        elif line.startswith("FLAT ERROR"):
            result["problems"].append(line[len("FLAT ERROR "):])
        elif line.startswith("FLAT TILE"):
            _, _, instance, hierarchical = line.split()
            tiles.append(instance)
            if hierarchical not in ("1", "true"):
                result["problems"].append(f"{instance} is linked as a cell, not as a module")
        elif line.startswith("FLAT RESULT"):
            values = line.split()[2:]
            result["setup_wns"], result["setup_tns"], result["hold_wns"], result["hold_tns"] = map(float, values)
        elif re.match(r"(Warning|Error)", line):
            match = re.match(r"Warning (\d+): .*module (\S+) not found", line)
            code = re.match(r"Warning (\d+):", line)
            if in_sdc:
                result["problems"].append(f"SDC: {line}")
            elif match and int(match.group(1)) == 198 and PHYSICAL_CELLS.match(match.group(2)):
                physical.add(match.group(2))
            elif code and int(code.group(1)) in ACCEPTED_WARNINGS:
                if line not in result["notes"]:
                    result["notes"].append(line)
            else:
                result["problems"].append(line)
    if physical:
        result["notes"].append(f"{len(physical)} physical cells without Liberty: {' '.join(sorted(physical))}")
    if not done:
        result["problems"].append("session ended without its closing line")
    if len(tiles) != args.tile_count:
        result["problems"].append(f"{len(tiles)} instances of {args.tile} linked, expected {args.tile_count}")
    if "setup_wns" not in result:
        result["problems"].append("no slack figures")
        return result

    for check in ("setup", "hold"):
        slack = result[f"{check}_wns"]
        if abs(slack) > 1e20:
            result["problems"].append(f"no {check} path is timed")
        elif slack < 0:
            result["problems"].append(f"{check} worst slack {slack:.1f} ps")
    try:
        result["unannotated"], result["unannotated_names"] = read_annotation(stem + ".annotation")
    except (OSError, ValueError) as failure:
        result["problems"].append(f"parasitic annotation not read: {failure}")
        return result
    if result["unannotated"] > args.max_unannotated:
        result["problems"].append(f"{result['unannotated']} drivers without parasitics, at most {args.max_unannotated} allowed")
    return result


def slack_text(result, key):
    if key not in result or abs(result[key]) > 1e20:
        return "-"
    return f"{result[key]:.1f}"


def described(path):
    stamp = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(path)))
    return f"{os.path.abspath(path)} (written {stamp} UTC)"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of sgu_top with its routed tiles in OpenSTA.")
    parser.add_argument("--top-netlist", default="build/sgu_top/6_final.v")
    parser.add_argument("--top-spef", default="build/sgu_top/6_final.spef")
    parser.add_argument("--tile-netlist", default="build/sgu_tile/6_final.v")
    parser.add_argument("--tile-spef", default="build/sgu_tile/6_final.spef")
    parser.add_argument("--top", default="sgu_top")
    parser.add_argument("--tile", default="sgu_tile")
    parser.add_argument("--tile-count", type=int, default=8)
    parser.add_argument("--lib-dir", default=os.environ.get("LIB_DIR", "build/lib/asap7"))
    parser.add_argument("--shift-lib-dir", default=os.environ.get("SHIFT_LIB_DIR", "build/lib/asap7_shift"),
                        help="Liberty for the shift modes, without the ICG arcs' condition")
    parser.add_argument("--modes", nargs="+", default=["func", "func_off", "shift", "shift_off"],
                        help="mode names under constraints/sgu_top, or SDC files")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--max-unannotated", type=int, default=4)
    parser.add_argument("--paths", type=int, default=3, help="worst paths reported per path group")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds per session")
    parser.add_argument("--out", default="build/own/static/flat_timing")
    args = parser.parse_args()

    for name in ("top_netlist", "top_spef", "tile_netlist", "tile_spef", "lib_dir", "shift_lib_dir", "out"):
        setattr(args, name, os.path.abspath(getattr(args, name)))
    missing = [path for path in (args.top_netlist, args.top_spef, args.tile_netlist, args.tile_spef)
               if not os.path.isfile(path)]
    missing += [sdc for sdc, _ in map(mode_sdc, args.modes) if not os.path.isfile(sdc)]
    # five families in each of three flavours
    lib_dirs = sorted({session_lib_dir(args, mode_sdc(mode)[1]) for mode in args.modes})
    missing += [f"Liberty of corner {corner} in {lib_dir}" for lib_dir in lib_dirs for corner in args.corners
                if len(corner_libraries(lib_dir, corner)) != 15]
    if missing:
        print("error: missing " + ", ".join(missing), file=sys.stderr)
        return 2
    if any(mode_sdc(mode)[1].startswith("shift") for mode in args.modes):
        conditioned = [lib for corner in args.corners for lib in corner_libraries(args.shift_lib_dir, corner)
                       if holds_icg_condition(lib)]
        if conditioned:
            print("error: the shift modes' Liberty still holds the ICG arc condition in "
                  + ", ".join(conditioned), file=sys.stderr)
            return 2
    if missing:
        print("error: missing " + ", ".join(missing), file=sys.stderr)
        return 2
    os.makedirs(args.out, exist_ok=True)

    start = time.monotonic()
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))
    elapsed = time.monotonic() - start

    width = max(len(result["mode"]) for result in results) + 1
    lines = [
        f"top netlist   {described(args.top_netlist)}",
        f"top SPEF      {described(args.top_spef)}",
        f"tile netlist  {described(args.tile_netlist)}",
        f"tile SPEF     {described(args.tile_spef)}, read for every {args.tile} instance",
        f"propagated clocks, one corner a session, at most {args.max_unannotated} drivers without parasitics",
        "",
        f"{'mode':<{width}} {'corner':<6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>9} {'hold TNS':>10} "
        f"{'no RC':>6} {'time (s)':>9}  verdict",
    ]
    for result in results:
        lines.append(f"{result['mode']:<{width}} {result['corner']:<6} {slack_text(result, 'setup_wns'):>10} "
                     f"{slack_text(result, 'setup_tns'):>11} {slack_text(result, 'hold_wns'):>9} "
                     f"{slack_text(result, 'hold_tns'):>10} {result.get('unannotated', '-'):>6} "
                     f"{result['seconds']:>9.0f}  {'fail' if result['problems'] else 'pass'}")
    lines.append(f"slack in ps, wall time {elapsed:.0f} s with at most {args.jobs} sessions at a time")

    for result in results:
        lines.append("")
        lines.append(f"{result['mode']} at {result['corner']}")
        for problem in result["problems"]:
            lines.append(f"  fail: {problem}")
        for note in result["notes"]:
            lines.append(f"  note: {note}")
        names = result.get("unannotated_names", [])
        for name in names[:20]:
            lines.append(f"  without parasitics: {name}")
        if len(names) > 20:
            lines.append(f"  and {len(names) - 20} more in {result['mode']}_{result['corner']}.annotation")

    failed = any(result["problems"] for result in results)
    lines.append("")
    lines.append("FLAT TIMING " + ("FAIL" if failed else "PASS"))
    summary = "\n".join(lines) + "\n"

    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as report:
        report.write(summary)
        for result in results:
            paths = os.path.join(args.out, f"{result['mode']}_{result['corner']}.paths")
            if os.path.isfile(paths):
                report.write(f"\n\n{result['mode']} at {result['corner']}\n\n")
                with open(paths) as text:
                    report.write(text.read())
    print(summary, end="")
    return 1 if failed else 0


if __name__ == "__main__":
    # status 1 is kept for a timing failure, so a crash must not end with it
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        sys.exit(2)
