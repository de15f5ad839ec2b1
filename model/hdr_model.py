import json
import re
import sys
from dataclasses import dataclass, field, replace
from functools import lru_cache
from pathlib import Path

TABLES_PATH = Path(__file__).resolve().parent / 'tables.json'
DESIGN_PATH = Path(__file__).resolve().parent.parent / 'design.json'


def design_segments():
    # the coefficient package that design.json names sets SEGMENTS
    for name in json.loads(DESIGN_PATH.read_text())['files']:
        match = re.search(r'coeff_s(\d+)_pkg\.sv$', name)
        if match:
            return int(match.group(1))
    raise SystemExit('design.json names no coefficient package')


DEFAULT_SEGMENTS = design_segments()
LINEAR_MAX = 2 ** 24 - 1
SDR_MAX = 65535
OCTAVE_FRACTION_BITS = 8

ID_VALUE = 0x48445201
SMOOTH_MID_RESET = 0x4000
SMOOTH_HI_RESET = 0xA000
SEED_REPLACEMENT = 0xACE1
TEMPLATE_WORDS = 256


@lru_cache(maxsize=None)
def tables():
    return json.loads(TABLES_PATH.read_text())


@lru_cache(maxsize=None)
def coefficients(segments):
    return tables()['coefficients'][str(segments)]


def clip(value, low, high):
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# evaluators

def quadratic(c0, c1, c2, t, fraction, width):
    p = (c2 * t) >> fraction
    y = c0 + ((t * (c1 + p)) >> fraction)
    return clip(y, 0, (1 << width) - 1)


def octave_split(x, input_bits, segments_per_octave, fraction=OCTAVE_FRACTION_BITS):
    octave = max(x.bit_length() - 1, 0)
    mantissa = (x << (input_bits - 1 - octave)) & ((1 << (input_bits - 1)) - 1)
    p = segments_per_octave.bit_length() - 1
    index = octave * segments_per_octave + (mantissa >> (input_bits - 1 - p))
    t = (mantissa >> (input_bits - 1 - p - fraction)) & ((1 << fraction) - 1)
    return index, t


def pq_decode(code, segments=DEFAULT_SEGMENTS):
    fraction = 12 - (segments.bit_length() - 1)
    index = code >> fraction
    t = code & ((1 << fraction) - 1)
    c0, c1, c2 = (column[index] for column in coefficients(segments)['pq'])
    return quadratic(c0, c1, c2, t, fraction, 24)


def peak_encode(linear, segments=DEFAULT_SEGMENTS):
    index, t = octave_split(linear, 24, segments // 16)
    c0, c1, c2 = (column[index] for column in coefficients(segments)['peak'])
    y = quadratic(c0, c1, c2, t, OCTAVE_FRACTION_BITS, 16)
    return min(4095, (y + 8) >> 4)


def bt709_encode(sdr, segments=DEFAULT_SEGMENTS):
    index, t = octave_split(sdr, 16, segments // 16)
    c0, c1, c2 = (column[index] for column in coefficients(segments)['bt709'])
    y = quadratic(c0, c1, c2, t, OCTAVE_FRACTION_BITS, 14)
    return min(1023, (y + 8) >> 4)


# pixel units

def saturate_lane(lane):
    return 4095 if lane >> 12 else lane & 4095


def split_input(tdata):
    green = saturate_lane(tdata & 0xFFFF)
    blue = saturate_lane((tdata >> 16) & 0xFFFF)
    red = saturate_lane((tdata >> 32) & 0xFFFF)
    return red, green, blue


def color_matrix(linear, matrix):
    result = []
    for row in range(3):
        total = sum(signed(matrix[3 * row + column], 16) * linear[column] for column in range(3))
        result.append(clip((total + 8192) >> 14, 0, LINEAR_MAX))
    return result


def gain_interp(word, fraction):
    gain = word & 0xFFFF
    slope = signed(word >> 16, 16)
    return clip(gain + ((slope * fraction) >> 4), 0, 65535)


def gain_apply(linear, gain):
    return min(SDR_MAX, (linear * gain) >> 14)


def luma(codes):
    red, green, blue = codes
    return (13933 * red + 46871 * green + 4732 * blue + 32768) >> 16


def scale_interp(word, luma_code):
    scale = word & 0xFFFF
    slope = signed(word >> 16, 16)
    return clip(scale + ((slope * (luma_code & 3)) >> 2), 0, 65535)


def grain(sample, scale):
    return (signed(sample, 8) * scale + 8192) >> 14


def output_clip(code, grain_value, clip_min, clip_max):
    total = code + grain_value
    if total < clip_min:
        return clip_min
    if total > clip_max:
        return clip_max
    return total


def pack_output(codes):
    red, green, blue = codes
    return (red << 20) | (blue << 10) | green


def lfsr_step(state):
    return (state >> 1) ^ (0xB400 if state & 1 else 0)


def frame_seed(seed, frame_number):
    value = (seed ^ frame_number) & 0xFFFF
    return value if value else SEED_REPLACEMENT


class BlockOffsets:
    def __init__(self, seed):
        self.seed = seed
        self.state = seed
        self.row_state = seed

    def next(self, x, y):
        if x % 32 == 0:
            if x != 0:
                base = self.state
            elif y == 0:
                base = self.seed
            elif y % 32 == 0:
                base = self.state
            else:
                base = self.row_state
            if x == 0 and y % 32 == 0:
                self.row_state = base
            self.state = lfsr_step(base)
        return self.state & 31, (self.state >> 8) & 31


def template_byte(template, x, y, offsets):
    ox, oy = offsets
    u = ox + (x % 32)
    v = oy + (y % 32)
    word = template[4 * v + (u >> 4)]
    return (word >> (8 * (u % 16))) & 0xFF


# sequencer

def percentiles(histogram):
    total = sum(histogram)
    if total == 0:
        return 0, None, None
    middle_limit = total >> 1
    high_limit = total - 1 - (total >> 7)
    middle = None
    high = None
    running = 0
    for index, count in enumerate(histogram):
        running += count
        if middle is None and running > middle_limit:
            middle = index
        if high is None and running > high_limit:
            high = index
    return total, middle, high


def smooth(smoothed, percentile, alpha):
    difference = 256 * percentile - smoothed
    return smoothed + ((difference * alpha) >> 8)


def curve(smooth_mid, smooth_hi, tone_mid, tone_white):
    reciprocal = tables()['reciprocal']
    level = tables()['pq_level']
    middle = clip((smooth_mid + 128) >> 8, 1, 254)
    high = clip((smooth_hi + 128) >> 8, middle + 1, 255)
    white = tone_white
    tone = min(tone_mid, white)
    k1 = tone * reciprocal[middle]
    k2 = (white - tone) * reciprocal[high - middle]
    positions = []
    outputs = []
    gains = []
    for index in range(256):
        if index <= middle:
            position = (index * k1) >> 16
        elif index <= high:
            position = tone + (((index - middle) * k2) >> 16)
        else:
            position = white
        j = position >> 4
        interpolated = level[j] + (((level[j + 1] - level[j]) * (position & 15)) >> 4)
        output = min(SDR_MAX, (100 * interpolated) >> 8)
        if output >= 4 * level[index]:
            gain_value = 65535
        else:
            gain_value = (16384 * output) // level[index]
        positions.append(position)
        outputs.append(output)
        gains.append(gain_value)
    return positions, outputs, gains


def slope_words(values):
    words = []
    for index, value in enumerate(values):
        slope = 0 if index == 255 else clip(values[index + 1] - value, -32768, 32767)
        words.append(((slope & 0xFFFF) << 16) | value)
    return words


def base_scale(points, point_x, point_scale):
    reciprocal = tables()['reciprocal']
    count = clip(points, 1, 14)
    scales = []
    q = 0
    for index in range(256):
        while q < count - 1 and point_x[q + 1] <= index:
            q += 1
        if index < point_x[0]:
            scales.append(point_scale[0])
        elif q == count - 1:
            scales.append(point_scale[count - 1])
        else:
            span = reciprocal[point_x[q + 1] - point_x[q]]
            step = ((point_scale[q + 1] - point_scale[q]) * (index - point_x[q]) * span) >> 16
            scales.append(clip(point_scale[q] + step, 0, 65535))
    return scales


def remap(outputs, scales):
    level = tables()['output_level']
    remapped = []
    for index in range(256):
        while len(remapped) < 256 and level[len(remapped)] <= outputs[index]:
            remapped.append(scales[index])
    while len(remapped) < 256:
        remapped.append(scales[255])
    return remapped


def curve_words(params, smooth_mid, smooth_hi):
    _, outputs, gains = curve(smooth_mid, smooth_hi, params.tone_mid, params.tone_white)
    scales = base_scale(params.points, params.point_x, params.point_scale)
    return slope_words(gains), slope_words(remap(outputs, scales))


# registers

@dataclass
class Params:
    cut: int = 0
    grain_en: int = 1
    width: int = 3840
    height: int = 2160
    matrix: list = field(default_factory=lambda: [0x6A44, 0xDA65, 0xFB57, 0xF807, 0x4881, 0xFF78,
                                                   0xFED6, 0xF990, 0x479A])
    tone_mid: int = 1462
    tone_white: int = 2081
    alpha: int = 64
    threshold: int = 0x1800
    clip_min: int = 64
    clip_max: int = 940
    seed: int = 0xACE1
    points: int = 2
    point_x: list = field(default_factory=lambda: [0, 255] + [0] * 12)
    point_scale: list = field(default_factory=lambda: [0x1000, 0x0800] + [0] * 12)

    def copy(self):
        return replace(self, matrix=list(self.matrix), point_x=list(self.point_x),
                       point_scale=list(self.point_scale))


ADDRESS = {
    'ID': 0x000, 'CTRL': 0x004, 'STATUS': 0x008, 'IRQ_STATUS': 0x00C, 'IRQ_ENABLE': 0x010,
    'FRAME_SIZE': 0x014, 'TONE': 0x044, 'SMOOTHING': 0x048, 'CLIP': 0x04C, 'GRAIN': 0x050,
    'FRAME_COUNT': 0x100, 'DROPPED_PIXELS': 0x104, 'LINE_ERRORS': 0x108, 'EARLY_SOF': 0x10C,
    'TEMPLATE_ERRORS': 0x110, 'TEMPLATE_LATE': 0x114, 'TEMPLATE_COUNT': 0x118, 'SCENE_CUTS': 0x11C,
    'PERCENTILES': 0x120, 'PIXEL_TOTAL': 0x124,
}
for _n in range(9):
    ADDRESS[f'MATRIX_{_n}'] = 0x020 + 4 * _n
for _k in range(14):
    ADDRESS[f'GRAIN_POINT_{_k}'] = 0x060 + 4 * _k

COUNTERS = ('FRAME_COUNT', 'DROPPED_PIXELS', 'LINE_ERRORS', 'EARLY_SOF', 'TEMPLATE_ERRORS',
            'TEMPLATE_LATE', 'TEMPLATE_COUNT', 'SCENE_CUTS')

# writable fields of the parameter registers
PARAMETER_MASK = {
    ADDRESS['CTRL']: 0x00000006,
    ADDRESS['FRAME_SIZE']: 0x0FFF0FFF,
    ADDRESS['TONE']: 0x0FFF0FFF,
    ADDRESS['SMOOTHING']: 0xFFFF00FF,
    ADDRESS['CLIP']: 0x03FF03FF,
    ADDRESS['GRAIN']: 0x000FFFFF,
}
for _n in range(9):
    PARAMETER_MASK[ADDRESS[f'MATRIX_{_n}']] = 0x0000FFFF
for _k in range(14):
    PARAMETER_MASK[ADDRESS[f'GRAIN_POINT_{_k}']] = 0xFFFF00FF


def params_to_words(params):
    words = {
        ADDRESS['CTRL']: (params.cut << 1) | (params.grain_en << 2),
        ADDRESS['FRAME_SIZE']: (params.height << 16) | params.width,
        ADDRESS['TONE']: (params.tone_white << 16) | params.tone_mid,
        ADDRESS['SMOOTHING']: (params.threshold << 16) | params.alpha,
        ADDRESS['CLIP']: (params.clip_max << 16) | params.clip_min,
        ADDRESS['GRAIN']: (params.points << 16) | params.seed,
    }
    for n in range(9):
        words[ADDRESS[f'MATRIX_{n}']] = params.matrix[n]
    for k in range(14):
        words[ADDRESS[f'GRAIN_POINT_{k}']] = (params.point_scale[k] << 16) | params.point_x[k]
    return words


def words_to_params(words):
    params = Params()
    params.cut = (words[ADDRESS['CTRL']] >> 1) & 1
    params.grain_en = (words[ADDRESS['CTRL']] >> 2) & 1
    params.width = words[ADDRESS['FRAME_SIZE']] & 0xFFF
    params.height = (words[ADDRESS['FRAME_SIZE']] >> 16) & 0xFFF
    params.matrix = [words[ADDRESS[f'MATRIX_{n}']] & 0xFFFF for n in range(9)]
    params.tone_mid = words[ADDRESS['TONE']] & 0xFFF
    params.tone_white = (words[ADDRESS['TONE']] >> 16) & 0xFFF
    params.alpha = words[ADDRESS['SMOOTHING']] & 0xFF
    params.threshold = (words[ADDRESS['SMOOTHING']] >> 16) & 0xFFFF
    params.clip_min = words[ADDRESS['CLIP']] & 0x3FF
    params.clip_max = (words[ADDRESS['CLIP']] >> 16) & 0x3FF
    params.seed = words[ADDRESS['GRAIN']] & 0xFFFF
    params.points = (words[ADDRESS['GRAIN']] >> 16) & 0xF
    params.point_x = [words[ADDRESS[f'GRAIN_POINT_{k}']] & 0xFF for k in range(14)]
    params.point_scale = [(words[ADDRESS[f'GRAIN_POINT_{k}']] >> 16) & 0xFFFF for k in range(14)]
    return params


def strobe_mask(strobes):
    return sum(0xFF << (8 * lane) for lane in range(4) if strobes >> lane & 1)


class RegisterFile:
    def __init__(self):
        self.reset()

    def reset(self):
        self.live = params_to_words(Params())
        self.committed = dict(self.live)
        self.pending = False
        self.irq_status = 0
        self.irq_enable = 0

    def committed_params(self):
        return words_to_params(self.committed)

    def take_commit(self):
        self.pending = False
        return self.committed_params()

    def event(self, bit):
        self.irq_status |= 1 << bit

    def irq(self):
        return int(self.irq_status & self.irq_enable != 0)

    def write(self, address, data, strobes=0xF):
        mask = strobe_mask(strobes)
        if address not in ADDRESS.values() or address & 3:
            return 'SLVERR'
        if address in PARAMETER_MASK:
            allowed = PARAMETER_MASK[address] & mask
            self.live[address] = (self.live[address] & ~allowed) | (data & allowed)
            if address == ADDRESS['CTRL'] and data & mask & 1:
                self.committed = dict(self.live)
                self.live[address] &= ~0x2
                self.pending = True
        elif address == ADDRESS['IRQ_STATUS']:
            self.irq_status &= ~(data & mask & 0x7)
        elif address == ADDRESS['IRQ_ENABLE']:
            allowed = 0x7 & mask
            self.irq_enable = (self.irq_enable & ~allowed) | (data & allowed)
        return 'OKAY'

    def read(self, address, status):
        if address not in ADDRESS.values() or address & 3:
            return 'SLVERR', 0
        if address in PARAMETER_MASK:
            return 'OKAY', self.live[address]
        if address == ADDRESS['ID']:
            return 'OKAY', ID_VALUE
        if address == ADDRESS['STATUS']:
            value = int(self.pending) | (status['init_busy'] << 1) | (status['grain_active'] << 2)
            return 'OKAY', value | (status['frame_open'] << 3)
        if address == ADDRESS['IRQ_STATUS']:
            return 'OKAY', self.irq_status
        if address == ADDRESS['IRQ_ENABLE']:
            return 'OKAY', self.irq_enable
        if address == ADDRESS['PERCENTILES']:
            return 'OKAY', (status['smooth_hi'] << 16) | status['smooth_mid']
        if address == ADDRESS['PIXEL_TOTAL']:
            return 'OKAY', status['pixel_total']
        for name in COUNTERS:
            if address == ADDRESS[name]:
                return 'OKAY', status[name] & 0xFFFFFFFF
        raise AssertionError(f'address {address:#x} has no read rule')


# template loader

class TemplateLoader:
    def __init__(self):
        self.reset()

    def reset(self):
        self.shadow = [0] * TEMPLATE_WORDS
        self.complete = False
        self.beat = 0
        self.state = 'idle'
        self.errors = 0
        self.late = 0
        self.count = 0

    def take(self, data, last):
        events = []
        if self.state == 'discard':
            if last:
                self.state = 'idle'
            return events
        if self.state == 'idle':
            self.complete = False
            self.beat = 0
            self.state = 'load'
        self.shadow[self.beat] = data
        if self.beat == 255 and last:
            self.complete = True
            self.count += 1
            self.state = 'idle'
        elif last:
            self.errors += 1
            events.append('template')
            self.state = 'idle'
        elif self.beat == 255:
            self.errors += 1
            events.append('template')
            self.state = 'discard'
        else:
            self.beat += 1
        return events

    def swap(self):
        events = []
        taken = None
        if self.state == 'load':
            self.late += 1
            events.append('template')
            self.state = 'discard'
        if self.complete:
            taken = list(self.shadow)
            self.complete = False
        return taken, events


# core

class Core:
    def __init__(self, registers, segments=DEFAULT_SEGMENTS):
        self.registers = registers
        self.segments = segments
        self.loader = TemplateLoader()
        self.template = [0] * TEMPLATE_WORDS
        self.outputs = []
        self.reset()

    def reset(self):
        self.loader.reset()
        self.counters = {name: 0 for name in COUNTERS if not name.startswith('TEMPLATE')}
        self.smooth_mid = SMOOTH_MID_RESET
        self.smooth_hi = SMOOTH_HI_RESET
        self.first_frame = True
        self.pixel_total = 0
        self.grain_active = False
        self.frame_open = False
        self.histogram = [0] * 256
        self.initialize()

    def initialize(self):
        self.params = self.registers.committed_params()
        self.gain_words, self.scale_words = curve_words(self.params, self.smooth_mid, self.smooth_hi)
        self.seed = frame_seed(self.params.seed, 0)

    def status(self):
        status = dict(self.counters)
        status.update(TEMPLATE_ERRORS=self.loader.errors, TEMPLATE_LATE=self.loader.late,
                      TEMPLATE_COUNT=self.loader.count)
        status.update(init_busy=0, grain_active=int(self.grain_active), frame_open=int(self.frame_open),
                      smooth_mid=self.smooth_mid, smooth_hi=self.smooth_hi, pixel_total=self.pixel_total)
        return status

    def event(self, kind):
        bit = {'frame': 0, 'format': 1, 'template': 2}[kind]
        self.registers.event(bit)

    # pixel input

    def beat(self, tdata, tuser, tlast):
        if not self.frame_open:
            if tuser:
                self.open_frame()
                self.pixel(tdata, tlast)
            else:
                self.counters['DROPPED_PIXELS'] += 1
                self.event('format')
            return
        if tuser:
            self.counters['EARLY_SOF'] += 1
            self.event('format')
            self.close_frame()
            self.open_frame()
        self.pixel(tdata, tlast)

    def open_frame(self):
        self.frame_open = True
        self.x = 0
        self.y = 0
        self.width = max(self.params.width, 1)
        self.height = max(self.params.height, 1)
        self.offsets = BlockOffsets(self.seed)
        self.grain_on = bool(self.params.grain_en and self.grain_active)

    def pixel(self, tdata, tlast):
        x = self.x
        y = self.y
        line_end = bool(tlast) or x == self.width - 1
        if line_end and bool(tlast) != (x == self.width - 1):
            self.counters['LINE_ERRORS'] += 1
            self.event('format')
        codes, peak = self.convert(split_input(tdata), x, y)
        self.histogram[peak >> 4] += 1
        self.outputs.append((pack_output(codes), int(x == 0 and y == 0), int(line_end)))
        if line_end:
            self.x = 0
            self.y += 1
            if self.y == self.height:
                self.close_frame()
        else:
            self.x += 1

    def convert(self, inputs, x, y):
        params = self.params
        linear = [pq_decode(code, self.segments) for code in inputs]
        mixed = color_matrix(linear, params.matrix)
        peak = peak_encode(max(mixed), self.segments)
        gain_value = gain_interp(self.gain_words[peak >> 4], peak & 15)
        sdr = [gain_apply(component, gain_value) for component in mixed]
        codes = [bt709_encode(component, self.segments) for component in sdr]
        luma_code = luma(codes)
        offsets = self.offsets.next(x, y)
        if self.grain_on:
            scale = scale_interp(self.scale_words[luma_code >> 2], luma_code)
            sample = template_byte(self.template, x, y, offsets)
            grain_value = grain(sample, scale)
        else:
            grain_value = 0
        result = [output_clip(code, grain_value, params.clip_min, params.clip_max) for code in codes]
        return result, peak

    # frame gap

    def close_frame(self):
        self.frame_open = False

        if self.registers.pending:
            self.params = self.registers.take_commit()

        total, middle, high = percentiles(self.histogram)
        self.histogram = [0] * 256
        self.pixel_total = total
        if total:
            self.update_smoothing(middle, high)

        self.shadow_gain, self.shadow_scale = curve_words(self.params, self.smooth_mid, self.smooth_hi)
        self.swap()

    def update_smoothing(self, middle, high):
        params = self.params
        difference_mid = 256 * middle - self.smooth_mid
        difference_hi = 256 * high - self.smooth_hi
        far = abs(difference_mid) > params.threshold or abs(difference_hi) > params.threshold
        if self.first_frame or params.cut or far:
            if not self.first_frame:
                self.counters['SCENE_CUTS'] += 1
            self.smooth_mid = 256 * middle
            self.smooth_hi = 256 * high
        else:
            self.smooth_mid = smooth(self.smooth_mid, middle, params.alpha)
            self.smooth_hi = smooth(self.smooth_hi, high, params.alpha)
        self.first_frame = False
        params.cut = 0

    def swap(self):
        self.gain_words = self.shadow_gain
        self.scale_words = self.shadow_scale
        taken, events = self.loader.swap()
        for kind in events:
            self.event(kind)
        if taken is not None:
            self.template = taken
            self.grain_active = True
        self.counters['FRAME_COUNT'] += 1
        self.event('frame')
        self.seed = frame_seed(self.params.seed, self.counters['FRAME_COUNT'] & 0xFFFF)

    # template stream

    def template_beat(self, data, last):
        for kind in self.loader.take(data, last):
            self.event(kind)


class Block:
    def __init__(self, segments=DEFAULT_SEGMENTS):
        self.registers = RegisterFile()
        self.core = Core(self.registers, segments)

    @property
    def outputs(self):
        return self.core.outputs

    def write(self, address, data, strobes=0xF):
        return self.registers.write(address, data, strobes)

    def read(self, address):
        return self.registers.read(address, self.core.status())

    def beats(self, beats):
        for tdata, tuser, tlast in beats:
            self.core.beat(tdata, tuser, tlast)

    def template_beats(self, beats):
        for data, last in beats:
            self.core.template_beat(data, last)

    def reset_core(self):
        self.core.reset()

    def reset_cfg(self):
        self.registers.reset()

    def reset_both(self):
        self.registers.reset()
        self.core.reset()


# command line

def trace_pixel(red, green, blue, segments=DEFAULT_SEGMENTS):
    params = Params()
    gain_words, scale_words = curve_words(params, SMOOTH_MID_RESET, SMOOTH_HI_RESET)
    inputs = [saturate_lane(red), saturate_lane(green), saturate_lane(blue)]
    linear = [pq_decode(code, segments) for code in inputs]
    mixed = color_matrix(linear, params.matrix)
    peak = peak_encode(max(mixed), segments)
    gain_value = gain_interp(gain_words[peak >> 4], peak & 15)
    sdr = [gain_apply(component, gain_value) for component in mixed]
    codes = [bt709_encode(component, segments) for component in sdr]
    luma_code = luma(codes)
    scale = scale_interp(scale_words[luma_code >> 2], luma_code)
    lines = [
        f'input        {inputs}',
        f'pq_decode    {linear}',
        f'color_matrix {mixed}',
        f'peak_encode  {peak} (bin {peak >> 4}, fraction {peak & 15})',
        f'gain_word    {gain_words[peak >> 4]:#010x}',
        f'gain_interp  {gain_value}',
        f'gain_apply   {sdr}',
        f'bt709_encode {codes}',
        f'luma         {luma_code}',
        f'scale_word   {scale_words[luma_code >> 2]:#010x}',
        f'scale_interp {scale}',
        f'output       {[output_clip(code, 0, params.clip_min, params.clip_max) for code in codes]} (no grain)',
    ]
    return '\n'.join(lines)


def segment_trace(evaluator, x, segments=DEFAULT_SEGMENTS):
    if evaluator == 'pq':
        fraction = 12 - (segments.bit_length() - 1)
        index, t, width = x >> fraction, x & ((1 << fraction) - 1), 24
    elif evaluator == 'peak':
        fraction = OCTAVE_FRACTION_BITS
        index, t = octave_split(x, 24, segments // 16)
        width = 16
    else:
        fraction = OCTAVE_FRACTION_BITS
        index, t = octave_split(x, 16, segments // 16)
        width = 14
    c0, c1, c2 = (column[index] for column in coefficients(segments)[evaluator])
    p = (c2 * t) >> fraction
    y = quadratic(c0, c1, c2, t, fraction, width)
    return f'index {index} t {t} c0 {c0} c1 {c1} c2 {c2} p {p} y {y}'


def offsets_of_frame(seed, width, height):
    offsets = BlockOffsets(seed)
    rows = []
    for y in range(height):
        for x in range(width):
            value = offsets.next(x, y)
            if x % 32 == 0:
                rows.append(f'x {x:4d} y {y:4d} state {offsets.state:#06x} ox {value[0]:2d} oy {value[1]:2d}')
    return '\n'.join(rows)


USAGE = '''usage: python3 -m model.hdr_model [--segments N] COMMAND ARGUMENTS
  pq_decode CODE           bt709_encode SDR          peak_encode LINEAR
  segment pq|peak|bt709 X  (segment index, fraction, coefficients and result)
  color_matrix R G B       (linear inputs, reset matrix)
  gain_interp WORD FRACTION
  gain_apply LINEAR GAIN   scale_interp WORD LUMA    grain SAMPLE SCALE
  luma R G B               output_clip CODE GRAIN MIN MAX
  lfsr SEED [STEPS]        offsets SEED WIDTH HEIGHT
  pixel R G B              (PQ codes through the pipe with reset registers and the initial curve)
  curve S_MID S_HI [TONE_MID TONE_WHITE]   (gain and scale words with reset grain points)
  percentiles COUNT...     (histogram counts from bin 0)'''


def number(text):
    return int(text, 0)


def main(arguments):
    segments = DEFAULT_SEGMENTS
    if arguments[:1] == ['--segments']:
        segments = int(arguments[1])
        arguments = arguments[2:]
    if not arguments:
        print(USAGE)
        return 2
    command = arguments[0]
    values = [0 if text in ('pq', 'peak', 'bt709') else number(text) for text in arguments[1:]]
    if command == 'pq_decode':
        print(pq_decode(values[0], segments))
    elif command == 'peak_encode':
        print(peak_encode(values[0], segments))
    elif command == 'bt709_encode':
        print(bt709_encode(values[0], segments))
    elif command == 'color_matrix':
        print(*color_matrix(values[:3], Params().matrix))
    elif command == 'gain_interp':
        print(gain_interp(values[0], values[1]))
    elif command == 'gain_apply':
        print(gain_apply(values[0], values[1]))
    elif command == 'scale_interp':
        print(scale_interp(values[0], values[1]))
    elif command == 'grain':
        print(grain(values[0], values[1]))
    elif command == 'luma':
        print(luma(values[:3]))
    elif command == 'output_clip':
        print(output_clip(*values[:4]))
    elif command == 'lfsr':
        state = values[0]
        for _ in range(values[1] if len(values) > 1 else 16):
            state = lfsr_step(state)
            print(f'{state:#06x} ox {state & 31} oy {(state >> 8) & 31}')
    elif command == 'offsets':
        print(offsets_of_frame(*values[:3]))
    elif command == 'pixel':
        print(trace_pixel(*values[:3], segments=segments))
    elif command == 'curve':
        params = Params()
        if len(values) >= 4:
            params.tone_mid, params.tone_white = values[2], values[3]
        positions, outputs, gains = curve(values[0], values[1], params.tone_mid, params.tone_white)
        scales = base_scale(params.points, params.point_x, params.point_scale)
        gain_words, scale_words = curve_words(params, values[0], values[1])
        print('  i     c      Y      g   base  gain_word scale_word  O[i]')
        for index in range(256):
            print(f'{index:3d} {positions[index]:5d} {outputs[index]:6d} {gains[index]:6d} {scales[index]:6d}'
                  f'   {gain_words[index]:08x}   {scale_words[index]:08x} {tables()["output_level"][index]:5d}')
    elif command == 'segment':
        print(segment_trace(arguments[1], values[1], segments))
    elif command == 'percentiles':
        histogram = (values + [0] * 256)[:256]
        total, middle, high = percentiles(histogram)
        print(f'total {total} median {middle} high {high}')
    else:
        print(USAGE)
        return 2
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
