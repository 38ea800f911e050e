#!/usr/bin/env python3
import random
import sys
from pathlib import Path

import hif_model as m

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

OP_END = 0
OP_BEAT = 1
OP_IDLE = 2
OP_APB_WRITE = 3
OP_APB_READ = 4

STIMULUS_DIGITS = 160
EXPECTED_DIGITS = 180

REGION_DATA = 0
REGION_COMPLETION = 2
REGION_VECTOR = 3


def stimulus_word(op, data=0, addr=0, length=0, tc=0, ro=0, kind=0, first=0, seq=0, gap=0):
    return (data | (addr << 512) | (length << 576) | (tc << 590) | (ro << 593) | (kind << 594)
            | (first << 596) | (seq << 597) | (gap << 613) | (op << 632))


def expected_word(beat, kind, tc):
    return (beat.data | (beat.strobe << 512) | (beat.header << 576) | (int(beat.sop) << 704)
            | (int(beat.eop) << 705) | (kind << 706) | (tc << 708) | (OP_BEAT << 712))


class Case:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.engine = m.Engine()
        self.stimulus = []
        self.seq = 0

    def address(self, region, low_bits, low_value):
        upper = self.random.getrandbits(62 - low_bits)
        return (region << 62) | (upper << low_bits) | low_value

    def noise(self, nbytes):
        return bytes(self.random.getrandbits(8) for _ in range(nbytes))

    def write(self, kind, address, length, tc, ro=0, payload=None, vector=0, seq=None):
        if seq is not None:
            self.seq = seq
        beats = m.write_beats(kind, length)
        if payload is None:
            payload = self.noise(64 * beats)
        if kind == m.KIND_INTERRUPT:
            payload = bytes([vector]) + payload[1:]
        write = m.Write(kind, address, length, tc, ro, self.seq, payload, vector)
        self.engine.accept(write)
        for number in range(beats):
            data = int.from_bytes(payload[64 * number:64 * number + 64], "little")
            if number == 0:
                self.stimulus.append(stimulus_word(OP_BEAT, data, address, length, tc, ro, kind, 1, self.seq))
            else:
                self.stimulus.append(stimulus_word(OP_BEAT, data))
        self.seq = (self.seq + 1) % m.TAG_MODULUS

    def data(self, address, length, tc, ro=0):
        self.write(m.KIND_DATA, address, length, tc, ro)

    def completion(self, offset, length, tc):
        self.write(m.KIND_COMPLETION, self.address(REGION_COMPLETION, 6, offset), length, tc)

    def interrupt(self, vector, tc):
        self.write(m.KIND_INTERRUPT, self.random.getrandbits(64), self.random.getrandbits(14), tc, vector=vector)

    def apb_write(self, address, value):
        self.stimulus.append(stimulus_word(OP_APB_WRITE, value & 0xFFFFFFFF, address))
        if address >= m.REG_MSIX:
            self.engine.table_write((address - m.REG_MSIX) >> 4, (address >> 2) & 3, value)
        if address == m.REG_STATUS:
            if value & 1:
                self.engine.seq_error = False
            if value & 2:
                self.engine.kind_error = False

    def apb_read(self, address, value, mask=0xFFFFFFFF):
        self.stimulus.append(stimulus_word(OP_APB_READ, (value & 0xFFFFFFFF) | (mask << 32), address))

    def vector(self, number, address, data, mask):
        base = m.REG_MSIX + 16 * number
        self.apb_write(base, address & 0xFFFFFFFF)
        self.apb_write(base + 4, address >> 32)
        self.apb_write(base + 8, data)
        self.apb_write(base + 12, mask)

    # Data beats go in arrival order with their TC, so the bench can sort them by class
    # for whatever class count the design has.
    def expected(self):
        words = []
        data_tlps = [tlp for tlps in self.engine.data_tlps.values() for tlp in tlps]
        for tlp in sorted(data_tlps, key=lambda tlp: tlp.arrival):
            words += [expected_word(beat, m.KIND_DATA, tlp.tc) for beat in tlp.beats()]
        for tlp in self.engine.release_tlps:
            words += [expected_word(beat, tlp.kind, tlp.tc) for beat in tlp.beats()]
        return words

    def save(self):
        note = f"// Written by gen_cases.py (case {self.name}); regenerate rather than edit."
        stimulus = [f"{word:0{STIMULUS_DIGITS}x}" for word in self.stimulus + [stimulus_word(OP_END)]]
        expected = [f"{word:0{EXPECTED_DIGITS}x}" for word in self.expected() + [0]]
        (CASES / f"{self.name}_stim.hex").write_text("\n".join([note] + stimulus) + "\n")
        (CASES / f"{self.name}_expect.hex").write_text("\n".join([note] + expected) + "\n")
        return len(stimulus), len(expected)


def lanes_case():
    case = Case("lanes", 7)
    page = case.address(REGION_DATA, 16, 0)

    # byte enables and short writes
    case.data(page + 0x101, 1, 0)
    case.data(page + 0x203, 3, 1, ro=1)
    case.data(page + 0x304, 4, 2)
    case.data(page + 0x405, 7, 3)
    case.data(page + 0x43E, 4, 4)
    case.completion(60, 4, 5)

    # beat, 256-byte and 4 KB boundaries
    case.data(page + 0x540, 64, 5, ro=1)
    case.data(page + 0x61D, 100, 6)
    case.data(page + 0x7A0, 300, 7)
    case.data(page + 0xFF0, 40, 0)
    case.completion(48, 16, 3)
    case.data(page + 0x1FF9, 600, 1, ro=1)
    case.data(page + 0x2000, 1024, 2)
    case.completion(0, 5, 2)
    case.data(page + 0x3021, 130, 3)
    case.data(page + 0x30C0, 128, 3, ro=1)
    case.completion(33, 13, 7)

    case.stimulus.append(stimulus_word(OP_IDLE, gap=50))
    case.apb_read(m.REG_STATUS, 0, 0x3)
    return case


def vectors_case():
    case = Case("vectors", 11)
    page = case.address(REGION_DATA, 16, 0)
    case.vector(3, case.address(REGION_VECTOR, 8, 0x3C), 0xCAFE0003, 0)
    case.vector(17, case.address(REGION_VECTOR, 8, 0x02), 0x5EED0017, 1)
    case.vector(200, case.address(REGION_VECTOR, 8, 0x40), 0x0BAD00C8, 0)

    # interrupts behind data, one on a masked vector
    case.data(page + 0x100, 192, 4)
    case.interrupt(3, 2)
    case.data(page + 0x180, 64, 6)
    case.interrupt(17, 6)
    case.completion(8, 8, 1)
    case.interrupt(200, 7)

    # pending bit and its interrupt
    case.apb_read(m.REG_PBA, 1 << 17)
    case.apb_write(m.REG_MSIX + 16 * 17 + 12, 0)
    case.apb_read(m.REG_PBA, 0)
    case.vector(3, case.address(REGION_VECTOR, 8, 0x10), 0x12345678, 0)
    case.interrupt(3, 1)

    # sequence gap and reserved kind
    case.data(page + 0x300, 64, 5)
    case.write(m.KIND_COMPLETION, case.address(REGION_COMPLETION, 6, 12), 4, 5, seq=case.seq + 9)
    case.write(m.KIND_RESERVED, page + 0x400, 200, 0)
    case.data(page + 0x500, 64, 0)
    case.apb_read(m.REG_STATUS, case.engine.status(), 0x3)
    case.apb_write(m.REG_STATUS, 3)
    case.apb_read(m.REG_STATUS, 0, 0x3)
    return case


def main():
    CASES.mkdir(parents=True, exist_ok=True)
    for build in (lanes_case, vectors_case):
        case = build()
        stimulus, expected = case.save()
        print(f"{case.name}: {stimulus} stimulus and {expected} expected lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
