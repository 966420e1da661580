#!/usr/bin/env python3
"""Run each control bench on RTL with one deliberate fault and require that it fails."""
import os
import subprocess
import sys

SRAM = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CELLS = ["tb/models/sg13g2_slgcp_1.v", "rtl/ipp_sync.v", "rtl/ipp_clock_gate.v"]
BENCHES = {
    "axi_regs": {
        "sources": CELLS + ["rtl/ipp_axi_regs.v", "tests/control/axi_regs_tb.sv"],
        "defines": [],
    },
    "mbist": {
        "sources": CELLS + [
            os.path.join(SRAM, "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
            os.path.join(SRAM, "RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
            os.path.join(SRAM, "RM_IHPSG13_1P_256x16_c2_bm_bist.v"),
            "rtl/ipp_sram_512x64.v", "rtl/ipp_sram_256x16.v",
            "rtl/ipp_mbist.v", "tests/control/mbist_tb.sv",
        ],
        "defines": ["-DFUNCTIONAL"],
    },
}


def read_faults(path):
    faults = []
    current = {}
    for line in open(path):
        line = line.rstrip("\n")
        if not line.strip():
            if current:
                faults.append(current)
                current = {}
            continue
        if line.startswith("#"):
            continue
        key, _, value = line.partition(": ")
        current[key] = value
    if current:
        faults.append(current)
    return faults


def main():
    faults_file, build = sys.argv[1], sys.argv[2]
    missed = 0
    faults = read_faults(faults_file)
    for number, fault in enumerate(faults, 1):
        folder = os.path.join(build, "fault%02d" % number)
        os.makedirs(folder, exist_ok=True)
        text = open(fault["file"]).read()
        if text.count(fault["old"]) != 1:
            print("fault %d: text not found once in %s" % (number, fault["file"]))
            missed += 1
            continue
        broken = os.path.join(folder, os.path.basename(fault["file"]))
        with open(broken, "w") as out:
            out.write(text.replace(fault["old"], fault["new"]))
        bench = BENCHES[fault["bench"]]
        sources = [broken if s == fault["file"] else s for s in bench["sources"]]
        image = os.path.join(folder, "bench.vvp")
        build_run = subprocess.run(["iverilog", "-g2012"] + bench["defines"] + ["-o", image, "-s", fault["bench"] + "_tb"] + sources,
                                   capture_output=True, text=True)
        if build_run.returncode != 0:
            print("fault %d: bench does not build\n%s" % (number, build_run.stderr[:2000]))
            missed += 1
            continue
        run = subprocess.run(["vvp", "-n", image, "+aclk_delay=0.5", "+aclk_phase=1"],
                             capture_output=True, text=True)
        with open(os.path.join(folder, "run.log"), "w") as log:
            log.write(run.stdout)
        lines = run.stdout.strip().splitlines()
        passed = any(l.endswith(" passed, 0 failed") for l in lines) and "ERROR" not in run.stdout
        if passed:
            missed += 1
        first = next((l for l in lines if "ERROR" in l or " FAIL " in l), "")
        print("fault %d (%s, %s): %s %s" % (number, fault["bench"], fault["new"].strip()[:50],
                                            "MISSED" if passed else "caught", first[:90]))
    print("faults: %d caught, %d missed" % (len(faults) - missed, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
