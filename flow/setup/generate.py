#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# generate.py  Technology set-up generated from the installed kit
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import gzip
import pathlib
import re
import sys

# ----------------------------------------------------------------------------
# Flow policy
# ----------------------------------------------------------------------------

# Cells barred on top of the platform's list, with the reason for each
EXTRA_DONT_USE = [
    ("DFFHQx4_*", "the only flop with Q; no scan twin exists, so scan swap could not replace it"),
    ("DFFLQ*", "negative-edge flop; every register of the flow is rising-edge and scan-replaceable"),
    ("DHLx*", "latch; the RTL has none and timing of latch paths is not part of the flow"),
    ("DLLx*", "latch; the RTL has none and timing of latch paths is not part of the flow"),
]

# Cells that only explicit instances or flow scripts may use. They stay in the
# dont-use list, so that no tool picks them on its own.
INSTANTIATE_ONLY = [
    ("ICGx1_*", "clock gate of the clock-gate wrapper"),
    ("ICGx3_*", "clock gate after upsizing ahead of the tree (pre_cts.tcl)"),
    ("SDFHx[1-4]_*", "scan flops placed by the scan swap"),
]

# Asynchronous set and reset flop, kept usable for the reset synchronizers
RESET_SYNC_FLOPS = ["DFFASRHQNx1_*"]

CTS_BUFFER_DRIVES = ["BUFx4", "BUFx8", "BUFx12f", "BUFx16f"]
HOLD_BUFFER_DRIVES = ["BUFx2", "BUFx3", "BUFx4"]

SLVT_MAX_SHARE = 0.35

# Layer stack: signals up to the signal top, every routing layer above carries power
SIGNAL_BOTTOM = "M2"
SIGNAL_TOP = "M7"
CLOCK_ESTIMATE_LAYERS = ["M5", "M6"]

VT_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# ----------------------------------------------------------------------------
# Kit readers
# ----------------------------------------------------------------------------

def fail(message):
    sys.exit(f"generate.py: {message}")


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def platform_dont_use(platform):
    patterns = []
    for line in (platform / "config.mk").read_text().splitlines():
        match = re.match(r"\s*export\s+DONT_USE_CELLS\s*(\+?=)\s*(.*)", line)
        if not match:
            continue
        if match.group(1) == "=":
            patterns = []
        patterns += match.group(2).split()
    if not patterns:
        fail("no DONT_USE_CELLS found in the platform's config.mk")
    return patterns


def liberty_cells(platform):
    cells = {}
    for path in sorted((platform / "lib" / "NLDM").glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        vt = path.name.split("_")[2]
        if vt not in VT_SUFFIX.values():
            continue
        for name in re.findall(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", read_text(path), re.M):
            cells[name] = vt
    if not cells:
        fail("no standard-cell Liberty found under lib/NLDM")
    return cells


def routing_layers(platform):
    layers = []
    text = (platform / "lef" / "asap7_tech_1x_201209.lef").read_text()
    for block in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = block.group(1), block.group(2)
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body).group(1).lower()
        pitch = float(re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M).group(1))
        layers.append((name, direction, pitch))
    return [layer for layer in layers if re.fullmatch(r"M\d", layer[0])]


def platform_layer_rc(platform):
    layer_rc, via_rc, wire_rc = {}, {}, {}
    for line in (platform / "setRC.tcl").read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2]))
        if words[0] == "set_layer_rc" and "-layer" in options:
            layer_rc[options["-layer"]] = (options["-resistance"], options["-capacitance"])
        elif words[0] == "set_layer_rc" and "-via" in options:
            via_rc[options["-via"]] = options["-resistance"]
        elif words[0] == "set_wire_rc":
            kind = words[1]
            options = dict(zip(words[2::2], words[3::2]))
            wire_rc[kind] = (options["-resistance"], options["-capacitance"])
    return layer_rc, via_rc, wire_rc


def extraction_resistance(platform, layer_number):
    text = (platform / "rcx_patterns.rules").read_text()
    match = re.search(rf"^Metal {layer_number} RESOVER 0\nDIST count \d+ width \S+\n\S+ \S+ \S+ (\S+)",
                      text, re.M)
    if not match:
        fail(f"no RESOVER table for metal {layer_number} in rcx_patterns.rules")
    return match.group(1)


# ----------------------------------------------------------------------------
# Lists
# ----------------------------------------------------------------------------

def expand(patterns, cells, what):
    found = []
    for pattern in patterns:
        matched = sorted(name for name in cells if fnmatch.fnmatchcase(name, pattern))
        if not matched:
            fail(f"{what} pattern {pattern} matches no cell of the kit")
        found += matched
    return sorted(set(found))


def per_vt(drives, cells):
    lists = {}
    for tag, vt in VT_SUFFIX.items():
        names = [f"{drive}_ASAP7_75t_{tag}" for drive in drives]
        missing = [name for name in names if cells.get(name) != vt]
        if missing:
            fail(f"{' '.join(missing)} not in the {vt} Liberty")
        lists[tag] = names
    return lists


def tcl_list(names):
    return "{" + " ".join(names) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    platform, out = args.platform, args.out
    out.mkdir(parents=True, exist_ok=True)

    cells = liberty_cells(platform)
    stock = platform_dont_use(platform)
    extra = [pattern for pattern, _ in EXTRA_DONT_USE]
    dont_use_patterns = stock + extra
    dont_use = expand(dont_use_patterns, cells, "dont-use")
    instantiate_only = expand([pattern for pattern, _ in INSTANTIATE_ONLY], cells, "instantiate-only")
    reset_flops = expand(RESET_SYNC_FLOPS, cells, "reset flop")
    if not set(instantiate_only) <= set(dont_use):
        fail("an instantiate-only cell is not barred from the tools")
    if set(reset_flops) & set(dont_use):
        fail("the reset synchronizer flop is barred")
    slvt = sorted(name for name, vt in cells.items() if vt == "SLVT")
    usable = sorted(set(cells) - set(dont_use))
    cts = per_vt(CTS_BUFFER_DRIVES, cells)
    hold = per_vt(HOLD_BUFFER_DRIVES, cells)
    for name in [n for names in list(cts.values()) + list(hold.values()) for n in names]:
        if name in dont_use:
            fail(f"{name} is in a buffer list and barred")

    layers = routing_layers(platform)
    names = [layer[0] for layer in layers]
    for needed in [SIGNAL_BOTTOM, SIGNAL_TOP] + CLOCK_ESTIMATE_LAYERS:
        if needed not in names:
            fail(f"layer {needed} not in the technology LEF")
    signal = names[names.index(SIGNAL_BOTTOM):names.index(SIGNAL_TOP) + 1]
    power = names[names.index(SIGNAL_TOP) + 1:]
    if not power:
        fail("no routing layer above the signal top is left for power")

    layer_rc, via_rc, wire_rc = platform_layer_rc(platform)
    for name in names:
        if name not in layer_rc and name not in power:
            fail(f"setRC.tcl gives no RC for {name}")

    source = f"# Generated by flow/setup/generate.py from {platform}; do not edit.\n"

    # Make fragment
    with open(out / "setup.mk", "w") as handle:
        handle.write(source)
        handle.write(f"SETUP_DONT_USE_CELLS       = {' '.join(dont_use_patterns)}\n")
        handle.write(f"SETUP_SYNTH_DONT_USE_CELLS = {' '.join(dont_use_patterns)} *_ASAP7_75t_SL\n")
        for tag in VT_SUFFIX:
            handle.write(f"SETUP_CTS_BUF_LIST_{tag:<3}    = {' '.join(cts[tag])}\n")
            handle.write(f"SETUP_HOLD_BUF_CELLS_{tag:<3}  = {' '.join(hold[tag])}\n")
        handle.write(f"SETUP_MIN_ROUTING_LAYER    = {signal[0]}\n")
        handle.write(f"SETUP_MAX_ROUTING_LAYER    = {signal[-1]}\n")
        handle.write(f"SETUP_LAYER_RC             = {(out / 'layer_rc.tcl').resolve()}\n")
        handle.write(f"SETUP_CELLS_TCL            = {(out / 'cells.tcl').resolve()}\n")

    # Cell lists for the flow's own scripts
    with open(out / "cells.tcl", "w") as handle:
        handle.write(source)
        handle.write(f"set setup_dont_use         {tcl_list(dont_use)}\n")
        handle.write(f"set setup_instantiate_only {tcl_list(instantiate_only)}\n")
        handle.write(f"set setup_reset_flops      {tcl_list(reset_flops)}\n")
        handle.write(f"set setup_usable           {tcl_list(usable)}\n")
        handle.write(f"set setup_slvt             {tcl_list(slvt)}\n")
        handle.write(f"set setup_slvt_max_share   {SLVT_MAX_SHARE}\n")
        for tag in VT_SUFFIX:
            handle.write(f"set setup_cts_buffers({tag}) {tcl_list(cts[tag])}\n")
            handle.write(f"set setup_hold_buffers({tag}) {tcl_list(hold[tag])}\n")

    # Layer stack
    with open(out / "layers.tcl", "w") as handle:
        handle.write(source)
        handle.write(f"set setup_signal_layers {tcl_list(signal)}\n")
        handle.write(f"set setup_power_layers  {tcl_list(power)}\n")
        for name, direction, pitch in layers:
            handle.write(f"set setup_layer({name}) {{{direction} {pitch}}}\n")

    # Layer RC before extraction
    with open(out / "layer_rc.tcl", "w") as handle:
        handle.write(source)
        handle.write("# Signal layers keep the platform's values: on the routed layout of run\n")
        handle.write("# route-4 the global-route capacitance of nets over 20 um was within 0.3%\n")
        handle.write("# of extraction (median ratio 0.997 over 7,292 nets).\n")
        for name in names:
            if name in layer_rc:
                resistance, capacitance = layer_rc[name]
                handle.write(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {capacitance}\n")
        handle.write("# Power layers get the extraction rules' resistance, so that drop analysis runs.\n")
        for name in power:
            if name in layer_rc:
                continue
            resistance = extraction_resistance(platform, name[1:])
            capacitance = layer_rc[signal[-1]][1]
            handle.write(f"set_layer_rc -layer {name} -resistance {resistance} -capacitance {capacitance}\n")
        for via, resistance in via_rc.items():
            handle.write(f"set_layer_rc -via {via} -resistance {resistance}\n")
        resistance, capacitance = wire_rc["-signal"]
        handle.write(f"set_wire_rc -signal -resistance {resistance} -capacitance {capacitance}\n")
        handle.write("# Clock nets are estimated on the layers that the clock tree is routed on.\n")
        handle.write("# This placement estimate reads the tree early: 384.7 ps of insertion at\n")
        handle.write("# the slow corner against 430.8 ps extracted (run route-4).\n")
        handle.write(f"set_wire_rc -clock -layers {tcl_list(CLOCK_ESTIMATE_LAYERS)}\n")

    print(f"generate.py: {len(dont_use)} barred, {len(usable)} usable, "
          f"{len(instantiate_only)} instantiate-only cells; signals {signal[0]}-{signal[-1]}, "
          f"power {' '.join(power)}; written to {out}")


if __name__ == "__main__":
    main()
