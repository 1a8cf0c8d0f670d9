#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py              Scan shift simulation of slice and top
# ----------------------------------------------------------------------
# Usage: scripts/scan_shift.py (--netlist FILE | --odb FILE)
#          [--slice-netlist FILE | --slice-odb FILE] [--fault FILE]
#          [--simulator verilator|icarus] [--threads N] [--timeout SECONDS]
#          [--out DIR]
# Exit status: 0 pass, 1 fail, 2 cannot run

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests/scanshift"
MARGIN = 256


class CannotRun(Exception):
    pass


def run(command, log, timeout):
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    return result.returncode


# ======================================================================
# Netlists
# ======================================================================

# Physical-only masters (no signal pin) are left out, as for the
# hand-off netlist of the views
WRITE_NETLIST = """\
read_db {odb}
set physical {{}}
foreach lib [[ord::get_db] getLibs] {{
  foreach master [$lib getMasters] {{
    set signals 0
    foreach mterm [$master getMTerms] {{
      if {{[$mterm getSigType] ni {{POWER GROUND}}}} {{
        incr signals
      }}
    }}
    if {{!$signals}} {{
      lappend physical [$master getName]
    }}
  }}
}}
write_verilog -remove_cells $physical {netlist}
"""


def write_netlist(odb, netlist, out, threads, timeout):
    if not odb.exists():
        raise CannotRun(f"{odb} missing")
    script = out / f"{netlist.stem}.write.tcl"
    script.write_text(WRITE_NETLIST.format(odb=odb, netlist=netlist))
    if netlist.exists():
        netlist.unlink()
    log = out / f"{netlist.stem}.write.log"
    status = run(["openroad", "-exit", "-no_splash", "-threads", str(threads), str(script)], log, timeout)
    if status != 0 or not netlist.exists():
        raise CannotRun(f"netlist of {odb} not written, see {log}")
    return netlist


TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/
  | (?P<name>\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)
  | (?P<number>\d+'[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<mark>[(){}\[\].,;:=])
  | (?P<other>.)
""", re.S | re.X)


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins

    def net(self, pin):
        return (self.pins.get(pin) or [""])[0]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def read_netlist(path):
    text = path.read_text()
    modules = {}
    module = None
    statement = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind is None:
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise CannotRun(f"{path}:{line}: unexpected '{match.group()}'")
        word = match.group()
        if word == "endmodule" and kind == "name":
            if module is None or statement:
                raise CannotRun(f"{path}: endmodule out of place")
            modules[module.name] = module
            module = None
        elif word == ";":
            module = read_statement(path, module, statement)
            statement = []
        else:
            statement.append(word)
    if module is not None or statement or not modules:
        raise CannotRun(f"{path}: no complete module")
    return modules


def read_statement(path, module, words):
    head = words[0] if words else ""
    if head == "module":
        return Module(words[1])
    if module is None:
        raise CannotRun(f"{path}: statement outside a module: {' '.join(words[:8])}")
    if head in ("input", "output", "inout", "wire"):
        rest = words[1:]
        width = None
        if rest and rest[0] == "[":
            if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                raise CannotRun(f"{path}: unparsed range in {module.name}: {' '.join(words[:8])}")
            width = (int(rest[1]), int(rest[3]))
            rest = rest[5:]
        for name in rest:
            if name == ",":
                continue
            if width:
                module.widths[name] = width
            if head != "wire":
                module.ports[name] = head
        return module
    if head == "assign":
        if len(words) != 4 or words[2] != "=":
            raise CannotRun(f"{path}: unparsed assign in {module.name}: {' '.join(words[:8])}")
        module.assigns.append((words[1], words[3]))
        return module
    if len(words) < 4 or words[2] != "(" or words[-1] != ")":
        raise CannotRun(f"{path}: unparsed statement in {module.name}: {' '.join(words[:8])}")
    pins = {}
    position = 3
    while position < len(words) - 1:
        if words[position] == ",":
            position += 1
            continue
        if words[position] != "." or words[position + 2] != "(":
            raise CannotRun(f"{path}: unparsed connection of {words[1]}: {' '.join(words[position:position + 6])}")
        pin = words[position + 1]
        close = words.index(")", position + 3)
        inner = [word for word in words[position + 3:close] if word not in ("{", "}", ",")]
        if len(inner) == 1 and "{" not in words[position + 3:close]:
            inner = module.bits(inner[0])
        pins[pin] = inner
        position = close + 1
    module.instances.append(Instance(words[0], words[1], pins))
    return module


# ======================================================================
# Cell models
# ======================================================================

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
BLOCK = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+(?:\s*,\s*\w+)*)\s*[;),]")


def read_kit(kit):
    files = sorted(path for path in kit.glob("*.v") if path.name not in ("dff.v", "empty.v"))
    if not files:
        raise CannotRun(f"no cell models in {kit}")
    modules = {}
    primitives = {}
    for path in files:
        for match in BLOCK.finditer(path.read_text()):
            kind, name, text = match.groups()[0], match.group(2), match.group(0)
            (primitives if kind == "primitive" else modules).setdefault(name, text)
    return modules, primitives


def outputs_of(text):
    names = set()
    for match in OUTPUT.finditer(text):
        names.update(name.strip() for name in match.group(1).split(","))
    return names


def kit_name(cell):
    return KIT_SUFFIX.sub("_ASAP7_75t_R", cell)


# Verilator reads neither the kit's sequential UDPs nor the delayed
# signals of its timing checks. The UDPs get plain behavioural twins,
# and each delayed signal is tied to its pin.
VERILATOR_UDPS = """\
module altos_dff (output reg q, input v, input clk, input d, input xcr);
  always @(posedge clk) q <= d;
endmodule
module altos_dff_err (output q, input clk, input d);
  assign q = 1'b0;
endmodule
module altos_latch (output reg q, input v, input clk, input d);
  always_latch if (clk) q = d;
endmodule
"""


def write_cell_models(kit_modules, kit_primitives, cells, target, simulator):
    texts = {}
    for cell in sorted(cells):
        base = kit_name(cell)
        if base not in kit_modules:
            raise CannotRun(f"no kit model for {cell}")
        text = re.sub(rf"\b{base}\b", cell, kit_modules[base])
        if simulator == "verilator":
            text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
            ties = []
            for line in re.findall(r"^\s*wire\s+(delayed_[^;]*);", text, re.M):
                for name in (part.strip() for part in line.split(",")):
                    if not name.endswith("__bar"):
                        ties.append(f"\tassign {name} = {name[len('delayed_'):]};\n")
            text = text.replace("endmodule", "".join(ties) + "endmodule")
            used = set(re.findall(r"^\s*(altos_\w+)\s*\(", text, re.M))
            text = re.sub(r"^(\s*)(altos_\w+)\s*\(", r"\1\2 u_\2 (", text, flags=re.M)
            unknown = used - {"altos_dff", "altos_dff_err", "altos_latch"}
            if unknown:
                raise CannotRun(f"{cell} uses {', '.join(sorted(unknown))}, which has no Verilator twin")
        else:
            # No clock-to-output delay in the models, and a flop behind a
            # clock gate sees its edge a few delta cycles late; 10 ps on QN
            # keeps it from taking its neighbour's new value on that edge.
            if SCAN_FLOP.match(base) and "buf (QN, int_fwire_IQN);" not in text:
                raise CannotRun(f"output line of {base} not found for its delay")
            text = text.replace("buf (QN, int_fwire_IQN);", "buf #0.01 (QN, int_fwire_IQN);")
        texts[cell] = text

    with open(target, "w") as handle:
        handle.write("// Generated by scripts/scan_shift.py from the ASAP7 kit models\n")
        handle.write("`timescale 1ns/10ps\n")
        if simulator == "verilator":
            handle.write(VERILATOR_UDPS)
        else:
            for text in kit_primitives.values():
                handle.write(text + "\n")
        handle.write("`celldefine\n")
        for text in texts.values():
            handle.write(text + "\n")
        handle.write("`endcelldefine\n")


# ======================================================================
# Chain tracing
# ======================================================================

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDFH")
LATCH = re.compile(r"^DLL")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|HB)")
GATE = re.compile(r"^ICG")


class Chain:
    def __init__(self, index, clock):
        self.index = index
        self.clock = clock
        self.elements = []
        self.flops = 0
        self.inversions = 0
        self.problems = []


# Module with its drivers and traced chains
class Level:
    def __init__(self, module, outputs, children):
        self.module = module
        self.children = children
        self.drivers = {}
        self.shorted = set()
        self.clocks = {}
        for name, direction in module.ports.items():
            if direction == "input":
                for bit in module.bits(name):
                    self.drivers[bit] = ("port", name)
        for lhs, rhs in module.assigns:
            if lhs in self.drivers:
                self.shorted.add(lhs)
            self.drivers[lhs] = ("assign", rhs)
        for instance in module.instances:
            child = children.get(instance.cell)
            for bus in ("scan_in", "scan_out") if child else ():
                if len(instance.pins.get(bus, [])) != len(child.module.bits(bus)):
                    raise CannotRun(f"{bus} of {instance.name} does not match {instance.cell}")
            for pin in outputs(instance.cell):
                for position, net in enumerate(instance.pins.get(pin, [])):
                    if net in self.drivers:
                        self.shorted.add(net)
                    self.drivers[net] = ("cell", instance, pin, position)
        if "scan_in" not in module.widths or "scan_out" not in module.widths:
            raise CannotRun(f"{module.name} has no scan_in and scan_out buses")
        high, low = module.widths["scan_in"]
        self.count = abs(high - low) + 1
        self.chains = [self.trace(index) for index in range(self.count)]

    def chain_clock(self, index):
        return "ring_clk" if index == self.count - 1 else "clk"

    # Clock port and inversions that reach a net through repeaters and
    # clock gates, or None and the cell that stops the walk
    def clock_root(self, net):
        if net in self.clocks:
            return self.clocks[net]
        start = net
        inversions = 0
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, 0, f"loop at {net}")
                break
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                result = (None, 0, f"undriven net {net}")
            elif driver[0] == "port":
                result = (driver[1], inversions % 2, None)
            elif driver[0] == "assign":
                net = driver[1]
            else:
                instance = driver[1]
                base = kit_name(instance.cell)
                if BUFFER.match(base):
                    net = instance.net("A")
                elif INVERTER.match(base):
                    inversions += 1
                    net = instance.net("A")
                elif GATE.match(base):
                    net = instance.net("CLK")
                else:
                    result = (None, 0, f"{instance.name} ({instance.cell})")
        self.clocks[start] = result
        return result

    def check_clock(self, chain, what, net):
        port, inverted, stop = self.clock_root(net)
        if port != chain.clock or inverted:
            found = stop if port is None else f"{'inverted ' if inverted else ''}{port}"
            chain.problems.append(f"{what} is clocked from {found}, not {chain.clock}")

    def trace(self, index):
        chain = Chain(index, self.chain_clock(index))
        net = f"scan_out[{index}]"
        source = f"scan_in[{index}]"
        where = f"port scan_out[{index}]"
        seen = set()
        elements = []
        while net != source:
            if not net:
                chain.problems.append(f"{where} is open")
                break
            if net in seen:
                chain.problems.append(f"loop through net {net}")
                break
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None:
                chain.problems.append(f"net {net} at {where} has no driver")
                break
            if net in self.shorted:
                chain.problems.append(f"net {net} at {where} has more than one driver")
                break
            if driver[0] == "port":
                chain.problems.append(f"reaches input port {net}, not {source}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, instance, pin, position = driver
            base = kit_name(instance.cell)
            child = self.children.get(instance.cell)
            step = "A"
            if child is not None:
                if pin != "scan_out":
                    chain.problems.append(f"{instance.name} drives the path from its pin {pin}")
                    break
                inner = int(re.search(r"\[(\d+)\]$", child.module.bits(pin)[position]).group(1))
                segment = child.chains[inner]
                if segment.problems:
                    chain.problems.append(f"chain {inner} of {instance.name} is broken")
                elements.append(("segment", instance, inner))
                chain.flops += segment.flops
                chain.inversions += segment.inversions
                self.check_clock(chain, f"chain {inner} of {instance.name}", instance.net(segment.clock))
                where = f"scan_in[{inner}] of {instance.name}"
                net = instance.pins["scan_in"][position]
                continue
            if SCAN_FLOP.match(base):
                elements.append(("flop", instance, None))
                chain.flops += 1
                chain.inversions += 1
                self.check_clock(chain, instance.name, instance.net("CLK"))
                step = "SI"
            elif LATCH.match(base):
                elements.append(("latch", instance, None))
                self.check_clock(chain, instance.name, instance.net("CLK"))
                step = "D"
            elif INVERTER.match(base):
                chain.inversions += 1
            elif not BUFFER.match(base):
                chain.problems.append(f"{instance.name} ({instance.cell}) sits on the path")
                break
            where = f"pin {step} of {instance.name}"
            net = instance.net(step)
        chain.elements = elements[::-1]
        chain.inversions %= 2
        return chain

    # Every flop of the module on exactly one chain
    def coverage(self):
        problems = []
        owner = {}
        for chain in self.chains:
            for kind, instance, _ in chain.elements:
                if kind != "flop":
                    continue
                if instance.name in owner:
                    problems.append(f"{instance.name} on chains {owner[instance.name]} and {chain.index}")
                owner[instance.name] = chain.index
        flops = [instance for instance in self.module.instances if FLOP.match(kit_name(instance.cell))]
        plain = [instance.name for instance in flops if not SCAN_FLOP.match(kit_name(instance.cell))]
        missing = [instance.name for instance in flops if instance.name not in owner]
        if plain:
            problems.append(f"{len(plain)} flops of {self.module.name} are not SDFH, e.g. {plain[0]}")
        if missing:
            problems.append(f"{len(missing)} flops of {self.module.name} on no chain, e.g. {missing[0]}")
        return len(flops), problems


# Order of the top's chains: 4k to 4k+3 are the core chains of slice k,
# then come the top's own clk chains, and last the ring chain, which
# passes from slice 0 on through a lockup latch and the slice's ring chain
# (index ring), and then through the tail latch and the top's ring flops
def layout_problems(level, slices, ring):
    problems = {}
    for chain in level.chains:
        if chain.problems:
            continue
        kinds = [kind for kind, _, _ in chain.elements]
        segments = [(instance.name, inner) for kind, instance, inner in chain.elements if kind == "segment"]
        if chain.index < ring * len(slices):
            slice_name, inner = slices[chain.index // ring], chain.index % ring
            wrong = kinds != ["segment"] or segments != [(slice_name, inner)]
            wanted = f"chain {inner} of {slice_name} alone"
        elif chain.index < level.count - 1:
            wrong = set(kinds) != {"flop"}
            wanted = "top flops alone"
        else:
            own = 2 * len(slices) + 1
            wrong = (kinds[:own] != ["latch", "segment"] * len(slices) + ["latch"]
                     or len(kinds) == own or set(kinds[own:]) != {"flop"}
                     or segments != [(name, ring) for name in slices])
            wanted = f"a lockup latch and chain {ring} of each slice in order, then a latch and top flops"
        if wrong:
            shown = ", ".join(f"{name}.{inner}" for name, inner in segments) or "no slice chain"
            problems[chain.index] = (f"holds {shown}, {kinds.count('flop')} top flops and "
                                     f"{kinds.count('latch')} latches, not {wanted}")
    return problems


# ======================================================================
# Faults
# ======================================================================

# A fault file plants one defect per line, for the bad-input cases.
# Flops are counted from scan_in among the level's own flops.
#   open CHAIN POSITION   SI of that flop left open
#   gate CHAIN POSITION   clock gate ahead of that flop closed (ENA and
#                         SE tied low)
#   length CHAIN DELTA    the chain expected DELTA flops longer
FAULTS = ("open", "gate", "length")


def read_faults(path):
    faults = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        try:
            if len(words) != 3 or words[0] not in FAULTS:
                raise ValueError
            faults.append((words[0], int(words[1]), int(words[2])))
        except ValueError:
            raise CannotRun(f"{path}:{number}: unparsed fault '{line.strip()}'")
    return faults


def chain_flop(level, chain_index, position):
    if not 0 <= chain_index < level.count:
        raise CannotRun(f"fault on chain {chain_index}, which does not exist")
    flops = [instance for kind, instance, _ in level.chains[chain_index].elements if kind == "flop"]
    if not 1 <= position <= len(flops):
        raise CannotRun(f"fault on flop {position} of chain {chain_index}, which has {len(flops)} own flops")
    return flops[position - 1]


def clock_gate(level, flop):
    net = flop.net("CLK")
    for _ in range(64):
        driver = level.drivers.get(net)
        if driver is None or driver[0] != "cell":
            break
        instance = driver[1]
        base = kit_name(instance.cell)
        if GATE.match(base):
            return instance
        if not (BUFFER.match(base) or INVERTER.match(base)):
            break
        net = instance.net("A")
    raise CannotRun(f"fault: no clock gate ahead of {flop.name}")


def tie_pins(text, instance, values):
    name = instance.name + " " if instance.name.startswith("\\") else instance.name
    match = re.search(rf"(?<=\s){re.escape(name)}\s*\(", text)
    if not match:
        raise CannotRun(f"fault: {instance.name} not found in the netlist text")
    end = text.index(";", match.end())
    body = text[match.end():end]
    for pin, value in values.items():
        body, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({value})", body)
        if count != 1:
            raise CannotRun(f"fault: {instance.name} has {count} {pin} connections")
    return text[:match.end()] + body + text[end:]


# ======================================================================
# Simulation
# ======================================================================

RESULT = re.compile(r"^SCANSHIFT chain=(\d+) delay=(-?\d+) settled=([01xz]) compared=(\d+) "
                    r"errors=(\d+) unknown=(\d+)$")


def simulate(simulator, top, sources, fill, out, threads, timeout):
    if simulator == "verilator":
        build = out / "verilator"
        shutil.rmtree(build, ignore_errors=True)
        command = ["verilator", "--binary", "-j", str(threads), "--top-module", top, "-Mdir", str(build),
                   "--x-assign", "unique", "--x-initial", "unique", "-Wno-fatal", "-Wno-lint",
                   "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "-Wno-LATCH",
                   "-CFLAGS", "-O1", "-o", "scanshift"] + [str(path) for path in sources]
        log = out / "build.log"
        if run(command, log, timeout) != 0:
            raise CannotRun(f"Verilator build failed, see {log}")
        command = [str(build / "scanshift"), f"+fill={fill}",
                   "+verilator+seed+7", "+verilator+rand+reset+2"]
    else:
        image = out / "scanshift.vvp"
        command = ["iverilog", "-g2012", "-o", str(image), "-s", top] + [str(path) for path in sources]
        log = out / "build.log"
        if run(command, log, timeout) != 0:
            raise CannotRun(f"Icarus build failed, see {log}")
        command = ["vvp", "-n", str(image), f"+fill={fill}"]

    log = out / "run.log"
    (out / "run.cmd").write_text(" ".join(command) + "\n")
    status = run(command, log, timeout)
    results = {}
    ended = False
    for line in log.read_text().splitlines():
        match = RESULT.match(line)
        if match:
            chain, delay, settled, compared, errors, unknown = match.groups()
            results[int(chain)] = dict(delay=int(delay), settled=settled, compared=int(compared),
                                       errors=int(errors), unknown=int(unknown))
        elif line.startswith("chain "):
            print(f"scan_shift: {line}")
        elif line == "SCANSHIFT END":
            ended = True
        elif line.startswith("SCANSHIFT"):
            raise CannotRun(f"simulation: {line}, see {log}")
    if status != 0 or not ended:
        raise CannotRun(f"simulation ended without its last line, see {log}")
    return results


# ======================================================================
# Main
# ======================================================================

def netlist_argument(netlist, odb, out, threads, timeout):
    if netlist:
        path = ROOT / netlist
        if not path.exists():
            raise CannotRun(f"{path} missing")
        return path
    return write_netlist(ROOT / odb, out / f"{Path(odb).stem}.v", out, threads, timeout)


def check(args):
    start = time.monotonic()
    tools = ["openroad"] if args.odb or args.slice_odb else []
    tools += ["verilator"] if args.simulator == "verilator" else ["iverilog", "vvp"]
    for tool in tools:
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} missing")
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    macros = sorted((ROOT / "sim/macros").glob("*.v"))
    if not kit.exists():
        raise CannotRun(f"{kit} missing")
    if not macros:
        raise CannotRun("no macro models in sim/macros")
    out = ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)

    # Netlists
    netlists = [netlist_argument(args.netlist, args.odb, out, args.threads, args.timeout)]
    modules = read_netlist(netlists[0])
    if "csr_top" in modules:
        if not (args.slice_netlist or args.slice_odb):
            raise CannotRun("the top needs --slice-netlist or --slice-odb")
        netlists.append(netlist_argument(args.slice_netlist, args.slice_odb, out, args.threads, args.timeout))
        slice_modules = read_netlist(netlists[1])
        if "csr_slice" not in slice_modules:
            raise CannotRun(f"{netlists[1]} holds no csr_slice")
        modules["csr_slice"] = slice_modules["csr_slice"]
        design, bench = "csr_top", "csr_top_scanshift_tb"
    elif "csr_slice" in modules:
        design, bench = "csr_slice", "csr_scanshift_tb"
    else:
        raise CannotRun(f"{netlists[0]} holds neither csr_top nor csr_slice")

    kit_modules, kit_primitives = read_kit(kit)
    directions = {name: outputs_of(text) for name, text in kit_modules.items()}
    for path in macros:
        for match in BLOCK.finditer(path.read_text()):
            directions[match.group(2)] = outputs_of(match.group(0))
    for name, module in modules.items():
        directions[name] = {port for port, direction in module.ports.items() if direction == "output"}

    def outputs(cell):
        names = directions.get(kit_name(cell))
        if names is None:
            raise CannotRun(f"no model for cell {cell}")
        return names

    def elaborate():
        children = {}
        if design == "csr_top":
            children["csr_slice"] = Level(modules["csr_slice"], outputs, {})
        return Level(modules[design], outputs, children), children

    level, children = elaborate()
    notes = []

    def note(line):
        print(f"scan_shift: {line}")
        notes.append(line)

    for path in netlists:
        note(f"netlist {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")

    # Faults
    expected_shift = {}
    if args.fault:
        faults = read_faults(ROOT / args.fault)
        text = netlists[0].read_text()
        edited = False
        for kind, chain_index, value in faults:
            if kind == "open":
                flop = chain_flop(level, chain_index, value)
                text = tie_pins(text, flop, {"SI": ""})
                note(f"fault: SI of {flop.name} (flop {value} of chain {chain_index}) left open")
                edited = True
            elif kind == "gate":
                flop = chain_flop(level, chain_index, value)
                gate = clock_gate(level, flop)
                text = tie_pins(text, gate, {"ENA": "1'b0", "SE": "1'b0"})
                note(f"fault: clock gate {gate.name} of {flop.name} (flop {value} of chain {chain_index}) closed")
                edited = True
            else:
                expected_shift[chain_index] = expected_shift.get(chain_index, 0) + value
                note(f"fault: chain {chain_index} expected {value:+d} flops")
        if edited:
            netlists[0] = out / f"{design}.fault.v"
            netlists[0].write_text(text)
            modules.update(read_netlist(netlists[0]))
            level, children = elaborate()

    # Structure
    problems = {chain.index: list(chain.problems) for chain in level.chains}
    for child in children.values():
        for chain in child.chains:
            for problem in chain.problems:
                note(f"{child.module.name} chain {chain.index}: {problem}")
    general = []
    for each in [level] + list(children.values()):
        flops, found = each.coverage()
        general += found
        note(f"{each.module.name}: {flops} flops, {each.count} chains")
    if children:
        slices = sorted((instance.name for instance in level.module.instances if instance.cell == "csr_slice"),
                        key=lambda name: [int(part) if part.isdigit() else part
                                          for part in re.split(r"(\d+)", name)])
        ring = children["csr_slice"].count - 1
        for index, problem in layout_problems(level, slices, ring).items():
            problems[index].append(problem)
    for problem in general:
        note(problem)

    expected = {}
    for chain in level.chains:
        expected[chain.index] = chain.flops + expected_shift.get(chain.index, 0)
    fill = max(expected.values()) + MARGIN

    # Simulation
    models = out / "cells.v"
    cells = set()
    for module in modules.values():
        cells.update(instance.cell for instance in module.instances
                     if KIT_SUFFIX.search(instance.cell) and instance.cell not in modules)
    write_cell_models(kit_modules, kit_primitives, cells, models, args.simulator)
    sources = [models] + macros + netlists + [BENCH / "scanshift_chain.sv", BENCH / f"{bench}.sv"]
    version = subprocess.run(["verilator", "--version"] if args.simulator == "verilator" else ["iverilog", "-V"],
                             capture_output=True, text=True).stdout.splitlines()[:1]
    note(f"{' '.join(version) or args.simulator}, {fill} cycles of zeros, then {fill + 2} of 0011")
    results = simulate(args.simulator, bench, sources, fill, out, args.threads, args.timeout)

    # Verdict
    lines = [f"{'chain':>5} {'clock':>8} {'expected':>8} {'measured':>8} {'polarity':>9} "
             f"{'compared':>8} {'errors':>6}  result"]
    failing = []
    for chain in level.chains:
        result = results.get(chain.index)
        if result is None:
            raise CannotRun(f"no result line for chain {chain.index}")
        reasons = list(problems[chain.index])
        traced = not chain.problems
        delay, settled = result["delay"], result["settled"]
        if delay < 0:
            reasons.append(f"scan_out stuck at {settled}")
        else:
            if traced and delay != expected[chain.index]:
                reasons.append(f"{delay} flops measured, {expected[chain.index]} expected")
            if traced and settled != str(chain.inversions):
                reasons.append(f"polarity {settled}, {chain.inversions} expected")
            if result["errors"] or result["unknown"]:
                reasons.append(f"{result['errors']} bits wrong, {result['unknown']} unknown")
            if result["compared"] < MARGIN:
                reasons.append(f"{result['compared']} bits compared")
        shown = {"0": "non-inv", "1": "inverting"}.get(settled, "unknown") if delay >= 0 else "-"
        lines.append(f"{chain.index:>5} {chain.clock:>8} {expected[chain.index] if traced else '?':>8} "
                     f"{delay if delay >= 0 else 'stuck':>8} {shown:>9} {result['compared']:>8} "
                     f"{result['errors']:>6}  {'fail' if reasons else 'pass'}")
        lines += [f"      chain {chain.index}: {reason}" for reason in reasons]
        if reasons:
            failing.append(chain.index)

    elapsed = time.monotonic() - start
    if failing or general:
        listed = " ".join(str(index) for index in failing) or "none"
        lines.append(f"FAIL {design}: {len(failing)} of {level.count} chains fail (chains {listed}), "
                     f"{len(general)} coverage problems, {elapsed:.0f} s")
    else:
        lines.append(f"PASS {design}: {level.count} of {level.count} chains, "
                     f"{sum(expected.values())} flops, {elapsed:.0f} s")
    (out / "scan_shift.rpt").write_text("".join(line + "\n" for line in notes + lines))
    for line in lines:
        print(f"scan_shift: {line}")
    return 1 if failing or general else 0


def main():
    parser = argparse.ArgumentParser()
    design = parser.add_mutually_exclusive_group()
    design.add_argument("--netlist")
    design.add_argument("--odb")
    part = parser.add_mutually_exclusive_group()
    part.add_argument("--slice-netlist")
    part.add_argument("--slice-odb")
    parser.add_argument("--fault")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", default="build/scanshift")
    args = parser.parse_args()
    if not (args.netlist or args.odb):
        args.odb = "build/csr_slice/csr_slice.place.odb"
    try:
        return check(args)
    except CannotRun as error:
        print(f"scan_shift: cannot run: {error}", file=sys.stderr)
    except Exception:
        traceback.print_exc()
        print("scan_shift: cannot run: the script failed", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main())
