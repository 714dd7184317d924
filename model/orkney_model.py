# ============================================================================
# orkney_model.py             Bit-exact reference model of Orkney-SVR
# ============================================================================

import collections

import numpy as np

# ---------------------------------------------------------------- sizes ----
COLUMNS         = 1280
ROWS            = 1024
GROUPS          = ROWS // 8
EYES            = 2
RAYS_PER_FRAME  = EYES * COLUMNS
BEATS_PER_RAY   = GROUPS
BEATS_PER_FRAME = RAYS_PER_FRAME * BEATS_PER_RAY
WINDOW          = 64
MAX_STEPS       = 1024
PARTITIONS      = 4
QUEUE_DEPTH     = 4
LOOP_CYCLES     = 7
WRITE_BACK      = 6
LONG_STEP_REACH = 14336

# ------------------------------------------------------------- registers ----
Register = collections.namedtuple("Register", "name address reset")

REGISTERS = (
    Register("ID",            0x00, 0x4F524B31),
    Register("CTRL",          0x04, 0x00000000),
    Register("CMD",           0x08, 0x00000000),
    Register("STATUS",        0x0C, 0x00000000),
    Register("IRQ_STATUS",    0x10, 0x00000000),
    Register("FRAME_COUNT",   0x14, 0x00000000),
    Register("STEP_COUNT",    0x18, 0x00000000),
    Register("MARCH_CYCLES",  0x1C, 0x00000000),
    Register("TERRAIN_BASE",  0x20, 0x00000000),
    Register("TERRAIN_PITCH", 0x24, 0x00002000),
    Register("FOCAL",         0x28, 0x00000400),
    Register("INV_FOCAL",     0x2C, 0x00000400),
    Register("PITCH_GAIN",    0x30, 0x00000000),
    Register("COLUMN_STEP",   0x34, 0x00000025),
    Register("EYE_OFFSET",    0x38, 0x00000000),
    Register("RANGE",         0x3C, 0x05A00004),
    Register("STEP_LIMIT",    0x40, 0x00000400),
    Register("SHADE",         0x44, 0x20000080),
)

REGISTER_BY_NAME = {register.name: register for register in REGISTERS}

# Written by every case, in this order, before CTRL
FRAME_REGISTERS = ("TERRAIN_BASE", "TERRAIN_PITCH", "FOCAL", "INV_FOCAL",
                   "PITCH_GAIN", "COLUMN_STEP", "EYE_OFFSET", "RANGE",
                   "STEP_LIMIT", "SHADE")


def register_set(**values):
    """Reset values of every register, with the given ones replaced."""
    registers = {register.name: register.reset for register in REGISTERS}
    for name, value in values.items():
        if name not in registers:
            raise KeyError(name)
        registers[name] = value & 0xFFFFFFFF
    return registers


def pack_field(value, low, width):
    return (value & ((1 << width) - 1)) << low


def range_register(start_shift, limit):
    return pack_field(start_shift, 0, 4) | pack_field(limit, 16, 16)


def shade_register(base, light_x, light_y, fog_shift, clear_shift):
    return (pack_field(base, 0, 8) | pack_field(light_x, 8, 8)
            | pack_field(light_y, 16, 8) | pack_field(fog_shift, 24, 4)
            | pack_field(clear_shift, 28, 4))


# ----------------------------------------------------------- arithmetic ----
def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


# ------------------------------------------------------------------ pose ----
Pose = collections.namedtuple("Pose", "yaw pitch px py height id")


def pack_pose(pose):
    return (pack_field(pose.yaw, 0, 16) | pack_field(pose.pitch, 16, 16)
            | pack_field(pose.px, 32, 16) | pack_field(pose.py, 48, 16)
            | pack_field(pose.height, 64, 20) | pack_field(pose.id, 84, 12))


# ---------------------------------------------------------------- CORDIC ----
CORDIC_STEPS  = 16
CORDIC_GUARD  = 3
CORDIC_GAIN   = 79594
CORDIC_ANGLES = (65536, 38688, 20442, 10377, 5208, 2607, 1304, 652,
                 326, 163, 81, 41, 20, 10, 5, 3)


def cordic(yaw):
    """Cosine and sine of a u16 yaw, s16.14."""
    folded = (yaw + 8192) % 65536
    quadrant = folded >> 14
    angle = ((folded & 16383) - 8192) << CORDIC_GUARD
    x = CORDIC_GAIN
    y = 0

    # Rotation
    for i in range(CORDIC_STEPS):
        direction = 1 if angle >= 0 else -1
        x, y, angle = (x - direction * (y >> i),
                       y + direction * (x >> i),
                       angle - direction * CORDIC_ANGLES[i])
        assert -(1 << 18) <= x < (1 << 18) and -(1 << 18) <= y < (1 << 18)
        assert -(1 << 17) <= angle < (1 << 17)

    # Rounding and quadrant
    half = 1 << (CORDIC_GUARD - 1)
    x = (x + half) >> CORDIC_GUARD
    y = (y + half) >> CORDIC_GUARD
    cosine, sine = ((x, y), (-y, x), (-x, -y), (y, -x))[quadrant]
    return saturate(cosine, 16), saturate(sine, 16)


# ------------------------------------------------------- frame constants ----
Constants = collections.namedtuple(
    "Constants",
    "cy sy x0 y0 he c F G Khe S0 column_step start_shift range_limit "
    "step_limit shade_base light_x light_y fog_shift clear_shift")


def frame_constants(pose, registers):
    cy, sy = cordic(pose.yaw)
    eye_offset = field(registers["EYE_OFFSET"], 0, 16)
    ox = (sy * eye_offset) >> 12
    oy = (-cy * eye_offset) >> 12
    x0 = (wrap((pose.px << 8) - ox, 26), wrap((pose.px << 8) + ox, 26))
    y0 = (wrap((pose.py << 8) - oy, 26), wrap((pose.py << 8) + oy, 26))

    # View constants
    focal = field(registers["FOCAL"], 0, 16)
    inverse = field(registers["INV_FOCAL"], 0, 16)
    gain = field(registers["PITCH_GAIN"], 0, 16)
    centre = saturate(512 - ((pose.pitch * gain) >> 16), 12)
    khe = focal * pose.height
    slope0 = saturate(-centre * inverse, 24)

    # March fields
    range_word = registers["RANGE"]
    step_limit = field(registers["STEP_LIMIT"], 0, 11)
    if step_limit == 0 or step_limit > MAX_STEPS:
        step_limit = MAX_STEPS
    shade_word = registers["SHADE"]
    return Constants(
        cy=cy, sy=sy, x0=x0, y0=y0, he=pose.height, c=centre, F=focal,
        G=inverse, Khe=khe, S0=slope0,
        column_step=field(registers["COLUMN_STEP"], 0, 16),
        start_shift=field(range_word, 0, 4),
        range_limit=field(range_word, 16, 16),
        step_limit=step_limit,
        shade_base=field(shade_word, 0, 8),
        light_x=wrap(field(shade_word, 8, 8), 8),
        light_y=wrap(field(shade_word, 16, 8), 8),
        fog_shift=field(shade_word, 24, 4),
        clear_shift=field(shade_word, 28, 4))


# -------------------------------------------------------- ray directions ----
Descriptors = collections.namedtuple("Descriptors", "eye column dx dy")


def column_directions(constants):
    step_x = constants.sy * constants.column_step
    step_y = -constants.cy * constants.column_step
    accumulator_x = wrap((constants.cy << 16) - 640 * step_x, 32)
    accumulator_y = wrap((constants.sy << 16) - 640 * step_y, 32)
    directions = []
    for _ in range(COLUMNS):
        directions.append((saturate(accumulator_x >> 16, 16),
                           saturate(accumulator_y >> 16, 16)))
        accumulator_x = wrap(accumulator_x + step_x, 32)
        accumulator_y = wrap(accumulator_y + step_y, 32)
    return directions


def ray_descriptors(constants):
    """Descriptors in the order sent: eye 0 then eye 1, columns ascending."""
    directions = column_directions(constants)
    eye = np.repeat(np.arange(EYES, dtype=np.int64), COLUMNS)
    column = np.tile(np.arange(COLUMNS, dtype=np.int64), EYES)
    dx = np.array([d[0] for d in directions] * EYES, dtype=np.int64)
    dy = np.array([d[1] for d in directions] * EYES, dtype=np.int64)
    return Descriptors(eye, column, dx, dy)


# ---------------------------------------------------- block-maximum map ----
def block_maximum(terrain):
    blocks = terrain.reshape(8, 8, 8, 8).max(axis=(1, 3)).astype(np.int64)
    padded = np.zeros((10, 10), dtype=np.int64)
    padded[1:9, 1:9] = blocks
    dilated = np.zeros((8, 8), dtype=np.int64)
    for oy in range(3):
        for ox in range(3):
            dilated = np.maximum(dilated, padded[oy:oy + 8, ox:ox + 8])
    return dilated


def long_exponent(dx, dy):
    """Exponent of a step past the block maximum, from the ray's direction."""
    reach = max(abs(dx), abs(dy))
    if reach <= LONG_STEP_REACH:
        return 7
    if reach <= 2 * LONG_STEP_REACH:
        return 6
    return 5


def _long_exponent_array(dx, dy):
    reach = np.maximum(np.abs(dx), np.abs(dy))
    return np.where(reach <= LONG_STEP_REACH, 7,
                    np.where(reach <= 2 * LONG_STEP_REACH, 6, 5))


# ------------------------------------------------------ scalar reference ----
Step = collections.namedtuple(
    "Step", "k x y r hs gx gy slope exponent row horizon shade last")


def floor_log2(value):
    return value.bit_length() - 1


def outside(coordinate):
    integer = coordinate >> 18
    return integer < 0 or integer > WINDOW - 2


def march_ray(terrain, constants, eye, dx, dy):
    """One ray, step by step, exactly as the specification reads."""
    posts = terrain
    blocks = block_maximum(terrain)
    k = constants
    x = wrap(k.x0[eye] + (dx << k.start_shift), 26)
    y = wrap(k.y0[eye] + (dy << k.start_shift), 26)
    r = 1 << k.start_shift
    start_outside = outside(x) or outside(y)
    horizon = 0
    slopes = [k.S0, k.S0]
    horizons = [0, 0]
    steps = []
    count = 0
    while True:

        # Sample
        xi = min(max(x >> 18, 0), WINDOW - 2)
        yi = min(max(y >> 18, 0), WINDOW - 2)
        fx = (x >> 12) & 63
        fy = (y >> 12) & 63
        a = int(posts[yi, xi])
        b = int(posts[yi, xi + 1])
        c = int(posts[yi + 1, xi])
        d = int(posts[yi + 1, xi + 1])
        t0 = (a << 6) + (b - a) * fx
        t1 = (c << 6) + (d - c) * fx
        hs = ((t0 << 6) + (t1 - t0) * fy) >> 8
        gx = (b - a) + (d - c)
        gy = (c - a) + (d - b)

        # Clearance and step
        slope = slopes[0]
        ray = k.he + ((slope * r) >> 12)
        far = ray + (min(slope, 0) >> 5)
        if far > (int(blocks[yi >> 3, xi >> 3]) << 4):
            exponent = long_exponent(dx, dy)
        else:
            clearance = ray - hs
            if clearance <= 0 or (clearance >> k.clear_shift) == 0:
                exponent = 0
            else:
                exponent = min(6, floor_log2(clearance >> k.clear_shift))

        # Projection
        numerator = k.F * hs - k.Khe
        quotient = min(2047, abs(numerator) // (r << 8))
        row = k.c + (quotient if numerator >= 0 else -quotient)
        covered = min(ROWS, max(0, row + 1))
        light = (gx * k.light_x + gy * k.light_y) >> 8
        shade = min(255, max(1, k.shade_base + light - (r >> k.fog_shift)))
        horizon = max(horizon, covered)

        # Advance and end
        x_next = x + (dx << exponent)
        y_next = y + (dy << exponent)
        r_next = r + (1 << exponent)
        last = (count + 1 == k.step_limit
                or r_next >= k.range_limit
                or outside(x_next) or outside(y_next)
                or (count == 0 and start_outside)
                or horizons[0] == ROWS)
        steps.append(Step(count, x, y, r, hs, gx, gy, slope, exponent, row,
                          horizon, shade, last))
        if last:
            return steps
        slopes = [slopes[1], saturate((horizon - k.c) * k.G, 24)]
        horizons = [horizons[1], horizon]
        x, y, r = x_next, y_next, r_next
        count += 1


# ------------------------------------------------------------ frame model ----
Frame = collections.namedtuple(
    "Frame", "constants descriptors image steps horizon exponents "
             "beats runs ends")


def _outside(coordinate):
    integer = coordinate >> 18
    return (integer < 0) | (integer > WINDOW - 2)


def _floor_log2(values):
    return np.frexp(values.astype(np.float64))[1].astype(np.int64) - 1


def render(terrain, pose, registers):
    """Every ray of a frame, vectorized over rays, one step per pass."""
    k = frame_constants(pose, registers)
    rays = ray_descriptors(k)
    posts = terrain.astype(np.int64)
    blocks = block_maximum(terrain)
    count = RAYS_PER_FRAME
    lanes = np.arange(8, dtype=np.int64)
    long_reach = _long_exponent_array(rays.dx, rays.dy)

    # Ray start
    x0 = np.where(rays.eye == 0, k.x0[0], k.x0[1])
    y0 = np.where(rays.eye == 0, k.y0[0], k.y0[1])
    x = _wrap_array(x0 + (rays.dx << k.start_shift), 26)
    y = _wrap_array(y0 + (rays.dy << k.start_shift), 26)
    r = np.full(count, 1 << k.start_shift, dtype=np.int64)
    start_outside = _outside(x) | _outside(y)
    horizon = np.zeros(count, dtype=np.int64)
    slope_before = np.full(count, k.S0, dtype=np.int64)
    slope_last = np.full(count, k.S0, dtype=np.int64)
    full_before = np.zeros(count, dtype=bool)
    full_last = np.zeros(count, dtype=bool)
    partial = np.zeros((count, 8), dtype=np.int64)
    steps = np.zeros(count, dtype=np.int64)
    exponents = np.zeros(8, dtype=np.int64)
    active = np.arange(count)
    fills = []
    beats = []
    runs = []
    ends = []

    step = 0
    while active.size:
        ray = active
        xa = x[ray]
        ya = y[ray]
        ra = r[ray]
        ha = horizon[ray]

        # Sample
        xi = np.clip(xa >> 18, 0, WINDOW - 2)
        yi = np.clip(ya >> 18, 0, WINDOW - 2)
        fx = (xa >> 12) & 63
        fy = (ya >> 12) & 63
        a = posts[yi, xi]
        b = posts[yi, xi + 1]
        c = posts[yi + 1, xi]
        d = posts[yi + 1, xi + 1]
        t0 = (a << 6) + (b - a) * fx
        t1 = (c << 6) + (d - c) * fx
        hs = ((t0 << 6) + (t1 - t0) * fy) >> 8
        gx = (b - a) + (d - c)
        gy = (c - a) + (d - b)

        # Clearance and step
        slope = slope_before[ray]
        height = k.he + ((slope * ra) >> 12)
        far = height + (np.minimum(slope, 0) >> 5)
        clearance = height - hs
        shifted = np.where(clearance > 0, clearance, 0) >> k.clear_shift
        exponent = np.where(shifted > 0,
                            np.minimum(6, _floor_log2(np.maximum(shifted, 1))),
                            0)
        exponent = np.where(far > (blocks[yi >> 3, xi >> 3] << 4),
                            long_reach[ray], exponent)
        exponents += np.bincount(exponent, minlength=8)

        # Projection and shade
        numerator = k.F * hs - k.Khe
        quotient = np.minimum(2047, np.abs(numerator) // (ra << 8))
        row = k.c + np.where(numerator >= 0, quotient, -quotient)
        covered = np.clip(row + 1, 0, ROWS)
        light = (gx * k.light_x + gy * k.light_y) >> 8
        shade = np.clip(k.shade_base + light - (ra >> k.fog_shift), 1, 255)
        raised = covered > ha
        hn = np.maximum(ha, covered)

        # End conditions
        x_next = xa + (rays.dx[ray] << exponent)
        y_next = ya + (rays.dy[ray] << exponent)
        r_next = ra + (1 << exponent)
        last = ((step + 1 == k.step_limit)
                | (r_next >= k.range_limit)
                | _outside(x_next) | _outside(y_next)
                | full_before[ray])
        if step == 0:
            last |= start_outside[ray]

        # Pixel packer
        group = ha >> 3
        group_next = hn >> 3
        first_whole = (ha + 7) >> 3
        rows = (group[:, None] << 3) + lanes
        fill = raised[:, None] & (rows >= ha[:, None]) & (rows < hn[:, None])
        lane_pixels = np.where(fill, shade[:, None], partial[ray])
        beat = raised & ((ha & 7) != 0) & (group_next > group)
        run = raised & (group_next > first_whole)
        if beat.any():
            beats.append((ray[beat], group[beat], lane_pixels[beat]))
        if run.any():
            runs.append((ray[run], first_whole[run],
                         group_next[run] - first_whole[run], shade[run]))
        moved = group_next > group
        new_rows = (group_next[:, None] << 3) + lanes
        new_pixels = np.where(new_rows < hn[:, None], shade[:, None], 0)
        lane_pixels = np.where(moved[:, None], new_pixels, lane_pixels)
        partial[ray] = lane_pixels
        if last.any():
            ends.append((ray[last], group_next[last], lane_pixels[last]))
        if raised.any():
            fills.append((ray[raised], ha[raised], hn[raised], shade[raised]))

        # Write-back
        horizon[ray] = hn
        slope_before[ray] = slope_last[ray]
        slope_last[ray] = np.clip((hn - k.c) * k.G,
                                  -(1 << 23), (1 << 23) - 1)
        full_before[ray] = full_last[ray]
        full_last[ray] = hn == ROWS
        x[ray] = x_next
        y[ray] = y_next
        r[ray] = r_next
        steps[ray] += 1
        active = ray[~last]
        step += 1

    image = _fill_image(fills)
    return Frame(k, rays, image, steps, horizon, exponents,
                 _join(beats, 3, lanes=(2,)), _join(runs, 4),
                 _join(ends, 3, lanes=(2,)))


def _wrap_array(values, bits):
    values = values & ((1 << bits) - 1)
    return np.where(values >> (bits - 1), values - (1 << bits), values)


def _join(parts, width, lanes=()):
    if not parts:
        return tuple(np.zeros((0, 8) if i in lanes else 0, dtype=np.int64)
                     for i in range(width))
    return tuple(np.concatenate([part[i] for part in parts])
                 for i in range(width))


def _fill_image(fills):
    image = np.zeros(RAYS_PER_FRAME * ROWS, dtype=np.uint8)
    if not fills:
        return image.reshape(RAYS_PER_FRAME, ROWS)
    ray, low, high, shade = (np.concatenate([f[i] for f in fills])
                             for i in range(4))
    length = high - low
    offset = np.repeat(ray * ROWS + low - np.cumsum(length) + length, length)
    image[offset + np.arange(length.sum())] = np.repeat(shade, length)
    return image.reshape(RAYS_PER_FRAME, ROWS)


# ------------------------------------------------------ item expansion ----
def expand_items(frame):
    """Beats per (ray, group) as the top expands them, with write counts."""
    pixels = np.zeros((RAYS_PER_FRAME, GROUPS, 8), dtype=np.int64)
    writes = np.zeros((RAYS_PER_FRAME, GROUPS), dtype=np.int64)

    # Beats
    ray, group, data = frame.beats
    np.add.at(writes, (ray, group), 1)
    pixels[ray, group] = data

    # Run records
    ray, first, length, shade = frame.runs
    run_ray = np.repeat(ray, length)
    run_group = np.repeat(first - np.cumsum(length) + length, length) \
        + np.arange(length.sum())
    np.add.at(writes, (run_ray, run_group), 1)
    pixels[run_ray, run_group] = np.repeat(shade, length)[:, None]

    # Column-end records
    ray, group, data = frame.ends
    inside = group < GROUPS
    np.add.at(writes, (ray[inside], group[inside]), 1)
    pixels[ray[inside], group[inside]] = data[inside]
    zero_length = GROUPS - np.minimum(group + 1, GROUPS)
    zero_ray = np.repeat(ray, zero_length)
    zero_group = np.repeat(group + 1 - np.cumsum(zero_length) + zero_length,
                           zero_length) + np.arange(zero_length.sum())
    np.add.at(writes, (zero_ray, zero_group), 1)
    pixels[zero_ray, zero_group] = 0
    return pixels.reshape(RAYS_PER_FRAME, ROWS), writes


def item_counts(frame):
    """Items of a frame, and the beats that they expand to."""
    return {"beats": int(frame.beats[0].size),
            "runs": int(frame.runs[0].size),
            "ends": int(frame.ends[0].size),
            "expanded": int(frame.beats[0].size + frame.runs[2].sum()
                            + (GROUPS - np.minimum(frame.ends[1], GROUPS)).sum())}


# ------------------------------------------------------------------ spans ----
def image_spans(image):
    """Maximal runs of one non-zero shade: (ray, first row, end row, shade)."""
    edge = np.full((image.shape[0], 1), -1, dtype=np.int16)
    padded = np.concatenate([edge, image.astype(np.int16), edge], axis=1)
    ray, row = np.nonzero(padded[:, 1:] != padded[:, :-1])
    pair = ray[:-1] == ray[1:]
    span_ray = ray[:-1][pair]
    first = row[:-1][pair]
    end = row[1:][pair]
    shade = image[span_ray, first]
    keep = shade != 0
    return span_ray[keep], first[keep], end[keep], shade[keep].astype(np.int64)


# ------------------------------------------------------------ issue model ----
Schedule = collections.namedtuple(
    "Schedule", "cycles steps first_launch last_retire partition_steps "
                "partition_rays partition_end")


def issue_schedule(lengths, slots=8, strict=False, partitions=PARTITIONS):
    """Cycle model of the partitions' issue and of the descriptor dealing.

    Cycle 0 is the first descriptor sent. One descriptor leaves the top per
    cycle and is taken by the first partition whose launch queue has room;
    when none has room it waits at the last partition. The chain's hop latency
    is left out, so a descriptor dealt in cycle t can launch from t + 1.
    """
    lengths = [int(length) for length in lengths]
    queues = [collections.deque() for _ in range(partitions)]
    remaining = [[0] * slots for _ in range(partitions)]
    pending = [[False] * slots for _ in range(partitions)]
    last_issue = [[-LOOP_CYCLES] * slots for _ in range(partitions)]
    pointer = [slots - 1] * partitions
    write_back = [dict() for _ in range(partitions)]
    partition_steps = [0] * partitions
    partition_rays = [0] * partitions
    partition_end = [-1] * partitions
    busy = [0] * partitions
    next_ray = 0
    waiting = None
    first_launch = None
    last_retire = -1
    cycle = 0
    while (next_ray < len(lengths) or any(queues) or any(busy)):

        # Dealing
        if next_ray < len(lengths):
            if waiting is None:
                waiting = partitions - 1
                for p in range(partitions):
                    if len(queues[p]) < QUEUE_DEPTH:
                        waiting = p
                        break
            if len(queues[waiting]) < QUEUE_DEPTH:
                queues[waiting].append((lengths[next_ray], cycle + 1))
                partition_rays[waiting] += 1
                next_ray += 1
                waiting = None

        for p in range(partitions):
            queue = queues[p]
            rest = remaining[p]
            issued = last_issue[p]

            # Issue
            chosen = -1
            if strict:
                slot = cycle % slots
                if rest[slot] and cycle - issued[slot] >= LOOP_CYCLES:
                    chosen = slot
            elif busy[p]:
                slot = pointer[p]
                for _ in range(slots):
                    slot = slot + 1 if slot + 1 < slots else 0
                    if rest[slot] and cycle - issued[slot] >= LOOP_CYCLES:
                        chosen = slot
                        break
            if chosen >= 0:
                pointer[p] = chosen
                issued[chosen] = cycle
                rest[chosen] -= 1
                partition_steps[p] += 1
                if rest[chosen] == 0:
                    pending[p][chosen] = True
                    write_back[p][cycle + WRITE_BACK] = chosen

            # Refill at write-back, else load one free slot
            ready = bool(queue) and queue[0][1] <= cycle
            slot = write_back[p].pop(cycle, -1)
            if slot >= 0:
                pending[p][slot] = False
                busy[p] -= 1
                partition_end[p] = cycle
                last_retire = cycle
                if not ready:
                    continue
            elif ready:
                slot = -1
                for free in range(slots):
                    if rest[free] == 0 and not pending[p][free]:
                        slot = free
                        break
                if slot < 0:
                    continue
            else:
                continue
            rest[slot] = queue.popleft()[0]
            busy[p] += 1
            if first_launch is None:
                first_launch = cycle
        cycle += 1
    return Schedule(last_retire + 1, sum(lengths), first_launch, last_retire,
                    partition_steps, partition_rays, partition_end)
