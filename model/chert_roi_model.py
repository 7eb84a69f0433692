#!/usr/bin/env python3
# ==========================================================================
# chert_roi_model.py : bit-exact reference model of Chert-ROI
# ==========================================================================

import argparse
import collections
import pathlib
import sys

# --------------------------------------------------------------------------
# Sizes and formats
# --------------------------------------------------------------------------

FRAME_BEATS     = 16
FRAME_ROWS      = 64
PIXELS_PER_BEAT = 4
TABLES          = 4
TABLE_WORDS     = 1024
BANKS           = 4
GROUPS          = 64
SLOTS           = 4

PIXEL_MASK      = 0xFFFF
SUM_MASK        = 0xFFFF_FFFF
WORD_MASK       = 0xFFFF_FFFF_FFFF_FFFF
CORR_MIN        = -32768
CORR_MAX        = 32767

OFFSET_LOW      = 0
GAIN_LOW        = 12
WEIGHT_LOW      = 24
WEIGHT_BITS     = 10

SOF_ERR         = 0x1
EOL_ERR         = 0x2

Beat   = collections.namedtuple("Beat", "data sof eol")
Window = collections.namedtuple("Window", "x0 width y0 height")
Arm    = collections.namedtuple("Arm", "slot drain window")
Result = collections.namedtuple("Result", "group slot sums last")
Fields = collections.namedtuple("Fields", "offset gain weights")

# --------------------------------------------------------------------------
# Field and word helpers
# --------------------------------------------------------------------------

def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def unpack_word(word):
    offset = (word >> OFFSET_LOW) & 0xFFF
    gain = (word >> GAIN_LOW) & 0xFFF
    weights = tuple(to_signed(word >> (WEIGHT_LOW + WEIGHT_BITS * bank), WEIGHT_BITS)
                    for bank in range(BANKS))
    return Fields(offset, gain, weights)


def pack_word(offset, gain, weights):
    word = (offset & 0xFFF) << OFFSET_LOW
    word |= (gain & 0xFFF) << GAIN_LOW
    for bank, weight in enumerate(weights):
        word |= (weight & 0x3FF) << (WEIGHT_LOW + WEIGHT_BITS * bank)
    return word


def beat_pixels(data):
    return [(data >> (16 * pixel)) & PIXEL_MASK for pixel in range(PIXELS_PER_BEAT)]


def pack_sums(sums):
    value = 0
    for bank, total in enumerate(sums):
        value |= (total & SUM_MASK) << (32 * bank)
    return value


def check_window(window):
    if not 0 <= window.x0 < FRAME_BEATS or not 0 <= window.y0 < FRAME_ROWS:
        raise ValueError(f"window origin out of range: {window}")
    if window.width < 1 or window.x0 + window.width > FRAME_BEATS:
        raise ValueError(f"window width refused: {window}")
    if window.height < 1 or window.y0 + window.height > FRAME_ROWS:
        raise ValueError(f"window height refused: {window}")

# --------------------------------------------------------------------------
# Correction
# --------------------------------------------------------------------------

def scale(raw, offset, gain):
    return ((raw - offset) * gain + 512) >> 10


def saturate16(value):
    return max(CORR_MIN, min(CORR_MAX, value))


def correct(raw, offset, gain):
    return saturate16(scale(raw, offset, gain))

# --------------------------------------------------------------------------
# Sites, banks and scatter
# --------------------------------------------------------------------------

def site_bank(i, j):
    return 2 * (j % 2) + (i % 2)


def site_group(i, j):
    return (j // 2) * 8 + (i // 2)


def covering_sites(bx, r):
    cx = bx
    cy = r // 4
    sites = []
    for j in (cy - 1, cy):
        for i in (cx - 1, cx):
            if i >= 0 and j >= 0:
                sites.append((site_bank(i, j), site_group(i, j)))
    return sites


def bank_sum(corrections, weights):
    return sum(corr * weight for corr, weight in zip(corrections, weights))

# --------------------------------------------------------------------------
# Engine state
# --------------------------------------------------------------------------

class ChertRoi:

    def __init__(self):
        self.tables = [[None] * TABLE_WORDS for _ in range(TABLES)]
        self.accum = [[0] * (SLOTS * GROUPS) for _ in range(BANKS)]
        self.errors = 0
        self.armed = None
        self.queued = None
        self.running = False
        self.beat = 0
        self.line = 0

    # table and accumulator access
    def load_table(self, table, words):
        if len(words) != TABLE_WORDS:
            raise ValueError(f"table {table} needs {TABLE_WORDS} words, got {len(words)}")
        self.tables[table] = [word & WORD_MASK for word in words]

    def table_word(self, table, word):
        value = self.tables[table][word]
        if value is None:
            raise ValueError(f"table {table} word {word} read before it was loaded")
        return value

    def read_accum(self, bank, word):
        return self.accum[bank][word]

    def write_accum(self, bank, word, value):
        self.accum[bank][word] = value & SUM_MASK

    def clear_errors(self, mask):
        self.errors &= ~mask

    # arm, abort and drain
    def arm(self, slot, drain, window):
        check_window(window)
        request = Arm(slot, bool(drain), window)
        if self.armed is None:
            self.armed = request
            return True
        if self.queued is None:
            self.queued = request
            return True
        return False

    def abort(self):
        if self.running:
            return self.end_image(drain=True)

        # A cancelled arm releases the queue as an ended image would.
        if self.armed is not None:
            self.armed = self.queued
            self.queued = None
        return []

    def drain(self, slot):
        results = []
        for group in range(GROUPS):
            word = slot * GROUPS + group
            sums = tuple(self.accum[bank][word] for bank in range(BANKS))
            for bank in range(BANKS):
                self.accum[bank][word] = 0
            results.append(Result(group, slot, sums, group == GROUPS - 1))
        return results

    def end_image(self, drain):
        slot = self.armed.slot
        self.running = False
        self.armed = self.queued
        self.queued = None
        if drain:
            return self.drain(slot)
        return []

    # pixel beats
    def accumulate(self, bx, r, data):
        slot = self.armed.slot
        word = r * FRAME_BEATS + bx
        corrections = []
        weights = []
        for pixel, raw in enumerate(beat_pixels(data)):
            fields = unpack_word(self.table_word(pixel, word))
            corrections.append(correct(raw, fields.offset, fields.gain))
            weights.append(fields.weights)

        for bank, group in covering_sites(bx, r):
            address = slot * GROUPS + group
            lane_weights = [weights[pixel][bank] for pixel in range(PIXELS_PER_BEAT)]
            total = self.accum[bank][address] + bank_sum(corrections, lane_weights)
            self.accum[bank][address] = total & SUM_MASK

    def push_beat(self, data, sof, eol):
        if not self.running:
            if self.armed is None or not sof:
                return []
            self.running = True
            self.beat = 0
            self.line = 0
        elif sof:
            self.errors |= SOF_ERR
            self.beat = 0
            self.line = 0

        window = self.armed.window
        self.accumulate(window.x0 + self.beat, window.y0 + self.line, data)

        last_beat = self.beat == window.width - 1
        if bool(eol) != last_beat:
            self.errors |= EOL_ERR
        if not (eol or last_beat):
            self.beat += 1
            return []

        self.beat = 0
        self.line += 1
        if self.line < window.height:
            return []
        return self.end_image(drain=self.armed.drain)


def run_image(engine, window, slot, drain, beats):
    if not engine.arm(slot, drain, window):
        raise ValueError("arm refused, one arm already queued")
    results = []
    for beat in beats:
        results.extend(engine.push_beat(beat.data, beat.sof, beat.eol))
    return results

# --------------------------------------------------------------------------
# Case files
# --------------------------------------------------------------------------

def read_hex(path):
    values = []
    for line in path.read_text().splitlines():
        text = line.split("//", 1)[0].strip()
        if text:
            values.append(int(text, 16))
    return values


def read_case(folder):
    folder = pathlib.Path(folder)
    config = read_hex(folder / "config.hex")
    x0, width, y0, height, slot, drain, count = config[:7]
    tables = read_hex(folder / "tables.hex")
    beats = [Beat(value & WORD_MASK, (value >> 64) & 1, (value >> 65) & 1)
             for value in read_hex(folder / "beats.hex")]
    if len(tables) != TABLES * TABLE_WORDS or len(beats) != count:
        raise ValueError(f"{folder}: {len(tables)} table words, {len(beats)} of {count} beats")
    return Window(x0, width, y0, height), slot, drain, tables, beats


def run_case(folder):
    window, slot, drain, tables, beats = read_case(folder)
    engine = ChertRoi()
    for table in range(TABLES):
        engine.load_table(table, tables[table * TABLE_WORDS:(table + 1) * TABLE_WORDS])
    results = run_image(engine, window, slot, drain, beats)
    return results, engine.errors

# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Run one case folder through the model.")
    parser.add_argument("case", help="case folder holding config, tables and beats")
    arguments = parser.parse_args()

    results, errors = run_case(arguments.case)
    for result in results:
        print(f"{pack_sums(result.sums):032x}")
    print(f"results {len(results)} SOF_ERR {errors & SOF_ERR} EOL_ERR {(errors & EOL_ERR) >> 1}",
          file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
