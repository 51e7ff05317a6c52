#!/usr/bin/env python3
"""Timing arc ranges of the hand-off Liberty views."""
import sys

import check_handoff as liberty

LOAD = 0.020
GROUPS = {
    "west": lambda pin: pin.startswith("west_"),
    "ahb_in": lambda pin: pin.startswith("h") and pin not in ("hclk", "hreadyout", "hresp") and not pin.startswith("hrdata"),
    "core_rst_n": lambda pin: pin == "core_rst_n",
    "east": lambda pin: pin.startswith("east_") and pin != "east_clk",
    "east_clk": lambda pin: pin == "east_clk",
    "ahb_out": lambda pin: pin in ("hreadyout", "hresp") or pin.startswith("hrdata"),
    "scan_out": lambda pin: pin.startswith("scan_out"),
}
TABLES = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def templates(body):
    found = {}
    for name, kind, args, inner in body:
        if kind == "group" and name == "lu_table_template":
            indexes = {n: [float(v) for v in a[0].split(",")] for n, k, a, _ in inner
                       if k == "complex" and n.startswith("index_")}
            variables = {n: v for n, k, v, _ in inner if k == "attribute"}
            found[args[0]] = (indexes, variables)
    return found


def value_at_load(table_body, template_name, known):
    rows = [[float(v) for v in row.split(",")] for n, k, a, _ in table_body if n == "values" for row in a]
    if template_name == "scalar":
        return rows[0][0]
    indexes, variables = known[template_name]
    if len(rows) == 1:
        if variables.get("variable_1") != "total_output_net_capacitance":
            return rows[0][0]
        loads = indexes["index_1"]
    else:
        if variables.get("variable_2") != "total_output_net_capacitance":
            return rows[0][0]
        loads = indexes["index_2"]
    row = rows[0]
    for i in range(len(loads) - 1):
        if loads[i] <= LOAD <= loads[i + 1]:
            return row[i] + (row[i + 1] - row[i]) * (LOAD - loads[i]) / (loads[i + 1] - loads[i])
    return row[0]


def main():
    folder = sys.argv[1]
    for corner in liberty.CORNERS:
        _, body = liberty.parse_liberty(f"{folder}/bsync_{corner}.lib")
        known = templates(body)
        cell = [inner for n, k, a, inner in body if k == "group" and n == "cell"][0]
        ranges = {}
        for pin, pin_body in liberty.liberty_pins(cell).items():
            for name, kind, args, inner in pin_body:
                if kind != "group" or name != "timing":
                    continue
                attributes = liberty.attributes(inner)
                for table_name, table_kind, table_args, table_body in inner:
                    if table_kind != "group" or table_name not in TABLES:
                        continue
                    value = value_at_load(table_body, table_args[0], known)
                    for group, member in GROUPS.items():
                        if member(pin):
                            key = (group, attributes.get("related_pin"), attributes.get("timing_type"), table_name)
                            low, high = ranges.get(key, (1e9, -1e9))
                            ranges[key] = (min(low, value), max(high, value))
        print(corner)
        for group in GROUPS:
            keys = sorted(key for key in ranges if key[0] == group)
            if not keys:
                print(f"no arc for {group} at {corner}")
                sys.exit(1)
            for key in keys:
                print(f"  {key[0]:10} {key[1]:9} {key[2]:13} {key[3]:16} {ranges[key][0]:8.3f} {ranges[key][1]:8.3f}")


if __name__ == "__main__":
    main()
