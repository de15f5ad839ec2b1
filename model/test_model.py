import filecmp
import subprocess
import sys
import tempfile
from pathlib import Path

import numpy as np

if __package__ in (None, ''):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import coefficients
from model import hdr_model as model

ROOT = Path(__file__).resolve().parent.parent
IDENTITY = [0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000]


# checks used by the tests and by the test of the tests

def check_pq_code(luminance, expected):
    code = int(round(4095 * float(coefficients.pq_oetf(luminance / 10000))))
    assert code == expected, f'PQ code of {luminance} cd/m2 is {code}, not {expected}'


def check_matrix(matrix, linear, expected):
    result = model.color_matrix(linear, matrix)
    assert result == expected, f'matrix gives {result}, not {expected}'


def check_percentiles(histogram, expected):
    _, middle, high = model.percentiles(histogram)
    assert (middle, high) == expected, f'percentiles {(middle, high)}, not {expected}'


def check_monotone(values, name):
    for index in range(1, len(values)):
        assert values[index] >= values[index - 1], f'{name} falls at entry {index}'


# known values

def test_pq_of_100_nits():
    check_pq_code(100, 2081)
    linear = model.pq_decode(2081)
    assert abs(linear - 167772) < 200, linear
    assert abs(model.peak_encode(linear) - 2081) <= 1


def test_identity_and_reset_matrix():
    check_matrix(IDENTITY, [0, 123456, 16777215], [0, 123456, 16777215])
    check_matrix(model.Params().matrix, [5000000] * 3, [5000000] * 3)
    red = model.color_matrix([1000000, 0, 0], model.Params().matrix)
    assert red[0] > 1000000 and red[1] == 0 and red[2] == 0, red


def test_flat_histogram_percentiles():
    check_percentiles([4] * 256, (128, 253))
    check_percentiles([0] * 17 + [1] + [0] * 238, (17, 17))
    assert model.percentiles([0] * 256) == (0, None, None)


def test_curve_is_monotone():
    for smooth_mid, smooth_hi in ((0x4000, 0xA000), (0x0100, 0x0180), (0xFE00, 0xFF00), (0x8000, 0x4000)):
        for tone_mid, tone_white in ((1462, 2081), (4095, 4095), (3000, 1000), (0, 2500)):
            positions, outputs, gains = model.curve(smooth_mid, smooth_hi, tone_mid, tone_white)
            check_monotone(positions, 'position')
            check_monotone(outputs, 'output level')
            assert max(positions) <= tone_white
            assert all(0 <= gain <= 65535 for gain in gains)


def test_remap_fills_every_entry():
    _, outputs, _ = model.curve(0x4000, 0xA000, 1462, 2081)
    scales = list(range(256))
    remapped = model.remap(outputs, scales)
    assert len(remapped) == 256
    check_monotone(remapped, 'remapped scale')
    assert remapped[0] == 0
    flat = model.remap([0] * 256, [7] * 256)
    assert flat == [7] * 256


def test_base_scale_points():
    scales = model.base_scale(2, [0, 255] + [0] * 12, [0x1000, 0x0800] + [0] * 12)
    assert scales[0] == 0x1000 and scales[255] == 0x0800
    check_monotone([-value for value in scales], 'falling scale')
    assert model.base_scale(0, [10] + [0] * 13, [5] + [0] * 13) == [5] * 256


def test_evaluator_accuracy():
    table = coefficients.build_coefficients(32)
    pq_error, peak_error, bt709_error = coefficients.worst_errors(table)
    assert pq_error < 4000 and peak_error < 2 and bt709_error < 1.5


def test_scalar_evaluators_match_the_fit():
    codes = np.arange(4096)
    sdr = np.arange(0, 65536, 7)
    linear = np.concatenate([np.arange(0, 5000), np.arange(5000, 2 ** 24, 4099), [2 ** 24 - 1]])
    for segments in (16, 32, 64):
        table = model.coefficients(segments)
        pq = [model.pq_decode(int(code), segments) for code in codes]
        assert list(coefficients.evaluate_pq(table, codes)) == pq
        bt709 = [model.bt709_encode(int(x), segments) for x in sdr]
        assert list(coefficients.evaluate_bt709(table, sdr)) == bt709
        peak = [model.peak_encode(int(x), segments) for x in linear]
        assert list(coefficients.evaluate_peak(table, linear)) == peak


def test_interpolation_rounding():
    assert model.gain_interp((0xFFFF << 16) | 100, 15) == 99
    assert model.gain_interp((0x8000 << 16) | 10, 15) == 0
    assert model.scale_interp((0x0004 << 16) | 65534, 3) == 65535
    assert model.grain(0x80, 65535) == -512
    assert model.grain(0x7F, 16384) == 127
    assert model.output_clip(100, -60, 64, 940) == 64
    assert model.output_clip(900, 60, 64, 940) == 940
    assert model.output_clip(500, 0, 600, 400) == 600


def test_saturation_and_lanes():
    tdata = (0x1000 << 32) | (0x0ABC << 16) | 0x0123
    assert model.split_input(tdata) == (4095, 0x123, 0xABC)


def test_lfsr_and_offsets():
    assert model.lfsr_step(0xACE1) == 0xE270
    assert model.frame_seed(0x0005, 5) == 0xACE1
    offsets = model.BlockOffsets(0xACE1)
    first = offsets.next(0, 0)
    offsets.next(32, 0)
    assert offsets.next(0, 1) == first


def test_registers():
    registers = model.RegisterFile()
    status = model.Core(registers).status()
    assert registers.read(0x000, status) == ('OKAY', model.ID_VALUE)
    assert registers.read(0x004, status) == ('OKAY', 0x4)
    assert registers.read(0x014, status) == ('OKAY', 0x08700F00)
    assert registers.read(0x120, status) == ('OKAY', 0xA0004000)
    assert registers.read(0x018, status) == ('SLVERR', 0)
    assert registers.read(0x005, status) == ('SLVERR', 0)
    assert registers.write(0x044, 0x00000ABC, 0x1) == 'OKAY'
    assert registers.read(0x044, status)[1] == 0x082105BC
    registers.write(0x004, 0x3)
    assert registers.pending and registers.committed_params().cut == 1
    assert registers.read(0x004, status)[1] == 0x0


def test_template_loader():
    loader = model.TemplateLoader()
    for beat in range(256):
        loader.take(beat, beat == 255)
    assert loader.count == 1 and loader.complete
    for beat in range(101):
        loader.take(beat, beat == 100)
    assert loader.errors == 1 and not loader.complete
    loader.take(0, 0)
    taken, events = loader.swap()
    assert taken is None and events == ['template'] and loader.late == 1
    assert loader.swap() == (None, [])


def test_first_frame_is_a_cut():
    block = model.Block()
    block.write(0x014, (1 << 16) | 4)
    block.write(0x004, 0x5)
    block.reset_core()
    block.beats([(0x07D0_07D0_07D0, int(x == 0), int(x == 3)) for x in range(4)])
    assert block.read(0x100) == ('OKAY', 1)
    percentile = block.read(0x120)[1]
    assert percentile & 0xFFFF == (percentile >> 16) and percentile & 0xFF == 0
    assert block.read(0x11C) == ('OKAY', 0)


def test_cases_are_current():
    with tempfile.TemporaryDirectory() as directory:
        subprocess.run([sys.executable, str(ROOT / 'model' / 'make_cases.py'), '--output', directory],
                       check=True, capture_output=True)
        for case in sorted((ROOT / 'tests' / 'cases').iterdir()):
            if not case.is_dir():
                continue
            for name in ('script.hex', 'pix_in.hex', 'tmpl_in.hex', 'pix_out.hex'):
                assert filecmp.cmp(case / name, Path(directory) / case.name / name, shallow=False), \
                    f'{case.name}/{name} differs from the generator'


def read_hex(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith('//')]


def replay(directory):
    script = read_hex(directory / 'script.hex')
    pixels = read_hex(directory / 'pix_in.hex')
    templates = read_hex(directory / 'tmpl_in.hex')
    expected = read_hex(directory / 'pix_out.hex')
    block = model.Block()
    pixel_pointer = 0
    template_pointer = 0
    late = []
    keep = None
    same_edge = None
    for position, word in enumerate(script):
        code = word >> 56
        address = (word >> 32) & 0xFFF
        data = word & 0xFFFFFFFF
        if code == 0x01:
            response = block.write(address, data)
            assert response == ('SLVERR' if word >> 44 & 1 else 'OKAY'), f'{directory.name} word {position}'
        elif code == 0x03:
            assert block.write(address, data, (word >> 44) & 0xF) == 'OKAY'
        elif code == 0x04:
            same_edge = (address, data)
        elif code == 0x02:
            response, value = block.read(address)
            if same_edge:
                block.write(*same_edge)
                same_edge = None
            assert response == ('SLVERR' if word >> 44 & 1 else 'OKAY'), f'{directory.name} word {position}'
            assert value == data, f'{directory.name} word {position}: read {value:#x}, script {data:#x}'
        elif code == 0x10:
            beats = pixels[pixel_pointer:pixel_pointer + data]
            pixel_pointer += data
            block.beats([(beat & (2 ** 48 - 1), beat >> 48 & 1, beat >> 49 & 1) for beat in beats])
            block.template_beats(late)
            late = []
        elif code == 0x11:
            count = data & 0xFFFF
            words = templates[template_pointer:template_pointer + count]
            beats = [(beat & (2 ** 128 - 1), beat >> 128) for beat in words]
            template_pointer += count
            # a slow template starts now and ends after the next frame
            if data >> 16 >= 16:
                block.template_beats(beats[:1])
                late = beats[1:]
            else:
                block.template_beats(beats)
        elif code == 0x22:
            assert block.registers.irq() == data & 1, f'{directory.name} word {position}: cfg_irq'
        elif code in (0x40, 0x41, 0x42):
            getattr(block, 'reset_' + {0x40: 'core', 0x41: 'cfg', 0x42: 'both'}[code])()
            if keep is not None and code != 0x41:
                del block.outputs[keep:]
                keep = None
        elif code == 0x50:
            keep = data
        elif code == 0xFF:
            assert data == len(expected)
    assert pixel_pointer == len(pixels) and template_pointer == len(templates)
    outputs = [(beat >> 33 & 1, beat >> 32 & 1, beat & 0xFFFFFFFF) for beat in expected]
    produced = [(last, user, value) for value, user, last in block.outputs]
    assert produced == outputs, f'{directory.name}: outputs differ from pix_out.hex'


def test_cases_replay():
    for directory in sorted((ROOT / 'tests' / 'cases').iterdir()):
        if directory.is_dir():
            replay(directory)


# the checks must reject a wrong value

def test_checks_reject_wrong_values():
    wrong = [
        lambda: check_pq_code(100, 2080),
        lambda: check_matrix(IDENTITY, [1, 2, 3], [1, 2, 4]),
        lambda: check_percentiles([4] * 256, (127, 253)),
        lambda: check_monotone([0, 2, 1], 'wrong input'),
    ]
    for check in wrong:
        try:
            check()
        except AssertionError:
            continue
        raise AssertionError('a check passed on a wrong input')


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith('test_')]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f'PASS {name}')
        except Exception as error:
            failed += 1
            print(f'FAIL {name}: {error!r}')
    print(f'{len(tests) - failed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
