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
                       OP_TEXT_REQ, TTT_NONE, PAGE, WINDOW, MAX_EDTL, MAX_DATA_SEGMENT, crc32c,
                       pattern)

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

# segment list entries
SEG_DATA = 0
SEG_STOP = 1

# reset kinds
RESET_CORE = 1
RESET_APB = 2
RESET_BOTH = 3

# registers
REG_POOL_BASE = 0x008
REG_FREE_PAGES = 0x00C
SESSION_BASE = 0x0800
ENGINE_BASE = 0x2000


def slice_reg(port, index):
    return 0x1000 + 0x400 * port + 4 * index


RING_BASE_LO = 0x00
RING_BASE_HI = 0x01
RING_SIZE = 0x02
RING_RPTR = 0x03
RING_WPTR = 0x04
CONN_CTRL = 0x40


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
        self.pending_rounds = {}

    def fresh_model(self):
        self.slices = [SliceModel(port) for port in range(4)]
        self.engine = EngineModel()
        self.sessions = {}
        self.reported_r2t = {}
        self.reported_ho = {}
        self.ring_taken = [0] * 4
        self.digests = {}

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
        self.op(line((OP_POOL, 8), (base, 14)))

    def session(self, port, conn, burst, outstanding_limit):
        self.engine.session(port, conn, burst, outstanding_limit)
        self.sessions[(port, conn)] = (burst, outstanding_limit)
        self.op(line((OP_SESSION, 8), (port, 2), (conn, 6), (burst, 24), (outstanding_limit, 5)))

    def conn(self, port, conn, header_digest=True, data_digest=True, lane=0, reset=False):
        control = int(header_digest) | int(data_digest) << 1 | int(reset) << 31
        self.op(line((OP_CONN, 8), (port, 2), (conn, 6), (lane, 4), (control, 32)))
        state = self.slices[port].conns[conn]
        if reset:
            state.stopped = False
        self.digests[(port, conn)] = (header_digest, data_digest)

    def ring(self, port, base, size, consume=True):
        self.op(line((OP_RING, 8), (port, 2), (int(consume), 1), (0, 5), (base, 40), (size, 25)))

    def ring_hold(self, port, hold):
        self.op(line((OP_RING_HOLD, 8), (port, 2), (int(hold), 1)))

    def pressure(self, bw=100, ho=100, r2t=100, release_delay=8, gap=0, cmd=100):
        self.op(line((OP_PRESSURE, 8), (bw, 8), (ho, 8), (r2t, 8), (release_delay, 16),
                     (gap, 8), (cmd, 8)))

    def release_hold(self, hold):
        self.op(line((OP_RELEASE_HOLD, 8), (int(hold), 1)))

    def wait(self, cycles):
        self.op(line((OP_WAIT, 8), (cycles, 32)))

    def window(self, start):
        self.op(line((OP_WINDOW, 8), (int(start), 1)))

    def wait_free(self, timeout=40000):
        self.op(line((OP_WAIT_FREE, 8), (timeout, 32)))

    def wait_r2t(self, task, count, timeout=20000):
        self.op(line((OP_WAIT_R2T, 8), (task, 9), (count, 16), (timeout, 32)))

    def wait_ho(self, task, count, timeout=20000):
        self.op(line((OP_WAIT_HO, 8), (task, 9), (count, 16), (timeout, 32)))

    def reset(self, kind, length_ps, traffic_kept=False):
        self.op(line((OP_RESET, 8), (kind, 4), (length_ps, 32)))
        if kind & RESET_CORE:
            self.epoch += 1
            self.fresh_model()

    def expect_stall(self, port, cycles):
        self.op(line((OP_EXPECT_STALL, 8), (port, 2), (cycles, 32)))

    def reset_apb_phase(self, kind, write, addr, data, phase):
        self.op(line((OP_RESET_APB_PHASE, 8), (kind, 4), (int(write), 1), (addr, 16), (data, 32),
                     (phase, 16)))

    def open(self, task, port, conn, edtl, itt=None, refused=False):
        if itt is None:
            itt = self.itt_next
            self.itt_next += 0x10
        self.op(line((OP_CMD, 8), (0, 2), (task, 9), (port, 2), (conn, 6), (itt, 32), (edtl, 25),
                     (int(refused), 1)))
        result = self.engine.open(task, port, conn, itt, edtl)
        assert (result is None) == refused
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
        self.op(line((OP_RING_DRAIN, 8), (mask, 4), (timeout, 32)))

    # stream
    def add_pdu(self, pdu):
        header_digest, data_digest = self.digests.get((pdu.port, pdu.conn), (True, True))
        pdu.header_digest = header_digest
        pdu.data_digest = data_digest
        if pdu.solicited:
            pdu.gen = self.engine.tasks[pdu.task].gen
        self.slices[pdu.port].add_pdu(pdu)
        self.pdus.append((pdu, self.epoch))
        return pdu

    def segment(self, port, conn, length, gap=0):
        self.segs[port].append(line((SEG_DATA, 8), (conn, 6), (length, 16), (gap, 16)))
        self.slices[port].segment(conn, length)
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

    def collect(self):
        for model in self.slices:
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
                exact = task.edtl <= WINDOW or PAGE % task.burst == 0
                self.r2t_expect.append((index, r2tsn, task.port, task.conn, task.itt, offset,
                                        length if exact else 0, self.epoch))
            self.reported_r2t[index] = len(task.r2ts)
            reported = self.reported_ho.get(index, 0)
            for slot, window, length, last in task.handoffs[reported:]:
                self.ho_expect.append((index, slot, window, length, last, self.epoch))
            self.reported_ho[index] = len(task.handoffs)

    def auto_release(self, index):
        task = self.engine.tasks.get(index)
        if task is None:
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
                 (epoch, 8), (int(pdu.final), 1)),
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
        for task, r2tsn, port, conn, itt, offset, length, epoch in self.r2t_expect:
            body.append(line((task, 9), (r2tsn, 16), (port, 2), (conn, 6), (itt, 32),
                             (offset, 25), (length, 17), (epoch, 8)))
        ho_off = 8 + len(body)
        for task, slot, window, length, last, epoch in self.ho_expect:
            body.append(line((task, 9), (slot, 4), (window, 8), (length, 13), (int(last), 1),
                             (epoch, 8)))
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

def build_workload(seed=1, tasks_per_port=44):
    run = Run("workload", seed)
    rng = run.random
    run.pressure()
    for port in range(4):
        for conn in range(64):
            run.conn(port, conn, True, True, rng.randrange(16))
            run.session(port, conn, 1 << 20, 4)
    setup_rings(run, range(4))

    plans = []
    task = 0
    for port in range(4):
        conns = list(range(64))
        rng.shuffle(conns)
        for number in range(tasks_per_port):
            conn = conns[number % 64]
            edtl = MAX_DATA_SEGMENT * rng.choice([1, 1, 2, 2, 3])
            plans.append((port, conn, task, edtl))
            task += 1
    for port, conn, index, edtl in plans:
        run.open(index, port, conn, edtl)
    for port in range(4):
        for conn in range(64):
            run.command(port, conn, edtl=0)
    for port, conn, index, edtl in plans:
        run.command(port, conn, edtl=edtl)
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
    return run


def build_split(seed=2):
    run = Run("split", seed)
    rng = run.random
    run.pressure()
    setup_connections(run, range(4), range(8), burst=1 << 20, outstanding=2)
    setup_rings(run, range(4))

    # every segment length mod 4 with cuts inside the BHS, the header digest, data and data digest
    run.mark(1)
    task = 0
    for port in range(4):
        conn = 0
        run.conn(port, conn, True, True, lane=port * 5 % 16)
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
            run.conn(port, conn, True, True, lane=rng.randrange(16))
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
    run.wait_ports()
    run.wait_idle()

    # page crossings: PDUs that start and end at odd offsets across 4 KiB boundaries
    run.mark(3)
    for port in range(4):
        conn = 4
        run.conn(port, conn, True, True, lane=rng.randrange(16))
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
        run.conn(port, conn, True, True, lane=rng.randrange(16))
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
    run.ring_drain()
    run.apb_read(REG_FREE_PAGES, 16384)
    return run


BUILDERS = {
    "workload": build_workload,
    "split": build_split,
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
