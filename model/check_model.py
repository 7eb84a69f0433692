#!/usr/bin/env python3
# ==========================================================================
# check_model.py : reference model against a direct site formula
# ==========================================================================

import argparse
import fractions
import math
import pathlib
import random
import sys

import chert_roi_model as model

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent

# --------------------------------------------------------------------------
# Direct formula
# --------------------------------------------------------------------------

def direct_correct(raw, offset, gain):
    exact = fractions.Fraction((raw - offset) * gain, 1024) + fractions.Fraction(1, 2)
    return min(32767, max(-32768, math.floor(exact)))


def direct_fields(word, bank):
    offset = word % 4096
    gain = (word // 4096) % 4096
    weight = (word // 2 ** (24 + 10 * bank)) % 1024
    if weight >= 512:
        weight -= 1024
    return offset, gain, weight


def direct_sums(tables, pixels, preload=None):
    # pixels holds (column, row, raw), a pixel can appear more than once
    by_position = {}
    for column, row, raw in pixels:
        by_position.setdefault((column, row), []).append(raw)

    sums = [[0] * 4 for _ in range(64)]
    for j in range(16):
        for i in range(16):
            bank = 2 * (j % 2) + i % 2
            group = (j // 2) * 8 + i // 2
            total = preload[group][bank] if preload else 0
            for row in range(4 * j, 4 * j + 8):
                for column in range(4 * i, 4 * i + 8):
                    for raw in by_position.get((column, row), ()):
                        word = tables[column % 4][row * 16 + column // 4]
                        offset, gain, weight = direct_fields(word, bank)
                        total += direct_correct(raw, offset, gain) * weight
            sums[group][bank] = total % 2 ** 32
    return [tuple(entry) for entry in sums]

# --------------------------------------------------------------------------
# Stream construction
# --------------------------------------------------------------------------

def random_tables(generator):
    return [[generator.getrandbits(64) for _ in range(1024)] for _ in range(4)]


def random_window(generator):
    x0 = generator.randrange(16)
    y0 = generator.randrange(64)
    width = generator.randint(1, 16 - x0)
    height = generator.randint(1, 64 - y0)
    return model.Window(x0, width, y0, height)


def random_raw(generator):
    style = generator.randrange(3)
    if style == 0:
        return generator.getrandbits(16)
    if style == 1:
        return generator.getrandbits(12)
    return generator.choice((0, 65535))


def random_quad(generator):
    return [random_raw(generator) for _ in range(4)]


def quad_data(quad):
    return sum(raw << (16 * pixel) for pixel, raw in enumerate(quad))


def clean_lines(generator, window):
    return [[random_quad(generator) for _ in range(window.width)] for _ in range(window.height)]


def line_beats(lines, flag_eol=True):
    beats = []
    for line in lines:
        for index, quad in enumerate(line):
            last = index == len(line) - 1
            beats.append(model.Beat(quad_data(quad), 0, int(flag_eol and last)))
    beats[0] = beats[0]._replace(sof=1)
    return beats


def line_pixels(window, lines):
    pixels = []
    for line, quads in enumerate(lines):
        for index, quad in enumerate(quads):
            for pixel, raw in enumerate(quad):
                pixels.append((4 * (window.x0 + index) + pixel, window.y0 + line, raw))
    return pixels


def junk_beats(generator, count):
    return [model.Beat(quad_data(random_quad(generator)), 0, generator.getrandbits(1))
            for _ in range(count)]


def framed_image(generator, window):
    # scenario, beats, pixels to sum, expected flags
    lines = clean_lines(generator, window)
    scenario = generator.choice(("clean", "junk_before", "junk_after", "early_eol",
                                 "missing_eol", "sof_restart"))

    if scenario == "junk_before":
        beats = junk_beats(generator, generator.randint(1, 5)) + line_beats(lines)
        return scenario, beats, line_pixels(window, lines), 0

    if scenario == "junk_after":
        tail = junk_beats(generator, generator.randint(1, 5))
        tail[0] = tail[0]._replace(sof=1)
        return scenario, line_beats(lines) + tail, line_pixels(window, lines), 0

    if scenario == "early_eol" and window.width > 1:
        cut = generator.randrange(window.height)
        lines[cut] = lines[cut][:generator.randint(1, window.width - 1)]
        return scenario, line_beats(lines), line_pixels(window, lines), model.EOL_ERR

    if scenario == "missing_eol":
        beats = line_beats(lines)
        ends = [index for index, beat in enumerate(beats) if beat.eol]
        index = generator.choice(ends)
        beats[index] = beats[index]._replace(eol=0)
        return scenario, beats, line_pixels(window, lines), model.EOL_ERR

    total = window.width * window.height
    if scenario == "sof_restart" and total > 1:
        first = clean_lines(generator, window)
        kept = generator.randint(1, total - 1)
        prefix_lines = [line[:] for line in first[:(kept + window.width - 1) // window.width]]
        if kept % window.width:
            prefix_lines[-1] = prefix_lines[-1][:kept % window.width]
        prefix = line_beats(first)[:kept]
        pixels = line_pixels(window, prefix_lines) + line_pixels(window, lines)
        return scenario, prefix + line_beats(lines), pixels, model.SOF_ERR

    return "clean", line_beats(lines), line_pixels(window, lines), 0

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

class Tally:

    def __init__(self):
        self.rows = []
        self.first_miss = None

    def record(self, name, runs, misses, detail=None):
        self.rows.append((name, runs, misses))
        if misses and self.first_miss is None:
            self.first_miss = f"{name}: {detail}"

    def failed(self):
        return any(misses for _, _, misses in self.rows)


def compare(results, expected, slot):
    if len(results) != 64:
        return f"{len(results)} results instead of 64"
    for group, result in enumerate(results):
        if result.group != group or result.slot != slot or result.last != (group == 63):
            return f"result {group} carries group {result.group} slot {result.slot} last {result.last}"
        if tuple(result.sums) != expected[group]:
            bank = next(b for b in range(4) if result.sums[b] != expected[group][b])
            return (f"group {group} bank {bank}: model {result.sums[bank]:08x}, "
                    f"direct {expected[group][bank]:08x}")
    return None


def loaded_engine(tables):
    engine = model.ChertRoi()
    for table in range(4):
        engine.load_table(table, tables[table])
    return engine


def slot_words(engine, slot):
    return [tuple(engine.read_accum(bank, slot * 64 + group) for bank in range(4))
            for group in range(64)]


def check_corrections(tally):
    # raw, offset, gain, corrected value worked by hand
    known = [
        (1000,  0,    0x400, 1000),
        (0,     1,    0x200, 0),
        (0,     3,    0x200, -1),
        (1,     0,    0x200, 1),
        (65535, 0,    0x001, 64),
        (32767, 0,    0x400, 32767),
        (32768, 0,    0x400, 32767),
        (65535, 0,    0x800, 32767),
        (0,     4095, 0xFFF, -16376),
        (0,     4095, 0x400, -4095),
        (2048,  2047, 0xFFF, 4),
        (100,   4000, 0x000, 0),
    ]
    misses = 0
    detail = None
    for raw, offset, gain, value in known:
        got = (model.correct(raw, offset, gain), direct_correct(raw, offset, gain))
        if got != (value, value):
            misses += 1
            detail = detail or (f"raw {raw} offset {offset} gain {gain:#x}: "
                                f"model, direct {got}, expected {value}")
    tally.record("correction values", len(known), misses, detail)


def check_random_images(tally, generator, trials):
    misses = 0
    detail = None
    seen = {}
    for trial in range(trials):
        tables = random_tables(generator)
        engine = loaded_engine(tables)
        slot = generator.randrange(4)

        # other slots and the drained slot start with random sums
        for bank in range(4):
            for word in range(256):
                engine.write_accum(bank, word, generator.getrandbits(32))
        preload = slot_words(engine, slot)
        others = [slot_words(engine, other) for other in range(4) if other != slot]

        # exposures without drain, then one with drain
        pixels = []
        errors = 0
        results = []
        for exposure in range(generator.randint(1, 3)):
            window = random_window(generator)
            scenario, beats, image_pixels, flags = framed_image(generator, window)
            seen[scenario] = seen.get(scenario, 0) + 1
            results += model.run_image(engine, window, slot, False, beats)
            pixels += image_pixels
            errors |= flags
        window = random_window(generator)
        scenario, beats, image_pixels, flags = framed_image(generator, window)
        seen[scenario] = seen.get(scenario, 0) + 1
        results += model.run_image(engine, window, slot, True, beats)
        pixels += image_pixels
        errors |= flags

        expected = direct_sums(tables, pixels, preload)
        problem = compare(results, expected, slot)
        if problem is None and engine.errors != errors:
            problem = f"error flags {engine.errors:#x}, expected {errors:#x}"
        if problem is None and slot_words(engine, slot) != [(0, 0, 0, 0)] * 64:
            problem = "drained slot not cleared"
        after = [slot_words(engine, other) for other in range(4) if other != slot]
        if problem is None and others != after:
            problem = "another slot changed"
        if problem:
            misses += 1
            detail = detail or f"trial {trial} ({scenario}): {problem}"
    tally.record("random windows", trials, misses, detail)
    return seen


def check_arm_and_abort(tally, generator):
    tables = random_tables(generator)
    misses = []

    # queue depth
    engine = loaded_engine(tables)
    window = model.Window(0, 16, 0, 64)
    accepted = [engine.arm(slot, True, window) for slot in range(3)]
    if accepted != [True, True, False]:
        misses.append(f"arm, queue, third arm accepted {accepted}")

    # beats with no arm are discarded
    engine = loaded_engine(tables)
    for beat in junk_beats(generator, 8):
        engine.push_beat(beat.data, 1, beat.eol)
    if any(any(words) for words in engine.accum):
        misses.append("beats without an arm changed a sum")

    # abort while running drains whatever the drain flag
    engine = loaded_engine(tables)
    window = model.Window(3, 5, 10, 9)
    lines = clean_lines(generator, window)
    beats = line_beats(lines)[:17]
    engine.arm(2, False, window)
    for beat in beats:
        engine.push_beat(beat.data, beat.sof, beat.eol)
    results = engine.abort()
    prefix = [lines[0], lines[1], lines[2], lines[3][:2]]
    problem = compare(results, direct_sums(tables, line_pixels(window, prefix)), 2)
    if problem:
        misses.append(f"abort while running: {problem}")

    # abort while armed cancels, the queued arm takes over
    engine = loaded_engine(tables)
    first = model.Window(0, 4, 0, 4)
    second = model.Window(8, 3, 30, 6)
    engine.arm(0, True, first)
    engine.arm(1, True, second)
    engine.abort()
    lines = clean_lines(generator, second)
    expected = direct_sums(tables, line_pixels(second, lines))
    results = model.run_image(engine, second, 3, True, line_beats(lines) + line_beats(lines))
    problem = compare(results[:64], expected, 1) or compare(results[64:], expected, 3)
    if problem:
        misses.append(f"abort while armed: {problem}")

    # undefined table word
    engine = model.ChertRoi()
    engine.arm(0, True, model.Window(0, 1, 0, 1))
    try:
        engine.push_beat(0, 1, 1)
        misses.append("read of an unloaded table word passed")
    except ValueError:
        pass

    tally.record("arm, queue and abort", 5, len(misses), misses[0] if misses else None)


def read_values(path):
    values = []
    for line in path.read_text().splitlines():
        if line.strip() and not line.startswith("//"):
            values.append(int(line, 16))
    return values


def check_case_folder(tally, folder):
    try:
        config = read_values(folder / "config.hex")
        words = read_values(folder / "tables.hex")
        stream = read_values(folder / "beats.hex")
        stored = read_values(folder / "results.hex")
    except (OSError, ValueError) as error:
        tally.record(f"case {folder.name}", 1, 1, str(error))
        return

    x0, width, y0, height, slot, drain, count, reserved = config
    tables = [words[table * 1024:(table + 1) * 1024] for table in range(4)]
    problem = None
    if drain != 1 or reserved != 0 or count != len(stream) or count != width * height:
        problem = f"config {config} against {len(stream)} beats"
    if len(words) != 4096 or len(stored) != 64:
        problem = f"{len(words)} table words, {len(stored)} results"

    pixels = []
    for index, value in enumerate(stream):
        line, beat = divmod(index, width)
        sof = (value >> 64) & 1
        eol = (value >> 65) & 1
        if value >> 66 or sof != (index == 0) or eol != (beat == width - 1):
            problem = problem or f"beat {index} flags sof {sof} eol {eol}"
        for pixel in range(4):
            pixels.append((4 * (x0 + beat) + pixel, y0 + line, (value >> (16 * pixel)) & 0xFFFF))

    if problem is None:
        expected = direct_sums(tables, pixels)
        for group, (value, sums) in enumerate(zip(stored, expected)):
            packed = sum(total << (32 * bank) for bank, total in enumerate(sums))
            if value != packed:
                problem = f"results line {group}: file {value:032x}, direct {packed:032x}"
                break
    tally.record(f"case {folder.name}", 1, int(problem is not None), problem)

# --------------------------------------------------------------------------
# Error injection
# --------------------------------------------------------------------------

def inject_error(call_number):
    # Add one to a single bank sum of the model, as if one of its products were one too high.
    original = model.bank_sum
    calls = [0]

    def perturbed(corrections, weights):
        calls[0] += 1
        total = original(corrections, weights)
        if calls[0] == call_number:
            return total + 1
        return total

    model.bank_sum = perturbed

# --------------------------------------------------------------------------
# Command line
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the model against the direct formula.")
    parser.add_argument("--trials", type=int, default=200, help="random multi-exposure trials")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=pathlib.Path, default=REPOSITORY / "tests" / "cases",
                        help="case folders to check against the direct formula")
    parser.add_argument("--inject-error", action="store_true",
                        help="add one to a single product inside the model")
    arguments = parser.parse_args()

    if arguments.inject_error:
        inject_error(call_number=1000)

    generator = random.Random(arguments.seed)
    tally = Tally()
    check_corrections(tally)
    seen = check_random_images(tally, generator, arguments.trials)
    check_arm_and_abort(tally, generator)

    folders = sorted(path for path in arguments.cases.glob("*") if path.is_dir())
    if not folders:
        tally.record("case folders", 1, 1, f"no case folder under {arguments.cases}")
    for folder in folders:
        check_case_folder(tally, folder)

    print(f"{'check':<24} {'runs':>5} {'misses':>6}")
    for name, runs, misses in tally.rows:
        print(f"{name:<24} {runs:>5} {misses:>6}")
    print("scenarios " + ", ".join(f"{name} {count}" for name, count in sorted(seen.items())))

    if tally.failed():
        print(f"first miss {tally.first_miss}")
        print("FAIL")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
