import argparse
import json
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
SRAM_MODELS = [os.path.join(KIT, "sg13g2_sram", "verilog", name + ".v") for name in
               ["RM_IHPSG13_1P_core_behavioral_bm_bist", "RM_IHPSG13_1P_1024x32_c2_bm_bist",
                "RM_IHPSG13_1P_512x64_c2_bm_bist"]]
CLOCK_GATE_MODEL = os.path.abspath("checks/sg13g2_slgcp_1.sv")
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def run(command, log_path, timeout, **options):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout, **options)
    if result.returncode != 0:
        sys.exit(f"FAIL {os.path.basename(command[0])} stopped, see {log_path}")


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Power of an unrouted database on the bench's workload")
    parser.add_argument("database")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--workload", default="test=workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="routed power over this estimate, measured on A0")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)
    design = json.load(open(arguments.design))
    bench = design["bench"]
    plusargs = next(entry for entry in bench["plusargs"] if arguments.workload in entry.split()[0]).split()
    clock = design["clocks"][0]

    # NETLIST
    netlist = os.path.join(out, "netlist.v")
    with open(os.path.join(out, "netlist.tcl"), "w") as script:
        script.write(f"read_db {os.path.abspath(arguments.database)}\nwrite_verilog {netlist}\n")
    run(["openroad", "-no_init", "-no_splash", "-exit", os.path.join(out, "netlist.tcl")],
        os.path.join(out, "netlist.log"), 600)

    # CELL MODELS
    # Functions from the Liberty, and the clock gate, which it leaves out, from its own model.
    models = os.path.join(out, "cells.v")
    script = f"read_liberty -ignore_miss_func {os.environ['STDCELL_TYP_LIB']}; write_verilog -noattr {models}"
    run(["yosys", "-q", "-p", script], os.path.join(out, "cells.log"), 300)

    # WORKLOAD
    # The bench runs on the netlist without delays, as sign-off's workload does, and Verilator's toggle coverage counts
    # the rises and falls of every net of the netlist, the mapper's nets (_12345_) included. Verilator's SAIF and VCD
    # tracing stopped with an internal fault on this netlist.
    bench_files = [os.path.abspath(path) for path in bench["files"]]

    # The macros' access power depends on the state of their enables, so the share of clock edges at which each
    # enable is high is counted too. With every enable taken as high half the time, the banks drew 17 mW.
    enables = sorted(set(re.findall(r"\.A_[MWR]EN\((\\\S+ |\w+)\)", open(netlist).read())))
    top = os.path.join(out, "power_top.sv")
    with open(top, "w") as channel:
        channel.write(f"module power_top;\n  {bench['top']} bench ();\n  longint cycles = 0;\n")
        channel.write(f"  longint high [{len(enables)}];\n\n")
        channel.write(f"  always @(posedge bench.dut.{clock['port']}) begin\n    cycles <= cycles + 1;\n")
        for index, net in enumerate(enables):
            channel.write(f"    if (bench.dut.{net}) high[{index}] <= high[{index}] + 1;\n")
        channel.write("  end\n\n  final begin\n")
        for index, net in enumerate(enables):
            channel.write(f'    $display("DUTY %0d %0d {net.strip().lstrip(chr(92))}", high[{index}], cycles);\n')
        channel.write("  end\nendmodule\n")

    config = os.path.join(out, "coverage.vlt")
    with open(config, "w") as channel:
        channel.write("`verilator_config\n")
        for path in [models, CLOCK_GATE_MODEL, *SRAM_MODELS, *bench_files, top]:
            channel.write(f'coverage_off -file "{path}"\n')
    build = os.path.join(out, "obj")
    folders = bench.get("inc", []) + [os.path.dirname(path) for path in bench["files"]]
    includes = ["-I" + os.path.abspath(path) for path in folders]
    # The bench's main process becomes one function of 200,000 lines, which took over 20 minutes to compile at -O1,
    # so nothing is optimized. Verilator's localize pass stopped with an internal error at one of its forked tasks.
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--coverage-toggle", "--coverage-underscore",
         "-fno-localize", "-j", str(arguments.threads), "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0",
         "--output-split-cfuncs", "1000",
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-DFUNCTIONAL", "--x-assign", "unique", "--x-initial", "unique",
         "-Mdir", build, "--top-module", "power_top", *includes, config, models, CLOCK_GATE_MODEL, *SRAM_MODELS,
         netlist, *bench_files, top], os.path.join(out, "build.log"), 3600)
    counts = os.path.join(out, "coverage.dat")
    run([os.path.join(build, "Vpower_top"), "+verilator+seed+1", f"+verilator+coverage+file+{counts}", *plusargs,
         f"+period_ns={clock['period_ns']}"], os.path.join(out, "workload.log"), 1800)
    log = open(os.path.join(out, "workload.log")).read()
    finished = re.search(r"\$finish at ([\d.]+)(\w+)", log)
    if "BENCH PASS" not in log or finished is None:
        sys.exit(f"FAIL the workload did not pass on the netlist, see {out}/workload.log")
    length_ns = float(finished.group(1)) * {"ns": 1, "us": 1e3, "ms": 1e6}[finished.group(2)]

    # ACTIVITY
    # Each net's rises and falls over the run, as transitions per clock period, on every pin of the net. Duty is
    # counted only on the macros' enables, and is 0.5 elsewhere.
    toggles = {}
    for line in open(counts):
        found = re.match(r"C '(.*)' (\d+)$", line.rstrip("\n"))
        if not found:
            continue
        fields = dict((field[0], field[1:]) for field in found.group(1).split("\x01") if field)
        fields = {key: value.lstrip("\x02") for key, value in fields.items()}
        if fields.get("t") != "toggle" or fields.get("h") != "power_top.bench.dut":
            continue
        # Verilator writes the characters of escaped names as __0 and two hex digits.
        name = re.sub(r":[01]->[01]$", "", fields["o"])
        name = re.sub(r"__0([0-9a-f]{2})", lambda code: chr(int(code.group(1), 16)), name)
        toggles[name] = toggles.get(name, 0) + int(found.group(2))
    duty = {name: int(high) / max(int(total), 1)
            for high, total, name in re.findall(r"^DUTY (\d+) (\d+) (\S+)$", log, re.M)}
    if len(duty) != len(enables):
        sys.exit(f"FAIL {len(duty)} of {len(enables)} macro enables counted, see {out}/workload.log")
    cycles = length_ns / clock["period_ns"]
    with open(os.path.join(out, "activity.tcl"), "w") as script:
        script.write(f"set activity_clock [get_clocks {clock['port']}]\n")
        for name, count in sorted(toggles.items()):
            script.write(f"annotate_net {tcl_word(name)} {count / cycles:.6g} {duty.get(name, 0.5):.6g}\n")
    print(f"workload {length_ns:.0f} ns, {len(toggles)} nets counted")

    # POWER
    environment = dict(os.environ, POWER_DB=os.path.abspath(arguments.database), POWER_DIR=out,
                       POWER_ACTIVITY=os.path.join(out, "activity.tcl"))
    run(["openroad", "-no_init", "-no_splash", "-exit", "flow/power_estimate.tcl"], os.path.join(out, "power.log"),
        1800, env=environment)
    figures = {}
    for line in open(os.path.join(out, "power.txt")):
        fields = line.split()
        if fields and fields[0] in GROUPS and len(fields) >= 5:
            figures[fields[0]] = [float(value) * 1e3 for value in fields[1:5]]
    if "Total" not in figures:
        sys.exit(f"FAIL no power table in {out}/power.txt")
    print(f"{'group':14} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9}")
    for name, values in figures.items():
        print(f"{name:14} " + " ".join(f"{value:9.3f}" for value in values))
    print(open(os.path.join(out, "annotation.txt")).read().strip())
    total = figures["Total"][3]
    print(f"estimate {total:.3f} mW, routed {total * arguments.scale:.3f} mW at scale {arguments.scale}")


if __name__ == "__main__":
    main()
