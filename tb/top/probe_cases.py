#!/usr/bin/env python3
import argparse
import os
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(REPO, "model"))

from dtt.geometry import BX_MOD, LATENCY_BX  # noqa: E402
from dtt.lanes import N_LANE, hit_words, idle_word  # noqa: E402
from dtt.trigger import empty_frame  # noqa: E402

FIRST = 0x100           # count of the first stimulus line in every case
CHECK_FROM = FIRST + LATENCY_BX


# LINE WRITERS

def stimulus(count, words=None):
    words = words or {}
    lines = []
    for index in range(count):
        bx = (FIRST + index) % BX_MOD
        row = [words.get((index, lane), idle_word(bx)) for lane in range(N_LANE)]
        lines.append(f"{bx:03x} " + " ".join(f"{word:03x}" for word in row) + "\n")
    return lines


def expectation(first, count, flags=None):
    flags = flags or {}
    lines = []
    for index in range(count):
        bx = (first + index) % BX_MOD
        frame = f"{bx:03x} {empty_frame((bx - LATENCY_BX) % BX_MOD):024x}"
        lines.append(frame + (f" {flags[index]}" if index in flags else "") + "\n")
    return lines


def place_hit(words, index, lane, column, fine):
    # Each hit is stamped with the crossing before its head word.
    head, tail = hit_words(column, FIRST + index - 1, fine)
    words[(index, lane)] = head
    words[(index + 1, lane)] = tail


# CASES

def lane_delays():
    return stimulus(200), expectation(CHECK_FROM, 264)


def lane_phases():
    words = {}
    for lane in range(N_LANE):
        for hit in range(30):
            place_hit(words, 20 + 100 * lane + 3 * hit, lane, (lane + 7 * hit) % 32, (lane + 11 * hit) % 32)
    return stimulus(1700, words), expectation(CHECK_FROM, 1700)


def dead_lane():
    words = {(index, 6): 0 for index in range(100, 1600)}
    return stimulus(1700, words), expectation(CHECK_FROM, 7500)


def reference_reload():
    return stimulus(200), expectation(CHECK_FROM, 6400)


def loss_power_up():
    return stimulus(300), expectation(FIRST + 1, 299, {0: "gap"})


def loss_power_up_release():
    return stimulus(300), expectation(FIRST + 1, 299, {index: "gap" for index in range(99)})


def proc_reset_counters():
    words = {}
    for position, lane in enumerate((0, 3, 9, 14)):
        for hit in range(20):
            place_hit(words, 10 + 10 * hit + 2 * position, lane, (lane + 5 * hit) % 32, (lane + 7 * hit) % 32)
    return stimulus(240, words), expectation(CHECK_FROM, 6700)


def frames_resets():
    return stimulus(200), expectation(0x5B0, 3500)


def frames_disabled():
    return stimulus(200), expectation(0x5B0, 3800)


CASES = {
    "probe_lane_delays": lane_delays,
    "probe_lane_phases": lane_phases,
    "probe_dead_lane": dead_lane,
    "probe_reference_reload": reference_reload,
    "probe_loss_power_up": loss_power_up,
    "probe_loss_power_up_release": loss_power_up_release,
    "probe_proc_reset_counters": proc_reset_counters,
    "probe_frames_resets": frames_resets,
    "probe_frames_disabled": frames_disabled,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPO, "tests", "cases"),
                        help="folder for the case folders")
    args = parser.parse_args()

    for name, build in CASES.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        stim, expect = build()
        for file_name, lines in (("stim.txt", stim), ("expect.txt", expect)):
            with open(os.path.join(folder, file_name), "w", newline="\n") as handle:
                handle.writelines(lines)


if __name__ == "__main__":
    main()
