# ===========================================================================
# seg_model.py : reference model of seg_port and seg_cluster
# ===========================================================================
"""Transaction-level model of the Thasos-SEG partition and cluster.

Payload is kept by reference: a doubleword is the pair (TLP id, payload
doubleword index), so a cell's data is a short list of segments.
"""

MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# ---------------------------------------------------------------------------
# TLP kinds and classes
# ---------------------------------------------------------------------------
KIND_WRITE = 0
KIND_COMPLETION = 1
KIND_OTHER = 2

CREDIT_POSTED = 0
CREDIT_NONPOSTED = 1
CREDIT_COMPLETION = 2

QUEUE_POSTED = 0
QUEUE_COMPLETION = 1

# ---------------------------------------------------------------------------
# Register addresses
# ---------------------------------------------------------------------------
REG_ID = 0x000
REG_CONTROL = 0x008
REG_STATUS = 0x010
REG_TC_MAP = 0x018
REG_DEFAULT = 0x020
REG_WIN_BASE = 0x040
REG_WIN_LIMIT = 0x048
REG_DROP_TAG = 0x100
REG_DROP_SPLIT = 0x108
REG_DROP_UNROUTED = 0x110
REG_DROP_LONG = 0x118

TOP_ID = 0x000
TOP_STATUS = 0x008
TOP_CREDIT = 0x010

PORT_ID_VALUE = 0x5E | (1 << 16)
PORT_ID_MASK = MASK64 & ~(0xF << 12)
TOP_ID_VALUE = 0x5C | (1 << 16)
STATUS_IDLE_FREE = 16 << 4
CELL_SLOTS = 16


def dword(seed, tlp, index):
    """Payload doubleword driven by the testbench (same hash as the bench)."""
    x = (seed * 0x9E3779B1 + tlp * 0x85EBCA77 + index * 0xC2B2AE3D + 0x27D4EB2F) & MASK32
    x ^= x >> 15
    x = (x * 0x2C1B3C6D) & MASK32
    x ^= x >> 12
    x = (x * 0x297A2D39) & MASK32
    x ^= x >> 15
    return x


# ---------------------------------------------------------------------------
# Header fields
# ---------------------------------------------------------------------------
def hdr_dw(hdr, k):
    return (hdr >> (32 * k)) & MASK32


def hdr_set_dw(hdr, k, value):
    return (hdr & ~(MASK32 << (32 * k))) | ((value & MASK32) << (32 * k))


def hdr_fmt(hdr):
    return (hdr_dw(hdr, 0) >> 29) & 7


def hdr_type(hdr):
    return (hdr_dw(hdr, 0) >> 24) & 31


def hdr_tc(hdr):
    return (hdr_dw(hdr, 0) >> 20) & 7


def hdr_length(hdr):
    length = hdr_dw(hdr, 0) & 0x3FF
    return 1024 if length == 0 else length


def has_data(hdr):
    return (hdr_fmt(hdr) >> 1) & 1 == 1


def is_4dw(hdr):
    return hdr_fmt(hdr) & 1 == 1


def tlp_kind(hdr):
    fmt = hdr_fmt(hdr)
    typ = hdr_type(hdr)
    if typ == 0 and fmt in (2, 3):
        return KIND_WRITE
    if typ in (0x0A, 0x0B):
        return KIND_COMPLETION
    return KIND_OTHER


def credit_class(hdr):
    kind = tlp_kind(hdr)
    if kind == KIND_WRITE:
        return CREDIT_POSTED
    if kind == KIND_COMPLETION:
        return CREDIT_COMPLETION
    if hdr_type(hdr) >> 3 == 0b10:
        return CREDIT_POSTED
    return CREDIT_NONPOSTED


def payload_dws(hdr):
    return hdr_length(hdr) if has_data(hdr) else 0


def beats(hdr):
    return max(1, (payload_dws(hdr) + 7) // 8)


def request_address(hdr):
    if is_4dw(hdr):
        return ((hdr_dw(hdr, 2) << 32) | hdr_dw(hdr, 3)) & ~3
    return hdr_dw(hdr, 2) & ~3


def make_header(fmt, typ, length, tc=0, attr=0, dw1=0, dw2=0, dw3=0):
    """attr is {IDO, RO, NS}."""
    dw0 = (fmt << 29) | (typ << 24) | (tc << 20) | (((attr >> 2) & 1) << 18)
    dw0 |= (attr & 3) << 12
    dw0 |= length & 0x3FF
    return dw0 | (dw1 << 32) | (dw2 << 64) | (dw3 << 96)


def write_header(address, length, tc=0, attr=0, reqid=0x0100, first_be=0xF,
                 last_be=0xF, use_4dw=None, tag=0):
    if use_4dw is None:
        use_4dw = address >= (1 << 32)
    dw1 = (reqid << 16) | (tag << 8) | (last_be << 4) | first_be
    if use_4dw:
        return make_header(3, 0, length, tc, attr, dw1, address >> 32, address & 0xFFFFFFFC)
    return make_header(2, 0, length, tc, attr, dw1, address & 0xFFFFFFFC, 0)


def completion_header(tag, lower_address, byte_count, length, tc=0, attr=0,
                      reqid=0x0100, completer=0x0200, status=0, with_data=True):
    fmt = 2 if with_data else 0
    dw1 = (completer << 16) | (status << 13) | (byte_count & 0xFFF)
    dw2 = (reqid << 16) | (tag << 8) | (lower_address & 0x7F)
    return make_header(fmt, 0x0A, length if with_data else 0, tc, attr, dw1, dw2, 0)


def context_word(dest, count, address, attr, reqid):
    return (dest & 0xFF) | ((count & 0x1FFF) << 8) | ((address & 0x7F) << 21) \
        | ((attr & 7) << 28) | ((reqid & 0xFFFF) << 31)


def routing_word(dest, port, channel, queue, first, last, seq, dw_offset, dw_count, kind):
    return (dest & 0xFF) | (port << 8) | (channel << 11) | (queue << 13) \
        | (int(first) << 14) | (int(last) << 15) | ((seq & 0xFFF) << 16) \
        | (dw_offset << 28) | (dw_count << 33) | (kind << 39)


# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------
class Cell:
    """One expected cell; seq is left zero and checked by the bench.

    Ordering within a channel is given by two counts. A completion cell
    without RO has prereq, the posted cells of its channel that must leave
    before it. A posted cell has completions_ahead, the completion cells of
    its channel enqueued before it. Posted and completion heads that may
    both issue take turns, so a posted cell leaves behind at most
    max(completions_ahead, completion cells left before the posted cell
    ahead of it) + 1 completion cells of its channel.
    """

    def __init__(self, port, channel, queue, tlp, routing, header, segments,
                 prereq=None, first_of_tlp=False):
        self.port = port
        self.channel = channel
        self.queue = queue
        self.tlp = tlp
        self.routing = routing
        self.header = header
        self.segments = segments
        self.prereq = prereq
        self.completions_ahead = 0
        self.first_of_tlp = first_of_tlp
        self.phase = 0

    def data_words(self, seed):
        words = [0] * 32
        for tlp, source, block_dw, count in self.segments:
            for k in range(count):
                words[block_dw + k] = dword(seed, tlp, source + k)
        return words


class Context:
    def __init__(self, word):
        self.dest = word & 0xFF
        count = (word >> 8) & 0x1FFF
        self.remaining = count
        self.address = (word >> 21) & 0x7F
        self.attr = (word >> 28) & 7
        self.reqid = (word >> 31) & 0xFFFF


class Residue:
    def __init__(self, segments, first_byte, byte_count, first_of_tlp, tlp):
        self.segments = segments
        self.first_byte = first_byte
        self.byte_count = byte_count
        self.first_of_tlp = first_of_tlp
        self.tlp = tlp


# ---------------------------------------------------------------------------
# Partition
# ---------------------------------------------------------------------------
class Partition:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.control = 64
        self.tc_map = 0xE4E4
        self.default_dest = 0
        self.win_base = [0] * 8
        self.win_limit = [0] * 8
        self.drop_tag = 0
        self.drop_split = 0
        self.drop_unrouted = 0
        self.drop_long = 0
        self.contexts = [None] * 256
        self.residues = [None] * 256
        self.posted_cells = [0] * 4
        self.completion_cells = [0] * 4
        self.cells = []

    # registers
    def cfg_write(self, address, data):
        address &= 0xFF8
        if address == REG_CONTROL:
            self.control = data & 0xFFFF
        elif address == REG_TC_MAP:
            self.tc_map = data & 0xFFFF
        elif address == REG_DEFAULT:
            self.default_dest = data & 0xFF
        elif 0x040 <= address < 0x0C0:
            window = (address - 0x040) >> 4
            if address & 8:
                self.win_limit[window] = data & (MASK64 & ~0xF00)
            else:
                self.win_base[window] = data & (MASK64 & ~0xFFE)

    def cfg_read(self, address):
        """Returns (value, mask); the mask hides bits the model cannot know."""
        address &= 0xFF8
        if address == REG_ID:
            return PORT_ID_VALUE | (self.port << 8), PORT_ID_MASK
        if address == REG_CONTROL:
            return self.control, MASK64
        if address == REG_STATUS:
            return STATUS_IDLE_FREE, MASK64 & ~1
        if address == REG_TC_MAP:
            return self.tc_map, MASK64
        if address == REG_DEFAULT:
            return self.default_dest, MASK64
        if 0x040 <= address < 0x0C0:
            window = (address - 0x040) >> 4
            if address & 8:
                return self.win_limit[window], MASK64
            return self.win_base[window], MASK64
        counters = {REG_DROP_TAG: self.drop_tag, REG_DROP_SPLIT: self.drop_split,
                    REG_DROP_UNROUTED: self.drop_unrouted, REG_DROP_LONG: self.drop_long}
        if address in counters:
            return counters[address] & MASK32, MASK64
        return 0, MASK64

    def channel(self, hdr):
        return (self.tc_map >> (2 * hdr_tc(hdr))) & 3

    def route(self, address):
        page = address >> 12
        for w in range(8):
            if self.win_base[w] & 1:
                first = self.win_base[w] >> 12
                last = self.win_limit[w] >> 12
                if first <= page <= last:
                    return self.win_limit[w] & 0xFF
        return None

    # tag port
    def tag_write(self, tag, word):
        self.contexts[tag] = Context(word)
        self.residues[tag] = None

    # receive
    def receive(self, tlp, hdr):
        kind = tlp_kind(hdr)
        if kind == KIND_WRITE:
            made = self.write(tlp, hdr)
        elif kind == KIND_COMPLETION:
            made = self.completion(tlp, hdr)
        else:
            made = self.other(tlp, hdr)
        for index, cell in enumerate(made):
            cell.first_of_tlp = index == 0
            if cell.queue == QUEUE_POSTED:
                cell.completions_ahead = self.completion_cells[cell.channel]
                self.posted_cells[cell.channel] += 1
            else:
                self.completion_cells[cell.channel] += 1
        self.cells.extend(made)
        return made

    def write(self, tlp, hdr):
        address = request_address(hdr)
        dest = self.route(address)
        if dest is None:
            self.drop_unrouted = (self.drop_unrouted + 1) & MASK32
            return []
        channel = self.channel(hdr)
        length = hdr_length(hdr)
        dw1 = hdr_dw(hdr, 1)
        first_be = dw1 & 0xF
        last_be = (dw1 >> 4) & 0xF
        made = []
        position = 0
        while position < length:
            offset = (address >> 2) & 31
            count = min(32 - offset, length - position)
            first = position == 0
            last = position + count == length
            if first:
                cell_first_be = first_be
            elif last and count == 1:
                cell_first_be = last_be
            else:
                cell_first_be = 0xF
            if count == 1:
                cell_last_be = 0
            elif last:
                cell_last_be = last_be
            else:
                cell_last_be = 0xF
            cell_hdr = hdr_set_dw(hdr, 0, (hdr_dw(hdr, 0) & ~0x3FF) | count)
            cell_hdr = hdr_set_dw(cell_hdr, 1, (dw1 & ~0xFF) | (cell_last_be << 4) | cell_first_be)
            if is_4dw(hdr):
                cell_hdr = hdr_set_dw(cell_hdr, 2, address >> 32)
                cell_hdr = hdr_set_dw(cell_hdr, 3, (address & 0xFFFFFFFC) | (hdr_dw(hdr, 3) & 3))
            else:
                cell_hdr = hdr_set_dw(cell_hdr, 2, (address & 0xFFFFFFFC) | (hdr_dw(hdr, 2) & 3))
            routing = routing_word(dest, self.port, channel, QUEUE_POSTED, first, last, 0,
                                   offset, count, KIND_WRITE)
            made.append(Cell(self.port, channel, QUEUE_POSTED, tlp, routing, cell_hdr,
                             [(tlp, position, offset, count)]))
            address += 4 * count
            position += count
        return made

    def other(self, tlp, hdr):
        length = hdr_length(hdr)
        data = has_data(hdr)
        if data and length > 32:
            self.drop_long = (self.drop_long + 1) & MASK32
            return []
        if hdr_type(hdr) in (0, 1, 2):
            dest = self.route(request_address(hdr))
            if dest is None:
                self.drop_unrouted = (self.drop_unrouted + 1) & MASK32
                return []
        else:
            dest = self.default_dest
        channel = self.channel(hdr)
        count = length if data else 0
        segments = [(tlp, 0, 0, count)] if data else []
        routing = routing_word(dest, self.port, channel, QUEUE_POSTED, True, True, 0, 0,
                               count, KIND_OTHER)
        return [Cell(self.port, channel, QUEUE_POSTED, tlp, routing, hdr, segments)]

    def completion(self, tlp, hdr):
        channel = self.channel(hdr)
        dw2 = hdr_dw(hdr, 2)
        tag = (dw2 >> 8) & 0xFF
        context = self.contexts[tag]
        if context is None:
            self.drop_tag = (self.drop_tag + 1) & MASK32
            return []
        ordered = not (context.attr >> 1) & 1
        prereq = self.posted_cells[channel] if ordered else None

        # header-only completion ends the request
        if not has_data(hdr):
            routing = routing_word(context.dest, self.port, channel, QUEUE_COMPLETION, True,
                                   True, 0, 0, 0, KIND_COMPLETION)
            self.contexts[tag] = None
            self.residues[tag] = None
            return [Cell(self.port, channel, QUEUE_COMPLETION, tlp, routing, hdr, [], prereq)]

        lower = dw2 & 0x7F
        byte_count = hdr_dw(hdr, 1) & 0xFFF
        byte_count = 4096 if byte_count == 0 else byte_count
        length = hdr_length(hdr)
        size = min(4 * length - (lower & 3), byte_count)
        before = context.remaining
        after = max(0, before - size)
        last_byte = lower + size - 1
        if after > 0 and last_byte % 128 not in (63, 127):
            self.drop_split = (self.drop_split + 1) & MASK32
            return []

        parked = self.residues[tag]
        self.residues[tag] = None
        made = []
        first_dw = lower >> 2
        last_block = last_byte // 128
        position = 0
        for block in range(last_block + 1):
            start_dw = max(first_dw, 32 * block) - 32 * block
            end_dw = min(first_dw + length, 32 * (block + 1)) - 32 * block
            count = end_dw - start_dw
            segments = [(tlp, position, start_dw, count)]
            if block == 0:
                first_byte = lower
                cell_count = before
                first_flag = True
            else:
                first_byte = 0
                cell_count = before - (128 * block - lower)
                first_flag = False
            last_in_block = last_byte - 128 * block if block == last_block else 127
            if block == 0 and parked is not None:
                segments = parked.segments + segments
                first_byte = parked.first_byte
                cell_count = parked.byte_count
                first_flag = parked.first_of_tlp
            if block == last_block and after > 0 and last_in_block == 63:
                self.residues[tag] = Residue(segments, first_byte, cell_count, first_flag, tlp)
                break
            dw_offset = first_byte >> 2
            dw_count = (last_in_block >> 2) - dw_offset + 1
            cell_hdr = hdr_set_dw(hdr, 0, (hdr_dw(hdr, 0) & ~0x403FF & ~0x3000)
                                  | (((context.attr >> 2) & 1) << 18)
                                  | ((context.attr & 3) << 12) | dw_count)
            cell_hdr = hdr_set_dw(cell_hdr, 1, (hdr_dw(hdr, 1) & ~0xFFF) | (cell_count & 0xFFF))
            cell_hdr = hdr_set_dw(cell_hdr, 2, (dw2 & ~0x7F) | first_byte)
            routing = routing_word(context.dest, self.port, channel, QUEUE_COMPLETION,
                                   first_flag, block == last_block, 0, dw_offset, dw_count,
                                   KIND_COMPLETION)
            made.append(Cell(self.port, channel, QUEUE_COMPLETION, tlp, routing, cell_hdr,
                             segments, prereq))
            position += count

        context.remaining = after
        if after == 0:
            self.contexts[tag] = None
            self.residues[tag] = None
        return made


# ---------------------------------------------------------------------------
# Cluster
# ---------------------------------------------------------------------------
class Cluster:
    def __init__(self):
        self.ports = [Partition(p) for p in range(6)]
        self.cfg_overflow = 0
        self.cfg_discard = 0

    def reset(self):
        for port in self.ports:
            port.reset()
        self.cfg_overflow = 0
        self.cfg_discard = 0

    def cfg_write(self, target, address, data):
        if target < 6:
            self.ports[target].cfg_write(address, data)

    def cfg_read(self, target, address, plane_credits=None):
        if target < 6:
            return self.ports[target].cfg_read(address)
        if target == 8:
            address &= 0xFF8
            if address == TOP_ID:
                return TOP_ID_VALUE, MASK64
            if address == TOP_STATUS:
                return self.cfg_overflow | (self.cfg_discard << 16), MASK64
            if TOP_CREDIT <= address < TOP_CREDIT + 48:
                plane = (address - TOP_CREDIT) >> 3
                if plane_credits is None:
                    return 0, 0
                return plane_credits[plane], MASK64
            return 0, MASK64
        return 0, MASK64


def packet_word(op, target, address, tag):
    return (address & 0xFFF) | (op << 48) | (target << 52) | ((tag & 0xFF) << 56)
