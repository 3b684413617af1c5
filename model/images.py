"""Synthetic test images: gradients, edges, noise and colour blocks."""

import random


def clamp(value):
    return max(0, min(255, value))


def synthetic(width, height, padded_width, padded_height, seed, noise=12, texture=0):
    """Full-size Y, Cb, Cr planes over the padded frame.

    Pixels outside width x height get a checkerboard far from the edge
    values, so that padding shows wherever it leaks.
    """
    rng = random.Random(seed)
    edge_x = rng.randrange(width // 4, 3 * width // 4 + 1)
    edge_y = rng.randrange(height // 4, 3 * height // 4 + 1)
    step = rng.choice([-60, -40, 40, 60])
    blocks = []
    for _ in range(4):
        x0 = rng.randrange(0, max(1, width - 8))
        y0 = rng.randrange(0, max(1, height - 8))
        blocks.append((x0, y0, x0 + rng.randrange(6, 24), y0 + rng.randrange(6, 24),
                       rng.randrange(40, 216), rng.randrange(40, 216)))
    luma = [[0] * padded_width for _ in range(padded_height)]
    blue = [[0] * padded_width for _ in range(padded_height)]
    red = [[0] * padded_width for _ in range(padded_height)]
    for y in range(padded_height):
        for x in range(padded_width):
            if x >= width or y >= height:
                high = ((x >> 2) + (y >> 2)) & 1
                luma[y][x] = 250 if high else 5
                blue[y][x] = 20 if high else 235
                red[y][x] = 235 if high else 20
                continue
            value = 60 + (120 * x) // max(1, width) + (50 * y) // max(1, height)
            if x >= edge_x:
                value += step
            if y >= edge_y and x < edge_x:
                value -= step // 2
            value += rng.randint(-noise, noise)
            if texture:
                value += texture if (x ^ y) & 1 else -texture
            cb = 128 + (60 * (x - width // 2)) // max(1, width)
            cr = 128 + (60 * (y - height // 2)) // max(1, height)
            for x0, y0, x1, y1, block_cb, block_cr in blocks:
                if x0 <= x < x1 and y0 <= y < y1:
                    cb = block_cb
                    cr = block_cr
            luma[y][x] = clamp(value)
            blue[y][x] = clamp(cb + rng.randint(-noise // 3, noise // 3))
            red[y][x] = clamp(cr + rng.randint(-noise // 3, noise // 3))
    return [luma, blue, red]
