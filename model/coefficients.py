import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
SEGMENT_CHOICES = (16, 32, 64)
COEFFICIENT_BITS = 26
OCTAVE_FRACTION_BITS = 8

PQ_M1 = 2610 / 16384
PQ_M2 = 2523 / 4096 * 128
PQ_C1 = 3424 / 4096
PQ_C2 = 2413 / 4096 * 32
PQ_C3 = 2392 / 4096 * 32

LINEAR_FULL_SCALE = 16777215
SDR_FULL_SCALE = 65535


# exact transfer functions

def pq_eotf(code):
    power = np.power(np.asarray(code, dtype=np.float64), 1 / PQ_M2)
    numerator = np.maximum(power - PQ_C1, 0.0)
    return np.power(numerator / (PQ_C2 - PQ_C3 * power), 1 / PQ_M1)


def pq_oetf(level):
    power = np.power(np.asarray(level, dtype=np.float64), PQ_M1)
    return np.power((PQ_C1 + PQ_C2 * power) / (1 + PQ_C3 * power), PQ_M2)


def bt709_oetf(level):
    level = np.asarray(level, dtype=np.float64)
    high = 1.099 * np.power(np.maximum(level, 0.018), 0.45) - 0.099
    return np.where(level < 0.018, 4.5 * level, high)


def bt709_inverse(signal):
    signal = np.asarray(signal, dtype=np.float64)
    high = np.power((np.maximum(signal, 0.081) + 0.099) / 1.099, 1 / 0.45)
    return np.where(signal < 0.081, signal / 4.5, high)


def pq_decode_exact(code):
    return LINEAR_FULL_SCALE * pq_eotf(np.asarray(code) / 4095)


def peak_encode_exact(linear):
    return 16 * 4095 * pq_oetf(np.asarray(linear) / LINEAR_FULL_SCALE)


def bt709_encode_exact(linear):
    return 16 * (64 + 876 * bt709_oetf(np.asarray(linear) / SDR_FULL_SCALE))


# segment layout

def fraction_bits(segments):
    return 12 - int(math.log2(segments))


def octave_bits(segments):
    return int(math.log2(segments // 16))


def fit_segment(function, start, width, points):
    u = np.arange(points) / points
    x = start + width * u
    basis = np.stack([np.ones_like(u), u, u * u], axis=1)
    solution = np.linalg.lstsq(basis, function(x), rcond=None)[0]
    return [int(round(value)) for value in solution]


def fit_uniform(function, segments):
    width = 2 ** fraction_bits(segments)
    return [fit_segment(function, index * width, width, width) for index in range(segments)]


def fit_octaves(function, input_bits, segments_per_octave):
    coefficients = []
    for octave in range(input_bits):
        base = 2 ** octave
        for part in range(segments_per_octave):
            start = base * (1 + part / segments_per_octave)
            width = base / segments_per_octave
            coefficients.append(fit_segment(function, start, width, 2 ** OCTAVE_FRACTION_BITS))
    return coefficients


def columns(rows):
    return [[row[k] for row in rows] for k in range(3)]


def build_coefficients(segments):
    per_octave = segments // 16
    return {
        'pq': columns(fit_uniform(pq_decode_exact, segments)),
        'peak': columns(fit_octaves(peak_encode_exact, 24, per_octave)),
        'bt709': columns(fit_octaves(bt709_encode_exact, 16, per_octave)),
    }


# evaluator, vectorized over int64 arrays

def quadratic(c0, c1, c2, t, fraction, width):
    p = (c2 * t) >> fraction
    y = c0 + ((t * (c1 + p)) >> fraction)
    return np.clip(y, 0, 2 ** width - 1)


def octave_split(x, input_bits, segments_per_octave, fraction):
    x = np.asarray(x, dtype=np.int64)
    p = int(math.log2(segments_per_octave))
    octave = np.zeros_like(x)
    for bit in range(1, input_bits):
        octave = np.where(x >> bit != 0, bit, octave)
    mantissa = (x << (input_bits - 1 - octave)) & (2 ** (input_bits - 1) - 1)
    index = octave * segments_per_octave + (mantissa >> (input_bits - 1 - p))
    t = (mantissa >> (input_bits - 1 - p - fraction)) & (2 ** fraction - 1)
    return index, t


def evaluate_pq(table, code):
    segments = len(table['pq'][0])
    fraction = fraction_bits(segments)
    code = np.asarray(code, dtype=np.int64)
    index = code >> fraction
    t = code & (2 ** fraction - 1)
    c0, c1, c2 = (np.asarray(column, dtype=np.int64)[index] for column in table['pq'])
    return quadratic(c0, c1, c2, t, fraction, 24)


def evaluate_peak(table, linear):
    per_octave = len(table['peak'][0]) // 24
    index, t = octave_split(linear, 24, per_octave, OCTAVE_FRACTION_BITS)
    c0, c1, c2 = (np.asarray(column, dtype=np.int64)[index] for column in table['peak'])
    y = quadratic(c0, c1, c2, t, OCTAVE_FRACTION_BITS, 16)
    return np.minimum(4095, (y + 8) >> 4)


def evaluate_bt709(table, linear):
    per_octave = len(table['bt709'][0]) // 16
    index, t = octave_split(linear, 16, per_octave, OCTAVE_FRACTION_BITS)
    c0, c1, c2 = (np.asarray(column, dtype=np.int64)[index] for column in table['bt709'])
    y = quadratic(c0, c1, c2, t, OCTAVE_FRACTION_BITS, 14)
    return np.minimum(1023, (y + 8) >> 4)


def worst_errors(table):
    codes = np.arange(4096)
    pq_error = np.abs(evaluate_pq(table, codes) - pq_decode_exact(codes)).max()

    # an input of 0 reads as 1 by the octave split, so the error starts at 1
    peak_error = 0.0
    step = 2 ** 20
    for start in range(0, 2 ** 24, step):
        linear = np.arange(max(start, 1), start + step, dtype=np.int64)
        exact = np.minimum(4095.0, peak_encode_exact(linear) / 16)
        peak_error = max(peak_error, np.abs(evaluate_peak(table, linear) - exact).max())

    linear = np.arange(2 ** 16, dtype=np.int64)
    exact = np.minimum(1023.0, bt709_encode_exact(linear) / 16)
    bt709_error = np.abs(evaluate_bt709(table, linear) - exact).max()
    return pq_error, peak_error, bt709_error


# sequencer tables

def pq_level_table():
    codes = np.minimum(16 * np.arange(257), 4095)
    return [int(value) for value in np.round(pq_decode_exact(codes))]


def reciprocal_table():
    return [0] + [65536 // d for d in range(1, 256)]


def output_level_table():
    signal = (4 * np.arange(256) - 64) / 876
    level = np.round(SDR_FULL_SCALE * bt709_inverse(np.maximum(signal, 0.0)))
    return [int(value) for value in np.clip(level, 0, SDR_FULL_SCALE)]


# writers

def check_range(name, values):
    limit = 2 ** (COEFFICIENT_BITS - 1)
    for index, value in enumerate(values):
        if not -limit <= value < limit:
            raise ValueError(f'{name}[{index}] = {value} does not fit {COEFFICIENT_BITS} bits')


def packed_array(name, dimension, bits, values, signed=False):
    digits = (bits + 3) // 4
    mask = 2 ** bits - 1
    words = [f"{bits}'h{value & mask:0{digits}X}" for value in reversed(values)]
    lines = []
    for start in range(0, len(words), 8):
        lines.append('    ' + ', '.join(words[start:start + 8]))
    body = ',\n'.join(lines)
    return f'  localparam logic {dimension}[{bits - 1}:0] {name} = {{\n{body}\n  }};\n'


def coefficient_package(segments, coefficients):
    text = '// generated by model/coefficients.py, do not edit\n'
    text += 'package coeff_pkg;\n\n'
    text += f'  localparam int SEGMENTS = {segments};\n'
    text += f'  localparam int PQ_FRAC = {fraction_bits(segments)};\n'
    text += f'  localparam int OCTAVE_SEGMENTS = {segments // 16};\n'
    text += f'  localparam int OCTAVE_BITS = {octave_bits(segments)};\n'
    dimensions = {
        'pq': ('PQ', '[SEGMENTS-1:0]'),
        'peak': ('PEAK', '[24*OCTAVE_SEGMENTS-1:0]'),
        'bt709': ('BT709', '[SEGMENTS-1:0]'),
    }
    for key, (prefix, dimension) in dimensions.items():
        text += '\n'
        for order in range(3):
            text += packed_array(f'{prefix}_C{order}', dimension, COEFFICIENT_BITS, coefficients[key][order])
    text += '\nendpackage\n'
    return text


def tables_package(pq_level, reciprocal, output_level):
    text = '// generated by model/coefficients.py, do not edit\n'
    text += 'package tables_pkg;\n\n'
    text += packed_array('PQ_LEVEL', '[256:0]', 24, pq_level)
    text += '\n'
    text += packed_array('RECIPROCAL', '[255:0]', 17, reciprocal)
    text += '\n'
    text += packed_array('OUTPUT_LEVEL', '[255:0]', 16, output_level)
    text += '\nendpackage\n'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', type=Path, default=ROOT, help='folder that takes rtl/ and model/')
    out = parser.parse_args().out

    tables = {
        'note': 'generated by model/coefficients.py, do not edit',
        'pq_level': pq_level_table(),
        'reciprocal': reciprocal_table(),
        'output_level': output_level_table(),
        'coefficients': {},
    }

    print('segments  pq_decode_lsb  peak_encode_codes  bt709_encode_codes')
    for segments in SEGMENT_CHOICES:
        coefficients = build_coefficients(segments)
        for key, columns_of in coefficients.items():
            for order, values in enumerate(columns_of):
                check_range(f'{key} c{order} segments {segments}', values)
        errors = worst_errors(coefficients)
        print(f'{segments:8d}  {errors[0]:13.3f}  {errors[1]:17.3f}  {errors[2]:18.3f}')

        path = out / 'rtl' / 'coefficients' / f'coeff_s{segments}_pkg.sv'
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(coefficient_package(segments, coefficients))
        tables['coefficients'][str(segments)] = coefficients

    (out / 'model').mkdir(parents=True, exist_ok=True)
    (out / 'rtl' / 'tables_pkg.sv').write_text(
        tables_package(tables['pq_level'], tables['reciprocal'], tables['output_level']))
    (out / 'model' / 'tables.json').write_text(json.dumps(tables, separators=(',', ':')) + '\n')
    print('coefficients within 26 bits for every evaluator')
    return 0


if __name__ == '__main__':
    sys.exit(main())
