"""Transaction-level model of the fence tracker's ordering rules.

Events are given in the order in which they happen at the ports, and an event
that the design may not produce raises OrderError.
"""

from collections import deque

SNOOP_QUEUE_DEPTH = 16
IW_CREDIT_MAX = 32
DOMAINS = 128
WAYS = 4
MAX_CLOSED_UNREPORTED = 3

PLAIN = 0
FLAG = 1
FENCE = 2
RESERVED = 3

# ERR_STAT bits
ERR_GO_NOT_PENDING = 0
ERR_IW_CREDIT = 1
ERR_SNOOP_CREDIT = 2
ERR_DESC_TYPE = 3
ERR_DESC_BITS = 4
LINK_ERRORS = (ERR_GO_NOT_PENDING, ERR_IW_CREDIT, ERR_SNOOP_CREDIT)
DESCRIPTOR_ERRORS = (ERR_DESC_TYPE, ERR_DESC_BITS)


class OrderError(Exception):
    pass


def fold(line):
    return ((line & 0x3FF) ^ ((line >> 10) & 0x3FF) ^ ((line >> 20) & 0x3FF)
            ^ ((line >> 30) & 0x3FF) ^ ((line >> 40) & 0x3F))


def line_slice(line):
    return fold(line) & 3


def line_set(line):
    f = fold(line)
    return (((f >> 2) & 1) << 7) | ((f >> 3) & 0x7F)


def line_at(slice_index, set_index, upper):
    """A line of the given slice and set, with address bits 45:10 from upper."""
    line = (upper & ((1 << 36) - 1)) << 10
    want = ((set_index & 0x7F) << 3) | (((set_index >> 7) & 1) << 2) | (slice_index & 3)
    low = want ^ ((line >> 10) & 0x3FF) ^ ((line >> 20) & 0x3FF) ^ ((line >> 30) & 0x3FF) ^ ((line >> 40) & 0x3F)
    return line | low


def make_tag(slice_index, set_index, way):
    return (slice_index << 10) | (set_index << 2) | way


def make_descriptor(kind, domain, line, reserved=0):
    return (reserved << 55) | (kind << 53) | (domain << 46) | (line & ((1 << 46) - 1))


def decode_descriptor(data):
    return {
        "line": data & ((1 << 46) - 1),
        "domain": (data >> 46) & 0x7F,
        "kind": (data >> 53) & 3,
        "reserved": data >> 55,
    }


class Write:
    def __init__(self, number, line, domain, epoch, flag):
        self.number = number
        self.line = line
        self.domain = domain
        self.epoch = epoch
        self.flag = flag
        self.tag = None
        self.retired = False


class Snoop:
    def __init__(self, sid, line, mask, earlier):
        self.sid = sid
        self.line = line
        self.mask = mask
        self.earlier = earlier
        self.hit = 1 if mask else 0
        self.answered = False


class Domain:
    def __init__(self):
        self.tail = 0
        self.reported = 0
        self.outstanding = {0: 0}

    def drained(self, epoch):
        return epoch < self.tail and self.outstanding.get(epoch, 0) == 0

    def head(self):
        epoch = self.reported
        while self.drained(epoch):
            epoch += 1
        return epoch

    def closed_unreported(self):
        return self.tail - self.reported


class FenceTracker:
    def __init__(self):
        self.mask = [0] * 5
        self.reset()

    # core reset, with the link layer reset beside it
    def reset(self):
        self.domains = [Domain() for _ in range(DOMAINS)]
        self.intake = deque()
        self.unissued_plain = {}
        self.unissued_flags = {}
        self.pending = {}
        self.writes = []
        self.iw_credits = 0
        self.snoop_credits = 0
        self.snoops = {}
        self.line_snoops = {}
        self.status = [0] * 5

    def register_reset(self):
        self.mask = [0] * 5

    # west
    def descriptor(self, data):
        d = decode_descriptor(data)
        if d["reserved"]:
            self.status[ERR_DESC_BITS] = 1
            return "dropped"
        if d["kind"] == RESERVED:
            self.status[ERR_DESC_TYPE] = 1
            return "dropped"
        self.intake.append(d)
        self._advance_intake()
        return ("plain", "flag", "fence")[d["kind"]]

    def _advance_intake(self):
        while self.intake:
            d = self.intake[0]
            dom = self.domains[d["domain"]]
            if d["kind"] == FENCE:
                if dom.closed_unreported() >= MAX_CLOSED_UNREPORTED:
                    return
                dom.tail += 1
                dom.outstanding[dom.tail] = 0
            else:
                w = Write(len(self.writes), d["line"], d["domain"], dom.tail, d["kind"] == FLAG)
                self.writes.append(w)
                dom.outstanding[dom.tail] += 1
                table = self.unissued_flags if w.flag else self.unissued_plain
                table.setdefault(w.line, deque()).append(w)
            self.intake.popleft()

    def waiting_descriptors(self):
        return len(self.intake)

    def flag_releasable(self, w):
        return self.domains[w.domain].head() == w.epoch

    # east: issued writes
    def iw_credit(self):
        if self.iw_credits == IW_CREDIT_MAX:
            self.status[ERR_IW_CREDIT] = 1
            return "dropped"
        self.iw_credits += 1
        return "counted"

    def issue(self, line, tag, flag):
        if self.iw_credits == 0:
            raise OrderError("issued write without an iw credit")
        table = self.unissued_flags if flag else self.unissued_plain
        if not table.get(line):
            raise OrderError("issued write to %x that is not waiting to issue" % line)
        if flag:
            w = next((x for x in table[line] if self.flag_releasable(x)), None)
            if w is None:
                raise OrderError("flag to %x issued before the older epochs of its domain drained" % line)
            earlier = [x for x in self.writes if x.flag and x.domain == w.domain and x.tag is None
                       and x.number < w.number]
            if earlier:
                raise OrderError("flag to %x left ahead of an earlier flag of its domain" % line)
            plain = self.unissued_plain.get(line)
            if plain and plain[0].number < w.number:
                raise OrderError("flag to %x left ahead of an earlier plain write to its line" % line)
            table[line].remove(w)
        else:
            w = table[line].popleft()
        if not table[line]:
            del table[line]
        if tag >> 10 != line_slice(line) or (tag >> 2) & 0xFF != line_set(line):
            raise OrderError("tag %03x does not locate line %x" % (tag, line))
        if tag in self.pending:
            raise OrderError("tag %03x issued while pending" % tag)
        self.iw_credits -= 1
        w.tag = tag
        self.pending[tag] = w
        return w

    def go(self, tag):
        w = self.pending.pop(tag, None)
        if w is None:
            self.status[ERR_GO_NOT_PENDING] = 1
            return None
        w.retired = True
        self.domains[w.domain].outstanding[w.epoch] -= 1
        for s in self.snoops.values():
            s.mask.discard(w.number)
        self._advance_intake()
        return w

    # east: snoops
    def snoop_credit(self):
        if self.snoop_credits + len(self.snoops) >= SNOOP_QUEUE_DEPTH:
            raise OrderError("snoop credit past the snoop queue depth")
        self.snoop_credits += 1

    def snoop(self, sid, line):
        if self.snoop_credits == 0:
            self.status[ERR_SNOOP_CREDIT] = 1
            return "dropped"
        if sid in self.snoops:
            raise OrderError("snoop id %d reused while in flight" % sid)
        self.snoop_credits -= 1
        mask = {w.number for w in self.pending.values() if w.line == line}
        earlier = [s for s in self.line_snoops.get(line, []) if not s.answered]
        s = Snoop(sid, line, mask, earlier)
        self.snoops[sid] = s
        self.line_snoops.setdefault(line, []).append(s)
        if not mask and not earlier:
            return "miss"
        return "queued"

    def snoop_response(self, sid, hit):
        s = self.snoops.get(sid)
        if s is None:
            raise OrderError("response for snoop id %d that is not in flight" % sid)
        if any(not e.answered for e in s.earlier):
            raise OrderError("snoop id %d answered before an earlier snoop to its line" % sid)
        if s.mask:
            raise OrderError("snoop id %d answered before the GO of a write it waits for" % sid)
        if hit != s.hit:
            raise OrderError("snoop id %d answered with hit %d" % (sid, hit))
        s.answered = True
        del self.snoops[sid]
        self.line_snoops[s.line] = [x for x in self.line_snoops[s.line] if not x.answered]
        return s

    # west: fence completions
    def completions_due(self):
        return [d for d, dom in enumerate(self.domains) if dom.drained(dom.reported)]

    def completion(self, domain, epoch):
        dom = self.domains[domain]
        if not dom.drained(dom.reported):
            raise OrderError("completion for domain %d with no drained closed epoch" % domain)
        if epoch != dom.reported % 4:
            raise OrderError("completion of domain %d reports epoch %d, expected %d" % (domain, epoch, dom.reported % 4))
        dom.reported += 1
        self._advance_intake()

    # registers
    def query_state(self, domain):
        dom = self.domains[domain]
        head = dom.head()
        balanced = 0xF
        for epoch in range(dom.reported, dom.tail + 1):
            if dom.outstanding.get(epoch, 0):
                balanced &= ~(1 << (epoch % 4))
        return (balanced << 6) | ((head - dom.reported) << 4) | ((dom.tail % 4) << 2) | (head % 4)

    def write_err_stat(self, value):
        for i in range(5):
            if value >> i & 1:
                self.status[i] = 0

    def write_err_mask(self, value):
        self.mask = [value >> i & 1 for i in range(5)]

    def err_stat(self):
        return sum(b << i for i, b in enumerate(self.status))

    def err_link(self):
        return int(any(self.status[i] and not self.mask[i] for i in LINK_ERRORS))

    def err_descriptor(self):
        return int(any(self.status[i] and not self.mask[i] for i in DESCRIPTOR_ERRORS))

