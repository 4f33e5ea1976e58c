#!/usr/bin/env python3
# ============================================================================
# static_index.py : proof that every tile's tile_index is a constant
# ============================================================================
#
# The tile's constraints give tile_index no hold check and one period from
# the pin to any register (me_tile.func.sdc and me_tile.shift.sdc), because
# the top ties it to the tile's copy number. This check is the proof of that
# exception. It reads the top as Yosys writes it in JSON, with me_tile kept as
# a black box, and passes only when
#   count        the top holds exactly eight me_tile instances;
#   tie/INST     every bit of INST's tile_index is a constant, or a net that
#                only a tie cell drives (a netlist);
#   value/INST   the constant is the copy number in INST's name g_tile[i].
#
# Usage: static_index.py TOP.json [TOP_MODULE]
# The last line is 'static_index: all passed' only when every item passed.

import json
import re
import sys

TILES = 8
TIE_CELLS = {"TIEHIx1_ASAP7_75t_R": "1", "TIELOx1_ASAP7_75t_R": "0"}
TIE_PINS = {"TIEHIx1_ASAP7_75t_R": "H", "TIELOx1_ASAP7_75t_R": "L"}


def main():
    if len(sys.argv) not in (2, 3):
        print("usage: static_index.py TOP.json [TOP_MODULE]")
        return 2
    top_name = sys.argv[2] if len(sys.argv) == 3 else "coburg_me"
    with open(sys.argv[1]) as stream:
        design = json.load(stream)
    failed = 0

    def item(name, good, detail):
        nonlocal failed
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            failed += 1

    top = design["modules"].get(top_name)
    if top is None:
        item("count", False, f"no module {top_name} in {sys.argv[1]}")
        return 1

    # Drivers of each net bit: tie cells only, with the value they hold
    tie_bits = {}
    for cell in top["cells"].values():
        if cell["type"] in TIE_CELLS:
            for bit in cell["connections"].get(TIE_PINS[cell["type"]], []):
                tie_bits[bit] = TIE_CELLS[cell["type"]]

    tiles = {name: cell for name, cell in top["cells"].items() if cell["type"] == "me_tile"}
    item("count", len(tiles) == TILES, f"{len(tiles)} me_tile instances, {TILES} expected")

    for name in sorted(tiles):
        bits = tiles[name]["connections"].get("tile_index")
        if bits is None or len(bits) != 3:
            item(f"tie/{name}", False, f"tile_index has {0 if bits is None else len(bits)} bits, 3 expected")
            continue
        values = []
        for position, bit in enumerate(bits):
            if bit in ("0", "1"):
                values.append(bit)
            elif bit in tie_bits:
                values.append(tie_bits[bit])
            else:
                values.append(None)
                item(f"tie/{name}", False, f"tile_index[{position}] is net bit {bit}, which no tie cell drives")
        if None in values:
            continue
        item(f"tie/{name}", True, "tile_index is constant")
        value = int("".join(reversed(values)), 2)
        match = re.search(r"g_tile\[(\d+)\]", name)
        if match is None:
            item(f"value/{name}", False, f"holds {value}, and the name gives no copy number")
        else:
            copy = int(match.group(1))
            item(f"value/{name}", value == copy, f"holds {value}, copy number {copy}")

    if failed:
        print(f"static_index: {failed} failed")
        return 1
    print("static_index: all passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
