import unittest
import zlib

from rpe_model import (
    ACK_FIELDS,
    BLOCK_ID,
    BLOCK_MASK,
    HEADER_FIELDS,
    REGISTERS,
    RESIDUE,
    RESIDUE_REFLECTED,
    STATUS_BITS,
    ReplicaEngine,
    acknowledgment,
    acknowledgment_for,
    completion,
    crc_register,
    descriptor,
    fill_packets,
    frame_check,
    intact,
    map_entry,
    map_key,
    miss_request,
    packet_intact,
    read_response,
    reflect,
    register_read,
    register_write,
    split,
    unpack,
)

VOLUME = 3
GENERATION = 0x5A


def engine(join_entries=208, stepping="A0"):
    model = ReplicaEngine(join_entries, stepping)
    model.write_register(REGISTERS["CONTROL"], GENERATION << 8 | 1)
    model.credit(511)
    return model


def one_block(chunk, cookie=0x1234, flags=0x5, offset=0):
    return descriptor(cookie=cookie, volume=VOLUME, flags=flags, lba=chunk * 2048 + offset)


def sent(model):
    return [unpack(HEADER_FIELDS, word) for word in model.headers]


def flipped(word, bit):
    return word ^ (1 << bit)


def status(model):
    return model.read_register(REGISTERS["STATUS"])


class CrcTest(unittest.TestCase):
    def test_typed_in_residue(self):
        payload = bytes.fromhex("6A6B6C6D6E")
        self.assertEqual(frame_check(payload), bytes.fromhex("028313C2"))
        packet = payload + bytes.fromhex("028313C2")
        self.assertEqual(crc_register(packet), RESIDUE)
        self.assertEqual(reflect(crc_register(packet)), RESIDUE_REFLECTED)
        self.assertEqual(~zlib.crc32(packet) & 0xFFFFFFFF, RESIDUE_REFLECTED)
        self.assertTrue(intact(packet))

    def test_register_agrees_with_zlib(self):
        for payload in (b"", b"\x00", bytes(range(28)), b"\xff" * 12):
            register = crc_register(payload)
            self.assertEqual(reflect(register) ^ 0xFFFFFFFF, zlib.crc32(payload))

    def test_corrupted_fcs_rejected(self):
        self.assertFalse(intact(bytes.fromhex("6A6B6C6D6E" "028313C3")))
        self.assertFalse(intact(bytes.fromhex("6A6B6C6D6E" "C2138302")))

        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, [(9, 0)]))
        model.submit(one_block(1))
        good = acknowledgment_for(model.headers[0])
        bad = good & ~0xFFFFFFFF | (good + 1) & 0xFFFFFFFF
        self.assertEqual(model.acknowledge(bad), "residue")
        self.assertEqual(model.counters["RESIDUE_COUNT"], 1)
        self.assertEqual(model.completions, [])

    def test_acknowledgment_bit_flips(self):
        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(7, [(5, 0x100), (77, 0x200), (127, 0x300)]))
        model.submit(one_block(1))
        for index, word in enumerate(model.headers):
            good = acknowledgment_for(word, echo=0x2AAAAAAAAAAAAAAA >> index)
            data = good.to_bytes(16, "big")
            self.assertEqual(data[12:], zlib.crc32(data[:12]).to_bytes(4, "little"))
            self.assertTrue(packet_intact(good, 16))
            for bit in range(128):
                self.assertFalse(packet_intact(flipped(good, bit), 16), bit)
                self.assertEqual(model.acknowledge(flipped(good, bit)), "residue")
            self.assertEqual(model.acknowledge(good), "count")
        self.assertEqual(model.counters["RESIDUE_COUNT"], 3 * 128)
        self.assertEqual(model.counters["ACK_COUNT"], 3)
        self.assertEqual(model.status, 0)
        self.assertEqual(len(model.completions), 1)

    def test_header_fcs_and_bit_flips(self):
        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(0x81, [(100, 0xDEADBEEF)]))
        model.submit(one_block(1, offset=33))
        word = model.headers[0]
        data = word.to_bytes(32, "big")
        self.assertEqual(data[28:], zlib.crc32(data[:28]).to_bytes(4, "little"))
        self.assertEqual(word >> 32 & 3, 0)
        for bit in range(256):
            self.assertFalse(packet_intact(flipped(word, bit), 32), bit)


class SplitTest(unittest.TestCase):
    def test_one_extent(self):
        extents = split(descriptor(chunk_code=0, volume=9, length=99, lba=2048 * 5 + 10))
        self.assertEqual(len(extents), 1)
        extent = extents[0]
        self.assertEqual((extent.first, extent.length, extent.chunk, extent.offset), (2048 * 5 + 10, 99, 5, 10))
        self.assertEqual(extent.key, 9 << 29 | 5)
        self.assertEqual((extent.set_index, extent.tag), (5, 9 << 21))

    def test_thirty_three_extents(self):
        extents = split(descriptor(chunk_code=0, length=0xFFFF, lba=2047))
        self.assertEqual(len(extents), 33)
        self.assertEqual(sum(extent.length + 1 for extent in extents), 65536)
        self.assertEqual([extent.index for extent in extents], list(range(33)))
        self.assertEqual((extents[0].length, extents[-1].length), (0, 2046))
        self.assertTrue(all(extent.length == 2047 for extent in extents[1:-1]))
        self.assertEqual(len(split(descriptor(chunk_code=0, length=0xFFFF, lba=0))), 32)

    def test_chunk_boundary(self):
        extents = split(descriptor(chunk_code=3, length=1, lba=16383))
        self.assertEqual([(e.first, e.length, e.chunk, e.offset) for e in extents], [(16383, 0, 0, 16383), (16384, 0, 1, 0)])
        self.assertEqual(len(split(descriptor(chunk_code=3, length=16383, lba=16384))), 1)

    def test_wrap(self):
        extents = split(descriptor(chunk_code=2, volume=1, length=9, lba=BLOCK_MASK - 2))
        self.assertEqual([(e.first, e.length, e.chunk) for e in extents], [(BLOCK_MASK - 2, 2, (1 << 27) - 1), (0, 6, 0)])
        self.assertEqual(extents[1].key, 1 << 29)

    def test_target_wraps(self):
        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, [(1, 0xFFFFFFFF)]))
        model.submit(descriptor(volume=VOLUME, length=2, lba=2048 + 0x100))
        header = sent(model)[0]
        self.assertEqual((header["target"], header["length"], header["chunk"]), (0, 2, 1))


class SequenceTest(unittest.TestCase):
    def test_two_writes_same_order(self):
        model = engine()
        model.fill(map_key(VOLUME, 4), 1, map_entry(0, [(10, 0), (11, 0)]))
        model.submit(one_block(4))
        model.submit(one_block(4))
        order = [(header["node"], header["sequence"]) for header in sent(model)]
        self.assertEqual(order, [(10, 0), (11, 0), (10, 1), (11, 1)])

    def test_rotated_order(self):
        model = engine()
        model.fill(map_key(VOLUME, 6), 0, map_entry(0, [(1, 0), (2, 0), (3, 0)]))
        model.fill(map_key(VOLUME, 7), 0, map_entry(0, [(2, 0), (3, 0), (1, 0)]))
        model.submit(descriptor(volume=VOLUME, length=1, lba=6 * 2048 + 2047))
        headers = sent(model)
        order = [(header["node"], header["sequence"]) for header in headers]
        self.assertEqual(order, [(1, 0), (2, 0), (3, 0), (2, 1), (3, 1), (1, 1)])
        self.assertEqual([(h["extent"], h["replica"], h["last"]) for h in headers], [(0, 0, 0), (0, 1, 0), (0, 2, 0), (1, 0, 1), (1, 1, 1), (1, 2, 1)])

    def test_headers_wait_for_credits(self):
        model = ReplicaEngine()
        model.write_register(REGISTERS["CONTROL"], 1)
        model.fill(map_key(VOLUME, 6), 0, map_entry(0, [(1, 0), (2, 0), (3, 0)]))
        model.submit(one_block(6))
        self.assertEqual(model.headers, [])
        model.credit(2)
        self.assertEqual(len(model.headers), 2)
        model.credit(600)
        self.assertEqual((len(model.headers), model.credits), (3, 510))


class WriteTest(unittest.TestCase):
    def test_hit_hit_miss(self):
        model = engine()
        model.fill(map_key(VOLUME, 10), 0, map_entry(0x11, [(20, 0x40), (21, 0x80)]))
        model.fill(map_key(VOLUME, 11), 3, map_entry(0x12, [(22, 0xC0)]))
        tag = model.submit(descriptor(cookie=0xABCDEF012345, volume=VOLUME, length=4095, flags=0x9C, lba=10 * 2048 + 100))
        self.assertEqual(model.cfg_out, [miss_request(tag, 2, map_key(VOLUME, 12))])
        headers = sent(model)
        self.assertEqual([h["node"] for h in headers], [20, 21, 22])
        self.assertEqual([h["target"] for h in headers], [0x4000 + 100, 0x8000 + 100, 0xC000])
        self.assertEqual([h["length"] for h in headers], [1947, 1947, 2047])
        self.assertEqual([h["count"] for h in headers], [2, 2, 1])
        self.assertEqual([h["epoch"] for h in headers], [0x11, 0x11, 0x12])
        self.assertEqual({h["generation"] for h in headers}, {GENERATION})
        self.assertEqual({h["write_tag"] for h in headers}, {tag})

        for word in model.headers:
            self.assertEqual(model.completions, [])
            self.assertEqual(model.acknowledge(acknowledgment_for(word)), "count")
        self.assertEqual(model.completions, [completion(0xABCDEF012345, 0x9C, miss=True)])
        self.assertEqual(model.completions[0] >> 56, 0b10)
        self.assertEqual((model.counters["HIT_COUNT"], model.counters["MISS_COUNT"]), (2, 1))
        self.assertEqual(model.status, 1 << STATUS_BITS["MISS"])
        self.assertEqual(model.counters["COMPLETION_COUNT"], 1)

    def test_empty_entry_hits_without_header(self):
        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, []))
        model.submit(one_block(1, cookie=7, flags=1))
        self.assertEqual(model.headers, [])
        self.assertEqual(model.completions, [completion(7, 1)])
        self.assertEqual(model.counters["HIT_COUNT"], 1)

    def test_descriptor_refused(self):
        model = ReplicaEngine()
        self.assertIsNone(model.submit(one_block(1)))
        model = engine(join_entries=2)
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, [(1, 0)]))
        self.assertEqual([model.submit(one_block(1)) for _ in range(3)], [0, 1, None])
        model.acknowledge(acknowledgment_for(model.headers[0]))
        self.assertEqual(model.submit(one_block(1)), 0)


class AcknowledgmentTest(unittest.TestCase):
    def setUp(self):
        self.model = engine()
        self.model.fill(map_key(VOLUME, 1), 0, map_entry(0, [(33, 0)]))
        self.model.submit(one_block(1, cookie=0x77, flags=0x3))
        self.header = self.model.headers[0]

    def test_duplicate_dropped(self):
        ack = acknowledgment_for(self.header)
        self.assertEqual(self.model.acknowledge(ack), "count")
        self.assertEqual(self.model.acknowledge(ack), "drop")
        self.assertEqual(self.model.counters["ACK_COUNT"], 1)
        self.assertEqual(self.model.counters["DROP_COUNT"], 1)
        self.assertEqual(self.model.status, 1 << STATUS_BITS["DROP"])
        self.assertEqual(self.model.completions, [completion(0x77, 0x3)])

    def test_wrong_generation_dropped(self):
        ack = acknowledgment_for(self.header, generation=GENERATION + 1)
        self.assertEqual(self.model.acknowledge(ack), "drop")
        self.assertEqual(self.model.completions, [])
        self.model.tick(201)
        self.assertEqual(self.model.completions, [completion(0x77, 0x3, timeout=True)])

    def test_wrong_node_dropped(self):
        fields = unpack(HEADER_FIELDS, self.header)
        ack = acknowledgment_for(self.header ^ 1 << 230)
        self.assertEqual(unpack(ACK_FIELDS, ack)["node"], fields["node"] ^ 1)
        self.assertEqual(self.model.acknowledge(ack), "drop")

    def test_reused_entry_drops_old_lap(self):
        model = engine()
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, [(4, 0)]))
        model.submit(one_block(1))
        first = model.headers[0]
        model.acknowledge(acknowledgment_for(first))
        for _ in range(1023):
            model.credit()
            model.submit(one_block(1))
            model.acknowledge(acknowledgment_for(model.headers[-1]))
        model.submit(one_block(1))
        reused = unpack(HEADER_FIELDS, model.headers[-1])
        self.assertEqual((reused["msg_id"], reused["lap"]), (0, 1))
        self.assertEqual(model.acknowledge(acknowledgment_for(first)), "drop")
        self.assertEqual(model.acknowledge(acknowledgment_for(model.headers[-1])), "count")

    def test_lost_acknowledgment_times_out(self):
        self.model.tick(200)
        self.assertEqual(self.model.completions, [])
        self.model.tick()
        self.assertEqual(self.model.completions, [completion(0x77, 0x3, timeout=True)])
        self.assertEqual(self.model.completions[0] >> 56, 0b01)
        self.assertEqual(self.model.counters["TIMEOUT_COUNT"], 1)
        self.assertEqual(self.model.status, 1 << STATUS_BITS["TIMEOUT"])
        self.assertEqual(self.model.acknowledge(acknowledgment_for(self.header)), "drop")

    def test_timeout_off(self):
        self.model.write_register(REGISTERS["TIMEOUT"], 0)
        self.model.tick(600)
        self.assertEqual(self.model.completions, [])
        self.assertEqual(self.model.acknowledge(acknowledgment_for(self.header)), "count")


class RegisterTest(unittest.TestCase):
    def test_timeout_clamp(self):
        model = ReplicaEngine()
        self.assertEqual(model.read_register(REGISTERS["TIMEOUT"]), 200)
        for written, stored in ((255, 240), (241, 240), (240, 240), (0x1FF, 240), (0x105, 5), (0, 0)):
            model.write_register(REGISTERS["TIMEOUT"], written)
            self.assertEqual(model.read_register(REGISTERS["TIMEOUT"]), stored)

    def test_status_write_one_to_clear(self):
        model = engine()
        model.configure(0x03 << 56)
        model.submit(one_block(1))
        self.assertEqual(model.read_register(REGISTERS["STATUS"]), 0b11000)
        model.write_register(REGISTERS["STATUS"], 0b00100 | 1 << STATUS_BITS["MISS"])
        self.assertEqual(model.read_register(REGISTERS["STATUS"]), 1 << STATUS_BITS["CFG_ERROR"])

    def test_read_responses(self):
        model = engine()
        model.configure(register_read(REGISTERS["ID"], 0xBEEF))
        model.configure(register_read(REGISTERS["CONTROL"], 1))
        model.configure(register_read(0x06, 2))
        self.assertEqual(model.cfg_out, [
            read_response(0x00, 0xBEEF, BLOCK_ID),
            read_response(0x01, 1, GENERATION << 8 | 1),
            read_response(0x06, 2, 0),
        ])
        model.write_register(REGISTERS["CONTROL"], 0xFFFFFFFF)
        model.write_register(REGISTERS["ID"], 0)
        model.write_register(REGISTERS["EPOCH"], 0x1A5)
        self.assertEqual(model.read_register(REGISTERS["CONTROL"]), 0xFF01)
        self.assertEqual(model.read_register(REGISTERS["ID"]), BLOCK_ID)
        self.assertEqual(model.read_register(REGISTERS["EPOCH"]), 0xA5)

    def test_time_and_counter_wrap(self):
        model = engine()
        model.tick(300)
        self.assertEqual(model.read_register(REGISTERS["TIME"]), 300 % 256)
        model.counters["HIT_COUNT"] = 0xFFFFFFFF
        model.fill(map_key(VOLUME, 1), 0, map_entry(0, []))
        model.submit(one_block(1))
        self.assertEqual(model.read_register(REGISTERS["HIT_COUNT"]), 0)


class MapTest(unittest.TestCase):
    def test_refill_writes_way_holding_key(self):
        model = engine()
        key = map_key(VOLUME, 0x105)
        model.fill(key, 2, map_entry(1, [(8, 0)]))
        model.fill(key, 0, map_entry(2, [(9, 0)]))
        self.assertEqual(model.map.valid[0x05], [False, False, True, False])
        self.assertEqual(model.map.lookup(key), map_entry(2, [(9, 0)]))
        model.fill(map_key(VOLUME, 0x205), 0, map_entry(3, [(10, 0)]))
        self.assertEqual(model.map.valid[0x05], [True, False, True, False])

    def test_invalidate(self):
        model = engine()
        key = map_key(VOLUME, 0x42)
        model.fill(key, 1, map_entry(0, [(8, 0)]))
        model.fill(key, 3, 0, valid=False)
        self.assertEqual(model.map.valid[0x42], [False] * 4)
        model.submit(one_block(0x42))
        self.assertEqual(model.completions[0] >> 57, 1)

    def test_data_without_key_uses_last_key(self):
        model = engine()
        key = map_key(VOLUME, 0x42)
        packets = fill_packets(key, 1, map_entry(0, [(8, 0)]))
        for packet in packets:
            model.configure(packet)
        for packet in fill_packets(key, 0, map_entry(0, [(9, 0)]))[1:]:
            model.configure(packet)
        self.assertEqual(model.map.valid[0x42], [False, True, False, False])
        self.assertEqual(model.map.lookup(key), map_entry(0, [(9, 0)]))

        model.reset()
        for packet in packets[1:]:
            model.configure(packet)
        self.assertEqual(model.map.valid[0], [False] * 4)


class EpochTest(unittest.TestCase):
    def setUp(self):
        self.model = engine(stepping="B0")
        self.key = map_key(VOLUME, 0x31)
        self.entry = map_entry(4, [(8, 0x10), (9, 0x20)])
        self.model.fill(self.key, 2, self.entry)
        self.model.write_register(REGISTERS["EPOCH"], 5)

    def test_epoch_miss(self):
        model = self.model
        tag = model.submit(one_block(0x31, cookie=0x42, flags=0x6))
        self.assertEqual(model.cfg_out, [miss_request(tag, 0, self.key)])
        self.assertEqual(model.headers, [])
        self.assertEqual(model.completions, [completion(0x42, 0x6, miss=True)])
        self.assertEqual((model.counters["HIT_COUNT"], model.counters["MISS_COUNT"]), (0, 1))
        self.assertEqual(status(model), 1 << STATUS_BITS["MISS"])
        self.assertEqual(model.map.valid[0x31], [False, False, True, False])
        self.assertEqual(model.map.lookup(self.key), self.entry)

    def test_matching_epoch_hits(self):
        model = self.model
        model.write_register(REGISTERS["EPOCH"], 0x104)
        tag = model.submit(one_block(0x31, cookie=0x43, flags=0x1))
        self.assertEqual(model.cfg_out, [])
        self.assertEqual([(h["node"], h["epoch"], h["write_tag"]) for h in sent(model)], [(8, 4, tag), (9, 4, tag)])
        for word in model.headers:
            model.acknowledge(acknowledgment_for(word))
        self.assertEqual(model.completions, [completion(0x43, 0x1)])
        self.assertEqual((model.counters["HIT_COUNT"], model.counters["MISS_COUNT"]), (1, 0))

    def test_miss_requests_in_extent_order(self):
        model = self.model
        model.fill(map_key(VOLUME, 0x32), 0, map_entry(5, [(10, 0)]))
        model.fill(map_key(VOLUME, 0x34), 1, map_entry(5, []))
        tag = model.submit(descriptor(volume=VOLUME, length=4 * 2048 - 1, lba=0x31 * 2048))
        self.assertEqual(model.cfg_out, [miss_request(tag, 0, self.key), miss_request(tag, 2, map_key(VOLUME, 0x33))])
        self.assertEqual([(h["node"], h["extent"]) for h in sent(model)], [(10, 1)])
        self.assertEqual((model.counters["HIT_COUNT"], model.counters["MISS_COUNT"]), (2, 2))

    def test_refill_after_epoch_miss(self):
        model = self.model
        model.submit(one_block(0x31))
        refilled = map_entry(5, [(11, 0x30)])
        model.fill(self.key, 0, refilled)
        self.assertEqual(model.map.valid[0x31], [False, False, True, False])
        self.assertEqual(model.map.entries[0x31][2], refilled)
        model.submit(one_block(0x31))
        self.assertEqual([(h["node"], h["epoch"]) for h in sent(model)], [(11, 5)])
        self.assertEqual(len(model.cfg_out), 1)

    def test_a0_ignores_epoch(self):
        model = engine()
        model.fill(self.key, 2, self.entry)
        model.write_register(REGISTERS["EPOCH"], 5)
        model.submit(one_block(0x31))
        self.assertEqual([h["epoch"] for h in sent(model)], [4, 4])
        self.assertEqual(model.cfg_out, [])

    def test_unknown_stepping(self):
        with self.assertRaises(ValueError):
            ReplicaEngine(stepping="B1")


class ResidueTest(unittest.TestCase):
    RESIDUE = 1 << STATUS_BITS["RESIDUE"]

    def setUp(self):
        self.model = engine(stepping="B0")
        self.bad = flipped(acknowledgment(5, 0, 7, GENERATION), 90)

    def test_set_by_failed_residue(self):
        model = self.model
        self.assertEqual(model.acknowledge(self.bad), "residue")
        self.assertEqual(model.counters["RESIDUE_COUNT"], 1)
        self.assertEqual(status(model), self.RESIDUE)
        self.assertEqual(model.acknowledge(self.bad), "residue")
        self.assertEqual(status(model), self.RESIDUE)

    def test_cleared_by_write_of_bit_two(self):
        model = self.model
        model.acknowledge(self.bad)
        model.write_register(REGISTERS["STATUS"], 0xFFFFFFFB)
        for address in (0x00, 0x01, 0x02, 0x03, 0x05, 0x06, 0x0D):
            model.write_register(address, 1 << 2 | 0x100)
        self.assertEqual(status(model), self.RESIDUE)
        model.write_register(REGISTERS["STATUS"], 0x4)
        self.assertEqual(status(model), 0)

    def test_event_wins_over_clear(self):
        model = self.model
        model.acknowledge(self.bad)
        self.assertEqual(model.same_cycle(register_write(REGISTERS["STATUS"], 0x1F), self.bad), "residue")
        self.assertEqual(status(model), self.RESIDUE)
        model.write_register(REGISTERS["STATUS"], 0x4)
        self.assertEqual(model.same_cycle(register_write(REGISTERS["STATUS"], 0x4), self.bad), "residue")
        self.assertEqual(status(model), self.RESIDUE)

    def test_read_in_event_cycle(self):
        model = self.model
        model.same_cycle(register_read(REGISTERS["STATUS"], 9), self.bad)
        self.assertEqual(model.cfg_out, [read_response(REGISTERS["STATUS"], 9, 0)])
        self.assertEqual(status(model), self.RESIDUE)

    def test_with_other_bits(self):
        model = self.model
        model.configure(0x03 << 56)
        model.acknowledge(self.bad)
        model.acknowledge(acknowledgment(5, 0, 7, GENERATION))
        self.assertEqual(status(model), 0b10110)
        model.write_register(REGISTERS["STATUS"], 0b10010)
        self.assertEqual(status(model), self.RESIDUE)

    def test_cleared_by_reset(self):
        model = self.model
        model.acknowledge(self.bad)
        model.reset()
        self.assertEqual(status(model), 0)
        self.assertEqual(model.counters["RESIDUE_COUNT"], 0)

    def test_a0_reads_zero(self):
        model = engine()
        self.assertEqual(model.acknowledge(self.bad), "residue")
        self.assertEqual(model.counters["RESIDUE_COUNT"], 1)
        self.assertEqual(status(model), 0)
        model.write_register(REGISTERS["STATUS"], 0x4)
        model.same_cycle(register_write(REGISTERS["STATUS"], 0x4), self.bad)
        self.assertEqual(status(model), 0)


if __name__ == "__main__":
    unittest.main()
