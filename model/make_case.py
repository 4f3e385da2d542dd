import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tex_model as tex


def random_pixels(generator, rows, style):
    image = [[generator.randrange(1024) for _ in range(tex.COLUMNS)] for _ in range(2 * rows)]
    if style == "extreme":
        # full scale and zero at the array edges, the stripe borders and the tile borders
        hot = set()
        for stripe in range(tex.STRIPES):
            base = 2 * tex.WELLS * stripe
            for offset in (0, 1, 62, 63, 64, 65, 126, 127, 128, 129, 254, 255):
                hot.add(base + offset)
        for row in range(2 * rows):
            for column in hot:
                image[row][column] = generator.choice((0, 1023))
    return image


def random_coefficients(generator, style):
    memories = []
    for _ in range(2):
        words = []
        for _ in range(256):
            word = 0
            for row in range(4):
                if style == "extreme":
                    value = generator.choice((-2048, 2047, -2048, 2047, generator.randrange(-2048, 2048)))
                else:
                    value = generator.randrange(-2048, 2048)
                word |= (value & 0xFFF) << (12 * row)
            words.append(word)
        memories.append(words)
    return memories


def random_maps(generator, rows, mismatch, blocks):
    maps = [[generator.randrange(1 << 16) for _ in range(256)] for _ in range(tex.STRIPES)]
    pool = generator.sample(range(32), blocks)
    for tile_row in range((rows + tex.TILE - 1) // tex.TILE):
        for stripe in range(tex.STRIPES):
            for tile in range(4):
                word = maps[stripe][tile_row * 4 + tile] & ~0x7FFF
                for field in range(3):
                    word |= generator.choice(pool) << (5 * field)
                maps[stripe][tile_row * 4 + tile] = word
        if mismatch:
            continue

        # neighbour fields equal to the neighbour's own block
        for stripe in range(tex.STRIPES):
            west = tile_row * 4
            east = tile_row * 4 + 3
            if stripe > 0:
                own = maps[stripe - 1][east] & 0x1F
                maps[stripe][west] = (maps[stripe][west] & ~(0x1F << 5)) | (own << 5)
            if stripe < tex.STRIPES - 1:
                own = maps[stripe + 1][west] & 0x1F
                maps[stripe][east] = (maps[stripe][east] & ~(0x1F << 10)) | (own << 10)
    return maps


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def main():
    parser = argparse.ArgumentParser(description="Write a Koyukuk-TEX test case for the bench's vectors run.")
    parser.add_argument("--rows", type=int, default=8, help="frame height in well rows")
    parser.add_argument("--shift", type=int, default=8, help="OUT_SHIFT")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--pixels", choices=("random", "extreme"), default="random")
    parser.add_argument("--coefficients", choices=("random", "extreme"), default="random")
    parser.add_argument("--blocks", type=int, default=32, help="number of coefficient blocks that the map names")
    parser.add_argument("--mismatch", action="store_true",
                        help="leave the neighbour block fields random instead of equal to the neighbour's own block")
    parser.add_argument("--out", required=True, help="case folder")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    image = random_pixels(generator, arguments.rows, arguments.pixels)
    coef = random_coefficients(generator, arguments.coefficients)
    maps = random_maps(generator, arguments.rows, arguments.mismatch, arguments.blocks)
    words = tex.traces(image, coef, maps, arguments.rows, arguments.shift)

    os.makedirs(arguments.out, exist_ok=True)
    write_hex(os.path.join(arguments.out, "config.hex"), [arguments.rows - 1, arguments.shift], 3)
    write_hex(os.path.join(arguments.out, "pixels.hex"), tex.image_to_beats(image), 10)
    write_hex(os.path.join(arguments.out, "coef0.hex"), coef[0], 12)
    write_hex(os.path.join(arguments.out, "coef1.hex"), coef[1], 12)
    write_hex(os.path.join(arguments.out, "map.hex"), [word for stripe in maps for word in stripe], 4)
    write_hex(os.path.join(arguments.out, "traces.hex"), words, 16)


if __name__ == "__main__":
    main()
