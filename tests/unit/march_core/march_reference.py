# ============================================================================
# march_reference.py          March arithmetic reference for the core bench
# ============================================================================

# Quantities are integers in the raw units of their formats, so the shifts
# and floors follow the Orkney-SVR specification, section 5, as written.

WINDOW = 64


# ============================================================================
# Helpers
# ============================================================================

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def outside(position):
    integer = position >> 18
    return integer < 0 or integer > WINDOW - 2


# ============================================================================
# Block-maximum map
# ============================================================================

def block_map(posts):
    raw = [[0] * 8 for _ in range(8)]
    for y in range(WINDOW):
        for x in range(WINDOW):
            raw[y >> 3][x >> 3] = max(raw[y >> 3][x >> 3], posts[y][x])
    dilated = [[0] * 8 for _ in range(8)]
    for by in range(8):
        for bx in range(8):
            dilated[by][bx] = max(raw[j][i]
                                  for j in range(max(0, by - 1), min(8, by + 2))
                                  for i in range(max(0, bx - 1), min(8, bx + 2)))
    return dilated


# ============================================================================
# One ray
# ============================================================================

def march_ray(config, posts, block_max, eye, dx, dy, events=None):
    """Return the ray's steps as (horizon_old, horizon_new, shade, last).

    events, when given, counts what the steps exercised.
    """
    shift = config["range_start_shift"]
    depth = 1 << shift
    x = wrap(config["x0"][eye] + (dx << shift), 26)
    y = wrap(config["y0"][eye] + (dy << shift), 26)
    starts_outside = outside(x) or outside(y)
    centre = config["centre_row"]
    inverse = config["inverse_focal"]
    horizon = 0
    slopes = []
    horizons = []
    steps = []
    step = 0
    while True:
        # Sample
        xi = max(0, min(WINDOW - 2, x >> 18))
        yi = max(0, min(WINDOW - 2, y >> 18))
        fx = (x >> 12) & 63
        fy = (y >> 12) & 63
        a = posts[yi][xi]
        b = posts[yi][xi + 1]
        c = posts[yi + 1][xi]
        d = posts[yi + 1][xi + 1]
        t0 = (a << 6) + (b - a) * fx
        t1 = (c << 6) + (d - c) * fx
        height = ((t0 << 6) + (t1 - t0) * fy) >> 8
        gx = (b - a) + (d - c)
        gy = (c - a) + (d - b)

        # Clearance and step
        slope = config["slope_start"] if step < 2 else slopes[step - 2]
        ray = config["eye_height"] + ((slope * depth) >> 12)
        far = ray + (min(slope, 0) >> 5)
        if far > (block_max[yi >> 3][xi >> 3] << 4):
            exponent = 7
        else:
            clear = ray - height
            scaled = (clear >> config["clear_shift"]) if clear > 0 else 0
            exponent = 0 if scaled == 0 else min(6, scaled.bit_length() - 1)

        # Projection and horizon
        numerator = config["focal"] * height - config["focal_height"]
        divisor = depth << 8
        magnitude = min(2047, abs(numerator) // divisor)
        quotient = -magnitude if numerator < 0 else magnitude
        candidate = min(1024, max(0, centre + quotient + 1))
        horizon_old = horizon
        horizon = max(horizon, candidate)
        slopes.append(saturate((horizon - centre) * inverse, 24))
        horizons.append(horizon)

        # Shade
        light = (gx * config["light_x"] + gy * config["light_y"]) >> 8
        shade = config["shade_base"] + light - (depth >> config["fog_shift"])
        shade = max(1, min(255, shade))

        # Advance and end
        x_next = wrap(x + (dx << exponent), 26)
        y_next = wrap(y + (dy << exponent), 26)
        depth_next = depth + (1 << exponent)
        last = (step + 1 == config["step_limit"]
                or depth_next >= config["range_limit"]
                or outside(x_next) or outside(y_next)
                or (step >= 2 and horizons[step - 2] == 1024)
                or (step == 0 and starts_outside))
        steps.append((horizon_old, horizon, shade, int(last)))
        if events is not None:
            for event, happened in (
                    ("exponent %d" % exponent, True),
                    ("horizon raised", horizon > horizon_old),
                    ("horizon full", horizon == 1024 and horizon_old < 1024),
                    ("quotient saturated", abs(numerator) // divisor > 2047),
                    ("numerator negative", numerator < 0),
                    ("slope saturated high", (horizon - centre) * inverse >= 1 << 23),
                    ("slope saturated high, raised",
                     horizon > horizon_old and (horizon - centre) * inverse >= 1 << 23),
                    ("quotient above 2^26, row inside",
                     abs(numerator) >> 8 >= 1 << 26 and 0 < centre + quotient + 1 < 1024),
                    ("slope saturated low", (horizon - centre) * inverse < -(1 << 23)),
                    ("quotient saturated, row inside",
                     abs(numerator) // divisor > 2047 and 0 < centre + quotient + 1 < 1024),
                    ("shade clamped", shade in (1, 255)),
                    ("start outside", step == 0 and starts_outside),
                    ("end by full horizon", last and step >= 2 and horizons[step - 2] == 1024),
                    ("end by range", last and depth_next >= config["range_limit"]),
                    ("end by window", last and (outside(x_next) or outside(y_next))),
                    ("end by step limit", last and step + 1 == config["step_limit"])):
                if happened:
                    events[event] = events.get(event, 0) + 1
        if last:
            return steps
        x, y, depth, step = x_next, y_next, depth_next, step + 1


def march_frame(config, posts, descriptors, events=None):
    """Return {(eye, column): steps} for every descriptor."""
    block_max = block_map(posts)
    result = {}
    for eye, column, dx, dy in descriptors:
        result[(eye, column)] = march_ray(config, posts, block_max, eye, dx, dy, events)
    return result
