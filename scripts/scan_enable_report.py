#!/usr/bin/env python3
"""scan_en arrival and slew at the scan enable pins."""
import argparse
import math
import re
import sys

CORNER = "ss_100C_1v60"
KINDS = {"flop": "scan flop", "gate": "clock gate"}
FIELDS = {"layout": 2, "port": 6, "stage": 5, "pin": 8, "spare": 3, "unreached": 5, "untimed": 3}


class ReportError(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ReportError(f"{where}: not a number: {text!r}")
    return value


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or lines[0].split() != ["scan_enable", "shift", CORNER, "extracted"]:
        raise ReportError(f"{path}:1: not a scan_en file of shift at {CORNER} on extracted wires")
    record = {"layout": None, "port": None, "stages": [], "pins": {}, "spares": set(),
              "unreached": [], "untimed": []}
    ended = False
    for count, line in enumerate(lines[1:], 2):
        # the database escapes brackets in names and the netlist does not
        words = line.replace("\\", "").split()
        where = f"{path}:{count}"
        if ended:
            raise ReportError(f"{where}: text after the end line")
        if words == ["end"]:
            ended = True
            continue
        if not words or FIELDS.get(words[0]) != len(words):
            raise ReportError(f"{where}: cannot parse {line!r}")
        kind = words[0]
        if kind == "layout":
            record["layout"] = words[1]
        elif kind == "port":
            record["port"] = {"origin": number(words[2], where), "reference": words[3],
                              "latency": number(words[4], where), "budget": number(words[5], where)}
        elif kind == "stage":
            record["stages"].append((words[1], words[2], int(number(words[3], where)), number(words[4], where)))
        elif kind == "pin":
            if words[1] not in KINDS:
                raise ReportError(f"{where}: unknown pin kind {words[1]!r}")
            if words[2] in record["pins"]:
                raise ReportError(f"{where}: {words[2]} given twice")
            record["pins"][words[2]] = (words[1], words[3], int(number(words[4], where)),
                                        number(words[5], where), number(words[6], where),
                                        number(words[7], where))
        elif kind == "spare":
            record["spares"].add(words[1])
        else:
            record[kind].append(words[1:])
    if not ended:
        raise ReportError(f"{path}: no end line, the file was cut short")
    if record["layout"] is None or record["port"] is None:
        raise ReportError(f"{path}: no {'layout' if record['layout'] is None else 'port'} line")
    for kind, label in KINDS.items():
        if not any(pin[0] == kind for pin in record["pins"].values()):
            raise ReportError(f"{path}: no {label} pins on the scan_en network")
    return record


def constraints(paths):
    """The scan_clk period and the late input budget of scan_en."""
    period = None
    budget = None
    for path in paths:
        try:
            text = open(path).read().replace("\\\n", " ")
        except OSError as error:
            raise ReportError(f"{path}: {error.strerror}")
        text = re.sub(r"#[^\n]*", "", text)
        for value in re.findall(r"create_clock\s+-name\s+scan_clk\s+-period\s+([0-9.]+)", text):
            period = float(value)
        for value, ports in re.findall(r"set_input_delay\s[^\n]*-max\s+([0-9.]+)\s+\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\]", text):
            if "scan_en" in ports.strip("{}").split():
                budget = float(value)
    if period is None:
        raise ReportError(f"no scan_clk period in {', '.join(paths)}")
    if budget is None:
        raise ReportError(f"no late input delay on scan_en in {', '.join(paths)}")
    return period, budget


def netlist_pins(path):
    """The scan enable pin of every instance of the netlist that has one."""
    try:
        text = open(path).read()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    pins = set()
    for match in re.finditer(r"^\s*sky130_fd_sc_hd__\w+\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        if re.search(r"\.SCE\s*\(", match.group(2)):
            pins.add(match.group(1).lstrip("\\") + "/SCE")
    if not pins:
        raise ReportError(f"{path}: no instance with a scan enable pin")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", required=True, help="shift constraints with the scan port budget")
    parser.add_argument("--netlist", help="netlist of the layout, whose scan enable pins the file must list")
    parser.add_argument("file", help="scan_en figures of the layout")
    arguments = parser.parse_args()
    try:
        period, budget = constraints(arguments.sdc)
        record = read(arguments.file)
        present = set()
        port = record["port"]
        if abs(port["budget"] - budget) > 0.001:
            raise ReportError(f"{arguments.file}: the session timed scan_en with a budget of "
                              f"{port['budget']:.3f} ns, the constraints give {budget:.3f} ns")
        if arguments.netlist:
            listed = set(record["pins"]) | record["spares"] | {words[0] for words in record["unreached"]} \
                | {words[0] for words in record["untimed"]}
            present = netlist_pins(arguments.netlist)
            if listed != present:
                missing = sorted(present - listed)
                extra = sorted(listed - present)
                raise ReportError(f"{arguments.netlist}: scan enable pins differ from the file: "
                                  f"{len(missing)} missing ({', '.join(missing[:5]) or 'none'}), "
                                  f"{len(extra)} extra ({', '.join(extra[:5]) or 'none'})")
    except ReportError as error:
        print(f"scan_enable_report: {error}")
        return 2

    bound = period - budget
    print(f"scan_en network in shift at {CORNER} on extracted wires, without the case on scan_en")
    print(f"layout {record['layout']}")
    print(f"budget {budget:.3f} ns after scan_clk at {port['reference']} ({port['latency']:.3f} ns), "
          f"period {period:.1f} ns, bound {bound:.3f} ns from the port")
    print()
    print(f"{'kind':12}{'pins':>6}{'from port':>11}{'with budget':>13}{'slew':>8}  latest pin")
    rows = [(label, [(pin, *figures) for pin, figures in record["pins"].items() if figures[0] == kind])
            for kind, label in KINDS.items()]
    rows.append(("all", [(pin, *figures) for pin, figures in record["pins"].items()]))
    for label, pins in rows:
        latest = max(pins, key=lambda item: (item[4], item[0]))
        slew = max(item[5] for item in pins)
        print(f"{label:12}{len(pins):6d}{latest[4]:11.3f}{latest[4] + budget:13.3f}{slew:8.3f}  {latest[0]}")
    print()

    if present:
        print(f"netlist: {len(present)} scan enable pins, {len(record['pins'])} on the network, "
              f"{len(record['spares'])} on spare flops tied low")
    slews = [(figures[4], pin) for pin, figures in record["pins"].items()]
    slews += [(slew, pin) for pin, _, _, slew in record["stages"]]
    slew, pin = max(slews)
    depth = max(figures[2] for figures in record["pins"].values())
    print(f"network: {len(record['stages'])} buffers and inverters, up to {depth} from the port to a pin, "
          f"worst slew {slew:.3f} ns at {pin}")
    # The setup slack is what is left of the period after the port's arrival origin, so the period
    # less origin and slack is the wait that the ports must see, with the capturing clock's latency,
    # the setup time and the uncertainty in it.
    slack, pin = min((figures[5], pin) for pin, figures in record["pins"].items())
    wait = period - port["origin"] - slack
    print(f"tester: scan_en must change {wait:.3f} ns before the scan_clk edge at the ports, "
          f"for {pin} (setup slack {slack:.3f} ns with the budget)")

    faults = 0
    for name, master, net, driver in record["unreached"]:
        print(f"FAIL {name} ({master}) is not on the scan_en network: net {net}, driver {driver}")
        faults += 1
    for name, master in record["untimed"]:
        print(f"FAIL {name} ({master}) has no arrival from scan_en")
        faults += 1
    late = sorted((figures[3], pin) for pin, figures in record["pins"].items() if figures[3] > bound)
    if late:
        print(f"FAIL {len(late)} scan enable pins arrive after {bound:.3f} ns, the latest "
              f"{late[-1][1]} at {late[-1][0]:.3f} ns from the port")
        faults += 1
    if faults:
        return 1
    print(f"PASS every scan enable pin within {bound:.3f} ns of the port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
