# ----------------------------------------------------------------------------
# rob_ref.py  reference model of the reorder buffer
# ----------------------------------------------------------------------------

import os
import re

SEQ_MOD = 1 << 24
HALF = 1 << 23
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

SLICES = 8
RING_NODE_ID = 0x05
BLOCK_ID = 0x524F4201


# ROB_CTX_PER_SLICE overrides the package value, to try the other sizes.
def read_ctx_per_slice():
    if os.environ.get("ROB_CTX_PER_SLICE"):
        return int(os.environ["ROB_CTX_PER_SLICE"])
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    with open(os.path.join(root, "rtl", "rob_pkg.sv")) as handle:
        text = handle.read()
    match = re.search(r"parameter\s+int\s+CTX_PER_SLICE\s*=\s*(\d+)", text)
    return int(match.group(1))


CTX = read_ctx_per_slice()
W = 256 // CTX

# ----------------------------------------------------------------------------
# Header, metadata and line data
# ----------------------------------------------------------------------------


def make_hdr(group, seq, path=0, last=0, err=0, length=64, reserved=0):
    return ((group & 0xFFFF) << 48) | ((seq % SEQ_MOD) << 24) | ((path & 0xFF) << 16) | \
        ((last & 1) << 15) | ((err & 1) << 14) | ((length & 0x7F) << 7) | (reserved & 0x7F)


def hdr_group(hdr):
    return (hdr >> 48) & 0xFFFF


def hdr_seq(hdr):
    return (hdr >> 24) & 0xFFFFFF


def meta_of(hdr):
    return (hdr >> 7) & 0x1FFFF


def slice_of(group):
    value = 0
    for shift in (0, 3, 6, 9, 12):
        value ^= (group >> shift) & 7
    return value ^ ((group >> 15) & 1)


# The testbench computes the same hash, so files carry headers and not data.
def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def line_word(group, seq, index):
    return mix32((seq % SEQ_MOD) ^ (group << 8) ^ (index << 28) ^ 0x5A17C3E1)


def line_data(group, seq):
    data = 0
    for index in range(16):
        data |= line_word(group, seq, index) << (32 * index)
    return data


# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

CTRL, GROUP, START, BASE_LO, BASE_HI, HEAD, RELEASED = range(7)
ACCEPTED, DUPLICATES, LATE, OUT_OF_WINDOW, UNBOUND, RELEASED_TOTAL, EMPTY_GRANTS = range(7)
OUTCOMES = (ACCEPTED, DUPLICATES, LATE, OUT_OF_WINDOW, UNBOUND)

TOP_ID = 0x8000
TOP_SCRATCH = 0x8001
TOP_BEAT0_DROPS = 0x8002
TOP_BEAT1_DROPS = 0x8003
TOP_DRAIN = 0x8004
TOP_HOST_LINES = 0x8005

STATUS_OK, STATUS_ERROR, STATUS_BUSY, STATUS_DECODE = range(4)

CTX_REG_MASK = {CTRL: 0x1, GROUP: 0xFFFF, START: 0xFFFFFF, BASE_LO: MASK32, BASE_HI: MASK32,
                HEAD: 0xFFFFFF, RELEASED: MASK32}


def reg_mask(addr):
    """Bits a write can set in a read-write register."""
    target = decode(addr)
    if target is not None and target[0] == "ctx":
        return CTX_REG_MASK[target[3]]
    return MASK32


def ctx_reg(slice_index, ctx, offset):
    return (slice_index << 12) | (ctx << 4) | offset


def counter_reg(slice_index, offset):
    return (slice_index << 12) | 0x100 | offset


def config_reg(slice_index):
    return (slice_index << 12) | 0xF00


def config_value():
    return (CTX << 8) | W


def decode(addr):
    """Return ('top', n), ('ctx', slice, ctx, off), ('cnt', slice, off), ('cfg', slice) or None."""
    if addr & 0x8000:
        if (addr >> 12) == 0x8 and (addr & 0xFFF) <= 5:
            return ("top", addr & 0xFFF)
        return None
    slice_index = (addr >> 12) & 7
    local = addr & 0xFFF
    if (local >> 8) == 0:
        ctx = (local >> 4) & 0xF
        offset = local & 0xF
        if ctx < CTX and offset <= RELEASED:
            return ("ctx", slice_index, ctx, offset)
        return None
    if (local >> 4) == 0x10 and (local & 0xF) <= EMPTY_GRANTS:
        return ("cnt", slice_index, local & 0xF)
    if local == 0xF00:
        return ("cfg", slice_index)
    return None


# ----------------------------------------------------------------------------
# Model state
# ----------------------------------------------------------------------------


class Binding:
    def __init__(self, ident, slice_index, ctx, base):
        self.ident = ident
        self.slice_index = slice_index
        self.ctx = ctx
        self.base = base
        self.prefix = False
        self.expected = []          # headers in release order


class Context:
    def __init__(self):
        self.regs = [0] * 7
        self.enabled = False
        self.head = 0               # absolute sequence number
        self.start = 0
        self.released = 0
        self.seen = {}              # absolute seq -> header, accepted and not released
        self.binding = None
        self.known = True           # HEAD and RELEASED predictable


class Segment:
    def __init__(self, hdr, stream, guard, corrupt, position, key, racy):
        self.hdr = hdr
        self.stream = stream
        self.guard = guard          # (binding id, count) or None
        self.corrupt = corrupt
        self.position = position
        self.key = key              # (slice, context) it was matched to
        self.racy = racy
        self.uncertain = False      # may meet more than one head or state
        self.unbound_possible = False


class ModelError(Exception):
    pass


class RobModel:
    def __init__(self):
        self.bindings = {}
        self.core_reset()

    # -- resets ---------------------------------------------------------------

    def core_reset(self):
        """Everything in flight may or may not have left; all state and counters clear."""
        if hasattr(self, "contexts"):
            self.resolve(cut=True)
        for binding in self.bindings.values():
            binding.prefix = True
        self.contexts = [[Context() for _ in range(CTX)] for _ in range(SLICES)]
        self.counter_min = [[0] * 7 for _ in range(SLICES)]
        self.counter_max = [[0] * 7 for _ in range(SLICES)]
        self.tested = [0] * SLICES
        self.scratch = 0
        self.beat0_drops = 0
        self.beat1_drops = 0
        self.held_beat0 = None
        self.unknown_regs = set()
        self.phase = []
        self.events = []            # [slice, ctx, position, settled position or None, enable]
        self.position = 0

    # -- register access ------------------------------------------------------

    def write(self, addr, data, blocking=True):
        target = decode(addr)
        self.position += 1
        if target is None:
            return STATUS_DECODE
        if target[0] == "top":
            if target[1] == 1:
                self.scratch = data & MASK32
                self.unknown_regs.discard(addr)
            return STATUS_OK
        if target[0] != "ctx":
            return STATUS_OK
        _, slice_index, ctx, offset = target
        context = self.contexts[slice_index][ctx]
        if offset == CTRL:
            enable = data & 1
            if enable and not context.enabled:
                self.enable(slice_index, ctx)
            elif not enable and context.enabled:
                context.enabled = False
                context.pending_disable = True
            else:
                return STATUS_OK
            context.regs[CTRL] = enable
            self.events.append([slice_index, ctx, self.position, self.position if blocking else None, enable])
            return STATUS_OK
        if offset in (GROUP, START, BASE_LO, BASE_HI) and not context.enabled:
            context.regs[offset] = data & CTX_REG_MASK[offset]
            self.unknown_regs.discard(addr)
        return STATUS_OK

    def settle(self):
        """The answer of a non-blocking write has arrived."""
        self.position += 1
        for event in self.events:
            if event[3] is None:
                event[3] = self.position

    def forget(self, addr):
        """A write raced a core reset: the register holds either value."""
        self.unknown_regs.add(addr)

    def enable(self, slice_index, ctx):
        context = self.contexts[slice_index][ctx]
        if getattr(context, "pending_disable", False):
            raise ModelError("rebind of slice %d context %d in the phase of its disable" % (slice_index, ctx))
        # Segments of the group pushed before the enable may be tested before or after it.
        group = context.regs[GROUP]
        for segment in self.phase:
            if hdr_group(segment.hdr) != group or slice_of(group) != slice_index:
                continue
            if segment.key is None:
                segment.key = (slice_index, ctx)
                segment.uncertain = True
                segment.unbound_possible = True
            elif segment.key[1] > ctx:
                raise ModelError("enable takes a group from a higher context within one phase")
        base = (context.regs[BASE_HI] << 32) | context.regs[BASE_LO]
        binding = self.bindings.get((base >> 48) & 0x3FF)
        if binding is None or binding.slice_index != slice_index or binding.ctx != ctx \
                or binding.base != base or binding.expected:
            raise ModelError("enable of slice %d context %d without a fresh binding" % (slice_index, ctx))
        context.enabled = True
        context.start = context.regs[START]
        context.head = context.start
        context.released = 0
        context.seen = {}
        context.known = True
        context.binding = binding

    def bind(self, ident, slice_index, ctx, base):
        if ident in self.bindings:
            raise ModelError("binding %d used twice" % ident)
        self.bindings[ident] = Binding(ident, slice_index, ctx, base)
        return self.bindings[ident]

    def read(self, addr):
        """Return (status, value, mask); a zero mask leaves the value unchecked."""
        target = decode(addr)
        if target is None:
            return STATUS_DECODE, 0, MASK32
        if addr in self.unknown_regs:
            return STATUS_OK, 0, 0
        kind = target[0]
        if kind == "top":
            values = {0: BLOCK_ID, 1: self.scratch, 2: self.beat0_drops, 3: self.beat1_drops}
            if target[1] in values:
                return STATUS_OK, values[target[1]] & MASK32, MASK32
            return STATUS_OK, 0, 0
        if kind == "cfg":
            return STATUS_OK, config_value(), MASK32
        if kind == "cnt":
            _, slice_index, offset = target
            low, high = self.counter_range(slice_index, offset)
            if low != high:
                return STATUS_OK, 0, 0
            return STATUS_OK, low & MASK32, MASK32
        _, slice_index, ctx, offset = target
        context = self.contexts[slice_index][ctx]
        if offset in (HEAD, RELEASED):
            if not context.known:
                return STATUS_OK, 0, 0
            value = context.head % SEQ_MOD if offset == HEAD else context.released & MASK32
            return STATUS_OK, value, MASK32
        return STATUS_OK, context.regs[offset], MASK32

    def counter_range(self, slice_index, offset):
        return self.counter_min[slice_index][offset], self.counter_max[slice_index][offset]

    # -- ingress --------------------------------------------------------------

    def attach(self, hdr):
        """Context a segment meets, and whether a pending disable makes that uncertain."""
        group = hdr_group(hdr)
        slice_index = slice_of(group)
        for ctx in range(CTX):
            context = self.contexts[slice_index][ctx]
            if context.regs[GROUP] != group:
                continue
            if context.enabled:
                return (slice_index, ctx), False
            unsettled = any(e[0] == slice_index and e[1] == ctx and e[3] is None for e in self.events)
            if getattr(context, "pending_disable", False) and unsettled:
                return (slice_index, ctx), True
        return None, False

    def push(self, hdr, stream, guard, corrupt, race=False):
        key, racy = self.attach(hdr)
        segment = Segment(hdr, stream, guard, corrupt, self.position, key, racy)
        segment.uncertain = race
        self.phase.append(segment)

    def mc(self, hdr, guard=None, corrupt=False, race=False):
        """A segment flagged as a race may meet any head its guard allows."""
        self.position += 1
        self.push(hdr, "mc", guard, corrupt, race)

    def rp(self, hdr, beat, guard=None, corrupt=False):
        """A beat 0 always starts a line, and a beat 1 joins only an identical header."""
        self.position += 1
        if beat == 0:
            if self.held_beat0 is not None:
                self.beat0_drops += 1
            self.held_beat0 = (hdr, corrupt)
            return
        if self.held_beat0 is not None and self.held_beat0[0] == hdr:
            corrupt = corrupt or self.held_beat0[1]
            self.held_beat0 = None
            self.push(hdr, "rp", guard, corrupt)
            return
        self.beat1_drops += 1

    # -- phase resolution -----------------------------------------------------

    def count(self, slice_index, outcomes, weight=1):
        for outcome in outcomes:
            self.counter_max[slice_index][outcome] += weight
        if len(outcomes) == 1:
            self.counter_min[slice_index][next(iter(outcomes))] += weight

    def sync(self):
        """Every sent segment has been tested and every releasable line has left."""
        self.resolve()

    def resolve(self, cut=False):
        by_context = {}
        for segment in self.phase:
            if segment.key is None:
                if not cut:
                    self.count(slice_of(hdr_group(segment.hdr)), {UNBOUND})
                    self.tested[slice_of(hdr_group(segment.hdr))] += 1
                continue
            by_context.setdefault(segment.key, []).append(segment)

        for key, segments in by_context.items():
            racy = cut or any(segment.racy for segment in segments)
            for event in self.events:
                if (event[0], event[1]) != key or event[4]:
                    continue
                settled = event[3] if event[3] is not None else self.position + 1
                if any(segment.position < settled for segment in segments):
                    racy = True
            self.resolve_context(key, segments, racy, cut)

        for slice_index in range(SLICES):
            for ctx in range(CTX):
                context = self.contexts[slice_index][ctx]
                if not getattr(context, "pending_disable", False):
                    continue
                if (slice_index, ctx) in by_context:
                    self.counter_max[slice_index][EMPTY_GRANTS] += 3
                context.pending_disable = False
                context.seen = {}
                context.binding = None
        self.phase = []
        self.events = []

    def resolve_context(self, key, segments, racy, cut):
        slice_index, ctx = key
        context = self.contexts[slice_index][ctx]
        binding = context.binding
        head0 = context.head

        def low_head(segment):
            low = head0
            if segment.guard is not None and segment.guard[0] == binding.ident:
                low = max(low, context.start + segment.guard[1])
            return low

        def absolute(seq, reference):
            distance = (seq - reference) % SEQ_MOD
            return reference + distance if distance < HALF else reference + distance - SEQ_MOD

        # The order of arrival between the two streams is free, so the first
        # copy of a sequence number in program order stands for whichever wins.
        fresh = {}
        kinds = {}
        for segment in segments:
            if segment.uncertain:
                continue
            low = low_head(segment)
            seq = absolute(hdr_seq(segment.hdr), low)
            distance = (seq - low) % SEQ_MOD
            if distance < W and seq >= head0 and seq not in context.seen and seq not in fresh:
                if segment.corrupt and not cut:
                    raise ModelError("corrupt line 0x%016x could be accepted" % segment.hdr)
                fresh[seq] = segment
                kinds[id(segment)] = ("fresh", seq, low)
            elif distance < W and seq >= head0:
                kinds[id(segment)] = ("copy", seq, low)
            elif distance >= HALF:
                kinds[id(segment)] = ("late", seq, low)
            else:
                kinds[id(segment)] = ("far", seq, low)

        accepted = dict(context.seen)
        for seq, segment in fresh.items():
            accepted[seq] = segment.hdr
        end = head0
        while end in accepted:
            end += 1

        for segment in segments:
            if not segment.uncertain and kinds[id(segment)][2] > end and not cut and not racy:
                raise ModelError("guard of 0x%016x waits for lines that never leave" % segment.hdr)

        # Uncertain segments may be tested against any head in their range,
        # before or after the copies that are certain.
        maybe = set()
        uncertain_outcomes = {}
        for segment in segments:
            if not segment.uncertain:
                continue
            low = low_head(segment)
            outcomes = set()
            for head in range(low, max(low, end) + 1):
                seq = absolute(hdr_seq(segment.hdr), head)
                distance = (seq - head) % SEQ_MOD
                if distance >= HALF:
                    outcomes.add(LATE)
                elif distance >= W:
                    outcomes.add(OUT_OF_WINDOW)
                elif seq in context.seen:
                    outcomes.add(DUPLICATES)
                else:
                    outcomes |= {ACCEPTED, DUPLICATES}
                    maybe.add(seq)
                    if segment.corrupt and not cut:
                        raise ModelError("corrupt line 0x%016x could be accepted" % segment.hdr)
                    if seq not in accepted and not cut:
                        raise ModelError("line 0x%016x may be accepted and has no certain copy" % segment.hdr)
                    if meta_of(accepted[seq]) != meta_of(segment.hdr):
                        raise ModelError("copies of one line with different metadata 0x%016x" % segment.hdr)
            if segment.unbound_possible:
                outcomes.add(UNBOUND)
            uncertain_outcomes[id(segment)] = outcomes

        streams = {}
        for segment in segments:
            if segment.uncertain:
                continue
            kind, seq, low = kinds[id(segment)]
            streams.setdefault(seq, set()).add(segment.stream)
            first = fresh[seq].hdr if seq in fresh else context.seen.get(seq)
            if kind == "copy" and first is not None and meta_of(first) != meta_of(segment.hdr):
                raise ModelError("copies of one line with different metadata 0x%016x" % segment.hdr)

        for segment in segments:
            if segment.uncertain:
                outcomes = set(uncertain_outcomes[id(segment)])
            else:
                kind, seq, low = kinds[id(segment)]
                if kind == "fresh":
                    outcomes = {ACCEPTED}
                    if seq in maybe:
                        outcomes = {ACCEPTED, DUPLICATES, LATE}
                elif kind == "copy":
                    outcomes = {DUPLICATES} if seq >= end else {DUPLICATES, LATE}
                    if racy and len(streams[seq]) > 1:
                        outcomes = outcomes | {ACCEPTED}
                elif kind == "late":
                    outcomes = {LATE}
                else:
                    for head in range(low, end + 1):
                        distance = (seq - head) % SEQ_MOD
                        if distance < W or distance >= HALF:
                            raise ModelError("segment 0x%016x may or may not be in the window" % segment.hdr)
                    outcomes = {OUT_OF_WINDOW}
            if racy:
                outcomes = outcomes | {UNBOUND}
            if not cut:
                self.count(slice_index, outcomes)
                self.tested[slice_index] += 1

        for seq in range(head0, end):
            binding.expected.append(accepted.pop(seq))
            if racy:
                self.counter_max[slice_index][RELEASED_TOTAL] += 1
            else:
                self.count(slice_index, {RELEASED_TOTAL})
        context.released += end - head0
        context.head = end
        context.seen = accepted
        if racy:
            context.known = False
            binding.prefix = True

    # -- expected host stream -------------------------------------------------

    def host_addr(self, binding, index):
        return (binding.base + 64 * index) & MASK64
