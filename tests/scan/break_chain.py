#!/usr/bin/env python3
"""Broken scan chain netlist."""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Index scan flops and the drivers of their outputs
    flops = []
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = {pin: net for pin, net in PIN.findall(body)}
        if re.match(r"SDF[HL]x", cell):
            flops.append((match, name.strip(), pins))
        for pin in ("QN", "Q"):
            if pin in pins:
                driver[pins[pin].strip()] = (cell, pins)

    # Pick a flop fed by another scan flop and skip that one
    candidates = []
    for match, name, pins in flops:
        source_flop = driver.get(pins.get("SI", "").strip())
        if source_flop and re.match(r"SDF[HL]x", source_flop[0]) and "SI" in source_flop[1]:
            candidates.append((match, name, pins, source_flop[1]["SI"]))
    if not candidates:
        sys.exit("FAIL scan: no chain link found to break")
    match, name, pins, new_net = candidates[len(candidates) // 2]

    # Rewire its SI around the previous flop
    body = match.group(3)
    rewired = re.sub(r"\.SI\s*\([^()]*\)", lambda _: ".SI(" + new_net + ")", body, count=1)
    start, end = match.span(3)
    open(target, "w").write(text[:start] + rewired + text[end:])
    print(f"scan: broken copy rewires SI of {name} from {pins['SI'].strip()} to {new_net.strip()}")


if __name__ == "__main__":
    main()
