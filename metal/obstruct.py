#!/usr/bin/env python3
# Violations of the changed nets turned into obstructions for the next round
import sys

report, listing, obstructions = sys.argv[1:4]
with open(listing) as names:
    changed = {line.strip() for line in names if line.strip()}

# Read the violations
found = []
others = []
with open(report) as lines:
    for line in lines:
        if line.startswith("violation type"):
            kind = line.split(":", 1)[1].strip()
        elif line.strip().startswith("srcs:"):
            nets = [name[4:] for name in line.split()[1:] if name.startswith("net:")]
        elif line.strip().startswith("bbox"):
            fields = line.replace("(", " ").replace(")", " ").replace(",", " ").split()
            x0, y0, x1, y1 = (float(value) for value in (fields[2], fields[3], fields[5], fields[6]))
            layer = fields[-1]
            if any(net in changed for net in nets):
                found.append((kind, nets, layer, (x0, y0, x1, y1)))
            else:
                others.append((kind, nets, layer))
print(f"Metal: {len(found)} violations on changed nets, {len(others)} on other nets alone")
for kind, nets, layer in others:
    print(f"  other: {kind} between {' '.join(nets)} on {layer}")

# Add a box around each violation, a grid step wider on every side
with open(obstructions, "a") as output:
    for kind, nets, layer, (x0, y0, x1, y1) in found:
        print(f"  {kind} between {' '.join(nets)} on {layer} at ({x0:.3f} {y0:.3f}) ({x1:.3f} {y1:.3f})")
        output.write(f"{layer} {x0 - 0.05:.3f} {y0 - 0.05:.3f} {x1 + 0.05:.3f} {y1 + 0.05:.3f}\n")
sys.exit(1 if found or others else 0)
