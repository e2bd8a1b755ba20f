import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in
               ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
                "RM_IHPSG13_1P_512x64_c2_bm_bist"]]
CLOCK_GATE_MODEL = "checks/sg13g2_slgcp_1.sv"
WRAPPER = "checks/lockstep_mbr.sv"
TOP = "mbr"
THREADS = 4
MISMATCH = "LOCKSTEP MISMATCH"
SCRIPT = os.path.abspath(__file__)

# A slot tag gate of the fetch scheduler. Its registers hold the low bits of recon_mb_addr, so with the gate
# held shut every record that passes through slot 0 leaves with a stale address.
BREAK_GATE = "mbr_tb.dut.u_b0.u_fetch.g_tag[0].g_gate[0].u_gate"

# B0's clock gate wrapper takes a fault that a plusarg switches on in one instance, named by its path. Off,
# the enable passes unchanged, so one build serves the comparison and the fault run.
FAULT_HOOK = """  // LOCKSTEP FAULT
  logic  held_shut = 1'b0;
  string fault_target;

  initial begin
    if ($value$plusargs("lockstep_break=%s", fault_target) && fault_target == $sformatf("%m")) begin
      held_shut = 1'b1;
      $display("LOCKSTEP BREAK %m: enable held low");
    end
  end

"""

# The model is compiled at -O2, which runs about 1.6 times as fast as Verilator's -Os. The bench's tasks are
# inlined into one coroutine of about 260,000 lines of C++ that gcc needs over 15 minutes to optimize, so that
# file alone is compiled at -O0, without the precompiled header built at -O2.
OBJECTS_MAKEFILE = """OPT_FAST = -O2
LARGE_SOURCES := $(shell find . -maxdepth 1 -name '*.cpp' -size +4M)
$(LARGE_SOURCES:.cpp=.o): OPT_FAST = -O0
$(LARGE_SOURCES:.cpp=.o): VK_PCH_I_FAST =
"""


class CheckError(Exception):
    pass


def need_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing file {path}")


# Runs a command in a process group of its own, so that a time-out also ends the compilers that make started.
def run_logged(command, log_path, limit, cwd=None):
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


# RENAMED COPIES
# Every module that a revision's own files declare takes the prefix, at its declaration, its end label and
# each instantiation. Kit cells and SRAM macros are declared elsewhere, so they keep their names.
def rename_copy(files, prefix, output):
    texts = {}
    for path in files:
        need_file(path)
        texts[path] = open(path).read()
    modules = sorted({name for text in texts.values() for name in re.findall(r"^\s*module\s+(\w+)", text, flags=re.M)})
    if TOP not in modules:
        raise CheckError(f"no module {TOP} among {', '.join(files)}")

    pattern = "|".join(re.escape(name) for name in modules)
    declaration = re.compile(rf"^(\s*module\s+)({pattern})\b", flags=re.M)
    label = re.compile(rf"(\bendmodule\s*:\s*)({pattern})\b")
    instance = re.compile(rf"^(\s*)({pattern})(?=\s*(?:#|[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\())", flags=re.M)

    def prefixed(match):
        return match.group(1) + prefix + match.group(2)

    os.makedirs(output, exist_ok=True)
    copies = {}
    instances = 0
    for path, text in texts.items():
        text = declaration.sub(prefixed, text)
        text = label.sub(prefixed, text)
        text, count = instance.subn(prefixed, text)
        instances += count
        copies[os.path.basename(path)] = os.path.join(output, os.path.basename(path))
        with open(copies[os.path.basename(path)], "w") as handle:
            handle.write(text)
    print(f"{prefix}: {len(files)} files, {len(modules)} modules, {instances} instantiations renamed")
    return copies


# Without the hook the comparison still runs, and a fault run then fails for want of the gate.
def add_fault_hook(clock_gate):
    text = open(clock_gate).read() if os.path.isfile(clock_gate) else ""
    text, count = re.subn(r"\.GATE\s*\(\s*enable\s*\)", ".GATE(enable & ~held_shut)", text)
    position = text.find("  sg13g2_slgcp_1")
    if count != 1 or position < 0:
        print(f"note: {clock_gate} has no single sg13g2_slgcp_1 with GATE on enable, so no gate can be broken")
        return
    with open(clock_gate, "w") as handle:
        handle.write(text[:position] + FAULT_HOOK + text[position:])


# PORTS
# The wrapper stands in for mbr under the bench, so its header must match both revisions' mbr exactly.
def ports_of(path, module):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    header = re.search(rf"\bmodule\s+{module}\b.*?\)\s*;", text, flags=re.S)
    if header is None:
        raise CheckError(f"no header of module {module} in {path}")
    return [(direction, re.sub(r"\s+", "", width), name) for direction, width, name in
            re.findall(r"\b(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]*\])?\s*(\w+)", header.group(0))]


def check_ports(tops):
    reference = ports_of(WRAPPER, TOP)
    for revision, path in tops.items():
        ports = ports_of(path, TOP)
        if ports != reference:
            extra = sorted(set(ports) - set(reference))
            missing = sorted(set(reference) - set(ports))
            raise CheckError(f"{revision} mbr ports differ from {WRAPPER}: extra {extra}, missing {missing}")
    print(f"ports: the {len(reference)} ports of mbr are equal in A1, B0 and the wrapper")


# BUILD
def build(build_dir, rtl_files, bench_files):
    for path in [LIBERTY, CLOCK_GATE_MODEL, WRAPPER, *SRAM_MODELS, *bench_files]:
        need_file(path)

    # Each flop model keeps one register for Q and Q_N.
    cells = os.path.join(build_dir, "cells.v")
    script = f"read_liberty -ignore_miss_func {LIBERTY}; opt_clean; opt_merge; opt_clean; write_verilog -noattr {cells}"
    if run_logged(["yosys", "-q", "-p", script], os.path.join(build_dir, "cells.log"), 300) != 0:
        raise CheckError(f"yosys could not model the cells, see {build_dir}/cells.log")

    objects_makefile = os.path.abspath(os.path.join(build_dir, "objects.mk"))
    with open(objects_makefile, "w") as handle:
        handle.write(OBJECTS_MAKEFILE)

    # Verilator's gate pass alone takes over two minutes on the bench, so it is left out.
    objects = os.path.join(build_dir, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "-fno-gate", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
               "-MAKEFLAGS", f"-f {objects_makefile}", "-Mdir", objects, "--top-module", "mbr_tb", "-o", "lockstep"]
    command += sorted({"-I" + os.path.dirname(path) for path in bench_files})
    command += [cells, CLOCK_GATE_MODEL, *SRAM_MODELS, *rtl_files, WRAPPER, *bench_files]

    log_path = os.path.join(build_dir, "build.log")
    started = time.time()
    status = run_logged(command, log_path, 900)
    if status is None:
        raise CheckError(f"the build ran past 900 s, see {log_path}")
    lines = open(log_path, errors="replace").read().splitlines()
    errors = [line for line in lines if line.startswith("%Error")]
    # A port left open or unknown would leave one copy judged on inputs that the bench never drove.
    errors += [line for line in lines if re.match(r"%Warning-(PINMISSING|PINNOTFOUND|MODDUP)", line)]
    binary = os.path.join(objects, "lockstep")
    if status != 0 or errors or not os.path.isfile(binary):
        raise CheckError(f"the lockstep bench did not build, see {log_path}: {errors[0] if errors else status}")
    print(f"build: {time.time() - started:.0f} s")
    return binary


def fingerprint(paths):
    digest = hashlib.sha256()
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout
    digest.update(version.encode())
    for path in paths:
        digest.update(path.encode())
        digest.update(open(path, "rb").read())
    return digest.hexdigest()


# RUNS
# A run passes when the bench's own last line is BENCH PASS and neither the bench nor the comparison
# raised an error.
def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in shlex.split(plusargs))


def simulate(binary, plusargs, extra, log_dir, limit):
    name = run_name(plusargs)
    log_path = os.path.join(log_dir, re.sub(r"[^\w=,.+-]", "_", name) + ".log")
    started = time.time()
    status = run_logged([os.path.abspath(binary), *shlex.split(plusargs), *extra], log_path, limit)
    seconds = time.time() - started
    lines = open(log_path, errors="replace").read().splitlines()
    mismatches = [line for line in lines if line.startswith(MISMATCH)]
    bench_lines = [line for line in lines if line.strip() and not line.startswith("- ")]
    last = bench_lines[-1] if bench_lines else ""

    if status is None:
        verdict = f"time-out at {limit} s"
    elif mismatches:
        verdict = "MISMATCH"
    elif status != 0:
        verdict = f"exit {status}"
    elif last != "BENCH PASS" or any("BENCH FAIL" in line or "%Error" in line for line in lines):
        verdict = "bench failed"
    else:
        verdict = "PASS"
    return {"name": name, "verdict": verdict, "seconds": seconds, "mismatches": mismatches, "lines": lines,
            "log": log_path}


def main():
    parser = argparse.ArgumentParser(description="Lockstep simulation of A1 and B0 RTL on the bench's runs")
    parser.add_argument("--a1", default="design_a1.json", help="design file of A1, whose bench is used")
    parser.add_argument("--b0", default="design_b0.json", help="design file of B0, whose runs are used")
    parser.add_argument("--build", default="build/lockstep", help="build folder of the check")
    parser.add_argument("--break", dest="break_gate", nargs="?", const=BREAK_GATE, default=None, metavar="PATH",
                        help="hold the enable of one clock gate of B0 low and expect a mismatch")
    arguments = parser.parse_args()
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    started = time.time()

    try:
        for tool in ("verilator", "yosys"):
            if shutil.which(tool) is None:
                raise CheckError(f"missing tool {tool}")
        need_file(arguments.a1)
        need_file(arguments.b0)
        a1_design = json.load(open(arguments.a1))
        b0_design = json.load(open(arguments.b0))
        bench = b0_design["bench"]
        period_ns = b0_design["clocks"][0]["period_ns"]
        for folder in bench.get("data", []):
            if not os.path.isdir(folder):
                raise CheckError(f"missing bench data folder {folder}")
        bench_files = a1_design["bench"]["files"]
        for path in [*a1_design["files"], *b0_design["files"], *bench_files]:
            need_file(path)
        check_ports({"A1": next(path for path in a1_design["files"] if path.endswith("/mbr.sv")),
                     "B0": next(path for path in b0_design["files"] if path.endswith("/mbr.sv"))})

        # The build is kept while its sources are unchanged, so the fault run can follow the comparison.
        build_dir = arguments.build
        bench_folders = sorted({os.path.dirname(path) for path in bench_files})
        sources = [*a1_design["files"], *b0_design["files"], WRAPPER, CLOCK_GATE_MODEL, LIBERTY, *SRAM_MODELS,
                   SCRIPT] + sorted(os.path.join(folder, name) for folder in bench_folders
                                      for name in os.listdir(folder))
        stamp = os.path.join(build_dir, "sources.sha256")
        binary = os.path.join(build_dir, "obj", "lockstep")
        digest = fingerprint(sources)
        if os.path.isfile(binary) and os.path.isfile(stamp) and open(stamp).read() == digest:
            print(f"build: {build_dir} is up to date")
        else:
            shutil.rmtree(build_dir, ignore_errors=True)
            os.makedirs(build_dir)
            a1_files = rename_copy(a1_design["files"], "a1_", os.path.join(build_dir, "a1"))
            b0_files = rename_copy(b0_design["files"], "b0_", os.path.join(build_dir, "b0"))
            add_fault_hook(os.path.join(build_dir, "b0", "clock_gate.sv"))
            binary = build(build_dir, [*a1_files.values(), *b0_files.values()], bench_files)
            with open(stamp, "w") as handle:
                handle.write(digest)
    except (CheckError, KeyError, StopIteration, json.JSONDecodeError) as error:
        print(f"LOCKSTEP FAIL: {error}")
        return 1

    # Every run simulates both revisions, with the gate pass left out, so it may take three times the budget
    # that the bench has for all of its runs on one design.
    limit = 3 * bench["seconds"]
    log_dir = os.path.join(build_dir, "break" if arguments.break_gate else "runs")
    shutil.rmtree(log_dir, ignore_errors=True)
    os.makedirs(log_dir)
    extra = [f"+period_ns={period_ns}"]
    if arguments.break_gate:
        extra.append(f"+lockstep_break={arguments.break_gate}")
    with concurrent.futures.ThreadPoolExecutor(max_workers=THREADS) as pool:
        results = list(pool.map(lambda plusargs: simulate(binary, plusargs, extra, log_dir, limit),
                                bench["plusargs"]))

    width = max(len(result["name"]) for result in results)
    for result in results:
        print(f"{result['name']:<{width}}  {result['verdict']:<14} {result['seconds']:6.1f} s")
        for line in result["mismatches"][:4]:
            print(f"    {line}")
    passed = sum(result["verdict"] == "PASS" for result in results)
    caught = [result for result in results if result["mismatches"]]
    print(f"{passed} of {len(results)} runs passed, {len(caught)} with a mismatch, {time.time() - started:.0f} s")

    if arguments.break_gate:
        placed = all(any(line.startswith(f"LOCKSTEP BREAK {arguments.break_gate}:") for line in result["lines"])
                     for result in results)
        if not placed:
            print(f"LOCKSTEP FAIL: B0 has no clock gate {arguments.break_gate}")
            return 1
        if not caught:
            print(f"LOCKSTEP FAIL: the enable of {arguments.break_gate} held low went unseen")
            return 1
        print(f"LOCKSTEP BREAK CAUGHT: the enable of {arguments.break_gate} held low shows in {len(caught)} runs")
        return 0
    if passed != len(results):
        print("LOCKSTEP FAIL")
        return 1
    print("LOCKSTEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
