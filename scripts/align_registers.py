#!/usr/bin/env python3
"""Register names of a resynthesized netlist aligned with a released one's:
align_registers.py RELEASED NEW OUT

Yosys numbers the cells of a module in order, so a changed module's registers come out under new
names. Equivalence pairs registers by name, so each register of the new netlist that drives a net of
the same name as a register of the released one takes that register's instance name. Every other cell
of a module that holds such a register gets a prefix, so that no name is taken twice."""

import re
import sys

MODULE = re.compile(r"^module (\S+) ", re.M)
CELL = re.compile(r"^  (sg13g2_\w+) (\S+) \((.*?)\n  \);", re.M | re.S)
REGISTER = re.compile(r"^sg13g2_(\w*df\w*|dll\w*|\w*lgcp\w*)$")
PIN = re.compile(r"\.(\w+)\((.*?)\)", re.S)


def modules(text):
    starts = [(match.start(), match.group(1)) for match in MODULE.finditer(text)]
    for index, (start, name) in enumerate(starts):
        end = text.index("\nendmodule", start)
        yield name, start, end


def registers(body):
    found = {}
    for match in CELL.finditer(body):
        master, instance, pins = match.groups()
        if REGISTER.match(master):
            output = dict((pin, net.strip()) for pin, net in PIN.findall(pins))
            net = output.get("Q", output.get("GCLK"))
            if net is None:
                raise ValueError(f"register {instance} ({master}) has no output")
            found[net] = instance
    return found


def main():
    if len(sys.argv) != 4:
        print(__doc__, file=sys.stderr)
        return 2
    released_text = open(sys.argv[1]).read()
    text = open(sys.argv[2]).read()
    released = {name: registers(released_text[start:end]) for name, start, end in modules(released_text)}
    pieces = []
    position = 0
    aligned = renamed = 0
    for name, start, end in modules(text):
        body = text[start:end]
        old = released.get(name, {})
        new = registers(body)
        mapping = {instance: old[net] for net, instance in new.items() if net in old}
        if mapping and mapping != {instance: instance for instance in mapping}:
            def rename(match):
                nonlocal aligned, renamed
                master, instance, pins = match.groups()
                if instance in mapping:
                    aligned += 1
                    target = mapping[instance]
                else:
                    renamed += 1
                    target = "\\b" + instance[1:] if instance.startswith("\\") else "b" + instance
                return f"  {master} {target} ({pins}\n  );"
            body = CELL.sub(rename, body)
        pieces.append(text[position:start])
        pieces.append(body)
        position = end
    pieces.append(text[position:])
    result = "".join(pieces)
    instances = re.findall(r"^  sg13g2_\w+ (\S+) \(", result, re.M)
    for name, start, end in modules(result):
        names = re.findall(r"^  sg13g2_\w+ (\S+) \(", result[start:end], re.M)
        if len(names) != len(set(names)):
            print(f"align_registers.py: a name is taken twice in {name}", file=sys.stderr)
            return 1
    with open(sys.argv[3], "w") as stream:
        stream.write(result)
    print(f"{aligned} registers take their released names, {renamed} other cells renamed, {len(instances)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
