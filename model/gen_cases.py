"""Writes the top-level testbench's cases: python3 -m model.gen_cases --out tests/cases"""

import argparse
import os

from .case import Case
from .encoder import (CHROMA_QUANT, LUMA_QUANT, encode_scan, quantize_frame,
                      scaled_quant, standard_script)
from .frame import Frame, YUV420

BASE = 0x12_3400_0000


def padded_image(frame, seed, **options):
    from .images import synthetic

    return synthetic(frame.width, frame.height, frame.mcu_cols * frame.mcu_width,
                     frame.mcu_rows * frame.mcu_height, seed, **options)


def quant_tables(quality):
    return [scaled_quant(LUMA_QUANT, quality), scaled_quant(CHROMA_QUANT, quality)]


def run_script(case, frame, coefficients, scans):
    for scan in scans:
        packet, tables = encode_scan(frame, scan, coefficients)
        case.scan(scan, tables, packet, expect_cause=0)


def workload():
    qtables = [scaled_quant(LUMA_QUANT, 100), scaled_quant(CHROMA_QUANT, 90)]
    frame = Frame(YUV420, 128, 128, BASE)
    coefficients = quantize_frame(frame, padded_image(frame, 11, noise=48, texture=16), qtables)
    case = Case("workload", BASE, frame.store_bytes, 101)
    case.set_frame(frame, qtables)
    case.clear()
    run_script(case, frame, coefficients, standard_script(3))
    case.output()
    return case


CASES = [
    workload,
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    for build in CASES:
        if arguments.only and build.__name__ not in arguments.only:
            continue
        case = build()
        case.write(os.path.join(arguments.out, case.name))


if __name__ == "__main__":
    main()
