#!/usr/bin/env python3
# Seven-metal stack derivation

import argparse
import os
import re
import sys

REMOVED_LAYERS = ["V7", "M8", "V8", "M9"]

# V9 and Pad sit on M9 alone; with M9 gone the kit would stack them on M7.
ORPHANED_LAYERS = ["V9", "Pad"]

TOP_LAYER = "M7"


def fail(message):
    print(f"derive_stack: error: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} not found")
    with open(path) as handle:
        return handle.read()


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"derive_stack: wrote {path}")


def derive_lef(text, removed):
    block_start = re.compile(r"^(LAYER|VIA|VIARULE)\s+(\S+)")
    lines = text.splitlines(keepends=True)
    kept = []
    found_layers = set()
    dropped = []
    index = 0
    while index < len(lines):
        match = block_start.match(lines[index])
        if not match:
            kept.append(lines[index])
            index += 1
            continue
        kind, name = match.groups()
        end = index + 1
        while end < len(lines) and not re.match(rf"^END\s+{re.escape(name)}\s*$", lines[end]):
            end += 1
        if end == len(lines):
            fail(f"{kind} {name} has no END line")
        block = lines[index:end + 1]
        used = {m.group(1) for line in block for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", line)}
        if kind == "LAYER":
            found_layers.add(name)
        if (kind == "LAYER" and name in removed) or (kind != "LAYER" and used & removed):
            dropped.append(f"{kind} {name}")
        else:
            kept.extend(block)
        index = end + 1
    missing = removed - found_layers
    if missing:
        fail(f"technology LEF has no layer {', '.join(sorted(missing))}")
    result = "".join(kept)
    for layer in removed:
        if re.search(rf"\bLAYER\s+{layer}\s*;", result):
            fail(f"layer {layer} is still referenced in the derived LEF")
    return result, dropped


def drop_lines(text, pattern, expected, label):
    kept = []
    seen = set()
    for line in text.splitlines(keepends=True):
        match = re.match(pattern, line)
        if match and match.group(1) in expected:
            seen.add(match.group(1))
            continue
        kept.append(line)
    missing = set(expected) - seen
    if missing:
        fail(f"{label} has no entry for {', '.join(sorted(missing))}")
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-layer", default="M2")
    parser.add_argument("--min-clock-layer", default="M4")
    arguments = parser.parse_args()

    removed = set(REMOVED_LAYERS + ORPHANED_LAYERS)
    platform = arguments.platform

    # Strip the technology LEF
    print(f"derive_stack: removing {', '.join(REMOVED_LAYERS + ORPHANED_LAYERS)} from the technology LEF")
    tech, dropped = derive_lef(read(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")), removed)
    for item in dropped:
        print(f"derive_stack:   dropped {item}")
    write(os.path.join(arguments.out, "asap7_tech_7m.lef"), tech)

    # Strip the track set-up
    tracks = drop_lines(read(os.path.join(platform, "openRoad", "make_tracks.tcl")),
                        r"^\s*make_tracks\s+(\S+)", {"M8", "M9", "Pad"}, "make_tracks.tcl")
    write(os.path.join(arguments.out, "make_tracks.tcl"), tracks)

    # Strip the RC set-up
    rc = drop_lines(read(os.path.join(platform, "setRC.tcl")),
                    r"^\s*set_layer_rc\s+-(?:layer|via)\s+(\S+)", {"V7", "V8"}, "setRC.tcl")
    write(os.path.join(arguments.out, "setRC.tcl"), rc)

    # Pin the global-route layers
    fastroute = read(os.path.join(platform, "fastroute.tcl"))
    substitutions = {
        "$::env(MIN_ROUTING_LAYER)": arguments.min_layer,
        "$::env(MIN_CLK_ROUTING_LAYER)": arguments.min_clock_layer,
        "$::env(MAX_ROUTING_LAYER)": TOP_LAYER,
    }
    for variable, layer in substitutions.items():
        if variable not in fastroute:
            fail(f"fastroute.tcl does not use {variable}")
        fastroute = fastroute.replace(variable, layer)
    write(os.path.join(arguments.out, "fastroute.tcl"), fastroute)

    # Check what was written
    for name in ["make_tracks.tcl", "setRC.tcl", "fastroute.tcl"]:
        text = read(os.path.join(arguments.out, name))
        for layer in sorted(removed):
            if re.search(rf"\b{layer}\b", text):
                fail(f"{name} still names {layer}")
    print(f"derive_stack: stack ends at {TOP_LAYER}")


if __name__ == "__main__":
    main()
