#!/usr/bin/env python3
import json
import sys

TRACKS = {"M3": (0.036, 0.009), "M4": (0.048, 0.012), "M5": (0.048, 0.012), "M6": (0.064, 0.016)}
WIDTHS = {"M3": 0.018, "M4": 0.024, "M5": 0.024, "M6": 0.032}
DEPTH = 0.5


def on_track(value, layer):
    pitch, offset = TRACKS[layer]
    return round(round((value - offset) / pitch) * pitch + offset, 3)


def bits(name, port):
    count = len(port["bits"])
    if count == 1 and not port.get("upto") and "offset" not in port:
        return [name]
    offset = port.get("offset", 0)
    return [f"{name}[{offset + index}]" for index in reversed(range(count))]


def spread(names, low, high, layers):
    step = (high - low) / max(len(names), 1)
    placed = []
    for index, name in enumerate(names):
        layer = layers[index % len(layers)]
        placed.append((name, layer, on_track(low + (index + 0.5) * step, layer)))
    return placed


def rect(layer, x0, y0, x1, y1):
    return f"      LAYER {layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"


def main():
    ports_file, width, height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    with open(ports_file) as handle:
        modules = json.load(handle)["modules"]
    ports = modules["warp_lane"]["ports"]

    # pin sides as in the partition plan
    south, west, east, north = [], [], [], []
    for name, port in ports.items():
        pins = [(pin, port["direction"]) for pin in bits(name, port)]
        if name.startswith("lane_"):
            south += pins
        elif name.startswith("ring_in_"):
            west += pins
        elif name.startswith("ring_out_"):
            east += pins
        else:
            north += pins

    text = ["VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n",
            "MACRO warp_lane\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN warp_lane 0 0 ;\n",
            f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n"]
    directions = dict(south + west + east + north)

    def pin(name, shape):
        use = "CLOCK" if name.endswith("clk") else "SIGNAL"
        text.append(f"  PIN {name}\n    DIRECTION {directions[name].upper()} ;\n    USE {use} ;\n"
                    f"    PORT\n{shape}    END\n  END {name}\n")

    for name, layer, x in spread([p for p, _ in south], 0.3 * width, 0.7 * width, ["M5"]):
        half = WIDTHS[layer] / 2
        pin(name, rect(layer, x - half, 0, x + half, DEPTH))
    for name, layer, x in spread([p for p, _ in north], 0.5, width - 0.5, ["M3", "M5"]):
        half = WIDTHS[layer] / 2
        pin(name, rect(layer, x - half, height - DEPTH, x + half, height))
    for name, layer, y in spread([p for p, _ in west], 0.3 * height, 0.7 * height, ["M4"]):
        half = WIDTHS[layer] / 2
        pin(name, rect(layer, 0, y - half, DEPTH, y + half))
    for name, layer, y in spread([p for p, _ in east], 0.3 * height, 0.7 * height, ["M4"]):
        half = WIDTHS[layer] / 2
        pin(name, rect(layer, width - DEPTH, y - half, width, y + half))

    # supply straps on M6 across the whole outline, as the partition grid leaves them
    straps = {"VDD": "", "VSS": ""}
    y = 1.0
    while y + 0.288 < height - 1.0:
        straps["VDD"] += rect("M6", 0, y, width, y + 0.288)
        straps["VSS"] += rect("M6", 0, y + 2.7, width, y + 2.988)
        y += 5.4
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        text.append(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n"
                    f"    PORT\n{straps[net]}    END\n  END {net}\n")

    # everything below M6 is the partition's, and M6 between its straps
    text.append("  OBS\n")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        text.append(rect(layer, DEPTH + 0.2, DEPTH + 0.2, width - DEPTH - 0.2, height - DEPTH - 0.2))
    y = 1.0
    while y + 0.288 < height - 1.0:
        text.append(rect("M6", 0, y + 0.288 + 0.2, width, y + 2.7 - 0.2))
        text.append(rect("M6", 0, y + 2.988 + 0.2, width, min(y + 5.4 - 0.2, height)))
        y += 5.4
    text.append("  END\nEND warp_lane\n\nEND LIBRARY\n")

    with open(out, "w") as handle:
        handle.write("".join(text))


if __name__ == "__main__":
    main()
