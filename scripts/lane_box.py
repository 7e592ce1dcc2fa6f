#!/usr/bin/env python3
"""Timing view of a lane as an empty box, from its synthesized ports and its port budgets, for a trial top."""
import argparse
import re
import sys


def ports_of(netlist, module):
    text = open(netlist).read()
    start = re.search(r"^module\s+%s\s*\(" % re.escape(module), text, re.M)
    if not start:
        sys.exit(f"lane_box: no module {module} in {netlist}")
    body = text[start.end():text.index("endmodule", start.end())]
    ports = []
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        for name in names.split(","):
            width = int(msb) - int(lsb) + 1 if msb else 0
            ports.append((name.strip(), direction, width))
    if not ports:
        sys.exit(f"lane_box: no ports read for {module}")
    return ports


def scalar(kind, value):
    return f"{kind}(box_slew) {{ values(\"{value:.1f}, {value:.1f}\"); }}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--insertion", type=float, required=True, help="lane tree, ps")
    parser.add_argument("--input-budget", type=float, required=True, help="ps")
    parser.add_argument("--output-budget", type=float, required=True, help="ps")
    parser.add_argument("--area", type=float, required=True, help="um2")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    ports = ports_of(args.netlist, args.module)
    if not any(name == args.clock and direction == "input" for name, direction, _ in ports):
        sys.exit(f"lane_box: {args.module} has no input {args.clock}")

    insertion = args.insertion
    lines = [
        f"library ({args.module}_{args.corner}) {{",
        "  delay_model : table_lookup;",
        "  time_unit : \"1ps\";",
        "  capacitive_load_unit (1,fF);",
        "  voltage_unit : \"1V\";",
        "  current_unit : \"1mA\";",
        "  leakage_power_unit : 1pW;",
        "  pulling_resistance_unit : \"1kohm\";",
        "  input_threshold_pct_rise : 50;",
        "  input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50;",
        "  output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10;",
        "  slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90;",
        "  slew_upper_threshold_pct_fall : 90;",
        "  lu_table_template(box_slew) {",
        "    variable_1 : input_net_transition;",
        "    index_1(\"0, 300\");",
        "  }",
    ]
    for width in sorted({width for _, _, width in ports if width}):
        lines += [f"  type(bus_{width}) {{", "    base_type : array;", "    data_type : bit;",
                  f"    bit_width : {width};", f"    bit_from : {width - 1};", "    bit_to : 0;", "    downto : true;", "  }"]
    lines += [f"  cell({args.module}) {{", f"    area : {args.area:.3f};", "    dont_touch : true;", "    dont_use : true;"]

    # Clock pin with the lane's tree, and every other port against the lane's registers behind that tree
    for name, direction, width in ports:
        group = f"bus(\"{name}\")" if width else f"pin(\"{name}\")"
        lines.append(f"    {group} {{")
        if width:
            lines.append(f"      bus_type : bus_{width};")
        lines.append(f"      direction : {direction};")
        if name == args.clock:
            lines += ["      clock : true;", "      capacitance : 1.0;"]
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                lines += ["      timing() {", f"        timing_type : {kind};", f"        {scalar('cell_rise', insertion)}",
                          f"        {scalar('cell_fall', insertion)}", "      }"]
        elif direction == "input":
            lines.append("      capacitance : 1.0;")
            for kind, value in (("setup_rising", args.input_budget - insertion), ("hold_rising", -insertion)):
                lines += ["      timing() {", f"        related_pin : \"{args.clock}\";", f"        timing_type : {kind};",
                          f"        {scalar('rise_constraint', value)}", f"        {scalar('fall_constraint', value)}", "      }"]
        else:
            delay = insertion + args.output_budget
            lines += ["      max_capacitance : 100.0;", "      timing() {", f"        related_pin : \"{args.clock}\";",
                      "        timing_type : rising_edge;", f"        {scalar('cell_rise', delay)}",
                      f"        {scalar('cell_fall', delay)}", f"        {scalar('rise_transition', 20.0)}",
                      f"        {scalar('fall_transition', 20.0)}", "      }"]
        lines.append("    }")
    lines += ["  }", "}", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"lane_box: {len(ports)} ports, tree {insertion:.1f} ps, budgets {args.input_budget:.0f} and "
          f"{args.output_budget:.0f} ps, {args.out}")


if __name__ == "__main__":
    main()
