"""Packing of pixels and motion history into memory words."""

PIXELS_PER_WORD = 8
NIBBLES_PER_WORD = 32
BEATS_PER_BURST = 4


def _check(values, limit, what):
    for value in values:
        if not 0 <= value <= limit:
            raise ValueError(f"{what} {value} out of range 0..{limit}")


def _pack(values, bits, per_word):
    words = []
    for start in range(0, len(values), per_word):
        word = 0
        for i, value in enumerate(values[start:start + per_word]):
            word |= value << (bits * i)
        words.append(word)
    return words


def _unpack(words, width, bits, per_word):
    if len(words) * per_word < width:
        raise ValueError(f"{len(words)} words hold fewer than {width} values")
    mask = (1 << bits) - 1
    return [(words[x // per_word] >> (bits * (x % per_word))) & mask
            for x in range(width)]


def pack_pixels(line):
    """Eight pixels a 128-bit word, pixel x0 + i in bits 16i + 15:16i.

    A line that is not a whole number of words is padded with zero pixels.
    """
    _check(line, 0xFFFF, "pixel")
    return _pack(line, 16, PIXELS_PER_WORD)


def unpack_pixels(words, width):
    return _unpack(words, width, 16, PIXELS_PER_WORD)


def pack_history(line):
    """32 history nibbles a 128-bit word, pixel x0 + i in bits 4i + 3:4i.

    A line that is not a whole number of words is padded with zero nibbles.
    """
    _check(line, 0xF, "history")
    return _pack(line, 4, NIBBLES_PER_WORD)


def unpack_history(words, width):
    """Words past the line (the rest of the last burst) are dropped."""
    return _unpack(words, width, 4, NIBBLES_PER_WORD)


def history_write_beats(line):
    """(data, strobe) beats of one history line in whole four-beat bursts.

    Beats past the line carry zero data with WSTRB = 0.
    """
    beats = [(word, 0xFFFF) for word in pack_history(line)]
    while len(beats) % BEATS_PER_BURST:
        beats.append((0, 0))
    return beats


def pack_pairs(line):
    """Two pixels a 32-bit SRAM word, the even pixel in bits 15:0."""
    _check(line, 0xFFFF, "pixel")
    return _pack(line, 16, 2)


def unpack_pairs(words, width):
    return _unpack(words, width, 16, 2)
