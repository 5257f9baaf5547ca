"""Transaction-level reference model of viperfish-wbm at its top-level ports."""

CRC32C_POLY = 0x82F63B78

OP_NOP_OUT = 0x00
OP_SCSI_CMD = 0x01
OP_TEXT_REQ = 0x04
OP_DATA_OUT = 0x05

TTT_NONE = 0xFFFFFFFF
PAGE = 4096
SLOTS = 16
WINDOW = PAGE * SLOTS
PAGES = 16384
MAX_EDTL = 0x1000000
MAX_DATA_SEGMENT = 8192

RING_FLAG_START = 0x01
RING_FLAG_END = 0x02
RING_FLAG_HEADER_ERROR = 0x04
RING_FLAG_DATA_ERROR = 0x08
RING_FLAG_PROTOCOL = 0x10


def _crc_table():
    table = []
    for index in range(256):
        value = index
        for _ in range(8):
            value = (value >> 1) ^ CRC32C_POLY if value & 1 else value >> 1
        table.append(value)
    return table


CRC_TABLE = _crc_table()


def crc32c(data, state=0xFFFFFFFF, final=True):
    for byte in data:
        state = CRC_TABLE[(state ^ byte) & 0xFF] ^ (state >> 8)
    return state ^ 0xFFFFFFFF if final else state


def digest_bytes(value):
    return bytes([(value >> (8 * i)) & 0xFF for i in range(4)])


def pattern_byte(key, offset):
    # the testbench computes the same function (tb/top/pattern.svh)
    value = (key * 0x9E3779B1 ^ offset * 0x85EBCA77) & 0xFFFFFFFF
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & 0xFFFFFFFF
    value ^= value >> 16
    return value & 0xFF


def pattern(key, offset, length):
    return bytes(pattern_byte(key, offset + i) for i in range(length))


def ttt_of(task, gen):
    return (gen & 0xFF) << 16 | (task & 0x3FF)


class Pdu:
    """One PDU as the initiator sends it.

    A solicited Data-Out names its task and the R2T (by R2TSN) that it answers; its TTT is filled in
    from the task's generation when the PDU is built.
    """

    def __init__(self, port, conn, opcode, **fields):
        self.port = port
        self.conn = conn
        self.opcode = opcode
        self.final = fields.get("final", True)
        self.ahs_words = fields.get("ahs_words", 0)
        self.dsl = fields.get("dsl", 0)
        self.itt = fields.get("itt", 0)
        self.ttt = fields.get("ttt", TTT_NONE)
        self.task = fields.get("task", None)
        self.r2tsn = fields.get("r2tsn", 0)
        self.datasn = fields.get("datasn", 0)
        self.offset = fields.get("offset", 0)
        self.edtl = fields.get("edtl", 0)
        self.cmdsn = fields.get("cmdsn", 0)
        self.key = fields.get("key", 0)
        self.header_digest = fields.get("header_digest", True)
        self.data_digest = fields.get("data_digest", True)
        self.corrupt_header = fields.get("corrupt_header", False)
        self.corrupt_data = fields.get("corrupt_data", False)
        self.gen = fields.get("gen", 0)
        # a Data-Out whose tag or length is out of range goes to the ring flagged, or is dropped
        self.protocol = fields.get("protocol", False)
        self.dropped = fields.get("dropped", False)

    @property
    def solicited(self):
        return self.opcode == OP_DATA_OUT and self.task is not None

    def target_tag(self):
        if self.solicited:
            return ttt_of(self.task, self.gen)
        return self.ttt

    def bhs(self):
        header = bytearray(48)
        header[0] = self.opcode
        header[1] = 0x80 if self.final else 0x00
        if self.opcode == OP_SCSI_CMD:
            header[1] |= 0x20
        header[4] = self.ahs_words
        header[5:8] = self.dsl.to_bytes(3, "big")
        header[8:16] = (self.key & 0xFFFF).to_bytes(8, "big")
        header[16:20] = self.itt.to_bytes(4, "big")
        if self.opcode == OP_SCSI_CMD:
            header[20:24] = self.edtl.to_bytes(4, "big")
            header[24:28] = self.cmdsn.to_bytes(4, "big")
            header[32] = 0x8A
            header[33:48] = pattern(self.key, 0x1000, 15)
        else:
            header[20:24] = self.target_tag().to_bytes(4, "big")
            header[28:32] = self.cmdsn.to_bytes(4, "big")
        if self.opcode == OP_DATA_OUT:
            header[36:40] = self.datasn.to_bytes(4, "big")
            header[40:44] = self.offset.to_bytes(4, "big")
        return bytes(header)

    def ahs(self):
        return pattern(self.key ^ 0x00A5A5A5, 0x2000, 4 * self.ahs_words)

    def data(self):
        if self.solicited:
            return pattern(self.itt, self.offset, self.dsl)
        return pattern(self.key, 0, self.dsl)

    def pad(self):
        return bytes((-self.dsl) % 4)

    def header_digest_value(self):
        return crc32c(self.bhs() + self.ahs())

    def data_digest_value(self):
        return crc32c(self.data() + self.pad())

    def build(self):
        key = (self.gen, self.header_digest, self.data_digest, self.corrupt_header,
               self.corrupt_data)
        if getattr(self, "_image_key", None) != key:
            self._image = self._build()
            self._image_key = key
        return self._image

    def _build(self):
        out = bytearray(self.bhs() + self.ahs())
        if self.header_digest:
            value = self.header_digest_value()
            if self.corrupt_header:
                value ^= 0x00000100
            out += digest_bytes(value)
        out += self.data() + self.pad()
        if self.data_digest and self.dsl > 0:
            value = self.data_digest_value()
            if self.corrupt_data:
                value ^= 0x00010000
            out += digest_bytes(value)
        return bytes(out)

    def regions(self):
        """Byte ranges of the PDU: (header end, digest end, data start, data end, total)."""
        header_end = 48 + 4 * self.ahs_words
        digest_end = header_end + (4 if self.header_digest else 0)
        data_end = digest_end + self.dsl
        total = digest_end + self.dsl + (-self.dsl) % 4
        if self.data_digest and self.dsl > 0:
            total += 4
        return header_end, digest_end, digest_end, data_end, total


class Connection:
    def __init__(self):
        self.stopped = False
        self.pdus = []
        self.index = 0
        self.position = 0
        self.placed = {}
        self.missed = set()
        self.sequence = 0
        # page and lookup result of a run portion left open by a segment that goes on
        self.run_page = None
        self.run_hit = False


class SliceModel:
    """Delineation, placement and ring records of one port.

    Records: a portion that ends inside the BHS is held in the partial-header words and written
    with the next portion of that PDU, so every record of a ringed PDU starts at or after offset 0
    with the BHS whole.
    """

    def __init__(self, port):
        self.port = port
        self.conns = [Connection() for _ in range(64)]
        self.records = []
        self.events = []
        self.writes = []
        self.fills = []
        self.counters = {"pdus": 0, "placed": 0, "header_errors": 0, "data_errors": 0,
                         "records": 0, "misses": 0, "protocol": 0, "lookups": 0}
        # lookup(task, gen, page index) gives the engine's hit or miss; without it every run hits
        self.lookup = None
        self.held = {}
        self.bhs_done = 0
        self.ring_on = False

    def add_pdu(self, pdu):
        self.conns[pdu.conn].pdus.append(pdu)

    def reset_connection(self, conn):
        """A connection reset applied with a PDU of the connection in progress, whether between
        two segments or between two beats of one segment (Interface, CONN_CTRL). The unsent rest
        of that PDU never comes: the bytes that the port accepts after the reset start a new PDU.
        The reset clears the delineation state and the header digest stop. A PDU that never ends
        sends no fill, and a BHS held for a ring record is dropped with it."""
        state = self.conns[conn]
        if state.position > 0:
            state.index += 1
            state.position = 0
        state.stopped = False
        state.placed = {}
        state.missed = set()
        state.run_page = None
        self.held.pop(conn, None)

    def segment(self, conn, length, open_end=False):
        """One segment of a connection, or with open_end the part of one up to two beats that a
        connection reset or another connection's reset may come between. A run portion ends at a
        page end, at the end of the data segment and at the segment's end, so a run left open
        by such a part goes on into the next part of the segment with the same lookup."""
        state = self.conns[conn]
        state.sequence += length
        while length > 0:
            if state.index >= len(state.pdus):
                raise ValueError("segment runs past the PDUs of port %d conn %d" % (self.port, conn))
            pdu = state.pdus[state.index]
            image = pdu.build()
            start = state.position
            take = min(length, len(image) - start)
            self._portion(state, conn, pdu, image, start, start + take)
            state.position += take
            length -= take
            if state.position == len(image):
                state.index += 1
                state.position = 0
        if not open_end:
            state.run_page = None

    def _portion(self, state, conn, pdu, image, start, end):
        header_end, digest_end, data_start, data_end, total = pdu.regions()
        if start < 48 <= end and not pdu.solicited:
            self.bhs_done += 1
        if start < 48 <= end and not state.stopped:
            self.counters["pdus"] += 1
            if (pdu.protocol or pdu.dropped) and not pdu.header_digest:
                self._protocol_error(conn)
        if start == 0:
            state.placed = {}
            state.missed = set()
        if state.stopped:
            return
        header_ok = True
        if pdu.header_digest and start < digest_end <= end:
            header_ok = not pdu.corrupt_header
        data_ok = True
        data_checked = pdu.data_digest and pdu.dsl > 0 and start < total <= end
        if data_checked:
            data_ok = not pdu.corrupt_data

        if not header_ok:
            self.counters["header_errors"] += 1
            self.events.append((0, 0, self.port, conn, 0))
        elif (pdu.protocol or pdu.dropped) and pdu.header_digest and start < digest_end <= end:
            # with a header digest the protocol error waits for the digest, because a PDU whose
            # header digest fails posts the header digest event instead
            self._protocol_error(conn)

        run_page = state.run_page
        state.run_page = None
        if pdu.solicited and header_ok:
            low = max(start, data_start)
            high = min(end, data_end)
            if high > low:
                task_offset = pdu.offset + (low - data_start)
                self.writes.append((pdu.task, task_offset, image[low:high]))
                position = task_offset
                while position < pdu.offset + (high - data_start):
                    page_end = (position // PAGE + 1) * PAGE
                    step = min(page_end, pdu.offset + (high - data_start)) - position
                    page_index = position // PAGE
                    if position == task_offset and run_page == page_index:
                        hit = state.run_hit
                    else:
                        self.counters["lookups"] += 1
                        hit = self.lookup is None or self.lookup(pdu.task, pdu.gen, page_index)
                        if not hit:
                            self.counters["misses"] += 1
                    if hit:
                        state.placed[page_index] = state.placed.get(page_index, 0) + step
                    else:
                        state.missed.add(page_index)
                    position += step
                    if position % PAGE and high == end < data_end:
                        state.run_page = page_index
                        state.run_hit = hit
            if end == total:
                if not data_ok:
                    self.counters["data_errors"] += 1
                    self.events.append((0, 1, self.port, conn, 0))
                else:
                    self.counters["placed"] += 1
                    self._send_fills(pdu, state.placed, state.missed)
        elif not pdu.solicited and not pdu.dropped:
            self._record(conn, pdu, image, start, end, header_ok, data_ok, data_checked)
            if end == total and data_checked and not data_ok:
                self.counters["data_errors"] += 1
                self.events.append((0, 1, self.port, conn, 0))

        if not header_ok:
            state.stopped = True

    def _protocol_error(self, conn):
        self.counters["protocol"] += 1
        self.events.append((0, 2, self.port, conn, 0))

    def _send_fills(self, pdu, placed, missed):
        # a page on which a lookup of the PDU missed gets no fill
        pages = sorted(page for page in placed if page not in missed)
        if not pages:
            if pdu.final and not missed:
                self.fills.append((pdu.task, pdu.gen, pdu.offset // PAGE, 0, True))
            return
        for page_index in pages:
            last = page_index == pages[-1]
            self.fills.append((pdu.task, pdu.gen, page_index, placed[page_index],
                               pdu.final and last))

    def _record(self, conn, pdu, image, start, end, header_ok, data_ok, data_checked):
        if not self.ring_on:
            return
        key = conn
        if end < 48 and start < 48 and not (pdu.header_digest and not header_ok):
            self.held[key] = self.held.get(key, start)
            return
        if key in self.held:
            start = self.held.pop(key)
        flags = 0
        if start == 0:
            flags |= RING_FLAG_START
        if end == len(image):
            flags |= RING_FLAG_END
        if not header_ok:
            flags |= RING_FLAG_HEADER_ERROR
            _, digest_end, _, _, _ = pdu.regions()
            end = digest_end
            flags &= ~RING_FLAG_END
        if data_checked and not data_ok:
            flags |= RING_FLAG_DATA_ERROR
        if pdu.protocol:
            flags |= RING_FLAG_PROTOCOL
        body = image[start:end]
        header = bytearray(16)
        header[0:2] = len(body).to_bytes(2, "little")
        header[2] = conn
        header[3] = flags
        header[4:8] = start.to_bytes(4, "little")
        self.records.append((bytes(header), body))
        self.counters["records"] += 1


class Task:
    def __init__(self, index, port, conn, itt, edtl, gen):
        self.index = index
        self.port = port
        self.conn = conn
        self.itt = itt
        self.edtl = edtl
        self.gen = gen
        self.open = True
        self.next_offset = 0
        self.outstanding = 0
        self.r2tsn = 0
        self.slots = [None] * SLOTS
        self.r2ts = []
        self.handoffs = []


class EngineModel:
    """Tasks, R2T sizing, page completion and releases, with every event applied at once."""

    def __init__(self):
        self.tasks = {}
        self.generation = [0] * 512
        self.free_pages = PAGES
        self.refused = 0
        self.opens = 0
        self.aborts = 0
        self.sessions = {}
        self.events = []
        self.handoffs = 0
        self.stale_releases = 0
        self.fills = 0
        self.fills_dropped = 0

    def session(self, port, conn, burst, outstanding_limit):
        self.sessions[(port, conn)] = (burst, outstanding_limit)

    def open(self, index, port, conn, itt, edtl):
        current = self.tasks.get(index)
        reason = None
        if edtl == 0 or edtl > MAX_EDTL:
            reason = 0
        elif (port, conn) not in self.sessions:
            reason = 1
        elif current is not None and current.open:
            reason = 2
        if reason is not None:
            self.refused += 1
            self.events.append((1, reason, port, conn, index))
            return None
        self.opens += 1
        self.generation[index] = (self.generation[index] + 1) & 0xFF
        task = Task(index, port, conn, itt, edtl, self.generation[index])
        # slots still handed off by the index's last task stay until their release
        if current is not None:
            for slot_index, held in enumerate(current.slots):
                if held is not None and held[1] == "handed":
                    task.slots[slot_index] = held
        self.tasks[index] = task
        self.solicit(task)
        return task

    def plan(self, task):
        """Length and newly allocated slots of the next R2T, 0 when it covers nothing."""
        start = task.next_offset
        burst, _ = self.sessions[(task.port, task.conn)]
        limit = min(task.edtl - start, burst, WINDOW)
        end = start
        held = task.slots[(start // PAGE) % SLOTS]
        if start % PAGE and held is not None and held[0] == start // WINDOW and held[1] == "alloc":
            end = min(start + limit, (start // PAGE + 1) * PAGE)
        new_slots = []
        boundary = -(-start // PAGE) * PAGE
        while boundary < start + limit:
            slot_index = (boundary // PAGE) % SLOTS
            if task.slots[slot_index] is not None or slot_index in [s for s, _ in new_slots]:
                break
            if self.free_pages - len(new_slots) <= 0:
                break
            new_slots.append((slot_index, boundary // WINDOW))
            end = min(start + limit, boundary + PAGE)
            boundary += PAGE
        return end - start, new_slots

    def solicit(self, task):
        # the session entry is read at every planning pass
        while (task.open and task.next_offset < task.edtl and
               task.outstanding < self.sessions[(task.port, task.conn)][1]):
            length, new_slots = self.plan(task)
            if length <= 0:
                return
            for slot_index, window in new_slots:
                task.slots[slot_index] = (window, "alloc", 0)
                self.free_pages -= 1
            task.r2ts.append((task.r2tsn, task.next_offset, length))
            task.r2tsn += 1
            task.next_offset += length
            task.outstanding += 1

    def fill(self, index, gen, page_index, count, final):
        task = self.tasks.get(index)
        if task is None or not task.open or task.gen != gen:
            self.fills_dropped += 1
            return
        self.fills += 1
        slot_index = page_index % SLOTS
        window = page_index // SLOTS
        if count > 0:
            held = task.slots[slot_index]
            assert held is not None and held[0] == window and held[1] == "alloc"
            total = held[2] + count
            start = page_index * PAGE
            target = min(PAGE, task.edtl - start)
            if total == target:
                task.slots[slot_index] = (window, "handed", total)
                self.handoffs += 1
                task.handoffs.append((slot_index, window, target, start + target == task.edtl))
            else:
                task.slots[slot_index] = (window, "alloc", total)
        if final:
            task.outstanding -= 1
            self.solicit(task)

    def release(self, index, slot_index):
        task = self.tasks[index]
        held = task.slots[slot_index]
        if held is None or held[1] != "handed":
            self.stale_releases += 1
            return False
        task.slots[slot_index] = None
        self.free_pages += 1
        self.solicit(task)
        return True

    def abort(self, index):
        self.aborts += 1
        task = self.tasks.get(index)
        if task is None or not task.open:
            return
        task.open = False
        for slot_index, held in enumerate(task.slots):
            if held is not None and held[1] == "alloc":
                task.slots[slot_index] = None
                self.free_pages += 1


def self_check():
    # iSCSI CRC32C examples (RFC 3720, appendix B.4), digest bytes in wire order
    vectors = [
        (bytes(32), "aa36918a"),
        (bytes([0xFF] * 32), "43aba862"),
        (bytes(range(32)), "4e79dd46"),
        (bytes(range(31, -1, -1)), "5cdb3f11"),
    ]
    for data, wire in vectors:
        got = digest_bytes(crc32c(data)).hex()
        if got != wire:
            raise SystemExit("crc32c mismatch: %s, expected %s" % (got, wire))
    print("crc32c vectors pass")


if __name__ == "__main__":
    self_check()
