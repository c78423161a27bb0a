#!/usr/bin/env python3
# ============================================================================
# fill_lyt.py   run-time KLayout technology with the fill layers
# ============================================================================

import argparse
import json
import os
import re
import sys


def kit_fill_layers(lyp_text):
    # The kit names each metal's fill after its mask layer (cmm1.fill for met1).
    layers = {}
    for mask, number, datatype in re.findall(r"<name>cmm(\d)\.fill - (\d+)/(\d+)</name>", lyp_text):
        layers[f"met{mask}"] = (int(number), int(datatype))
    return layers


def fail(message):
    sys.exit(f"fill_lyt: {message}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--template", required=True)
    parser.add_argument("--fill", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit-lyp", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                          "sky130A/libs.tech/klayout/tech/sky130A.lyp"))
    args = parser.parse_args()

    with open(args.kit_lyp) as source:
        kit = kit_fill_layers(source.read())
    with open(args.fill) as source:
        filled = json.load(source)["layers"]
    with open(args.template) as source:
        text = source.read()

    # Layers and numbers
    entries = []
    for name, rule in sorted(filled.items()):
        if name not in kit:
            fail(f"the kit documents no fill layer for {name}")
        number, datatype = kit[name]
        if (rule.get("layer"), rule.get("datatype")) != (number, datatype):
            fail(f"{args.fill} gives {name} fill {rule.get('layer')}/{rule.get('datatype')},"
                 f" the kit {number}/{datatype}")
        entries.append(f"'{name}.FILL : {number}/{datatype}'")

    # LEF/DEF layer map
    lefdef = re.search(r"<lefdef>.*?</lefdef>", text, re.S)
    if lefdef is None:
        fail(f"no <lefdef> options in {args.template}")
    maps = list(re.finditer(r"<layer-map>layer_map\((.*?)\)</layer-map>", lefdef.group(0), re.S))
    if len(maps) != 1:
        fail(f"expected one LEF/DEF layer map in {args.template}, found {len(maps)}")
    if ".FILL" in maps[0].group(1):
        fail(f"{args.template} already maps fill")

    start = lefdef.start() + maps[0].start(1)
    end = lefdef.start() + maps[0].end(1)
    text = text[:start] + ";".join([text[start:end]] + entries) + text[end:]

    # Write only a change, so that make streams the GDS again only when needed.
    out = os.path.abspath(args.out)
    previous = None
    if os.path.exists(out):
        with open(out) as source:
            previous = source.read()
    if previous != text:
        os.makedirs(os.path.dirname(out), exist_ok=True)
        with open(out, "w") as target:
            target.write(text)
    print(f"fill_lyt: {', '.join(entries)}", file=sys.stderr)
    print(out)


if __name__ == "__main__":
    main()
