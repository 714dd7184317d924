#!/usr/bin/env python3
# ============================================================================
# run_tests.py                March core unit tests against the reference
# ============================================================================

import argparse
import math
import os
import random
import subprocess
import sys
import time

import march_reference as reference

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
RTL = [os.path.join(ROOT, "rtl", "march", name) for name in (
    "march_footprint.sv", "march_launch.sv", "march_blockmax.sv",
    "march_loop.sv", "march_sample.sv", "march_occlusion.sv",
    "march_core.sv")]
BENCH = os.path.join(HERE, "march_core_tb.sv")


# ============================================================================
# Frame generation
# ============================================================================

def terrain(rng, peak):
    grid = [[rng.randrange(peak + 1) for _ in range(64)] for _ in range(64)]
    for _ in range(3):
        smooth = [[0] * 64 for _ in range(64)]
        for y in range(64):
            for x in range(64):
                cells = [grid[j][i] for j in range(max(0, y - 2), min(64, y + 3))
                         for i in range(max(0, x - 2), min(64, x + 3))]
                smooth[y][x] = sum(cells) // len(cells)
        grid = smooth
    low = min(min(row) for row in grid)
    high = max(max(row) for row in grid)
    span = max(1, high - low)
    return [[(value - low) * peak // span for value in row] for row in grid]


def frame_config(rng, kind, posts):
    peak = max(max(row) for row in posts)
    if kind == "wild":
        focal = rng.randrange(17, 65536)
        centre = rng.randrange(-2048, 2048)
        eye_height = rng.randrange(0, 1 << 20)
        start_shift = rng.randrange(16)
        range_limit = rng.randrange(1, 65536)
        step_limit = rng.randrange(1, 1025)
        clear_shift = rng.randrange(16)
        position = [rng.randrange(-(1 << 25), 1 << 25) for _ in range(4)]
        fog_shift = rng.randrange(16)
    elif kind in ("centre_high", "centre_low", "slope_high"):
        # A saturated quotient leaves the candidate row inside the display
        # only with the centre row at 2,047, or below -1,023.
        if kind == "centre_high":
            focal = rng.randrange(30000, 65536)
            centre = 2047
            eye_height = rng.randrange(1 << 19, 1 << 20)
        elif kind == "centre_low":
            focal = rng.randrange(1000, 8000)
            centre = rng.randrange(-2048, -1100)
            eye_height = int(peak * 16 * rng.uniform(0.0, 0.3))
        else:
            focal = rng.randrange(60, 120)
            centre = rng.randrange(-1300, -800)
            eye_height = int(peak * 16 * rng.uniform(0.0, 0.3))
        # A far start with a short direction keeps the ray in the window
        # while r << 10 is near the width of the divider's remainder.
        start_shift = rng.randrange(12, 16) if kind == "centre_high" else rng.randrange(0, 3)
        range_limit = rng.randrange(1000, 65536)
        step_limit = 64
        clear_shift = rng.randrange(0, 16)
        position = [rng.randrange(1 << 18, 62 << 18) for _ in range(4)]
        fog_shift = rng.randrange(0, 16)
    elif kind in ("mixed", "steps1", "steps2"):
        focal = int(2 ** rng.uniform(4.2, 13))
        centre = rng.randrange(-200, 1300)
        short = kind != "mixed"
        eye_height = int(peak * 16 * (rng.uniform(0.0, 0.9) if short else rng.uniform(0.3, 1.4)))
        start_shift = rng.randrange(5, 9) if short else rng.randrange(0, 7)
        range_limit = rng.randrange(200, 4000)
        step_limit = {"steps1": 1, "steps2": 2}.get(kind, rng.randrange(3, 1025))
        clear_shift = rng.randrange(0, 7)
        position = [rng.randrange(1 << 18, 62 << 18) for _ in range(4)]
        fog_shift = rng.randrange(0, 10)
    else:
        focal = rng.randrange(256, 2048)
        centre = rng.randrange(300, 700)
        eye_height = (peak + rng.randrange(50, 600)) * 16
        start_shift = 4
        range_limit = 1440
        step_limit = 1024
        clear_shift = rng.randrange(0, 5)
        eye_x = rng.randrange(8 << 18, 56 << 18)
        eye_y = rng.randrange(8 << 18, 56 << 18)
        offset = rng.randrange(0, 1 << 17)
        position = [eye_x - offset, eye_y, eye_x + offset, eye_y]
        fog_shift = rng.randrange(3, 8)
    inverse = min(65535, round((1 << 20) / focal))
    return {
        "x0": [position[0], position[2]],
        "y0": [position[1], position[3]],
        "eye_height": eye_height,
        "centre_row": centre,
        "focal": focal,
        "inverse_focal": inverse,
        "focal_height": focal * eye_height,
        "slope_start": reference.saturate(-centre * inverse, 24),
        "range_start_shift": start_shift,
        "range_limit": range_limit,
        "step_limit": step_limit,
        "shade_base": rng.randrange(256),
        "light_x": rng.randrange(-128, 128),
        "light_y": rng.randrange(-128, 128),
        "fog_shift": fog_shift,
        "clear_shift": clear_shift,
    }


def descriptors(rng, kind, count):
    result = []
    heading = rng.random() * 2 * math.pi
    for index in range(count):
        eye = index * 2 // count
        column = (index % (count // 2)) * 7 + rng.randrange(7)
        if kind == "wild":
            dx = rng.randrange(-32768, 32768)
            dy = rng.randrange(-32768, 32768)
        elif kind == "centre_high":
            dx = rng.randrange(-16, 16)
            dy = rng.randrange(-16, 16)
        elif kind != "terrain":
            angle = rng.random() * 2 * math.pi
            length = rng.uniform(0.2, 1.9)
            dx = int(16384 * length * math.cos(angle))
            dy = int(16384 * length * math.sin(angle))
        else:
            angle = heading + (column - 640) * 0.0012
            dx = int(16384 * math.cos(angle))
            dy = int(16384 * math.sin(angle))
        result.append((eye, column, dx, dy))
    return result


def write_case(folder, frames):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "config.hex"), "w") as handle:
        for config, _, rays in frames:
            words = [config["x0"][0], config["y0"][0], config["x0"][1], config["y0"][1],
                     config["eye_height"], config["centre_row"], config["focal"],
                     config["inverse_focal"], config["focal_height"], config["slope_start"],
                     config["range_start_shift"], config["range_limit"],
                     config["step_limit"] & 0x7FF, config["shade_base"], config["light_x"],
                     config["light_y"], config["fog_shift"], config["clear_shift"], len(rays), 0]
            for word in words:
                handle.write("%016x\n" % (word & ((1 << 64) - 1)))
    with open(os.path.join(folder, "posts.hex"), "w") as handle:
        for _, posts, _ in frames:
            for n in range(1024):
                y, x = n >> 4, 4 * (n % 16)
                word = sum(posts[y][x + i] << (16 * i) for i in range(4))
                handle.write("%016x\n" % word)
    with open(os.path.join(folder, "descriptors.hex"), "w") as handle:
        for _, _, rays in frames:
            for eye, column, dx, dy in rays:
                word = (eye << 43) | (column << 32) | ((dy & 0xFFFF) << 16) | (dx & 0xFFFF)
                handle.write("%011x\n" % word)


def make_case(folder, seed, kinds, count, events):
    rng = random.Random(seed)
    frames = []
    expected = []
    for kind in kinds:
        peak = rng.choice([4000, 20000, 65535]) if kind == "wild" else rng.randrange(500, 6000)
        posts = terrain(rng, peak)
        config = frame_config(rng, kind, posts)
        rays = descriptors(rng, kind, count)
        frames.append((config, posts, rays))
        expected.append(reference.march_frame(config, posts, rays, events))
    write_case(folder, frames)
    return expected


# ============================================================================
# Checks
# ============================================================================

def read_log(path):
    steps = []
    with open(path) as handle:
        for line in handle:
            steps.append(tuple(int(field) for field in line.split()))
    return steps


def compare(expected_frames, steps):
    """Split the fill stream by frame and ray and compare each ray."""
    problems = []
    position = 0
    for frame, expected in enumerate(expected_frames):
        total = sum(len(ray) for ray in expected.values())
        frame_steps = steps[position:position + total]
        position += total
        seen = {}
        slots = {}
        for cycle, eye, column, first, last, old, new, shade, slot in frame_steps:
            key = (eye, column)
            ray = seen.setdefault(key, [])
            if (first == 1) != (len(ray) == 0):
                problems.append("frame %d ray %s: first flag %d at step %d" % (frame, key, first, len(ray)))
            if slots.setdefault(key, slot) != slot:
                problems.append("frame %d ray %s: slot changed" % (frame, key))
            ray.append((old, new, shade, last))
        for key, want in expected.items():
            got = seen.get(key, [])
            if got != want:
                index = next((i for i, (a, b) in enumerate(zip(got, want)) if a != b), min(len(got), len(want)))
                problems.append("frame %d ray %s: %d steps, want %d; first difference at step %d: %s, want %s" % (
                    frame, key, len(got), len(want), index,
                    got[index] if index < len(got) else None,
                    want[index] if index < len(want) else None))
        extra = set(seen) - set(expected)
        if extra:
            problems.append("frame %d: unexpected rays %s" % (frame, sorted(extra)[:4]))
    if position != len(steps):
        problems.append("%d steps logged, %d expected" % (len(steps), position))
    return problems


def issue_gaps(steps):
    """Cycles without a step between the first step and the last ray's first."""
    cycles = [entry[0] for entry in steps]
    last_start = max(entry[0] for entry in steps if entry[3] == 1)
    window = [cycle for cycle in cycles if cycle <= last_start]
    return (window[-1] - window[0] + 1) - len(window), len(window)


# ============================================================================
# Build and run
# ============================================================================

def build(work, rays):
    image = os.path.join(work, "march_core_tb_%d.vvp" % rays)
    command = ["iverilog", "-g2012", "-o", image, "-s", "march_core_tb",
               "-P", "march_core_tb.RAYS=%d" % rays] + RTL + [BENCH]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("build failed for RAYS=%d:\n%s" % (rays, result.stderr))
    return image


def simulate(image, folder, name, frames, stall, gap, seed):
    log = os.path.join(folder, "%s.log" % name)
    command = ["vvp", "-n", image, "+case=%s" % folder, "+log=%s" % log,
               "+frames=%d" % frames, "+stall=%d" % stall, "+gap=%d" % gap, "+seed=%d" % seed]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = "BENCH PASS" in output and "BENCH FAIL" not in output
    return passed, output, log


RUNS = [
    # name          rays  case      stall  gap  gap check
    ("terrain_r8",     8, "terrain",    0,   0, True),
    ("terrain_r7",     7, "terrain",    0,   0, True),
    ("terrain_r12",   12, "terrain",    0,   0, True),
    ("stall_r8",       8, "terrain",   30,  10, False),
    ("stall_r7",       7, "terrain",   50,  20, False),
    ("stall_r12",     12, "terrain",   30,  10, False),
    ("limits_r7",      7, "limits",    20,   0, False),
    ("limits_r8",      8, "limits",     0,   0, False),
    ("limits_r12",    12, "limits",    20,   5, False),
    ("mixed_r7",       7, "mixed",     40,  10, False),
    ("mixed_r12",     12, "mixed",      0,   0, False),
    ("wild_r8",        8, "wild",      25,   5, False),
    ("wild_r12",      12, "wild",       0,   0, False),
]

CASES = {
    # name       seed   frame kinds                      rays per frame
    "terrain": (11,   ["terrain"],                        48),
    "limits":  (23,   ["steps1", "steps2", "mixed"],      40),
    "mixed":   (41,   ["mixed", "mixed", "mixed"],        32),
    "wild":    (37,   ["wild", "centre_high", "centre_low", "slope_high"], 40),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="/tmp/march_core")
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    start = time.time()
    os.makedirs(arguments.work, exist_ok=True)

    expected = {}
    events = {}
    for name, (seed, kinds, count) in CASES.items():
        expected[name] = make_case(os.path.join(arguments.work, name), seed, kinds, count, events)
    print("Steps of each kind in the cases:")
    for event in sorted(events):
        print("    %-22s %6d" % (event, events[event]))

    images = {}
    failures = 0
    for name, rays, case, stall, gap, check_gaps in RUNS:
        if arguments.only and name not in arguments.only:
            continue
        if rays not in images:
            images[rays] = build(arguments.work, rays)
        folder = os.path.join(arguments.work, case)
        passed, output, log = simulate(images[rays], folder, name, len(CASES[case][1]), stall, gap, rays)
        problems = [] if passed else ["bench: " + line for line in output.splitlines()
                                      if "ERROR" in line or "FAIL" in line]
        steps = read_log(log) if os.path.exists(log) else []
        problems += compare(expected[case], steps)
        cycles = next((line.split()[2] for line in output.splitlines() if line.startswith("FIGURE cycles")), "?")
        note = ""
        if check_gaps and steps:
            gaps, issued = issue_gaps(steps)
            note = ", %d steps with %d idle cycles before the last launch" % (issued, gaps)
            if gaps:
                problems.append("%d idle cycles while rays were waiting" % gaps)
        status = "PASS" if not problems else "FAIL"
        failures += bool(problems)
        print("%-12s RAYS=%-2d stall=%2d%% gap=%2d%%  %6d steps %7s cycles%s  %s" % (
            name, rays, stall, gap, len(steps), cycles, note, status))
        for problem in problems[:8]:
            print("    " + problem)

    print("%d of %d runs failed, %.1f s" % (failures, len(RUNS), time.time() - start))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
