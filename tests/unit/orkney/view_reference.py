#!/usr/bin/env python3
# ============================================================================
# view_reference.py           Expected frame constants and ray directions
# ============================================================================
"""Writes the view bench's vectors from the Orkney-SVR specification,
sections 4.2 to 4.4 and 7.1, for a few poses and register settings."""

import sys
from pathlib import Path

ANGLES = [65536, 38688, 20442, 10377, 5208, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3]
MASK48 = (1 << 48) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


# ---------------------------------------------------------------------------
# Specification, section 4.2
# ---------------------------------------------------------------------------
def cordic(yaw):
    folded = (yaw + 8192) % 65536
    quadrant = folded >> 14
    z = ((folded & 16383) - 8192) << 3
    x, y = 79594, 0
    for i, angle in enumerate(ANGLES):
        d = 1 if z >= 0 else -1
        x, y, z = x - d * (y >> i), y + d * (x >> i), z - d * angle
        assert -(1 << 18) <= x < (1 << 18) and -(1 << 18) <= y < (1 << 18)
    x = (x + 4) >> 3
    y = (y + 4) >> 3
    cosine, sine = [(x, y), (-y, x), (-x, -y), (y, -x)][quadrant]
    return saturate(cosine, 16), saturate(sine, 16)


# ---------------------------------------------------------------------------
# Specification, sections 4.3, 4.4 and 7.1
# ---------------------------------------------------------------------------
def frame(case):
    pose = case["pose"]
    yaw = pose & 0xFFFF
    pitch = signed(pose >> 16, 16)
    px = (pose >> 32) & 0xFFFF
    py = (pose >> 48) & 0xFFFF
    height = (pose >> 64) & 0xFFFFF
    focal, inverse = case["focal"], case["inverse_focal"]
    cosine, sine = cordic(yaw)

    ox = (sine * case["eye_offset"]) >> 12
    oy = (-cosine * case["eye_offset"]) >> 12
    centre = saturate(512 - ((pitch * case["pitch_gain"]) >> 16), 12)
    focal_height = focal * height
    slope = saturate(-centre * inverse, 24)
    limit = case["step_limit"]
    if limit == 0 or limit > 1024:
        limit = 1024

    beats = [
        ((px << 8) - ox) & MASK48,
        ((py << 8) - oy) & MASK48,
        ((px << 8) + ox) & MASK48,
        ((py << 8) + oy) & MASK48,
        ((centre & 0xFFF) << 32) | height,
        (inverse << 16) | focal,
        focal_height,
        slope & MASK48,
        (limit << 20) | (case["range_limit"] << 4) | case["range_start_shift"],
        case["shade"],
    ]

    step_x = sine * case["column_step"]
    step_y = -cosine * case["column_step"]
    assert -(1 << 31) <= step_x < (1 << 31) and -(1 << 31) <= step_y < (1 << 31)
    start_x = ((cosine << 16) - 640 * step_x) & 0xFFFFFFFF
    start_y = ((sine << 16) - 640 * step_y) & 0xFFFFFFFF
    descriptors = []
    for eye in range(2):
        for column in range(1280):
            direction_x = (start_x + column * step_x) & 0xFFFFFFFF
            direction_y = (start_y + column * step_y) & 0xFFFFFFFF
            dx = saturate(signed(direction_x, 32) >> 16, 16) & 0xFFFF
            dy = saturate(signed(direction_y, 32) >> 16, 16) & 0xFFFF
            descriptors.append((eye << 43) | (column << 32) | (dy << 16) | dx)
    return beats, descriptors


def pack_pose(yaw, pitch, px, py, height, ident):
    return (ident << 84) | (height << 64) | (py << 48) | (px << 32) | ((pitch & 0xFFFF) << 16) | yaw


def pack_inputs(case):
    return (case["pose"]
            | case["focal"] << 96
            | case["inverse_focal"] << 112
            | case["pitch_gain"] << 128
            | case["column_step"] << 144
            | case["eye_offset"] << 160
            | case["range_start_shift"] << 176
            | case["range_limit"] << 180
            | case["step_limit"] << 196
            | case["shade"] << 207)


DEFAULTS = dict(focal=0x400, inverse_focal=0x0400, pitch_gain=0, column_step=37, eye_offset=0,
                range_start_shift=4, range_limit=0x5A0, step_limit=1024, shade=0x20000080)

CASES = [
    # Level view at 45 degrees from (1.5, 1.5), the register reset values
    dict(DEFAULTS, pose=pack_pose(0x2000, 0, 1536, 1536, 16 * (100 + 16) * 16, 0x001)),
    # Second quadrant, pitched down, eye separation and a wide field
    dict(DEFAULTS, pose=pack_pose(0x5A3C, -3000, 20000, 41000, 0x3F2A1, 0x7A5),
         pitch_gain=0x9000, column_step=900, eye_offset=0x2800, focal=0x0C80, inverse_focal=0x051F,
         range_start_shift=2, range_limit=0x1234, step_limit=0, shade=0xF7C1_E2FE),
    # Third and fourth quadrants with saturating centre row and slope
    dict(DEFAULTS, pose=pack_pose(0xA111, 32767, 65535, 0, 0xFFFFF, 0xFFF),
         pitch_gain=0xFFFF, column_step=0xFFFF, eye_offset=0xFFFF, focal=0xFFFF, inverse_focal=0xFFFF,
         range_start_shift=15, range_limit=0xFFFF, step_limit=2047, shade=0x1234_5678),
    dict(DEFAULTS, pose=pack_pose(0xE000, -32768, 333, 65000, 5, 0x555),
         pitch_gain=0xFFFF, column_step=12345, eye_offset=0x8000, focal=1, inverse_focal=0xFFFF,
         range_start_shift=0, range_limit=1, step_limit=1, shade=0),
]


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
    out.mkdir(parents=True, exist_ok=True)
    inputs, beats, descriptors = [], [], []
    for case in CASES:
        case_beats, case_descriptors = frame(case)
        inputs.append(f"{pack_inputs(case):060x}")
        beats.extend(f"{beat:012x}" for beat in case_beats)
        descriptors.extend(f"{descriptor:011x}" for descriptor in case_descriptors)
    (out / "view_inputs.hex").write_text("\n".join(inputs) + "\n")
    (out / "view_beats.hex").write_text("\n".join(beats) + "\n")
    (out / "view_descriptors.hex").write_text("\n".join(descriptors) + "\n")
    sweep = []
    for yaw in range(65536):
        cosine, sine = cordic(yaw)
        sweep.append(f"{cosine & 0xFFFF:04x}{sine & 0xFFFF:04x}")
    (out / "view_cordic.hex").write_text("\n".join(sweep) + "\n")
    for index, case in enumerate(CASES):
        cosine, sine = cordic(case["pose"] & 0xFFFF)
        print(f"case {index}: yaw {case['pose'] & 0xFFFF:#06x} cosine {cosine} sine {sine}")


if __name__ == "__main__":
    main()
