# ===== generate_cases.py  Test vectors of the Otemanu-DET testbench =====

import argparse
import os
import random
import sys
import time

import channel
import otemanu_model as model
import vector_format
from vector_format import StimulusWord


CASE_NAMES = ("workload", "config", "sectors", "refused", "gaps", "saturation", "reset", "random",
              "ties", "states", "extremes", "clear")
CASE_CYCLE_LIMIT      = 6000
TOTAL_CYCLE_LIMIT     = 40000
DRAIN_CYCLES          = model.DECISION_LATENCY + 8
IGNORED               = "ignored"


# ---------------------------------------------------------------------------
# Stimulus builder
# ---------------------------------------------------------------------------

class CaseBuilder:

    def __init__(self, name, order, seed):
        self.name = name
        self.order = order
        self.random = random.Random(seed)
        self.words = []
        self.expected_rules = {}
        self.transmitted = {}
        self.release = None
        self.resets = []
        self.sectors = []
        self.open_first = None
        self.marks = []

    @property
    def cycle(self):
        return len(self.words)

    def put(self, word, expect=None, bits=None):
        cycle = self.cycle
        self.words.append(word)
        if expect is not None:
            self.expected_rules[cycle] = expect
        if bits is not None:
            self.transmitted[cycle] = bits
        return cycle

    def idle(self, count):
        for _ in range(count):
            self.words.append(StimulusWord())

    def reset(self, length=1, wait=True):
        first = self.cycle
        for _ in range(length):
            self.words.append(StimulusWord(rst_n=0))
        self.release = self.cycle
        self.resets.append((first, self.release))
        if wait:
            self.idle(model.RESET_IGNORE_AFTER + 1)
        return first

    def packet(self, words, expect=5):
        cycles = []
        for word in words:
            cycles.append(self.put(word, expect))
        return cycles

    def step_offset(self, cycle):
        return (cycle - self.release + model.STEP_PHASE) % model.BANK_STEPS

    def step(self, cycle):
        return cycle - self.release + model.STEP_PHASE

    def idle_until_offset(self, offset):
        while self.step_offset(self.cycle) != offset:
            self.idle(1)

    def sector(self, source, length, bubbles=None, start=True, end=True, check=True):
        bubbles = bubbles or {}
        for index in range(length):
            self.idle(bubbles.get(index, 0))
            samples, main_bits, adjacent_bits = source.word()
            sof = int(start and index == 0)
            eof = int(end and index == length - 1)
            rule = (8 if sof else 11) if check else None
            cycle = self.put(channel.sample_word(samples, sof, eof), rule, (main_bits, adjacent_bits))
            if sof:
                self.open_first = cycle
            if eof:
                self.sectors.append((self.open_first, cycle))
        return self.open_first, self.cycle - 1

    def drain(self):
        self.idle(DRAIN_CYCLES)

    def mark(self, name, cycle):
        self.marks.append((name, cycle))
        return cycle


# ---------------------------------------------------------------------------
# Model run and scenario checks
# ---------------------------------------------------------------------------

class CaseResult:

    def __init__(self, builder, outputs, epochs):
        self.builder = builder
        self.outputs = outputs
        self.epochs = epochs
        self.judged = {}
        for epoch in epochs:
            for cycle, rule, _ in epoch.judged:
                self.judged[cycle] = rule


def fail(case, message):
    raise SystemExit("generate_cases: %s: %s" % (case, message))


def require(condition, case, message):
    if not condition:
        fail(case, message)


def run_case(builder):
    simulator = model.OtemanuDetModel(builder.order)
    outputs = simulator.run(builder.words)
    result = CaseResult(builder, outputs, simulator.epochs)
    check_common(result)
    return result


def check_common(result):
    name = result.builder.name
    for cycle, expect in result.builder.expected_rules.items():
        judged = result.judged.get(cycle, IGNORED)
        require(judged == expect, name, "word in cycle %d judged %s, scenario expects %s"
                % (cycle, judged, expect))

    for cycle, output in enumerate(result.outputs):
        if output.valid:
            require(cycle - output.source == model.DECISION_LATENCY, name,
                    "latency %d in cycle %d" % (cycle - output.source, cycle))

    accepted = [cycle for cycle, rule in result.judged.items() if rule in (8, 11)]
    shown = {output.source for output in result.outputs if output.valid}
    reset_cycles = [first for first, _ in result.builder.resets]
    for cycle in accepted:
        visible = cycle + model.DECISION_LATENCY < len(result.outputs)
        cut = any(cycle <= first and cycle + model.DECISION_LATENCY > first + 2 for first in reset_cycles)
        if visible and not cut:
            require(cycle in shown, name, "decisions of the word in cycle %d never leave" % cycle)

    require(len(result.outputs) <= CASE_CYCLE_LIMIT, name, "%d cycles" % len(result.outputs))


def decision_errors(result):
    main_errors = 0
    adjacent_errors = 0
    bits = 0
    for output in result.outputs:
        if not output.valid or output.source not in result.builder.transmitted:
            continue
        main_bits, adjacent_bits = result.builder.transmitted[output.source]
        for index in range(2):
            main_errors += ((output.main >> index) & 1) != main_bits[index]
            adjacent_errors += ((output.adjacent >> index) & 1) != adjacent_bits[index]
            bits += 1
    return main_errors, adjacent_errors, bits


def longest_valid_run(outputs):
    longest = 0
    run = 0
    for output in outputs:
        run = run + 1 if output.valid else 0
        longest = max(longest, run)
    return longest


def all_records(result):
    records = []
    for epoch in result.epochs:
        records.extend(epoch.traceback.records[step] for step in sorted(epoch.traceback.records))
    return records


def marker_cycles(result):
    starts = [output.source for output in result.outputs if output.valid and output.sector_start]
    ends = [output.source for output in result.outputs if output.valid and output.sector_end]
    return starts, ends


# ---------------------------------------------------------------------------
# Case workload
# ---------------------------------------------------------------------------

def build_workload(order):
    builder = CaseBuilder("workload", order, 1101)
    source = channel.TwoTrackChannel(seed=2101)
    builder.reset(2)
    builder.packet(channel.full_packet(order))
    for length in (900, 650, 1100, 750):
        builder.sector(source, length)
    builder.drain()
    return builder


def check_workload(result):
    longest = longest_valid_run(result.outputs)
    require(longest >= 3000, "workload", "longest run of dec_valid is %d cycles" % longest)
    starts = [first for first, _ in result.builder.sectors]
    ends = [last for _, last in result.builder.sectors]
    require(all(start == end + 1 for start, end in zip(starts[1:], ends)), "workload",
            "sectors are not back to back")
    main_errors, adjacent_errors, bits = decision_errors(result)
    require(main_errors * 100 < bits, "workload", "main bit error rate above 1%")
    return "steady run %d cycles, main errors %d/%d, adjacent errors %d/%d" % (
        longest, main_errors, bits, adjacent_errors, bits)


# ---------------------------------------------------------------------------
# Case config
# ---------------------------------------------------------------------------

def tile_taps(tile):
    return (
        (channel.MAIN_TARGET[0] + tile % 3 - 1, channel.MAIN_TARGET[1] + tile % 2),
        (channel.INTERFERENCE[0] - tile % 2, channel.INTERFERENCE[1] + tile % 3 - 1),
        channel.ADJACENT_GAIN + tile % 4 - 2,
    )


def tile_table(tile):
    table = {}
    for pattern, (bias, coefficients) in channel.predictor_table().items():
        table[pattern] = (bias + (tile + pattern) % 3 - 1,
                          [value + (tile * 7 + pattern * 3 + index) % 5 - 2
                           for index, value in enumerate(coefficients)])
    return table


def build_config(order):
    builder = CaseBuilder("config", order, 1202)
    source = channel.TwoTrackChannel(seed=2202)
    broadcast = model.BROADCAST_TILE
    builder.reset(1)

    builder.packet(channel.full_packet(order, coefficients=4))
    builder.sector(source, 120)
    builder.idle(model.CONFIG_QUIET)

    for tile in range(model.TILES):
        target, interference, gain = tile_taps(tile)
        builder.packet(channel.tap_packet(tile, target, interference, gain))
    for tile in range(model.TILES):
        builder.packet(channel.table_packet(tile, tile_table(tile), model.slot_patterns(tile), 4))
    builder.sector(source, 120)
    builder.idle(model.CONFIG_QUIET)

    builder.packet([
        channel.config_word(5, model.REGISTER_STATE, 9),
        channel.config_word(5, channel.bias_address(9), -7),
        channel.config_word(5, channel.coefficient_address(4, 1), 90),
    ])
    builder.sector(source, 80)
    builder.idle(model.CONFIG_QUIET)

    restore = channel.table_packet(5, tile_table(5), model.slot_patterns(5), 4)
    builder.packet([channel.config_word(5, model.REGISTER_STATE, 5)] + restore)
    builder.sector(source, 80)
    builder.idle(model.CONFIG_QUIET)

    builder.packet([channel.config_word(broadcast, model.REGISTER_STATE, 3)])
    builder.sector(source, 70)
    builder.idle(model.CONFIG_QUIET)

    builder.packet([channel.config_word(tile, model.REGISTER_STATE, tile) for tile in range(model.TILES)])
    builder.packet(channel.table_packet(broadcast, channel.predictor_table(), coefficients=4))
    builder.sector(source, 100)
    builder.drain()
    return builder


def check_config(result):
    written = set()
    for cycle, word in enumerate(result.builder.words):
        if word.valid and word.cfg and result.judged.get(cycle) == 5:
            tile, address, _ = model.config_fields(word.data)
            written.add((tile == model.BROADCAST_TILE, address))
    for address in range(0x80):
        if not model.register_in_map(address):
            continue
        require((True, address) in written, "config", "register 0x%02x never broadcast" % address)
        require((False, address) in written, "config", "register 0x%02x never written by tile" % address)
    main_errors, _, bits = decision_errors(result)
    above = "written" if result.builder.order < 4 else "none at order 4"
    return "%d register addresses by tile and by broadcast, coefficients above the order %s, " \
           "main errors %d/%d with the state index sectors" % (len(written) // 2, above, main_errors, bits)


# ---------------------------------------------------------------------------
# Case sectors
# ---------------------------------------------------------------------------

# Every tile but 0 and 15 has its biases at 127, so that its metrics
# saturate and states 0 and 15 keep the two smallest path metrics, each on
# its own fixed-point path. The second main sample swings between -6 and 6,
# so the two paths lead in turn from step to step, and a bank decodes to all
# zeros or all ones depending on the exact step of its boundary.
LEAD_BIAS             = 6
LEAD_SWING            = 6
SATURATING_BIAS       = 127
LEAD_STATES           = (0, 15)
LEAD_SECTORS          = ((5, 200), (41, 170))
BOUNDARY_MINIMUM      = 200


class LeadSource:

    def __init__(self):
        self.index = 0

    def word(self):
        if self.index == 0:
            second = LEAD_SWING // 2
        elif self.index % 2:
            second = -LEAD_SWING
        else:
            second = LEAD_SWING
        self.index += 1
        return (0, second, 0, 0), (0, 0), (0, 0)


def leading_pair_packet(order):
    broadcast = model.BROADCAST_TILE
    saturating = {pattern: (SATURATING_BIAS, [0] * order) for pattern in range(16)}
    words = channel.tap_packet(broadcast, (0, 0), (0, 0), 0)
    words += channel.table_packet(broadcast, saturating, coefficients=order)
    for tile, bias in zip(LEAD_STATES, (LEAD_BIAS, -LEAD_BIAS)):
        patterns = sorted(set(model.slot_patterns(tile)))
        table = {pattern: (bias, []) for pattern in patterns}
        words += channel.table_packet(tile, table, patterns, coefficients=0)
    return words


def moved_boundary_outputs(builder, shift):
    # Bank boundaries move against the samples, with the latency kept
    saved = model.STEP_PHASE, model.DECODE_DELAY
    model.STEP_PHASE = saved[0] + shift
    model.DECODE_DELAY = saved[1] - shift
    try:
        return model.OtemanuDetModel(builder.order).run(builder.words)
    finally:
        model.STEP_PHASE, model.DECODE_DELAY = saved


def build_sectors(order):
    builder = CaseBuilder("sectors", order, 1303)
    source = channel.TwoTrackChannel(seed=2303)
    builder.reset(1)
    builder.packet(channel.full_packet(order))

    builder.idle_until_offset(20)
    start = builder.cycle
    builder.sector(source, 44 + 2 * model.BANK_STEPS)

    for _ in range(3):
        start = builder.cycle
        builder.sector(source, 64)

    for length in (40, 12, 1, 50):
        builder.idle(start + 64 - builder.cycle)
        start = builder.cycle
        builder.sector(source, length)

    builder.idle(start + 64 - builder.cycle)
    builder.idle_until_offset((10 - 149) % model.BANK_STEPS)
    builder.sector(source, 150)
    builder.idle(10)
    start = builder.cycle
    builder.sector(source, 6)

    for gap, length in ((71, 30), (90, 1), (64, 20), (100, 45), (77, 33), (83, 70), (66, 2), (95, 9)):
        builder.idle(start + gap - builder.cycle)
        start = builder.cycle
        builder.sector(source, length)

    builder.idle(model.CONFIG_QUIET + 1)
    builder.packet(leading_pair_packet(order))
    for offset, length in LEAD_SECTORS:
        builder.idle_until_offset(offset)
        builder.sector(LeadSource(), length)
    builder.drain()
    return builder


def check_sectors(result):
    builder = result.builder
    starts = [first for first, _ in builder.sectors]
    ends = [last for _, last in builder.sectors]
    spacings = [second - first for first, second in zip(starts, starts[1:])]
    require(64 in spacings, "sectors", "no start at exactly 64 cycles")
    require(any(builder.step_offset(end) == 63 for end in ends), "sectors", "no sector ends at offset 63")
    require(any(first == last for first, last in builder.sectors), "sectors", "no single-word sector")

    end_periods = [builder.step(end) // model.BANK_STEPS for end in ends]
    require(any(end_periods.count(period) == 2 for period in end_periods), "sectors",
            "no bank holds two sector ends")
    start_periods = {builder.step(first) // model.BANK_STEPS for first in starts}
    require(any(period + model.BANK_COUNT in start_periods for period in start_periods), "sectors",
            "no bank record is reused while its markers are in flight")
    offsets = {builder.step_offset(first) for first in starts}
    require(len(offsets) >= 8, "sectors", "only %d distinct start offsets" % len(offsets))

    marked_starts, marked_ends = marker_cycles(result)
    require(marked_starts == starts and marked_ends == ends, "sectors", "sector markers lost or moved")

    records = all_records(result)
    for first, last in builder.sectors[-len(LEAD_SECTORS):]:
        leaders = [record.best for record in records if first <= record.cycle <= last]
        require(set(leaders) == set(LEAD_STATES), "sectors", "leading states %s" % sorted(set(leaders)))
        require(all(previous != current for previous, current in zip(leaders, leaders[1:])), "sectors",
                "states 0 and 15 do not lead in turn in the sector from cycle %d" % first)
    moved = []
    for shift in (-1, 1):
        outputs = moved_boundary_outputs(builder, shift)
        moved.append(sum(1 for cycle, output in enumerate(outputs)
                         if output.encode() != result.outputs[cycle].encode()))
    require(min(moved) >= BOUNDARY_MINIMUM, "sectors", "a bank boundary moved by one step changes "
            "only %s output cycles" % moved)
    return "%d sectors, %d distinct start offsets, spacings %s, a boundary moved by one step changes " \
           "%d and %d output cycles" % (len(starts), len(offsets), sorted(set(spacings))[:4], moved[0], moved[1])


# ---------------------------------------------------------------------------
# Case refused
# ---------------------------------------------------------------------------

MALFORMED_WORDS = (
    channel.config_word(16, model.REGISTER_G0, -100, sof=1),
    channel.config_word(16, model.REGISTER_G0, -100, eof=1),
    channel.config_word(17, model.REGISTER_G0, -100),
    channel.config_word(31, model.REGISTER_G0, -100),
    channel.config_word(16, 0x06, -100),
    channel.config_word(16, 0x0F, -100),
    channel.config_word(16, 0x60, -100),
    channel.config_word(16, 0x7F, -100),
)


def build_refused(order):
    builder = CaseBuilder("refused", order, 1404)
    source = channel.TwoTrackChannel(seed=2404)
    broadcast = model.BROADCAST_TILE

    for word in MALFORMED_WORDS:
        builder.reset(1)
        builder.put(word, 2)
        builder.idle(4)

    builder.reset(1)
    samples, _, _ = source.word()
    builder.put(channel.sample_word(samples), 10)
    builder.idle(4)
    builder.reset(1)
    builder.put(channel.sample_word(samples, eof=1), 10)
    builder.idle(4)

    builder.reset(1)
    builder.packet(channel.full_packet(order))
    builder.sector(source, 50, end=False)
    builder.put(channel.config_word(broadcast, model.REGISTER_G0, -100), 3)
    builder.sector(source, 60, start=False)
    builder.drain()

    builder.reset(1)
    builder.packet(channel.full_packet(order))
    _, end = builder.sector(source, 40)
    builder.put(channel.config_word(broadcast, model.REGISTER_G0, 90), 4)
    builder.idle(end + 32 - builder.cycle)
    builder.put(channel.config_word(broadcast, model.REGISTER_G1, -90), 4)
    builder.put(channel.config_word(broadcast, model.REGISTER_I0, 5), 5)
    builder.sector(source, 60)
    builder.drain()

    builder.reset(1)
    builder.sector(source, 30, end=False)
    samples, _, _ = source.word()
    builder.put(channel.sample_word(samples, sof=1), 6)
    builder.sector(source, 20, start=False, end=False)
    builder.put(channel.sample_word(samples, sof=1, eof=1), 6)
    builder.sector(source, 40, start=False)
    builder.drain()

    builder.reset(1)
    builder.packet(channel.full_packet(order))
    start, _ = builder.sector(source, 40)
    builder.idle(start + 63 - builder.cycle)
    for index in range(10):
        samples, _, _ = source.word()
        builder.put(channel.sample_word(samples, sof=int(index == 0), eof=int(index == 9)),
                    7 if index == 0 else 9)
    builder.sector(source, 30)
    builder.idle(10)
    samples, _, _ = source.word()
    builder.put(channel.sample_word(samples, sof=1, eof=1), 7)
    builder.put(channel.sample_word(samples), 10)
    builder.drain()

    builder.reset(1)
    _, end = builder.sector(source, 40)
    builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
    packet = channel.tap_packet(broadcast)
    builder.packet(packet[:3])
    builder.sector(source, 1, end=False)
    builder.packet(packet[3:], expect=3)
    builder.sector(source, 60, start=False)
    builder.drain()
    return builder


def check_refused(result):
    rules = set(result.judged.values())
    for rule in (2, 3, 4, 5, 6, 7, 9, 10):
        require(rule in rules, "refused", "rule %d never applied" % rule)
    errors = sum(1 for output in result.outputs if output.error)
    return "rules applied %s, %d cycles with err_protocol" % (sorted(rules), errors)


# ---------------------------------------------------------------------------
# Case gaps
# ---------------------------------------------------------------------------

def build_gaps(order):
    builder = CaseBuilder("gaps", order, 1505)
    source = channel.TwoTrackChannel(seed=2505)
    builder.reset(1)
    builder.packet(channel.full_packet(order))

    bubbles = {}
    for index in builder.random.sample(range(5, 380), 25):
        bubbles[index] = 1
    bubbles[120] = 100
    bubbles[300] = 140
    builder.idle_until_offset(30)
    builder.sector(source, 160, bubbles, end=False)
    builder.idle_until_offset(58)
    builder.idle(12)
    builder.sector(source, 240, {index - 160: count for index, count in bubbles.items() if index >= 160},
                   start=False)

    builder.idle(20)
    alternate = {index: 1 for index in range(1, 150)}
    builder.sector(source, 150, alternate)
    builder.drain()
    return builder


def check_gaps(result):
    builder = result.builder
    runs = []
    for first, last in builder.sectors:
        accepted = [cycle for cycle in range(first, last + 1) if result.judged.get(cycle) in (8, 11)]
        for previous, current in zip(accepted, accepted[1:]):
            if current - previous > 1:
                runs.append((previous + 1, current - 1))
    require(any(first == last for first, last in runs), "gaps", "no single bubble")
    require(any(last - first + 1 >= model.BANK_STEPS for first, last in runs), "gaps",
            "no bubble run covers a whole bank")
    crossing = [run for run in runs
                if builder.step(run[0]) // model.BANK_STEPS != builder.step(run[1]) // model.BANK_STEPS
                and run[1] - run[0] < 30]
    require(crossing, "gaps", "no short bubble run across a bank boundary")
    main_errors, _, bits = decision_errors(result)
    return "%d bubble runs inside sectors, longest %d, main errors %d/%d" % (
        len(runs), max(last - first + 1 for first, last in runs), main_errors, bits)


# ---------------------------------------------------------------------------
# Case saturation
# ---------------------------------------------------------------------------

SATURATION_TARGET     = (30, 32)
SATURATION_COUPLING   = (0, 60)


def saturation_packet():
    broadcast = model.BROADCAST_TILE
    words = channel.tap_packet(broadcast, SATURATION_TARGET, SATURATION_COUPLING, 0)
    for pattern in range(16):
        words.append(channel.config_word(broadcast, channel.coefficient_address(pattern, 1), 127))
        words.append(channel.config_word(broadcast, channel.coefficient_address(pattern, 2), 100))
        words.append(channel.config_word(broadcast, channel.coefficient_address(pattern, 3), 100))
    return words


class ExtremeSource:

    def __init__(self, seed):
        self.random = random.Random(seed)

    def word(self):
        samples = tuple(self.random.choice((-64, -63, 63, 62, 0)) for _ in range(4))
        return samples, (0, 0), (0, 0)


def build_saturation(order):
    builder = CaseBuilder("saturation", order, 1606)
    builder.reset(1)
    builder.packet(saturation_packet())

    clean = channel.TwoTrackChannel(seed=2606, noise_sigma=0.0, adjacent_noise_sigma=0.0,
                                    target=SATURATION_TARGET, interference=SATURATION_COUPLING,
                                    adjacent_gain=0, pattern_offsets=False)
    builder.sector(clean, 60)
    builder.idle(5)
    builder.sector(ExtremeSource(2616), 160)
    builder.idle(5)
    builder.sector(clean, 60)
    builder.drain()
    return builder


def check_saturation(result):
    import ideal_acs

    records = all_records(result)
    largest_metric = max(max(max(row) for row in record.branch_metrics) for record in records)
    require(largest_metric == model.METRIC_LIMIT, "saturation", "no branch metric of 1023")
    ideal = ideal_acs.run(records)
    require(ideal.largest_spread > 2048, "saturation",
            "largest ACS candidate spread is %d" % ideal.largest_spread)
    require(ideal.largest_spread <= 3069, "saturation", "candidate spread above 3069")
    require(ideal.largest_path_metric >= model.PATH_MODULO, "saturation", "path metrics never wrap")
    require(ideal.mismatches == 0, "saturation", "%d survivors differ from ideal arithmetic"
            % ideal.mismatches)
    return "largest metric %d, candidate spread %d, ideal path metric %d, survivors equal ideal" % (
        largest_metric, ideal.largest_spread, ideal.largest_path_metric)


# ---------------------------------------------------------------------------
# Case reset
# ---------------------------------------------------------------------------

def build_reset(order):
    builder = CaseBuilder("reset", order, 1707)
    source = channel.TwoTrackChannel(seed=2707)
    builder.reset(2)
    builder.packet(channel.full_packet(order))

    builder.sector(source, 448, end=False)
    samples, _, _ = source.word()
    builder.put(channel.sample_word(samples, sof=1), 6)
    builder.sector(source, 1, start=False, end=False)
    samples, _, _ = source.word()
    first = builder.put(StimulusWord(rst_n=0, valid=1, data=channel.sample_data(samples)), 11)
    builder.release = builder.cycle
    builder.resets.append((first, builder.release))
    for _ in range(3):
        samples, _, _ = source.word()
        builder.put(channel.sample_word(samples), IGNORED)
    samples, _, _ = source.word()
    builder.put(channel.sample_word(samples, sof=1), IGNORED)
    builder.sector(source, 300)
    builder.idle(model.CONFIG_QUIET + 1)

    packet = channel.full_packet(order)
    builder.packet(packet[:20])
    reset_first = builder.put(StimulusWord(rst_n=0, valid=1, cfg=1, data=packet[20].data), 5)
    for word in packet[21:25]:
        builder.put(StimulusWord(rst_n=0, valid=1, cfg=1, data=word.data), IGNORED)
    builder.release = builder.cycle
    builder.resets.append((reset_first, builder.release))
    for word in packet[25:28]:
        builder.put(word, IGNORED)
    builder.put(packet[28], IGNORED)
    builder.sector(source, 300)
    builder.idle(model.CONFIG_QUIET + 1)

    builder.packet(channel.full_packet(order))
    builder.sector(source, 280)
    builder.idle(40)
    builder.sector(source, 200, end=False)
    builder.reset(3, wait=False)
    builder.idle(model.RESET_IGNORE_AFTER + 1)
    builder.packet(channel.full_packet(order))
    builder.sector(source, 200)
    builder.drain()
    return builder


def check_reset(result):
    builder = result.builder
    for first, release in builder.resets[1:]:
        for cycle in (first + 1, first + 2):
            require(result.outputs[cycle].valid or result.outputs[cycle].busy, "reset",
                    "no running output in cycle %d after the reset in %d" % (cycle, first))
        for cycle in range(first + 3, release + 6):
            require(result.outputs[cycle].encode() == 0, "reset", "output in cycle %d is not 0" % cycle)
    lengths = sorted({release - first for first, release in builder.resets})
    first_words = [release + 4 for _, release in builder.resets if result.judged.get(release + 4) in (5, 8)]
    require(len(first_words) >= 2, "reset", "no word accepted in the first cycle after reset")
    return "reset pulse lengths %s, words accepted in the first cycle at %s" % (lengths, first_words)


# ---------------------------------------------------------------------------
# Case random
# ---------------------------------------------------------------------------

def random_config_word(generator):
    tile = generator.choice(list(range(16)) + [16, 16, 16])
    address = generator.choice([1, 2, 3, 4, 5] + list(range(0x10, 0x60)))
    base = {1: 24, 2: 12, 3: 6, 4: 3, 5: 20}.get(address, 0)
    value = base + generator.randint(-4, 4)
    if address >= 0x10:
        value = generator.randint(-40, 60)
    return channel.config_word(tile, address, value)


def build_random(order):
    builder = CaseBuilder("random", order, 1808)
    generator = builder.random
    source = channel.TwoTrackChannel(seed=2808)
    builder.reset(1)
    builder.packet(channel.full_packet(order))

    next_reset = 1500
    while builder.cycle < 4800:
        choice = generator.random()
        if builder.cycle >= next_reset:
            next_reset += 1500
            choice = 0.98
        if choice < 0.45:
            length = generator.randint(1, 260)
            for index in range(length):
                roll = generator.random()
                if roll < 0.08:
                    builder.idle(generator.randint(1, 12))
                elif roll < 0.10:
                    builder.put(random_config_word(generator))
                elif roll < 0.11:
                    samples, _, _ = source.word()
                    builder.put(channel.sample_word(samples, sof=1, eof=generator.randint(0, 1)))
                builder.sector(source, 1, start=index == 0, end=index == length - 1, check=False)
        elif choice < 0.65:
            builder.idle(generator.randint(0, 70))
        elif choice < 0.80:
            for _ in range(generator.randint(1, 12)):
                if generator.random() < 0.1:
                    builder.put(generator.choice(MALFORMED_WORDS))
                else:
                    builder.put(random_config_word(generator))
        elif choice < 0.90:
            samples, _, _ = source.word()
            builder.put(channel.sample_word(samples, eof=generator.randint(0, 1)))
        elif choice < 0.95:
            builder.put(channel.config_word(16, model.REGISTER_STATE, generator.randint(0, 15)))
            builder.put(channel.config_word(generator.randint(0, 15), model.REGISTER_STATE,
                                            generator.randint(0, 15)))
            builder.packet([channel.config_word(tile, model.REGISTER_STATE, tile) for tile in range(16)],
                           expect=None)
        elif choice < 0.985:
            builder.reset(generator.randint(1, 5), wait=False)
            if generator.random() < 0.5:
                builder.packet(channel.full_packet(order), expect=None)
    builder.drain()
    return builder


def check_random(result):
    rules = sorted(set(result.judged.values()))
    require(len(rules) >= 9, "random", "only rules %s applied" % rules)
    require(len(result.builder.resets) >= 3, "random", "fewer than two resets in traffic")
    accepted = sum(1 for rule in result.judged.values() if rule in (5, 8, 11))
    refused = sum(1 for rule in result.judged.values() if rule not in (5, 8, 11))
    return "rules applied %s, %d accepted and %d refused words, %d resets" % (
        rules, accepted, refused, len(result.builder.resets))



# ---------------------------------------------------------------------------
# Case ties
# ---------------------------------------------------------------------------

# With every target tap at 0 and one table for all patterns, the residuals
# and errors of every branch are equal, so every ACS and the best-state
# search resolve by their tie rules and any one-bit change of one tile's
# metric moves a decision.
TIE_SETTINGS = (
    ((0, 0), (0, 0), 0, (90, -70, 50, -40), 5),
    ((0, 0), (0, 0), 0, (-100, 80, -60, 70), -9),
    ((0, 0), (7, -4), 12, (60, -90, 40, -50), 3),
)
TIE_LEVELS            = (-7, 9, -3, 5, 1, -11, 13, -5, 3, 7, -1, -9, 11, -13, 15, 0)
TIE_SECTORS           = 11
TIE_METRIC_SHARE      = 0.95


class SmallSource:

    def __init__(self, seed, sigma=7.0, wide=0.12):
        self.random = random.Random(seed)
        self.sigma = sigma
        self.wide = wide

    def sample(self):
        if self.random.random() < self.wide:
            return self.random.randint(channel.SAMPLE_LOW, channel.SAMPLE_HIGH)
        return channel.saturate_sample(self.random.gauss(0.0, self.sigma))

    def word(self):
        samples = tuple(self.sample() for _ in range(4))
        return samples, (0, 0), (0, 0)


def uniform_packet(target, interference, gain, coefficients, bias):
    table = {pattern: (bias, list(coefficients)) for pattern in range(16)}
    return (channel.tap_packet(model.BROADCAST_TILE, target, interference, gain)
            + channel.table_packet(model.BROADCAST_TILE, table, coefficients=len(coefficients)))


def level_packet(coefficients):
    words = []
    for tile in range(model.TILES):
        table = {pattern: (TIE_LEVELS[tile], list(coefficients)) for pattern in range(16)}
        words.extend(channel.table_packet(tile, table, model.slot_patterns(tile), coefficients=1))
    return words


def tie_sectors(builder, source):
    start = builder.cycle
    for _ in range(TIE_SECTORS):
        builder.idle(start + model.START_SPACING - builder.cycle)
        start = builder.cycle
        length = builder.random.randint(12, 44)
        bubbles = {index: 1 for index in builder.random.sample(range(1, length), 4)}
        builder.sector(source, length, bubbles)
    builder.idle(model.CONFIG_QUIET + 1)


def build_ties(order):
    builder = CaseBuilder("ties", order, 1909)
    source = SmallSource(2909)
    builder.reset(1)
    for target, interference, gain, coefficients, bias in TIE_SETTINGS:
        builder.packet(uniform_packet(target, interference, gain, coefficients[:order], bias))
        tie_sectors(builder, source)

    target, interference, gain, coefficients, bias = TIE_SETTINGS[0]
    builder.packet(uniform_packet(target, interference, gain, coefficients[:order], bias)
                   + level_packet(coefficients))
    tie_sectors(builder, source)
    builder.drain()
    return builder


def check_ties(result):
    records = all_records(result)
    metrics = [value for record in records for row in record.branch_metrics for value in row]
    unsaturated = sum(1 for value in metrics if value < model.METRIC_LIMIT) / len(metrics)
    require(unsaturated >= TIE_METRIC_SHARE, "ties", "only %.3f of the metrics below 1023" % unsaturated)
    uniform_steps = [record for record in records
                     if len({value for row in record.branch_metrics for value in row}) == 1]
    require(len(uniform_steps) * 3 >= len(records), "ties", "too few steps with equal metrics")
    starts = sum(1 for record in records if record.sector_start)
    best_states = {record.best for record in records}
    return "%d steps, %d with all metrics equal, %.3f of metrics below 1023, %d sector starts, " \
           "best states %d" % (len(records), len(uniform_steps), unsaturated, starts, len(best_states))


# ---------------------------------------------------------------------------
# Case states
# ---------------------------------------------------------------------------

STATE_TARGET          = (20, 8)
STATE_INTERFERENCE    = (5, 2)
STATE_ADJACENT_GAIN   = 10
STATE_MAPS = (
    tuple(tile ^ 1 for tile in range(16)),
    tuple(tile ^ 15 for tile in range(16)),
    (6, 13, 0, 9, 3, 14, 11, 4, 1, 15, 7, 2, 12, 5, 10, 8),
    tuple(range(16)),
)


def distinct_table(generator):
    biases = generator.sample(range(-60, 61), 16)
    table = {}
    for pattern in range(16):
        coefficients = [generator.randint(-128, 127) // (index + 1) for index in range(4)]
        table[pattern] = (biases[pattern], coefficients)
    return table


def shuffled_table_packet(generator, table, order):
    words = channel.table_packet(model.BROADCAST_TILE, table, coefficients=order)
    generator.shuffle(words)
    return words


def build_states(order):
    builder = CaseBuilder("states", order, 2010)
    generator = builder.random
    source = channel.TwoTrackChannel(seed=3010, noise_sigma=6.0, adjacent_noise_sigma=5.0,
                                     target=STATE_TARGET, interference=STATE_INTERFERENCE,
                                     adjacent_gain=STATE_ADJACENT_GAIN)
    taps = channel.tap_packet(model.BROADCAST_TILE, STATE_TARGET, STATE_INTERFERENCE, STATE_ADJACENT_GAIN)
    builder.reset(1)
    builder.packet(taps + shuffled_table_packet(generator, distinct_table(generator), order))
    builder.sector(source, 160)
    builder.idle(model.CONFIG_QUIET + 1)

    for states in STATE_MAPS:
        tiles = list(range(model.TILES))
        generator.shuffle(tiles)
        words = [channel.config_word(tile, model.REGISTER_STATE, states[tile]) for tile in tiles]
        builder.packet(words + shuffled_table_packet(generator, distinct_table(generator), order))
        builder.sector(source, 160)
        builder.idle(model.CONFIG_QUIET + 1)
    builder.drain()
    return builder


def check_states(result):
    written = set()
    for cycle, word in enumerate(result.builder.words):
        if word.valid and word.cfg and result.judged.get(cycle) == 5:
            tile, address, value = model.config_fields(word.data)
            if address == model.REGISTER_STATE:
                written.add((tile, value & 0xF))
    require(all((tile, tile ^ 1) in written for tile in range(16)), "states", "state s xor 1 missing")
    require(all((tile, tile) in written for tile in range(16)), "states", "restore missing")
    main_errors, _, bits = decision_errors(result)
    return "%d state index writes, main errors %d/%d" % (len(written), main_errors, bits)

# ---------------------------------------------------------------------------
# Case extremes
# ---------------------------------------------------------------------------

# One table holds every coefficient at -128 or 127 and every bias at a
# limit. Each tap setting below runs on it. A residual of a branch is
# y + g0 + g1, y - g0 - g1, y + g0 - g1 or y - g0 + g1, so the four settings
# give each product both signs at a magnitude of 255 or more.
EXTREME_TAPS = (
    ((127, 127), (127, 127), 127),
    ((-128, -128), (-128, -128), -128),
    ((127, -128), (-128, 127), 127),
    ((-128, 127), (127, -128), -128),
)
EXTREME_ROWS = (
    (-128, (-128, 127, -128, 127)),
    (127, (127, -128, 127, -128)),
)
EXTREME_SECTORS       = 4
EXTREME_LENGTHS       = (20, 50)

# With g0 = g1 at a limit every residual of state 0 is y + 254 or y - 256.
# A coefficient of 127 then saturates its product while the error of the
# first sample stays near y, inside the clip, so the limit reaches the metric.
NEAR_TAPS = (
    ((127, 127), (0, 0), 0),
    ((-128, -128), (0, 0), 0),
)
NEAR_COEFFICIENTS = (
    (127, 0, 0, 0),
    (0, 127, 0, 0),
)
NEAR_SECTORS          = (6, 4)
NEAR_LENGTHS          = (48, 64)

EXTREME_SAMPLES       = (-64, -63, 63, 62, 0, 1, -1)
EXTREME_SHARE         = 0.7
PRODUCT_LOW           = -256
PRODUCT_HIGH          = 255
ADJACENT_LOW          = -128
ADJACENT_HIGH         = 127

# An adjacent error of -190 to -128 is the one range in which a magnitude
# without its bit 7 would fall below the clip
MIRRORED_LOW          = -190


class ExtremeMixSource:

    def __init__(self, seed):
        self.random = random.Random(seed)

    def sample(self):
        if self.random.random() < EXTREME_SHARE:
            return self.random.choice(EXTREME_SAMPLES)
        return self.random.randint(channel.SAMPLE_LOW, channel.SAMPLE_HIGH)

    def word(self):
        samples = tuple(self.sample() for _ in range(4))
        return samples, (0, 0), (0, 0)


def spaced_sectors(builder, source, count, lengths):
    for _ in range(count):
        if builder.sectors:
            builder.idle(max(0, builder.sectors[-1][0] + model.START_SPACING - builder.cycle))
        builder.sector(source, builder.random.randint(*lengths))
    builder.idle(model.CONFIG_QUIET + 1)


def build_extremes(order):
    builder = CaseBuilder("extremes", order, 2111)
    source = ExtremeMixSource(3111)
    broadcast = model.BROADCAST_TILE
    builder.reset(1)

    table = {pattern: (EXTREME_ROWS[pattern & 1][0], list(EXTREME_ROWS[pattern & 1][1]))
             for pattern in range(16)}
    builder.packet(channel.table_packet(broadcast, table, coefficients=order))
    for target, interference, gain in EXTREME_TAPS:
        builder.packet(channel.tap_packet(broadcast, target, interference, gain))
        spaced_sectors(builder, source, EXTREME_SECTORS, EXTREME_LENGTHS)

    for coefficients, sectors in zip(NEAR_COEFFICIENTS, NEAR_SECTORS):
        table = {pattern: (0, list(coefficients)) for pattern in range(16)}
        builder.packet(channel.table_packet(broadcast, table, coefficients=order))
        for target, interference, gain in NEAR_TAPS:
            builder.packet(channel.tap_packet(broadcast, target, interference, gain))
            spaced_sectors(builder, source, sectors, NEAR_LENGTHS)
    builder.drain()
    return builder


def product_terms(entry, residuals):
    return [(coefficient * residual + 64) >> 7 for coefficient, residual in zip(entry.coefficients, residuals)]


def prediction_error(residual, entry, products):
    limited = [model.saturate(product, PRODUCT_LOW, PRODUCT_HIGH) for product in products]
    return residual - entry.bias - sum(limited)


def extreme_terms(registers, samples, recent, older):
    # The model's branch metric, kept term by term
    main_first, main_second, adjacent_first, adjacent_second = samples
    g0 = registers.g0
    g1 = registers.g1
    order = registers.order
    branches = []
    for decision in range(model.BRANCHES):
        symbols = [2 * bit - 1 for bit in model.branch_bits(registers.state, decision)]
        residuals = [
            main_second - (g0 * symbols[5] + g1 * symbols[4]),
            main_first - (g0 * symbols[4] + g1 * symbols[3]),
            0,
            0,
            0,
        ]
        if recent is not None:
            residuals[2] = recent[1] - (g0 * symbols[3] + g1 * symbols[2])
            residuals[3] = recent[0] - (g0 * symbols[2] + g1 * symbols[1])
        if older is not None:
            residuals[4] = older[1] - (g0 * symbols[1] + g1 * symbols[0])
        first_entry = registers.entries[model.FIRST_SAMPLE_SLOTS[decision & 1]]
        second_entry = registers.entries[model.SECOND_SAMPLE_SLOT]
        first = product_terms(first_entry, residuals[2:2 + min(order, 3)])
        second = product_terms(second_entry, residuals[1:1 + order])
        branches.append((
            ("first", first, prediction_error(residuals[1], first_entry, first)),
            ("second", second, prediction_error(residuals[0], second_entry, second)),
        ))

    adjacent = []
    symbols = [2 * bit - 1 for bit in model.branch_bits(registers.state, 0)]
    for sample, current in ((adjacent_first, 4), (adjacent_second, 5)):
        sliced = sample - (registers.i0 * symbols[current] + registers.i1 * symbols[current - 1])
        bit = 1 if sliced >= 0 else 0
        adjacent.append(sliced - registers.adjacent_gain * (2 * bit - 1))
    return branches, adjacent


def extreme_events(tile, branches, adjacent):
    events = set()
    for decision, samples in enumerate(branches):
        for sample, products, error in samples:
            for tap, product in enumerate(products):
                limit = "high" if product > PRODUCT_HIGH else "low" if product < PRODUCT_LOW else None
                if limit is None:
                    continue
                events.add(("product", sample, tap + 1, limit, tile, decision))
                if abs(error) < model.ERROR_CLIP:
                    events.add(("unclipped", sample, limit, tile, decision))
    for sample, error in enumerate(adjacent):
        if error < ADJACENT_LOW:
            events.add(("adjacent", sample, "low", tile))
        if error > ADJACENT_HIGH:
            events.add(("adjacent", sample, "high", tile))
        if MIRRORED_LOW <= error <= ADJACENT_LOW:
            events.add(("adjacent", sample, "mirrored", tile))
    return events


def extreme_coverage(result):
    builder = result.builder
    events = set()
    for epoch in result.epochs:
        tiles = [model.TileRegisters(position, builder.order) for position in range(model.TILES)]
        history = model.SampleHistory()
        for cycle, _, accepted in epoch.judged:
            word = builder.words[cycle]
            if not accepted:
                continue
            if word.cfg:
                model.apply_config_word(tiles, word.data)
                continue
            samples = tuple(model.signed(word.data >> (7 * index), 7) for index in range(4))
            recent, older = history.residual_samples(word.sof)
            history.advance(samples[0], samples[1])
            for registers in tiles:
                branches, adjacent = extreme_terms(registers, samples, recent, older)
                events |= extreme_events(registers.position, branches, adjacent)
    return events


def check_extremes(result):
    order = result.builder.order
    events = extreme_coverage(result)
    tiles = range(model.TILES)
    branches = range(model.BRANCHES)
    positions = [("first", tap) for tap in range(1, min(order, 3) + 1)]
    positions += [("second", tap) for tap in range(1, order + 1)]
    for sample, tap in positions:
        for limit in ("high", "low"):
            missing = [(tile, decision) for tile in tiles for decision in branches
                       if ("product", sample, tap, limit, tile, decision) not in events]
            require(not missing, "extremes", "product %d of the %s sample never saturates %s in "
                    "tile and branch %s" % (tap, sample, limit, missing[:4]))
    for limit in ("high", "low"):
        missing = [decision for decision in branches if ("unclipped", "first", limit, 0, decision) not in events]
        require(not missing, "extremes", "no %s saturation of the first sample inside the clip in "
                "branches %s of tile 0" % (limit, missing))
    ranges = {"low": "below -128", "high": "above 127", "mirrored": "from -190 to -128"}
    for sample in range(2):
        for limit, text in ranges.items():
            missing = [tile for tile in tiles if ("adjacent", sample, limit, tile) not in events]
            require(not missing, "extremes", "adjacent error of sample %d never %s in tiles %s"
                    % (sample, text, missing))
    unclipped = sum(1 for event in events if event[0] == "unclipped")
    return "every product saturates at both limits in every tile and branch, %d unclipped saturations " \
           "(sample, limit, tile, branch), adjacent errors below -128 and above 127 in every tile" % unclipped


# ---------------------------------------------------------------------------
# Case clear
# ---------------------------------------------------------------------------

STRAY_SAMPLES         = (5, -5, 3, -3)
CLEAR_SETTLE          = 8

# Outcome of err_protocol around each marked cycle W, as (offset, value)
CLEAR_OUTCOMES = {
    "first":          [(offset, 0) for offset in range(0, 9)],
    "alone":          [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "before":         [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "before_low":     [(offset, 0) for offset in range(-1, 9)],
    "two_before_low": [(0, 0), (1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "after":          [(1, 1), (2, 0), (3, 0), (4, 1), (5, 1)],
    "between":        [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "pair":           [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "malformed_high": [(offset, 1) for offset in range(1, 6)],
    "malformed_low":  [(1, 0), (2, 0), (3, 1), (4, 1)],
    "invalid":        [(offset, 1) for offset in range(1, 6)],
    "reset_x":        [(1, 1)] + [(offset, 0) for offset in range(2, 7)],
    "reset_inside":   [(1, 1), (2, 1)] + [(offset, 0) for offset in range(3, 10)],
    "packet":         [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "open_high":      [(offset, 1) for offset in range(1, 6)],
    "sectors":        [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "open_low":       [(1, 0), (2, 0), (3, 1), (4, 1)],
    "quiet_first":    [(1, 0), (2, 0), (3, 1), (4, 1)],
    "quiet_last":     [(1, 1), (2, 1)],
    "quiet_open":     [(1, 1)] + [(offset, 0) for offset in range(2, 9)],
    "start_refused":  [(1, 1), (2, 0), (3, 0)] + [(offset, 1) for offset in range(4, 9)],
}


def stray_word():
    return channel.sample_word(STRAY_SAMPLES)


def near_miss_words():
    # Every single-bit change of the command, and the nearest other words
    values = [model.ERROR_CLEAR_DATA ^ (1 << bit) for bit in range(28)]
    values += [channel.config_data(tile, 0x7F, 0) for tile in (0, 16, 17)]
    values += [channel.config_data(31, 0x7F, data) for data in (0x8001, 0xFFFF)]
    values += [channel.config_data(31, model.REGISTER_STATE, 0)]
    return [StimulusWord(valid=1, cfg=1, data=value) for value in values]


def reset_words(builder, words):
    first = builder.cycle
    for word, expect in words:
        builder.put(word, expect)
    builder.release = builder.cycle
    builder.resets.append((first, builder.release))
    return first


def raise_error(builder):
    builder.put(stray_word(), 10)
    builder.idle(5)


def build_clear(order):
    builder = CaseBuilder("clear", order, 2212)
    source = channel.TwoTrackChannel(seed=3212)
    command = channel.error_clear_word
    builder.reset(1)

    # First cycle after reset
    builder.mark("first", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)

    # Alone, then with nothing to clear
    raise_error(builder)
    builder.mark("alone", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)
    builder.mark("unchanged", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE + 4)

    # Refused words next to the command
    raise_error(builder)
    builder.put(stray_word(), 10)
    builder.mark("before", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)
    builder.put(stray_word(), 10)
    builder.mark("before_low", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)
    builder.put(stray_word(), 10)
    builder.idle(1)
    builder.mark("two_before_low", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)
    raise_error(builder)
    builder.mark("after", builder.put(command(), 5))
    builder.put(stray_word(), 10)
    builder.idle(4)
    builder.mark("between", builder.put(command(), 5))
    builder.put(stray_word(), 10)
    builder.put(command(), 5)
    builder.idle(CLEAR_SETTLE)

    # Back to back
    raise_error(builder)
    builder.mark("pair", builder.put(command(), 5))
    builder.put(command(), 5)
    builder.idle(CLEAR_SETTLE)

    # Malformed commands with err_protocol high, then low
    raise_error(builder)
    builder.mark("malformed_high", builder.put(command(sof=1), 2))
    builder.idle(5)
    builder.mark("malformed_high", builder.put(command(eof=1), 2))
    builder.idle(5)
    builder.mark("malformed_high", builder.put(command(sof=1, eof=1), 2))
    builder.idle(5)
    for word in [command(sof=1), command(eof=1)] + near_miss_words():
        builder.put(command(), 5)
        builder.idle(3)
        builder.mark("malformed_low", builder.put(word, 2))
        builder.idle(4)

    # The command's data as a sample word, and the command without eq_valid
    builder.put(command(), 5)
    builder.idle(3)
    builder.mark("malformed_low", builder.put(StimulusWord(valid=1, data=model.ERROR_CLEAR_DATA), 10))
    builder.idle(4)
    builder.mark("invalid", builder.put(StimulusWord(cfg=1, data=model.ERROR_CLEAR_DATA), IGNORED))
    builder.idle(CLEAR_SETTLE)

    # Command in cycle X of a reset
    first = reset_words(builder, [(command(rst_n=0), 5)])
    builder.mark("reset_x", first)
    builder.idle(model.RESET_IGNORE_AFTER + 1)
    raise_error(builder)

    # Commands in cycles X+1 to R+4 of a reset of three cycles
    held = [(StimulusWord(rst_n=0), None)] + [(command(rst_n=0), IGNORED)] * 2
    first = reset_words(builder, held)
    builder.mark("reset_inside", first)
    for _ in range(model.RESET_IGNORE_AFTER + 1):
        builder.put(command(), IGNORED)
    builder.mark("first", builder.put(command(), 5))
    builder.idle(CLEAR_SETTLE)

    # Command inside a configuration packet, with a gap in cfg_busy
    raise_error(builder)
    packet = channel.full_packet(order)
    builder.packet(packet[:12])
    builder.idle(12)
    builder.mark("packet", builder.put(command(), 5))
    builder.idle(4)
    builder.packet(packet[12:])

    # Sector, command inside it, command between sectors, next sector in W+1
    builder.sector(source, 40, end=False)
    builder.put(channel.config_word(model.BROADCAST_TILE, model.REGISTER_G0, -100), 3)
    builder.sector(source, 20, start=False, end=False)
    builder.mark("open_high", builder.put(command(), 3))
    _, end = builder.sector(source, 78, start=False)
    builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
    builder.mark("sectors", builder.put(command(), 5))

    # Next sector, then commands in E+1, E+32 and E+33
    _, end = builder.sector(source, 100)
    builder.mark("quiet_first", builder.put(command(), 4))
    builder.idle(end + model.CONFIG_QUIET - builder.cycle)
    builder.mark("quiet_last", builder.put(command(), 4))
    builder.mark("quiet_open", builder.put(command(), 5))

    # Sector from W+1 with err_protocol low, command inside it
    start, _ = builder.sector(source, 5, end=False)
    builder.mark("open_low", builder.put(command(), 3))
    builder.sector(source, 95, start=False)

    # Short sector, then a start in W+1 that is too close, command while discarding
    builder.idle(start + model.START_SPACING - builder.cycle)
    start, end = builder.sector(source, 4)
    builder.idle(end + model.CONFIG_QUIET + 1 - builder.cycle)
    builder.mark("start_refused", builder.put(command(), 5))
    for index in range(10):
        samples, _, _ = source.word()
        builder.put(channel.sample_word(samples, sof=int(index == 0), eof=int(index == 9)),
                    7 if index == 0 else 9)
        if index == 0:
            builder.put(command(), 3)

    # Sector after every command
    builder.idle(start + model.START_SPACING - builder.cycle)
    builder.sector(source, 100)
    builder.drain()
    return builder


def check_clear(result):
    builder = result.builder
    outputs = result.outputs
    for name, cycle in builder.marks:
        for offset, value in CLEAR_OUTCOMES.get(name, []):
            require(outputs[cycle + offset].error == value, "clear", "err_protocol %d in cycle %d, %s "
                    "command in cycle %d expects %d" % (outputs[cycle + offset].error, cycle + offset,
                                                       name, cycle, value))

    marks = dict((name, cycle) for name, cycle in builder.marks)
    unchanged = marks["unchanged"]
    require(all(outputs[cycle].encode() == outputs[unchanged - 1].encode()
                for cycle in range(unchanged, unchanged + 12)),
            "clear", "outputs change after the command in cycle %d" % unchanged)
    packet = marks["packet"]
    require(not any(outputs[cycle].busy for cycle in range(packet + 3, packet + 8)), "clear",
            "cfg_busy high after the command in cycle %d" % packet)

    for name in ("sectors", "quiet_open", "start_refused"):
        require(result.judged.get(marks[name] + 1) in (7, 8), "clear",
                "no sector start after the %s command" % name)
    last_ends = [last for _, last in builder.sectors]
    require(any(marks["quiet_last"] == last + model.CONFIG_QUIET for last in last_ends), "clear",
            "no command at E+32")

    rules = set(result.judged.values())
    for rule in (2, 3, 4, 5, 7, 8, 9, 10, 11):
        require(rule in rules, "clear", "rule %d never applied" % rule)
    commands = [cycle for cycle, word in enumerate(builder.words)
                if word.valid and word.cfg and word.data == model.ERROR_CLEAR_DATA]
    accepted = sum(1 for cycle in commands if result.judged.get(cycle) == 5)
    main_errors, _, bits = decision_errors(result)
    require(main_errors * 100 < bits, "clear", "main bit error rate above 1%")
    return "%d commands, %d accepted, %d marked cycles, rules applied %s, main errors %d/%d" % (
        len(commands), accepted, len(builder.marks), sorted(rules), main_errors, bits)


# ---------------------------------------------------------------------------
# Writing the cases
# ---------------------------------------------------------------------------

CASES = {
    "workload":   (build_workload, check_workload),
    "config":     (build_config, check_config),
    "sectors":    (build_sectors, check_sectors),
    "refused":    (build_refused, check_refused),
    "gaps":       (build_gaps, check_gaps),
    "saturation": (build_saturation, check_saturation),
    "reset":      (build_reset, check_reset),
    "random":     (build_random, check_random),
    "ties":       (build_ties, check_ties),
    "states":     (build_states, check_states),
    "extremes":   (build_extremes, check_extremes),
    "clear":      (build_clear, check_clear),
}


def generate(name, order):
    build, check = CASES[name]
    builder = build(order)
    result = run_case(builder)
    summary = check(result)
    return builder, result, summary


def main():
    parser = argparse.ArgumentParser(description="Write the stimulus and expected outputs of every case.")
    parser.add_argument("--order", type=int, default=model.DEFAULT_ORDER, choices=model.ORDERS,
                        help="predictor order PREDICTOR_ORDER")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"),
                        help="folder for NAME.stim and NAME.exp")
    parser.add_argument("cases", nargs="*", default=list(CASE_NAMES))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    total = 0
    for name in arguments.cases:
        started = time.time()
        builder, result, summary = generate(name, arguments.order)
        base = os.path.join(arguments.out, name)
        vector_format.write_stimulus(base + ".stim", builder.words)
        vector_format.write_expected(base + ".exp", result.outputs)
        total += len(builder.words)
        print("%-10s %5d cycles  %5.1f s  %s" % (name, len(builder.words), time.time() - started, summary))
    if total > TOTAL_CYCLE_LIMIT and len(arguments.cases) == len(CASE_NAMES):
        fail("all", "%d cycles in all cases" % total)
    print("total      %5d cycles" % total)
    return 0


if __name__ == "__main__":
    sys.exit(main())
