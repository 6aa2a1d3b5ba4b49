import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ftr_model as m  # noqa: E402


def rejected(action):
    try:
        action()
    except m.OrderError:
        return True
    return False


def tracker_with_credits(n=m.IW_CREDIT_MAX):
    t = m.FenceTracker()
    for _ in range(n):
        t.iw_credit()
    return t


def tag_for(t, line, way=0):
    return m.make_tag(m.line_slice(line), m.line_set(line), way)


def test_fold():
    rng = random.Random(3)
    for _ in range(2000):
        s = rng.randrange(4)
        k = rng.randrange(256)
        line = m.line_at(s, k, rng.getrandbits(36))
        assert m.line_slice(line) == s and m.line_set(line) == k
    # consecutive lines rotate over the four slices and both banks
    base = 0x123456 << 10
    seen = {(m.line_slice(base + i), m.line_set(base + i) >> 7) for i in range(8)}
    assert len(seen) == 8


def test_write_and_go():
    t = tracker_with_credits(2)
    line = m.line_at(1, 9, 77)
    assert t.descriptor(m.make_descriptor(m.PLAIN, 5, line)) == "plain"
    assert rejected(lambda: t.issue(line, m.make_tag(2, 9, 0), False))
    t2 = tracker_with_credits(2)
    t2.descriptor(m.make_descriptor(m.PLAIN, 5, line))
    w = t2.issue(line, tag_for(t2, line), False)
    assert w.domain == 5 and w.epoch == 0
    assert t2.go(tag_for(t2, line)) is w
    assert t2.go(tag_for(t2, line)) is None
    assert t2.err_stat() == 1 and t2.err_link() == 1


def test_tag_reuse_and_credits():
    t = tracker_with_credits(1)
    line = m.line_at(0, 3, 1)
    t.descriptor(m.make_descriptor(m.PLAIN, 0, line))
    t.descriptor(m.make_descriptor(m.PLAIN, 0, line))
    t.issue(line, tag_for(t, line, 0), False)
    # no credit left
    assert rejected(lambda: t.issue(line, tag_for(t, line, 1), False))
    t.iw_credit()
    assert rejected(lambda: t.issue(line, tag_for(t, line, 0), False))
    t3 = tracker_with_credits()
    assert t3.iw_credit() == "dropped" and t3.err_stat() == 2


def test_per_line_order():
    t = tracker_with_credits()
    line = m.line_at(2, 40, 5)
    t.descriptor(m.make_descriptor(m.PLAIN, 1, line))
    t.descriptor(m.make_descriptor(m.PLAIN, 2, line))
    first = t.issue(line, tag_for(t, line, 0), False)
    second = t.issue(line, tag_for(t, line, 1), False)
    assert first.domain == 1 and second.domain == 2


def test_fence_completion():
    t = tracker_with_credits()
    line = m.line_at(3, 1, 9)
    t.descriptor(m.make_descriptor(m.PLAIN, 4, line))
    t.descriptor(m.make_descriptor(m.FENCE, 4, 0))
    t.issue(line, tag_for(t, line), False)
    assert rejected(lambda: t.completion(4, 0))
    t.go(tag_for(t, line))
    assert rejected(lambda: t.completion(4, 1))
    t.completion(4, 0)
    assert rejected(lambda: t.completion(4, 0))
    for epoch in range(1, 7):
        t.descriptor(m.make_descriptor(m.FENCE, 4, 0))
        t.completion(4, epoch % 4)


def test_fence_limit():
    t = tracker_with_credits()
    for _ in range(3):
        t.descriptor(m.make_descriptor(m.FENCE, 6, 0))
    assert t.query_state(6) == (0xF << 6) | (3 << 4) | (3 << 2) | 3
    t.descriptor(m.make_descriptor(m.FENCE, 6, 0))
    line = m.line_at(0, 0, 2)
    t.descriptor(m.make_descriptor(m.PLAIN, 9, line))
    assert t.waiting_descriptors() == 2
    assert rejected(lambda: t.issue(line, tag_for(t, line), False))
    t.completion(6, 0)
    assert t.waiting_descriptors() == 0
    t.issue(line, tag_for(t, line), False)


def test_all_domains_three_epochs():
    t = tracker_with_credits()
    for _ in range(3):
        for d in range(m.DOMAINS):
            t.descriptor(m.make_descriptor(m.FENCE, d, 0))
    assert t.waiting_descriptors() == 0
    assert len(t.completions_due()) == m.DOMAINS
    for d in range(m.DOMAINS):
        for epoch in range(3):
            t.completion(d, epoch)
    assert not t.completions_due()


def test_flag_release():
    t = tracker_with_credits()
    held = m.line_at(1, 2, 3)
    flag_line = m.line_at(1, 5, 8)
    other_flag = m.line_at(2, 6, 8)
    t.descriptor(m.make_descriptor(m.PLAIN, 3, held))
    t.descriptor(m.make_descriptor(m.FENCE, 3, 0))
    t.descriptor(m.make_descriptor(m.FLAG, 3, flag_line))
    t.descriptor(m.make_descriptor(m.FLAG, 7, other_flag))
    t.issue(held, tag_for(t, held), False)
    assert rejected(lambda: t.issue(flag_line, tag_for(t, flag_line), True))
    # another domain's flag goes while domain 3 waits
    t2 = tracker_with_credits()
    t2.descriptor(m.make_descriptor(m.PLAIN, 3, held))
    t2.descriptor(m.make_descriptor(m.FENCE, 3, 0))
    t2.descriptor(m.make_descriptor(m.FLAG, 3, flag_line))
    t2.descriptor(m.make_descriptor(m.FLAG, 7, other_flag))
    t2.issue(held, tag_for(t2, held), False)
    t2.issue(other_flag, tag_for(t2, other_flag), True)
    t2.go(tag_for(t2, held))
    t2.issue(flag_line, tag_for(t2, flag_line), True)


def test_plain_overtakes_held_flag():
    t = tracker_with_credits()
    held = m.line_at(0, 7, 1)
    line = m.line_at(3, 8, 1)
    t.descriptor(m.make_descriptor(m.PLAIN, 11, held))
    t.descriptor(m.make_descriptor(m.FENCE, 11, 0))
    t.descriptor(m.make_descriptor(m.FLAG, 11, line))
    t.descriptor(m.make_descriptor(m.PLAIN, 12, line))
    t.issue(held, tag_for(t, held), False)
    t.issue(line, tag_for(t, line, 0), False)
    t.go(tag_for(t, held))
    t.issue(line, tag_for(t, line, 1), True)


def test_flag_behind_earlier_plain_write():
    t = tracker_with_credits()
    line = m.line_at(2, 3, 4)
    t.descriptor(m.make_descriptor(m.PLAIN, 1, line))
    t.descriptor(m.make_descriptor(m.FLAG, 1, line))
    assert rejected(lambda: t.issue(line, tag_for(t, line, 1), True))
    t2 = tracker_with_credits()
    t2.descriptor(m.make_descriptor(m.PLAIN, 1, line))
    t2.descriptor(m.make_descriptor(m.FLAG, 1, line))
    t2.issue(line, tag_for(t2, line, 0), False)
    t2.issue(line, tag_for(t2, line, 1), True)


def test_flags_in_intake_order():
    t = tracker_with_credits()
    first = m.line_at(0, 1, 1)
    second = m.line_at(3, 2, 2)
    t.descriptor(m.make_descriptor(m.FLAG, 4, first))
    t.descriptor(m.make_descriptor(m.FLAG, 4, second))
    assert rejected(lambda: t.issue(second, tag_for(t, second), True))


def test_snoops():
    t = tracker_with_credits()
    for _ in range(m.SNOOP_QUEUE_DEPTH):
        t.snoop_credit()
    assert rejected(t.snoop_credit)
    line = m.line_at(1, 1, 1)
    t.descriptor(m.make_descriptor(m.PLAIN, 0, line))
    t.issue(line, tag_for(t, line), False)
    assert t.snoop(1, m.line_at(2, 2, 2)) == "miss"
    t.snoop_response(1, 0)
    assert t.snoop(2, line) == "queued"
    assert t.snoop(3, m.line_at(2, 2, 2)) == "miss"
    assert rejected(lambda: t.snoop_response(2, 1))
    t.snoop_response(3, 0)
    t.go(tag_for(t, line))
    # the line is free now, but the earlier snoop still waits
    assert t.snoop(4, line) == "queued"
    assert rejected(lambda: t.snoop_response(4, 0))
    assert rejected(lambda: t.snoop_response(2, 0))
    t.snoop_response(2, 1)
    t.snoop_response(4, 0)
    assert rejected(lambda: t.snoop_response(4, 0))


def test_snoop_without_credit():
    t = m.FenceTracker()
    assert t.snoop(9, 5) == "dropped"
    assert t.err_stat() == 4 and t.err_link() == 1
    assert rejected(lambda: t.snoop_response(9, 0))


def test_errors_and_mask():
    t = m.FenceTracker()
    assert t.descriptor(m.make_descriptor(m.RESERVED, 1, 5)) == "dropped"
    assert t.descriptor(m.make_descriptor(m.PLAIN, 1, 5, reserved=0x40)) == "dropped"
    assert t.err_stat() == 0x18 and t.err_descriptor() == 1 and t.err_link() == 0
    t.write_err_mask(0x08)
    assert t.err_descriptor() == 1
    t.write_err_mask(0x18)
    assert t.err_descriptor() == 0 and t.err_stat() == 0x18
    t.write_err_stat(0x08)
    assert t.err_stat() == 0x10
    t.write_err_stat(0x00)
    assert t.err_stat() == 0x10
    t.write_err_mask(0)
    assert t.err_descriptor() == 1
    t.reset()
    assert t.err_stat() == 0 and t.err_descriptor() == 0
    # dropped descriptors count nowhere
    assert t.query_state(1) == 0xF << 6


def test_query_state():
    t = tracker_with_credits()
    line = m.line_at(0, 4, 4)
    t.descriptor(m.make_descriptor(m.PLAIN, 2, line))
    t.issue(line, tag_for(t, line), False)
    t.descriptor(m.make_descriptor(m.FENCE, 2, 0))
    assert t.query_state(2) == (0xE << 6) | (0 << 4) | (1 << 2) | 0
    t.go(tag_for(t, line))
    assert t.query_state(2) == (0xF << 6) | (1 << 4) | (1 << 2) | 1
    t.completion(2, 0)
    assert t.query_state(2) == (0xF << 6) | (0 << 4) | (1 << 2) | 1


def test_random_legal_traffic():
    # drive the model with traffic that follows the rules, and expect no complaint
    rng = random.Random(11)
    t = tracker_with_credits()
    for _ in range(m.SNOOP_QUEUE_DEPTH):
        t.snoop_credit()
    lines = [m.line_at(rng.randrange(4), rng.randrange(255), rng.getrandbits(36)) for _ in range(40)]
    ways = {}
    next_id = 0
    for step in range(20000):
        r = rng.random()
        if r < 0.3:
            kind = rng.choice([m.PLAIN] * 6 + [m.FLAG, m.FENCE])
            line = rng.choice(lines) if kind != m.FLAG else m.line_at(rng.randrange(4), rng.randrange(255), rng.getrandbits(36))
            t.descriptor(m.make_descriptor(kind, rng.randrange(4), line))
        elif r < 0.55 and t.iw_credits:
            ready = [w for q in t.unissued_plain.values() for w in list(q)[:1]]
            ready += [w for q in t.unissued_flags.values() for w in q if t.flag_releasable(w)]
            rng.shuffle(ready)
            for w in ready:
                place = (m.line_slice(w.line), m.line_set(w.line))
                used = ways.setdefault(place, set())
                free = [k for k in range(4) if k not in used]
                if not free:
                    continue
                if w.flag:
                    older = [x for x in t.writes if x.flag and x.domain == w.domain and x.tag is None
                             and x.number < w.number]
                    plain = t.unissued_plain.get(w.line)
                    if older or (plain and plain[0].number < w.number):
                        continue
                used.add(free[0])
                t.issue(w.line, m.make_tag(place[0], place[1], free[0]), w.flag)
                break
        elif r < 0.75 and t.pending:
            tag = rng.choice(list(t.pending))
            w = t.go(tag)
            ways[(m.line_slice(w.line), m.line_set(w.line))].discard(tag & 3)
            t.iw_credit()
        elif r < 0.85 and t.snoop_credits:
            t.snoop(next_id % 256, rng.choice(lines))
            next_id += 1
        elif r < 0.95:
            for s in list(t.snoops.values()):
                if not s.mask and all(e.answered for e in s.earlier):
                    t.snoop_response(s.sid, s.hit)
                    t.snoop_credit()
                    break
        else:
            for d in t.completions_due():
                t.completion(d, t.domains[d].reported % 4)
                break
    assert t.err_stat() == 0
    assert sum(1 for w in t.writes if w.retired) > 1000
    assert sum(d.reported for d in t.domains) > 50


def main():
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith("test_") and callable(fn)]
    failed = 0
    for name, fn in tests:
        try:
            fn()
        except (AssertionError, m.OrderError) as error:
            failed += 1
            print("FAIL %s %s" % (name, error))
        else:
            print("ok   %s" % name)
    print("%d of %d tests passed" % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
