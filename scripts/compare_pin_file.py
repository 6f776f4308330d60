#!/usr/bin/env python3
import re
import sys


def read_def(path):
    text = open(path).read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+) ;", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text).groups()]
    section = re.search(r"\nPINS (\d+) ;\n(.*?)\nEND PINS", text, re.S)
    pins = {}
    for entry in ("\n" + section.group(2)).split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\S+)", entry).group(1)
        placement = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if placement is None or placement.group(3) != "N":
            raise ValueError(f"pin {name} of {path} is not placed with orientation N")
        origin_x, origin_y = int(placement.group(1)), int(placement.group(2))
        shapes = sorted(
            (layer, origin_x + int(x1), origin_y + int(y1), origin_x + int(x2), origin_y + int(y2))
            for layer, x1, y1, x2, y2 in re.findall(
                r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry))
        pins[name] = (direction, shapes)
    if len(pins) != int(section.group(1)):
        raise ValueError(f"{path} declares {section.group(1)} pins and holds {len(pins)}")
    return dbu, (die[2] - die[0], die[3] - die[1]), pins


def read_lef(path, dbu):
    def units(value):
        return round(float(value) * dbu)

    size = None
    origin = (0, 0)
    pins = {}
    name = direction = layer = None
    shapes = []
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (units(words[1]), units(words[3]))
        elif words[0] == "ORIGIN" and name is None:
            origin = (units(words[1]), units(words[2]))
        elif words[0] == "PIN":
            name, direction, shapes = words[1], None, []
        elif name is not None and words[0] == "DIRECTION":
            direction = words[1]
        elif name is not None and words[0] == "LAYER":
            layer = words[1]
        elif name is not None and words[0] == "RECT":
            x1, y1, x2, y2 = (units(value) for value in words[1:5])
            shapes.append((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
        elif name is not None and words[0] in ("POLYGON", "PATH", "VIA"):
            raise ValueError(f"pin {name} of {path} has a {words[0]}, which this comparison does not read")
        elif name is not None and words == ["END", name]:
            pins[name] = (direction, sorted(shapes))
            name = None
    return size, pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_pin_file.py PIN_FILE.def HANDOFF.lef")
    def_path, lef_path = sys.argv[1:]
    dbu, def_die, def_pins = read_def(def_path)
    lef_die, lef_pins = read_lef(lef_path, dbu)

    differences = []
    if def_die != lef_die:
        differences.append(f"die: pin file {def_die[0] / dbu} x {def_die[1] / dbu} um, "
                           f"LEF {lef_die[0] / dbu} x {lef_die[1] / dbu} um")
    if len(def_pins) != len(lef_pins):
        differences.append(f"pin count: pin file {len(def_pins)}, LEF {len(lef_pins)}")
    shapes_compared = 0
    for name in sorted(set(def_pins) | set(lef_pins)):
        if name not in lef_pins or name not in def_pins:
            differences.append(f"pin {name}: only in the {'pin file' if name in def_pins else 'LEF'}")
            continue
        def_direction, def_shapes = def_pins[name]
        lef_direction, lef_shapes = lef_pins[name]
        shapes_compared += len(def_shapes)
        if def_direction != lef_direction:
            differences.append(f"pin {name}: direction {def_direction} in the pin file, {lef_direction} in the LEF")
        if def_shapes != lef_shapes:
            differences.append(f"pin {name}: pin file {def_shapes[:2]}, LEF {lef_shapes[:2]}")

    for difference in differences:
        print(f"DIFF {difference}")
    supply = sum(1 for name in def_pins if name in ("VDD", "VSS"))
    print(f"Pin file {def_path} against {lef_path}")
    print(f"Die: pin file {def_die[0] / dbu} x {def_die[1] / dbu} um, LEF {lef_die[0] / dbu} x {lef_die[1] / dbu} um")
    print(f"Pins compared: {len(set(def_pins) | set(lef_pins))} ({len(def_pins) - supply} signal and {supply} supply "
          f"in the pin file, {len(lef_pins)} in the LEF), rectangles compared: {shapes_compared}")
    print(f"Differences: {len(differences)}")
    if differences or not def_pins:
        sys.exit(1)


if __name__ == "__main__":
    main()
