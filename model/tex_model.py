STRIPES = 4
WELLS = 128
COLUMNS = STRIPES * 2 * WELLS
BEATS_PER_PAIR = 2 * 2 * WELLS
TILE = 32
MAX_ROWS = 2048


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits=16):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def amplitude(total, shift):
    if not 0 <= shift <= 15:
        raise ValueError("shift must be 0 to 15")
    if shift == 0:
        return saturate(total)
    return saturate((total + (1 << (shift - 1))) >> shift)


def beat_position(beat):
    """Pixel row and column within a stripe carried by a beat of a frame."""
    pair, offset = divmod(beat, BEATS_PER_PAIR)
    step = offset // 2
    column = 2 * WELLS - 1 if step == 0 else step - 1
    return 2 * pair + offset % 2, column


def image_to_beats(image):
    beats = []
    for beat in range(len(image) // 2 * BEATS_PER_PAIR):
        row, column = beat_position(beat)
        word = 0
        for stripe in range(STRIPES):
            word |= image[row][2 * WELLS * stripe + column] << (10 * stripe)
        beats.append(word)
    return beats


def beats_to_image(beats, rows):
    if len(beats) != rows * BEATS_PER_PAIR:
        raise ValueError("a frame of %d well rows has %d beats" % (rows, rows * BEATS_PER_PAIR))
    image = [[0] * COLUMNS for _ in range(2 * rows)]
    for beat, word in enumerate(beats):
        row, column = beat_position(beat)
        for stripe in range(STRIPES):
            image[row][2 * WELLS * stripe + column] = (word >> (10 * stripe)) & 0x3FF
    return image


def coefficient(coef, block, dye, row, column):
    word = coef[dye % 2][block * 8 + (dye // 2) * 4 + column]
    return signed(word >> (12 * row), 12)


def column_block(maps, stripe, well_row, well, column):
    """Block whose coefficients the hardware applies to one window column of a well.

    The part of a boundary well that lies in the neighbour stripe is computed
    there, with the block named by the neighbour's own map field. None means
    the column lies outside the array.
    """
    tile_row = well_row // TILE
    if well == 0 and column == 0:
        if stripe == 0:
            return None
        return (maps[stripe - 1][tile_row * 4 + 3] >> 10) & 0x1F
    if well == WELLS - 1 and column == 3:
        if stripe == STRIPES - 1:
            return None
        return (maps[stripe + 1][tile_row * 4] >> 5) & 0x1F
    return maps[stripe][tile_row * 4 + well // TILE] & 0x1F


def well_sums(image, coef, maps, well_row, stripe, well):
    rows = len(image)
    sums = [0, 0, 0, 0]
    for column in range(4):
        block = column_block(maps, stripe, well_row, well, column)
        if block is None:
            continue
        pixel_column = 2 * (WELLS * stripe + well) - 1 + column
        for row in range(4):
            pixel_row = 2 * well_row - 1 + row
            if pixel_row < 0 or pixel_row >= rows:
                continue
            pixel = image[pixel_row][pixel_column]
            for dye in range(4):
                sums[dye] += coefficient(coef, block, dye, row, column) * pixel
    return sums


def trace_word(sums, shift):
    word = 0
    for dye, total in enumerate(sums):
        word |= (amplitude(total, shift) & 0xFFFF) << (16 * dye)
    return word


def traces(image, coef, maps, rows, shift):
    if not 1 <= rows <= MAX_ROWS or len(image) != 2 * rows:
        raise ValueError("frame height must be 1 to 2048 well rows")
    words = []
    for well_row in range(rows):
        for well in range(WELLS):
            for stripe in range(STRIPES):
                sums = well_sums(image, coef, maps, well_row, stripe, well)
                words.append(trace_word(sums, shift))
    return words


def traces_from_beats(beats, coef, maps, rows, shift):
    return traces(beats_to_image(beats, rows), coef, maps, rows, shift)
