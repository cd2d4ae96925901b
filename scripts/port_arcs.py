#!/usr/bin/env python3
# =============================================================================
# port_arcs.py   Hand-off Liberty port arcs against the port budgets
# =============================================================================

import argparse
import gzip
import math
import os
import re
import sys


class ParseError(Exception):
    pass


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as stream:
        return stream.read()


def find_view(folder, name):
    for candidate in (name, name + ".gz"):
        path = os.path.join(folder, candidate)
        if os.path.exists(path):
            return path
    raise ParseError(f"{name} not found in {folder}")


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'\s*(?:"((?:[^"\\]|\\.)*)"|([^\s(){};:,"]+)|([(){};:,]))')


def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = []
    position = 0
    line = 1
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                raise ParseError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
            break
        line += text.count("\n", position, match.end())
        position = match.end()
        quoted, word, mark = match.groups()
        if quoted is not None:
            tokens.append(("string", quoted, line))
        elif word is not None:
            tokens.append(("word", word, line))
        else:
            tokens.append(("mark", mark, line))
    return tokens


class Group:
    def __init__(self, kind, names, line):
        self.kind = kind
        self.names = names
        self.line = line
        self.attributes = []
        self.groups = []

    def value(self, name):
        found = [value for key, value in self.attributes if key == name]
        return found[0] if found else None

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    index = 0

    def expect(mark):
        nonlocal index
        if index >= len(tokens) or tokens[index][:2] != ("mark", mark):
            where = tokens[index][2] if index < len(tokens) else "end"
            raise ParseError(f"{path}:{where}: expected {mark!r}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while tokens[index][:2] != ("mark", ")"):
            kind, text, line = tokens[index]
            if kind == "mark" and text != ",":
                raise ParseError(f"{path}:{line}: unexpected {text!r} in arguments")
            if kind != "mark":
                values.append(text)
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        while True:
            if index >= len(tokens):
                raise ParseError(f"{path}: group {group.kind} from line {group.line} is not closed")
            kind, text, line = tokens[index]
            if (kind, text) == ("mark", "}"):
                index += 1
                return group
            if kind == "mark":
                raise ParseError(f"{path}:{line}: unexpected {text!r}")
            index += 1
            following = tokens[index][1] if index < len(tokens) else ""
            if following == ":":
                index += 1
                if index >= len(tokens) or tokens[index][0] == "mark":
                    raise ParseError(f"{path}:{line}: attribute {text} has no value")
                group.attributes.append((text, tokens[index][1]))
                index += 1
                if index < len(tokens) and tokens[index][:2] == ("mark", ";"):
                    index += 1
            elif following == "(":
                values = arguments()
                if index < len(tokens) and tokens[index][:2] == ("mark", "{"):
                    index += 1
                    group.groups.append(body(Group(text, values, line)))
                else:
                    group.attributes.append((text, values))
                    if index < len(tokens) and tokens[index][:2] == ("mark", ";"):
                        index += 1
            else:
                raise ParseError(f"{path}:{line}: cannot read statement {text!r}")

    kind, text, line = tokens[0]
    if text != "library":
        raise ParseError(f"{path}:{line}: not a Liberty library")
    index = 1
    names = arguments()
    expect("{")
    library = body(Group("library", names, line))
    if index != len(tokens):
        raise ParseError(f"{path}:{tokens[index][2]}: text after the library")
    return library


def numbers(text, path, line):
    try:
        values = [float(word) for word in text.replace(",", " ").split()]
    except ValueError:
        raise ParseError(f"{path}:{line}: not a number list {text!r}")
    if not values or not all(math.isfinite(value) for value in values):
        raise ParseError(f"{path}:{line}: no usable numbers in {text!r}")
    return values


def table(group, path):
    # Scalar, or one axis on total_output_net_capacitance
    values = group.value("values")
    if values is None or len(values) != 1:
        raise ParseError(f"{path}:{group.line}: {group.kind} needs exactly one values row")
    entries = numbers(values[0], path, group.line)
    template = group.names[0] if group.names else ""
    if template == "scalar":
        if len(entries) != 1:
            raise ParseError(f"{path}:{group.line}: scalar {group.kind} has {len(entries)} values")
        return None, entries
    axis = group.value("index_1")
    if axis is None or group.value("index_2") is not None:
        raise ParseError(f"{path}:{group.line}: {group.kind} is not a one-axis table")
    loads = numbers(axis[0], path, group.line)
    if len(loads) != len(entries) or loads != sorted(loads):
        raise ParseError(f"{path}:{group.line}: {group.kind} axis and values do not match")
    return loads, entries


def at_load(loads, entries, load):
    if loads is None:
        return entries[0]
    if len(loads) == 1:
        return entries[0]
    # Linear, and extrapolated from the end segments as OpenSTA does
    segment = 0
    while segment < len(loads) - 2 and load > loads[segment + 1]:
        segment += 1
    low, high = loads[segment], loads[segment + 1]
    share = (load - low) / (high - low)
    return entries[segment] + share * (entries[segment + 1] - entries[segment])


def liberty_pins(path, cell_name):
    library = parse_liberty(path)
    units = library.value("time_unit")
    if units != "1ps":
        raise ParseError(f"{path}: time_unit is {units}, expected 1ps")
    capacitance = library.value("capacitive_load_unit")
    if capacitance is None or [word.lower() for word in capacitance] != ["1", "ff"]:
        raise ParseError(f"{path}: capacitive_load_unit is {capacitance}, expected 1,fF")
    cells = [cell for cell in library.children("cell") if cell.names == [cell_name]]
    if len(cells) != 1:
        raise ParseError(f"{path}: cell {cell_name} not found once")

    pins = {}
    groups = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        groups.extend(bus.children("pin"))
    for pin in groups:
        if len(pin.names) != 1:
            raise ParseError(f"{path}:{pin.line}: pin group names {pin.names}")
        name = pin.names[0]
        direction = pin.value("direction")
        try:
            own_load = float(pin.value("capacitance") or 0.0)
        except ValueError:
            raise ParseError(f"{path}:{pin.line}: pin {name} capacitance unreadable")
        arcs = []
        for timing in pin.children("timing"):
            kind = timing.value("timing_type") or "combinational"
            related = timing.value("related_pin")
            tables = {}
            for child in timing.groups:
                tables[child.kind] = table(child, path)
            arcs.append({"kind": kind, "related": related, "tables": tables, "line": timing.line})
        pins[name] = {"direction": direction, "load": own_load, "arcs": arcs,
                      "clock": pin.value("clock") == "true"}
    return pins


# -----------------------------------------------------------------------------
# SDC
# -----------------------------------------------------------------------------

def sdc_commands(path):
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def objects(text, kind):
    found = []
    for group in re.findall(r"\[get_" + kind + r"\s+(\{[^}]*\}|\S+?)\]", text):
        found.extend(group.strip("{}").split())
    return found


def parse_sdc(path):
    sdc = {"clocks": {}, "delays": {}, "loads": {}, "constant": set(),
           "asynchronous": set(), "false_to": set()}
    number_word = r"(-?[0-9.]+(?:e-?[0-9]+)?)"
    for number, line in sdc_commands(path):
        command = line.split()[0]
        where = f"{path}:{number}"
        if command == "set_units" and re.search(r"-time\s+(?!ps\b)", line):
            raise ParseError(f"{where}: time unit other than ps")
        if command == "create_clock":
            name = re.search(r"-name\s+(\S+)", line)
            period = re.search(r"-period\s+" + number_word, line)
            if not name or not period:
                raise ParseError(f"{where}: cannot read {line}")
            sdc["clocks"][name.group(1)] = {"period": float(period.group(1)), "ports": objects(line, "ports"),
                                            "setup": None, "hold": None}
        elif command == "set_clock_uncertainty":
            match = re.match(r"set_clock_uncertainty\s+-(setup|hold)\s+" + number_word + r"\s+(\S+)$", line)
            if not match or match.group(3) not in sdc["clocks"]:
                raise ParseError(f"{where}: cannot read {line}")
            sdc["clocks"][match.group(3)][match.group(1)] = float(match.group(2))
        elif command in ("set_input_delay", "set_output_delay"):
            value = re.match(command + r"\s+" + number_word + r"\s", line)
            clock = objects(line, "clocks")
            side = re.search(r"\s-(min|max)\s", line)
            ports = objects(line, "ports")
            if not value or len(clock) != 1 or not side or not ports:
                raise ParseError(f"{where}: cannot read {line}")
            if re.search(r"\s-(clock_fall|network_latency_included|source_latency_included)\b", line):
                raise ParseError(f"{where}: option not handled in {line}")
            reference = objects(line, "pins")
            for port in ports:
                entry = sdc["delays"].setdefault(port, {"direction": command.split("_")[1], "clock": clock[0],
                                                         "reference": reference, "min": None, "max": None})
                if entry["clock"] != clock[0] or entry["direction"] != command.split("_")[1]:
                    raise ParseError(f"{where}: {port} has budgets on two clocks or both directions")
                entry[side.group(1)] = float(value.group(1))
        elif command == "set_load":
            value = re.search(r"set_load\s+(?:-pin_load\s+)?" + number_word + r"\s", line)
            if not value or "-wire_load" in line:
                raise ParseError(f"{where}: cannot read {line}")
            for port in objects(line, "ports"):
                sdc["loads"][port] = float(value.group(1))
        elif command == "set_case_analysis":
            sdc["constant"].update(objects(line, "ports"))
        elif command in ("set_max_delay", "set_false_path"):
            start = re.search(r"-from\s+(.*?)(?:\s-to\s|$)", line)
            end = re.search(r"-to\s+(.*)$", line)
            if start and objects(start.group(1), "ports") and "-hold" not in line and not end:
                sdc["asynchronous"].update(objects(start.group(1), "ports"))
            if command == "set_false_path" and start and end and "-hold" not in line and "-setup" not in line:
                for source in objects(start.group(1), "ports"):
                    for target in objects(end.group(1), "ports"):
                        sdc["false_to"].add((source, target))
    for name, clock in sdc["clocks"].items():
        if clock["setup"] is None or clock["hold"] is None:
            raise ParseError(f"{path}: clock {name} has no setup or hold uncertainty")
    return sdc


# -----------------------------------------------------------------------------
# Reference arrival
# -----------------------------------------------------------------------------

def reference_arrivals(path):
    # clock, reference pin, early and late rising arrival in ps
    arrivals = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4:
            raise ParseError(f"{path}:{number}: cannot read {line!r}")
        clock, pin = fields[0], fields[1]
        early, late = numbers(" ".join(fields[2:]), path, number)
        if clock in arrivals:
            raise ParseError(f"{path}:{number}: a second reference register for {clock}")
        arrivals[clock] = {"pin": pin, "early": early, "late": late}
    if not arrivals:
        raise ParseError(f"{path}: no reference arrivals")
    return arrivals


# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Reserved and unused bits reach no register, and reserved outputs are tied,
# so the model has no arc for them. Any other budgeted port without an arc
# fails.
NO_ARC = [
    ("ahb_haddr", 0, 1, "word address only, 32-bit transfers"),
    ("ahb_htrans", 0, 0, "SEQ is taken as NONSEQ, only bit 1 is used"),
    ("cmd_data", 48, 63, "reserved"),
    ("cmd_data", 97, 127, "reserved"),
    ("cmd_cpl_data", 22, 31, "reserved, tied to 0"),
    ("desc_data", 14, 15, "reserved"),
    ("desc_data", 80, 95, "reserved"),
]


def no_arc_reason(port):
    base, bit = port_order(port)
    for name, low, high, reason in NO_ARC:
        if base == name and low <= bit <= high:
            return reason
    return None


INTERFACES = [
    ("pld_in", r"pld_in_"), ("pld_out", r"pld_out_"),
    ("cmd", r"cmd_"), ("desc", r"desc_"), ("tx", r"tx_"), ("ahb", r"ahb_"),
]


HANDLED = {"setup_rising", "hold_rising", "rising_edge", "combinational"}


def interface(port):
    for name, prefix in INTERFACES:
        if port.startswith(prefix):
            return name
    return "other"


def port_order(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_arcs(arcs, kind, clock, corner, port):
    found = [arc for arc in arcs if arc["kind"] == kind and arc["related"] == clock]
    if len(found) != 1:
        raise ParseError(f"{port}: {len(found)} {kind} arcs on {clock} in the {corner} model")
    return found[0]["tables"]


def constraint(tables, port, corner, kind):
    values = []
    for name in ("rise_constraint", "fall_constraint"):
        if name in tables:
            values.append(at_load(*tables[name], 0.0))
    if not values:
        raise ParseError(f"{port}: {kind} arc in the {corner} model has no constraint table")
    return max(values)


def delays(tables, load, port, corner):
    values = []
    for name in ("cell_rise", "cell_fall"):
        if name in tables:
            values.append(at_load(*tables[name], load))
    if not values:
        raise ParseError(f"{port}: arc in the {corner} model has no cell_rise or cell_fall")
    return values


# The timing models are written by write_timing_model with the port delays
# and derates set aside. Every arc is counted from the edge at the block's
# clock pin, with the insertion delay inside it:
#   setup_rising  data path - capture insertion + setup time
#   hold_rising   capture insertion - data path + hold time
#   rising_edge   insertion + clock to output, latest path only
# The written SDC counts each budget from the register given by
# -reference_pin, whose clock arrives about the mean insertion after the
# block pin. make views writes that register's early and late arrival at
# each corner beside the SDC (griffin_xae_func_slow.arrivals and _fast), as
# each one-corner session chose it.
#
# With L the reference arrival (late where it launches the input or
# captures the output hold, early otherwise), T the period and U the
# uncertainty, the margins are:
#   input setup   T - Usetup - L - input max - setup arc            (SS)
#   input hold    L + input min - Uhold - hold arc                  (FF)
#   output setup  T - Usetup + L - output max - clock to output    (SS)
#   output hold   clock to output + output min - L - Uhold         (FF)
#   feedthrough   T - Usetup - input max - arc - output max         (SS)
#                 input min + arc + output min - Uhold              (FF)
# Setup and hold arcs are scalar. Output arcs are tables on load alone and
# are read at the SDC's set_load plus the port's own pin capacitance, with
# linear interpolation, as OpenSTA reads them.
#
# The model holds no separate early clock to output. Its rising_edge arc is
# the latest path, so the output hold margin is an upper bound wherever a
# port has a faster path than its slowest one.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", nargs="?", help="views folder of make views")
    parser.add_argument("--slow", help="SS Liberty, instead of the one in the views folder")
    parser.add_argument("--fast", help="FF Liberty, instead of the one in the views folder")
    parser.add_argument("--sdc", help="func SDC, instead of the one in the views folder")
    parser.add_argument("--slow-arrivals", help="SS reference arrivals, instead of the views folder's")
    parser.add_argument("--fast-arrivals", help="FF reference arrivals, instead of the views folder's")
    parser.add_argument("--cell", default="griffin_xae")
    parser.add_argument("--test-clocks", default="scan_clk")
    parser.add_argument("--supplies", default="VDD,VSS")
    options = parser.parse_args()
    if not options.views and not (options.slow and options.fast and options.sdc
                                  and options.slow_arrivals and options.fast_arrivals):
        parser.error("name a views folder, or all of --slow, --fast, --sdc and both arrivals files")

    failures = []
    try:
        slow_path = options.slow or find_view(options.views, f"{options.cell}_slow.lib")
        fast_path = options.fast or find_view(options.views, f"{options.cell}_fast.lib")
        sdc_path = options.sdc or find_view(options.views, f"{options.cell}_func.sdc")
        models = {"SS": liberty_pins(slow_path, options.cell), "FF": liberty_pins(fast_path, options.cell)}
        sdc = parse_sdc(sdc_path)
        arrivals = {
            "SS": reference_arrivals(options.slow_arrivals
                                     or find_view(options.views, f"{options.cell}_func_slow.arrivals")),
            "FF": reference_arrivals(options.fast_arrivals
                                     or find_view(options.views, f"{options.cell}_func_fast.arrivals")),
        }
    except (ParseError, OSError) as error:
        print(f"FAIL {error}")
        return 1

    if set(models["SS"]) != set(models["FF"]):
        failures.append("the SS and FF models have different pins")
    pins = models["SS"]
    test_clocks = set(options.test_clocks.split(","))
    supplies = set(options.supplies.split(","))
    functional = {name for name in sdc["clocks"] if name not in test_clocks}
    clock_ports = {port for clock in sdc["clocks"].values() for port in clock["ports"]}

    # Budgeted and excluded ports
    margins = []
    excluded = []
    for port in sorted(set(pins) | set(sdc["delays"]), key=port_order):
        budget = sdc["delays"].get(port)
        pin = pins.get(port)
        if pin is None:
            failures.append(f"{port} has a budget in the SDC but no pin in the model")
            continue
        if port in clock_ports:
            excluded.append((port, "clock"))
            continue
        if budget is None or budget["clock"] not in functional:
            if port in supplies and not pin["arcs"]:
                reason = "supply"
            elif port in sdc["constant"]:
                reason = "constant by case analysis in func"
            elif port in sdc["asynchronous"]:
                reason = "asynchronous, bounded by set_max_delay"
            elif budget is not None:
                reason = f"budget on test clock {budget['clock']}"
            else:
                reason = "no func budget"
            clocked = [arc for arc in pin["arcs"] if arc["related"] in functional
                       and arc["kind"] != "combinational"]
            if clocked and port not in sdc["asynchronous"]:
                failures.append(f"{port} has arcs on {clocked[0]['related']} but {reason}")
            else:
                excluded.append((port, reason))
            continue
        clock = budget["clock"]
        if not pin["arcs"] and no_arc_reason(port):
            excluded.append((port, f"no arc, {no_arc_reason(port)}"))
            continue
        if budget["min"] is None or budget["max"] is None:
            failures.append(f"{port} lacks a min or max {budget['direction']} delay")
            continue
        if pin["direction"] != budget["direction"]:
            failures.append(f"{port} is an {pin['direction']} in the model but has an {budget['direction']} delay")
            continue
        unknown = {arc["kind"] for arc in pin["arcs"]} - HANDLED
        if unknown:
            failures.append(f"{port} has {', '.join(sorted(unknown))} arcs, which this check does not read")
        others = {arc["related"] for arc in pin["arcs"]} & functional - {clock}
        if others:
            failures.append(f"{port} also has check arcs on {', '.join(sorted(others))}")
        if not budget["reference"]:
            failures.append(f"{port} budget has no -reference_pin, so it is not counted from a register")
            continue

        period = sdc["clocks"][clock]["period"]
        setup_uncertainty = sdc["clocks"][clock]["setup"]
        hold_uncertainty = sdc["clocks"][clock]["hold"]
        if any(clock not in arrivals[corner] for corner in ("SS", "FF")):
            failures.append(f"no reference arrival for {clock} at both corners")
            continue
        if arrivals["SS"][clock]["pin"] not in budget["reference"]:
            failures.append(f"{port} budget counts from {budget['reference']}, "
                            f"the SS arrivals from {arrivals['SS'][clock]['pin']}")
            continue

        for corner in ("SS", "FF"):
            arcs = models[corner][port]["arcs"]
            early = arrivals[corner][clock]["early"]
            late = arrivals[corner][clock]["late"]
            try:
                if budget["direction"] == "input":
                    setup = constraint(check_arcs(arcs, "setup_rising", clock, corner, port), port, corner, "setup")
                    hold = constraint(check_arcs(arcs, "hold_rising", clock, corner, port), port, corner, "hold")
                    setup_margin = period - setup_uncertainty - late - budget["max"] - setup
                    hold_margin = early + budget["min"] - hold_uncertainty - hold
                else:
                    load = sdc["loads"].get(port)
                    if load is None:
                        raise ParseError(f"{port}: no set_load in the SDC")
                    load += models[corner][port]["load"]
                    launch = delays(check_arcs(arcs, "rising_edge", clock, corner, port), load, port, corner)
                    setup_margin = period - setup_uncertainty + early - budget["max"] - max(launch)
                    hold_margin = min(launch) + budget["min"] - late - hold_uncertainty
            except ParseError as error:
                failures.append(str(error))
                continue
            margins.append((interface(port), budget["direction"], corner, "setup", setup_margin, port))
            margins.append((interface(port), budget["direction"], corner, "hold", hold_margin, port))

    # Feedthrough arcs
    for port, pin in sorted(pins.items(), key=lambda item: port_order(item[0])):
        for arc in pin["arcs"]:
            if arc["kind"] != "combinational":
                continue
            source = arc["related"]
            if (source, port) in sdc["false_to"]:
                excluded.append((f"{source} to {port}", "false path"))
                continue
            start, end = sdc["delays"].get(source), sdc["delays"].get(port)
            if not start or not end or start["clock"] != end["clock"]:
                failures.append(f"feedthrough {source} to {port} has no budget on one clock")
                continue
            clock = sdc["clocks"][start["clock"]]
            for corner in ("SS", "FF"):
                matches = [other for other in models[corner][port]["arcs"]
                           if other["kind"] == "combinational" and other["related"] == source]
                if len(matches) != 1:
                    failures.append(f"feedthrough {source} to {port} missing in the {corner} model")
                    continue
                try:
                    load = sdc["loads"][port] + models[corner][port]["load"]
                    through = delays(matches[0]["tables"], load, port, corner)
                except (ParseError, KeyError) as error:
                    failures.append(f"feedthrough {source} to {port}: {error}")
                    continue
                setup_margin = clock["period"] - clock["setup"] - start["max"] - max(through) - end["max"]
                hold_margin = start["min"] + min(through) + end["min"] - clock["hold"]
                margins.append(("feedthrough", "comb", corner, "setup", setup_margin, f"{source} to {port}"))
                margins.append(("feedthrough", "comb", corner, "hold", hold_margin, f"{source} to {port}"))

    # Report
    print(f"{'interface':<12} {'dir':<7} {'ports':>5} {'SS setup':>9} {'FF hold':>9} "
          f"{'FF setup':>9} {'SS hold':>9}  worst setup / worst hold port")
    groups = {}
    for name, direction, corner, check, margin, port in margins:
        groups.setdefault((name, direction), []).append((corner, check, margin, port))
    for (name, direction), entries in sorted(groups.items()):
        def worst(corner, check):
            found = [(margin, port) for c, k, margin, port in entries if c == corner and k == check]
            return min(found) if found else (float("nan"), "")
        ss_setup, ff_hold = worst("SS", "setup"), worst("FF", "hold")
        ff_setup, ss_hold = worst("FF", "setup"), worst("SS", "hold")
        count = len({port for _, _, _, port in entries})
        print(f"{name:<12} {direction:<7} {count:>5} {ss_setup[0]:>9.1f} {ff_hold[0]:>9.1f} "
              f"{ff_setup[0]:>9.1f} {ss_hold[0]:>9.1f}  {ss_setup[1]} / {ff_hold[1]}")

    # SS decides setup and FF decides hold
    for name, direction, corner, check, margin, port in margins:
        if (corner, check) in (("SS", "setup"), ("FF", "hold")) and margin < 0.0:
            failures.append(f"{port} {check} margin {margin:.1f} ps at {corner}")

    # Excluded ports, one line a bus and reason
    buses = {}
    for port, reason in excluded:
        base, bit = port_order(port)
        buses.setdefault((base, reason), []).append(bit)
    for (base, reason), bits in sorted(buses.items()):
        bits.sort()
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in runs:
            name = base if low < 0 else f"{base}[{high}:{low}]" if high > low else f"{base}[{low}]"
            print(f"excluded {name}: {reason}")
    for failure in failures:
        print(f"FAIL {failure}")
    if not margins:
        failures.append("no port was checked")
        print("FAIL no port was checked")
    print("FAIL" if failures else "pass")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
