# ==========================================================================
# driver.py : port drivers and architectural checker for the model
# ==========================================================================

import random
from collections import deque

from oban_model import (Unit, Op, ModelError, MASK32, VALU, STORE, REDUCE, XLANE, BRANCH,
                        LOAD, CONFIG, SOURCES, SEL, is_compare, valu_thread,
                        reduce_values, xlane_result, branch_taken, pack_pass,
                        unpack_pass, op_word)


def load_tag(simd, wave, reg, p):
    return (simd << 10) | (wave << 7) | (reg << 2) | p


# --------------------------------------------------------------------------
# Architectural reference
# --------------------------------------------------------------------------

class Architecture:
    """Applies ops in acceptance order, with no timing at all."""

    def __init__(self):
        self.poison()
        self.mask = {}
        self.stores = deque()
        self.branches = deque()
        self.reads = deque()
        self.ops = 0
        self.clear_edge = None
        self.collectors = [2] * 4

    def poison(self):
        self.vrf = {}
        self.srf = {}

    def reset(self, num_collectors):
        self.poison()
        self.mask = {}
        self.stores.clear()
        self.branches.clear()
        self.reads.clear()
        self.ops = 0
        self.clear_edge = None
        self.collectors = [num_collectors] * 4

    def lane_mask(self, s, w):
        return self.mask.get((s, w), MASK32)

    def load(self, s, w, r, values):
        self.vrf[(s, w, r)] = list(values)

    def reg(self, s, w, r):
        v = self.vrf.get((s, w, r))
        if v is None or any(x is None for x in v):
            return None
        return v

    def accept(self, op, edge):
        # a clearing write acts one edge after its own acceptance and wins over that count
        if edge != self.clear_edge:
            self.ops = (self.ops + 1) & MASK32
        s, w = op.simd, op.wave
        if op.cls == VALU:
            n = SOURCES[op.opcode]
            srcs = [self.reg(s, w, op.src[j]) for j in range(n)]
            if any(x is None for x in srcs):
                raise ModelError('program reads an unwritten register (simd %d wave %d op %s)'
                                 % (s, w, op.src[:n]))
            a = srcs[0]
            b = srcs[1] if n > 1 else [0] * 32
            c = srcs[2] if n > 2 else [0] * 32
            m = self.lane_mask(s, w)
            out = [valu_thread(op.opcode, a[t], b[t], c[t], (m >> t) & 1) for t in range(32)]
            if is_compare(op.opcode):
                word = 0
                for t in range(32):
                    word |= out[t] << t
                self.mask[(s, w)] = word
            else:
                self.vrf[(s, w, op.dst)] = out
        elif op.cls == STORE:
            v = self.reg(s, w, op.src[0])
            if v is None:
                raise ModelError('store of an unwritten register')
            self.stores.append((s, w, v, self.lane_mask(s, w)))
        elif op.cls == REDUCE:
            v = self.reg(s, w, op.src[0])
            if v is None:
                raise ModelError('reduction of an unwritten register')
            self.srf[(s, w, op.scalar)] = reduce_values(op.rop, v)
        elif op.cls == XLANE:
            v = self.reg(s, w, op.src[0])
            if v is None:
                raise ModelError('cross-lane op on an unwritten register')
            res = xlane_result(op.pattern, op.select, [tuple(v[8 * p:8 * p + 8]) for p in range(4)])
            self.vrf[(s, w, op.dst)] = [x for p in res for x in p]
        elif op.cls == BRANCH:
            a = self.srf.get((s, w, op.scalar))
            if a is None:
                raise ModelError('branch on an unwritten scalar')
            taken = branch_taken(op.cond, a, op.imm)
            self.branches.append((int(taken) << 14) | (s << 12) | (w << 9) | op.tag)
        elif op.cls == CONFIG:
            if op.top:
                if op.write:
                    if op.addr == 1:
                        self.ops = 0
                        self.clear_edge = edge + 1
                else:
                    self.reads.append([0x4F424E01, self.ops, None, 0][op.addr])
            else:
                if op.write:
                    if op.addr == 0:
                        self.collectors[s] = op.data & 3
                else:
                    self.reads.append([self.collectors[s], None, None, 0][op.addr])


# --------------------------------------------------------------------------
# Port driver
# --------------------------------------------------------------------------

class Driver:
    def __init__(self, num_collectors=2, seed=1, garbage=False, wave_frees_with_collector=False):
        self.unit = Unit(num_collectors, wave_frees_with_collector)
        self.num_collectors = num_collectors
        self.arch = Architecture()
        self.plan = Architecture()
        self.rng = random.Random(seed)
        self.garbage = garbage
        self.cycle = 0
        self.rst_n = 0
        self.st_ready = lambda t: 1
        self.ld_idle = 0.0
        self.ld_force = False
        self.ops = deque()
        self.cur = None
        self.cur_data = None
        self.wait = 0
        self.loads = deque()
        self.credits = 0
        self.inputs = []
        self.expect = []
        self.accepted = []
        self.st_pass = []
        self.rb_beats = []

    # stimulus queues
    # The plan applies every op and load as it is queued, so a program can
    # aim a branch at the exact value of a scalar. A reset that drops queued
    # ops leaves the plan ahead of the unit.
    def op(self, word, gap=0, data=None):
        self.plan.accept(Op(word), 0)
        if data is not None:
            self.plan.load(*data)
        self.ops.append((word, gap, data))

    # A LOAD op writes its register in op order. Its four returns are queued
    # when it is accepted, so they never come before it and come in LOAD order.
    def load_reg(self, simd, wave, reg, values, gap=0):
        self.op(op_word(LOAD, simd, wave, dst=reg), gap, (simd, wave, reg, list(values)))

    def random_reg(self):
        return [self.rng.getrandbits(32) for _ in range(32)]

    def planned_scalar(self, simd, wave, scalar):
        return self.plan.srf[(simd, wave, scalar)]

    def planned_mask(self, simd, wave):
        return self.plan.lane_mask(simd, wave)

    def planned_reg(self, simd, wave, reg):
        return self.plan.reg(simd, wave, reg)

    # one cycle
    def tick(self):
        u = self.unit
        t = self.cycle
        rng = self.rng
        outs = u.outputs()

        if self.cur is None and self.ops:
            self.cur, self.wait, self.cur_data = self.ops.popleft()
        op_valid = 0
        op_data = 0
        if self.cur is not None:
            if self.wait > 0:
                self.wait -= 1
            else:
                op_valid = 1
                op_data = self.cur
        if not op_valid and self.garbage:
            op_data = rng.getrandbits(96)

        port_open = self.rst_n and u.s1 and u.s2 and u.s3
        ld_valid = 0
        ld_tag = 0
        ld_data = 0
        if self.loads and self.credits > 0 and rng.random() >= self.ld_idle:
            ld_tag, ld_data = self.loads.popleft()
            ld_valid = 1
            self.credits -= 1
        elif self.ld_force and not port_open:
            ld_valid = 1
            ld_tag = rng.getrandbits(12)
            ld_data = rng.getrandbits(256)
        elif self.garbage:
            ld_tag = rng.getrandbits(12)
            ld_data = rng.getrandbits(256)

        st_ready = int(self.st_ready(t))
        ins = {'rst_n': self.rst_n, 'op_valid': op_valid, 'op_data': op_data,
               'ld_valid': ld_valid, 'ld_data': ld_data, 'ld_tag': ld_tag,
               'st_ready': st_ready}
        ev = u.step(ins)

        # architectural side
        if ev['accept'] is not None:
            self.arch.accept(ev['accept'], t + 1)
            if self.cur_data is not None:
                s, w, r, values = self.cur_data
                self.arch.load(s, w, r, values)
                for p in range(4):
                    self.loads.append((load_tag(s, w, r, p), pack_pass(values[8 * p:8 * p + 8])))
            self.accepted.append((t + 1, op_data))
            self.cur = None
            self.cur_data = None
        if outs['st_valid'] and st_ready and self.rst_n:
            self.st_pass.append((t, outs['st_data'], outs['st_mask']))
            if len(self.st_pass) == 4:
                self.check_store()
        if outs['br_valid']:
            self.check_branch_link(outs['br_data'])
        if not self.rst_n:
            # Returns of loads requested before the reset are never sent,
            # including those still on their way from memory.
            self.credits = 0
            self.loads.clear()
            self.st_pass = []
            self.rb_beats = []
            self.arch.reset(self.num_collectors)
        else:
            self.credits += outs['ld_credit']
        if self.credits > 4:
            raise ModelError('load sender holds more than four credits')

        self.inputs.append(ins)
        for k in ('st_data', 'st_mask', 'br_data'):
            if outs[k] is None:
                raise ModelError('expected output %s unknown in cycle %d' % (k, t))
        outs['care'] = 0 if t == 0 else 1
        self.expect.append(outs)
        self.cycle += 1
        return ev

    # checks against the architectural reference
    def check_store(self):
        passes = self.st_pass
        self.st_pass = []
        if not self.arch.stores:
            raise ModelError('store left east with none expected (cycle %d)' % self.cycle)
        s, w, v, m = self.arch.stores.popleft()
        for p, (t, data, mask) in enumerate(passes):
            exp_mask = 0
            for j in range(8):
                if (m >> (8 * p + j)) & 1:
                    exp_mask |= 0xF << (4 * j)
            if data != pack_pass(v[8 * p:8 * p + 8]) or mask != exp_mask:
                raise ModelError('store pass %d of simd %d wave %d differs from the '
                                 'architectural result (cycle %d)' % (p, s, w, t))

    def check_branch_link(self, data):
        if data >> 15:
            beat = (data >> 13) & 3
            if beat != len(self.rb_beats):
                raise ModelError('readback beat out of order')
            self.rb_beats.append(data & 0xFFF)
            if beat == 2:
                value = self.rb_beats[0] | (self.rb_beats[1] << 12) | (self.rb_beats[2] << 24)
                self.rb_beats = []
                if not self.arch.reads:
                    raise ModelError('readback with no read')
                exp = self.arch.reads.popleft()
                if exp is not None and exp != value:
                    raise ModelError('readback 0x%08x, architectural 0x%08x' % (value, exp))
        else:
            if not self.arch.branches:
                raise ModelError('branch outcome with no branch')
            exp = self.arch.branches.popleft()
            if exp != data:
                raise ModelError('branch outcome 0x%04x, architectural 0x%04x (cycle %d)'
                                 % (data, exp, self.cycle))

    # run control
    def run(self, n):
        for _ in range(n):
            self.tick()

    def flush(self, limit=100000):
        n = 0
        while self.ops or self.cur is not None or self.loads:
            self.tick()
            n += 1
            if n > limit:
                raise ModelError('sender stuck')

    def idle(self):
        return (not self.unit.busy() and self.credits == 4 and not self.ops
                and self.cur is None and not self.loads and self.unit.owed == 0
                and not self.unit.ld_credit)

    def drain(self, limit=20000, settle=2):
        self.flush(limit)
        n = 0
        while not self.idle():
            self.tick()
            n += 1
            if n > limit:
                raise ModelError('unit does not drain')
        self.run(settle)

    def reset(self, low=4, settle=4):
        self.plan.reset(self.num_collectors)
        self.rst_n = 0
        self.run(low)
        self.rst_n = 1
        self.run(settle)

    def finish(self):
        if self.arch.stores or self.arch.branches or self.arch.reads:
            raise ModelError('results still expected at the end: %d stores, %d branches, %d reads'
                             % (len(self.arch.stores), len(self.arch.branches),
                                len(self.arch.reads)))
