"""Fits a wire capacitance per um for each layer to a routed level's extracted nets."""
import sys

import numpy as np

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
MIN_LENGTH = 200.0  # um

rows, caps = [], []
with open(sys.argv[1]) as table:
    for line in table:
        name, cap, *lengths = line.rstrip("\n").split(",")
        if "clk" in name:
            continue
        length = dict((layer, float(value)) for layer, value in (item.split("=") for item in lengths))
        row = [length.get(layer, 0.0) for layer in LAYERS]
        if sum(row) < MIN_LENGTH:
            continue
        rows.append(row)
        caps.append(float(cap))
if not rows:
    sys.exit("fit_layer_caps: no net of at least %.0f um in %s" % (MIN_LENGTH, sys.argv[1]))

lengths = np.array(rows)
caps = np.array(caps)
fit, *_ = np.linalg.lstsq(lengths, caps, rcond=None)
ratio = (lengths @ fit) / caps
print("nets of at least %.0f um: %d" % (MIN_LENGTH, len(caps)))
for layer, value in zip(LAYERS, fit):
    print("%-10s %.4f fF/um" % (layer, value))
print("fitted over extracted: median %.3f, 10%% %.3f, 90%% %.3f"
      % (np.median(ratio), np.percentile(ratio, 10), np.percentile(ratio, 90)))
