#!/usr/bin/env python3
"""Sequential equivalence of a mutated RTL copy and the original, at the ports of a scope.

    mutant_proof.py --scope MODULE [--scope-file SV] --original DIR --mutant DIR --work DIR [--seconds N]
                    [--gate-scope MODULE --gate-scope-file SV]

DIR holds rtl/ with the files of design.json. The proof runs from reset on the miter
that scripts/mutant_miter.py prepares: Yosys reads both copies with read_slang, and ABC's
dprove proves the miter's assertion over every reachable state, or finds a trace to a
difference. The last line is PROVED, DIFFERENCE or UNDECIDED, and so is the exit status
(0, 1, 2); a tool that fails is an error (3).
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import time

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
    KIT / "sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib",
]


def run(command, log, timeout=None, cwd=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout,
                                  cwd=cwd).returncode
        except subprocess.TimeoutExpired:
            return None


def read_copy(name, root, scope, files, extra):
    lines = [f"read_liberty -lib {lib}" for lib in LIBERTY]
    lines.append(f"read_slang --top {scope} --ignore-assertions "
                 + " ".join([str(root / f) for f in files] + extra))
    lines += [
        f"hierarchy -top {scope}",
        "proc",
        "flatten",
        "memory -nomap",
        "memory_map",
        "opt_dff -nodffe -nosdff",
        "opt_clean",
        # x in the RTL is taken as 0, the same in both copies
        "setundef -zero",
        f"rename {scope} {name}",
        f"design -stash {name}",
    ]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("--original", required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--files", default="design.json")
    parser.add_argument("--scope-file", action="append", default=[],
                        help="a module of the proof's own that joins units as the block does")
    parser.add_argument("--gate-scope", help="another scope for the second copy, with the same ports")
    parser.add_argument("--gate-scope-file", action="append", default=[])
    args = parser.parse_args()

    files = json.load(open(args.files))["files"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # miter of the two copies, flattened
    script = read_copy("gold", pathlib.Path(args.original), args.scope, files, args.scope_file)
    script += read_copy("gate", pathlib.Path(args.mutant), args.gate_scope or args.scope, files,
                        args.gate_scope_file or args.scope_file)
    script += [
        "design -copy-from gold -as gold gold",
        "design -copy-from gate -as gate gate",
        "miter -equiv -flatten -make_assert gold gate miter",
        "hierarchy -top miter",
    ]
    script += [f"read_liberty -lib {lib}" for lib in LIBERTY]
    script += [
        "write_json " + str(work / "miter.json"),
    ]
    (work / "miter.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", str(work / "miter.log"), str(work / "miter.ys")], work / "miter.out") != 0:
        print(f"ERROR the miter did not build, see {work / 'miter.log'}")
        sys.exit(3)

    prepared = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("mutant_miter.py")),
                               str(work / "miter.json"), str(work / "prepared.json")],
                              capture_output=True, text=True)
    if prepared.returncode != 0:
        print(f"ERROR {prepared.stdout}{prepared.stderr}")
        sys.exit(3)
    print(prepared.stdout.strip())

    # and-inverter graph with the resets taken at the clock edge
    script = [
        "read_json " + str(work / "prepared.json"),
        "hierarchy -top miter",
        "async2sync",
        "opt_clean",
        "techmap",
        "opt -fast",
        "dffunmap",
        "abc -g AND",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {work / 'miter.aim'} {work / 'miter.aig'}",
    ]
    (work / "aiger.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", str(work / "aiger.log"), str(work / "aiger.ys")], work / "aiger.out") != 0:
        print(f"ERROR the and-inverter graph was not written, see {work / 'aiger.log'}")
        sys.exit(3)

    # constraints folded into the property, then latch and signal correspondence by induction
    # (run in the work folder, where dprove leaves the reduced miter of an undecided proof)
    engine = "read_aiger miter.aig; print_stats; fold; strash; dprove -v"
    status = run(["yosys-abc", "-c", engine], work / "abc.log", timeout=args.seconds, cwd=work)
    log = (work / "abc.log").read_text()
    seconds = time.time() - start
    stats = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", log)
    size = f"{stats.group(1)} latches, {stats.group(2)} and gates" if stats else "size not read"
    if status == 0 and "Networks are equivalent" in log:
        # the step that closed the proof: induction emptied the miter, or an unbounded engine after it
        emptied = re.search(r"K-step \(K=\s*(\d+),[^)]*\):\s*Latches =\s*0\.", log)
        final = re.search(r"Property proved using (\w+)", log)
        left = re.findall(r"K-step \(K=\s*(\d+),[^)]*\):\s*Latches =\s*(\d+)", log)
        if emptied:
            how = f"signal correspondence by {emptied.group(1)}-step induction"
        elif final and left:
            how = f"signal correspondence down to {left[-1][1]} latches, then {final.group(1)}"
        else:
            print(f"UNDECIDED {args.scope}: abc dprove says equivalent, but its closing step was not read, {seconds:.0f} s")
            sys.exit(2)
        print(f"PROVED {args.scope}: abc dprove, {how}, unbounded, {size}, {seconds:.0f} s")
        sys.exit(0)
    found = re.search(r"asserted in frame (\d+)", log)
    if status == 0 and ("not equivalent" in log.lower() or found):
        cycle = f" in cycle {found.group(1)}" if found else ""
        print(f"DIFFERENCE {args.scope}: abc dprove finds the outputs apart{cycle}, {size}, {seconds:.0f} s")
        sys.exit(1)
    print(f"UNDECIDED {args.scope}: abc dprove ended without a result "
          f"({'time out' if status is None else 'status ' + str(status)}), {size}, {seconds:.0f} s")
    sys.exit(2)


if __name__ == "__main__":
    main()
