import os
import re
import subprocess
import sys

INSERTION_LIMIT_NS = 3.0
SKEW_LIMIT_NS = 0.6
MACRO_LEAD_NS = (0.2, 0.4)

MODES = {"func": "constraints/mbr_func.sdc", "shift": "constraints/mbr_shift.sdc"}
KIT = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_1024x32_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}


PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


def libraries(corner):
    stdcell, macro_corner = CORNERS[corner]
    files = [os.path.join(PLATFORM, "lib", stdcell)]
    files += [os.path.join(KIT, "sg13g2_sram", "lib", f"{macro}_{macro_corner}.lib") for macro in MACROS]
    return files


def coupling_scale():
    with open("flow/flow.mk") as settings:
        found = re.search(r"^export COUPLING_SCALE = (\S+)", settings.read(), re.MULTILINE)
    if not found:
        raise SystemExit("FAIL COUPLING_SCALE not found in flow/flow.mk")
    return found.group(1)


def measure(database, mode, corner, work):
    environment = dict(os.environ)
    environment.update({
        "CHECK_LIBS": " ".join(libraries(corner)),
        "CHECK_DB": database,
        "CHECK_SDC": MODES[mode],
        "CHECK_MODE": mode,
        "CHECK_CORNER": corner,
        "CHECK_DIR": work,
        "PLATFORM_DIR": PLATFORM,
        "COUPLING_SCALE": coupling_scale(),
    })
    log = os.path.join(work, f"{mode}_{corner}.log")
    with open(log, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "checks/clock_tree.tcl"],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    figures = {}
    patterns = {
        "insertion": r"^insertion (\S+) ns at (\S+)",
        "skew": r"^skew (\S+) ns",
        "mean": r"^register mean (\S+) ns",
        "lead": r"^macros \S+ to \S+ ns, (\S+) to (\S+) ns before the register mean",
    }
    for name, pattern in patterns.items():
        found = re.search(pattern, text, re.MULTILINE)
        if found:
            figures[name] = found.groups()
    if result.returncode != 0 or "FAIL" in text or len(figures) != len(patterns):
        return None, log
    return figures, log


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_tree.py DATABASE")
    database = sys.argv[1]
    if not os.path.isfile(database):
        print(f"FAIL no database {database}")
        return 1
    work = os.path.join(os.path.dirname(os.path.abspath(database)), "checks", "clock_tree")
    os.makedirs(work, exist_ok=True)
    failures = 0
    print(f"{'mode':6} {'corner':6} {'insertion':>10} {'skew':>6} {'mean':>6} {'macro lead':>12}")
    for mode in MODES:
        for corner in CORNERS:
            figures, log = measure(database, mode, corner, work)
            if figures is None:
                print(f"FAIL {mode} {corner}: no complete measurement, see {log}")
                failures += 1
                continue
            insertion = float(figures["insertion"][0])
            skew = float(figures["skew"][0])
            mean = float(figures["mean"][0])
            least_lead, most_lead = (float(value) for value in figures["lead"])
            print(f"{mode:6} {corner:6} {insertion:10.3f} {skew:6.3f} {mean:6.3f} {least_lead:5.3f}-{most_lead:5.3f}")
            if insertion > INSERTION_LIMIT_NS:
                print(f"FAIL {mode} {corner}: insertion {insertion:.3f} ns over {INSERTION_LIMIT_NS} ns at {figures['insertion'][1]}")
                failures += 1
            if skew > SKEW_LIMIT_NS:
                print(f"FAIL {mode} {corner}: skew {skew:.3f} ns over {SKEW_LIMIT_NS} ns")
                failures += 1
            # The macros lead the registers by 0.2 to 0.4 ns at the slow corner, where the read paths are set.
            if corner == "slow" and not MACRO_LEAD_NS[0] <= least_lead <= most_lead <= MACRO_LEAD_NS[1]:
                print(f"FAIL {mode} {corner}: macros lead the register mean by {least_lead:.3f} to {most_lead:.3f} ns")
                failures += 1
    print("clock tree: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
