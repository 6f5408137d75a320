# =============================================================================
# fast_model.py : reference model of the FAST decoder
# =============================================================================

from dataclasses import dataclass, field

MASK32 = (1 << 32) - 1
MASK54 = (1 << 54) - 1
MASK64 = (1 << 64) - 1

NONE, COPY, DEFAULT, INCREMENT, DELTA = range(5)
U32, S32, U64, S64 = range(4)

PRESENCE_OPERATORS = (COPY, DEFAULT, INCREMENT)
CHANNELS = 128
SLOTS = 8
TEMPLATES = 16
FIELDS = 8
MAX_ITEM_BYTES = 10
MAX_RECORDS = 8
DUPLICATE_WINDOW = 65536

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

ID_ADDR = 0x0000
GAP_COUNT = 0x0010
DUP_COUNT = 0x0014
SNAP_ACCEPTED = 0x0018
SNAP_REJECTED = 0x001C
ERROR_COUNT = 0x0020
FIELD_COUNT = 0x0024
TEMPLATE_BASE = 0x1000
CHANNEL_BASE = 0x2000

COUNTER_NAMES = {
    GAP_COUNT: "gaps",
    DUP_COUNT: "duplicates",
    SNAP_ACCEPTED: "accepted",
    SNAP_REJECTED: "rejected",
    ERROR_COUNT: "errors",
    FIELD_COUNT: "fields",
}


def template_lo(entry):
    return TEMPLATE_BASE + 8 * entry


def template_hi(entry):
    return TEMPLATE_BASE + 8 * entry + 4


def expected_addr(channel):
    return CHANNEL_BASE + 16 * channel


def awaited_addr(channel):
    return CHANNEL_BASE + 16 * channel + 4


def state_addr(channel):
    return CHANNEL_BASE + 16 * channel + 8


# -----------------------------------------------------------------------------
# Number helpers
# -----------------------------------------------------------------------------

def sign_extend(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def reduce_to_type(value, kind):
    value &= MASK64
    if kind == U32:
        return value & MASK32
    if kind == S32:
        return sign_extend(value, 32) & MASK64
    return value


def seq_add(seq, delta):
    return (seq + delta) & MASK32


def behind_by(x, y):
    return (y - x) & MASK32


# -----------------------------------------------------------------------------
# Descriptors
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Descriptor:
    operator: int
    kind: int
    nullable: bool
    slot: int
    last: bool
    default: int

    def word(self):
        return ((self.operator & 7) << 61 | (self.kind & 3) << 59 |
                int(self.nullable) << 58 | (self.slot & 7) << 55 |
                int(self.last) << 54 | (self.default & MASK54))

    @staticmethod
    def from_word(word):
        kind = (word >> 59) & 3
        raw = word & MASK54
        if kind in (S32, S64):
            default = sign_extend(raw, 54) & MASK64
        else:
            default = raw
        return Descriptor((word >> 61) & 7, kind, bool((word >> 58) & 1),
                          (word >> 55) & 7, bool((word >> 54) & 1), default)

    @property
    def default_value(self):
        return reduce_to_type(self.default, self.kind)


def unused_template_word():
    return 7 << 61


# -----------------------------------------------------------------------------
# Stop-bit encoding, used by the scenarios
# -----------------------------------------------------------------------------

def encode_groups(groups):
    out = bytearray(groups)
    out[-1] |= 0x80
    return bytes(out)


def encode_unsigned(value, length=None):
    groups = []
    while True:
        groups.insert(0, value & 0x7F)
        value >>= 7
        if value == 0:
            break
    while length is not None and len(groups) < length:
        groups.insert(0, 0)
    return encode_groups(groups)


def encode_signed(value, length=None):
    groups = []
    while True:
        groups.insert(0, value & 0x7F)
        value >>= 7
        sign = groups[0] & 0x40
        if (value == 0 and not sign) or (value == -1 and sign):
            break
    pad = 0x7F if groups[0] & 0x40 else 0
    while length is not None and len(groups) < length:
        groups.insert(0, pad)
    return encode_groups(groups)


def encode_item(value, kind, nullable, delta=False, length=None):
    signed = delta or kind in (S32, S64)
    if value is None:
        return encode_groups([0])
    if nullable and (not signed or value >= 0):
        value += 1
    if signed:
        return encode_signed(value, length)
    return encode_unsigned(value, length)


def encode_presence(bits, length=None):
    groups = []
    for start in range(0, max(len(bits), 1), 7):
        chunk = (list(bits[start:start + 7]) + [0] * 7)[:7]
        group = 0
        for bit in chunk:
            group = group << 1 | int(bool(bit))
        groups.append(group)
    while length is not None and len(groups) < length:
        groups.append(0)
    return encode_groups(groups)


ABSENT = object()


def encode_message(template, descriptors, values, lengths=None,
                   presence_length=None, template_length=None):
    """Encodes one message. values holds one entry per field: an integer,
    None for NULL, or ABSENT for a field whose presence bit is clear."""
    lengths = lengths or [None] * len(values)
    bits = []
    items = b""
    for descriptor, value, length in zip(descriptors, values, lengths):
        if descriptor.operator in PRESENCE_OPERATORS:
            bits.append(value is not ABSENT)
        if value is ABSENT:
            if descriptor.operator not in PRESENCE_OPERATORS:
                raise ValueError("only copy, default and increment fields can be absent")
            continue
        items += encode_item(value, descriptor.kind, descriptor.nullable,
                             descriptor.operator == DELTA, length)
    return (encode_presence(bits, presence_length) +
            encode_unsigned(template, template_length) + items)


# -----------------------------------------------------------------------------
# Decoder state
# -----------------------------------------------------------------------------

@dataclass
class Entry:
    value: int = 0
    null: bool = False
    poison: bool = True
    restarted: bool = True


@dataclass
class Row:
    expected: int | None = None
    awaited: int | None = None
    known: bool = False
    awaiting: bool = False
    restart: bool = False


@dataclass
class Field:
    lane: int
    channel: int
    template: int
    index: int
    value: int
    poison: bool = False
    null: bool = False
    first: bool = False
    last: bool = False

    def tuser(self):
        return (1 << 18 | int(self.poison) << 17 | int(self.null) << 16 |
                (self.channel & 0x7F) << 9 | (self.template & 0xF) << 5 |
                (self.index & 7) << 2 | int(self.first) << 1 | int(self.last))


@dataclass
class PacketResult:
    verdict: str
    fields: list = field(default_factory=list)
    error: str | None = None
    restart: bool = False


class DecodeError(Exception):
    pass


class FastDecoder:
    def __init__(self, lanes=3):
        self.lanes = lanes
        self.templates = [None] * (TEMPLATES * FIELDS)
        self.held_low = 0
        self.rows = [Row() for _ in range(CHANNELS)]
        self.entries = [[Entry() for _ in range(SLOTS)] for _ in range(CHANNELS)]
        self.errored = [False] * CHANNELS
        self.counters = {name: 0 for name in COUNTER_NAMES.values()}
        self.core_reset()

    # -------------------------------------------------------------------------
    # Resets
    # -------------------------------------------------------------------------

    def core_reset(self):
        for row in self.rows:
            row.known = False
            row.awaiting = False
            row.restart = False
        for channel in range(CHANNELS):
            self.restart_channel(channel)
        for name in self.counters:
            self.counters[name] = 0

    # -------------------------------------------------------------------------
    # Channel entries
    # -------------------------------------------------------------------------

    def restart_channel(self, channel):
        for entry in self.entries[channel]:
            entry.poison = True
            entry.restarted = True
        self.errored[channel] = False

    def poison_channel(self, channel):
        for entry in self.entries[channel]:
            entry.poison = True

    def lane_of(self, channel):
        return channel % self.lanes

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def apb_read(self, addr):
        addr &= 0xFFFC
        if addr == ID_ADDR:
            return 0xFD000000 + self.lanes, False
        if addr in COUNTER_NAMES:
            return self.counters[COUNTER_NAMES[addr]] & MASK32, False
        if TEMPLATE_BASE <= addr < TEMPLATE_BASE + 8 * TEMPLATES * FIELDS:
            entry = (addr - TEMPLATE_BASE) >> 3
            word = self.templates[entry]
            if word is None:
                raise ValueError(f"read of template entry {entry} before it was written")
            return (word >> 32 if addr & 4 else word) & MASK32, False
        if CHANNEL_BASE <= addr < CHANNEL_BASE + 16 * CHANNELS:
            channel = (addr - CHANNEL_BASE) >> 4
            row = self.rows[channel]
            offset = addr & 0xF
            if offset == 0:
                if row.expected is None:
                    raise ValueError("read of an expected sequence that was never set")
                return row.expected, False
            if offset == 4:
                if row.awaited is None:
                    raise ValueError("read of an awaited sequence that was never set")
                return row.awaited, False
            if offset == 8:
                return self.state(channel), False
        return 0, True

    def apb_write(self, addr, data):
        addr &= 0xFFFC
        data &= MASK32
        if TEMPLATE_BASE <= addr < TEMPLATE_BASE + 8 * TEMPLATES * FIELDS:
            entry = (addr - TEMPLATE_BASE) >> 3
            if addr & 4:
                self.templates[entry] = data << 32 | self.held_low
            else:
                self.held_low = data
            return False
        if CHANNEL_BASE <= addr < CHANNEL_BASE + 16 * CHANNELS:
            row = self.rows[(addr - CHANNEL_BASE) >> 4]
            offset = addr & 0xF
            if offset == 0:
                row.expected = data
                row.known = True
                return False
            if offset == 4:
                row.awaited = data
                row.awaiting = True
                return False
        return True

    # -------------------------------------------------------------------------
    # Sequence table
    # -------------------------------------------------------------------------

    def state(self, channel):
        row = self.rows[channel]
        return int(row.known) | int(row.awaiting) << 1 | int(row.restart) << 2

    def check(self, channel, seq):
        """Returns the verdict and whether the packet restarts the channel."""
        row = self.rows[channel]
        if row.known and seq == row.expected:
            verdict = "in order"
        elif row.known and 1 <= behind_by(seq, row.expected) <= DUPLICATE_WINDOW:
            self.counters["duplicates"] += 1
            return "duplicate", False
        else:
            verdict = "gap"
            row.awaiting = True
            row.awaited = seq_add(seq, -1)
            self.counters["gaps"] += 1
        restart = verdict == "gap" or row.restart
        row.restart = False
        row.expected = seq_add(seq, 1)
        row.known = True
        return verdict, restart

    def report_error(self, channel):
        row = self.rows[channel]
        row.awaiting = True
        row.awaited = seq_add(row.expected, -1)
        row.restart = True

    def header(self, channel, seq, count):
        """Returns the mode ('additive', 'absolute' or 'rejected') of a snapshot
        with count records, and whether it restarts the channel."""
        row = self.rows[channel]
        if count > MAX_RECORDS:
            self.counters["rejected"] += 1
            return "rejected", False
        if row.awaiting and seq == row.awaited:
            mode = "additive"
            row.awaiting = False
        elif not row.known:
            mode = "absolute"
            row.known = True
            row.expected = seq_add(seq, 1)
        elif row.awaiting and not (1 <= behind_by(seq, seq_add(row.expected, -1)) <= 1 << 31):
            mode = "absolute"
            row.awaiting = False
            row.expected = seq_add(seq, 1)
        else:
            self.counters["rejected"] += 1
            return "rejected", False
        self.counters["accepted"] += 1
        restart = mode == "absolute" or row.restart
        row.restart = False
        return mode, restart

    # -------------------------------------------------------------------------
    # Snapshots
    # -------------------------------------------------------------------------

    def snapshot(self, channel, seq, records):
        """Takes the header and applies the records. Returns the header's mode,
        or 'dropped' for an additive snapshot that the lane drops."""
        mode, restart = self.header(channel, seq, len(records))
        if mode == "rejected":
            return mode
        if not self.apply_snapshot(channel, mode, restart, records):
            return "dropped"
        return mode

    def apply_snapshot(self, channel, mode, restart, records):
        """The lane's part of an accepted snapshot. Returns False when an
        error of the channel since its last restart drops the records."""
        # The block makes the restart of a snapshot without records only when
        # the channel's next item reaches the lane. Nothing of the channel runs
        # in between, so restarting here gives the same entries.
        if restart:
            self.restart_channel(channel)
        elif mode == "additive" and self.errored[channel]:
            return False
        for slot, value, null in records:
            self.apply_record(self.entries[channel][slot], mode, value & MASK64, null)
        return True

    @staticmethod
    def apply_record(entry, mode, value, null):
        # A repeated slot of an absolute snapshot takes its value again, although
        # the first record has already cleared the restarted flag.
        if mode == "absolute" or entry.restarted:
            entry.value = 0 if null else value
            entry.null = null
            entry.poison = False
            entry.restarted = False
        elif entry.poison:
            if null:
                entry.value = 0
                entry.null = True
            else:
                entry.value = (entry.value + value) & MASK64
            entry.poison = False

    # -------------------------------------------------------------------------
    # Packets
    # -------------------------------------------------------------------------

    def packet(self, channel, seq, payload, ended=True, report=True):
        """Checks and decodes one packet. ended=False models a packet cut short
        by the next start-of-packet beat of its lane. With report=False a decode
        error is left for a later report_error call, so that other slots of the
        channel can be taken in between."""
        verdict, restart = self.check(channel, seq)
        result = PacketResult(verdict, restart=restart)
        if verdict == "duplicate":
            return result
        result.fields, result.error = self.decode(channel, payload, ended, restart)
        if result.error and report:
            self.report_error(channel)
        return result

    def decode(self, channel, payload, ended=True, restart=False):
        """The lane's part of a packet. Returns the fields and the error."""
        if restart:
            self.restart_channel(channel)
        fields = []
        error = None
        try:
            self.decode_payload(channel, bytes(payload), ended, fields)
        except DecodeError as stop:
            error = str(stop)
            self.poison_channel(channel)
            self.errored[channel] = True
            self.counters["errors"] += 1
        self.counters["fields"] += len(fields)
        return fields, error

    def decode_payload(self, channel, payload, ended, out):
        position = 0
        while position < len(payload):
            position = self.decode_message(channel, payload, position, out)
        if not ended:
            raise DecodeError("packet stopped by the next start of packet")

    @staticmethod
    def read_item(payload, position):
        for length in range(1, MAX_ITEM_BYTES + 1):
            if position + length > len(payload):
                raise DecodeError("packet ends inside an item")
            if payload[position + length - 1] & 0x80:
                raw = 0
                for byte in payload[position:position + length]:
                    raw = (raw << 7 | (byte & 0x7F)) & MASK64
                return raw, length, position + length
        raise DecodeError("item longer than 10 bytes")

    def decode_message(self, channel, payload, position, out):
        start = position
        _, _, position = self.read_item(payload, position)
        presence_bits = []
        for byte in payload[start:position]:
            presence_bits.extend((byte >> (6 - bit)) & 1 for bit in range(7))
        presence_bits = (presence_bits + [0] * 8)[:8]

        template, _, position = self.read_item(payload, position)
        if template >= TEMPLATES:
            raise DecodeError(f"template ID {template}")

        lane = self.lane_of(channel)
        next_bit = 0
        for index in range(FIELDS):
            word = self.templates[template * FIELDS + index]
            if word is None:
                raise ValueError(f"template {template} field {index} used before it was written")
            descriptor = Descriptor.from_word(word)
            if descriptor.operator > DELTA:
                raise DecodeError(f"invalid operator in template {template} field {index}")

            present = True
            if descriptor.operator in PRESENCE_OPERATORS:
                present = bool(presence_bits[next_bit]) if next_bit < 8 else False
                next_bit += 1
            item = None
            length = 0
            if present:
                item, length, position = self.read_item(payload, position)

            result = self.execute(channel, descriptor, present, item, length)
            last = descriptor.last or index == FIELDS - 1
            out.append(Field(lane, channel, template, index, result[0], result[1],
                             result[2], index == 0, last))
            if last:
                break
        return position

    # -------------------------------------------------------------------------
    # Operators
    # -------------------------------------------------------------------------

    @staticmethod
    def item_value(raw, length, signed, nullable):
        """Returns the item's 64-bit value, or None for NULL."""
        if signed:
            bits = 7 * length
            if bits < 64:
                number = sign_extend(raw, bits)
            else:
                number = sign_extend(raw, 64)
        else:
            number = raw
        if nullable:
            if number == 0:
                return None
            if not signed or number > 0:
                number -= 1
        return number & MASK64

    def execute(self, channel, descriptor, present, raw, length):
        """Returns (value, poison, null) and writes the entry back."""
        entry = self.entries[channel][descriptor.slot]
        operator = descriptor.operator
        kind = descriptor.kind
        prev = 0 if entry.restarted else entry.value
        prev_null = entry.null and not entry.restarted

        if operator == DELTA:
            item = self.item_value(raw, length, True, descriptor.nullable)
            if item is None:
                return 0, False, True
            value = reduce_to_type((0 if prev_null else prev) + item, kind)
            poison = entry.poison
            self.write_back(entry, value, False, clear_poison=False)
            return value, poison, False

        if present:
            signed = kind in (S32, S64)
            item = self.item_value(raw, length, signed, descriptor.nullable)
            if item is None:
                self.write_back(entry, 0, True, clear_poison=True)
                return 0, False, True
            value = reduce_to_type(item, kind)
            self.write_back(entry, value, False, clear_poison=True)
            return value, False, False

        if operator == DEFAULT:
            value = descriptor.default_value
            self.write_back(entry, value, False, clear_poison=True)
            return value, False, False

        poison = entry.poison
        if prev_null:
            self.write_back(entry, 0, True, clear_poison=False)
            return 0, poison, True
        if operator == COPY:
            value = reduce_to_type(prev, kind)
        else:
            value = reduce_to_type(prev + 1, kind)
        self.write_back(entry, value, False, clear_poison=False)
        return value, poison, False

    @staticmethod
    def write_back(entry, value, null, clear_poison):
        entry.value = value
        entry.null = null
        entry.restarted = False
        if clear_poison:
            entry.poison = False
