import random
import unittest

import pld_model as m

EXAMPLE = [3, 5, 9, 10, 17, 30, 31, 40, 63, 64]
TOP = (1 << 32) - 1


def mismatches(image, queries, pointer=m.skip_pointer):
    """Queries whose lane-step result differs from the plain list, with a given SKIP pointer rule."""
    descriptors = [m.Descriptor(image.base, 1, image.count, image.last_bucket, image.width), None]
    found = []
    for op, target in queries:
        command = m.dispatch(op, target, 1, descriptors)
        if command.kind == m.CMD_SKIP and not command.start:
            bucket = m.skip_bucket(target, image.base, image.width)
            entry, sample, rank = pointer(bucket)
            command = m.Command(m.CMD_SKIP, entry=entry, sample=sample, rank=rank, target=target,
                                base=image.base, width=image.width, count=image.count)
        try:
            result = m.lane_execute(image, command)
            got = (result.postings, result.status)
        except m.UnknownContent as error:
            got = str(error)
        if got != m.direct_result(image.docs, op, target):
            found.append((op, target, got))
    return found


def every_query(image, extra=()):
    targets = set(extra) | {0, TOP}
    for doc in image.docs:
        targets |= {doc - 1, doc, doc + 1}
    queries = [(m.OP_SKIP, t) for t in sorted(targets) if 0 <= t <= TOP]
    queries += [(m.OP_DECODE, k) for k in range(image.count + 2)]
    return queries


def random_list(generator, count, first, span):
    return sorted(generator.sample(range(first, first + span), count))


def set_positions(image):
    return [(doc - image.base >> image.width) + i for i, doc in enumerate(image.docs)]


def cleared_positions(image):
    ones = set(set_positions(image))
    return [p for p in range(image.high_words * m.WORD_BITS) if p not in ones]


class ExampleList(unittest.TestCase):
    def setUp(self):
        self.image = m.encode(EXAMPLE, base=0, width=3)

    def skip(self, target):
        return m.run_query(self.image, m.OP_SKIP, target)

    def test_encoding(self):
        self.assertEqual(self.image.last_bucket, 8)
        self.assertEqual(self.image.high[0], sum(1 << p for p in (0, 1, 3, 4, 6, 8, 9, 12, 15, 17)))
        self.assertEqual([self.image.low[0] >> 3 * i & 7 for i in range(10)], [d % 8 for d in EXAMPLE])
        self.assertEqual(self.image.pointers[0], [0, None, None, None])
        self.assertEqual(self.image.pointers[128], [2, 138, None, None])
        self.assertEqual((self.image.high_words, self.image.low_words), (1, 1))

    def test_skip_into_empty_bucket(self):
        command, result = self.skip(33)
        self.assertEqual((command.entry, command.sample, command.rank), (128, 0, 3))
        self.assertEqual(result.postings, [40, 63, 64])
        self.assertEqual(result.first_index, 7)

    def test_skip_first_buckets(self):
        self.assertEqual(self.skip(2)[1].postings[0], 3)
        self.assertEqual(self.skip(16)[1].postings[0], 17)
        self.assertEqual(self.skip(17)[1].postings[0], 17)

    def test_bucket_zero_starts_at_index_zero(self):
        command, result = self.skip(2)
        self.assertTrue(command.start)
        self.assertEqual((result.first_position, result.first_index), (0, 0))
        self.assertEqual(result.postings, EXAMPLE)

    def test_skip_bound_trace(self):
        self.assertTrue(self.skip(33)[1].bounded)
        dense = m.encode(range(600), base=0, width=0)
        inside = m.run_query(dense, m.OP_SKIP, 201)[1]
        across = m.run_query(dense, m.OP_SKIP, 128)[1]
        self.assertEqual((inside.pointer, inside.first_position, inside.bounded), (257, 402, True))
        self.assertEqual((across.pointer, across.first_position, across.bounded), (1, 256, False))
        self.assertFalse(self.skip(18)[1].bounded)

    def test_every_query(self):
        self.assertEqual(mismatches(self.image, every_query(self.image)), [])

    def test_wrong_rank_formula_is_caught(self):
        # Selecting cleared bit b instead of b - 1 turns SKIP 16 into 30 and SKIP 2 into 9. The
        # cross-check must report those targets, or it could not catch the fault in the lane.
        def cleared_bit_b(bucket):
            return m.CLEARED_ENTRY + (bucket >> 9), (bucket >> 7) % 4, bucket % 128

        found = mismatches(self.image, every_query(self.image), pointer=cleared_bit_b)
        targets = {target for op, target, _ in found if op == m.OP_SKIP}
        self.assertIn(16, targets)
        got = dict(((op, target), result) for op, target, result in found)
        self.assertEqual(got[(m.OP_SKIP, 16)][0][0], 30)


class Dispatch(unittest.TestCase):
    def descriptors(self, count=1000, last_bucket=100, width=4, base=0):
        return [m.Descriptor(base, 7, count, last_bucket, width), None]

    def test_decode_pointer(self):
        self.assertEqual(m.decode_pointer(0), (0, 0, 0))
        self.assertEqual(m.decode_pointer(127), (0, 0, 127))
        self.assertEqual(m.decode_pointer(128), (0, 1, 0))
        self.assertEqual(m.decode_pointer(600), (1, 0, 88))
        self.assertEqual(m.decode_pointer(65535), (127, 3, 127))

    def test_skip_pointer(self):
        self.assertEqual(m.skip_pointer(1), (128, 0, 0))
        self.assertEqual(m.skip_pointer(129), (128, 1, 0))
        self.assertEqual(m.skip_pointer(513), (129, 0, 0))
        self.assertEqual(m.skip_pointer(65535), (255, 3, 126))

    def test_bucket(self):
        self.assertEqual(m.skip_bucket(99, 100, 3), 0)
        self.assertEqual(m.skip_bucket(100, 100, 3), 0)
        self.assertEqual(m.skip_bucket(108, 100, 3), 1)
        self.assertEqual(m.skip_bucket(TOP, 0, 0), TOP)

    def test_end_only(self):
        descriptors = self.descriptors()
        miss = m.dispatch(m.OP_SKIP, 5, 8, descriptors)
        self.assertEqual((miss.kind, miss.status, miss.half), (m.CMD_END, m.NOT_RESIDENT, 0))
        self.assertEqual(m.dispatch(m.OP_DECODE, 1000, 7, descriptors).kind, m.CMD_END)
        self.assertEqual(m.dispatch(m.OP_DECODE, 999, 7, descriptors).kind, m.CMD_DECODE)
        self.assertEqual(m.dispatch(m.OP_SKIP, 101 << 4, 7, descriptors).kind, m.CMD_END)
        self.assertEqual(m.dispatch(m.OP_SKIP, (101 << 4) - 1, 7, descriptors).kind, m.CMD_SKIP)
        stop = m.dispatch(m.OP_STOP, 0, 8, descriptors)
        self.assertEqual((stop.kind, stop.half), (m.CMD_STOP, 0))

    def test_both_halves_go_to_half_zero(self):
        descriptor = m.Descriptor(0, 7, 10, 8, 3)
        self.assertEqual(m.dispatch(m.OP_SKIP, 5, 7, [descriptor, descriptor]).half, 0)
        self.assertEqual(m.dispatch(m.OP_SKIP, 5, 7, [None, descriptor]).half, 1)

    def test_query_word(self):
        word = m.query_word(m.OP_SKIP, 5, 0xABCDEF, 0x12345678)
        self.assertEqual(word, 0x12345678 | 0xABCDEF << 32 | 5 << 56 | 1 << 60)
        self.assertEqual(m.parse_query(word | 3 << 60)["op"], m.OP_STOP)
        self.assertEqual(m.parse_query(word)["tag"], 0xABCDEF)


class EndCases(unittest.TestCase):
    def test_skip_past_the_end(self):
        docs = [1000 * i for i in range(1, 101)]
        image = m.encode(docs, base=0, width=8)
        command, result = m.run_query(image, m.OP_SKIP, 200000)
        self.assertEqual(image.last_bucket, 390)
        self.assertEqual((command.kind, result.status, result.postings), (m.CMD_END, m.ENDED, []))
        self.assertEqual(m.run_query(image, m.OP_SKIP, 100000)[1].postings, [100000])
        self.assertEqual(m.run_query(image, m.OP_SKIP, 100001)[1].postings, [])

    def test_empty_list(self):
        image = m.encode([])
        self.assertEqual((image.count, image.last_bucket, image.high_words), (0, 0, 0))
        for op, target in ((m.OP_SKIP, 0), (m.OP_SKIP, TOP), (m.OP_DECODE, 0)):
            command, result = m.run_query(image, op, target)
            self.assertEqual((command.kind, result.status), (m.CMD_END, m.ENDED))
        self.assertEqual(len(image.fill_packets(0, 0, 1)), 1)

    def test_targets_zero_and_top(self):
        docs = [5000000 + 37 * i for i in range(300)]
        image = m.encode(docs, base=4999000)
        self.assertEqual(m.run_query(image, m.OP_SKIP, 0)[1].postings, docs)
        self.assertEqual(m.run_query(image, m.OP_SKIP, TOP)[0].kind, m.CMD_END)
        self.assertEqual(m.run_query(image, m.OP_DECODE, TOP)[0].kind, m.CMD_END)

    def test_width_zero_target_past_pointers(self):
        image = m.encode(list(range(0, 2000, 3)), base=0, width=0)
        command, result = m.run_query(image, m.OP_SKIP, 70000)
        self.assertEqual((command.kind, result.status), (m.CMD_END, m.ENDED))
        # The pointer entry of bucket 70,000 would lie past the memory.
        self.assertGreater(m.skip_pointer(70000)[0], m.POINTER_ENTRIES - 1)
        self.assertEqual(mismatches(image, every_query(image, [70000])), [])

    def test_near_two_to_the_31(self):
        generator = random.Random(31)
        docs = random_list(generator, 10000, (1 << 31) - 20000, 40000)
        with self.assertRaises(m.EncodeError):
            m.encode(docs, base=0)
        image = m.encode(docs)
        self.assertLessEqual(image.width, 3)
        queries = [(m.OP_SKIP, generator.choice(docs) + d) for d in range(-2, 3) for _ in range(6)]
        queries += [(m.OP_DECODE, generator.randrange(10000)) for _ in range(20)]
        self.assertEqual(mismatches(image, queries), [])

    def test_ending_at_the_top(self):
        docs = [TOP - 7 * i for i in range(500)][::-1]
        image = m.encode(docs, base=docs[0] - 3)
        self.assertEqual(m.run_query(image, m.OP_SKIP, TOP)[1].postings, [TOP])
        self.assertEqual(m.run_query(image, m.OP_DECODE, 499)[1].postings, [TOP])
        self.assertEqual(mismatches(image, every_query(image)), [])

    def test_below_a_base_whose_first_bucket_passes_the_top(self):
        base = TOP - 1023
        docs = [base + 1 + 5 * i for i in range(200)] + [TOP]
        image = m.encode(docs, base=base, width=20)
        self.assertEqual(image.last_bucket, 0)
        below = [0, 1, 0x3FF, 0x400, 1 << 31, base - (1 << 20) - 1, base - (1 << 20), base - 1]
        for target in below:
            command, result = m.run_query(image, m.OP_SKIP, target)
            self.assertEqual((command.kind, command.start), (m.CMD_SKIP, True))
            self.assertEqual((result.postings, result.status), (docs, m.ENDED))
        # The difference wrapped to 32 bits would name a bucket past the last one.
        self.assertGreater(((base - 1 - base) % (1 << 32)) >> 20, image.last_bucket)
        self.assertEqual(mismatches(image, every_query(image, below)), [])


class FullHalves(unittest.TestCase):
    def test_both_regions_full(self):
        docs = [16431 + 47 * i for i in range(16384)]
        image = m.encode(docs, base=0, width=4)
        self.assertEqual(image.count + image.last_bucket, m.REGION_BITS)
        self.assertEqual(image.count * image.width, m.REGION_BITS)
        self.assertEqual((image.high_words, image.low_words), (256, 256))
        self.assertEqual(image.high[255] >> 255, 1)
        self.assertEqual(image.pointer_masks()[:32], [15] * 32)
        self.assertEqual(image.pointer_masks()[32:128], [0] * 96)
        self.assertEqual(image.pointer_masks()[128:224], [15] * 96)
        self.assertEqual(m.run_query(image, m.OP_DECODE, 0)[1].postings, docs)
        queries = [(m.OP_SKIP, t) for t in (0, 16431, docs[-1], docs[-1] + 1, docs[8191] - 3)]
        queries += [(m.OP_DECODE, k) for k in (0, 127, 128, 8191, 16383, 16384)]
        self.assertEqual(mismatches(image, queries), [])

    def test_high_region_full_at_width_zero(self):
        docs = [i for i in range(32769) if i != 20000]
        image = m.encode(docs, base=0, width=0)
        self.assertEqual(image.count + image.last_bucket, m.REGION_BITS)
        self.assertEqual(image.low_words, 0)
        self.assertEqual(image.pointers[191][3], cleared_positions(image)[128 * 255])
        self.assertEqual(image.pointer_masks()[192:], [0] * 64)
        queries = [(m.OP_SKIP, t) for t in (19999, 20000, 20001, 32768)]
        queries += [(m.OP_DECODE, k) for k in (19999, 20000, 32767)]
        self.assertEqual(mismatches(image, queries), [])

    def test_last_cleared_sample(self):
        image = m.encode([0, 30000, 65532], base=0, width=0)
        self.assertEqual(image.count + image.last_bucket, m.REGION_BITS - 1)
        self.assertEqual(image.pointers[255][3], cleared_positions(image)[128 * 511])
        self.assertEqual(mismatches(image, every_query(image, [65531, 65533])), [])

    def test_too_large(self):
        with self.assertRaises(m.EncodeError):
            m.encode(list(range(0, 65537 * 2, 2)))
        with self.assertRaises(m.EncodeError):
            m.encode([0, 1 << 31], base=0, width=2)
        with self.assertRaises(m.EncodeError):
            m.encode([5, 5])


class RandomLists(unittest.TestCase):
    def test_against_plain_list(self):
        generator = random.Random(2024)
        walked = 0
        for trial in range(40):
            count = generator.choice([1, 2, 3, 127, 128, 129, generator.randrange(1, 3000)])
            span = count * generator.choice([1, 2, 5, 40, 300, 5000])
            first = generator.randrange(0, (1 << 32) - span)
            docs = random_list(generator, count, first, span)
            base = generator.choice([docs[0], max(0, docs[0] - generator.randrange(1, 5000))])
            try:
                image = m.encode(docs, base=base)
            except m.EncodeError:
                continue

            # sampled pointers
            ones = set_positions(image)
            zeros = cleared_positions(image)
            for s in range(512):
                entry, field = divmod(s, 4)
                expected_one = ones[128 * s] if 128 * s < count else None
                expected_zero = zeros[128 * s] if 128 * s < len(zeros) else None
                self.assertEqual(image.pointers[entry][field], expected_one)
                self.assertEqual(image.pointers[128 + entry][field], expected_zero)

            # queries
            queries = [(m.OP_DECODE, generator.randrange(count + 3)) for _ in range(15)]
            queries += [(m.OP_SKIP, generator.randrange(max(0, base - 10), docs[-1] + 50))
                        for _ in range(15)]
            queries += [(m.OP_SKIP, generator.choice(docs)) for _ in range(5)]
            self.assertEqual(mismatches(image, queries), [], "trial %d" % trial)
            for op, target in queries:
                walked += m.run_query(image, op, target)[1].walked
        self.assertGreater(walked, 0)


def engine_list(docs=EXAMPLE, base=0, width=3):
    return m.encode(docs, base=base, width=width)


def fill(edge, packet):
    return m.FillPacket(edge, packet)


def load(image, lane, half, tag, edge):
    """Events that write a list back to back, with the configuration last beat at the returned edge."""
    events = []
    for packet in image.fill_packets(lane, half, tag):
        edge += len(packet)
        events.append(fill(edge, packet))
    return events, edge


class EngineTiming(unittest.TestCase):
    def test_descriptor_delay(self):
        events, tc = load(engine_list(), 2, 0, 77, 10)
        events += [m.Query.make(tc + 15, m.OP_SKIP, 2, 77, 33), m.Query.make(tc + 16, m.OP_SKIP, 2, 77, 33)]
        early, late = m.Engine().run(events).queries
        self.assertEqual(early.status, m.NOT_RESIDENT)
        self.assertEqual((late.status, late.postings, late.served), (m.ENDED, [40, 63, 64], 0))

    def test_header_race(self):
        image = engine_list()
        events, tc = load(image, 1, 1, 5, 0)
        th = tc + 40
        header_only = m.data_packet(1, 1, m.REGION_LOW, [])
        events += [m.Query.make(th, m.OP_DECODE, 1, 5, 8), fill(th, header_only),
                   m.Query.make(th + 1, m.OP_DECODE, 1, 5, 8)]
        first, second = m.Engine().run(events).queries
        self.assertEqual((first.status, first.postings), (m.ENDED, [63, 64]))
        self.assertEqual(second.status, m.NOT_RESIDENT)

    def test_header_cancels_update(self):
        image = engine_list()
        events, tc = load(image, 0, 0, 5, 0)
        events += [fill(tc + 10, m.data_packet(0, 0, m.REGION_HIGH, image.high[:1])),
                   m.Query.make(tc + 30, m.OP_SKIP, 0, 5, 0)]
        self.assertEqual(m.Engine().run(events).queries[0].status, m.NOT_RESIDENT)

    def test_update_on_header_edge(self):
        image = engine_list()
        events, tc = load(image, 0, 0, 5, 0)
        th = tc + 16
        events += [m.Query.make(th, m.OP_SKIP, 0, 5, 60), fill(th, m.data_packet(0, 0, m.REGION_HIGH, [])),
                   m.Query.make(th + 1, m.OP_SKIP, 0, 5, 60)]
        first, second = m.Engine().run(events).queries
        self.assertEqual((first.status, first.postings), (m.ENDED, [63, 64]))
        self.assertEqual(second.status, m.NOT_RESIDENT)

    def test_written_flags(self):
        image = engine_list()
        high, low = image.data_packets(0, 0)
        record = image.record(9, 0, 0)
        cases = {
            "no data": [],
            "high only": [fill(10, high)],
            "low only": [fill(10, low)],
        }
        for name, events in cases.items():
            events = events + [fill(20, m.config_packet([record])), m.Query.make(40, m.OP_SKIP, 0, 9, 0)]
            self.assertEqual(m.Engine().run(events).queries[0].status, m.NOT_RESIDENT, name)
        empty = m.descriptor_record(0, 9, 0, 0, 3, True, 0, 0)
        events = [fill(20, m.config_packet([empty])), m.Query.make(40, m.OP_SKIP, 0, 9, 0)]
        query = m.Engine().run(events).queries[0]
        self.assertEqual((query.status, query.served), (m.ENDED, 0))

    def test_invalid_records(self):
        image = engine_list()
        for record in (image.record(9, 0, 0, valid=False),
                       image.record(9, 0, 0) & ~(31 << 112) | 25 << 112):
            events = [fill(10, image.data_packets(0, 0)[0]), fill(12, image.data_packets(0, 0)[1]),
                      fill(20, m.config_packet([record])), m.Query.make(40, m.OP_SKIP, 0, 9, 0)]
            self.assertEqual(m.Engine().run(events).queries[0].status, m.NOT_RESIDENT)

    def test_dropped_packet_type(self):
        image = engine_list()
        events, tc = load(image, 0, 0, 5, 0)
        odd = [header | 7 for header in image.data_packets(0, 0)[0][:1]] + image.high[:1]
        events += [fill(tc + 20, odd), m.Query.make(tc + 30, m.OP_SKIP, 0, 5, 0)]
        self.assertEqual(m.Engine().run(events).queries[0].postings, EXAMPLE)

    def test_same_tag_both_halves(self):
        first = engine_list()
        second = engine_list([100, 200, 300], base=0, width=5)
        events, edge = load(second, 3, 1, 4, 0)
        more, edge = load(first, 3, 0, 4, edge)
        events += more + [m.Query.make(edge + 16, m.OP_SKIP, 3, 4, 0)]
        query = m.Engine().run(events).queries[0]
        self.assertEqual((query.served, query.postings), (0, EXAMPLE))

    def test_refill_with_shorter_list(self):
        long_list = engine_list(list(range(0, 6000, 2)), base=0, width=1)
        short_list = engine_list([7, 8, 1000], base=0, width=2)
        events, edge = load(long_list, 4, 0, 1, 0)
        more, edge = load(short_list, 4, 0, 2, edge + 20)
        events += more + [m.Query.make(edge + 16, m.OP_DECODE, 4, 2, 0),
                          m.Query.make(edge + 17, m.OP_SKIP, 4, 1, 0)]
        short, old = m.Engine().run(events).queries
        self.assertEqual(short.postings, [7, 8, 1000])
        self.assertEqual(old.status, m.NOT_RESIDENT)


class OverLongDescriptor(unittest.TestCase):
    """A descriptor whose n is larger than the set bits of the written high words."""

    def setUp(self):
        # A long list fills the high region first, so stale set bits lie past the short list's words.
        self.long_list = engine_list(list(range(0, 6000, 2)), base=0, width=1)
        self.short_list = engine_list(EXAMPLE)
        events, edge = load(self.long_list, 3, 1, 1, 0)
        more, edge = load(self.short_list, 3, 1, 2, edge + 20)
        record = m.descriptor_record(0, 2, 500, self.short_list.last_bucket, 3, True, 3, 1)
        events += more + [fill(edge + 2, m.config_packet([record]))]
        self.events = events
        self.edge = edge + 2 + m.DESC_DELAY

    def run_queries(self, queries):
        events = self.events + [m.Query.make(self.edge + k, op, 3, 2, target)
                                for k, (op, target) in enumerate(queries)]
        return m.Engine().run(events).queries

    def test_decode_inside_and_past(self):
        inside, last, past, far = self.run_queries(
            [(m.OP_DECODE, 4), (m.OP_DECODE, 9), (m.OP_DECODE, 10), (m.OP_DECODE, 499)])
        self.assertEqual((inside.postings, inside.status), (EXAMPLE[4:], m.ENDED))
        self.assertEqual((last.postings, last.status), ([64], m.ENDED))
        self.assertEqual(past.command.kind, m.CMD_DECODE)
        self.assertEqual((past.postings, past.status), ([], m.ENDED))
        self.assertEqual((far.postings, far.status), ([], m.ENDED))

    def test_skip_inside_and_past(self):
        first, empty_bucket, last_bucket, beyond = self.run_queries(
            [(m.OP_SKIP, 0), (m.OP_SKIP, 33), (m.OP_SKIP, 65), (m.OP_SKIP, 1 << 20)])
        self.assertEqual((first.postings, first.status), (EXAMPLE, m.ENDED))
        self.assertEqual(empty_bucket.postings, [40, 63, 64])
        self.assertEqual((last_bucket.postings, last_bucket.status), ([], m.ENDED))
        self.assertEqual((beyond.command.kind, beyond.status), (m.CMD_END, m.ENDED))

    def test_skip_past_the_cleared_bits(self):
        # A last bucket that is too large as well sends a SKIP whose cleared bit was never written.
        record = m.descriptor_record(0, 2, 500, 4000, 3, True, 3, 1)
        self.events.append(fill(self.edge, m.config_packet([record])))
        self.edge += 1 + m.DESC_DELAY
        inside, past = self.run_queries([(m.OP_SKIP, 40), (m.OP_SKIP, 8 * 300)])
        self.assertEqual(past.command.kind, m.CMD_SKIP)
        self.assertEqual((inside.postings, inside.status), ([40, 63, 64], m.ENDED))
        self.assertEqual((past.postings, past.status), ([], m.ENDED))

    def test_without_the_bound_stale_bits_leak(self):
        # The check above must fail when the lane ignores the written counts.
        memory = m.LaneMemory()
        memory.write(0, m.REGION_HIGH, self.long_list.high[:self.long_list.high_words])
        memory.write(0, m.REGION_LOW, self.long_list.low[:self.long_list.low_words])
        memory.write(0, m.REGION_HIGH, self.short_list.high[:self.short_list.high_words])
        half = memory.view(0)
        self.assertEqual(half.set_count, len(EXAMPLE))
        unbounded = m.HalfView(half.high, half.low, half.pointers, 500, 1 << 16)
        command = m.dispatch(m.OP_DECODE, 9, 2, [m.Descriptor(0, 2, 500, 8, 3), None])
        self.assertNotEqual(m.lane_execute(unbounded, command).postings, [64])

    def test_empty_packet_keeps_the_counts(self):
        memory = m.LaneMemory()
        memory.write(1, m.REGION_HIGH, self.short_list.high[:1])
        memory.write(1, m.REGION_HIGH, [])
        self.assertEqual(memory.view(1).set_count, len(EXAMPLE))


class EngineStreams(unittest.TestCase):
    def run_lane(self):
        events, tc = load(engine_list(), 0, 0, 5, 0)
        events += [m.Query.make(tc + 20, m.OP_DECODE, 0, 5, 0),
                   m.Query.make(tc + 21, m.OP_SKIP, 0, 5, 33),
                   m.Query.make(tc + 22, m.OP_STOP, 0, 0),
                   m.Query.make(tc + 23, m.OP_SKIP, 0, 6, 0),
                   m.Query.make(tc + 24, m.OP_STOP, 1, 0)]
        return m.Engine().run(events)

    def test_replaced_prefix(self):
        outcome = self.run_lane()
        decode, skip, stop, miss, idle_stop = outcome.queries
        self.assertTrue(decode.cut and skip.cut)
        self.assertFalse(stop.cut or miss.cut or idle_stop.cut)
        self.assertEqual((miss.status, idle_stop.status), (m.NOT_RESIDENT, m.STOPPED))
        self.assertIn("REPLACED", decode.allowed())

        full = (m.result_beats(EXAMPLE, m.ENDED, 4) + m.result_beats([40, 63, 64], m.ENDED, 4)
                + [(0, m.STOPPED), (0, m.NOT_RESIDENT)])
        cut = (m.result_beats([3, 5], m.REPLACED, 2)[:1] + [(0, m.REPLACED)] + [(0, m.REPLACED)]
               + [(0, m.STOPPED), (0, m.NOT_RESIDENT)])
        self.assertEqual(outcome.check_lane(0, full, 4), [])
        self.assertEqual(outcome.check_lane(0, cut, 4), [])
        self.assertEqual(outcome.check_lane(1, [(0, m.STOPPED)], 4), [])

    def test_bad_beats_are_caught(self):
        outcome = self.run_lane()
        tail = [(0, m.STOPPED), (0, m.NOT_RESIDENT)]
        skip_full = m.result_beats([40, 63, 64], m.ENDED, 4)
        bad = {
            "not a prefix": [(1, 5), (0, m.REPLACED)] + skip_full + tail,
            "wrong posting": m.result_beats([3, 5, 9, 10, 17, 30, 31, 40, 63, 65], m.ENDED, 4) + skip_full + tail,
            "count above D": m.result_beats(EXAMPLE, m.ENDED, 5) + skip_full + tail,
            "dirty bits": [(1, 3 | 1 << 40), (0, m.REPLACED)] + skip_full + tail,
            "dirty end beat": [(0, m.REPLACED | 1 << 8)] + skip_full + tail,
            "missing end beat": [(0, m.REPLACED)] + skip_full + [(0, m.STOPPED)],
            "extra end beat": [(0, m.REPLACED)] + skip_full + tail + [(0, m.ENDED)],
        }
        for name, beats in bad.items():
            self.assertNotEqual(outcome.check_lane(0, beats, 4), [], name)
        self.assertNotEqual(outcome.check_lane(1, [(0, m.REPLACED)], 4), [])

    def test_power_down(self):
        events, tc = load(engine_list(), 0, 0, 5, 0)
        events += [m.Query.make(tc + 20, m.OP_DECODE, 0, 5, 0), m.PowerDown(tc + 40),
                   m.PowerUp(tc + 100), m.Query.make(tc + 101, m.OP_DECODE, 0, 5, 0)]
        before, after = m.Engine().run(events).queries
        self.assertFalse(before.cut)
        self.assertEqual((before.postings, after.status), (EXAMPLE, m.NOT_RESIDENT))
        with self.assertRaises(m.ModelError):
            m.Engine().run(events + [m.Query.make(tc + 50, m.OP_STOP, 0, 0)])

    def test_power_up_needs_new_data(self):
        image = engine_list()
        events, tc = load(image, 0, 0, 5, 0)
        events += [m.PowerDown(tc + 40), m.PowerUp(tc + 100),
                   fill(tc + 110, m.config_packet([image.record(5, 0, 0)])),
                   m.Query.make(tc + 130, m.OP_SKIP, 0, 5, 0)]
        self.assertEqual(m.Engine().run(events).queries[0].status, m.NOT_RESIDENT)
        more, edge = load(image, 0, 0, 5, tc + 140)
        query = m.Engine().run(events + more + [m.Query.make(edge + 16, m.OP_SKIP, 0, 5, 0)]).queries[1]
        self.assertEqual(query.postings, EXAMPLE)

    def test_core_reset(self):
        image = engine_list()
        events, tc = load(image, 0, 0, 5, 0)
        events += [m.Query.make(tc + 20, m.OP_DECODE, 0, 5, 0), m.CoreReset(tc + 22),
                   fill(tc + 100, m.config_packet([image.record(5, 0, 0)])),
                   m.Query.make(tc + 120, m.OP_DECODE, 0, 5, 0)]
        outcome = m.Engine().run(events)
        before, after = outcome.queries
        self.assertTrue(before.cut_by_reset)
        self.assertEqual((before.segment, after.segment, after.status), (0, 1, m.NOT_RESIDENT))
        self.assertEqual(outcome.check_lane(0, [(2, 3 | 5 << 32)], 4, segment=0), [])
        self.assertEqual(outcome.check_lane(0, [], 4, segment=0), [])
        self.assertEqual(outcome.check_lane(0, [(0, m.NOT_RESIDENT)], 4, segment=1), [])
        self.assertNotEqual(outcome.check_lane(0, [], 4, segment=1), [])

    def test_packet_cut_by_reset_is_refused(self):
        packet = m.FillPacket(30, m.data_packet(0, 0, m.REGION_HIGH, [0] * 9), header_edge=20)
        with self.assertRaises(m.ModelError):
            m.Engine().run([packet, m.CoreReset(25)])


class PayloadWaits(unittest.TestCase):
    """Lane 2 holds tag 5 on half 0 and tag 6 on half 1, lane 3 tag 5, and half 0 of lane 2 is refilled."""

    def setUp(self):
        self.image = engine_list()
        events, edge = load(self.image, 2, 0, 5, 0)
        more, edge = load(engine_list([100, 200, 300], base=0, width=5), 2, 1, 6, edge)
        events += more
        more, edge = load(self.image, 3, 0, 5, edge)
        events += more
        self.th = edge + 30
        self.events = events
        self.refill = len(events)
        events.append(m.FillPacket(self.th + 1, m.data_packet(2, 0, m.REGION_HIGH, self.image.high[:1]),
                                   header_edge=self.th))

    def run_queries(self, queries):
        events = self.events + [m.Query.make(edge, op, lane, tag, target)
                                for edge, op, lane, tag, target in queries]
        outcome = m.Engine().run(events)
        return outcome.queries, outcome.payload_wait(self.refill)

    def test_stop_is_never_waited_for(self):
        stops = [(self.th + k, m.OP_STOP, 2, tag, 0) for k in range(-4, 5) for tag in (0, 5)]
        queries, wait = self.run_queries(stops)
        self.assertEqual({q.status for q in queries}, {m.STOPPED})
        self.assertEqual({q.served for q in queries}, {None})
        self.assertEqual(wait.queries, [])
        self.assertTrue(wait.query_at_header)
        self.assertEqual(wait.ready_bound(), self.th + 2)

    def test_not_resident_is_never_waited_for(self):
        # Tag 9 was never loaded, and tag 5 polls the list that the header took away.
        polls = [(self.th + k, m.OP_SKIP, 2, 9, 0) for k in range(-4, 1)]
        polls += [(self.th + k, m.OP_DECODE, 2, 5, 0) for k in range(1, 9)]
        queries, wait = self.run_queries(polls)
        self.assertEqual({q.status for q in queries}, {m.NOT_RESIDENT})
        self.assertEqual({q.served for q in queries}, {None})
        self.assertEqual(wait.queries, [])
        self.assertEqual(wait.ready_bound(), self.th + 2)

    def test_decode_on_the_header_edge(self):
        queries, wait = self.run_queries([(self.th, m.OP_DECODE, 2, 5, 8),
                                          (self.th + 1, m.OP_DECODE, 2, 5, 8)])
        at_header, after = queries
        self.assertEqual((at_header.served, at_header.postings, at_header.status), (0, [63, 64], m.ENDED))
        self.assertEqual((after.served, after.status), (None, m.NOT_RESIDENT))
        self.assertEqual(wait.queries, [at_header.number])
        self.assertEqual(wait.ready_bound(self.th + 20), self.th + 22)
        self.assertEqual(m.ready_bound(self.th, self.th + 20), self.th + 22)

    def test_stream_cut_by_a_later_query(self):
        queries, wait = self.run_queries([(self.th - 3, m.OP_SKIP, 2, 5, 0),
                                          (self.th + 2, m.OP_STOP, 2, 0, 0)])
        skip, stop = queries
        self.assertTrue(skip.cut)
        self.assertEqual(wait.queries, [skip.number])
        self.assertFalse(wait.query_at_header)
        self.assertEqual(wait.ready_bound(self.th + 9), self.th + 11)

    def test_other_half_and_other_lane(self):
        queries, wait = self.run_queries([(self.th - 2, m.OP_DECODE, 2, 6, 0),
                                          (self.th - 1, m.OP_SKIP, 3, 5, 0),
                                          (self.th, m.OP_DECODE, 2, 6, 1),
                                          (self.th, m.OP_DECODE, 3, 5, 0)])
        self.assertEqual([(q.lane, q.served) for q in queries], [(2, 1), (3, 0), (2, 1), (3, 0)])
        self.assertEqual(wait.queries, [])
        self.assertTrue(wait.query_at_header)
        self.assertEqual(wait.ready_bound(), self.th + 2)

        queries, wait = self.run_queries([(self.th, m.OP_DECODE, 3, 5, 0)])
        self.assertEqual(wait.queries, [])
        self.assertFalse(wait.query_at_header)
        self.assertEqual(wait.ready_bound(), self.th + 2)

    def test_bound(self):
        self.assertEqual(m.ready_bound(100), 102)
        self.assertEqual(m.ready_bound(100, 131), 133)
        self.assertEqual(m.ready_bound(100, 97), 102)

    def test_waits_start_again_at_each_payload(self):
        image = self.image
        events, edge = load(image, 4, 1, 7, 0)
        events += [m.Query.make(edge + 20, m.OP_DECODE, 4, 7, 0),
                   fill(edge + 30, m.data_packet(4, 1, m.REGION_LOW, [])),
                   m.Query.make(edge + 40, m.OP_DECODE, 4, 7, 0)]
        header_only = len(events) - 2
        low = len(events)
        events.append(m.FillPacket(edge + 52, image.data_packets(4, 1)[1], header_edge=edge + 50))
        more, edge = load(image, 4, 1, 7, edge + 60)
        reload = len(events)
        events += more + [m.Query.make(edge + 16, m.OP_SKIP, 4, 7, 33)]
        again = len(events)
        events += load(image, 4, 1, 7, edge + 20)[0]
        outcome = m.Engine().run(events)

        # A packet without payload records no wait and leaves its queries to the next payload.
        self.assertIsNone(outcome.payload_wait(header_only))
        self.assertEqual(outcome.queries[1].status, m.NOT_RESIDENT)
        self.assertEqual(outcome.payload_wait(low).queries, [0])

        self.assertEqual(outcome.payload_wait(reload).queries, [])
        self.assertEqual(outcome.payload_wait(again).queries, [2])
        self.assertEqual(outcome.payload_wait(again + 1).queries, [])
        self.assertIsNone(outcome.payload_wait(again + 2))

    def test_core_reset_empties_the_list(self):
        events = self.events[:self.refill] + [m.Query.make(self.th - 10, m.OP_SKIP, 2, 5, 0),
                                               m.CoreReset(self.th - 5)]
        events.append(m.FillPacket(self.th + 1, m.data_packet(2, 0, m.REGION_HIGH, self.image.high[:1]),
                                   header_edge=self.th))
        outcome = m.Engine().run(events)
        self.assertEqual(outcome.queries[0].served, 0)
        self.assertEqual(outcome.payload_wait(len(events) - 1).queries, [])


class Packets(unittest.TestCase):
    def test_fields(self):
        self.assertEqual(m.header_beat(m.PKT_DATA, 5, 1, m.REGION_LOW), 0x11502)
        record = m.descriptor_record(0x89ABCDEF, 0x123456, 65536, 0xFFFF, 24, True, 7, 1)
        self.assertEqual(record & 0xFFFFFFFF, 0x89ABCDEF)
        self.assertEqual(record >> 32 & 0xFFFFFF, 0x123456)
        self.assertEqual(record >> 64 & 0x1FFFF, 65536)
        self.assertEqual(record >> 96 & 0xFFFF, 0xFFFF)
        self.assertEqual(record >> 112 & 31, 24)
        self.assertEqual(record >> 120 & 1, 1)
        self.assertEqual(record >> 128 & 7, 7)
        self.assertEqual(record >> 136 & 1, 1)
        self.assertLess(record, 1 << 137)

    def test_fill_packets(self):
        image = engine_list()
        high, low, config = image.fill_packets(6, 1, 0x42)
        self.assertEqual(high, [m.header_beat(m.PKT_DATA, 6, 1, m.REGION_HIGH), image.high[0]])
        self.assertEqual(low, [m.header_beat(m.PKT_DATA, 6, 1, m.REGION_LOW), image.low[0]])
        self.assertEqual(config, [m.PKT_CONFIG, image.record(0x42, 6, 1)])
        self.assertEqual(len(m.encode([1, 2, 3], width=0).fill_packets(0, 0, 1)), 2)

    def test_pointer_words(self):
        image = engine_list()
        self.assertEqual(image.pointer_words()[128], 2 | 138 << 16)
        self.assertEqual(image.pointer_masks()[128], 3)


if __name__ == "__main__":
    unittest.main()
