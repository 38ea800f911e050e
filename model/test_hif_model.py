import hif_model as m


def payload(size, seed=1):
    return bytes((seed * 37 + i * 11) & 0xFF for i in range(size))


# CUTTING

def test_cut_at_256_byte_addresses():
    assert m.cut_write(0x1000, 128) == [(0x1000, 128, 0)]
    assert m.cut_write(0x10E0, 64) == [(0x10E0, 32, 0), (0x1100, 32, 32)]
    pieces = m.cut_write(0x20, 1024)
    assert [size for _, size, _ in pieces] == [224, 256, 256, 256, 32]


def test_cut_at_4k():
    pieces = m.cut_write(0x0FC0, 128)
    assert pieces == [(0x0FC0, 64, 0), (0x1000, 64, 64)]
    for start, size, _ in m.cut_write(0x7FF1, 5000):
        assert start // 4096 == (start + size - 1) // 4096
        assert size <= 256


# HEADER

def test_header_fields():
    value = m.header(5, 1, 0x0000_0012_3456_7802, 7)
    fields = m.decode_header(value)
    assert fields["fmt"] == 0b011
    assert fields["type"] == 0
    assert fields["tc"] == 5
    assert fields["ro"] == 1
    assert fields["ns"] == 0
    assert fields["length"] == 3
    assert fields["first_be"] == 0b1100
    assert fields["last_be"] == 0b0001
    assert fields["address"] == 0x0000_0012_3456_7800
    assert value & 0xFFFFFFFF == 0x6050_2003


def test_one_dword_byte_enables():
    assert m.byte_enables(0x101, 2) == (0b0110, 0)
    assert m.byte_enables(0x100, 4) == (0b1111, 0)
    assert m.byte_enables(0x103, 2) == (0b1000, 0b0001)


def test_credits():
    assert m.dword_count(0, 256) == 64
    assert m.data_credits(0, 256) == 16
    assert m.data_credits(2, 16) == 2
    assert m.data_credits(0, 16) == 1
    assert m.Tlp(m.KIND_DATA, 0, 0, 0x3F, payload(1)).credits() == (1, 1)


# LANES AND STROBES

def test_lanes_follow_host_address():
    tlp = m.Tlp(m.KIND_DATA, 0, 0, 0x13E, payload(70))
    beats = tlp.beats()
    assert len(beats) == 3
    assert beats[0].strobe == 0b11 << 62
    assert (beats[0].data >> (8 * 62)) & 0xFF == tlp.payload[0]
    assert beats[1].strobe == (1 << 64) - 1
    assert beats[1].data & 0xFF == tlp.payload[2]
    assert beats[2].strobe == (1 << 4) - 1
    assert [b.sop for b in beats] == [True, False, False]
    assert [b.eop for b in beats] == [False, False, True]
    assert beats[1].header == 0


# ENGINE

def make_write(engine, kind, address, length, tc, seq, **extra):
    return engine.accept(m.Write(kind, address, length, tc, extra.get("ro", 0), seq,
                                 extra.get("payload", payload(length)), extra.get("vector", 0)))


def test_engine_lists():
    engine = m.Engine()
    make_write(engine, m.KIND_DATA, 0x0FC0, 128, 3, 10, ro=1)
    make_write(engine, m.KIND_COMPLETION, 0x8000_0000_0000_0008, 8, 11 % 8, 11)
    assert len(engine.data_tlps[3]) == 2
    assert engine.data_tlps[3][1].last_of_write
    assert engine.data_tlps[3][0].ro == 1
    assert engine.release_tlps[0].ro == 0
    assert engine.status() == 0


def test_sequence_and_kind_errors():
    engine = m.Engine()
    make_write(engine, m.KIND_DATA, 0, 64, 0, 100)
    make_write(engine, m.KIND_COMPLETION, 0, 4, 0, 40000)
    assert engine.seq_error
    make_write(engine, m.KIND_RESERVED, 0, 0, 0, 40001)
    assert engine.kind_error
    engine.reset_core()
    assert engine.status() == 0
    make_write(engine, m.KIND_DATA, 0, 64, 0, 7)
    assert not engine.seq_error


def test_masked_interrupt_sets_pending():
    engine = m.Engine()
    engine.table_write(9, 0, 0xFEE0_0003)
    engine.table_write(9, 2, 0x1234_5678)
    make_write(engine, m.KIND_INTERRUPT, 0, 0, 4, 1, vector=9)
    assert engine.release_tlps == []
    assert engine.pba(0) == 1 << 9
    engine.table_write(9, 3, 0)
    assert engine.pba(0) == 0
    message = engine.release_tlps[0]
    assert message.tc == 0
    assert message.start == 0xFEE0_0000
    assert message.payload == bytes([0x78, 0x56, 0x34, 0x12])
    make_write(engine, m.KIND_INTERRUPT, 0, 0, 4, 2, vector=9)
    assert engine.release_tlps[1].tc == 4


def test_credit_ledger():
    ledger = m.CreditLedger()
    ledger.grant(2, 1, 4)
    first = m.Tlp(m.KIND_DATA, 2, 0, 0x0FC0, payload(64))
    assert ledger.send(first)
    assert not ledger.send(first)


def test_order_check_finds_passing_completion():
    engine = m.Engine()
    make_write(engine, m.KIND_DATA, 0x100, 64, 1, 0)
    make_write(engine, m.KIND_COMPLETION, 0x40, 4, 2, 1)
    data = engine.data_tlps[1][0]
    completion = engine.release_tlps[0]
    assert m.check_order(engine, [data, completion]) == []
    assert m.check_order(engine, [completion, data]) != []
