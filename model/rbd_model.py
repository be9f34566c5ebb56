# Dervock-RBD reference model

import collections

TILE_SIDE = 32
TILE_SAMPLES = 1024
PAIRS_PER_TILE = 512
PLANES = 4
PLANE_NAMES = "CMYK"
ALL_PLANES = 0xF
COORDINATE_MASK = 0x3FF
ADDRESS_MASK = 0xFFFFFFFF

KIND_LITERAL = 0
KIND_REPEAT = 1
KIND_COPY = 2
KIND_RESERVED = 3

PACKET_PAGE = 1
PACKET_BAND = 2
PACKET_TABLE = 3
PACKET_RECORD = 4

FLAG_PROTOCOL = 0x01
FLAG_PACKET = 0x02
FLAG_RECORD = 0x04
FLAG_START = 0x08
FLAG_FORMAT = (0x10, 0x20, 0x40, 0x80)

MAX_OUTSTANDING = 4
GROUP_BEATS = 32
MAX_BAND_TILES = 512

# A record this short can end before the fetch sequencer has queued the
# request that its start allows, so a table right behind it could still see
# the old bank state.
SETTLE_BEATS = 16


class ModelError(Exception):
    """A script whose outcome the interface leaves open or timing-dependent."""


Run = collections.namedtuple("Run", "kind length values")
DecodeResult = collections.namedtuple("DecodeResult", "samples error failing_position needs")
Page = collections.namedtuple("Page", "rotation enables width height")
Band = collections.namedtuple("Band", "width height origin_x origin_y base")
Request = collections.namedtuple("Request", "address page x y")
Tile = collections.namedtuple("Tile", "enables rotation x y pairs")

DEFAULT_PAGE = Page(0, ALL_PLANES, 1024, 1024)


# Codec

def encode_runs(runs):
    code = bytearray()
    for run in runs:
        code.append(((run.kind & 3) << 6) | ((run.length - 1) & 63))
        if run.kind == KIND_LITERAL:
            code.extend(run.values)
        elif run.kind == KIND_REPEAT:
            code.append(run.values)
    return bytes(code)


def code_to_beats(code):
    padded = bytes(code) + bytes(-len(code) % 8)
    return [padded[index:index + 8] for index in range(0, len(padded), 8)]


def decode_plane(beats):
    code = b"".join(beats)
    samples = [0] * TILE_SAMPLES
    needs = [None] * len(code)
    position = 0
    index = 0
    error = None

    # Walk the runs
    while position < TILE_SAMPLES:
        if index >= len(code):
            error = "short"
            break
        header = code[index]
        kind = header >> 6
        length = (header & 63) + 1
        needs[index] = position
        index += 1
        if kind == KIND_RESERVED:
            error = "reserved"
            break
        if position + length > TILE_SAMPLES:
            error = "overlong"
            break
        if kind == KIND_LITERAL:
            for _ in range(length):
                if index >= len(code):
                    error = "short"
                    break
                needs[index] = position
                samples[position] = code[index]
                index += 1
                position += 1
            if error:
                break
        elif kind == KIND_REPEAT:
            if index >= len(code):
                error = "short"
                break
            needs[index] = position
            value = code[index]
            index += 1
            for _ in range(length):
                samples[position] = value
                position += 1
        else:
            for _ in range(length):
                samples[position] = samples[position - TILE_SIDE] if position >= TILE_SIDE else 0
                position += 1

    # Flag whole beats after the completing beat
    if error is None:
        completing_beat = (index - 1) // 8
        if len(beats) > completing_beat + 1:
            return DecodeResult(samples, "long", None, needs)
        return DecodeResult(samples, None, None, needs)

    # Fill from the row above to the tile end, as a copy run does
    for fill in range(position, TILE_SAMPLES):
        samples[fill] = samples[fill - TILE_SIDE] if fill >= TILE_SIDE else 0
    return DecodeResult(samples, error, position, needs)


def beat_needs(beats):
    needs = decode_plane(beats).needs
    result = []
    for beat in range(len(beats)):
        read = [need for need in needs[beat * 8:beat * 8 + 8] if need is not None]
        result.append(min(read) if read else TILE_SAMPLES)
    return result


def compress(samples):
    runs = []
    position = 0

    def above(index):
        return samples[index - TILE_SIDE] if index >= TILE_SIDE else 0

    def repeat_length(start):
        length = 1
        while start + length < TILE_SAMPLES and length < 64 and samples[start + length] == samples[start]:
            length += 1
        return length

    def copy_length(start):
        length = 0
        while start + length < TILE_SAMPLES and length < 64 and samples[start + length] == above(start + length):
            length += 1
        return length

    # Choose the cheapest run at each position
    while position < TILE_SAMPLES:
        copy = copy_length(position)
        repeat = repeat_length(position)
        if copy >= 2 and copy >= repeat:
            runs.append(Run(KIND_COPY, copy, None))
            position += copy
            continue
        if repeat >= 3:
            runs.append(Run(KIND_REPEAT, repeat, samples[position]))
            position += repeat
            continue
        end = position + 1
        while end < TILE_SAMPLES and end - position < 64:
            if copy_length(end) >= 2 or repeat_length(end) >= 3:
                break
            end += 1
        runs.append(Run(KIND_LITERAL, end - position, list(samples[position:end])))
        position = end
    return runs


# Tile records

def record_header(lengths):
    value = PACKET_RECORD << 60
    for plane, length in enumerate(lengths):
        value |= (length & 0x1FF) << (9 * plane)
    return value


def order_beats(plane_beats, order):
    # Break ties C, M, Y, K as the producer does, or K, Y, M, C, which is also legal
    if order in ("need", "need_reversed"):
        entries = []
        for plane, beats in enumerate(plane_beats):
            rank = PLANES - 1 - plane if order == "need_reversed" else plane
            for index, need in enumerate(beat_needs(beats)):
                entries.append((need, rank, index, plane))
        entries.sort()
        return [(plane, index) for _, _, index, plane in entries]
    if order == "round_robin":
        sequence = []
        taken = [0] * PLANES
        while any(taken[plane] < len(plane_beats[plane]) for plane in range(PLANES)):
            for plane in range(PLANES):
                if taken[plane] < len(plane_beats[plane]):
                    sequence.append((plane, taken[plane]))
                    taken[plane] += 1
        return sequence
    raise ValueError("unknown order " + order)


def build_record(plane_beats, order="need", lengths=None):
    if lengths is None:
        lengths = [len(beats) for beats in plane_beats]
    sequence = order_beats(plane_beats, order)
    words = [record_header(lengths)]
    for start in range(0, len(sequence), GROUP_BEATS):
        group = sequence[start:start + GROUP_BEATS]
        tag = 0
        for slot, (plane, _) in enumerate(group):
            tag |= plane << (2 * slot)
        words.append(tag)
        for plane, index in group:
            words.append(int.from_bytes(plane_beats[plane][index], "little"))
    return words


def record_beat_count(lengths):
    payload = sum(lengths)
    return 1 + payload + (payload + GROUP_BEATS - 1) // GROUP_BEATS


def parse_record(packet, enables):
    header = packet[0]
    lengths = [(header >> (9 * plane)) & 0x1FF for plane in range(PLANES)]
    error = any(lengths[plane] and not enables >> plane & 1 for plane in range(PLANES))

    # Lay out tag and payload slots from the lengths
    layout = []
    for payload in range(sum(lengths)):
        if payload % GROUP_BEATS == 0:
            layout.append(None)
        layout.append(payload % GROUP_BEATS)

    # Route the beats by their tags
    received = [[] for _ in range(PLANES)]
    tag = 0
    for position, word in enumerate(packet[1:]):
        if position >= len(layout):
            error = True
            continue
        slot = layout[position]
        if slot is None:
            tag = word
            continue
        plane = (tag >> (2 * slot)) & 3
        if not enables >> plane & 1 or len(received[plane]) >= lengths[plane]:
            error = True
            continue
        received[plane].append(word.to_bytes(8, "little"))
    if len(packet) - 1 < len(layout):
        error = True
    return received, error


def decode_record(packet, enables):
    received, record_error = parse_record(packet, enables)
    flags = FLAG_RECORD if record_error else 0
    planes = []
    for plane in range(PLANES):
        if not enables >> plane & 1:
            planes.append(None)
            continue
        result = decode_plane(received[plane])
        if result.error:
            flags |= FLAG_FORMAT[plane]
        planes.append(result.samples)
    return planes, flags


# Rotation and readout

def source_position(rotation, row, column, side=TILE_SIDE):
    last = side - 1
    if rotation == 0:
        return row, column
    if rotation == 1:
        return last - column, row
    if rotation == 2:
        return last - row, last - column
    return column, last - row


def rotate_samples(samples, rotation, side=TILE_SIDE):
    result = []
    for row in range(side):
        for column in range(side):
            source_row, source_column = source_position(rotation, row, column, side)
            result.append(samples[source_row * side + source_column])
    return result


def tile_pairs(planes, rotation):
    rotated = [rotate_samples(samples, rotation) if samples is not None else None for samples in planes]
    pairs = []
    for pair in range(PAIRS_PER_TILE):
        row = pair // 16
        column = 2 * (pair % 16)
        word = 0
        for plane, samples in enumerate(rotated):
            if samples is None:
                continue
            first = samples[row * TILE_SIDE + column]
            second = samples[row * TILE_SIDE + column + 1]
            word |= (first | second << 8) << (16 * plane)
        pairs.append(word)
    return pairs


def tile_checksum(pairs):
    total = 0
    for index, word in enumerate(pairs):
        total = (total + (word ^ (index * 0x9E3779B97F4A7C15 & 0xFFFFFFFFFFFFFFFF))) & 0xFFFFFFFFFFFFFFFF
    return total


# Band walk

def output_coordinates(page, x, y):
    if page.rotation == 0:
        result = (x, y)
    elif page.rotation == 1:
        result = (page.height - 1 - y, x)
    elif page.rotation == 2:
        result = (page.width - 1 - x, page.height - 1 - y)
    else:
        result = (y, page.width - 1 - x)
    return result[0] & COORDINATE_MASK, result[1] & COORDINATE_MASK


def band_order(page, band):
    columns = [(band.origin_x + step) & COORDINATE_MASK for step in range(band.width)]
    rows = [(band.origin_y + step) & COORDINATE_MASK for step in range(band.height)]
    if page.rotation == 0:
        return [(x, y) for y in rows for x in columns]
    if page.rotation == 1:
        return [(x, y) for x in columns for y in reversed(rows)]
    if page.rotation == 2:
        return [(x, y) for y in reversed(rows) for x in reversed(columns)]
    return [(x, y) for x in reversed(columns) for y in rows]


def band_walk(page, band, offsets):
    walk = []
    for x, y in band_order(page, band):
        index = ((y - band.origin_y) & COORDINATE_MASK) * band.width + ((x - band.origin_x) & COORDINATE_MASK)
        address = (band.base + 64 * offsets[index]) & ADDRESS_MASK
        x_out, y_out = output_coordinates(page, x, y)
        walk.append(Request(address, page, x_out, y_out))
    return walk


# Stream packets

def page_packet(rotation, enables, width, height):
    word = PACKET_PAGE << 60
    word |= rotation & 3
    word |= (enables & 0xF) << 4
    word |= ((width - 1) & COORDINATE_MASK) << 8
    word |= ((height - 1) & COORDINATE_MASK) << 18
    return [word]


def band_packet(band):
    word = PACKET_BAND << 60
    word |= (band.width - 1) & COORDINATE_MASK
    word |= ((band.height - 1) & COORDINATE_MASK) << 10
    word |= (band.origin_x & COORDINATE_MASK) << 20
    word |= (band.origin_y & COORDINATE_MASK) << 30
    return [word, band.base & ADDRESS_MASK]


def table_packet(offsets):
    words = [PACKET_TABLE << 60 | (len(offsets) - 1) & 0x3FF]
    for start in range(0, len(offsets), 4):
        word = 0
        for slot, offset in enumerate(offsets[start:start + 4]):
            word |= (offset & 0xFFFF) << (16 * slot)
        words.append(word)
    return words


def decode_page(word):
    return Page(word & 3, word >> 4 & 0xF, (word >> 8 & COORDINATE_MASK) + 1, (word >> 18 & COORDINATE_MASK) + 1)


def decode_band(header, base):
    return Band((header & COORDINATE_MASK) + 1, (header >> 10 & COORDINATE_MASK) + 1,
                header >> 20 & COORDINATE_MASK, header >> 30 & COORDINATE_MASK, base & ADDRESS_MASK)


# Block

class Bank:
    def __init__(self, page, band, offsets):
        self.page = page
        self.band = band
        self.walk = band_walk(page, band, offsets)
        self.queued = 0

    def released(self):
        return self.queued >= len(self.walk)


class Block:
    def __init__(self):
        self.requests = []
        self.tiles = []
        self.log = []
        self.core_reset()

    # Reset behaviour
    def core_reset(self):
        self.flags = 0
        self.staged_page = DEFAULT_PAGE
        self.staged_band = None
        self.clear_fabric_state()

        # Count the start as high at the edge before the first one out of reset
        self.start_low_before = False
        self.log.append("core reset")

    def fabric_reset(self):
        self.clear_fabric_state()
        self.log.append("fabric reset")

    def clear_fabric_state(self):
        self.current = None
        self.other = None
        self.outstanding = collections.deque()
        self.packet = []
        self.risk_beats = 0
        self.header_risk = False

    def mark(self):
        self.requests.append(None)
        self.tiles.append(None)

    def settle_time(self):
        self.risk_beats = 0

    # Start flag
    def screener_edge(self, start, ready):
        """One core clock edge at the east port: a start that rises while ready is low sets the flag."""
        if start and not ready and self.start_low_before:
            self.flags |= FLAG_START
        self.start_low_before = not start

    def screener_edges(self, levels):
        for start, ready in levels:
            self.screener_edge(start, ready)

    # Stream input
    def beat(self, data, last, tkeep=0xFF, answer=False):
        if tkeep != 0xFF:
            self.flags |= FLAG_PROTOCOL
        if not self.packet:
            self.header_risk = self.risk_beats > 0
        self.risk_beats = max(self.risk_beats - 1, 0)
        self.packet.append(data)
        if last:
            packet = self.packet
            self.packet = []
            self.process(packet, answer)

    def send(self, words, answer=False):
        for index, word in enumerate(words):
            self.beat(word, index == len(words) - 1, answer=answer)

    def oldest_request(self):
        if not self.outstanding:
            raise ModelError("a record is answered while no request is outstanding")
        return self.outstanding[0]

    def process(self, packet, answer):
        kind = packet[0] >> 60
        risk = self.header_risk
        if kind == PACKET_PAGE:
            if len(packet) != 1:
                self.flags |= FLAG_PACKET
                return
            self.staged_page = decode_page(packet[0])
        elif kind == PACKET_BAND:
            if len(packet) != 2:
                self.flags |= FLAG_PACKET
                return
            band = decode_band(packet[0], packet[1])
            if band.width * band.height > MAX_BAND_TILES:
                self.flags |= FLAG_PACKET
                return
            self.staged_band = band
        elif kind == PACKET_TABLE:
            self.table(packet, risk)
        elif kind == PACKET_RECORD:
            self.record(packet, answer)
        else:
            self.flags |= FLAG_PACKET

    def table(self, packet, risk):
        count = (packet[0] & 0x3FF) + 1
        if self.other is not None:
            self.flags |= FLAG_PACKET
            self.log.append("table dropped, other bank loaded")
            return
        if risk:
            raise ModelError("table header right behind a bank swap: outcome depends on timing")
        if count > MAX_BAND_TILES:
            self.flags |= FLAG_PACKET
            self.log.append("table dropped, over 512 offsets")
            return
        if len(packet) != 1 + (count + 3) // 4:
            self.flags |= FLAG_PACKET
            self.log.append("table dropped, wrong length")
            return
        if self.staged_band is None:
            raise ModelError("table without band settings since reset")
        if count < self.staged_band.width * self.staged_band.height:
            raise ModelError("table shorter than its band")
        offsets = []
        for word in packet[1:]:
            for slot in range(4):
                offsets.append(word >> (16 * slot) & 0xFFFF)
        self.other = Bank(self.staged_page, self.staged_band, offsets[:count])
        self.log.append("table loaded")
        self.settle(SETTLE_BEATS)

    def record(self, packet, answer):
        if not self.outstanding:
            self.flags |= FLAG_RECORD
            self.log.append("record without request")
            return
        if not answer:
            raise ModelError("a record sent as plain beats would answer a request behind the DMA model's back")
        request = self.outstanding.popleft()
        planes, flags = decode_record(packet, request.page.enables)
        self.flags |= flags
        self.tiles.append(Tile(request.page.enables, request.page.rotation, request.x, request.y,
                               tile_pairs(planes, request.page.rotation)))
        self.settle(SETTLE_BEATS - len(packet))

    # Fetch sequencer and bank swap
    def settle(self, window):
        while True:
            if self.current is not None:
                while not self.current.released() and len(self.outstanding) < MAX_OUTSTANDING:
                    request = self.current.walk[self.current.queued]
                    self.current.queued += 1
                    self.outstanding.append(request)
                    self.requests.append(request.address)
            if (self.current is None or self.current.released()) and self.other is not None:
                self.current = self.other
                self.other = None
                self.risk_beats = max(self.risk_beats, window)
                continue
            break


# Throughput estimate

class FlowEstimate:
    """Rough core-cycle count of a stream of records, for planning run lengths only."""

    FABRIC_RATE = 7.142 / 8.0
    INGRESS_DEPTH = 8
    FIFO_DEPTH = 8
    READOUT = 518
    LIMIT = 20_000_000

    def __init__(self, screener_delay=0):
        self.screener_delay = screener_delay

    def run(self, records):
        # Each record is (beat planes in stream order, -1 for header and tags; per-plane beat needs)
        stream = collections.deque()
        for number, (planes, _) in enumerate(records):
            for plane in planes:
                stream.append((number, plane))
        arrived = collections.Counter()
        ingress = collections.deque()
        fifo = [collections.deque() for _ in range(PLANES)]
        credit = 0.0
        cycle = 0
        tile = 0
        decoding = False
        position = [0] * PLANES
        wanted = [0] * PLANES
        consumed = [0] * PLANES
        ready_times = []
        start_times = []
        while len(start_times) < len(records):
            cycle += 1
            if cycle > self.LIMIT:
                raise ModelError("flow estimate did not finish")

            # Feed the ingress FIFO at the fabric rate
            credit = min(credit + self.FABRIC_RATE, 1.0)
            if credit >= 1.0 and stream and len(ingress) < self.INGRESS_DEPTH:
                ingress.append(stream.popleft())
                credit -= 1.0

            # Route one beat a cycle into its plane FIFO
            if ingress:
                number, plane = ingress[0]
                if plane < 0:
                    ingress.popleft()
                elif len(fifo[plane]) < self.FIFO_DEPTH:
                    fifo[plane].append(number)
                    arrived[number, plane] += 1
                    ingress.popleft()

            # Start a tile when its buffer is free and no other tile waits full
            if not decoding and tile < len(records):
                buffer_free = tile < 2 or len(start_times) >= tile - 1 and cycle >= start_times[tile - 2] + self.READOUT
                other_started = tile < 1 or len(start_times) >= tile - 1
                if buffer_free and other_started:
                    decoding = True
                    position = [0] * PLANES
                    wanted = [0] * PLANES
                    consumed = [0] * PLANES

            # Decode two samples a cycle in each plane that has its bytes
            if decoding:
                needs = records[tile][1]
                finished = True
                for plane in range(PLANES):
                    plane_needs = needs[plane]
                    if position[plane] < TILE_SAMPLES:
                        while wanted[plane] < len(plane_needs) and plane_needs[wanted[plane]] <= position[plane] + 1:
                            wanted[plane] += 1
                        if arrived[tile, plane] >= wanted[plane]:
                            position[plane] += 2
                    while consumed[plane] < arrived[tile, plane]:
                        following = consumed[plane] + 1
                        if position[plane] < TILE_SAMPLES and following < len(plane_needs) and plane_needs[following] > position[plane]:
                            break
                        fifo[plane].popleft()
                        consumed[plane] += 1
                    if position[plane] < TILE_SAMPLES or consumed[plane] < len(plane_needs):
                        finished = False
                if finished:
                    ready_times.append(cycle)
                    tile += 1
                    decoding = False

            # Start the readout when the tile is ready and the previous one is out
            started = len(start_times)
            if started < len(ready_times):
                previous_end = start_times[-1] + self.READOUT if start_times else 0
                if cycle >= max(ready_times[started], previous_end) + self.screener_delay:
                    start_times.append(cycle)
        return start_times, cycle + self.READOUT


def record_flow(words, enables=ALL_PLANES):
    """Beat planes and per-plane needs of a record, for FlowEstimate."""
    planes = [-1]
    header = words[0]
    lengths = [(header >> (9 * plane)) & 0x1FF for plane in range(PLANES)]
    tag = 0
    layout = []
    for payload in range(sum(lengths)):
        if payload % GROUP_BEATS == 0:
            layout.append(None)
        layout.append(payload % GROUP_BEATS)
    for position, word in enumerate(words[1:]):
        slot = layout[position] if position < len(layout) else None
        if slot is None:
            tag = word
            planes.append(-1)
            continue
        plane = (tag >> (2 * slot)) & 3
        planes.append(plane if enables >> plane & 1 else -1)
    received, _ = parse_record(words, enables)
    needs = [beat_needs(beats) if enables >> plane & 1 else [] for plane, beats in enumerate(received)]
    return planes, needs
