#!/usr/bin/env python3
# ============================================================================
# power_estimate.py : estimated power gain of the release 1.2 RTL patch
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# Gate instances of the release 1.2 patch, as the load table of release 1.2
# names them, and the flops that they hold in the release 1.1 netlist
GROUPS = [
    ("u_history.g_tap[0..3].u_gate", r"u_history\.g_tap\[\d\]\.u_gate", r"u_history/regressor_u\[\d+\]_reg"),
    ("u_history.u_decision_gate", r"u_history\.u_decision_gate", r"u_history/regressor_d\[\d+\]_reg"),
    ("u_filter.g_scaled[0..1].u_gate", r"u_filter\.g_scaled\[\d\]\.u_gate", r"u_filter/eps_(re|im)\[\d+\]_reg"),
    ("u_filter.g_error[0..1].u_gate", r"u_filter\.g_error\[\d\]\.u_gate", r"u_filter/xi_(re|im)\[\d+\]_reg"),
    ("u_vectoring.u_partial_gate", r"u_vectoring\.u_partial_gate", r"u_vectoring/partial\[\d+\]_reg"),
    ("u_vectoring.u_sum_gate", r"u_vectoring\.u_sum_gate", r"u_vectoring/column_sum_(re|im)\[\d+\]_reg"),
    ("u_vectoring.u_accept_gate", r"u_vectoring\.u_accept_gate", r"u_vectoring/(q_re|q_im|gain)\[\d+\]_reg"),
    ("u_vectoring.u_inverse_gate", r"u_vectoring\.u_inverse_gate", r"u_vectoring/(inv|inv_shift)\[\d+\]_reg"),
    ("u_vectoring.u_coef_gate", r"u_vectoring\.u_coef_gate", r"u_vectoring/coef_(cp|ch|fg)\[\d+\]_reg"),
]
GATE_CELL = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "GCLK"}

# Multipliers whose operands now hold for a product that nothing uses: the
# operand register that the load tables count, and the operand and product
# flops in the 1.1 netlist, between which the multiplier lies
IDLE_PATHS = [
    ("vectoring multiplier 3", r"u_vectoring\.operand_a3\b",
     r"u_vectoring/operand_(a3|b3)\[\d+\]_reg", r"u_vectoring/product3\[\d+\]_reg"),
    ("filter cross product", r"u_filter\.factor_a_sum\b",
     r"u_filter/factor_(a|b)_sum\[\d+\]_reg", r"u_filter/partial_cross_(high|low)\[\d+\]_reg"),
]


def fail(message):
    sys.exit(f"POWER ESTIMATE FAIL: {message}")


def read_loads(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        if line.startswith("#") or line.startswith("register\t"):
            continue
        field = line.split("\t")
        if len(field) != 6:
            fail(f"unparsed line in {path}: {line}")
        rows.append((field[0], int(field[1]), field[2], float(field[5])))
    if not rows:
        fail(f"no register in {path}")
    return rows


def read_power(path):
    power = {}
    for line in Path(path).read_text().splitlines()[1:]:
        field = line.split("\t")
        if len(field) != 6:
            fail(f"unparsed line in {path}: {line}")
        power[field[0]] = (field[1], float(field[5]))
    return power


def read_netlist(path):
    """Instances as name -> (cell, {pin: net})."""
    instances = {}
    for statement in Path(path).read_text().split(";"):
        head = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
        if not head or head.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", head.group(3)):
            net = net.strip().lstrip("\\")
            if net:
                pins[pin] = net
        instances[head.group(2).lstrip("\\")] = (head.group(1), pins)
    if not instances:
        fail(f"no instance read in {path}")
    return instances


def connectivity(instances):
    driver = {}
    readers = defaultdict(list)
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append(name)
    return driver, readers


def is_flop(cell):
    return "dfr" in cell


def multiplier_cells(instances, driver, readers, operand_pattern, product_pattern):
    """Combinational cells between the operand flops and the product flops."""
    operands = [name for name in instances if re.fullmatch(operand_pattern, name)]
    products = [name for name in instances if re.fullmatch(product_pattern, name)]
    if not operands or not products:
        fail(f"no flop {operand_pattern} or {product_pattern} in the netlist")

    forward = set()
    pending = [instances[name][1]["Q"] for name in operands]
    while pending:
        net = pending.pop()
        for reader in readers.get(net, []):
            cell, pins = instances[reader]
            if is_flop(cell) or reader in forward:
                continue
            forward.add(reader)
            pending.extend(net for pin, net in pins.items() if pin in OUTPUT_PINS)

    backward = set()
    pending = [instances[name][1]["D"] for name in products]
    while pending:
        source = driver.get(pending.pop())
        if source is None or source in backward or is_flop(instances[source][0]):
            continue
        backward.add(source)
        pending.extend(net for pin, net in instances[source][1].items() if pin not in OUTPUT_PINS)
    return forward & backward


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--loads", default="build/xpic_rls_lp/loads/registers.tsv",
                        help="load table of release 1.1 from register_loads.py")
    parser.add_argument("--loads-lp", default="build/xpic_rls_lp/loads_lp/registers.tsv",
                        help="load table of release 1.2 from register_loads.py")
    parser.add_argument("--power", default="build/signoff/resend/power/instances.tsv",
                        help="instance power of the release 1.1 sign-off")
    parser.add_argument("--netlist", default="build/xpic_rls_resend/final.v",
                        help="routed release 1.1 netlist")
    arguments = parser.parse_args()

    for path in (arguments.loads, arguments.loads_lp, arguments.power, arguments.netlist):
        if not (ROOT / path).is_file():
            fail(f"{path} is missing")

    loads = read_loads(ROOT / arguments.loads)
    loads_lp = read_loads(ROOT / arguments.loads_lp)
    power = read_power(ROOT / arguments.power)
    instances = read_netlist(ROOT / arguments.netlist)
    driver, readers = connectivity(instances)

    # ------------------------------------------------------------------------
    # Register clock gating
    # ------------------------------------------------------------------------

    # A new gate cell draws what the release 1.1 gates draw on average
    gate_powers = [value for cell, value in power.values() if cell == GATE_CELL]
    if not gate_powers:
        fail(f"no {GATE_CELL} in the power table")
    gate_power = sum(gate_powers) / len(gate_powers)

    print("gate\tgates\tflops\tload_share\tflop_uw\tleaf_uw\tgate_uw\tsaved_uw")
    total_flops = 0
    total_saved = 0.0
    for gate, gate_pattern, netlist_pattern in GROUPS:
        measured = [row for row in loads_lp if re.fullmatch(gate_pattern, row[2])]
        if not measured:
            fail(f"{gate}: no register behind it in the release 1.2 load table")
        count = len(set(row[2] for row in measured))
        share = sum(row[1] * row[3] for row in measured) / sum(row[1] for row in measured)

        flops = [name for name in power if re.fullmatch(netlist_pattern, name)]
        if not flops:
            fail(f"{gate}: no flop {netlist_pattern} in the power table")
        flop_power = sum(power[name][1] for name in flops)

        # Each clock buffer's power is shared out over its sinks
        leaf_power = 0.0
        for name in flops:
            net = instances[name][1].get("CLK")
            if net is None or net not in driver:
                fail(f"{gate}: no clock driver found for {name}")
            buffer = driver[net]
            if buffer not in power:
                fail(f"{gate}: clock driver {buffer} has no power")
            leaf_power += power[buffer][1] / len(readers[net])

        saved = (1.0 - share) * (flop_power + leaf_power) - count * gate_power
        total_flops += len(flops)
        total_saved += saved
        print(f"{gate}\t{count}\t{len(flops)}\t{share:.4f}\t{flop_power * 1e6:.0f}\t{leaf_power * 1e6:.0f}"
              f"\t{count * gate_power * 1e6:.0f}\t{saved * 1e6:.0f}")
    print(f"total\t\t{total_flops}\t\t\t\t\t{total_saved * 1e6:.0f}")

    # ------------------------------------------------------------------------
    # Idle data paths
    # ------------------------------------------------------------------------
    # The multiplier's power is taken to follow its operand loads
    print()
    print("multiplier\tcells\tpower_uw\tloads_1p1\tloads_1p2\tsaved_uw")
    for name, rtl_pattern, operand_pattern, product_pattern in IDLE_PATHS:
        cells = multiplier_cells(instances, driver, readers, operand_pattern, product_pattern)
        missing = [cell for cell in cells if cell not in power]
        if not cells or missing:
            fail(f"{name}: {len(cells)} cells found, {len(missing)} without power")
        cone_power = sum(power[cell][1] for cell in cells)
        before = [row for row in loads if re.match(rtl_pattern, row[0])]
        after = [row for row in loads_lp if re.match(rtl_pattern, row[0])]
        if len(before) != 1 or len(after) != 1:
            fail(f"{name}: register {rtl_pattern} is not one row in both load tables")
        saved = cone_power * (1.0 - after[0][3] / before[0][3])
        print(f"{name}\t{len(cells)}\t{cone_power * 1e6:.0f}\t{before[0][3]:.4f}\t{after[0][3]:.4f}\t{saved * 1e6:.0f}")


if __name__ == "__main__":
    main()
