import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import tex_model as tex

failures = []


def expect(name, got, wanted):
    if got != wanted:
        failures.append("%s: got %r, expected %r" % (name, got, wanted))


def blank(rows):
    image = [[0] * tex.COLUMNS for _ in range(2 * rows)]
    coef = [[0] * 256 for _ in range(2)]
    maps = [[0] * 256 for _ in range(tex.STRIPES)]
    return image, coef, maps


def put_coefficient(coef, block, dye, row, column, value):
    address = block * 8 + (dye // 2) * 4 + column
    word = coef[dye % 2][address] & ~(0xFFF << (12 * row))
    coef[dye % 2][address] = word | ((value & 0xFFF) << (12 * row))


# rounding and saturation
expect("shift 0 passes", tex.amplitude(1141, 0), 1141)
expect("shift 0 saturates high", tex.amplitude(40000, 0), 32767)
expect("shift 0 saturates low", tex.amplitude(-40000, 0), -32768)
expect("shift 1 rounds up", tex.amplitude(5, 1), 3)
expect("shift 1 negative tie rounds up", tex.amplitude(-5, 1), -2)
expect("shift 1 minus three", tex.amplitude(-3, 1), -1)
expect("shift 3", tex.amplitude(1141, 3), 143)
expect("shift 4 saturates", tex.amplitude(1 << 20, 4), 32767)
expect("shift 15 negative", tex.amplitude(-(1 << 27), 15), -4096)
expect("shift 15 largest sum", tex.amplitude(64 * 2047 * 1023, 15), 4090)
expect("shift 7 just below", tex.amplitude(32767 * 128 + 63, 7), 32767)
expect("shift 7 just above", tex.amplitude(32767 * 128 + 64, 7), 32767)
expect("shift 7 low edge", tex.amplitude(-32768 * 128 - 64, 7), -32768)
expect("shift 7 below low edge", tex.amplitude(-32768 * 128 - 65, 7), -32768)
expect("shift 2 minus one half", tex.amplitude(-2, 2), 0)
expect("shift 2 minus three halves", tex.amplitude(-6, 2), -1)

# beat order: column 255 first, even row before odd row
expect("beat 0", tex.beat_position(0), (0, 255))
expect("beat 1", tex.beat_position(1), (1, 255))
expect("beat 2", tex.beat_position(2), (0, 0))
expect("beat 511", tex.beat_position(511), (1, 254))
expect("beat 512", tex.beat_position(512), (2, 255))
expect("beat 1029", tex.beat_position(1029), (5, 1))

# one inner well by hand: stripe 1, well row 1, well 5, block 7
image, coef, maps = blank(3)
maps[1][0] = 7
image[2][266] = 1000
image[4][268] = 3
put_coefficient(coef, 7, 2, 1, 1, -5)
put_coefficient(coef, 7, 2, 3, 3, 2047)
expect("hand well sums", tex.well_sums(image, coef, maps, 1, 1, 5), [0, 0, 1141, 0])
words = tex.traces(image, coef, maps, 3, 3)
expect("hand well word", words[(1 * tex.WELLS + 5) * 4 + 1], 143 << 32)
expect("well 4 above saturates", words[(0 * tex.WELLS + 4) * 4 + 1], 0x7FFF << 32)
expect("well 6 below rounds", words[(2 * tex.WELLS + 6) * 4 + 1], 0xFFFE << 32)
expect("other wells zero", sum(1 for word in words if word), 3)

# boundary well 0 of stripe 2: column 0 is stripe 1's pixel column 255 with stripe 1's east field
image, coef, maps = blank(1)
maps[2][0] = 3
maps[1][3] = (9 << 10) | (4 << 5) | 11
image[0][511] = 100
image[1][511] = 10
image[0][512] = 1
put_coefficient(coef, 9, 1, 1, 0, 7)
put_coefficient(coef, 9, 1, 2, 0, -3)
put_coefficient(coef, 3, 1, 1, 1, 2)
put_coefficient(coef, 11, 1, 1, 0, 1000)
put_coefficient(coef, 3, 1, 1, 0, 1000)
expect("well 0 uses west sender's field", tex.well_sums(image, coef, maps, 0, 2, 0), [0, 700 - 30 + 2, 0, 0])
expect("stripe 1 well 127 sees stripe 2's column 0 through the west field",
       tex.column_block(maps, 1, 0, 127, 3), 0)
maps[2][0] |= 17 << 5
expect("west field of tile column 0", tex.column_block(maps, 1, 0, 127, 3), 17)
expect("end stripes have no outer neighbour", (tex.column_block(maps, 0, 0, 0, 0), tex.column_block(maps, 3, 0, 127, 3)),
       (None, None))
expect("tile row 1", tex.column_block([[0] * 4 + [5, 6, 7, 8]] * 4, 0, 32, 100, 1), 8)


# the same frame computed the way the stripes do it: own parts plus link partial sums
def by_links(image, coef, maps, rows, shift):
    def part(stripe, well_row, well, column, block):
        sums = [0, 0, 0, 0]
        pixel_column = 2 * (tex.WELLS * stripe + well) - 1 + column
        for row in range(4):
            pixel_row = 2 * well_row - 1 + row
            if 0 <= pixel_row < 2 * rows and 0 <= pixel_column < tex.COLUMNS:
                for dye in range(4):
                    sums[dye] += tex.coefficient(coef, block, dye, row, column) * image[pixel_row][pixel_column]
        return sums

    words = []
    for well_row in range(rows):
        tile_row = well_row // 32
        to_east = []
        to_west = []
        for stripe in range(tex.STRIPES):
            east_field = (maps[stripe][tile_row * 4 + 3] >> 10) & 0x1F
            west_field = (maps[stripe][tile_row * 4] >> 5) & 0x1F
            to_east.append(part(stripe + 1, well_row, 0, 0, east_field) if stripe < 3 else None)
            to_west.append(part(stripe - 1, well_row, 127, 3, west_field) if stripe > 0 else None)
        for well in range(tex.WELLS):
            for stripe in range(tex.STRIPES):
                own = maps[stripe][tile_row * 4 + well // 32] & 0x1F
                sums = [0, 0, 0, 0]
                for column in range(4):
                    if well == 0 and column == 0:
                        extra = to_east[stripe - 1] if stripe > 0 else [0] * 4
                    elif well == 127 and column == 3:
                        extra = to_west[stripe + 1] if stripe < 3 else [0] * 4
                    else:
                        extra = part(stripe, well_row, well, column, own)
                    sums = [a + b for a, b in zip(sums, extra)]
                words.append(tex.trace_word(sums, shift))
    return words


generator = random.Random(5)
for rows, shift in ((1, 0), (3, 9), (33, 12)):
    image = [[generator.randrange(1024) for _ in range(tex.COLUMNS)] for _ in range(2 * rows)]
    coef = [[generator.randrange(1 << 48) for _ in range(256)] for _ in range(2)]
    maps = [[generator.randrange(1 << 16) for _ in range(256)] for _ in range(tex.STRIPES)]
    expect("links, %d rows" % rows, tex.traces(image, coef, maps, rows, shift) == by_links(image, coef, maps, rows, shift), True)
    beats = tex.image_to_beats(image)
    expect("beats round trip, %d rows" % rows, tex.beats_to_image(beats, rows) == image, True)

for line in failures:
    print("FAIL " + line)
print("model checks: %d failed" % len(failures))
sys.exit(1 if failures else 0)
