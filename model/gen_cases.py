#!/usr/bin/env python3
"""Writes the testbench case files tests/cases/*.hex from the reference model.

Usage: python3 model/gen_cases.py [--out tests/cases] [--only NAME ...]
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from wbm_model import (EngineModel, Pdu, SliceModel, OP_DATA_OUT, OP_NOP_OUT, OP_SCSI_CMD,
                       OP_TEXT_REQ, TTT_NONE, PAGE, WINDOW, MAX_EDTL, MAX_DATA_SEGMENT, ttt_of)

MAGIC = 0x56465742

# ops
OP_END = 0x00
OP_APB = 0x01
OP_CMD = 0x02
OP_START = 0x03
OP_WAIT_PORTS = 0x04
OP_WAIT_IDLE = 0x05
OP_WAIT = 0x06
OP_PRESSURE = 0x07
OP_RING = 0x08
OP_CONN = 0x09
OP_SESSION = 0x0A
OP_RING_DRAIN = 0x0B
OP_RESET = 0x0C
OP_NO_R2T = 0x0D
OP_MARK = 0x0E
OP_RING_HOLD = 0x0F
OP_WINDOW = 0x10
OP_WAIT_R2T = 0x11
OP_RELEASE_HOLD = 0x12
OP_WAIT_HO = 0x13
OP_POOL = 0x14
OP_WAIT_FREE = 0x15
OP_RESET_APB_PHASE = 0x16
OP_EXPECT_STALL = 0x17
OP_EVENTS = 0x18
OP_CHECK_R2TS = 0x19
OP_R2T_COUNT = 0x1A
OP_RELEASE_ONE = 0x1B
OP_FLOOD = 0x1C
OP_FLOOD_EVENTS = 0x1D
OP_PAGES = 0x1E
OP_WITHDRAW = 0x1F
OP_HO_OFFERED = 0x40
OP_LIVE_CONN = 0x41
OP_LIVE_SHAPE = 0x42
OP_LIVE_CMD = 0x43
OP_LIVE_START = 0x44
OP_LIVE_END = 0x45
OP_LIVE_WINDOW = 0x46
OP_RESET_FULL = 0x30
OP_BW_HOLD = 0x47
OP_CONN_STATE = 0x48
OP_CONN_RESET_CHECK = 0x49
OP_STOP_ON_ERROR = 0x4A

# segment list entries
SEG_DATA = 0
SEG_STOP = 1

# reset kinds
RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3

# registers
REG_CTRL = 0x000
REG_STATUS = 0x004
REG_POOL_BASE = 0x008
REG_FREE_PAGES = 0x00C
REG_OPENS = 0x020
REG_REFUSED = 0x024
REG_ABORTS = 0x028
SESSION_BASE = 0x0800
ENGINE_BASE = 0x2000


def slice_reg(port, index):
    return 0x1000 + 0x400 * port + 4 * index


RING_BASE_LO = 0x00
RING_BASE_HI = 0x01
RING_SIZE = 0x02
RING_RPTR = 0x03
RING_WPTR = 0x04
PDUS = 0x08
PLACED = 0x09
HEADER_ERRORS = 0x0A
DATA_ERRORS = 0x0B
RECORDS = 0x0C
MISSES = 0x0D
PROTOCOL = 0x0E
SLICE_POOL_BASE = 0x05
CONN_CTRL = 0x40
ENGINE_POOL_BASE = 0x05
ENGINE_FILLS_DROPPED = 0x08
ENGINE_RELEASES_STALE = 0x09
ENGINE_LOOKUPS = 0x0A
ENGINE_FILLS = 0x0B
ENGINE_HANDOFFS = 0x0C
ENGINE_FENCE_PAGES = 0x0D
ENGINE_ALLOCS_REFUSED = 0x0E


def line(*fields):
    """Packs (value, width) pairs from bit 127 down."""
    value = 0
    used = 0
    for field, width in fields:
        value = (value << width) | (field & ((1 << width) - 1))
        used += width
    assert used <= 128
    return value << (128 - used)


def bytes_line(data):
    data = bytes(data) + bytes(16 - len(data))
    return int.from_bytes(data, "little")


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.ops = []
        self.pdus = []
        self.segs = [[] for _ in range(4)]
        self.r2t_expect = []
        self.ho_expect = []
        self.ring_expect = [[] for _ in range(4)]
        self.epoch = 0
        self.fresh_model()
        self.itt_next = 0x1000
        self.open_number = {}

    def fresh_model(self):
        self.slices = [SliceModel(port) for port in range(4)]
        self.engine = EngineModel()
        for model in self.slices:
            model.lookup = self.lookup
        self.sessions = {}
        self.reported_r2t = {}
        self.reported_ho = {}
        self.ring_taken = [0] * 4
        self.digests = {}
        self.pending_rounds = {}
        # a core reset disables every ring and clears POOL_BASE
        self.ring_sizes = [0] * 4
        self.pool_base = 0
        self.records_unknown = False
        # lane of the next byte of each connection, as the bench streams it
        self.lanes = {}

    def lookup(self, index, gen, page_index):
        task = self.engine.tasks.get(index)
        if task is None or not task.open or task.gen != gen:
            return False
        held = task.slots[page_index % 16]
        # the page map keeps bit 0 of the window
        return held is not None and held[1] == "alloc" and held[0] % 2 == (page_index // 16) % 2

    # operations
    def op(self, value):
        self.ops.append(value)

    def mark(self, number):
        self.op(line((OP_MARK, 8), (number, 32)))

    def apb_write(self, addr, data, expect_error=False):
        self.op(line((OP_APB, 8), (1, 1), (int(expect_error), 1), (0, 1), (0, 1), (addr, 16),
                     (0, 4), (data, 32), (0, 32), (0, 32)))

    def apb_read(self, addr, expect=0, mask=0xFFFFFFFF, expect_error=False):
        self.op(line((OP_APB, 8), (0, 1), (int(expect_error), 1), (1, 1), (0, 1), (addr, 16),
                     (0, 4), (0, 32), (expect, 32), (mask, 32)))

    def pool(self, base):
        """An accepted write of POOL_BASE. A write while the ring of any port is enabled is refused
        (pool_refused), so firmware disables every ring before it moves the pool."""
        assert not any(self.ring_sizes), "POOL_BASE written while a ring is enabled"
        self.op(line((OP_POOL, 8), (base, 14)))
        self.pool_base = base

    def pool_refused(self, base):
        """A write of POOL_BASE while a ring is enabled ends with PSLVERR, and every partition
        keeps its old POOL_BASE."""
        assert any(self.ring_sizes) and base != self.pool_base
        self.apb_write(REG_POOL_BASE, base, expect_error=True)
        self.pool_reads()

    def pool_busy(self, base):
        """A write of POOL_BASE while a page is in use or the R2T generator is busy ends with
        PSLVERR, and every partition keeps its old POOL_BASE."""
        self.apb_write(REG_POOL_BASE, base, expect_error=True)

    def pool_direct(self, base):
        """A partition's own POOL_BASE is read-only, whatever the state of the pool."""
        for port in range(4):
            self.apb_write(slice_reg(port, SLICE_POOL_BASE), base, expect_error=True)
        self.apb_write(ENGINE_BASE + 4 * ENGINE_POOL_BASE, base, expect_error=True)

    def ho_offered(self, timeout=5000):
        """Waits until a hand-off is offered on ho_."""
        self.op(line((OP_HO_OFFERED, 8), (timeout, 32)))

    def pool_reads(self):
        """POOL_BASE of the top (the engine's copy), of every slice and of the engine."""
        self.apb_read(REG_POOL_BASE, self.pool_base)
        for port in range(4):
            self.apb_read(slice_reg(port, SLICE_POOL_BASE), self.pool_base)
        self.apb_read(ENGINE_BASE + 4 * ENGINE_POOL_BASE, self.pool_base)

    def session(self, port, conn, burst, outstanding_limit):
        self.engine.session(port, conn, burst, outstanding_limit)
        self.sessions[(port, conn)] = (burst, outstanding_limit)
        self.op(line((OP_SESSION, 8), (port, 2), (conn, 6), (burst, 24), (outstanding_limit, 5)))

    def conn(self, port, conn, header_digest=True, data_digest=True, lane=0, reset=False,
             drop=False):
        """Writes CONN_CTRL. With drop, the write resets the connection in the middle of a PDU:
        the bench discards the bytes of that PDU that it has not sent, and the model drops them
        (SliceModel.reset_connection)."""
        # a connection's stream starts a PDU, so every PDU starts at a lane that is a multiple of 4
        assert lane % 4 == 0
        assert reset or not drop
        control = int(header_digest) | int(data_digest) << 1 | int(reset) << 31
        self.op(line((OP_CONN, 8), (port, 2), (conn, 6), (lane, 4), (control, 32),
                     (int(drop), 1)))
        state = self.slices[port].conns[conn]
        if drop:
            self.slices[port].reset_connection(conn)
        elif reset:
            state.stopped = False
        self.digests[(port, conn)] = (header_digest, data_digest)
        self.lanes[(port, conn)] = lane

    def ring(self, port, base, size, consume=True):
        self.slices[port].ring_on = size != 0
        self.ring_sizes[port] = size
        self.op(line((OP_RING, 8), (port, 2), (int(consume), 1), (0, 5), (base, 40), (size, 25)))

    def ring_hold(self, port, hold):
        self.op(line((OP_RING_HOLD, 8), (port, 2), (int(hold), 1)))

    def pressure(self, bw=100, ho=100, r2t=100, release_delay=8, gap=0, cmd=100):
        self.op(line((OP_PRESSURE, 8), (bw, 8), (ho, 8), (r2t, 8), (release_delay, 16),
                     (gap, 8), (cmd, 8)))

    def release_hold(self, hold):
        """While held, the back end keeps every page handed off from then on. Ending the hold
        releases them all in any order, so no task may wait for one of them; release_one frees
        them one at a time where the R2Ts that follow depend on the order."""
        self.releases_held = hold
        self.op(line((OP_RELEASE_HOLD, 8), (int(hold), 1)))
        if not hold:
            for index, task in self.engine.tasks.items():
                for slot_index, held in enumerate(task.slots):
                    if held is not None and held[1] == "handed":
                        assert not task.open or task.next_offset >= task.edtl
                        self.engine.release(index, slot_index)
            self.collect()

    def pages(self, count):
        """The pages handed off since the last check are exactly 0 to count - 1."""
        self.op(line((OP_PAGES, 8), (count, 16)))

    def flood(self, mask, conn, count, ttt):
        """count Data-Out PDUs of 52 bytes on each port of mask, each dropped for its offset of
        16 MiB with a protocol error event; the bench builds them, so they take no case lines."""
        self.op(line((OP_FLOOD, 8), (mask, 4), (conn, 6), (count, 32), (ttt, 32)))
        for port in range(4):
            if mask >> port & 1:
                self.slices[port].counters["pdus"] += count
                self.slices[port].counters["protocol"] += count

    def flood_events(self, mask, expected):
        self.op(line((OP_FLOOD_EVENTS, 8), (mask, 4), (expected, 16)))

    def release_one(self, task, slot):
        self.op(line((OP_RELEASE_ONE, 8), (task, 9), (slot, 4)))
        assert self.engine.release(task, slot)
        self.collect()

    def wait(self, cycles):
        self.op(line((OP_WAIT, 8), (cycles, 32)))

    def withdraw(self):
        """The bench's withdrawn-record phase of the commands run, which ends with every ring
        disabled."""
        self.op(line((OP_WITHDRAW, 8)))
        for model in self.slices:
            model.ring_on = False
            # a NOP-Out cut inside its BHS and four more, on a connection not stopped
            model.counters["pdus"] += 5
        self.ring_sizes = [0] * 4
        # its records are cut at the record limit of a 256-byte ring, which the bench checks
        # record by record; the model does not count them
        self.records_unknown = True

    def reset_full(self):
        """The bench's phase of connection resets while the ring of port 0 is full. It builds its
        own PDUs and records and ends with the ring of port 0 disabled."""
        self.op(line((OP_RESET_FULL, 8)))
        self.slices[0].ring_on = False
        self.ring_sizes[0] = 0
        self.records_unknown = True

    def bw_hold(self, mask, hold):
        """Ends the hold of bw_ready that a segment with hold_beats started, on the ports of mask."""
        self.op(line((OP_BW_HOLD, 8), (mask, 4), (int(hold), 1)))

    def conn_state(self, port, conn, expect, poll=False, timeout=2000):
        """Reads CONN_CTRL of a connection: once, or until it reads expect (poll)."""
        self.op(line((OP_CONN_STATE, 8), (port, 2), (conn, 6), (expect, 32), (int(poll), 1),
                     (timeout, 32)))

    def conn_reset_check(self, port, conn, task, kind, region, count, pending=1,
                         timeout=6000):
        """The Data-Out that ends R2T 0 of a task of EDTL 8192 at MaxBurstLength 4096 and
        MaxOutstandingR2T 1 has been placed: the page of slot 0 is handed off and R2T 1 is
        presented. kind 0: the connection was reset between two segments; 1: between two beats
        of one segment, one of pending resets at once; 2: the connection was stopped between two
        beats of a segment while another connection was reset, and the segment went on. region
        and count say where the connection stopped: count bytes into the BHS (0) or into the
        data segment (2) of the PDU in progress."""
        self.op(line((OP_CONN_RESET_CHECK, 8), (port, 2), (conn, 6), (task, 9), (kind, 2),
                     (region, 2), (count, 16), (pending, 4), (timeout, 32)))

    def stop_on_error(self):
        """Ends the run if anything has failed, since the ops after this wait for R2Ts that a
        failure above has kept back."""
        self.op(line((OP_STOP_ON_ERROR, 8)))

    def window(self, start):
        self.op(line((OP_WINDOW, 8), (int(start), 1)))

    def wait_free(self, timeout=40000):
        self.op(line((OP_WAIT_FREE, 8), (timeout, 32)))
        # every page is back in the bitmap, so the fence holds none
        self.apb_read(ENGINE_BASE + 4 * ENGINE_FENCE_PAGES, 0)

    def wait_r2t(self, task, count, timeout=20000):
        self.op(line((OP_WAIT_R2T, 8), (task, 9), (count, 16), (timeout, 32)))

    def r2t_count(self, task, count):
        self.op(line((OP_R2T_COUNT, 8), (task, 9), (count, 16)))

    def wait_ho(self, task, count, timeout=20000):
        self.op(line((OP_WAIT_HO, 8), (task, 9), (count, 16), (timeout, 32)))

    def reset(self, kind, length_ps):
        self.op(line((OP_RESET, 8), (kind, 4), (length_ps, 32)))
        if kind & RESET_CORE:
            self.epoch += 1
            self.fresh_model()
            # the bench's first-cycle probes: an OPEN with EDTL 0, a release of a free slot, and
            # on every port a NOP that the slice takes after its sweep and drops, its ring being off
            self.engine.open(511, 3, 63, 0xFFFF0000, 0)
            self.engine.stale_releases += 1
            for port in range(4):
                self.nop(port, 62, dsl=20)
                self.segment(port, 62, self.remaining(port, 62))
                self.segs[port].append(line((SEG_STOP, 8)))

    def events(self):
        words = []
        for source in [model.events for model in self.slices] + [self.engine.events]:
            for kind, code, port, conn, task in source:
                words.append(1 << 31 | kind << 30 | code << 28 | port << 26 | conn << 20 | task)
            source.clear()
        self.op(line((OP_EVENTS, 8), (len(words), 16)))
        for word in words:
            self.op(word)

    def counters(self):
        for model in self.slices:
            port = model.port
            for index, name in ((PDUS, "pdus"), (PLACED, "placed"),
                                (HEADER_ERRORS, "header_errors"), (DATA_ERRORS, "data_errors"),
                                (RECORDS, "records"), (MISSES, "misses"), (PROTOCOL, "protocol")):
                if name == "records" and self.records_unknown:
                    continue
                self.apb_read(slice_reg(port, index), model.counters[name])
        self.apb_read(ENGINE_BASE + 4 * ENGINE_LOOKUPS,
                      sum(model.counters["lookups"] for model in self.slices))
        self.apb_read(ENGINE_BASE + 4 * ENGINE_FILLS, self.engine.fills)
        self.apb_read(ENGINE_BASE + 4 * ENGINE_FILLS_DROPPED, self.engine.fills_dropped)
        self.apb_read(ENGINE_BASE + 4 * ENGINE_ALLOCS_REFUSED, 0)
        self.apb_read(REG_OPENS, self.engine.opens)
        self.apb_read(REG_REFUSED, self.engine.refused)
        self.apb_read(REG_ABORTS, self.engine.aborts)
        self.apb_read(ENGINE_BASE + 4 * ENGINE_HANDOFFS, self.engine.handoffs)
        self.apb_read(ENGINE_BASE + 4 * ENGINE_RELEASES_STALE, self.engine.stale_releases)
        self.op(line((OP_CHECK_R2TS, 8)))

    def expect_stall(self, port, cycles):
        self.op(line((OP_EXPECT_STALL, 8), (port, 2), (cycles, 32)))

    def reset_apb_phase(self, kind, write, addr, data, phase):
        self.op(line((OP_RESET_APB_PHASE, 8), (kind, 4), (int(write), 1), (addr, 16), (data, 32),
                     (phase, 16)))
        if kind & RESET_CORE:
            self.epoch += 1
            self.fresh_model()

    def open(self, task, port, conn, edtl, itt=None, refused=False):
        if itt is None:
            itt = self.itt_next
            self.itt_next += 0x10
        self.op(line((OP_CMD, 8), (0, 2), (task, 9), (port, 2), (conn, 6), (itt, 32), (edtl, 25),
                     (int(refused), 1)))
        result = self.engine.open(task, port, conn, itt, edtl)
        assert (result is None) == refused
        if result is not None:
            self.open_number[task] = self.open_number.get(task, 0) + 1
        if refused:
            self.op(line((OP_NO_R2T, 8), (task, 9)))
        else:
            self.reported_r2t[task] = 0
            self.reported_ho[task] = 0
            self.collect()
        return result

    def abort(self, task):
        self.op(line((OP_CMD, 8), (1, 2), (task, 9), (0, 2), (0, 6), (0, 32), (0, 25), (0, 1)))
        self.engine.abort(task)

    def start(self, mask=0xF):
        for port in range(4):
            if mask >> port & 1:
                self.segs[port].append(line((SEG_STOP, 8)))
        self.op(line((OP_START, 8), (mask, 4)))

    def wait_ports(self, mask=0xF, timeout=200000):
        self.op(line((OP_WAIT_PORTS, 8), (mask, 4), (timeout, 32)))

    def wait_idle(self, timeout=100000):
        self.op(line((OP_WAIT_IDLE, 8), (timeout, 32)))

    def ring_drain(self, mask=0xF, timeout=50000):
        self.op(line((OP_RING_DRAIN, 8), (mask, 4), (timeout, 32),
                     *[(len(self.ring_expect[port]), 16) for port in range(4)]))

    # live initiator: the bench answers each R2T of these tasks when it is taken, so the model
    # gives no R2Ts, hand-offs or counters for them
    def live_conn(self, port, conn, burst, outstanding_limit, header_digest=True,
                  data_digest=True, lane=0):
        assert lane % 4 == 0
        self.op(line((OP_LIVE_CONN, 8), (port, 2), (conn, 6), (lane, 4), (int(header_digest), 1),
                     (int(data_digest), 1), (burst, 24), (outstanding_limit, 5)))

    def live_shape(self, segment, pdu):
        """TCP segment and Data-Out PDU lengths in bytes, each drawn from (low, high)."""
        self.op(line((OP_LIVE_SHAPE, 8), (segment[0], 16), (segment[1], 16), (pdu[0], 14),
                     (pdu[1], 14)))

    def live_command(self, abort, task, port=0, conn=0, edtl=0, delay=0):
        itt = 0
        if not abort:
            itt = self.itt_next
            self.itt_next += 0x10
        self.op(line((OP_LIVE_CMD, 8), (delay, 16), (int(abort), 1), (task, 9), (port, 2),
                     (conn, 6), (itt, 32), (edtl, 25)))

    def live_open(self, task, port, conn, edtl, delay=0):
        self.live_command(False, task, port, conn, edtl, delay)

    def live_abort(self, task, delay=0):
        self.live_command(True, task, delay=delay)

    def live_start(self, mask=0xF):
        self.op(line((OP_LIVE_START, 8), (mask, 4)))

    def live_end(self, timeout=200000, stall=5000):
        """Every live task ends, by its EDTL or its ABORT, then every page is free and the R2T
        generator idle."""
        self.op(line((OP_LIVE_END, 8), (timeout, 32), (stall, 32)))

    def live_window(self, cycles, timeout=200000):
        self.op(line((OP_LIVE_WINDOW, 8), (cycles, 32), (timeout, 32)))

    # stream
    def add_pdu(self, pdu):
        header_digest, data_digest = self.digests.get((pdu.port, pdu.conn), (False, False))
        pdu.header_digest = header_digest
        pdu.data_digest = data_digest
        pdu.open_number = 0
        if pdu.solicited:
            pdu.gen = self.engine.tasks[pdu.task].gen
            pdu.open_number = self.open_number[pdu.task]
        self.slices[pdu.port].add_pdu(pdu)
        self.pdus.append((pdu, self.epoch))
        return pdu

    def segment(self, port, conn, length, gap=0, timed=False, open_end=False, hold_beats=0):
        """One segment of a connection. With open_end the segment goes on after these bytes: the
        last beat sent is not the segment's last, so it must end in lane 15, and the next entry of
        the port's list continues the segment on the same connection. With hold_beats the bench
        holds bw_ready of the port low from that many beats before the end of the entry until
        the case releases it (bw_hold)."""
        model = self.slices[port]
        before = model.bhs_done
        lane = self.lanes.get((port, conn), 0)
        assert not open_end or (lane + length) % 16 == 0, "an open segment ends in lane 15"
        model.segment(conn, length, open_end)
        extra = 3 * (model.bhs_done - before)
        self.segs[port].append(line((SEG_DATA, 8), (conn, 6), (length, 16), (gap, 16),
                                    (int(timed), 1), (extra, 15), (int(open_end), 1),
                                    (hold_beats, 8)))
        self.lanes[(port, conn)] = (lane + length) % 16
        self.collect()

    def remaining(self, port, conn):
        state = self.slices[port].conns[conn]
        total = 0
        for index in range(state.index, len(state.pdus)):
            total += len(state.pdus[index].build())
        return total - state.position

    def flush(self, port, conn, lengths=None):
        """Sends what is queued on a connection, cut at the given segment lengths."""
        left = self.remaining(port, conn)
        for length in lengths or []:
            if left == 0:
                break
            length = min(length, left)
            self.segment(port, conn, length)
            left -= length
        if left:
            self.segment(port, conn, left)

    def hold_fills(self, hold):
        """While held, fills wait as they do in the slice while bw_ready is low."""
        self.fills_held = hold
        if not hold:
            self.collect()

    def collect(self):
        for model in self.slices:
            if getattr(self, "fills_held", False):
                break
            for fill in model.fills:
                task, gen, page_index, count, final = fill
                self.engine.fill(task, gen, page_index, count, final)
                self.auto_release(task)
            model.fills = []
            for header, body in model.records[self.ring_taken[model.port]:]:
                self.ring_expect[model.port].append((header, body, self.epoch))
            self.ring_taken[model.port] = len(model.records)
        for index, task in self.engine.tasks.items():
            reported = self.reported_r2t.get(index, 0)
            for r2tsn, offset, length in task.r2ts[reported:]:
                burst, _ = self.engine.sessions[(task.port, task.conn)]
                exact = task.edtl <= WINDOW or PAGE % burst == 0
                self.r2t_expect.append((index, r2tsn, task.port, task.conn, task.itt, offset,
                                        length if exact else 0, self.epoch,
                                        self.open_number[index]))
            self.reported_r2t[index] = len(task.r2ts)
            reported = self.reported_ho.get(index, 0)
            for slot, window, length, last in task.handoffs[reported:]:
                self.ho_expect.append((index, slot, window, length, last, self.epoch,
                                       self.open_number[index]))
            self.reported_ho[index] = len(task.handoffs)

    def auto_release(self, index):
        task = self.engine.tasks.get(index)
        if task is None or getattr(self, "releases_held", False):
            return
        for slot_index, held in enumerate(task.slots):
            if held is not None and held[1] == "handed":
                self.engine.release(index, slot_index)

    def answer(self, index, r2tsn=None, pdu_size=MAX_DATA_SEGMENT, zero_final=False,
               corrupt_data=False):
        """Queues the Data-Out PDUs that answer one R2T of a task (the next unanswered one)."""
        task = self.engine.tasks[index]
        answered = self.pending_rounds.get((index, task.gen), 0)
        if r2tsn is None:
            r2tsn = answered
        _, offset, length = task.r2ts[r2tsn]
        self.pending_rounds[(index, task.gen)] = r2tsn + 1
        datasn = 0
        position = offset
        pdus = []
        while position < offset + length:
            size = min(pdu_size, offset + length - position)
            final = position + size == offset + length and not zero_final
            pdus.append(self.add_pdu(Pdu(task.port, task.conn, OP_DATA_OUT, final=final, dsl=size,
                                         itt=task.itt, task=index, r2tsn=r2tsn, datasn=datasn,
                                         offset=position, key=task.itt)))
            datasn += 1
            position += size
        if zero_final:
            pdus.append(self.add_pdu(Pdu(task.port, task.conn, OP_DATA_OUT, final=True, dsl=0,
                                         itt=task.itt, task=index, r2tsn=r2tsn, datasn=datasn,
                                         offset=offset + length, key=task.itt)))
        if corrupt_data:
            pdus[-1].corrupt_data = True
        return pdus

    def command(self, port, conn, edtl=0, ahs_words=0, corrupt_header=False):
        key = self.random.getrandbits(24)
        return self.add_pdu(Pdu(port, conn, OP_SCSI_CMD, dsl=0, itt=self.random.getrandbits(32),
                                edtl=edtl, ahs_words=ahs_words, key=key,
                                corrupt_header=corrupt_header, cmdsn=key))

    def nop(self, port, conn, dsl, corrupt_data=False, corrupt_header=False):
        key = self.random.getrandbits(24)
        return self.add_pdu(Pdu(port, conn, OP_NOP_OUT, dsl=dsl, itt=self.random.getrandbits(32),
                                key=key, corrupt_data=corrupt_data, corrupt_header=corrupt_header))

    def unsolicited(self, port, conn, dsl):
        key = self.random.getrandbits(24)
        return self.add_pdu(Pdu(port, conn, OP_DATA_OUT, dsl=dsl, itt=self.random.getrandbits(32),
                                ttt=TTT_NONE, key=key))

    # output
    def pdu_lines(self, pdu, epoch):
        solicited = pdu.solicited
        base = pdu.offset if solicited else 0
        header = pdu.bhs()
        lines = [
            line((pdu.port, 2), (pdu.conn, 6), (int(solicited), 1), (int(pdu.header_digest), 1),
                 (int(pdu.data_digest), 1), (int(pdu.corrupt_header), 1),
                 (int(pdu.corrupt_data), 1), (pdu.task or 0, 9), (pdu.r2tsn, 16),
                 (pdu.ahs_words, 8), (pdu.dsl, 24), (pdu.key if not solicited else pdu.itt, 32),
                 (epoch, 8), (int(pdu.final), 1), (pdu.open_number, 8)),
            line((base, 32), (pdu.header_digest_value(), 32), (pdu.data_digest_value(), 32),
                 (pdu.gen, 8)),
            bytes_line(header[0:16]),
            bytes_line(header[16:32]),
            bytes_line(header[32:48]),
        ]
        return lines

    def write(self, path):
        self.op(line((OP_END, 8)))
        body = []
        ops_off = 8
        body += self.ops
        pdu_off = ops_off + len(body)
        for pdu, epoch in self.pdus:
            body += self.pdu_lines(pdu, epoch)
        seg_off = []
        for port in range(4):
            seg_off.append(8 + len(body))
            body += self.segs[port]
        r2t_off = 8 + len(body)
        for task, r2tsn, port, conn, itt, offset, length, epoch, number in self.r2t_expect:
            body.append(line((task, 9), (r2tsn, 16), (port, 2), (conn, 6), (itt, 32),
                             (offset, 25), (length, 17), (epoch, 8), (number, 8)))
        ho_off = 8 + len(body)
        for task, slot, window, length, last, epoch, number in self.ho_expect:
            body.append(line((task, 9), (slot, 4), (window, 8), (length, 13), (int(last), 1),
                             (epoch, 8), (number, 8)))
        ring_off = []
        for port in range(4):
            ring_off.append(8 + len(body))
            for header, data, epoch in self.ring_expect[port]:
                body.append(bytes_line(header) | epoch << 120)
                for start in range(0, len(data), 16):
                    body.append(bytes_line(data[start:start + 16]))
        head = [
            line((MAGIC, 32), (ops_off, 32), (pdu_off, 32), (len(self.pdus), 32)),
            line((r2t_off, 32), (len(self.r2t_expect), 32), (ho_off, 32), (len(self.ho_expect), 32)),
            line(*[(offset, 32) for offset in seg_off]),
            line(*[(len(self.segs[port]), 32) for port in range(4)]),
            line(*[(offset, 32) for offset in ring_off]),
            line(*[(len(self.ring_expect[port]), 32) for port in range(4)]),
            line((len(body) + 8, 32)),
            0,
        ]
        with open(path, "w") as handle:
            handle.write("// generated by model/gen_cases.py from model/wbm_model.py: %s\n"
                         % self.name)
            for value in head + body:
                handle.write("%032x\n" % value)
        return len(head) + len(body)


# common setup

def setup_connections(run, ports, conns, burst=1 << 20, outstanding=4, header_digest=True,
                      data_digest=True, lanes=None):
    for port in ports:
        for conn in conns:
            lane = 0 if lanes is None else lanes(port, conn)
            run.conn(port, conn, header_digest, data_digest, lane)
            run.session(port, conn, burst, outstanding)


def setup_rings(run, ports, size=1 << 16, consume=True):
    for port in ports:
        run.ring(port, ring_base(port), size, consume)


def ring_base(port):
    # rings sit above the 64 MiB pool at its reset base of 0
    return 0x8000000 + port * 0x1000000


def random_cuts(run, total, low, high):
    cuts = []
    while total > 0:
        length = min(total, run.random.randint(low, high))
        cuts.append(length)
        total -= length
    return cuts


# runs

def build_workload(seed=1, tasks_per_port=32, window=16000):
    run = Run("workload", seed)
    rng = run.random
    run.pressure()
    for port in range(4):
        for conn in range(64):
            run.conn(port, conn, True, True, 4 * rng.randrange(4))
            run.session(port, conn, 1 << 20, 4)
    setup_rings(run, range(4))

    # every connection carries a command PDU, and those of the first tasks_per_port a task of one
    # 8 KiB Data-Out PDU after it
    plans = []
    task = 0
    for port in range(4):
        conns = list(range(64))
        rng.shuffle(conns)
        for number, conn in enumerate(conns):
            plans.append((port, conn, task if number < tasks_per_port else None))
            if number < tasks_per_port:
                task += 1
    for port, conn, index in plans:
        if index is not None:
            run.open(index, port, conn, MAX_DATA_SEGMENT)
    for port, conn, index in plans:
        run.command(port, conn, edtl=MAX_DATA_SEGMENT)
        if index is not None:
            run.answer(index)

    for port in range(4):
        pending = {conn: run.remaining(port, conn) for conn in range(64)}
        while any(pending.values()):
            conn = rng.choice([conn for conn, left in pending.items() if left])
            length = min(pending[conn], rng.randint(1448, 8948))
            run.segment(port, conn, length)
            pending[conn] -= length
    run.start()
    run.window(True)
    run.wait_ports(timeout=400000)
    run.window(False)
    run.wait_idle()
    run.ring_drain()
    run.apb_read(REG_FREE_PAGES, 16384)
    run.counters()

    run.mark(2)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    sustained(run, window)
    return run


def sustained(run, window):
    """Sustained writes on every port, four connections a port with one 4 MiB task each (tasks
    0 to 15, so that every slice uses every bank). Each R2T is answered as soon as it is taken.
    Once a task's 16 slots are in use, each release frees one slot and the next R2T covers one
    page, so the window measures R2T planning, releases and page reuse at rate. The run ends with
    the window."""
    rng = run.random
    run.pressure(release_delay=30)
    for port in range(4):
        for conn in range(4):
            run.live_conn(port, conn, WINDOW, 16, header_digest=bool(rng.randrange(2)),
                          data_digest=bool(rng.randrange(2)), lane=4 * rng.randrange(4))
    run.live_shape(segment=(1461, 9000), pdu=(4096, 8192))
    for port in range(4):
        for conn in range(4):
            run.live_open(4 * port + conn, port, conn, 4 << 20)
    run.live_start()
    run.live_window(window)


def build_split(seed=2):
    run = Run("split", seed)
    rng = run.random
    run.pressure()
    setup_connections(run, range(4), range(8), burst=1 << 20, outstanding=2)
    setup_rings(run, range(4))

    # from reset, with nothing returned, the allocator takes the lowest free page each time, so
    # the pages handed off are exactly the first twenty
    run.mark(0)
    run.release_hold(True)
    for port in range(4):
        run.open(400 + port, port, 0, 5 * PAGE)
        run.answer(400 + port)
        run.flush(port, 0)
    run.start()
    run.wait_ports()
    for port in range(4):
        run.wait_ho(400 + port, 5)
    run.pages(20)
    run.release_hold(False)
    run.wait_idle()
    for port in range(4):
        run.abort(400 + port)

    # every segment length mod 4 with cuts inside the BHS, the header digest, data and data digest
    run.mark(1)
    task = 0
    for port in range(4):
        conn = 0
        run.conn(port, conn, True, True, lane=4 * port)
        for shift in range(4):
            edtl = 3 * 1024 + 256 * shift + 4 * port
            run.open(task, port, conn, edtl)
            pdus = run.answer(task, pdu_size=1024 + 4 * shift)
            cuts = []
            for pdu in pdus:
                size = len(pdu.build())
                _, _, data_start, _, total = pdu.regions()
                marks = sorted({mark for mark in (17 + shift, 49 + shift % 3,
                                                  data_start + 401 + shift, total - 3 + shift % 3)
                                if 0 < mark < size})
                previous = 0
                for mark in marks:
                    cuts.append(mark - previous)
                    previous = mark
                cuts.append(size - previous)
            for length in cuts:
                run.segment(port, conn, length)
            task += 1
    run.start()
    run.wait_ports()
    run.wait_idle()

    # short interleaved segments A,B,A and A,B,C,A of one to four beats at random lanes
    run.mark(2)
    for port in range(4):
        conns = [1, 2, 3]
        for conn in conns:
            run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        for conn in conns:
            run.open(task, port, conn, 2 * PAGE + 4 * rng.randrange(64))
            run.nop(port, conn, dsl=rng.randrange(1, 90))
            run.answer(task, pdu_size=1500 + 4 * rng.randrange(100))
            task += 1
        pending = {conn: run.remaining(port, conn) for conn in conns}
        patterns = [[1, 2, 1], [1, 2, 3, 1], [2, 3, 2], [3, 1, 2, 3]]
        step = 0
        while any(pending.values()):
            for conn in patterns[step % len(patterns)]:
                if pending[conn]:
                    length = min(pending[conn], rng.randint(1, 64))
                    run.segment(port, conn, length)
                    pending[conn] -= length
            step += 1
    run.start()
    # connection controls written while the other connections stream: a reset of an idle
    # connection holds tcp_ready until the slice is empty, and its new digest setting applies to
    # its next PDUs
    run.wait(300)
    for port in range(4):
        run.conn(port, 7, False, True, reset=True)
    run.wait_ports()
    run.wait_idle()
    for port in range(4):
        run.nop(port, 7, dsl=rng.randrange(1, 90))
        run.open(task, port, 7, 2000)
        run.answer(task, pdu_size=1000)
        task += 1
        run.flush(port, 7, random_cuts(run, run.remaining(port, 7), 20, 600))
    run.start()
    run.wait_ports()
    run.wait_idle()

    # page crossings: PDUs that start and end at odd offsets across 4 KiB boundaries
    run.mark(3)
    for port in range(4):
        conn = 4
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        run.session(port, conn, 6000 + 4 * port, 3)
        run.open(task, port, conn, 40000 + 4 * rng.randrange(400))
        while True:
            model_task = run.engine.tasks[task]
            answered = run.pending_rounds.get((task, model_task.gen), 0)
            if answered >= len(model_task.r2ts):
                break
            run.answer(task, pdu_size=4 * rng.randrange(400, 2048))
            run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 300, 5000))
        task += 1
    run.start()
    run.wait_ports()
    run.wait_idle()

    # zero-length final Data-Out with F
    run.mark(4)
    for port in range(4):
        conn = 5
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        run.session(port, conn, 8192, 1)
        run.open(task, port, conn, 16384 + 8192 * (port % 2))
        while True:
            model_task = run.engine.tasks[task]
            answered = run.pending_rounds.get((task, model_task.gen), 0)
            if answered >= len(model_task.r2ts):
                break
            run.answer(task, zero_final=answered == 0 or port == 3)
            run.flush(port, conn)
        task += 1
    run.start()
    run.wait_ports()
    run.wait_idle()

    # one-PDU tasks whose data ends with one to three bytes in each word of the beat, so the pad
    # of the last data word falls in every lane; nothing past the task's end may be written
    run.mark(5)
    for port in range(4):
        conn = 6
        lane = 4 * port
        run.conn(port, conn, True, True, lane=lane)
        for tail in (1, 2, 3):
            for word in range(4):
                # data starts 13 words (BHS and header digest) after the PDU
                first = (lane // 4 + 13) % 4
                dsl = 4 * (160 + (word - first) % 4) + tail
                run.open(task, port, conn, dsl)
                pdus = run.answer(task)
                lane = (lane + len(pdus[0].build())) % 16
                task += 1
        run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 500, 3000))
    run.start()
    run.wait_ports()
    run.wait_idle()

    # a page in timed one-beat segments, each beat a lookup of port K in bank K. An idle bank
    # serves one a cycle, and without digests the data lies in the lanes of its buffer words, so
    # the port must take one beat a cycle.
    run.mark(6)
    for port in range(4):
        conn = 9
        run.conn(port, conn, False, False)
        run.session(port, conn, PAGE, 1)
        run.open(480 + port, port, conn, PAGE)
        run.answer(480 + port)
        run.segment(port, conn, 48)
        for _ in range(PAGE // 16):
            run.segment(port, conn, 16, timed=True)
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.ring_drain()
    run.apb_read(REG_FREE_PAGES, 16384)
    run.counters()
    return run



def build_commands(seed=3):
    run = Run("commands", seed)
    rng = run.random
    run.pressure()
    setup_connections(run, range(4), range(16), burst=1 << 20, outstanding=4)
    setup_rings(run, range(4))

    # bursts of back-to-back command PDUs at every start lane, one corrupted header digest a port
    run.mark(1)
    for port in range(4):
        for burst in range(4):
            conn = burst
            lane = 4 * burst
            run.conn(port, conn, True, True, lane=lane)
            bad = rng.randrange(1, 5) if burst == port else None
            for number in range(6):
                run.command(port, conn, edtl=512 * (number + 1),
                            corrupt_header=number == bad)
            run.segment(port, conn, run.remaining(port, conn), timed=True)
    run.start()
    run.wait_ports()
    run.ring_drain()
    run.events()
    for port in range(4):
        run.conn(port, port, True, True, reset=True)
        run.command(port, port, edtl=4096)
        run.flush(port, port)
    run.start()
    run.wait_ports()
    run.ring_drain()

    # ring records of interleaved connections, split anywhere, with and without AHS and data
    run.mark(2)
    for port in range(4):
        conns = [4, 5, 6]
        for conn in conns:
            run.conn(port, conn, conn != 6, conn != 5, lane=4 * rng.randrange(4))
        for conn in conns:
            for number in range(4):
                kind = rng.randrange(4)
                if kind == 0:
                    run.nop(port, conn, dsl=rng.randrange(1, 300))
                elif kind == 1:
                    run.command(port, conn, edtl=4096, ahs_words=rng.randrange(1, 6))
                elif kind == 2:
                    run.unsolicited(port, conn, dsl=rng.randrange(1, 600))
                else:
                    run.add_pdu(Pdu(port, conn, OP_TEXT_REQ, dsl=rng.randrange(0, 200),
                                    itt=rng.getrandbits(32), key=rng.getrandbits(24)))
        pending = {conn: run.remaining(port, conn) for conn in conns}
        while any(pending.values()):
            conn = rng.choice([conn for conn in conns if pending[conn]])
            length = min(pending[conn], rng.choice([rng.randint(1, 40), rng.randint(40, 400)]))
            run.segment(port, conn, length)
            pending[conn] -= length
    run.start()
    run.wait_ports()
    run.ring_drain()

    # digest errors: data digest on a ringed PDU and on a Data-Out, header digest on a Data-Out
    run.mark(3)
    task = 0
    for port in range(4):
        conn = 7
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        run.nop(port, conn, dsl=100, corrupt_data=True)
        run.nop(port, conn, dsl=60)
        run.open(task, port, conn, 8192)
        run.answer(task, pdu_size=4096, corrupt_data=True)
        run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 500, 3000))
        conn = 8
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        run.open(task + 1, port, conn, 4096)
        pdus = run.answer(task + 1)
        pdus[0].corrupt_header = True
        run.nop(port, conn, dsl=40)
        run.flush(port, conn, [30, 1000])
        task += 2
    run.start()
    run.wait_ports()
    run.wait(300)
    for index in range(task):
        run.abort(index)
    for port in range(4):
        run.conn(port, 8, True, True, reset=True)
        run.nop(port, 8, dsl=20)
        run.flush(port, 8)
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.ring_drain()
    run.events()

    # a header digest error stops each connection on its own: PDUs that follow on it, one of them
    # a Data-Out with TTT 0xFFFFFFFF and one with its BHS split, are dropped
    for pair in range(3):
        conns = (10 + 2 * pair, 11 + 2 * pair)
        for port in range(4):
            for conn in conns:
                run.command(port, conn, edtl=4096, corrupt_header=True)
                run.unsolicited(port, conn, dsl=64)
                run.nop(port, conn, dsl=20)
                run.flush(port, conn, [52 + 120 + 20])
        run.start()
        run.wait_ports()
        run.ring_drain()
        run.events()
    for port in range(4):
        run.conn(port, 10, True, True, reset=True)

    # ring full: a 512-byte ring that firmware does not advance stalls the port
    run.mark(4)
    for port in range(4):
        run.ring(port, ring_base(port) + 0x100000, 512)
        run.ring_hold(port, True)
        conn = 9
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        for number in range(8):
            run.nop(port, conn, dsl=rng.randrange(100, 200))
        run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 100, 700))
    run.start()
    for port in range(4):
        run.expect_stall(port, 400)
    for port in range(4):
        run.ring_hold(port, False)
    run.wait_ports()
    run.ring_drain()

    # one RING_RPTR write frees 8,217 words of a ring of 8,320, after which a record of 249 words
    # fits only if every freed word came back
    run.mark(7)
    for port in range(4):
        run.ring(port, ring_base(port) + 0x200000, 8320 * 16)
        run.ring_hold(port, True)
        for number in range(33):
            run.nop(port, 9, dsl=3900)
        run.flush(port, 9, [3956] * 33)
    run.start()
    run.wait_ports()
    run.ring_drain()
    for port in range(4):
        run.ring_hold(port, False)
    for port in range(4):
        run.nop(port, 9, dsl=3900)
        run.flush(port, 9)
    run.start()
    run.wait_ports(timeout=20000)
    run.ring_drain()

    # Data-Out PDUs whose tag or length is out of range
    run.mark(6)
    setup_rings(run, range(4))
    tags = [(0x01000005, 100, 0), (0x00010200, 300, 0), (ttt_of(300, 7), 8196, 0),
            (ttt_of(301, 7), 512, 0x00FFFF00)]
    for port in range(4):
        conn = 10
        ttt, dsl, offset = tags[port]
        run.conn(port, conn, True, True, lane=4 * rng.randrange(4))
        run.add_pdu(Pdu(port, conn, OP_DATA_OUT, dsl=dsl, itt=rng.getrandbits(32), ttt=ttt,
                        offset=offset, key=rng.getrandbits(24), protocol=offset == 0,
                        dropped=offset != 0))
        run.nop(port, conn, dsl=24)
        run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 40, 3000))
    run.start()
    run.wait_ports()
    run.ring_drain()
    run.events()

    # ring registers that would overlap the pool are refused and keep their old value; firmware
    # disables every ring before it moves the pool
    run.mark(5)
    run.counters()
    for port in range(4):
        run.ring(port, 0, 0)
    run.pool(2)
    pool_low = 2 << 26
    pool_high = 3 << 26
    run.ring(0, pool_high, 4096)
    run.ring(1, pool_low - 4096, 4096)
    run.apb_write(slice_reg(0, RING_BASE_LO), pool_high - 16, expect_error=True)
    run.apb_read(slice_reg(0, RING_BASE_LO), pool_high)
    run.apb_write(slice_reg(1, RING_SIZE), 8192, expect_error=True)
    run.apb_read(slice_reg(1, RING_SIZE), 4096)
    run.apb_write(slice_reg(2, RING_SIZE), 0)
    run.apb_write(slice_reg(2, RING_BASE_LO), pool_low + 0x1000)
    run.apb_write(slice_reg(2, RING_SIZE), 4096, expect_error=True)
    run.apb_read(slice_reg(2, RING_SIZE), 0)
    run.apb_write(slice_reg(3, RING_SIZE), 0)
    run.apb_write(slice_reg(3, RING_BASE_LO), pool_low - (8 << 20))
    run.apb_write(slice_reg(3, RING_BASE_HI), 0)
    run.apb_write(slice_reg(3, RING_SIZE), 8 << 20)
    run.apb_write(slice_reg(3, RING_SIZE), (8 << 20) + 16, expect_error=True)
    run.apb_write(slice_reg(3, RING_SIZE), 4104, expect_error=True)
    run.apb_read(slice_reg(3, RING_SIZE), 8 << 20)
    run.apb_write(slice_reg(3, RING_BASE_HI), 1)
    run.apb_write(slice_reg(3, RING_SIZE), (16 << 20) + 16, expect_error=True)
    run.apb_read(slice_reg(3, RING_SIZE), 8 << 20)
    run.ring_sizes[2] = 0
    run.ring_sizes[3] = 8 << 20

    # unmapped, misaligned and read-only accesses
    run.apb_read(slice_reg(0, 0x3F), 0, expect_error=True)
    run.apb_read(0x1002, 0, mask=0, expect_error=True)
    run.apb_read(0x0400, 0, mask=0, expect_error=True)
    run.apb_read(0x0018, 0, mask=0, expect_error=True)
    run.apb_write(0x03FC, 1, expect_error=True)
    run.apb_write(REG_FREE_PAGES, 1, expect_error=True)
    run.apb_write(slice_reg(1, RING_WPTR), 16, expect_error=True)
    run.apb_write(SESSION_BASE + 4 * 252, 1 << 31 | 4 << 24 | 511, expect_error=True)
    run.apb_write(SESSION_BASE + 4 * 252, 1 << 31 | 17 << 24 | 4096, expect_error=True)
    run.apb_read(SESSION_BASE + 4 * 252, 0)
    run.apb_read(REG_POOL_BASE, 2)
    run.apb_read(REG_FREE_PAGES, 16384)

    # EVENT_LOST saturates while every port floods protocol errors; the queue keeps eight events
    # and each slice's holding register one more
    run.mark(8)
    run.flood(0xF, 20, 16400, ttt_of(5, 1))
    run.apb_read(REG_STATUS, 0x3, mask=0x3)
    run.flood_events(0xF, 12)
    run.apb_read(REG_STATUS, 0x1, mask=0x3)
    run.counters()

    # a command PDU withdrawn inside its BHS and a 256-byte ring held full on every port (the
    # bench builds this phase); it ends with every ring disabled
    run.withdraw()

    # POOL_BASE is refused while the ring of any port is enabled, and every partition keeps its
    # old base: placement, hand-off addresses and the slices' ring checks stay on the old pool.
    # Once every ring is disabled the write is taken.
    run.mark(9)
    old_pool = run.pool_base
    new_pool = 5
    far = [0x30000000 + port * 0x100000 for port in range(4)]
    for port in range(4):
        run.ring(port, far[port], 4096)
    run.pool_refused(new_pool)
    task = 40
    for port in range(4):
        run.open(task + port, port, 2, 3000 + 4 * port)
        run.answer(task + port, pdu_size=1024)
        run.flush(port, 2, random_cuts(run, run.remaining(port, 2), 200, 900))
    run.start()
    run.wait_ports()
    run.wait_idle()
    # the slices still check a ring against the old pool: a ring inside the refused pool is taken,
    # and a move into the old pool is refused
    run.ring(0, new_pool << 26, 4096)
    run.apb_write(slice_reg(1, RING_BASE_LO), (old_pool << 26) + 0x1000, expect_error=True)
    run.apb_read(slice_reg(1, RING_BASE_LO), far[1])
    # one enabled ring is enough to refuse it
    for port in (0, 1, 3):
        run.ring(port, 0, 0)
    run.pool_refused(new_pool)
    run.ring(2, 0, 0)
    run.pool(new_pool)
    run.pool_reads()
    # placement at the new base, and rings outside it again
    for port in range(4):
        run.ring(port, far[port], 4096)
    for port in range(4):
        run.open(task + 4 + port, port, 2, 5000 + 4 * port)
        run.answer(task + 4 + port, pdu_size=2048)
        run.nop(port, 2, dsl=20 + 4 * port)
        run.flush(port, 2, random_cuts(run, run.remaining(port, 2), 200, 900))
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.ring_drain()
    for index in range(task, task + 8):
        run.abort(index)
    run.wait_free()
    run.counters()

    run.mark(10)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    pool_in_use(run)
    header_digest_protocol(run)
    ring_at_top(run)
    run.mark(22)
    run.reset_full()
    return run


def pool_in_use(run):
    """With every ring disabled, POOL_BASE at the top is still refused while a page is in use
    or the R2T generator is busy, and a partition's own POOL_BASE is never written. Each refused
    write is followed by one of the present value, refused as well, so that on a design which
    took the first one the pool is back before more data comes."""
    run.pressure()
    run.events()
    setup_connections(run, range(4), [3], burst=1 << 20, outstanding=4)
    old_pool = 0x0123
    new_pool = 0x0234
    run.pool(old_pool)
    run.pool_reads()

    # a whole page offered on ho_ with ho_ready low
    run.pressure(ho=0)
    run.open(9, 1, 3, PAGE)
    run.answer(9, pdu_size=PAGE)
    run.flush(1, 3)
    run.start(0x2)
    run.wait_ports(0x2)
    run.ho_offered()
    run.pool_busy(new_pool)
    run.pool_busy(old_pool)
    run.wait(50)
    run.pool_reads()
    run.pressure()
    run.wait_idle()
    run.wait_free()

    # the whole pool free again: taken, and placement moves to the new base on every port
    run.pool(new_pool)
    run.pool_reads()
    for port in range(4):
        run.open(32 + port, port, 3, 2 * PAGE + 300 * port)
        run.answer(32 + port, pdu_size=3000)
        run.flush(port, 3, random_cuts(run, run.remaining(port, 3), 500, 3000))
    run.start()
    run.wait_ports()
    run.wait_idle()

    # a page half written: refused, and the rest of the page lands at the same base
    run.open(17, 2, 3, PAGE)
    pdus = run.answer(17, pdu_size=PAGE // 2)
    run.segment(2, 3, len(pdus[0].build()))
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait(100)
    run.pool_busy(0x0345)
    run.pool_busy(new_pool)
    run.pool_reads()
    run.flush(2, 3)
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait_idle()
    run.wait_free()

    # every page free, but an OPEN waits in the generator behind CTRL.HOLD
    run.apb_write(REG_CTRL, 1)
    run.open(21, 3, 3, PAGE)
    run.wait(100)
    run.apb_read(REG_STATUS, 0x1, mask=0x7)
    run.apb_read(REG_FREE_PAGES, 16384)
    run.pool_busy(0x0345)
    run.pool_busy(new_pool)
    run.apb_write(REG_CTRL, 0)
    run.answer(21)
    run.flush(3, 3)
    run.start(0x8)
    run.wait_ports(0x8)
    run.wait_idle()
    for index in (9, 17, 21, 32, 33, 34, 35):
        run.abort(index)
    run.wait_free()
    run.apb_read(REG_STATUS, 0x5, mask=0x7)

    # a partition's own POOL_BASE, even where the top's would be taken
    run.pool_direct(0x0155)
    run.pool_reads()
    run.counters()


def header_digest_protocol(run):
    """A Data-Out whose tag is out of range and whose header digest fails posts the header digest
    event and no protocol error, at every start lane of its BHS. From lane 0 the digest comes in the
    beat after the BHS."""
    rng = run.random
    run.mark(20)
    for lane in (0, 4, 8, 12):
        run.conn(3, 2, True, True, lane=lane, reset=True)
        run.add_pdu(Pdu(3, 2, OP_DATA_OUT, dsl=40, itt=rng.getrandbits(32), ttt=0x01000007,
                        key=rng.getrandbits(24), protocol=True, corrupt_header=True))
        run.flush(3, 2)
        run.start(0x8)
        run.wait_ports(0x8)
        run.ring_drain(0x8)
        run.events()
    run.conn(3, 2, True, True, reset=True)
    run.counters()


def ring_at_top(run):
    """A ring must end within the 40-bit address space. With the pool at 0, a ring of 512 bytes
    from 0xFF_FFFF_FF00 is refused and the ring stays disabled, one of 256 bytes ends at 2^40 and is
    taken, and one 16 bytes longer, by its size or by its base, is refused."""
    rng = run.random
    run.mark(21)
    for port in range(4):
        run.ring(port, 0, 0)
    run.pool(0)
    top = 1 << 40
    run.apb_write(slice_reg(0, RING_BASE_HI), 0xFF)
    run.apb_write(slice_reg(0, RING_BASE_LO), 0xFFFFFF00)
    run.apb_write(slice_reg(0, RING_SIZE), 512, expect_error=True)
    run.apb_read(slice_reg(0, RING_SIZE), 0)
    run.apb_write(slice_reg(0, RING_SIZE), 256)
    run.apb_read(slice_reg(0, RING_SIZE), 256)
    run.apb_write(slice_reg(0, RING_SIZE), 272, expect_error=True)
    run.apb_write(slice_reg(0, RING_BASE_LO), 0xFFFFFF10, expect_error=True)
    run.apb_read(slice_reg(0, RING_BASE_LO), 0xFFFFFF00)
    run.apb_read(slice_reg(0, RING_BASE_HI), 0xFF)
    run.apb_read(slice_reg(0, RING_SIZE), 256)

    # records written up to the last word below 2^40; the record limit of this ring is 80 bytes
    run.ring(0, top - 256, 256)
    for number in range(6):
        run.nop(0, 3, dsl=4 * rng.randrange(1, 6))
    run.flush(0, 3, random_cuts(run, run.remaining(0, 3), 20, 70))
    run.start(0x1)
    run.wait_ports(0x1)
    run.ring_drain(0x1)
    run.ring(0, 0, 0)


def build_abort(seed=4, rounds=2, per_round=480, churn_seed=10):
    run = Run("abort", seed)
    rng = run.random
    run.pressure(release_delay=30)
    setup_connections(run, range(4), range(8), burst=1 << 20, outstanding=2)
    setup_rings(run, range(4))

    # abort between the segments of a split Data-Out PDU, then reopen and finish the task
    run.mark(1)
    for port in range(4):
        task = 4 * port
        conn = 0
        run.open(task, port, conn, 3 * PAGE + 1000)
        pdus = run.answer(task, pdu_size=5000)
        image = len(pdus[0].build())
        run.segment(port, conn, image)
        run.segment(port, conn, 1500 + 4 * port + port % 3)
    run.start()
    run.wait_ports()
    run.wait(400)
    for port in range(4):
        run.abort(4 * port)
    run.wait(100)
    for port in range(4):
        run.flush(port, 0)
    run.start()
    run.wait_ports()
    run.wait_idle()
    for port in range(4):
        task = 4 * port
        run.open(task, port, 0, 2 * PAGE + 512)
        run.answer(task, pdu_size=3000)
        run.flush(port, 0, random_cuts(run, run.remaining(port, 0), 200, 3000))
    run.start()
    run.wait_ports()
    run.wait_idle()

    # stale fill: the last PDU of a burst is written while bw_ready is low, the task is aborted and
    # opened again, and only then do its writes and its fill with the F bit and the old generation go
    run.mark(2)
    for port in range(4):
        conn = 1
        task = 16 + port
        run.session(port, conn, 8192, 1)
        run.open(task, port, conn, 8192)
        run.answer(task, pdu_size=4032)
        run.segment(port, conn, 2 * len(run.slices[port].conns[conn].pdus[0].build()) - 4000)
        run.segment(port, conn, 4000)
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.pressure(bw=0)
    run.hold_fills(True)
    for port in range(4):
        run.flush(port, 1)
    run.start()
    run.wait_ports()
    run.wait(100)
    for port in range(4):
        run.abort(16 + port)
    run.wait(100)
    for port in range(4):
        run.open(16 + port, port, 1, 16384)
    for port in range(4):
        run.wait_r2t(16 + port, 1)
    run.pressure(release_delay=30)
    run.hold_fills(False)
    for round_index in range(2):
        for port in range(4):
            run.answer(16 + port, pdu_size=3000)
            run.flush(port, 1, [1448, 5000])
        run.start()
        run.wait_ports()
    run.wait_idle()
    # the four fills of the old generation; the PDUs cut by the abort in the first step had a
    # lookup miss on each of their pages, so they sent no fill
    run.apb_read(ENGINE_BASE + 4 * ENGINE_FILLS_DROPPED, 4)
    for port in range(4):
        run.abort(16 + port)

    # many one-page tasks, each ended by an abort, with releases in any order
    run.mark(3)
    run.pressure(release_delay=200)
    number = 0
    for round_index in range(rounds):
        tasks = []
        for index in range(per_round):
            task = 32 + index
            port = index % 4
            conn = 2 + (index // 4) % 6
            edtl = 4 * rng.randrange(1, 40)
            run.open(task, port, conn, edtl)
            run.answer(task)
            tasks.append((task, port, conn))
        for port in range(4):
            for conn in range(2, 8):
                if run.remaining(port, conn):
                    run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 40, 400))
        run.start()
        run.wait_ports()
        run.wait_idle()
        for task, port, conn in tasks:
            run.abort(task)
    run.wait_free()
    run.apb_read(REG_FREE_PAGES, 16384)
    run.counters()

    # two R2Ts, each answered by a PDU whose data digest fails and a zero-length final Data-Out;
    # both R2Ts complete, the task stays open with four slots filling until firmware aborts it
    run.mark(4)
    run.pressure(release_delay=8)
    for port in range(4):
        task = 24 + port
        run.open(task, port, 1, 4 * PAGE)
        for number in range(2):
            pdus = run.answer(task, pdu_size=2 * PAGE, zero_final=True)
            pdus[0].corrupt_data = True
            run.flush(port, 1, [1448, 4000])
    run.start()
    run.wait_ports()
    for port in range(4):
        run.wait_r2t(24 + port, 2)
    run.wait_idle()
    run.events()
    run.apb_read(REG_FREE_PAGES, 16384 - 16)
    for port in range(4):
        run.open(24 + port, port, 1, PAGE, refused=True)
    run.events()
    for port in range(4):
        run.abort(24 + port)
    run.wait_free()
    run.counters()

    run.mark(5)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    abort_after_hold(run)
    run.mark(6)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    abort_churn(run, churn_seed)
    return run


def abort_after_hold(run):
    """Four tasks of bank 0 run at one page an R2T until CTRL.HOLD has backed their task events
    up. An ABORT and an OPEN are then presented and HOLD is cleared. Every command must be
    served and every task must finish."""
    run.pressure(release_delay=50)
    for port in range(4):
        run.live_conn(port, 1, PAGE, 16)
    run.live_shape(segment=(1448, 8948), pdu=(1024, 1024))
    for port in range(4):
        run.live_open(4 + 4 * port, port, 1, 200000)
    run.live_start()
    run.wait(3000)
    run.apb_write(REG_CTRL, 1)
    run.wait(2000)
    run.live_abort(4)
    run.live_open(20, 0, 1, 20000)
    run.apb_write(REG_CTRL, 0)
    run.live_end()


def abort_churn(run, seed):
    """Twelve tasks of bank 0 at MaxBurstLength 512 on short interleaved segments, while an ABORT
    of a running task or an OPEN of another bank-0 task comes every few hundred cycles."""
    rng = random.Random(seed)
    run.pressure(release_delay=50)
    conns = (1, 2, 3)
    for port in range(4):
        for conn in conns:
            run.live_conn(port, conn, 512, 16, lane=4 * rng.randrange(4))
    run.live_shape(segment=(64, 1024), pdu=(512, 512))
    running = []
    for number in range(12):
        run.live_open(4 * number, number % 4, conns[number // 4], 4 * rng.randrange(2048, 8192))
        running.append(4 * number)
    run.live_start()
    index = 48
    for _ in range(20):
        delay = rng.randrange(100, 300)
        if running and rng.random() < 0.5:
            task = rng.choice(running)
            running.remove(task)
            run.live_abort(task, delay)
        else:
            run.live_open(index, rng.randrange(4), rng.choice(conns),
                          4 * rng.randrange(2048, 8192), delay)
            running.append(index)
            index += 4
    run.live_end()


def build_largest(seed=5):
    run = Run("largest", seed)
    rng = run.random
    run.pressure(release_delay=20)
    setup_connections(run, range(4), range(2), burst=512, outstanding=16)
    setup_rings(run, range(4))

    # the largest task: 16 MiB at MaxBurstLength 512, through its first window and into the second
    run.mark(1)
    task = 100
    run.open(task, 0, 0, MAX_EDTL)
    run.wait_r2t(task, 16)
    answered = 0
    while answered < 150:
        available = len(run.engine.tasks[task].r2ts)
        while answered < min(available, 150):
            run.answer(task)
            answered += 1
        run.flush(0, 0, random_cuts(run, run.remaining(0, 0), 1448, 8948))
    run.start()
    run.wait_ports()
    run.wait_r2t(task, 166)
    run.wait(300)
    run.abort(task)
    run.wait_idle()

    # refused OPENs: EDTL above 16 MiB, EDTL 0, a task already open, no session
    run.mark(2)
    run.open(101, 1, 0, MAX_EDTL + 1, refused=True)
    run.open(102, 1, 0, 0, refused=True)
    run.open(103, 1, 1, 4096)
    run.open(103, 1, 1, 4096, refused=True)
    run.open(104, 2, 40, 4096, refused=True)
    run.abort(105)
    run.wait(300)
    run.events()
    run.answer(103)
    run.flush(1, 1)
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.abort(103)
    run.wait_free()
    run.counters()

    # CTRL.HOLD keeps an OPEN and then an R2T completion waiting; STATUS follows
    run.mark(3)
    task = 106
    run.session(1, 1, 8192, 1)
    run.apb_write(REG_CTRL, 1)
    run.apb_read(REG_CTRL, 1)
    run.apb_read(REG_STATUS, 0x5, mask=0x7)
    run.open(task, 1, 1, 4 * PAGE)
    run.wait(300)
    run.r2t_count(task, 0)
    run.apb_read(REG_STATUS, 0x1, mask=0x7)
    run.apb_write(REG_CTRL, 0)
    run.wait_r2t(task, 1)
    run.apb_write(REG_CTRL, 1)
    run.answer(task)
    run.flush(1, 1)
    run.start(0x2)
    run.wait_ports(0x2)
    run.wait(300)
    run.r2t_count(task, 1)
    run.apb_read(REG_STATUS, 0x1, mask=0x7)
    run.apb_write(REG_CTRL, 0)
    run.wait_r2t(task, 2)
    run.answer(task)
    run.flush(1, 1)
    run.start(0x2)
    run.wait_ports(0x2)
    run.wait_idle()
    run.apb_read(REG_STATUS, 0x5, mask=0x7)
    run.open(107, 1, 40, PAGE, refused=True)
    run.apb_read(REG_STATUS, 0x7, mask=0x7)
    run.events()
    run.apb_read(REG_STATUS, 0x5, mask=0x7)
    run.abort(task)
    run.wait_free()
    run.counters()

    # a task reopened while its last pages are still handed off: its R2Ts wait for each slot's
    # release, one planning pass stops at a handed-off slot after an R2T, the session entry changes
    # between R2Ts, and with r2t_ready low one R2T waits behind the one before it
    run.mark(4)
    task = 120
    run.session(2, 1, 8192, 2)
    run.release_hold(True)
    run.open(task, 2, 1, 3 * PAGE)
    for number in range(2):
        run.answer(task)
        run.flush(2, 1)
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait_idle()
    run.abort(task)
    run.wait(200)
    run.apb_read(REG_FREE_PAGES, 16384 - 3)
    run.open(task, 2, 1, 5 * PAGE)
    run.wait(300)
    run.r2t_count(task, 0)
    run.release_one(task, 1)
    run.wait(300)
    run.r2t_count(task, 0)
    run.session(2, 1, 4096, 4)
    run.pressure(r2t=0, release_delay=20)
    run.release_one(task, 0)
    run.wait(300)
    run.pressure(release_delay=20)
    run.wait_r2t(task, 2)
    run.wait(300)
    run.r2t_count(task, 2)
    run.release_one(task, 2)
    run.wait_r2t(task, 4)
    run.release_hold(False)
    while True:
        model_task = run.engine.tasks[task]
        answered = run.pending_rounds.get((task, model_task.gen), 0)
        if answered >= len(model_task.r2ts):
            break
        run.answer(task)
        run.flush(2, 1)
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait_idle()
    run.abort(task)
    run.wait_free()
    run.counters()

    # the zero-length final Data-Out of a 16 MiB task has BufferOffset 16 MiB, which does not pass
    # the task's end, so it sends a count-0 fill with the F bit and its R2T completes. It answers
    # the first R2T here, because the last one lies 32,767 R2Ts further on. A Data-Out whose offset
    # and length pass 16 MiB by 4 bytes is dropped with a protocol error.
    run.mark(5)
    task = 110
    run.session(2, 1, 512, 1)
    model_task = run.open(task, 2, 1, MAX_EDTL)
    run.wait_r2t(task, 1)
    data_out(run, task, 0, 512, False, 0)
    run.add_pdu(Pdu(2, 1, OP_DATA_OUT, final=True, dsl=0, itt=model_task.itt, task=task, r2tsn=0,
                    datasn=1, offset=MAX_EDTL, key=model_task.itt))
    run.pending_rounds[(task, model_task.gen)] = 1
    run.flush(2, 1, [40])
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait_r2t(task, 2)
    run.wait(300)
    run.r2t_count(task, 2)
    run.events()
    run.add_pdu(Pdu(2, 1, OP_DATA_OUT, final=False, dsl=12, itt=model_task.itt,
                    ttt=ttt_of(task, model_task.gen), offset=MAX_EDTL - 8, key=rng.getrandbits(24),
                    dropped=True))
    run.flush(2, 1)
    run.start(0x4)
    run.wait_ports(0x4)
    run.wait(300)
    run.events()
    run.abort(task)
    run.wait_free()
    run.counters()
    return run


def build_backpressure(seed=6):
    run = Run("backpressure", seed)
    rng = run.random
    run.pressure(bw=60, ho=40, r2t=50, release_delay=300, gap=20, cmd=50)
    run.pool(5)
    setup_connections(run, range(4), range(4), burst=12000, outstanding=3)
    setup_rings(run, range(4))

    # every task in bank 0, pages completed under random bw_ready gaps
    run.mark(1)
    task = 0
    tasks = []
    for port in range(4):
        for conn in range(4):
            run.open(task, port, conn, 6000 + 4 * rng.randrange(6000))
            tasks.append((task, port, conn))
            task += 4
    for round_index in range(6):
        for index, port, conn in tasks:
            model_task = run.engine.tasks[index]
            answered = run.pending_rounds.get((index, model_task.gen), 0)
            if answered < len(model_task.r2ts):
                run.answer(index, pdu_size=4 * rng.randrange(300, 2048))
        for port in range(4):
            pending = {conn: run.remaining(port, conn) for conn in range(4)}
            while any(pending.values()):
                conn = rng.choice([conn for conn in range(4) if pending[conn]])
                length = min(pending[conn], rng.randint(16, 3000))
                run.segment(port, conn, length)
                pending[conn] -= length
        run.start()
        run.wait_ports()
    run.wait_idle()

    # a PDU completes its page and bw stalls for 20 cycles after its last beat
    run.mark(2)
    run.pressure(release_delay=5)
    for port in range(4):
        run.open(task, port, 0, 2 * PAGE)
        run.answer(task, pdu_size=PAGE)
        run.flush(port, 0)
        task += 4
    run.start()
    run.wait_ports()
    run.pressure(bw=0, release_delay=5)
    run.wait(20)
    run.pressure(release_delay=5)
    run.wait_idle()
    for index in range(0, task, 4):
        run.abort(index)
    run.wait_free()
    run.counters()

    # a Data-Out that runs past its R2T into a slot with no page, while bw_ready is low: runs of
    # one word hold the lowest tags, so the tag of the part past the page boundary is each of 2 to
    # 13 in turn, taken as the second tag of a crossing run or, with a segment cut at the boundary,
    # as the first tag of a new run. That page misses and must get no fill. A Data-Out of another
    # task follows before bw_ready rises, so a tag table that it overwrote would mark the wrong
    # page missed.
    run.mark(3)
    task = 200
    for port in range(4):
        for conn in (4 + port, 8 + port):
            run.conn(port, conn, True, True, lane=0)
            run.session(port, conn, PAGE, 1)
    for cut, second_tag in [(cut, tag) for cut in (True, False) for tag in range(2, 14)]:
        run.pressure(bw=0)
        tasks = []
        for port in range(4):
            conn = 4 + port
            singles = second_tag - 2
            offset = PAGE - 16 * (singles + 2)
            model_task = run.open(task, port, conn, 2 * PAGE)
            # 40 bytes past the R2T keep every such PDU 16-byte long, so each starts at lane 0
            run.add_pdu(Pdu(port, conn, OP_DATA_OUT, final=True, dsl=16 * (singles + 2) + 40,
                            itt=model_task.itt, task=task, r2tsn=0, offset=offset,
                            key=model_task.itt))
            # the BHS and header digest with one data word, single data words, then the rest
            # from lane 4, so the page boundary falls inside the run's second beat
            run.flush(port, conn, [52 + 16] + [16] * singles + ([16] if cut else []))
            other = run.open(task + 1, port, conn + 4, PAGE)
            run.add_pdu(Pdu(port, conn + 4, OP_DATA_OUT, final=False, dsl=16, itt=other.itt,
                            task=task + 1, r2tsn=0, offset=0, key=other.itt))
            run.flush(port, conn + 4)
            tasks += [task, task + 1]
            task += 2
        run.start()
        run.wait(300)
        run.pressure(bw=100)
        run.wait_ports()
        for index in tasks[::2]:
            run.wait_r2t(index, 2)
        run.wait_idle()
        for index in tasks:
            run.abort(index)
    run.wait_free()
    run.counters()

    # bursts of command PDUs to the ring with bw_ready low half the time, so records that start
    # behind another PDU in the same beat wait in the staging skid register
    run.mark(4)
    run.pressure(bw=50)
    for port in range(4):
        for conn in range(4):
            for number in range(8):
                run.command(port, conn, edtl=4096)
            run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 100, 400))
    run.start()
    run.wait_ports()
    run.ring_drain()
    run.pressure()
    run.counters()

    # fills held by a stalled ho_ready. Four one-word tasks of bank 1 fill ho_, the staged entry
    # and the bank's two-entry queue, so the bank issues no fill until ho_ready rises. Every port
    # then sends more fills to bank 1 than it has credits for.
    run.mark(5)
    run.pressure(ho=0)
    for port in range(4):
        run.conn(port, 12, False, False)
        run.session(port, 12, PAGE, 1)
    for port in range(4):
        blocker = 401 + 4 * port
        run.open(blocker, port, 12, 16)
        data_out(run, blocker, 0, 16, True, 0)
        index = 417 + 4 * port
        model_task = run.open(index, port, 12, PAGE)
        offset = 0
        number = 0
        while offset < PAGE:
            size = min(PAGE - offset, 4 * rng.randrange(25, 60))
            run.add_pdu(Pdu(port, 12, OP_DATA_OUT, final=offset + size == PAGE, dsl=size,
                            itt=model_task.itt, task=index, r2tsn=0, datasn=number, offset=offset,
                            key=model_task.itt))
            offset += size
            number += 1
        run.flush(port, 12)
    run.start()
    run.wait(600)
    run.pressure()
    run.wait_ports()
    run.wait_idle()
    run.wait_free()
    run.counters()
    return run



def data_out(run, index, offset, dsl, final, r2tsn):
    """One Data-Out PDU of a task, for runs that answer part of an R2T."""
    task = run.engine.tasks[index]
    return run.add_pdu(Pdu(task.port, task.conn, OP_DATA_OUT, final=final, dsl=dsl, itt=task.itt,
                           task=index, r2tsn=r2tsn, datasn=offset // MAX_DATA_SEGMENT,
                           offset=offset, key=task.itt))


def build_pool_dry(seed=12, run=None):
    """The pool at its deepest. A slot holds one page at a time, so 512 tasks of 16 slots hold at
    most 8,192 of the 16,384 pages, and the fence 8 more: the pool cannot run dry with legal
    traffic. Every slot of every task index takes a page here, each task's R2T past its first
    window waits for its slot 0, and a release lets it go on."""
    run = run or Run("pool_dry", seed)
    run.pressure(release_delay=20)
    setup_connections(run, range(4), range(4), burst=1 << 20, outstanding=16)

    # every task index opened with a 64 KiB first R2T over its sixteen slots; the second R2T needs
    # slot 0 again, for the next window
    run.mark(1)
    for index in range(512):
        run.open(index, index % 4, (index // 4) % 4, WINDOW + PAGE + 4 * (index % 64))
    run.wait_r2t(511, 1, timeout=400000)
    run.wait(300)
    assert run.engine.free_pages == 16384 - 8192
    run.apb_read(REG_FREE_PAGES, run.engine.free_pages)
    run.apb_read(ENGINE_BASE + 4 * ENGINE_FENCE_PAGES, 0)
    run.op(line((OP_CHECK_R2TS, 8)))
    for index in (0, 1, 2, 3, 255, 511):
        run.r2t_count(index, 1)

    # on each port one task writes its first page; its hand-off and release let the task's next
    # R2T take slot 0 for the second window while R2T 0 is still outstanding
    run.mark(2)
    tasks = [508, 1, 258, 3]
    for port, index in enumerate(tasks):
        data_out(run, index, 0, PAGE, False, 0)
        run.flush(port, run.engine.tasks[index].conn)
    run.start()
    run.wait_ports()
    for index in tasks:
        run.wait_ho(index, 1)
        run.wait_r2t(index, 2)
    run.wait(300)
    for index in tasks:
        assert len(run.engine.tasks[index].r2ts) == 2
    # four pages released and four taken for the second window
    assert run.engine.free_pages == 16384 - 8192
    run.apb_read(REG_FREE_PAGES, run.engine.free_pages)

    # the rest of R2T 0, then every later R2T, each planned once the slots that it needs are
    # released
    for port, index in enumerate(tasks):
        for offset in range(PAGE, WINDOW, MAX_DATA_SEGMENT):
            size = min(MAX_DATA_SEGMENT, WINDOW - offset)
            data_out(run, index, offset, size, offset + size == WINDOW, 0)
        run.pending_rounds[(index, run.engine.tasks[index].gen)] = 1
    while True:
        more = False
        for port, index in enumerate(tasks):
            model_task = run.engine.tasks[index]
            while run.pending_rounds[(index, model_task.gen)] < len(model_task.r2ts):
                run.answer(index)
                more = True
            conn = model_task.conn
            run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 1448, 8948))
        if not more:
            break
    run.start()
    run.wait_ports()
    run.wait_idle()
    for index in tasks:
        assert run.engine.tasks[index].next_offset == run.engine.tasks[index].edtl
    run.apb_read(REG_FREE_PAGES, run.engine.free_pages)

    # every other task ends by an abort, back to back, and every page comes back
    run.mark(3)
    for index in range(512):
        if index not in tasks:
            run.abort(index)
    run.wait_free(timeout=200000)
    run.counters()
    return run


def build_credits(seed=14, run=None):
    """Task-port traffic: many tasks of one bank served back to back while every slice looks up
    in that bank, then abort walks that wait for a full fence while the next services queue
    behind them."""
    run = run or Run("credits", seed)
    rng = run.random
    run.pressure(release_delay=10)
    setup_connections(run, range(4), range(4), burst=PAGE, outstanding=4)

    # 32 tasks of bank 0, each OPEN planning four one-page R2Ts; the answers complete R2Ts and
    # release pages on all ports at once, so completion and slot-free events follow each other
    run.mark(1)
    tasks = []
    for number in range(32):
        index = 4 * number
        port = number % 4
        conn = (number // 4) % 4
        run.open(index, port, conn, 4 * PAGE - 4 * rng.randrange(0, 64))
        tasks.append((index, port, conn))
    for round_index in range(4):
        for index, port, conn in tasks:
            run.answer(index, pdu_size=PAGE)
    for port in range(4):
        pending = {conn: run.remaining(port, conn) for conn in range(4)}
        while any(pending.values()):
            conn = rng.choice([conn for conn in range(4) if pending[conn]])
            length = min(pending[conn], rng.randint(1448, 8948))
            run.segment(port, conn, length)
            pending[conn] -= length
    run.start()
    run.wait_ports()
    run.wait_idle()
    for index, port, conn in tasks:
        run.abort(index)
    run.wait_free()

    # a held slice keeps the fence full: bw_ready stays low while port 0 writes a page of task
    # 128, so the pages that the aborts of tasks 132 and 136 free wait in the fence, the abort
    # walk of task 140 waits for room, and the reopening of 132 and the R2T completions queue
    # behind it in the bank's order
    run.mark(2)
    held = [128, 132, 136, 140]
    for number, index in enumerate(held):
        run.open(index, number, 0, 4 * PAGE)
    for index in held:
        run.wait_r2t(index, 4)
    run.wait(200)
    run.pressure(bw=0, release_delay=10)
    run.answer(128, pdu_size=PAGE)
    run.flush(0, 0)
    run.start(0x1)
    run.wait(300)
    for index in held[1:]:
        run.abort(index)
    run.open(132, 1, 0, 2 * PAGE)
    run.wait(500)
    # eight pages held, the other four of task 140 still in its slots, none of them free
    run.apb_read(ENGINE_BASE + 4 * ENGINE_FENCE_PAGES, 8)
    run.apb_read(REG_FREE_PAGES, 16384 - 16)
    run.r2t_count(132, 0)
    run.pressure(release_delay=10)
    run.wait_ports(0x1)
    run.wait_r2t(132, 2)
    for number in range(3):
        run.answer(128, pdu_size=PAGE)
    run.answer(132, pdu_size=PAGE)
    run.answer(132, pdu_size=PAGE)
    run.flush(0, 0, random_cuts(run, run.remaining(0, 0), 1448, 8948))
    run.flush(1, 0, random_cuts(run, run.remaining(1, 0), 1448, 8948))
    run.start(0x3)
    run.wait_ports(0x3)
    run.wait_idle()
    run.abort(128)
    run.abort(132)
    run.wait_free()
    run.counters()
    return run


def build_tags(seed=13, run=None):
    """Every lookup tag of a slice in use. While bw_ready is low nothing is written, so each run
    portion keeps its tag until its last word is accepted. A Data-Out PDU is sent as eight-byte
    segments, one run portion and one staging word each, up to a page boundary, then a beat
    that crosses it: as the first beat of a new run it takes two tags at once, or it follows one
    beat of its run. The number of single-word run portions before the crossing runs from 10 to
    18, past the 16 tags and the 16 staging entries."""
    run = run or Run("tags", seed)
    run.pressure()
    rounds = [(shape, singles) for shape in ("first", "second") for singles in range(10, 19)]
    for port in range(4):
        for conn in range(len(rounds)):
            # lane 4: data byte at buffer offset b travels in lane (b + 8) mod 16, so an
            # eight-byte segment fills half of one buffer word and the beat at 4088 crosses 4096
            run.conn(port, conn, True, True, lane=4)
            run.session(port, conn, 2 * PAGE, 1)
    task = 0
    for conn, (shape, singles) in enumerate(rounds):
        run.mark(conn + 1)
        tasks = []
        cuts = {}
        for port in range(4):
            index = task + port
            run.open(index, port, conn, 2 * PAGE)
            pdus = run.answer(index)
            assert len(pdus) == 1 and pdus[0].dsl == 2 * PAGE
            # 48 bytes of BHS and 4 of header digest come before the data
            crossing = PAGE - 8 if shape == "first" else PAGE - 16
            first = 52 + crossing - 8 * singles
            cuts[port] = ([8] * singles + [16 if shape == "first" else 24])
            run.segment(port, conn, first)
            tasks.append(index)
        task += 4
        run.start()
        run.wait_ports()
        run.wait(100)
        run.pressure(bw=0)
        for port in range(4):
            for length in cuts[port]:
                run.segment(port, conn, length)
            run.segment(port, conn, run.remaining(port, conn))
        run.start()
        run.wait(300)
        run.pressure()
        run.wait_ports()
        run.wait_idle()
        for index in tasks:
            assert run.engine.tasks[index].handoffs and len(run.engine.tasks[index].handoffs) == 2
            run.abort(index)
    run.wait_free()
    run.counters()
    return run


def traffic(run, ports, first_task, tasks_per_port, rng, conns=(0, 1, 2)):
    """Data-Out tasks and ringed PDUs on every port, cut into random segments."""
    task = first_task
    for port in ports:
        for number in range(tasks_per_port):
            conn = conns[number % len(conns)]
            run.open(task, port, conn, 4 * rng.randrange(1000, 6000))
            run.nop(port, conn, dsl=rng.randrange(1, 200))
            run.answer(task, pdu_size=4 * rng.randrange(500, 2048))
            task += 1
        pending = {conn: run.remaining(port, conn) for conn in conns}
        while any(pending.values()):
            conn = rng.choice([conn for conn in conns if pending[conn]])
            length = min(pending[conn], rng.randint(200, 3000))
            run.segment(port, conn, length)
            pending[conn] -= length
    return task


def configure(run, rng, conns=range(4)):
    setup_connections(run, range(4), conns, burst=1 << 20, outstanding=4,
                      lanes=lambda port, conn: 4 * rng.randrange(4))
    setup_rings(run, range(4))


def end_tasks(run, first, last):
    for index in range(first, last):
        if index in run.engine.tasks and run.engine.tasks[index].open:
            run.abort(index)


def build_limits(seed=12):
    """The pool at its deepest, the task-port credits run out, every lookup tag in use, and
    connection resets while a PDU is in progress, one after the other, each from a core reset."""
    run = Run("limits", seed)
    build_pool_dry(run=run)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    build_credits(run=run)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    build_tags(run=run)
    run.reset(RESET_CORE, 40000)
    run.wait_free()
    # events of the reset's probes
    run.events()
    build_conn_reset(run)
    return run


def build_reset_core(seed=7):
    run = Run("reset_core", seed)
    rng = run.random
    run.pressure(release_delay=40)
    configure(run, rng)

    # core reset alone in mid-traffic, twice so that the handshake toggles have both values
    for number in range(2):
        run.mark(1 + number)
        traffic(run, range(4), 0, 3, rng)
        run.start()
        run.wait(1500 + 700 * number)
        run.reset(RESET_CORE, 40000)
        for port in range(4):
            run.apb_read(slice_reg(port, RING_SIZE), 0)
            run.apb_read(slice_reg(port, CONN_CTRL + 1), 0)
        run.apb_read(REG_POOL_BASE, 0)
        run.apb_read(SESSION_BASE + 4 * 65, 0)
        run.wait_free()
        configure(run, rng)
        last = traffic(run, range(4), 0, 2, rng)
        run.start()
        run.wait_ports()
        run.wait_idle()
        run.ring_drain()
        end_tasks(run, 0, last)
    run.wait_free()
    run.counters()

    # a long core reset with an APB access started inside it
    run.mark(3)
    run.reset(RESET_CORE, 200000)
    run.wait_free()
    run.apb_read(SESSION_BASE + 4 * 255, 0)
    run.counters()
    return run


def build_reset_apb(seed=8):
    run = Run("reset_apb", seed)
    rng = run.random
    run.pressure(release_delay=40)
    configure(run, rng)

    # APB reset alone in mid-traffic: the traffic and the core registers carry on untouched
    run.mark(1)
    last = traffic(run, range(4), 0, 4, rng)
    run.start()
    for number in range(3):
        run.wait(600 + 300 * number)
        run.reset(RESET_APB, 40000)
        run.apb_read(SESSION_BASE + 4 * 65, (1 << 31) | (4 << 24) | (1 << 20))
        run.apb_read(slice_reg(2, RING_SIZE), 1 << 16)
    run.wait_ports()
    run.wait_idle()
    run.ring_drain()
    end_tasks(run, 0, last)

    # an APB reset in every APB cycle of a write and of a read
    run.mark(2)
    for phase in range(9):
        run.reset_apb_phase(RESET_APB, True, SESSION_BASE + 4 * 200, 0x81000200, phase)
        run.reset_apb_phase(RESET_APB, False, SESSION_BASE + 4 * 200, 0, phase)
        run.reset_apb_phase(RESET_APB, False, slice_reg(2, RING_RPTR), 0, phase)
    run.wait_free()
    run.counters()
    return run


def build_reset_both(seed=9):
    run = Run("reset_both", seed)
    rng = run.random
    run.pressure(release_delay=40)
    configure(run, rng)

    # both resets together in mid-traffic at the minimum length, then traffic again
    for number in range(2):
        run.mark(1 + number)
        traffic(run, range(4), 0, 3, rng)
        run.start()
        run.wait(1200 + 900 * number)
        run.reset(RESET_CORE | RESET_APB, 40000)
        run.wait_free()
        configure(run, rng)
        last = traffic(run, range(4), 0, 2, rng)
        run.start()
        run.wait_ports()
        run.wait_idle()
        run.ring_drain()
        end_tasks(run, 0, last)

    # both together in some cycles of an APB write and read
    run.mark(3)
    for phase in range(0, 82, 6):
        run.reset_apb_phase(RESET_CORE | RESET_APB, phase % 12 == 0, slice_reg(1, RING_RPTR),
                            0x00012340, phase)
    configure(run, rng)
    last = traffic(run, range(4), 0, 1, rng)
    run.start()
    run.wait_ports()
    run.wait_idle()
    end_tasks(run, 0, last)
    run.wait_free()
    run.counters()
    return run


def build_reset_phase(seed=10):
    run = Run("reset_phase", seed)
    # a core reset in every core cycle of an APB write and of an APB read
    run.mark(1)
    for phase in range(82):
        run.reset_apb_phase(RESET_CORE, True, slice_reg(1, RING_RPTR), 0x00045670, phase)
    for phase in range(82):
        run.reset_apb_phase(RESET_CORE, False, slice_reg(1, RING_RPTR), 0, phase)
    run.wait_free()
    return run


def build_reset_random(seed=11):
    run = Run("reset_random", seed)
    rng = run.random
    run.pressure(bw=80, ho=70, r2t=80, release_delay=60, gap=5)
    configure(run, rng)

    # from a random start state: traffic, then resets of random kind and place
    for number in range(3):
        run.mark(1 + number)
        traffic(run, range(4), 0, 2, rng)
        run.start()
        run.wait(rng.randrange(300, 2500))
        kind = [RESET_CORE, RESET_APB, RESET_CORE | RESET_APB][number]
        run.reset(kind, 40000 + rng.randrange(0, 20000))
        if kind & RESET_CORE:
            run.wait_free()
            configure(run, rng)
        else:
            run.wait_ports()
            run.wait_idle()
            end_tasks(run, 0, 8)
    last = traffic(run, range(4), 0, 2, rng)
    run.start()
    run.wait_ports()
    run.wait_idle()
    run.ring_drain()
    end_tasks(run, 0, last)
    run.wait_free()
    run.counters()
    return run


def build_banks(seed=15):
    """The run of make bench-banks, which builds the bench at 2 and 8 banks. Every task index is
    below 256, so the case holds at any bank count."""
    run = Run("banks", seed)
    rng = run.random
    run.pressure(release_delay=10)
    setup_connections(run, range(4), range(2), burst=1 << 20, outstanding=4)
    setup_rings(run, range(4))

    # EVENT words: an OPEN refused for want of a session (0xD6800005) and a data digest error
    run.mark(1)
    run.open(5, 1, 40, PAGE, refused=True)
    run.nop(2, 0, dsl=100, corrupt_data=True)
    run.flush(2, 0)
    run.start(0x4)
    run.wait_ports(0x4)
    run.ring_drain(0x4)
    run.events()

    # OPEN of task 3 and one Data-Out of a page at offset 0, TTT 0x00010003
    run.mark(2)
    run.open(3, 0, 1, PAGE)
    pdus = run.answer(3, pdu_size=PAGE)
    assert pdus[0].target_tag() == 0x00010003
    run.flush(0, 1)
    run.start(0x1)
    run.wait_ports(0x1)
    run.wait_idle(timeout=20000)
    run.counters()

    # tasks in every bank up to eight, from every port
    run.mark(3)
    tasks = list(range(8)) + list(range(248, 256))
    tasks.remove(3)
    for number, index in enumerate(tasks):
        port = number % 4
        conn = (number // 4) % 2
        run.open(index, port, conn, 4 * rng.randrange(1000, 5000))
        run.answer(index, pdu_size=4 * rng.randrange(500, 2048))
    for port in range(4):
        pending = {conn: run.remaining(port, conn) for conn in range(2)}
        while any(pending.values()):
            conn = rng.choice([conn for conn in range(2) if pending[conn]])
            length = min(pending[conn], rng.randint(200, 3000))
            run.segment(port, conn, length)
            pending[conn] -= length
    run.start()
    run.wait_ports()
    run.wait_idle()
    for index in tasks + [3]:
        run.abort(index)
    run.wait_free()
    run.counters()
    return run


# connection resets in the middle of a PDU

CUT_BHS = 0
CUT_DATA = 2


def beat_cut(run, port, conn, before, pdu, region, lowest):
    """Length of an open segment that stops between two beats: `before` bytes ahead of the PDU,
    then the PDU up to the first beat end at least `lowest` bytes into its BHS or data segment.
    Gives the length and the bytes of that region sent."""
    _, _, data_start, data_end, _ = pdu.regions()
    start = 0 if region == CUT_BHS else data_start
    lane = (run.lanes.get((port, conn), 0) + before) % 16
    offset = start + lowest
    while (lane + offset) % 16:
        offset += 1
    assert start < offset < (48 if region == CUT_BHS else data_end)
    return before + offset, offset - start


def control_word(header_digest, data_digest):
    return int(header_digest) | int(data_digest) << 1


def build_conn_reset(run):
    """Connection resets applied while a PDU of the connection is in progress: between two
    segments, and between two beats of one segment, on every port. Every connection's task has
    an EDTL of 8192 at MaxBurstLength 4096 and MaxOutstandingR2T 1, so R2T 1 comes only once the
    Data-Out that ends R2T 0 has been placed; after a reset the connection sends that Data-Out
    again, whole, and it must be placed and its page handed off."""
    run.pressure()
    # no digests, both, header only, data only
    digests = [(False, False), (True, True), (True, False), (False, True)]
    tasks = []

    def setup(port, conn, lane):
        header_digest, data_digest = digests[port]
        run.conn(port, conn, header_digest, data_digest, lane=lane)
        run.session(port, conn, PAGE, 1)
        index = len(tasks)
        tasks.append((index, port, conn))
        run.open(index, port, conn, 2 * PAGE)
        return index

    def reset(port, conn, lane=0):
        header_digest, data_digest = digests[port]
        run.conn(port, conn, header_digest, data_digest, lane=lane, reset=True, drop=True)

    def control(port):
        return control_word(*digests[port])

    # controls: a connection reset between two segments, alone, and a connection stopped between
    # two beats of a segment while that reset is applied, whose segment then goes on
    run.mark(0)
    plans = []
    for port in range(4):
        between, paused = 1, 2
        t_between = setup(port, between, 4 * ((port + 1) % 4))
        t_paused = setup(port, paused, 4 * port)
        pdu = data_out(run, t_between, 0, PAGE, True, 0)
        cut_between = 301 + 44 * port
        run.segment(port, between, pdu.regions()[2] + cut_between)
        pdu = data_out(run, t_paused, 0, PAGE, True, 0)
        length, cut_paused = beat_cut(run, port, paused, 0, pdu, CUT_DATA, 500 + 64 * port)
        run.segment(port, paused, length, open_end=True)
        plans.append((port, between, t_between, cut_between, paused, t_paused, cut_paused))
    run.start()
    run.wait_ports()
    for port, between, _, _, _, _, _ in plans:
        reset(port, between, lane=8)
        run.conn_state(port, between, control(port), poll=True)
    for port, between, t_between, _, paused, _, _ in plans:
        run.segment(port, paused, run.remaining(port, paused))
        data_out(run, t_between, 0, PAGE, True, 0)
        run.flush(port, between, random_cuts(run, run.remaining(port, between), 200, 3000))
    run.start()
    run.wait_ports()
    for port, between, t_between, cut_between, paused, t_paused, cut_paused in plans:
        run.conn_reset_check(port, paused, t_paused, 2, CUT_DATA, cut_paused)
        run.conn_reset_check(port, between, t_between, 0, CUT_DATA, cut_between)

    # three connections a port with resets pending at once. One stops between two beats of its
    # segment, inside the BHS or the data of a Data-Out; the port's stream carries one segment at
    # a time, so the other two stop at the ends of earlier segments, one inside a BHS and one
    # inside data. bw_ready is held low over the last beats of the open segment, so the slice
    # keeps beats and the resets, written back to back, stay pending until it is released. The
    # connection stopped between two beats is the lowest, the middle and the highest index of
    # the three in turn, and its reset is written first, last and in the middle.
    for rnd in range(3):
        run.mark(1 + rnd)
        base = 8 + 8 * rnd
        plans = []
        for port in range(4):
            conns = [base, base + 1, base + 2]
            paused = conns[rnd]
            others = [conn for conn in conns if conn != paused]
            if port % 2:
                others.reverse()
            in_bhs, in_data = others
            index = {conn: setup(port, conn, 4 * ((port + conn) % 4)) for conn in conns}

            # a Data-Out stops inside its BHS at the end of a segment
            data_out(run, index[in_bhs], 0, PAGE, True, 0)
            cut_bhs = 5 + 13 * rnd + 3 * port
            run.segment(port, in_bhs, cut_bhs)

            # a Data-Out whole, then the next stops inside its data at the end of a segment
            first = data_out(run, index[in_data], 0, 1024, False, 0)
            second = data_out(run, index[in_data], 1024, PAGE - 1024, True, 0)
            cut_data = 100 + 37 * rnd + 11 * port
            run.segment(port, in_data, len(first.build()) + second.regions()[2] + cut_data)

            # a Data-Out whole, then the next stops between two beats of the segment
            first = data_out(run, index[paused], 0, PAGE // 2, False, 0)
            second = data_out(run, index[paused], PAGE // 2, PAGE // 2, True, 0)
            before = len(first.build())
            region = CUT_BHS if (port + rnd) % 2 == 0 else CUT_DATA
            if region == CUT_BHS:
                lane = (run.lanes.get((port, paused), 0) + before) % 16
                options = [offset for offset in range(4, 48, 4) if (lane + offset) % 16 == 0]
                lowest = options[(port + rnd) % len(options)]
                hold = (lane + lowest) // 16 + 5
            else:
                lowest = 200 + 96 * rnd + 16 * port
                hold = 8
            length, cut_paused = beat_cut(run, port, paused, before, second, region, lowest)
            run.segment(port, paused, length, open_end=True, hold_beats=hold)
            order = [[paused, in_bhs, in_data], [in_bhs, in_data, paused],
                     [in_data, paused, in_bhs]][rnd]
            plans.append((port, order, index, paused, region, cut_paused, in_bhs, cut_bhs,
                          in_data, cut_data))
        run.start()
        run.wait_ports()
        for port, order, _, _, _, _, _, _, _, _ in plans:
            for conn in order:
                reset(port, conn)
        for port, order, _, _, _, _, _, _, _, _ in plans:
            for conn in order:
                run.conn_state(port, conn, 1 << 31 | control(port))
        run.bw_hold(0xF, False)
        for port, order, _, _, _, _, _, _, _, _ in plans:
            for conn in order:
                run.conn_state(port, conn, control(port), poll=True)

        # each sends its Data-Out again, whole, from lane 0 of its next beat; the open segment
        # goes on with it
        for port, order, index, paused, _, _, in_bhs, _, in_data, _ in plans:
            data_out(run, index[paused], PAGE // 2, PAGE // 2, True, 0)
            run.segment(port, paused, run.remaining(port, paused))
            data_out(run, index[in_bhs], 0, PAGE, True, 0)
            data_out(run, index[in_data], 1024, PAGE - 1024, True, 0)
            for conn in (in_bhs, in_data):
                run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 100, 2000))
        run.start()
        run.wait_ports()
        for port, order, index, paused, region, cut_paused, in_bhs, cut_bhs, in_data, cut_data \
                in plans:
            run.conn_reset_check(port, paused, index[paused], 1, region, cut_paused, pending=3)
            run.conn_reset_check(port, in_bhs, index[in_bhs], 0, CUT_BHS, cut_bhs, pending=3)
            run.conn_reset_check(port, in_data, index[in_data], 0, CUT_DATA, cut_data,
                                 pending=3)

    # every task ends: R2T 1 answered, no R2T after it, every page back, counters and events
    run.stop_on_error()
    run.mark(4)
    for port in range(4):
        for index, task_port, conn in tasks:
            if task_port == port:
                run.answer(index, r2tsn=1)
                run.flush(port, conn, random_cuts(run, run.remaining(port, conn), 500, 3000))
    run.start()
    run.wait_ports()
    run.wait_idle()
    for index, _, _ in tasks:
        run.r2t_count(index, 2)
    run.wait_free()
    # sweeps ended, no event queued, R2T generator idle
    run.apb_read(REG_STATUS, 0x5, 0x7)
    run.events()
    run.counters()
    return run


BUILDERS = {
    "workload": build_workload,
    "split": build_split,
    "commands": build_commands,
    "abort": build_abort,
    "largest": build_largest,
    "backpressure": build_backpressure,
    "limits": build_limits,
    "banks": build_banks,
    "reset_core": build_reset_core,
    "reset_apb": build_reset_apb,
    "reset_both": build_reset_both,
    "reset_phase": build_reset_phase,
    "reset_random": build_reset_random,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, builder in BUILDERS.items():
        if args.only and name not in args.only:
            continue
        run = builder()
        words = run.write(os.path.join(args.out, name + ".hex"))
        print("%s: %d words, %d PDUs, %d R2Ts, %d hand-offs" % (name, words, len(run.pdus),
                                                             len(run.r2t_expect),
                                                             len(run.ho_expect)))


if __name__ == "__main__":
    main()
