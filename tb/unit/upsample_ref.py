#!/usr/bin/env python3
"""Vectors for the upsampler unit testbench: random IDCT rows of one frame
and the pixel beats that the specification's upsampling rules give."""

import argparse
import os
import random

FORMATS = {"grey": 0, "420": 1, "422": 2, "444": 3}

# luma blocks (h, v), MCU size in pixels
GEOMETRY = {
    "grey": (1, 1, 8, 8),
    "420": (2, 2, 16, 16),
    "422": (2, 1, 16, 8),
    "444": (1, 1, 8, 8),
}


def chroma_pixel(fmt, chroma, cw, ch, mcu_height, x_out, y_out):
    row = y_out // mcu_height
    ylimit = min(ch - 1, 8 * row + 7)

    def e(x, y):
        return chroma[min(max(y, 0), ylimit)][min(max(x, 0), cw - 1)]

    x = x_out >> 1
    if fmt == "420":
        y = y_out >> 1
        step = -1 if y_out % 2 == 0 else 1

        def s(xc):
            return 3 * e(xc, y) + e(xc, y + step)

        if x_out % 2 == 0:
            return (3 * s(x) + s(x - 1) + 8) >> 4
        return (3 * s(x) + s(x + 1) + 7) >> 4
    if x_out % 2 == 0:
        return (3 * e(x, y_out) + e(x - 1, y_out) + 1) >> 2
    return (3 * e(x, y_out) + e(x + 1, y_out) + 2) >> 2


def make_case(fmt, width, height, seed, folder):
    rng = random.Random(seed)
    h_blocks, v_blocks, mcu_width, mcu_height = GEOMETRY[fmt]
    cols = -(-width // mcu_width)
    rows = -(-height // mcu_height)
    luma = [[rng.randrange(256) for _ in range(cols * mcu_width)]
            for _ in range(rows * mcu_height)]
    chroma_width = cols * 8
    chroma_height = rows * 8
    planes = []
    if fmt != "grey":
        planes = [[[rng.randrange(256) for _ in range(chroma_width)]
                   for _ in range(chroma_height)] for _ in range(2)]

    # IDCT rows in MCU order
    px = []
    for my in range(rows):
        for mx in range(cols):
            blocks = []
            for v in range(v_blocks):
                for h in range(h_blocks):
                    blocks.append((0, [[luma[my * mcu_height + v * 8 + r][mx * mcu_width + h * 8 + c]
                                        for c in range(8)] for r in range(8)]))
            for comp, plane in enumerate(planes, start=1):
                blocks.append((comp, [[plane[my * 8 + r][mx * 8 + c] for c in range(8)]
                                      for r in range(8)]))
            for index, (comp, samples) in enumerate(blocks):
                mcu_last = index == len(blocks) - 1
                frame_last = mcu_last and my == rows - 1 and mx == cols - 1
                for r in range(8):
                    data = 0
                    for c in range(8):
                        data |= samples[r][c] << (8 * c)
                    word = (frame_last << 73) | (mcu_last << 72) | (comp << 70) \
                        | (index << 67) | (r << 64) | data
                    px.append(word)

    # expected beats
    if fmt == "420":
        cw, ch = -(-width // 2), -(-height // 2)
    else:
        cw, ch = -(-width // 2), height
    beats = []
    first = True
    for my in range(rows):
        for mx in range(cols):
            halves = mcu_width // 8
            for r in range(mcu_height):
                for half in range(halves):
                    data = 0
                    for i in range(8):
                        x_out = mx * mcu_width + half * 8 + i
                        y_out = my * mcu_height + r
                        y_value = luma[y_out][x_out]
                        if fmt == "grey":
                            cb = cr = 128
                        elif fmt == "444":
                            cb = planes[0][y_out][x_out]
                            cr = planes[1][y_out][x_out]
                        else:
                            cb = chroma_pixel(fmt, planes[0], cw, ch, mcu_height, x_out, y_out)
                            cr = chroma_pixel(fmt, planes[1], cw, ch, mcu_height, x_out, y_out)
                        data |= ((cr << 16) | (cb << 8) | y_value) << (24 * i)
                    last = r == mcu_height - 1 and half == halves - 1
                    beats.append((first << 193) | (last << 192) | data)
                    first = False

    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as f:
        for value in (FORMATS[fmt], width, height, cols, rows, len(px), len(beats),
                      cols * rows * (h_blocks * v_blocks + len(planes))):
            f.write(f"{value:08x}\n")
    with open(os.path.join(folder, "px.hex"), "w") as f:
        for word in px:
            f.write(f"{word:019x}\n")
    with open(os.path.join(folder, "pix.hex"), "w") as f:
        for word in beats:
            f.write(f"{word:049x}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("format", choices=FORMATS)
    parser.add_argument("width", type=int)
    parser.add_argument("height", type=int)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    make_case(args.format, args.width, args.height, args.seed, args.folder)


if __name__ == "__main__":
    main()
