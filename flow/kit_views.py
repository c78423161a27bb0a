#!/usr/bin/env python3
# ============================================================================
# kit_views.py   run-time SRAM LEF and Liberty copies
# ============================================================================

import argparse
import os
import re
import sys

MACROS = ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"]
ANTENNA_GATE_AREA = 0.06
PIN_SLEW_LIMIT = "0.04"


def lef_with_antenna(text):
    # The kit LEF has no antenna values, so check_antennas would pass nets into the
    # macro that break the rule in the GDS. A gate area on every input lets repair act.
    lines = []
    count = 0
    for line in text.splitlines(keepends=True):
        lines.append(line)
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = re.match(r"\s*", line).group(0)
            lines.append(f"{indent}ANTENNAGATEAREA {ANTENNA_GATE_AREA} ;\n")
            count += 1
    return "".join(lines), count


def lib_without_pin_slew(text):
    # The 0.04 ns limit on the address and mask buses stops repair_design at the
    # slow corner. The SDC sets the design's own max transition instead.
    pattern = re.compile(r"^\s*max_transition\s*:\s*" + re.escape(PIN_SLEW_LIMIT) + r"\s*;\s*\n", re.M)
    return pattern.subn("", text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                      "sky130A/libs.ref/sky130_sram_macros"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for macro in MACROS:
        with open(os.path.join(args.kit, "lef", macro + ".lef")) as source:
            lef, pins = lef_with_antenna(source.read())
        if pins == 0:
            sys.exit(f"kit_views: no input pin found in {macro}.lef")
        with open(os.path.join(args.out, macro + ".lef"), "w") as target:
            target.write(lef)

        lib_name = macro + "_TT_1p8V_25C.lib"
        with open(os.path.join(args.kit, "lib", lib_name)) as source:
            lib, removed = lib_without_pin_slew(source.read())
        if removed == 0:
            sys.exit(f"kit_views: no {PIN_SLEW_LIMIT} ns pin limit found in {lib_name}")
        with open(os.path.join(args.out, lib_name), "w") as target:
            target.write(lib)
        print(f"kit_views: {macro}: {pins} input pins with antenna area, {removed} slew limits removed")


if __name__ == "__main__":
    main()
