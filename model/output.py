"""Output pass: dequantizer, integer IDCT, chroma upsampler, pixel beats."""

import math

from .frame import GREY, YUV420, YUV422

ZIGZAG = [
    0, 1, 8, 16, 9, 2, 3, 10,
    17, 24, 32, 25, 18, 11, 4, 5,
    12, 19, 26, 33, 40, 48, 41, 34,
    27, 20, 13, 6, 7, 14, 21, 28,
    35, 42, 49, 56, 57, 50, 43, 36,
    29, 22, 15, 23, 30, 37, 44, 51,
    58, 59, 52, 45, 38, 31, 39, 46,
    53, 60, 61, 54, 47, 55, 62, 63,
]


def idct_matrix():
    matrix = []
    for x in range(8):
        row = []
        for u in range(8):
            scale = 1 / math.sqrt(2) if u == 0 else 1.0
            row.append(round(8192 * scale / 2 * math.cos((2 * x + 1) * u * math.pi / 16)))
        matrix.append(row)
    magnitudes = {abs(value) for row in matrix for value in row}
    if magnitudes != {2896, 4017, 3784, 3406, 2276, 1567, 799}:
        raise ValueError("IDCT matrix differs from the specification")
    return matrix


MATRIX = idct_matrix()


def saturate16(value):
    return max(-32768, min(32767, value))


def natural(block):
    """Zigzag order to natural order, F[v][u] at index 8v+u."""
    out = [0] * 64
    for k in range(64):
        out[ZIGZAG[k]] = block[k]
    return out


def dequantize(block, qtable):
    """block in zigzag order, qtable in natural order (index 8v+u)."""
    coefficients = natural(block)
    return [saturate16(coefficients[i] * qtable[i]) for i in range(64)]


def idct(dequantized):
    """D[v][u] at index 8v+u to pixels P[y][x] at index 8y+x."""
    temp = [0] * 64
    for u in range(8):
        for y in range(8):
            total = 0
            for v in range(8):
                total += MATRIX[y][v] * dequantized[8 * v + u]
            temp[8 * y + u] = saturate16((total + 1024) >> 11)
    pixels = [0] * 64
    for y in range(8):
        for x in range(8):
            total = 0
            for u in range(8):
                total += MATRIX[x][u] * temp[8 * y + u]
            pixels[8 * y + x] = max(0, min(255, ((total + 16384) >> 15) + 128))
    return pixels


def planes(frame, store, qtables):
    """Decoded sample planes of the MCU-padded frame, one per component."""
    result = []
    for c in range(frame.components):
        width = frame.stride[c] * 8
        height = frame.block_rows[c] * 8
        result.append([[0] * width for _ in range(height)])
    for c, bx, by in frame.output_blocks():
        block = store.read_block(frame.block_address(c, bx, by))
        pixels = idct(dequantize(block, qtables[frame.qtables[c]]))
        plane = result[c]
        for y in range(8):
            plane[8 * by + y][8 * bx:8 * bx + 8] = pixels[8 * y:8 * y + 8]
    return result


def upsample(frame, chroma):
    """Full-size chroma plane as the upsampler emits it."""
    padded_width = frame.mcu_cols * frame.mcu_width
    padded_height = frame.mcu_rows * frame.mcu_height
    cw = -(-frame.width // 2)
    if frame.format == YUV420:
        ch = -(-frame.height // 2)
    else:
        ch = frame.height

    out = [[0] * padded_width for _ in range(padded_height)]
    for Y in range(padded_height):
        mcu_row = Y // frame.mcu_height
        ylimit = min(ch - 1, 8 * mcu_row + 7)

        def e(x, y):
            return chroma[min(max(y, 0), ylimit)][min(max(x, 0), cw - 1)]

        for X in range(padded_width):
            x = X >> 1
            if frame.format == YUV420:
                y = Y >> 1
                other = y - 1 if Y % 2 == 0 else y + 1

                def s(xx):
                    return 3 * e(xx, y) + e(xx, other)

                if X % 2 == 0:
                    value = (3 * s(x) + s(x - 1) + 8) >> 4
                else:
                    value = (3 * s(x) + s(x + 1) + 7) >> 4
            else:
                if X % 2 == 0:
                    value = (3 * e(x, Y) + e(x - 1, Y) + 1) >> 2
                else:
                    value = (3 * e(x, Y) + e(x + 1, Y) + 2) >> 2
            out[Y][X] = value
    return out


def output_planes(frame, store, qtables):
    """Y, Cb, Cr planes of the padded frame as the pixel output carries them."""
    decoded = planes(frame, store, qtables)
    luma = decoded[0]
    if frame.format == GREY:
        flat = [[128] * len(luma[0]) for _ in luma]
        return luma, flat, flat
    if frame.format in (YUV420, YUV422):
        return luma, upsample(frame, decoded[1]), upsample(frame, decoded[2])
    return luma, decoded[1], decoded[2]


def pixel_beats(frame, store, qtables):
    """(tuser, tlast, tdata) for every beat of the output pass."""
    luma, cb, cr = output_planes(frame, store, qtables)
    beats = []
    for my in range(frame.mcu_rows):
        for mx in range(frame.mcu_cols):
            tile = []
            for row in range(frame.mcu_height):
                Y = my * frame.mcu_height + row
                for half in range(frame.mcu_width // 8):
                    X0 = mx * frame.mcu_width + 8 * half
                    data = 0
                    for i in range(8):
                        X = X0 + i
                        pixel = luma[Y][X] | (cb[Y][X] << 8) | (cr[Y][X] << 16)
                        data |= pixel << (24 * i)
                    tile.append(data)
            for index, data in enumerate(tile):
                beats.append((not beats, index == len(tile) - 1, data))
    return beats


def beat_line(beat):
    tuser, tlast, data = beat
    return format((int(tuser) << 193) | (int(tlast) << 192) | data, "049x")
