"""Reference model self-checks."""

import random
import sys
import traceback
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(REPOSITORY / "model"))

import engine_model  # noqa: E402
import gen_cases  # noqa: E402
from slice_model import (  # noqa: E402
    ABANDONED, CLEAR, ETHERTYPE, FORWARD, FORWARD_BANK0, FORWARD_STASH, FWD0_POLY,
    FWD1_POLY, LOOKUP_MISS, MAP, NOT_READY, ORPHAN, PARSE_ERROR, READ, TAG_ORDER,
    THIRD_TAG, TRUNK, TRUNK_POLY, VERSION, WRITE, ZONE_BANK0, ZONE_DENY, ZONE_STASH,
    ZONE0_POLY, ZONE1_POLY, Descriptor, Inputs, LookupSlice, crc8, decode_descriptor,
    encode_descriptor, forward_entry, forward_rows, frame_to_beats, map_entry, parse_header,
    trunk_hash, trunk_row, well_known, zone_entry, zone_key, zone_rows,
)

POLYS = (FWD0_POLY, FWD1_POLY, ZONE0_POLY, ZONE1_POLY, TRUNK_POLY)


class Bench:
    """Clock a slice model and keep its outputs per cycle."""

    def __init__(self, eco=False):
        self.slice = LookupSlice(eco=eco)
        self.outputs = []
        self.beats = {}
        self.commands = {}

    def run(self, cycles, rst_n=1):
        for _ in range(cycles):
            cycle = len(self.outputs)
            inputs = Inputs(rst_n=rst_n)
            if cycle in self.beats:
                inputs.hdr_valid = 1
                inputs.hdr_start, inputs.hdr_port, inputs.hdr_data = self.beats[cycle]
            if cycle in self.commands:
                inputs.upd_valid = 1
                inputs.upd_op, inputs.upd_table, inputs.upd_row, inputs.upd_data = \
                    self.commands[cycle]
            self.outputs.append(self.slice.clock(inputs))

    @property
    def now(self):
        return len(self.outputs)

    def header(self, frame, port, at):
        beat0, beat1 = frame_to_beats(frame)
        self.beats[at] = (1, port, beat0)
        self.beats[at + 1] = (0, port, beat1)
        return at + 1

    def command(self, at, op, table=0, row=0, data=0):
        self.commands[at] = (op, table, row, data)

    def ready_up(self):
        """Reset for four cycles, then clear every row."""
        self.run(4, rst_n=0)
        for row in range(256):
            self.command(self.now + 2 * row, CLEAR, 0, row)
        self.run(520)

    def result(self, cycle):
        seen = self.outputs[cycle]
        assert seen.res_valid, f"no result in cycle {cycle}"
        return decode_descriptor(seen.res_desc)


def polynomial_remainder(message, width, poly):
    """Reduce M(x) * x^8 by x^8 + poly with plain long division."""
    value = message << 8
    modulus = poly | 0x100
    for bit in reversed(range(8, width + 8)):
        if value >> bit & 1:
            value ^= modulus << (bit - 8)
    return value


def frame_bytes(tags, vft, d_id, s_id, ox_id, vf_id=0x45):
    """Place every field at the offsets the header format gives."""
    frame = bytearray(range(0xC0, 0x100))
    frame[0:6] = bytes.fromhex("0efc00010203")
    frame[6:12] = bytes.fromhex("0efc00040506")
    tpids = {0: [], 1: [0x8100], 2: [0x88A8, 0x8100]}[tags]
    for index, tpid in enumerate(tpids):
        frame[12 + 4 * index:16 + 4 * index] = (tpid << 16 | (index + 5) << 13
                                                | 0x100 + index).to_bytes(4, "big")
    ethertype = 12 + 4 * tags
    frame[ethertype:ethertype + 2] = b"\x89\x06"
    frame[ethertype + 2] = 0x00
    start = 28 + 4 * tags
    frame[start] = 0x06
    if vft:
        frame[start:start + 4] = (0x50 << 24 | vf_id << 1).to_bytes(4, "big")
        start += 8
        frame[start] = 0x06
    frame[start + 1:start + 4] = d_id.to_bytes(3, "big")
    frame[start + 5:start + 8] = s_id.to_bytes(3, "big")
    frame[start + 16:start + 18] = ox_id.to_bytes(2, "big")
    return bytes(frame), start


# Hashes
def test_crc_matches_long_division():
    chooser = random.Random(1)
    for poly in POLYS:
        for width in (31, 64, 103):
            for _ in range(50):
                message = chooser.getrandbits(width)
                assert crc8(message, width, poly) == polynomial_remainder(message, width, poly)


def test_crc_check_value():
    # CRC-8 with polynomial 0x07, no init, no reflection, no final XOR: "123456789" gives 0xF4
    assert crc8(int.from_bytes(b"123456789", "big"), 72, 0x07) == 0xF4


def test_crc_linearity():
    chooser = random.Random(2)
    for poly in POLYS:
        for _ in range(100):
            first = chooser.getrandbits(103)
            second = chooser.getrandbits(103)
            assert crc8(first ^ second, 103, poly) == crc8(first, 103, poly) ^ crc8(second, 103, poly)

    # Split off the fabric part, as the pipeline adds it late
    fabric = 0x5A
    d_id = 0x123456
    for poly in (FWD0_POLY, FWD1_POLY):
        whole = crc8(fabric << 24 | d_id, 31, poly)
        assert whole == crc8(fabric << 24, 31, poly) ^ crc8(d_id, 31, poly)


# Header parsing
def test_beat_byte_order():
    frame = bytes(range(64))
    beat0, beat1 = frame_to_beats(frame)
    assert beat0 >> 248 == 0 and beat0 & 0xFF == 31
    assert beat1 >> 248 == 32 and beat1 & 0xFF == 63


def test_field_positions_every_tag_and_vft_case():
    starts = set()
    for tags in (0, 1, 2):
        for vft in (0, 1):
            frame, start = frame_bytes(tags, vft, 0xA1B2C3, 0xD4E5F6, 0x7788)
            header = parse_header(frame)
            starts.add(start)
            assert header.error == 0 and header.tag_count == tags
            assert header.vft == vft
            assert (header.d_id, header.s_id, header.ox_id) == (0xA1B2C3, 0xD4E5F6, 0x7788)
            if vft:
                assert header.vf_id == 0x45
            assert header.vlan == (0x100 + tags - 1 if tags else 0)
            assert header.priority == (5 if tags else 0)
    assert starts == {28, 32, 36, 40, 44}

    # A single S-tag is accepted too
    frame = bytearray(frame_bytes(1, 0, 0x010203, 0x040506, 1)[0])
    frame[12:14] = b"\x88\xa8"
    assert parse_header(bytes(frame)).error == 0


def test_parse_errors_and_priority():
    base = bytearray(frame_bytes(0, 0, 1, 2, 3)[0])

    def with_words(*words, version=0):
        frame = bytearray(base)
        for index, word in enumerate(words):
            frame[12 + 2 * index:14 + 2 * index] = word.to_bytes(2, "big")
        frame[12 + 2 * len(words)] = version << 4
        return parse_header(bytes(frame))

    cases = [
        ((0x0800,), ETHERTYPE, 0),
        ((0x8100, 0x0005, 0x8100, 0x0006), TAG_ORDER, 1),
        ((0x8100, 0x0005, 0x88A8, 0x0006), TAG_ORDER, 1),
        ((0x88A8, 0x0005, 0x88A8, 0x0006), TAG_ORDER, 1),
        ((0x88A8, 0x0005, 0x8100, 0x0006, 0x8100), THIRD_TAG, 2),
        ((0x88A8, 0x0005, 0x8100, 0x0006, 0x88A8), THIRD_TAG, 2),
        ((0x8100, 0x0005, 0x0800), ETHERTYPE, 1),
    ]
    for words, error, tags in cases:
        header = with_words(*words)
        assert (header.error, header.tag_count) == (error, tags), words
    assert with_words(0x8906, version=1).error == VERSION

    # Tag order wins over version, ethertype over version
    assert with_words(0x8100, 0x0005, 0x8100, 0x0006, version=3).error == TAG_ORDER
    assert with_words(0x0800, version=3).error == ETHERTYPE


# Descriptor
def test_descriptor_by_hand():
    descriptor = Descriptor(action=FORWARD, egress=5, queue=3, fabric=0x12, source_port=7,
                            tag_count=2, vft=1, forward_bank1=1, zone_bank1=1, trunked=1,
                            member=2, group=9, zone_hit=1, forward_hit=1)
    assert encode_descriptor(descriptor) == 0xC09A961C9314
    assert decode_descriptor(0xC09A961C9314) == descriptor


def test_lookup_end_to_end_by_hand():
    bench = Bench()
    bench.ready_up()

    # Choose an OX_ID whose trunk hash picks member 2 of three
    ox_id = next(value for value in range(1 << 16)
                 if trunk_hash(0x0B0C0D, 0x0A0B0C, value) % 3 == 2)
    fabric = 0x12
    d_row = forward_rows(fabric, 0x0A0B0C)[1]
    key = zone_key(0, 0x0B0C0D, 0x0A0B0C)
    z_row = zone_rows(fabric, key)[1]
    at = bench.now
    bench.command(at, WRITE, FORWARD_BANK0 + 1, d_row,
                  forward_entry(fabric, 0x0A0B0C, 40, trunked=1, group=9) << 64)
    bench.command(at + 2, WRITE, ZONE_BANK0 + 1, z_row, zone_entry(fabric, 0, key, 1))
    bench.command(at + 4, WRITE, TRUNK, 9, trunk_row([1, 2, 5]))

    # S-tag priority 3, C-tag, VFT VF_ID 0x12, source port 7
    frame = gen_cases.build_frame(d_id=0x0A0B0C, s_id=0x0B0C0D, ox_id=ox_id,
                                  tags=[gen_cases.s_tag(3, 10), gen_cases.c_tag(1, 11)],
                                  vf_id=fabric)
    start = bench.header(frame, 7, at + 10)
    bench.run(30)
    assert bench.outputs[start + 11].res_desc == 0xC09A961C9314
    assert bench.outputs[start + 11].events == 8
    assert not bench.outputs[start + 10].res_valid and not bench.outputs[start + 12].res_valid


# Pipeline and commands
def test_latency_and_events():
    bench = Bench()
    bench.ready_up()
    start = bench.header(gen_cases.build_frame(d_id=1), 3, bench.now + 2)
    bench.beats[start + 1] = (0, 4, 0)
    bench.run(20)
    miss = bench.result(start + 11)
    assert miss.action == LOOKUP_MISS and miss.fabric == 0 and bench.outputs[start + 11].events == 4
    orphan = bench.result(start + 12)
    assert orphan.action == PARSE_ERROR and orphan.error == ORPHAN
    assert bench.outputs[start + 12].events == 1


def test_map_write_seen_before_read_edge():
    for offset, seen in ((0, True), (1, False)):
        bench = Bench()
        bench.ready_up()
        at = bench.now
        bench.command(at, WRITE, MAP, 6, map_entry(5) << 32)
        d_row = forward_rows(5, 0x010203)[0]
        bench.command(at + 2, WRITE, FORWARD_BANK0, d_row, forward_entry(5, 0x010203, 9))
        bench.command(at + 4, WRITE, FORWARD_BANK0, forward_rows(6, 0x010203)[0],
                      forward_entry(6, 0x010203, 10))
        frame = gen_cases.build_frame(d_id=0x010203, tags=[gen_cases.c_tag(0, 100)])
        start = bench.header(frame, 1, at + 10)
        bench.command(start + offset, WRITE, MAP, 6, map_entry(6) << 32)
        bench.run(30)
        assert bench.result(start + 11).egress == (10 if seen else 9)


def test_read_back_deferred_by_lookup():
    bench = Bench()
    bench.ready_up()
    at = bench.now
    bench.command(at, WRITE, MAP, 0x33, 0x1234)
    start = bench.header(gen_cases.build_frame(d_id=1), 1, at + 4)

    # The lookup reads the map at e2, so a READ in cycle e1 lands at e3
    bench.command(start + 1, READ, MAP, 0x33)
    bench.command(start + 3, READ, FORWARD_STASH, 0)
    bench.run(20)
    valid = [cycle for cycle in range(at, bench.now) if bench.outputs[cycle].rbk_valid]
    assert valid == [start + 1 + 4, start + 3 + 3]
    assert bench.outputs[start + 5].rbk_data == 0x1234
    assert all(not seen.rbk_data for seen in bench.outputs if not seen.rbk_valid)


def test_ready_counter():
    bench = Bench()
    bench.run(4, rst_n=0)
    rows = list(range(10)) + [77, 9] + list(range(10, 256))
    for index, row in enumerate(rows):
        bench.command(bench.now + 2 * index, CLEAR, 0, row)
    last = bench.now + 2 * (len(rows) - 1)
    early = bench.header(gen_cases.build_frame(d_id=1), 1, last - 1)
    late = bench.header(gen_cases.build_frame(d_id=1), 2, last + 2)
    bench.run(len(rows) * 2 + 20)
    assert bench.result(early + 11).error == NOT_READY
    assert bench.result(late + 11).error == 0 and bench.result(late + 11).action == LOOKUP_MISS


def test_reset_drops_work_and_stash_valid():
    bench = Bench()
    bench.ready_up()
    at = bench.now
    bench.command(at, WRITE, FORWARD_STASH, 1, forward_entry(3, 0x010101, 7))
    start = bench.header(gen_cases.build_frame(d_id=1), 1, at + 4)
    bench.command(start + 2, READ, MAP, 0)
    bench.run(start + 4 - bench.now)
    bench.run(2, rst_n=0)
    bench.run(20)
    assert not any(seen.res_valid or seen.rbk_valid for seen in bench.outputs[start + 5:])
    assert bench.slice.forward_stash[1] == forward_entry(3, 0x010101, 7) & ~1
    assert not bench.slice.ready


def test_abandoned_reports_beat0_tags():
    bench = Bench()
    bench.ready_up()
    tagged = frame_to_beats(gen_cases.build_frame(tags=[gen_cases.s_tag(1, 2),
                                                        gen_cases.c_tag(1, 3)]))[0]
    at = bench.now
    bench.beats[at] = (1, 9, tagged)
    bench.beats[at + 3] = (1, 10, tagged)
    bench.run(20)
    result = bench.result(at + 3 + 11)
    assert (result.error, result.source_port, result.tag_count, result.vft) == (ABANDONED, 9, 2, 0)


# Engine
def test_engine_reset_depth_and_clear_all():
    engine = engine_model.ForwardingEngine(slices=2)
    idle = [(0, 0, 0, 0)] * 2
    frame = gen_cases.build_frame(d_id=1)
    beat0, beat1 = frame_to_beats(frame)
    outputs = []
    engine.clock(0, idle)

    # Cycle 1 is the first with rst_n high; beats in cycle 4 are ignored, cycle 5 taken
    for cycle in range(1, 30):
        beats = list(idle)
        if cycle == 4:
            beats[0] = (1, 0, 1, beat1)
        if cycle == 5:
            beats[1] = (1, 1, 2, beat0)
        if cycle == 6:
            beats[1] = (1, 0, 2, beat1)
        outputs.append(engine.clock(1, beats))
    assert not any(seen[0].res_valid for seen in outputs)
    assert decode_descriptor(outputs[6 + 11 - 1][1].res_desc).error == NOT_READY

    engine.request(engine_model.CLEAR_ALL)
    while engine.busy:
        engine.clock(1, idle)
    assert all(part.ready for part in engine.slices)
    assert engine.reload == 0
    assert engine.counters[1][1] == 1


def test_engine_write_and_read_back_every_group():
    engine = engine_model.ForwardingEngine(slices=8)
    idle = [(0, 0, 0, 0)] * 8
    for _ in range(6):
        engine.clock(1, idle)
    engine.request(engine_model.CLEAR_ALL)
    while engine.busy:
        engine.clock(1, idle)
    engine.request(WRITE, MAP, 3, 0xABC)
    while engine.busy:
        engine.clock(1, idle)

    # Slice 0 is in group 3, at the far end of the read-back chain
    for slice_index, group in ((7, 0), (0, 3)):
        engine.request(READ, MAP, 3, 0, slice_index)
        start = engine.now
        while not engine.readback_valid:
            engine.clock(1, idle)
        assert engine.readback == 0xABC
        assert engine.now - start == 5 + 2 * group


def test_engine_counter_clear_meets_increment():
    engine = engine_model.ForwardingEngine(slices=1)
    beat1 = frame_to_beats(gen_cases.build_frame(d_id=1))[1]
    for _ in range(6):
        engine.clock(1, [(0, 0, 0, 0)])

    # An orphan beat in cycle n gives a result in n + 11, counted at edge n + 15
    start = engine.now
    engine.clock(1, [(1, 0, 5, beat1)])
    while engine.now < start + 15:
        engine.clock(1, [(0, 0, 0, 0)])
    engine.clear_counter(0, 3)
    engine.clock(1, [(0, 0, 0, 0)])
    assert engine.counters[0][3] == 1
    engine.clear_counter(0, 3)
    engine.clock(1, [(0, 0, 0, 0)])
    assert engine.counters[0][3] == 0


# ECO revision
ECO_FABRIC = 20


def eco_bench(eco):
    """Ready a slice with one route and one deny entry for each of four D_IDs."""
    bench = Bench(eco=eco)
    bench.ready_up()
    at = bench.now
    bench.command(at, WRITE, MAP, 300 >> 4, map_entry(ECO_FABRIC) << 8 * (300 & 15))
    at += 2
    for index, d_id in enumerate((0xFFFFEF, 0xFFFFF0, 0xFFFFF8, 0xFFFFFF)):
        bench.command(at, WRITE, FORWARD_BANK0 + index % 2,
                      forward_rows(ECO_FABRIC, d_id)[index % 2],
                      forward_entry(ECO_FABRIC, d_id, port=10 + index))
        bench.command(at + 2, WRITE, ZONE_STASH, index,
                      zone_entry(ECO_FABRIC, 0, zone_key(0, 0x0A0001, d_id), 0))
        at += 4
    bench.run(at + 4 - bench.now)
    return bench


def eco_lookups(bench, cases):
    """Send (frame, port) headers at full rate; return their results."""
    starts = [bench.header(frame, port, bench.now + 2 * index)
              for index, (frame, port) in enumerate(cases)]
    bench.run(2 * len(cases) + 16)
    return [(bench.result(start + 11), bench.outputs[start + 11].events) for start in starts]


def test_eco_well_known_range():
    assert [well_known(d_id) for d_id in (0xFFFFEF, 0xFFFFF0, 0xFFFFF8, 0xFFFFFF)] == \
        [False, True, True, True]
    assert not any(well_known(0xFFFFF5 ^ 1 << bit) for bit in range(4, 24))
    assert not well_known(0) and not well_known(0x1FFFFF0)


def test_eco_switch_defaults_to_base():
    assert not LookupSlice().eco and not engine_model.ForwardingEngine(slices=1).slices[0].eco
    frames = [(gen_cases.build_frame(d_id=0xFFFFF0, s_id=0x0A0001,
                                     tags=[gen_cases.c_tag(1, 300)]), 3)]
    result, events = eco_lookups(eco_bench(eco=False), frames)[0]
    assert (result.action, result.zone_hit, events) == (ZONE_DENY, 1, 2)


def test_eco_permits_deny_and_miss():
    cases = []
    for d_id in (0xFFFFEF, 0xFFFFF0, 0xFFFFF8, 0xFFFFFF):
        for s_id in (0x0A0001, 0x0A0002):
            for tags, vf_id in (([], ECO_FABRIC), ([gen_cases.c_tag(2, 300)], None),
                                ([gen_cases.s_tag(2, 5), gen_cases.c_tag(1, 300)], None)):
                cases.append((gen_cases.build_frame(d_id=d_id, s_id=s_id, tags=tags,
                                                    vf_id=vf_id), len(cases)))
    base = eco_lookups(eco_bench(eco=False), cases)
    eco = eco_lookups(eco_bench(eco=True), cases)
    for index, ((base_result, _), (result, events)) in enumerate(zip(base, eco)):
        denied_neighbour = index < 6
        zone_hit = index % 6 < 3
        assert base_result.action == ZONE_DENY
        assert result.action == (ZONE_DENY if denied_neighbour else FORWARD), index
        assert events == (2 if denied_neighbour else 8)
        assert (result.zone_hit, result.zone_stash, result.forward_hit) == (zone_hit, zone_hit, 1)
        assert result.egress == 10 + index // 6

        # Every other field is the base revision's
        base_result.action = result.action
        assert base_result == result


def test_eco_keeps_earlier_rules():
    well = 0xFFFFF8
    cases = [
        (gen_cases.build_frame(d_id=well, s_id=0x0A0001, ethertype=0x0800), 1),
        (gen_cases.build_frame(d_id=well, s_id=0x0A0001, tags=[gen_cases.c_tag(1, 300)],
                               version=1), 2),
        (gen_cases.build_frame(d_id=well, s_id=0x0A0001, tags=[gen_cases.c_tag(1, 301)]), 3),
        (gen_cases.build_frame(d_id=well, s_id=0x0A0001, vf_id=128 + ECO_FABRIC), 4),
        (gen_cases.build_frame(d_id=0xFFFFF4, s_id=0x0A0001, tags=[gen_cases.c_tag(1, 300)]), 5),
    ]
    actions = (PARSE_ERROR, PARSE_ERROR, LOOKUP_MISS, LOOKUP_MISS, LOOKUP_MISS)
    base = eco_lookups(eco_bench(eco=False), cases)
    eco = eco_lookups(eco_bench(eco=True), cases)
    assert [result.action for result, _ in eco] == list(actions)
    assert base == eco

    # Not ready before the first clear-all
    bench = Bench(eco=True)
    bench.run(4, rst_n=0)
    start = bench.header(cases[2][0], 7, bench.now)
    bench.run(20)
    assert bench.result(start + 11).error == NOT_READY


def test_info_reads_revision():
    assert engine_model.ForwardingEngine(slices=8).info == 0x00010B48
    assert engine_model.ForwardingEngine(slices=8, eco=True).info == 0x00020B48
    assert engine_model.ForwardingEngine(slices=1, eco=True).info >> 16 == 0x0002


def test_eco_engine_counts_hits():
    engine = engine_model.ForwardingEngine(slices=1, eco=True)
    idle = [(0, 0, 0, 0)]
    for _ in range(6):
        engine.clock(1, idle)
    commands = [(engine_model.CLEAR_ALL,),
                (WRITE, MAP, 300 >> 4, map_entry(ECO_FABRIC) << 8 * (300 & 15)),
                (WRITE, FORWARD_BANK0, forward_rows(ECO_FABRIC, 0xFFFFFF)[0],
                 forward_entry(ECO_FABRIC, 0xFFFFFF, port=9)),
                (WRITE, ZONE_BANK0, zone_rows(ECO_FABRIC, zone_key(0, 1, 0xFFFFFF))[0],
                 zone_entry(ECO_FABRIC, 0, zone_key(0, 1, 0xFFFFFF), 0))]
    for command in commands:
        engine.request(*command)
        while engine.busy:
            engine.clock(1, idle)

    # A denied and a missing zoning entry, each twice
    for s_id in (1, 2, 1, 2):
        beat0, beat1 = frame_to_beats(gen_cases.build_frame(d_id=0xFFFFFF, s_id=s_id,
                                                            tags=[gen_cases.c_tag(0, 300)]))
        engine.clock(1, [(1, 1, 4, beat0)])
        engine.clock(1, [(1, 0, 4, beat1)])
    for _ in range(20):
        engine.clock(1, idle)
    assert engine.counters[0][0] == 4 and engine.counters[0][2] == 0


# Case files
def test_base_cases_hold_in_eco_revision():
    # The ECO bench replays the base case files too, so they must not meet a well-known D_ID
    for scenario, junk_seed in ((gen_cases.directed(), None), (gen_cases.random_case(), 7)):
        lines = [gen_cases.render(scenario, scenario.cursor, eco=eco,
                                  junk=None if junk_seed is None else random.Random(junk_seed))[0]
                 for eco in (False, True)]
        assert lines[0] == lines[1]


def test_case_files_match_model():
    for name, scenario, junk, eco in (
            ("directed", gen_cases.directed(), None, False),
            ("random", gen_cases.random_case(), random.Random(7), False),
            ("eco_directed", gen_cases.eco_directed(), None, True)):
        lines, _ = gen_cases.render(scenario, scenario.cursor, junk=junk, eco=eco)
        path = REPOSITORY / "tests" / "cases" / f"slice_{name}.vec"
        stored = [line for line in path.read_text().splitlines() if not line.startswith("#")]
        assert stored == lines, f"{path.name} is stale; run python3 model/gen_cases.py"


def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    passed = failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            passed += 1
            print(f"pass {name}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
