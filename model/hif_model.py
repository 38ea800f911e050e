from collections import deque
from dataclasses import dataclass, field

NUM_CLASSES = 8
BEAT_BYTES = 64
TLP_BOUNDARY = 256
CREDIT_BYTES = 16
TABLE_ENTRIES = 256
HEADER_CREDIT_LIMIT = 255
DATA_CREDIT_LIMIT = 4095
TAG_MODULUS = 1 << 16

KIND_DATA = 0
KIND_COMPLETION = 1
KIND_INTERRUPT = 2
KIND_RESERVED = 3

# APB register addresses
REG_ID = 0x000
REG_CONFIG = 0x004
REG_STATUS = 0x008
REG_WEIGHT = 0x010
REG_SENSOR_LIMIT = 0x040
REG_SENSOR = 0x044
REG_ALARM = 0x048
REG_SENSOR_CTRL = 0x04C
REG_PBA = 0x800
REG_MSIX = 0x1000

ID_VALUE = 0x4D484946
WEIGHT_DEFAULT = 16
SENSOR_LIMIT_DEFAULT = 0x00C003C0
SENSOR_CTRL_DEFAULT = 1


def write_beats(kind, length):
    if kind == KIND_DATA:
        return (length + BEAT_BYTES - 1) // BEAT_BYTES
    return 1


def traffic_class(tc, num_classes=NUM_CLASSES):
    return tc % num_classes


def cut_write(address, length):
    pieces = []
    start = address
    end = address + length
    while start < end:
        boundary = (start // TLP_BOUNDARY + 1) * TLP_BOUNDARY
        stop = min(end, boundary)
        pieces.append((start, stop - start, start - address))
        start = stop
    return pieces


def dword_count(start, size):
    return (start + size + 3) // 4 - start // 4


def data_credits(start, size):
    return (dword_count(start, size) + 3) // 4


def byte_enables(start, size):
    first_offset = start % 4
    last_offset = (start + size - 1) % 4
    if dword_count(start, size) == 1:
        first = 0
        for k in range(first_offset, last_offset + 1):
            first |= 1 << k
        return first, 0
    first = (0xF << first_offset) & 0xF
    last = (0xF >> (3 - last_offset)) & 0xF
    return first, last


def header(tc, ro, start, size):
    length = dword_count(start, size) % 1024
    first, last = byte_enables(start, size)
    dw0 = (0b011 << 29) | ((tc & 7) << 20) | ((ro & 1) << 13) | length
    dw1 = (last << 4) | first
    dw2 = (start >> 32) & 0xFFFFFFFF
    dw3 = start & 0xFFFFFFFC
    return dw0 | (dw1 << 32) | (dw2 << 64) | (dw3 << 96)


def decode_header(value):
    dw = [(value >> (32 * k)) & 0xFFFFFFFF for k in range(4)]
    return {
        "fmt": dw[0] >> 29,
        "type": (dw[0] >> 24) & 0x1F,
        "tc": (dw[0] >> 20) & 7,
        "ro": (dw[0] >> 13) & 1,
        "ns": (dw[0] >> 12) & 1,
        "length": dw[0] & 0x3FF,
        "first_be": dw[1] & 0xF,
        "last_be": (dw[1] >> 4) & 0xF,
        "address": (dw[2] << 32) | (dw[3] & 0xFFFFFFFC),
    }


@dataclass
class Beat:
    data: int
    strobe: int
    sop: bool
    eop: bool
    header: int


@dataclass
class Tlp:
    kind: int
    tc: int
    ro: int
    start: int
    payload: bytes
    arrival: int = 0
    last_of_write: bool = True

    @property
    def size(self):
        return len(self.payload)

    @property
    def header(self):
        return header(self.tc, self.ro, self.start, self.size)

    def credits(self):
        return 1, data_credits(self.start, self.size)

    def beats(self):
        first_beat = self.start // BEAT_BYTES
        last_beat = (self.start + self.size - 1) // BEAT_BYTES
        result = []
        for index in range(first_beat, last_beat + 1):
            base = index * BEAT_BYTES
            data = 0
            strobe = 0
            for lane in range(BEAT_BYTES):
                offset = base + lane - self.start
                if 0 <= offset < self.size:
                    data |= self.payload[offset] << (8 * lane)
                    strobe |= 1 << lane
            sop = index == first_beat
            eop = index == last_beat
            result.append(Beat(data, strobe, sop, eop, self.header if sop else 0))
        return result


@dataclass
class TableEntry:
    address: int = 0
    data: int = 0
    mask: int = 1


@dataclass
class Write:
    kind: int
    address: int
    length: int
    tc: int
    ro: int
    seq: int
    payload: bytes = b""
    vector: int = 0
    arrival: int = 0


@dataclass
class Engine:
    # Table writes apply in program order here, so a case must let the engine
    # go idle before it changes a vector that an interrupt in flight uses.

    num_classes: int = NUM_CLASSES
    table: list = field(default_factory=lambda: [TableEntry() for _ in range(TABLE_ENTRIES)])
    pending: set = field(default_factory=set)
    seq_error: bool = False
    kind_error: bool = False
    expected_seq: int = None
    arrivals: int = 0
    data_tlps: dict = field(default_factory=dict)
    release_tlps: list = field(default_factory=list)

    def __post_init__(self):
        for c in range(self.num_classes):
            self.data_tlps.setdefault(c, [])

    # CORE RESET

    # STATUS[1:0] live in the core, so the core reset clears them and an APB
    # reset alone leaves them as they are.
    def reset_core(self):
        self.table = [TableEntry() for _ in range(TABLE_ENTRIES)]
        self.pending = set()
        self.expected_seq = None
        self.seq_error = False
        self.kind_error = False

    # INPUT

    def accept(self, write):
        if self.expected_seq is not None and write.seq != self.expected_seq:
            self.seq_error = True
        self.expected_seq = (write.seq + 1) % TAG_MODULUS
        write.arrival = self.arrivals
        self.arrivals += 1
        if write.kind == KIND_DATA:
            self._data(write)
        elif write.kind == KIND_COMPLETION:
            self._completion(write)
        elif write.kind == KIND_INTERRUPT:
            self._interrupt(write)
        else:
            self.kind_error = True
        return write

    def _data(self, write):
        pieces = cut_write(write.address, write.length)
        queue = self.data_tlps[traffic_class(write.tc, self.num_classes)]
        for number, (start, size, offset) in enumerate(pieces):
            queue.append(Tlp(KIND_DATA, write.tc, write.ro, start,
                             bytes(write.payload[offset:offset + size]),
                             write.arrival, number == len(pieces) - 1))

    def _completion(self, write):
        if write.address % BEAT_BYTES + write.length > BEAT_BYTES:
            raise ValueError("completion crosses a 64-byte boundary")
        self.release_tlps.append(Tlp(KIND_COMPLETION, write.tc, 0, write.address,
                                     bytes(write.payload[:write.length]), write.arrival))

    def _interrupt(self, write):
        entry = self.table[write.vector]
        if entry.mask:
            self.pending.add(write.vector)
            return
        self.release_tlps.append(self._message(write.vector, write.tc, write.arrival))

    def _message(self, vector, tc, arrival):
        entry = self.table[vector]
        return Tlp(KIND_INTERRUPT, tc, 0, entry.address & ~3,
                   entry.data.to_bytes(4, "little"), arrival)

    # APB

    def table_write(self, vector, dword, value):
        entry = self.table[vector]
        if dword == 0:
            entry.address = (entry.address & ~0xFFFFFFFF) | (value & 0xFFFFFFFC)
        elif dword == 1:
            entry.address = (entry.address & 0xFFFFFFFF) | ((value & 0xFFFFFFFF) << 32)
        elif dword == 2:
            entry.data = value & 0xFFFFFFFF
        else:
            was_masked = entry.mask
            entry.mask = value & 1
            if was_masked and not entry.mask and vector in self.pending:
                self.pending.discard(vector)
                self.release_tlps.append(self._message(vector, 0, -1))

    def table_read(self, vector, dword):
        entry = self.table[vector]
        return [entry.address & 0xFFFFFFFC, entry.address >> 32, entry.data, entry.mask][dword]

    def pba(self, word):
        value = 0
        for bit in range(32):
            if 32 * word + bit in self.pending:
                value |= 1 << bit
        return value

    def status(self):
        return int(self.seq_error) | (int(self.kind_error) << 1)


class CreditLedger:

    def __init__(self, num_classes=NUM_CLASSES):
        self.num_classes = num_classes
        self.granted = [[0, 0] for _ in range(num_classes)]
        self.used = [[0, 0] for _ in range(num_classes)]

    def grant(self, tc, header_credits, data_credits_returned):
        c = traffic_class(tc, self.num_classes)
        self.granted[c][0] += header_credits
        self.granted[c][1] += data_credits_returned

    def send(self, tlp):
        c = traffic_class(tlp.tc, self.num_classes)
        need_header, need_data = tlp.credits()
        self.used[c][0] += need_header
        self.used[c][1] += need_data
        return self.used[c][0] <= self.granted[c][0] and self.used[c][1] <= self.granted[c][1]


# Faults of a transmitted TLP list against the model's lists (empty when the
# per-class order, the release order and the release rule hold)
def check_order(engine, sent):
    faults = []
    next_data = {c: 0 for c in engine.data_tlps}
    next_release = 0
    unretired = set()
    for tlps in engine.data_tlps.values():
        for tlp in tlps:
            unretired.add(tlp.arrival)
    for tlp in sent:
        if tlp.kind == KIND_DATA:
            c = traffic_class(tlp.tc, engine.num_classes)
            queue = engine.data_tlps[c]
            if next_data[c] >= len(queue) or queue[next_data[c]] != tlp:
                faults.append(f"class {c}: data TLP at {tlp.start:#x} out of order")
                continue
            next_data[c] += 1
            if tlp.last_of_write:
                unretired.discard(tlp.arrival)
        else:
            queue = engine.release_tlps
            if next_release >= len(queue) or queue[next_release] != tlp:
                faults.append(f"release TLP at {tlp.start:#x} out of order")
                continue
            next_release += 1
            earlier = [a for a in unretired if a < tlp.arrival]
            if earlier:
                faults.append(f"release TLP at {tlp.start:#x} passed data write {min(earlier)}")
    return faults
