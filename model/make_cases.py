import os
import sys

import numpy

import bm3d_ht

COMMAND = "python3 model/make_cases.py"
ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
IMAGE_COUNT = 8

# EVENT CODES (group header bits 23 to 16)
EVENT_WRITE = 1           # APB writes of the register set of frame (argument)
EVENT_LONG_STALL = 2      # pixel bus held off for a long time
EVENT_CORE_RESET = 3      # rst_n alone, then the rest of the frame is offered
EVENT_CORE_RESET_JUMP = 4 # rst_n alone, then the next frame is offered at once
EVENT_APB_RESET = 5       # presetn alone
EVENT_BOTH_RESETS = 6     # rst_n and presetn together, then the next frame


# IMAGES

def make_images():
    generator = numpy.random.default_rng(2024)
    rows, columns = bm3d_ht.IMAGE_ROWS, bm3d_ht.IMAGE_COLUMNS
    y, x = numpy.mgrid[0:rows, 0:columns].astype(float)
    images = []

    def finish(values):
        return numpy.clip(numpy.rint(values), 0, 1023).astype(numpy.int64)

    base = 260 + 1.3 * x + 5 * y + 35 * numpy.sin(x / 9.0) * numpy.cos(y / 7.0)
    first = base + generator.normal(0, 5, base.shape)
    images.append(finish(first))
    images.append(finish(first + generator.normal(0, 6, base.shape)))

    base = 820 - 1.7 * x + 7 * y + 60 * numpy.sin(x / 5.0 + y / 4.0)
    second = base + generator.normal(0, 22, base.shape)
    images.append(finish(second))
    images.append(finish(second + generator.normal(0, 12, base.shape)))

    base = 512 + 220 * numpy.sin(x / 2.3) * numpy.cos(y / 1.9) + 80 * numpy.sin(x / 17.0)
    third = base + generator.normal(0, 12, base.shape)
    images.append(finish(third))
    images.append(finish(third + generator.normal(0, 30, base.shape)))

    special = numpy.zeros((rows, columns))
    offsets = [0, -1, 1, -2, 0, 2, -1, 1, 3, -3, 0, 1, -1, 2, -2, 0,
               1, -1, 0, 2, -2, 1, -1, 0, 3, -3, 1, 0]
    for block in range(32):
        if block < len(offsets):
            value = 500 + offsets[block]
        else:
            value = [0, 1023, 0, 1023][block - len(offsets)]
        special[0:8, 8 * block:8 * block + 8] = value
    special[8:16, :] = 960 + generator.normal(0, 20, (8, columns))
    special[16:32, :] = 40 + generator.normal(0, 30, (16, columns))
    images.append(finish(special))

    images.append(generator.integers(0, 1024, size=(rows, columns)).astype(numpy.int64))
    return numpy.array(images)


# GRID AND CANDIDATES

def reference_rows(height):
    rows = list(range(0, height - 7, 3))
    if (height - 8) % 3:
        rows.append(height - 8)
    return rows


def grid(height):
    return [(8 + 3 * i, row) for row in reference_rows(height) for i in range(80)]


def patch(x, y, current, image, source_x=None, source_y=None):
    return (x, y, current, image,
            x if source_x is None else source_x,
            y if source_y is None else source_y)


def window(reference_y, height):
    return max(0, reference_y - 6), min(height - 8, reference_y + 6)


def normal_group(generator, reference_x, reference_y, height, current_image, adjacent_image, column_index):
    low, high = window(reference_y, height)
    patches = [patch(reference_x, reference_y, 1, current_image)]
    if column_index < 2:
        # band edges: top rows at ref_y - 6 and ref_y + 6 chosen first
        for target in (reference_y - 6, reference_y + 6):
            if low <= target <= high:
                shift = int(generator.integers(-2, 3))
                x = min(248, max(0, reference_x + shift))
                patches.append(patch(x, target, 1, adjacent_image, reference_x + shift, reference_y))
    current_count = int(generator.integers(6, 12))
    while len(patches) < 16:
        if len(patches) <= current_count:
            x = min(248, max(0, reference_x + int(generator.integers(-9, 10))))
            y = int(generator.integers(low, high + 1))
            patches.append(patch(x, y, 1, current_image))
        elif generator.random() < 0.6:
            x = min(248, max(0, reference_x + int(generator.integers(-6, 7))))
            y = min(height - 8, max(0, reference_y + int(generator.integers(-4, 5))))
            patches.append(patch(x, y, 0, adjacent_image))
        else:
            x = int(generator.integers(0, 249))
            y = int(generator.integers(0, height - 7))
            patches.append(patch(x, y, 0, adjacent_image))
    if generator.random() < 0.1:
        a, b = generator.choice(numpy.arange(1, 16), 2, replace=False)
        patches[b] = patches[a]
    order = [0] + list(1 + generator.permutation(15))
    return [patches[p] for p in order]


def edge_group(generator, reference_x, reference_y, height, current_image, adjacent_image, index):
    """Stripe edges and malformed current-frame candidates, pixels copied from near the reference."""
    low, high = window(reference_y, height)
    patches = [patch(reference_x, reference_y, 1, current_image)]

    def near():
        return (reference_x + int(generator.integers(-1, 2)), reference_y)

    kind = index % 6
    if kind == 0:
        candidates = [(0, low), (248, high), (248, low), (0, high)]
    elif kind == 1:
        candidates = [(reference_x, (reference_y - 7) & 0xFFF), (reference_x, reference_y + 7),
                      (reference_x, high + 1), (reference_x, (low - 1) & 0xFFF)]
    elif kind == 2:
        candidates = [(249, reference_y), (255, low), (252, high), (250 + index % 6, reference_y)]
    elif kind == 3:
        candidates = [(reference_x, 4095), (reference_x, 2048), (255, 4095), (reference_x, high)]
    elif kind == 4:
        candidates = [(reference_x, low), (reference_x, high), (0, reference_y), (248, reference_y)]
    else:
        candidates = [(reference_x, height - 8), (reference_x, height - 7), (248, high), (249, low)]
    for x, y in candidates:
        source_x, source_y = near()
        patches.append(patch(x, y, 1, current_image, source_x, source_y))
    while len(patches) < 16:
        x = int(generator.integers(0, 249))
        y = int(generator.integers(0, height - 7))
        patches.append(patch(x, y, 0, adjacent_image))
    order = [0] + list(1 + generator.permutation(15))
    return [patches[p] for p in order]


def tie_group(reference_x, reference_y, index):
    """Flat patches with equal distances, so that ties decide the slot order."""
    special = 6
    blocks = [[1, 2, 6, 7, 3, 5, 9, 8, 11, 12, 13, 16, 17, 20, 21],
              [29, 3, 5, 14, 13, 19, 20, 8, 9, 24, 25, 1, 2, 6, 7],
              [7, 6, 2, 1, 12, 11, 16, 17, 21, 22, 26, 5, 3, 10, 15]][index % 3]
    reference_block = {0: 4, 1: 28, 2: 10}[index % 3]
    patches = [patch(reference_x, reference_y, 1, special, 8 * reference_block, 0)]
    for k, block in enumerate(blocks):
        x = min(248, max(0, reference_x + (k % 5) - 2))
        patches.append(patch(x, reference_y, 1 if k % 3 else 0, special, 8 * block, 0))
    return patches


def bank_group(generator, reference_x, reference_y, height, image):
    """Every slot on rows of one bank pair, three words a row: the most updates on two banks."""
    low, high = window(reference_y, height)
    rows = [y for y in (reference_y - 6, reference_y, reference_y + 6) if low <= y <= high]
    patches = [patch(reference_x, reference_y, 1, image)]
    while len(patches) < 16:
        x = min(247, max(1, reference_x + int(generator.integers(-8, 9))))
        if x % 4 == 0:
            x += 1
        y = rows[int(generator.integers(len(rows)))]
        patches.append(patch(x, y, 1, image))
    return patches


def window_group(generator, reference_x, reference_y, image, rows):
    """Every candidate from the current frame, with its top row in rows, so that every slot is aggregated."""
    patches = [patch(reference_x, reference_y, 1, image)]
    while len(patches) < 16:
        x = min(248, max(0, reference_x + int(generator.integers(-9, 10))))
        y = int(generator.integers(rows[0], rows[1] + 1))
        patches.append(patch(x, y, 1, image))
    return patches


def slot_top_row(images, group, slot):
    pixels = [bm3d_ht.patch_pixels(images, p[3], p[4], p[5]) for p in group]
    slots, _ = bm3d_ht.select_slots(pixels)
    return group[slots[slot]][1]


def repeated_group(reference_x, reference_y, current_image, position):
    patches = [patch(reference_x, reference_y, 1, current_image)]
    for _ in range(15):
        patches.append(patch(position[0], position[1], 1, current_image))
    return patches


# CASE DESCRIPTION

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.generator = numpy.random.default_rng(seed)
        self.frames = []

    def frame(self, feed, settings, groups, program=None, no_eof=False, variants=None, events=None):
        """settings: bm3d_ht.Settings; program: six register values written before the frame."""
        self.frames.append({
            "feed": feed,
            "settings": [settings] + (variants or []),
            "groups": groups,
            "program": program,
            "no_eof": no_eof,
            "events": events or {},
        })


def registers(noise0, factor0, height0, noise1, factor1, height1):
    return [noise0, factor0, height0, noise1, factor1, height1]


def grid_frame(case, height, current_image, adjacent_image, style="normal", limit=None):
    groups = []
    for index, (x, y) in enumerate(grid(height)):
        column = (x - 8) // 3
        if style == "normal":
            groups.append(normal_group(case.generator, x, y, height, current_image, adjacent_image, column))
        elif style == "edges":
            if index % 17 == 5:
                groups.append(tie_group(x, y, index // 17))
            else:
                groups.append(edge_group(case.generator, x, y, height, current_image, adjacent_image, index))
        if limit is not None and len(groups) == limit:
            break
    return groups


# CASES

def case_workload():
    case = Case("workload", 1)
    # a 40-row frame wraps the 24-slot band and reaches row blocks 3 and 4
    program = registers(24, 40, 40, 12, 72, 24)
    case.frame(0, bm3d_ht.Settings(24, 40, 40), grid_frame(case, 40, 0, 1), program=program)
    case.frame(1, bm3d_ht.Settings(12, 72, 24), grid_frame(case, 24, 2, 3))
    return case


def case_stalls():
    case = Case("stalls", 2)
    program = registers(30, 50, 11, 20, 35, 12)
    groups = grid_frame(case, 12, 4, 5)
    case.frame(1, bm3d_ht.Settings(20, 35, 12), groups, program=program, events={200: (EVENT_LONG_STALL, 17, 0)})
    # bank stalls: worst-case groups that enter the inverse stage back to back after the frame change
    groups = grid_frame(case, 11, 0, 1)
    for index in range(12):
        x, y = grid(11)[index]
        groups[index] = bank_group(case.generator, x, y, 11, 7)
    case.frame(0, bm3d_ht.Settings(30, 50, 11), groups)
    return case


def case_core_reset():
    case = Case("core_reset", 3)
    program = registers(18, 48, 8, 26, 30, 8)
    first = bm3d_ht.Settings(18, 48, 8)
    second = bm3d_ht.Settings(26, 30, 8)
    case.frame(0, first, grid_frame(case, 8, 0, 1), program=program)
    case.frame(1, second, grid_frame(case, 8, 2, 3), events={12: (EVENT_CORE_RESET_JUMP, 9, 2)})
    case.frame(0, first, grid_frame(case, 8, 4, 5), events={50: (EVENT_CORE_RESET, 33, 0)})
    case.frame(1, second, grid_frame(case, 8, 0, 1))
    return case


def case_apb_reset():
    case = Case("apb_reset", 4)
    program = registers(22, 56, 8, 14, 90, 8)
    first = bm3d_ht.Settings(22, 56, 8)
    second = bm3d_ht.Settings(14, 90, 8)
    case.frame(0, first, grid_frame(case, 8, 0, 1), program=program, events={30: (EVENT_APB_RESET, 40, 0)})
    case.frame(1, second, grid_frame(case, 8, 2, 3, limit=6))
    case.frame(0, first, grid_frame(case, 8, 4, 5), events={40: (EVENT_BOTH_RESETS, 7, 0)})
    program = registers(40, 20, 8, 9, 120, 9)
    case.frame(0, bm3d_ht.Settings(40, 20, 8), grid_frame(case, 8, 0, 1, limit=5), program=program)
    case.frame(1, bm3d_ht.Settings(9, 120, 9), grid_frame(case, 9, 2, 3, limit=5))
    return case


SWEEP_FACTORS = [24, 96]
SWEEP_STEPS = 18


def sweep_group(case, image):
    return grid_frame(case, 8, image, image + 1, limit=2)


def case_sweep_core():
    case = Case("sweep_core", 5)
    program = registers(20, SWEEP_FACTORS[0], 8, 25, 60, 8)
    case.frame(1, bm3d_ht.Settings(25, 60, 8), sweep_group(case, 2), program=program)
    for step in range(SWEEP_STEPS):
        factor = SWEEP_FACTORS[(step + 1) % 2]
        case.frame(0, bm3d_ht.Settings(20, factor, 8), sweep_group(case, 4))
        case.frames[-1]["registers"] = registers(20, factor, 8, 25, 60, 8)
    case.frame(1, bm3d_ht.Settings(25, 60, 8), sweep_group(case, 2))
    return case


def case_sweep_apb():
    case = Case("sweep_apb", 6)
    program = registers(20, SWEEP_FACTORS[0], 8, 25, 60, 8)
    case.frame(1, bm3d_ht.Settings(25, 60, 8), sweep_group(case, 2), program=program)
    for step in range(SWEEP_STEPS):
        old = SWEEP_FACTORS[step % 2]
        new = SWEEP_FACTORS[(step + 1) % 2]
        case.frame(0, bm3d_ht.Settings(20, old, 8), sweep_group(case, 4), variants=[bm3d_ht.Settings(20, new, 8)])
        case.frames[-1]["registers"] = registers(20, new, 8, 25, 60, 8)
    case.frame(1, bm3d_ht.Settings(25, 60, 8), sweep_group(case, 2))
    return case


def case_feeds():
    case = Case("feeds", 7)
    program = registers(20, 30, 8, 30, 70, 8)
    case.frame(0, bm3d_ht.Settings(20, 30, 8), grid_frame(case, 8, 0, 1), program=program,
               events={40: (EVENT_WRITE, 21, 2)})
    # frame 2 carries the registers written in frame 0
    case.frame(1, bm3d_ht.Settings(30, 70, 8), grid_frame(case, 8, 2, 3), events={10: (EVENT_WRITE, 50, 3)})
    case.frame(0, bm3d_ht.Settings(45, 90, 8), grid_frame(case, 8, 4, 5), no_eof=True)
    case.frame(1, bm3d_ht.Settings(30, 20, 8), grid_frame(case, 8, 0, 1, limit=4))
    case.frame(0, bm3d_ht.Settings(45, 90, 8), grid_frame(case, 8, 2, 3, limit=4))
    case.frames[2]["registers"] = registers(45, 90, 8, 30, 70, 8)
    case.frames[3]["registers"] = registers(45, 90, 8, 30, 20, 8)
    return case


def case_edges():
    case = Case("edges", 8)
    program = registers(16, 24, 17, 35, 50, 8)
    case.frame(0, bm3d_ht.Settings(16, 24, 17), grid_frame(case, 17, 0, 1, style="edges"), program=program)
    groups = grid_frame(case, 8, 2, 3, style="edges")
    # uncovered columns: references from the adjacent frame and no current candidate
    for index in range(38, 44):
        groups[index] = [(p[0], p[1], 0) + p[3:] for p in groups[index]]
    case.frame(1, bm3d_ht.Settings(35, 50, 8), groups)
    return case


def case_extremes():
    case = Case("extremes", 9)
    program = registers(100, 0, 8, 1023, 255, 8)
    case.frame(0, bm3d_ht.Settings(100, 0, 8), grid_frame(case, 8, 4, 5, limit=8), program=program)
    groups = grid_frame(case, 8, 6, 7, limit=8)
    bright = []
    for index, group in enumerate(groups):
        # bright area of the special image keeps a DC survivor, the rest keep none
        if index % 2:
            bright.append(group)
        else:
            bright.append([(p[0], p[1], p[2], 6, p[4] + 8 * (index % 3), 8) for p in group])
    case.frame(1, bm3d_ht.Settings(1023, 255, 8), bright)
    program = registers(40, 30, 8, 1023, 255, 11)
    groups = [repeated_group(x, y, 0, (100, 0)) for x, y in grid(8)]
    case.frame(0, bm3d_ht.Settings(40, 30, 8), groups, program=program)
    groups = [repeated_group(x, y, 2, (60, 1 if y else 0)) for x, y in grid(11)]
    case.frame(1, bm3d_ht.Settings(1023, 255, 11), groups)
    return case


def case_registers():
    case = Case("registers", 10)
    program = registers(60, 40, 3, 30, 30, 5)
    case.frame(0, bm3d_ht.Settings(60, 40, 3), grid_frame(case, 8, 0, 1, limit=3), program=program)
    case.frame(1, bm3d_ht.Settings(30, 30, 5), grid_frame(case, 8, 2, 3, limit=2))
    # a tall frame with one group takes ZERO_WEIGHT to its limit
    program = registers(60, 40, 300, 30, 30, 5)
    case.frame(0, bm3d_ht.Settings(60, 40, 300), grid_frame(case, 8, 4, 5, limit=1), program=program)
    # next frame at once: its groups wait for slots that unclaimed rows of the tall frame still hold
    case.frame(1, bm3d_ht.Settings(30, 30, 5), grid_frame(case, 8, 0, 1, limit=3))
    # one group a reference row down a tall frame, then a few that aggregate every slot in row blocks 48 to 51,
    # in all four band quarters
    program = registers(60, 40, 300, 28, 36, 416)
    targets = {390: [(8, 384, 389), (125, 390, 395), (245, 384, 396)], 393: [(50, 387, 399)],
               396: [(170, 396, 401)], 399: [(11, 393, 405)], 402: [(200, 402, 407)], 405: [(98, 399, 408)]}
    groups = []
    for index, y in enumerate(reference_rows(416)):
        if y in targets:
            groups.extend(window_group(case.generator, x, y, 0, (low, high)) for x, low, high in targets[y])
        else:
            x = 8 + 3 * (29 * index % 80)
            groups.append(normal_group(case.generator, x, y, 416, 0, 1, 2))
    images = make_images()
    for slot in range(1, 8):
        quarters = {(slot_top_row(images, group, slot) % 24) // 6 for group in groups if group[0][1] >= 390}
        assert quarters == {0, 1, 2, 3}, "slot %d reaches band quarters %s only" % (slot, sorted(quarters))
    case.frame(1, bm3d_ht.Settings(28, 36, 416), groups, program=program)
    return case


CASE_BUILDERS = [case_workload, case_stalls, case_core_reset, case_apb_reset, case_sweep_core,
                 case_sweep_apb, case_feeds, case_edges, case_extremes, case_registers]


# OUTPUT

def header():
    return "// generated by %s, do not edit\n" % COMMAND


def write_words(path, words, digits):
    with open(path, "w") as handle:
        handle.write(header())
        for word in words:
            handle.write("%0*x\n" % (digits, word))


def pack_patch(descriptor):
    x, y, current, image, source_x, source_y = descriptor
    return (x & 0xFF) | ((y & 0xFFF) << 8) | ((current & 1) << 20) | ((source_x & 0xFF) << 24) \
        | ((source_y & 0xFFF) << 32) | ((image & 7) << 44)


def build_case(case, images, statistics):
    group_words = []
    beat_words = []
    frame_words = []
    group_total = 0
    for frame_index, frame in enumerate(case.frames):
        groups = frame["groups"]
        results = []
        for settings in frame["settings"]:
            results.append(bm3d_ht.run_frame(images, frame["feed"], settings, groups))
        first = results[0]
        for other in results[1:]:
            assert (other.saturated, other.skipped, other.zero_weight) == \
                (first.saturated, first.skipped, first.zero_weight), case.name
            assert not numpy.array_equal(other.pixels, first.pixels), "variants must differ in " + case.name

        record = [0] * 16
        record[0] = len(groups)
        record[1] = group_total
        record[2] = len(beat_words)
        record[3] = first.settings.height
        record[4] = frame["feed"]
        record[5] = len(results)
        record[6] = first.saturated
        record[7] = first.skipped
        record[8] = first.zero_weight
        record[9] = (1 if frame["program"] else 0) | (2 if frame["no_eof"] else 0)
        values = frame["program"] or frame.get("registers") or [0] * 6
        record[10:16] = values
        frame_words.extend(record)

        for state in results:
            beat_words.extend(bm3d_ht.pack_beats(state.pixels))

        for index, group in enumerate(groups):
            flags = (1 if index == 0 else 0)
            last = index == len(groups) - 1
            if last and not frame["no_eof"]:
                flags |= 2
            flags |= (frame["feed"] & 1) << 2
            if index in frame["events"]:
                code, beat, argument = frame["events"][index]
                flags |= 8 | (beat << 8) | (code << 16) | (argument << 24)
            group_words.append(flags)
            group_words.extend(pack_patch(p) for p in group)
        group_total += len(groups)

        statistics.append((case.name, frame_index, first))

    info = [len(case.frames), group_total, len(beat_words)] + [0] * 13
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "frames.hex"), info + frame_words, 8)
    write_words(os.path.join(folder, "groups.hex"), group_words, 12)
    write_words(os.path.join(folder, "pixels.hex"), beat_words, 10)


def report(statistics):
    print("%-11s %5s %4s %6s %6s %9s %9s %7s %7s  %s" % (
        "case", "frame", "feed", "height", "groups", "updates", "saturated", "skipped", "zero", "survivors min/median/max"))
    for name, index, frame in statistics:
        counts = numpy.array(frame.survivor_counts)
        print("%-11s %5d %4d %6d %6d %9d %9d %7d %7d  %d/%d/%d" % (
            name, index, frame.feed, frame.settings.height, len(counts), frame.updates, frame.saturated,
            frame.skipped, frame.zero_weight, counts.min(), int(numpy.median(counts)), counts.max()))
    workload = [f for name, _, f in statistics if name == "workload"]
    if not workload:
        return
    updates = sum(f.updates for f in workload)
    saturated = sum(f.saturated for f in workload)
    weights = numpy.array([bm3d_ht.group_weight(n) for f in workload for n in f.survivor_counts])
    print("workload: %d pixel updates, %d saturated (%.4f%%), weight min/median/max %d/%d/%d" % (
        updates, saturated, 100.0 * saturated / max(updates, 1), weights.min(), int(numpy.median(weights)),
        weights.max()))


def main():
    images = make_images()
    folder = os.path.join(CASES, "common")
    os.makedirs(folder, exist_ok=True)
    write_words(os.path.join(folder, "images.hex"), images.flatten(), 3)
    statistics = []
    names = sys.argv[1:]
    for builder in CASE_BUILDERS:
        case = builder()
        if names and case.name not in names:
            continue
        build_case(case, images, statistics)
    report(statistics)


if __name__ == "__main__":
    main()
