#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scan/sgu_scan_tb.sv"
FLAVOURS = ("_R", "_L", "_SL")
TILE_CHAINS = 4
TILES = 8
TOP_CHAINS = 36
EXTRA_BITS = 64

# Flop outputs change 20 ps after the clock edge in the run-time models. The clock trees are
# zero-delay buffers, so a capture that waits for the deepest leaf sees no early data.
FLOP_DELAY_NS = 0.02

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


class CheckError(Exception):
    pass


class Finding(Exception):
    pass


def require(path):
    if not Path(path).is_file():
        raise CheckError(f"missing file {path}")
    return Path(path)


def require_tools(*tools):
    for tool in tools:
        if not shutil.which(tool):
            raise CheckError(f"missing tool {tool}")


# structural netlist
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, direction):
        result = []
        for port in self.ports:
            if self.direction.get(port) == direction:
                result.extend(self.bits(port))
        return result


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def constant_bits(text):
    width, radix, digits = re.fullmatch(r"(\d+)'([bBhHdD])(\S+)", text).groups()
    digits = digits.replace("_", "").lower()
    if radix in "bB":
        value = digits
    elif radix in "hH":
        value = "".join("xxxx" if digit == "x" else f"{int(digit, 16):04b}" for digit in digits)
    else:
        value = f"{int(digits):b}"
    value = value.rjust(int(width), "0")[-int(width):]
    return [f"1'b{digit}" for digit in value]


class Parser:
    def __init__(self, text):
        self.tokens = []
        for match in TOKEN.finditer(re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)):
            escaped, name, constant, number, symbol = match.groups()
            if escaped is not None:
                self.tokens.append(("name", escaped))
            elif name is not None:
                self.tokens.append(("name", name))
            elif constant is not None:
                self.tokens.append(("constant", constant))
            elif number is not None:
                self.tokens.append(("number", number))
            else:
                self.tokens.append(("symbol", symbol))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("end", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError("netlist ends inside a statement")
        if expected is not None and token[1] != expected:
            raise CheckError(f"expected '{expected}' in the netlist, found '{token[1]}'")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take()[1])
        low = high
        if self.peek()[1] == ":":
            self.take(":")
            low = int(self.take()[1])
        self.take("]")
        return high, low

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while self.peek()[1] != "}":
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                high, low = self.range()
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            return module.bits(value)
        if value == ")":
            return []
        raise CheckError(f"cannot read the netlist expression at '{value}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    token = self.take()
                    if token[0] == "name":
                        module.ports.append(token[1])
                self.take(")")
            self.take(";")
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            kind, word = self.take()
            if word == "endmodule":
                return
            if word in ("input", "output", "inout", "wire"):
                declared = None
                if self.peek()[1] == "[":
                    declared = self.range()
                while True:
                    name = self.take()[1]
                    if declared is not None:
                        module.ranges[name] = declared
                    if word != "wire":
                        module.direction[name] = word
                    if self.take()[1] == ";":
                        break
            elif word == "assign":
                while True:
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    if len(left) != len(right):
                        raise CheckError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                    module.assigns.extend(zip(left, right))
                    if self.take()[1] == ";":
                        break
            elif kind == "name":
                name = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(Instance(word, name, pins))
            else:
                raise CheckError(f"{module.name}: unexpected '{word}' in the netlist")


def read_netlist(path, name):
    modules = Parser(require(path).read_text()).modules()
    if name not in modules:
        raise CheckError(f"no module {name} in {path}")
    return modules[name]


# cell models
def model_files():
    model_dir = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(model_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(sources) != 5:
        raise CheckError(f"expected five RVT model files in {model_dir}, found {len(sources)}")
    return sources


def model_pins(text):
    pins = {}
    for name, body in re.findall(r"^module\s+(\w+)\s*\([^)]*\);(.*?)^endmodule", text, re.M | re.S):
        directions = {}
        for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            for pin in names.split(","):
                directions[pin.strip()] = direction
        pins[name] = directions
    return pins


def prepare_models(out, netlists):
    # the kit has models of its RVT cells only. the LVT and SLVT cells have the same function,
    # so run-time copies are made with the suffix renamed.
    text = "".join(path.read_text() for path in model_files())
    text = re.sub(r"(^module\s+(?:DFF|SDF)\w+.*?)^endmodule", lambda match: re.sub(
        r"\bbuf\s*\((QN?),", rf"buf #({FLOP_DELAY_NS}) (\1,", match.group(1)) + "endmodule",
        text, flags=re.M | re.S)

    # Timing checks are not simulated, so the gates that only feed their conditions are
    # dropped and the checks' delayed inputs become the pins themselves. This halves the
    # run time of a shift, in which every flop input moves.
    text = re.sub(r"^\s*// Additional timing wires.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*specify.*?^\s*endspecify\s*$", "", text, flags=re.M | re.S)
    text = re.sub(r"\bdelayed_(\w+)", r"\1", text)
    models = []
    pins = {}
    for flavour in FLAVOURS:
        path = out / f"cells{flavour}.v"
        renamed = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t{flavour}", text)
        path.write_text(renamed)
        models.append(path)
        pins.update(model_pins(renamed))

    # cells without a function get empty modules, others without a model stop the check
    used = set()
    for module in netlists:
        used.update(instance.cell for instance in module.instances)
    defined = {module.name for module in netlists}
    missing = sorted(cell for cell in used - set(pins) - defined)
    empty = [cell for cell in missing if re.match(r"(TAPCELL|FILLER|DECAP)", cell)]
    missing = [cell for cell in missing if cell not in empty]
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    if empty:
        path = out / "physical_cells.v"
        path.write_text("".join(f"module {cell};\nendmodule\n" for cell in empty))
        models.append(path)
        for cell in empty:
            pins[cell] = {}
    return models, pins


def top_wrapper(module, path, out):
    # the benches reach the netlist's nets under u_netlist, so the copy renames its module and
    # a wrapper of the RTL's name instantiates it. bus ports pass through whole, and a netlist
    # with one port per bit (snd_valid[0] and so on) has its buses put together again.
    text = path.read_text()
    header = re.search(r"^module sgu_top\s*\(", text, re.M)
    if not header:
        raise CheckError(f"no module sgu_top in {path}")
    copy = out / "sgu_top_netlist.v"
    copy.write_text(text[:header.start()] + "module sgu_top_netlist(" + text[header.end():])

    ranges = {}
    directions = {}
    connections = []
    for port in module.ports:
        if port not in module.direction:
            raise CheckError(f"{path}: port {port} of sgu_top has no direction")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port)
        if match:
            base, bit = match.group(1), int(match.group(2))
            ranges[base] = (max(ranges.get(base, (0, 0))[0], bit), 0)
            connections.append(f"    .\\{port} ({base}[{bit}])")
        else:
            base = port
            ranges[base] = module.ranges.get(port)
            connections.append(f"    .{port}({port})")
        directions[base] = module.direction[port]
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


# chain tracing
class Macro:
    def __init__(self, module, chains):
        self.module = module
        self.chains = chains
        self.pin_directions = dict(module.direction)


class Connectivity:
    def __init__(self, module, pins, macros):
        self.module = module
        self.driver = {}
        for bit in module.port_bits("input"):
            self.driver[bit] = ("port", bit)
        for left, right in module.assigns:
            self.driver[left] = ("assign", right)
        for instance in module.instances:
            macro = macros.get(instance.cell)
            directions = macro.pin_directions if macro else pins[instance.cell]
            for pin, bits in instance.pins.items():
                if directions.get(pin) != "output":
                    continue
                names = macro.module.bits(pin) if macro else [pin]
                if len(names) != len(bits):
                    raise Finding(f"{instance.name}: pin {pin} has {len(bits)} bits, expected {len(names)}")
                for name, bit in zip(names, bits):
                    if bit in self.driver:
                        raise Finding(f"net {bit} has two drivers")
                    self.driver[bit] = (instance, name)


def pin_bit(instance, name, macro=None):
    if macro is None:
        bits = instance.pins.get(name, [])
        return bits[0] if len(bits) == 1 else None
    base = re.sub(r"\[\d+\]$", "", name)
    names = macro.module.bits(base)
    bits = instance.pins.get(base, [])
    if len(bits) != len(names) or name not in names:
        return None
    return bits[names.index(name)]


def is_scan_flop(cell):
    return re.match(r"SDF[HL]x\d+_ASAP7_75t_", cell) is not None


def trace_chain(connectivity, macros, end_bit):
    # Walks from a scan output back to a scan input. Links may pass buffers, inverters and
    # the top's AND2 clamps (data on A), and whole tile chains through a tile instance.
    flops = []
    inverters = 0
    clocks = set()
    clamps = []
    bit = end_bit
    seen = set()
    while True:
        if bit in seen:
            raise Finding(f"the chain to {end_bit} loops at net {bit}")
        seen.add(bit)
        driver = connectivity.driver.get(bit)
        if driver is None:
            raise Finding(f"net {bit} on the chain to {end_bit} has no driver")
        if driver[0] == "port":
            return {"start": bit, "flops": flops, "inverters": inverters, "clocks": clocks, "clamps": clamps}
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance, pin = driver
        cell = instance.cell
        if cell in macros:
            macro = macros[cell]
            chain = macro.chains.get(pin)
            if chain is None:
                raise Finding(f"the chain to {end_bit} leaves {instance.name} at {pin}, which is no chain output")
            flops.extend(f"{instance.name}/{name}" for name in chain["flops"])
            inverters += chain["inverters"]
            clocks.update(pin_bit(instance, root, macro) for root in chain["roots"])
            bit = pin_bit(instance, chain["start"], macro)
        elif is_scan_flop(cell) and pin == "QN":
            flops.append(instance.name)
            inverters += 1
            clocks.add(pin_bit(instance, "CLK"))
            bit = pin_bit(instance, "SI")
        elif re.match(r"(BUF|HB)\w*x", cell) and pin == "Y":
            bit = pin_bit(instance, "A")
        elif re.match(r"(INV|CKINV)\w*x", cell) and pin == "Y":
            inverters += 1
            bit = pin_bit(instance, "A")
        elif re.match(r"AND2x\d+_ASAP7_75t_", cell) and re.search(r"_clamp\.g_bit\[\d+\]\.u_and$", instance.name) \
                and pin == "Y":
            clamps.append((instance.name, pin_bit(instance, "B")))
            bit = pin_bit(instance, "A")
        else:
            raise Finding(f"the chain to {end_bit} passes {cell} {instance.name} at pin {pin}")
        if bit is None:
            raise Finding(f"{instance.name} on the chain to {end_bit} has an unconnected input")
        if bit.startswith("1'b"):
            raise Finding(f"the chain to {end_bit} is tied to {bit} at {instance.name}")


def trace_level(module, pins, macros, chain_count):
    chains = {}
    findings = []
    try:
        connectivity = Connectivity(module, pins, macros)
    except Finding as finding:
        return {f"scan_out[{chain}]": None for chain in range(chain_count)}, [f"{module.name}: {finding}"]
    for chain in range(chain_count):
        name = f"scan_out[{chain}]"
        try:
            result = trace_chain(connectivity, macros, name)
        except Finding as finding:
            findings.append(f"{module.name}: {finding}")
            chains[name] = None
            continue
        if result["start"] != f"scan_in[{chain}]":
            findings.append(f"{module.name}: {name} traces back to {result['start']}, not scan_in[{chain}]")
        if not result["flops"]:
            findings.append(f"{module.name}: {name} has no scan flop")
        result["roots"] = {clock_root(connectivity, bit) for bit in result["clocks"]}
        if len(result["roots"]) > 1 or None in result["roots"]:
            findings.append(f"{module.name}: {name} has flops on clocks {sorted(map(str, result['roots']))}")
        chains[name] = result

    # every scan flop sits on exactly one chain
    owner = {}
    for name, result in chains.items():
        for flop in result["flops"] if result else []:
            if flop in owner:
                findings.append(f"{module.name}: {flop} is on {owner[flop]} and on {name}")
            owner[flop] = name
    off_chains = [instance.name for instance in module.instances
                  if is_scan_flop(instance.cell) and instance.name not in owner]
    if off_chains:
        shown = ", ".join(off_chains[:4])
        findings.append(f"{module.name}: {len(off_chains)} scan flops are on no chain ({shown})")
    return chains, findings


def clock_root(connectivity, bit):
    # back through the clock tree to a port: buffers, inverters and clock gates (CLK pin)
    seen = set()
    while bit is not None and bit not in seen:
        seen.add(bit)
        driver = connectivity.driver.get(bit)
        if driver is None:
            return None
        if driver[0] == "port":
            return bit
        if driver[0] == "assign":
            bit = driver[1]
            continue
        instance, pin = driver
        if re.match(r"ICGx", instance.cell):
            bit = pin_bit(instance, "CLK")
        elif re.match(r"(BUF|HB|INV|CKINV)\w*x", instance.cell):
            bit = pin_bit(instance, "A")
        else:
            return None
    return None


# simulation
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


def compile_bench(bench, top, defines, sources, out, include_dir=None):
    image = out / "sim.vvp"
    command = ["iverilog", "-g2012", *[f"-D{define}" for define in defines], "-s", top, "-o", str(image)]
    if include_dir:
        command += ["-I", str(include_dir)]
    command += [str(bench), *[str(path) for path in sources]]
    with open(out / "compile.log", "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0:
        raise CheckError(f"iverilog exited with {status}, see {out / 'compile.log'}")
    return image


class Run:
    def __init__(self, tag, image, plusargs, out, timeout):
        self.tag = tag
        self.out = out
        self.timeout = timeout
        self.start = time.monotonic()
        self.end = None
        self.log = open(out / "sim.log", "w")
        self.process = subprocess.Popen(["vvp", "-n", str(image), *plusargs], stdout=self.log,
                                        stderr=subprocess.STDOUT)

    def poll(self):
        if self.end is None and self.process.poll() is not None:
            self.end = time.monotonic()
        return self.end is not None or time.monotonic() - self.start > self.timeout

    def wait(self):
        while not self.poll():
            time.sleep(1)
        timed_out = self.end is None
        if timed_out:
            self.process.kill()
            self.process.wait()
            self.end = time.monotonic()
        self.seconds = self.end - self.start
        self.log.close()
        self.lines = (self.out / "sim.log").read_text().splitlines()
        if timed_out:
            raise CheckError(f"{self.tag}: the simulation did not finish within {self.timeout} s")
        if self.process.returncode != 0:
            raise CheckError(f"{self.tag}: vvp exited with {self.process.returncode}, see {self.out / 'sim.log'}")
        return self.lines


def chain_plusargs(chains, selected):
    plusargs = []
    cycles = EXTRA_BITS
    for name in selected:
        result = chains[name]
        index = int(re.search(r"\d+", name).group())
        length = len(result["flops"])
        plusargs += [f"+length{index}={length}", f"+invert{index}={result['inverters'] % 2}"]
        cycles = max(cycles, 2 * length + EXTRA_BITS)
    return plusargs + [f"+cycles={cycles}"], cycles


def read_verdict(run, chains, selected, level, mode, cycles):
    rows = []
    findings = []
    verdicts = [line for line in run.lines if line.startswith(("SCAN PASS", "SCAN FAIL"))]
    if len(verdicts) != 1:
        raise CheckError(f"{run.tag}: the simulation ended without a verdict, see {run.out / 'sim.log'}")
    reported = {}
    for line in run.lines:
        match = re.match(r"chain (\d+): length (\d+), inverted (\d), (\d+) cycles, (\d+) bits compared, "
                         r"(\d+) errors, (\d+) unknown", line)
        if match:
            reported[f"scan_out[{match.group(1)}]"] = [int(value) for value in match.groups()[1:]]
        elif re.match(r"(chain \d+: clamped|tile \d+: |steady: )", line):
            if not re.match(r"(tile \d+: (\d+) clock edges in \2 cycles|steady: 0 changes)", line) and \
                    not (mode == "shift_off" and re.match(r"tile \d+: 0 clock edges", line)):
                findings.append(f"{level} {mode}: {line}")
    for name in selected:
        result = chains[name]
        values = reported.get(name)
        if values is None:
            raise CheckError(f"{run.tag}: no result for {name} in {run.out / 'sim.log'}")
        length, inverted, ran, compared, errors, unknown = values
        passed = errors == 0 and unknown == 0 and compared >= length + EXTRA_BITS and ran == cycles
        if not passed:
            first = re.search(rf"chain {name[9:-1]}: .*first error in cycle (-?\d+)", "\n".join(run.lines)).group(1)
            findings.append(f"{level} {mode}: {name} has {errors} errors and {unknown} unknown bits "
                            f"in {compared} compared, the first in cycle {first}")
        roots = sorted(str(root) for root in result["roots"])
        rows.append([level, mode, name, length, "yes" if inverted else "no", ",".join(roots) or "-",
                     ran, compared, "pass" if passed else "FAIL"])
    edges = [int(value) for value in re.findall(r"^tile \d+: (\d+) clock edges", "\n".join(run.lines), re.M)]
    steady = [line for line in run.lines if line.startswith("steady: ")]
    if edges and steady:
        print(f"{level} {mode}: tile clock edges {min(edges)} to {max(edges)} in {cycles} cycles, "
              f"{steady[0][8:]} while shifting")
    if verdicts[0] == "SCAN FAIL" and not findings:
        findings.append(f"{level} {mode}: the bench reports a failure, see {run.out / 'sim.log'}")
    return rows, findings


def print_table(rows):
    header = ["level", "mode", "chain", "length", "inverted", "clock", "cycles", "compared", "result"]
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    for row in [header] + rows:
        print("  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())


def apply_fault(script, netlist, out):
    copy = out / f"faulty_{netlist.name}"
    shutil.copy(netlist, copy)
    status = subprocess.run([sys.executable, str(require(script)), str(copy)]).returncode
    if status != 0:
        raise CheckError(f"fault {script} did not apply to {copy}")
    return copy


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["sgu_tile", "sgu_top"], action="append")
    parser.add_argument("--tile-netlist", type=Path, default=ROOT / "build/sgu_tile/6_final.v")
    parser.add_argument("--top-netlist", type=Path, default=ROOT / "build/sgu_top/6_final.v")
    parser.add_argument("--fault", type=Path, help="script that edits a copy of the tile netlist")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--out", type=Path, default=ROOT / "build/own/sim/scan")
    args = parser.parse_args()
    levels = args.level or ["sgu_tile", "sgu_top"]

    started = time.monotonic()
    findings = []
    rows = []
    try:
        require_tools("iverilog", "vvp")
        require(BENCH)
        args.out.mkdir(parents=True, exist_ok=True)
        tile_path = require(args.tile_netlist)
        if args.fault:
            tile_path = apply_fault(args.fault, tile_path, args.out)
        tile = read_netlist(tile_path, "sgu_tile")
        netlists = [tile]
        if "sgu_top" in levels:
            top_path = require(args.top_netlist)
            top = read_netlist(top_path, "sgu_top")
            netlists.append(top)
        models, pins = prepare_models(args.out, netlists)

        tile_chains, found = trace_level(tile, pins, {}, TILE_CHAINS)
        findings += found
        runs = []
        if "sgu_tile" in levels:
            selected = [name for name, result in tile_chains.items() if result]
            plusargs, cycles = chain_plusargs(tile_chains, selected)
            out = args.out / "sgu_tile"
            out.mkdir(exist_ok=True)
            image = compile_bench(BENCH, "sgu_scan_tb", ["TILE"], models + [tile_path], out)
            runs.append((Run("sgu_tile shift", image, plusargs, out, args.timeout),
                         tile_chains, selected, "sgu_tile", "shift", cycles))

        if "sgu_top" in levels:
            macro = Macro(tile, {name: result for name, result in tile_chains.items() if result})
            top_chains, found = trace_level(top, pins, {"sgu_tile": macro}, TOP_CHAINS)
            findings += found
            enables = []
            for chain in range(TILES * TILE_CHAINS):
                result = top_chains[f"scan_out[{chain}]"]
                if result is None:
                    continue
                if len(result["clamps"]) != 1:
                    findings.append(f"sgu_top: scan_out[{chain}] passes {len(result['clamps'])} clamps, expected 1")
                enables += [net for _, net in result["clamps"] if net and net not in enables]
            for chain in range(TILES * TILE_CHAINS, TOP_CHAINS):
                result = top_chains[f"scan_out[{chain}]"]
                root = "reg_clk" if chain == TOP_CHAINS - 1 else "clk"
                if result and result["flops"] and result["roots"] != {root}:
                    findings.append(f"sgu_top: scan_out[{chain}] is clocked by {sorted(map(str, result['roots']))}, "
                                    f"expected {root}")
            out = args.out / "sgu_top"
            out.mkdir(exist_ok=True)
            references = [f"dut.u_netlist.{escaped(net)}" for net in enables] or ["!test_iso"]
            (out / "clamp_enables.svh").write_text(
                f"  wire [{len(references) - 1}:0] clamp_enable = {{\n    "
                + ",\n    ".join(references) + "\n  };\n")
            image = compile_bench(BENCH, "sgu_scan_tb", [], models + [tile_path] + top_wrapper(top, top_path, out),
                                  out, out)
            for mode, test_iso in (("shift", 0), ("shift_off", 1)):
                selected = [name for name, result in top_chains.items() if result and
                            (test_iso == 0 or int(re.search(r"\d+", name).group()) >= TILES * TILE_CHAINS)]
                plusargs, cycles = chain_plusargs(top_chains, selected)
                run_out = out / mode
                run_out.mkdir(exist_ok=True)
                runs.append((Run(f"sgu_top {mode}", image, plusargs + [f"+test_iso={test_iso}"], run_out,
                                 args.timeout), top_chains, selected, "sgu_top", mode, cycles))

        while not all([entry[0].poll() for entry in runs]):
            time.sleep(1)
        for run, chains, selected, level, mode, cycles in runs:
            run.wait()
            print(f"{run.tag}: {cycles} cycles in {run.seconds:.0f} s")
            found_rows, found = read_verdict(run, chains, selected, level, mode, cycles)
            rows += found_rows
            findings += found
    except CheckError as error:
        print(f"scan_shift: FAIL: {error}", file=sys.stderr)
        sys.exit(2 if args.expect_fail else 1)

    if rows:
        print_table(rows)
    for finding in findings:
        print(f"finding: {finding}")
    print(f"scan_shift: {len(rows)} chain runs, {len(findings)} findings, {time.monotonic() - started:.0f} s")
    if args.expect_fail:
        if not findings:
            print("scan_shift: FAIL: the faulty netlist passed, so the check cannot see the fault", file=sys.stderr)
            sys.exit(1)
        print("scan_shift: the faulty netlist fails as expected")
        return
    if findings:
        print("scan_shift: FAIL", file=sys.stderr)
        sys.exit(1)
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
