# Hedonic-TOE reference model

import dataclasses

NUM_CONTEXTS = 12
TID_COUNT = 16
CONNECTIONS = 1024
FENCE_ENTRIES = 512
BEAT_BYTES = 32
MARKER_SPACING = 512
MSS_MIN = 128
MSS_MAX = 9000
WINDOW_MAX = (1 << 20) - 1
SCALE_MAX = 14
COUNTER_MAX = 0xFFFF
SEQUENCE_MASK = 0xFFFFFFFF
OFFSET_MASK = (1 << 64) - 1

# Record types
REC_RECEIVE = 0
REC_CREDIT = 1
REC_ORDERED = 2
REC_CONFIG = 3

# Ordered operation kinds
OP_FENCED_SEND = 0
OP_SEND = 1
OP_TERMINATE = 2

# Configuration targets
CFG_GLOBAL = 0
CFG_RECEIVE = 1
CFG_TRANSMIT = 2

# Descriptor kinds
DESC_ACK = 0
DESC_RELEASE = 1
DESC_CONFIG = 2
DESC_ERROR = 3

# Error codes
ERR_BUSY_TID = 1
ERR_BAD_TID = 2
ERR_CONN_ACTIVE = 3
ERR_SHORT = 4
ERR_LONG = 5
ERR_NO_FIRST = 6

# Global registers
REG_ID = 0x000
REG_STATUS = 0x001
REG_VIOLATIONS = 0x002
REG_SHORT = 0x003
REG_FENCE_FREE = 0x004
REG_SCRATCH = 0x005
ID_CODE = 0x70E1
ID_VERSION = 0x02

# Segment framing bytes
DDP_CONTROL = 0x81
DDP_CONTROL_LAST = 0xC1
RDMAP_READ_RESPONSE = 0x41
SEGMENT_OVERHEAD = 20
HEADER_BYTES = 16
ULPDU_HEADER_BYTES = 14
MARKER_BYTES = 4
CRC_BYTES = 4

# pay_tuser and seg_tuser
PAY_TUSER_WIDTH = 140
PU_FIRST = 138
PU_NULL = 139
SEG_TUSER_WIDTH = 59
SU_BAD = 58


class SpecGap(Exception):
    """Input whose outcome the interface specification leaves open."""


def field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def place(value, high, low):
    width = high - low + 1
    if value < 0 or value >> width:
        raise ValueError(f"{value:#x} does not fit in bits {high}:{low}")
    return value << low


# CRC32c, reflected polynomial 0x1EDC6F41
def _crc_table():
    table = []
    for byte in range(256):
        crc = byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0x82F63B78 if crc & 1 else 0)
        table.append(crc)
    return table


CRC_TABLE = _crc_table()


def crc32c(data):
    crc = 0xFFFFFFFF
    for byte in data:
        crc = (crc >> 8) ^ CRC_TABLE[(crc ^ byte) & 0xFF]
    return crc ^ 0xFFFFFFFF


# Header records
def receive_record(connection, sequence, length, read_request=False):
    return (place(REC_RECEIVE, 127, 126) | place(connection, 125, 116) | place(sequence, 115, 84)
            | place(length, 83, 68) | place(int(read_request), 67, 67))


def credit_record(connection, credit):
    return place(REC_CREDIT, 127, 126) | place(connection, 125, 116) | place(credit, 115, 96)


def ordered_record(connection, kind, handle, length):
    return (place(REC_ORDERED, 127, 126) | place(connection, 125, 116) | place(kind, 115, 114)
            | place(handle, 111, 96) | place(length, 95, 80))


def config_record(address, target, read, data=0):
    return (place(REC_CONFIG, 127, 126) | place(address, 125, 116) | place(target, 115, 114)
            | place(int(read), 113, 113) | place(data, 95, 0))


def receive_word(rcv_nxt, window, scale, count=0):
    return place(rcv_nxt, 63, 32) | place(window, 31, 12) | place(scale, 11, 8) | place(count, 7, 0)


def transmit_word(send_sequence, marker_origin, mss, markers, crc):
    return (place(send_sequence, 31, 0) | place(marker_origin, 40, 32) | place(mss, 54, 41)
            | place(int(markers), 55, 55) | place(int(crc), 56, 56))


# Descriptors
def ack_descriptor(connection, number, window, duplicate=False, update=False):
    return (place(DESC_ACK, 95, 94) | place(connection, 93, 84) | place(number, 83, 52)
            | place(window, 51, 36) | place(int(duplicate), 35, 35) | place(int(update), 34, 34))


def release_descriptor(connection, handle, sequence, kind):
    return (place(DESC_RELEASE, 95, 94) | place(connection, 93, 84) | place(handle, 83, 68)
            | place(sequence, 67, 36) | place(kind, 35, 34))


def config_descriptor(address, target, data):
    return place(DESC_CONFIG, 95, 94) | place(address, 93, 84) | place(target, 83, 82) | place(data, 81, 0)


def error_descriptor(connection, code, tid):
    return place(DESC_ERROR, 95, 94) | place(connection, 93, 84) | place(code, 83, 80) | place(tid, 79, 76)


def describe_descriptor(descriptor):
    kind = field(descriptor, 95, 94)
    connection = field(descriptor, 93, 84)
    if kind == DESC_ACK:
        return (f"ack conn {connection} number {field(descriptor, 83, 52):#010x} window {field(descriptor, 51, 36)}"
                f" duplicate {field(descriptor, 35, 35)} update {field(descriptor, 34, 34)}")
    if kind == DESC_RELEASE:
        return (f"release conn {connection} handle {field(descriptor, 83, 68):#06x}"
                f" sequence {field(descriptor, 67, 36):#010x} kind {field(descriptor, 35, 34)}")
    if kind == DESC_CONFIG:
        return f"config address {connection:#05x} target {field(descriptor, 83, 82)} data {field(descriptor, 81, 0):#x}"
    return f"error conn {connection} code {field(descriptor, 83, 80)} tid {field(descriptor, 79, 76)}"


# Payload descriptor, pay_tuser
def payload_user(connection, stag, offset, length, null=False):
    return (place(connection, 9, 0) | place(stag, 41, 10) | place(offset, 105, 42) | place(length, 137, 106)
            | place(1, PU_FIRST, PU_FIRST) | place(int(null), PU_NULL, PU_NULL))


@dataclasses.dataclass(frozen=True)
class PayloadBeat:
    tid: int
    data: bytes
    keep: int
    last: bool
    user: int = 0


@dataclasses.dataclass(frozen=True)
class SegmentBeat:
    tid: int
    data: bytes
    keep: int
    last: bool
    user: int


def response_beats(tid, connection, stag, offset, length, payload, null=False):
    """Cut a read response into payload beats, descriptor on the first."""
    if null:
        return [PayloadBeat(tid, bytes(BEAT_BYTES), 0, True, payload_user(connection, stag, offset, length, True))]
    beats = []
    chunks = [payload[start:start + BEAT_BYTES] for start in range(0, len(payload), BEAT_BYTES)] or [b""]
    for index, chunk in enumerate(chunks):
        last = index == len(chunks) - 1
        user = payload_user(connection, stag, offset, length) if index == 0 else 0
        keep = (1 << len(chunk)) - 1
        beats.append(PayloadBeat(tid, chunk.ljust(BEAT_BYTES, b"\0"), keep, last, user))
    return beats


def keep_count(keep):
    count = 0
    while count < BEAT_BYTES and keep >> count & 1:
        count += 1
    if keep >> count:
        raise SpecGap(f"tkeep {keep:#010x} is not contiguous from bit 0")
    return count


# Segment sizing and framing
@dataclasses.dataclass(frozen=True)
class TransmitConfig:
    send_sequence: int
    marker_origin: int
    mss: int
    markers: bool
    crc: bool

    @classmethod
    def from_word(cls, word):
        return cls(field(word, 31, 0), field(word, 40, 32), field(word, 54, 41),
                   bool(field(word, 55, 55)), bool(field(word, 56, 56)))


def is_marker_position(sequence, origin):
    return (sequence - origin) % MARKER_SPACING == 0


def marker_count(start, span, origin):
    first = (origin - start) % MARKER_SPACING
    if first >= span:
        return 0
    return 1 + (span - 1 - first) // MARKER_SPACING


def payload_limit(start, config):
    markers = marker_count(start, config.mss, config.marker_origin) if config.markers else 0
    return 4 * ((config.mss - MARKER_BYTES * markers - SEGMENT_OVERHEAD) // 4)


@dataclasses.dataclass
class Segment:
    sequence: int
    payload: int
    pad: int
    markers: list
    crc: int
    wire: bytes
    last: bool


def frame_segment(start, payload, stag, offset, last, config):
    pad = -len(payload) % 4
    body = bytearray()
    body += (ULPDU_HEADER_BYTES + len(payload)).to_bytes(2, "big")
    body.append(DDP_CONTROL_LAST if last else DDP_CONTROL)
    body.append(RDMAP_READ_RESPONSE)
    body += stag.to_bytes(4, "big")
    body += offset.to_bytes(8, "big")
    body += payload
    body += bytes(pad)

    wire = bytearray()
    markers = []

    def insert_marker():
        if config.markers and is_marker_position(start + len(wire), config.marker_origin):
            markers.append(len(wire))
            wire.extend(b"\0\0" + len(wire).to_bytes(2, "big"))

    # Lay out header, payload and pad with their markers
    for byte in body:
        insert_marker()
        wire.append(byte)

    # Append the CRC, covering every byte ahead of its first byte
    crc = 0
    for index in range(CRC_BYTES):
        insert_marker()
        if index == 0 and config.crc:
            crc = crc32c(wire)
        wire.append(crc >> (8 * index) & 0xFF)

    return Segment(start & SEQUENCE_MASK, len(payload), pad, markers, crc, bytes(wire), last)


def segment_beats(segment, tid, connection, bad=False):
    beats = []
    wire = segment.wire
    for start in range(0, len(wire), BEAT_BYTES):
        chunk = wire[start:start + BEAT_BYTES]
        first = start == 0
        last = start + BEAT_BYTES >= len(wire)
        user = 0
        if first:
            user |= place(connection, 9, 0) | place(segment.sequence, 41, 10) | place(len(wire), 57, 42)
        if last and bad:
            user |= place(1, SU_BAD, SU_BAD)
        beats.append(SegmentBeat(tid, chunk.ljust(BEAT_BYTES, b"\0"), (1 << len(chunk)) - 1, last, user))
    return beats


def cut_response(payload, stag, offset, config):
    """Whole-response segmentation, for checks that need no stream state."""
    segments = []
    sequence = config.send_sequence
    position = 0
    while position < len(payload):
        size = min(payload_limit(sequence, config), len(payload) - position)
        last = position + size == len(payload)
        segment = frame_segment(sequence, payload[position:position + size], stag,
                                (offset + position) & OFFSET_MASK, last, config)
        segments.append(segment)
        sequence = (sequence + len(segment.wire)) & SEQUENCE_MASK
        position += size
    return segments, sequence


# Per-connection and per-context state
@dataclasses.dataclass
class ReceiveState:
    rcv_nxt: int = 0
    window: int = 0
    scale: int = 0
    count: int = 0

    def word(self):
        return receive_word(self.rcv_nxt, self.window, self.scale, self.count)

    def load(self, word):
        self.rcv_nxt = field(word, 63, 32)
        self.window = field(word, 31, 12)
        # Scales above 14 are stored as 14 (RFC 7323, section 2.3)
        self.scale = min(field(word, 11, 8), SCALE_MAX)
        self.count = field(word, 7, 0)


@dataclasses.dataclass
class TransmitState:
    send_sequence: int = 0
    marker_origin: int = 0
    mss: int = 0
    markers: bool = False
    crc: bool = False
    completed: int = 0
    active: bool = False
    held: list = dataclasses.field(default_factory=list)

    def config(self):
        return TransmitConfig(self.send_sequence, self.marker_origin, self.mss, self.markers, self.crc)

    def word(self):
        return (transmit_word(self.send_sequence, self.marker_origin, self.mss, self.markers, self.crc)
                | place(self.completed, 64, 57))

    def load(self, word):
        config = TransmitConfig.from_word(word)
        self.send_sequence = config.send_sequence
        self.marker_origin = config.marker_origin
        self.mss = config.mss
        self.markers = config.markers
        self.crc = config.crc


@dataclasses.dataclass
class Operation:
    connection: int
    kind: int
    handle: int
    length: int
    count: int


# Context states
IDLE = "idle"
ACTIVE = "active"
TAIL = "tail"
DISCARD = "discard"


@dataclasses.dataclass
class Context:
    state: str = IDLE
    connection: int = 0
    stag: int = 0
    offset: int = 0
    left: int = 0
    sequence: int = 0
    config: TransmitConfig = None
    buffer: bytearray = dataclasses.field(default_factory=bytearray)
    return_on_last: bool = False
    long_reported: bool = False


def reached(completed, count):
    return (completed - count) % 256 < 128


class Engine:
    def __init__(self, contexts=NUM_CONTEXTS):
        if not 8 <= contexts <= 16:
            raise ValueError("NUM_CONTEXTS must be 8 to 16")
        self.contexts = contexts
        self.descriptors = []
        self.segments = []
        self.done = []
        self.framed = []
        self.reset(return_tids=False)

    def reset(self, return_tids=True):
        self.receive = [ReceiveState() for _ in range(CONNECTIONS)]
        self.transmit = [TransmitState() for _ in range(CONNECTIONS)]
        self.context = [Context() for _ in range(TID_COUNT)]
        self.input_queue = []
        self.held_total = 0
        self.violations = 0
        self.short = 0
        self.scratch = 0
        if return_tids:
            self.done.extend(range(self.contexts))

    # Header stream
    def header(self, record):
        kind = field(record, 127, 126)
        connection = field(record, 125, 116)
        if kind == REC_RECEIVE:
            self._receive(connection, field(record, 115, 84), field(record, 83, 68), field(record, 67, 67))
        elif kind == REC_CREDIT:
            self._credit(connection, field(record, 115, 96))
        elif kind == REC_ORDERED:
            self._ordered(connection, field(record, 115, 114), field(record, 111, 96), field(record, 95, 80))
        else:
            self._configure(connection, field(record, 115, 114), field(record, 113, 113), field(record, 95, 0))

    def _advertise(self, connection, duplicate=False, update=False):
        state = self.receive[connection]
        window = min(state.window >> state.scale, 0xFFFF)
        self.descriptors.append(ack_descriptor(connection, state.rcv_nxt, window, duplicate, update))

    def _receive(self, connection, sequence, length, read_request):
        state = self.receive[connection]
        acceptable = sequence == state.rcv_nxt and length <= state.window
        if acceptable:
            state.rcv_nxt = (state.rcv_nxt + length) & SEQUENCE_MASK
            state.window -= length
            if read_request and length:
                state.count = (state.count + 1) % 256
        self._advertise(connection, duplicate=not acceptable)

    def _credit(self, connection, credit):
        state = self.receive[connection]
        state.window = min(state.window + credit, WINDOW_MAX)
        self._advertise(connection, update=True)

    def _configure(self, address, target, read, data):
        if target == CFG_GLOBAL:
            if read:
                self.descriptors.append(config_descriptor(address, target, self._global_read(address)))
            else:
                self._global_write(address, data)
        elif target == CFG_RECEIVE:
            if read:
                self.descriptors.append(config_descriptor(address, target, self.receive[address].word()))
            else:
                self.receive[address].load(field(data, 63, 0))
        elif target == CFG_TRANSMIT:
            if read:
                self.descriptors.append(config_descriptor(address, target, self.transmit[address].word()))
            else:
                self.transmit[address].load(field(data, 56, 0))
        else:
            return

    def _global_read(self, address):
        values = {
            REG_ID: ID_CODE << 16 | ID_VERSION << 8 | self.contexts,
            REG_STATUS: 1,
            REG_VIOLATIONS: self.violations,
            REG_SHORT: self.short,
            REG_FENCE_FREE: self._fence_free(),
            REG_SCRATCH: self.scratch,
        }
        return values.get(address, 0)

    def _global_write(self, address, data):
        if address == REG_VIOLATIONS:
            self.violations = 0
        elif address == REG_SHORT:
            self.short = 0
        elif address == REG_SCRATCH:
            self.scratch = field(data, 31, 0)

    # Ordering and sequence allocation
    def _ordered(self, connection, kind, handle, length):
        if kind not in (OP_FENCED_SEND, OP_SEND, OP_TERMINATE):
            kind = OP_FENCED_SEND
        count = self.receive[connection].count
        self.input_queue.append(Operation(connection, kind, handle, length, count))
        self._serve_input()

    def _qualifies(self, operation):
        state = self.transmit[operation.connection]
        return not state.active and (operation.kind == OP_SEND or reached(state.completed, operation.count))

    def _release(self, operation):
        state = self.transmit[operation.connection]
        self.descriptors.append(release_descriptor(operation.connection, operation.handle,
                                                   state.send_sequence, operation.kind))
        state.send_sequence = (state.send_sequence + operation.length) & SEQUENCE_MASK

    def _fence_free(self):
        # Each connection with held operations keeps one more entry for the end of its list
        lists = sum(1 for state in self.transmit if state.held)
        return FENCE_ENTRIES - self.held_total - lists

    def _serve_input(self):
        while self.input_queue:
            operation = self.input_queue[0]
            state = self.transmit[operation.connection]
            if self._fence_free() < 2:
                break
            if not state.held and self._qualifies(operation):
                self._release(operation)
            else:
                state.held.append(operation)
                self.held_total += 1
            self.input_queue.pop(0)

    def _complete(self, connection):
        state = self.transmit[connection]
        state.completed = (state.completed + 1) % 256
        while state.held and self._qualifies(state.held[0]):
            self._release(state.held.pop(0))
            self.held_total -= 1
        self._serve_input()

    # Payload stream
    def _error(self, connection, code, tid):
        self.descriptors.append(error_descriptor(connection, code, tid))

    def _violation(self, connection, code, tid, return_on_last, last):
        self.violations = min(self.violations + 1, COUNTER_MAX)
        self._error(connection, code, tid)
        context = self.context[tid]
        if last:
            context.state = IDLE
            if return_on_last:
                self.done.append(tid)
        else:
            context.state = DISCARD
            context.return_on_last = return_on_last

    def payload(self, beat):
        tid = beat.tid
        context = self.context[tid]
        first = bool(field(beat.user, PU_FIRST, PU_FIRST))
        count = keep_count(beat.keep) if beat.last else BEAT_BYTES

        # Drop the rest of a discarded or finished response
        if context.state in (DISCARD, TAIL):
            if context.state == TAIL:
                if first:
                    connection = field(beat.user, 9, 0)
                    self._complete(connection)
                    self._violation(connection, ERR_BUSY_TID, tid, True, beat.last)
                    return
                if count and not context.long_reported:
                    self._report_long(tid, context)
            if beat.last:
                context.state = IDLE
                if context.return_on_last:
                    self.done.append(tid)
            return

        if not first:
            if context.state == IDLE:
                self._violation(0, ERR_NO_FIRST, tid, False, beat.last)
                return
            self._accept(tid, context, beat.data[:count], beat.last)
            return

        connection = field(beat.user, 9, 0)
        null = bool(field(beat.user, PU_NULL, PU_NULL))
        length = field(beat.user, 137, 106)

        # Check the first beat
        if tid >= self.contexts:
            self._complete(connection)
            self._violation(connection, ERR_BAD_TID, tid, False, beat.last)
            return
        if context.state == ACTIVE:
            self._finish_short(tid, context, return_tid=False)
            self._complete(connection)
            self._violation(connection, ERR_BUSY_TID, tid, True, beat.last)
            return
        if self.transmit[connection].active:
            self._complete(connection)
            self._violation(connection, ERR_CONN_ACTIVE, tid, True, beat.last)
            return

        # Take a first beat of length 0 as a null response
        if null or length == 0:
            self._complete(connection)
            if beat.last:
                self.done.append(tid)
            else:
                context.state = DISCARD
                context.return_on_last = True
            return

        # Start a response from the connection's transmit state
        state = self.transmit[connection]
        config = state.config()
        config = dataclasses.replace(config, mss=min(max(config.mss, MSS_MIN), MSS_MAX))
        state.active = True
        context.state = ACTIVE
        context.connection = connection
        context.stag = field(beat.user, 41, 10)
        context.offset = field(beat.user, 105, 42)
        context.left = length
        context.sequence = config.send_sequence
        context.config = config
        context.buffer = bytearray()
        context.return_on_last = False
        context.long_reported = False
        self._accept(tid, context, beat.data[:count], beat.last)

    def _accept(self, tid, context, data, last):
        room = context.left - len(context.buffer)
        context.buffer += data[:room]
        self._send_ready(tid, context)
        if len(data) > room:
            self._report_long(tid, context)
        if context.left == 0:
            self._finish(tid, context, last)
        elif last:
            self._finish_short(tid, context)

    def _report_long(self, tid, context):
        context.long_reported = True
        self.short = min(self.short + 1, COUNTER_MAX)
        self._error(context.connection, ERR_LONG, tid)

    def _send_ready(self, tid, context, bad=False):
        while context.left:
            size = min(payload_limit(context.sequence, context.config), context.left)
            if len(context.buffer) < size:
                return
            last = size == context.left
            segment = frame_segment(context.sequence, bytes(context.buffer[:size]), context.stag, context.offset,
                                    last, context.config)
            del context.buffer[:size]
            context.left -= size
            context.offset = (context.offset + size) & OFFSET_MASK
            context.sequence = (context.sequence + len(segment.wire)) & SEQUENCE_MASK
            self.framed.append((tid, context.connection, segment))
            self.segments.extend(segment_beats(segment, tid, context.connection, bad and last))

    def _finish_short(self, tid, context, return_tid=True):
        self.short = min(self.short + 1, COUNTER_MAX)
        self._error(context.connection, ERR_SHORT, tid)
        context.buffer += bytes(context.left - len(context.buffer))
        self._send_ready(tid, context, bad=True)
        self._end(tid, context)
        context.state = IDLE
        if return_tid:
            self.done.append(tid)

    def _finish(self, tid, context, last):
        self._end(tid, context)
        if last:
            context.state = IDLE
            self.done.append(tid)
        else:
            context.state = TAIL
            context.return_on_last = True

    def _end(self, tid, context):
        state = self.transmit[context.connection]
        state.send_sequence = context.sequence
        state.active = False
        self._complete(context.connection)
