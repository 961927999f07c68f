#!/usr/bin/env python3
# Spare map test layouts

import argparse
import re
import sys

DBU = 1000
SITE = 480
ROW = 3780
CORE_X = 365280
CORE_Y = 366660

SPARES = [
    ("nand2", "sg13g2_nand2_1", ["A", "B"]),
    ("nor2", "sg13g2_nor2_1", ["A", "B"]),
    ("and2", "sg13g2_and2_1", ["A", "B"]),
    ("or2", "sg13g2_or2_1", ["A", "B"]),
    ("inv", "sg13g2_inv_1", ["A"]),
    ("buf", "sg13g2_buf_2", ["A"]),
    ("mux2", "sg13g2_mux2_1", ["A0", "A1", "S"]),
    ("aoi22", "sg13g2_a22oi_1", ["A1", "A2", "B1", "B2"]),
    ("oai21", "sg13g2_o21ai_1", ["A1", "A2", "B1"]),
    ("xor2", "sg13g2_xor2_1", ["A", "B"]),
    ("dff", "sg13g2_sdfrbpq_1", ["CLK", "D", "SCD", "SCE", "RESET_B"]),
]
UNITS = ["u_regs.", "u_spi.", "u_loop.", "u_results."]
UNITS += [f"gen_lane\\[{lane}\\].u_lane.{part}." for lane in range(4) for part in ("u_sequencer", "u_host")]


def widths(lef_path):
    with open(lef_path) as lef:
        text = lef.read()
    return {name: round(float(width) * DBU) for name, width in
            re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY", text, re.M | re.S)}


# Write a small layout that meets every rule of the spare map: two SRAMs
# with a channel between them, a clock and a scan chain in the registers,
# the revision pairs reading 0x02, and two islands among each unit's cells.

def make(args):
    width = widths(args.lef)
    components = []
    nets = []
    rows = []
    for index in range(48):
        orient = "N" if index % 2 == 0 else "FS"
        rows.append(f"ROW ROW_{index} CoreSite {CORE_X} {CORE_Y + index * ROW} {orient} DO 4000 BY 1 STEP {SITE} 0 ;")

    def place(name, master, x, row, status="PLACED"):
        orient = "N" if row % 2 == 0 else "FS"
        components.append(f"    - {name} {master} + {status} ( {x} {CORE_Y + row * ROW} ) {orient} ;")
        return x + width[master]

    # islands, two to each unit, one unit every 100 um
    for island in range(len(UNITS) * 2):
        number = f"{island:03d}"
        x0 = CORE_X + 40000 + island * 60000
        x = x0
        low = f"spare_i{number}_low_0"
        high = f"spare_i{number}_high_0"
        loads = {low: [], high: []}
        for kind, master, inputs in SPARES:
            row = 11 if kind != "dff" else 12
            if kind == "dff":
                place(f"spare_i{number}_{kind}_0", master, x0, row, "FIXED")
            else:
                x = place(f"spare_i{number}_{kind}_0", master, x, row, "FIXED")
            for pin in inputs:
                loads[high if pin == "RESET_B" else low].append(f"( spare_i{number}_{kind}_0 {pin} )")
        place(f"spare_i{number}_tie_low_0", "sg13g2_tielo", x, row=11, status="FIXED")
        place(f"spare_i{number}_tie_high_0", "sg13g2_tiehi", x0 + width["sg13g2_sdfrbpq_1"], 12, "FIXED")
        nets.append(f"    - {low} ( spare_i{number}_tie_low_0 L_LO ) {' '.join(loads[low])} + USE SIGNAL ;")
        nets.append(f"    - {high} ( spare_i{number}_tie_high_0 L_HI ) {' '.join(loads[high])} + USE SIGNAL ;")

        # four cells of the island's unit in the rows beside it, in a chain
        unit = UNITS[island // 2]
        previous = f"in_{island}"
        nets.append(f"    - {previous} ( PIN {previous} ) ( {unit}cell_{island}_0 A ) + USE SIGNAL ;")
        for cell in range(4):
            name = f"{unit}cell_{island}_{cell}"
            place(name, "sg13g2_inv_1", x0 + cell * 4 * SITE, 10)
            if cell < 3:
                after = f"{unit}cell_{island}_{cell + 1}"
                nets.append(f"    - {unit}n_{island}_{cell} ( {name} Y ) ( {after} A ) + USE SIGNAL ;")

    # Clock two registers through a buffer. The net ahead of the buffer is
    # not marked as clock, so that the check must trace it.
    clock = ["( u_regs.clkbuf_0 X )"]
    for flop in range(2):
        name = f"u_regs.state_reg_{flop}"
        place(name, "sg13g2_sdfrbpq_1", CORE_X + 40000 + flop * 20000, 8)
        clock.append(f"( {name} CLK )")
    place("u_regs.clkbuf_0", "sg13g2_buf_2", CORE_X + 80000, 8)
    nets.append("    - clk ( PIN clk ) ( u_regs.clkbuf_0 A ) + USE SIGNAL ;")
    nets.append(f"    - u_regs.clk ( u_regs.clkbuf_0 X ) {' '.join(clock[1:])} + USE CLOCK ;")
    nets.append("    - scan_in ( PIN scan_in ) ( u_regs.state_reg_0 SCD ) + USE SIGNAL ;")
    nets.append("    - u_regs.scan_1 ( u_regs.state_reg_0 Q ) ( u_regs.state_reg_1 SCD ) + USE SIGNAL ;")
    nets.append("    - scan_en ( PIN scan_en ) ( u_regs.state_reg_0 SCE ) ( u_regs.state_reg_1 SCE ) + USE SIGNAL ;")
    nets.append("    - rst_n ( PIN rst_n ) ( u_regs.state_reg_0 RESET_B ) ( u_regs.state_reg_1 RESET_B ) "
                "+ USE SIGNAL ;")
    nets.append("    - u_regs.d ( u_regs.cell_0_3 Y ) ( u_regs.state_reg_0 D ) ( u_regs.state_reg_1 D ) + USE SIGNAL ;")

    # revision pairs reading 0x02, each with its read gate
    for bit in range(8):
        x = CORE_X + 80000 + bit * 8000
        base = f"u_regs.gen_revision\\[{bit}\\].u_revision"
        place(f"{base}.u_high", "sg13g2_tiehi", x, 6)
        place(f"{base}.u_low", "sg13g2_tielo", x + width["sg13g2_tiehi"], 6)
        place(f"u_regs.revision_read_{bit}", "sg13g2_inv_1", x, 5)
        side = "u_high L_HI" if bit == 1 else "u_low L_LO"
        nets.append(f"    - revision_net_{bit} ( {base}.{side} ) ( u_regs.revision_read_{bit} A ) + USE SIGNAL ;")

    # two SRAMs 40 um apart, far from the islands
    sram_y = CORE_Y + 600000
    components.append(f"    - u_sram_low RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( {CORE_X} {sram_y} ) N ;")
    components.append(f"    - u_sram_high RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( {CORE_X} {sram_y + 104360} ) N ;")

    with open(args.out, "w") as out:
        out.write("VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"[]\" ;\nDESIGN spare_test ;\n")
        out.write(f"UNITS DISTANCE MICRONS {DBU} ;\nDIEAREA ( 0 0 ) ( 2700000 2190000 ) ;\n")
        out.write("\n".join(rows) + "\n")
        out.write(f"COMPONENTS {len(components)} ;\n" + "\n".join(components) + "\nEND COMPONENTS\n")
        out.write(f"NETS {len(nets)} ;\n" + "\n".join(nets) + "\nEND NETS\nEND DESIGN\n")
    print(f"layout: {args.out}, {len(components)} components, {len(nets)} nets")


# Write the spare, tie and revision cells of a layout as a netlist, for a
# layout that keeps each net on one line

def netlist(args):
    with open(args.good) as good:
        text = good.read()
    masters = dict(re.findall(r"^\s+- (\S+) (\S+) \+", text[:nets_start(text)], re.M))
    pins = {name: {} for name in masters if name.startswith(("spare_", "u_regs.gen_revision"))}
    for net, connections in re.findall(r"^\s+- (\S+) ((?:\( \S+ \S+ \) )+)", text[nets_start(text):], re.M):
        for name, pin in re.findall(r"\( (\S+) (\S+) \)", connections):
            if name in pins:
                pins[name][pin] = net
    with open(args.out, "w") as out:
        out.write("module spare_test ();\n")
        for name, connections in pins.items():
            plain = name.replace("\\", "")
            instance = f"\\{plain} " if "[" in plain else plain
            ports = ", ".join(f".{pin}({net})" for pin, net in connections.items())
            out.write(f" {masters[name]} {instance} ({ports});\n")
        out.write("endmodule\n")
    print(f"layout: {args.out}, {len(pins)} spare, tie and revision cells")


# Bad inputs, each a small edit of a good layout

def first(pattern, text, what):
    found = re.search(pattern, text, re.M)
    if not found:
        sys.exit(f"layout: no {what} to edit")
    return found


def nets_start(text):
    return first(r"^NETS \d+ ;$", text, "NETS section").end()


def remove_pin(text, connection):
    text, count = re.subn(re.escape(connection) + r" ?", "", text, count=1)
    if count != 1:
        sys.exit(f"layout: no {connection} to remove")
    return text


def add_pin(text, connection, pattern, what):
    target = first(pattern, text[nets_start(text):], what)
    at = nets_start(text) + target.end(1)
    return text[:at] + " " + connection + text[at:]


def move_pin(text, connection, pattern, what):
    return add_pin(remove_pin(text, connection), connection, pattern, what)


def spare(text, kind):
    return first(rf"^\s+- (spare_i\d{{3}}_{kind}_\d+) ", text, f"{kind} spare").group(1)


def functional_net(pin, cell=""):
    return rf"^\s+- (\S+(?: \( \S+ \S+ \))*? \( (?!PIN|spare_)(?:\S+\.)?{cell}\S* {pin} \))"


def move_cell(text, name, x=None, y=None, shift=0):
    found = first(rf"^(\s+- {re.escape(name)} \S+ \+ \S+ \( )(\d+) (\d+)", text, name)
    x = int(found.group(2)) + shift if x is None else x
    y = int(found.group(3)) if y is None else y
    return text[:found.start(2)] + f"{x} {y}" + text[found.end(3):]


def edit(args):
    with open(args.good) as good:
        text = good.read()
    case = args.case

    if case == "untied":
        text = remove_pin(text, f"( {spare(text, 'nand2')} A )")
    elif case == "output":
        text = add_pin(text, f"( {spare(text, 'inv')} Y )", functional_net(r"\S+"), "functional net")
    elif case == "clock":
        text = move_pin(text, f"( {spare(text, 'dff')} CLK )", functional_net("CLK"), "clock net")
    elif case == "clock_root":
        text = move_pin(text, f"( {spare(text, 'dff')} CLK )", functional_net("A", "clkbuf"), "clock buffer net")
    elif case == "scan":
        text = move_pin(text, f"( {spare(text, 'dff')} SCD )", functional_net("SCD"), "scan net")
    elif case == "missing":
        name = spare(text, "xor2")
        text = re.sub(rf"^\s+- {name} .*\n", "", text, count=1, flags=re.M)
        text = re.sub(rf"\( {name} \S+ \) ?", "", text)
    elif case == "apart":
        text = move_cell(text, "u_regs.gen_revision\\[3\\].u_revision.u_low", shift=20 * SITE)
    elif case == "revision":
        high = "( u_regs.gen_revision\\[0\\].u_revision.u_high L_HI )"
        low = "( u_regs.gen_revision\\[0\\].u_revision.u_low L_LO )"
        if low not in text:
            sys.exit("layout: bit 0 does not read low")
        text = text.replace(low, high, 1)
    elif case == "halo":
        sram = first(r"^\s+- \S+ RM_IHPSG13\S+ \+ FIXED \( (\d+) (\d+) \)", text, "SRAM")
        text = move_cell(text, spare(text, "nor2"), int(sram.group(1)) + 100000, int(sram.group(2)) - 3 * ROW)
    elif case == "notch":
        with open(args.outline) as outline:
            tcl = outline.read()
        origin = [float(value) for value in first(r"^dict set plan origin \{(.*)\}", tcl, "origin").group(1).split()]
        notch = [float(value) for value in first(r"^dict set plan notch \{(.*)\}", tcl, "notch").group(1).split()]
        x = round((origin[0] + notch[0] + 50.0) * DBU)
        y = round((origin[1] + notch[1] + 50.0) * DBU)
        text = move_cell(text, spare(text, "or2"), x, y)
    elif case == "netlist":
        text, count = re.subn(r"\.A\(spare_i(\d{3})_low_(\d+)\)", r".A(spare_i\1_high_\2)", text, count=1)
        if count != 1:
            sys.exit("layout: no spare input in the netlist")
    elif case == "truncated":
        text = text[:nets_start(text) + (len(text) - nets_start(text)) // 2]
    else:
        sys.exit(f"layout: unknown case {case}")
    with open(args.out, "w") as out:
        out.write(text)


def main():
    parser = argparse.ArgumentParser(description="Spare map test layouts")
    commands = parser.add_subparsers(dest="command", required=True)
    maker = commands.add_parser("make")
    maker.add_argument("--lef", required=True)
    maker.add_argument("--out", required=True)
    writer = commands.add_parser("netlist")
    writer.add_argument("--good", required=True)
    writer.add_argument("--out", required=True)
    editor = commands.add_parser("edit")
    editor.add_argument("case")
    editor.add_argument("--good", required=True)
    editor.add_argument("--outline", required=True)
    editor.add_argument("--out", required=True)
    args = parser.parse_args()
    {"make": make, "netlist": netlist, "edit": edit}[args.command](args)


if __name__ == "__main__":
    main()
