#!/usr/bin/env python3
# Synthetic hand-off views

# The ports keep the levels' names at reduced widths, and each layer of the layout holds one shape.

import shutil
import sys
from pathlib import Path

import klayout.db as kdb

OUTLINES = {"btb_bank": (72.036, 181.44), "btb_top": (198.99, 397.98)}
BANK_ORIGINS = [(0.0, 0.0), (126.954, 0.0), (0.0, 216.54), (126.954, 216.54)]
CORNERS = {"slow": (0.63, 100.0, 1.0), "fast": (0.77, 0.0, 0.55)}
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}
DIE_AREA = 235
DATABASE_UNIT = 0.00025

PORTS = {
    "btb_bank": [
        ("input", "clk", 1), ("input", "rst_n", 1), ("input", "scan_en", 1), ("input", "scan_in", 2),
        ("output", "scan_out", 2), ("input", "lookup_valid", 1), ("input", "lookup_set", 8),
        ("input", "lookup_context", 2), ("output", "result_hit", 1), ("output", "result_target", 8),
        ("input", "demote_valid", 1), ("input", "demote_set", 8), ("input", "invalidate_valid", 1),
        ("output", "event_demote_dropped", 1),
    ],
    "btb_top": [
        ("input", "clk", 1), ("input", "rst_n", 1), ("input", "pclk", 1), ("input", "presetn", 1),
        ("input", "fetch_lookup_valid", 1), ("input", "fetch_lookup", 8), ("output", "fetch_result", 8),
        ("input", "retire_valid", 2), ("output", "retire_ready", 1), ("input", "fill_in_data", 8),
        ("output", "fill_out_data", 8), ("input", "apb_psel", 1), ("output", "apb_prdata", 4),
        ("input", "scan_en", 1), ("input", "scan_in", 11), ("output", "scan_out", 11),
    ],
}


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width - 1, -1, -1)]


def pins(level):
    return [(direction, bit) for direction, name, width in PORTS[level] for bit in bits(name, width)]


# LEF

def write_lef(folder, level):
    width, height = OUTLINES[level]
    supply_layer = "M6" if level == "btb_bank" else "M7"
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "UNITS", "    DATABASE MICRONS 1000 ;",
             "END UNITS", "", f"MACRO {level}", f"  FOREIGN {level} 0 0 ;", "  CLASS BLOCK ;",
             f"  SIZE {width:g} BY {height:g} ;"]
    for index, (direction, pin) in enumerate(pins(level)):
        x = 2.0 + 0.192 * index
        lines += [f"  PIN {pin}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  "      LAYER M5 ;", f"        RECT  {x:.3f} 0 {x + 0.024:.3f} 0.192 ;", "    END", f"  END {pin}"]
    for supply, use, y in (("VSS", "GROUND", 10.0), ("VDD", "POWER", 20.0)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {supply_layer} ;", f"        RECT  1.08 {y:.3f} {width - 1.08:.3f} {y + 0.288:.3f} ;",
                  "    END", f"  END {supply}"]
    lines += ["  OBS"]
    for metal in ("M1", "M2", "M3", "M4", "M5"):
        lines += [f"    LAYER {metal} ;", f"      RECT  0 0 {width:g} {height:g} ;"]
    lines += ["  END", f"END {level}", "END LIBRARY", ""]
    (folder / f"{level}.lef").write_text("\n".join(lines))


# Liberty

def write_liberty(folder, level, corner):
    voltage, temperature, scale = CORNERS[corner]
    lines = [f"library ({level}_{corner}) {{", '  comment                        : "";',
             "  delay_model                    : table_lookup;", "  capacitive_load_unit (1,fF);",
             '  time_unit                      : "1ps";', '  voltage_unit                   : "1v";',
             "  nom_process                    : 1.0;", f"  nom_temperature                : {temperature:.1f};",
             f"  nom_voltage                    : {voltage:.2f};", "",
             "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             '    index_1("1.44000,  2.88000,  5.76000");', "  }"]
    for direction, name, width in PORTS[level]:
        if width > 1:
            lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;",
                      f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += ["", f'  cell ("{level}") {{', "    interface_timing : true;"]

    def pin_group(direction, pin, index, indent):
        pad = " " * indent
        group = [f'{pad}pin("{pin}") {{', f"{pad}  direction : {direction};"]
        if pin in ("clk", "pclk"):
            return group + [f"{pad}  clock : true;", f"{pad}  capacitance : 1.2;", f"{pad}}}"]
        clock = "pclk" if pin.startswith("apb_") else "clk"
        if direction == "output":
            delays = ", ".join(f"{(140.0 + 3.0 * index + 4.0 * step) * scale:.5f}" for step in range(3))
            group += [f"{pad}  timing() {{", f'{pad}    related_pin : "{clock}";',
                      f"{pad}    timing_type : rising_edge;"]
            for table in ("cell_rise", "cell_fall"):
                group += [f"{pad}    {table}(template_1) {{", f'{pad}      values("{delays}");', f"{pad}    }}"]
            group += [f"{pad}  }}"]
        else:
            setup = f"{(60.0 + 2.0 * index) * scale:.5f}"
            group += [f"{pad}  capacitance : 0.6;", f"{pad}  max_transition : 320;", f"{pad}  timing() {{",
                      f'{pad}    related_pin : "{clock}";', f"{pad}    timing_type : setup_rising;",
                      f"{pad}    rise_constraint(scalar) {{", f'{pad}      values("{setup}");', f"{pad}    }}",
                      f"{pad}  }}"]
        return group + [f"{pad}}}"]

    index = 0
    for direction, name, width in PORTS[level]:
        if width == 1:
            lines += pin_group(direction, name, index, 4)
            index += 1
            continue
        lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in bits(name, width):
            lines += pin_group(direction, bit, index, 6)
            index += 1
        lines += ["    }"]
    for supply in ("VSS", "VDD"):
        lines += [f'    pin("{supply}") {{', "      direction : input;", "    }"]
    lines += ["  }", "}", ""]
    (folder / f"{level}_{corner}.lib").write_text("\n".join(lines))


# Verilog netlists

def declarations(level):
    names = [name for _, name, _ in PORTS[level]]
    lines = [f"module {level} ({', '.join(names)});"]
    for direction, name, width in PORTS[level]:
        span = f"[{width - 1}:0] " if width > 1 else ""
        lines.append(f" {direction} {span}{name};")
    return lines


def write_netlists(folder):
    bank = declarations("btb_bank") + ["", " DFFHQNx1_ASAP7_75t_R result_hit_reg (.CLK(clk), .D(lookup_valid),"
                                           " .QN(result_hit));", "endmodule", ""]
    (folder / "btb_bank.v").write_text("\n".join(bank))

    top = declarations("btb_top") + [" wire [3:0] bank_hit;", ""]
    for number in range(4):
        top += [f" btb_bank u_bank{number} (.clk(clk),", "    .rst_n(rst_n),", "    .scan_en(scan_en),",
                f"    .scan_in(scan_in[{2 * number + 1}:{2 * number}]),", f"    .result_hit(bank_hit[{number}]));"]
    top += ["endmodule", ""]
    (folder / "btb_top.v").write_text("\n".join(top))


# GDS

def shapes(layout, cell, width, height, metals):
    cell.shapes(layout.layer(DIE_AREA, 0)).insert(kdb.DBox(0, 0, width, height))
    for step, metal in enumerate(metals):
        y = 5.0 + 2.0 * step
        cell.shapes(layout.layer(METALS[metal], 0)).insert(kdb.DBox(1.08, y, width - 1.08, y + 0.288))


def bank_cell(layout):
    flop = layout.create_cell("DFFHQNx1_ASAP7_75t_R")
    flop.shapes(layout.layer(METALS["M1"], 0)).insert(kdb.DBox(0, 0, 0.072, 1.08))
    bank = layout.create_cell("btb_bank")
    shapes(layout, bank, *OUTLINES["btb_bank"], ["M1", "M2", "M3", "M4", "M5", "M6"])
    bank.insert(kdb.DCellInstArray(flop.cell_index(), kdb.DTrans(2.16, 2.16)))
    return bank


def write_gds(folder):
    layout = kdb.Layout()
    layout.dbu = DATABASE_UNIT
    bank_cell(layout)
    layout.write(str(folder / "btb_bank.gds"))

    layout = kdb.Layout()
    layout.dbu = DATABASE_UNIT
    bank = bank_cell(layout)
    top = layout.create_cell("btb_top")
    shapes(layout, top, *OUTLINES["btb_top"], list(METALS))
    for x, y in BANK_ORIGINS:
        top.insert(kdb.DCellInstArray(bank.cell_index(), kdb.DTrans(x, y)))
    layout.write(str(folder / "btb_top.gds"))


# SPEF

def write_spef(folder, level, corner):
    names = [pin for _, pin in pins(level)]
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{level}"', '*DATE "synthetic"', '*VENDOR "none"',
             '*PROGRAM "make_views.py"', '*VERSION "1"', f'*DESIGN_FLOW "CORNER {corner}"', "*DIVIDER /",
             "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM",
             "*L_UNIT 1 UH", "", "*NAME_MAP", ""]
    lines += [f"*{index + 1} {name}" for index, name in enumerate(names)]
    for index, (direction, _) in enumerate(pins(level)):
        lines += ["", f"*D_NET *{index + 1} 0.{index + 100}", "*CONN", f"*P *{index + 1} {direction[0].upper()}",
                  "*CAP", f"1 *{index + 1} 0.{index + 100}", "*END"]
    (folder / f"{level}_{corner}.spef").write_text("\n".join(lines) + "\n")


folder = Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
root = Path(__file__).resolve().parents[3]
for level in OUTLINES:
    write_lef(folder, level)
    for corner in CORNERS:
        write_liberty(folder, level, corner)
        write_spef(folder, level, corner)
    for mode in ("func", "shift"):
        shutil.copyfile(root / "constraints" / f"{level}.{mode}.sdc", folder / f"{level}_{mode}.sdc")
write_netlists(folder)
write_gds(folder)
print(f"make_views: 18 views in {folder}")
