#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/reset/sgu_reset_tb.sv"
FLAVOURS = ("_R", "_L", "_SL")


def fail(message):
    print(f"reset_four_state: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def require(path):
    if not Path(path).is_file():
        fail(f"missing file {path}")
    return Path(path)


def rtl_files(level, source):
    design = "designs/sgu_tile.json" if level == "sgu_tile" else "design.json"
    files = json.loads(require(ROOT / design).read_text())["files"]
    return [require(source / name) for name in files]


def cell_models(out):
    # the kit has models of its RVT cells only. the LVT and SLVT cells have the same function,
    # so run-time copies are made with the suffix renamed.
    model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        fail(f"expected five RVT model files in {model_dir}, found {len(sources)}")
    text = "".join(path.read_text() for path in sources)
    models = []
    for flavour in FLAVOURS:
        path = out / f"cells{flavour}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t{flavour}", text))
        models.append(path)
    return models


def top_wrapper(netlist, out):
    # the testbench reaches the netlist's nets under u_netlist, so the copy renames its module
    # and a wrapper of the RTL's name instantiates it. bus ports pass through whole, and a
    # netlist with one port per bit (snd_valid[0] and so on) has its buses put together again.
    text = netlist.read_text()
    header = re.search(r"^module sgu_top\s*\(", text, re.M)
    if not header:
        fail(f"no module sgu_top in {netlist}")
    copy = out / "sgu_top_netlist.v"
    copy.write_text(text[:header.start()] + "module sgu_top_netlist(" + text[header.end():])

    body = text[header.end():text.index("endmodule", header.end())]
    ranges = {}
    directions = {}
    connections = []
    for direction, bounds, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+:\d+)\]\s+)?(\\?\S+)\s*;",
                                           body, re.M):
        match = re.fullmatch(r"\\(\w+)\[(\d+)\]", name)
        if match:
            base, bit = match.group(1), int(match.group(2))
            ranges[base] = (max(ranges.get(base, (0, 0))[0], bit), 0)
            connections.append(f"    .{name} ({base}[{bit}])")
        else:
            base = name
            ranges[base] = tuple(int(value) for value in bounds.split(":")) if bounds else None
            connections.append(f"    .{name}({name})")
        directions[base] = direction
    if not connections:
        fail(f"no ports found in {netlist}")

    ports = []
    for base, bounds in ranges.items():
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        ports.append(f"  {directions[base]} wire {vector}{base}")
    wrapper = out / "sgu_top_wrapper.v"
    wrapper.write_text(
        "module sgu_top (\n" + ",\n".join(ports) + "\n);\n\n"
        "  sgu_top_netlist u_netlist (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n"
    )
    return [copy, wrapper]


def physical_models(netlists, out):
    # taps, fillers and decaps of a placed netlist have no function, so they get empty modules
    cells = set()
    for netlist in netlists:
        cells.update(re.findall(r"^\s*((?:TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+)\s", netlist.read_text(), re.M))
    if not cells:
        return []
    path = out / "physical_cells.v"
    path.write_text("".join(f"module {cell};\nendmodule\n" for cell in sorted(cells)))
    return [path]


def sources(level, view, args, out, models, rtl_source):
    if view == "rtl":
        return [models[0]] + rtl_files(level, rtl_source)
    netlists = [require(args.tile_netlist)]
    if level == "sgu_tile":
        return models + physical_models(netlists, out) + netlists
    netlists.append(require(args.top_netlist))
    return models + physical_models(netlists, out) + [netlists[0]] + top_wrapper(netlists[1], out)


def run(level, view, args, models, rtl_source, tag):
    out = args.out / tag
    out.mkdir(parents=True, exist_ok=True)
    defines = []
    if level == "sgu_tile":
        defines.append("-DTILE")
    if view == "netlist" and level == "sgu_top":
        defines.append("-DNETLIST")
    image = out / "sim.vvp"
    compile_command = ["iverilog", "-g2012", *defines, "-s", "sgu_reset_tb", "-o", str(image), str(BENCH)]
    compile_command += [str(path) for path in sources(level, view, args, out, models, rtl_source)]

    plusargs = [f"+inputs={args.inputs}", f"+seed={args.seed}"]
    if level == "sgu_top" and not args.no_power:
        plusargs.append("+power")

    start = time.monotonic()
    with open(out / "compile.log", "w") as log:
        status = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        fail(f"{tag}: iverilog exited with {status}, see {out / 'compile.log'}")
    try:
        result = subprocess.run(["vvp", "-n", str(image), *plusargs], capture_output=True, text=True,
                                timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{tag}: the simulation did not finish within {args.timeout} s")
    seconds = time.monotonic() - start
    (out / "sim.log").write_text(result.stdout + result.stderr)

    lines = result.stdout.splitlines()
    for line in lines:
        if line.startswith(("unknown:", "FAIL:", "tiles")):
            print(f"  {tag}: {line}")
    verdicts = [line for line in lines if line.startswith(("PASS:", "FAIL:"))]
    if result.returncode != 0 or len(verdicts) != 1:
        outcome = "broken"
    elif verdicts[0].startswith("PASS:"):
        outcome = "pass"
    elif "unknown values" in verdicts[0]:
        outcome = "unknown"
    else:
        outcome = "broken"
    summary = verdicts[-1] if verdicts else "no verdict, the simulation ended early"
    print(f"{tag}: {outcome} in {seconds:.0f} s: {summary}")
    return outcome


def patched_rtl(patch, out):
    # the fault patch is applied to a copy, never to the checkout
    copy = out / "patched"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(ROOT / "rtl", copy / "rtl")
    for design in ("design.json", "designs/sgu_tile.json"):
        (copy / design).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / design, copy / design)
    status = subprocess.run(["patch", "-s", "-p1", "-d", str(copy), "-i", str(patch.resolve())]).returncode
    if status != 0:
        fail(f"patch {patch} does not apply")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["sgu_tile", "sgu_top"], action="append")
    parser.add_argument("--view", choices=["rtl", "netlist"], action="append")
    parser.add_argument("--inputs", choices=["x", "random"], default="x")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-power", action="store_true")
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/sgu_tile/1_synth.v")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/sgu_top/1_synth.v")
    parser.add_argument("--out", type=Path, default=ROOT / "build/reset")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp", "patch"):
        if not shutil.which(tool):
            fail(f"missing tool {tool}")
    require(BENCH)
    args.out.mkdir(parents=True, exist_ok=True)
    models = cell_models(args.out)

    rtl_source = ROOT
    if args.patch:
        rtl_source = patched_rtl(require(args.patch), args.out)
    levels = args.level or ["sgu_tile", "sgu_top"]
    views = args.view or ["rtl", "netlist"]

    results = []
    for level in levels:
        for view in views:
            if args.patch and view == "netlist":
                continue
            tag = f"{level}_{view}" + ("_patched" if args.patch else "")
            results.append(run(level, view, args, models, rtl_source, tag))

    if args.expect_fail:
        if "broken" in results:
            fail("a run of the patched design ended without its verdict")
        if "unknown" not in results:
            fail("the patched design passed, so the check cannot see a missing reset")
        print("reset_four_state: the patched design fails as expected")
        return
    failed = len(results) - results.count("pass")
    if not results or failed:
        fail(f"{failed} of {len(results)} runs found unknown values or did not finish")
    print(f"reset_four_state: all {len(results)} runs pass")


if __name__ == "__main__":
    main()
