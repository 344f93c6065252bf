# ===== otemanu_model.py  Bit-exact cycle model of Otemanu-DET ports =====

import argparse
import bisect
import sys

import vector_format


# ---------------------------------------------------------------------------
# Block constants
# ---------------------------------------------------------------------------

STATES                = 16
BRANCHES              = 4
TILES                 = 16
BROADCAST_TILE        = 16
DEFAULT_ORDER         = 4
ORDERS                = (2, 3, 4)

METRIC_LIMIT          = 1023
PATH_MODULO           = 4096
PATH_HALF             = 2048
ERROR_CLIP            = 63

DECISION_LATENCY      = 278
STEP_PHASE            = 16
BANK_STEPS            = 64
BANK_COUNT            = 4
COUNTER_STEPS         = BANK_STEPS * BANK_COUNT
DECODE_DELAY          = 262

ERROR_DELAY           = 3
CLEAR_DELAY           = 2
BUSY_FIRST            = 3
BUSY_LAST             = 11
CONFIG_QUIET          = 32
START_SPACING         = 64
RESET_IGNORE_AFTER    = 3
RESET_OUTPUT_CLEAR    = 3

IDLE                  = "idle"
OPEN                  = "open"
DISCARDING            = "discarding"


# ---------------------------------------------------------------------------
# Number formats
# ---------------------------------------------------------------------------

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def clipped_square(error):
    magnitude = min(abs(error), ERROR_CLIP)
    return (magnitude * magnitude) >> 3


# ---------------------------------------------------------------------------
# Trellis
# ---------------------------------------------------------------------------

def predecessor(state, decision):
    return 4 * decision + (state >> 2)


def branch_bits(state, decision):
    return (
        (decision >> 1) & 1,
        decision & 1,
        (state >> 3) & 1,
        (state >> 2) & 1,
        (state >> 1) & 1,
        state & 1,
    )


def slot_patterns(state):
    return (state, state >> 1, 8 + (state >> 1))


SECOND_SAMPLE_SLOT    = 0
FIRST_SAMPLE_SLOTS    = (1, 2)


# ---------------------------------------------------------------------------
# Configuration registers
# ---------------------------------------------------------------------------

REGISTER_STATE        = 0x00
REGISTER_G0           = 0x01
REGISTER_G1           = 0x02
REGISTER_I0           = 0x03
REGISTER_I1           = 0x04
REGISTER_ADJ_GAIN     = 0x05
REGISTER_BIAS         = 0x10
REGISTER_COEF         = 0x20
REGISTER_END          = 0x60

TAP_NAMES = {
    REGISTER_G0:       "g0",
    REGISTER_G1:       "g1",
    REGISTER_I0:       "i0",
    REGISTER_I1:       "i1",
    REGISTER_ADJ_GAIN: "adjacent_gain",
}


def register_in_map(address):
    if address <= REGISTER_ADJ_GAIN:
        return True
    return REGISTER_BIAS <= address < REGISTER_END


def config_fields(data):
    return (data >> 23) & 0x1F, (data >> 16) & 0x7F, data & 0xFFFF


# Error-clear command, tile 31, register 0x7F, data 0
ERROR_CLEAR_DATA      = 0xFFF0000


def is_error_clear(word):
    return bool(word.cfg and not word.sof and not word.eof and word.data == ERROR_CLEAR_DATA)


class TableEntry:

    def __init__(self, order):
        self.coefficients = [0] * order
        self.bias = 0


class TileRegisters:

    def __init__(self, position, order):
        self.position = position
        self.order = order
        self.state = position
        self.g0 = 0
        self.g1 = 0
        self.i0 = 0
        self.i1 = 0
        self.adjacent_gain = 0
        self.entries = [TableEntry(order) for _ in range(3)]

    def write(self, address, data):
        if address == REGISTER_STATE:
            self.state = data & 0xF
            return

        if address in TAP_NAMES:
            setattr(self, TAP_NAMES[address], signed(data, 8))
            return

        if address < REGISTER_COEF:
            pattern = address - REGISTER_BIAS
            coefficient = 0
        else:
            pattern = (address - REGISTER_COEF) >> 2
            coefficient = ((address - REGISTER_COEF) & 3) + 1

        if coefficient > self.order:
            return

        for slot, slot_pattern in enumerate(slot_patterns(self.state)):
            if slot_pattern != pattern:
                continue
            if coefficient == 0:
                self.entries[slot].bias = signed(data, 8)
            else:
                self.entries[slot].coefficients[coefficient - 1] = signed(data, 8)


def apply_config_word(tiles, data):
    tile, address, value = config_fields(data)
    for registers in tiles:
        if tile == BROADCAST_TILE or tile == registers.position:
            registers.write(address, value)


# ---------------------------------------------------------------------------
# Branch metric
# ---------------------------------------------------------------------------

class SampleHistory:

    def __init__(self):
        self.words = []
        self.sector = 0

    def residual_samples(self, starts_sector):
        if starts_sector:
            self.sector += 1
        recent = None
        older = None
        if len(self.words) >= 1 and self.words[-1][2] == self.sector:
            recent = self.words[-1]
        if len(self.words) >= 2 and self.words[-2][2] == self.sector:
            older = self.words[-2]
        return recent, older

    def advance(self, main_first, main_second):
        self.words.append((main_first, main_second, self.sector))
        if len(self.words) > 2:
            self.words.pop(0)


def prediction(entry, residuals):
    total = entry.bias
    for coefficient, residual in zip(entry.coefficients, residuals):
        total += saturate((coefficient * residual + 64) >> 7, -256, 255)
    return total


def tile_branch_metrics(registers, samples, recent, older):
    main_first, main_second, adjacent_first, adjacent_second = samples
    g0 = registers.g0
    g1 = registers.g1
    i0 = registers.i0
    i1 = registers.i1
    gain = registers.adjacent_gain
    order = registers.order
    first_order = min(order, 3)

    metrics = []
    adjacent_bits = []
    for decision in range(BRANCHES):
        symbols = [2 * bit - 1 for bit in branch_bits(registers.state, decision)]

        residual_second = main_second - (g0 * symbols[5] + g1 * symbols[4])
        residual_first = main_first - (g0 * symbols[4] + g1 * symbols[3])
        residual_back1 = 0
        residual_back2 = 0
        residual_back3 = 0
        if recent is not None:
            residual_back1 = recent[1] - (g0 * symbols[3] + g1 * symbols[2])
            residual_back2 = recent[0] - (g0 * symbols[2] + g1 * symbols[1])
        if older is not None:
            residual_back3 = older[1] - (g0 * symbols[1] + g1 * symbols[0])

        first_entry = registers.entries[FIRST_SAMPLE_SLOTS[decision & 1]]
        second_entry = registers.entries[SECOND_SAMPLE_SLOT]
        first_history = (residual_back1, residual_back2, residual_back3)[:first_order]
        second_history = (residual_first, residual_back1, residual_back2, residual_back3)[:order]
        error_first = residual_first - prediction(first_entry, first_history)
        error_second = residual_second - prediction(second_entry, second_history)

        sliced_first = adjacent_first - (i0 * symbols[4] + i1 * symbols[3])
        sliced_second = adjacent_second - (i0 * symbols[5] + i1 * symbols[4])
        bit_first = 1 if sliced_first >= 0 else 0
        bit_second = 1 if sliced_second >= 0 else 0
        slice_error_first = sliced_first - gain * (2 * bit_first - 1)
        slice_error_second = sliced_second - gain * (2 * bit_second - 1)

        total = (clipped_square(error_first) + clipped_square(error_second)
                 + clipped_square(slice_error_first) + clipped_square(slice_error_second))
        metrics.append(min(METRIC_LIMIT, total))
        adjacent_bits.append((bit_first, bit_second))

    return metrics, adjacent_bits


# ---------------------------------------------------------------------------
# Add-compare-select and best state
# ---------------------------------------------------------------------------

def compare_value(path_metrics, metrics, state, low, high):
    path_difference = signed(path_metrics[predecessor(state, low)]
                             - path_metrics[predecessor(state, high)], 12)
    return path_difference + metrics[low] - metrics[high]


def select_survivor(path_metrics, metrics, state):
    winners = []
    for candidate in range(BRANCHES):
        survives = True
        for other in range(BRANCHES):
            if other == candidate:
                continue
            if candidate < other:
                survives = survives and compare_value(path_metrics, metrics, state, candidate, other) <= 0
            else:
                survives = survives and compare_value(path_metrics, metrics, state, other, candidate) > 0
        if survives:
            winners.append(candidate)
    if len(winners) != 1:
        raise AssertionError("ACS of state %d has %d survivors" % (state, len(winners)))
    return winners[0]


def add_compare_select(path_metrics, branch_metrics):
    survivors = []
    updated = []
    for state in range(STATES):
        decision = select_survivor(path_metrics, branch_metrics[state], state)
        survivors.append(decision)
        updated.append((path_metrics[predecessor(state, decision)]
                        + branch_metrics[state][decision]) % PATH_MODULO)
    return survivors, updated


def modulo_smaller(first, second):
    return (first - second) % PATH_MODULO >= PATH_HALF


def best_state(path_metrics):
    winners = []
    for state in range(STATES):
        best = True
        for other in range(STATES):
            if other < state and not modulo_smaller(path_metrics[state], path_metrics[other]):
                best = False
            if other > state and modulo_smaller(path_metrics[other], path_metrics[state]):
                best = False
        if best:
            winners.append(state)
    if len(winners) != 1:
        raise AssertionError("best-state search has %d results" % len(winners))
    return winners[0]


# ---------------------------------------------------------------------------
# Traceback
# ---------------------------------------------------------------------------

class StepRecord:

    def __init__(self, step, cycle, sector_start, sector_end):
        self.step = step
        self.cycle = cycle
        self.sector_start = sector_start
        self.sector_end = sector_end
        self.branch_metrics = None
        self.adjacent_bits = None
        self.path_metrics_in = None
        self.path_metrics_out = None
        self.survivors = None
        self.best = 0


class Decision:

    def __init__(self, record, state):
        self.source = record.cycle
        self.main = ((state >> 1) & 1) | ((state & 1) << 1)
        first, second = record.adjacent_bits[state][record.survivors[state]]
        self.adjacent = first | (second << 1)
        self.sector_start = record.sector_start
        self.sector_end = record.sector_end


class Traceback:

    def __init__(self):
        self.records = {}
        self.valid_steps = []
        self.end_states = {}
        self.bank_ends = {}
        self.bank_starts = {}

    def write(self, record):
        self.records[record.step] = record
        self.valid_steps.append(record.step)
        period = record.step // BANK_STEPS
        if record.sector_end:
            self.end_states[record.step] = record.best
            self.bank_ends[period] = self.bank_ends.get(period, 0) + 1
            if self.bank_ends[period] > 2:
                raise AssertionError("bank period %d holds more than two sector ends" % period)
        if record.sector_start:
            self.bank_starts[period] = self.bank_starts.get(period, 0) + 1
            if self.bank_starts[period] > 1:
                raise AssertionError("bank period %d holds more than one sector start" % period)

    def best_after(self, step):
        index = bisect.bisect_right(self.valid_steps, step)
        if index == 0:
            return 0
        return self.records[self.valid_steps[index - 1]].best

    def trace_bank(self, period, state, decisions=None):
        first_step = period * BANK_STEPS
        for step in range(first_step + BANK_STEPS - 1, first_step - 1, -1):
            record = self.records.get(step)
            if record is not None:
                if decisions is not None:
                    decisions[step] = Decision(record, state)
                state = predecessor(state, record.survivors[state])
            if step - 1 in self.end_states:
                state = self.end_states[step - 1]
        return state

    def decode(self, last_step):
        decisions = {}
        for period in range(last_step // BANK_STEPS + 1):
            merge_start = self.best_after((period + 2) * BANK_STEPS - 1)
            decode_start = self.trace_bank(period + 1, merge_start)
            self.trace_bank(period, decode_start, decisions)
        return decisions


# ---------------------------------------------------------------------------
# Port rules
# ---------------------------------------------------------------------------

class PortRules:

    def __init__(self):
        self.sector = IDLE
        self.last_start = None
        self.last_end = None

    def judge(self, cycle, word):
        if word.cfg:
            tile, address, _ = config_fields(word.data)
            malformed = word.sof or word.eof or tile > BROADCAST_TILE or not register_in_map(address)
            if malformed and not is_error_clear(word):
                return False, 2
            if self.sector != IDLE:
                return False, 3
            if self.last_end is not None and cycle - self.last_end <= CONFIG_QUIET:
                return False, 4
            return True, 5

        if word.sof:
            if self.sector == OPEN:
                return False, 6
            if self.last_start is not None and cycle - self.last_start < START_SPACING:
                self.sector = IDLE if word.eof else DISCARDING
                return False, 7
            self.last_start = cycle
            if word.eof:
                self.sector = IDLE
                self.last_end = cycle
            else:
                self.sector = OPEN
            return True, 8

        if self.sector == DISCARDING:
            if word.eof:
                self.sector = IDLE
            return False, 9
        if self.sector == IDLE:
            return False, 10
        if word.eof:
            self.sector = IDLE
            self.last_end = cycle
        return True, 11


# ---------------------------------------------------------------------------
# Reset epoch
# ---------------------------------------------------------------------------

class Epoch:

    def __init__(self, order, reset_cycle):
        self.order = order
        self.reset_cycle = reset_cycle
        self.release_cycle = None
        self.output_from = reset_cycle + RESET_OUTPUT_CLEAR
        self.tiles = [TileRegisters(position, order) for position in range(TILES)]
        self.port = PortRules()
        self.history = SampleHistory()
        self.path_metrics = [0] * STATES
        self.traceback = Traceback()
        self.refused_cycles = []
        self.clear_cycles = []
        self.config_cycles = []
        self.judged = []
        self.decisions = None

    def accept_word(self, cycle, word):
        accepted, rule = self.port.judge(cycle, word)
        self.judged.append((cycle, rule, accepted))
        if not accepted:
            self.refused_cycles.append(cycle)
            return

        # The error-clear command stays in the port
        if is_error_clear(word):
            self.clear_cycles.append(cycle)
            return

        if word.cfg:
            apply_config_word(self.tiles, word.data)
            self.config_cycles.append(cycle)
            return

        self.detect(cycle, word)

    def detect(self, cycle, word):
        data = word.data
        samples = (signed(data, 7), signed(data >> 7, 7), signed(data >> 14, 7), signed(data >> 21, 7))
        recent, older = self.history.residual_samples(word.sof)
        self.history.advance(samples[0], samples[1])

        step = cycle - self.release_cycle + STEP_PHASE
        record = StepRecord(step, cycle, word.sof, word.eof)
        metrics = []
        adjacent = []
        for registers in self.tiles:
            tile_metrics, tile_adjacent = tile_branch_metrics(registers, samples, recent, older)
            metrics.append(tile_metrics)
            adjacent.append(tile_adjacent)

        path_in = [0] * STATES if word.sof else self.path_metrics
        survivors, path_out = add_compare_select(path_in, metrics)
        self.path_metrics = path_out

        record.branch_metrics = metrics
        record.adjacent_bits = adjacent
        record.path_metrics_in = list(path_in)
        record.path_metrics_out = path_out
        record.survivors = survivors
        record.best = best_state(path_out)
        self.traceback.write(record)

    def finish(self, last_cycle):
        if self.release_cycle is None:
            self.decisions = {}
            return
        last_step = last_cycle - self.release_cycle - DECODE_DELAY
        self.decisions = self.traceback.decode(max(last_step, 0))

    def protocol_error(self, cycle):
        # The latest refusal that has reached err_protocol stands unless a
        # later error-clear command has acted on it
        index = bisect.bisect_right(self.refused_cycles, cycle - ERROR_DELAY)
        if index == 0:
            return 0
        refused = self.refused_cycles[index - 1]
        index = bisect.bisect_right(self.clear_cycles, cycle - CLEAR_DELAY)
        if index > 0 and self.clear_cycles[index - 1] > refused:
            return 0
        return 1

    def output(self, cycle):
        result = vector_format.CycleOutput()
        result.error = self.protocol_error(cycle)
        for config_cycle in self.config_cycles:
            if config_cycle + BUSY_FIRST <= cycle <= config_cycle + BUSY_LAST:
                result.busy = 1
        if self.release_cycle is None:
            return result
        decision = self.decisions.get(cycle - self.release_cycle - DECODE_DELAY)
        if decision is not None:
            result.valid = 1
            result.main = decision.main
            result.adjacent = decision.adjacent
            result.sector_start = int(decision.sector_start)
            result.sector_end = int(decision.sector_end)
            result.source = decision.source
        return result


# ---------------------------------------------------------------------------
# Block model
# ---------------------------------------------------------------------------

class OtemanuDetModel:

    def __init__(self, order=DEFAULT_ORDER):
        if order not in ORDERS:
            raise ValueError("predictor order %d is outside 2 to 4" % order)
        self.order = order
        self.epochs = []

    def run(self, stimulus):
        self.epochs = []
        current = None
        ignore_through = None
        previous_low = False

        for cycle, word in enumerate(stimulus):
            ignored = ignore_through is not None and cycle <= ignore_through
            if current is not None and word.valid and not ignored:
                current.accept_word(cycle, word)

            if not word.rst_n:
                current = Epoch(self.order, cycle)
                self.epochs.append(current)
                ignore_through = float("inf")
            elif previous_low:
                for epoch in self.epochs:
                    if epoch.release_cycle is None:
                        epoch.release_cycle = cycle
                ignore_through = cycle + RESET_IGNORE_AFTER
            previous_low = not word.rst_n

        last_cycle = len(stimulus) - 1
        for epoch in self.epochs:
            epoch.finish(last_cycle)

        outputs = []
        starts = [epoch.output_from for epoch in self.epochs]
        for cycle in range(len(stimulus)):
            index = bisect.bisect_right(starts, cycle)
            if index == 0:
                outputs.append(vector_format.CycleOutput(dont_care=1))
            else:
                outputs.append(self.epochs[index - 1].output(cycle))
        return outputs


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Compute the expected outputs of a stimulus file.")
    parser.add_argument("stimulus", help="NAME.stim")
    parser.add_argument("expected", help="NAME.exp to write")
    parser.add_argument("--order", type=int, default=DEFAULT_ORDER, choices=ORDERS,
                        help="predictor order PREDICTOR_ORDER")
    arguments = parser.parse_args()

    stimulus = vector_format.read_stimulus(arguments.stimulus)
    outputs = OtemanuDetModel(arguments.order).run(stimulus)
    vector_format.write_expected(arguments.expected, outputs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
