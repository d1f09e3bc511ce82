#!/usr/bin/env python3
# Every size and delay here is an estimate. The views stand in for the tile
# until its own abstract exists, so results that rest on them are estimates too.

import argparse
import re
import sys

M5_PITCH = 0.048
M5_OFFSET = 0.012
PIN_WIDTH = 0.024
PIN_DEPTH = 0.6
PIN_TRACKS = 3
STRAP_WIDTH = 0.12
STRAP_SPACING = 0.072
STRAP_PITCH = 5.4
STRAP_OFFSET = 1.5
STRAP_BOTTOM = 2.0

# estimates at SS, 0.63 V, 100 C, in ps and fF
INPUT_SETUP = 60.0
INPUT_HOLD = 20.0
CLOCK_TO_OUTPUT = 200.0
OUTPUT_TRANSITION = 25.0
INPUT_CAP = 0.6
CLOCK_CAP = 2.0

PORT_RE = re.compile(r"^\s*(input|output)\s+(?:logic|wire)?\s*(?:\[([^:\]]+):([^\]]+)\])?\s*(\w+)")
PARAM_RE = re.compile(r"^\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);")


def read_parameters(path):
    values = {}
    with open(path) as package:
        for line in package:
            match = PARAM_RE.match(line)
            if match:
                values[match.group(1)] = evaluate(match.group(2), values)
    return values


def evaluate(expression, values):
    if not re.fullmatch(r"[\w\s+\-*/()]+", expression):
        sys.exit(f"cannot evaluate '{expression}'")
    return int(eval(expression.replace("/", "//"), {"__builtins__": {}}, values))


def read_ports(path, values):
    ports = []
    inside = False
    with open(path) as source:
        for line in source:
            if re.match(r"^\s*module\s+dmu_tile\b", line):
                inside = True
            if not inside:
                continue
            match = PORT_RE.match(line)
            if match:
                direction, msb, lsb, name = match.groups()
                width = evaluate(msb, values) - evaluate(lsb, values) + 1 if msb is not None else 1
                ports.append((name, direction, width))
            if line.strip().startswith(");"):
                break
    if not ports:
        sys.exit(f"no dmu_tile ports found in {path}")
    return ports


def bits(port):
    name, _, width = port
    if width == 1:
        return [name]
    return [f"{name}[{bit}]" for bit in range(width)]


def edge_order(ports):
    """Lanes 0 to 2 west, replies and control in the middle, lanes 3 to 5 east."""
    by_name = {port[0]: port for port in ports}
    used = set()

    def lane(source):
        names = [f"lane_valid[{source}]"]
        names += [f"lane_data[{102 * source + bit}]" for bit in range(102)]
        names.append(f"lane_credit[{source}]")
        return names

    order = []
    for source in range(3):
        order += lane(source)
    middle_names = ["wm_step", "wm_valid", "held_step", "held_valid", "rsp_credit", "rsp_valid", "rsp_data",
                    "core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in",
                    "scan_out", "tile_up"]
    for name in middle_names:
        if name in by_name:
            order += bits(by_name[name])
    for source in range(3, 6):
        order += lane(source)
    used.update(order)
    for port in ports:
        for bit in bits(port):
            if bit not in used:
                order.append(bit)
                used.add(bit)
    expected = sum(port[2] for port in ports)
    if len(order) != expected:
        sys.exit(f"pin order has {len(order)} bits, ports have {expected}")
    return order


def snap(value, grid=0.001):
    return round(round(value / grid) * grid, 3)


def write_lef(path, ports, width, height):
    direction = {}
    for port in ports:
        for bit in bits(port):
            direction[bit] = port[1]
    order = edge_order(ports)
    span = (len(order) - 1) * PIN_TRACKS * M5_PITCH
    first_track = round(((width - span) / 2 - M5_OFFSET) / M5_PITCH)
    if first_track < 2:
        sys.exit(f"{len(order)} pins do not fit on a {width} um edge")

    straps = []
    x = STRAP_OFFSET
    net = "VDD"
    while x + STRAP_WIDTH < width - 0.5:
        straps.append((net, snap(x), snap(x + STRAP_WIDTH)))
        net = "VSS" if net == "VDD" else "VDD"
        x += STRAP_PITCH / 2

    lines = ["VERSION 5.8 ;", "BUSBITCHARS \"[]\" ;", "DIVIDERCHAR \"/\" ;", "",
             "MACRO dmu_tile", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;",
             f"  SIZE {width:.3f} BY {height:.3f} ;", "  SYMMETRY X Y ;"]
    for index, name in enumerate(order):
        center = M5_OFFSET + (first_track + index * PIN_TRACKS) * M5_PITCH
        use = "CLOCK" if name == "core_clk" else "SIGNAL"
        lines += [f"  PIN {name}", f"    DIRECTION {direction[name].upper()} ;", f"    USE {use} ;",
                  "    PORT", "      LAYER M5 ;",
                  f"        RECT {snap(center - PIN_WIDTH / 2):.3f} 0.000 "
                  f"{snap(center + PIN_WIDTH / 2):.3f} {PIN_DEPTH:.3f} ;",
                  "    END", f"  END {name}"]
    for supply in ("VDD", "VSS"):
        use = "POWER" if supply == "VDD" else "GROUND"
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  "      LAYER M5 ;"]
        for net, left, right in straps:
            if net == supply:
                lines.append(f"        RECT {left:.3f} {STRAP_BOTTOM:.3f} {right:.3f} {height:.3f} ;")
        lines += ["    END", f"  END {supply}"]

    # M5 obstruction leaves the pin band and the straps (with spacing) open
    lines += ["  OBS"]
    for layer in ("M1", "M2", "M3", "M4"):
        lines += [f"    LAYER {layer} ;", f"      RECT 0.000 0.000 {width:.3f} {height:.3f} ;"]
    lines.append("    LAYER M5 ;")
    left_edge = 0.0
    bottom = PIN_DEPTH + 0.4
    for _, left, right in straps:
        if left - STRAP_SPACING > left_edge:
            lines.append(f"      RECT {left_edge:.3f} {bottom:.3f} {snap(left - STRAP_SPACING):.3f} {height:.3f} ;")
        left_edge = snap(right + STRAP_SPACING)
    lines.append(f"      RECT {left_edge:.3f} {bottom:.3f} {width:.3f} {height:.3f} ;")
    lines += ["  END", "END dmu_tile", "", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def write_lib(path, ports, width, height):
    out = ["library (dmu_tile) {",
           "  delay_model : table_lookup ;",
           "  time_unit : \"1ps\" ;",
           "  voltage_unit : \"1V\" ;",
           "  current_unit : \"1mA\" ;",
           "  pulling_resistance_unit : \"1kohm\" ;",
           "  leakage_power_unit : \"1nW\" ;",
           "  capacitive_load_unit (1, ff) ;",
           "  nom_process : 1 ;",
           "  nom_voltage : 0.63 ;",
           "  nom_temperature : 100 ;",
           "  operating_conditions (slow) {",
           "    process : 1 ;", "    voltage : 0.63 ;", "    temperature : 100 ;", "  }",
           "  default_operating_conditions : slow ;",
           "  input_threshold_pct_rise : 50 ;", "  input_threshold_pct_fall : 50 ;",
           "  output_threshold_pct_rise : 50 ;", "  output_threshold_pct_fall : 50 ;",
           "  slew_lower_threshold_pct_rise : 10 ;", "  slew_lower_threshold_pct_fall : 10 ;",
           "  slew_upper_threshold_pct_rise : 90 ;", "  slew_upper_threshold_pct_fall : 90 ;",
           "  slew_derate_from_library : 1 ;",
           "  default_max_transition : 320 ;"]
    widths = sorted({port[2] for port in ports if port[2] > 1})
    for bus_width in widths:
        out += [f"  type (bus{bus_width}) {{", "    base_type : array ;", "    data_type : bit ;",
                f"    bit_width : {bus_width} ;", f"    bit_from : {bus_width - 1} ;", "    bit_to : 0 ;",
                "    downto : true ;", "  }"]
    out += ["  cell (dmu_tile) {", f"    area : {width * height:.3f} ;", "    dont_use : true ;",
            "    dont_touch : true ;", "    interface_timing : true ;",
            "    pg_pin (VDD) { pg_type : primary_power ; voltage_name : VDD ; }",
            "    pg_pin (VSS) { pg_type : primary_ground ; voltage_name : VSS ; }"]

    def scalar(value):
        return f"values (\"{value:.1f}\") ;"

    def pin_body(name, direction):
        if name == "core_clk":
            return ["direction : input ;", "clock : true ;", f"capacitance : {CLOCK_CAP} ;"]
        if direction == "input":
            return ["direction : input ;", f"capacitance : {INPUT_CAP} ;",
                    "timing () {", "  related_pin : \"core_clk\" ;", "  timing_type : setup_rising ;",
                    f"  rise_constraint (scalar) {{ {scalar(INPUT_SETUP)} }}",
                    f"  fall_constraint (scalar) {{ {scalar(INPUT_SETUP)} }}", "}",
                    "timing () {", "  related_pin : \"core_clk\" ;", "  timing_type : hold_rising ;",
                    f"  rise_constraint (scalar) {{ {scalar(INPUT_HOLD)} }}",
                    f"  fall_constraint (scalar) {{ {scalar(INPUT_HOLD)} }}", "}"]
        return ["direction : output ;", "max_capacitance : 40 ;",
                "timing () {", "  related_pin : \"core_clk\" ;", "  timing_type : rising_edge ;",
                f"  cell_rise (scalar) {{ {scalar(CLOCK_TO_OUTPUT)} }}",
                f"  cell_fall (scalar) {{ {scalar(CLOCK_TO_OUTPUT)} }}",
                f"  rise_transition (scalar) {{ {scalar(OUTPUT_TRANSITION)} }}",
                f"  fall_transition (scalar) {{ {scalar(OUTPUT_TRANSITION)} }}", "}"]

    for name, direction, port_width in ports:
        body = pin_body(name, direction)
        if port_width == 1:
            out.append(f"    pin ({name}) {{")
            out += ["      " + line for line in body]
            out.append("    }")
        else:
            out += [f"    bus ({name}) {{", f"      bus_type : bus{port_width} ;"]
            out += ["      " + line for line in body]
            out.append("    }")
    out += ["  }", "}", ""]
    with open(path, "w") as lib:
        lib.write("\n".join(out))


def write_ports(path, ports):
    lines = ["module dmu_tile ("]
    declarations = []
    for name, direction, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        declarations.append(f"  {direction} logic {vector}{name}")
    lines.append(",\n".join(declarations))
    lines += [");", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--verilog", required=True, help="file that declares module dmu_tile")
    parser.add_argument("--package", help="package whose integer localparams the port widths use")
    parser.add_argument("--width", type=float, default=0.0)
    parser.add_argument("--height", type=float, default=0.0)
    parser.add_argument("--lef")
    parser.add_argument("--lib")
    parser.add_argument("--ports", help="port-only module, so the top reads no tile internals")
    args = parser.parse_args()
    values = read_parameters(args.package) if args.package else {}
    ports = read_ports(args.verilog, values)
    if args.lef:
        write_lef(args.lef, ports, args.width, args.height)
    if args.lib:
        write_lib(args.lib, ports, args.width, args.height)
    if args.ports:
        write_ports(args.ports, ports)


if __name__ == "__main__":
    main()
