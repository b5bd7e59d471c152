# Usage: python3 scripts/port_timing.py SIGNOFF_OUT
import argparse
import re
import sys
from pathlib import Path

# PORT MAP
# Patterns match the port name without its bit index. The clock is listed
# so that it counts as a known port, and it is not reported.
INTERFACES = [
    ("L2", r"l2_req_(valid|line|tag|credit)|l2_ret_(valid|tag|data)"),
    ("fill bus", r"pt_(in|out)_(valid|data)"),
    ("descriptors", r"dsc_(valid|data|ready|error)"),
    ("operands", r"op[01]_req_(valid|stream|advance)|op[01]_data|op_(credit|revoke)"),
    ("stores", r"st_(push|ready|valid|addr|ack)"),
    ("scan, in ``func``", r"scan_(in|out|en)"),
    ("reset", r"rst_n"),
    ("clock", r"clk"),
]
TABLE = [name for name, _ in INTERFACES if name not in ("reset", "clock")]

CHECKS = {
    "setup": "max",
    "output setup": "max",
    "recovery": "max",
    "hold": "min",
    "output hold": "min",
    "removal": "min",
}
BIT = re.compile(r"\[\d+\]$")


class InputError(Exception):
    pass


# READING
def read_sta(path):
    if not path.is_file():
        raise InputError(f"missing {path}")
    ports = {}
    constants = set()
    slacks = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if fields[0] == "port":
                if len(fields) < 3 or fields[2] not in ("input", "output") or not fields[1]:
                    raise InputError(f"{where}: unparsed port row: {line.strip()}")
                ports[fields[1]] = fields[2]
            elif fields[0] == "slack":
                slacks.append(parse_slack(fields, where, line))
            elif fields[:2] == ["sdc", "set_case_analysis"]:
                for target in " ".join(fields[3:]).split():
                    if target.startswith("ports:"):
                        constants.add(target[len("ports:"):])
    if not ports:
        raise InputError(f"{path}: no port rows")
    if not slacks:
        raise InputError(f"{path}: no slack rows")
    return ports, constants, slacks


def parse_slack(fields, where, line):
    if len(fields) != 7:
        raise InputError(f"{where}: slack row with {len(fields)} fields, 7 expected: {line.strip()}")
    _, bound, check, flag, value, endpoint, startpoint = fields
    if CHECKS.get(check) != bound:
        raise InputError(f"{where}: unknown check '{bound} {check}'")
    if not flag.isdigit() or not endpoint or not startpoint:
        raise InputError(f"{where}: unparsed slack row: {line.strip()}")
    try:
        slack = float(value) * 1000.0
    except ValueError:
        raise InputError(f"{where}: slack '{value}' is not a number")
    return check, slack, endpoint, startpoint


def interface_of(port):
    base = BIT.sub("", port)
    names = [name for name, pattern in INTERFACES if re.fullmatch(pattern, base)]
    if len(names) != 1:
        found = " and ".join(names) if names else "no interface"
        raise InputError(f"port {port} matches {found}")
    return names[0]


# WORST SLACK
def port_slacks(ports, slacks, corner, checks):
    # The slack rows carry the worst path of each endpoint. An input is
    # charged with the endpoints whose worst path starts at it, an output
    # with its own check.
    result = []
    for check, slack, endpoint, startpoint in slacks:
        if check not in checks:
            continue
        if check.startswith("output"):
            if ports.get(endpoint) != "output":
                raise InputError(f"output check at {endpoint}, which is not an output port")
            result.append((slack, endpoint, corner, "out"))
        elif ports.get(startpoint) == "input":
            result.append((slack, startpoint, corner, "in"))
    return result


def worst(entries, interface, column):
    if not entries:
        raise InputError(f"no slack row for {interface}, {column}")
    return min(entries)


def cell(entry, show_corner):
    slack, port, corner, _ = entry
    text = f"{slack:.1f}"
    if slack < 0:
        detail = f"``{port}``, {corner}" if show_corner else f"``{port}``"
        text += f" ({detail})"
    return text


def outcome(slack):
    return "meets" if slack >= 0 else "misses"


def margin(slack):
    return f"with {slack:.1f} ps to spare" if slack >= 0 else f"by {-slack:.1f} ps"


def main():
    parser = argparse.ArgumentParser(description="Worst port slack of each interface of the top")
    parser.add_argument("signoff_out", type=Path)
    folder = parser.parse_args().signoff_out

    ss_ports, constants, ss_slacks = read_sta(folder / "timing/func/SS/sta.tsv")
    ff_ports, _, ff_slacks = read_sta(folder / "timing/func/FF/sta.tsv")
    shift_ports, _, shift_slacks = read_sta(folder / "timing/shift/SS/sta.tsv")
    if ff_ports != ss_ports or shift_ports != ss_ports:
        raise InputError("the three analyses list different ports")

    interface = {port: interface_of(port) for port in ss_ports}
    for name, _ in INTERFACES:
        if name not in interface.values():
            raise InputError(f"no port of {name}")

    # Every output must carry its own checks, or its column is short.
    for corner, rows in (("SS", ss_slacks), ("FF", ff_slacks), ("shift SS", shift_slacks)):
        for check in ("output setup", "output hold"):
            checked = {endpoint for row_check, _, endpoint, _ in rows if row_check == check}
            unchecked = sorted(port for port, direction in ss_ports.items()
                               if direction == "output" and port not in checked)
            if unchecked:
                raise InputError(f"{corner}: no {check} check at {', '.join(unchecked[:5])}"
                                 f"{' and more' if len(unchecked) > 5 else ''}")

    def split(entries):
        groups = {name: {"in": [], "out": []} for name, _ in INTERFACES}
        for entry in entries:
            groups[interface[entry[1]]][entry[3]].append(entry)
        return groups

    setup = split(port_slacks(ss_ports, ss_slacks, "SS", ("setup", "output setup")))
    hold = split(port_slacks(ss_ports, ss_slacks, "SS", ("hold", "output hold"))
                 + port_slacks(ff_ports, ff_slacks, "FF", ("hold", "output hold")))

    # TABLE
    lines = [
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Interface",
        "     - Setup in, SS (ps)",
        "     - Setup out, SS (ps)",
        "     - Hold in (ps)",
        "     - Hold out (ps)",
    ]
    for name in TABLE:
        lines.append(f"   * - {name}")
        lines.append(f"     - {cell(worst(setup[name]['in'], name, 'setup in'), False)}")
        lines.append(f"     - {cell(worst(setup[name]['out'], name, 'setup out'), False)}")
        lines.append(f"     - {cell(worst(hold[name]['in'], name, 'hold in'), True)}")
        lines.append(f"     - {cell(worst(hold[name]['out'], name, 'hold out'), True)}")

    # HIDDEN INPUTS
    # An input that starts no endpoint's worst path has slack of its own
    # that the file does not give, so it is named below the table. Ports
    # held by case analysis have no paths and are left out.
    hidden = []
    for label, corner, rows, check in (("setup", "SS", ss_slacks, "setup"),
                                       ("hold", "SS", ss_slacks, "hold"),
                                       ("hold", "FF", ff_slacks, "hold")):
        starts = {startpoint for row_check, _, _, startpoint in rows if row_check == check}
        missing = sorted(port for port, direction in ss_ports.items()
                         if direction == "input" and interface[port] in TABLE
                         and port not in starts and port not in constants)
        if missing:
            hidden.append(f"{label} at {corner} " + ", ".join(f"``{port}``" for port in missing))
    if hidden:
        lines.append("")
        lines.append("Inputs that start no endpoint's worst path, whose own slack is therefore not"
                     " in the table: " + "; ".join(hidden) + ".")

    # SHIFT MODE
    shift_setup = [entry for entry in port_slacks(shift_ports, shift_slacks, "SS", ("setup", "output setup"))
                   if interface[entry[1]] in TABLE]
    shift_hold = [entry for entry in port_slacks(shift_ports, shift_slacks, "SS", ("hold", "output hold"))
                  if interface[entry[1]] in TABLE]
    setup_entry = worst(shift_setup, "the ports in shift", "setup")
    hold_entry = worst(shift_hold, "the ports in shift", "hold")
    lines.append("")
    lines.append(f"In ``shift`` the worst setup slack at the ports is {setup_entry[0] / 1000.0:.2f} ns"
                 f" (``{setup_entry[1]}``) and the worst hold slack is {hold_entry[0]:.1f} ps"
                 f" (``{hold_entry[1]}``), both at SS.")

    # RESET
    # rst_n is reported on its own line because its check is recovery or a
    # bound on the path, not the interface budget of the table.
    reset_ports = [port for port, name in interface.items() if name == "reset"]
    reset_max = [(slack, check, endpoint) for check, slack, endpoint, startpoint in ss_slacks
                 if startpoint in reset_ports and CHECKS[check] == "max"]
    reset_min = [(slack, check, endpoint, corner)
                 for corner, rows in (("SS", ss_slacks), ("FF", ff_slacks))
                 for check, slack, endpoint, startpoint in rows
                 if startpoint in reset_ports and CHECKS[check] == "min"]
    if not reset_max:
        raise InputError("no slack row for reset, setup or recovery")
    slack, check, endpoint = min(reset_max)
    text = (f"``rst_n`` {outcome(slack)} its {check} check {margin(slack)} at SS"
            f" ({len(reset_max)} endpoints, worst ``{endpoint}``).")
    if reset_min:
        slack, check, endpoint, corner = min(reset_min)
        text += f" It {outcome(slack)} its {check} check {margin(slack)} at {corner} (``{endpoint}``)."
    else:
        text += " No removal or hold check starts at ``rst_n``."
    lines.append("")
    lines.append(text)

    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except InputError as error:
        print(f"port_timing: {error}", file=sys.stderr)
        sys.exit(1)
