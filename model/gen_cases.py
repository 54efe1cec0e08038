"""Slice case generator."""

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from slice_model import (  # noqa: E402
    ABANDONED, CLEAR, ETHERTYPE, FCOE_ETHERTYPE, FORWARD, FORWARD_BANK0,
    FORWARD_STASH, LATENCY, LOOKUP_MISS, MAP, NOP, NOT_READY, ORPHAN,
    PARSE_ERROR, READ, TABLE_MASKS, TAG_ORDER, THIRD_TAG, TPID_C, TPID_S,
    TRUNK, VERSION, VFT_R_CTL, WRITE, ZONE_BANK0, ZONE_DENY, ZONE_STASH,
    Inputs, LookupSlice, decode_descriptor, field_of, forward_entry,
    forward_rows, frame_to_beats, map_entry, trunk_row, zone_entry, zone_key,
    zone_rows,
)

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"
COMMAND_LINE = "python3 model/gen_cases.py"
SLOT_MASK = (1 << 64) - 1
RESET_CYCLES = 4


# Frame building
def s_tag(priority, vlan):
    return (TPID_S, (priority << 13) | vlan)


def c_tag(priority, vlan):
    return (TPID_C, (priority << 13) | vlan)


def build_frame(d_id=0, s_id=0, ox_id=0, tags=(), vf_id=None,
                destination_mac=0x0EFC00010203, source_mac=0x0EFC00040506,
                ethertype=FCOE_ETHERTYPE, version=0, r_ctl=0x06, seed=0):
    frame = bytearray(destination_mac.to_bytes(6, "big"))
    frame += source_mac.to_bytes(6, "big")
    for tpid, tci in tags:
        frame += tpid.to_bytes(2, "big") + tci.to_bytes(2, "big")
    frame += ethertype.to_bytes(2, "big")

    # FCoE header with SOFi3 in its last byte
    frame += bytes([version << 4]) + bytes(12) + bytes([0x2E])

    # VFT header with hop count 16
    if vf_id is not None:
        frame += ((VFT_R_CTL << 24) | (3 << 13) | (vf_id << 1)).to_bytes(4, "big")
        frame += (0x10 << 24).to_bytes(4, "big")

    # FC header: FCP command, first sequence
    frame += bytes([r_ctl]) + d_id.to_bytes(3, "big") + bytes([0])
    frame += s_id.to_bytes(3, "big")
    frame += bytes([0x08, 0x29, 0x00, 0x00, 0x01, 0x00, 0x00, 0x00])
    frame += ox_id.to_bytes(2, "big") + b"\xff\xff"

    # Fill the rest with payload bytes
    filler = random.Random(seed)
    while len(frame) < 64:
        frame.append(filler.randrange(256))
    return bytes(frame[:64])


class Tables:
    """Table contents as the commands placed so far leave them."""

    def __init__(self):
        self.rows = {table: [0] * 256 for table in range(5)}
        self.rows[TRUNK] = [0] * 64
        self.rows[FORWARD_STASH] = [0] * 4
        self.rows[ZONE_STASH] = [0] * 4

    def apply(self, op, table, row, data):
        if op == WRITE:
            rows = self.rows[table]
            rows[row % len(rows)] = data & TABLE_MASKS[table]
        elif op == CLEAR:
            for rows in self.rows.values():
                if row < len(rows):
                    rows[row] = 0


class Scenario:
    """Cycle-by-cycle stimulus with the intent of each case."""

    def __init__(self):
        self.beats = {}
        self.commands = {}
        self.resets = set()
        self.cursor = 0
        self.tables = Tables()
        self.checks = []
        self.used_rows = {table: set() for table in range(1, 5)}

    # Stimulus placement
    def reset(self, cycles=RESET_CYCLES):
        for cycle in range(self.cursor, self.cursor + cycles):
            self.resets.add(cycle)
        self.cursor += cycles

    def idle(self, cycles):
        self.cursor += cycles

    def beat(self, cycle, start, port, data):
        assert cycle not in self.beats, cycle
        self.beats[cycle] = (start, port, data)

    def send(self, frame, port, at=None, gap=0):
        """Place beat 0 and beat 1; return the beat-1 cycle (e0)."""
        start = self.cursor if at is None else at
        beat0, beat1 = frame_to_beats(frame)
        self.beat(start, 1, port, beat0)
        self.beat(start + 1 + gap, 0, port, beat1)
        if at is None:
            self.cursor = start + 2 + gap
        return start + 1 + gap

    def free_command_cycle(self, earliest):
        cycle = earliest
        while any(other in self.commands for other in (cycle - 1, cycle, cycle + 1)):
            cycle += 1
        return cycle

    def command(self, op, table=0, row=0, data=0, at=None):
        cycle = self.free_command_cycle(self.cursor) if at is None else at
        assert all(other not in self.commands for other in (cycle - 1, cycle, cycle + 1)), cycle
        self.commands[cycle] = (op, table, row, data)
        self.tables.apply(op, table, row, data)
        if at is None:
            self.cursor = cycle + 2
        return cycle

    # Table programming
    def write_map(self, vlan, fabric, key_type=0, at=None):
        row = vlan >> 4
        shift = 8 * (vlan & 15)
        value = self.tables.rows[MAP][row] & ~(0xFF << shift)
        value |= map_entry(fabric, key_type) << shift
        return self.command(WRITE, MAP, row, value, at)

    def place_forward(self, entry, bank=0, slot=0, stash=None, at=None):
        if stash is not None:
            return self.command(WRITE, FORWARD_STASH, stash, entry, at)
        row = forward_rows(field_of(entry, 1, 7), field_of(entry, 8, 24))[bank]
        table = FORWARD_BANK0 + bank
        bucket = self.tables.rows[table][row] & ~(SLOT_MASK << (64 * slot))
        bucket |= entry << (64 * slot)
        return self.command(WRITE, table, row, bucket, at)

    def place_zone(self, entry, bank=0, stash=None, at=None):
        if stash is not None:
            return self.command(WRITE, ZONE_STASH, stash, entry, at)
        fabric = field_of(entry, 2, 7)
        row = zone_rows(fabric, field_of(entry, 9, 96))[bank]
        return self.command(WRITE, ZONE_BANK0 + bank, row, entry, at)

    def write_trunk(self, group, ports, at=None):
        return self.command(WRITE, TRUNK, group, trunk_row(ports), at)

    # Key choice with bucket rows of their own
    def fresh_d_id(self, fabric, d_id):
        while not self.reserve_forward_rows(fabric, d_id):
            d_id += 1
        return d_id

    def fresh_s_id(self, fabric, s_id, d_id):
        while not self.reserve_zone_rows(fabric, zone_key(0, s_id, d_id)):
            s_id += 1
        return s_id

    def fresh_macs(self, fabric, source_mac, destination_mac):
        while not self.reserve_zone_rows(fabric, zone_key(1, source_mac=source_mac,
                                                           destination_mac=destination_mac)):
            source_mac += 1
        return source_mac, destination_mac

    def reserve_forward_rows(self, fabric, d_id):
        return self._reserve(1, forward_rows(fabric, d_id))

    def reserve_zone_rows(self, fabric, key):
        return self._reserve(3, zone_rows(fabric, key))

    def _reserve(self, table, rows):
        if rows[0] in self.used_rows[table] or rows[1] in self.used_rows[table + 1]:
            return False
        self.used_rows[table].add(rows[0])
        self.used_rows[table + 1].add(rows[1])
        return True

    # Intent of a case, checked against the model
    def expect(self, start, **fields):
        self.checks.append(("result", start + LATENCY, fields))

    def expect_readback(self, cycle, value):
        self.checks.append(("readback", cycle, value))

    def expect_quiet(self, first, last):
        self.checks.append(("quiet", first, last))


def clear_all(scenario, first_row=0):
    """Place CLEAR of every row, one every two cycles; return the cycle of row 255."""
    cycle = None
    for row in range(first_row, 256):
        cycle = scenario.command(CLEAR, 0, row)
    return cycle


# Output line
def format_line(inputs, seen):
    return (f"{inputs.rst_n:x} {inputs.hdr_valid:x} {inputs.hdr_start:x} "
            f"{inputs.hdr_port:02x} {inputs.hdr_data:064x} {inputs.upd_valid:x} "
            f"{inputs.upd_op:x} {inputs.upd_table:x} {inputs.upd_row:02x} "
            f"{inputs.upd_data:032x} {seen.res_valid:x} {seen.res_desc:012x} "
            f"{seen.rbk_valid:x} {seen.rbk_data:032x} {seen.events:x}")


def render(scenario, length, junk=None, eco=False):
    """Run the model over the stimulus; return the lines and the outputs per cycle."""
    model = LookupSlice(eco=eco)
    lines = []
    outputs = []
    for cycle in range(length):
        inputs = Inputs(rst_n=0 if cycle in scenario.resets else 1)

        # Fill idle inputs with junk where asked, to show they are ignored
        if junk is not None:
            inputs.hdr_start = junk.randrange(2)
            inputs.hdr_port = junk.randrange(64)
            inputs.hdr_data = junk.getrandbits(256)
            inputs.upd_op = junk.randrange(4)
            inputs.upd_table = junk.randrange(8)
            inputs.upd_row = junk.randrange(256)
            inputs.upd_data = junk.getrandbits(128)

        if cycle in scenario.beats:
            inputs.hdr_valid = 1
            inputs.hdr_start, inputs.hdr_port, inputs.hdr_data = scenario.beats[cycle]
        if cycle in scenario.commands:
            inputs.upd_valid = 1
            inputs.upd_op, inputs.upd_table, inputs.upd_row, inputs.upd_data = \
                scenario.commands[cycle]
        seen = model.clock(inputs)
        lines.append(format_line(inputs, seen))
        outputs.append(seen)
    return lines, outputs


def verify(scenario, outputs):
    """Check every stated intent against the model's outputs."""
    for kind, cycle, expected in scenario.checks:
        if kind == "quiet":
            for quiet in range(cycle, expected + 1):
                assert not outputs[quiet].res_valid, f"unexpected result in cycle {quiet}"
            continue
        seen = outputs[cycle]
        if kind == "readback":
            assert seen.rbk_valid and seen.rbk_data == expected, \
                f"cycle {cycle}: read-back {seen.rbk_data:032x}, intended {expected:032x}"
            continue
        assert seen.res_valid, f"cycle {cycle}: no result"
        descriptor = decode_descriptor(seen.res_desc)
        for name, value in expected.items():
            assert getattr(descriptor, name) == value, \
                f"cycle {cycle}: {name} is {getattr(descriptor, name)}, intended {value}"


def write_case(name, lines, title):
    CASES.mkdir(parents=True, exist_ok=True)
    path = CASES / f"slice_{name}.vec"
    header = [
        f"# Generated by {COMMAND_LINE}; do not edit.",
        f"# {title}",
        "# R V S PP D U O T RR W RV Q BV B E",
    ]
    path.write_text("\n".join(header + lines) + "\n")
    print(f"wrote {path.relative_to(REPOSITORY)}: {len(lines)} cycles")


# Directed cases
def directed():
    scenario = Scenario()
    scenario.reset()
    not_ready_and_first_clear(scenario)
    common_tables(scenario)
    tag_and_vft(scenario)
    parse_errors(scenario)
    beat_sequences(scenario)
    unmapped_fabrics(scenario)
    miss_deny_permit(scenario)
    double_matches(scenario)
    stash_overwrites(scenario)
    sram_write_landing(scenario)
    trunks_and_queues(scenario)
    read_back_and_clear(scenario)
    reset_mid_traffic(scenario)
    scenario.idle(20)
    return scenario


def not_ready_and_first_clear(scenario):
    print("directed: not ready and the first clear-all")
    start = scenario.cursor
    last = clear_all(scenario)

    # Send lookups while the tables clear
    frames = [
        (build_frame(d_id=0x010203, s_id=0x010405), 3),
        (build_frame(d_id=0x010203, tags=[s_tag(5, 100)]), 4),
        (build_frame(d_id=0x010203, tags=[s_tag(1, 7), c_tag(2, 100)], vf_id=5), 5),
        (build_frame(d_id=0x010203, tags=[c_tag(7, 9)], vf_id=200), 6),
    ]
    at = start + 20
    for frame, port in frames:
        t0 = scenario.send(frame, port, at=at)
        header_tags = 0 if port == 3 else (1 if port in (4, 6) else 2)
        scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY, source_port=port,
                        tag_count=header_tags, vft=int(port >= 5), fabric=0, queue=0)
        at += 97

    # Show that parse errors win over not ready
    t0 = scenario.send(build_frame(ethertype=0x0800), 7, at=at)
    scenario.expect(t0, action=PARSE_ERROR, error=ETHERTYPE, source_port=7)
    scenario.beat(at + 40, 0, 8, 0x1234)
    scenario.expect(at + 40, action=PARSE_ERROR, error=ORPHAN, source_port=8)

    # Look up in the cycle of CLEAR 255: e1 is the ready edge, so still not ready
    t0 = scenario.send(build_frame(d_id=0x010203), 9, at=last - 1)
    scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY, source_port=9)
    t0 = scenario.send(build_frame(d_id=0x010203), 10, at=last + 2)
    scenario.expect(t0, action=LOOKUP_MISS, error=0, fabric=0, source_port=10)
    scenario.cursor = last + 20


def common_tables(scenario):
    print("directed: common tables")
    for vlan, fabric, key_type in ((0, 3, 0), (100, 5, 0), (101, 6, 0), (200, 9, 1),
                                   (4095, 127, 0), (102, 5, 0)):
        scenario.write_map(vlan, fabric, key_type)

    # Trunk groups with one to four members
    for group, ports in {1: [11], 2: [12, 13], 3: [14, 15, 16], 4: [17, 18, 19, 20]}.items():
        scenario.write_trunk(group, ports)
    scenario.idle(4)


def forward_and_permit(scenario, fabric, d_id, s_id, port=0, trunked=0, group=0,
                       override=0, queue=0, bank=0, slot=0, zone_bank=0):
    """Program one forwarding entry and its permitting zone entry."""
    scenario.place_forward(forward_entry(fabric, d_id, port, trunked, group, override,
                                         queue), bank=bank, slot=slot)
    key = zone_key(0, s_id, d_id)
    scenario.place_zone(zone_entry(fabric, 0, key, 1), bank=zone_bank)


def tag_and_vft(scenario):
    print("directed: every tag and VFT case")
    cases = [
        ([], None, 3, 0),
        ([s_tag(5, 100)], None, 5, 5),
        ([c_tag(2, 101)], None, 6, 2),
        ([s_tag(6, 300), c_tag(1, 100)], None, 5, 6),
        ([], 7, 7, 0),
        ([s_tag(4, 300)], 12, 12, 4),
        ([c_tag(3, 300)], 127, 127, 3),
        ([s_tag(7, 300), c_tag(1, 300)], 33, 33, 7),
    ]
    planned = []
    for index, (tags, vf_id, fabric, priority) in enumerate(cases):
        d_id = scenario.fresh_d_id(fabric, 0x0A0000 + 0x100 * index)
        s_id = scenario.fresh_s_id(fabric, 0x0B0000 + 0x100 * index, d_id)
        trunked = index % 2
        group = 4 if trunked else 0
        forward_and_permit(scenario, fabric, d_id, s_id, port=30 + index,
                           trunked=trunked, group=group, bank=index % 2,
                           slot=(index >> 1) % 2, zone_bank=(index >> 2) % 2)
        planned.append((tags, vf_id, fabric, priority, d_id, s_id, trunked))
    scenario.idle(6)

    # Look up each case at full rate, with two OX_IDs per trunked case
    for index, (tags, vf_id, fabric, priority, d_id, s_id, trunked) in enumerate(planned):
        for ox_id in ((0x1234, 0x8A71) if trunked else (0x0042,)):
            frame = build_frame(d_id=d_id, s_id=s_id, ox_id=ox_id, tags=tags, vf_id=vf_id,
                                seed=index)
            t0 = scenario.send(frame, 40 + index)
            fields = dict(action=FORWARD, fabric=fabric, tag_count=len(tags),
                          vft=int(vf_id is not None), queue=priority, forward_hit=1,
                          zone_hit=1, trunked=trunked, source_port=40 + index)
            if not trunked:
                fields["egress"] = 30 + index
            scenario.expect(t0, **fields)
    scenario.idle(14)


def parse_errors(scenario):
    print("directed: parse errors")
    cases = [
        (dict(ethertype=0x0800), ETHERTYPE, 0),
        (dict(tags=[s_tag(1, 5)], ethertype=0x0800), ETHERTYPE, 1),
        (dict(tags=[c_tag(1, 5)], ethertype=0x86DD), ETHERTYPE, 1),
        (dict(tags=[s_tag(1, 5), c_tag(2, 6)], ethertype=0x8914), ETHERTYPE, 2),
        (dict(tags=[c_tag(1, 5), c_tag(2, 6)]), TAG_ORDER, 1),
        (dict(tags=[c_tag(1, 5), s_tag(2, 6)]), TAG_ORDER, 1),
        (dict(tags=[s_tag(1, 5), s_tag(2, 6)]), TAG_ORDER, 1),
        (dict(tags=[s_tag(1, 5), c_tag(2, 6), c_tag(3, 7)]), THIRD_TAG, 2),
        (dict(tags=[s_tag(1, 5), c_tag(2, 6), s_tag(3, 7)]), THIRD_TAG, 2),
        (dict(version=1), VERSION, 0),
        (dict(tags=[s_tag(1, 5)], version=8), VERSION, 1),
        (dict(tags=[s_tag(1, 5), c_tag(2, 6)], version=15), VERSION, 2),
        (dict(tags=[c_tag(1, 5), c_tag(2, 6)], ethertype=0x0800, version=3), TAG_ORDER, 1),
        (dict(tags=[s_tag(1, 5), c_tag(2, 6), c_tag(3, 7)], version=2), THIRD_TAG, 2),
        (dict(ethertype=0x0800, version=4), ETHERTYPE, 0),
    ]
    for index, (options, error, tag_count) in enumerate(cases):
        t0 = scenario.send(build_frame(d_id=0x0A0101, **options), index)
        scenario.expect(t0, action=PARSE_ERROR, error=error, tag_count=tag_count, vft=0,
                        source_port=index, fabric=0, queue=0, egress=0)

    # Keep the VFT flag on a version error
    t0 = scenario.send(build_frame(d_id=0x0A0101, tags=[c_tag(1, 5)], vf_id=7, version=1), 20)
    scenario.expect(t0, action=PARSE_ERROR, error=VERSION, tag_count=1, vft=1)
    scenario.idle(14)


def beat_sequences(scenario):
    print("directed: beat sequences")
    frame = build_frame(d_id=0x0A0202, s_id=0x0B0202, tags=[s_tag(2, 100)])
    beat0, beat1 = frame_to_beats(frame)
    tagged = frame_to_beats(build_frame(tags=[s_tag(1, 5), c_tag(2, 6)], vf_id=9))[0]
    t = scenario.cursor

    # Orphan beat 1 with nothing open
    scenario.beat(t, 0, 21, beat1)
    scenario.expect(t, action=PARSE_ERROR, error=ORPHAN, source_port=21,
                    tag_count=0, vft=0)

    # Idle cycles between the beats keep the header open
    scenario.beat(t + 2, 1, 22, beat0)
    scenario.beat(t + 6, 0, 23, beat1)
    scenario.expect(t + 6, action=LOOKUP_MISS, error=0, source_port=22, tag_count=1)

    # Beat 1 right after a closed header is an orphan
    scenario.beat(t + 7, 0, 24, beat1)
    scenario.expect(t + 7, action=PARSE_ERROR, error=ORPHAN, source_port=24)

    # Two orphans in consecutive cycles
    scenario.beat(t + 8, 0, 25, beat1)
    scenario.expect(t + 8, action=PARSE_ERROR, error=ORPHAN, source_port=25)

    # Beat 0 abandons the open header, reporting the tags of its beat 0
    scenario.beat(t + 10, 1, 26, tagged)
    scenario.beat(t + 11, 1, 27, beat0)
    scenario.expect(t + 11, action=PARSE_ERROR, error=ABANDONED, source_port=26,
                    tag_count=2, vft=0)
    scenario.beat(t + 12, 0, 28, beat1)
    scenario.expect(t + 12, action=LOOKUP_MISS, source_port=27, tag_count=1)

    # Two abandons across idle gaps, then a normal close
    scenario.beat(t + 14, 1, 29, beat0)
    scenario.beat(t + 16, 1, 30, beat0)
    scenario.beat(t + 19, 1, 31, beat0)
    scenario.beat(t + 20, 0, 32, beat1)
    scenario.expect(t + 16, action=PARSE_ERROR, error=ABANDONED, source_port=29, tag_count=1)
    scenario.expect(t + 19, action=PARSE_ERROR, error=ABANDONED, source_port=30, tag_count=1)
    scenario.expect(t + 20, action=LOOKUP_MISS, source_port=31)

    # A lone beat 0 left open is abandoned by the next header
    scenario.beat(t + 22, 1, 33, tagged)
    scenario.beat(t + 30, 1, 34, beat0)
    scenario.beat(t + 31, 0, 35, beat1)
    scenario.expect(t + 30, action=PARSE_ERROR, error=ABANDONED, source_port=33, tag_count=2)
    scenario.expect(t + 31, action=LOOKUP_MISS, source_port=34)
    scenario.cursor = t + 48


def unmapped_fabrics(scenario):
    print("directed: fabric 0 and VF_ID 128 and above")

    # Entries for fabric 0 and fabric 1 that must never be found
    d_id = scenario.fresh_d_id(0, 0x0C0000)
    s_id = scenario.fresh_s_id(0, 0x0D0000, d_id)
    forward_and_permit(scenario, 0, d_id, s_id, port=50)
    d_id_one = scenario.fresh_d_id(1, 0x0C1000)
    s_id_one = scenario.fresh_s_id(1, 0x0D1000, d_id_one)
    forward_and_permit(scenario, 1, d_id_one, s_id_one, port=51)
    scenario.idle(6)

    cases = [
        (dict(d_id=d_id, s_id=s_id, tags=[s_tag(3, 300)]), 1, 0, 3),
        (dict(d_id=d_id, s_id=s_id, tags=[c_tag(6, 300)], vf_id=0), 1, 1, 6),
        (dict(d_id=d_id, s_id=s_id, vf_id=128), 0, 1, 0),
        (dict(d_id=d_id_one, s_id=s_id_one, tags=[s_tag(2, 300), c_tag(5, 4)],
              vf_id=129), 2, 1, 2),
        (dict(d_id=d_id, s_id=s_id, vf_id=4095), 0, 1, 0),
    ]
    for index, (options, tags, vft, queue) in enumerate(cases):
        t0 = scenario.send(build_frame(**options), 52 + index)
        scenario.expect(t0, action=LOOKUP_MISS, fabric=0, error=0, tag_count=tags, vft=vft,
                        queue=queue, zone_hit=0, forward_hit=0, egress=0)

    # Show that VF_ID 127 and VLAN 4095 are ordinary fabrics
    d_id = scenario.fresh_d_id(127, 0x0C2000)
    s_id = scenario.fresh_s_id(127, 0x0D2000, d_id)
    forward_and_permit(scenario, 127, d_id, s_id, port=57, bank=1, slot=1)
    scenario.idle(6)
    t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, vf_id=127), 58)
    scenario.expect(t0, action=FORWARD, fabric=127, egress=57, forward_bank1=1)
    t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=[c_tag(0, 4095)]), 59)
    scenario.expect(t0, action=FORWARD, fabric=127, egress=57)
    scenario.idle(14)


def miss_deny_permit(scenario):
    print("directed: miss, deny, permit and MAC-pair zoning")
    tags = [s_tag(4, 100)]

    # Forwarding miss with a zoning hit
    d_id = scenario.fresh_d_id(5, 0x0E0000)
    s_id = scenario.fresh_s_id(5, 0x0F0000, d_id)
    scenario.place_zone(zone_entry(5, 0, zone_key(0, s_id, d_id), 1), bank=1)

    # Zone deny without a zone match, and with permit 0
    d_deny = scenario.fresh_d_id(5, 0x0E1000)
    s_deny = scenario.fresh_s_id(5, 0x0F1000, d_deny)
    scenario.place_forward(forward_entry(5, d_deny, 60), bank=1, slot=0)
    s_denied = scenario.fresh_s_id(5, 0x0F2000, d_deny)
    scenario.place_zone(zone_entry(5, 0, zone_key(0, s_denied, d_deny), 0))

    # MAC-pair zoning in fabric 9
    d_mac = scenario.fresh_d_id(9, 0x0E2000)
    scenario.place_forward(forward_entry(9, d_mac, 61), bank=0, slot=1)
    macs = scenario.fresh_macs(9, 0x020000AA0001, 0x020000BB0002)
    mac_key = zone_key(1, source_mac=macs[0], destination_mac=macs[1])
    scenario.place_zone(zone_entry(9, 1, mac_key, 1), bank=1)
    other_macs = scenario.fresh_macs(9, 0x020000AA0100, 0x020000BB0200)
    other_key = zone_key(1, source_mac=other_macs[0], destination_mac=other_macs[1])
    scenario.place_zone(zone_entry(9, 0, other_key, 1), bank=0)
    s_mac = scenario.fresh_s_id(9, 0x0F3000, d_mac)
    scenario.place_zone(zone_entry(9, 0, zone_key(0, s_mac, d_mac), 1))
    scenario.idle(6)

    t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), 1)
    scenario.expect(t0, action=LOOKUP_MISS, fabric=5, queue=4, zone_hit=1, zone_bank1=1,
                    forward_hit=0, egress=0)
    t0 = scenario.send(build_frame(d_id=d_deny, s_id=s_deny, tags=tags), 2)
    scenario.expect(t0, action=ZONE_DENY, egress=60, zone_hit=0, forward_hit=1,
                    forward_bank1=1)
    t0 = scenario.send(build_frame(d_id=d_deny, s_id=s_denied, tags=tags), 3)
    scenario.expect(t0, action=ZONE_DENY, egress=60, zone_hit=1)

    # MAC pair permitted, then a pair whose entry has key type 0, then S_ID/D_ID only
    mac_tags = [c_tag(2, 200)]
    t0 = scenario.send(build_frame(d_id=d_mac, s_id=s_mac, tags=mac_tags,
                                   source_mac=macs[0], destination_mac=macs[1]), 4)
    scenario.expect(t0, action=FORWARD, fabric=9, egress=61, zone_hit=1, zone_bank1=1)
    t0 = scenario.send(build_frame(d_id=d_mac, s_id=s_mac, tags=mac_tags,
                                   source_mac=other_macs[0],
                                   destination_mac=other_macs[1]), 5)
    scenario.expect(t0, action=ZONE_DENY, fabric=9, zone_hit=0)
    t0 = scenario.send(build_frame(d_id=d_mac, s_id=s_mac, tags=mac_tags), 6)
    scenario.expect(t0, action=ZONE_DENY, fabric=9, zone_hit=0)
    scenario.idle(14)


def double_matches(scenario):
    print("directed: double matches")
    fabric = 5
    tags = [c_tag(0, 100)]
    forward_cases = [
        ([("bank", 0, 0), ("bank", 0, 1)], dict(forward_bank1=0, forward_stash=0)),
        ([("bank", 0, 1), ("bank", 1, 0)], dict(forward_bank1=0, forward_stash=0)),
        ([("bank", 1, 0), ("bank", 1, 1)], dict(forward_bank1=1, forward_stash=0)),
        ([("bank", 1, 1), ("stash", 0)], dict(forward_bank1=1, forward_stash=0)),
        ([("stash", 1), ("stash", 3)], dict(forward_bank1=0, forward_stash=1)),
        ([("bank", 0, 0), ("bank", 0, 1), ("bank", 1, 0), ("bank", 1, 1), ("stash", 0),
          ("stash", 1), ("stash", 2), ("stash", 3)], dict(forward_bank1=0, forward_stash=0)),
        ([("stash", 2)], dict(forward_bank1=0, forward_stash=1)),
    ]
    lookups = []
    for index, (places, flags) in enumerate(forward_cases):
        d_id = scenario.fresh_d_id(fabric, 0x110000 + 0x100 * index)
        s_id = scenario.fresh_s_id(fabric, 0x120000 + 0x100 * index, d_id)
        scenario.place_zone(zone_entry(fabric, 0, zone_key(0, s_id, d_id), 1))
        for order, place in enumerate(places):
            entry = forward_entry(fabric, d_id, port=10 * index + order + 1)
            if place[0] == "stash":
                scenario.place_forward(entry, stash=place[1])
            else:
                scenario.place_forward(entry, bank=place[1], slot=place[2])
        lookups.append((d_id, s_id, 10 * index + 1, flags, len(places) > 1))

        # Look up before the next case reuses the stash
        scenario.idle(4)
        t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), index)
        scenario.expect(t0, action=FORWARD, egress=10 * index + 1,
                        forward_multiple=int(len(places) > 1), **flags)
        scenario.idle(2)

    # Zoning: bank 0 over bank 1, bank 1 over the stash, stash order
    zone_cases = [
        ([("bank", 0, 1), ("bank", 1, 0)], FORWARD, dict(zone_bank1=0, zone_stash=0)),
        ([("bank", 1, 0), ("stash", 2, 1)], ZONE_DENY, dict(zone_bank1=1, zone_stash=0)),
        ([("stash", 0, 1), ("stash", 3, 0)], FORWARD, dict(zone_bank1=0, zone_stash=1)),
        ([("stash", 1, 0)], ZONE_DENY, dict(zone_bank1=0, zone_stash=1)),
    ]
    for index, (places, action, flags) in enumerate(zone_cases):
        d_id = scenario.fresh_d_id(fabric, 0x130000 + 0x100 * index)
        s_id = scenario.fresh_s_id(fabric, 0x140000 + 0x100 * index, d_id)
        scenario.place_forward(forward_entry(fabric, d_id, port=3))
        key = zone_key(0, s_id, d_id)
        for where, position, permit in places:
            entry = zone_entry(fabric, 0, key, permit)
            if where == "stash":
                scenario.place_zone(entry, stash=position)
            else:
                scenario.place_zone(entry, bank=position)
        scenario.idle(4)
        t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), 10 + index)
        scenario.expect(t0, action=action, zone_hit=1,
                        zone_multiple=int(len(places) > 1), **flags)
        scenario.idle(2)
    scenario.idle(14)


def stash_overwrites(scenario):
    print("directed: stash overwrite landing at e3 to e7")
    fabric = 6
    tags = [c_tag(1, 101)]
    d_id = scenario.fresh_d_id(fabric, 0x150000)
    s_id = scenario.fresh_s_id(fabric, 0x160000, d_id)
    other = scenario.fresh_d_id(fabric, 0x150100)
    key = zone_key(0, s_id, d_id)
    scenario.place_zone(zone_entry(fabric, 0, key, 1))
    original = forward_entry(fabric, d_id, port=21)
    scenario.place_forward(original, stash=2)
    scenario.idle(6)

    # Forwarding stash: same key with a new port, then another key
    unseen_fields = dict(action=FORWARD, egress=21, forward_stash=1)
    for replacement, seen_fields in (
            (forward_entry(fabric, d_id, port=22),
             dict(action=FORWARD, egress=22, forward_stash=1)),
            (forward_entry(fabric, other, port=23),
             dict(action=LOOKUP_MISS, forward_hit=0, forward_stash=0))):
        for edge in range(3, 8):
            t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), edge)
            scenario.place_forward(replacement, stash=2, at=t0 + edge - 1)
            scenario.expect(t0, **(seen_fields if edge <= 4 else unseen_fields))
            scenario.place_forward(original, stash=2, at=t0 + edge + 3)
            scenario.cursor = t0 + edge + 6

    # Zoning stash: permit withdrawn, then another key
    scenario.place_zone(zone_entry(fabric, 0, key, 1), stash=1)
    scenario.command(WRITE, ZONE_BANK0, zone_rows(fabric, key)[0], 0)
    scenario.place_forward(forward_entry(fabric, d_id, port=24), bank=0, slot=0)
    scenario.idle(6)
    permit = zone_entry(fabric, 0, key, 1)
    other_key = zone_key(0, s_id + 1, d_id)
    for replacement, seen_fields in (
            (zone_entry(fabric, 0, key, 0), dict(action=ZONE_DENY, zone_hit=1)),
            (zone_entry(fabric, 0, other_key, 1), dict(action=ZONE_DENY, zone_hit=0))):
        for edge in range(3, 8):
            t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), 8 + edge)
            scenario.place_zone(replacement, stash=1, at=t0 + edge - 1)
            if edge <= 4:
                scenario.expect(t0, egress=24, **seen_fields)
            else:
                scenario.expect(t0, action=FORWARD, egress=24, zone_hit=1, zone_stash=1)
            scenario.place_zone(permit, stash=1, at=t0 + edge + 3)
            scenario.cursor = t0 + edge + 6
    scenario.idle(14)


def sram_write_landing(scenario):
    print("directed: map, bank and trunk writes around their read edges")
    tags = [c_tag(3, 102)]
    d_id = scenario.fresh_d_id(5, 0x170000)
    while not scenario.reserve_forward_rows(6, d_id):
        d_id = scenario.fresh_d_id(5, d_id + 1)
    rows_five = forward_rows(5, d_id)
    s_id = scenario.fresh_s_id(5, 0x180000, d_id)
    while not scenario.reserve_zone_rows(6, zone_key(0, s_id, d_id)):
        s_id = scenario.fresh_s_id(5, s_id + 1, d_id)

    # VLAN 102 maps to fabric 5 (port 31) or fabric 6 (port 32)
    forward_and_permit(scenario, 5, d_id, s_id, port=31)
    forward_and_permit(scenario, 6, d_id, s_id, port=32)
    scenario.idle(6)
    frame = build_frame(d_id=d_id, s_id=s_id, tags=tags)

    # Map: read at e2, so a write landing at e1 is seen and one deferred to e3 is not
    for offset, seen in ((-1, True), (0, True), (1, False), (2, False)):
        t0 = scenario.send(frame, 1)
        scenario.write_map(102, 6, at=t0 + offset)
        scenario.expect(t0, action=FORWARD, fabric=6 if seen else 5,
                        egress=32 if seen else 31)
        scenario.write_map(102, 5, at=t0 + offset + 4)
        scenario.cursor = t0 + offset + 8

    # Banks: read at e5, so a write landing at e4 is seen and one deferred to e6 is not
    entry = forward_entry(5, d_id, port=31)
    changed = forward_entry(5, d_id, port=33)
    row = rows_five[0]
    for offset, seen in ((3, True), (4, False), (5, False)):
        t0 = scenario.send(frame, 2)
        scenario.command(WRITE, FORWARD_BANK0, row, changed, at=t0 + offset)
        scenario.expect(t0, action=FORWARD, egress=33 if seen else 31)
        scenario.command(WRITE, FORWARD_BANK0, row, entry, at=t0 + offset + 3)
        scenario.cursor = t0 + offset + 7

    # Bank 1 and both zoning banks, with the entry moved there
    scenario.command(WRITE, FORWARD_BANK0, row, 0)
    scenario.place_forward(entry, bank=1, slot=1)
    key = zone_key(0, s_id, d_id)
    zone_row = zone_rows(5, key)
    scenario.idle(6)
    for table, row_index, good, bad, seen_fields, unseen_fields in (
            (FORWARD_BANK0 + 1, rows_five[1], entry << 64, changed << 64,
             dict(egress=33), dict(egress=31)),
            (ZONE_BANK0, zone_row[0], zone_entry(5, 0, key, 1), zone_entry(5, 0, key, 0),
             dict(action=ZONE_DENY), dict(action=FORWARD))):
        for offset, seen in ((3, True), (4, False), (5, False)):
            t0 = scenario.send(frame, 3)
            scenario.command(WRITE, table, row_index, bad, at=t0 + offset)
            scenario.expect(t0, **(seen_fields if seen else unseen_fields))
            scenario.command(WRITE, table, row_index, good, at=t0 + offset + 3)
            scenario.cursor = t0 + offset + 7
    scenario.command(WRITE, ZONE_BANK0, zone_row[0], 0)
    scenario.place_zone(zone_entry(5, 0, key, 1), bank=1)
    scenario.idle(6)
    for offset, seen in ((3, True), (4, False), (5, False)):
        t0 = scenario.send(frame, 4)
        scenario.command(WRITE, ZONE_BANK0 + 1, zone_row[1], zone_entry(5, 0, key, 0),
                         at=t0 + offset)
        scenario.expect(t0, action=ZONE_DENY if seen else FORWARD, zone_bank1=1)
        scenario.command(WRITE, ZONE_BANK0 + 1, zone_row[1], zone_entry(5, 0, key, 1),
                         at=t0 + offset + 3)
        scenario.cursor = t0 + offset + 7

    # Full rate: a write deferred by the previous lookup's read still lands before e5
    t_first = scenario.send(frame, 5)
    t_second = scenario.send(frame, 6)
    t_third = scenario.send(frame, 7)
    scenario.command(WRITE, FORWARD_BANK0 + 1, rows_five[1], changed << 64, at=t_second + 2)
    scenario.command(WRITE, FORWARD_BANK0 + 1, rows_five[1], entry << 64, at=t_third + 4)
    scenario.expect(t_first, egress=31)
    scenario.expect(t_second, egress=33)
    scenario.expect(t_third, egress=33)
    scenario.cursor = t_third + 8

    # Trunk: read at e8, so a write landing at e7 is seen and one deferred to e9 is not
    trunked = forward_entry(5, d_id, trunked=1, group=9)
    scenario.command(WRITE, FORWARD_BANK0 + 1, rows_five[1], trunked << 64)
    scenario.write_trunk(9, [41, 41, 41, 41])
    scenario.idle(6)
    for offset, seen in ((6, True), (7, False), (8, False)):
        t0 = scenario.send(frame, 8)
        scenario.write_trunk(9, [42, 42, 42, 42], at=t0 + offset)
        scenario.expect(t0, action=FORWARD, trunked=1, group=9, egress=42 if seen else 41)
        scenario.write_trunk(9, [41, 41, 41, 41], at=t0 + offset + 3)
        scenario.cursor = t0 + offset + 7
    scenario.idle(14)


def trunks_and_queues(scenario):
    print("directed: trunks of one to four members and queue override")
    fabric = 5
    for members in range(1, 5):
        d_id = scenario.fresh_d_id(fabric, 0x190000 + 0x100 * members)
        s_id = scenario.fresh_s_id(fabric, 0x1A0000 + 0x100 * members, d_id)
        forward_and_permit(scenario, fabric, d_id, s_id, trunked=1, group=members,
                           bank=members % 2)
        scenario.idle(6)
        for ox_id in range(0x2000, 0x2000 + 6 * 0x137, 0x137):
            t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, ox_id=ox_id,
                                           tags=[s_tag(1, 100)]), 10 + members)
            scenario.expect(t0, action=FORWARD, trunked=1, group=members)

    # Queue from the entry or from the outer tag priority
    cases = [(1, 6, [s_tag(2, 100)], 6), (0, 6, [s_tag(2, 100)], 2),
             (1, 1, [s_tag(5, 7), c_tag(3, 100)], 1), (0, 7, [s_tag(5, 7), c_tag(3, 100)], 5),
             (1, 4, [], 4)]
    for index, (override, queue, tags, expected) in enumerate(cases):
        d_id = scenario.fresh_d_id(3 if not tags else fabric, 0x1B0000 + 0x100 * index)
        target = 3 if not tags else fabric
        s_id = scenario.fresh_s_id(target, 0x1C0000 + 0x100 * index, d_id)
        forward_and_permit(scenario, target, d_id, s_id, port=35 + index,
                           override=override, queue=queue, bank=index % 2, slot=1)
        scenario.idle(6)
        t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags), 20 + index)
        scenario.expect(t0, action=FORWARD, egress=35 + index, queue=expected,
                        override=override)
    scenario.idle(14)


def read_back_and_clear(scenario):
    print("directed: read-back of every table and CLEAR")
    reserved = 0x5A5A << 49
    rows = [
        (MAP, 0x05, 0x0123456789ABCDEF_FEDCBA9876543210),
        (FORWARD_BANK0, 0x05, (forward_entry(7, 0x010101, 3) | reserved) << 64
         | forward_entry(7, 0x020202, 4)),
        (FORWARD_BANK0 + 1, 0x05, forward_entry(7, 0x030303, 5, reserved=0x7FFF)),
        (ZONE_BANK0, 0x05, zone_entry(7, 0, 0x123456_654321, 1, reserved=0x3FFFFF)),
        (ZONE_BANK0 + 1, 0x05, zone_entry(7, 1, (1 << 96) - 1, 0)),
        (TRUNK, 0x45, trunk_row([1, 2, 3, 4], reserved=3) | (0xABC << 28)),
        (TRUNK, 0x06, trunk_row([5, 6, 7])),
        (FORWARD_STASH, 0x05, forward_entry(7, 0x040404, 6, reserved=0x7FFF)),
        (ZONE_STASH, 0xFD, zone_entry(7, 0, 0x777, 1, reserved=0x3FFFFF)),
        (FORWARD_STASH, 0x02, forward_entry(7, 0x050505, 7)),
        (ZONE_STASH, 0x02, zone_entry(7, 0, 0x888, 1)),
    ]
    for table, row, data in rows:
        scenario.command(WRITE, table, row, data)

    # Read each back; stash and trunk keep their own widths
    for table, row, data in rows:
        cycle = scenario.command(READ, table, row)
        scenario.expect_readback(cycle + 1 + 2, data & TABLE_MASKS[table])

    # Ignore NOP whatever its other fields
    scenario.command(NOP, MAP, 0x05, (1 << 128) - 1)

    # Clear row 5: every SRAM row 5 but not stash entry 1
    scenario.command(CLEAR, 6, 0x05)
    for table in (MAP, FORWARD_BANK0, FORWARD_BANK0 + 1, ZONE_BANK0, ZONE_BANK0 + 1, TRUNK):
        cycle = scenario.command(READ, table, 0x05)
        scenario.expect_readback(cycle + 3, 0)
    cycle = scenario.command(READ, FORWARD_STASH, 0x01)
    scenario.expect_readback(cycle + 3, rows[7][2] & TABLE_MASKS[FORWARD_STASH])

    # Clear row 0x46 (trunk row 6 stays) and row 2 (stash entries 2 go)
    scenario.command(CLEAR, 0, 0x46)
    cycle = scenario.command(READ, TRUNK, 0x06)
    scenario.expect_readback(cycle + 3, rows[6][2])
    scenario.command(CLEAR, 0, 0x02)
    for table in (FORWARD_STASH, ZONE_STASH):
        cycle = scenario.command(READ, table, 0x02)
        scenario.expect_readback(cycle + 3, 0)

    # Read-back deferred one cycle by a lookup's read of the same SRAM
    frame = build_frame(d_id=0x0A0A0A, tags=[s_tag(1, 100)])
    for table, offset in ((MAP, 1), (FORWARD_BANK0, 4), (ZONE_BANK0 + 1, 4), (TRUNK, 7)):
        t0 = scenario.send(frame, 9)
        cycle = scenario.command(READ, table, 0x10, at=t0 + offset)
        scenario.expect_readback(cycle + 4, scenario.tables.rows[table][0x10])
        cycle = scenario.command(READ, FORWARD_STASH, 0, at=t0 + offset + 2)
        scenario.expect_readback(cycle + 3, scenario.tables.rows[FORWARD_STASH][0])
        scenario.cursor = t0 + offset + 8
    scenario.idle(14)


def reset_mid_traffic(scenario):
    print("directed: reset in mid traffic and the clear-all after it")
    fabric = 5
    d_id = scenario.fresh_d_id(fabric, 0x1D0000)
    s_id = scenario.fresh_s_id(fabric, 0x1E0000, d_id)
    forward_and_permit(scenario, fabric, d_id, s_id, port=44)
    scenario.place_forward(forward_entry(fabric, d_id, 45), stash=3)
    scenario.idle(6)
    frame = build_frame(d_id=d_id, s_id=s_id, tags=[s_tag(2, 100)])

    # Full-rate traffic with commands in flight when rst_n falls
    first = scenario.cursor
    beat0, beat1 = frame_to_beats(frame)
    for _ in range(6):
        scenario.send(frame, 1)
    scenario.beat(first + 12, 1, 2, beat0)
    scenario.command(READ, FORWARD_BANK0, 0x20, at=first + 2)
    scenario.command(READ, MAP, 0x06, at=first + 10)
    scenario.command(WRITE, TRUNK, 0x21, trunk_row([9]), at=first + 12)
    scenario.expect(first + 1, action=FORWARD, egress=44)
    scenario.cursor = first + 13
    scenario.reset(5)
    scenario.expect_quiet(first + 14, scenario.cursor + LATENCY - 1)

    # Beat 1 right after reset is an orphan, as the open header was dropped
    t = scenario.cursor
    scenario.beat(t, 0, 3, beat1)
    scenario.expect(t, action=PARSE_ERROR, error=ORPHAN, source_port=3)
    t0 = scenario.send(frame, 4, at=t + 1)
    scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY, tag_count=1)

    # Stash valid bits clear at reset, the SRAMs keep their rows
    scenario.cursor = t + 8
    cycle = scenario.command(READ, FORWARD_STASH, 3)
    scenario.expect_readback(cycle + 3, forward_entry(fabric, d_id, 45) & ~1)
    cycle = scenario.command(READ, TRUNK, 0x21)
    scenario.expect_readback(cycle + 3, 0)
    cycle = scenario.command(READ, MAP, 0x06)
    scenario.expect_readback(cycle + 3, scenario.tables.rows[MAP][6])
    scenario.idle(4)

    # Clear-all with a CLEAR of another row and a repeat, neither counted
    for row in range(0, 11):
        scenario.command(CLEAR, 0, row)
    scenario.command(CLEAR, 0, 77)
    scenario.command(CLEAR, 0, 10)
    t0 = scenario.send(frame, 5, at=scenario.cursor + 30)
    scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY)
    last = clear_all(scenario, first_row=11)

    # Look up with e1 one edge after the ready edge: ready, tables empty
    t0 = scenario.send(frame, 6, at=last)
    scenario.expect(t0, action=LOOKUP_MISS, error=0, fabric=0, queue=2)
    scenario.cursor = last + 14

    # Reload one entry and forward again
    scenario.write_map(100, fabric)
    forward_and_permit(scenario, fabric, d_id, s_id, port=46)
    scenario.idle(6)
    t0 = scenario.send(frame, 7)
    scenario.expect(t0, action=FORWARD, egress=46, fabric=fabric)
    scenario.idle(14)


# Random case
def random_case(seed=20240601):
    print("random: tables and full-rate traffic")
    chooser = random.Random(seed)
    scenario = Scenario()
    scenario.reset()
    clear_all(scenario)
    scenario.idle(8)

    # Fabrics behind VLANs and VF_IDs
    vlans = {}
    for vlan in chooser.sample(range(1, 4096), 24) + [0]:
        vlans[vlan] = (chooser.randrange(1, 128), int(chooser.random() < 0.25))
    for vlan in chooser.sample(sorted(vlans), 3):
        vlans[vlan] = (0, 0)
    flows = []
    for _ in range(90):
        if chooser.random() < 0.2:
            vf_id = chooser.choice([chooser.randrange(128), chooser.randrange(128, 4096)])
            fabric, key_type, vlan = (vf_id if vf_id < 128 else 0), 0, chooser.randrange(4096)
        else:
            vf_id = None
            vlan = chooser.choice(sorted(vlans))
            fabric, key_type = vlans[vlan]
        flows.append(dict(vlan=vlan, vf_id=vf_id, fabric=fabric, key_type=key_type,
                          d_id=chooser.getrandbits(24), s_id=chooser.getrandbits(24),
                          source_mac=chooser.getrandbits(48),
                          destination_mac=chooser.getrandbits(48)))

    # Table writes for the flows, placed as software would place them
    def flow_key(flow):
        return zone_key(flow["key_type"], flow["s_id"], flow["d_id"],
                        flow["source_mac"], flow["destination_mac"])

    def forward_update(flow, entry):
        rows = forward_rows(flow["fabric"], flow["d_id"])
        for bank in chooser.sample((0, 1), 2):
            bucket = scenario.tables.rows[FORWARD_BANK0 + bank][rows[bank]]
            for slot in (0, 1):
                current = field_of(bucket, 64 * slot, 64)
                if not current & 1 or field_of(current, 8, 24) == flow["d_id"]:
                    return (FORWARD_BANK0 + bank, rows[bank],
                            bucket & ~(SLOT_MASK << (64 * slot)) | entry << (64 * slot))
        return (FORWARD_STASH, chooser.randrange(4), entry)

    def zone_update(flow, entry):
        rows = zone_rows(flow["fabric"], flow_key(flow))
        for bank in chooser.sample((0, 1), 2):
            current = scenario.tables.rows[ZONE_BANK0 + bank][rows[bank]]
            if not current & 1 or field_of(current, 9, 96) == flow_key(flow):
                return (ZONE_BANK0 + bank, rows[bank], entry)
        return (ZONE_STASH, chooser.randrange(4), entry)

    def random_zone_entry(flow):
        return zone_entry(flow["fabric"], flow["key_type"], flow_key(flow),
                          int(chooser.random() < 0.85))

    def random_forward_entry(flow):
        return forward_entry(flow["fabric"], flow["d_id"], chooser.randrange(64),
                             int(chooser.random() < 0.3), chooser.randrange(64),
                             int(chooser.random() < 0.3), chooser.randrange(8),
                             reserved=chooser.getrandbits(15))

    def remove_update(flow, forwarding):
        if forwarding:
            bank = chooser.randrange(2)
            row = forward_rows(flow["fabric"], flow["d_id"])[bank]
            bucket = scenario.tables.rows[FORWARD_BANK0 + bank][row]
            for slot in (0, 1):
                if field_of(bucket, 64 * slot + 8, 24) == flow["d_id"]:
                    bucket &= ~(SLOT_MASK << (64 * slot))
            return (WRITE, FORWARD_BANK0 + bank, row, bucket)
        bank = chooser.randrange(2)
        return (WRITE, ZONE_BANK0 + bank, zone_rows(flow["fabric"], flow_key(flow))[bank], 0)

    def random_update():
        flow = chooser.choice(flows)
        kind = chooser.random()
        if kind < 0.30:
            return (WRITE,) + forward_update(flow, random_forward_entry(flow))
        if kind < 0.48:
            return (WRITE,) + zone_update(flow, random_zone_entry(flow))
        if kind < 0.52:
            return (WRITE, FORWARD_STASH, chooser.randrange(4), random_forward_entry(flow))
        if kind < 0.56:
            return (WRITE, ZONE_STASH, chooser.randrange(4), random_zone_entry(flow))
        if kind < 0.62:
            vlan = chooser.choice(sorted(vlans))
            row = vlan >> 4
            shift = 8 * (vlan & 15)
            value = scenario.tables.rows[MAP][row] & ~(0xFF << shift)
            value |= map_entry(*vlans[vlan]) << shift
            return (WRITE, MAP, row, value)
        if kind < 0.68:
            ports = [chooser.randrange(64) for _ in range(chooser.randrange(1, 5))]
            return (WRITE, TRUNK, chooser.randrange(256), trunk_row(ports))
        if kind < 0.72:
            table = chooser.choice([FORWARD_STASH, ZONE_STASH])
            return (WRITE, table, chooser.randrange(256), chooser.getrandbits(128) & ~1)
        if kind < 0.79:
            return remove_update(flow, kind < 0.76)
        if kind < 0.91:
            return (READ, chooser.randrange(8), chooser.randrange(256), 0)
        if kind < 0.975:
            return (NOP, chooser.randrange(8), chooser.randrange(256), chooser.getrandbits(128))
        return (CLEAR, chooser.randrange(8), chooser.randrange(256), 0)

    # Load the tables with light traffic
    for vlan in sorted(vlans):
        fabric, key_type = vlans[vlan]
        row = vlan >> 4
        shift = 8 * (vlan & 15)
        value = scenario.tables.rows[MAP][row] & ~(0xFF << shift)
        scenario.command(WRITE, MAP, row, value | map_entry(fabric, key_type) << shift)
    for group in range(64):
        ports = [chooser.randrange(64) for _ in range(chooser.randrange(1, 5))]
        scenario.command(WRITE, TRUNK, group, trunk_row(ports))
    for flow in flows:
        if chooser.random() < 0.85:
            scenario.command(WRITE, *forward_update(flow, random_forward_entry(flow)))
        if chooser.random() < 0.8:
            scenario.command(WRITE, *zone_update(flow, random_zone_entry(flow)))
    scenario.idle(8)

    # Full-rate traffic with random updates every two to five cycles
    start = scenario.cursor
    end = start + 2400
    next_update = start + 1
    cycle = start
    tag_choices = ([], "s", "c", "sc")
    while cycle < end - 2:
        if cycle >= next_update:
            scenario.command(*random_update(), at=cycle)
            next_update = cycle + chooser.randrange(2, 6)
        roll = chooser.random()
        port = chooser.randrange(64)
        if roll < 0.03:
            cycle += 1
            continue
        if roll < 0.05:
            scenario.beat(cycle, 0, port, chooser.getrandbits(256))
            cycle += 1
            continue
        if roll < 0.07:
            scenario.beat(cycle, 1, port, chooser.getrandbits(256))
            cycle += 1
            continue
        flow = chooser.choice(flows)
        shape = chooser.choice(tag_choices)
        inner = flow["vlan"]
        if shape == "s":
            tags = [s_tag(chooser.randrange(8), inner)]
        elif shape == "c":
            tags = [c_tag(chooser.randrange(8), inner)]
        elif shape == "sc":
            tags = [s_tag(chooser.randrange(8), chooser.randrange(4096)),
                    c_tag(chooser.randrange(8), inner)]
        else:
            tags = []
        options = dict(d_id=flow["d_id"], s_id=flow["s_id"], ox_id=chooser.getrandbits(16),
                       tags=tags, vf_id=flow["vf_id"], source_mac=flow["source_mac"],
                       destination_mac=flow["destination_mac"], seed=cycle)
        if not tags and flow["vf_id"] is None and inner != 0:
            options["tags"] = [c_tag(chooser.randrange(8), inner)]
        if roll < 0.12:
            options["d_id"] = chooser.getrandbits(24)
        elif roll < 0.14:
            options["ethertype"] = chooser.choice([0x0800, 0x86DD, 0x8914])
        elif roll < 0.15:
            options["version"] = chooser.randrange(1, 16)
        elif roll < 0.16:
            options["tags"] = chooser.choice([[c_tag(1, 2), c_tag(1, 3)],
                                              [s_tag(1, 2), c_tag(1, 3), c_tag(1, 4)]])
        scenario.send(build_frame(**options), port, at=cycle)
        cycle += 2
    scenario.cursor = end
    scenario.idle(16)
    return scenario


# ECO revision cases
ECO_FABRIC = 20
ECO_MAC_FABRIC = 21
ECO_MISS_FABRIC = 22
ECO_VLAN = 300
ECO_UNMAPPED_VLAN = 301
ECO_MAC_VLAN = 302
ECO_MISS_VLAN = 303
ECO_GROUP = 2
DENIED_NEIGHBOUR = 0xFFFFEF
ECO_D_IDS = (DENIED_NEIGHBOUR, 0xFFFFF0, 0xFFFFF8, 0xFFFFFF)


def eco_encapsulations(priority):
    """Return (tags, VF_ID) for zero, one and two tags, each with and without a VFT header."""
    return [
        ([], None),
        ([s_tag(priority, ECO_VLAN)], None),
        ([c_tag(priority, ECO_VLAN)], None),
        ([s_tag(priority, 7), c_tag(1, ECO_VLAN)], None),
        ([], ECO_FABRIC),
        ([c_tag(priority, 9)], ECO_FABRIC),
        ([s_tag(priority, 9), c_tag(2, 10)], ECO_FABRIC),
    ]


def place_forward_free(scenario, entry):
    """Write an entry of a fixed key into the first free slot of its buckets."""
    fabric, d_id = field_of(entry, 1, 7), field_of(entry, 8, 24)
    rows = forward_rows(fabric, d_id)
    for bank in (0, 1):
        bucket = scenario.tables.rows[FORWARD_BANK0 + bank][rows[bank]]
        for slot in (0, 1):
            if not field_of(bucket, 64 * slot, 1):
                scenario.used_rows[1 + bank].add(rows[bank])
                return scenario.place_forward(entry, bank=bank, slot=slot)
    raise AssertionError(f"no free forwarding slot for D_ID {d_id:06x}")


def eco_directed():
    scenario = Scenario()
    scenario.reset()
    plan = {}
    eco_not_ready(scenario)
    eco_tables(scenario, plan)
    eco_matrix(scenario, plan)
    eco_address_sweep(scenario, plan)
    eco_full_rate(scenario, plan)
    eco_zoning_writes(scenario, plan)
    eco_base_outcomes(scenario, plan)
    scenario.idle(20)
    return scenario


def eco_not_ready(scenario):
    print("eco: well-known D_IDs before the first clear-all completes")
    start = scenario.cursor
    last = clear_all(scenario)
    at = start + 20
    for index, d_id in enumerate(ECO_D_IDS):
        tags = [s_tag(3, ECO_VLAN)] if index % 2 else []
        t0 = scenario.send(build_frame(d_id=d_id, s_id=0x0A0001, tags=tags,
                                       vf_id=ECO_FABRIC if index >= 2 else None), 1 + index,
                           at=at)
        scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY, source_port=1 + index,
                        tag_count=len(tags), vft=int(index >= 2), fabric=0, queue=0)
        at += 61

    # Parse errors still win over not ready
    t0 = scenario.send(build_frame(d_id=0xFFFFF0, version=2), 5, at=at)
    scenario.expect(t0, action=PARSE_ERROR, error=VERSION, source_port=5)
    t0 = scenario.send(build_frame(d_id=0xFFFFFF, tags=[s_tag(1, 5)], vf_id=ECO_FABRIC), 6,
                       at=last - 1)
    scenario.expect(t0, action=LOOKUP_MISS, error=NOT_READY, source_port=6, vft=1)
    scenario.cursor = last + 20


def eco_tables(scenario, plan):
    print("eco: tables for the well-known addresses and their neighbour")
    for vlan, fabric, key_type in ((0, ECO_FABRIC, 0), (ECO_VLAN, ECO_FABRIC, 0),
                                   (ECO_MAC_VLAN, ECO_MAC_FABRIC, 1),
                                   (ECO_MISS_VLAN, ECO_MISS_FABRIC, 0)):
        scenario.write_map(vlan, fabric, key_type)
    scenario.write_trunk(ECO_GROUP, [50, 51, 52])

    # One route per D_ID: direct, trunked, and with a queue override
    for index, d_id in enumerate(ECO_D_IDS):
        trunked = int(index == 2)
        override = int(index == 3)
        place_forward_free(scenario, forward_entry(ECO_FABRIC, d_id, port=40 + index,
                                                   trunked=trunked,
                                                   group=ECO_GROUP if trunked else 0,
                                                   override=override, queue=5 * override))

        # Deny in bank 0, bank 1, the stash, and bank 0 over a permitting stash copy
        s_deny = scenario.fresh_s_id(ECO_FABRIC, 0x0A0100 + 0x10 * index, d_id)
        s_none = scenario.fresh_s_id(ECO_FABRIC, 0x0A0200 + 0x10 * index, d_id)
        s_permit = scenario.fresh_s_id(ECO_FABRIC, 0x0A0300 + 0x10 * index, d_id)
        deny = zone_entry(ECO_FABRIC, 0, zone_key(0, s_deny, d_id), 0)
        deny_flags = dict(zone_hit=1, zone_bank1=0, zone_stash=0, zone_multiple=0)
        if index == 1:
            scenario.place_zone(deny, bank=1)
            deny_flags["zone_bank1"] = 1
        elif index == 2:
            scenario.place_zone(deny, stash=0)
            deny_flags["zone_stash"] = 1
        else:
            scenario.place_zone(deny, bank=0)
        if index == 3:
            scenario.place_zone(zone_entry(ECO_FABRIC, 0, zone_key(0, s_deny, d_id), 1),
                                stash=1)
            deny_flags["zone_multiple"] = 1
        scenario.place_zone(zone_entry(ECO_FABRIC, 0, zone_key(0, s_permit, d_id), 1),
                            bank=index % 2)
        plan[d_id] = dict(
            port=40 + index, trunked=trunked, override=override,
            zoning={"deny": (s_deny, deny_flags),
                    "none": (s_none, dict(zone_hit=0, zone_bank1=0, zone_stash=0,
                                          zone_multiple=0)),
                    "permit": (s_permit, dict(zone_hit=1, zone_bank1=index % 2, zone_stash=0,
                                              zone_multiple=0))})
    scenario.idle(6)


def eco_expect(scenario, t0, plan, d_id, zoning, tags, vf_id, port):
    route = plan[d_id]
    _, flags = route["zoning"][zoning]
    permitted = d_id != DENIED_NEIGHBOUR or zoning == "permit"
    fields = dict(action=FORWARD if permitted else ZONE_DENY, fabric=ECO_FABRIC,
                  tag_count=len(tags), vft=int(vf_id is not None), source_port=port,
                  forward_hit=1, trunked=route["trunked"], override=route["override"],
                  error=0, **flags)
    if route["override"]:
        fields["queue"] = 5
    else:
        fields["queue"] = tags[0][1] >> 13 if tags else 0
    if route["trunked"]:
        fields["group"] = ECO_GROUP
    else:
        fields["egress"] = route["port"]
    scenario.expect(t0, **fields)


def eco_matrix(scenario, plan):
    print("eco: every D_ID against deny, no entry and permit, behind every tag and VFT case")
    index = 0
    for priority in (6, 3):
        for tags, vf_id in eco_encapsulations(priority):
            for d_id in ECO_D_IDS:
                for zoning in ("deny", "none", "permit"):
                    s_id = plan[d_id]["zoning"][zoning][0]
                    frame = build_frame(d_id=d_id, s_id=s_id, ox_id=0x1000 + 0x137 * index,
                                        tags=tags, vf_id=vf_id, seed=index)
                    port = index % 64
                    t0 = scenario.send(frame, port)
                    eco_expect(scenario, t0, plan, d_id, zoning, tags, vf_id, port)
                    index += 1
    scenario.idle(14)


def eco_address_sweep(scenario, plan):
    print("eco: every low nibble, and each of bits 23 to 4 cleared")
    sweep = [0xFFFFF0 | low for low in range(16)]
    sweep += [(0xFFFFF0 | (7 * bit) % 16) ^ (1 << bit) for bit in range(4, 24)]
    routes = []
    for index, d_id in enumerate(sweep):
        if d_id not in plan:
            place_forward_free(scenario, forward_entry(ECO_FABRIC, d_id, port=index))
        s_deny = scenario.fresh_s_id(ECO_FABRIC, 0x0B0000 + 0x100 * index, d_id)
        s_none = scenario.fresh_s_id(ECO_FABRIC, 0x0C0000 + 0x100 * index, d_id)
        scenario.place_zone(zone_entry(ECO_FABRIC, 0, zone_key(0, s_deny, d_id), 0),
                            bank=index % 2)
        routes.append((d_id, s_deny, s_none, index % 2))
    scenario.idle(6)

    encapsulations = eco_encapsulations(4)
    for index, (d_id, s_deny, s_none, bank) in enumerate(routes):
        tags, vf_id = encapsulations[index % len(encapsulations)]
        for s_id, zone_hit in ((s_deny, 1), (s_none, 0)):
            t0 = scenario.send(build_frame(d_id=d_id, s_id=s_id, tags=tags, vf_id=vf_id,
                                           seed=index), (2 * index + zone_hit) % 64)
            scenario.expect(t0, action=FORWARD if d_id >= 0xFFFFF0 else ZONE_DENY,
                            forward_hit=1, zone_hit=zone_hit, zone_bank1=bank * zone_hit,
                            fabric=ECO_FABRIC, tag_count=len(tags))
    scenario.idle(14)


def eco_full_rate(scenario, plan):
    print("eco: neighbouring lookups, orphans, abandons and gaps at full rate")
    well, denied = 0xFFFFF0, DENIED_NEIGHBOUR
    cases = []
    for d_id in (well, denied):
        for zoning in ("deny", "none"):
            for tags, vf_id in eco_encapsulations(2)[1:5]:
                cases.append((d_id, zoning, tags, vf_id))

    # Alternate permitted and denied lookups one cycle after the other's beat 1
    for index in range(16):
        d_id, zoning, tags, vf_id = cases[(index % 2) * 8 + index // 2]
        frame = build_frame(d_id=d_id, s_id=plan[d_id]["zoning"][zoning][0], tags=tags,
                            vf_id=vf_id, seed=100 + index)
        t0 = scenario.send(frame, index)
        eco_expect(scenario, t0, plan, d_id, zoning, tags, vf_id, index)

    # Orphan beat 1 carrying the other kind of D_ID right after each lookup
    for index in range(8):
        d_id, zoning, tags, vf_id = cases[(index % 2) * 8 + index]
        other = denied if d_id == well else well
        frame = build_frame(d_id=d_id, s_id=plan[d_id]["zoning"][zoning][0], tags=tags,
                            vf_id=vf_id, seed=120 + index)
        t0 = scenario.send(frame, 20 + index)
        eco_expect(scenario, t0, plan, d_id, zoning, tags, vf_id, 20 + index)
        orphan = frame_to_beats(build_frame(d_id=other, tags=tags, vf_id=vf_id))[1]
        scenario.beat(t0 + 1, 0, 30 + index, orphan)
        scenario.expect(t0 + 1, action=PARSE_ERROR, error=ORPHAN, source_port=30 + index)
        scenario.cursor = t0 + 2

    # A header abandoned by the other kind, and a header held open over idle cycles
    for index, (first, second) in enumerate(((well, denied), (denied, well))):
        tags = [c_tag(1, ECO_VLAN)]
        opened = frame_to_beats(build_frame(d_id=first, s_id=plan[first]["zoning"]["deny"][0],
                                            tags=tags))[0]
        t = scenario.cursor
        scenario.beat(t, 1, 40 + index, opened)
        scenario.expect(t + 1, action=PARSE_ERROR, error=ABANDONED, source_port=40 + index,
                        tag_count=1)
        frame = build_frame(d_id=second, s_id=plan[second]["zoning"]["deny"][0], tags=tags)
        t0 = scenario.send(frame, 42 + index, at=t + 1, gap=3)
        eco_expect(scenario, t0, plan, second, "deny", tags, None, 42 + index)
        t0 = scenario.send(build_frame(d_id=first, s_id=plan[first]["zoning"]["none"][0],
                                       tags=tags), 44 + index, at=t0 + 1)
        eco_expect(scenario, t0, plan, first, "none", tags, None, 44 + index)
        scenario.cursor = t0 + 1

    # Parse errors with a well-known D_ID between denied lookups, and the reverse
    for index, (outer, inner) in enumerate(((denied, well), (well, denied))):
        tags = [s_tag(5, ECO_VLAN)]
        for position in range(3):
            if position == 1:
                t0 = scenario.send(build_frame(d_id=inner, tags=tags, ethertype=0x0800), 50)
                scenario.expect(t0, action=PARSE_ERROR, error=ETHERTYPE, tag_count=1)
            else:
                t0 = scenario.send(build_frame(d_id=outer, s_id=plan[outer]["zoning"]["deny"][0],
                                               tags=tags), 51 + index)
                eco_expect(scenario, t0, plan, outer, "deny", tags, None, 51 + index)
    scenario.idle(14)


def eco_zoning_writes(scenario, plan):
    print("eco: zoning writes landing at e3 to e8, up to and past the zone decision")
    tags = [c_tag(2, ECO_VLAN)]
    targets = (ZONE_BANK0, ZONE_BANK0 + 1, ZONE_STASH)
    for d_id in (0xFFFFF8, DENIED_NEIGHBOUR):
        s_id = scenario.fresh_s_id(ECO_FABRIC, 0x0D0000 + (d_id & 0xFF), d_id)
        key = zone_key(0, s_id, d_id)
        rows = zone_rows(ECO_FABRIC, key)

        # A well-known D_ID gets a deny entry, its neighbour a permit entry
        permit = int(d_id == DENIED_NEIGHBOUR)
        written = zone_entry(ECO_FABRIC, 0, key, permit)
        route = plan[d_id]
        for target in targets:
            for edge in range(3, 9):
                frame = build_frame(d_id=d_id, s_id=s_id, tags=tags)
                t_first = scenario.send(frame, edge)
                t_second = scenario.send(frame, 8 + edge)
                command = t_first + edge - 1
                if target == ZONE_STASH:
                    scenario.place_zone(written, stash=3, at=command)
                    landing = command + 1
                else:
                    row = rows[target - ZONE_BANK0]
                    scenario.command(WRITE, target, row, written, at=command)

                    # The SRAM is busy at each lookup's e5, so the write moves one edge on
                    landing = command + 1
                    if landing in (t_first + 5, t_second + 5):
                        landing += 1
                for t0 in (t_first, t_second):
                    seen = landing <= t0 + 4
                    fields = dict(forward_hit=1, zone_hit=int(seen),
                                  zone_stash=int(seen and target == ZONE_STASH),
                                  zone_bank1=int(seen and target == ZONE_BANK0 + 1),
                                  action=FORWARD if seen or not permit else ZONE_DENY)
                    if not route["trunked"]:
                        fields["egress"] = route["port"]
                    scenario.expect(t0, **fields)

                # Remove the entry after both lookups have read
                if target == ZONE_STASH:
                    scenario.command(WRITE, ZONE_STASH, 3, 0, at=t_second + 8)
                else:
                    scenario.command(WRITE, target, row, 0, at=t_second + 8)
                scenario.cursor = t_second + 12

        # Withdraw a permit at each edge: the well-known D_ID stays permitted
        scenario.place_zone(zone_entry(ECO_FABRIC, 0, key, 1), stash=3)
        scenario.idle(4)
        for edge in range(3, 9):
            frame = build_frame(d_id=d_id, s_id=s_id, tags=tags)
            t0 = scenario.send(frame, 20 + edge)
            scenario.place_zone(zone_entry(ECO_FABRIC, 0, key, 0), stash=3, at=t0 + edge - 1)
            scenario.expect(t0, zone_hit=1, zone_stash=1,
                            action=ZONE_DENY if permit and edge <= 4 else FORWARD)
            scenario.place_zone(zone_entry(ECO_FABRIC, 0, key, 1), stash=3, at=t0 + edge + 3)
            scenario.cursor = t0 + edge + 6
        scenario.command(WRITE, ZONE_STASH, 3, 0)
    scenario.idle(14)


def eco_base_outcomes(scenario, plan):
    print("eco: well-known D_IDs keep the base outcome before the zone decision")
    well = 0xFFFFF0
    s_deny = plan[well]["zoning"]["deny"][0]

    # Forwarding miss with and without a zoning hit
    scenario.place_zone(zone_entry(ECO_MISS_FABRIC, 0, zone_key(0, s_deny, well), 0), bank=1)
    scenario.place_forward(forward_entry(0, well, port=60))
    scenario.idle(6)
    for index, (s_id, zone_hit) in enumerate(((s_deny, 1), (0x0E0E0E, 0))):
        t0 = scenario.send(build_frame(d_id=well, s_id=s_id, tags=[c_tag(4, ECO_MISS_VLAN)]),
                           index)
        scenario.expect(t0, action=LOOKUP_MISS, fabric=ECO_MISS_FABRIC, queue=4,
                        zone_hit=zone_hit, zone_bank1=zone_hit, forward_hit=0, egress=0)

    # Fabric 0 from an unmapped VLAN, and VF_IDs of 128 and more
    for index, (tags, vf_id) in enumerate((([s_tag(3, ECO_UNMAPPED_VLAN)], None),
                                           ([], 128 + ECO_FABRIC), ([c_tag(5, 1)], 4095),
                                           ([s_tag(1, 2), c_tag(2, 3)], 128))):
        t0 = scenario.send(build_frame(d_id=0xFFFFFF - index, s_id=s_deny, tags=tags,
                                       vf_id=vf_id), 10 + index)
        scenario.expect(t0, action=LOOKUP_MISS, fabric=0, error=0, tag_count=len(tags),
                        vft=int(vf_id is not None), queue=tags[0][1] >> 13 if tags else 0,
                        zone_hit=0, forward_hit=0)

    # Every parse error code from the header
    for index, (options, error, tag_count) in enumerate((
            (dict(ethertype=0x0800), ETHERTYPE, 0),
            (dict(tags=[s_tag(1, ECO_VLAN)], version=3), VERSION, 1),
            (dict(tags=[c_tag(1, ECO_VLAN), c_tag(2, 6)]), TAG_ORDER, 1),
            (dict(tags=[s_tag(1, 5), c_tag(2, ECO_VLAN), c_tag(3, 7)]), THIRD_TAG, 2))):
        t0 = scenario.send(build_frame(d_id=well, s_id=s_deny, **options), 20 + index)
        scenario.expect(t0, action=PARSE_ERROR, error=error, tag_count=tag_count,
                        source_port=20 + index, forward_hit=0, zone_hit=0)

    # MAC-pair zoning: the D_ID of the FC header still decides
    macs = scenario.fresh_macs(ECO_MAC_FABRIC, 0x020000CC0001, 0x020000DD0002)
    mac_key = zone_key(1, source_mac=macs[0], destination_mac=macs[1])
    for index, d_id in enumerate((well, DENIED_NEIGHBOUR)):
        place_forward_free(scenario, forward_entry(ECO_MAC_FABRIC, d_id, port=61 + index))
    scenario.place_zone(zone_entry(ECO_MAC_FABRIC, 1, mac_key, 0), bank=0)
    scenario.idle(6)
    for index, d_id in enumerate((well, DENIED_NEIGHBOUR)):
        for pair, zone_hit in ((macs, 1), ((0x020000EE0003, 0x020000FF0004), 0)):
            t0 = scenario.send(build_frame(d_id=d_id, s_id=s_deny, tags=[c_tag(0, ECO_MAC_VLAN)],
                                           source_mac=pair[0], destination_mac=pair[1]),
                               30 + index)
            scenario.expect(t0, action=FORWARD if d_id == well else ZONE_DENY,
                            fabric=ECO_MAC_FABRIC, egress=61 + index, zone_hit=zone_hit)
    scenario.idle(14)


def main():
    scenario = directed()
    lines, outputs = render(scenario, scenario.cursor)
    verify(scenario, outputs)
    print(f"directed: {len(scenario.checks)} intended outcomes confirmed")
    write_case("directed", lines,
               "Directed cases: parsing, beat sequences, matching, priority, hazards, "
               "read-back, reset")

    scenario = random_case()
    lines, outputs = render(scenario, scenario.cursor, junk=random.Random(7))
    results = sum(seen.res_valid for seen in outputs)
    readbacks = sum(seen.rbk_valid for seen in outputs)
    print(f"random: {results} results, {readbacks} read-backs")
    write_case("random", lines, "Random traffic at full rate with random table commands")

    scenario = eco_directed()
    lines, outputs = render(scenario, scenario.cursor, eco=True)
    verify(scenario, outputs)
    print(f"eco: {len(scenario.checks)} intended outcomes confirmed")
    write_case("eco_directed", lines,
               "ECO revision: well-known D_IDs against deny, miss and permit, hazards, "
               "kept outcomes")


if __name__ == "__main__":
    main()
