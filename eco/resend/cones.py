#!/usr/bin/env python3
# ============================================================================
# cones.py : fan-in cones of the changed registers, as Tcl for the ECO
# ============================================================================
"""Reads the flat JSON netlists of the release 1.0 and patched syntheses and
the proof of their register inputs (netlist_diff.tcl), and writes the cells
to copy into the routed database."""

import json
import re
import sys

SEQUENTIAL = re.compile(r"^(sg13g2_(s?dfr|dll|dlh|s?lgcp)|RM_)")
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")


def tcl_word(text):
    return "{" + text + "}"


def registers_of(cells):
    return {name for name, cell in cells.items()
            if SEQUENTIAL.match(cell["type"]) and not cell["type"].startswith("RM_")}


def main(new_json, old_json, status_file, out_file):
    module = json.load(open(new_json))["modules"]["xpic_rls"]
    cells = module["cells"]
    old_registers = registers_of(json.load(open(old_json))["modules"]["xpic_rls"]["cells"])

    # Unproven points of the proof: a register input, or a net that a
    # changed register drives
    unproven = []
    for line in open(status_file):
        match = re.match(r"\s*Unproven \$equiv \S+ \\(\S+)_gold ", line)
        if match:
            unproven.append(match.group(1))
    if not re.search(r"Found \d+ \$equiv cells", open(status_file).read()):
        sys.exit(f"cones: no proof result in {status_file}")

    # Drivers of every net bit, and port names of the top's inputs
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output":
                for bit in bits:
                    driver[bit] = (name, pin)
    port_bit = {}
    for name, port in module["ports"].items():
        bits = port["bits"]
        for index, bit in enumerate(bits):
            port_bit[bit] = name if len(bits) == 1 else f"{name}[{index}]"

    registers = registers_of(cells)
    changed = {point[:-2] for point in unproven if point.endswith("_reg/D")}
    follows = {point for point in unproven
               if re.search(r"_reg/(IQ|IQN|Q)$", point) and point.rsplit("/", 1)[0] in changed}
    new = sorted(registers - old_registers)
    removed = sorted(old_registers - registers)
    if removed:
        sys.exit(f"cones: registers removed by the patch are not handled: {removed}")
    missing = sorted(changed - registers)
    if missing:
        sys.exit(f"cones: changed registers not found in the patched netlist: {missing}")

    # ------------------------------------------------------------------------
    # Cone walk
    # ------------------------------------------------------------------------
    gates = {}

    def source(bit):
        if bit in ("0", "1"):
            return ["const", bit]
        if bit in driver:
            cell, pin = driver[bit]
            kind = cells[cell]["type"]
            if SEQUENTIAL.match(kind):
                return ["pin", cell, pin]
            walk(cell)
            return ["net", f"eco_resend_net_{bit}"]
        if bit in port_bit:
            return ["port", port_bit[bit]]
        sys.exit(f"cones: net bit {bit} has no driver")

    def walk(cell):
        if cell in gates:
            return
        gates[cell] = None
        pins = []
        for pin, bits in sorted(cells[cell]["connections"].items()):
            if len(bits) != 1:
                sys.exit(f"cones: {cell}/{pin} is not one bit")
            if cells[cell]["port_directions"][pin] == "output":
                pins.append([pin, "net", f"eco_resend_net_{bits[0]}"])
            else:
                pins.append([pin] + source(bits[0]))
        gates[cell] = [cells[cell]["type"], pins]

    def sibling(register, pin):
        bit = cells[register]["connections"][pin][0]
        for name in sorted(registers & old_registers):
            if cells[name]["connections"].get(pin, [None])[0] == bit:
                return name
        sys.exit(f"cones: no register of release 1.0 shares {register}/{pin}")

    entries = []
    for register in sorted(changed & old_registers):
        bit = cells[register]["connections"]["D"][0]
        entries.append(["changed", register, cells[register]["type"], [["D"] + source(bit)]])
    for register in new:
        connections = cells[register]["connections"]
        pins = [["D"] + source(connections["D"][0])]
        pins.append(["CLK", "sibling", sibling(register, "CLK"), "CLK"])
        reset = connections["RESET_B"][0]
        if reset in driver and TIE.match(cells[driver[reset][0]]["type"]):
            pins.append(["RESET_B"] + source(reset))
        else:
            pins.append(["RESET_B", "sibling", sibling(register, "RESET_B"), "RESET_B"])
        entries.append(["new", register, cells[register]["type"], pins])

    # Every other unproven point must be a net driven by a changed register
    # (a port or bus is one point, so its other bits come from registers whose
    # inputs were proved)
    q_nets = {cells[r]["connections"]["Q"][0] for r in changed | set(new)}
    register_nets = {cells[r]["connections"].get("Q", [None])[0] for r in registers}
    for point in unproven:
        if point.endswith("_reg/D") or point in follows:
            continue
        net = module["netnames"].get(point)
        if net is None or not set(net["bits"]) & q_nets or not set(net["bits"]) <= register_nets:
            sys.exit(f"cones: unproven point {point} is neither a register input nor a changed register's output")

    # Every load of a new register must lie in a copied cone
    new_bits = {cells[r]["connections"]["Q"][0] for r in new}
    for name, cell in cells.items():
        if name in gates or name in changed or name in new:
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input" and set(bits) & new_bits:
                sys.exit(f"cones: {name}/{pin} reads a new register but is not copied")

    with open(out_file, "w") as out:
        out.write("# Generated by eco/resend/cones.py from the patched synthesis\n")
        out.write(f"set resend_registers {{\n")
        for entry in entries:
            kind, name, master, pins = entry
            out.write("  {" + " ".join([kind, tcl_word(name), master,
                      "{" + " ".join("{" + " ".join(tcl_word(w) for w in p) + "}" for p in pins) + "}"]) + "}\n")
        out.write("}\n")
        out.write("set resend_gates {\n")
        for name, (master, pins) in sorted(gates.items()):
            out.write("  {" + " ".join([tcl_word(name), master,
                      "{" + " ".join("{" + " ".join(tcl_word(w) for w in p) + "}" for p in pins) + "}"]) + "}\n")
        out.write("}\n")
    print(f"cones: {len(changed & old_registers)} changed registers, {len(new)} new registers, "
          f"{len(gates)} gates to copy")
    for register in sorted(changed & old_registers):
        print(f"  changed  {register}")
    for register in new:
        print(f"  new      {register}")


if __name__ == "__main__":
    main(*sys.argv[1:])
