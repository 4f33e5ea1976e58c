#!/usr/bin/env python3
# ============================================================================
# fourstate_final_netlist.py : netlist copies on RVT names, model check
# ============================================================================

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^(\s*)([A-Za-z_][A-Za-z0-9_$]*)(\s+)(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)(\s*\()")
FLAVOUR = re.compile(r"_ASAP7_75t_(L|SL)$")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)\s*(#\s*\(.*?\)\s*)?(\((.*?)\))?\s*;", re.S)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)")
LIBERTY_GROUP = re.compile(r"^\s*(pin|ff|latch|statetable)\s*\(")
LIBERTY_FUNCTION = re.compile(r"^\s*(direction|function|state_function|internal_node|clocked_on|next_state"
                              r"|clear|preset|clear_preset_var1|clear_preset_var2|enable|data_in|table"
                              r"|clock_gating_integrated_cell)\s*:")


def fail(message):
    print(f"fourstate_final_netlist: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Netlist copies
# ----------------------------------------------------------------------------

def copy_netlist(source, directory):
    text = Path(source).read_text()
    defined = [match.group(1) for match in MODULE.finditer(text)]
    if not defined:
        fail(f"{source} defines no module")

    used = Counter()
    renamed = Counter()
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2) in KEYWORDS:
            continue
        cell = match.group(2)
        flavour = FLAVOUR.search(cell)
        if flavour:
            renamed[cell] += 1
            cell = FLAVOUR.sub("_ASAP7_75t_R", cell)
            lines[number] = match.group(1) + cell + line[match.end(2):]
        used[cell] += 1

    output = Path(directory) / f"{defined[0]}.v"
    output.write_text("".join(lines))
    return output, defined, used, renamed


# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------

def read_models(paths):
    ports = {}
    origin = {}
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in MODULE.finditer(text):
            name = match.group(1)
            if name in origin:
                fail(f"{name} is defined in {origin[name]} and in {path}")
            origin[name] = path
            ports[name] = (match.group(4) or "").strip()
    return ports, origin


def signal_pins(lef_paths):
    pins = {}
    for path in lef_paths:
        macro = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN" and macro:
                pin = words[1]
                pins[macro].append(pin)
            elif words[0] == "USE" and macro and pin:
                if words[1] in ("POWER", "GROUND"):
                    pins[macro].remove(pin)
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


def liberty_functions(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        name = None
        in_table = False
        with opener(path, "rt") as stream:
            for line in stream:
                match = LIBERTY_CELL.match(line)
                if match:
                    name = match.group(1) if match.group(1) in wanted else None
                    if name:
                        cells[name] = []
                    continue
                if not name:
                    continue
                if in_table:
                    cells[name].append(line.strip())
                    in_table = ";" not in line
                elif LIBERTY_GROUP.match(line) or LIBERTY_FUNCTION.match(line):
                    cells[name].append(line.strip())
                    in_table = line.strip().startswith("table") and ";" not in line
    return cells


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    options = parser.parse_args()
    Path(options.output).mkdir(parents=True, exist_ok=True)

    copies = [copy_netlist(path, options.output) for path in options.netlist]
    model_ports, origin = read_models(options.model)
    for output, defined, _, _ in copies:
        for name in defined:
            if name in origin:
                fail(f"{name} is defined in {origin[name]} and in {output}")
            origin[name] = str(output)
            model_ports[name] = "netlist"

    # Every instantiated cell needs a model
    used = Counter()
    renamed = Counter()
    for output, _, cells, flavours in copies:
        used.update(cells)
        renamed.update(flavours)
        missing = sorted(cell for cell in cells if cell not in model_ports)
        if missing:
            fail(f"no model for {len(missing)} cell types of {output}: {' '.join(missing)}")

    # An empty model stands only for a cell whose pins are all supply pins
    pins = signal_pins(options.lef)
    empty = sorted(cell for cell in used if model_ports[cell] == "")
    for cell in empty:
        if cell not in pins:
            fail(f"{cell} has an empty model in {origin[cell]} and no macro in the LEF files")
        if pins[cell]:
            fail(f"{cell} has an empty model in {origin[cell]} but signal pins {' '.join(pins[cell])}")

    # Low and super-low threshold cells must match their RVT cell. Cells
    # without Liberty views pass only with supply pins alone in every LEF.
    pairs = {cell: FLAVOUR.sub("_ASAP7_75t_R", cell) for cell in renamed}
    functions = liberty_functions(options.liberty, set(pairs) | set(pairs.values()))
    physical = set()
    for cell, rvt in sorted(pairs.items()):
        if cell not in functions and rvt not in functions and pins.get(cell) == [] and pins.get(rvt) == []:
            physical.add(cell)
            continue
        for name in (cell, rvt):
            if name not in functions:
                fail(f"{name} is in no Liberty file, so the renaming of {cell} cannot be checked")
        if functions[cell] != functions[rvt]:
            fail(f"{cell} differs from {rvt} in its pins or function")

    # Summary
    for output, defined, cells, flavours in copies:
        print(f"fourstate_final_netlist: {output} ({' '.join(defined)}): "
              f"{sum(cells.values())} instances of {len(cells)} types, "
              f"{sum(flavours.values())} renamed to RVT")
    for flavour in ("L", "SL"):
        cells = [cell for cell in renamed if cell.endswith("_" + flavour)]
        logic = [cell for cell in cells if cell not in physical]
        print(f"fourstate_final_netlist: flavour {flavour}: {sum(renamed[cell] for cell in cells)} instances "
              f"of {len(cells)} types renamed, {len(logic)} types with Liberty pins and function equal to RVT, "
              f"{len(cells) - len(logic)} with supply pins alone")
    print(f"fourstate_final_netlist: empty models, supply pins only: "
          + " ".join(f"{cell} ({used[cell]})" for cell in empty))
    print(f"fourstate_final_netlist: every cell of {len(used)} types has a model")
    return 0


if __name__ == "__main__":
    sys.exit(main())
