#!/usr/bin/env python3
# ============================================================================
# register_loads.py : load share table of every clk_core register
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"

LIBERTY = [
    PDK / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
    PDK / "sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib",
    PDK / "sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib",
]
SRAM_MODELS = [
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    PDK / "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
]
FLOP_TYPES = {"$dff", "$adff", "$dffe", "$adffe"}
GATE_CELL = "sg13g2_slgcp_1"


def fail(message):
    sys.exit(f"REGISTER LOADS FAIL: {message}")


def run(command, log, cwd=ROOT):
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        fail(f"{command[0]} ended with {result.returncode}, see {log}")


def source_file(attributes):
    return attributes.get("src", "").split(":")[0].split("|")[0]


# ============================================================================
# Elaboration
# ============================================================================
# Yosys elaborates the RTL flat and extracts every register's enable, with
# synchronous resets kept inside the enable (opt_dff -nosdff), so that the
# enable is exactly the condition under which the register loads. Equal
# logic is merged first, so that registers of one load condition share one
# enable net, but flops are left out of the merge because it would join
# registers with equal inputs.

def elaborate(source, work):
    for path in LIBERTY + SRAM_MODELS:
        if not path.is_file():
            fail(f"kit file {path} is missing")
    files = sorted((source / "rtl/ihp").glob("*.sv")) + sorted((source / "rtl").glob("*.sv"))
    if not files:
        fail(f"no RTL in {source}/rtl")
    libraries = "".join(f"read_liberty -lib {path}; " for path in LIBERTY)
    script = (f"{libraries}read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions "
              f"{' '.join(map(str, files))} --top xpic_rls; hierarchy -top xpic_rls; "
              f"write_json {work}/hierarchy.json; "
              "proc; flatten; opt_clean; memory -nordff; opt_expr; opt_merge t:$*dff* %n; opt_clean; "
              f"opt_dff -nosdff; techmap t:$bwmux; opt_clean; write_json {work}/flat.json")
    run(["yosys", "-q", "-p", script], work / "elaborate.log")

    # Source file of every instance, from the module names of the hierarchy
    instances = {}
    for module_name, module in json.loads((work / "hierarchy.json").read_text())["modules"].items():
        if module.get("attributes", {}).get("blackbox"):
            continue
        path = module_name.split("$xpic_rls.", 1)[1] if "$xpic_rls." in module_name else ""
        instances[path] = source_file(module.get("attributes", {}))
    return json.loads((work / "flat.json").read_text()), instances


# ============================================================================
# Monitor
# ============================================================================

def register_names(module, instances):
    """Bit number to its names, each as (name, index, width, source file)."""
    names = defaultdict(list)
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0):
            continue
        scope = net.get("attributes", {}).get("hdlname", name).split(" ")[:-1]
        owner = ""
        for depth in range(len(scope), 0, -1):
            if ".".join(scope[:depth]) in instances:
                owner = ".".join(scope[:depth])
                break
        offset = net.get("offset", 0)
        upto = net.get("upto", 0)
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                index = offset + (width - 1 - position if upto else position)
                names[bit].append((name, index, width, instances.get(owner, "")))
    return names


def bit_names(bits, names, source):
    """Name and index of each register bit, by the wire declared in its own source file."""
    chosen = []
    for bit in bits:
        candidates = names.get(bit)
        if not candidates:
            fail(f"register bit {bit} has no name")
        name, index, width, _ = min(candidates, key=lambda item: (item[3] != source, len(item[0]), item[0]))
        chosen.append((name, index if width > 1 else None))
    return chosen


def describe(bits):
    """Register text such as u_filter.eps_re[35:0], from (name, index) pairs."""
    indices = defaultdict(list)
    for name, index in bits:
        indices[name].append(index)
    parts = []
    for name, values in indices.items():
        if values == [None]:
            parts.append(name)
            continue
        values = sorted(values)
        ranges = []
        start = previous = values[0]
        for value in values[1:] + [None]:
            if value is not None and value == previous + 1:
                previous = value
                continue
            ranges.append(f"{previous}:{start}" if previous != start else f"{start}")
            if value is not None:
                start = previous = value
        parts.append(f"{name}[{','.join(reversed(ranges))}]")
    return " ".join(parts)


def instrument(design, instances, work, out_counts):
    module = design["modules"]["xpic_rls"]
    clk_core = module["ports"]["clk_core"]["bits"][0]
    clk_apb = module["ports"]["clk_apb"]["bits"][0]
    names = register_names(module, instances)

    gates = {}
    for cell_name, cell in module["cells"].items():
        if cell["type"] == GATE_CELL:
            if cell["connections"]["CLK"] != [clk_core]:
                fail(f"gate {cell_name} is not on clk_core")
            gates[cell["connections"]["GCLK"][0]] = re.sub(r"\.u_cell$", "", cell_name)

    # Registers of one name that load under one enable net, or behind one
    # gate, are counted once. A register with no enable is counted alone.
    groups = {}
    apb_flops = 0
    for cell_name, cell in sorted(module["cells"].items()):
        kind = cell["type"]
        if kind not in FLOP_TYPES:
            if re.search(r"dff|latch|_sr_", kind, re.I):
                fail(f"cell {cell_name} of type {kind} is not handled")
            continue
        if int(cell["parameters"]["CLK_POLARITY"], 2) != 1:
            fail(f"register {cell_name} is clocked on the falling edge")
        clock = cell["connections"]["CLK"][0]
        q_bits = cell["connections"]["Q"]
        if clock == clk_apb:
            apb_flops += len(q_bits)
            continue
        bits = bit_names(q_bits, names, source_file(cell.get("attributes", {})))
        if clock != clk_core and clock not in gates:
            fail(f"register {describe(bits)} has an unknown clock")
        base = bits[0][0]
        if clock in gates:
            key = (base, "gate", clock)
        elif kind in ("$dffe", "$adffe"):
            polarity = int(cell["parameters"]["EN_POLARITY"], 2)
            key = (base, "enable" if polarity else "enable_low", cell["connections"]["EN"][0])
        else:
            key = (base, "change", cell_name)
        group = groups.setdefault(key, {"bits": [], "d": [], "q": [], "clock_bit": clock})
        group["bits"].extend(bits)
        group["d"].extend(cell["connections"]["D"])
        group["q"].extend(q_bits)

    registers = []
    for (base, load, handle), group in groups.items():
        index = len(registers)
        entry = {
            "index": index,
            "name": describe(group["bits"]),
            "flops": len(group["q"]),
            "gate": gates.get(group["clock_bit"], ""),
            "enable": load,
            "clock_bit": group["clock_bit"],
        }
        prefix = f"load_monitor_{index}"
        if load in ("enable", "enable_low"):
            module["netnames"][f"{prefix}_enable"] = {"hide_name": 0, "bits": [handle]}
        elif load == "change":
            module["netnames"][f"{prefix}_d"] = {"hide_name": 0, "bits": group["d"]}
            module["netnames"][f"{prefix}_q"] = {"hide_name": 0, "bits": group["q"]}
        registers.append(entry)

    gate_nets = {}
    for number, (bit, gate) in enumerate(sorted(gates.items(), key=lambda item: item[1])):
        module["netnames"][f"load_monitor_gate_{number}"] = {"hide_name": 0, "bits": [bit]}
        gate_nets[bit] = number

    (work / "instrumented.json").write_text(json.dumps(design))
    run(["yosys", "-q", "-p", f"read_json {work}/instrumented.json; "
         f"write_verilog -noattr {work}/flat.v"], work / "write.log")

    # Counters, written out at the end of the run
    lines = ["", "  // Load counters", "  longint unsigned load_monitor_cycles = 0;"]
    lines.append(f"  longint unsigned load_monitor_count [{len(registers)}];")
    lines.append(f"  longint unsigned load_monitor_gate_count [{len(gate_nets)}];")
    lines.append("  initial begin")
    lines.append(f"    for (int n = 0; n < {len(registers)}; n++) load_monitor_count[n] = 0;")
    lines.append(f"    for (int n = 0; n < {len(gate_nets)}; n++) load_monitor_gate_count[n] = 0;")
    lines.append("  end")
    lines.append("  always @(posedge clk_core) begin")
    lines.append("    load_monitor_cycles <= load_monitor_cycles + 1;")
    for entry in registers:
        prefix = f"load_monitor_{entry['index']}"
        if entry["enable"] == "enable":
            condition = f"{prefix}_enable"
        elif entry["enable"] == "enable_low":
            condition = f"!{prefix}_enable"
        elif entry["enable"] == "change":
            condition = f"{prefix}_d !== {prefix}_q"
        else:
            continue
        lines.append(f"    if ({condition}) load_monitor_count[{entry['index']}] <= load_monitor_count[{entry['index']}] + 1;")
    lines.append("  end")
    for bit, number in gate_nets.items():
        lines.append(f"  always @(posedge load_monitor_gate_{number}) "
                     f"load_monitor_gate_count[{number}] <= load_monitor_gate_count[{number}] + 1;")
    lines.append("  final begin")
    lines.append("    int file;")
    lines.append(f"    file = $fopen(\"{out_counts}\", \"w\");")
    lines.append("    $fwrite(file, \"cycles %0d\\n\", load_monitor_cycles);")
    lines.append(f"    for (int n = 0; n < {len(registers)}; n++) $fwrite(file, \"register %0d %0d\\n\", n, load_monitor_count[n]);")
    lines.append(f"    for (int n = 0; n < {len(gate_nets)}; n++) $fwrite(file, \"gate %0d %0d\\n\", n, load_monitor_gate_count[n]);")
    lines.append("    $fclose(file);")
    lines.append("  end")

    text = (work / "flat.v").read_text()
    match = re.search(r"\bmodule\s+xpic_rls\s*\(.*?\n(endmodule)", text, re.S)
    if not match:
        fail("no module xpic_rls in the written netlist")
    text = text[:match.start(1)] + "\n".join(lines) + "\n" + text[match.start(1):]
    (work / "flat.v").write_text(text)

    for entry in registers:
        if entry["gate"]:
            entry["gate_number"] = gate_nets[entry["clock_bit"]]
    return registers, apb_flops, len(gates)


# ============================================================================
# Simulation
# ============================================================================

def simulate(source, work, jobs, plusargs):
    bench = source / "tb/xpic_rls_tb.sv"
    gate_model = source / "tests/reset_x/sg13g2_slgcp_1.v"
    for path in (bench, gate_model):
        if not path.is_file():
            fail(f"{path} is missing")
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
         "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
         "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
         "--x-initial", "unique", "--x-assign", "unique",
         "--Mdir", str(work / "obj"), "--top-module", "xpic_rls_tb", "-o", "bench",
         str(gate_model), *map(str, SRAM_MODELS), str(work / "flat.v"), str(bench)],
        work / "build.log")
    log = work / "run.log"
    run([str(work / "obj/bench"), "+verilator+seed+1", *plusargs], log)
    lines = [line for line in log.read_text().splitlines() if line.strip() and not line.startswith("- ")]
    if not lines or lines[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in line for line in lines):
        fail(f"the bench did not pass on the elaborated design, see {log}")


# ============================================================================
# Tables
# ============================================================================

def tables(registers, counts_file, work, apb_flops, gate_count):
    counts = {}
    gate_counts = {}
    cycles = None
    for line in counts_file.read_text().splitlines():
        field = line.split()
        if field[0] == "cycles":
            cycles = int(field[1])
        elif field[0] == "register":
            counts[int(field[1])] = int(field[2])
        elif field[0] == "gate":
            gate_counts[int(field[1])] = int(field[2])
        else:
            fail(f"unparsed line in {counts_file}: {line}")
    if not cycles:
        fail(f"no cycle count in {counts_file}")

    rows = []
    for entry in registers:
        if entry["gate"]:
            loads = gate_counts.get(entry["gate_number"])
        else:
            loads = counts.get(entry["index"])
        if loads is None:
            fail(f"no count for {entry['name']}")
        rows.append((entry["name"], entry["flops"], entry["gate"] or "free", entry["enable"], loads, loads / cycles))

    with open(work / "registers.tsv", "w") as handle:
        handle.write(f"# clk_core cycles {cycles}, clk_apb flops left out {apb_flops}, gates {gate_count}\n")
        handle.write("register\tflops\tclock\tload\tloads\tshare\n")
        for row in sorted(rows, key=lambda row: (row[2] != "free", row[5], row[0])):
            handle.write(f"{row[0]}\t{row[1]}\t{row[2]}\t{row[3]}\t{row[4]}\t{row[5]:.4f}\n")

    units = defaultdict(lambda: [0, 0, 0.0])
    for name, flops, clock, _, loads, share in rows:
        unit = name.split(".")[0] if "." in name else "top"
        key = (unit, "gated" if clock != "free" else "free")
        units[key][0] += flops
        units[key][1] += 1
        units[key][2] += flops * share
    with open(work / "units.tsv", "w") as handle:
        handle.write("unit\tclock\tflops\tregisters\tmean_share\n")
        for (unit, clock), (flops, count, weighted) in sorted(units.items()):
            handle.write(f"{unit}\t{clock}\t{flops}\t{count}\t{weighted / flops:.4f}\n")

    free = sum(row[1] for row in rows if row[2] == "free")
    gated = sum(row[1] for row in rows if row[2] != "free")
    print(f"register loads: {cycles} clk_core cycles, {free} free flops, {gated} gated flops "
          f"behind {gate_count} gates, {apb_flops} clk_apb flops left out")
    print(f"register loads: {work}/registers.tsv and {work}/units.tsv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default="build/xpic_rls_resend/src",
                        help="patched source copy holding rtl/, tb/ and tests/")
    parser.add_argument("--out", default="build/xpic_rls_lp/loads")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--plusargs", default="+test=workload +period_ns=8.51")
    arguments = parser.parse_args()

    source = (ROOT / arguments.source).resolve()
    work = (ROOT / arguments.out).resolve()
    work.mkdir(parents=True, exist_ok=True)
    counts_file = work / "counts.txt"
    counts_file.unlink(missing_ok=True)

    design, instances = elaborate(source, work)
    registers, apb_flops, gate_count = instrument(design, instances, work, counts_file)
    simulate(source, work, arguments.jobs, arguments.plusargs.split())
    if not counts_file.is_file():
        fail(f"the run wrote no {counts_file}")
    tables(registers, counts_file, work, apb_flops, gate_count)


if __name__ == "__main__":
    main()
