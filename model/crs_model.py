"""Transaction-level reference model of the Kembs-CRS block."""

from dataclasses import dataclass, field

WINDOW = 32
RING_WORDS = 4096
SEG_RECORDS = 256
QUEUE_DEPTH = 128
EPOCH_LIMIT = 255
MASK32 = 0xFFFF_FFFF

LIST = 0
STRIP = 1
FAN = 2
RESERVED_TOPOLOGY = 3

ERROR_SURPLUS_WORD = 1 << 0
ERROR_SURPLUS_RECORD = 1 << 1
ERROR_OVERSIZED = 1 << 2
ERROR_TOPOLOGY = 1 << 3

CONTROL_FULL_REPLAY = 1 << 0


def stride(prim_count):
    if prim_count <= 64:
        size = 1
        while size < prim_count:
            size <<= 1
        return size
    return (prim_count + 63) // 64 * 64


def word_count(prim_count, inst_count):
    if prim_count == 0 or inst_count == 0:
        return 1
    verdicts = inst_count * stride(prim_count)
    return max(1, (verdicts + 63) // 64)


@dataclass
class Draw:
    topology: int = LIST
    prim_count: int = 0
    inst_count: int = 0
    first_inst: int = 0
    index_base: int = 0
    draw_id: int = 0

    @property
    def empty(self):
        return self.prim_count == 0 or self.inst_count == 0

    @property
    def words(self):
        return word_count(self.prim_count, self.inst_count)

    @property
    def stride(self):
        return stride(self.prim_count)

    @property
    def has_segments(self):
        return self.topology in (STRIP, FAN) and not self.empty

    def encode(self, reserved=0):
        value = 0
        value |= (self.topology & 0x3) << 1
        value |= (self.prim_count & 0xFFFFF) << 3
        value |= (self.inst_count & 0xFFFF) << 23
        value |= (self.first_inst & 0xFFFF) << 39
        value |= (self.index_base & MASK32) << 55
        value |= (self.draw_id & 0xFFF) << 87
        value |= (reserved & ((1 << 29) - 1)) << 99
        return value


MARKER = "marker"


def marker_bits(reserved=0):
    return 1 | ((reserved << 1) & ((1 << 128) - 2))


def decode_draw_port(value):
    if value & 1:
        return MARKER
    return Draw(
        topology=(value >> 1) & 0x3,
        prim_count=(value >> 3) & 0xFFFFF,
        inst_count=(value >> 23) & 0xFFFF,
        first_inst=(value >> 39) & 0xFFFF,
        index_base=(value >> 55) & MASK32,
        draw_id=(value >> 87) & 0xFFF,
    )


def find_segment(segments, p):
    """Index of the segment that holds primitive p; segments are (prim, index) pairs."""
    low = 0
    high = len(segments) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if segments[middle][0] <= p:
            low = middle
        else:
            high = middle - 1
    return low


def primitive_offsets(draw, segments, p):
    if draw.topology in (LIST, RESERVED_TOPOLOGY):
        base = draw.index_base + 3 * p
        return (base & MASK32, (base + 1) & MASK32, (base + 2) & MASK32)

    start, origin = segments[find_segment(segments, p)]
    q = p - start
    if draw.topology == FAN:
        offsets = (origin, origin + q + 1, origin + q + 2)
    elif q % 2 == 0:
        offsets = (origin + q, origin + q + 1, origin + q + 2)
    else:
        offsets = (origin + q + 1, origin + q, origin + q + 2)
    return tuple(value & MASK32 for value in offsets)


@dataclass
class Primitive:
    instance: int
    prim: int
    index0: int
    index1: int
    index2: int
    instance_id: int
    last: bool
    replay: bool
    draw_id: int

    def lane(self):
        return lane_bits(self.index0, self.index1, self.index2, self.instance_id,
                         self.last, self.replay, self.draw_id)


def lane_bits(index0, index1, index2, instance_id, last, replay, draw_id):
    value = index0 & MASK32
    value |= (index1 & MASK32) << 32
    value |= (index2 & MASK32) << 64
    value |= (instance_id & 0xFFFF) << 96
    value |= 1 << 112
    value |= int(bool(last)) << 113
    value |= int(bool(replay)) << 114
    value |= (draw_id & 0xFFF) << 115
    return value


def decode_lane(value):
    return {
        "index0": value & MASK32,
        "index1": (value >> 32) & MASK32,
        "index2": (value >> 64) & MASK32,
        "instance": (value >> 96) & 0xFFFF,
        "valid": (value >> 112) & 1,
        "last": (value >> 113) & 1,
        "replay": (value >> 114) & 1,
        "draw_id": (value >> 115) & 0xFFF,
        "spare": (value >> 127) & 1,
    }


def surviving_verdicts(draw, words, replay):
    """Verdict positions that are sent, in output order."""
    if draw.empty:
        return []
    size = draw.stride
    positions = []
    for instance in range(draw.inst_count):
        for p in range(draw.prim_count):
            v = instance * size + p
            if replay or (words[v // 64] >> (v % 64)) & 1:
                positions.append(v)
    return positions


def expand(draw, words, segments, replay):
    """The primitive stream of one draw, as attribute fetch sees it."""
    replay = replay and not draw.empty
    positions = surviving_verdicts(draw, words, replay)
    stream = []
    for number, v in enumerate(positions):
        instance = v // draw.stride
        p = v % draw.stride
        index0, index1, index2 = primitive_offsets(draw, segments, p)
        stream.append(Primitive(
            instance=instance,
            prim=p,
            index0=index0,
            index1=index1,
            index2=index2,
            instance_id=(draw.first_inst + instance) & 0xFFFF,
            last=number == len(positions) - 1,
            replay=replay,
            draw_id=draw.draw_id,
        ))
    return stream


def pack_beat(primitives):
    """One output beat: one to four primitives of one draw, lanes 0 upward."""
    assert 1 <= len(primitives) <= 4
    value = 0
    for lane, primitive in enumerate(primitives):
        value |= primitive.lane() << (128 * lane)
    return value


def split_beat(value):
    return [(value >> (128 * lane)) & ((1 << 128) - 1) for lane in range(4)]


@dataclass
class DrawState:
    draw: Draw
    number: int
    stamp: int
    base: int
    words: int
    written: int = 0
    epochs: set = field(default_factory=set)
    segments: list = field(default_factory=list)
    dropped: int = 0
    last_record: bool = False
    full_replay: bool = False

    @property
    def complete(self):
        if self.written < self.words:
            return False
        return self.last_record or not self.draw.has_segments


@dataclass
class Credit:
    words: int
    tag: int
    segments: int


class CrsModel:
    """The block at transaction level: ports in, primitive stream and credits out.

    Timing is left out. Retirement happens whenever retire() is called, so the
    caller decides how far the block has got. Word credits are given back in
    ring order, one Credit per retired draw, which is the sum of what the block
    returns for it across its beats.

    A draw enters the window once its descriptor is in and it is fewer than
    window draws ahead of the retire head. It takes FULL_REPLAY from CONTROL
    as it enters and keeps it.
    """

    def __init__(self, window=WINDOW):
        self.window = window
        self.reset()

    def reset(self):
        self.draws = []
        self.early = {}
        self.head = 0
        self.epoch_count = 0
        self.ring = [0] * RING_WORDS
        self.next_base = 0
        self.error = 0
        self.control = 0
        self.entered = 0
        self.retired = 0
        self.primitives = 0
        self.replays = 0
        self.output = []
        self.credits = []

    # registers

    def write_control(self, value):
        self.control = value & CONTROL_FULL_REPLAY

    def read_control(self):
        return self.control

    # window

    def enter_window(self):
        while self.entered < len(self.draws) and self.entered < self.head + self.window:
            self.draws[self.entered].full_replay = bool(self.control & CONTROL_FULL_REPLAY)
            self.entered += 1

    # draw port

    @property
    def epoch(self):
        return self.epoch_count % 256

    def marker_allowed(self):
        if self.head == len(self.draws):
            return True
        oldest = self.draws[self.head].stamp
        return self.epoch_count + 1 - oldest < EPOCH_LIMIT

    def queue_full(self):
        return len(self.draws) - self.head >= QUEUE_DEPTH

    def draw_port(self, value):
        """Offer one draw-port transfer; False when it must wait."""
        item = decode_draw_port(value)
        if item == MARKER:
            if not self.marker_allowed():
                return False
            self.epoch_count += 1
            return True

        if self.queue_full():
            return False
        if item.topology == RESERVED_TOPOLOGY:
            self.error |= ERROR_TOPOLOGY
        words = item.words
        if words > RING_WORDS:
            self.error |= ERROR_OVERSIZED
            words = RING_WORDS
        state = DrawState(draw=item, number=len(self.draws), stamp=self.epoch_count,
                          base=self.next_base, words=words)
        self.next_base = (self.next_base + words) % RING_WORDS
        early = self.early.pop(state.number, None)
        if early is not None:
            # Records stored ahead of a list or empty draw are never walked, so they are surplus
            # once its descriptor is in.
            if early.segments and not item.has_segments:
                self.error |= ERROR_SURPLUS_RECORD
            state.written = early.written
            state.epochs = early.epochs
            state.segments = early.segments
            state.dropped = early.dropped
            state.last_record = early.last_record
        self.draws.append(state)
        self.enter_window()
        return True

    def owner(self, tag):
        """Draw number that holds a tag: the oldest unretired draw with it."""
        offset = (tag - self.head) % self.window
        return self.head + offset

    def state_of(self, number):
        if number < len(self.draws):
            return self.draws[number]
        if number not in self.early:
            self.early[number] = DrawState(draw=Draw(), number=number, stamp=0, base=0,
                                           words=RING_WORDS + 1)
        return self.early[number]

    # survivor and segment ports

    def survivor(self, tag, offset, data, epoch):
        state = self.state_of(self.owner(tag))
        known = state.number < len(self.draws)
        if known and state.written >= state.words:
            self.error |= ERROR_SURPLUS_WORD
            return
        self.ring[offset % RING_WORDS] = data & ((1 << 64) - 1)
        state.written += 1
        state.epochs.add(epoch & 0xFF)

    def segment(self, tag, prim, index, last):
        state = self.state_of(self.owner(tag))
        known = state.number < len(self.draws)
        refused = known and not state.draw.has_segments
        if refused or state.last_record or len(state.segments) >= SEG_RECORDS:
            self.error |= ERROR_SURPLUS_RECORD
            state.dropped += 1
            return
        state.segments.append((prim & MASK32, index & MASK32))
        state.last_record = state.last_record or bool(last)

    # retirement

    def replays_in_full(self, state):
        if state.draw.empty:
            return False
        if state.full_replay:
            return True
        return any(epoch != state.stamp % 256 for epoch in state.epochs)

    def draw_words(self, state):
        return [self.ring[(state.base + w) % RING_WORDS] for w in range(state.words)]

    def retire(self):
        """Retire every complete draw at the head, in API order."""
        while self.head < len(self.draws) and self.draws[self.head].complete:
            state = self.draws[self.head]
            replay = self.replays_in_full(state)
            stream = expand(state.draw, self.draw_words(state), state.segments, replay)
            self.output.extend(stream)
            self.primitives += len(stream)
            self.replays += int(replay)
            self.retired += 1
            segments = len(state.segments) + state.dropped
            self.credits.append(Credit(words=state.words, tag=1, segments=segments))
            self.head += 1
            self.enter_window()
        return self.output


def run(items, words, records, window=WINDOW):
    """Whole scenario: draw-port values, then (tag, offset, data, epoch) words and
    (tag, prim, index, last) records, all accepted; returns the model."""
    model = CrsModel(window)
    for value in items:
        assert model.draw_port(value), "draw port held back"
    for word in words:
        model.survivor(*word)
    for record in records:
        model.segment(*record)
    model.retire()
    return model
