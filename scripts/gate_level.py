import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FOLDER = PLATFORM / "lef"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
TECH_LEF = LEF_FOLDER / "asap7_tech_1x_201209.lef"
CELL_LEFS = [LEF_FOLDER / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
MEMORY = "fakeram_256x64"
MEMORY_LEF = LEF_FOLDER / f"{MEMORY}.lef"
REPOSITORY = Path(__file__).resolve().parent.parent
MEMORY_MODEL = REPOSITORY / "tb" / "models" / f"{MEMORY}.sv"
PHYSICAL_CELLS = ("DECAP", "FILLER", "TAPCELL")

# the kit's flip-flops switch in the delta cycle of their clock edge, which races the
# zero-delay clock tree; their outputs get this much clock-to-output delay (ns)
CLOCK_TO_OUTPUT = "0.02"


class CheckError(Exception):
    pass


def verdict(name, failures):
    if failures:
        print(f"{name}: FAIL: {failures[0]}" + (f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""))
        return 1
    return 0


def run_check(name, body):
    try:
        return body()
    except CheckError as error:
        print(f"{name}: FAIL: {error}")
    except Exception as error:
        print(f"{name}: FAIL: could not run: {type(error).__name__}: {error}")
    return 1


# netlist from the layout
def write_netlist(def_path, netlist_path, work):
    def_path = Path(def_path)
    if not def_path.is_file():
        raise CheckError(f"no layout {def_path}")
    for lef in [TECH_LEF, *CELL_LEFS, MEMORY_LEF]:
        if not lef.is_file():
            raise CheckError(f"no LEF {lef}")
    script = work / "write_netlist.tcl"
    lines = [f"read_lef {TECH_LEF}"]
    lines += [f"read_lef {lef}" for lef in CELL_LEFS]
    lines += [f"read_lef {MEMORY_LEF}", f"read_def {def_path.resolve()}"]
    patterns = " ".join(f"{prefix}*" for prefix in PHYSICAL_CELLS)
    lines += [f"write_verilog -remove_cells {{{patterns}}} {netlist_path}"]
    script.write_text("\n".join(lines) + "\n")
    command = shlex.split(os.environ.get("OPENROAD", "openroad")) + ["-threads", "4", "-no_splash", "-exit", str(script)]
    log = work / "write_netlist.log"
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=600)
    if result.returncode != 0 or not Path(netlist_path).is_file():
        raise CheckError(f"netlist not written from {def_path} (see {log})")


def lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
    return directions


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.alias = {}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width)]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[(){},.]")


def clean(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, expected one flat module")
    netlist = Netlist()
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout"):
            match = re.match(r"(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement, re.S)
            if not match:
                raise CheckError(f"unparsed port statement: {statement[:80]}")
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else None
            netlist.ports[clean(match.group(4))] = (match.group(1), width)
            continue
        if words[0] == "wire":
            continue
        if words[0] == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement)
            if not match:
                raise CheckError(f"unparsed assignment: {statement[:80]}")
            netlist.alias[clean(match.group(2))] = clean(match.group(1))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not match:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        master, name, connections = match.group(1), clean(match.group(2)), match.group(3)
        pins = {}
        tokens = TOKEN.findall(connections)
        index = 0
        while index < len(tokens):
            if tokens[index] == ",":
                index += 1
                continue
            if tokens[index] != "." or tokens[index + 2] != "(":
                raise CheckError(f"unparsed connection of {name}: {connections[:80]}")
            pin = tokens[index + 1]
            index += 3
            nets = []
            while tokens[index] != ")":
                if tokens[index] not in "{},":
                    nets.append(clean(tokens[index]))
                index += 1
            index += 1
            pins[pin] = nets
        netlist.instances[name] = (master, pins)
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            direction = directions.get((master, pin))
            if direction is None:
                raise CheckError(f"no direction for {master} pin {pin}")
            for net in nets:
                if "'" in net:
                    continue
                net = netlist.net(net)
                if direction == "OUTPUT":
                    netlist.drivers[net].append((name, pin))
                else:
                    netlist.loads[net].append((name, pin))
    return netlist


# cell models: the kit has RVT models only, so each threshold's name gets a copy
def write_cell_models(masters, output_path):
    primitives = {}
    modules = {}
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise CheckError(f"no cell models in {CELL_MODELS}")
    for source in sources:
        text = source.read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules[match.group(1)] = match.group(0)
    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    missing = []
    for master in sorted(masters):
        match = re.match(r"(\w+)_ASAP7_75t_(L|R|SL)$", master)
        if not match or match.group(1) not in modules:
            missing.append(master)
            continue
        model = modules[match.group(1)]
        model = re.sub(r"^module\s+\w+", f"module {master}", model, count=1)
        if "altos_dff" in model:
            model, count = re.subn(r"\bbuf\s*\(\s*(QN?)\s*,", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", model)
            if count == 0:
                raise CheckError(f"model of {master} has no output buffer to delay")
        lines.append(model)
    if missing:
        raise CheckError(f"no cell model for {', '.join(missing[:5])}")
    Path(output_path).write_text("\n\n".join(lines) + "\n")


# simulation through the project's simulate command
def simulate(mode, top, files, work, log_name, timeout):
    command = os.environ.get("SIMULATE", "").strip()
    if not command:
        raise CheckError("SIMULATE is not set (make sets it from tools/tools.mk)")
    file_list = work / f"{log_name}.f"
    file_list.write_text("\n".join(str(Path(path).resolve()) for path in files) + "\n")
    log = work / f"{log_name}.log"
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(shlex.split(command) + [mode, top, str(file_list)], stdout=output,
                                    stderr=subprocess.STDOUT, timeout=timeout, cwd=REPOSITORY)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{log_name} simulation ran past {timeout} s (see {log})")
    print(f"{log_name}: simulated in {time.monotonic() - started:.0f} s, exit {result.returncode}, log {log}", file=sys.stderr)
    return result.returncode, log.read_text(errors="replace")


def netlist_files(netlist, netlist_path, work):
    timescale = work / "timescale.v"
    timescale.write_text("`timescale 1ns/1ps\n")
    cells = work / "cells.v"
    write_cell_models({master for master, _ in netlist.instances.values() if master != MEMORY}, cells)
    if not MEMORY_MODEL.is_file():
        raise CheckError(f"no memory model {MEMORY_MODEL}")
    return [timescale, netlist_path, cells, MEMORY_MODEL]


def all_lefs():
    return [*CELL_LEFS, MEMORY_LEF]
