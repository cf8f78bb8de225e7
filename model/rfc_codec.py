"""Bit-exact block codec of the reference-frame compressor."""

PIXEL_MASK = 0x3FF
BLOCK_PIXELS = 16

# Inner level fractions (A1, A2) in 1/256 steps, by mode
FRACTIONS = {
    0: (85, 171),
    1: (64, 128),
    2: (128, 192),
    3: (96, 160),
}


def level(minimum, maximum, mode, index):
    """Level `index` (0..3) of a block code, all arithmetic on 10 bits."""
    if index == 0:
        return minimum & PIXEL_MASK
    if index == 3:
        return maximum & PIXEL_MASK
    span = (maximum - minimum) & PIXEL_MASK
    fraction = FRACTIONS[mode][index - 1]
    return (minimum + ((span * fraction + 128) >> 8)) & PIXEL_MASK


def levels(minimum, maximum, mode):
    return [level(minimum, maximum, mode, index) for index in range(4)]


def choose_indices(pixels, level_values):
    """Nearest level for each pixel (lowest index on a tie) and the summed error."""
    indices = []
    total_error = 0
    for pixel in pixels:
        best_index = 0
        best_error = abs(pixel - level_values[0])
        for index in range(1, 4):
            error = abs(pixel - level_values[index])
            if error < best_error:
                best_index = index
                best_error = error
        indices.append(best_index)
        total_error += best_error
    return indices, total_error


def pack_code(minimum, maximum, mode, indices):
    code = minimum | (maximum << 10) | (mode << 20)
    for pixel_index, value in enumerate(indices):
        code |= value << (22 + 2 * pixel_index)
    return code


def unpack_code(code):
    minimum = code & PIXEL_MASK
    maximum = (code >> 10) & PIXEL_MASK
    mode = (code >> 20) & 3
    indices = [(code >> (22 + 2 * pixel_index)) & 3 for pixel_index in range(BLOCK_PIXELS)]
    return minimum, maximum, mode, indices


def encode_detail(pixels, candidates=4):
    """Return (code, chosen mode, list of candidate errors) for 16 pixels."""
    if not 1 <= candidates <= 4:
        raise ValueError("candidates must be 1 to 4")
    if len(pixels) != BLOCK_PIXELS:
        raise ValueError("a block has 16 pixels")
    minimum = min(pixels)
    maximum = max(pixels)
    errors = []
    best = None
    for mode in range(candidates):
        indices, total_error = choose_indices(pixels, levels(minimum, maximum, mode))
        errors.append(total_error)
        if best is None or total_error < best[1]:
            best = (mode, total_error, indices)
    mode, _, indices = best
    return pack_code(minimum, maximum, mode, indices), mode, errors


def encode(pixels, candidates=4):
    return encode_detail(pixels, candidates)[0]


def decode(code):
    minimum, maximum, mode, indices = unpack_code(code)
    level_values = levels(minimum, maximum, mode)
    return [level_values[index] for index in indices]


def pack_pixels(pixels):
    value = 0
    for pixel_index, pixel in enumerate(pixels):
        value |= (pixel & PIXEL_MASK) << (10 * pixel_index)
    return value


def unpack_pixels(value, count=BLOCK_PIXELS):
    return [(value >> (10 * pixel_index)) & PIXEL_MASK for pixel_index in range(count)]


def word_pixels(word):
    """The 8x4 region of a 128-bit word as 32 pixels, j = 8*y + x."""
    even = decode(word & ((1 << 64) - 1))
    odd = decode(word >> 64)
    region = []
    for y in range(4):
        for x in range(8):
            region.append(even[4 * y + x] if x < 4 else odd[4 * y + x - 4])
    return region
