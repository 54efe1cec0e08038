"""Forwarding engine command path model."""

from collections import deque

from slice_model import CLEAR, LATENCY, READ, Inputs, LookupSlice

RESET_DEPTH = 4
REVISION = 0x0001
ECO_REVISION = 0x0002
EVENT_DEPTH = 4
CLEAR_ALL = 3
COUNTER_WRAP = 1 << 32

# Counter index per event bit (hit, miss, deny, parse error)
COUNTER_EVENTS = ((0, 8), (1, 4), (2, 2), (3, 1))


class ForwardingEngine:
    """Slices behind the reset pipeline, the command broadcaster and the event counters.

    The AXI port and the control domain are left to the caller, which calls
    request() in the cycle after the control edge W where a CMD write takes
    effect, so that the command reaches group g in cycle W + 1 + g.
    """

    def __init__(self, slices=8, eco=False):
        self.slices = [LookupSlice(eco=eco) for _ in range(slices)]
        self.revision = ECO_REVISION if eco else REVISION
        self.groups = [(slices - 1 - index) // 2 for index in range(slices)]
        self.reset_pipeline = deque([0] * RESET_DEPTH)
        self.core_reset = 1
        self.pending = {}
        self.now = 0
        self.counters = [[0] * 4 for _ in self.slices]
        self.counter_clears = set()
        self.event_pipeline = deque([[0] * slices for _ in range(EVENT_DEPTH)])
        self.replies = {}
        self.readback = 0
        self.readback_valid = 0
        self.reload = 1
        self.error = 0
        self.last_op = None

    @property
    def info(self):
        """INFO: revision, slice latency, reset depth and slice count."""
        return self.revision << 16 | LATENCY << 8 | RESET_DEPTH << 4 | len(self.slices)

    @property
    def busy(self):
        return (self.core_reset or bool(self.pending) or bool(self.replies)
                or any(part.commands or part.readbacks or part.outputs.rbk_valid
                       for part in self.slices))

    def request(self, op, table=0, row=0, data=0, slice_index=0):
        """Start one command; the east group gets its first slice command this cycle."""
        if op == CLEAR_ALL:
            commands = [(CLEAR, 0, clear_row, 0) for clear_row in range(256)]
        else:
            commands = [(op, table, row, data)]
        if op == READ:
            self.readback_valid = 0
        for index, group in enumerate(self.groups):
            if op == READ and index != slice_index:
                continue
            for order, command in enumerate(commands):
                self.pending[(self.now + 2 * order + group, index)] = command
        self.error = 0
        self.last_op = op

    def clear_counter(self, slice_index, kind):
        self.counter_clears.add((slice_index, kind))

    def clock(self, rst_n, beats):
        """Run one core cycle; beats[i] is (valid, start, port, data) of slice i."""
        slice_reset = self.reset_pipeline.popleft()
        self.reset_pipeline.append(rst_n)
        self.core_reset = int(not slice_reset)

        # Cut a running command at the core reset
        if self.core_reset:
            if self.pending or self.replies:
                self.error = 1
            self.pending.clear()
            self.replies.clear()
            self.reload = 1

        # Clock every slice with its header beat and its share of the command
        outputs = []
        for index, part in enumerate(self.slices):
            valid, start, port, data = beats[index]
            inputs = Inputs(rst_n=slice_reset, hdr_valid=valid, hdr_start=start,
                            hdr_port=port, hdr_data=data)
            command = self.pending.pop((self.now, index), None)
            if command is not None:
                inputs.upd_valid = 1
                inputs.upd_op, inputs.upd_table, inputs.upd_row, inputs.upd_data = command
            outputs.append(part.clock(inputs))

        # Carry read-back along the chain, one register per group
        for index, seen in enumerate(outputs):
            if seen.rbk_valid:
                self.replies[self.now + 1 + self.groups[index]] = seen.rbk_data
        reply = self.replies.pop(self.now, None)
        if reply is not None:
            self.readback = reply
            self.readback_valid = 1

        # Count events four edges after their result
        self.event_pipeline.append([seen.events for seen in outputs])
        arriving = self.event_pipeline.popleft()
        for index in range(len(self.slices)):
            for kind, bit in COUNTER_EVENTS:
                count = self.counters[index][kind]
                if self.core_reset or (index, kind) in self.counter_clears:
                    count = 0
                if arriving[index] & bit and not self.core_reset:
                    count = (count + 1) % COUNTER_WRAP
                self.counters[index][kind] = count
        self.counter_clears.clear()

        # Report reload done when the last clear of a clear-all has landed everywhere
        if (self.last_op == CLEAR_ALL and not self.busy
                and all(part.ready for part in self.slices)):
            self.reload = 0
            self.last_op = None

        self.now += 1
        return outputs
