# Weight and activation packer

import numpy as np

from model.reference import LANES, ROWS, TILES

SLOT_BITS = 96 // LANES
IMAGE_ROWS = 256
LANE_BYTES = IMAGE_ROWS * SLOT_BITS // 8
BUFFER_BYTES = 16
WINDOW_CHUNKS = 4
ROW_BITS = TILES * 96
BEAT_BITS = 256
NO_CURSOR = 1 << 20

# Padding rule
#
# The cursor of a lane at stream byte p is the column of the weight at byte p,
# the column of the next weight for a padding byte, 32*s for a bitmap byte of
# segment s, and none (infinite) past the end of the stream. With m(p) the
# smallest cursor of all lanes at byte p, every weight byte at byte q, for
# column c, must satisfy
#
#     c // 8 <= m(q + lookahead) // 8 + lead
#
# No image can deadlock under a rule whose lookahead is at most BUFFER_BYTES
# and whose lead is at most WINDOW_CHUNKS - 1. The packer first applies the
# tighter rule (0, 2), because a lane that waits at the window edge holds up
# the shared pop and starves the densest lane. It falls back to the widest
# safe rule when the tighter one overflows a lane. Each padding byte is placed
# just before the weight that would break the rule, so the padding is minimal.
PAD_RULES = ((0, 2), (BUFFER_BYTES, WINDOW_CHUNKS - 1))


class PackError(ValueError):
    pass


class WeightImage:
    def __init__(self, columns, streams, padding, rule):
        self.columns = columns
        self.rule = rule
        self.segments = columns // 32
        self.streams = streams
        self.padding = padding
        self.stream_rows = max(rows_for_bytes(len(stream)) for stream in streams)
        self.rows = image_rows(streams, self.stream_rows)

    def fill_beats(self):
        mask = (1 << BEAT_BITS) - 1
        beats = []
        for word in self.rows:
            for part in range(ROW_BITS // BEAT_BITS):
                beats.append((word >> (BEAT_BITS * part)) & mask)
        return beats


def check_columns(columns):
    if columns % 32 != 0 or not 32 <= columns <= 1024:
        raise PackError(f"column count {columns} is not a multiple of 32 from 32 to 1024")


def position(row):
    return row % TILES, row // TILES


def row_of(tile, lane):
    return TILES * lane + tile


def rows_for_bytes(count):
    return max(1, -(-8 * count // SLOT_BITS))


# Natural stream of one row
def lane_items(values):
    items = []
    for segment in range(len(values) // 32):
        chunk = values[32 * segment:32 * segment + 32]
        bitmap = 0
        for j, value in enumerate(chunk):
            if value != 0:
                bitmap |= 1 << j
        for i in range(4):
            items.append(("bitmap", 32 * segment, (bitmap >> (8 * i)) & 0xFF))
        for j, value in enumerate(chunk):
            if value != 0:
                items.append(("weight", 32 * segment + j, int(value) & 0xFF))
    return items


# Cursor column at every byte of a padded stream
def cursor_columns(items, padding):
    columns = []
    for index, (kind, column, _) in enumerate(items):
        columns.extend([column] * (padding[index] + 1))
    return columns


def check_matrix(matrix):
    matrix = np.asarray(matrix)
    if matrix.ndim != 2 or matrix.shape[0] != ROWS:
        raise PackError(f"matrix must have {ROWS} rows, got shape {matrix.shape}")
    check_columns(matrix.shape[1])
    if matrix.min() < -128 or matrix.max() > 127:
        raise PackError("matrix holds values outside INT8")
    return matrix


def pack(matrix, pad=True, rules=PAD_RULES):
    matrix = check_matrix(matrix)
    if not pad:
        return pack_with_rule(matrix, None)

    # Try the rules from the tightest
    for rule in rules[:-1]:
        try:
            return pack_with_rule(matrix, rule)
        except PackError:
            pass
    return pack_with_rule(matrix, rules[-1])


def pack_with_rule(matrix, rule):
    columns = matrix.shape[1]
    items = [lane_items(matrix[row].tolist()) for row in range(ROWS)]
    padding = [[0] * len(row_items) for row_items in items]

    # Insert padding until no weight byte breaks the rule
    while rule is not None:
        lookahead, lead = rule
        cursors = [cursor_columns(items[row], padding[row]) for row in range(ROWS)]
        longest = max(len(c) for c in cursors)
        if longest > LANE_BYTES:
            break
        table = np.full((ROWS, longest + lookahead + 1), NO_CURSOR, dtype=np.int64)
        for row in range(ROWS):
            table[row, :len(cursors[row])] = cursors[row]
        smallest_chunk = table.min(axis=0) // 8
        changed = False
        for row in range(ROWS):
            offset = 0
            for index, (kind, column, _) in enumerate(items[row]):
                offset += padding[row][index]
                if kind == "weight":
                    if column // 8 > smallest_chunk[offset + lookahead] + lead:
                        reach = int(np.searchsorted(smallest_chunk, column // 8 - lead, side="left"))
                        padding[row][index] += max(1, reach - lookahead - offset)
                        changed = True
                        break
                offset += 1
        if not changed:
            break

    # Build the byte streams
    streams = []
    for row in range(ROWS):
        stream = []
        for index, (_, _, byte) in enumerate(items[row]):
            stream.extend([0] * padding[row][index])
            stream.append(byte)
        if len(stream) > LANE_BYTES:
            tile, lane = position(row)
            raise PackError(
                f"row {row} (tile {tile} lane {lane}) needs {len(stream)} stream bytes, "
                f"more than {LANE_BYTES} ({IMAGE_ROWS} image rows)")
        streams.append(stream)
    return WeightImage(columns, streams, [sum(counts) for counts in padding], rule)


# Interleave the lane streams into image rows
def image_rows(streams, stream_rows):
    slot_mask = (1 << SLOT_BITS) - 1
    rows = [0] * stream_rows
    for row, stream in enumerate(streams):
        tile, lane = position(row)
        bits = int.from_bytes(bytes(stream), "little")
        shift = 96 * tile + SLOT_BITS * lane
        for r in range(stream_rows):
            rows[r] |= ((bits >> (SLOT_BITS * r)) & slot_mask) << shift
    return rows


# Recover the lane streams and the dense matrix from image rows
def unpack(rows, columns):
    check_columns(columns)
    slot_mask = (1 << SLOT_BITS) - 1
    matrix = np.zeros((ROWS, columns), dtype=np.int64)
    for row in range(ROWS):
        tile, lane = position(row)
        shift = 96 * tile + SLOT_BITS * lane
        bits = 0
        for r, word in enumerate(rows):
            bits |= ((word >> shift) & slot_mask) << (SLOT_BITS * r)
        stream = bits.to_bytes(len(rows) * SLOT_BITS // 8 + 1, "little")
        index = 0
        for segment in range(columns // 32):
            if index + 4 > len(stream):
                raise PackError(f"row {row} stream ends inside the bitmap of segment {segment}")
            bitmap = int.from_bytes(stream[index:index + 4], "little")
            index += 4
            for j in range(32):
                if not bitmap >> j & 1:
                    continue
                while index < len(stream) and stream[index] == 0:
                    index += 1
                if index >= len(stream):
                    raise PackError(f"row {row} stream ends before column {32 * segment + j}")
                byte = stream[index]
                matrix[row, 32 * segment + j] = byte - 256 if byte >= 128 else byte
                index += 1
    return matrix


# Activation buffer words and fill beats
def activation_words(tokens):
    tokens = np.asarray(tokens)
    if tokens.ndim != 2 or tokens.shape[0] != 2:
        raise PackError(f"tokens must have shape (2, columns), got {tokens.shape}")
    check_columns(tokens.shape[1])
    words = []
    for k in range(tokens.shape[1] // 8):
        for token in range(2):
            word = 0
            for i in range(8):
                word |= (int(tokens[token, 8 * k + i]) & 0xFF) << (8 * i)
            words.append(word)
    return words


def activation_fill_beats(tokens):
    words = activation_words(tokens)
    beats = []
    for k in range(len(words) // 4):
        beat = 0
        for i in range(4):
            beat |= words[4 * k + i] << (64 * i)
        beats.append(beat)
    return beats
