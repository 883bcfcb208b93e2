"""Estimate LEF and Liberty of smu_bank, used at the top until the placed bank's views exist."""

import argparse
import json

# outline and pins
WIDTH = 120.96
HEIGHT = 81.0
PIN_LAYER = "M4"
PIN_PITCH = 0.096
PIN_DEPTH = 0.3
PIN_HALF_WIDTH = 0.012
OBSTRUCTED = ["M1", "M2", "M3", "M4", "M5"]

# M6 supply straps, as the bank's grid leaves them
STRAP_LAYER = "M6"
STRAP_WIDTH = 0.576
STRAP_PITCH = 5.4
STRAP_OFFSET = 2.7

# Timing at the pins with ideal clocks, at SS (ps, fF). A port register
# stands a few buffers behind each pin, and the response queue head drives
# each output. The faster corners scale by the kit's cell speed ratio.
INPUT_SETUP = 150.0
INPUT_HOLD = 10.0
CLOCK_TO_OUTPUT = 200.0
OUTPUT_PS_PER_FF = 2.0
OUTPUT_SLEW = 20.0
OUTPUT_SLEW_PER_FF = 4.0
INPUT_CAP = 1.0
CLOCK_CAP = 2.0
CORNER_SCALE = {"SS": 1.0, "TT": 0.7, "FF": 0.55}


def bits(ports):
    """Port bits in declaration order, as (name, direction)."""
    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        if width == 1:
            yield name, direction
        else:
            for index in range(width):
                yield f"{name}[{index}]", direction


def write_lef(path, pins):
    first = (HEIGHT - PIN_PITCH * (len(pins) - 1)) / 2
    first = round(first / 0.048) * 0.048 + 0.012
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO smu_bank",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {WIDTH:.3f} BY {HEIGHT:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for index, (name, direction) in enumerate(pins):
        y = first + index * PIN_PITCH
        use = "CLOCK" if name == "clk_core" else "SIGNAL"
        lines += [
            f"  PIN {name}",
            f"    DIRECTION {'INPUT' if direction == 'input' else 'OUTPUT'} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {PIN_LAYER} ;",
            f"        RECT 0.000 {y - PIN_HALF_WIDTH:.3f} {PIN_DEPTH:.3f} {y + PIN_HALF_WIDTH:.3f} ;",
            "    END",
            f"  END {name}",
        ]
    straps = {"VDD": [], "VSS": []}
    y = STRAP_OFFSET
    net = "VDD"
    while y + STRAP_WIDTH < HEIGHT:
        straps[net].append(y)
        net = "VSS" if net == "VDD" else "VDD"
        y += STRAP_PITCH
    for net, rows in straps.items():
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;", "    PORT", f"      LAYER {STRAP_LAYER} ;"]
        for y in rows:
            lines.append(f"        RECT 0.000 {y:.3f} {WIDTH:.3f} {y + STRAP_WIDTH:.3f} ;")
        lines += ["    END", f"  END {net}"]
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        left = PIN_DEPTH + 0.1 if layer == PIN_LAYER else 0.0
        lines += [f"    LAYER {layer} ;", f"      RECT {left:.3f} 0.000 {WIDTH:.3f} {HEIGHT:.3f} ;"]
    # M6 is the bank's own top routing layer: block it between the straps
    lines.append(f"    LAYER {STRAP_LAYER} ;")
    edges = sorted(y for rows in straps.values() for y in rows)
    bottom = 0.0
    for y in edges:
        lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {y - 0.1:.3f} ;")
        bottom = y + STRAP_WIDTH + 0.1
    lines.append(f"      RECT 0.000 {bottom:.3f} {WIDTH:.3f} {HEIGHT:.3f} ;")
    lines += ["  END", "END smu_bank", "END LIBRARY", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def scalar(value):
    return f'values ("{value:.1f}");'


def load_table(base, slope):
    return f'index_1 ("1.0, 100.0"); values ("{base:.1f}, {base + 99 * slope:.1f}");'


def pin_timing(name, direction, scale):
    if name == "clk_core":
        return ["      clock : true;", f"      capacitance : {CLOCK_CAP};"]
    if direction == "input":
        lines = [f"      capacitance : {INPUT_CAP};"]
        for kind, value in (("setup_rising", INPUT_SETUP * scale), ("hold_rising", INPUT_HOLD * scale)):
            lines += [
                "      timing () {",
                '        related_pin : "clk_core";',
                f"        timing_type : {kind};",
                f"        rise_constraint (scalar) {{ {scalar(value)} }}",
                f"        fall_constraint (scalar) {{ {scalar(value)} }}",
                "      }",
            ]
        return lines
    return [
        "      max_capacitance : 100;",
        "      timing () {",
        '        related_pin : "clk_core";',
        "        timing_type : rising_edge;",
        f"        cell_rise (load_1d) {{ {load_table(CLOCK_TO_OUTPUT * scale, OUTPUT_PS_PER_FF * scale)} }}",
        f"        cell_fall (load_1d) {{ {load_table(CLOCK_TO_OUTPUT * scale, OUTPUT_PS_PER_FF * scale)} }}",
        f"        rise_transition (load_1d) {{ {load_table(OUTPUT_SLEW, OUTPUT_SLEW_PER_FF)} }}",
        f"        fall_transition (load_1d) {{ {load_table(OUTPUT_SLEW, OUTPUT_SLEW_PER_FF)} }}",
        "      }",
    ]


def write_lib(path, ports, scale):
    widths = sorted({len(port["bits"]) for port in ports.values() if len(port["bits"]) > 1})
    lines = [
        "library (smu_bank) {",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        "  nom_process : 1;",
        "  nom_temperature : 25;",
        "  nom_voltage : 0.7;",
        "  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  default_max_transition : 320;",
        '  lu_table_template (load_1d) { variable_1 : total_output_net_capacitance; index_1 ("1.0, 100.0"); }',
    ]
    for width in widths:
        lines.append(f"  type (bus{width}) {{ base_type : array; data_type : bit; bit_width : {width}; "
                     f"bit_from : {width - 1}; bit_to : 0; downto : true; }}")
    lines += [
        "  cell (smu_bank) {",
        f"    area : {WIDTH * HEIGHT:.2f};",
        "    interface_timing : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }",
        "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }",
    ]
    for name, port in ports.items():
        width = len(port["bits"])
        direction = port["direction"]
        if width == 1:
            lines.append(f"    pin ({name}) {{")
            lines.append(f"      direction : {direction};")
            lines += pin_timing(name, direction, scale)
        else:
            lines.append(f"    bus ({name}) {{")
            lines.append(f"      bus_type : bus{width};")
            lines.append(f"      direction : {direction};")
            lines += pin_timing(name, direction, scale)
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ports", help="Yosys JSON of the bank's module")
    parser.add_argument("views", help="folder for smu_bank.lef and smu_bank_CORNER.lib")
    args = parser.parse_args()
    with open(args.ports) as handle:
        module = json.load(handle)["modules"]["smu_bank"]
    pins = list(bits(module["ports"]))
    write_lef(f"{args.views}/smu_bank.lef", pins)
    for corner, scale in CORNER_SCALE.items():
        write_lib(f"{args.views}/smu_bank_{corner}.lib", module["ports"], scale)


if __name__ == "__main__":
    main()
