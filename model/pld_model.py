"""Reference model of the Anthracite-PLD posting-list decoder."""

import bisect
import dataclasses
import heapq

# SIZES
WORD_BITS = 256
WORD_MASK = (1 << WORD_BITS) - 1
REGION_WORDS = 256
REGION_BITS = WORD_BITS * REGION_WORDS
SAMPLE_STRIDE = 128
POINTER_ENTRIES = 256
ENTRY_SAMPLES = 4
SAMPLE_BITS = 16
CLEARED_ENTRY = 128
MAX_WIDTH = 24
MAX_COUNT = 65536
DOC_LIMIT = 1 << 32
LANES = 8
DESC_DELAY = 16

# QUERY OPERATIONS
OP_DECODE = 0
OP_SKIP = 1
OP_STOP = 2

# LANE COMMAND KINDS
CMD_DECODE = 0
CMD_SKIP = 1
CMD_STOP = 2
CMD_END = 3

# END-BEAT STATUS
ENDED = 1
REPLACED = 2
NOT_RESIDENT = 3
STOPPED = 4
STATUS_NAMES = {ENDED: "ENDED", REPLACED: "REPLACED", NOT_RESIDENT: "NOT_RESIDENT", STOPPED: "STOPPED"}
OPERATION_NAMES = {OP_DECODE: "DECODE", OP_SKIP: "SKIP", OP_STOP: "STOP"}
COMMAND_NAMES = {CMD_DECODE: "DECODE", CMD_SKIP: "SKIP", CMD_STOP: "STOP", CMD_END: "END"}

# FILL PACKETS
PKT_CONFIG = 1
PKT_DATA = 2
REGION_HIGH = 0
REGION_LOW = 1


class EncodeError(ValueError):
    pass


class UnknownContent(Exception):
    """A lane step read a word or a pointer sample that holds no known value."""


class ModelError(ValueError):
    """The event sequence breaks a rule of the ports, so the model has no answer."""


# BIT HELPERS

def popcount(value):
    return value.bit_count()


def select_bit(bits, rank):
    for _ in range(rank):
        bits &= bits - 1
    return (bits & -bits).bit_length() - 1


def polarity_bits(word, polarity):
    return word if polarity else ~word & WORD_MASK


def split_words(value, count=REGION_WORDS):
    return [(value >> (WORD_BITS * k)) & WORD_MASK for k in range(count)]


# ENCODER

def choose_width(docs, base):
    if not docs:
        return 0
    span = docs[-1] - base
    count = len(docs)
    best = None
    for width in range(MAX_WIDTH + 1):
        high_bits = count + (span >> width)
        low_bits = count * width
        if high_bits > REGION_BITS or low_bits > REGION_BITS:
            continue
        if best is None or high_bits + low_bits < best[0]:
            best = (high_bits + low_bits, width)
    if best is None:
        raise EncodeError("no width from 0 to 24 fits %d postings spanning %d" % (count, span))
    return best[1]


def sample_pointers(words):
    """Samples the sampler takes from high words written from word 0 up."""
    entries = [[None] * ENTRY_SAMPLES for _ in range(POINTER_ENTRIES)]
    seen = [0, 0]
    for index, word in enumerate(words[:REGION_WORDS]):
        for polarity in (1, 0):
            bits = polarity_bits(word, polarity)
            total = popcount(bits)
            number = -(-seen[polarity] // SAMPLE_STRIDE) * SAMPLE_STRIDE
            while number < seen[polarity] + total:
                sample = number // SAMPLE_STRIDE
                entry = sample // ENTRY_SAMPLES + (0 if polarity else CLEARED_ENTRY)
                position = index * WORD_BITS + select_bit(bits, number - seen[polarity])
                entries[entry][sample % ENTRY_SAMPLES] = position
                number += SAMPLE_STRIDE
            seen[polarity] += total
    return entries


def pack_entry(samples):
    value = 0
    for field, sample in enumerate(samples):
        if sample is not None:
            value |= sample << (SAMPLE_BITS * field)
    return value


@dataclasses.dataclass
class HalfImage:
    docs: list
    base: int
    width: int
    last_bucket: int
    high: list
    low: list
    high_words: int
    low_words: int
    pointers: list

    @property
    def count(self):
        return len(self.docs)

    @property
    def set_count(self):
        return len(self.docs)

    @property
    def clear_count(self):
        return WORD_BITS * self.high_words - len(self.docs)

    def pointer_words(self):
        """Entries as 64-bit words, with 0 in every sample that was not taken."""
        return [pack_entry(samples) for samples in self.pointers]

    def pointer_masks(self):
        return [sum(1 << f for f, sample in enumerate(samples) if sample is not None)
                for samples in self.pointers]

    def record(self, tag, lane, half, valid=True):
        return descriptor_record(self.base, tag, self.count, self.last_bucket, self.width,
                                 valid, lane, half)

    def data_packets(self, lane, half):
        if self.count == 0:
            return []
        packets = [data_packet(lane, half, REGION_HIGH, self.high[:self.high_words])]
        if self.width > 0:
            packets.append(data_packet(lane, half, REGION_LOW, self.low[:self.low_words]))
        return packets

    def fill_packets(self, lane, half, tag):
        return self.data_packets(lane, half) + [config_packet([self.record(tag, lane, half)])]


def encode(docs, base=None, width=None, high_words=None, low_words=None):
    docs = list(docs)
    count = len(docs)
    for i, doc in enumerate(docs):
        if not 0 <= doc < DOC_LIMIT:
            raise EncodeError("posting %d is %d, outside 0 to 2^32-1" % (i, doc))
        if i and doc <= docs[i - 1]:
            raise EncodeError("posting %d is not above posting %d" % (i, i - 1))
    if count > MAX_COUNT:
        raise EncodeError("%d postings exceed a half" % count)

    if base is None:
        base = docs[0] if docs else 0
    if docs and not 0 <= base <= docs[0]:
        raise EncodeError("base %d lies above the first posting %d" % (base, docs[0]))
    if width is None:
        width = choose_width(docs, base)
    if not 0 <= width <= MAX_WIDTH:
        raise EncodeError("width %d outside 0 to 24" % width)

    last_bucket = (docs[-1] - base) >> width if docs else 0
    high_bits = count + last_bucket
    low_bits = count * width
    if high_bits > REGION_BITS:
        raise EncodeError("high region needs %d bits" % high_bits)
    if low_bits > REGION_BITS:
        raise EncodeError("low region needs %d bits" % low_bits)

    # regions
    high = [0] * REGION_WORDS
    low = [0] * (REGION_WORDS + 1)
    low_mask = (1 << width) - 1
    for i, doc in enumerate(docs):
        offset = doc - base
        position = (offset >> width) + i
        high[position // WORD_BITS] |= 1 << (position % WORD_BITS)
        if width:
            start = i * width
            field = (offset & low_mask) << (start % WORD_BITS)
            low[start // WORD_BITS] |= field & WORD_MASK
            low[start // WORD_BITS + 1] |= field >> WORD_BITS
    low = low[:REGION_WORDS]

    if high_words is None:
        high_words = -(-high_bits // WORD_BITS)
    if low_words is None:
        low_words = -(-low_bits // WORD_BITS)
    if not -(-high_bits // WORD_BITS) <= high_words <= REGION_WORDS:
        raise EncodeError("%d high words do not hold the list" % high_words)
    if not -(-low_bits // WORD_BITS) <= low_words <= REGION_WORDS:
        raise EncodeError("%d low words do not hold the list" % low_words)

    pointers = sample_pointers(high[:high_words])
    return HalfImage(docs, base, width, last_bucket, high, low, high_words, low_words, pointers)


# FILL AND QUERY WORDS

def header_beat(kind, lane=0, half=0, region=0):
    return kind | lane << 8 | half << 12 | region << 16


def data_packet(lane, half, region, words):
    return [header_beat(PKT_DATA, lane, half, region)] + list(words)


def config_packet(records):
    return [header_beat(PKT_CONFIG)] + list(records)


def descriptor_record(base, tag, count, last_bucket, width, valid=True, lane=0, half=0):
    return (base | tag << 32 | count << 64 | last_bucket << 96 | width << 112
            | int(valid) << 120 | lane << 128 | half << 136)


def query_word(op, lane, tag, target):
    return target | tag << 32 | lane << 56 | op << 60


def parse_query(word):
    op = (word >> 60) & 3
    return {
        "op": OP_STOP if op >= OP_STOP else op,
        "lane": (word >> 56) & 7,
        "tag": (word >> 32) & 0xFFFFFF,
        "target": word & 0xFFFFFFFF,
    }


# DISPATCH

@dataclasses.dataclass(frozen=True)
class Descriptor:
    base: int
    tag: int
    count: int
    last_bucket: int
    width: int
    valid: bool = True


@dataclasses.dataclass(frozen=True)
class Command:
    kind: int
    half: int = 0
    status: int = 0
    start: bool = False
    entry: int = 0
    sample: int = 0
    rank: int = 0
    target: int = 0
    base: int = 0
    width: int = 0
    count: int = 0

    def fields(self):
        return {
            "kind": COMMAND_NAMES[self.kind], "half": self.half,
            "status": STATUS_NAMES.get(self.status), "start": int(self.start),
            "entry": self.entry, "sample": self.sample, "rank": self.rank,
            "target": self.target, "base": self.base, "width": self.width, "count": self.count,
        }


def skip_bucket(target, base, width):
    return 0 if target < base else (target - base) >> width


def decode_pointer(index):
    return index >> 9, (index >> 7) % 4, index % 128


def skip_pointer(bucket):
    cleared = bucket - 1
    return CLEARED_ENTRY + (cleared >> 9), (cleared >> 7) % 4, cleared % 128


def lookup(descriptors, tag):
    for half in (0, 1):
        descriptor = descriptors[half]
        if descriptor is not None and descriptor.valid and descriptor.tag == tag:
            return half
    return None


def assign(op, tag, descriptors):
    """Half whose slot count holds the query, or None for a STOP and a miss."""
    if op == OP_STOP:
        return None
    return lookup(descriptors, tag)


def dispatch(op, target, tag, descriptors):
    if op == OP_STOP:
        return Command(CMD_STOP)

    half = lookup(descriptors, tag)
    if half is None:
        return Command(CMD_END, status=NOT_RESIDENT)
    descriptor = descriptors[half]
    common = dict(half=half, target=target, base=descriptor.base,
                  width=descriptor.width, count=descriptor.count)

    if op == OP_DECODE:
        if target >= descriptor.count:
            return Command(CMD_END, status=ENDED, **common)
        entry, sample, rank = decode_pointer(target)
        return Command(CMD_DECODE, entry=entry, sample=sample, rank=rank, **common)

    bucket = skip_bucket(target, descriptor.base, descriptor.width)
    if descriptor.count == 0 or bucket > descriptor.last_bucket:
        return Command(CMD_END, status=ENDED, **common)
    if bucket == 0:
        return Command(CMD_SKIP, start=True, **common)
    entry, sample, rank = skip_pointer(bucket)
    return Command(CMD_SKIP, entry=entry, sample=sample, rank=rank, **common)


# LANE STEPS

def read_word(words, index):
    if not 0 <= index < REGION_WORDS:
        raise UnknownContent("word %d is outside the region" % index)
    word = words[index]
    if word is None:
        raise UnknownContent("word %d was never written" % index)
    return word


def read_sample(pointers, entry, sample):
    value = pointers[entry][sample]
    if value is None:
        raise UnknownContent("sample %d of entry %d was never taken" % (sample, entry))
    return value


def find_bit(words, position, rank, polarity):
    """Position of the bit of that polarity rank bits past position, with the walk length."""
    index = position // WORD_BITS
    offset = position % WORD_BITS
    bits = polarity_bits(read_word(words, index), polarity) >> offset << offset
    walked = 0
    while rank >= popcount(bits):
        rank -= popcount(bits)
        index += 1
        walked += 1
        bits = polarity_bits(read_word(words, index), polarity)
    return index * WORD_BITS + select_bit(bits, rank), walked


def set_positions(words, position):
    index = position // WORD_BITS
    bits = read_word(words, index) >> (position % WORD_BITS) << (position % WORD_BITS)
    while True:
        while bits:
            lowest = bits & -bits
            yield index * WORD_BITS + lowest.bit_length() - 1
            bits ^= lowest
        index += 1
        bits = read_word(words, index)


def read_low(words, index, width):
    if width == 0:
        return 0
    start = index * width
    word = start // WORD_BITS
    window = read_word(words, word)
    if start % WORD_BITS + width > WORD_BITS:
        window |= read_word(words, word + 1) << WORD_BITS
    return (window >> (start % WORD_BITS)) & ((1 << width) - 1)


@dataclasses.dataclass
class LaneResult:
    postings: list
    status: int
    pointer: int = None
    first_position: int = None
    first_index: int = None
    walked: int = 0
    dropped: int = 0

    @property
    def bounded(self):
        """The first result lies in the sampled word and needs no drop, so the skip bound holds."""
        if self.first_position is None or not self.postings or self.dropped:
            return False
        return self.walked == 0 and self.first_position // WORD_BITS == self.pointer // WORD_BITS


def lane_execute(memory, command):
    """Runs one command on a half's words and pointers by the lane's own steps."""
    if command.kind == CMD_STOP:
        return LaneResult([], STOPPED)
    if command.kind == CMD_END:
        return LaneResult([], command.status)

    high = memory.high
    low = memory.low
    pointers = memory.pointers
    sample_number = SAMPLE_STRIDE * (ENTRY_SAMPLES * (command.entry % CLEARED_ENTRY) + command.sample)

    # A start past the bits that the last high-region packet wrote ends at once,
    # and the stream stops at the last set bit written.
    if command.kind == CMD_DECODE:
        past = command.target >= memory.set_count
    elif command.start:
        past = memory.set_count == 0
    else:
        past = sample_number + command.rank >= memory.clear_count
    if past:
        return LaneResult([], ENDED)
    count = min(command.count, memory.set_count)

    # start position and index
    if command.kind == CMD_DECODE:
        pointer = read_sample(pointers, command.entry, command.sample)
        position, walked = find_bit(high, pointer, command.rank, 1)
        index = command.target
    elif command.start:
        pointer = 0
        position, walked = find_bit(high, 0, 0, 1)
        index = 0
    else:
        pointer = read_sample(pointers, command.entry, command.sample)
        cleared = sample_number + command.rank
        zero_position, walked = find_bit(high, pointer, command.rank, 0)
        position, more = find_bit(high, zero_position + 1, 0, 1)
        walked += more
        index = zero_position - cleared
    result = LaneResult([], ENDED, pointer, position, index, walked)

    # stream and merge
    positions = set_positions(high, position)
    while index < count:
        position = next(positions)
        doc = (command.base + ((position - index) << command.width
                               | read_low(low, index, command.width))) % DOC_LIMIT
        if command.kind == CMD_SKIP and doc < command.target:
            result.dropped += 1
        else:
            if not result.postings and result.dropped:
                result.first_position = position
            result.postings.append(doc)
        index += 1
    return result


def direct_result(docs, op, target):
    """Postings and status computed from the plain list, without the encoding."""
    if op == OP_STOP:
        return [], STOPPED
    if op == OP_DECODE:
        return list(docs[target:]), ENDED
    return list(docs[bisect.bisect_left(docs, target):]), ENDED


def run_query(image, op, target, tag=1, descriptors=None):
    """Dispatches a query on one encoded half and runs it on the lane steps."""
    if descriptors is None:
        descriptors = [Descriptor(image.base, tag, image.count, image.last_bucket, image.width), None]
    command = dispatch(op, target, tag, descriptors)
    return command, lane_execute(image, command)


# RESULT BEATS

def result_beats(postings, status, decode_width):
    beats = []
    for start in range(0, len(postings), decode_width):
        group = postings[start:start + decode_width]
        beats.append((len(group), sum(doc << (32 * j) for j, doc in enumerate(group))))
    beats.append((0, status))
    return beats


def parse_beats(beats, decode_width):
    """Groups a slot's beats into (postings, status) per end beat; status None while open."""
    groups = []
    postings = []
    errors = []
    for number, (count, data) in enumerate(beats):
        if count == 0:
            if data >> 4:
                errors.append("beat %d: end beat with data bits above 3:0" % number)
            groups.append((postings, data & 15))
            postings = []
            continue
        if count > decode_width:
            errors.append("beat %d: count %d above the decode width %d" % (number, count, decode_width))
        if data >> (32 * count):
            errors.append("beat %d: bits above posting %d are not 0" % (number, count - 1))
        postings.extend((data >> (32 * j)) & 0xFFFFFFFF for j in range(count))
    if postings:
        groups.append((postings, None))
    return groups, errors


# ENGINE EVENTS

@dataclasses.dataclass
class FillPacket:
    edge: int
    beats: list
    header_edge: int = None

    def __post_init__(self):
        if self.header_edge is None:
            self.header_edge = self.edge - (len(self.beats) - 1)


@dataclasses.dataclass
class Query:
    edge: int
    word: int

    @classmethod
    def make(cls, edge, op, lane, tag, target=0):
        return cls(edge, query_word(op, lane, tag, target))


@dataclasses.dataclass
class PowerDown:
    edge: int


@dataclasses.dataclass
class PowerUp:
    edge: int


@dataclasses.dataclass
class CoreReset:
    edge: int


@dataclasses.dataclass
class QueryResult:
    number: int
    edge: int
    lane: int
    op: int
    tag: int
    target: int
    command: Command
    postings: list
    status: int
    segment: int
    epoch: int = 0
    served: int = None
    defined: bool = True
    cut: bool = False
    cut_by_reset: bool = False
    lane_result: LaneResult = None

    def allowed(self):
        if not self.defined:
            return "undefined: the command reads words or samples the half does not hold"
        if self.postings:
            text = "%d postings, then %s" % (len(self.postings), STATUS_NAMES[self.status])
        else:
            text = "end beat %s" % STATUS_NAMES[self.status]
        if self.cut:
            text += ", or a prefix of the postings, then REPLACED"
        if self.cut_by_reset:
            text += ", or any prefix without an end beat, because of the core reset"
        return text

    def fields(self):
        return {
            "number": self.number, "edge": self.edge, "lane": self.lane,
            "op": OPERATION_NAMES[self.op], "tag": self.tag, "target": self.target,
            "half": self.served, "status": STATUS_NAMES.get(self.status),
            "replaceable": self.cut, "cut_by_reset": self.cut_by_reset,
            "postings": self.postings, "allowed": self.allowed(),
        }


def ready_bound(header_edge, last_end=None):
    """Latest cycle with fill_tready = 1 after a data header, with the lanes up.

    last_end is the cycle of the last end beat that the payload waits for, or None.
    """
    if last_end is None:
        last_end = header_edge
    return max(header_edge, last_end) + 2


@dataclasses.dataclass
class PayloadWait:
    event: int
    header_edge: int
    lane: int
    half: int
    queries: list
    query_at_header: bool = False

    def ready_bound(self, last_end=None):
        return ready_bound(self.header_edge, last_end)


@dataclasses.dataclass
class HalfView:
    high: list
    low: list
    pointers: list
    set_count: int = 0
    clear_count: int = 0


class LaneMemory:
    def __init__(self):
        self.high = [[None] * REGION_WORDS for _ in range(2)]
        self.low = [[None] * REGION_WORDS for _ in range(2)]
        self.pointers = [[[None] * ENTRY_SAMPLES for _ in range(POINTER_ENTRIES)] for _ in range(2)]
        self.clear_counts()

    def clear_counts(self):
        self.held = [(0, 0), (0, 0)]

    def write(self, half, region, words):
        words = words[:REGION_WORDS]
        if region == REGION_LOW:
            self.low[half][:len(words)] = words
            return
        self.high[half][:len(words)] = words
        if words:
            set_count = sum(popcount(word) for word in words)
            self.held[half] = (set_count, WORD_BITS * len(words) - set_count)

        # The sampler writes whole entries, so an entry it touches loses the samples it did not take.
        for entry, samples in enumerate(sample_pointers(words)):
            if any(sample is not None for sample in samples):
                self.pointers[half][entry] = samples

    def view(self, half):
        return HalfView(self.high[half], self.low[half], self.pointers[half], *self.held[half])

    def power_off(self):
        self.__init__()


@dataclasses.dataclass
class Outcome:
    queries: list
    resets: int
    waits: list = dataclasses.field(default_factory=list)

    def payload_wait(self, event):
        for wait in self.waits:
            if wait.event == event:
                return wait
        return None

    def lane_queries(self, lane, segment=None):
        return [q for q in self.queries
                if q.lane == lane and (segment is None or q.segment == segment)]

    def check_lane(self, lane, beats, decode_width, segment=0):
        """Errors found in one lane's observed beats between two core resets."""
        expected = self.lane_queries(lane, segment)
        groups, errors = parse_beats(beats, decode_width)
        truncated = segment < self.resets
        for position, query in enumerate(expected):
            label = "query %d (%s %d)" % (query.number, OPERATION_NAMES[query.op], query.target)
            if position >= len(groups):
                if not (truncated and query.cut_by_reset):
                    errors.append("%s: no end beat" % label)
                break
            postings, status = groups[position]
            if not query.defined:
                continue
            if status is None:
                if not (truncated and query.cut_by_reset) or postings != query.postings[:len(postings)]:
                    errors.append("%s: stream without an end beat" % label)
                continue
            if status == query.status and postings == query.postings:
                continue
            if status == REPLACED and query.cut and postings == query.postings[:len(postings)]:
                continue
            errors.append("%s: got %s with %d postings, expected %s"
                          % (label, STATUS_NAMES.get(status, status), len(postings), query.allowed()))
        if len(groups) > len(expected):
            errors.append("%d end beats more than queries" % (len(groups) - len(expected)))
        return errors


# ENGINE

class Engine:
    """Port-level model: the outcome of every query in a list of accepted events."""

    def __init__(self):
        self.memory = [LaneMemory() for _ in range(LANES)]
        self.clear_registers()
        self.powered = True
        self.resets = 0
        self.power_epoch = 0
        self.sequence = 0

    def clear_registers(self):
        self.descriptors = [[None, None] for _ in range(LANES)]
        self.written = [[[False, False], [False, False]] for _ in range(LANES)]
        self.pending = []
        self.assigned = [[[], []] for _ in range(LANES)]
        self.query_edges = [None] * LANES

    def actions(self, events):
        # Phases within one edge: control, due updates, queries, data headers, last beats.
        actions = []
        for order, event in enumerate(events):
            if isinstance(event, (PowerDown, PowerUp, CoreReset)):
                actions.append((event.edge, 0, order, "control", event))
            elif isinstance(event, Query):
                actions.append((event.edge, 2, order, "query", event))
            elif isinstance(event, FillPacket):
                if not event.beats:
                    raise ModelError("packet at edge %d has no beats" % event.edge)
                if event.header_edge > event.edge:
                    raise ModelError("packet at edge %d has its header after its last beat" % event.edge)
                actions.append((event.header_edge, 3, order, "header", event))
                actions.append((event.edge, 4, order, "last", event))
            else:
                raise ModelError("unknown event %r" % (event,))
        actions.sort(key=lambda action: action[:3])
        return actions

    def run(self, events):
        results = []
        waits = []
        open_packets = set()
        for edge, phase, order, kind, event in self.actions(events):
            self.apply_updates(edge, phase)
            if kind == "control":
                if open_packets:
                    raise ModelError("%s at edge %d cuts a fill packet" % (type(event).__name__, edge))
                self.control(event)
            elif kind == "query":
                if not self.powered:
                    raise ModelError("query at edge %d while the lanes are down" % edge)
                results.append(self.query(event, len(results)))
            elif kind == "header":
                if not self.powered:
                    raise ModelError("header at edge %d while the lanes are down" % edge)
                open_packets.add(order)
                wait = self.payload_wait(event, order)
                if wait is not None:
                    waits.append(wait)
                self.header(event)
            else:
                open_packets.discard(order)
                self.last_beat(event)
        self.mark_cuts(results)
        return Outcome(results, self.resets, waits)

    # timing of descriptor updates

    def apply_updates(self, edge, phase):
        while self.pending and (self.pending[0][0] < edge or (self.pending[0][0] == edge and phase >= 1)):
            _, _, lane, half, descriptor = heapq.heappop(self.pending)
            self.descriptors[lane][half] = descriptor

    def cancel_updates(self, lane, half):
        self.pending = [item for item in self.pending if (item[2], item[3]) != (lane, half)]
        heapq.heapify(self.pending)

    def control(self, event):
        if isinstance(event, PowerDown):
            self.clear_registers()
            for memory in self.memory:
                memory.power_off()
            self.powered = False
            self.power_epoch += 1
        elif isinstance(event, PowerUp):
            self.powered = True
        else:
            self.clear_registers()
            for memory in self.memory:
                memory.clear_counts()
            self.resets += 1

    # fill stream

    def header(self, packet):
        header = packet.beats[0]
        if header & 15 != PKT_DATA:
            return
        lane = (header >> 8) & 7
        half = (header >> 12) & 1
        region = (header >> 16) & 1
        self.descriptors[lane][half] = None
        self.written[lane][half][region] = False
        self.cancel_updates(lane, half)

    def payload_wait(self, packet, order):
        header = packet.beats[0]
        if header & 15 != PKT_DATA or len(packet.beats) == 1:
            return None
        lane = (header >> 8) & 7
        half = (header >> 12) & 1

        # The previous payload for this half moved only once its queries had ended, so
        # the list starts again here. A packet without payload waits for nothing and keeps it.
        queries = self.assigned[lane][half]
        self.assigned[lane][half] = []
        return PayloadWait(order, packet.header_edge, lane, half, queries,
                           self.query_edges[lane] == packet.header_edge)

    def last_beat(self, packet):
        header = packet.beats[0]
        kind = header & 15
        if kind == PKT_DATA:
            lane = (header >> 8) & 7
            half = (header >> 12) & 1
            region = (header >> 16) & 1
            self.memory[lane].write(half, region, packet.beats[1:])
            self.written[lane][half][region] = True
        elif kind == PKT_CONFIG:
            for record in packet.beats[1:]:
                lane, half, descriptor = self.parse_record(record)
                self.sequence += 1
                item = (packet.edge + DESC_DELAY, self.sequence, lane, half, descriptor)
                heapq.heappush(self.pending, item)

    def parse_record(self, record):
        lane = (record >> 128) & 7
        half = (record >> 136) & 1
        count = (record >> 64) & 0x1FFFF
        width = (record >> 112) & 31
        if count > MAX_COUNT:
            raise ModelError("descriptor record with count %d" % count)
        high_written, low_written = self.written[lane][half]
        valid = (bool((record >> 120) & 1) and width <= MAX_WIDTH
                 and (count == 0 or (high_written and (width == 0 or low_written))))
        descriptor = Descriptor(record & 0xFFFFFFFF, (record >> 32) & 0xFFFFFF, count,
                                (record >> 96) & 0xFFFF, width, valid)
        return lane, half, descriptor

    # query port

    def query(self, event, number):
        fields = parse_query(event.word)
        lane = fields["lane"]
        command = dispatch(fields["op"], fields["target"], fields["tag"], self.descriptors[lane])
        result = QueryResult(number, event.edge, lane, fields["op"], fields["tag"], fields["target"],
                             command, [], command.status, self.resets, self.power_epoch,
                             assign(fields["op"], fields["tag"], self.descriptors[lane]))
        self.query_edges[lane] = event.edge
        if result.served is not None:
            self.assigned[lane][result.served].append(number)

        try:
            result.lane_result = lane_execute(self.memory[lane].view(command.half), command)
        except UnknownContent:
            result.defined = False
            return result
        result.postings = result.lane_result.postings
        result.status = result.lane_result.status
        return result

    def mark_cuts(self, results):
        # A stream drains before the lanes park, so only a later query of the same power epoch cuts it.
        for lane in range(LANES):
            queries = [q for q in results if q.lane == lane]
            for current, following in zip(queries, queries[1:] + [None]):
                current.cut_by_reset = current.segment < self.resets
                if following is None or following.segment != current.segment:
                    continue
                streams = current.command.kind in (CMD_DECODE, CMD_SKIP)
                current.cut = streams and following.epoch == current.epoch
