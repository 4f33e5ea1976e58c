#!/usr/bin/env python3
# ============================================================================
# fourstate_final_damage.py : gate netlist copy without one register's reset
# ============================================================================

import argparse
import re
import sys
from collections import deque
from pathlib import Path

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
PIN = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*((?:\\\S+\s)|[^()\s]+)?\s*\)")
MODULE = re.compile(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_$]*)(.*?)\bendmodule\b", re.S)
OUTPUT = re.compile(r"\boutput\b((?:(?!\binput\b|\binout\b|\boutput\b)[^;)])*)")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
BUFFER = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_R$")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_R$")
COMBINATIONAL_FILES = ("_AO_", "_OA_", "_INVBUF_", "_SIMPLE_")


def fail(message):
    print(f"fourstate_final_damage: ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def output_pins(paths):
    outputs = {}
    combinational = set()
    for path in paths:
        text = COMMENT.sub("", Path(path).read_text())
        for match in MODULE.finditer(text):
            names = set()
            for declaration in OUTPUT.finditer(match.group(2)):
                body = re.sub(r"\[[^\]]*\]|\b(logic|reg|wire)\b", " ", declaration.group(1))
                names.update(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", body))
            outputs[match.group(1)] = names
            if any(part in Path(path).name for part in COMBINATIONAL_FILES):
                combinational.add(match.group(1))
    return outputs, combinational


def read_instances(lines):
    instances = {}
    current = None
    for number, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            current = match.group(2).strip()
            instances[current] = {"type": match.group(1), "pins": {}, "lines": []}
        if current:
            instances[current]["lines"].append(number)
            for pin, net in PIN.findall(line):
                instances[current]["pins"][pin] = net.strip()
            if line.rstrip().endswith(";"):
                current = None
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--register", required=True, help="instance name of the register, without bit or suffix")
    parser.add_argument("--reset", required=True, help="instance name of the active-low reset register")
    parser.add_argument("--model", action="append", required=True)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    lines = text.splitlines(keepends=True)
    instances = read_instances(lines)
    ports = {declaration.group(1) for declaration in
             re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*;", text, re.M)}
    outputs, combinational = output_pins(options.model)
    unknown = sorted({cell["type"] for cell in instances.values()} - set(outputs))
    if unknown:
        fail(f"no model for {' '.join(unknown)}")

    drivers = {}
    loads = {}
    for name, cell in instances.items():
        for pin, net in cell["pins"].items():
            if pin in outputs[cell["type"]]:
                drivers[net] = name
            else:
                loads.setdefault(net, []).append((name, pin))

    def flops_of(register):
        pattern = re.compile(r"^\\?" + re.escape(register) + r"(\[[0-9]+\])?\$")
        return sorted(name for name in instances if pattern.match(name))

    # Reset tree: nets that follow the reset register through buffers and
    # inverters, each with its value while the reset is released
    sources = flops_of(options.reset)
    if len(sources) != 1:
        fail(f"{len(sources)} flops named {options.reset}, expected 1")
    source = instances[sources[0]]
    if set(source["pins"]) & {"Q", "QN"} != {"QN"}:
        fail(f"reset register {sources[0]} has no QN output alone")
    released = {source["pins"]["QN"]: 0}
    queue = deque(released)
    while queue:
        net = queue.popleft()
        for name, pin in loads.get(net, []):
            cell = instances[name]
            if BUFFER.match(cell["type"]) or INVERTER.match(cell["type"]):
                output = cell["pins"]["Y"]
                if output not in released:
                    released[output] = released[net] ^ (1 if INVERTER.match(cell["type"]) else 0)
                    queue.append(output)

    # Reset pins in the data cone of each flop of the register
    targets = flops_of(options.register)
    if not targets:
        fail(f"no flop named {options.register}")
    tied = {}
    for flop in targets:
        seen = set()
        queue = deque([instances[flop]["pins"]["D"]])
        while queue:
            net = queue.popleft()
            driver = drivers.get(net)
            if net in seen or driver is None or instances[driver]["type"] not in combinational:
                continue
            seen.add(net)
            for pin, input_net in instances[driver]["pins"].items():
                if pin in outputs[instances[driver]["type"]]:
                    continue
                if input_net in released:
                    tied[(driver, pin)] = released[input_net]
                else:
                    queue.append(input_net)
    if not tied:
        fail(f"no pin of the reset tree of {options.reset} in the data cone of {options.register}")

    # Each changed gate must feed this register alone
    for driver, _ in tied:
        reached = set()
        seen = set()
        queue = deque(net for pin, net in instances[driver]["pins"].items()
                      if pin in outputs[instances[driver]["type"]])
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net.split("[")[0] in ports:
                reached.add(f"port {net}")
            for name, pin in loads.get(net, []):
                if instances[name]["type"] in combinational:
                    queue.extend(instances[name]["pins"][out] for out in outputs[instances[name]["type"]])
                else:
                    reached.add(name)
        others = sorted(reached - set(targets))
        if others:
            fail(f"gate {driver} also feeds {len(others)} other endpoints, first {others[0]}")

    # Tie each reset pin to its released value
    for (driver, pin), value in sorted(tied.items()):
        net = instances[driver]["pins"][pin]
        for number in instances[driver]["lines"]:
            changed = re.sub(r"\." + pin + r"\s*\(\s*" + re.escape(net) + r"\s*\)", f".{pin}(1'b{value})", lines[number])
            if changed != lines[number]:
                lines[number] = changed
                break
        else:
            fail(f"pin {pin} of {driver} not found in the text")
        print(f"fourstate_final_damage: {driver} ({instances[driver]['type']}) pin {pin} tied to 1'b{value}")
    Path(options.output).write_text("".join(lines))
    print(f"fourstate_final_damage: reset of {options.register} ({len(targets)} flops) removed at {len(tied)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
