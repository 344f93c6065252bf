# ===== vector_format.py  Stimulus and expected-output files of the testbench =====


# ---------------------------------------------------------------------------
# Stimulus word, one line per cycle
# ---------------------------------------------------------------------------

STIMULUS_END          = 35
STIMULUS_RESET        = 34
STIMULUS_VALID        = 33
STIMULUS_CONFIG       = 32
STIMULUS_START        = 31
STIMULUS_END_SECTOR   = 30
DATA_MASK             = (1 << 28) - 1


class StimulusWord:

    def __init__(self, rst_n=1, valid=0, cfg=0, sof=0, eof=0, data=0):
        self.rst_n = rst_n
        self.valid = valid
        self.cfg = cfg
        self.sof = sof
        self.eof = eof
        self.data = data


def encode_stimulus(word):
    return ((word.rst_n << STIMULUS_RESET)
            | (word.valid << STIMULUS_VALID)
            | (word.cfg << STIMULUS_CONFIG)
            | (word.sof << STIMULUS_START)
            | (word.eof << STIMULUS_END_SECTOR)
            | (word.data & DATA_MASK))


def read_stimulus(path):
    words = []
    with open(path) as handle:
        for line in handle:
            value = int(line.strip(), 16)
            if (value >> STIMULUS_END) & 1:
                return words
            words.append(StimulusWord(
                rst_n=(value >> STIMULUS_RESET) & 1,
                valid=(value >> STIMULUS_VALID) & 1,
                cfg=(value >> STIMULUS_CONFIG) & 1,
                sof=(value >> STIMULUS_START) & 1,
                eof=(value >> STIMULUS_END_SECTOR) & 1,
                data=value & DATA_MASK,
            ))
    raise ValueError("%s has no end marker" % path)


def write_stimulus(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write("%09x\n" % encode_stimulus(word))
        handle.write("%09x\n" % (1 << STIMULUS_END))


# ---------------------------------------------------------------------------
# Expected outputs, one line per cycle
# ---------------------------------------------------------------------------

class CycleOutput:

    def __init__(self, dont_care=0):
        self.dont_care = dont_care
        self.error = 0
        self.busy = 0
        self.valid = 0
        self.main = 0
        self.adjacent = 0
        self.sector_start = 0
        self.sector_end = 0
        self.source = 0

    def encode(self):
        source = self.source if self.valid else 0
        return ((source << 16)
                | (self.dont_care << 9)
                | (self.error << 8)
                | (self.busy << 7)
                | (self.valid << 6)
                | (self.main << 4)
                | (self.adjacent << 2)
                | (self.sector_start << 1)
                | self.sector_end)


def write_expected(path, outputs):
    with open(path, "w") as handle:
        for output in outputs:
            handle.write("%08x\n" % output.encode())
