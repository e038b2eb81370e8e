#!/usr/bin/env python3
# ============================================================================
# gen_memory_map.py : memory and clock gate tables from both netlists
# ============================================================================

import argparse
import difflib
import re
import sys
import textwrap
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DOCUMENT = ROOT / "doc/memory_map.rst"

KITS = {
    "ihp": {
        "title":   "IHP SG13G2",
        "netlist": "build/xpic_rls/synth.v",
        "macro":   re.compile(r"^RM_IHPSG13_"),
        "gate":    re.compile(r"^sg13g2_\w*lgcp\w*$"),
        "tie":     re.compile(r"^sg13g2_tie(hi|lo)$"),
    },
    "sky130": {
        "title":   "sky130",
        "netlist": "build/ref/xpic_rls_sky130.v",
        "macro":   re.compile(r"^sky130_sram_"),
        "gate":    re.compile(r"^sky130_fd_sc_\w+__\w*dlclkp\w*$"),
        "tie":     re.compile(r"^sky130_fd_sc_\w+__conb_1$"),
    },
}

# Clock pins of flops and macros in either kit
CLOCK_PINS = {"CLK", "A_CLK", "clk0"}

# ----------------------------------------------------------------------------
# Logical names
# ----------------------------------------------------------------------------
# Every wrapper instance needs a row here, so that a memory or a gate added
# to the RTL stops the generator until it is described.
MEMORIES = [
    (r"u_history\.u_ram0",                          "History, inputs 0 and 1"),
    (r"u_history\.u_ram1",                          "History, inputs 2 and 3"),
    (r"u_cell\[(\d)\]\.u_cell\.u_bank_a",           "Factor bank A, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.u_bank_b",           "Factor bank B, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.g_bank_high\.u_bank_a_high", "Factor bank A, upper words, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.g_bank_high\.u_bank_b_high", "Factor bank B, upper words, cell {0}"),
]
GATES = [
    (r"u_filter\.g_weight\[(\d+)\]\.u_gate",              "weight {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.u_scale_gate",             "copy of init_scale, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.u_product_gate",           "column product, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.g_slot\[(\d)\]\.u_slot_gate", "coefficient slot {1}, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.u_operand_gate",           "multiplier operands, cell {0}"),
    (r"u_cell\[(\d)\]\.u_cell\.g_gain\[(\d)\]\.u_gain_gate", "gain of local row {1}, cell {0}"),
]
# Wrappers built from tie cells, by module name, and their instances. The
# instance names hold the bit index (g_bit[3]).
TIE_WRAPPERS = {"xpic_version_bits"}
TIES = [
    (r"u_apb_regs\.u_version",                        "release field, ID[15:0]"),
]
# Where descriptions come from, for the failure message
DESCRIBED_IN = "scripts/gen_memory_map.py"


def describe(path, patterns):
    for pattern, text in patterns:
        match = re.fullmatch(pattern, path)
        if match:
            return text.format(*match.groups())
    sys.exit(f"MEMORY MAP FAIL: no description for {path} in {DESCRIBED_IN}")


def read_descriptions(path):
    """Further gate descriptions, one REGEX<TAB>DESCRIPTION a line."""
    if not Path(path).is_file():
        sys.exit(f"MEMORY MAP FAIL: gate descriptions {path} not found")
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not all(field.strip() for field in fields):
            sys.exit(f"MEMORY MAP FAIL: {path} line {number} is not REGEX<TAB>DESCRIPTION: '{line}'")
        try:
            re.compile(fields[0])
        except re.error as error:
            sys.exit(f"MEMORY MAP FAIL: {path} line {number}: {error}")
        rows.append((fields[0], fields[1].strip()))
    return rows


def order(patterns):
    """Rows in the order of their descriptions, then by index."""
    def key(path):
        rank = next((i for i, (pattern, _) in enumerate(patterns) if re.fullmatch(pattern, path)), len(patterns))
        return [rank] + [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", path)]
    return key


# ============================================================================
# Netlist reading
# ============================================================================

def name(token):
    return re.sub(r"\s+", "", token).lstrip("\\")


def read_netlist(path):
    """Modules of a Yosys netlist: module -> (instances, aliases)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)\s*\(.*?\);(.*?)\bendmodule", text, re.S):
        instances = []
        aliases = []
        for statement in match.group(2).split(";"):
            alias = re.match(r"\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*$", statement)
            if alias:
                aliases.append((name(alias.group(1)), name(alias.group(2))))
                continue
            head = re.match(r"\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not head or head.group(1) in ("input", "output", "inout", "wire", "reg", "assign"):
                continue
            pins = {}
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", head.group(3)):
                pins[pin.group(1)] = name(pin.group(2))
            instances.append((name(head.group(1)), name(head.group(2)), pins))
        modules[name(match.group(1))] = (instances, aliases)
    if not modules:
        sys.exit(f"MEMORY MAP FAIL: no module in {path}")
    return modules


def flatten(modules, top):
    """Leaf cells as (type, path, wrapper module, {pin: net}), with nets joined across ports and assigns."""
    parent = {}

    def find(net):
        while parent.setdefault(net, net) != net:
            parent[net] = parent[parent[net]]
            net = parent[net]
        return net

    def simple(net):
        return net and not net.startswith("{") and "'" not in net

    leaves = []

    def walk(module, prefix):
        instances, aliases = modules[module]
        for left, right in aliases:
            parent[find(prefix + left)] = find(prefix + right)
        for cell, instance, pins in instances:
            path = prefix + instance
            if cell in modules:
                for pin, net in pins.items():
                    if simple(net):
                        parent[find(path + "." + pin)] = find(prefix + net)
                walk(cell, path + ".")
            else:
                leaves.append((cell, path, module.split("$")[0], {pin: prefix + net for pin, net in pins.items()}))

    walk(top, "")
    return [(cell, path, wrapper, {pin: find(net) for pin, net in pins.items()})
            for cell, path, wrapper, pins in leaves]


def kit_map(kit, netlist):
    """Macros by wrapper instance, and each gate with its cell and flop count."""
    if not Path(netlist).is_file():
        sys.exit(f"MEMORY MAP FAIL: {KITS[kit]['title']} netlist {netlist} not found")
    modules = read_netlist(netlist)
    if "xpic_rls" not in modules:
        sys.exit(f"MEMORY MAP FAIL: no module xpic_rls in {netlist}")
    leaves = flatten(modules, "xpic_rls")

    # Every instance line of a macro or a gate must have been read
    kinds = (KITS[kit]["macro"], KITS[kit]["gate"])
    listed = sum(1 for line in Path(netlist).read_text().splitlines()
                 if line.split() and any(kind.match(line.split()[0]) for kind in kinds))
    found = sum(1 for cell, _, _, _ in leaves if any(kind.match(cell) for kind in kinds))
    if found != listed:
        sys.exit(f"MEMORY MAP FAIL: {listed} macro and gate lines in {netlist}, {found} instances read")

    sinks = {}
    for cell, path, wrapper, pins in leaves:
        if KITS[kit]["gate"].match(cell):
            continue
        for pin in CLOCK_PINS & pins.keys():
            sinks.setdefault(pins[pin], []).append(cell)

    memories = {}
    gates = {}
    ties = tie_map(kit, netlist, leaves)
    for cell, path, wrapper, pins in leaves:
        wrapper_path = path.rsplit(".", 1)[0]
        if KITS[kit]["macro"].match(cell):
            memories.setdefault(wrapper_path, {"wrapper": wrapper, "macros": []})["macros"].append(cell)
        elif KITS[kit]["gate"].match(cell):
            loads = sinks.get(pins.get("GCLK"), [])
            if not loads:
                sys.exit(f"MEMORY MAP FAIL: clock gate {path} in {netlist} drives no flop")
            gates[wrapper_path] = (cell, len(loads))
    return memories, gates, ties


def tie_map(kit, netlist, leaves):
    """Tie-cell wrappers: path -> {bit: (cell, value)}.

    The hierarchical netlist names each tie cell's wrapper module, and every
    such wrapper must be described. A flat netlist is read by the described
    instance paths alone. A cell with two outputs gives the value of the one
    that other cells read.
    """
    readers = {}
    for cell, path, wrapper, pins in leaves:
        for net in pins.values():
            readers.setdefault(net, set()).add(path)
    ties = {}
    for cell, path, wrapper, pins in leaves:
        if not KITS[kit]["tie"].match(cell):
            continue
        described = next((pattern for pattern, _ in TIES if re.match(pattern + r"\.", path)), None)
        if described is None:
            if wrapper in TIE_WRAPPERS:
                sys.exit(f"MEMORY MAP FAIL: no description for the tie cell {path} in {DESCRIBED_IN}")
            continue
        wrapper_path = re.match(described, path).group(0)
        bit = re.search(r"\[(\d+)\]", path[len(wrapper_path):])
        if not bit:
            sys.exit(f"MEMORY MAP FAIL: tie cell {path} in {netlist} has no bit index")
        values = [value for pin, value in (("L_HI", 1), ("HI", 1), ("L_LO", 0), ("LO", 0))
                  if pin in pins and readers.get(pins[pin], set()) - {path}]
        if len(values) != 1 and len(pins) > 1:
            sys.exit(f"MEMORY MAP FAIL: tie cell {path} in {netlist} has {len(values)} read outputs")
        value = values[0] if values else (1 if "L_HI" in pins else 0)
        bits = ties.setdefault(wrapper_path, {})
        if int(bit.group(1)) in bits:
            sys.exit(f"MEMORY MAP FAIL: bit {bit.group(1)} of {wrapper_path} has two tie cells in {netlist}")
        bits[int(bit.group(1))] = (cell, value)
    return ties


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def memory_block(maps):
    paths = sorted(set(maps["ihp"][0]) | set(maps["sky130"][0]), key=order(MEMORIES))
    rows = []
    for path in paths:
        cells = []
        for kit in ("ihp", "sky130"):
            memory = maps[kit][0].get(path)
            if not memory:
                sys.exit(f"MEMORY MAP FAIL: {path} has no macro in the {KITS[kit]['title']} netlist")
            types = sorted(set(memory["macros"]))
            if len(types) != 1:
                sys.exit(f"MEMORY MAP FAIL: {path} mixes macros {types} in the {KITS[kit]['title']} netlist")
            count = len(memory["macros"])
            cells.append((f"{count} x " if count > 1 else "") + f"``{types[0]}``")
        size = re.fullmatch(r"xpic_sram_(\d+)x(\d+)", maps["ihp"][0][path]["wrapper"])
        if not size:
            sys.exit(f"MEMORY MAP FAIL: {path} is not inside an xpic_sram wrapper in the IHP SG13G2 netlist")
        rows.append([describe(path, MEMORIES), f"``{path}``", f"{size.group(1)} x {size.group(2)}", *cells])
    counts = [sum(len(memory["macros"]) for memory in maps[kit][0].values()) for kit in ("ihp", "sky130")]
    return table(["Logical memory", "Wrapper instance", "Words", "IHP SG13G2 cell", "sky130 cell"], rows), len(paths), counts


def gate_block(maps, extra, source):
    paths = sorted(set(maps["ihp"][1]) | set(maps["sky130"][1]), key=order(GATES))
    for pattern, _ in extra:
        if not any(re.fullmatch(pattern, path) for path in paths):
            sys.exit(f"MEMORY MAP FAIL: no clock gate matches '{pattern}' of {source}")
    rows = []
    for path in paths:
        entries = []
        for kit in ("ihp", "sky130"):
            if path not in maps[kit][1]:
                sys.exit(f"MEMORY MAP FAIL: gate {path} is missing from the {KITS[kit]['title']} netlist")
            cell, loads = maps[kit][1][path]
            entries += [f"``{cell}``", loads]
        rows.append([f"``{path}``", describe(path, GATES), *entries])
    return table(["Wrapper instance", "Gated registers", "IHP SG13G2 cell", "Flops", "sky130 cell", "Flops"], rows), len(paths)


def tie_block(maps):
    paths = sorted(set(maps["ihp"][2]) | set(maps["sky130"][2]), key=order(TIES))
    rows = []
    for path in paths:
        entries = []
        values = []
        for kit in ("ihp", "sky130"):
            bits = maps[kit][2].get(path)
            if not bits:
                sys.exit(f"MEMORY MAP FAIL: {path} has no tie cell in the {KITS[kit]['title']} netlist")
            if sorted(bits) != list(range(len(bits))):
                sys.exit(f"MEMORY MAP FAIL: {path} has tie cells on bits {sorted(bits)} in the {KITS[kit]['title']} netlist")
            counts = {}
            for cell, _ in bits.values():
                counts[cell] = counts.get(cell, 0) + 1
            entries.append(", ".join(f"{count} x ``{cell}``" for cell, count in sorted(counts.items())))
            values.append(sum(value << bit for bit, (_, value) in bits.items()))
        if values[0] != values[1]:
            sys.exit(f"MEMORY MAP FAIL: {path} reads 0x{values[0]:04X} in IHP SG13G2 and 0x{values[1]:04X} in sky130")
        width = len(maps["ihp"][2][path])
        rows.append([f"``{path}``", describe(path, TIES), width, f"0x{values[0]:0{(width + 3) // 4}X}", *entries])
    return table(["Wrapper instance", "Field", "Bits", "Value", "IHP SG13G2 cells", "sky130 cells"], rows), len(paths)


# ============================================================================
# Document
# ============================================================================

def splice(text, block, lines, document):
    begin = f".. begin generated {block}"
    end = f".. end generated {block}"
    pattern = re.compile(re.escape(begin) + r"\n.*?" + re.escape(end), re.S)
    if not pattern.search(text):
        sys.exit(f"MEMORY MAP FAIL: no '{begin}' ... '{end}' in {document.name}")
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + ["", end]), text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ihp", default=str(ROOT / KITS["ihp"]["netlist"]))
    parser.add_argument("--sky130", default=str(ROOT / KITS["sky130"]["netlist"]))
    parser.add_argument("--check", action="store_true", help="compare with the committed document")
    parser.add_argument("--document", default=str(DOCUMENT), help="document holding the generated tables")
    parser.add_argument("--gates", help="further gate descriptions, REGEX<TAB>DESCRIPTION a line")
    parser.add_argument("--command", default="make memory-map", help="command named when the check fails")
    args = parser.parse_args()

    global DESCRIBED_IN
    document = Path(args.document)
    extra = read_descriptions(args.gates) if args.gates else []
    if extra:
        GATES.extend(extra)
        DESCRIBED_IN += f" or {args.gates}"

    maps = {"ihp": kit_map("ihp", args.ihp), "sky130": kit_map("sky130", args.sky130)}
    memory_lines, memory_count, macro_counts = memory_block(maps)
    gate_lines, gate_count = gate_block(maps, extra, args.gates)
    tie_lines, tie_count = tie_block(maps)
    summary = (f"The synthesized netlists hold {memory_count} logical memories on "
               f"{macro_counts[0]} IHP SG13G2 and {macro_counts[1]} sky130 macros, and "
               f"{gate_count} clock gates in each kit.")
    if tie_count:
        summary = (f"The synthesized netlists hold {memory_count} logical memories on "
                   f"{macro_counts[0]} IHP SG13G2 and {macro_counts[1]} sky130 macros, "
                   f"{gate_count} clock gates in each kit, and "
                   f"{'one field' if tie_count == 1 else f'{tie_count} fields'} of tie cells.")
    summary = textwrap.wrap(summary, 78)

    original = document.read_text()
    text = splice(original, "memories", memory_lines, document)
    text = splice(text, "gates", gate_lines, document)
    if tie_count or ".. begin generated ties" in original:
        text = splice(text, "ties", tie_lines, document)
    text = splice(text, "summary", summary, document)

    if args.check:
        if text != original:
            first = next(line for line in difflib.unified_diff(original.splitlines(), text.splitlines(), lineterm="", n=0)
                         if line[:1] in "+-" and line[:3] not in ("---", "+++"))
            print(f"MEMORY MAP FAIL: {document.name} differs from the netlists, first at '{first}'")
            print(f"MEMORY MAP FAIL: run {args.command} and commit the document")
            return 1
        if tie_count:
            print(f"MEMORY MAP PASS: {memory_count} memories, {gate_count} clock gates and {tie_count} "
                  f"tie-cell field{'s' if tie_count > 1 else ''} agree with both netlists")
            return 0
        print(f"MEMORY MAP PASS: {memory_count} memories and {gate_count} clock gates agree with both netlists")
        return 0
    document.write_text(text)
    ties = f", {tie_count} tie-cell field{'s' if tie_count > 1 else ''}" if tie_count else ""
    print(f"memory map: {memory_count} memories, {gate_count} clock gates{ties} written to {document.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
