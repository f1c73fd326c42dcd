#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bench_faults.py : planted RTL faults that the bench checks must catch
# -----------------------------------------------------------------------------
# Usage: python3 scripts/bench_faults.py [--out DIR] [-j JOBS]
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PERIOD = "+period_ns=0.8316"
RUN_SECONDS = 120


@dataclass
class Fault:
    name: str
    path: str
    line: str
    faulty: str
    run: str
    says: tuple


# Each fault changes one line of a copy of the RTL. The copy holds every fault
# behind a run-time selection, so that one build serves all of them.
FAULTS = [
    Fault("fifo_margin", "rtl/track_tx.sv",
          "assign available   = link_running && (groups_seen != groups_read_q);",
          "assign available   = link_running && (3'(groups_seen - groups_read_q) > 3'd2);",
          "+test=workload +verilator+error+limit+10",
          ("track FIFO holds 3 crossings", "overwritten before the link side read it")),
    Fault("replay_in_readback", "rtl/replay.sv",
          "assign fetch     = core_running && (fetch_q != write_pointer[s]) && !rb_read_q[s] && (occupancy < 2'd2);",
          "assign fetch     = core_running && (fetch_q != write_pointer[s]) && (occupancy < 2'd2);",
          "+test=workload",
          ("replay read in a readback cycle",)),
    Fault("readback_unserved", "rtl/replay.sv",
          "assign read_enable[s]                                  = fetch || rb_read_q[s];",
          "assign read_enable[s]                                  = fetch;",
          "+test=workload",
          ("port does not serve the readback read",)),
    Fault("readback_held", "rtl/replay.sv",
          "rb_read_q[s] <= found;",
          "rb_read_q[s] <= found || rb_read_q[s];",
          "+test=workload",
          ("held by the readback for 4 cycles",)),
    Fault("valid_in_link_reset", "rtl/track_tx.sv",
          "trk_valid <= 1'b0;",
          "trk_valid <= trk_valid;",
          "+test=reset_link",
          ("trk_valid during link reset",)),
    Fault("valid_in_core_reset", "rtl/track_tx.sv",
          "assign available   = link_running && (groups_seen != groups_read_q);",
          "assign available   = (groups_seen != groups_read_q);",
          "+test=reset_core",
          ("trk_valid during core reset",)),
    Fault("output_never_quiet", "rtl/track_tx.sv",
          "sending_q     <= !head_last;",
          "sending_q     <= 1'b1;",
          "+test=workload",
          ("watchdog after",)),
    Fault("status_kept_pending", "rtl/track_tx.sv",
          "status_pending_q <= (status_pending_q || status_request) && !send_status;",
          "status_pending_q <= (status_pending_q && !send_status) || status_request;",
          "+test=protocol",
          ("is 8028000000000000; expected",)),
    Fault("bank_reused_early", "rtl/replay.sv",
          "bank_busy_q[b] <= 1'b1;",
          "bank_busy_q[b] <= 1'b0;",
          "+test=review +link_step_ps=50",
          ("; expected 409edfe220f1f000",)),
    Fault("running_at_link_restart", "rtl/replay.sv",
          "assign core_running = running_q && !core_clear;",
          "assign core_running = running_q || !core_clear;",
          "+test=reset_link",
          ("; expected 50014c5921672000",)),
]

SELECT = """\
// Planted-fault selection, written by scripts/bench_faults.py
package bench_fault_pkg;
  int selected = 0;
endpackage

module bench_fault_select;
  initial begin
    int number;
    if ($value$plusargs("fault=%d", number)) begin
      bench_fault_pkg::selected = number;
    end
  end
endmodule

bind emtf_top bench_fault_select u_bench_fault_select ();
"""


class ScriptError(Exception):
    pass


# -----------------------------------------------------------------------------
# Faulty copy of the RTL
# -----------------------------------------------------------------------------
def planted(text, faults):
    """The line with each fault behind its selection; faults share one line."""
    indent = text[:len(text) - len(text.lstrip())]
    original = text.strip()
    if original.startswith("assign "):
        target, value = original[len("assign "):].rstrip(";").split("=", 1)
        chosen = value.strip()
        for number, fault in reversed(faults):
            faulty = fault.faulty.strip()[len("assign "):].rstrip(";").split("=", 1)[1].strip()
            chosen = f"(bench_fault_pkg::selected == {number}) ? ({faulty}) : ({chosen})"
        return f"{indent}assign {target.rstrip()} = {chosen};"
    branches = [f"if (bench_fault_pkg::selected == {number}) {fault.faulty.strip()}"
                for number, fault in faults]
    return f"{indent}{' else '.join(branches)} else {original}"


def write_copy(out):
    rtl = out / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    by_line = {}
    for number, fault in enumerate(FAULTS, start=1):
        by_line.setdefault((fault.path, fault.line), []).append((number, fault))
    for (path, line), faults in by_line.items():
        copy = out / path
        lines = copy.read_text().split("\n")
        found = [i for i, text in enumerate(lines) if text.strip() == line]
        if len(found) != 1:
            raise ScriptError(f"{path}: planted line found {len(found)} times, not once: {line}")
        lines[found[0]] = planted(lines[found[0]], faults)
        copy.write_text("\n".join(lines))
        for number, fault in faults:
            print(f"fault {number} {fault.name}: {path}:{found[0] + 1} '{line}' -> '{fault.faulty}'")
    (out / "bench_fault_select.sv").write_text(SELECT)


# -----------------------------------------------------------------------------
# Build and runs
# -----------------------------------------------------------------------------
def bench_runs():
    design = json.loads((ROOT / "designs" / "emtf_top.json").read_text())
    runs = list(design["bench"]["plusargs"])
    config = tomllib.loads((ROOT / "signoff" / "emtf_top.toml").read_text())
    for extra in config.get("extra_bench", []):
        if extra["top"] == design["bench"]["top"]:
            runs += extra["plusargs"]
    return design, runs


def build(out, design, jobs):
    sources = [str(out / "bench_fault_select.sv")]
    sources += [str(out / f) if f.startswith("rtl/") else str(ROOT / f) for f in design["files"]]
    sources += [str(ROOT / f) for f in design["bench"]["files"] if not f.startswith("tb/")]
    sources += [str(ROOT / "tb" / "unit" / "icg_cell.sv")]
    sources += sorted(str(p) for p in (ROOT / "tb" / "checks").glob("*.sv"))
    sources += [str(ROOT / "tb" / "emtf_top_tb.sv")]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", design["bench"]["top"], "-j", str(jobs),
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1", "--output-split", "20000",
               "-Mdir", str(out / "obj"), "-o", "bench", *sources]
    (out / "build.cmd").write_text(" ".join(command) + "\n")
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not (out / "obj" / "bench").exists():
        raise ScriptError(f"bench build failed, see {out / 'build.log'}")


def simulate(out, label, plusargs):
    command = [str(out / "obj" / "bench"), *plusargs.split(), PERIOD]
    log = out / "runs" / f"{label}.log"
    start = time.time()
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                cwd=ROOT, timeout=RUN_SECONDS)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as timeout:
        text, code = (timeout.stdout or b"").decode(errors="replace") + "\ntime-out\n", None
    log.write_text(" ".join(command) + "\n" + text)
    # Verilator's own report follows the bench's last line.
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = (code == 0 and bool(lines) and lines[-1].strip() == "BENCH PASS"
              and "BENCH FAIL" not in text and "%Error" not in text)
    return passed, text, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/bench_faults")
    parser.add_argument("-j", "--jobs", type=int, default=2)
    parser.add_argument("--runs-only", action="store_true", help="reuse the build in --out")
    args = parser.parse_args()
    out = Path(args.out).resolve()
    (out / "runs").mkdir(parents=True, exist_ok=True)
    for old in (out / "runs").glob("*.log"):
        old.unlink()
    start = time.time()

    design, runs = bench_runs()
    if not args.runs_only:
        write_copy(out)
        build(out, design, args.jobs)
        print(f"build: {time.time() - start:.0f} s, {out / 'obj' / 'bench'}")
    elif not (out / "obj" / "bench").exists():
        raise ScriptError(f"no build in {out}")

    jobs = []
    for plusargs in runs:
        label = "clean." + re.sub(r"[^A-Za-z0-9_.=-]+", ",", plusargs.strip("+")).replace("+", "")
        jobs.append((label, plusargs, None))
    for number, fault in enumerate(FAULTS, start=1):
        jobs.append((f"fault.{fault.name}", f"{fault.run} +fault={number}", fault))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: (job, simulate(out, job[0], job[1])), jobs))

    failures = 0
    print()
    print(f"{'run':44s} {'result':8s} {'s':>6s}  detail")
    for (label, plusargs, fault), (passed, text, seconds, log) in results:
        if fault is None:
            ok = passed
            detail = "BENCH PASS" if passed else f"fails on the clean copy, see {log}"
        else:
            missing = [says for says in fault.says if says not in text]
            ok = not passed and not missing
            if passed:
                detail = f"not caught: the run passes, see {log}"
            elif missing:
                detail = f"failed without '{missing[0]}', see {log}"
            else:
                detail = "caught: " + "; ".join(fault.says)
        failures += not ok
        print(f"{label:44s} {'ok' if ok else 'FAIL':8s} {seconds:6.1f}  {detail}")
    print()
    print(f"bench faults: {len(FAULTS)} planted, {len(runs)} clean runs, {failures} failed, "
          f"{time.time() - start:.0f} s in all")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScriptError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
