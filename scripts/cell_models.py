#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# cell_models.py : kit cell models for every threshold flavour
# ---------------------------------------------------------------------------
# The kit ships behavioural models for its RVT cells only. Netlists also use
# LVT and SLVT cells, which behave alike, so each module is written again
# under the LVT and SLVT names into a run-time file under build/.
import argparse
import glob
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True)
args = parser.parse_args()

folder = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v"))) + [os.path.join(folder, "empty.v")]
if len(sources) < 5:
    sys.exit(f"cell_models: expected the kit's five RVT model files in {folder}, found {len(sources)}")

text = "\n".join(open(path).read() for path in sources)
modules = re.findall(r"^\s*module\s+(\w+_ASAP7_75t_R)\b", text, re.M)
if not modules:
    sys.exit("cell_models: no cell module found")

flavours = [text]
for suffix in ("L", "SL"):
    flavours.append(re.sub(r"\b(\w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", text))

os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
with open(args.out, "w") as out:
    out.write("\n".join(flavours))
print(f"cell_models: {len(modules)} cells in 3 flavours to {args.out}")
