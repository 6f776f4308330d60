#!/usr/bin/env python3
import argparse
import bisect
import re
import sys


# LIBERTY READER
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(words, position):
    """Reads a group body after its '{' and returns (statements, position after its '}')."""
    statements = []
    while words[position] != "}":
        name = words[position]
        position += 1
        if words[position] == ":":
            end = words.index(";", position)
            statements.append(("attribute", name, " ".join(words[position + 1:end]).strip('"'), None))
            position = end + 1
            continue
        if words[position] != "(":
            raise ValueError(f"unexpected token {words[position]!r} after {name!r}")
        close = words.index(")", position)
        arguments = [word.strip('"') for word in words[position + 1:close] if word != ","]
        position = close + 1
        if words[position] == "{":
            body, position = parse_group(words, position + 1)
            statements.append(("group", name, arguments, body))
        else:
            if words[position] == ";":
                position += 1
            statements.append(("complex", name, arguments, None))
    return statements, position + 1


def read_liberty(path):
    words = tokens(open(path).read())
    if words[:2] != ["library", "("]:
        raise ValueError(f"{path} does not start with a library group")
    close = words.index(")")
    body, _ = parse_group(words, close + 2)
    return body


def groups(statements, kind):
    return [statement for statement in statements if statement[0] == "group" and statement[1] == kind]


def attribute(statements, name):
    for kind, key, value, _ in statements:
        if kind == "attribute" and key == name:
            return value
    return None


def table(statements):
    """The index_1 axis and the values of a one-dimensional or scalar table."""
    index = None
    values = None
    for kind, key, arguments, _ in statements:
        if kind == "complex" and key == "index_1":
            index = [float(number) for number in ",".join(arguments).split(",")]
        if kind == "complex" and key == "values":
            rows = [[float(number) for number in row.split(",")] for row in arguments]
            if len(rows) != 1:
                raise ValueError("only scalar and one-dimensional tables are expected in a timing model")
            values = rows[0]
    return index, values


def lookup(statements, at):
    index, values = table(statements)
    if values is None:
        raise ValueError("a table without values")
    if len(values) == 1:
        return values[0]
    step = min(max(bisect.bisect_left(index, at), 1), len(index) - 1)
    low, high = index[step - 1], index[step]
    return values[step - 1] + (values[step] - values[step - 1]) * (at - low) / (high - low)


# ARCS OF THE BLOCK
def arcs(path, cell_name, load):
    """{port: {'clock_to_output' | 'setup' | 'hold': (clock, ps)}}, the worse of rise and fall."""
    library = read_liberty(path)
    cells = [body for _, _, arguments, body in groups(library, "cell") if arguments == [cell_name]]
    if len(cells) != 1:
        raise ValueError(f"{path} holds {len(cells)} cells named {cell_name}")
    found = {}
    pins = groups(cells[0], "pin") + [pin for bus in groups(cells[0], "bus") for pin in groups(bus[3], "pin")]
    for _, _, (port,), body in pins:
        for _, _, _, timing in groups(body, "timing"):
            kind = attribute(timing, "timing_type")
            clock = attribute(timing, "related_pin")
            if kind == "rising_edge":
                tables = groups(timing, "cell_rise") + groups(timing, "cell_fall")
                value = max(lookup(group[3], load) for group in tables)
                found.setdefault(port, {})["clock_to_output"] = (clock, value)
            elif kind in ("setup_rising", "hold_rising"):
                value = max(lookup(group[3], 0.0)
                            for group in groups(timing, "rise_constraint") + groups(timing, "fall_constraint"))
                found.setdefault(port, {})[kind.split("_")[0]] = (clock, value)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", default="papeete_lpm")
    parser.add_argument("--load", type=float, default=4.0, help="output load in fF")
    parser.add_argument("--ports", required=True, help="port names, separated by spaces")
    parser.add_argument("views", nargs="+", help="CORNER=FILE, slowest first")
    arguments = parser.parse_args()

    corners = [view.split("=", 1) for view in arguments.views]
    found = {corner: arcs(path, arguments.cell, arguments.load) for corner, path in corners}
    names = [corner for corner, _ in corners]
    print(f"| Port | Arc | Clock | {' | '.join(name + ' (ps)' for name in names)} |")
    print("|---|---|---|" + "---|" * len(names))
    for port in arguments.ports.split():
        for kind in ("clock_to_output", "setup", "hold"):
            if kind not in found[names[0]].get(port, {}):
                continue
            clock = found[names[0]][port][kind][0]
            values = [f"{found[name][port][kind][1]:.1f}" if kind in found[name].get(port, {}) else "missing"
                      for name in names]
            print(f"| {port} | {kind.replace('_', ' ')} | {clock} | {' | '.join(values)} |")

    # Every clock-to-output must shrink from each corner to the next faster one.
    failures = 0
    outputs = 0
    for port, kinds in sorted(found[names[0]].items()):
        if "clock_to_output" not in kinds:
            continue
        outputs += 1
        values = [found[name].get(port, {}).get("clock_to_output", (None, None))[1] for name in names]
        if None in values or any(slower <= faster for slower, faster in zip(values, values[1:])):
            shown = ", ".join("missing" if value is None else f"{value:.1f}" for value in values)
            print(f"FAIL clock to output of {port} not faster at each faster corner: {shown} ps")
            failures += 1
    for name in names[1:]:
        extra = sorted(set(found[name]) ^ set(found[names[0]]))
        if extra:
            print(f"FAIL ports with arcs at only one of {names[0]} and {name}: {' '.join(extra[:10])}")
            failures += 1
    if outputs == 0:
        print("FAIL no clock-to-output arc in the views")
        failures += 1
    print(f"Liberty corner order: {outputs} outputs with a clock-to-output arc, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
