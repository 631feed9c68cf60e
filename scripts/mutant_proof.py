#!/usr/bin/env python3
"""Sequential equivalence of a mutated RTL copy and the original, at the ports of a scope.

    mutant_proof.py --scope MODULE [--scope-file SV] --original DIR --mutant DIR --work DIR [--seconds N]
                    [--gate-scope MODULE --gate-scope-file SV]
                    [--check-module MODULE --check-file SV] [--property] [--trace PORT,...]

DIR holds rtl/ with the files of design.json. The proof runs from reset on the miter
that scripts/mutant_miter.py prepares: Yosys reads both copies with read_slang, and ABC's
dprove proves the miter's assertion over every reachable state, or finds a trace to a
difference. The last line is PROVED, DIFFERENCE or UNDECIDED, and so is the exit status
(0, 1, 2); a tool that fails is an error (3).

A check module is read in a compilation of its own with its assertions, since the RTL's
own are left out. In a miter its assertions become assumptions on the inputs. With
--property there is no miter: the assertions of the check modules are proved on the copy
in --mutant, or in --original without it, and the last line is PROVED, FALSE or UNDECIDED.
--trace writes the named inputs of each cycle of a trace to trace.txt in the work folder.

An invariant module states assertions over named nets of the scope, or of both copies of a
miter (gold__ and gate__ ports), and is proved with it; with --property the checks are then
its assumptions. A lemma module holds assertions proved on the original alone, which the
miter assumes for the original's copy. --equal-registers asserts every register of the two
copies equal but for the nets listed. --engine induction runs a bounded run from reset and
then k-step induction (--depth) with an SMT solver; --engine bmc is a bounded search only,
whose clean run is UNDECIDED.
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


def read_copy(name, root, scope, files, extra, checks, role):
    lines = [f"read_liberty -lib {lib}" for lib in LIBERTY]
    if checks.modules:
        lines.append("read_slang " + " ".join(f"--top {module}" for module in checks.modules)
                     + " " + " ".join(checks.files))
    lines.append(f"read_slang --top {scope} --ignore-assertions "
                 + " ".join(f"--blackboxed-module {module}" for module in checks.modules) + " "
                 + " ".join([str(root / f) for f in files] + extra + checks.files))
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
    ]
    if checks.modules:
        lines.append("chformal -lower")
        if role == "assume":
            lines.append("chformal -assert -assert2assume")
        lines.append(f"select -assert-min 1 t:${role}")
    lines += [
        f"rename {scope} {name}",
        f"design -stash {name}",
    ]
    return lines


def write_trace(work, cycle, ports):
    """Inputs of a trace to the failing cycle, one line a cycle, from ABC's bounded search."""
    engine = f"read_aiger miter.aig; fold; strash; bmc3 -F {cycle + 1}; write_cex -a trace.aiw"
    if run(["yosys-abc", "-c", engine], work / "trace.log", cwd=work) != 0 or not (work / "trace.aiw").exists():
        return None
    names = {}
    for line in (work / "miter.aim").read_text().splitlines():
        field = line.split()
        if field[0] == "input":
            names[int(field[1])] = (field[3], int(field[2]))
    frames = [line.strip() for line in (work / "trace.aiw").read_text().splitlines()
              if line.strip() not in ("", "0", "1", "b0", "c0", "j0") and not line.startswith("#")][1:]
    lines = []
    for number, frame in enumerate(frames):
        values = {}
        for index, value in enumerate(frame):
            if index in names:
                port, bit = names[index]
                values.setdefault(port, {})[bit] = value
        shown = []
        for port in ports:
            bits = values.get(port) or values.get("in_" + port) or {}
            shown.append(f"{port}={''.join(bits[bit] for bit in sorted(bits, reverse=True)) or '?'}")
        lines.append(f"{number:3d} " + " ".join(shown))
    (work / "trace.txt").write_text("\n".join(lines) + "\n")
    found = re.search(r"asserted in frame (\d+)", (work / "trace.log").read_text())
    return f"{work / 'trace.txt'}, the bounded search's shortest trace fails in cycle {found.group(1) if found else '?'}"


def failed_assertion(work, log):
    """Source line of the assertion that a solver run names."""
    found = re.search(r"Assert failed in \S+: (\S+)", log)
    if not found:
        return "an assertion that was not read"
    name = found.group(1)
    for kind in ("invariant", "lemmas"):
        if name.startswith(kind + ".") or (kind == "lemmas" and name.startswith("lemma.")):
            cells = json.load(open(work / f"{kind}.json"))["modules"]["invariant"]["cells"]
            cell = cells.get(name.split(".", 1)[1])
            if cell:
                return f"invariant assertion {cell['attributes'].get('src', name)}"
    if "equal_registers" in name:
        return "the register compare"
    return "the compare of the outputs" if "trigger" in name or "$assert" in name else name


def induction(args, work, top, start):
    """k-induction with an SMT solver: a bounded run from reset, then the induction step."""
    script = [
        "read_json " + str(work / "prepared.json"),
        f"hierarchy -top {top}",
        "async2sync",
        "opt_clean",
        "dffunmap",
        "write_smt2 -wires " + str(work / "miter.smt2"),
    ]
    (work / "smt2.ys").write_text("\n".join(script) + "\n")
    if run(["yosys", "-q", "-l", str(work / "smt2.log"), str(work / "smt2.ys")], work / "smt2.out") != 0:
        print(f"ERROR the SMT model was not written, see {work / 'smt2.log'}")
        sys.exit(3)
    depth = args.depth
    for step, options in (("base", []), ("step", ["-i"])):
        status = run(["yosys-smtbmc", "-s", "yices", *options, "-t", str(depth), "--dump-vcd",
                      str(work / f"{step}.vcd"), str(work / "miter.smt2")], work / f"{step}.log",
                     timeout=max(1, args.seconds - int(time.time() - start)))
        log = (work / f"{step}.log").read_text()
        seconds = time.time() - start
        if status is None or ("Status: PASSED" not in log and "Status: FAILED" not in log):
            print(f"UNDECIDED {args.scope}: the solver ended without a result in the {step} case "
                  f"({'time out' if status is None else 'status ' + str(status)}), {seconds:.0f} s")
            sys.exit(2)
        if "Status: FAILED" in log and step == "base":
            what = failed_assertion(work, log)
            steps = re.findall(r"Checking assertions in step (\d+)", log)
            verdict = "DIFFERENCE" if what == "the compare of the outputs" else "FALSE"
            print(f"{verdict} {args.scope}: {what} fails from reset in cycle {steps[-1] if steps else '?'}, "
                  f"{depth}-step run, {seconds:.0f} s")
            sys.exit(1)
        if "Status: FAILED" in log:
            print(f"UNDECIDED {args.scope}: {depth}-step induction fails on {failed_assertion(work, log)}, "
                  f"see {work / 'step.vcd'}, {seconds:.0f} s")
            sys.exit(2)
    print(f"PROVED {args.scope}: {depth}-step induction (SMT, yices), every assertion, {seconds:.0f} s")
    sys.exit(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--scope", required=True)
    parser.add_argument("--original", required=True)
    parser.add_argument("--mutant")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    parser.add_argument("--files", default="design.json")
    parser.add_argument("--scope-file", action="append", default=[],
                        help="a module of the proof's own that joins units as the block does")
    parser.add_argument("--gate-scope", help="another scope for the second copy, with the same ports")
    parser.add_argument("--gate-scope-file", action="append", default=[])
    parser.add_argument("--check-module", action="append", default=[])
    parser.add_argument("--check-file", action="append", default=[])
    parser.add_argument("--property", action="store_true", help="prove the check modules' assertions")
    parser.add_argument("--trace", help="inputs to list for each cycle of a trace")
    parser.add_argument("--equal-registers", metavar="NETS",
                        help="assert the copies' registers equal, but for these nets (comma list)")
    parser.add_argument("--invariant-module", help="assertions across the two copies, proved with the miter")
    parser.add_argument("--invariant-file")
    parser.add_argument("--lemma-module", help="assertions proved on the original alone, assumed for its copy")
    parser.add_argument("--lemma-file")
    parser.add_argument("--engine", choices=("dprove", "pdr", "induction", "bmc"), default="dprove")
    parser.add_argument("--depth", type=int, default=1, help="steps of the induction engine")
    args = parser.parse_args()
    checks = argparse.Namespace(modules=args.check_module, files=args.check_file)
    if not args.property and not args.mutant:
        parser.error("a miter needs --mutant")

    files = json.load(open(args.files))["files"]
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    if args.property:
        # the checked copy alone
        top = "checked"
        # with an invariant module, the checks are the assumptions and the invariant is proved
        script = read_copy(top, pathlib.Path(args.mutant or args.original), args.scope, files, args.scope_file,
                           checks, "assume" if args.invariant_module else "assert")
        script += [f"design -copy-from {top} -as {top} {top}", f"hierarchy -top {top}"]
    else:
        # miter of the two copies, flattened
        top = "miter"
        script = read_copy("gold", pathlib.Path(args.original), args.scope, files, args.scope_file,
                           checks, "assume")
        script += read_copy("gate", pathlib.Path(args.mutant), args.gate_scope or args.scope, files,
                            args.gate_scope_file or args.scope_file, checks, "assume")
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

    strengthen = []
    if args.equal_registers is not None:
        strengthen += ["--equal-registers", args.equal_registers]
    for kind, module, file in (("invariant", args.invariant_module, args.invariant_file),
                               ("lemmas", args.lemma_module, args.lemma_file)):
        if not module:
            continue
        script = [
            f"read_slang --top {module} {file}",
            f"hierarchy -top {module}",
            "proc",
            "flatten",
            "chformal -lower",
            "setundef -zero",
            "opt_clean",
            f"rename {module} invariant",
            "write_json " + str(work / f"{kind}.json"),
        ]
        (work / f"{kind}.ys").write_text("\n".join(script) + "\n")
        if run(["yosys", "-q", "-l", str(work / f"{kind}.log"), str(work / f"{kind}.ys")],
               work / f"{kind}.out") != 0:
            print(f"ERROR the {kind} module did not build, see {work / (kind + '.log')}")
            sys.exit(3)
        strengthen += [f"--{kind}", str(work / f"{kind}.json")]

    prepared = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("mutant_miter.py")),
                               str(work / "miter.json"), str(work / "prepared.json"), "--top", top,
                               "--prefix", "" if args.property else "in_"] + strengthen,
                              capture_output=True, text=True)
    if prepared.returncode != 0:
        print(f"ERROR {prepared.stdout}{prepared.stderr}")
        sys.exit(3)
    print(prepared.stdout.strip())

    # and-inverter graph with the resets taken at the clock edge
    script = [
        "read_json " + str(work / "prepared.json"),
        f"hierarchy -top {top}",
    ]
    if args.property:
        # only the assertions are properties, not the scope's outputs
        script.append("delete -port o:*")
    script += [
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

    if args.engine == "induction":
        induction(args, work, top, start)

    # constraints folded into the property, then latch and signal correspondence by induction
    # (run in the work folder, where dprove leaves the reduced miter of an undecided proof)
    engine = "read_aiger miter.aig; print_stats; fold; strash; dprove -v"
    if args.engine == "bmc":
        # bounded search alone: a failure is a result, a clean run is never a proof
        engine = f"read_aiger miter.aig; print_stats; fold; strash; bmc3 -v -T {args.seconds}"
        status = run(["yosys-abc", "-c", engine], work / "abc.log", timeout=args.seconds + 60, cwd=work)
        log = (work / "abc.log").read_text()
        seconds = time.time() - start
        found = re.search(r"asserted in frame (\d+)", log)
        if found:
            print(f"{'FALSE' if args.property else 'DIFFERENCE'} {args.scope}: abc bmc3 finds "
                  f"{'a check false' if args.property else 'the outputs apart'} in cycle {found.group(1)}, {seconds:.0f} s")
            sys.exit(1)
        depth = re.findall(r"No output asserted in (\d+) frames", log) or re.findall(r"^\s*(\d+) \+ :", log, re.M)
        print(f"UNDECIDED {args.scope}: abc bmc3 finds no failure through cycle "
              f"{int(depth[-1]) - 1 if depth else '?'} (bounded search, not a proof), {seconds:.0f} s")
        sys.exit(2)
    if args.engine == "pdr":
        # property directed reachability on every output, with no signal correspondence first
        engine = f"read_aiger miter.aig; print_stats; fold; strash; pdr -v -T {args.seconds}"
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
        if args.trace and found:
            trace = write_trace(work, int(found.group(1)), args.trace.split(","))
            print(f"trace: {trace}" if trace else "trace: not written")
        if args.property:
            print(f"FALSE {args.scope}: abc dprove finds a check false{cycle}, {size}, {seconds:.0f} s")
        else:
            print(f"DIFFERENCE {args.scope}: abc dprove finds the outputs apart{cycle}, {size}, {seconds:.0f} s")
        sys.exit(1)
    print(f"UNDECIDED {args.scope}: abc dprove ended without a result "
          f"({'time out' if status is None else 'status ' + str(status)}), {size}, {seconds:.0f} s")
    sys.exit(2)


if __name__ == "__main__":
    main()
