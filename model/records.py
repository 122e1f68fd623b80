# =============================================================================
# records.py
# Run contributions and label records in strip words
# =============================================================================

import math

# -----------------------------------------------------------------------------
# Widths and layout
# -----------------------------------------------------------------------------

FRAME_WIDTH    = 1280
FRAME_HEIGHT   = 1024
STRIP_WIDTH    = 64
EXTENT_WIDTH   = 12
MOMENT_NAMES   = ["m00", "m10", "m01", "m20", "m11", "m02", "m30", "m21", "m12", "m03"]
MOMENT_WIDTHS  = [21, 30, 30, 40, 39, 39, 50, 49, 49, 49]
MOMENT_POWERS  = [(0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2),
                  (3, 0), (2, 1), (1, 2), (0, 3)]
STRIP_CAPACITY = [3, 2, 2, 2, 2, 2, 1, 1, 1, 1, 5]
EXT_DIRS_ALLOWED = (6, 8, 10)


class RecordOverflow(Exception):
    pass


def strip_count(ext_dirs):
    return 11 if ext_dirs > 8 else 10


def layout(ext_dirs):
    """Fields as (name, strip, low bit, width), moments first, then extents."""
    if ext_dirs not in EXT_DIRS_ALLOWED:
        raise ValueError("EXT_DIRS must be 6, 8 or 10")
    fields = [(name, index, 0, width)
              for index, (name, width) in enumerate(zip(MOMENT_NAMES, MOMENT_WIDTHS))]

    extent = 0
    for strip in range(strip_count(ext_dirs)):
        base = MOMENT_WIDTHS[strip] if strip < len(MOMENT_WIDTHS) else 0
        for slot in range(STRIP_CAPACITY[strip]):
            if extent == 2 * ext_dirs:
                break
            fields.append(("e%d" % extent, strip, base + EXTENT_WIDTH * slot, EXTENT_WIDTH))
            extent += 1
    if extent != 2 * ext_dirs:
        raise ValueError("extents do not fit the strips")

    for name, strip, low, width in fields:
        if low + width > STRIP_WIDTH:
            raise RecordOverflow("%s crosses strip %d" % (name, strip))
    return fields


# -----------------------------------------------------------------------------
# Projection constants
# -----------------------------------------------------------------------------

def projection_constants(ext_dirs):
    """(C_k, S_k, OFF_k) for every direction, derived from the angle."""
    corners = [(0, 0), (FRAME_WIDTH - 1, 0), (0, FRAME_HEIGHT - 1),
               (FRAME_WIDTH - 1, FRAME_HEIGHT - 1)]
    constants = []
    for k in range(ext_dirs):
        angle = k * math.pi / ext_dirs
        cos_k = round(4096 * math.cos(angle))
        sin_k = round(4096 * math.sin(angle))
        offset = -min((x * cos_k + y * sin_k) // 2048 for x, y in corners)
        constants.append((cos_k, sin_k, offset))
    return constants


_CONSTANTS = {dirs: projection_constants(dirs) for dirs in EXT_DIRS_ALLOWED}


def project(ext_dirs, k, x, y):
    cos_k, sin_k, offset = _CONSTANTS[ext_dirs][k]
    return (x * cos_k + y * sin_k) // 2048 + offset


# -----------------------------------------------------------------------------
# Run contribution
# -----------------------------------------------------------------------------

def _f1(k):
    return k * (k + 1) // 2


def _f2(k):
    return k * (k + 1) * (2 * k + 1) // 6


def _f3(k):
    return _f1(k) ** 2


def contribution(start, end, row, ext_dirs):
    """Moments and extents of the run [start, end] in row."""
    s0 = end - start + 1
    s1 = _f1(end) - _f1(start - 1)
    s2 = _f2(end) - _f2(start - 1)
    s3 = _f3(end) - _f3(start - 1)
    y = row
    moments = [s0, s1, y * s0, s2, y * s1, y * y * s0, s3, y * s2, y * y * s1, y ** 3 * s0]
    for name, value, width in zip(MOMENT_NAMES, moments, MOMENT_WIDTHS):
        if not 0 <= value < (1 << width):
            raise RecordOverflow("run %s = %d exceeds %d bits" % (name, value, width))

    extents = []
    for k in range(ext_dirs):
        cos_k = _CONSTANTS[ext_dirs][k][0]
        low_x, high_x = (start, end) if cos_k >= 0 else (end, start)
        extents += [project(ext_dirs, k, low_x, y), project(ext_dirs, k, high_x, y)]
    return moments, extents


# -----------------------------------------------------------------------------
# Packing
# -----------------------------------------------------------------------------

def pack(moments, extents, ext_dirs):
    words = [0] * strip_count(ext_dirs)
    for (name, strip, low, width), value in zip(layout(ext_dirs), moments + extents):
        if not 0 <= value < (1 << width):
            raise RecordOverflow("%s = %d exceeds %d bits" % (name, value, width))
        words[strip] |= value << low
    for strip, word in enumerate(words):
        if word >> STRIP_WIDTH:
            raise RecordOverflow("strip %d wider than %d bits" % (strip, STRIP_WIDTH))
    return words


def unpack(words, ext_dirs):
    fields = layout(ext_dirs)
    values = [(words[strip] >> low) & ((1 << width) - 1) for _, strip, low, width in fields]
    used = [0] * len(words)
    for _, strip, low, width in fields:
        used[strip] |= ((1 << width) - 1) << low
    for strip, word in enumerate(words):
        if word & ~used[strip]:
            raise RecordOverflow("strip %d has bits outside its fields" % strip)
    return values[:10], values[10:]


# -----------------------------------------------------------------------------
# Record operations
# -----------------------------------------------------------------------------

def combine(words_a, words_b, ext_dirs):
    """Record A combined with record B, as RUN and MERGE write it back."""
    moments_a, extents_a = unpack(words_a, ext_dirs)
    moments_b, extents_b = unpack(words_b, ext_dirs)
    moments = [a + b for a, b in zip(moments_a, moments_b)]
    extents = []
    for k in range(ext_dirs):
        extents.append(min(extents_a[2 * k], extents_b[2 * k]))
        extents.append(max(extents_a[2 * k + 1], extents_b[2 * k + 1]))
    return pack(moments, extents, ext_dirs)


def run_record(start, end, row, ext_dirs):
    moments, extents = contribution(start, end, row, ext_dirs)
    return pack(moments, extents, ext_dirs)
