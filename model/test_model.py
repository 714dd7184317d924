#!/usr/bin/env python3
# ============================================================================
# test_model.py               Self-checks of the reference model
# ============================================================================

import math
import sys

import numpy as np

import generate_cases
import orkney_model as model

failures = []


def expect(condition, text):
    if not condition:
        failures.append(text)
        print("FAIL  " + text)


# ---------------------------------------------------------------- CORDIC ----
def test_cordic():
    worst = 0.0
    for yaw in range(65536):
        cosine, sine = model.cordic(yaw)
        angle = 2 * math.pi * yaw / 65536
        worst = max(worst, abs(cosine - 16384 * math.cos(angle)),
                    abs(sine - 16384 * math.sin(angle)))
    print("CORDIC worst error %.3f LSB over 65,536 yaws" % worst)
    expect(worst <= 2.0, "CORDIC error %.3f LSB exceeds 2" % worst)
    for yaw in range(0, 65536, 997):
        cosine, sine = model.cordic(yaw)
        turned = model.cordic((yaw + 16384) % 65536)
        expect(turned == (-sine, cosine), "quadrant fold at yaw %d" % yaw)


# ---------------------------------------------------------- hand examples ----
def hand_terrain(a, b, c, d):
    terrain = np.zeros((64, 64), dtype=np.uint16)
    terrain[10, 20] = a
    terrain[10, 21] = b
    terrain[11, 20] = c
    terrain[11, 21] = d
    return terrain


def test_hand_examples():

    # Bilinear sample at x = 20.5, y = 10.25 over posts 100, 200, 300, 400
    terrain = hand_terrain(100, 200, 300, 400)
    registers = model.register_set(STEP_LIMIT=1)
    pose = model.Pose(yaw=0, pitch=0, px=0, py=0, height=0, id=0)
    constants = model.frame_constants(pose, registers)._replace(
        x0=((20 << 18) + (32 << 12) - (16384 << 4), 0),
        y0=((10 << 18) + (16 << 12), 0))
    step = model.march_ray(terrain, constants, 0, 16384, 0)[0]
    expect(step.hs == 3200, "sample height %d, expected 3200 (200 hu)" % step.hs)
    expect((step.gx, step.gy) == (200, 400), "gradients %d %d" % (step.gx, step.gy))

    # Frame constants at yaw 0, pitch 0 and the reset registers
    constants = model.frame_constants(pose, model.register_set())
    expect(constants.c == 512, "centre row %d" % constants.c)
    expect(constants.S0 == -512 * 0x0400, "S0 %d" % constants.S0)
    directions = model.column_directions(constants)
    expect(directions[640] == (constants.cy, constants.sy),
           "column 640 %s" % (directions[640],))

    # Packer: one step from H = 5 to 20 gives a beat, a run and an end
    frame = single_column_frame(5, 20)
    expect(frame == [("beat", 0), ("run", 1, 1), ("end", 2)],
           "packer items %s" % frame)

    # Workload horizon: q = -floor(24,576 / r), r = 1,039 on the last step
    workload = generate_cases.workload_case()
    result = model.render(workload.terrain, workload.pose, workload.registers)
    expect(int(result.horizon[0]) == 512 + 1 - 24576 // 1039,
           "workload horizon %d, expected 490" % result.horizon[0])


def single_column_frame(horizon, raised):
    """Items of one step, through the model's packer arithmetic."""
    items = []
    group = horizon >> 3
    group_next = raised >> 3
    first_whole = (horizon + 7) >> 3
    if horizon % 8 and group_next > group:
        items.append(("beat", group))
    if group_next > first_whole:
        items.append(("run", first_whole, group_next - first_whole))
    items.append(("end", group_next))
    return items


# ------------------------------------------------------------ frame checks ----
def scalar_column(terrain, constants, descriptors, ray):
    steps = model.march_ray(terrain, constants, int(descriptors.eye[ray]),
                            int(descriptors.dx[ray]), int(descriptors.dy[ray]))
    column = np.zeros(model.ROWS, dtype=np.uint8)
    covered = 0
    for step in steps:
        if step.horizon > covered:
            column[covered:step.horizon] = step.shade
            covered = step.horizon
    return len(steps), covered, column


def test_case(case):
    frame = model.render(case.terrain, case.pose, case.registers)

    # Scalar reference against the vectorized frame
    picks = np.unique(np.linspace(0, model.RAYS_PER_FRAME - 1, 48).astype(int))
    picks = np.union1d(picks, [int(frame.steps.argmax())])
    for ray in picks:
        length, covered, column = scalar_column(case.terrain, frame.constants,
                                                frame.descriptors, ray)
        expect(length == frame.steps[ray] and covered == frame.horizon[ray]
               and (column == frame.image[ray]).all(),
               "%s ray %d differs from the scalar reference" % (case.name, ray))

    # Every (eye, column, group) exactly once, with the image's pixels
    pixels, writes = model.expand_items(frame)
    expect((writes == 1).all(),
           "%s: %d groups not written exactly once"
           % (case.name, int((writes != 1).sum())))
    expect((pixels == frame.image).all(),
           "%s: expanded items differ from the image" % case.name)
    counts = model.item_counts(frame)
    expect(counts["expanded"] == model.BEATS_PER_FRAME,
           "%s: %d beats after expansion" % (case.name, counts["expanded"]))
    expect(counts["ends"] == model.RAYS_PER_FRAME,
           "%s: %d column-end records" % (case.name, counts["ends"]))

    # Spans rebuild the image
    ray, first, end, shade = model.image_spans(frame.image)
    rebuilt = np.zeros_like(frame.image)
    for r, low, high, value in zip(ray, first, end, shade):
        rebuilt[r, low:high] = value
    expect((rebuilt == frame.image).all(), "%s: spans differ" % case.name)
    expect((frame.image[frame.image > 0] >= 1).all(), "%s: shade 0" % case.name)
    print("%-13s %7d steps  %6d spans  checked" % (case.name,
                                                  int(frame.steps.sum()),
                                                  len(ray)))


# ------------------------------------------------------------ long steps ----
def long_step_crossings(terrain, pose, registers):
    """Steps past the block maximum whose footprints reach a post above far."""
    constants = model.frame_constants(pose, registers)
    descriptors = model.ray_descriptors(constants)
    blocks = model.block_maximum(terrain)
    posts = terrain.astype(np.int64)
    crossings = 0
    for eye, dx, dy in zip(descriptors.eye, descriptors.dx, descriptors.dy):
        dx = int(dx)
        dy = int(dy)
        for step in model.march_ray(terrain, constants, int(eye), dx, dy):
            ray = constants.he + ((step.slope * step.r) >> 12)
            far = ray + (min(step.slope, 0) >> 5)
            xi = min(max(step.x >> 18, 0), model.WINDOW - 2)
            yi = min(max(step.y >> 18, 0), model.WINDOW - 2)
            if far <= (int(blocks[yi >> 3, xi >> 3]) << 4):
                continue
            x_end = step.x + (dx << step.exponent)
            y_end = step.y + (dy << step.exponent)
            x_low = max(min(step.x, x_end) >> 18, 0)
            x_high = min((max(step.x, x_end) >> 18) + 1, model.WINDOW - 1)
            y_low = max(min(step.y, y_end) >> 18, 0)
            y_high = min((max(step.y, y_end) >> 18) + 1, model.WINDOW - 1)
            if int(posts[y_low:y_high + 1, x_low:x_high + 1].max()) << 4 >= far:
                crossings += 1
    return crossings


def test_long_steps():

    # Walls of tall posts seen at the reset column step and at 177, the
    # widest that does not wrap a direction
    for column_step in (37, 177):
        terrain, pose, registers = generate_cases.wall_scene(column_step)
        crossings = long_step_crossings(terrain, pose, registers)
        print("long steps over terrain, column step %d: %d"
              % (column_step, crossings))
        expect(crossings == 0, "%d long steps pass over terrain at column "
               "step %d" % (crossings, column_step))


# ---------------------------------------------------------- issue model ----
def test_issue_model():
    schedule = model.issue_schedule([1024] * 64, slots=8)
    expect(schedule.steps == 65536, "issue model lost steps")
    expect(sum(schedule.partition_rays) == 64, "issue model lost rays")
    short = model.issue_schedule([1] * 64, slots=8)
    expect(short.cycles >= 64, "one descriptor per cycle not respected")


def main():
    test_cordic()
    test_hand_examples()
    for case in generate_cases.all_cases():
        test_case(case)
    test_issue_model()
    test_long_steps()
    if failures:
        print("MODEL TEST FAIL: %d checks failed" % len(failures))
        return 1
    print("MODEL TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
