#!/usr/bin/env python3
"""Turn the mapped ECO logic (eco/read_error/eco_logic.v after synthesis) into a Tcl list that
read_error_eco.tcl instantiates. Flip-flops take the name of the same register in the patched
synthesis, so that the equivalence check pairs them; other cells and nets get a prefix."""

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", re.M)
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}


def register_base(name):
    return name.lstrip("\\").split("$")[0]


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logic", help="mapped netlist of eco_read_error")
    parser.add_argument("synth", help="patched synthesis netlist of ring_fetcher")
    parser.add_argument("out", help="Tcl file to write")
    args = parser.parse_args()

    text = open(args.logic).read()
    module = text[text.index("module eco_read_error"):]
    module = module[:module.index("endmodule")]

    ports = {}
    for direction, msb, lsb, name in PORT.findall(module):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports[name] = (direction, width)

    synth_registers = {}
    for match in CELL.finditer(open(args.synth).read()):
        master, name = match.group(1), match.group(2)
        if master.startswith("DFF"):
            synth_registers[register_base(name)] = name.lstrip("\\")

    cells = []
    missing = []
    for match in CELL.finditer(module):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire"):
            continue
        pins = PIN.findall(body)
        if master.startswith("DFF"):
            base = register_base(name)
            if base not in synth_registers:
                missing.append(base)
                continue
            name = synth_registers[base]
        else:
            name = "eco_read_error" + name.lstrip("\\")
        connections = []
        for pin, net in pins:
            net = net.strip()
            if not net:
                continue
            port = re.match(r"^(\w+)(?:\[(\d+)\])?$", net)
            if port and port.group(1) in ports:
                net = "port:" + port.group(1) + ":" + (port.group(2) or "0")
            else:
                net = "eco_read_error_net" + re.sub(r"[^A-Za-z0-9_]", "_", net.lstrip("\\").replace(" ", ""))
            connections.append(pin)
            connections.append(net)
        cells.append((name, master, connections))

    if missing:
        sys.exit("registers of the ECO logic missing from the patched synthesis: " + ", ".join(missing[:10]))
    registers = [cell for cell in cells if cell[1].startswith("DFF")]
    if len(registers) != len(set(cell[0] for cell in registers)):
        sys.exit("two registers of the ECO logic map to one register of the patched synthesis")

    with open(args.out, "w") as out:
        out.write("# written by flow/scripts/read_error_patch.py from %s\n" % args.logic)
        out.write("set patch_ports {\n")
        for name, (direction, width) in ports.items():
            out.write("  %s %s %d\n" % (name, direction, width))
        out.write("}\n")
        out.write("set patch_cells {\n")
        for name, master, connections in cells:
            out.write("  {%s %s {%s}}\n" % (tcl_word(name), master, " ".join(tcl_word(c) for c in connections)))
        out.write("}\n")
    print("%d cells, %d of them registers, %d ports" % (len(cells), len(registers), len(ports)))


if __name__ == "__main__":
    main()
