# ===== channel.py  Two-track read channel and configuration words =====

import random

from vector_format import StimulusWord
import otemanu_model as model


# ---------------------------------------------------------------------------
# Channel parameters
# ---------------------------------------------------------------------------

MAIN_TARGET           = (24, 12)
INTERFERENCE          = (6, 3)
ADJACENT_GAIN         = 20
NOISE_SIGMA           = 7.0
ADJACENT_NOISE_SIGMA  = 7.0
NOISE_FEEDBACK        = (-0.15, 0.06)
SAMPLE_LOW            = -64
SAMPLE_HIGH           = 63


def pattern_offset(pattern):
    transitions = bin((pattern ^ (pattern >> 1)) & 0x7).count("1")
    level = 1 if pattern & 1 else -1
    return level * (transitions - 1)


def pattern_feedback(pattern):
    if (pattern ^ (pattern >> 1)) & 1:
        return 0.55
    return 0.35


def pattern_noise_scale(pattern):
    if (pattern ^ (pattern >> 1)) & 1:
        return 1.25
    return 0.8


def predictor_table():
    table = {}
    for pattern in range(16):
        coefficients = [
            round(pattern_feedback(pattern) * 128),
            round(NOISE_FEEDBACK[0] * 128),
            round(NOISE_FEEDBACK[1] * 128),
            -3,
        ]
        table[pattern] = (pattern_offset(pattern), coefficients)
    return table


# ---------------------------------------------------------------------------
# Two-track channel
# ---------------------------------------------------------------------------

class TwoTrackChannel:

    def __init__(self, seed, noise_sigma=NOISE_SIGMA, adjacent_noise_sigma=ADJACENT_NOISE_SIGMA,
                 target=MAIN_TARGET, interference=INTERFERENCE, adjacent_gain=ADJACENT_GAIN,
                 pattern_offsets=True):
        self.generator = random.Random(seed)
        self.noise_sigma = noise_sigma
        self.adjacent_noise_sigma = adjacent_noise_sigma
        self.target = target
        self.interference = interference
        self.adjacent_gain = adjacent_gain
        self.pattern_offsets = pattern_offsets
        self.main_bits = [0, 0, 0, 0]
        self.noise = [0.0, 0.0, 0.0]

    def sample(self, main_bit, adjacent_bit):
        self.main_bits = self.main_bits[1:] + [main_bit]
        pattern = (self.main_bits[0] << 3) | (self.main_bits[1] << 2) | (self.main_bits[2] << 1) | main_bit
        symbol = 2 * main_bit - 1
        previous = 2 * self.main_bits[2] - 1

        innovation = self.generator.gauss(0.0, self.noise_sigma * pattern_noise_scale(pattern))
        noise = (innovation + pattern_feedback(pattern) * self.noise[0]
                 + NOISE_FEEDBACK[0] * self.noise[1] + NOISE_FEEDBACK[1] * self.noise[2])
        self.noise = [noise] + self.noise[:2]

        main = self.target[0] * symbol + self.target[1] * previous + noise
        if self.pattern_offsets:
            main += pattern_offset(pattern)
        adjacent = (self.adjacent_gain * (2 * adjacent_bit - 1)
                    + self.interference[0] * symbol + self.interference[1] * previous
                    + self.generator.gauss(0.0, self.adjacent_noise_sigma))
        return (saturate_sample(main), saturate_sample(adjacent))

    def word(self, main_bits=None, adjacent_bits=None):
        if main_bits is None:
            main_bits = (self.generator.getrandbits(1), self.generator.getrandbits(1))
        if adjacent_bits is None:
            adjacent_bits = (self.generator.getrandbits(1), self.generator.getrandbits(1))
        main_first, adjacent_first = self.sample(main_bits[0], adjacent_bits[0])
        main_second, adjacent_second = self.sample(main_bits[1], adjacent_bits[1])
        samples = (main_first, main_second, adjacent_first, adjacent_second)
        return samples, main_bits, adjacent_bits


def saturate_sample(value):
    return model.saturate(int(round(value)), SAMPLE_LOW, SAMPLE_HIGH)


# ---------------------------------------------------------------------------
# Port words
# ---------------------------------------------------------------------------

def sample_data(samples):
    data = 0
    for index, value in enumerate(samples):
        data |= (value & 0x7F) << (7 * index)
    return data


def config_data(tile, address, value):
    return (tile << 23) | (address << 16) | (value & 0xFFFF)


def sample_word(samples, sof=0, eof=0):
    return StimulusWord(valid=1, sof=sof, eof=eof, data=sample_data(samples))


def config_word(tile, address, value, sof=0, eof=0):
    return StimulusWord(valid=1, cfg=1, sof=sof, eof=eof, data=config_data(tile, address, value))


def error_clear_word(sof=0, eof=0, rst_n=1):
    return StimulusWord(rst_n=rst_n, valid=1, cfg=1, sof=sof, eof=eof, data=model.ERROR_CLEAR_DATA)


def bias_address(pattern):
    return model.REGISTER_BIAS + pattern


def coefficient_address(pattern, coefficient):
    return model.REGISTER_COEF + 4 * pattern + coefficient - 1


def tap_packet(tile, target=MAIN_TARGET, interference=INTERFERENCE, adjacent_gain=ADJACENT_GAIN):
    return [
        config_word(tile, model.REGISTER_G0, target[0]),
        config_word(tile, model.REGISTER_G1, target[1]),
        config_word(tile, model.REGISTER_I0, interference[0]),
        config_word(tile, model.REGISTER_I1, interference[1]),
        config_word(tile, model.REGISTER_ADJ_GAIN, adjacent_gain),
    ]


def table_packet(tile, table, patterns=range(16), coefficients=4):
    words = []
    for pattern in patterns:
        bias, values = table[pattern]
        words.append(config_word(tile, bias_address(pattern), bias))
        for index in range(coefficients):
            words.append(config_word(tile, coefficient_address(pattern, index + 1), values[index]))
    return words


def full_packet(order, coefficients=None):
    if coefficients is None:
        coefficients = order
    return (tap_packet(model.BROADCAST_TILE)
            + table_packet(model.BROADCAST_TILE, predictor_table(), coefficients=coefficients))
