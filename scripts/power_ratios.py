#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_ratios.py            Idle and two-slice power against full load
# ----------------------------------------------------------------------
# Usage: scripts/power_ratios.py OUT_DIR [--development [--slice-netlist FILE ...]] [--activity DIR]
# Exit status: 0 pass, 1 target missed, 2 cannot run, 3 development run

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
HERE = Path(__file__).resolve().parent / "power"
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = FLOW_HOME / "platforms/asap7/verilog/stdcell"
KIT_LIBERTY = FLOW_HOME / "platforms/asap7/lib/NLDM"

SLICES = 8
MIN_COVERAGE = 0.90
SIM_TIMEOUT = 6 * 3600
STA_TIMEOUT = 2 * 3600

# Run, FIGURE prefix of its window, limit against full load
RUNS = [
    ("workload",  "full_load", None),
    ("idle",      "idle",      0.15),
    ("two_slice", "two_slice", 0.40),
]

FINAL = {
    "slice_netlist": "build/csr_slice/views/csr_slice.v",
    "slice_spef":    "build/csr_slice/views/csr_slice_typical.spef",
    "top_netlist":   "build/csr_top/views/csr_top.v",
    "top_spef":      "build/csr_top/views/csr_top_typical.spef",
}
DEVELOPMENT = {
    "slice_netlist": "build/csr_slice/synth/csr_slice.synth.v",
    "slice_spef":    None,
    "top_netlist":   "build/csr_top/synth/csr_top.synth.v",
    "top_spef":      None,
}


class CannotRun(Exception):
    pass


def say(message):
    print(f"power_ratios: {message}", flush=True)


def run(command, log, timeout, cwd=ROOT):
    try:
        with open(log, "w") as handle:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{Path(str(command[0])).name} timed out after {timeout} s, see {log}")
    except OSError as error:
        raise CannotRun(f"{command[0]}: {error}")
    return result.returncode


# Several runs at once, each with its own log
def run_parallel(jobs, limit, timeout):
    pending = list(jobs)
    active = {}
    codes = {}
    start = time.monotonic()
    while pending or active:
        while pending and len(active) < limit:
            name, command, log = pending.pop(0)
            handle = open(log, "w")
            process = subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=handle,
                                       stderr=subprocess.STDOUT)
            active[name] = (process, handle, log)
        for name, (process, handle, log) in list(active.items()):
            if process.poll() is not None:
                handle.close()
                codes[name] = process.returncode
                del active[name]
        if time.monotonic() - start > timeout:
            for name, (process, handle, log) in active.items():
                process.kill()
                process.wait()
                handle.close()
            raise CannotRun(f"{', '.join(active)} timed out after {timeout} s")
        time.sleep(2)
    return codes


# ======================================================================
# Cell models
# ======================================================================

# Behavioural models of the kit's sequential cells. The kit's own need
# 1995 UDP tables and specify-block delayed nets, which Verilator does
# not support. Only the ports are traced.
SEQUENTIAL = [
    (r"DFFHQNx\d", "QN", "D, CLK",          "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQx\d",  "Q",  "D, CLK",          "always @(posedge CLK) Q <= D;"),
    (r"DFFLQNx\d", "QN", "D, CLK",          "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQx\d",  "Q",  "D, CLK",          "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d",   "QN", "D, SE, SI, CLK",  "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d",   "QN", "D, SE, SI, CLK",  "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DHLx\d",    "Q",  "D, CLK",          "always @(CLK or D) if (CLK) Q = D;"),
    (r"DLLx\d",    "Q",  "D, CLK",          "always @(CLK or D) if (!CLK) Q = D;"),
]
CLOCK_GATE = r"ICGx\w+"
FLAVOURS = ("R", "L", "SL")
COMBINATIONAL = ("AO", "INVBUF", "OA", "SIMPLE")


def sequential_model(name):
    for pattern, output, inputs, body in SEQUENTIAL:
        if re.fullmatch(pattern, name):
            return (f"module {{cell}} ({output}, {inputs});\n"
                    f"  output reg {output};\n"
                    f"  input {inputs};\n"
                    f"  {body}\n"
                    "endmodule\n")
    if re.fullmatch(CLOCK_GATE, name):
        return ("module {cell} (GCLK, ENA, SE, CLK);\n"
                "  output GCLK;\n"
                "  input ENA, SE, CLK;\n"
                "  /* verilator tracing_off */\n"
                "  reg open_enable;\n"
                "  always @(CLK or ENA or SE) if (!CLK) open_enable = ENA | SE;\n"
                "  assign GCLK = CLK & open_enable;\n"
                "  /* verilator tracing_on */\n"
                "endmodule\n")
    return None


def write_cell_models(target):
    block = re.compile(r"^(module|primitive)\s+(\w+).*?^end\1\b", re.M | re.S)
    ports = re.compile(r"^((?:\s*(?:input|output)\b[^;]*;\n)+)", re.M)
    modules = {}
    for family in COMBINATIONAL:
        paths = sorted(KIT_MODELS.glob(f"asap7sc7p5t_{family}_RVT_TT_*.v"))
        if len(paths) != 1:
            raise CannotRun(f"expected one {family} model file in {KIT_MODELS}, found {len(paths)}")
        for match in block.finditer(paths[0].read_text()):
            if match.group(1) == "primitive":
                continue
            text = ports.sub(r"\1  /* verilator tracing_off */\n", match.group(0), count=1)
            modules.setdefault(match.group(2), text.replace("endmodule", "/* verilator tracing_on */\nendmodule"))

    sequential = {}
    seq_files = sorted(KIT_MODELS.glob("asap7sc7p5t_SEQ_RVT_TT_*.v"))
    if len(seq_files) != 1:
        raise CannotRun(f"expected one SEQ model file in {KIT_MODELS}, found {len(seq_files)}")
    for name in re.findall(r"^module\s+(\w+)_ASAP7_75t_R\b", seq_files[0].read_text(), re.M):
        model = sequential_model(name)
        if model:
            sequential[name] = model
    if not modules or not sequential:
        raise CannotRun("no cell models written")

    with open(target, "w") as handle:
        handle.write("// Generated by scripts/power_ratios.py from the ASAP7 kit models\n")
        for flavour in FLAVOURS:
            for text in modules.values():
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text) + "\n")
            for name, text in sequential.items():
                handle.write(text.replace("{cell}", f"{name}_ASAP7_75t_{flavour}") + "\n")
    return sorted(sequential)


# ======================================================================
# Bench runs
# ======================================================================

FIGURE = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)$")


def read_log(log):
    lines = Path(log).read_text(errors="replace").splitlines()
    figures = {}
    for line in lines:
        match = FIGURE.match(line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    passed = "BENCH PASS" in lines and "BENCH FAIL" not in lines
    return figures, passed


def window_ps(figures, prefix, log):
    try:
        start = round(float(figures[f"{prefix}_start_ns"]) * 1000)
        end = round(float(figures[f"{prefix}_end_ns"]) * 1000)
    except KeyError as missing:
        raise CannotRun(f"FIGURE {missing.args[0]} missing in {log}")
    if end <= start:
        raise CannotRun(f"empty {prefix} window ({start} to {end} ps) in {log}")
    return start, end


def bench_sources(design):
    bench = design["bench"]
    includes = [f"-I{ROOT / path}" for path in bench["inc"]]
    macros = sorted((ROOT / "sim/macros").glob("*.v"))
    if not macros:
        raise CannotRun("no macro models in sim/macros")
    return includes, macros, [ROOT / path for path in bench["files"]]


VERILATOR_FLAGS = ["--timing", "--timescale", "1ns/1ps", "--x-assign", "unique", "--x-initial", "unique",
                   "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                   "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "--top-module", "csr_tb"]


def random_start(seed):
    return ["+verilator+rand+reset+2", f"+verilator+seed+{seed}"]


# The RTL gives the windows, because the activity dump of a gate-level
# run must know its window before the run starts. The RTL starts from
# zeros, as in the bench check: from a random start its assertions can
# fire on the first edge, before the reset has reached their arming flops.
def rtl_windows(design, out, jobs):
    folder = out / "rtl"
    folder.mkdir(parents=True, exist_ok=True)
    includes, macros, bench = bench_sources(design)
    rtl = [ROOT / path for path in design["files"]]
    command = (["verilator", "--binary", "-j", jobs, "-Mdir", folder / "obj", "-o", "bench"] + VERILATOR_FLAGS
               + includes + [out / "cells.v"] + macros + rtl + bench)
    if run(command, folder / "build.log", 3600) != 0:
        raise CannotRun(f"RTL bench does not build, see {folder / 'build.log'}")

    runs = [(name, [folder / "obj/bench", f"+test={name}"], folder / f"{name}.log")
            for name, _, _ in RUNS]
    codes = run_parallel(runs, jobs, 1800)
    windows = {}
    for name, prefix, _ in RUNS:
        log = folder / f"{name}.log"
        figures, passed = read_log(log)
        if codes[name] != 0 or not passed:
            raise CannotRun(f"RTL run {name} did not pass, see {log}")
        windows[name] = window_ps(figures, prefix, log)
    return windows


def build_gates(design, netlists, out, jobs):
    folder = out / "gates"
    folder.mkdir(parents=True, exist_ok=True)
    includes, macros, bench = bench_sources(design)

    # OpenSTA takes activity from the ports of each cell instance, so the
    # cell models trace their ports alone. The bench is traced as well:
    # with tracing off in its files, Verilator 5.046 drops the top's nets
    # and misses the changes of clk in the slices.
    config = folder / "trace.vlt"
    config.write_text("`verilator_config\n"
                      'no_inline -module "csr_slice"\n')

    # No -O flag of our own: Verilator's make leaves the cold trace set-up
    # unoptimized, and GCC takes about ten minutes a file on it at -O1
    command = (["verilator", "--cc", "--exe", "--build", "--trace", "--trace-underscore", "-j", jobs,
                "-Mdir", folder / "obj", "-o", "bench"] + VERILATOR_FLAGS + includes
               + [config, out / "cells.v"] + macros + [netlists["slice_netlist"], netlists["top_netlist"]]
               + bench + [HERE / "sim_main.cpp"])

    # Rebuilt only when a source, an included file or the command changes
    binary = folder / "obj/bench"
    stamp = folder / "bench.sha256"
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    sources = [path for path in command if isinstance(path, Path) and path.is_file()]
    for folder_name in design["bench"]["inc"]:
        sources += sorted(path for path in (ROOT / folder_name).rglob("*") if path.is_file())
    for path in sources:
        digest.update(path.read_bytes())
    if binary.exists() and stamp.exists() and stamp.read_text().strip() == digest.hexdigest():
        say("gate-level bench unchanged, not rebuilt")
        return binary

    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    if run(command, folder / "build.log", 4 * 3600) != 0:
        raise CannotRun(f"gate-level bench does not build, see {folder / 'build.log'}")
    stamp.write_text(digest.hexdigest() + "\n")
    say(f"gate-level bench built in {time.monotonic() - start:.0f} s")
    return binary


# Verilator writes the first values straight after the first time stamp,
# where OpenSTA expects a $dumpvars section, so one is put in while the
# dump is compressed
def pack_activity(raw, packed):
    if not raw.exists() or raw.stat().st_size == 0:
        raise CannotRun(f"no activity written to {raw}")
    marked = False
    with open(raw, "rb") as source, gzip.open(packed, "wb", compresslevel=3) as target:
        for line in source:
            target.write(line)
            if not marked and line.startswith(b"#"):
                target.write(b"$dumpvars\n")
                marked = True
    if not marked:
        raise CannotRun(f"{raw} holds no time stamp")
    raw.unlink()


def simulate_gates(binary, windows, out, jobs, seed):
    folder = out / "activity"
    folder.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(out / "inputs/inputs.tsv", folder / "inputs.tsv")
    runs = []
    for name, _, _ in RUNS:
        start, end = windows[name]
        command = [binary, f"+test={name}", f"+activity_file={folder / name}.vcd",
                   f"+activity_from_ps={start}", f"+activity_to_ps={end}"] + random_start(seed)
        (folder / f"{name}.cmd").write_text(" ".join(str(part) for part in command) + "\n")
        runs.append((name, command, folder / f"{name}.log"))

    started = time.monotonic()
    codes = run_parallel(runs, jobs, SIM_TIMEOUT)
    say(f"gate-level runs took {time.monotonic() - started:.0f} s")

    for name, prefix, _ in RUNS:
        log = folder / f"{name}.log"
        figures, passed = read_log(log)
        if codes[name] != 0 or not passed:
            raise CannotRun(f"gate-level run {name} did not pass, see {log}")
        if window_ps(figures, prefix, log) != windows[name]:
            raise CannotRun(f"gate-level run {name} moved its window from {windows[name]} ps, see {log}")
        pack_activity(folder / f"{name}.vcd", folder / f"{name}.vcd.gz")

    # Windows of the passing runs, for a later --activity
    with open(folder / "windows.tsv", "w") as handle:
        handle.write("run\tstart_ps\tend_ps\n")
        for name, (start, end) in windows.items():
            handle.write(f"{name}\t{start}\t{end}\n")
    return {name: folder / f"{name}.vcd.gz" for name, _, _ in RUNS}


# ======================================================================
# Power
# ======================================================================

POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)"
                       r"((?:\s+[-0-9.eE+]+){4})\s+[0-9.]+%$")
INSTANCE_ROW = re.compile(r"^((?:\s*[-0-9.eE+]+){4})\s+(\S+)$")
ANNOTATION_ROW = re.compile(r"^(\w+)\s+(\d+)$")
SKIPPED = [
    re.compile(r"^Group\s+Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^Internal\s+Switching\s+Leakage\s+Total$"),
    re.compile(r"^Power\s+Power\s+Power\s+Power \(Watts\)$"),
    re.compile(r"^-+$"),
    re.compile(r"^[0-9.]+%\s+[0-9.]+%\s+[0-9.]+%$"),
]


def skipped(line):
    return not line.strip() or any(pattern.match(line.strip()) for pattern in SKIPPED)


def parse_total(report):
    groups = {}
    for line in report.read_text().splitlines():
        match = POWER_ROW.match(line.strip())
        if match:
            groups[match.group(1)] = [float(value) for value in match.group(2).split()]
        elif not skipped(line):
            raise CannotRun(f"unparsed line in {report}: {line.strip()}")
    if "Total" not in groups:
        raise CannotRun(f"no Total row in {report}")
    return groups


def parse_instances(report, expected):
    power = {}
    for line in report.read_text().splitlines():
        match = INSTANCE_ROW.match(line.strip())
        if match:
            power[match.group(2)] = float(match.group(1).split()[3])
        elif not skipped(line):
            raise CannotRun(f"unparsed line in {report}: {line.strip()}")
    if len(power) != expected:
        raise CannotRun(f"{report} lists {len(power)} instances, {expected} expected")
    return sum(power.values())


# OpenSTA's unannotated total subtracts counts taken over differently
# filtered pin sets, so the listed pins are counted instead
def parse_annotation(report):
    annotated = None
    unannotated = None
    for line in report.read_text().splitlines():
        if unannotated is not None:
            if line.startswith(" ") and line.strip():
                unannotated += 1
                continue
            raise CannotRun(f"unparsed line in {report}: {line.strip()}")
        match = ANNOTATION_ROW.match(line.strip())
        if match and match.group(1) == "vcd":
            annotated = int(match.group(2))
        elif match and match.group(1) == "unannotated":
            continue
        elif line.strip() == "Unannotated pins:":
            unannotated = 0
        else:
            raise CannotRun(f"unparsed line in {report}: {line.strip()}")
    if unannotated is None:
        raise CannotRun(f"no list of unannotated pins in {report}")
    annotated = annotated or 0
    if annotated + unannotated == 0:
        raise CannotRun(f"no pins counted in {report}")
    return annotated / (annotated + unannotated), annotated + unannotated


def count_instances(netlist, cells):
    pattern = re.compile(rf"^\s*({'|'.join(cells)})\s+\S", re.M)
    return len(pattern.findall(netlist.read_text()))


PARASITICS_ROW = re.compile(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$")


# Each driver stands one space in; a partially annotated driver is
# followed by its unannotated loads, two spaces in
def parse_parasitics(report):
    counts = {}
    listed = 0
    section = None
    for line in report.read_text().splitlines():
        match = PARASITICS_ROW.match(line)
        if match:
            section = match.group(2)
            counts[section] = int(match.group(1))
        elif re.match(r"^ \S", line) and section:
            listed += 1
        elif re.match(r"^  \S", line) and section == "partially unannotated" and listed:
            continue
        elif line.strip():
            raise CannotRun(f"unparsed line in {report}: {line.strip()}")
    if len(counts) != 2 or listed != sum(counts.values()):
        raise CannotRun(f"driver counts and list disagree in {report}")
    return counts["unannotated"], counts["partially unannotated"]


def power_runs(design, netlists, activity, out, jobs, final):
    folder = out / "power"
    folder.mkdir(parents=True, exist_ok=True)
    macros = [name for name in design["macros"] if name != "csr_slice"]
    libraries = [KIT_LIBERTY / f"{name}.lib" for name in macros]
    for path in libraries:
        if not path.exists():
            raise CannotRun(f"{path} missing")

    expected = (SLICES * count_instances(netlists["slice_netlist"], macros)
                + count_instances(netlists["top_netlist"], macros))
    jobs_list = []
    for name, _, _ in RUNS:
        environment = {
            "POWER_FLOW_HOME":     FLOW_HOME,
            "POWER_SLICE_NETLIST": netlists["slice_netlist"],
            "POWER_TOP_NETLIST":   netlists["top_netlist"],
            "POWER_SLICE_SPEF":    netlists["slice_spef"] or "",
            "POWER_TOP_SPEF":      netlists["top_spef"] or "",
            "POWER_SDC":           ROOT / design["flow"]["sdc"][0],
            "POWER_MACRO_LIBS":    " ".join(str(path) for path in libraries),
            "POWER_MACROS":        " ".join(macros),
            "POWER_SLICES":        SLICES,
            "POWER_PROPAGATED":    1 if final else 0,
            "POWER_ACTIVITY":      activity[name],
            "POWER_SCOPE":         "TOP/csr_tb/dut",
            "POWER_REPORTS":       folder / name,
        }
        script = folder / f"{name}.sh"
        script.write_text("".join(f"export {key}='{value}'\n" for key, value in environment.items())
                          + f"exec sta -no_splash -no_init -exit -threads 1 {HERE / 'power.tcl'}\n")
        jobs_list.append((name, ["bash", script], folder / f"{name}.log"))

    started = time.monotonic()
    codes = run_parallel(jobs_list, jobs, STA_TIMEOUT)
    say(f"power analysis took {time.monotonic() - started:.0f} s")

    results = {}
    for name, _, _ in RUNS:
        log = folder / f"{name}.log"
        text = log.read_text(errors="replace")
        if codes[name] != 0 or "power.tcl: done" not in text:
            raise CannotRun(f"power analysis of {name} failed, see {log}")

        # Macros: exactly the instances of the netlists and OpenSTA's macro group
        found = re.search(r"^power\.tcl: macros (\d+)$", text, re.M)
        if not found or int(found.group(1)) != expected:
            raise CannotRun(f"macro count in {log} is not the {expected} of the netlists")
        groups = parse_total(folder / f"{name}.total.rpt")
        macro_power = parse_instances(folder / f"{name}.macros.rpt", expected)
        macro_group = groups.get("Macro", [0.0] * 4)[3]
        if abs(macro_group - macro_power) > 1e-3 * max(macro_group, macro_power, 1e-6):
            raise CannotRun(f"macro instances give {macro_power * 1e3:.3f} mW, the macro group "
                            f"{macro_group * 1e3:.3f} mW, see {folder / name}.total.rpt")

        # Activity and parasitics
        coverage, pins = parse_annotation(folder / f"{name}.annotation.rpt")
        bare, partial = parse_parasitics(folder / f"{name}.parasitics.rpt")
        found = re.search(r"^power\.tcl: loaded drivers without parasitics (\d+)$", text, re.M)
        if not found:
            raise CannotRun(f"count of loaded drivers without parasitics missing in {log}")
        loaded = int(found.group(1))
        if final and loaded:
            raise CannotRun(f"{loaded} drivers with a load have no parasitics, see {log}")

        results[name] = {
            "total_mw": groups["Total"][3] * 1e3,
            "macro_mw": macro_power * 1e3,
            "cells_mw": (groups["Total"][3] - macro_power) * 1e3,
            "coverage": coverage,
            "pins": pins,
            "bare_drivers": bare,
            "loaded_bare_drivers": loaded,
            "partial_drivers": partial,
        }
    return results


# ======================================================================
# Main
# ======================================================================

# The inputs are copied first, so that a build that rewrites them while
# this runs cannot give the simulation and the analysis different netlists
def inputs(development, overrides, out):
    chosen = dict(DEVELOPMENT if development else FINAL)
    chosen.update({key: path for key, path in overrides.items() if path})
    for path in (KIT_MODELS, KIT_LIBERTY, HERE / "sim_main.cpp", HERE / "power.tcl"):
        if not path.exists():
            raise CannotRun(f"{path} missing")
    for tool in ("verilator", "sta"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} missing")
    for key, path in chosen.items():
        if path is not None and not (ROOT / path).exists():
            raise CannotRun(f"{path} missing")

    folder = out / "inputs"
    folder.mkdir(parents=True, exist_ok=True)
    netlists = {}
    with open(folder / "inputs.tsv", "w") as handle:
        handle.write("input\tpath\tsha256\n")
        for key, path in chosen.items():
            if path is None:
                netlists[key] = None
                handle.write(f"{key}\t\t\n")
                continue
            copy = folder / Path(path).name
            shutil.copyfile(ROOT / path, copy)
            digest = hashlib.sha256(copy.read_bytes()).hexdigest()
            handle.write(f"{key}\t{path}\t{digest}\n")
            say(f"{key}: {path} ({digest[:12]})")
            netlists[key] = copy
    return netlists


def netlist_digests(record):
    digests = {}
    for line in record.read_text().splitlines()[1:]:
        key, _, digest = line.split("\t")
        if key.endswith("_netlist"):
            digests[key] = digest
    return digests


# Activity is reused only with the netlists that it was simulated on. A
# folder without a record of them, such as a hand-made case, is taken
# for development runs alone.
def reuse_activity(folder, out, final):
    record = folder / "inputs.tsv"
    if record.exists():
        if netlist_digests(record) != netlist_digests(out / "inputs/inputs.tsv"):
            raise CannotRun(f"the activity in {folder} was simulated on other netlists, see {record}")
    elif final:
        raise CannotRun(f"no record of the netlists behind the activity in {folder}")
    else:
        say(f"no record of the netlists behind the activity in {folder}")

    table = folder / "windows.tsv"
    if not table.exists():
        raise CannotRun(f"{table} missing")
    windows = {}
    for line in table.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
            raise CannotRun(f"unparsed line in {table}: {line}")
        windows[fields[0]] = (int(fields[1]), int(fields[2]))

    files = {}
    for name, _, _ in RUNS:
        found = [path for path in (folder / f"{name}.vcd.gz", folder / f"{name}.vcd") if path.exists()]
        if not found or name not in windows:
            raise CannotRun(f"activity or window of {name} missing in {folder}")
        if windows[name][1] <= windows[name][0]:
            raise CannotRun(f"empty window of {name} in {table}")
        files[name] = found[0]
    return windows, files


def verdict(results, windows, out, final):
    full = results["workload"]["cells_mw"]
    if full <= 0:
        raise CannotRun(f"full-load standard-cell power is {full} mW")
    rows = []
    missed = False
    say(f"{'run':<10} {'window ns':>21} {'cells mW':>10} {'macros mW':>10} {'ratio':>7} {'limit':>6} "
        f"{'coverage':>9}  result")
    for name, _, limit in RUNS:
        result = results[name]
        start, end = windows[name]
        ratio = result["cells_mw"] / full
        if limit is None:
            status = "-"
        elif ratio <= limit:
            status = "PASS"
        else:
            status = "FAIL"
            missed = True
        rows.append((name, start, end, result, ratio, limit, status))
        say(f"{name:<10} {start / 1000:>10.3f}{end / 1000:>11.3f} {result['cells_mw']:>10.3f} "
            f"{result['macro_mw']:>10.3f} {ratio:>7.3f} {'-' if limit is None else f'{limit:.2f}':>6} "
            f"{result['coverage']:>8.1%}  {status}")

    result = results["workload"]
    say(f"drivers without parasitics: {result['bare_drivers']} ({result['loaded_bare_drivers']} with a load), "
        f"partly without: {result['partial_drivers']}")

    with open(out / "power_ratios.tsv", "w") as handle:
        handle.write("run\tstart_ns\tend_ns\tcells_mw\tmacros_mw\ttotal_mw\tratio\tlimit\tresult\t"
                     "annotated\tpins\tbare_drivers\tloaded_bare_drivers\tpartial_drivers\tinputs\n")
        for name, start, end, result, ratio, limit, status in rows:
            handle.write(f"{name}\t{start / 1000:.3f}\t{end / 1000:.3f}\t{result['cells_mw']:.4f}\t"
                         f"{result['macro_mw']:.4f}\t{result['total_mw']:.4f}\t{ratio:.4f}\t"
                         f"{'' if limit is None else limit}\t{status}\t{result['coverage']:.4f}\t"
                         f"{result['pins']}\t{result['bare_drivers']}\t{result['loaded_bare_drivers']}\t"
                         f"{result['partial_drivers']}\t"
                         f"{'final' if final else 'development'}\n")
    return missed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder, under build/")
    parser.add_argument("--development", action="store_true",
                        help="synthesized netlists without parasitics, never a sign-off figure")
    for key in FINAL:
        parser.add_argument(f"--{key.replace('_', '-')}", help="other input, with --development only")
    parser.add_argument("--activity", help="activity folder of an earlier run, reused")
    parser.add_argument("--jobs", type=int, default=3, choices=range(1, 5))
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    overrides = {key: getattr(args, key) for key in FINAL}
    if any(overrides.values()) and not args.development:
        parser.error("other inputs are taken with --development only")
    out = Path(args.out).resolve()
    final = not args.development
    design = json.loads((ROOT / "designs/csr_top.json").read_text())
    start = time.monotonic()

    try:
        out.mkdir(parents=True, exist_ok=True)
        netlists = inputs(args.development, overrides, out)
        if args.activity:
            windows, activity = reuse_activity(Path(args.activity).resolve(), out, final)
        else:
            sequential = write_cell_models(out / "cells.v")
            say(f"sequential models: {' '.join(sequential)}")
            windows = rtl_windows(design, out, args.jobs)
            for name, (window_start, window_end) in windows.items():
                say(f"{name}: window {window_start / 1000:.3f} to {window_end / 1000:.3f} ns "
                    f"({(window_end - window_start) / 1000:.0f} ns)")
            binary = build_gates(design, netlists, out, args.jobs)
            activity = simulate_gates(binary, windows, out, args.jobs, args.seed)
        results = power_runs(design, netlists, activity, out, args.jobs, final)
        missed = verdict(results, windows, out, final)
        for name, result in results.items():
            if result["coverage"] < MIN_COVERAGE:
                raise CannotRun(f"activity of {name} annotates {result['coverage']:.1%} of "
                                f"{result['pins']} pins, below {MIN_COVERAGE:.0%}")
    except CannotRun as error:
        say(f"cannot run: {error}")
        say("verdict: CANNOT RUN")
        return 2

    say(f"figures in {out / 'power_ratios.tsv'}, {time.monotonic() - start:.0f} s")
    if missed:
        say("verdict: FAIL" + ("" if final else " (NOT SIGN-OFF: development inputs)"))
        return 1
    if not final:
        say("verdict: NOT SIGN-OFF (development inputs)")
        return 3
    say("verdict: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
