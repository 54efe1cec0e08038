"""Lookup slice reference model."""

from dataclasses import dataclass, field

# Hash polynomials without the x^8 term, the table pairs chosen by table_load.py
FWD0_POLY = 0xDF
FWD1_POLY = 0x4D
ZONE0_POLY = 0x6F
ZONE1_POLY = 0x7F
TRUNK_POLY = 0x31

# Pipeline edges, counted from e0 (beat 1 registered). Readiness is sampled
# at e1 as it stood before that edge, so a lookup is ready when the slice
# became ready at or before e0.
READY_EDGE = 1
MAP_READ_EDGE = 2
BANK_READ_EDGE = 5
TRUNK_READ_EDGE = 8
OUTPUT_EDGE = 10
LATENCY = 11

# The read-back register loads at the edge after the read lands, so
# rbk_valid is seen in the cycle after that edge (landing edge + 2).
READBACK_DELAY = 2

# Actions
FORWARD = 0
ZONE_DENY = 1
LOOKUP_MISS = 2
PARSE_ERROR = 3

# Error codes
ERROR_NONE = 0
ORPHAN = 1
ABANDONED = 2
ETHERTYPE = 3
TAG_ORDER = 4
THIRD_TAG = 5
VERSION = 6
NOT_READY = 7

# Event bits on the E column
EVENT_HIT = 8
EVENT_MISS = 4
EVENT_DENY = 2
EVENT_PARSE_ERROR = 1
ACTION_EVENTS = {FORWARD: EVENT_HIT, LOOKUP_MISS: EVENT_MISS,
                 ZONE_DENY: EVENT_DENY, PARSE_ERROR: EVENT_PARSE_ERROR}

# Command opcodes
WRITE = 0
READ = 1
CLEAR = 2
NOP = 3

# Table selects
MAP = 0
FORWARD_BANK0 = 1
FORWARD_BANK1 = 2
ZONE_BANK0 = 3
ZONE_BANK1 = 4
TRUNK = 5
FORWARD_STASH = 6
ZONE_STASH = 7
FLOP_TABLES = (FORWARD_STASH, ZONE_STASH)

# Stored widths
TABLE_MASKS = {
    MAP: (1 << 128) - 1,
    FORWARD_BANK0: (1 << 128) - 1,
    FORWARD_BANK1: (1 << 128) - 1,
    ZONE_BANK0: (1 << 128) - 1,
    ZONE_BANK1: (1 << 128) - 1,
    TRUNK: (1 << 28) - 1,
    FORWARD_STASH: (1 << 49) - 1,
    ZONE_STASH: (1 << 106) - 1,
}

# Frame constants
TPID_S = 0x88A8
TPID_C = 0x8100
FCOE_ETHERTYPE = 0x8906
VFT_R_CTL = 0x50

# Well-known fabric addresses, permitted whatever the zoning table holds in the ECO revision
WELL_KNOWN_FIRST = 0xFFFFF0
WELL_KNOWN_LAST = 0xFFFFFF


def crc8(value, width, poly):
    """Return (M(x) * x^8) mod P(x) for the width-bit message value."""
    remainder = 0
    for position in reversed(range(width)):
        feedback = ((remainder >> 7) ^ (value >> position)) & 1
        remainder = (remainder << 1) & 0xFF
        if feedback:
            remainder ^= poly
    return remainder


# Hash messages
def forward_message(fabric, d_id):
    return (fabric << 24) | d_id


def zone_message(fabric, key):
    return (fabric << 96) | key


def trunk_message(s_id, d_id, ox_id):
    return (s_id << 40) | (d_id << 16) | ox_id


def forward_rows(fabric, d_id, polys=(FWD0_POLY, FWD1_POLY)):
    message = forward_message(fabric, d_id)
    return tuple(crc8(message, 31, poly) for poly in polys)


def zone_rows(fabric, key, polys=(ZONE0_POLY, ZONE1_POLY)):
    message = zone_message(fabric, key)
    return tuple(crc8(message, 103, poly) for poly in polys)


def trunk_hash(s_id, d_id, ox_id):
    return crc8(trunk_message(s_id, d_id, ox_id), 64, TRUNK_POLY)


def zone_key(key_type, s_id=0, d_id=0, source_mac=0, destination_mac=0):
    if key_type:
        return (source_mac << 48) | destination_mac
    return (s_id << 24) | d_id


# Entry formats
def map_entry(fabric, key_type=0):
    return (key_type << 7) | fabric


def forward_entry(fabric, d_id, port=0, trunked=0, group=0, override=0,
                  queue=0, valid=1, reserved=0):
    return (valid | (fabric << 1) | (d_id << 8) | (port << 32)
            | (trunked << 38) | (group << 39) | (override << 45)
            | (queue << 46) | (reserved << 49))


def zone_entry(fabric, key_type, key, permit, valid=1, reserved=0):
    return (valid | (key_type << 1) | (fabric << 2) | (key << 9)
            | (permit << 105) | (reserved << 106))


def trunk_row(ports, reserved=0):
    row = len(ports) - 1
    for index, port in enumerate(ports):
        row |= port << (2 + 6 * index)
    return row | (reserved << 26)


def field_of(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def well_known(d_id):
    return WELL_KNOWN_FIRST <= d_id <= WELL_KNOWN_LAST


@dataclass
class Descriptor:
    action: int = 0
    egress: int = 0
    queue: int = 0
    fabric: int = 0
    source_port: int = 0
    tag_count: int = 0
    vft: int = 0
    forward_stash: int = 0
    forward_bank1: int = 0
    forward_multiple: int = 0
    zone_stash: int = 0
    zone_bank1: int = 0
    zone_multiple: int = 0
    trunked: int = 0
    member: int = 0
    group: int = 0
    override: int = 0
    error: int = 0
    zone_hit: int = 0
    forward_hit: int = 0


# Descriptor layout (name, low bit, width)
DESCRIPTOR_FIELDS = (
    ("action", 0, 2), ("egress", 2, 6), ("queue", 8, 3), ("fabric", 11, 7),
    ("source_port", 18, 6), ("tag_count", 24, 2), ("vft", 26, 1),
    ("forward_stash", 27, 1), ("forward_bank1", 28, 1),
    ("forward_multiple", 29, 1), ("zone_stash", 30, 1), ("zone_bank1", 31, 1),
    ("zone_multiple", 32, 1), ("trunked", 33, 1), ("member", 34, 2),
    ("group", 36, 6), ("override", 42, 1), ("error", 43, 3),
    ("zone_hit", 46, 1), ("forward_hit", 47, 1),
)


def encode_descriptor(descriptor):
    value = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        item = getattr(descriptor, name)
        assert 0 <= item < (1 << width), (name, item)
        value |= item << low
    return value


def decode_descriptor(value):
    return Descriptor(**{name: field_of(value, low, width)
                         for name, low, width in DESCRIPTOR_FIELDS})


@dataclass
class Header:
    error: int = ERROR_NONE
    tag_count: int = 0
    vft: int = 0
    vf_id: int = 0
    vlan: int = 0
    priority: int = 0
    destination_mac: int = 0
    source_mac: int = 0
    d_id: int = 0
    s_id: int = 0
    ox_id: int = 0


def beats_to_frame(beat0, beat1):
    return beat0.to_bytes(32, "big") + beat1.to_bytes(32, "big")


def frame_to_beats(frame):
    return int.from_bytes(frame[:32], "big"), int.from_bytes(frame[32:64], "big")


def parse_header(frame):
    """Parse the 64 header bytes as the aligner does."""
    def word16(offset):
        return (frame[offset] << 8) | frame[offset + 1]

    # Walk the tags
    tags = []
    error = ERROR_NONE
    first = word16(12)
    if first == TPID_S:
        tags.append(word16(14))
        second = word16(16)
        if second == TPID_C:
            tags.append(word16(18))
            if word16(20) in (TPID_C, TPID_S):
                error = THIRD_TAG
        elif second == TPID_S:
            error = TAG_ORDER
    elif first == TPID_C:
        tags.append(word16(14))
        if word16(16) in (TPID_C, TPID_S):
            error = TAG_ORDER
    tag_count = len(tags)

    # Check ethertype and FCoE version
    ethertype_offset = 12 + 4 * tag_count
    if error == ERROR_NONE and word16(ethertype_offset) != FCOE_ETHERTYPE:
        error = ETHERTYPE
    if error == ERROR_NONE and frame[ethertype_offset + 2] >> 4:
        error = VERSION

    # Detect the VFT header; the flag is kept on parse errors too
    start = 28 + 4 * tag_count
    vft = int(frame[start] == VFT_R_CTL)
    vf_id = (int.from_bytes(frame[start:start + 4], "big") >> 1) & 0xFFF
    fc = start + 8 if vft else start

    # Extract fields
    return Header(
        error=error,
        tag_count=tag_count,
        vft=vft,
        vf_id=vf_id,
        vlan=tags[-1] & 0xFFF if tags else 0,
        priority=tags[0] >> 13 if tags else 0,
        destination_mac=int.from_bytes(frame[0:6], "big"),
        source_mac=int.from_bytes(frame[6:12], "big"),
        d_id=int.from_bytes(frame[fc + 1:fc + 4], "big"),
        s_id=int.from_bytes(frame[fc + 5:fc + 8], "big"),
        ox_id=int.from_bytes(frame[fc + 16:fc + 18], "big"),
    )


@dataclass
class Inputs:
    rst_n: int = 1
    hdr_valid: int = 0
    hdr_start: int = 0
    hdr_port: int = 0
    hdr_data: int = 0
    upd_valid: int = 0
    upd_op: int = 0
    upd_table: int = 0
    upd_row: int = 0
    upd_data: int = 0


@dataclass
class Outputs:
    res_valid: int = 0
    res_desc: int = 0
    rbk_valid: int = 0
    rbk_data: int = 0
    events: int = 0


@dataclass
class Lookup:
    start: int
    port: int
    header: Header
    map_row: int = 0
    forward_buckets: tuple = ()
    zone_buckets: tuple = ()
    forward_stash: tuple = ()
    zone_stash: tuple = ()
    trunk_row: int = 0


@dataclass
class Command:
    cycle: int
    op: int
    table: int
    row: int
    data: int
    pending: list = field(default_factory=list)


def match_forward(entries, fabric, d_id):
    """Return the indices of matching forwarding entries, in priority order."""
    return [index for index, entry in enumerate(entries)
            if entry & 1 and field_of(entry, 1, 7) == fabric
            and field_of(entry, 8, 24) == d_id]


def match_zone(entries, fabric, key_type, key):
    return [index for index, entry in enumerate(entries)
            if entry & 1 and field_of(entry, 2, 7) == fabric
            and field_of(entry, 1, 1) == key_type
            and field_of(entry, 9, 96) == key]


def select_fabric(header, map_row):
    """Return (fabric, key type) as selected at e4."""
    if header.vft:
        if header.vf_id >= 128:
            return 0, 0
        return header.vf_id, 0
    entry = field_of(map_row, 8 * (header.vlan & 15), 8)
    return entry & 0x7F, entry >> 7


class LookupSlice:
    """One lookup slice, clocked one cycle per call of clock().

    With eco set, the slice follows the ECO revision: a forwarding hit whose
    D_ID is a well-known fabric address is permitted whatever zoning finds.
    """

    def __init__(self, eco=False):
        self.eco = eco
        # SRAM contents survive rst_n
        self.map_rows = [0] * 256
        self.forward_banks = [[0] * 256, [0] * 256]
        self.zone_banks = [[0] * 256, [0] * 256]
        self.trunk_rows = [0] * 64
        self.forward_stash = [0] * 4
        self.zone_stash = [0] * 4
        self.now = 0
        self.outputs = Outputs()
        self._clear_control()

    def _clear_control(self):
        self.open_header = None
        self.lookups = []
        self.commands = []
        self.results = {}
        self.readbacks = {}
        self.ready = False
        self.clear_counter = 0
        self.last_command = None

    def clock(self, inputs):
        """Return the outputs seen during this cycle, then apply its closing edge."""
        seen = self.outputs
        if inputs.rst_n:
            self._edge(inputs)
        else:
            self._reset()
        self.now += 1
        return seen

    def _reset(self):
        self._clear_control()
        self.outputs = Outputs()

        # Clear only the stash valid bits, as wide data registers keep their state
        self.forward_stash = [entry & ~1 for entry in self.forward_stash]
        self.zone_stash = [entry & ~1 for entry in self.zone_stash]

    def _edge(self, inputs):
        now = self.now

        # Advance lookups. Every lookup that passes e1 reads all of its SRAMs,
        # whatever its fabric or hits, and every read sees the state before this edge.
        busy = set()
        for lookup in list(self.lookups):
            stage = now - lookup.start
            if stage == READY_EDGE and not self.ready:
                self._finish(lookup, self._not_ready(lookup))
            elif stage == MAP_READ_EDGE:
                busy.add(MAP)
                lookup.map_row = self.map_rows[lookup.header.vlan >> 4]
            elif stage == BANK_READ_EDGE:
                busy.update((FORWARD_BANK0, FORWARD_BANK1, ZONE_BANK0, ZONE_BANK1))
                self._read_banks(lookup)
            elif stage == TRUNK_READ_EDGE:
                busy.add(TRUNK)
                group = self._forward_winner(lookup)[1]
                lookup.trunk_row = self.trunk_rows[group]
            elif stage == OUTPUT_EDGE:
                self._finish(lookup, self._decide(lookup))

        # Land commands
        for command in list(self.commands):
            for target in list(command.pending):
                deferred = (target in busy and now == command.cycle + 1)
                if not deferred:
                    self._land(command, target, now)
                    command.pending.remove(target)
            if not command.pending:
                self.commands.remove(command)

        # Register header beats
        if inputs.hdr_valid:
            self._take_beat(inputs, now)

        # Register a command
        if inputs.upd_valid:
            self._take_command(inputs, now)

        # Load output registers
        result = self.results.pop(now + 1, None)
        readback = self.readbacks.pop(now + 1, None)
        self.outputs = Outputs()
        if result is not None:
            self.outputs.res_valid = 1
            self.outputs.res_desc = encode_descriptor(result)
            self.outputs.events = ACTION_EVENTS[result.action]
        if readback is not None:
            self.outputs.rbk_valid = 1
            self.outputs.rbk_data = readback

    def _take_beat(self, inputs, now):
        if inputs.hdr_start:
            if self.open_header is not None:
                port, beat0 = self.open_header
                self._schedule(now, self._abandoned(port, beat0))
            self.open_header = (inputs.hdr_port, inputs.hdr_data)
            return
        if self.open_header is None:
            self._schedule(now, Descriptor(action=PARSE_ERROR, error=ORPHAN,
                                           source_port=inputs.hdr_port))
            return
        port, beat0 = self.open_header
        self.open_header = None
        header = parse_header(beats_to_frame(beat0, inputs.hdr_data))
        if header.error != ERROR_NONE:
            self._schedule(now, Descriptor(action=PARSE_ERROR, error=header.error,
                                           source_port=port,
                                           tag_count=header.tag_count,
                                           vft=header.vft))
            return
        self.lookups.append(Lookup(start=now, port=port, header=header))

    def _abandoned(self, port, beat0):
        # Report the tags parsed from beat 0; the VFT flag needs beat 1, so it is 0
        header = parse_header(beats_to_frame(beat0, 0))
        return Descriptor(action=PARSE_ERROR, error=ABANDONED, source_port=port,
                          tag_count=header.tag_count)

    def _take_command(self, inputs, now):
        assert self.last_command is None or now - self.last_command >= 2, \
            "commands must be at least two cycles apart"
        self.last_command = now
        if inputs.upd_op == NOP:
            return
        if inputs.upd_op == CLEAR:
            targets = [MAP, FORWARD_BANK0, FORWARD_BANK1, ZONE_BANK0, ZONE_BANK1,
                       "counter"]
            if inputs.upd_row < 64:
                targets.append(TRUNK)
            if inputs.upd_row < 4:
                targets += [FORWARD_STASH, ZONE_STASH]
        else:
            targets = [inputs.upd_table]
        self.commands.append(Command(now, inputs.upd_op, inputs.upd_table,
                                     inputs.upd_row, inputs.upd_data, targets))

    def _storage(self, table):
        return {
            MAP: self.map_rows,
            FORWARD_BANK0: self.forward_banks[0],
            FORWARD_BANK1: self.forward_banks[1],
            ZONE_BANK0: self.zone_banks[0],
            ZONE_BANK1: self.zone_banks[1],
            TRUNK: self.trunk_rows,
            FORWARD_STASH: self.forward_stash,
            ZONE_STASH: self.zone_stash,
        }[table]

    def _land(self, command, target, now):
        # Count a CLEAR that matches the ready counter; it lands with the flops at c+1
        if target == "counter":
            if command.row == self.clear_counter:
                if self.clear_counter == 255:
                    self.ready = True
                self.clear_counter = (self.clear_counter + 1) & 0xFF
            return

        rows = self._storage(target)
        row = command.row % len(rows)
        if command.op == WRITE:
            rows[row] = command.data & TABLE_MASKS[target]
        elif command.op == CLEAR:
            rows[row] = 0
        elif command.op == READ:
            self.readbacks[now + READBACK_DELAY] = rows[row]

    def _read_banks(self, lookup):
        fabric, key_type = select_fabric(lookup.header, lookup.map_row)
        header = lookup.header
        forward = forward_rows(fabric, header.d_id)
        key = zone_key(key_type, header.s_id, header.d_id,
                       header.source_mac, header.destination_mac)
        zone = zone_rows(fabric, key)
        lookup.forward_buckets = (self.forward_banks[0][forward[0]],
                                  self.forward_banks[1][forward[1]])
        lookup.zone_buckets = (self.zone_banks[0][zone[0]],
                               self.zone_banks[1][zone[1]])

        # Sample the stash flops as they stand before this edge
        lookup.forward_stash = tuple(self.forward_stash)
        lookup.zone_stash = tuple(self.zone_stash)

    def _forward_matches(self, lookup):
        fabric, _ = select_fabric(lookup.header, lookup.map_row)
        entries = []
        for bucket in lookup.forward_buckets:
            entries += [field_of(bucket, 0, 64), field_of(bucket, 64, 64)]
        entries += list(lookup.forward_stash)
        return entries, match_forward(entries, fabric, lookup.header.d_id)

    def _forward_winner(self, lookup):
        """Return (entry, trunk group); the group is 0 on a miss."""
        fabric, _ = select_fabric(lookup.header, lookup.map_row)
        entries, matches = self._forward_matches(lookup)
        if fabric == 0 or not matches:
            return None, 0
        entry = entries[matches[0]]
        return entry, field_of(entry, 39, 6)

    def _not_ready(self, lookup):
        header = lookup.header
        return Descriptor(action=LOOKUP_MISS, error=NOT_READY, source_port=lookup.port,
                          tag_count=header.tag_count, vft=header.vft)

    def _decide(self, lookup):
        header = lookup.header
        fabric, key_type = select_fabric(header, lookup.map_row)
        descriptor = Descriptor(action=LOOKUP_MISS, source_port=lookup.port,
                                tag_count=header.tag_count, vft=header.vft,
                                queue=header.priority)
        if fabric == 0:
            return descriptor
        descriptor.fabric = fabric

        # Zoning match, also reported on a forwarding miss
        key = zone_key(key_type, header.s_id, header.d_id,
                       header.source_mac, header.destination_mac)
        zone_entries = list(lookup.zone_buckets) + list(lookup.zone_stash)
        zone_matches = match_zone(zone_entries, fabric, key_type, key)
        permit = 0
        if zone_matches:
            winner = zone_matches[0]
            descriptor.zone_hit = 1
            descriptor.zone_bank1 = int(winner == 1)
            descriptor.zone_stash = int(winner >= 2)
            descriptor.zone_multiple = int(len(zone_matches) > 1)
            permit = field_of(zone_entries[winner], 105, 1)

        # Forwarding match
        entries, matches = self._forward_matches(lookup)
        if not matches:
            return descriptor
        winner = matches[0]
        entry = entries[winner]
        descriptor.forward_hit = 1
        descriptor.forward_bank1 = int(winner in (2, 3))
        descriptor.forward_stash = int(winner >= 4)
        descriptor.forward_multiple = int(len(matches) > 1)

        # Egress port, direct or through the trunk row
        descriptor.egress = field_of(entry, 32, 6)
        if field_of(entry, 38, 1):
            count = field_of(lookup.trunk_row, 0, 2) + 1
            member = trunk_hash(header.s_id, header.d_id, header.ox_id) % count
            descriptor.trunked = 1
            descriptor.member = member
            descriptor.group = field_of(entry, 39, 6)
            descriptor.egress = field_of(lookup.trunk_row, 2 + 6 * member, 6)

        # Queue
        if field_of(entry, 45, 1):
            descriptor.override = 1
            descriptor.queue = field_of(entry, 46, 3)

        # Permit well-known addresses in the ECO revision; the zoning flags stay as found
        if self.eco and well_known(header.d_id):
            permit = 1
        descriptor.action = FORWARD if permit else ZONE_DENY
        return descriptor

    def _finish(self, lookup, descriptor):
        self.lookups.remove(lookup)
        self._schedule(lookup.start, descriptor)

    def _schedule(self, start, descriptor):
        self.results[start + LATENCY] = descriptor
