#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from pin_table import DefError, pin_centre, pin_edge, read_def

SECTION = "Pin order"
EDGES = {"west", "east", "south", "north", "area"}
# Direction of each order: the coordinate that must rise along the row, and its sign
ORDERS = {"south to north": (1, 1), "north to south": (1, -1), "west to east": (0, 1), "east to west": (0, -1)}
CENTRE_TOLERANCE_UM = 1.0
SHOWN = 8


class OrderError(Exception):
    pass


# READING THE WRITTEN ORDER
def sections(lines, underline):
    """Title, first and last line index of each section whose title is underlined with the character given."""
    found = []
    for index in range(len(lines) - 1):
        title, rule = lines[index].rstrip(), lines[index + 1].rstrip()
        if title and rule and set(rule) == {underline} and len(rule) >= len(title) and not title.startswith(" "):
            found.append([title, index + 2, None])
    for position, entry in enumerate(found):
        entry[2] = found[position + 1][1] - 2 if position + 1 < len(found) else len(lines)
    return found


def simple_tables(lines):
    """The body rows of each reStructuredText simple table, as lists of cell strings."""
    tables = []
    index = 0
    border = re.compile(r"^=+( +=+)*\s*$")
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        columns = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        borders = [index]
        index += 1
        while index < len(lines) and len(borders) < 3:
            if border.match(lines[index]):
                borders.append(index)
            elif not lines[index].strip() and len(borders) == 1:
                break
            index += 1
        if len(borders) < 3:
            raise OrderError(f"table at line {borders[0] + 1} is not closed")
        rows = []
        for line in lines[borders[1] + 1:borders[2]]:
            if not line.strip():
                continue
            cells = []
            for number, (start, end) in enumerate(columns):
                stop = len(line) if number == len(columns) - 1 else columns[number + 1][0]
                cells.append(line[start:stop].strip())
            if not cells[0] and rows:
                rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], cells)]
            else:
                rows.append(cells)
        header = [cell.strip() for cell in
                  (lines[borders[0] + 1][start:(columns[number + 1][0] if number + 1 < len(columns) else None)]
                   for number, (start, end) in enumerate(columns))]
        tables.append((header, rows, borders[0] + 1))
    return tables


def expand(item):
    """Names of one table entry: a bus range in index order, a pattern, or a name."""
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)(?::(\d+))?\]", item)
    if match:
        base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
        stride = int(match.group(4) or 1)
        if stride < 1 or (last - first) % stride:
            raise OrderError(f"can't read pin entry '{item}': the stride must divide the range")
        step = stride if last >= first else -stride
        return [f"{base}[{bit}]" for bit in range(first, last + step, step)]
    if re.fullmatch(r"[\w*]+(\[\d+\])?", item):
        return [item]
    raise OrderError(f"can't read pin entry '{item}'")


def read_order(path):
    """The rows of the last Pin order section of the document, for each level named in its subsections."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise OrderError(f"{path} can't be read: {error}")
    main = [entry for entry in sections(lines, "-") if entry[0] == SECTION]
    if not main:
        raise OrderError(f"{path} has no section '{SECTION}'")
    _, first, last = main[-1]
    body = lines[first:last]
    levels = {}
    for title, start, end in sections(body, "~"):
        names = re.findall(r"``(\w+)``", title)
        if len(names) != 1:
            continue
        level = names[0]
        tables = simple_tables(body[start:end])
        if len(tables) != 1:
            raise OrderError(f"{path}: subsection '{title}' holds {len(tables)} tables, not one")
        header, rows, _ = tables[0]
        expected = ["pins", "edge", "layer", "order", "pitch", "position"]
        if header != expected:
            raise OrderError(f"{path}: table of {level} has columns {header}, not {expected}")
        levels[level] = [parse_row(level, row) for row in rows]
    if not levels:
        raise OrderError(f"{path}: section '{SECTION}' has no table for a level")
    return levels


def parse_row(level, row):
    pins, edge, layer, order, pitch, position = row
    items = re.findall(r"``([^`]+)``", pins)
    if not items or re.sub(r"``[^`]+``|[,\s]", "", pins):
        raise OrderError(f"{level}: can't read pins '{pins}'")
    if edge not in EDGES:
        raise OrderError(f"{level}: unknown edge '{edge}' for {pins}")
    if not re.fullmatch(r"M\d+", layer):
        raise OrderError(f"{level}: unknown layer '{layer}' for {pins}")
    if order != "free" and order not in ORDERS:
        raise OrderError(f"{level}: unknown order '{order}' for {pins}")
    if pitch != "free":
        try:
            pitch = float(pitch)
        except ValueError:
            raise OrderError(f"{level}: unknown pitch '{pitch}' for {pins}")
    names = [name for item in items for name in expand(item)]
    if order != "free" and any("*" in name for name in names):
        raise OrderError(f"{level}: an ordered row names every pin, not a pattern: {pins}")
    if pitch != "free" and order == "free":
        raise OrderError(f"{level}: a pitch needs an order: {pins}")
    return {"label": ", ".join(items), "names": names, "edge": edge, "layer": layer, "order": order,
            "pitch": pitch, "position": parse_position(level, position, pins), "position_text": position}


def parse_position(level, text, pins):
    if text == "free":
        return ("free",)
    if text == "centred on the edge":
        return ("centred", None)
    match = re.fullmatch(r"centred at ([\d.]+) um", text)
    if match:
        return ("centred", float(match.group(1)))
    match = re.fullmatch(r"straight above ``([^`]+)``", text)
    if match:
        return ("above", expand(match.group(1)))
    match = re.fullmatch(r"within ([\d.]+) um below ``([^`]+)``", text)
    if match:
        return ("below", float(match.group(1)), match.group(2))
    match = re.fullmatch(r"(west|east|south|north) of ``([^`]+)``", text)
    if match:
        return ("side", match.group(1), match.group(2))
    raise OrderError(f"{level}: unknown position '{text}' for {pins}")


# HOLDING THE LAYOUT TO IT
def pattern(name):
    return re.compile("^" + re.escape(name).replace(r"\*", ".*") + "$")


def assign(layout, rows):
    """The layout's pins of each row; OrderError where two rows claim one pin."""
    owner = {}
    for number, row in enumerate(rows):
        row["pins"] = []
        for name in row["names"]:
            if "*" in name:
                matched = sorted(pin for pin in layout.pins if pattern(name).match(pin))
            else:
                matched = [name] if name in layout.pins else []
                if not matched:
                    row["missing"] = row.get("missing", []) + [name]
            for pin in matched:
                if pin in owner and owner[pin] != number:
                    raise OrderError(f"pin {pin} matches both '{rows[owner[pin]]['label']}' and '{row['label']}'")
                owner[pin] = number
                if pin not in row["pins"]:
                    row["pins"].append(pin)
            if "*" in name and not matched:
                row["missing"] = row.get("missing", []) + [name]
    return owner


def check_row(layout, row, positions):
    faults = [f"{name} is not in the layout" for name in row.get("missing", [])]
    placed = []
    for name in row["pins"]:
        pin = layout.pins[name]
        if pin.unplaced:
            faults.append(f"{name} is not placed")
            continue
        placed.append(name)
        edge = pin_edge(layout, pin)
        if edge != row["edge"]:
            where = "no edge" if edge == "area" else f"the {edge} edge"
            faults.append(f"{name} lies on {where}, written {row['edge']}")
        layers = sorted({shape.layer for shape in pin.shapes})
        if layers != [row["layer"]]:
            faults.append(f"{name} is on {'+'.join(layers)}, written {row['layer']}")

    if row["order"] != "free" and not row.get("missing"):
        axis, sign = ORDERS[row["order"]]
        coordinate = "xy"[axis]
        for before, after in zip(placed, placed[1:]):
            step = sign * (positions[after][axis] - positions[before][axis])
            if step <= 0:
                faults.append(f"{after} at {coordinate} = {positions[after][axis]:.3f} does not follow {before} "
                              f"at {coordinate} = {positions[before][axis]:.3f} {row['order']}")
            elif row["pitch"] != "free" and abs(step - row["pitch"]) > 0.0005:
                faults.append(f"{before} to {after} is {step:.3f} um, written pitch {row['pitch']:.3f} um")

    kind = row["position"][0]
    if kind == "centred" and placed:
        axis = 1 if row["edge"] in ("west", "east") else 0
        die = [layout.microns(value) for value in layout.die]
        middle = (die[axis] + die[axis + 2]) / 2 if row["position"][1] is None else row["position"][1]
        values = [positions[name][axis] for name in placed]
        centre = (min(values) + max(values)) / 2
        if abs(centre - middle) > CENTRE_TOLERANCE_UM:
            written = "edge middle" if row["position"][1] is None else "written centre"
            faults.append(f"row centred at {centre:.3f} um, {written} {middle:.3f} um "
                          f"(more than {CENTRE_TOLERANCE_UM} um apart)")
    elif kind == "above":
        reference = row["position"][1]
        if len(reference) != len(row["names"]):
            raise OrderError(f"'{row['label']}' and the row it stands above differ in length")
        for name, under in zip(row["names"], reference):
            if name in positions and under in positions:
                if abs(positions[name][0] - positions[under][0]) > 0.0005 or positions[name][1] <= positions[under][1]:
                    faults.append(f"{name} at x = {positions[name][0]:.3f} is not straight above {under} "
                                  f"at x = {positions[under][0]:.3f}")
            elif under not in positions:
                faults.append(f"{under}, which {name} stands above, is not placed")
    elif kind == "below":
        distance, reference = row["position"][1:]
        if reference not in positions:
            faults.append(f"{reference}, the reference, is not placed")
        else:
            for name in placed:
                gap = positions[reference][1] - positions[name][1]
                if not 0 < gap <= distance:
                    faults.append(f"{name} at y = {positions[name][1]:.3f} is not within {distance:g} um below "
                                  f"{reference} at y = {positions[reference][1]:.3f}")
    elif kind == "side":
        side, reference = row["position"][1:]
        if reference not in positions:
            faults.append(f"{reference}, the reference, is not placed")
        else:
            axis = 0 if side in ("west", "east") else 1
            sign = -1 if side in ("west", "south") else 1
            for name in placed:
                if sign * (positions[name][axis] - positions[reference][axis]) <= 0:
                    faults.append(f"{name} at {'xy'[axis]} = {positions[name][axis]:.3f} is not {side} of "
                                  f"{reference} at {positions[reference][axis]:.3f}")
    return faults


def check(layout, rows):
    positions = {name: pin_centre(layout, pin) for name, pin in layout.pins.items() if not pin.unplaced}
    owner = assign(layout, rows)
    failed = False
    for row in rows:
        faults = check_row(layout, row, positions)
        summary = (f"{row['label']}: {len(row['pins'])} pins, {row['edge']} {row['layer']}, order {row['order']}, "
                   f"pitch {row['pitch']}, position {row['position_text']}")
        print(("FAIL " if faults else "PASS ") + summary)
        for fault in faults[:SHOWN]:
            print(f"     {fault}")
        if len(faults) > SHOWN:
            print(f"     and {len(faults) - SHOWN} more")
        failed |= bool(faults)
    unlisted = sorted(set(layout.pins) - set(owner))
    if unlisted:
        failed = True
        print(f"FAIL {len(unlisted)} pins of the layout are in no row: {', '.join(unlisted[:SHOWN])}"
              + (" ..." if len(unlisted) > SHOWN else ""))
    return failed


def main():
    parser = argparse.ArgumentParser(description="Hold the pins of a DEF to the written pin order.")
    parser.add_argument("def_file")
    parser.add_argument("--order", default="doc/interface.rst", help="document with the section Pin order")
    args = parser.parse_args()
    try:
        levels = read_order(args.order)
        layout = read_def(args.def_file)
        if layout.design not in levels:
            raise OrderError(f"{args.order} has no pin order for {layout.design}")
        print(f"{args.def_file}: {len(layout.pins)} pins of {layout.design} against {args.order}, section {SECTION}")
        failed = check(layout, levels[layout.design])
    except (OrderError, DefError) as error:
        print(f"PIN ORDER CHECK FAILED: {error}")
        return 2
    if failed:
        print(f"PIN ORDER CHECK FAILED: {layout.design} breaks the written pin order")
        return 1
    print(f"PIN ORDER CHECK PASSED: {layout.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
