# Abeam-DUE reference model

from dataclasses import dataclass
from math import gcd

import numpy as np

LANE_COUNTS = (24, 32, 48)
CHANNELS = 16
DISPARITIES = 64
LEVELS = 4
RADIUS = 4
HIDDEN = 16
INPUTS = 60
DISPARITY_MAX = 1023
IMAGE_WORDS = 128
WORD_BYTES = 32
ACCUMULATOR_BITS = 24


# Saturation and shifts

def clamp(value, low, high):
    return np.clip(np.asarray(value, dtype=np.int64), low, high)


def sat8(value):
    return clamp(value, -128, 127)


def sat12(value):
    return clamp(value, -2048, 2047)


def shift_right(value, bits):
    # NumPy shifts signed integers arithmetically, which rounds towards minus infinity
    return np.right_shift(np.asarray(value, dtype=np.int64), bits)


# Correlation and requantization

def correlate(left_row, right_row, width):
    columns = np.arange(width)[:, None] + DISPARITIES - np.arange(DISPARITIES)[None, :]
    candidates = right_row[columns]
    return np.einsum("xc,xdc->xd", left_row[:width], candidates)


def requantize(sums):
    return sat8(shift_right(sums, 8))


def correlation_sums(left, right, width):
    rows = [correlate(left[row], right[row], width) for row in range(2)]
    return np.concatenate(rows, axis=0)


# Pyramid pooling

def pyramid(level0):
    levels = [level0]
    for _ in range(LEVELS - 1):
        below = levels[-1]
        levels.append(shift_right(below[:, 0::2] + below[:, 1::2], 1))
    return levels


# Lookup window

def window_centres(disparity):
    whole = shift_right(disparity, 4)
    return [shift_right(whole, level) for level in range(LEVELS)]


def lookup(levels, disparity):
    pixels = len(disparity)
    window = np.zeros((pixels, LEVELS * (2 * RADIUS + 1)), dtype=np.int64)
    offsets = np.arange(2 * RADIUS + 1) - RADIUS
    for level, centre in enumerate(window_centres(disparity)):
        values = levels[level]
        count = values.shape[1]
        index = centre[:, None] + offsets[None, :]
        inside = (index >= 0) & (index < count)
        picked = np.take_along_axis(values, np.clip(index, 0, count - 1), axis=1)
        window[:, level * 9:(level + 1) * 9] = np.where(inside, picked, 0)
    return window


# Sigmoid and tanh

SIGMOID_BREAKS = (256, 608, 1280)


def sigmoid_segment(argument):
    magnitude = np.abs(np.asarray(argument, dtype=np.int64))
    return np.searchsorted(np.array(SIGMOID_BREAKS), magnitude, side="right")


def sigmoid(argument):
    argument = np.asarray(argument, dtype=np.int64)
    magnitude = np.abs(argument)
    segment = sigmoid_segment(argument)
    positive = np.choose(segment, [
        shift_right(magnitude, 2) + 128,
        shift_right(magnitude, 3) + 160,
        shift_right(magnitude, 5) + 216,
        np.full_like(magnitude, 256),
    ])
    return np.where(argument >= 0, positive, 256 - positive)


def tanh(argument):
    return 2 * sigmoid(sat12(2 * np.asarray(argument, dtype=np.int64))) - 256


# Hidden state

def init_hidden(context):
    return sat8(shift_right(tanh(2 * context), 1))


# Weights

@dataclass
class Weights:
    wr: np.ndarray
    wz: np.ndarray
    wq: np.ndarray
    wh: np.ndarray
    br: np.ndarray
    bz: np.ndarray
    bq: np.ndarray
    bh: int

    def gate(self, name):
        return {"r": self.wr, "z": self.wz, "q": self.wq}[name]

    def equals(self, other):
        return all(np.array_equal(getattr(self, field), getattr(other, field))
                   for field in ("wr", "wz", "wq", "wh", "br", "bz", "bq")) and self.bh == other.bh

    def mapped(self, function):
        fields = {name: function(np.asarray(getattr(self, name), dtype=np.int64))
                  for name in ("wr", "wz", "wq", "wh", "br", "bz", "bq", "bh")}
        fields["bh"] = int(fields["bh"])
        return Weights(**fields)


# Lane layout

def lane_layout(lanes):
    segments = lanes // gcd(HIDDEN, lanes)
    outputs = lanes // segments
    passes = HIDDEN * segments // lanes
    beats = INPUTS // segments
    return segments, outputs, passes, beats


def row_places(lanes, gate, pass_index, beat):
    """Return (bank, word, first lane, lane count) for each part of one row."""
    if lanes == 24:
        bank, word = {"r": (0, 20 * pass_index),
                      "z": (1, 20 * pass_index),
                      "q": (pass_index, 40)}[gate]
        return [(bank, word + beat, 0, 24)]
    if lanes == 32:
        bank, word = {"r": (0, 0), "z": (0, 30), "q": (1, 0)}[gate]
        return [(bank, word + beat, 0, 32)]
    if lanes == 48:
        word = {"r": 0, "z": 20, "q": 40}[gate] + beat
        return [(0, word, 0, 32), (1, word, 32, 16)]
    raise ValueError(f"unsupported lane count {lanes}")


def gate_row(matrix, lanes, pass_index, beat):
    segments, outputs, _, _ = lane_layout(lanes)
    row = np.zeros(lanes, dtype=np.int64)
    for lane in range(lanes):
        segment, output = divmod(lane, outputs)
        row[lane] = matrix[pass_index * outputs + output, beat * segments + segment]
    return row


def to_bytes(values):
    return np.asarray(values, dtype=np.int64) & 0xFF


def to_signed(values):
    return (np.asarray(values, dtype=np.int64) ^ 0x80) - 0x80


# Weight image

HEAD_WORD = 64 + 60
GATE_BIAS_WORD = 64 + 61
CANDIDATE_BIAS_WORD = 64 + 62


def write_image(weights, lanes):
    image = np.zeros((IMAGE_WORDS, WORD_BYTES), dtype=np.int64)
    owner = np.full((IMAGE_WORDS, WORD_BYTES), "", dtype=object)

    def place(word, first_byte, values, label):
        span = slice(first_byte, first_byte + len(values))
        if any(owner[word, span]):
            raise AssertionError(f"{label} overlaps {owner[word, span]} in word {word}")
        image[word, span] = to_bytes(values)
        owner[word, span] = label

    # Place gate rows
    _, _, passes, beats = lane_layout(lanes)
    for gate in "rzq":
        matrix = weights.gate(gate)
        for pass_index in range(passes):
            for beat in range(beats):
                row = gate_row(matrix, lanes, pass_index, beat)
                for bank, word, first, count in row_places(lanes, gate, pass_index, beat):
                    place(64 * bank + word, 0, row[first:first + count],
                          f"{gate}{pass_index}.{beat}")

    # Place head and biases
    place(HEAD_WORD, 0, weights.wh, "wh")
    place(GATE_BIAS_WORD, 0, weights.br, "br")
    place(GATE_BIAS_WORD, 16, weights.bz, "bz")
    place(CANDIDATE_BIAS_WORD, 0, weights.bq, "bq")
    place(CANDIDATE_BIAS_WORD, 16, [weights.bh], "bh")
    return image


def image_rows(image, lanes, gate):
    """Return the signed weight bytes that each lane takes, indexed [pass, beat, lane]."""
    _, _, passes, beats = lane_layout(lanes)
    rows = np.zeros((passes, beats, lanes), dtype=np.int64)
    for pass_index in range(passes):
        for beat in range(beats):
            for bank, word, first, count in row_places(lanes, gate, pass_index, beat):
                rows[pass_index, beat, first:first + count] = image[64 * bank + word, :count]
    return to_signed(rows)


def read_image(image, lanes):
    segments, outputs, passes, beats = lane_layout(lanes)
    matrices = {}
    for gate in "rzq":
        rows = image_rows(image, lanes, gate)
        matrix = np.zeros((HIDDEN, INPUTS), dtype=np.int64)
        for pass_index in range(passes):
            for beat in range(beats):
                for lane in range(lanes):
                    segment, output = divmod(lane, outputs)
                    matrix[pass_index * outputs + output, beat * segments + segment] = \
                        rows[pass_index, beat, lane]
        matrices[gate] = matrix
    signed = to_signed(image)
    return Weights(wr=matrices["r"], wz=matrices["z"], wq=matrices["q"],
                   wh=signed[HEAD_WORD, 0:16],
                   br=signed[GATE_BIAS_WORD, 0:16], bz=signed[GATE_BIAS_WORD, 16:32],
                   bq=signed[CANDIDATE_BIAS_WORD, 0:16],
                   bh=int(signed[CANDIDATE_BIAS_WORD, 16]))


def check_image(weights, lanes):
    image = write_image(weights, lanes)
    if not read_image(image, lanes).equals(weights):
        raise AssertionError(f"weight image at {lanes} lanes does not read back")
    rebuilt = write_image(read_image(image, lanes), lanes)
    if not np.array_equal(rebuilt, image):
        raise AssertionError(f"weight image at {lanes} lanes has stray bytes")
    return image


def image_word(image, word):
    return int.from_bytes(bytes(int(b) for b in image[word]), "little")


def image_hex(image):
    return [f"{image_word(image, word):064x}" for word in range(IMAGE_WORDS)]


def image_from_hex(lines):
    image = np.zeros((IMAGE_WORDS, WORD_BYTES), dtype=np.int64)
    for word, line in enumerate(lines):
        image[word] = list(int(line, 16).to_bytes(WORD_BYTES, "little"))
    return image


# Segmented gate sums

def segmented_sums(rows, vectors, lanes):
    """Return per-segment partial sums [pixel, segment, output] as the lanes form them."""
    segments, outputs, passes, _ = lane_layout(lanes)
    partial = np.zeros((len(vectors), segments, HIDDEN), dtype=np.int64)
    for pass_index in range(passes):
        for segment in range(segments):
            lanes_of_segment = rows[pass_index, :, segment * outputs:(segment + 1) * outputs]
            first = pass_index * outputs
            partial[:, segment, first:first + outputs] = vectors[:, segment::segments] @ lanes_of_segment
    return partial


class GateArray:
    """Forms gate sums from the weight image of every lane count and checks them."""

    def __init__(self, weights, lane_counts=LANE_COUNTS):
        self.weights = weights
        self.rows = {}
        for lanes in lane_counts:
            image = check_image(weights, lanes)
            self.rows[lanes] = {gate: image_rows(image, lanes, gate) for gate in "rzq"}

    def sums(self, gate, vectors):
        plain = vectors @ self.weights.gate(gate).T
        for lanes, rows in self.rows.items():
            partial = segmented_sums(rows[gate], vectors, lanes)
            if np.abs(partial).max(initial=0) >= 1 << (ACCUMULATOR_BITS - 1):
                raise AssertionError(f"{gate} partial sum at {lanes} lanes overflows the accumulator")
            segmented = partial.sum(axis=1)
            if not np.array_equal(segmented, plain):
                raise AssertionError(f"segmented {gate} sums at {lanes} lanes differ from the plain sums")
        return plain


# Update cell

def gate_activation(bias, sums):
    return sat12(bias[None, :] + shift_right(sums, 7))


def reset_hidden(r, hidden):
    return shift_right(r * hidden, 8)


def candidate(aq):
    return sat8(shift_right(tanh(aq), 1))


def blend(hidden, z, qh):
    return sat8(hidden + shift_right(z * (qh - hidden), 8))


def head(weights, hidden):
    return weights.bh + shift_right(hidden @ weights.wh, 10)


def update_disparity(disparity, delta):
    new = clamp(disparity + delta, 0, DISPARITY_MAX)
    return new, new - disparity


def memory_word(update, disparity):
    return ((np.asarray(update, dtype=np.int64) & 0xFFFF) << 16) | disparity


def confidence(update):
    return 65535 - 64 * np.abs(update)


def output_word(disparity, update):
    # A pixel at the top of the search range may lie nearer than the range reaches
    trusted = np.asarray(disparity) != DISPARITY_MAX
    return (np.where(trusted, confidence(update), 0) << 16) | disparity


def iterate(gates, weights, levels, hidden, disparity, context):
    window = lookup(levels, disparity)
    x = np.concatenate([hidden, window, context[:, :8]], axis=1)
    sum_r = gates.sums("r", x)
    sum_z = gates.sums("z", x)
    ar = gate_activation(weights.br, sum_r)
    az = gate_activation(weights.bz, sum_z)
    r = sigmoid(ar)
    z = sigmoid(az)
    rh = reset_hidden(r, hidden)
    y = np.concatenate([window, context[:, :8], rh], axis=1)
    sum_q = gates.sums("q", y)
    aq = gate_activation(weights.bq, sum_q)
    qh = candidate(aq)
    new_hidden = blend(hidden, z, qh)
    delta = head(weights, new_hidden)
    new_disparity, update = update_disparity(disparity, delta)
    return dict(window=window, x=x, y=y, sum_r=sum_r, sum_z=sum_z, sum_q=sum_q,
                ar=ar, az=az, r=r, z=z, rh=rh, aq=aq, qh=qh, hidden=new_hidden,
                delta=delta, disparity=new_disparity, update=update,
                word=memory_word(update, new_disparity))


# Whole tile

def pixels(array, width):
    """Flatten [row, column, ...] to pixel order, row 0 then row 1."""
    return np.concatenate([array[0][:width], array[1][:width]], axis=0)


def trace_tile(left, right, context, weights, width, iterations, lane_counts=LANE_COUNTS):
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    context = pixels(np.asarray(context, dtype=np.int64), width)
    gates = GateArray(weights, lane_counts)

    # Build the pyramid
    sums = correlation_sums(left, right, width)
    levels = pyramid(requantize(sums))

    # Refine
    initial = init_hidden(context)
    hidden = initial
    disparity = np.zeros(2 * width, dtype=np.int64)
    steps = []
    for _ in range(iterations):
        step = iterate(gates, weights, levels, hidden, disparity, context)
        steps.append(step)
        hidden = step["hidden"]
        disparity = step["disparity"]

    words = output_word(disparity, steps[-1]["update"])
    return dict(sums=sums, levels=levels, initial_hidden=initial, steps=steps,
                words=[int(word) for word in words])


def run_tile(left, right, context, weights, width, iterations, lane_counts=LANE_COUNTS):
    return trace_tile(left, right, context, weights, width, iterations, lane_counts)["words"]


# Feature words

def feature_words(left, right, context, width):
    def word(channels):
        return int.from_bytes(bytes(int(v) & 0xFF for v in channels), "little")

    words = []
    for group, columns in ((left, width), (right, width + DISPARITIES), (context, width)):
        for row in range(2):
            words.extend(word(group[row][column]) for column in range(columns))
    return words


def split_feature_words(words, width):
    def channels(word):
        return to_signed(list(int(word).to_bytes(CHANNELS, "little")))

    def group(first, columns):
        block = [channels(w) for w in words[first:first + 2 * columns]]
        return np.array(block, dtype=np.int64).reshape(2, columns, CHANNELS)

    left = group(0, width)
    right = group(2 * width, width + DISPARITIES)
    context = group(4 * width + 2 * DISPARITIES, width)
    return left, right, context
