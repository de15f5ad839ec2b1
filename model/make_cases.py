import argparse
import json
import re
import sys
from pathlib import Path

if __package__ in (None, ''):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.hdr_model import ADDRESS, COUNTERS, Block, Params, params_to_words

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / 'tests' / 'cases'

INIT_CYCLES = 2400
GAP_CYCLES = 2500
AXI_CYCLES = 8
READY_TIMEOUT = 40000
RESET_LENGTH = 16

OP_WRITE = 0x01
OP_READ = 0x02
OP_WRITE_STROBES = 0x03
OP_WRITE_READ = 0x04
OP_PIXELS = 0x10
OP_TEMPLATE = 0x11
OP_TEMPLATE_WAIT = 0x12
OP_HOLD_OUTPUT = 0x13
OP_WAIT = 0x20
OP_WAIT_READY = 0x21
OP_CHECK_IRQ = 0x22
OP_WAIT_OUTPUTS = 0x30
OP_RESET_CORE = 0x40
OP_RESET_CFG = 0x41
OP_RESET_BOTH = 0x42
OP_OUTPUT_POINTER = 0x50
OP_END = 0xFF

EXPECT_SLVERR = 1 << 44


class Random:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF or 1

    def next(self):
        self.state ^= (self.state << 13) & 0xFFFFFFFFFFFFFFFF
        self.state ^= self.state >> 7
        self.state ^= (self.state << 17) & 0xFFFFFFFFFFFFFFFF
        return self.state

    def below(self, limit):
        return self.next() % limit


# content

def ramp(value, limit, top=4095):
    return value * top // max(limit - 1, 1)


def pattern_pixel(pattern, x, y, width, height, random):
    name, _, level = pattern.partition(':')
    level = int(level) if level else 0
    if name == 'ramps':
        value = ramp(x, width, 3800)
        tint = (y * 8) // height
        return value, max(value - 40 * tint, 0), min(value + 25 * tint, 4095)
    if name == 'scene':
        if x < (2 * width) // 5:
            return 1400, 1400, 1400
        if x < (4 * width) // 5:
            value = ramp((x - (2 * width) // 5) * height + y, (2 * width) // 5 * height, 3400)
            return value, (value * 15) // 16, (value * 3) // 4
        if (x * 5 + y * 3) % 211 == 0:
            return 0xF000 | random.below(4096), 3900, 0x1FFF
        return 2000 + random.below(1000), 1900 + random.below(900), 1700 + random.below(800)
    if name == 'dark':
        base = level + (x * 300) // width
        return base + random.below(120), base + random.below(100), max(base - 200 + random.below(80), 0)
    if name == 'bright':
        base = level + (y * 400) // height
        return base + random.below(200), base + random.below(150), base - 400 + random.below(300)
    if name == 'flat':
        return level, level, level
    if name == 'noise':
        return random.below(4096), random.below(4096), random.below(4096)
    if name == 'highlights':
        if random.below(2):
            return 4095, 0xF000 | random.below(4096), 4095
        value = 4095 - random.below(200)
        return value, value - random.below(40), value - random.below(40)
    raise ValueError(pattern)


def random_matrix(seed):
    random = Random(seed)
    return [random.below(1 << 16) for _ in range(9)]


def pack_input(pixel):
    red, green, blue = pixel
    return (red << 32) | (blue << 16) | green


def frame_beats(width, height, pattern, seed):
    random = Random(seed)
    beats = []
    for y in range(height):
        for x in range(width):
            pixel = pattern_pixel(pattern, x, y, width, height, random)
            beats.append((pack_input(pixel), int(x == 0 and y == 0), int(x == width - 1)))
    return beats


def line_beats(lengths, pattern, seed, width, start=True, last_flags=None):
    random = Random(seed)
    beats = []
    for line, length in enumerate(lengths):
        for x in range(length):
            pixel = pattern_pixel(pattern, x % width, line, width, len(lengths), random)
            last = x == length - 1 if last_flags is None else (x == length - 1 and last_flags[line])
            beats.append((pack_input(pixel), int(start and line == 0 and x == 0), int(last)))
    return beats


def template_beats(seed, error_beat=None):
    random = Random(seed)
    beats = []
    count = 256 if error_beat is None else error_beat + 1
    for beat in range(count):
        word = 0
        for _ in range(2):
            word = (word << 64) | random.next()
        beats.append((word, int(beat == count - 1)))
    return beats


def overlong_beats(seed, count):
    beats = template_beats(seed)[:-1]
    beats += [(data, 0) for data, _ in template_beats(seed + 1)[:count - 256]]
    return beats + [(template_beats(seed + 2)[0][0], 1)]


# case builder

class Case:
    def __init__(self, name, segments, summary):
        self.name = name
        self.summary = summary
        self.block = Block(segments)
        self.script = []
        self.pix_in = []
        self.tmpl_in = []
        self.expected = []
        self.cycles = 0
        self.ready_at = 0

    # script words

    def op(self, code, value=0):
        self.script.append((code << 56) | value)

    def write(self, address, data, strobes=0xF):
        response = self.block.write(address, data, strobes)
        flag = EXPECT_SLVERR if response == 'SLVERR' else 0
        if strobes == 0xF:
            self.op(OP_WRITE, flag | (address << 32) | data)
        else:
            assert response == 'OKAY', 'opcode 03 has no error flag'
            self.op(OP_WRITE_STROBES, (strobes << 44) | (address << 32) | data)
        self.cycles += AXI_CYCLES

    def read(self, address):
        response, data = self.block.read(address)
        flag = EXPECT_SLVERR if response == 'SLVERR' else 0
        self.op(OP_READ, flag | (address << 32) | data)
        self.cycles += AXI_CYCLES

    def read_named(self, *names):
        for name in names:
            self.read(ADDRESS[name])

    def write_read_same(self, address, data):
        response, old = self.block.read(address)
        self.block.write(address, data)
        flag = EXPECT_SLVERR if response == 'SLVERR' else 0
        self.op(OP_WRITE_READ, (address << 32) | data)
        self.op(OP_READ, flag | (address << 32) | old)
        self.cycles += AXI_CYCLES

    def program(self, params, commit=True):
        for address, word in params_to_words(params).items():
            if address != ADDRESS['CTRL']:
                self.write(address, word)
        control = (params.cut << 1) | (params.grain_en << 2) | int(commit)
        self.write(ADDRESS['CTRL'], control)

    def pixels(self, beats, model=True):
        self.op(OP_PIXELS, len(beats))
        self.pix_in.extend(beats)
        frames_before = self.block.core.counters['FRAME_COUNT']
        if model:
            self.block.beats(beats)
        gaps = self.block.core.counters['FRAME_COUNT'] - frames_before
        self.cycles = max(self.cycles, self.ready_at) + len(beats) + GAP_CYCLES * gaps
        if gaps:
            self.ready_at = self.cycles + GAP_CYCLES

    def template(self, beats, idle=0, model_beats=None):
        self.op(OP_TEMPLATE, (idle << 16) | len(beats))
        self.tmpl_in.extend(beats)
        taken = len(beats) if model_beats is None else model_beats
        self.block.template_beats(beats[:taken])
        return beats[taken:]

    def template_rest(self, beats):
        self.block.template_beats(beats)

    def template_wait(self, cycles):
        self.op(OP_TEMPLATE_WAIT)
        self.cycles += cycles

    def hold_output(self, hold):
        self.op(OP_HOLD_OUTPUT, int(hold))

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)
        self.cycles += cycles

    def wait_ready(self):
        self.op(OP_WAIT_READY, READY_TIMEOUT)
        self.cycles = max(self.cycles, self.ready_at)

    def check_irq(self):
        self.wait(8)
        self.op(OP_CHECK_IRQ, self.block.registers.irq())

    def sync_outputs(self):
        self.expected = list(self.block.outputs)
        self.op(OP_WAIT_OUTPUTS, len(self.expected))
        self.cycles += 40

    def settle(self):
        self.wait(16)
        self.wait_ready()
        self.sync_outputs()
        self.wait(16)

    def output_pointer(self):
        self.expected = list(self.block.outputs)
        self.op(OP_OUTPUT_POINTER, len(self.expected))

    def reset(self, kind, delay, length=RESET_LENGTH):
        code = {'core': OP_RESET_CORE, 'cfg': OP_RESET_CFG, 'both': OP_RESET_BOTH}[kind]
        self.op(code, (delay << 16) | length)
        if kind == 'core':
            self.reset_cycles = delay + length
        elif kind == 'cfg':
            self.reset_cycles = 2 * (delay + length) + 2
        else:
            self.reset_cycles = delay + 2 + 2 * length

    def reset_model(self, kind):
        if kind == 'core':
            self.block.reset_core()
        elif kind == 'cfg':
            self.block.reset_cfg()
        else:
            self.block.reset_both()

    def reset_wait(self, kind):
        self.wait(self.reset_cycles + 16)
        if kind in ('core', 'both'):
            self.ready_at = self.cycles + INIT_CYCLES

    def restart(self):
        self.reset('core', 4)
        self.reset_model('core')
        self.reset_wait('core')
        self.wait_ready()

    def end(self):
        self.sync_outputs()
        self.op(OP_END, len(self.expected))

    # files

    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        note = '// generated by model/make_cases.py, do not edit\n'
        (directory / 'script.hex').write_text(note + ''.join(f'{word:016X}\n' for word in self.script))
        (directory / 'pix_in.hex').write_text(
            note + ''.join(f'{(last << 49) | (user << 48) | data:013X}\n' for data, user, last in self.pix_in))
        (directory / 'tmpl_in.hex').write_text(
            note + ''.join(f'{(last << 128) | data:033X}\n' for data, last in self.tmpl_in))
        (directory / 'pix_out.hex').write_text(
            note + ''.join(f'{(last << 33) | (user << 32) | data:09X}\n' for data, user, last in self.expected))
        if len(self.expected) != len(self.block.outputs):
            raise AssertionError(f'{self.name}: expected outputs end before the model')


NAMES = {address: name for name, address in ADDRESS.items()}


def describe(word):
    code = word >> 56
    address = (word >> 32) & 0xFFF
    data = word & 0xFFFFFFFF
    name = NAMES.get(address, f'{address:#05x}')
    error = ' slverr' if word >> 44 & 1 and code in (OP_WRITE, OP_READ, OP_WRITE_STROBES) else ''
    if code == OP_WRITE:
        return f'write {name} {data:#010x}{error}'
    if code == OP_READ:
        return f'read {name} expect {data:#010x}{error}'
    if code == OP_WRITE_STROBES:
        return f'write {name} {data:#010x} strobes {(word >> 44) & 0xF:04b}'
    if code == OP_WRITE_READ:
        return f'write {name} {data:#010x} with the next read at the same edge'
    if code == OP_PIXELS:
        return f'pixels {data}'
    if code == OP_TEMPLATE:
        return f'template {data & 0xFFFF} beats, idle {data >> 16}'
    if code == OP_TEMPLATE_WAIT:
        return 'wait for the template sender'
    if code == OP_HOLD_OUTPUT:
        return f'hold m_pix_tready low {data & 1}'
    if code == OP_WAIT:
        return f'wait {data}'
    if code == OP_WAIT_READY:
        return f'wait for s_pix_tready, timeout {data}'
    if code == OP_CHECK_IRQ:
        return f'cfg_irq expect {data & 1}'
    if code == OP_WAIT_OUTPUTS:
        return f'wait for {data} outputs'
    if code in (OP_RESET_CORE, OP_RESET_CFG, OP_RESET_BOTH):
        kind = {OP_RESET_CORE: 'rst_n', OP_RESET_CFG: 'cfg_rst_n', OP_RESET_BOTH: 'both resets'}[code]
        return f'{kind} for {data & 0xFFFF} after {data >> 16}'
    if code == OP_OUTPUT_POINTER:
        return f'discard outputs until the reset ends, then compare from {data}'
    if code == OP_END:
        return f'end, {data} expected outputs'
    raise ValueError(f'opcode {code:#04x}')


# parameter sets

def base_params(width, height):
    params = Params()
    params.width = width
    params.height = height
    params.points = 4
    params.point_x[:4] = [16, 96, 180, 240]
    params.point_scale[:4] = [0x2400, 0x1800, 0x3000, 0x0C00]
    return params


def variant(params, **changes):
    result = params.copy()
    for key, value in changes.items():
        setattr(result, key, value)
    return result


def preamble(case, params):
    case.ready_at = INIT_CYCLES
    case.wait_ready()
    case.program(params)
    case.restart()


def split(beats, count):
    return beats[:count], beats[count:]


# runs

def build_workload(case, width, height, last_size, early):
    base = base_params(width, height)
    preamble(case, base)

    # two random matrices with complementary bits, so every coefficient bit is set in one of them
    matrix = random_matrix(width * height)

    # GRAIN.POINTS above 14 and at 0, both clamped
    sets = [
        variant(base, tone_mid=1300, tone_white=2300, alpha=128, threshold=0x4000, seed=0x1234,
                clip_min=16, clip_max=1000, points=15,
                point_x=[0, 8, 20, 30, 42, 50, 62, 70, 82, 90, 102, 110, 122, 130],
                point_scale=[0x1000, 0x2800, 0x1400, 0x3000, 0x0800, 0x2000, 0x1800, 0x3800, 0x1000, 0x2400,
                             0x0C00, 0x3000, 0x1000, 0x4800]),
        variant(base, tone_mid=1700, tone_white=2600, alpha=32, threshold=0x4000, seed=0x0BAD, points=0,
                matrix=[value ^ 0xFFFF for value in matrix], width=last_size[0], height=last_size[1]),
        variant(base, tone_mid=1462, tone_white=2081, alpha=200, threshold=0x4000, seed=0x5A5A,
                matrix=matrix, width=last_size[0], height=last_size[1], points=3,
                point_x=[0, 128, 255] + [0] * 11, point_scale=[0x4000, 0x1000, 0x2000] + [0] * 11),
        # a low white leaves scale entries above Y(255), which the brightest pixels reach
        variant(base, tone_mid=900, tone_white=1600, threshold=0x4000, seed=0xC3C3,
                width=last_size[0], height=last_size[1], points=2,
                point_x=[0, 255] + [0] * 12, point_scale=[0x0400, 0x6000] + [0] * 12),
    ]
    frames = [
        frame_beats(width, height, 'scene', 11),
        frame_beats(width, height, 'ramps', 12),
        frame_beats(last_size[0], last_size[1], 'scene', 13),
        frame_beats(last_size[0], last_size[1], 'noise', 14),
        frame_beats(last_size[0], last_size[1], 'highlights', 15),
    ]
    templates = [template_beats(101), template_beats(202), template_beats(303)]

    head, rest = split(frames[0], early)
    case.pixels(head)
    for index in range(4):
        if index < len(templates):
            case.template(templates[index])
        case.program(sets[index])
        head, tail = split(frames[index + 1], early)
        case.pixels(rest + head)
        rest = tail
    case.pixels(rest)
    case.settle()
    case.read_named('FRAME_COUNT', 'DROPPED_PIXELS', 'LINE_ERRORS', 'EARLY_SOF', 'TEMPLATE_ERRORS',
                    'TEMPLATE_LATE', 'TEMPLATE_COUNT', 'SCENE_CUTS', 'PERCENTILES', 'PIXEL_TOTAL',
                    'STATUS', 'IRQ_STATUS')
    case.end()


def build_malformed(case):
    width, height = 64, 16
    params = base_params(width, height)
    preamble(case, params)

    # pixels before a start of frame
    case.pixels(line_beats([5], 'ramps', 20, width, start=False))

    # short line, long line without tlast, then a continuation that ends early
    lengths = [64, 64, 40, 64, 64, 74] + [64] * 9
    case.pixels(line_beats(lengths, 'scene', 21, width))
    case.settle()
    case.read_named('DROPPED_PIXELS', 'LINE_ERRORS', 'FRAME_COUNT', 'IRQ_STATUS')
    case.write(ADDRESS['IRQ_STATUS'], 0x7)

    # dropped pixels waiting through the gap, then an early start of frame with a template at the same time
    frame = frame_beats(width, height, 'ramps', 22)
    case.pixels(line_beats([3], 'noise', 23, width, start=False) + frame[:5 * 64 + 20 - 200])
    case.template(template_beats(404))
    next_frame = frame_beats(width, height, 'scene', 24)
    case.pixels(frame[5 * 64 + 20 - 200:5 * 64 + 20] + next_frame)
    case.settle()
    case.read_named('DROPPED_PIXELS', 'EARLY_SOF', 'LINE_ERRORS', 'FRAME_COUNT', 'TEMPLATE_COUNT', 'STATUS')

    # start of frame and end of line on one beat, then an early start of frame on a line boundary
    single = line_beats([1] + [64] * 6, 'dark:700', 25, width)
    third = frame_beats(width, height, 'bright:2900', 26)
    case.pixels(single + third)
    case.settle()
    case.read_named('DROPPED_PIXELS', 'LINE_ERRORS', 'EARLY_SOF', 'FRAME_COUNT', 'IRQ_STATUS', 'PIXEL_TOTAL')

    # three early starts of frame in a row, the first held with the end of its line
    opened = frame_beats(width, height, 'scene', 27)[:2 * width + 30]
    held = line_beats([1, 64, 64, 20], 'bright:2600', 28, width)
    short = line_beats([64, 50], 'dark:900', 29, width)
    closing = frame_beats(width, height, 'ramps', 30)
    case.pixels(opened + held + short + closing)
    case.settle()
    case.read_named('EARLY_SOF', 'LINE_ERRORS', 'FRAME_COUNT', 'DROPPED_PIXELS', 'PIXEL_TOTAL')
    case.end()


def build_templates(case):
    width, height = 64, 32
    params = base_params(width, height)
    preamble(case, params)
    frames = [frame_beats(width, height, pattern, 30 + index)
              for index, pattern in enumerate(['scene', 'ramps', 'noise', 'scene'])]

    # early template, complete long before the gap
    head, rest = split(frames[0], 256)
    case.pixels(head)
    case.template(template_beats(501))
    case.template_wait(256)
    case.pixels(rest)
    case.settle()
    case.read_named('TEMPLATE_COUNT', 'STATUS')

    # late template, in progress at the swap for many thousand cycles
    head, rest = split(frames[1], len(frames[1]) - 400)
    case.pixels(head)
    late = case.template(template_beats(502), idle=40, model_beats=1)
    case.pixels(rest)
    case.template_rest(late)
    case.template_wait(256 * 41)
    case.read_named('TEMPLATE_LATE', 'TEMPLATE_COUNT', 'IRQ_STATUS')

    # broken templates, then a good one that frame 3 uses
    case.template(template_beats(503, error_beat=100))
    case.template_wait(101)
    case.template([beat for seed in range(300) for beat in template_beats(5000 + seed, error_beat=0)])
    case.template_wait(300)
    case.template(overlong_beats(505, 300))
    case.template_wait(300)
    case.read_named('TEMPLATE_ERRORS', 'TEMPLATE_COUNT', 'STATUS')
    case.template(template_beats(504))
    case.template_wait(256)
    case.read_named('TEMPLATE_ERRORS', 'TEMPLATE_COUNT')
    case.pixels(frames[2])
    case.pixels(frames[3])
    case.settle()
    case.read_named('TEMPLATE_ERRORS', 'TEMPLATE_LATE', 'TEMPLATE_COUNT', 'FRAME_COUNT', 'IRQ_STATUS')
    case.end()


def build_axi(case):
    case.ready_at = INIT_CYCLES
    case.wait_ready()

    # reset values
    for address in sorted(ADDRESS.values()):
        case.read(address)

    # errors
    for address in (0x018, 0x01C, 0x058, 0x098, 0x0FC, 0x128, 0x200, 0xFFC, 0x001, 0x006, 0x103):
        case.read(address)
    case.write(0x018, 0x12345678)
    case.write(0x047, 0xFFFFFFFF)
    case.read(ADDRESS['TONE'])

    # reserved bits, read-only registers and strobes
    case.write(ADDRESS['FRAME_SIZE'], 0xFFFFFFFF)
    case.read(ADDRESS['FRAME_SIZE'])
    case.write(ADDRESS['ID'], 0)
    case.write(ADDRESS['FRAME_COUNT'], 0xFFFFFFFF)
    case.read_named('ID', 'FRAME_COUNT')
    for strobes in (0x1, 0x2, 0x4, 0x8, 0x5, 0xA, 0x0):
        case.write(ADDRESS['SMOOTHING'], 0x11223344 * (strobes + 1) & 0xFFFFFFFF, strobes)
        case.read(ADDRESS['SMOOTHING'])
    case.write(ADDRESS['MATRIX_4'], 0xDEADBEEF, 0x2)
    case.read(ADDRESS['MATRIX_4'])
    case.write(ADDRESS['CTRL'], 0x1, 0x0)
    case.read_named('STATUS')

    # write and read of one register at the same edge
    case.write_read_same(ADDRESS['TONE'], 0x09000600)
    case.write_read_same(ADDRESS['IRQ_ENABLE'], 0x5)
    case.read(ADDRESS['IRQ_ENABLE'])
    case.check_irq()

    # programming, then commits while pending
    width, height = 64, 16
    params = base_params(width, height)
    case.program(params)
    case.restart()
    case.read_named('STATUS', 'PERCENTILES')
    frame = frame_beats(width, height, 'scene', 40)
    case.pixels(frame)
    case.settle()
    case.read_named('FRAME_COUNT', 'IRQ_STATUS', 'STATUS', 'PERCENTILES', 'PIXEL_TOTAL')
    case.check_irq()

    # w1c, with a zero write first
    case.write(ADDRESS['IRQ_STATUS'], 0x0)
    case.read(ADDRESS['IRQ_STATUS'])
    case.write(ADDRESS['IRQ_STATUS'], 0x1)
    case.read(ADDRESS['IRQ_STATUS'])
    case.check_irq()

    first = variant(params, tone_mid=1000, tone_white=3000, matrix=[0x4000, 0, 0, 0, 0x4000, 0, 0, 0, 0x4000])
    second = variant(params, tone_mid=1800, tone_white=2500, clip_min=100, clip_max=900)
    case.program(first)
    case.read_named('STATUS')
    case.program(second)
    case.read_named('STATUS', 'TONE')
    # the last pixel after a source gap travels alone, and the drain must still wait for it
    frame = frame_beats(width, height, 'ramps', 41)
    case.pixels(frame[:-1])
    case.wait(50)
    case.pixels(frame[-1:])
    case.settle()
    case.read_named('STATUS', 'FRAME_COUNT', 'PIXEL_TOTAL')
    case.pixels(frame_beats(width, height, 'ramps', 42))
    case.settle()

    # requested scene cut
    case.write(ADDRESS['CTRL'], 0x6)
    case.read(ADDRESS['CTRL'])
    case.write(ADDRESS['CTRL'], 0x7)
    case.read_named('CTRL', 'STATUS', 'SCENE_CUTS')
    case.pixels(frame_beats(width, height, 'ramps', 43))
    case.settle()
    case.read_named('SCENE_CUTS', 'PERCENTILES', 'STATUS', 'CTRL')

    # last pixel held by the output at each stage in turn, with a CLIP change pending for the gap
    # every other frame clips to a range above white, so the held pixel shows which copy clipped it
    held = variant(second, width=3, height=1)
    case.program(held)
    case.pixels(frame_beats(width, height, 'ramps', 45))
    case.settle()
    clips = [(1000, 1023), (held.clip_min, held.clip_max)]
    for delay in range(35):
        clip_min, clip_max = clips[delay % 2]
        case.write(ADDRESS['CLIP'], (clip_max << 16) | clip_min)
        case.write(ADDRESS['CTRL'], 0x5)
        frame = frame_beats(3, 1, 'noise', 100 + delay)
        case.hold_output(True)
        case.pixels(frame[:2])
        case.wait(delay)
        case.pixels(frame[2:])
        case.wait(64)
        case.hold_output(False)
        case.settle()
    case.read_named('FRAME_COUNT', 'PIXEL_TOTAL', 'CLIP', 'STATUS')

    # format interrupt from a dropped pixel
    case.write(ADDRESS['IRQ_STATUS'], 0x7)
    case.write(ADDRESS['IRQ_ENABLE'], 0x2)
    case.check_irq()
    case.pixels(line_beats([1], 'flat:2200', 44, width, start=False))
    case.wait(32)
    case.read_named('IRQ_STATUS', 'DROPPED_PIXELS')
    case.check_irq()
    case.end()


def build_scene_cut(case):
    width, height = 64, 16
    params = variant(base_params(width, height), alpha=64, threshold=0x1800)
    preamble(case, params)
    sequence = ['dark:700', 'dark:760', 'bright:2900', 'bright:2850', 'bright:2950', 'dark:700']
    for index, pattern in enumerate(sequence):
        frame = frame_beats(width, height, pattern, 60 + index)
        if index == 4:
            head, rest = split(frame, 200)
            case.pixels(head)
            case.write(ADDRESS['CTRL'], 0x7)
            case.read_named('CTRL', 'STATUS')
            case.pixels(rest)
        else:
            case.pixels(frame)
        case.settle()
        case.read_named('PERCENTILES', 'SCENE_CUTS', 'PIXEL_TOTAL')
    case.end()


def build_reset_core(case):
    width, height = 64, 32
    params = base_params(width, height)
    preamble(case, params)

    # frame 0 with a template for frame 1
    frame = frame_beats(width, height, 'scene', 70)
    head, rest = split(frame, 256)
    case.pixels(head)
    case.template(template_beats(701))
    case.pixels(rest)
    case.settle()

    # reset in mid-frame with the pipe running, a pending commit taken by initialization
    case.program(variant(params, tone_mid=1200, tone_white=2700))
    case.output_pointer()
    case.pixels(frame_beats(width, height, 'ramps', 71)[:400], model=False)
    case.reset('core', 0)
    case.reset_model('core')
    case.reset_wait('core')

    # first beats after initialization, on both streams
    case.template(template_beats(702))
    case.pixels(frame_beats(width, height, 'noise', 72))
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'PERCENTILES', 'SCENE_CUTS', 'TEMPLATE_COUNT', 'IRQ_STATUS')

    # reset while the output is stalled in mid-frame, with register traffic during the reset
    case.program(variant(params, tone_mid=1600, tone_white=2200, seed=0x7777))
    case.hold_output(True)
    case.output_pointer()
    case.pixels(frame_beats(width, height, 'scene', 73)[:30], model=False)
    case.wait(64)
    case.reset('core', 0)
    case.wait(2)
    case.reset_model('core')
    case.write(ADDRESS['TONE'], 0x0A000700)
    case.read_named('TONE', 'FRAME_COUNT', 'ID')
    case.reset_wait('core')
    case.hold_output(False)
    head, rest = split(frame_beats(width, height, 'ramps', 74), 256)
    case.pixels(head)
    case.template(template_beats(703))
    case.pixels(rest)
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'PERCENTILES', 'TEMPLATE_COUNT')

    case.pixels(frame_beats(width, height, 'scene', 75))
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'TONE')
    case.end()


def build_reset_cfg(case):
    width, height = 64, 32
    params = base_params(width, height)
    preamble(case, params)
    frame = frame_beats(width, height, 'scene', 80)
    head, rest = split(frame, 256)
    case.pixels(head)
    case.template(template_beats(801))
    case.pixels(rest)
    case.settle()
    case.write(ADDRESS['IRQ_ENABLE'], 0x7)

    # a pending commit lost to a register reset in mid-frame, pixels flowing
    frame = frame_beats(width, height, 'ramps', 81)
    head, rest = split(frame, 300)
    case.pixels(head)
    case.program(variant(params, tone_mid=900, tone_white=3200, width=32, height=8))
    case.read_named('STATUS')
    case.reset('cfg', 50)
    case.reset_model('cfg')
    case.pixels(rest[:1000])
    case.reset_wait('cfg')
    case.check_irq()
    case.read_named('STATUS', 'TONE', 'FRAME_SIZE', 'IRQ_STATUS', 'IRQ_ENABLE', 'FRAME_COUNT')
    case.pixels(rest[1000:])
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'IRQ_STATUS', 'PERCENTILES')

    # a register reset with requests waiting, taken when it ends
    case.reset('cfg', 0)
    case.reset_model('cfg')
    case.wait(8)
    case.read_named('TONE')
    case.write(ADDRESS['FRAME_SIZE'], (height << 16) | width)
    case.read_named('FRAME_SIZE', 'IRQ_STATUS', 'FRAME_COUNT')
    case.reset_wait('cfg')

    case.pixels(frame_beats(width, height, 'noise', 82))
    case.settle()
    case.program(variant(params, tone_mid=1700, tone_white=2400))
    case.pixels(frame_beats(width, height, 'scene', 83))
    case.settle()
    case.pixels(frame_beats(width, height, 'scene', 84))
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'IRQ_STATUS', 'PERCENTILES', 'TEMPLATE_COUNT')
    case.end()


def build_reset_both(case):
    width, height = 64, 32
    params = base_params(width, height)
    preamble(case, params)
    frame = frame_beats(width, height, 'scene', 90)
    head, rest = split(frame, 256)
    case.pixels(head)
    case.template(template_beats(901))
    case.pixels(rest)
    case.settle()

    # both resets in mid-frame, requests waiting on both streams and the register port
    case.output_pointer()
    case.pixels(frame_beats(width, height, 'ramps', 91)[:300], model=False)
    case.reset('both', 0)
    case.reset_model('both')
    case.reset_wait('both')

    case.reset('both', 0)
    case.reset_model('both')
    case.wait(8)
    case.read_named('TONE', 'FRAME_COUNT', 'IRQ_STATUS')
    case.reset_wait('both')

    # the next frame runs on the reset parameters until an early start of frame
    long_line = line_beats([100], 'scene', 92, 3840, last_flags=[0])
    case.template(template_beats(902))
    case.pixels(long_line)
    case.program(params)
    case.read_named('STATUS', 'FRAME_SIZE')
    case.template_wait(256)
    case.pixels(frame_beats(width, height, 'noise', 93))
    case.settle()
    case.read_named('FRAME_COUNT', 'EARLY_SOF', 'STATUS', 'PERCENTILES', 'SCENE_CUTS', 'TEMPLATE_COUNT')
    case.pixels(frame_beats(width, height, 'scene', 94))
    case.settle()
    case.read_named('FRAME_COUNT', 'STATUS', 'TEMPLATE_COUNT')
    case.end()


def build_counter_reset(case):
    width, height = 64, 16
    params = base_params(width, height)
    preamble(case, params)

    # DROPPED_PIXELS and LINE_ERRORS: pixels before a start of frame, then a frame with a short and a long line
    case.pixels(line_beats([5], 'ramps', 110, width, start=False))
    case.pixels(line_beats([64, 64, 40, 64, 64, 74] + [64] * 9, 'scene', 111, width))
    case.settle()

    # EARLY_SOF: a frame closed by the next start of frame
    opened = frame_beats(width, height, 'scene', 112)[:2 * width + 30]
    case.pixels(opened + frame_beats(width, height, 'ramps', 113))
    case.settle()

    # TEMPLATE_LATE: a template in progress at the swap
    frame = frame_beats(width, height, 'noise', 114)
    head, rest = split(frame, len(frame) - 400)
    case.pixels(head)
    late = case.template(template_beats(115), idle=40, model_beats=1)
    case.pixels(rest)
    case.template_rest(late)
    case.template_wait(256 * 41)

    # TEMPLATE_ERRORS: s_grain_tlast on beat 100
    case.template(template_beats(116, error_beat=100))
    case.template_wait(101)

    # TEMPLATE_COUNT: a complete template, taken at the next swap
    case.template(template_beats(119))
    case.template_wait(256)

    # SCENE_CUTS: a requested cut, committed 824 pixels before the end of its frame
    head, rest = split(frame_beats(width, height, 'scene', 117), 200)
    case.pixels(head)
    case.write(ADDRESS['CTRL'], 0x7)
    case.pixels(rest)
    case.settle()
    status = case.block.core.status()
    assert all(status[name] for name in COUNTERS), f'{case.name}: a counter is 0 before the reset'
    case.read_named(*COUNTERS)
    case.read_named('STATUS', 'IRQ_STATUS')

    # rst_n with the block idle: every counter reads 0 after it, and counts again from there
    case.reset('core', 0)
    case.reset_model('core')
    case.reset_wait('core')
    case.wait_ready()
    case.wait(16)
    status = case.block.core.status()
    assert not any(status[name] for name in COUNTERS), f'{case.name}: a counter is not 0 after the reset'
    case.read_named(*COUNTERS)
    case.pixels(frame_beats(width, height, 'ramps', 118))
    case.settle()
    case.read_named(*COUNTERS)
    case.end()


RUNS = [
    ('workload', 'five frames with the full gap, differing curves, matrices and templates',
     lambda case: build_workload(case, 96, 40, (128, 32), 1024), ['+case=workload']),
    ('stalls', 'the workload traffic on smaller frames, played under output stall patterns',
     lambda case: build_workload(case, 64, 32, (48, 40), 512),
     ['+case=stalls +stall=one', '+case=stalls +stall=long', '+case=stalls +stall=alternate']),
    ('malformed', 'dropped pixels, short and long lines, early start of frame, start and end on one beat',
     build_malformed, ['+case=malformed']),
    ('templates', 'early, late, broken, overlong and following templates', build_templates, ['+case=templates']),
    ('axi', 'register reset values, strobes, errors, same-edge access, interrupts, commits, cut',
     build_axi, ['+case=axi']),
    ('scene_cut', 'threshold and requested scene cuts, smoothing', build_scene_cut, ['+case=scene_cut']),
    ('reset_core', 'rst_n in mid-frame and with the output stalled', build_reset_core, ['+case=reset_core']),
    ('reset_cfg', 'cfg_rst_n in mid-frame and with requests waiting', build_reset_cfg, ['+case=reset_cfg']),
    ('reset_both', 'both resets together in mid-frame', build_reset_both, ['+case=reset_both']),
]

# runs of the extra bench in signoff/hdr_to_sdr.toml, since the bench of design.json has its twelve
EXTRA_RUNS = [
    ('counter_reset', 'every status counter away from 0, then rst_n with the block idle and one more frame',
     build_counter_reset, ['+case=counter_reset']),
]


def design_segments():
    design = ROOT / 'design.json'
    if not design.exists():
        return None
    files = json.loads(design.read_text()).get('files', [])
    for name in files:
        match = re.search(r'coeff_s(\d+)_pkg\.sv$', name)
        if match:
            return int(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--segments', type=int, default=None)
    parser.add_argument('--output', type=Path, default=CASES)
    parser.add_argument('--list', metavar='RUN', help='print the script of one run and write nothing')
    arguments = parser.parse_args()

    segments = arguments.segments or design_segments() or 32
    print(f'segments {segments}')
    print(f'{"run":12s} {"script":>7s} {"pixels":>7s} {"template":>8s} {"outputs":>7s} {"cycles":>7s}')
    for name, summary, build, _ in RUNS + EXTRA_RUNS:
        case = Case(name, segments, summary)
        build(case)
        if arguments.list:
            if name == arguments.list:
                for word in case.script:
                    print(f'{word:016X}  {describe(word)}')
            continue
        case.write_files(arguments.output / name)
        print(f'{name:12s} {len(case.script):7d} {len(case.pix_in):7d} {len(case.tmpl_in):8d} '
              f'{len(case.expected):7d} {case.cycles:7d}  {summary}')
    print('plusargs', json.dumps([plusargs for _, _, _, runs in RUNS for plusargs in runs]))
    print('extra plusargs', json.dumps([plusargs for _, _, _, runs in EXTRA_RUNS for plusargs in runs]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
