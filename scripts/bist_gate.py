#!/usr/bin/env python3
"""Memory BIST on the final netlists of the top and its eight slices, in one Verilator build."""

import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import scan_shift_sim as netlist_tools  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = "tb/herse_bist_gate_tb.sv"
MODELS = ["tb/herse_top_tb_pkg.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv",
          "tb/models/fakeram7_256x256.sv"]
SLICES = 8
SRAMS = 36
TOP_SRAMS = {"fakeram7_256x256": 4}
SLICE_SRAMS = {"fakeram_256x128": 3, "fakeram_256x64": 1}

# Each run: name, plusargs, and the pass bits that its planted fault must drop. The clean runs start from random
# flop and SRAM contents and from all ones. Slice 5's cell-state SRAM takes a stuck cell, the top's column 2 a
# coupling from row 100 into row 102 that only an ascending element finds, and then every SRAM takes a stuck cell
# at once, so that each pass bit is seen to fall through the gates of its own slice and of the result path.
RUNS = [
    ("clean", ["+verilator+seed+1", "+verilator+rand+reset+2"], set()),
    ("clean_ones", ["+verilator+seed+4", "+verilator+rand+reset+1"], set()),
    ("slice_fault", ["+verilator+seed+2", "+verilator+rand+reset+2", "+fault_sram=26", "+fault_row=41",
                     "+fault_bit=99", "+fault_value=1"], {26}),
    ("top_fault", ["+verilator+seed+3", "+verilator+rand+reset+2", "+fault_sram=2", "+fault_row=100",
                   "+fault_victim=102", "+fault_bit=200"], {2}),
    ("every_fault", ["+verilator+seed+5", "+verilator+rand+reset+2", "+fault_every", "+fault_row=41",
                     "+fault_bit=29", "+fault_value=0"], set(range(36))),
]


class CheckError(Exception):
    pass


def run_measured(command, log, timeout, cwd=None):
    """Run a command into its log; returns its exit code, seconds and peak resident size in MB.

    The peak counts the largest of the command and its children, and also this script's own image at the fork.
    """
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        # the build's own make takes its job count from the command, not from a calling make
        environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, env=environment)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                break
            if time.time() - started > timeout:
                process.kill()
                os.wait4(process.pid, 0)
                raise CheckError(f"{command[0]} ran past {timeout} s (log {log})")
            time.sleep(1)
    code = os.waitstatus_to_exitcode(status)
    return code, time.time() - started, usage.ru_maxrss / 1024


def count_masters(modules, name):
    counts = {}
    for master, _, _ in modules[name].insts:
        counts[master] = counts.get(master, 0) + 1
    return counts


def read_netlists(top_path, slice_path):
    for path in (top_path, slice_path):
        if not path.is_file():
            raise CheckError(f"no final netlist {path}")
    top = netlist_tools.parse_verilog(top_path)
    block = netlist_tools.parse_verilog(slice_path)
    if "herse_top" not in top or "herse_slice" not in block:
        raise CheckError("the netlists hold no herse_top or no herse_slice module")
    if "herse_slice" in top:
        raise CheckError(f"{top_path} holds its own herse_slice module")
    top_counts = count_masters(top, "herse_top")
    slice_counts = count_masters(block, "herse_slice")
    if top_counts.get("herse_slice", 0) != SLICES:
        raise CheckError(f"the top instantiates herse_slice {top_counts.get('herse_slice', 0)} times, not {SLICES}")
    for counts, wanted, where in ((top_counts, TOP_SRAMS, "top"), (slice_counts, SLICE_SRAMS, "slice")):
        found = {name: count for name, count in counts.items() if name.startswith("fakeram")}
        if found != wanted:
            raise CheckError(f"the {where} netlist holds SRAMs {found}, expected {wanted}")
    masters = (set(top_counts) | set(slice_counts)) - {"herse_slice"}
    return masters, sum(top_counts.values()) - SLICES, sum(slice_counts.values())


def parse_run(log):
    text = log.read_text(errors="replace")
    # Verilator closes the log with its own report lines, each starting with "- ".
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    found = re.search(r"^BIST pass bits 35\.\.0 ([01]{36}) all ([01])$", text, flags=re.M)
    cycles = re.search(r"^BIST result after (\d+) core cycles$", text, flags=re.M)
    allocated = re.search(r"^- Verilator: cpu [\d.]+ s on \d+ threads?; allocated (\d+) MB", text, flags=re.M)
    errors = [line for line in lines if line.startswith("BENCH ERROR")]
    verdict = lines[-1].strip() if lines else ""
    if "BENCH FAIL" in text or verdict != "BENCH PASS":
        verdict = "BENCH FAIL"
    return {"bits": found.group(1) if found else None, "all": found.group(2) if found else None,
            "cycles": int(cycles.group(1)) if cycles else None,
            "allocated": allocated.group(1) if allocated else "-", "errors": errors, "verdict": verdict}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="final netlist of herse_top")
    parser.add_argument("--slice", required=True, help="final netlist of herse_slice")
    parser.add_argument("--out", default=str(ROOT / "build/checks/bist_gate"))
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--only", action="append", help="run only these runs (by name)")
    parser.add_argument("--expect-clean", action="store_true",
                        help="judge every run against 36 passing SRAMs, so a fault run must fail")
    parser.add_argument("--reuse", action="store_true", help="run the bench already built in the out folder, without reading the netlists again")
    args = parser.parse_args()

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    lines = ["memory BIST on the final netlists", ""]
    failures = []
    seconds = {}
    try:
        top_path = pathlib.Path(args.top).resolve()
        slice_path = pathlib.Path(args.slice).resolve()
        for path in (top_path, slice_path):
            lines.append(f"netlist {path} ({path.stat().st_size} bytes, "
                         f"{time.strftime('%Y-%m-%d %H:%M UTC', time.gmtime(path.stat().st_mtime))})"
                         if path.is_file() else f"netlist {path} missing")
        binary = out / "obj" / "bench"
        if not args.reuse or not binary.is_file():
            started = time.time()
            masters, top_cells, slice_cells = read_netlists(top_path, slice_path)
            models = netlist_tools.model_pins([ROOT / model for model in MODELS])
            cells = netlist_tools.read_liberty(args.liberty, masters - set(models))
            missing = sorted(masters - set(models) - set(cells))
            if missing:
                raise CheckError("no Liberty cell or model for " + ", ".join(missing[:10]))
            (out / "cells.sv").write_text("// Generated by scripts/bist_gate.py from the kit's Liberty functions\n"
                                          + "\n".join(netlist_tools.cell_model(cells[name]) for name in sorted(cells)))
            seconds["read"] = time.time() - started
            lines.append(f"instances: top {top_cells} besides its slices, slice {slice_cells}, "
                         f"{len(cells)} kit cells modelled from Liberty")

            if not shutil.which("verilator"):
                raise CheckError("verilator is not on PATH")
            if (out / "obj").exists():
                shutil.rmtree(out / "obj")
            sources = ([str(out / "cells.sv")] + [str(ROOT / model) for model in MODELS]
                       + [str(slice_path), str(top_path), str(ROOT / BENCH)])
            # Verilation and the C++ build run one after the other, because a --build run starts the runtime
            # library's build while it still verilates, which would take a third thread.
            command = ["verilator", "--cc", "--exe", "--main", "--timing", "--verilate-jobs", str(args.threads),
                       "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                       "--x-assign", "unique", "--x-initial", "unique", "-O1", "-CFLAGS", "-O1",
                       "--output-split", "20000", "--top-module", "herse_bist_gate_tb", "--prefix", "Vbench",
                       "-Mdir", str(out / "obj"), "-o", "bench"] + sources
            code, elapsed, peak = run_measured(command, out / "verilate.log", args.timeout)
            seconds["verilate"] = elapsed
            lines.append(f"verilate: {elapsed:.0f} s, peak {peak:.0f} MB")
            if code != 0:
                tail = (out / "verilate.log").read_text(errors="replace").splitlines()[-15:]
                raise CheckError(f"verilator exited with {code} (log {out / 'verilate.log'}):\n  " + "\n  ".join(tail))
            command = ["make", "-C", str(out / "obj"), "-f", "Vbench.mk", "-j", str(args.threads)]
            code, elapsed, peak = run_measured(command, out / "compile.log", args.timeout)
            seconds["compile"] = elapsed
            lines.append(f"compile: {elapsed:.0f} s, peak {peak:.0f} MB")
            if code != 0 or not binary.is_file():
                tail = (out / "compile.log").read_text(errors="replace").splitlines()[-15:]
                raise CheckError(f"the C++ build exited with {code} (log {out / 'compile.log'}):\n  " + "\n  ".join(tail))
        else:
            lines.append(f"bench reused from {binary}")
        lines.append("")

        runs = [run for run in RUNS if not args.only or run[0] in args.only]
        if args.only and len(runs) != len(args.only):
            raise CheckError(f"unknown run among {args.only}; runs are {[run[0] for run in RUNS]}")
        for name, plusargs, faulty in runs:
            expected = "".join("0" if index in faulty and not args.expect_clean else "1"
                               for index in reversed(range(SRAMS)))
            extra = [f"+expect_pass={int(expected, 2):09x}"] if args.expect_clean else []
            log = out / f"{name}.log"
            # The bench opens no file, so it runs from the out folder.
            # The peak size of a run would count the script's own image at the fork, so the report gives the
            # allocation that the simulation prints.
            code, elapsed, _ = run_measured([str(binary)] + plusargs + extra, log, args.timeout, cwd=out)
            seconds[name] = elapsed
            result = parse_run(log)
            lines.append(f"run {name}: {' '.join(plusargs + extra)}")
            lines.append(f"  {elapsed:.0f} s, {result['allocated']} MB allocated, exit {code}, "
                         f"BIST {result['cycles'] if result['cycles'] is not None else '-'} core cycles")
            lines.append(f"  pass bits 35..0 {result['bits'] or 'not printed'} all {result['all'] or '-'}")
            lines.append(f"  expected        {expected}")
            dropped = [SRAMS - 1 - i for i, bit in enumerate(result["bits"] or "") if bit == "0"]
            lines.append(f"  dropped: {', '.join(str(i) for i in sorted(dropped)) or 'none'}")
            lines += [f"  {error}" for error in result["errors"]]
            lines.append(f"  {result['verdict']}")
            lines.append("")
            if code != 0:
                failures.append(f"{name}: the bench exited with {code} ({log})")
            if result["bits"] is None:
                failures.append(f"{name}: no pass bits in {log}")
            elif result["bits"] != expected:
                failures.append(f"{name}: pass bits {result['bits']}, expected {expected}")
            if result["verdict"] != "BENCH PASS":
                failures.append(f"{name}: {result['errors'][0] if result['errors'] else result['verdict']} ({log})")
    except (CheckError, OSError, subprocess.SubprocessError) as error:
        failures.append(str(error))

    if args.expect_clean:
        lines.append("every run judged against 36 passing SRAMs (--expect-clean)")
    lines.append("time: " + ", ".join(f"{key} {value:.0f} s" for key, value in seconds.items()))
    if failures:
        lines.append("failures:")
        lines += ["  " + failure for failure in failures]
    passed = not failures
    lines.append(f"result: {'PASS' if passed else 'FAIL'}")
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    report = pathlib.Path(args.out) / "report.txt"
    if passed:
        ran = f"{len(RUNS)} runs" if not args.only else f"{len(args.only)} of {len(RUNS)} runs ({', '.join(args.only)})"
        print(f"bist_gate: PASS {ran}, 36 SRAMs ({report})")
        return 0
    more = f" (and {len(failures) - 1} more)" if len(failures) > 1 else ""
    print(f"bist_gate: FAIL {failures[0]}{more} ({report})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
