#!/usr/bin/env python3
# ============================================================================
# compare_transfers.py : release 1.5 tap-loads and reads against a reference
# ============================================================================

import argparse
import bisect
import concurrent.futures
import difflib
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
MONITOR = ROOT / "fast" / "transfer_monitor.sv"
BENCH_TOP = "xpic_rls_tb"

ADDR_CTRL = 0x004
ADDR_INIT_SCALE = 0x010
ADDR_STATUS = 0x014
ADDR_DROP_FULL = 0x018
ADDR_DROP_WARMUP = 0x020
ADDR_HOLD = 0x024
ADDR_WEIGHT = 0x100
STATUS_BUSY = 0x2

# ============================================================================
# Comparison rules
# ============================================================================
# Tap-loads. A load is the beats from one tap_last, or core reset, to the
# next tap_last. The XPIC filter applies a set only at tap_last and clears
# its beat count with rst_core_n, so beats that a core reset cuts off, and
# beats still open when the run ends, are counted and not compared. A load
# whose beats equal those of the load before it leaves the filter's taps as
# they are (a send load of an unchanged set) and is taken as one with it.
# The sets that remain are compared beat for beat and in order. The cycle in
# which they arrive is free.
#
# Races. The interface specification leaves two outcomes to the cycle in
# which two events meet: which update takes a configuration set that
# arrives as an update starts (section 5.3), and whether a reset that meets
# a configuration transfer leaves the core with the set before it or the set
# in flight (section 6.1). A change of latency moves such a boundary, and
# from then on the phase between clk_core and clk_apb as well, so a sweep
# point of the bench can take the other allowed outcome. A group of
# differing sets is therefore accepted, and counted, where the sets agree
# again after it and either run shows a race at its ports from RACE_CYCLES
# before the last equal set to the group's first set (or to the next equal
# set, in a run with none in the group). A race is a reset asserted from the
# setup phase of a configuration write to RACE_CYCLES after the write
# completed, or a configuration write completed within RACE_CYCLES of a
# decision or of the first valid cycle of a load. Every other difference
# fails, a missing or added set included. RACE_CYCLES covers a transfer (the
# bench sweeps a reset over 28 cycles from the setup phase) and the start
# of an update (at most 16 cycles after its decision), with a margin for
# the change of latency.
#
# Reads. Writes are the bench's stimulus and are not compared. A completed
# read is compared on its address, apb_slverr and data, with three
# exceptions. STATUS is compared without BUSY, which is low for one cycle
# between back-to-back updates that a poll may or may not see. The three
# drop counters are compared on apb_slverr alone, because they count the
# bench's own decision copies, which it sends until a tap-load starts.
# Weight reads are left out: every weight reaches the ports whole in the
# tap-loads, a read during an update may return a weight from before or
# after it (section 5.4), and the bench reads weights from a process of its
# own, as many as fit while it waits for the loads. A read equal to the read
# before it is a repeated poll and is taken as one, because the number of
# polls that still see UPDATES minus one depends on the cycle in which the
# update ends. A differing, missing or added read of a core register is
# accepted, and counted, where a decision, a load start or a reset lies
# within RACE_CYCLES of it in that run, since its value then depends on the
# cycle of its capture. Every other read must be equal.
#
# scan_out is compared as a level: its value at the first clk_core edge and
# at each change, without the cycle. It must be low throughout.
RACE_CYCLES = 40


class Abort(Exception):
    pass


def abort(message):
    raise Abort(message)


# ============================================================================
# Setup
# ============================================================================
def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    parser.add_argument("--candidate-name", default="candidate")
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--run-seconds", type=int, default=900)
    return parser.parse_args()


def check_tools():
    for tool in ("verilator", "yosys", "make", "timeout"):
        if shutil.which(tool) is None:
            abort(f"FAIL  setup  {tool} not found")
    if not os.environ.get("PDK_ROOT"):
        abort("FAIL  setup  PDK_ROOT is not set")


def read_design(path):
    try:
        design = json.loads(path.read_text())
        period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
        runs = list(design["bench"]["plusargs"])
    except (OSError, ValueError, KeyError, StopIteration) as error:
        abort(f"FAIL  setup  no clk_core period or bench runs in {path}: {error}")
    if not runs:
        abort(f"FAIL  setup  no bench run listed in {path}")
    return float(period), runs


# The bench opens its vectors at a path relative to the folder it starts in
def cases_path(bench):
    match = re.search(r'localparam\s+string\s+CASES\s*=\s*"([^"]+)"', bench.read_text())
    if not match:
        abort(f"FAIL  setup  no CASES path in {bench}")
    return match.group(1)


def run_name(plusargs):
    return ",".join(word.lstrip("+").removeprefix("test=") for word in plusargs.split())


# ============================================================================
# Models
# ============================================================================
# Cells are modelled from the slow Liberty, as in the release 1.2 output
# comparison, because Verilator mishandles the kit's own flop models. The
# file is replaced only when its content changes, so that an unchanged
# netlist keeps its compiled model.
def cell_models(work):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    liberty = kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"
    sram = kit / "sg13g2_sram" / "verilog"
    models = work / "models"
    models.mkdir(parents=True, exist_ok=True)
    cells = models / "ihp_cells.v"
    fresh = models / "ihp_cells.v.new"
    result = subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {liberty}; "
                             f"write_verilog -noattr {fresh}"], capture_output=True, text=True)
    if result.returncode != 0 or not fresh.is_file():
        abort("FAIL  setup  yosys could not write the cell models")
    if cells.is_file() and cells.read_bytes() == fresh.read_bytes():
        fresh.unlink()
    else:
        fresh.replace(cells)
    files = [cells,
             sram / "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
             sram / "RM_IHPSG13_1P_512x64_c2_bm_bist.v",
             sram / "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
    for path in files:
        if not path.is_file():
            abort(f"FAIL  setup  {path} is missing")
    return files


# Each netlist is built with the bench and the bound monitor. Verilator
# skips a model whose inputs are unchanged, so the reference is built once
# for several candidates. The C++ is compiled without optimization, which
# takes a fifth of the time of -O1 for runs about 2.5 times slower.
def build(role, netlist, models, bench, work):
    folder = work / role / "model"
    logs = work / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-j", "1",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--Mdir", str(folder), "--top-module", BENCH_TOP, "-o", "sim"]
    command += [str(path) for path in models] + [str(netlist), str(bench), str(MONITOR)]
    with open(logs / f"{role}.verilate.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return f"FAIL  build  {role}, see {logs / (role + '.verilate.log')}"
    command = ["make", "-s", "-C", str(folder), "-f", f"V{BENCH_TOP}.mk",
               "OPT_FAST=-O0", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0", "sim"]
    with open(logs / f"{role}.compile.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return f"FAIL  build  {role}, see {logs / (role + '.compile.log')}"
    return ""


# ============================================================================
# Runs
# ============================================================================
# A reference run is kept while its model, its arguments and the vectors
# hash as before, so that several candidates share one set of reference
# runs.
def run_key(sim, arguments, cases):
    digest = hashlib.sha256(sim.read_bytes())
    digest.update(" ".join(arguments).encode())
    for path in sorted(cases.rglob("*")):
        if path.is_file():
            digest.update(path.name.encode())
            digest.update(path.read_bytes())
    return digest.hexdigest()


def finished(trace):
    if not trace.is_file():
        return False
    lines = trace.read_text().splitlines()
    return bool(lines) and lines[-1].startswith("END ")


def simulate(role, run, arguments, work, run_root, seconds, key):
    prefix = work / role / run
    key_file = Path(f"{prefix}.key")
    trace = Path(f"{prefix}.transfers")
    log = Path(f"{prefix}.log")
    if key and key_file.is_file() and key_file.read_text() == key and finished(trace):
        return
    for path in (key_file, trace, log):
        path.unlink(missing_ok=True)
    command = ["timeout", str(seconds), str(work / role / "model" / "sim"), "+verilator+seed+1"] + arguments + \
              [f"+transfers={prefix}"]
    with open(log, "w") as output:
        subprocess.run(command, cwd=run_root, stdout=output, stderr=subprocess.STDOUT)
    if key and finished(trace):
        key_file.write_text(key)


# ============================================================================
# Traces
# ============================================================================
def is_config(address):
    return ADDR_CTRL <= address <= ADDR_INIT_SCALE


def is_core(address):
    return address % 4 == 0 and (ADDR_STATUS <= address <= ADDR_HOLD or ADDR_WEIGHT <= address < ADDR_WEIGHT + 0x80)


def near(times, cycle, span):
    index = bisect.bisect_left(times, cycle - span)
    return index < len(times) and times[index] <= cycle + span


class Trace:
    def __init__(self, path):
        self.sets = []
        self.loads = 0
        self.cut = 0
        self.reads = []
        self.polls = 0
        self.scan = []
        self.end = None
        self.problem = ""
        self.decisions = []
        self.starts = []
        self.resets = []
        self.races = []
        self.active = []
        beats = []
        writes = []
        pending = None
        previous = None
        try:
            lines = path.read_text().splitlines()
        except OSError:
            self.problem = "no trace"
            return
        for number, line in enumerate(lines, 1):
            fields = line.split()
            try:
                kind = fields[0]
                cycle = int(fields[1])
                if kind == "B" and len(fields) == 4 and fields[2] in ("0", "1"):
                    beats.append((fields[2], int(fields[3], 16)))
                    if fields[2] == "1":
                        self.add_load(beats)
                        beats = []
                elif kind == "V" and len(fields) == 2:
                    self.starts.append(cycle)
                elif kind == "X" and len(fields) == 2:
                    self.cut += bool(beats)
                    beats = []
                elif kind == "D" and len(fields) == 2:
                    self.decisions.append(cycle)
                elif kind == "P" and len(fields) == 4 and fields[3] in ("0", "1"):
                    pending = cycle if fields[3] == "1" and is_config(int(fields[2], 16)) else None
                elif kind == "W" and len(fields) == 5:
                    int(fields[4], 16)
                    if is_config(int(fields[2], 16)) and fields[3] == "0":
                        writes.append(cycle)
                    pending = None
                elif kind == "R" and len(fields) == 5 and fields[3] in ("0", "1"):
                    pending = None
                    read = self.read_key(int(fields[2], 16), fields[3], int(fields[4], 16))
                    if read is None:
                        continue
                    if read == previous:
                        self.polls += 1
                    else:
                        self.reads.append((read, cycle))
                    previous = read
                elif kind in ("A", "C") and len(fields) == 3 and fields[2] in ("0", "1"):
                    self.resets.append(cycle)
                    if fields[2] == "0" and (pending is not None and cycle - pending <= RACE_CYCLES or
                                             writes and cycle - writes[-1] <= RACE_CYCLES):
                        self.races.append((cycle, "reset in a configuration transfer"))
                elif kind == "S" and len(fields) == 3:
                    self.scan.append(int(fields[2], 16))
                elif kind == "END" and len(fields) == 2 and number == len(lines):
                    self.end = cycle
                else:
                    raise ValueError
            except (IndexError, ValueError):
                self.problem = f"unparsed line {number} of {path.name}: '{line}'"
                return
        if self.end is None:
            self.problem = "run did not finish"
            return

        # Races of a configuration write with the engine, as the comparison
        # rules define them. Reads also count a reset as activity.
        engine = sorted(self.decisions + self.starts)
        for done in writes:
            if near(engine, done, RACE_CYCLES):
                self.races.append((done, "configuration write beside a decision or load"))
        self.races.sort()
        self.active = sorted(engine + self.resets)

    def add_load(self, beats):
        self.loads += 1
        start = self.starts[-1] if self.starts else 0
        if self.sets and self.sets[-1][0] == tuple(beats):
            return
        self.sets.append((tuple(beats), start))

    @staticmethod
    def read_key(address, slverr, data):
        if ADDR_WEIGHT <= address < ADDR_WEIGHT + 0x80 and address % 4 == 0:
            return None
        if slverr == "1":
            return (address, slverr, data)
        if address == ADDR_STATUS:
            return (address, slverr, data & ~STATUS_BUSY)
        if ADDR_DROP_FULL <= address <= ADDR_DROP_WARMUP:
            return (address, slverr, None)
        return (address, slverr, data)

    def race(self, first, last):
        index = bisect.bisect_left(self.races, (first, ""))
        if index < len(self.races) and self.races[index][0] <= last:
            return self.races[index]
        return None


# ============================================================================
# Comparison
# ============================================================================
def span_text(low, high):
    if high == low:
        return "no set"
    if high == low + 1:
        return f"set {high}"
    return f"sets {low + 1} to {high}"


def beat_text(beat):
    return f"tap_last {beat[0]} tap_data {beat[1]:016x}" if beat else "none"


def read_text(read):
    if read is None:
        return "none"
    data = "-" if read[2] is None else f"{read[2]:08x}"
    return f"{read[0]:03x} apb_slverr {read[1]} data {data}"


# A race explains a group of differing sets when it lies between the last
# equal set before the group and the group's first set, or the next equal
# set where the run has none in the group. The sets must agree again after
# the group, so that a run that stops early is never explained.
def group_race(trace, low):
    first = trace.sets[low - 1][1] - RACE_CYCLES if low > 0 else 0
    return trace.race(first, trace.sets[low][1])


def compare_sets(reference, candidate, notes, run, candidate_name):
    matcher = difflib.SequenceMatcher(None, [item[0] for item in reference.sets],
                                      [item[0] for item in candidate.sets], autojunk=False)
    accepted = 0
    for tag, ref_low, ref_high, cand_low, cand_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        race = None
        if ref_high < len(reference.sets) and cand_high < len(candidate.sets):
            for role, trace, low in (("reference", reference, ref_low), (candidate_name, candidate, cand_low)):
                race = group_race(trace, low)
                if race:
                    break
        if race:
            accepted += max(ref_high - ref_low, cand_high - cand_low)
            notes.append(f"INFO  {run}  {span_text(ref_low, ref_high)} of the reference and "
                         f"{span_text(cand_low, cand_high)} of the candidate accepted after a {race[1]} at cycle "
                         f"{race[0]} of the {role}")
            continue
        count = len(reference.sets)
        if tag == "delete":
            return accepted, f"set {ref_low + 1} of {count} is missing in the candidate, first beat " \
                             f"{beat_text(reference.sets[ref_low][0][0])}"
        if tag == "insert":
            return accepted, f"the candidate sends a set after set {ref_low} of {count} that the reference " \
                             f"does not, first beat {beat_text(candidate.sets[cand_low][0][0])}"
        want = reference.sets[ref_low][0]
        got = candidate.sets[cand_low][0]
        beat = next(index for index in range(max(len(want), len(got)))
                    if index >= len(want) or index >= len(got) or want[index] != got[index])
        return accepted, f"set {ref_low + 1} of {count} differs at beat {beat}: reference " \
                         f"{beat_text(want[beat] if beat < len(want) else None)}, candidate " \
                         f"{beat_text(got[beat] if beat < len(got) else None)}"
    return accepted, ""


def compare_reads(reference, candidate):
    matcher = difflib.SequenceMatcher(None, [item[0] for item in reference.reads],
                                      [item[0] for item in candidate.reads], autojunk=False)
    accepted = 0
    for tag, ref_low, ref_high, cand_low, cand_high in matcher.get_opcodes():
        if tag == "equal":
            continue
        pairs = [(reference, item) for item in reference.reads[ref_low:ref_high]] + \
                [(candidate, item) for item in candidate.reads[cand_low:cand_high]]
        if all(is_core(item[0][0]) and near(trace.active, item[1], RACE_CYCLES) for trace, item in pairs):
            accepted += max(ref_high - ref_low, cand_high - cand_low)
            continue
        want = reference.reads[ref_low][0] if ref_low < ref_high else None
        got = candidate.reads[cand_low][0] if cand_low < cand_high else None
        return accepted, f"read {ref_low + 1} of {len(reference.reads)} differs: reference {read_text(want)}, " \
                         f"candidate {read_text(got)}"
    return accepted, ""


def bench_verdict(log):
    try:
        text = log.read_text(errors="replace")
    except OSError:
        return "no log"
    if re.search(r"^BENCH PASS$", text, re.M):
        return ""
    failed = re.search(r"^BENCH FAIL.*$", text, re.M)
    return failed.group(0) if failed else "no BENCH PASS"


# The bench's notes carry its outcome counts, such as the sweep points that
# took each allowed outcome. They are listed once where both runs agree and
# for each run where they differ.
def bench_notes(log):
    try:
        text = log.read_text(errors="replace")
    except OSError:
        return []
    return re.findall(r"^\[\d+ ps, cycle \d+\] (.*)$", text, re.M)


def compare(run, work, candidate_name):
    reference = Trace(work / "reference" / f"{run}.transfers")
    candidate = Trace(work / candidate_name / f"{run}.transfers")
    reasons = []
    for role, trace in (("reference", reference), (candidate_name, candidate)):
        if trace.problem:
            reasons.append(f"{role} {trace.problem}")
        verdict = bench_verdict(work / role / f"{run}.log")
        if verdict:
            reasons.append(f"{role} {verdict}")
    notes = []
    for want, got in zip(bench_notes(work / "reference" / f"{run}.log"),
                         bench_notes(work / candidate_name / f"{run}.log")):
        if want == got:
            notes.append(f"NOTE  {run}  both: {want}")
        else:
            notes += [f"NOTE  {run}  reference: {want}", f"NOTE  {run}  {candidate_name}: {got}"]
    if reference.problem or candidate.problem:
        return False, [f"FAIL  {run}  " + "; ".join(reasons)] + notes

    sets_accepted, sets_differ = compare_sets(reference, candidate, notes, run, candidate_name)
    reads_accepted, reads_differ = compare_reads(reference, candidate)
    differences = [text for text in (sets_differ, reads_differ) if text]
    if reference.scan != candidate.scan:
        differences.append("scan_out levels differ: reference " + " ".join(f"{value:02x}" for value in reference.scan) +
                           ", candidate " + " ".join(f"{value:02x}" for value in candidate.scan))
    elif any(reference.scan):
        differences.append("scan_out is not low: " + " ".join(f"{value:02x}" for value in reference.scan))
    if differences or reasons:
        return False, [f"FAIL  {run}  " + "; ".join(differences + reasons)] + notes
    return True, [f"PASS  {run}  {len(reference.sets)} sets and {len(reference.reads)} reads compared, "
                  f"{sets_accepted} sets accepted after a race and {reads_accepted} reads beside engine activity, "
                  f"loads {reference.loads} and {candidate.loads} (cut {reference.cut} and {candidate.cut}), "
                  f"polls merged {reference.polls} and {candidate.polls}, "
                  f"clk_core cycles {reference.end} and {candidate.end}"] + notes


# ============================================================================
# Main
# ============================================================================
def main():
    arguments = parse_arguments()
    started = time.monotonic()
    check_tools()
    work = Path(arguments.work).resolve()
    source = Path(arguments.source).resolve()
    candidate_name = arguments.candidate_name
    if candidate_name == "reference" or not re.fullmatch(r"[a-z0-9_]+", candidate_name):
        abort(f"FAIL  setup  candidate name '{candidate_name}' is not a plain lower-case name")

    # Inputs
    missing = False
    for role, netlist in (("reference", arguments.reference), ("candidate", arguments.candidate)):
        if not Path(netlist).is_file() or Path(netlist).stat().st_size == 0:
            print(f"FAIL  {role}  netlist {netlist} is missing")
            missing = True
    if missing:
        abort("FAIL  setup  no comparison without both netlists")
    netlists = {"reference": Path(arguments.reference).resolve(), candidate_name: Path(arguments.candidate).resolve()}

    bench = source / "tb" / "xpic_rls_tb.sv"
    gate_model = source / "tests" / "reset_x" / "sg13g2_slgcp_1.v"
    cases = source / "tests" / "cases"
    design = Path(arguments.design)
    for path in (bench, gate_model, cases / "samples.hex", design, MONITOR):
        if not path.is_file():
            abort(f"FAIL  setup  {path} is missing")
    period, runs = read_design(design)

    run_root = work / "root"
    link = run_root / cases_path(bench)
    link.parent.mkdir(parents=True, exist_ok=True)
    if link.is_symlink() or link.exists():
        link.unlink()
    link.symlink_to(cases)

    # Builds
    models = cell_models(work) + [gate_model]
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(2, arguments.jobs)) as pool:
        said = list(pool.map(lambda role: build(role, netlists[role], models, bench, work), netlists))
    failed = [text for text in said if text]
    if failed:
        print("\n".join(failed))
        abort("FAIL  setup  a build failed")
    built = time.monotonic()

    # Runs, the longest of the last comparison first
    def last_size(plusargs):
        trace = work / "reference" / f"{run_name(plusargs)}.transfers"
        return trace.stat().st_size if trace.is_file() else 0

    tasks = []
    for plusargs in sorted(runs, key=last_size, reverse=True):
        command = plusargs.split() + [f"+period_ns={period}"]
        for role in netlists:
            key = run_key(work / role / "model" / "sim", command, cases) if role == "reference" else ""
            tasks.append((role, run_name(plusargs), command, key))
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        for future in [pool.submit(simulate, role, run, command, work, run_root, arguments.run_seconds, key)
                       for role, run, command, key in tasks]:
            future.result()

    # Verdicts
    status = 0
    for plusargs in runs:
        passed, lines = compare(run_name(plusargs), work, candidate_name)
        print("\n".join(lines))
        status |= not passed
    print(f"INFO  {len(runs)} runs at {period} ns, builds {built - started:.0f} s, "
          f"runs {time.monotonic() - built:.0f} s, logs and traces in {arguments.work}")
    print("OUTPUTS PASS" if status == 0 else "OUTPUTS FAIL")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Abort as error:
        print(error)
        print("OUTPUTS FAIL")
        sys.exit(1)
    except Exception as error:
        print(f"FAIL  setup  {type(error).__name__}: {error}")
        print("OUTPUTS FAIL")
        sys.exit(1)
