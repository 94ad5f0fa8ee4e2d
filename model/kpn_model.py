"""Kellyite-KPN reference model.

Bit-exact kernel generation and filtering as given in the Kellyite-KPN
specification, sections Formats, Kernel generation and Filtering. Every
step works on Python integers, so the results match the RTL bit for bit.
Filtering takes the revision, A (the default) or B.
"""

TAPS = 25
FEATURES = 4
PRESETS = 16

# Revisions of the filter. B, the metal-only respin, rounds where A truncates.
REVISIONS = ("A", "B")

EXPONENT_TABLE = (2048, 1961, 1878, 1798, 1722, 1649, 1579, 1512,
                  1448, 1387, 1328, 1272, 1218, 1166, 1117, 1069)


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_features(word):
    return [signed8(word >> (8 * j)) for j in range(FEATURES)]


def pack_features(features):
    word = 0
    for j, feature in enumerate(features):
        word |= (feature & 0xFF) << (8 * j)
    return word


class Preset:
    """Projection weights w(j,k), biases b(k) and softmax scale s."""

    def __init__(self, weights, biases, scale):
        self.weights = [list(row) for row in weights]
        self.biases = list(biases)
        self.scale = scale

    @classmethod
    def from_words(cls, words):
        weights = [[signed8(words[j] >> (8 * k)) for k in range(TAPS)]
                   for j in range(FEATURES)]
        biases = []
        for j in range(3):
            biases += [signed8(words[j] >> (200 + 8 * i)) for i in range(7)]
        biases += [signed8(words[3] >> (200 + 8 * i)) for i in range(4)]
        scale = (words[3] >> 232) & 0xFF
        return cls(weights, biases, scale)

    def to_words(self, spare=0):
        """Pack into preset words 4p..4p+3; spare fills bits [255:240] of word 3."""
        words = []
        for j in range(FEATURES):
            word = 0
            for k in range(TAPS):
                word |= (self.weights[j][k] & 0xFF) << (8 * k)
            words.append(word)
        for j in range(3):
            for i in range(7):
                words[j] |= (self.biases[7 * j + i] & 0xFF) << (200 + 8 * i)
        for i in range(4):
            words[3] |= (self.biases[21 + i] & 0xFF) << (200 + 8 * i)
        words[3] |= (self.scale & 0xFF) << 232
        words[3] |= (spare & 0xFFFF) << 240
        return words


def logits(features, preset):
    return [sum(features[j] * preset.weights[j][k] for j in range(FEATURES))
            + 256 * preset.biases[k] for k in range(TAPS)]


def generate_kernel(features, preset):
    """Return the 25 kernel weights for one pixel."""
    projection = logits(features, preset)
    for value in projection:
        assert -97792 <= value <= 98048

    # find maximum and its first tap
    maximum = max(projection)
    anchor = projection.index(maximum)

    # exponent per tap
    exponents = []
    for value in projection:
        step = min((maximum - value) * preset.scale // 1024, 255)
        exponents.append(EXPONENT_TABLE[step % 16] >> (step // 16))
    assert exponents[anchor] == 2048

    # sum and reciprocal
    total = sum(exponents)
    assert 2048 <= total <= 51200
    lead = total.bit_length() - 1
    quotient = total >> (lead - 6)
    assert 64 <= quotient <= 127
    reciprocal = (1 << 19) // (quotient + 1)

    # normalize
    normalized = [(e * reciprocal) >> (lead + 5) for e in exponents]
    residual = 256 - sum(normalized)
    assert 1 <= residual <= 28

    # place residual and overflow
    kernel = list(normalized)
    kernel[anchor] = min(normalized[anchor] + residual, 255)
    overflow = normalized[anchor] + residual - kernel[anchor]
    overflow_tap = 13 if anchor == 12 else 12
    kernel[overflow_tap] += overflow
    assert sum(kernel) == 256
    assert all(0 <= weight <= 255 for weight in kernel)
    return kernel


def pack_kernel(kernel):
    word = 0
    for k, weight in enumerate(kernel):
        word |= (weight & 0xFF) << (8 * k)
    return word


def filter_sum(total, revision="A"):
    """Filtered pixel of the sum P. Revision A truncates, revision B adds half an LSB first."""
    if revision not in REVISIONS:
        raise ValueError("revision %r is not one of %s" % (revision, ", ".join(REVISIONS)))
    if revision == "B":
        total += 128
    return min(total >> 8, 1023)


def filter_pixel(window, kernel, revision="A"):
    """window[i][j] is input pixel (x+j, y+i)."""
    total = sum(kernel[5 * i + j] * window[i][j]
                for i in range(5) for j in range(5))
    return filter_sum(total, revision)


def filter_frame(luma, kernels, width, height, revision="A"):
    """luma[r][c] for the (W+4) x (H+4) frame, kernels[y][x] per output pixel."""
    output = []
    for y in range(height):
        row = []
        for x in range(width):
            window = [[luma[y + i][x + j] & 0x3FF for j in range(5)]
                      for i in range(5)]
            row.append(filter_pixel(window, kernels[y][x], revision))
        output.append(row)
    return output
