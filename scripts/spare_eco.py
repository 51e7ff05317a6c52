"""Derive the spare-cell edits that add the restart clear to the counters of a routed layout.

A counter group is cleared where its reset reaches it. The gates that feed only the group's
registers (its own gates) read the reset from buffer trees that also serve other logic, so every
own pin on such a tree is moved to a spare OR (or NOR, where the pin reads the reset inverted) of
the tree's source and the group's clear. The restart decode is copied onto a spare without its
reset input, so that the decode's own gate keeps its load, and a register that the change adds
is a spare flop behind a spare mux. The edits are written as Tcl for the layout stage.
"""

import argparse
import collections
import re
import sys

# The release 1.3 restart clear (doc/interface.rst, "Counters at a restart"). The restart decode
# is the gate that loads the restart register, a NOR of the core reset and the decode's terms; a
# copy of it without the reset input gives the decode alone.
DECODE = "u_regs.restart/D"

# registers that the change adds, each on a spare flop: output net, a register whose clock it
# shares, and the enable and the OR of the data terms that it loads ("decode" is the copy above)
REGISTERS = [
    {
        "net": "u_gearbox.count_clear_request",
        "clock": "u_gearbox.half",
        "enable": "u_gearbox.half",
        "data": ["decode", "u_regs.restart"],
    },
]

# counter groups: registers by output net, reset roots and clear terms as NET, INSTANCE/PIN or
# REGISTER/PIN, "decode" or an added register
GROUPS = [
    {
        "name": "line_burst",
        "registers": ["u_regs.line_count", "u_regs.burst_count"],
        "resets": ["u_core_rst_sync.u_bypass/X"],
        "clears": ["decode"],
    },
    {
        "name": "out_line",
        "registers": ["u_gearbox.out_line_count"],
        "resets": ["u_core_rst_sync.u_bypass/X", "u_gearbox.clear_pending"],
        "clears": ["u_gearbox.count_clear_request"],
    },
]

# a spare gate drives at most this many moved pins, within this half perimeter; more are split by
# place
MAX_PINS = 16
MAX_SPAN_UM = 250

# wire that a spare of the preferred master is worth against the next one in the list
PREFERENCE_UM = 20

PREFIX = "sky130_fd_sc_hd__"
BUFFERS = ("buf_", "clkbuf_", "dlygate", "dlymetal", "clkdlybuf")
INVERTERS = ("inv_", "clkinv_", "bufinv_", "clkinvlp_")
SEQUENTIAL = ("df", "sdf", "edf", "sedf", "dl", "sdl")
SIZES = (2, 4, 1)


def stop(message):
    print(f"spare_eco: {message}", file=sys.stderr)
    sys.exit(2)


def short(master):
    return master[len(PREFIX):] if master.startswith(PREFIX) else master


def kind_of(master):
    name = short(master)
    if name.startswith(BUFFERS):
        return "buffer"
    if name.startswith(INVERTERS):
        return "inverter"
    return None


def is_sequential(master):
    return short(master).startswith(SEQUENTIAL)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# library: output pins and cell sizes
def read_lef(paths):
    outputs, sizes = collections.defaultdict(set), {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    return outputs, sizes


class Netlist:
    def __init__(self, path, outputs):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.outputs = outputs
        self.master, self.pins = {}, {}
        self.driver, self.loads = {}, collections.defaultdict(list)
        for statement in body.split(";"):
            statement = statement.strip()
            if statement.startswith("assign"):
                stop(f"assignments are not read: {statement[:60]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not match or match.group(1) in ("wire", "input", "output", "inout", "module"):
                continue
            name = match.group(2).lstrip("\\")
            self.master[name] = match.group(1)
            self.pins[name] = {}
            for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)", match.group(3)):
                if pin.group(2) is None:
                    continue
                net = pin.group(2).lstrip("\\")
                self.pins[name][pin.group(1)] = net
                if pin.group(1) in outputs[match.group(1)]:
                    self.driver[net] = (name, pin.group(1))
                else:
                    self.loads[net].append((name, pin.group(1)))

    def is_input(self, inst, pin):
        return pin not in self.outputs[self.master[inst]]

    def output_net(self, inst):
        nets = [net for pin, net in self.pins[inst].items() if not self.is_input(inst, pin)]
        return nets[0] if nets else None

    def resolve(self, name):
        """A net given as NET, INSTANCE/PIN or REGISTER/PIN, where a register is its output net."""
        if "/" not in name:
            if name not in self.driver:
                stop(f"nothing drives {name}")
            return name
        owner, pin = name.rsplit("/", 1)
        if owner in self.pins:
            inst = owner
        elif owner in self.driver and is_sequential(self.master[self.driver[owner][0]]):
            inst = self.driver[owner][0]
        else:
            stop(f"no cell or register {owner}")
        if pin not in self.pins[inst]:
            stop(f"{inst} has no connected pin {pin}")
        return self.pins[inst][pin]


def read_places(path, sizes):
    places, inside = {}, False
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                width, height = sizes.get(match.group(2), (0.0, 0.0))
                places[match.group(1).replace("\\", "")] = (
                    int(match.group(3)) / 1000 + width / 2, int(match.group(4)) / 1000 + height / 2)
    return places


class Group:
    """A counter group: its registers, the gates that feed them alone and the pins where the
    reset enters them, each with the source of its tree and the inversions on the way."""

    def __init__(self, netlist, spec):
        nl = self.netlist = netlist
        self.name = spec["name"]
        self.registers = sorted(
            inst for inst, pins in nl.pins.items() if is_sequential(nl.master[inst])
            and any(pins.get("Q") == r or pins.get("Q", "").startswith(r + "[") for r in spec["registers"]))
        if not self.registers:
            stop(f"{self.name}: no registers {' '.join(spec['registers'])}")
        self.resets = {nl.resolve(name) for name in spec["resets"]}
        self.clears = spec["clears"]
        targets = {(inst, "D") for inst in self.registers}

        cone, stack = set(), [nl.pins[inst]["D"] for inst in self.registers]
        while stack:
            net = stack.pop()
            if net not in nl.driver:
                continue
            inst = nl.driver[net][0]
            if inst in cone or is_sequential(nl.master[inst]):
                continue
            cone.add(inst)
            stack.extend(n for p, n in nl.pins[inst].items() if nl.is_input(inst, p))
        own, grown = set(), True
        while grown:
            grown = False
            for inst in cone - own:
                net = nl.output_net(inst)
                if net and all(load in own or (load, pin) in targets for load, pin in nl.loads[net]):
                    own.add(inst)
                    grown = True
        self.own = own

        self.entries = []
        memo = {}
        for inst in sorted(own) + self.registers:
            for pin, net in sorted(nl.pins[inst].items()):
                if not nl.is_input(inst, pin) or (inst in self.registers and pin != "D"):
                    continue
                if net in nl.driver and nl.driver[net][0] in own:
                    continue
                if self.carries_reset(net, memo):
                    source, inverted = self.source_of(net)
                    self.entries.append((inst, pin, net, source, inverted))
        if not self.entries:
            stop(f"{self.name}: the reset does not reach the registers")

    def carries_reset(self, net, memo):
        if net in memo:
            return memo[net]
        memo[net] = False
        nl = self.netlist
        if net in self.resets:
            memo[net] = True
        elif net in nl.driver and not is_sequential(nl.master[nl.driver[net][0]]):
            inst = nl.driver[net][0]
            memo[net] = any(self.carries_reset(n, memo) for p, n in nl.pins[inst].items() if nl.is_input(inst, p))
        return memo[net]

    def source_of(self, net):
        """The first net above NET that no buffer or inverter drives, and the inversions to it."""
        nl, inverted = self.netlist, 0
        while net in nl.driver:
            inst = nl.driver[net][0]
            kind = kind_of(nl.master[inst])
            if kind is None:
                break
            inverted ^= kind == "inverter"
            net = nl.pins[inst]["A"]
        return net, inverted

    def taps(self, source):
        """Nets that carry SOURCE in its own polarity: the source and its even buffer branches."""
        nl, found, stack = self.netlist, [], [(source, 0)]
        while stack:
            net, inverted = stack.pop()
            if not inverted:
                found.append(net)
            for inst, pin in nl.loads[net]:
                kind = kind_of(nl.master[inst])
                if kind and pin == "A" and inst not in self.own and nl.output_net(inst):
                    stack.append((nl.output_net(inst), inverted ^ (kind == "inverter")))
        return found


def split(pins, places):
    """Pins in parts of at most MAX_PINS within MAX_SPAN_UM, cut at the widest gap along the
    longer side of their box."""
    xs = [places[p[0]][0] for p in pins]
    ys = [places[p[0]][1] for p in pins]
    if len(pins) <= MAX_PINS and max(xs) - min(xs) + max(ys) - min(ys) <= MAX_SPAN_UM:
        return [pins]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    ordered = sorted(pins, key=lambda p: places[p[0]][axis])
    gaps = [places[b[0]][axis] - places[a[0]][axis] for a, b in zip(ordered, ordered[1:])]
    cut = 1 + max(range(len(gaps)), key=lambda k: gaps[k])
    return split(ordered[:cut], places) + split(ordered[cut:], places)


class Editor:
    def __init__(self, netlist, places):
        self.nl, self.places = netlist, places
        self.free = collections.defaultdict(list)
        self.ties = {}
        for inst, master in netlist.master.items():
            if not inst.startswith("spare_"):
                continue
            if "_tie_" in inst:
                for pin, net in netlist.pins[inst].items():
                    self.ties[net] = pin
            elif netlist.output_net(inst) is None and inst in places:
                self.free[short(master)].append(inst)
        if not self.free:
            stop("no free spare cells in the layout")
        self.takes, self.moves = [], []
        self.output_place = {}

    def where(self, inst):
        if inst not in self.places:
            stop(f"no place for {inst}")
        return self.places[inst]

    def net_points(self, net):
        if net in self.output_place:
            return [self.output_place[net]]
        points = [self.where(inst) for inst, pin in self.nl.loads[net]]
        if net in self.nl.driver:
            points.append(self.where(self.nl.driver[net][0]))
        return points

    def clock_root(self, net):
        inverted = 0
        while net in self.nl.driver:
            inst = self.nl.driver[net][0]
            kind = kind_of(self.nl.master[inst])
            if kind is None:
                break
            inverted ^= kind == "inverter"
            net = self.nl.pins[inst]["A"]
        return net, inverted

    def alike_clocks(self, clock):
        """Clock nets of registers that come from the same root as CLOCK through buffers alone."""
        root = self.clock_root(clock)
        nets = {pins["CLK"] for inst, pins in self.nl.pins.items()
                if "CLK" in pins and is_sequential(self.nl.master[inst]) and not inst.startswith("spare_")}
        return sorted(net for net in nets if self.clock_root(net) == root)

    def reach(self, net, point):
        return min(distance(p, point) for p in self.net_points(net))

    def take(self, masters, inputs, loads, label, output=None):
        """The free spare of one of MASTERS with the least wire to its inputs and loads. INPUTS are
        nets in pin order, or a map from pin to net; a net may be a list of alike nets, of which
        the nearest is taken."""
        named = inputs if isinstance(inputs, dict) else None
        wanted = list(named.values()) if named is not None else inputs

        def wire(point):
            total = sum(distance(point, load) for load in loads)
            for choices in wanted:
                nets = [n for n in (choices if isinstance(choices, list) else [choices]) if n in self.nl.driver
                        or n in self.output_place]
                total += min(self.reach(n, point) for n in nets) if nets else 0
            return total

        # the masters come in order of preference; each later one costs as much as this much more wire
        choices = [(inst, rank) for rank, master in enumerate(masters) for inst in self.free.get(master, [])]
        if not choices:
            return None
        spare = min(choices, key=lambda choice: wire(self.where(choice[0])) + PREFERENCE_UM * choice[1])[0]
        self.free[short(self.nl.master[spare])].remove(spare)
        point = self.where(spare)
        nets = [min(c, key=lambda n: self.reach(n, point)) if isinstance(c, list) else c for c in wanted]
        if named is not None:
            connections = dict(zip(named, nets))
        else:
            pins = [p for p in sorted(self.nl.pins[spare]) if self.nl.is_input(spare, p)]
            if len(pins) < len(nets):
                stop(f"{spare} has {len(pins)} inputs, {len(nets)} wanted")
            level = "HI" if short(self.nl.master[spare]).startswith(("and", "nand")) else "LO"
            for pin in pins[len(nets):]:
                if self.ties.get(self.nl.pins[spare][pin]) != level:
                    stop(f"{spare}/{pin} is left over and not tied {level.lower()}")
            connections = dict(zip(pins, nets))
        output = output or f"eco_{label}"
        pin = "Q" if is_sequential(self.nl.master[spare]) else sorted(self.nl.outputs[self.nl.master[spare]])[0]
        self.takes.append((spare, connections, pin, output))
        self.output_place[output] = point
        return output

    def gate(self, function, inputs, loads, label, invert=True):
        """A spare OR, NOR or buffer of the inputs, or the inverse gate and a spare inverter;
        returns its output net."""
        width = len(inputs)
        if function == "buf":
            masters = [f"buf_{size}" for size in SIZES] + [f"clkbuf_{size}" for size in SIZES]
        else:
            masters = [f"{function}{n}_{size}" for n in range(max(width, 2), 5) for size in SIZES]
            masters.sort(key=lambda m: (int(m[len(function)]), m.endswith("_1")))
        output = self.take(masters, inputs, loads, label)
        if output:
            return output
        if function != "buf" and width > 2:
            joined = self.gate("or", inputs[1:], loads, label + "_terms")
            return self.gate(function, [inputs[0], joined], loads, label)
        inverse = {"or": "nor", "nor": "or", "buf": None}[function]
        if inverse is None or not invert:
            stop(f"no spare {function}{width if inverse else ''}; free kinds {' '.join(sorted(self.free))}")
        inner = self.gate(inverse, inputs, loads, label + "_n", invert=False)
        output = self.take([f"inv_{size}" for size in SIZES] + [f"clkinv_{size}" for size in SIZES],
                           [inner], loads, label)
        if not output:
            stop(f"no spare {function}{width} and no spare inverter; free kinds {' '.join(sorted(self.free))}")
        return output

    def move(self, inst, pin, old, new):
        self.moves.append((inst, pin, old, new))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed netlist of the base layout")
    parser.add_argument("def_file", help="its DEF, for the places of the cells")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for directions and sizes")
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout stage")
    parser.add_argument("--report", required=True, help="the edits as a table")
    args = parser.parse_args()

    outputs, sizes = read_lef(args.lef)
    nl = Netlist(args.netlist, outputs)
    places = read_places(args.def_file, sizes)
    editor = Editor(nl, places)
    lines = []
    groups = [Group(nl, spec) for spec in GROUPS]

    def entry_point(group):
        return centroid([editor.where(inst) for inst, pin, *rest in group.entries])

    # the decode, copied without its reset input on a spare of the same kind
    decode_net = nl.resolve(DECODE)
    gate = nl.driver[decode_net][0]
    function, size = short(nl.master[gate]).rsplit("_", 1)
    if not re.fullmatch(r"nor[234]", function):
        stop(f"{gate}, which loads {DECODE}, is a {function}, not a NOR")
    memo = {}
    terms = {p: n for p, n in sorted(nl.pins[gate].items()) if nl.is_input(gate, p)
             and not groups[0].carries_reset(n, memo)}
    if len(terms) != int(function[3]) - 1:
        stop(f"{gate} has {int(function[3]) - len(terms)} inputs on the reset, not one")
    new_nets = {}
    late = [entry_point(g) for g in groups if "decode" in g.clears]
    new_nets["decode"] = editor.gate("nor", list(terms.values()), late, "decode")
    lines.append(f"decode: {short(nl.master[gate])} {gate} without its reset input on "
                 f"{editor.takes[-1][0]} -> {new_nets['decode']}")

    # added registers, each beside the pins of the group that it clears
    for spec in REGISTERS:
        users = [g for g in groups if spec["net"] in g.clears]
        near = [entry_point(g) for g in users]
        clock_register = nl.driver[nl.resolve(spec["clock"])][0]
        clock = nl.pins[clock_register]["CLK"]
        flop = editor.take([f"{kind}_{size}" for kind in ("sdfxtp", "dfxtp") for size in SIZES], {}, near,
                           "", output=spec["net"])
        if not flop:
            stop(f"no spare flop for {spec['net']}; free kinds {' '.join(sorted(editor.free))}")
        spare = editor.takes[-1][0]
        if "SCE" in nl.pins[spare] and editor.ties.get(nl.pins[spare]["SCE"], "LO") != "LO":
            stop(f"{spare}: scan enable held high")
        flop_point = editor.where(spare)
        leaves = editor.alike_clocks(clock)
        leaf = min(leaves, key=lambda n: editor.reach(n, flop_point))
        data = [new_nets[term] if term in new_nets else nl.resolve(term) for term in spec["data"]]
        joined = data[0] if len(data) == 1 else editor.gate("or", data, [flop_point], spec["net"].split(".")[-1] + "_data")
        enable = nl.resolve(spec["enable"])
        mux = editor.take([f"mux2_{size}" for size in SIZES], {"A0": spec["net"], "A1": joined, "S": enable},
                          [flop_point], spec["net"].split(".")[-1] + "_next")
        if not mux:
            stop(f"no spare mux2 for {spec['net']}; free kinds {' '.join(sorted(editor.free))}")
        index = [t[0] for t in editor.takes].index(spare)
        editor.takes[index] = (spare, {"CLK": leaf, "D": mux}, "Q", spec["net"])
        new_nets[spec["net"]] = spec["net"]
        lines.append(f"register {spec['net']} on {spare}, clocked from {leaf}, loads {' | '.join(spec['data'])} "
                     f"while {enable} is high through {editor.takes[-1][0]}")

    for group in groups:
        by_source = collections.defaultdict(list)
        for inst, pin, net, source, inverted in group.entries:
            by_source[(source, inverted)].append((inst, pin, net))
        lines.append(f"group {group.name}: {len(group.registers)} registers, {len(group.own)} gates of their own, "
                     f"{len(group.entries)} pins on the reset from {len({s for s, i in by_source})} sources")
        for index, ((source, inverted), pins) in enumerate(sorted(by_source.items())):
            driver = nl.driver.get(source, ("a port",))[0]
            taps = group.taps(source)
            lines.append(f"  {len(pins)} pins on {source} ({short(nl.master.get(driver, driver))} {driver})"
                         f"{', inverted' if inverted else ''}:")
            for net, count in sorted(collections.Counter(net for inst, pin, net in pins).items()):
                net_driver = nl.driver[net][0]
                lines.append(f"    {count:>3} on {net} ({short(nl.master[net_driver])} {net_driver})")
            for part, chunk in enumerate(split(pins, places)):
                function = "nor" if inverted else "or"
                label = f"{group.name}_{index}{'_n' if inverted else ''}_{part}"
                loads = [editor.where(inst) for inst, pin, net in chunk]
                clears = [new_nets[term] if term in new_nets else nl.resolve(term) for term in group.clears]
                output = editor.gate(function, [taps] + clears, loads, label)
                lines.append(f"    {len(chunk)} to {function} on {editor.takes[-1][0]} -> {output}")
                for inst, pin, net in chunk:
                    editor.move(inst, pin, net, output)

    with open(args.edits, "w") as out:
        for spare, inputs, pin, output in editor.takes:
            connections = " ".join(f"{p} {{{n}}}" for p, n in inputs.items())
            out.write(f"eco_take {{{spare}}} {{{connections}}} {pin} {{{output}}}\n")
        for inst, pin, old, new in editor.moves:
            out.write(f"eco_move {{{inst}}} {pin} {{{old}}} {{{new}}}\n")

    # each spare with the distance to the pins that its output drives
    driven = collections.defaultdict(list)
    for inst, pin, old, new in editor.moves:
        driven[new].append(inst)
    for spare, inputs, pin, output in editor.takes:
        for net in inputs.values():
            driven[net].append(spare)
    lines.append("")
    lines.append(f"{'spare':<26} {'master':<10} {'output':<26} {'inputs':<40} {'pins':>4} {'um to nearest':>13} "
                 f"{'farthest':>8}")
    for spare, inputs, pin, output in editor.takes:
        reach = [distance(editor.where(spare), editor.where(inst)) for inst in driven[output]]
        lines.append(f"{spare:<26} {short(nl.master[spare]):<10} {output:<26} {' '.join(inputs.values()):<40} "
                     f"{len(reach):>4} {min(reach):>13.1f} {max(reach):>8.1f}")
    lines.append("")
    lines.append(f"spares taken {len(editor.takes)}, pins moved {len(editor.moves)}")
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
