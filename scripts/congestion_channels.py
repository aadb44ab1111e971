#!/usr/bin/env python3
"""Global-route use of each channel of the top, by layer.

    congestion_channels.py FOLDER

Reads channels.txt and congestion_LAYER.csv that scripts/congestion_map.tcl
wrote into FOLDER, and prints for each channel and layer the gcells inside
the channel, their mean and highest use of the layer's tracks, and the
gcells over 100% (overflow). Fails on a missing or unparsed file, on a
channel that holds no gcell, or when any gcell in a channel overflows.
"""
import csv
import os
import sys

folder = sys.argv[1]
layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
channels = []
try:
    for line in open(os.path.join(folder, "channels.txt")):
        name, *numbers = line.split()
        channels.append((name, *(float(number) for number in numbers)))
except (OSError, ValueError) as error:
    sys.exit(f"congestion_channels: FAIL channels.txt: {error}")
if not channels:
    sys.exit("congestion_channels: FAIL no channel")

failed = False
print(f"{'channel':20} {'layer':5} {'gcells':>6} {'mean %':>7} {'max %':>7} {'over 100%':>9}")
for layer in layers:
    path = os.path.join(folder, f"congestion_{layer}.csv")
    try:
        rows = list(csv.reader(open(path)))[1:]
        cells = [tuple(float(value) for value in row) for row in rows]
    except (OSError, ValueError) as error:
        sys.exit(f"congestion_channels: FAIL {path}: {error}")
    for name, x0, y0, x1, y1 in channels:
        # A gcell belongs to a channel when its centre lies inside
        inside = [use for cx0, cy0, cx1, cy1, use in cells
                  if x0 <= (cx0 + cx1) / 2 <= x1 and y0 <= (cy0 + cy1) / 2 <= y1]
        if not inside:
            print(f"congestion_channels: FAIL {name} holds no gcell of {layer}")
            failed = True
            continue
        over = sum(1 for use in inside if use > 100.0)
        failed |= over > 0
        print(f"{name:20} {layer:5} {len(inside):6d} {sum(inside) / len(inside):7.1f} {max(inside):7.1f} {over:9d}")
if failed:
    sys.exit("congestion_channels: FAIL")
print("congestion_channels: PASS no gcell of any channel over 100%")
