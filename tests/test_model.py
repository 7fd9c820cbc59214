# Kasos-TPG reference model tests

import sys
from dataclasses import replace
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model.kasos_model import (  # noqa: E402
    Candidate, CaseRunner, Config, Hit, KasosTPG, OP_DRIVE, OP_END, OP_IDLE, OP_REGR,
    OP_REGW, OP_SEGMENT, Op, Peak, REG_CONTROL, REG_DROP_FORMAT, REG_DROP_IDLE,
    REG_DROP_OVERFLOW, REG_HITS_ACCEPTED, REG_SOF_ERRORS, REG_STATUS, REG_STUBS_SENT,
    Tracker, bank_votes, drift_distance, fit, hit_votes, pack_stub, reciprocal, saturate,
    select, unpack_stub)

# half a position unit per time unit, from the table alone
LINEAR_DRIFT = tuple((8 << 8) | (8 * segment) for segment in range(32))
FLAT = Config(LINEAR_DRIFT, (0,) * 8, (0,) * 64, max_drift_time=400)


def hit(layer, wire, time):
    return Hit(time, layer, wire)


def test_drift_distance():
    table = [0] * 32
    table[3] = 0x0A20
    table[31] = 0xC8FA
    assert drift_distance(table, 128 + 55, 1, 400) == 0x20 + ((10 * 7) >> 4)
    assert drift_distance(table, 48, 0, 400) == 0x20
    assert drift_distance(table, 511, 0, 512) == 255
    assert drift_distance(table, 127, 1, 400) is None
    assert drift_distance(table, 128 + 400, 1, 400) is None
    assert drift_distance(table, 128 + 399, 1, 400) is not None
    assert drift_distance(LINEAR_DRIFT, 201, 0, 400) == 100


def test_vote_near_wire_is_suppressed():
    votes = hit_votes(FLAT, hit(0, 10, 10), 5)
    left, right = votes[0], votes[1]
    assert (left.intercept, right.intercept) == (2555, 2565)
    assert left.bin == right.bin == 2
    assert left.counted and not right.counted


def test_votes_share_a_word():
    votes = hit_votes(FLAT, hit(0, 4, 20), 10)
    assert (votes[0].bin, votes[1].bin) == (0, 1)
    assert votes[0].counted and votes[1].counted


def test_vote_out_of_range():
    config = replace(FLAT, row_offset=(-3000,) + (0,) * 63)
    votes = hit_votes(config, hit(0, 10, 10), 5)
    assert votes[0].bin is None and not votes[0].counted
    assert votes[2].bin == 2


def test_bank_counts_once_per_hit():
    hits = [hit(layer, 10, 10) for layer in range(8)]
    result = bank_votes(FLAT, hits, 0)
    assert result.counts[(0, 2)] == 8
    assert result.pairs[0] == Peak(8, 0, 2)


def test_tracker_ties():
    tracker = Tracker()
    tracker.vote(0, 5, 1)
    tracker.vote(0, 7, 1)
    assert tracker.pairs == [Peak(1, 0, 5), Peak(1, 0, 7)]

    # a held second pair overtakes only when it exceeds the first
    tracker.vote(0, 7, 2)
    assert tracker.pairs == [Peak(2, 0, 7), Peak(1, 0, 5)]
    tracker.vote(0, 5, 2)
    assert tracker.pairs == [Peak(2, 0, 7), Peak(2, 0, 5)]

    # a new bin needs more than the second pair's count
    tracker.vote(1, 9, 2)
    assert tracker.pairs == [Peak(2, 0, 7), Peak(2, 0, 5)]
    tracker.vote(2, 3, 3)
    assert tracker.pairs == [Peak(3, 2, 3), Peak(2, 0, 7)]


def test_selection_exclusion_and_ties():
    holds = [[Peak(4, 1, 10), Peak(3, 2, 20)],
             [Peak(4, 0, 30), None],
             [Peak(4, 3, 11), Peak(4, 4, 40)]] + [[None, None]] * 5
    picks = select(holds, 3, 2)
    assert [(p.bank, p.bin) for p in picks] == [(0, 10), (1, 30)]
    picks = select(holds, 3, 3)
    assert [(p.bank, p.bin) for p in picks] == [(0, 10), (1, 30), (2, 40)]
    assert select(holds, 5, 2) == []

    # the tracker order breaks a tie within one bank
    holds = [[Peak(2, 0, 5), Peak(2, 1, 50)]] + [[None, None]] * 7
    assert [p.bin for p in select(holds, 0, 2)] == [5, 50]
    assert select([[Peak(1, 0, 5), None]] + [[None, None]] * 7, 0, 2)[0].count == 1


def test_one_sided_fit():
    hits = [hit(0, 8, 200), hit(1, 8, 220), hit(2, 8, 240)]
    status, word, details = fit(FLAT, hits, Candidate(0, 0, 2, 3), frame=5)
    assert status == "stub" and details["one_sided"]
    assert [side for _, _, side, _ in details["gathered"]] == [1, 1, 1]
    assert details["det"] == 6
    assert details["numerators"] == [600, 60, 0]
    assert details["q"] == [1600, 160, 0]
    assert word == pack_stub(5, 0, 0, 2, 3, 1600, 160, 0)
    assert unpack_stub(word)["tzero"] == 0


def test_left_side_is_preferred():
    status, _, details = fit(FLAT, [hit(0, 9, 200), hit(1, 9, 200), hit(2, 9, 220)],
                             Candidate(0, 0, 2, 3))
    assert status == "stub"
    assert [side for _, _, side, _ in details["gathered"]] == [-1, -1, -1]


def test_singular_fit():
    # two hits on one wire tie in step 1 and both stay left of it
    hits = [hit(0, 9, 200), hit(0, 9, 300), hit(1, 8, 100)]
    status, word, details = fit(FLAT, hits, Candidate(0, 0, 2, 3))
    assert [side for _, _, side, _ in details["gathered"]] == [-1, -1, 1]
    assert status == "singular" and word is None and details["det"] == 0


def test_resolution_clears_a_singular_fit():
    hits = [hit(0, 9, 200), hit(0, 10, 300), hit(1, 8, 100)]
    status, word, details = fit(FLAT, hits, Candidate(0, 0, 2, 3))
    assert [side for _, _, side, _ in details["gathered"]] == [1, -1, 1]
    assert status == "stub" and details["det"] == 4


def test_rejected_fits():
    two = [hit(0, 9, 200), hit(1, 9, 200)]
    assert fit(FLAT, two, Candidate(0, 0, 2, 2))[0] == "rejected"
    one_layer = [hit(3, 9, 200), hit(3, 10, 300), hit(3, 11, 398)]
    status, _, details = fit(FLAT, one_layer, Candidate(0, 0, 2, 3))
    assert status == "rejected" and len(details["gathered"]) == 3


def test_two_sided_fit_moves_tzero():
    # every hit lies 12 units beyond the track on its side
    hits = [hit(0, 8, 128 + 2 * 64), hit(1, 8, 128 + 2 * 104),
            hit(2, 9, 128 + 2 * 136), hit(3, 9, 128 + 2 * 96)]
    status, word, details = fit(FLAT, hits, Candidate(1, 0, 2, 4))
    assert status == "stub" and not details["one_sided"]

    # The line through the wires passes right of the last wire, and the line
    # through the chosen positions keeps it there, so the fit misses the track.
    assert [(z, side, y) for _, z, side, y in details["gathered"]] == \
        [(0, 1, 64), (1, 1, 104), (2, -1, 120), (3, 1, 352)]
    assert details["det"] == 56 and details["q"] == [-320, 1599, 959]
    fields = unpack_stub(word)
    assert (fields["position"], fields["slope"], fields["tzero"]) == (-320, 1599, 247)


def test_lone_hit_ties_in_step_1():
    # wires at 300 and 556 in layer 0 and at 428 in layer 1
    config = replace(FLAT, row_offset=(44, 172) + (0,) * 62)
    hits = [hit(0, 9, 200), hit(0, 10, 300), hit(1, 9, 100)]
    status, _, details = fit(config, hits, Candidate(0, 0, 2, 3))
    resolution = details["resolution"]
    assert resolution["ambiguous"] == [True, True, True]
    assert resolution["D"] == 2
    assert resolution["step1"] == (1284, 428, 856, 0)
    assert resolution["ties1"] == [False, False, True]
    assert resolution["first"] == [1, -1, -1]

    # the second line passes through the lone hit's left position
    assert resolution["step2"] == (1184, 378, 806, -50)
    assert resolution["ties2"] == [False, False, False]
    assert resolution["second"] == [1, -1, -1]
    assert status == "stub"


def test_step_2_tie_keeps_the_step_1_side():
    # left positions 384 and 128 about a middle hit on its wire at 256
    hits = [hit(0, 10, 256), hit(1, 9, 0), hit(2, 9, 256)]
    status, _, details = fit(FLAT, hits, Candidate(0, 0, 2, 3))
    resolution = details["resolution"]
    assert resolution["ambiguous"] == [True, True, True]
    assert resolution["D"] == 6
    assert resolution["step1"] == (1024, 768, 2816, -768)
    assert resolution["first"] == [-1, 1, -1]
    assert resolution["step2"] == (768, 512, 2304, -768)
    assert resolution["ties2"] == [False, True, False]
    assert resolution["second"] == [-1, 1, -1]
    assert status == "stub" and details["det"] == 16


def test_engine_count_and_latency():
    assert KasosTPG(fit_engines=3).fit_engines == 3
    with pytest.raises(ValueError):
        KasosTPG(fit_engines=4)


def test_reciprocal_accuracy():
    for det in range(1, 25089):
        rcp, p = reciprocal(det)
        assert abs(rcp * det / 2 ** (16 + p) - 1) < 0.0005, det


def test_saturation():
    assert saturate(40000, 16) == 32767 and saturate(-40000, 16) == -32768
    assert saturate(2047, 12) == 2047 and saturate(-2049, 12) == -2048
    config = replace(FLAT, max_drift_time=511)
    hits = [hit(5, 9, 432), hit(6, 10, 44), hit(7, 12, 168)]
    status, word, details = fit(config, hits, Candidate(0, 0, 2, 3))
    assert status == "stub"
    assert details["q"][0] < -32768 and details["q"][1] > 2047
    fields = unpack_stub(word)
    assert (fields["position"], fields["slope"]) == (-32768, 2047)


def run_ops(ops):
    runner = CaseRunner().run(ops + [Op(OP_END)])
    assert not runner.errors
    return runner


def drive(valid=False, sof=False, data=0):
    return Op(OP_DRIVE, arg=int(sof) << 33 | int(valid) << 32 | data)


def setup_ops():
    ops = [Op(OP_REGW, 0x20 + j, LINEAR_DRIFT[j]) for j in range(32)]
    ops += [Op(OP_REGW, 0x40 + l, 0) for l in range(8)]
    ops += [Op(OP_REGW, 0x80 + i, 0) for i in range(64)]
    ops += [Op(OP_REGW, 0x04, 400), Op(OP_REGW, REG_CONTROL, 1)]
    return ops


def test_stub_leaves_at_350():
    hits = [hit(layer, 8, 200 + 20 * layer).word() for layer in range(3)]
    ops = setup_ops() + [Op(OP_SEGMENT), Op(OP_IDLE, arg=5), drive(True, True, hits[0])]
    ops += [drive(True, False, word) for word in hits[1:]] + [Op(OP_IDLE, arg=400)]
    runner = run_ops(ops)
    assert [(s.frame_cycle, s.cycle, s.slot) for s in runner.stubs] == [(5, 355, 0)]
    assert unpack_stub(runner.stubs[0].word)["hits"] == 3


def test_drop_rules_and_counters():
    good = hit(0, 8, 100).word()
    chip = KasosTPG()
    chip.step(True, False, good)
    chip.step(False, True)
    chip.step(True, False, good)
    assert chip.counters[REG_DROP_IDLE] == 2

    # reserved bits go before the eight-hit limit
    chip = KasosTPG()
    chip.step(access=(True, REG_CONTROL, 1))
    chip.step(True, True, good | 1 << 21)
    for _ in range(9):
        chip.step(True, False, good)
    chip.step(True, False, good | 1 << 31)
    assert chip.counters[REG_DROP_FORMAT] == 2
    assert chip.counters[REG_HITS_ACCEPTED] == 8
    assert chip.counters[REG_DROP_OVERFLOW] == 1

    # a clear wins over a same-cycle increment
    chip.step(True, False, good, access=(True, REG_DROP_OVERFLOW, 0))
    assert chip.counters[REG_DROP_OVERFLOW] == 0

    # a misplaced hit_sof counts and keeps its hit
    chip.step(True, True, good | 1 << 25)
    assert chip.counters[REG_SOF_ERRORS] == 1 and chip.counters[REG_DROP_FORMAT] == 3

    # a set wins over a same-cycle clear of SOF_ERROR
    chip.step(False, True, access=(True, REG_STATUS, 0x2))
    assert chip.status() & 0x2
    chip.step(access=(True, REG_STATUS, 0x2))
    assert not chip.status() & 0x2


def test_reset_ignores_two_edges():
    chip = KasosTPG()
    chip.step(reset=True)
    chip.step(False, True)
    chip.step(False, True)
    assert not chip.aligned and chip.counters[REG_SOF_ERRORS] == 0
    chip.step(False, True)
    assert chip.aligned


def test_resync_waits_for_hit_sof():
    chip = KasosTPG()
    chip.step(False, True)
    chip.step(access=(True, REG_CONTROL, 2))
    assert chip.status() & 0x8
    for _ in range(126):
        chip.step()
    assert chip.aligned
    chip.step()
    assert not chip.aligned and chip.status() & 0x8
    chip.step(False, True)
    assert chip.aligned and not chip.status() & 0x8
    assert chip.counters[REG_SOF_ERRORS] == 0


def test_stubs_counted():
    hits = [hit(layer, 8, 200 + 20 * layer).word() for layer in range(3)]
    ops = setup_ops() + [Op(OP_SEGMENT), drive(True, True, hits[0])]
    ops += [drive(True, False, word) for word in hits[1:]] + [Op(OP_IDLE, arg=400)]
    ops += [Op(OP_REGR, REG_STUBS_SENT, mask=0xFFFF)]
    runner = run_ops(ops)
    assert runner.reads[-1][2] == 1
