#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from floorplan_image import write_png  # noqa: E402

UPPER = ("M6", "M7")


def read_grid(path):
    capacity, usage, blocks = {}, {}, []
    size = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "grid":
            size = (int(words[1]), int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "block":
            blocks.append([float(value) for value in words[2:6]])
        elif words[0] in ("capacity", "usage"):
            table = capacity if words[0] == "capacity" else usage
            table.setdefault(words[1], {})[int(words[2])] = [float(value) for value in words[3:]]
        else:
            raise SystemExit(f"congestion image: unparsed line in {path}: {line[:60]}")
    if size is None or not capacity:
        raise SystemExit(f"congestion image: no grid in {path}")
    columns, rows, _, _ = size
    capacity = {layer: np.array([capacity[layer][row] for row in range(rows)]) for layer in capacity}
    usage = {layer: np.array([usage[layer][row] for row in range(rows)]) for layer in usage}
    return size, capacity, usage, blocks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("grid")
    parser.add_argument("image")
    parser.add_argument("--scale", type=int, default=2)
    args = parser.parse_args()

    (columns, rows, step_x, step_y), capacity, usage, blocks = read_grid(args.grid)
    over = {layer: np.maximum(usage[layer] - capacity[layer], 0) for layer in capacity}
    for layer in capacity:
        print(f"{layer}: {over[layer].sum():.0f} tracks over on {int((over[layer] > 0).sum())} gcells")
    print(f"all layers: {sum(value.sum() for value in over.values()):.0f} tracks over")

    # M6 and M7 use, dark below 40% of capacity and yellow at 100%; red where
    # over. Gcells that the power straps leave with almost no tracks are left
    # out of the ratio, or every strap would show as full.
    ratio = np.max([np.where(capacity[layer] > 2, usage[layer] / np.maximum(capacity[layer], 1e-9), 0)
                    for layer in UPPER], axis=0)
    upper_over = np.sum([over[layer] for layer in UPPER], axis=0)
    shade = np.clip((ratio - 0.4) / 0.6, 0, 1)
    image = np.zeros((rows, columns, 3))
    image[..., 0] = 40 + 180 * shade
    image[..., 1] = 40 + 180 * shade
    image[..., 2] = 160 - 120 * shade
    crowded = upper_over > 0
    image[crowded, 0] = 255
    image[crowded, 1] = 200 * (1 - np.clip(upper_over[crowded] / 6.0, 0, 1))
    image[crowded, 2] = 0

    scale = args.scale
    image = np.repeat(np.repeat(image, scale, 0), scale, 1)
    for x0, y0, x1, y1 in blocks:
        i0 = int(x0 / step_x * scale)
        i1 = min(int(x1 / step_x * scale), image.shape[1] - 1)
        j0 = int(y0 / step_y * scale)
        j1 = min(int(y1 / step_y * scale), image.shape[0] - 1)
        image[j0:j1 + 1, [i0, i1]] = 255
        image[[j0, j1], i0:i1 + 1] = 255
    write_png(args.image, image[::-1].astype(np.uint8))


if __name__ == "__main__":
    main()
