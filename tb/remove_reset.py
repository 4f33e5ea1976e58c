#!/usr/bin/env python3
# ============================================================================
# remove_reset.py : netlist copy with one register's reset removed
# ============================================================================

import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("usage: remove_reset.py NETLIST REGISTER OUTPUT", file=sys.stderr)
        return 2
    netlist, register, output = sys.argv[1:]
    lines = Path(netlist).read_text().splitlines(keepends=True)

    # Yosys writes a synchronous reset as an if line followed by an else line
    pattern = re.compile(r"^\s*if \(!rst_n\) " + re.escape(register) + r" <= .*;$")
    hits = [number for number, line in enumerate(lines) if pattern.match(line.rstrip("\n"))]
    if len(hits) != 1:
        print(f"remove_reset: {len(hits)} resets of {register} in {netlist}, expected 1", file=sys.stderr)
        return 1
    number = hits[0]
    following = lines[number + 1]
    if not following.lstrip().startswith("else "):
        print(f"remove_reset: no else branch after line {number + 1}", file=sys.stderr)
        return 1

    indent = following[:len(following) - len(following.lstrip())]
    lines[number + 1] = indent + following.lstrip()[len("else "):]
    del lines[number]
    Path(output).write_text("".join(lines))
    print(f"remove_reset: reset of {register} removed at line {number + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
