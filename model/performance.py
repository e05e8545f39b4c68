# Cycle-level performance model

import collections
import types

import numpy as np

from model import packer
from model.packer import BUFFER_BYTES, SLOT_BITS, TILES, WINDOW_CHUNKS, position
from model.reference import LANES, ROWS

QUEUE_ENTRIES = 4
WEIGHT_FIFO_WORDS = 12
SKID_ENTRIES = 2
NO_PROGRESS_CYCLES = 200

# Top and tile latencies in core cycles
#
# These give a credit loop of 9 cycles to a south tile and 13 to a north tile,
# and a first activation chunk at S0 four cycles after the start.
FEEDER_START = 1
TILE_START = 3
FEEDTHROUGH = 2
WEIGHT_LATENCY = 5
CREDIT_LATENCY = 4
RESULT_LATENCY = 2
ACTIVATION_READ_CYCLES = 2

# Butterfly, multiplier, low accumulator half and high accumulator half
PIPELINE_AFTER_PICK = 4

# Decoder choices as (items per cycle, bitmap taken whole)
#
# An item is a byte, or a whole bitmap where the bitmap is taken whole. At most
# one weight enters the queue per cycle. The tile's decoder is "bitmap", and the
# others stay for comparison.
DECODERS = {
    "byte": (1, False),
    "bitmap": (1, True),
    "bitmap_weight": (2, True),
    "two_bytes": (2, False),
}
DEFAULT_DECODER = "bitmap"

BITMAP = 0
WEIGHT = 1
PADDING = 2


class NoProgress(RuntimeError):
    pass


def north(tile):
    return tile >= TILES // 2


# Parse a lane stream into per-byte kind, cursor column and value
def parse_stream(stream, segments):
    kinds = []
    columns = []
    values = []
    index = 0
    for segment in range(segments):
        bitmap = int.from_bytes(bytes(stream[index:index + 4]), "little")
        for _ in range(4):
            kinds.append(BITMAP)
            columns.append(32 * segment)
            values.append(0)
        index += 4
        for j in range(32):
            if not bitmap >> j & 1:
                continue
            while stream[index] == 0:
                kinds.append(PADDING)
                columns.append(32 * segment + j)
                values.append(0)
                index += 1
            byte = stream[index]
            kinds.append(WEIGHT)
            columns.append(32 * segment + j)
            values.append(byte - 256 if byte >= 128 else byte)
            index += 1
    return kinds, columns, values


def conflict(row_a, column_a, row_b, column_b):
    column_a &= 31
    column_b &= 31
    if column_a == column_b:
        return False
    difference = row_a ^ row_b
    if difference & 1 == 0 and column_a >> 1 == column_b >> 1:
        return True
    return difference & 3 == 0 and column_a >> 2 == column_b >> 2


class Lane:
    def __init__(self, stream, segments):
        self.kinds, self.columns, self.values = parse_stream(stream, segments)
        self.length = len(self.kinds)
        self.weights = self.kinds.count(WEIGHT)
        self.received_bits = 0
        self.consumed = 0
        self.queue = collections.deque()
        self.sums = [0, 0]
        self.last_accumulate = -1
        self.issues = []

    def decoded(self):
        return self.consumed >= self.length

    def cursor(self):
        if self.queue:
            return self.queue[0][0]
        if self.consumed < self.length:
            return self.columns[self.consumed]
        return packer.NO_CURSOR


class Tile:
    def __init__(self, index, image):
        self.index = index
        self.start = TILE_START + (FEEDTHROUGH if north(index) else 0)
        self.weight_latency = WEIGHT_LATENCY + (FEEDTHROUGH if north(index) else 0)
        self.credit_latency = CREDIT_LATENCY + (FEEDTHROUGH if north(index) else 0)
        self.result_latency = RESULT_LATENCY + (FEEDTHROUGH if north(index) else 0)
        self.lanes = [Lane(image.streams[packer.row_of(index, lane)], image.segments)
                      for lane in range(LANES)]
        self.fifo = collections.deque()
        self.popped = 0
        self.base = 0
        self.received = 0
        self.skid = collections.deque()
        self.ready = False
        self.output = None
        self.snapshot = [None] * LANES
        self.picked_before = [False] * LANES
        self.in_flight = []
        self.done_cycle = None


def simulate(image, tokens, decoder=DEFAULT_DECODER, buffer_bytes=BUFFER_BYTES,
             no_progress_cycles=NO_PROGRESS_CYCLES):
    items_per_cycle, whole_bitmap = DECODERS[decoder]
    buffer_bits = 8 * buffer_bytes
    tokens = np.asarray(tokens).tolist()
    rows = image.stream_rows
    chunks = 4 * image.segments
    tiles = [Tile(t, image) for t in range(TILES)]

    # Take the densest row as the critical lane
    weights_per_row = [tiles[position(row)[0]].lanes[position(row)[1]].weights for row in range(ROWS)]
    critical_row = int(np.argmax(weights_per_row))
    critical_tile, critical_lane = position(critical_row)
    stalls = {}

    credits = [WEIGHT_FIFO_WORDS] * TILES
    credit_events = collections.defaultdict(list)
    next_row = 0
    feeder_output = None
    feeder_next = 0
    feeder_ready_cycle = FEEDER_START + ACTIVATION_READ_CYCLES
    result_arrival = [[None] * (2 * LANES) for _ in range(TILES)]
    beat_cycles = []
    last_progress = 0
    cycle = 0

    while True:
        progress = False

        # Return credits
        for t in credit_events.pop(cycle, []):
            credits[t] += 1

        # Issue one image row to every tile
        if cycle >= FEEDER_START and next_row < rows and min(credits) > 0:
            for tile in tiles:
                credits[tile.index] -= 1
                tile.fifo.append(cycle + tile.weight_latency)
            next_row += 1
            progress = True

        # Sample chain readies and output handshakes at the start of the cycle
        readies = [tile.ready for tile in tiles]
        outputs = [tile.output for tile in tiles]
        advancing = []
        for t, tile in enumerate(tiles):
            downstream_ready = readies[t + 1] if t + 1 < TILES else True
            advancing.append(tile.output is not None and downstream_ready)

        for t, tile in enumerate(tiles):
            active = cycle >= tile.start and tile.done_cycle is None
            lanes = tile.lanes

            # Pop a weight word when every lane has room for a slot
            pop = False
            if active and tile.fifo and tile.fifo[0] <= cycle and tile.popped < rows:
                pop = all(lane.decoded() or lane.received_bits - 8 * lane.consumed <= buffer_bits - SLOT_BITS
                          for lane in lanes)

            # Read the window for last cycle's picks in the butterfly stage
            # The drop rule keeps no record of granted requests, so this read checks that
            # every picked chunk is still held one cycle after its pick.
            for l, column, value in tile.in_flight:
                if not tile.base <= column // 8 < tile.received:
                    raise AssertionError(f"t{t} lane {l} column {column} left the window before its read")
                lanes[l].sums[0] += value * tokens[0][column]
                lanes[l].sums[1] += value * tokens[1][column]

            # Snapshot queues and window for S1
            window_low = tile.base
            window_high = tile.received
            snapshot = []
            for lane in lanes:
                entries = []
                for entry in list(lane.queue)[:2]:
                    chunk = entry[0] // 8
                    entries.append((entry[0], entry[1], window_low <= chunk < window_high))
                snapshot.append(entries)

            # Compute cursors before this cycle's updates
            smallest_cursor = min(lane.cursor() for lane in lanes)

            # Pick in S2 from the previous snapshot
            # The priority pointer starts at lane 0 in the first cycle of every product.
            picks = []
            if active:
                pointer = (cycle - tile.start) % LANES
                for offset in range(LANES):
                    l = (pointer + offset) % LANES
                    entries = tile.snapshot[l]
                    slot = 1 if tile.picked_before[l] else 0
                    candidate = entries[slot] if entries is not None and len(entries) > slot else None
                    reason = None
                    if candidate is None:
                        reason = "empty"
                    elif not candidate[2]:
                        reason = "window"
                    elif any(conflict(l, candidate[0], other, column) for other, column, _ in picks):
                        reason = "conflict"
                    else:
                        picks.append((l, candidate[0], candidate[1]))
                    if t == critical_tile and l == critical_lane and reason is not None:
                        stalls[cycle] = reason
            picked_now = [False] * LANES
            for l, column, value in picks:
                lane = lanes[l]
                head = lane.queue.popleft()
                if head != (column, value):
                    raise AssertionError(f"t{t} lane {l}: S2 picked an entry that is not the queue head")
                picked_now[l] = True
                lane.last_accumulate = cycle + PIPELINE_AFTER_PICK
                lane.issues.append(cycle)
                progress = True

            # Decode bytes from the stream buffers
            if active:
                for lane, was_picked in zip(lanes, picked_now):
                    queue_length = len(lane.queue) + (1 if was_picked else 0)
                    available = lane.received_bits // 8 - lane.consumed
                    budget = items_per_cycle
                    weights_taken = 0
                    while budget > 0 and lane.consumed < lane.length and available > 0:
                        kind = lane.kinds[lane.consumed]
                        if kind == BITMAP:
                            width = 4 if whole_bitmap else 1
                            if available < width:
                                break
                            lane.consumed += width
                            available -= width
                        elif kind == WEIGHT:
                            if weights_taken or queue_length >= QUEUE_ENTRIES:
                                break
                            lane.queue.append((lane.columns[lane.consumed], lane.values[lane.consumed]))
                            queue_length += 1
                            weights_taken += 1
                            lane.consumed += 1
                            available -= 1
                        else:
                            lane.consumed += 1
                            available -= 1
                        budget -= 1
                        progress = True

            # Deliver the popped slot
            if pop:
                for lane in lanes:
                    if not lane.decoded():
                        lane.received_bits += SLOT_BITS
                tile.fifo.popleft()
                tile.popped += 1
                credit_events[cycle + tile.credit_latency].append(t)
                progress = True

            # Drop the base chunk once every cursor has passed it
            if tile.base < window_high and smallest_cursor >= 8 * (tile.base + 1):
                tile.base += 1
                progress = True

            # Move a chunk from the skid buffer into the window and output
            output_free = tile.output is None or advancing[t]
            if advancing[t]:
                tile.output = None
                progress = True
            if active and tile.skid and window_high - window_low < WINDOW_CHUNKS and output_free:
                chunk = tile.skid.popleft()
                if chunk != tile.received:
                    raise AssertionError(f"t{t} received chunk {chunk} out of order")
                tile.received += 1
                tile.output = chunk
                progress = True

            tile.snapshot = snapshot
            tile.picked_before = picked_now
            tile.in_flight = picks

        # Hand chunks along the chain
        for t in range(1, TILES):
            if advancing[t - 1]:
                tiles[t].skid.append(outputs[t - 1])
        if feeder_output is not None and readies[0]:
            tiles[0].skid.append(feeder_output)
            feeder_output = None
            progress = True
        if feeder_output is None and feeder_next < chunks and cycle >= feeder_ready_cycle:
            feeder_output = feeder_next
            feeder_next += 1
            feeder_ready_cycle = cycle + ACTIVATION_READ_CYCLES

        # Detect finished tiles and register the skid ready
        for t, tile in enumerate(tiles):
            if tile.done_cycle is None and cycle >= tile.start:
                finished = all(lane.decoded() and not lane.queue and lane.last_accumulate < cycle
                               for lane in tile.lanes)
                if finished and tile.received == chunks and tile.popped == rows:
                    tile.done_cycle = cycle
                    for word in range(2 * LANES):
                        result_arrival[t][word] = cycle + 1 + word + tile.result_latency
                    progress = True
            active_next = cycle + 1 >= tile.start and tile.done_cycle is None
            tile.ready = active_next and len(tile.skid) < SKID_ENTRIES

        if all(tile.done_cycle is not None for tile in tiles):
            break

        if progress:
            last_progress = cycle
        elif cycle - last_progress >= no_progress_cycles:
            raise NoProgress(describe(tiles, cycle, next_row, rows, chunks, no_progress_cycles))
        cycle += 1

    # Collect result beats
    previous = -1
    for word in range(2 * LANES):
        ready = max(result_arrival[t][word] for t in range(TILES))
        previous = max(ready, previous + 1)
        beat_cycles.append(previous + 1)
    total_cycles = beat_cycles[-1] + 1

    # Gather sums and critical lane statistics
    sums = np.zeros((ROWS, 2), dtype=np.int64)
    for tile in tiles:
        for l, lane in enumerate(tile.lanes):
            sums[packer.row_of(tile.index, l)] = lane.sums
    critical = tiles[critical_tile].lanes[critical_lane]
    first, last = (critical.issues[0], critical.issues[-1]) if critical.issues else (0, -1)
    span = last - first + 1
    reasons = collections.Counter(reason for c, reason in stalls.items() if first <= c <= last)
    return types.SimpleNamespace(
        cycles=total_cycles,
        sums=sums,
        critical_row=critical_row,
        critical_weights=critical.weights,
        densest_weights=max(weights_per_row),
        critical_first_issue=first,
        critical_last_issue=last,
        critical_stalls=span - critical.weights,
        stall_share=(span - critical.weights) / span if span else 0.0,
        stall_reasons=dict(reasons),
        stream_rows=rows,
        buffer_bytes=buffer_bytes,
        decoder=decoder,
    )


def describe(tiles, cycle, next_row, rows, chunks, no_progress_cycles):
    lines = [f"no progress for {no_progress_cycles} cycles at cycle {cycle}: "
             f"feeder row {next_row} of {rows}"]
    for tile in tiles:
        states = []
        for l, lane in enumerate(tile.lanes):
            occupancy = lane.received_bits - 8 * lane.consumed
            states.append(f"l{l}:byte {lane.consumed}/{lane.length} buf {occupancy}b "
                          f"queue {len(lane.queue)} cursor {lane.cursor()}")
        lines.append(f"  t{tile.index}: popped {tile.popped}, window {tile.base}..{tile.received - 1} "
                     f"of {chunks}, skid {len(tile.skid)}; " + ", ".join(states))
    return "\n".join(lines)
