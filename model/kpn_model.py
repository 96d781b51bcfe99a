# ============================================================================
# kpn_model.py : integer reference model of the Basilisk-KPN denoiser
# ============================================================================

TILE = 36
OUT = 32
HALO = 2
GAINS = 8
WORDS_PER_GAIN = 32
TAPS = 25

# Word offsets inside one gain's 32-word block
L1_WEIGHT_WORD = 0
L2_WEIGHT_WORD = 3
LOGIT_WEIGHT_WORD = 5
MULT_WORD = 18
SHIFT_WORD = 27

# Scale index of each layer in the multiplier and shift lists
L1_SCALE = 0
L2_SCALE = 4
LOGIT_SCALE = 8
SCALES = 33

EXP_TABLE = [round(65535 * 2 ** (-j / 8)) for j in range(8)]


# ----------------------------------------------------------------------------
# Arithmetic primitives
# ----------------------------------------------------------------------------

def wrap_signed(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def requantize(acc, mult, shift, relu):
    acc = wrap_signed(acc, 24)
    product = acc * mult
    if shift == 0:
        rounded = product
    else:
        magnitude = (abs(product) + (1 << (shift - 1))) >> shift
        rounded = magnitude if product >= 0 else -magnitude
    rounded = max(-127, min(127, rounded))
    if relu:
        rounded = max(0, rounded)
    return rounded


def exponent(diff):
    return EXP_TABLE[diff & 7] >> (diff >> 3)


def softmax_taps(logits):
    top = max(logits)
    exps = [exponent(top - l) for l in logits]
    total = sum(exps)
    recip = (1 << 32) // total
    return [(e * recip) >> 16 for e in exps]


def apply_kernel(taps, window):
    acc = sum(t * p for t, p in zip(taps, window))
    return min(4095, (acc + (1 << 15)) >> 16)


# ----------------------------------------------------------------------------
# Weight memory image
# ----------------------------------------------------------------------------

def pack_bytes(values, words):
    data = []
    for w in range(words):
        word = 0
        for b in range(8):
            index = 8 * w + b
            byte = values[index] & 0xFF if index < len(values) else 0
            word |= byte << (8 * b)
        data.append(word)
    return data


def pack_gain(w1, w2, w3, mult, shift):
    """w1[4][6], w2[4][4], w3[25][4], mult[33], shift[33] -> 32 words."""
    flat1 = [w1[k][i] for k in range(4) for i in range(6)]
    flat2 = [w2[k][i] for k in range(4) for i in range(4)]
    flat3 = [w3[j][i] for j in range(TAPS) for i in range(4)]
    words = []
    words += pack_bytes(flat1, 3)
    words += pack_bytes(flat2, 2)
    words += pack_bytes(flat3, 13)
    for w in range(9):
        word = 0
        for m in range(4):
            index = 4 * w + m
            value = mult[index] if index < SCALES else 0
            word |= (value & 0xFFFF) << (16 * m)
        words.append(word)
    words += pack_bytes(list(shift), 5)
    assert len(words) == WORDS_PER_GAIN
    return words


def signed_byte(word, b):
    return wrap_signed((word >> (8 * b)) & 0xFF, 8)


def unpack_gain(image, gain):
    block = image[gain * WORDS_PER_GAIN:(gain + 1) * WORDS_PER_GAIN]

    def byte_list(first_word, count):
        return [signed_byte(block[first_word + n // 8], n % 8) for n in range(count)]

    flat1 = byte_list(L1_WEIGHT_WORD, 24)
    flat2 = byte_list(L2_WEIGHT_WORD, 16)
    flat3 = byte_list(LOGIT_WEIGHT_WORD, 100)
    mult = [(block[MULT_WORD + n // 4] >> (16 * (n % 4))) & 0xFFFF for n in range(SCALES)]
    shift = [(block[SHIFT_WORD + n // 8] >> (8 * (n % 8))) & 0x1F for n in range(SCALES)]
    w1 = [flat1[6 * k:6 * k + 6] for k in range(4)]
    w2 = [flat2[4 * k:4 * k + 4] for k in range(4)]
    w3 = [flat3[4 * j:4 * j + 4] for j in range(TAPS)]
    return w1, w2, w3, mult, shift


# ----------------------------------------------------------------------------
# Network over one tile
# ----------------------------------------------------------------------------

def l1_inputs(raw, noise, r, c):
    y = r + HALO
    x = c + HALO
    return [raw[y][x] >> 5,
            raw[y - 2][x] >> 5,
            raw[y][x - 2] >> 5,
            raw[y][x + 2] >> 5,
            raw[y + 2][x] >> 5,
            noise[y][x] >> 1]


def dense(weights, inputs):
    return [sum(w * a for w, a in zip(row, inputs)) for row in weights]


def pixel_logits(raw, noise, r, c, params):
    w1, w2, w3, mult, shift = params
    acts = l1_inputs(raw, noise, r, c)
    h1 = [requantize(a, mult[L1_SCALE + k], shift[L1_SCALE + k], True)
          for k, a in enumerate(dense(w1, acts))]
    h2 = [requantize(a, mult[L2_SCALE + k], shift[L2_SCALE + k], True)
          for k, a in enumerate(dense(w2, h1))]
    logits = [requantize(a, mult[LOGIT_SCALE + j], shift[LOGIT_SCALE + j], False)
              for j, a in enumerate(dense(w3, h2))]
    return h1, h2, logits


def window(raw, r, c):
    return [raw[r + dy][c + dx] for dy in range(5) for dx in range(5)]


def process_tile(raw, noise, image, gain, trace=None):
    """raw and noise are 36x36 lists; returns 32x32 output pixels."""
    params = unpack_gain(image, gain)
    out = [[0] * OUT for _ in range(OUT)]
    for r in range(OUT):
        for c in range(OUT):
            h1, h2, logits = pixel_logits(raw, noise, r, c, params)
            taps = softmax_taps(logits)
            out[r][c] = apply_kernel(taps, window(raw, r, c))
            if trace is not None:
                trace.append((r, c, h1, h2, logits, taps, out[r][c]))
    return out


# ----------------------------------------------------------------------------
# Stream formats
# ----------------------------------------------------------------------------

def tile_beats(raw, noise):
    """648 input beats of 40 bits, pixel x in bits 19:0 and x+1 in 39:20."""
    pixels = [(noise[y][x] << 12) | raw[y][x] for y in range(TILE) for x in range(TILE)]
    return [pixels[2 * b] | (pixels[2 * b + 1] << 20) for b in range(len(pixels) // 2)]


def output_beats(out):
    """512 output beats of 24 bits, pixel x in bits 11:0 and x+1 in 23:12."""
    flat = [out[r][c] for r in range(OUT) for c in range(OUT)]
    return [flat[2 * b] | (flat[2 * b + 1] << 12) for b in range(len(flat) // 2)]
