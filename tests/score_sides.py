#!/usr/bin/env python3
# Side resolution scores on the workload

import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from model.kasos_model import (  # noqa: E402
    Hit, bank_votes, fit, select, HYPOTHESES)

RULES = ("left", "resolve")


# record every track that the generator draws
tracks = []
drawn = gen_cases.track_hits


def recording_track_hits(rng, x0, slope, tzero, layers, jitter=1):
    hits = drawn(rng, x0, slope, tzero, layers, jitter)
    tracks.append({"x0": x0, "slope": slope, "tzero": tzero, "hits": list(hits)})
    return hits


gen_cases.track_hits = recording_track_hits


def workload_frames():
    """The workload's frames, each with the tracks drawn for it."""
    frames = []
    original = gen_cases.Case.frame

    def frame(case, hits=(), *args, **kwargs):
        frames.append((list(hits), list(tracks)))
        tracks.clear()
        return original(case, hits, *args, **kwargs)

    gen_cases.Case.frame = frame
    try:
        gen_cases.workload()
    finally:
        gen_cases.Case.frame = original
    return frames


def true_side(track, hit):
    position = track["x0"] + track["slope"] * hit.layer
    offset = position - 256 * hit.wire - gen_cases.LAYER_STAGGER[hit.layer]
    return (offset > 0) - (offset < 0)


SUBSETS = ("every matched fit", "own hits only", "own hits, time zero 128 k")


def new_tally():
    return {"ambiguous": 0, "step1": 0, "correct": 0, "ties1": 0, "ties2": 0, "fits": 0,
            "position": [], "tzero": []}


def score(frames, config):
    figures = {(rule, subset): new_tally() for rule in RULES for subset in SUBSETS}
    unmatched = 0
    for words, drawn_tracks in frames:
        hits = [Hit.from_word(word) for word in words]
        owner = {}
        for track in drawn_tracks:
            for word in track["hits"]:
                owner.setdefault(word, track)
        banks = [bank_votes(config, hits, k) for k in range(HYPOTHESES)]
        picks = select([bank.pairs for bank in banks], config.vote_threshold,
                       config.fit_engines)
        for pick in picks:
            for rule in RULES:
                status, word, details = fit(config, hits, pick, rule=rule)
                if status != "stub":
                    continue

                # match the fit to the track that owns most of its hits
                owners = [owner.get(hits[index].word()) for index, _, _, _ in details["gathered"]]
                counted = [track for track in owners if track is not None]
                if not counted:
                    unmatched += rule == "left"
                    continue
                track = max(counted, key=lambda t: sum(o is t for o in owners))
                subsets = [SUBSETS[0]]
                if all(o is track for o in owners):
                    subsets.append(SUBSETS[1])
                    if track["tzero"] == 128 * pick.bank:
                        subsets.append(SUBSETS[2])
                tallies = [figures[(rule, subset)] for subset in subsets]

                # score the sides of the ambiguous hits
                resolution = details.get("resolution", {})
                for position, (index, _, side, _) in enumerate(details["gathered"]):
                    hit = hits[index]
                    truth = true_side(track, hit)
                    if owners[position] is not track or truth == 0:
                        continue
                    if len([s for s in (-1, 1) if side_in_bin(config, hit, pick, s)]) != 2:
                        continue
                    for tally in tallies:
                        tally["ambiguous"] += 1
                        tally["correct"] += side == truth
                        if resolution:
                            tally["step1"] += resolution["first"][position] == truth
                            tally["ties1"] += resolution["ties1"][position]
                            tally["ties2"] += resolution["ties2"][position]

                # compare the stub with the track
                q = details["q"]
                start = track["x0"] + gen_cases.ROW_OFFSET[8 * pick.row] - 1024 * pick.bin
                for tally in tallies:
                    tally["fits"] += 1
                    tally["position"].append(q[0] / 16 - start)
                    tally["tzero"].append(128 * details["k"] + details["delta"] - track["tzero"])
    return figures, unmatched


def side_in_bin(config, hit, pick, side):
    from model.kasos_model import drift_distance, intercept, vote_bin
    distance = drift_distance(config.drift_table, hit.time, pick.bank, config.max_drift_time)
    return vote_bin(intercept(config, hit, pick.row, side, distance)) == pick.bin


def rms(values):
    return math.sqrt(sum(v * v for v in values) / len(values)) if values else float("nan")


def main():
    print("score_sides: generating the workload")
    frames = workload_frames()
    config = gen_cases.chamber_config()
    print(f"score_sides: scoring {len(frames)} frames")
    figures, unmatched = score(frames, config)
    print(f"score_sides: {unmatched} stubs share no hit with a track and are not scored")
    print()
    print(f"{'fits':30} {'rule':8} {'fits':>5} {'ambig':>6} {'step 1':>7} {'correct':>8}"
          f" {'ties 1':>7} {'ties 2':>7} {'rms pos':>8} {'rms t0':>7}")
    for subset in SUBSETS:
        for rule in RULES:
            tally = figures[(rule, subset)]
            ambiguous = tally["ambiguous"]
            if not ambiguous or not tally["fits"]:
                print(f"score_sides: FAIL, nothing scored for {rule}, {subset}")
                return 1
            share = lambda count: f"{100.0 * count / ambiguous:6.1f}%"  # noqa: E731
            dash = "      -"
            resolved = rule != "left"
            print(f"{subset:30} {rule:8} {tally['fits']:5d} {ambiguous:6d}"
                  f" {share(tally['step1']) if resolved else dash}"
                  f" {share(tally['correct']):>8}"
                  f" {share(tally['ties1']) if resolved else dash}"
                  f" {share(tally['ties2']) if resolved else dash}"
                  f" {rms(tally['position']):8.1f} {rms(tally['tzero']):7.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
