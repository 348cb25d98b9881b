import zlib
from collections import deque
from dataclasses import dataclass

POLYNOMIAL = 0x04C11DB7
PRESET = 0xFFFFFFFF
RESIDUE = 0xC704DD7B
RESIDUE_REFLECTED = 0xDEBB20E3

BLOCK_MASK = (1 << 40) - 1
CHUNK_MASK = (1 << 29) - 1
SETS = 256
WAYS = 4
NODES = 128
TABLE_ENTRIES = 1024
LAPS = 512
CREDIT_LIMIT = 511
TIMEOUT_LIMIT = 240
BLOCK_ID = 0x59525045
STEPPINGS = ("A0", "B0")

DESCRIPTOR_FIELDS = (
    ("cookie", 127, 80),
    ("chunk_code", 79, 76),
    ("volume", 75, 64),
    ("length", 63, 48),
    ("flags", 47, 40),
    ("lba", 39, 0),
)

COMPLETION_FIELDS = (
    ("miss", 57, 57),
    ("timeout", 56, 56),
    ("flags", 55, 48),
    ("cookie", 47, 0),
)

HEADER_FIELDS = (
    ("msg_id", 255, 246),
    ("lap", 245, 237),
    ("node", 236, 230),
    ("generation", 229, 222),
    ("write_tag", 221, 214),
    ("replica", 213, 212),
    ("count", 211, 210),
    ("epoch", 209, 202),
    ("extent", 201, 196),
    ("last", 195, 195),
    ("sequence", 194, 131),
    ("target", 130, 91),
    ("length", 90, 75),
    ("volume", 74, 63),
    ("chunk", 62, 34),
    ("fcs", 31, 0),
)

ACK_FIELDS = (
    ("msg_id", 127, 118),
    ("lap", 117, 109),
    ("node", 108, 102),
    ("generation", 101, 94),
    ("echo", 93, 32),
    ("fcs", 31, 0),
)

REGISTERS = {
    "ID": 0x00,
    "CONTROL": 0x01,
    "TIMEOUT": 0x02,
    "EPOCH": 0x03,
    "STATUS": 0x04,
    "TIME": 0x05,
    "HIT_COUNT": 0x08,
    "MISS_COUNT": 0x09,
    "HEADER_COUNT": 0x0A,
    "ACK_COUNT": 0x0B,
    "DROP_COUNT": 0x0C,
    "RESIDUE_COUNT": 0x0D,
    "TIMEOUT_COUNT": 0x0E,
    "COMPLETION_COUNT": 0x0F,
}
COUNTERS = tuple(name for name, address in REGISTERS.items() if address >= 0x08)
STATUS_BITS = {"TIMEOUT": 0, "DROP": 1, "RESIDUE": 2, "MISS": 3, "CFG_ERROR": 4}

REGISTER_WRITE = 0x01
REGISTER_READ = 0x02
FILL_KEY = 0x04
FILL_DATA = (0x05, 0x06, 0x07)
READ_RESPONSE = 0x82
MISS_REQUEST = 0x84


# fields

def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def pack(layout, **values):
    word = 0
    for name, high, low in layout:
        value = values.pop(name, 0)
        if value < 0 or value >> (high - low + 1):
            raise ValueError(f"{name} = {value:#x} does not fit in [{high}:{low}]")
        word |= value << low
    if values:
        raise ValueError(f"unknown fields {sorted(values)}")
    return word


def unpack(layout, word):
    return {name: bits(word, high, low) for name, high, low in layout}


# crc

def crc_register(data, register=PRESET):
    # msb-first register, each byte shifted in least significant bit first
    for byte in data:
        for position in range(8):
            feedback = (register >> 31) ^ ((byte >> position) & 1)
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= POLYNOMIAL
    return register


def reflect(value, width=32):
    return int(format(value, f"0{width}b")[::-1], 2)


def frame_check(payload):
    return zlib.crc32(payload).to_bytes(4, "little")


def intact(packet):
    return crc_register(packet) == RESIDUE


def seal(word, size):
    payload = word.to_bytes(size, "big")[:-4]
    return int.from_bytes(payload + frame_check(payload), "big")


def packet_intact(word, size):
    return intact(word.to_bytes(size, "big"))


# packets

def descriptor(**values):
    return pack(DESCRIPTOR_FIELDS, **values)


def completion(cookie, flags, miss=False, timeout=False):
    return pack(COMPLETION_FIELDS, cookie=cookie, flags=flags, miss=int(miss), timeout=int(timeout))


def header(**values):
    return seal(pack(HEADER_FIELDS, **values), 32)


def acknowledgment(msg_id, lap, node, generation, echo=0):
    word = pack(ACK_FIELDS, msg_id=msg_id, lap=lap, node=node, generation=generation, echo=echo)
    return seal(word, 16)


def acknowledgment_for(header_word, echo=0, generation=None):
    fields = unpack(HEADER_FIELDS, header_word)
    if generation is None:
        generation = fields["generation"]
    return acknowledgment(fields["msg_id"], fields["lap"], fields["node"], generation, echo)


def register_write(address, data):
    return REGISTER_WRITE << 56 | address << 48 | (data & 0xFFFFFFFF)


def register_read(address, tag=0):
    return REGISTER_READ << 56 | address << 48 | tag << 32


def read_response(address, tag, data):
    return READ_RESPONSE << 56 | address << 48 | tag << 32 | data


def miss_request(write_tag, extent, key):
    return MISS_REQUEST << 56 | write_tag << 48 | extent << 42 | key


def fill_packets(key, way, entry, valid=True):
    return [
        FILL_KEY << 56 | int(valid) << 55 | way << 48 | key,
        FILL_DATA[0] << 56 | bits(entry, 47, 0),
        FILL_DATA[1] << 56 | bits(entry, 95, 48),
        FILL_DATA[2] << 56 | bits(entry, 127, 96),
    ]


# map entries

def map_entry(epoch, replicas):
    entry = epoch << 120 | len(replicas) << 118
    for index, (node, base) in enumerate(replicas):
        entry |= (node << 32 | base) << (1 + 39 * index)
    return entry


def entry_replicas(entry):
    count = bits(entry, 119, 118)
    fields = (bits(entry, 39 * index + 39, 39 * index + 1) for index in range(count))
    return [(field >> 32, field & 0xFFFFFFFF) for field in fields]


# extents

@dataclass(frozen=True)
class Extent:
    index: int
    first: int
    length: int
    chunk: int
    offset: int
    key: int

    @property
    def set_index(self):
        return self.key & 0xFF

    @property
    def tag(self):
        return self.key >> 8


def map_key(volume, chunk):
    return volume << 29 | chunk


def split(word):
    fields = unpack(DESCRIPTOR_FIELDS, word)
    shift = 11 + fields["chunk_code"]
    size = 1 << shift
    block = fields["lba"]
    remaining = fields["length"] + 1
    extents = []
    while remaining:
        offset = block & (size - 1)
        blocks = min(remaining, size - offset)
        chunk = (block >> shift) & CHUNK_MASK
        key = map_key(fields["volume"], chunk)
        extents.append(Extent(len(extents), block, blocks - 1, chunk, offset, key))
        block = (block + blocks) & BLOCK_MASK
        remaining -= blocks
    return extents


# map cache

class MapCache:
    def __init__(self):
        self.valid = [[False] * WAYS for _ in range(SETS)]
        self.tags = [[0] * WAYS for _ in range(SETS)]
        self.entries = [[0] * WAYS for _ in range(SETS)]

    def find(self, key):
        tags = self.tags[key & 0xFF]
        valid = self.valid[key & 0xFF]
        for way in range(WAYS):
            if valid[way] and tags[way] == key >> 8:
                return way
        return None

    def lookup(self, key):
        way = self.find(key)
        return None if way is None else self.entries[key & 0xFF][way]

    def fill(self, key, way, valid, entry):
        found = self.find(key)
        if found is not None:
            way = found
        index = key & 0xFF
        self.valid[index][way] = valid
        self.tags[index][way] = key >> 8
        self.entries[index][way] = entry
        return way


# engine

@dataclass
class Message:
    msg_id: int
    lap: int
    node: int
    write_tag: int
    built: int
    live: bool = True


@dataclass
class Write:
    tag: int
    cookie: int
    flags: int
    pending: int = 0
    miss: bool = False
    timeout: bool = False


class ReplicaEngine:
    def __init__(self, join_entries=208, stepping="A0"):
        if stepping not in STEPPINGS:
            raise ValueError(f"stepping {stepping!r} is not one of {STEPPINGS}")
        self.join_entries = join_entries
        self.stepping = stepping
        self.reset()

    def reset(self):
        self.map = MapCache()
        self.control = 0
        self.timeout = 200
        self.epoch = 0
        self.status = 0
        self.time = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.sequence = [0] * NODES
        self.table = [None] * TABLE_ENTRIES
        self.head = 0
        self.head_lap = 0
        self.writes = {}
        self.credits = 0
        self.waiting = deque()
        self.headers = []
        self.completions = []
        self.cfg_out = []
        self.fill_key = (0, 0, False)
        self.fill_data = [0, 0]

    @property
    def enabled(self):
        return bool(self.control & 1)

    @property
    def generation(self):
        return bits(self.control, 15, 8)

    def count(self, name):
        self.counters[name] = (self.counters[name] + 1) & 0xFFFFFFFF

    def flag(self, name):
        self.status |= 1 << STATUS_BITS[name]

    # registers

    def load(self, address):
        if address == REGISTERS["ID"]:
            return BLOCK_ID
        if address == REGISTERS["CONTROL"]:
            return self.control
        if address == REGISTERS["TIMEOUT"]:
            return self.timeout
        if address == REGISTERS["EPOCH"]:
            return self.epoch
        if address == REGISTERS["STATUS"]:
            return self.status
        if address == REGISTERS["TIME"]:
            return self.time
        for name in COUNTERS:
            if address == REGISTERS[name]:
                return self.counters[name]
        return 0

    def store(self, address, data):
        if address == REGISTERS["CONTROL"]:
            self.control = data & 0xFF01
        elif address == REGISTERS["TIMEOUT"]:
            self.timeout = min(data & 0xFF, TIMEOUT_LIMIT)
        elif address == REGISTERS["EPOCH"]:
            self.epoch = data & 0xFF
        elif address == REGISTERS["STATUS"]:
            self.status &= ~data

    # configuration

    def configure(self, packet):
        kind = bits(packet, 63, 56)
        address = bits(packet, 55, 48)
        if kind == REGISTER_WRITE:
            self.store(address, bits(packet, 31, 0))
        elif kind == REGISTER_READ:
            tag = bits(packet, 47, 32)
            self.cfg_out.append(read_response(address, tag, self.load(address)))
        elif kind == FILL_KEY:
            self.fill_key = (bits(packet, 40, 0), bits(packet, 49, 48), bool(bits(packet, 55, 55)))
        elif kind == FILL_DATA[0]:
            self.fill_data[0] = bits(packet, 47, 0)
        elif kind == FILL_DATA[1]:
            self.fill_data[1] = bits(packet, 47, 0)
        elif kind == FILL_DATA[2]:
            key, way, valid = self.fill_key
            entry = bits(packet, 31, 0) << 96 | self.fill_data[1] << 48 | self.fill_data[0]
            self.map.fill(key, way, valid, entry)
        else:
            self.flag("CFG_ERROR")

    def write_register(self, address, data):
        self.configure(register_write(address, data))

    def read_register(self, address, tag=0):
        self.configure(register_read(address, tag))
        return bits(self.cfg_out[-1], 31, 0)

    def fill(self, key, way, entry, valid=True):
        for packet in fill_packets(key, way, entry, valid):
            self.configure(packet)

    # A packet and a sub-acknowledgment whose events reach the registers at one edge.
    # A read in that cycle returns the value before the edge, and the event wins over
    # a clearing write.
    def same_cycle(self, packet, word):
        self.configure(packet)
        return self.acknowledge(word)

    # writes

    def lookup(self, key):
        entry = self.map.lookup(key)
        if entry is None:
            return None
        # epoch hit rule
        if self.stepping == "B0" and bits(entry, 127, 120) != self.epoch:
            return None
        return entry

    def allocate(self):
        for _ in range(TABLE_ENTRIES):
            msg_id, lap = self.head, self.head_lap
            self.head = (self.head + 1) % TABLE_ENTRIES
            if self.head == 0:
                self.head_lap = (self.head_lap + 1) % LAPS
            message = self.table[msg_id]
            if message is None or not message.live:
                return msg_id, lap
        raise RuntimeError("replica table full")

    def submit(self, word):
        if not self.enabled or len(self.writes) >= self.join_entries:
            return None
        tag = min(set(range(self.join_entries)) - set(self.writes))
        fields = unpack(DESCRIPTOR_FIELDS, word)
        write = Write(tag, fields["cookie"], fields["flags"])
        self.writes[tag] = write
        extents = split(word)

        for extent in extents:
            entry = self.lookup(extent.key)
            if entry is None:
                self.count("MISS_COUNT")
                self.flag("MISS")
                write.miss = True
                self.cfg_out.append(miss_request(tag, extent.index, extent.key))
                continue
            self.count("HIT_COUNT")

            replicas = entry_replicas(entry)
            for replica, (node, base) in enumerate(replicas):
                msg_id, lap = self.allocate()
                self.table[msg_id] = Message(msg_id, lap, node, tag, self.time)
                write.pending += 1
                self.waiting.append(header(
                    msg_id=msg_id,
                    lap=lap,
                    node=node,
                    generation=self.generation,
                    write_tag=tag,
                    replica=replica,
                    count=len(replicas),
                    epoch=bits(entry, 127, 120),
                    extent=extent.index,
                    last=int(extent.index == len(extents) - 1),
                    sequence=self.sequence[node],
                    target=((base << 8) + extent.offset) & BLOCK_MASK,
                    length=extent.length,
                    volume=fields["volume"],
                    chunk=extent.chunk,
                ))
                self.sequence[node] = (self.sequence[node] + 1) % (1 << 64)

        self.send()
        self.complete(write)
        return tag

    def credit(self, credits=1):
        self.credits = min(self.credits + credits, CREDIT_LIMIT)
        self.send()

    def send(self):
        while self.waiting and self.credits:
            self.credits -= 1
            self.headers.append(self.waiting.popleft())
            self.count("HEADER_COUNT")

    def complete(self, write):
        if write.pending:
            return
        del self.writes[write.tag]
        self.completions.append(completion(write.cookie, write.flags, write.miss, write.timeout))
        self.count("COMPLETION_COUNT")

    # acknowledgments and timeouts

    def acknowledge(self, word):
        if not packet_intact(word, 16):
            self.count("RESIDUE_COUNT")
            if self.stepping == "B0":
                self.flag("RESIDUE")
            return "residue"

        fields = unpack(ACK_FIELDS, word)
        message = self.table[fields["msg_id"]]
        if (
            fields["generation"] != self.generation
            or message is None
            or not message.live
            or fields["node"] != message.node
            or fields["lap"] != message.lap
        ):
            self.count("DROP_COUNT")
            self.flag("DROP")
            return "drop"

        self.count("ACK_COUNT")
        self.retire(message)
        return "count"

    def retire(self, message):
        message.live = False
        write = self.writes[message.write_tag]
        write.pending -= 1
        self.complete(write)

    def tick(self, ticks=1):
        for _ in range(ticks):
            self.time = (self.time + 1) % 256
            self.sweep()

    def sweep(self):
        if not self.timeout:
            return
        for message in self.table:
            if message is None or not message.live:
                continue
            if (self.time - message.built) % 256 > self.timeout:
                self.count("TIMEOUT_COUNT")
                self.flag("TIMEOUT")
                self.writes[message.write_tag].timeout = True
                self.retire(message)
