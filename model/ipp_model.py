"""Transaction-level reference model of the Catfish-IPP block."""

from collections import deque, namedtuple

# Cell formats
CELL_BYTES = 53
HEADER_BYTES = 5
PAYLOAD_BYTES = 48
CELL_WORDS = 13
FABRIC_WORDS = 14
IDLE_HEADER = bytes([0x00, 0x00, 0x00, 0x01])
IDLE_PAYLOAD_BYTE = 0x6A

# Delineation
ALPHA = 7
DELTA = 6
HEC_COSET = 0x55
HEC_POLY = 0x07
SCRAMBLER_TAP = 43
HUNT = 0
PRESYNC = 1
SYNC = 2

# Lanes and FIFO
LANES = 4
LANE_DEPTH = 8
FIFO_WORDS = 32

# Core
SETS = 512
WAYS = 4
SLOTS = 256
COPY_ENTRIES = 512
CLASSES = 4
CELL_TIME = 18
GRANT_FIRST = 10
GRANT_LAST = 13
GRANT_TO_WORD = 4
ID_VALUE = 0x1A7F0100
MASK32 = 0xFFFFFFFF

COUNTERS = {
    0x100: "CNT_RX_CELLS",
    0x104: "CNT_HEC_CORR",
    0x108: "CNT_HEC_DISC",
    0x10C: "CNT_IDLE",
    0x110: "CNT_FIFO_DROP",
    0x114: "CNT_MISS",
    0x118: "CNT_NO_SLOT",
    0x11C: "CNT_TX_CELLS",
    0x120: "CNT_REQ_LAPSED",
    0x124: "CNT_GRANT_IGN",
    0x128: "CNT_ALIGN_ERR",
    0x12C: "CNT_SYNC_LOSS",
}

IRQ_MBIST_DONE = 1 << 0
IRQ_SYNC_LOSS = 1 << 1
IRQ_ALIGN_ERROR = 1 << 2
IRQ_CELL_DROP = 1 << 3

# Line events, as the delineation and lane units raise them
LINE_EVENTS = {
    "cell": ("CNT_RX_CELLS", 0),
    "corrected": ("CNT_HEC_CORR", 0),
    "discard": ("CNT_HEC_DISC", 0),
    "idle": ("CNT_IDLE", 0),
    "sync_loss": ("CNT_SYNC_LOSS", IRQ_SYNC_LOSS),
    "align_error": ("CNT_ALIGN_ERR", IRQ_ALIGN_ERROR),
    "fifo_drop": ("CNT_FIFO_DROP", IRQ_CELL_DROP),
}


class ModelRuleError(Exception):
    """A stimulus that the interface does not allow."""


# HEC

def crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 0x80:
                crc = ((crc << 1) ^ HEC_POLY) & 0xFF
            else:
                crc = (crc << 1) & 0xFF
    return crc


def hec(header):
    return crc8(header[:4]) ^ HEC_COSET


def syndrome(header):
    return crc8(header[:4]) ^ HEC_COSET ^ header[4]


def flip_bit(header, position):
    """Flip bit `position` of a 5-byte header, counted in transmission order."""
    result = bytearray(header)
    result[position // 8] ^= 0x80 >> (position % 8)
    return bytes(result)


def _single_bit_syndromes():
    table = {}
    for position in range(40):
        error = flip_bit(bytes(5), position)
        table[crc8(error[:4]) ^ error[4]] = position
    return table


SINGLE_BIT_SYNDROME = _single_bit_syndromes()


def check_header(header, correct):
    """Return ('good' | 'corrected' | 'bad', header) for a 5-byte header."""
    value = syndrome(header)
    if value == 0:
        return "good", bytes(header)
    if correct and value in SINGLE_BIT_SYNDROME:
        return "corrected", flip_bit(header, SINGLE_BIT_SYNDROME[value])
    return "bad", None


# Payload scrambler

class Scrambler:
    """Self-synchronizing x^43 + 1 scrambler, bit 7 of each byte first."""

    def __init__(self, descramble=False, history=0):
        self.descramble = descramble
        self.history = history & ((1 << SCRAMBLER_TAP) - 1)

    def byte(self, value):
        result = 0
        for shift in range(7, -1, -1):
            bit = (value >> shift) & 1
            out = bit ^ ((self.history >> (SCRAMBLER_TAP - 1)) & 1)
            line_bit = bit if self.descramble else out
            self.history = ((self.history << 1) | line_bit) & ((1 << SCRAMBLER_TAP) - 1)
            result = (result << 1) | out
        return result

    def run(self, data):
        return bytes(self.byte(value) for value in data)


# Cell building

def header_bytes(vpi, vci, pt=0, clp=0):
    value = (vpi << 20) | (vci << 4) | (pt << 1) | clp
    return value.to_bytes(4, "big")


def make_cell(vpi, vci, payload=None, pt=0, clp=0):
    header = header_bytes(vpi, vci, pt, clp)
    if payload is None:
        payload = bytes(PAYLOAD_BYTES)
    if len(payload) != PAYLOAD_BYTES:
        raise ValueError("payload must be 48 bytes")
    return header + bytes([hec(header)]) + bytes(payload)


def idle_cell():
    return IDLE_HEADER + bytes([hec(IDLE_HEADER)]) + bytes([IDLE_PAYLOAD_BYTE] * PAYLOAD_BYTES)


def scramble_cells(cells, scrambler=None):
    """Scramble the payloads of consecutive cells as the far end sends them."""
    if scrambler is None:
        scrambler = Scrambler()
    return [cell[:HEADER_BYTES] + scrambler.run(cell[HEADER_BYTES:]) for cell in cells]


def cell_fields(words):
    """Split a 13-word cell into (vpi, vci, pt_clp, payload bytes)."""
    header = words[0]
    payload = b"".join(word.to_bytes(4, "big") for word in words[1:])
    return (header >> 20) & 0xFFF, (header >> 4) & 0xFFFF, header & 0xF, payload


def cell_words(cell):
    """A 53-byte cell as the 13 words passed on by delineation (HEC removed)."""
    data = cell[:4] + cell[HEADER_BYTES:]
    return [int.from_bytes(data[4 * i:4 * i + 4], "big") for i in range(CELL_WORDS)]


# Lane streams

LaneCycle = namedtuple("LaneCycle", "data valid mark")


def lane_streams(cells, skew=(0, 0, 0, 0), mark_period=64, mark_first=0, gaps=(), lead=0):
    """Stripe cells over the four lanes and return the port values per line clock.

    `gaps` lists source cycles that carry no word, `lead` idle cycles go first,
    and lane i reaches the block skew[i] line clocks late.  The stream is padded
    with zero bytes to whole words.
    """
    stream = b"".join(cells)
    stream += bytes(-len(stream) % LANES)
    words = [stream[i:i + LANES] for i in range(0, len(stream), LANES)]
    gaps = set(gaps)

    source = [None] * lead
    index = 0
    cycle = lead
    while index < len(words):
        if cycle in gaps:
            source.append(None)
        else:
            marked = index >= mark_first and (index - mark_first) % mark_period == 0
            source.append((words[index], marked))
            index += 1
        cycle += 1

    cycles = []
    for time in range(len(source) + max(skew)):
        data = valid = mark = 0
        for lane in range(LANES):
            position = time - skew[lane]
            if 0 <= position < len(source) and source[position] is not None:
                word, marked = source[position]
                data |= word[lane] << (8 * lane)
                valid |= 1 << lane
                mark |= int(marked) << lane
        cycles.append(LaneCycle(data, valid, mark))
    return cycles


class LaneAligner:
    """Four lane buffers of 8 bytes, aligned on the marker."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.buffers = [deque() for _ in range(LANES)]
        self.aligned = False

    def _restart(self):
        for buffer in self.buffers:
            buffer.clear()
        self.aligned = False

    def clock(self, data, valid, mark):
        """One line clock. Returns (word or None, alignment error)."""
        for lane in range(LANES):
            if (valid >> lane) & 1:
                self.buffers[lane].append(((data >> (8 * lane)) & 0xFF, (mark >> lane) & 1))

        if not self.aligned:
            for buffer in self.buffers:
                while buffer and not buffer[0][1]:
                    buffer.popleft()

        if any(len(buffer) > LANE_DEPTH for buffer in self.buffers):
            self._restart()
            return None, True

        if not self.aligned and all(self.buffers):
            self.aligned = True

        if not (self.aligned and all(self.buffers)):
            return None, False

        heads = [buffer.popleft() for buffer in self.buffers]
        if len({marked for _, marked in heads}) != 1:
            self._restart()
            return None, True

        word = 0
        for byte, _ in heads:
            word = (word << 8) | byte
        return word, False


# Cell delineation

class Delineator:
    """I.432 delineation, header correction and payload descrambling on a word stream."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = HUNT
        self.stream = bytearray()
        self.base = 0
        self.next_candidate = 0
        self.position = None
        self.confirmed = 0
        self.bad = 0
        self.correction = True
        self.descrambler = Scrambler(descramble=True)
        self.current = None

    def _byte(self, index):
        return self.stream[index - self.base]

    def push_word(self, word):
        """Feed one aligned 32-bit word. Returns (cells, events)."""
        cells = []
        events = []
        start = self.base + len(self.stream)
        self.stream += word.to_bytes(4, "big")
        for index in range(start, start + 4):
            self._process(index, cells, events)

        keep = self.position if self.state != HUNT else self.base + len(self.stream) - 8
        keep = max(self.base, min(keep, self.base + len(self.stream) - 8))
        del self.stream[:keep - self.base]
        self.base = keep
        return cells, events

    def _lose(self, index):
        # Hunting resumes with the headers that begin in the word holding the
        # failed HEC byte, so the failed position is never checked twice.
        self.state = HUNT
        self.next_candidate = index - index % 4
        self.position = None
        self.current = None

    def _process(self, index, cells, events):
        if self.state == HUNT:
            candidate = index - 4
            if candidate < max(self.next_candidate, self.base):
                return
            header = bytes(self._byte(candidate + i) for i in range(HEADER_BYTES))
            if syndrome(header) == 0:
                self.state = PRESYNC
                self.position = candidate
                self.confirmed = 0
                self.current = {"pass": False, "header": header, "payload": bytearray()}
            return

        offset = index - self.position
        if offset == 4:
            header = bytes(self._byte(self.position + i) for i in range(HEADER_BYTES))
            self.current = {"pass": False, "header": header, "payload": bytearray()}
            if self.state == PRESYNC:
                if syndrome(header) != 0:
                    self._lose(index)
                    return
                self.confirmed += 1
                if self.confirmed == DELTA:
                    self.state = SYNC
                    self.correction = True
                    self.bad = 0
            else:
                result, fixed = check_header(header, self.correction)
                if result == "good":
                    self.correction = True
                    self.bad = 0
                    self.current["pass"] = True
                else:
                    self.correction = False
                    self.bad += 1
                    if result == "corrected":
                        events.append("corrected")
                        self.current["pass"] = True
                        self.current["header"] = fixed
                    else:
                        events.append("discard")
                    if self.bad == ALPHA:
                        events.append("sync_loss")
                        self._lose(index)
                        return
        elif offset > 4:
            self.current["payload"].append(self.descrambler.byte(self._byte(index)))
            if offset == CELL_BYTES - 1:
                self._finish(cells, events)
                self.position += CELL_BYTES

    def abandon(self):
        """The core gives up the cell being passed on; its later words are discarded."""
        if self.current is not None:
            self.current["abandoned"] = True

    def _finish(self, cells, events):
        cell = self.current
        self.current = None
        if not cell["pass"]:
            return
        header = cell["header"]
        value = int.from_bytes(header[:4], "big")
        if (value >> 4) == 0:
            events.append("idle")
            return
        events.append("cell")
        if not cell.get("abandoned"):
            cells.append(cell_words(header + bytes(cell["payload"])))


class LineReceiver:
    def __init__(self):
        self.aligner = LaneAligner()
        self.delineator = Delineator()

    def reset(self):
        self.aligner.reset()
        self.delineator.reset()

    def clock(self, data, valid, mark):
        word, error = self.aligner.clock(data, valid, mark)
        events = ["align_error"] if error else []
        if word is None:
            return [], events
        cells, more = self.delineator.push_word(word)
        return cells, events + more


class IngressFifo:
    """32-word FIFO that takes a cell only with 13 entries free."""

    def __init__(self):
        self.cells = deque()

    def used(self):
        return CELL_WORDS * len(self.cells)

    def offer(self, words):
        if FIFO_WORDS - self.used() < CELL_WORDS:
            return False
        self.cells.append(list(words))
        return True

    def take(self):
        return self.cells.popleft() if self.cells else None

    def clear(self):
        self.cells.clear()


# Table formats

def hash_set(key):
    return (key & 0x1FF) ^ ((key >> 9) & 0x1FF) ^ ((key >> 18) & 0x1FF) ^ ((key >> 27) & 1)


def lookup_entry(vpi, vci, out_vpi, out_vci, tag, multicast=False, valid=True, first_copy=None):
    outgoing = (out_vpi << 16) | out_vci
    if multicast and first_copy is not None:
        outgoing = (outgoing & ~0x1FF) | first_copy
    key = (vpi << 16) | vci
    return (int(valid) << 63) | (key << 35) | (outgoing << 7) | (tag << 1) | int(multicast)


def copy_entry(out_vpi, out_vci, tag, next_index=0, last=False):
    return (out_vpi << 52) | (out_vci << 36) | (tag << 30) | (next_index << 21) | (int(last) << 20)


def decode_lookup(entry):
    return {
        "valid": (entry >> 63) & 1,
        "key": (entry >> 35) & 0xFFFFFFF,
        "outgoing": (entry >> 7) & 0xFFFFFFF,
        "tag": (entry >> 1) & 0x3F,
        "multicast": entry & 1,
    }


def decode_copy(entry):
    return {
        "outgoing": (entry >> 36) & 0xFFFFFFF,
        "tag": (entry >> 30) & 0x3F,
        "next": (entry >> 21) & 0x1FF,
        "last": (entry >> 20) & 1,
    }


def slot_word0(outgoing, ptclp, tag, multicast, next_index, last, generation):
    return ((outgoing << 36) | (ptclp << 32) | (tag << 26) | (int(multicast) << 25)
            | (next_index << 16) | (int(last) << 15) | (generation << 14))


def internal_cell(word0, payload):
    """The 14 words sent to the fabric, from word 0 of the slot and the payload."""
    tag = (word0 >> 26) & 0x3F
    header = (tag << 26) | (word0 & (1 << 25)) | ((tag >> 4) << 23)
    words = [header, ((word0 >> 36) << 4) | ((word0 >> 32) & 0xF)]
    words += [int.from_bytes(payload[4 * i:4 * i + 4], "big") for i in range(12)]
    return words


def fabric_cycles(words):
    """(fab_slice, fab_soc) per cycle. Plane p carries bits [8p+7:8p] of each word."""
    return [(word, 0xF if index == 0 else 0) for index, word in enumerate(words)]


# Core

Slot = namedtuple("Slot", "payload ptclp outgoing tag multicast next_index last generation key")
Request = namedtuple("Request", "cell_time tag cls slot")
SentCell = namedtuple("SentCell", "cell_time grant_cycle first_word_cycle slot tag multicast words")


class Core:
    """Lookup, cell store, queues, multicast, transmitter and registers."""

    def __init__(self, recycle_depth=32):
        if not 16 <= recycle_depth <= 64:
            raise ValueError("RECYCLE_DEPTH is 16 to 64")
        self.recycle_depth = recycle_depth
        self.copy_list = [0] * COPY_ENTRIES
        self.violations = []
        self.requests = []
        self.sent = []
        self.reset()

    # Reset and restart

    def reset(self):
        self.counters = {name: 0 for name in COUNTERS.values()}
        self.control_mc_gen = 0
        self.irq_status = 0
        self.irq_enable = 0
        self.table_addr = 0
        self.table_data = 0
        self.mbist_done = 0
        self.mbist_fail = 0
        self._restart()

    def _restart(self):
        self.lookup = [[0] * SETS for _ in range(WAYS)]
        self.slots = {}
        self.free = deque(range(SLOTS))
        self.classes = [deque() for _ in range(CLASSES)]
        self.recycle = deque()
        self.in_flight = []
        self.mc_count = [0, 0]
        self.start_class = 0
        self.cell_time_index = 0
        self.mbist_pending = False
        self.mbist_busy = 0
        self.init_done = 1

    def count(self, name, irq=0):
        self.counters[name] = (self.counters[name] + 1) & MASK32
        self.irq_status |= irq

    # Lookup

    def find(self, key):
        index = hash_set(key)
        for way in range(WAYS):
            entry = decode_lookup(self.lookup[way][index])
            if entry["valid"] and entry["key"] == key:
                return entry
        return None

    # Arrivals

    def arrive(self, words):
        """Take one 13-word cell from the ingress FIFO. Returns the outcome."""
        if self.mbist_pending or not self.init_done:
            raise ModelRuleError("the core takes no cell now")
        if not self.free:
            self.count("CNT_NO_SLOT", IRQ_CELL_DROP)
            return "no_slot"

        key = (words[0] >> 4) & 0xFFFFFFF
        entry = self.find(key)
        if entry is None:
            self.count("CNT_MISS")
            return "miss"

        slot = self.free.popleft()
        _, _, ptclp, payload = cell_fields(words)
        if entry["multicast"]:
            generation = self.control_mc_gen
            self.mc_count[generation] += 1
            self.slots[slot] = Slot(payload, ptclp, 0, 0, 1, entry["outgoing"] & 0x1FF, 0,
                                    generation, key)
            self._queue_copy(slot, entry["outgoing"] & 0x1FF)
        else:
            self.slots[slot] = Slot(payload, ptclp, entry["outgoing"], entry["tag"], 0, 0, 0, 0, key)
            self.classes[entry["tag"] >> 4].append(slot)
        return "queued"

    def _queue_copy(self, slot, index):
        copy = decode_copy(self.copy_list[index])
        self.slots[slot] = self.slots[slot]._replace(
            outgoing=copy["outgoing"], tag=copy["tag"], next_index=copy["next"], last=copy["last"])
        self.classes[copy["tag"] >> 4].append(slot)

    def _serve_recycle(self):
        while self.recycle:
            slot, index = self.recycle.popleft()
            self._queue_copy(slot, index)

    # Cell time

    def choose_class(self):
        for step in range(CLASSES):
            cls = (self.start_class + step) % CLASSES
            if self.classes[cls]:
                return cls
        return None

    def cell_time(self, grants=(), memory_test_cycle=None):
        """Run one 18-cycle cell time with fab_grant high in the given cycles.

        A memory test asked for in cycle 1 or later of this cell time leaves
        the request of cycle 0 standing, and a grant in its window is served.
        """
        number = self.cell_time_index
        if memory_test_cycle == 0:
            self._ask_memory_test()
        request = None
        if not self.mbist_pending and len(self.recycle) < self.recycle_depth:
            cls = self.choose_class()
            if cls is not None:
                slot = self.classes[cls][0]
                request = Request(number, self.slots[slot].tag, cls, slot)
                self.requests.append(request)
        if memory_test_cycle:
            self._ask_memory_test()

        taken = None
        for cycle in sorted(grants):
            if request is not None and taken is None and GRANT_FIRST <= cycle <= GRANT_LAST:
                taken = cycle
            else:
                self.count("CNT_GRANT_IGN")

        sent = None
        if request is not None and taken is None:
            self.count("CNT_REQ_LAPSED")
            self.start_class = (request.cls + 1) % CLASSES
        elif request is not None:
            self.start_class = 0
            slot = self.classes[request.cls].popleft()
            record = self.slots[slot]
            word0 = slot_word0(record.outgoing, record.ptclp, record.tag, record.multicast,
                               record.next_index, record.last, record.generation)
            words = internal_cell(word0, record.payload)
            first = CELL_TIME * number + taken + GRANT_TO_WORD
            sent = SentCell(number, taken, first, slot, record.tag, record.multicast, words)
            self.sent.append(sent)
            self.count("CNT_TX_CELLS")

        # The last word of a cell granted in cell time n leaves in cell time
        # n + 1, so its slot is released or recycled at the end of that one.
        for done in [item for item in self.in_flight if item[1] < number]:
            self.in_flight.remove(done)
            self._complete(done[0])
        if sent is not None:
            self.in_flight.append((sent.slot, number))
        self._serve_recycle()

        self.cell_time_index += 1
        if self.mbist_pending and not self.in_flight:
            self._memory_test()
        return request, sent

    def _complete(self, slot):
        record = self.slots[slot]
        if record.multicast and not record.last:
            self.recycle.append((slot, record.next_index))
            return
        if record.multicast:
            self.mc_count[record.generation] -= 1
        del self.slots[slot]
        self.free.append(slot)

    def drain(self, grant_cycle=GRANT_FIRST, limit=10000):
        """Grant every request until nothing is queued or in flight."""
        sent = []
        for _ in range(limit):
            if not any(self.classes) and not self.in_flight and not self.recycle:
                return sent
            _, cell = self.cell_time([grant_cycle])
            if cell is not None:
                sent.append(cell)
        raise ModelRuleError("queues did not drain")

    # Memory test

    def _memory_test(self):
        # March C- ends on zeros in every macro, so the copy lists read 0 afterwards.
        self._restart()
        self.copy_list = [0] * COPY_ENTRIES
        self.mbist_done = 1
        self.mbist_fail = 0
        self.irq_status |= IRQ_MBIST_DONE

    def _ask_memory_test(self):
        self.mbist_pending = True
        self.mbist_busy = 1
        self.mbist_done = 0
        self.mbist_fail = 0

    def start_memory_test(self):
        self._ask_memory_test()
        if not self.in_flight:
            self._memory_test()

    # Copy-list use

    def copies_in_use(self):
        """Copy-list entries that a queued or recycled cell will still read."""
        used = set()
        for record in self.slots.values():
            if not record.multicast or record.last:
                continue
            index = record.next_index
            while index not in used:
                used.add(index)
                entry = decode_copy(self.copy_list[index])
                if entry["last"]:
                    break
                index = entry["next"]
        return used

    # Table commands

    def table_command(self, write):
        table = (self.table_addr >> 9) & 0x7
        index = self.table_addr & 0x1FF
        if write:
            if table < WAYS:
                self.lookup[table][index] = self.table_data
            elif table == 4:
                if index in self.copies_in_use():
                    self.violations.append(("copy list entry rewritten while in use", index))
                self.copy_list[index] = self.table_data
            return
        if table < WAYS:
            self.table_data = self.lookup[table][index]
        elif table == 4:
            self.table_data = self.copy_list[index]
        else:
            self.table_data = 0

    # Registers

    def status(self, lanes_aligned=0, delineation=0):
        return (self.init_done | (lanes_aligned << 1) | (delineation << 2) | (self.mbist_busy << 4)
                | (self.mbist_done << 5) | (self.mbist_fail << 6))

    def mc_count_value(self):
        return self.mc_count[0] | (self.mc_count[1] << 16)

    def irq(self):
        return int(bool(self.irq_status & self.irq_enable))


def apply_strobe(old, data, strb):
    mask = 0
    for lane in range(4):
        if (strb >> lane) & 1:
            mask |= 0xFF << (8 * lane)
    return (old & ~mask) | (data & mask)


class IppModel:
    """The whole block: lanes, delineation, FIFO, core and the AXI register map."""

    def __init__(self, recycle_depth=32):
        self.line = LineReceiver()
        self.fifo = IngressFifo()
        self.core = Core(recycle_depth)
        self.auto_take = True

    # Line side

    def line_clock(self, data, valid, mark):
        cells, events = self.line.clock(data, valid, mark)
        for name in events:
            self._line_event(name)
        for words in cells:
            if not self.fifo.offer(words):
                self._line_event("fifo_drop")
        if self.auto_take:
            self.take_cells()
        return cells

    def drive(self, cycles):
        cells = []
        for cycle in cycles:
            cells += self.line_clock(*cycle)
        return cells

    def _line_event(self, name):
        counter, irq = LINE_EVENTS[name]
        self.core.count(counter, irq)

    def take_cells(self, limit=None):
        results = []
        while self.fifo.cells and (limit is None or len(results) < limit):
            if self.core.mbist_pending:
                break
            results.append(self.core.arrive(self.fifo.take()))
        return results

    # Fabric side

    def _abandon_partial_cell(self):
        # The memory test does not wait for a cell that the line has begun, so
        # the core abandons it as on a line reset.
        if not self.core.mbist_pending:
            self.line.delineator.abandon()

    def cell_time(self, grants=(), memory_test_cycle=None):
        if memory_test_cycle is not None:
            self._abandon_partial_cell()
        result = self.core.cell_time(grants, memory_test_cycle)
        if self.auto_take:
            self.take_cells()
        return result

    # Resets

    def line_reset(self):
        self.line.reset()
        self.fifo.clear()

    def core_reset(self, pending=None):
        """Core reset; a transfer accepted on aclk but not finished gets SLVERR."""
        self.fifo.clear()
        self.core.reset()
        if pending is not None:
            return "SLVERR", 0
        return None

    def axi_reset(self, pending=None, passed_to_core=False):
        """AXI reset. A pending write takes effect only once passed to the core, and gets no response."""
        if pending is not None and pending[0] == "write" and passed_to_core:
            self.write(*pending[1:])
        return None

    # Register map

    def read(self, address):
        core = self.core
        offset = address & 0xFFFC
        if offset == 0x000:
            return ID_VALUE
        if offset == 0x004:
            return core.control_mc_gen << 1
        if offset == 0x008:
            return core.status(int(self.line.aligner.aligned), self.line.delineator.state)
        if offset == 0x00C:
            return core.irq_status
        if offset == 0x010:
            return core.irq_enable
        if offset == 0x020:
            return core.table_addr
        if offset == 0x024:
            return core.table_data & MASK32
        if offset == 0x028:
            return core.table_data >> 32
        if offset == 0x030:
            return core.mc_count_value()
        if offset in COUNTERS:
            return core.counters[COUNTERS[offset]]
        return 0

    def write(self, address, data, strb=0xF):
        core = self.core
        offset = address & 0xFFFC
        data = apply_strobe(0, data, strb)
        if offset == 0x004:
            if strb & 1:
                core.control_mc_gen = (data >> 1) & 1
                if data & 1:
                    self._abandon_partial_cell()
                    core.start_memory_test()
        elif offset == 0x00C:
            core.irq_status &= ~data & 0xF
        elif offset == 0x010:
            core.irq_enable = apply_strobe(core.irq_enable, data, strb) & 0xF
        elif offset == 0x020:
            core.table_addr = apply_strobe(core.table_addr, data, strb) & 0xFFF
        elif offset == 0x024:
            core.table_data = (core.table_data & ~MASK32) | apply_strobe(core.table_data & MASK32, data, strb)
        elif offset == 0x028:
            high = apply_strobe(core.table_data >> 32, data, strb)
            core.table_data = (high << 32) | (core.table_data & MASK32)
        elif offset == 0x02C:
            if data & 1:
                core.table_command(write=True)
            elif data & 2:
                core.table_command(write=False)
        return "OKAY"

    def irq(self):
        return self.core.irq()

    # Table helpers for tests and benches

    def write_entry(self, table, index, value):
        self.write(0x020, (table << 9) | index)
        self.write(0x024, value & MASK32)
        self.write(0x028, value >> 32)
        self.write(0x02C, 1)

    def read_entry(self, table, index):
        self.write(0x020, (table << 9) | index)
        self.write(0x02C, 2)
        return (self.read(0x028) << 32) | self.read(0x024)

    def add_connection(self, vpi, vci, out_vpi, out_vci, tag, way=0):
        key = (vpi << 16) | vci
        self.write_entry(way, hash_set(key), lookup_entry(vpi, vci, out_vpi, out_vci, tag))

    def add_multicast(self, vpi, vci, copies, first_index, way=0):
        """copies: list of (out_vpi, out_vci, tag), placed at first_index onwards."""
        for number, (out_vpi, out_vci, tag) in enumerate(copies):
            index = first_index + number
            last = number == len(copies) - 1
            self.write_entry(4, index, copy_entry(out_vpi, out_vci, tag, 0 if last else index + 1, last))
        key = (vpi << 16) | vci
        self.write_entry(way, hash_set(key),
                         lookup_entry(vpi, vci, 0, 0, 0, multicast=True, first_copy=first_index))
