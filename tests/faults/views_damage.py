# ============================================================================
# views_damage.py   deliberate test bug: damaged copy of the views
# ============================================================================

import re
import sys

folder = sys.argv[1]

# Two LEF pins trade places.
path = f"{folder}/loure_tical.lef"
text = open(path).read()
rects = {}
for name in ("cor_data[0]", "cor_data[1]"):
    block = re.search(r"  PIN " + re.escape(name) + r"\n.*?RECT\s+([^;]+);", text, re.S)
    if block is None:
        sys.exit(f"views_damage.py: no pin {name} in {path}")
    rects[name] = block.group(1)
first, second = rects["cor_data[0]"], rects["cor_data[1]"]
text = text.replace(first, "@SWAP@").replace(second, first).replace("@SWAP@", second)
open(path, "w").write(text)

# One setup arc 0.2 ns late.
path = f"{folder}/loure_tical_tt_025C_1v80.lib"
text = open(path).read()
pattern = re.compile(r'(pin\("adc_frame"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-\d.]+)', re.S)
match = pattern.search(text)
if match is None:
    sys.exit(f"views_damage.py: no adc_frame setup arc in {path}")
text = text[:match.start(2)] + f"{float(match.group(2)) + 0.2:.5f}" + text[match.end(2):]
open(path, "w").write(text)
print(f"views_damage.py: swapped cor_data[0] and cor_data[1] in the LEF, adc_frame setup {match.group(2)} ns + 0.2 ns")
