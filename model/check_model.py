import sys

import numpy

import bm3d_ht


def check(condition, message):
    if not condition:
        print("MODEL CHECK FAIL " + message)
        sys.exit(1)


def main():
    generator = numpy.random.default_rng(7)

    # FLAT PATCH BY HAND
    for value in (0, 1, 100, 511, 1023):
        pixels = numpy.full((8, 8), value, dtype=numpy.int64)
        coefficients = bm3d_ht.forward_2d(pixels)
        check(coefficients[0, 0] == 16 * value, "flat DC %d" % value)
        check(numpy.count_nonzero(coefficients) == (1 if value else 0), "flat AC %d" % value)
        check(numpy.array_equal(bm3d_ht.inverse_2d(coefficients), pixels), "flat inverse %d" % value)

    # THRESHOLDS BY HAND
    settings = bm3d_ht.Settings(16, 43, 2160)
    check(settings.thresholds() == (123, 172, 241), "default thresholds %s" % (settings.thresholds(),))
    settings = bm3d_ht.Settings(1023, 255, 24)
    check(settings.thresholds() == (46874, 65216, 91710), "maximum thresholds %s" % (settings.thresholds(),))
    check(bm3d_ht.Settings(0, 0, 3).height == 8, "height clamp")

    # WEIGHT BY HAND
    check([bm3d_ht.group_weight(n) for n in (0, 1, 2, 3, 64, 65, 128, 129, 512)] == [128, 128, 64, 42, 2, 1, 1, 1, 1],
          "weights")

    # HAAR ON EIGHT FLAT SLOTS
    stack = numpy.array([bm3d_ht.forward_2d(numpy.full((8, 8), 100, dtype=numpy.int64)) for _ in range(8)])
    filtered, survivors = bm3d_ht.stack_filter(stack, (123, 172, 241))
    check(survivors == 1, "flat stack survivors %d" % survivors)
    check(numpy.array_equal(filtered, stack), "flat stack values")
    filtered, survivors = bm3d_ht.stack_filter(stack, (0, 0, 0))
    check(survivors == 512, "threshold 0 survivors %d" % survivors)

    # HAAR BY HAND: h = 0..7 at one position
    stack = numpy.zeros((8, 8, 8), dtype=numpy.int64)
    stack[:, 0, 0] = [10, 4, -6, 3, 7, 7, 0, -20]
    # d1 = 6 -9 0 20, a = 14 -3 14 -20, d2 = 17 34, b = 11 -6, c = 5, d3 = 17
    filtered, survivors = bm3d_ht.stack_filter(stack, (7, 20, 6))
    # kept: d1 -9 20, d2 34, c none (5 < 6), d3 17
    check(survivors == 4, "hand Haar survivors %d" % survivors)
    # b0 = (0+17)>>1 = 8, b1 = (0-17)>>1 = -9
    # a0 = (8+0)>>1 = 4, a1 = 4, a2 = (-9+34)>>1 = 12, a3 = (-9-34)>>1 = -22
    # h = (4+0)>>1 (4-0)>>1 (4-9)>>1 (4+9)>>1 (12+0)>>1 (12-0)>>1 (-22+20)>>1 (-22-20)>>1
    expected = [2, 2, -3, 6, 6, 6, -1, -21]
    check(list(filtered[:, 0, 0]) == expected, "hand Haar values %s" % list(filtered[:, 0, 0]))

    # ROUND TRIP AT THRESHOLD 0
    worst = 0
    for _ in range(2000):
        patch_stack = generator.integers(0, 1024, size=(8, 8, 8))
        coefficients = numpy.array([bm3d_ht.forward_2d(p) for p in patch_stack])
        filtered, survivors = bm3d_ht.stack_filter(coefficients, (0, 0, 0))
        check(numpy.array_equal(filtered, coefficients), "Haar round trip")
        for s in range(8):
            error = numpy.abs(bm3d_ht.inverse_2d(filtered[s]) - patch_stack[s]).max()
            worst = max(worst, int(error))
    check(worst <= 4, "DCT round trip error %d" % worst)

    # SELECTION TIES
    reference = numpy.full((8, 8), 500, dtype=numpy.int64)
    patches = [reference]
    values = [499, 501, 800, 500, 498, 502, 501, 499, 0, 1000, 500, 503, 497, 700, 600]
    for value in values:
        patches.append(numpy.full((8, 8), value, dtype=numpy.int64))
    slots, _ = bm3d_ht.select_slots(patches)
    check(slots == [0, 4, 11, 1, 2, 7, 8, 5], "tie order %s" % slots)

    print("MODEL CHECK PASS (round trip worst error %d)" % worst)


if __name__ == "__main__":
    main()
