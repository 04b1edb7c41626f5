# ==========================================================================
# oban_model.py : OBAN-CU cycle model at the ports
# ==========================================================================

from collections import Counter

MASK32 = 0xFFFFFFFF

NOP, VALU, STORE, REDUCE, XLANE, BRANCH, LOAD, CONFIG = 0, 1, 2, 3, 4, 5, 6, 15

EMPTY, INFLIGHT, FULL = 0, 1, 2

# sources used by each VALU opcode
SOURCES = [1, 2, 2, 3, 2, 2, 2, 3, 2, 2, 2, 3, 2, 2, 2, 2,
           3, 3, 3, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1]

SEL = 19

# lane booking, in edges
LANE_START = 5
LANE_NEXT = 4
LANE_SAME = 6
LANE_LIMIT = 5
STORE_NEXT = 3
REDUCE_NEXT = 5
XBAR_BUSY = 12
XLANE_DONE = 16


class ModelError(Exception):
    pass


# --------------------------------------------------------------------------
# Arithmetic
# --------------------------------------------------------------------------

def signed(x):
    return x - (1 << 32) if x & 0x80000000 else x


def valu_thread(opcode, a, b, c, m):
    sh = b & 31
    if opcode == 0 or opcode >= 28:
        return a
    if opcode == 1:
        return (a + b) & MASK32
    if opcode == 2:
        return (a - b) & MASK32
    if opcode == 3:
        return (a + b + c) & MASK32
    if opcode == 4:
        return a & b
    if opcode == 5:
        return a | b
    if opcode == 6:
        return a ^ b
    if opcode == 7:
        return (a & b) | c
    if opcode == 8:
        return (a << sh) & MASK32
    if opcode == 9:
        return a >> sh
    if opcode == 10:
        return (signed(a) >> sh) & MASK32
    if opcode == 11:
        return ((a << sh) + c) & MASK32
    if opcode == 12:
        return a if signed(a) < signed(b) else b
    if opcode == 13:
        return a if signed(a) > signed(b) else b
    if opcode == 14:
        return min(a, b)
    if opcode == 15:
        return max(a, b)
    if opcode == 16:
        return min((a, b, c), key=signed)
    if opcode == 17:
        return max((a, b, c), key=signed)
    if opcode == 18:
        return sorted((a, b, c), key=signed)[1]
    if opcode == 19:
        return a if m else b
    sa, sb = signed(a), signed(b)
    if opcode == 20:
        return int(a == b)
    if opcode == 21:
        return int(a != b)
    if opcode == 22:
        return int(sa < sb)
    if opcode == 23:
        return int(sa <= sb)
    if opcode == 24:
        return int(sa > sb)
    if opcode == 25:
        return int(sa >= sb)
    if opcode == 26:
        return int(a < b)
    return int(a >= b)


def is_compare(opcode):
    return 20 <= opcode <= 27


def valu_pass(opcode, a, b, c, mbyte):
    """One pass of eight threads, or the mask byte of a compare."""
    nsrc = SOURCES[opcode]
    if a is None or (nsrc > 1 and b is None) or (nsrc > 2 and c is None):
        return None
    if opcode == SEL and mbyte is None:
        return None
    b = b or (0,) * 8
    c = c or (0,) * 8
    m = mbyte or 0
    if is_compare(opcode):
        byte = 0
        for j in range(8):
            byte |= valu_thread(opcode, a[j], b[j], 0, 0) << j
        return byte
    return tuple(valu_thread(opcode, a[j], b[j], c[j], (m >> j) & 1)
                 for j in range(8))


def reduce_values(rop, values):
    if rop == 1:
        return min(values, key=signed)
    if rop == 2:
        return max(values, key=signed)
    acc = values[0]
    for v in values[1:]:
        if rop == 3:
            acc &= v
        elif rop == 4:
            acc |= v
        else:
            acc = (acc + v) & MASK32
    return acc


def xlane_source(pattern, select, t):
    if pattern == 0:
        k = 2 * (t & 3)
        return (t & ~3) | ((select >> k) & 3)
    if 1 <= pattern <= 5:
        return t ^ (16 >> (pattern - 1))
    if 6 <= pattern <= 10:
        d = 16 >> (pattern - 6)
        return t ^ (2 * d - 1)
    if 11 <= pattern <= 15:
        d = 16 >> (pattern - 11)
        return (t & ~(2 * d - 1)) | (d - 1) if t & d else t
    return t


def xlane_result(pattern, select, passes):
    if any(p is None for p in passes):
        return [None] * 4
    threads = [v for p in passes for v in p]
    out = [threads[xlane_source(pattern, select, t)] for t in range(32)]
    return [tuple(out[8 * p:8 * p + 8]) for p in range(4)]


def branch_taken(cond, a, b):
    sa, sb = signed(a), signed(b)
    return [a == b, a != b, sa < sb, sa >= sb, a < b, a >= b, True, False][cond]


def pack_pass(values):
    word = 0
    for j, v in enumerate(values):
        word |= v << (32 * j)
    return word


def unpack_pass(word):
    return tuple((word >> (32 * j)) & MASK32 for j in range(8))


# --------------------------------------------------------------------------
# Op format
# --------------------------------------------------------------------------

def bits(word, hi, lo):
    return (word >> lo) & ((1 << (hi - lo + 1)) - 1)


class Op:
    __slots__ = ('cls', 'simd', 'wave', 'opcode', 'dst', 'src', 'rop', 'scalar',
                 'pattern', 'select', 'cond', 'tag', 'imm', 'write', 'top',
                 'addr', 'data')

    def __init__(self, word):
        self.cls = bits(word, 95, 92)
        self.simd = bits(word, 91, 90)
        self.wave = bits(word, 89, 87)
        self.opcode = bits(word, 86, 82)
        self.dst = bits(word, 81, 77)
        self.src = (bits(word, 76, 72), bits(word, 71, 67), bits(word, 66, 62))
        self.rop = self.opcode
        self.scalar = self.dst
        self.pattern = self.opcode
        self.select = bits(word, 61, 54)
        self.cond = bits(word, 81, 79)
        self.tag = bits(word, 78, 70)
        self.imm = bits(word, 31, 0)
        self.write = bits(word, 86, 86)
        self.top = bits(word, 85, 85)
        self.addr = bits(word, 84, 83)
        self.data = bits(word, 31, 0)
        if self.cls == BRANCH:
            self.scalar = self.opcode


def op_word(cls, simd=0, wave=0, **f):
    w = (cls << 92) | (simd << 90) | (wave << 87)
    if cls == VALU:
        w |= (f.get('opcode', 0) << 82) | (f.get('dst', 0) << 77)
        w |= (f.get('src0', 0) << 72) | (f.get('src1', 0) << 67) | (f.get('src2', 0) << 62)
    elif cls == STORE:
        w |= f.get('src0', 0) << 72
    elif cls == REDUCE:
        w |= (f.get('rop', 0) << 82) | (f.get('scalar', 0) << 77) | (f.get('src0', 0) << 72)
    elif cls == LOAD:
        w |= f.get('dst', 0) << 77
    elif cls == XLANE:
        w |= (f.get('pattern', 0) << 82) | (f.get('dst', 0) << 77)
        w |= (f.get('src0', 0) << 72) | (f.get('select', 0) << 54)
    elif cls == BRANCH:
        w |= (f.get('scalar', 0) << 82) | (f.get('cond', 0) << 79)
        w |= (f.get('tag', 0) << 70) | (f.get('imm', 0) & MASK32)
    elif cls == CONFIG:
        w |= (f.get('write', 0) << 86) | (f.get('top', 0) << 85) | (f.get('addr', 0) << 83)
        w |= f.get('data', 0) & MASK32
    w |= f.get('extra', 0)
    return w


# --------------------------------------------------------------------------
# Partition
# --------------------------------------------------------------------------

class POp:
    """An op inside a partition."""
    __slots__ = ('kind', 'wave', 'opcode', 'dst', 'src', 'seq', 'nsrc',
                 'cmp', 'next_pass', 'started')

    def __init__(self, kind, op, seq):
        self.kind = kind
        self.wave = op.wave
        self.opcode = op.opcode if kind == VALU else 0
        self.dst = op.dst
        self.src = op.src
        self.seq = seq
        self.nsrc = SOURCES[self.opcode] if kind == VALU else 1
        self.cmp = kind == VALU and is_compare(op.opcode)
        self.next_pass = 0
        self.started = False


class Collector:
    __slots__ = ('op', 'rank', 'state', 'value', 'mstate', 'mvalue', 'next_pass')

    def __init__(self):
        self.op = None

    def load(self, op, rank):
        self.op = op
        self.rank = rank
        self.state = [[EMPTY if j < op.nsrc else FULL for j in range(3)] for _ in range(4)]
        self.value = [[None] * 3 for _ in range(4)]
        self.mstate = [EMPTY if op.opcode == SEL else FULL for _ in range(4)]
        self.mvalue = [None] * 4
        self.next_pass = 0

    def ready(self):
        p = self.next_pass
        return all(s == FULL for s in self.state[p]) and self.mstate[p] == FULL


class Partition:
    def __init__(self, index, num_collectors=2, wave_frees_with_collector=False):
        self.index = index
        self.num_collectors = num_collectors
        self.wave_frees_with_collector = wave_frees_with_collector
        self.vrf = {}
        self.events = Counter()
        self.bank_waits = 0
        self.wait_cycles = []
        self.reset()

    def reset(self):
        self.iss = None
        self.opq = []
        self.sst = []
        self.rst = []
        self.xst = []
        self.xpend = []
        self.lq = []
        self.load_started = [False] * 8
        self.load_written = [0] * 8
        self.coll = [Collector() for _ in range(self.num_collectors)]
        self.ex1 = None
        self.ex2 = None
        self.stall = False
        self.so = None
        self.xo = None
        self.so_sched = {}
        self.xo_sched = {}
        self.grant_in = 0
        self.grants = 0
        self.wb_in = None
        self.wq = []
        self.lane_mask = [MASK32] * 8
        self.iss_credit = 0
        self.wb_credit = 0
        self.cfg_in = None
        self.cfg_r = None
        self.collectors = self.num_collectors
        self.passes = 0
        self.conflicts = 0
        self.seq = 0
        self.rank = 0
        self.stats = {'dispatch': 0, 'conflict': 0, 'idle_empty': 0, 'idle_operands': 0,
                      'free_blocked': 0, 'free_starved': 0}

    def poison(self):
        self.vrf = {}

    def effective_collectors(self):
        v = self.collectors & 3
        return 1 if v < 1 else min(v, self.num_collectors)

    def busy(self):
        return bool(self.iss or self.opq or self.sst or self.rst or self.xst or self.xpend
                    or self.lq or any(self.load_started) or any(c.op for c in self.coll) or self.ex1 or self.ex2
                    or self.stall or self.so
                    or self.xo or self.so_sched or self.xo_sched or self.wb_in or self.wq
                    or self.cfg_in or self.cfg_r or self.iss_credit or self.wb_credit
                    or self.grant_in or self.grants)

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------
    def step(self, t, iss_in, wb_in, cfg_in, grant_in=0):
        vrf = self.vrf
        iss = self.iss
        coll = self.coll
        stall = self.stall

        # outstanding lane writes and compares
        ex2w = None
        if self.ex2 is not None and not self.ex2[0].cmp:
            op, p, _ = self.ex2
            ex2w = (op.wave, op.dst, p)
        ex1w = None
        ex1c = None
        ex1_result = None
        if self.ex1 is not None:
            op, p, a, b, c, m = self.ex1
            ex1_result = valu_pass(op.opcode, a, b, c, m)
            if op.cmp:
                ex1c = (op.wave, p, ex1_result)
            else:
                ex1w = (op.wave, op.dst, p)
        coll_w = {}
        coll_c = {}
        for c in coll:
            if c.op is None:
                continue
            op = c.op
            if op.cmp:
                coll_c[id(c)] = {(op.wave, p) for p in range(c.next_pass, 4)}
            else:
                coll_w[id(c)] = {(op.wave, op.dst, p) for p in range(c.next_pass, 4)}

        def write_elsewhere(key, own):
            if key == ex1w and (own is None or self.ex1[0] is not own.op):
                return True
            return any(key in ws for cid, ws in coll_w.items() if own is None or cid != id(own))

        def compare_in_collector(key, own):
            return any(key in cs for cid, cs in coll_c.items() if own is None or cid != id(own))

        # In a stall cycle the lanes hold and EX2 writes nothing.
        taken = {}
        if ex2w is not None and not stall:
            taken[(ex2w[1] + ex2w[2]) & 3] = 'lane'

        # ordering rules
        def older_valu_waiting(x):
            return any(v.wave == x.wave and v.seq < x.seq for v in self.opq)

        def older_xlane_present(x):
            return any(v.wave == x.wave and v.seq < x.seq for v in self.xst + self.xpend)

        # A started LOAD is older than every op of its wave still present.
        def older_load_present(x):
            return self.load_started[x.wave] or any(v.wave == x.wave and v.seq < x.seq
                                                    for v in self.lq)

        def older_in_pipe(x):
            for v in self.opq + self.sst + self.rst:
                if v.wave == x.wave and v.seq < x.seq:
                    return True
            for c in coll:
                if c.op is not None and c.op.wave == x.wave:
                    return True
            for e in (self.ex1, self.ex2):
                if e is not None and e[0].wave == x.wave:
                    return True
            return False

        def head(stream, kind):
            if stream:
                return stream[0]
            if iss is not None and iss.kind == kind:
                return iss
            return None

        def may_start(x):
            if x.started:
                return True
            if older_valu_waiting(x) or older_xlane_present(x) or older_load_present(x):
                self.events['stream op waits for older ops'] += 1
                return False
            if x.kind == XLANE and older_in_pipe(x):
                self.events['cross-lane op waits for older ops'] += 1
                return False
            return True

        def stream_pass(x, sched, edge_bank_free):
            p = x.next_pass
            key = (x.wave, x.src[0], p)
            if ex2w == key and not write_elsewhere(key, None):
                if (t + 1) in sched:
                    return None
                self.events['stream forwarded from EX2'] += 1
                return ('fwd', self.ex2[2])
            if key == ex2w or write_elsewhere(key, None):
                self.events['stream waits for a lane write'] += 1
                return None
            bank = (x.src[0] + p) & 3
            if bank in taken or not edge_bank_free:
                self.events['stream bank or xo_ edge busy'] += 1
                self.bank_waits += bank in taken
                if bank in taken:
                    self.wait_cycles.append(t)
                return None
            taken[bank] = x
            return ('bank', vrf.get(key))

        done_streams = []

        # dispatch
        # The collector that sends a pass in this cycle depends only on
        # the state at the start of the cycle.
        ranked = sorted((c for c in coll if c.op is not None), key=lambda c: c.rank)
        disp = None
        for c in ranked:
            if c.ready() and not stall:
                disp = c
                break

        # writer of the head store
        # Once a store has handled a pass, its later passes must reach so_
        # at consecutive edges. A forwarded pass therefore needs the
        # writer's later passes in EX2 at the following edges, and a pass
        # from the bank needs each later pass written in time for its read.
        def writer_on_time(x, p, forward):
            if p == 3:
                return True
            own1 = ex1w is not None and ex1w[:2] == (x.wave, x.src[0])
            pass1 = ex1w[2] if own1 else None
            wc = None
            for c in ranked:
                if not c.op.cmp and (c.op.wave, c.op.dst) == (x.wave, x.src[0]):
                    wc = c
            if forward:
                if stall or pass1 != p + 1:
                    return False
                if p == 2:
                    return True
                if wc is None or disp is not wc:
                    return False
                if p == 1:
                    return True
                if wc is ranked[0] and all(st != EMPTY for st in wc.state[3]):
                    return True
                self.events["store waits for its writer's pass 3"] += 1
                return False
            if own1 and (stall or pass1 == p + 1):
                return False
            if wc is None:
                return True
            return p == 0 and wc.next_pass == 3 and disp is wc and pass1 == 2

        # compare of the head store's wave
        # The mask bytes of the later passes must follow at consecutive
        # edges too. A compare that is not the oldest collector or still
        # has a read to make can fall behind the store, and so can one that
        # the store's own lane stall would hold.
        def compare_on_time(x, p):
            if p == 3:
                return True
            compare = None
            for c in ranked:
                if c.op.cmp and c.op.wave == x.wave:
                    compare = c
            if compare is None:
                return True
            if disp is not compare:
                return False
            if compare.next_pass == 3:
                return True
            # Each term is counted where it alone holds the store.
            stall_risk = (ex1w is not None
                          and (ex1w[1] + ex1w[2]) & 3 == (x.src[0] + p + 1) & 3
                          and ex1w[:2] != (x.wave, x.src[0]))
            terms = {
                'behind an older collector': compare is not ranked[0],
                'with an empty operand': any(st == EMPTY for row in compare.state for st in row),
                'that the lane stall would hold': stall_risk,
            }
            holding = [name for name, held in terms.items() if held]
            if len(holding) == 1:
                self.events['store waits for a compare ' + holding[0]] += 1
            return not holding

        # store stream
        # A grant in the grant register can be used in the same cycle.
        store_start = 0
        store_next = None
        s_head = head(self.sst, STORE)
        if s_head is not None and may_start(s_head) and not (
                s_head.next_pass > 0 or self.grants > 0 or self.grant_in):
            self.events['store waits for a grant'] += 1
        elif s_head is not None and may_start(s_head):
            x = s_head
            p = x.next_pass
            mok = True
            if ex1c is not None and ex1c[0] == x.wave and ex1c[1] == p:
                mbyte = ex1c[2]
                self.events['store mask forwarded from EX1'] += 1
            elif compare_in_collector((x.wave, p), None):
                mok = False
                self.events['store waits for a compare'] += 1
            else:
                mbyte = (self.lane_mask[x.wave] >> (8 * p)) & 0xFF
            key = (x.wave, x.src[0], p)
            forward = ex2w == key and not write_elsewhere(key, None)
            if (mok and forward and p < 3
                    and any((x.wave, x.src[0], p + 1) in ws for ws in coll_w.values())):
                self.events['store pass in EX2 with the next one in a collector'] += 1
            handled_now = (forward and (t + 1) not in self.so_sched) or not (
                key == ex2w or write_elsewhere(key, None))
            if mok and handled_now and not writer_on_time(x, p, forward):
                mok = False
                self.events['store waits for its writer to keep pace'] += 1
            if mok and handled_now and not compare_on_time(x, p):
                mok = False
                self.events['store waits for its compare to keep pace'] += 1
            if mok:
                r = stream_pass(x, self.so_sched, True)
                if r is not None:
                    edge = t + 1 if r[0] == 'fwd' else t + 2
                    self.so_sched[edge] = (r[1], mbyte)
                    x.started = True
                    store_start = int(x.next_pass == 0)
                    x.next_pass += 1
                    if x.next_pass == 4:
                        done_streams.append(x)
                    else:
                        store_next = x

        # reduction stream, then the cross-lane slot
        r_head = head(self.rst, REDUCE)
        if r_head is not None and may_start(r_head):
            x = r_head
            r = stream_pass(x, self.xo_sched, True)
            if r is not None:
                edge = t + 1 if r[0] == 'fwd' else t + 2
                self.xo_sched[edge] = (0, r[1])
                x.started = True
                x.next_pass += 1
                if x.next_pass == 4:
                    done_streams.append(x)
        x_head = head(self.xst, XLANE)
        if x_head is not None and may_start(x_head):
            x = x_head
            r = stream_pass(x, self.xo_sched, (t + 2) not in self.xo_sched)
            if r is not None:
                edge = t + 1 if r[0] == 'fwd' else t + 2
                if edge in self.xo_sched:
                    raise ModelError('xo_ edge taken twice')
                self.xo_sched[edge] = (1, r[1])
                x.started = True
                x.next_pass += 1
                if x.next_pass == 4:
                    done_streams.append(x)

        # LOAD start
        # The head LOAD starts once no older op of its wave is left, and its
        # returns may be written from the next cycle on.
        load_start = None
        if self.lq:
            x = self.lq[0]
            if older_in_pipe(x) or older_xlane_present(x) or self.load_started[x.wave]:
                self.events['LOAD waits for older ops'] += 1
            else:
                load_start = x

        # write queue, oldest writable entry
        wq_write = None
        writable = [e for e in self.wq if e[4] or self.load_started[e[0]]]
        if len(writable) < len(self.wq):
            self.events['load return waits for its LOAD'] += 1
        if writable:
            w = writable[0]
            bank = (w[1] + w[2]) & 3
            if bank not in taken:
                taken[bank] = 'wq'
                wq_write = w
            else:
                self.events['write queue head blocked'] += 1
                self.bank_waits += 1
                self.wait_cycles.append(t)

        freeing = disp if disp is not None and disp.next_pass == 3 else None

        # allocation
        alloc = None
        target = None
        eff = self.effective_collectors()
        free = [i for i in range(eff) if coll[i].op is None or coll[i] is freeing]
        if free:
            # A collector that sends its pass 3 still holds its wave in that cycle.
            busy_waves = {c.op.wave for c in coll if c.op is not None
                          and not (self.wave_frees_with_collector and c is freeing)}
            cands = list(self.opq)
            if iss is not None and iss.kind == VALU:
                cands.append(iss)
            seen = set()
            for v in cands:
                if v.wave in seen:
                    continue
                seen.add(v.wave)
                if v.wave in busy_waves:
                    self.events['VALU waits for its wave in a collector'] += 1
                    continue
                if any(s.wave == v.wave and s.seq < v.seq
                       for s in self.sst + self.rst + self.xst + self.xpend):
                    self.events['VALU waits for an older stream op'] += 1
                    continue
                if older_load_present(v):
                    self.events['VALU waits for a LOAD'] += 1
                    continue
                alloc = v
                break
        if free and alloc is None:
            waiting = self.opq or (iss is not None and iss.kind == VALU)
            self.stats['free_blocked' if waiting else 'free_starved'] += 1
        new_coll = None
        if alloc is not None:
            target = coll[free[0]]
            new_coll = Collector()
            self.rank += 1
            new_coll.load(alloc, self.rank)

        # collector slots
        active = []
        for c in ranked:
            if c is target:
                continue
            if c is freeing:
                continue
            active.append(c)
        if new_coll is not None:
            active.append(new_coll)
        slot_next = []
        requests = []
        for c in active:
            op = c.op
            own = c if c is not new_coll else target
            for p in range(c.next_pass, 4):
                for j in range(op.nsrc):
                    st = c.state[p][j]
                    if st == INFLIGHT:
                        slot_next.append((c, p, j, FULL, None, False))
                    elif st == EMPTY:
                        key = (op.wave, op.src[j], p)
                        ex2_own = self.ex2 is not None and self.ex2[0] is op
                        if key == ex2w and not ex2_own:
                            if write_elsewhere(key, own if c is not new_coll else None):
                                raise ModelError('two lane writes to one pass outstanding')
                            slot_next.append((c, p, j, FULL, self.ex2[2], True))
                            self.events['collector forwarded from EX2'] += 1
                        elif write_elsewhere(key, own if c is not new_coll else None):
                            self.events['collector waits for a lane write'] += 1
                        else:
                            requests.append((c.rank, p, j, c, key))
                if c.mstate[p] == EMPTY:
                    if ex1c is not None and ex1c[0] == op.wave and ex1c[1] == p:
                        slot_next.append((c, p, -1, FULL, ex1c[2], True))
                        self.events['select mask forwarded from EX1'] += 1
                    elif compare_in_collector((op.wave, p), own if c is not new_coll else None):
                        self.events['select waits for a compare'] += 1
                    else:
                        slot_next.append((c, p, -1, FULL,
                                          (self.lane_mask[op.wave] >> (8 * p)) & 0xFF, True))
        requests.sort(key=lambda r: (r[0], r[1], r[2]))
        refused = False
        for _, p, j, c, key in requests:
            bank = (key[1] + p) & 3
            if bank in taken:
                refused = True
                self.bank_waits += 1
                self.wait_cycles.append(t)
                continue
            taken[bank] = c
            slot_next.append((c, p, j, INFLIGHT, vrf.get(key), True))

        # apply slot updates
        for c, p, j, st, val, setval in slot_next:
            if j < 0:
                c.mstate[p] = FULL
                c.mvalue[p] = val
            else:
                c.state[p][j] = st
                if setval:
                    c.value[p][j] = val

        # lanes
        new_ex1 = None
        if disp is not None:
            p = disp.next_pass
            v = disp.value[p]
            new_ex1 = (disp.op, p, v[0], v[1], v[2], disp.mvalue[p])
            disp.next_pass += 1
            if disp.next_pass == 4 and disp is not target:
                disp.op = None
        if target is not None:
            i = coll.index(target)
            coll[i] = new_coll
        if self.ex2 is not None and not self.ex2[0].cmp and not stall:
            op, p, val = self.ex2
            vrf[(op.wave, op.dst, p)] = val
        if ex1c is not None:
            w, p, byte = ex1c
            if byte is None:
                raise ModelError('compare on unwritten register (simd %d wave %d)' % (self.index, w))
            m = self.lane_mask[w] & ~(0xFF << (8 * p))
            self.lane_mask[w] = m | (byte << (8 * p))
        if stall:
            self.events['lanes held for a store pass'] += 1
        else:
            self.ex2 = None if self.ex1 is None else (self.ex1[0], self.ex1[1], ex1_result)
            self.ex1 = new_ex1

        # lane stall
        # A store that has just read a pass keeps the bank of its next pass.
        # When the lane write that enters EX2 falls in that bank, the lanes
        # hold for the next cycle, unless that write is the pass itself. A
        # stall never follows a stall.
        self.stall = False
        if (not stall and store_next is not None and self.ex2 is not None
                and not self.ex2[0].cmp):
            op, p, _ = self.ex2
            x = store_next
            if ((op.dst + p) & 3 == (x.src[0] + x.next_pass) & 3
                    and (op.wave, op.dst) != (x.wave, x.src[0])):
                self.stall = True

        # write queue
        self.wb_credit = 0
        if wq_write is not None:
            self.wq.remove(wq_write)
            w, r, p, data, xl = wq_write
            vrf[(w, r, p)] = data
            self.wb_credit = 1
            if not xl:
                self.load_written[w] += 1
                if self.load_written[w] == 4:
                    self.load_started[w] = False
                    self.load_written[w] = 0
            if xl and p == 3:
                for x in self.xpend:
                    if x.wave == w and x.dst == r:
                        self.xpend.remove(x)
                        break
                else:
                    raise ModelError('cross-lane result with no op')
        if self.wb_in is not None:
            self.wq.append(self.wb_in)
            if len(self.wq) > 4:
                raise ModelError('write queue overflow')
        self.wb_in = wb_in

        # stream bookkeeping
        for x in done_streams:
            if x.kind == STORE:
                if self.sst and self.sst[0] is x:
                    self.sst.pop(0)
            elif x.kind == REDUCE:
                if self.rst and self.rst[0] is x:
                    self.rst.pop(0)
            else:
                if self.xst and self.xst[0] is x:
                    self.xst.pop(0)
                self.xpend.append(x)

        if load_start is not None:
            self.lq.pop(0)
            self.load_started[load_start.wave] = True

        # intake
        if alloc is not None:
            if alloc is iss:
                pass
            else:
                self.opq.remove(alloc)
        if iss is not None:
            if iss.kind == VALU:
                if alloc is not iss:
                    self.opq.append(iss)
            elif iss.kind == LOAD:
                self.lq.append(iss)
            elif iss not in done_streams:
                stream = {STORE: self.sst, REDUCE: self.rst, XLANE: self.xst}[iss.kind]
                stream.append(iss)
            if (len(self.opq) > 4 or len(self.sst) > 2 or len(self.rst) > 4 or len(self.xst) > 1
                    or len(self.lq) > 4):
                raise ModelError('partition %d queue overflow' % self.index)
        self.iss = None
        if iss_in is not None:
            self.seq += 1
            self.iss = POp(iss_in[0], iss_in[1], self.seq)

        # store grants
        if self.grant_in and not self.sst and not (iss is not None and iss.kind == STORE):
            self.events['store grant before its store'] += 1
        self.grants += self.grant_in - store_start
        if not 0 <= self.grants <= 2:
            raise ModelError('partition %d store grant count out of range' % self.index)
        self.grant_in = grant_in

        # output registers
        self.so = self.so_sched.pop(t + 1, None)
        xo = self.xo_sched.pop(t + 1, None)
        self.xo = xo
        self.iss_credit = 1 if alloc is not None else 0

        # configuration and counters
        clear_passes = clear_conflicts = False
        self.cfg_r = None
        if self.cfg_in is not None:
            write, addr, data = self.cfg_in
            if write:
                if addr == 0:
                    self.collectors = data & 3
                elif addr == 1:
                    clear_passes = True
                elif addr == 2:
                    clear_conflicts = True
            else:
                value = [self.collectors & 3, self.passes, self.conflicts, 0][addr]
                self.cfg_r = value
        self.cfg_in = cfg_in
        self.passes = 0 if clear_passes else (self.passes + (disp is not None)) & MASK32
        self.conflicts = 0 if clear_conflicts else (self.conflicts + refused) & MASK32

        st = self.stats
        st['dispatch'] += disp is not None
        st['conflict'] += refused
        if disp is None:
            st['idle_empty' if not ranked else 'idle_operands'] += 1


# --------------------------------------------------------------------------
# Top level
# --------------------------------------------------------------------------

class Reducer:
    def __init__(self):
        self.table = []
        self.inreg = None
        self.part = None
        self.acc = None
        self.done = None


class Unit:
    def __init__(self, num_collectors=2, wave_frees_with_collector=False):
        self.parts = [Partition(s, num_collectors, wave_frees_with_collector) for s in range(4)]
        self.events = Counter()
        self.srf = {}
        self.t = 0
        self.uid = 0
        self.s1 = self.s2 = self.s3 = 0
        self.reset()
        self.log = []

    def reset(self):
        self.op_ready = 0
        self.opin = None
        self.seq_q = [[] for _ in range(4)]
        self.rr = 3
        self.iss_credits = [4] * 4
        self.wb_credits = [4] * 4
        self.iss_credit_q = [0] * 4
        self.wb_credit_q = [0] * 4
        self.iss_reg = [None] * 4
        self.wb_reg = [None] * 4
        self.xb = None
        self.xo_in = None
        self.ld_in = None
        self.ld_buf = []
        self.owed = 4
        self.ld_credit = 0
        self.order = []
        self.slots = []
        self.grant_reg = [0] * 4
        self.head_count = 0
        self.east = None
        self.east_last = None
        self.out_st = [0] * 4
        self.B = 0
        self.R = [0] * 4
        self.P = [0] * 4
        self.last_wave = [0] * 4
        self.X = 0
        self.red = [Reducer() for _ in range(4)]
        self.red_inflight = [0] * 4
        self.bq = []
        self.cmp_result = None
        self.br_out = None
        self.cfg_out = [None] * 4
        self.cfg_rsp = [None] * 4
        self.rd_inflight = 0
        self.rbq = []
        self.loads_owed = [0] * 4
        self.xorder = []
        self.ops = 0
        self.stalls = 0
        for p in self.parts:
            p.reset()

    def poison(self):
        self.srf = {}
        for p in self.parts:
            p.poison()

    def busy(self):
        return bool(self.opin or any(self.seq_q) or any(self.iss_reg) or any(self.wb_reg)
                    or self.xb or self.ld_in or self.ld_buf or self.order
                    or self.slots or any(self.grant_reg) or self.east or self.bq
                    or self.cmp_result or self.br_out or any(r.table for r in self.red)
                    or self.rbq or self.rd_inflight or any(c is not None for c in self.cfg_out)
                    or any(c is not None for c in self.cfg_rsp)
                    or any(p.busy() for p in self.parts) or self.iss_credits != [4] * 4
                    or self.wb_credits != [4] * 4 or any(self.loads_owed) or any(self.iss_credit_q)
                    or any(self.wb_credit_q))

    def outputs(self):
        st = self.east
        br = self.br_out
        return {
            'op_ready': self.op_ready,
            'ld_credit': self.ld_credit,
            'br_valid': int(br is not None),
            'br_data': br if br is not None else 0,
            'st_valid': int(st is not None),
            'st_data': st[0] if st is not None else 0,
            'st_mask': st[1] if st is not None else 0,
        }

    # ------------------------------------------------------------------
    # One cycle
    # ------------------------------------------------------------------
    def step(self, ins):
        t = self.t
        rst_n = ins['rst_n']
        port_open = bool(rst_n and self.s1 and self.s2 and self.s3)
        accept = bool(ins['op_valid'] and self.op_ready and rst_n)
        acc_op = Op(ins['op_data']) if accept else None
        events = {'accept': acc_op}

        if not self.s3:
            self.reset()
            self.poison()
            self.s3, self.s2, self.s1 = self.s2, self.s1, rst_n
            self.t += 1
            return events

        pouts = [(p.iss_credit, p.wb_credit, p.so, p.xo, p.cfg_r) for p in self.parts]
        for s, p in enumerate(self.parts):
            iss = self.iss_reg[s]
            wb = self.wb_reg[s]
            cfg = self.cfg_out[s]
            p.step(t, iss, wb, cfg, self.grant_reg[s])

        # op input steering
        O = self.opin
        bypass = None
        push = None
        cfg_op = None
        br_push = None
        cand_in = None
        if O is not None:
            if O.cls == CONFIG:
                cfg_op = O
            elif O.cls == BRANCH:
                br_push = O
            elif O.cls in (STORE, REDUCE):
                queue = self.seq_q[O.simd]
                if any(q.wave == O.wave for q in queue):
                    push = O
                    self.events['store or reduction queued behind its wave'] += 1
                elif any(q.cls in (STORE, REDUCE) for q in queue):
                    push = O
                    kind = 'store' if O.cls == STORE else 'reduction'
                    self.events[kind + ' queued behind another wave'] += 1
                else:
                    bypass = O
                    if queue:
                        self.events['store or reduction bypasses other waves'] += 1
            elif O.cls in (VALU, XLANE, LOAD):
                if self.seq_q[O.simd]:
                    push = O
                else:
                    cand_in = O

        # sequencer
        grant = None
        from_queue = False
        if bypass is not None:
            grant = bypass
        else:
            for k in range(1, 5):
                s = (self.rr + k) & 3
                if self.seq_q[s]:
                    c = self.seq_q[s][0]
                    q = True
                elif cand_in is not None and cand_in.simd == s:
                    c = cand_in
                    q = False
                else:
                    continue
                if c.cls == VALU and self.iss_credits[s] == 0:
                    self.events['VALU waits for a credit'] += 1
                    continue
                if c.cls == XLANE and self.xb is not None:
                    self.events['cross-lane op waits for the crossbar'] += 1
                    continue
                if c.cls == XLANE and self.xorder[0] is not c:
                    self.events['cross-lane op waits for an older one'] += 1
                    continue
                grant = c
                from_queue = q
                self.rr = s
                break
            if cand_in is not None and grant is not cand_in:
                push = cand_in
        if grant is not None and from_queue:
            self.seq_q[grant.simd].pop(0)
        if grant is not None and grant.cls == XLANE:
            self.xorder.pop(0)
        if push is not None:
            self.seq_q[push.simd].append(push)
            if len(self.seq_q[push.simd]) > 4:
                raise ModelError('sequencer queue overflow')

        new_iss = [None] * 4
        if grant is not None:
            new_iss[grant.simd] = (grant.cls, grant)
        for s in range(4):
            self.iss_credits[s] += self.iss_credit_q[s]
            if grant is not None and grant.simd == s and grant.cls == VALU:
                self.iss_credits[s] -= 1
            if not 0 <= self.iss_credits[s] <= 4:
                raise ModelError('issue credit out of range')
            self.iss_credit_q[s] = pouts[s][0]
        self.iss_reg = new_iss

        # crossbar
        xb = self.xb
        xb_send = None
        if xb is not None and xb['stored'] == 4 and xb['sent'] < 4 and self.wb_credits[xb['simd']] > 0:
            xb_send = xb['simd']
        arriving = None
        for s in range(4):
            xo = pouts[s][3]
            if xo is not None and xo[0]:
                arriving = (s, xo[1])
        arriving, self.xo_in = self.xo_in, arriving
        if arriving is not None:
            s, data = arriving
            if xb is None or xb['simd'] != s or xb['stored'] >= 4:
                raise ModelError('cross-lane pass with no op')
            xb['buf'][xb['stored']] = data
            xb['stored'] += 1

        # load return
        ld_pop = None
        if self.ld_buf:
            h = self.ld_buf[0]
            s = h[1] >> 10
            if self.wb_credits[s] > 1 and xb_send != s:
                ld_pop = h
            elif xb_send == s:
                self.events['load waits for a cross-lane result'] += 1
            else:
                self.events['load waits for a write credit'] += 1

        new_wb = [None] * 4
        if xb_send is not None:
            s = xb_send
            if xb['sent'] == 0:
                xb['result'] = xlane_result(xb['pattern'], xb['select'], xb['buf'])
            p = xb['sent']
            new_wb[s] = (xb['wave'], xb['dst'], p, xb['result'][p], 1)
            xb['sent'] += 1
        if ld_pop is not None:
            data, tag = ld_pop
            s = tag >> 10
            new_wb[s] = ((tag >> 7) & 7, (tag >> 2) & 31, tag & 3, data, 0)
            self.ld_buf.pop(0)
            self.loads_owed[s] -= 1
            if self.loads_owed[s] < 0:
                raise ModelError('load return into SIMD %d with no LOAD' % s)
        for s in range(4):
            self.wb_credits[s] += self.wb_credit_q[s] - (new_wb[s] is not None)
            if not 0 <= self.wb_credits[s] <= 4:
                raise ModelError('write credit out of range')
            self.wb_credit_q[s] = pouts[s][1]
        self.wb_reg = new_wb
        if xb is not None and xb['sent'] == 4:
            self.xb = None
        if grant is not None and grant.cls == XLANE:
            self.xb = {'simd': grant.simd, 'wave': grant.wave, 'dst': grant.dst,
                       'pattern': grant.pattern, 'select': grant.select,
                       'buf': [None] * 4, 'stored': 0, 'sent': 0}

        if self.ld_in is not None:
            self.ld_buf.append(self.ld_in)
            if len(self.ld_buf) > 4:
                raise ModelError('load-return buffer overflow')
        self.ld_in = None
        if ins['ld_valid'] and port_open:
            self.ld_in = (unpack_pass(ins['ld_data']), ins['ld_tag'])
        pop = 1 if ld_pop is not None else 0
        paid = 1 if port_open and self.owed + pop > 0 else 0
        self.owed += pop - paid
        self.ld_credit = paid

        # reducers
        freed = {}
        srf_writes = []
        for s in range(4):
            red = self.red[s]
            if red.done is not None:
                entry, value = red.done
                freed[s] = (entry, value)
                srf_writes.append(((s, entry['wave'], entry['scalar']), value))
                red.table.remove(entry)
                self.red_inflight[s] -= 1
            red.done = None
            if red.part is not None:
                entry, p, value = red.part
                if p == 0:
                    red.acc = value
                elif value is None or red.acc is None:
                    red.acc = None
                else:
                    red.acc = reduce_values(entry['rop'], [red.acc, value])
                if p == 3:
                    red.done = (entry, red.acc)
            red.part = None
            if red.inreg is not None:
                entry, p, data = red.inreg
                value = None if data is None else reduce_values(entry['rop'], list(data))
                red.part = (entry, p, value)
            red.inreg = None
            xo = pouts[s][3]
            if xo is not None and not xo[0]:
                for entry in red.table:
                    if entry['recv'] < 4:
                        break
                else:
                    raise ModelError('reduction pass with no op')
                red.inreg = (entry, entry['recv'], xo[1])
                entry['recv'] += 1
        if O is not None and O.cls == REDUCE:
            self.uid += 1
            self.red[O.simd].table.append({'wave': O.wave, 'scalar': O.scalar, 'rop': O.rop,
                                           'recv': 0, 'uid': self.uid})
            if len(self.red[O.simd].table) > 4:
                raise ModelError('reducer table overflow')

        # store path
        taking = self.east is not None and ins['st_ready'] and rst_n
        east_free = self.east is None or taking
        if self.east is None and ins['st_ready'] and port_open and self.head_count:
            self.events['east idle inside a store'] += 1
        if taking and self.east_last is not None:
            self.out_st[self.east_last] -= 1
            self.east_last = None
        so = [pouts[s][2] for s in range(4)]

        # grant
        # Slots are counted before the coming edge, so a slot freed at an edge
        # is granted in the cycle after it.
        grant = None
        from_order = False
        if self.order or (O is not None and O.cls == STORE):
            if len(self.slots) >= 2:
                self.events['store waits for a pass-buffer slot'] += 1
            elif self.order:
                grant = self.order.pop(0)
                from_order = True
                self.events['store granted from the order FIFO'] += 1
            else:
                grant = O.simd

        # next pass of the head slot
        load = None
        last = None
        if self.slots and east_free and port_open:
            head_slot = self.slots[0]
            if len(head_slot['buf']) > self.head_count:
                load = head_slot['buf'][self.head_count]
                self.events['east pass from the pass buffer'] += 1
            elif so[head_slot['simd']] is not None:
                load = so[head_slot['simd']]
            if load is not None:
                self.head_count += 1
                if self.head_count == 4:
                    last = head_slot['simd']
                    self.head_count = 0
        if sum(x is not None for x in so) > 1:
            self.events['store passes of two SIMDs arrive together'] += 1
        if len(self.slots) == 2 and self.slots[0]['simd'] == self.slots[1]['simd']:
            self.events['both slots hold stores of one SIMD'] += 1

        # passes into their slots
        for s in range(4):
            if so[s] is None:
                continue
            for slot in self.slots:
                if slot['simd'] == s and len(slot['buf']) < 4:
                    slot['buf'].append(so[s])
                    break
            else:
                raise ModelError('store pass from SIMD %d with no grant' % s)
        if last is not None:
            self.slots.pop(0)
        if grant is not None:
            self.slots.append({'simd': grant, 'buf': []})
        self.grant_reg = [int(grant == s) for s in range(4)]
        if self.east is not None and not taking and port_open:
            self.events['east pass held'] += 1
        if not port_open:
            self.east = None
        elif load is not None:
            self.east_last = last
            data, mbyte = load
            if data is None or mbyte is None:
                self.east = (None, None)
            else:
                m = 0
                for j in range(8):
                    if (mbyte >> j) & 1:
                        m |= 0xF << (4 * j)
                self.east = (pack_pass(data), m)
        elif taking:
            self.east = None
        if O is not None and O.cls == STORE and (grant is None or from_order):
            self.order.append(O.simd)
            if len(self.order) > 8:
                raise ModelError('store order FIFO overflow')

        # branch unit
        for b in self.bq:
            f = freed.get(b['simd'])
            if f is None:
                continue
            uid = f[0]['uid']
            if uid in b['wait']:
                b['wait'].discard(uid)
                if not b['wait']:
                    b['value'] = f[1]
                    b['ready'] = t
            elif (f[0]['wave'], f[0]['scalar']) == (b['wave'], b['scalar']):
                self.events['later reduction ends behind a taken operand'] += 1

        cmp = None
        if self.bq:
            h = self.bq[0]
            if h['ready'] is not None and h['ready'] <= t:
                cmp = (h, h['value'])
                self.bq.pop(0)
                if h['ready'] == t and h['waited']:
                    self.events['branch compares on the reducer bypass'] += 1
            elif any(b['ready'] is not None for b in self.bq[1:]):
                self.events['ready branch waits behind the head'] += 1

        # The SRF is read while the branch is in the op input register, not at the
        # head, so a later reduction to its scalar cannot change what it sees.
        if br_push is not None:
            s = br_push.simd
            wait = {e['uid'] for e in self.red[s].table
                    if e['wave'] == br_push.wave and e['scalar'] == br_push.scalar}
            entry = {'simd': s, 'wave': br_push.wave, 'scalar': br_push.scalar,
                     'cond': br_push.cond, 'tag': br_push.tag, 'imm': br_push.imm,
                     'wait': wait, 'waited': bool(wait), 'value': None, 'ready': None}
            if not wait:
                f = freed.get(s)
                if f is not None and (f[0]['wave'], f[0]['scalar']) == (br_push.wave, br_push.scalar):
                    entry['value'] = f[1]
                    self.events['branch takes the bypass at its push'] += 1
                else:
                    entry['value'] = self.srf.get((s, br_push.wave, br_push.scalar))
                    self.events['branch reads the SRF'] += 1
                entry['ready'] = t + 1
            self.bq.append(entry)
            if len(self.bq) > 4:
                raise ModelError('branch queue overflow')

        # branch link
        br_next = None
        if self.cmp_result is not None:
            br_next = self.cmp_result
            if self.rbq:
                self.events['branch wins the link over readback'] += 1
        elif self.rbq and port_open:
            e = self.rbq[0]
            beat = e[1]
            payload = (e[0] >> (12 * beat)) & (0xFFF if beat < 2 else 0xFF)
            br_next = (1 << 15) | (beat << 13) | payload
            e[1] += 1
            if e[1] == 3:
                self.rbq.pop(0)
        self.br_out = br_next if port_open else None
        self.cmp_result = None
        if cmp is not None:
            h, value = cmp
            if value is None:
                raise ModelError('branch on unwritten scalar (simd %d wave %d scalar %d)'
                                 % (h['simd'], h['wave'], h['scalar']))
            taken = branch_taken(h['cond'], value, h['imm'])
            self.cmp_result = (int(taken) << 14) | (h['simd'] << 12) | (h['wave'] << 9) | h['tag']

        # configuration
        clear_ops = clear_stalls = False
        for s in range(4):
            r = self.cfg_rsp[s]
            if r is not None:
                self.rbq.append([r, 0])
                self.rd_inflight -= 1
            self.cfg_rsp[s] = pouts[s][4]
        self.cfg_out = [None] * 4
        if cfg_op is not None:
            if cfg_op.top:
                if cfg_op.write:
                    clear_ops = cfg_op.addr == 1
                    clear_stalls = cfg_op.addr == 2
                else:
                    value = [0x4F424E01, self.ops, self.stalls, 0][cfg_op.addr]
                    self.rbq.append([value, 0])
                    self.rd_inflight -= 1
            else:
                self.cfg_out[cfg_op.simd] = (cfg_op.write, cfg_op.addr, cfg_op.data)
        if len(self.rbq) > 2:
            raise ModelError('readback queue overflow')
        stall = ins['op_valid'] and not self.op_ready and port_open
        self.ops = 0 if clear_ops else (self.ops + accept) & MASK32
        self.stalls = 0 if clear_stalls else (self.stalls + bool(stall)) & MASK32

        # bookings and acceptance
        # P[s] is the nominal edge, from now, at which the last op booked into
        # SIMD s has its pass 0 in EX1, or its stream read or cross-lane
        # result as far on. X is the first cycle, from now, in which the
        # crossbar can take another op.
        prev_p = self.P[:]
        prev_x = self.X
        self.B = max(0, self.B - 1)
        self.R = [max(0, r - 1) for r in self.R]
        self.P = [max(0, v - 1) for v in self.P]
        self.X = max(0, self.X - 1)
        if acc_op is not None:
            c = acc_op.cls
            s = acc_op.simd
            p = prev_p[s]
            same = self.last_wave[s] == acc_op.wave
            if c == VALU:
                self.P[s] = max(LANE_START, p - 1 + (LANE_SAME if same else LANE_NEXT))
                self.last_wave[s] = acc_op.wave
            elif c == STORE:
                start = max(4, p + 1)
                self.B = max(5, self.B, start + 1) + 4
                self.P[s] = start + STORE_NEXT
                self.last_wave[s] = acc_op.wave
                self.out_st[s] += 1
            elif c == REDUCE:
                start = max(4, p + 1, self.R[s])
                self.R[s] = start + REDUCE_NEXT
                self.P[s] = max(self.P[s], start)
                self.last_wave[s] = acc_op.wave
                self.red_inflight[s] += 1
            elif c == XLANE:
                start = max(2, p + 5, prev_x + 1)
                self.X = start + XBAR_BUSY
                self.P[s] = start + XLANE_DONE
                self.last_wave[s] = acc_op.wave
            elif c == LOAD:
                self.loads_owed[s] += 4
            elif c == CONFIG and not acc_op.write:
                self.rd_inflight += 1
            if c == XLANE:
                self.xorder.append(acc_op)
        self.opin = acc_op

        # op_ready
        held = []
        for s in range(4):
            n = len(self.seq_q[s])
            if acc_op is not None and acc_op.simd == s and acc_op.cls in (VALU, STORE, REDUCE, XLANE, LOAD):
                n += 1
            if n > 3:
                held.append('sequencer queue')
        n = len(self.bq) + (acc_op is not None and acc_op.cls == BRANCH)
        if n > 3:
            held.append('branch queue')
        if self.B > 8:
            held.append('east booking')
        if any(n > 1 for n in self.out_st):
            held.append('outstanding store')
        if any(r > 9 for r in self.R):
            held.append('reduction booking')
        if any(v > LANE_LIMIT for v in self.P):
            held.append('lane booking')
        if any(n > 3 for n in self.red_inflight):
            held.append('reductions in flight')
        if any(n > 12 for n in self.loads_owed):
            held.append('load returns owed')
        if self.rd_inflight or len(self.rbq) > 1:
            held.append('configuration read')
        if port_open:
            for h in set(held):
                self.events['op_ready held by ' + h] += 1
        ok = port_open and not held
        self.op_ready = int(ok)

        for key, value in srf_writes:
            self.srf[key] = value

        self.s3, self.s2, self.s1 = self.s2, self.s1, rst_n
        self.t += 1
        return events
