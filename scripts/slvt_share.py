#!/usr/bin/env python3
import argparse
import re
import sys

LIMIT_PERCENT = 28
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
# Physical-only cells, SRAM macros and hardened partitions are no standard cells of the level
LEFT_OUT = re.compile(r"^(?:(?:FILLER|TAPCELL|DECAP)\w*_ASAP7_75t_(?:L|R|SL)|fakeregfile_128x64|scfr_part)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor",
                "assign", "parameter", "localparam", "defparam", "genvar", "integer"}

# Comments, attributes, strings and compiler directives (the first group) carry no instance
TOKEN = re.compile(r"(//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\"(?:\\.|[^\"\\])*\"|^[ \t]*`[^\n]*)"
                   r"|\\\S+|[A-Za-z_][\w$]*|\S", re.S | re.M)


class NetlistError(Exception):
    pass


def statements(text):
    """The tokens of each statement; endmodule stands alone, since no semicolon ends it."""
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if match.group(1):
            continue
        if token == "endmodule":
            if statement:
                yield statement
            yield [token]
            statement = []
        elif token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        yield statement


def instances(tokens):
    """The cell of an instance statement and its instance count, or None if it is no instance."""
    cell = tokens[0]
    position = 1
    if position < len(tokens) and tokens[position] == "#":
        position = skip_group(tokens, position + 1, "(", ")")
    count = 0
    while position < len(tokens):
        if not re.match(r"\\|[A-Za-z_]", tokens[position]):
            return None
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            position = skip_group(tokens, position, "[", "]")
        if position >= len(tokens) or tokens[position] != "(":
            return None
        position = skip_group(tokens, position, "(", ")")
        count += 1
        if position < len(tokens):
            if tokens[position] != ",":
                return None
            position += 1
    return (cell, count) if count else None


def skip_group(tokens, position, opening, closing):
    if position >= len(tokens) or tokens[position] != opening:
        raise NetlistError(f"expected '{opening}' after {' '.join(tokens[:3])}")
    depth = 0
    for index in range(position, len(tokens)):
        if tokens[index] == opening:
            depth += 1
        elif tokens[index] == closing:
            depth -= 1
            if depth == 0:
                return index + 1
    raise NetlistError(f"unbalanced '{opening}' in the statement of {' '.join(tokens[:3])}")


def read_modules(path):
    with open(path, encoding="utf-8", errors="strict") as stream:
        text = stream.read()
    modules = {}
    current = None
    for tokens in statements(text):
        keyword = tokens[0]
        if keyword == "module":
            if current is not None or len(tokens) < 2:
                raise NetlistError("module inside a module")
            current = tokens[1].lstrip("\\")
            modules[current] = {}
        elif keyword == "endmodule":
            current = None
        elif current is None or keyword in DECLARATIONS:
            continue
        else:
            found = instances(tokens)
            if found is None:
                raise NetlistError(f"module {current}: can't classify '{' '.join(tokens[:4])} ...'")
            cell, count = found
            cell = cell.lstrip("\\")
            modules[current][cell] = modules[current].get(cell, 0) + count
    return modules


def count_cells(modules):
    """Flavour counts over the flattened netlist, from the modules that no other module instantiates."""
    used = {cell for body in modules.values() for cell in body}
    tops = [name for name in modules if name not in used]
    if not tops:
        raise NetlistError("no top module")
    memo = {}

    def flatten(name, stack):
        if name in memo:
            return memo[name]
        if name in stack:
            raise NetlistError(f"module {name} instantiates itself")
        totals = {flavour: 0 for flavour in FLAVOURS}
        for cell, count in modules[name].items():
            match = STANDARD_CELL.match(cell)
            if LEFT_OUT.match(cell):
                continue
            if cell in modules:
                for flavour, number in flatten(cell, stack | {name}).items():
                    totals[flavour] += count * number
            elif match:
                totals[match.group(1)] += count
            else:
                raise NetlistError(f"module {name}: cell {cell} is no ASAP7 standard cell of a known Vt")
        memo[name] = totals
        return totals

    totals = {flavour: 0 for flavour in FLAVOURS}
    for top in tops:
        for flavour, number in flatten(top, frozenset()).items():
            totals[flavour] += number
    return tops, totals


def main():
    parser = argparse.ArgumentParser(
        description="Standard cells of each netlist by Vt flavour, without fill, taps, decaps, SRAMs and "
                    "partitions. Exit 1 if a netlist holds more than 28% SLVT cells, 2 if a netlist can't be "
                    "read or counted.")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    over = 0
    unread = 0
    print(f"{'netlist':<40} {'flavour':<8} {'cells':>8} {'share':>7}")
    for path in args.netlists:
        try:
            tops, totals = count_cells(read_modules(path))
        except (OSError, UnicodeDecodeError, NetlistError) as error:
            print(f"{path}: can't count: {error}")
            unread += 1
            continue
        cells = sum(totals.values())
        if cells == 0:
            print(f"{path}: no standard cells")
            unread += 1
            continue
        for flavour, name in FLAVOURS.items():
            print(f"{path:<40} {name:<8} {totals[flavour]:>8} {100.0 * totals[flavour] / cells:>6.1f}%")
        share = 100.0 * totals["SL"] / cells
        above = 100 * totals["SL"] > LIMIT_PERCENT * cells
        verdict = "over the limit" if above else "within the limit"
        print(f"{path:<40} {'all':<8} {cells:>8}  SLVT {share:.1f}% against at most {LIMIT_PERCENT:.0f}%, "
              f"{verdict} (top {', '.join(tops)})")
        over += above

    if unread:
        print(f"FAIL: {unread} netlist(s) could not be counted")
        sys.exit(2)
    if over:
        print(f"FAIL: {over} netlist(s) above {LIMIT_PERCENT:.0f}% SLVT")
        sys.exit(1)
    print(f"PASS: {len(args.netlists)} netlist(s) at most {LIMIT_PERCENT:.0f}% SLVT")


if __name__ == "__main__":
    main()
