#!/usr/bin/env python3
# ============================================================================
# test_model.py : model intervals against exact rational slab test
# ============================================================================

import argparse
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import bullhead_model as model
import gen_cases as cases
from bullhead_model import INF, NAN, is_inf, is_nan

REPORTED_FAILURES = 10


class Tally:

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, description):
        if condition:
            self.passed += 1
            return True
        self.failed += 1
        if self.failed <= REPORTED_FAILURES:
            print(f"FAIL {description}")
        return False


# ============================================================================
# Exact slab test
# ============================================================================

# Exact rule: every FP32 input is taken at its exact value and every plane at
# n + q * 2^e.  A finite reciprocal r (zeros included) gives the plane distance
# (plane - o) * r exactly, with the entry plane chosen by the sign bit of r.
# An infinite reciprocal is a zero direction component: the axis allows every
# t when lower < o < upper and rejects the box otherwise, because a ray on a
# plane gives 0 x inf = NaN and a ray outside never enters.  The box is hit when
# the child is valid and max(entries, tmin) <= min(exits, tmax).  Rays or nodes
# with a non-finite origin, a NaN reciprocal or a NaN limit have no exact
# result and carry no requirement.

def exact_box(ray_word, node_word, child):
    ray = model.ray_fields(ray_word)
    node = model.node_fields(node_word)
    ray_origin = [model.fp32_decode(bits) for bits in ray["origin"]]
    node_origin = [model.fp32_decode(bits) for bits in node["origin"]]
    reciprocal = [model.fp32_decode(bits) for bits in ray["reciprocal"]]
    tmin = model.fp32_decode(ray["tmin"])
    tmax = model.fp32_decode(ray["tmax"])
    if any(is_nan(value) or is_inf(value) for value in ray_origin + node_origin):
        return None
    if any(is_nan(value) for value in reciprocal + [tmin, tmax]):
        return None
    if not (node["child_valid"] >> child) & 1:
        return False, None

    child_bits = node["child_box"][child]
    entries = [tmin]
    exits = [tmax]
    for axis in range(3):
        scale = model.power_of_two(node["exponent"][axis])
        lower = node_origin[axis] + model.field(child_bits, 8 * axis, 8) * scale
        upper = node_origin[axis] + model.field(child_bits, 24 + 8 * axis, 8) * scale
        origin = ray_origin[axis]
        if is_inf(reciprocal[axis]):
            if not lower < origin < upper:
                return False, None
            entries.append(-INF)
            exits.append(INF)
            continue
        distance_lower = (lower - origin) * reciprocal[axis]
        distance_upper = (upper - origin) * reciprocal[axis]
        if ray["reciprocal"][axis] >> 31:
            entries.append(distance_upper)
            exits.append(distance_lower)
        else:
            entries.append(distance_lower)
            exits.append(distance_upper)

    entry = max(entries)
    return entry <= min(exits), entry


# ============================================================================
# Pair check
# ============================================================================

def check_result_order(tally, result, ray_slot, label):
    lanes = model.result_lanes(result)
    hits = [(model.sort_key(distance), child) for hit, child, distance in lanes if hit]
    misses = [(child, distance) for hit, child, distance in lanes if not hit]
    ordered = (model.field(result, 0, 8) == ray_slot & 0xFF
               and hits == sorted(hits)
               and all(hit for hit, _, _ in lanes[:len(hits)])
               and [child for child, _ in misses] == sorted(child for child, _ in misses)
               and all(distance == 0 for _, distance in misses)
               and sorted(child for _, child, _ in lanes) == list(range(8)))
    tally.check(ordered, f"{label}: result word order {result:058x}")


def check_pair(tally, ray_word, node_word, label, ray_slot=0):
    result = model.request(ray_word, node_word, ray_slot)
    check_result_order(tally, result, ray_slot, label)
    lanes = {child: (hit, distance) for hit, child, distance in model.result_lanes(result)}

    good = True
    detail = ""
    for child in range(model.CHILDREN):
        exact = exact_box(ray_word, node_word, child)
        if exact is None or not exact[0]:
            continue
        hit, distance = lanes[child]
        if not hit:
            good = False
            detail = f"child {child} exact hit at {exact[1]} missed"
            break
        if model.fp24_decode(distance) > exact[1]:
            good = False
            detail = f"child {child} entry {distance:06x} above exact {exact[1]}"
            break
    tally.check(good, f"{label}: {detail}\n  ray  {ray_word:064x}\n  node {node_word:0160x}")


# ============================================================================
# Random draws
# ============================================================================

def draw_fp32_magnitude(generator):
    kind = generator.random()
    if kind < 0.60:
        return Fraction(generator.uniform(-200, 200))
    if kind < 0.80:
        return generator.choice([-1, 1]) * Fraction(2) ** generator.randrange(8, 24) \
            * Fraction(generator.randrange(1 << 20, 1 << 21), 1 << 20)
    if kind < 0.88:
        return generator.choice([-1, 1]) * Fraction(2) ** generator.randrange(100, 127) \
            * Fraction(generator.randrange(1 << 20, 1 << 21), 1 << 20)
    if kind < 0.95:
        return generator.choice([-1, 1]) * Fraction(generator.randrange(1, 1 << 23), 1 << 149)
    return Fraction(0)


def fp32_bits(value, generator):
    if value == 0:
        return generator.choice([0, cases.NEGATIVE_ZERO])
    rounded = model.rd32(value) if generator.random() < 0.5 else model.ru32(value)
    if is_inf(rounded):
        rounded = model.rd32(value) if rounded > 0 else model.ru32(value)
    return model.fp32_encode(rounded)


def draw_reciprocal(generator):
    kind = generator.random()
    sign = generator.choice([-1, 1])
    if kind < 0.10:
        return generator.choice([cases.POSITIVE_INF, cases.NEGATIVE_INF])
    if kind < 0.14:
        return model.fp32_encode(sign * Fraction(2) ** generator.randrange(100, 128)
                                 * Fraction(generator.randrange(1 << 22, 1 << 23), 1 << 22))
    if kind < 0.17:
        return model.fp32_encode(sign * Fraction(generator.randrange(1, 1 << 23), 1 << 149))
    if kind < 0.19:
        return model.fp32_encode(sign * Fraction(2) ** generator.choice([-126, -125, 126, 127]))
    if kind < 0.21:
        return generator.choice([0, cases.NEGATIVE_ZERO])
    return model.fp32_encode(sign * Fraction(2) ** generator.randrange(-12, 12)
                             * Fraction(generator.randrange(1 << 22, 1 << 23), 1 << 22))


def draw_exponent(generator, reach):
    if generator.random() < 0.15:
        return generator.choice([-128, -127, -126, 125, 126, 127])
    if reach == 0:
        return generator.randrange(-20, 4)
    return max(-128, min(127, model.floor_log2(abs(reach)) - generator.randrange(0, 9)))


def draw_tiny(generator):
    kind = generator.random()
    sign = generator.choice([-1, 1])
    if kind < 0.3:
        return Fraction(0)
    if kind < 0.65:
        return sign * Fraction(generator.randrange(1, 1 << 23), 1 << 149)
    return sign * Fraction(2) ** generator.randrange(-126, -60) \
        * Fraction(generator.randrange(1 << 22, 1 << 23), 1 << 22)


# A finite r with r x 2^e beyond the FP24 range, the node origin on or a tiny
# step from the ray origin and offsets from 0 to 3, so a plane lies at or next
# to the ray origin while the other plane's distance overflows.
def overflow_axis(generator):
    magnitude = generator.randrange(100, 128)
    reciprocal = generator.choice([-1, 1]) * Fraction(2) ** magnitude \
        * Fraction(generator.randrange(1 << 22, 1 << 23), 1 << 22)
    exponent = min(127, 129 - magnitude + generator.randrange(0, 12))
    ray_origin = draw_tiny(generator) if generator.random() < 0.6 else draw_fp32_magnitude(generator)
    ray_origin_bits = fp32_bits(ray_origin, generator)
    node_origin = model.fp32_decode(ray_origin_bits) + draw_tiny(generator)
    return ray_origin_bits, model.fp32_encode(reciprocal), exponent, fp32_bits(node_origin, generator)


def constructed_pair(generator):
    ray_origin_bits = [fp32_bits(draw_fp32_magnitude(generator), generator) for _ in range(3)]
    reciprocal_bits = [draw_reciprocal(generator) for _ in range(3)]
    overflow = {}
    for axis in range(3):
        if generator.random() < 0.12:
            overflow[axis] = overflow_axis(generator)
            ray_origin_bits[axis], reciprocal_bits[axis] = overflow[axis][:2]
    ray_origin = [model.fp32_decode(bits) for bits in ray_origin_bits]
    reciprocal = [model.fp32_decode(bits) for bits in reciprocal_bits]

    # point on the ray, mostly close to the origin so the node origin is far away in comparison
    along = Fraction(2) ** generator.randrange(-24, 12) * Fraction(generator.randrange(1, 1 << 12), 1 << 11)
    point = []
    for axis in range(3):
        if is_inf(reciprocal[axis]) or reciprocal[axis] == 0:
            point.append(ray_origin[axis])
        else:
            point.append(ray_origin[axis] + along / reciprocal[axis])

    node_origin_bits = []
    exponent = []
    centre = []
    for axis in range(3):
        reach = point[axis] * Fraction(generator.choice([0, 1, 1, 1])) \
            + Fraction(2) ** generator.randrange(-10, 24)
        axis_exponent = draw_exponent(generator, reach)
        axis_centre = generator.randrange(256)
        jitter = Fraction(generator.randrange(0, 1 << 8), 1 << 8) * model.power_of_two(axis_exponent)
        origin = point[axis] - axis_centre * model.power_of_two(axis_exponent) - jitter
        if generator.random() < 0.1 and is_inf(reciprocal[axis]):
            origin = ray_origin[axis] - axis_centre * model.power_of_two(axis_exponent)
        if axis in overflow:
            axis_exponent = overflow[axis][2]
            axis_centre = generator.randrange(2)
            node_origin_bits.append(overflow[axis][3])
        else:
            node_origin_bits.append(fp32_bits(origin, generator))
        exponent.append(axis_exponent)
        centre.append(axis_centre)

    boxes = []
    for _ in range(model.CHILDREN):
        if generator.random() < 0.8:
            lower = [max(0, value - generator.randrange(0, 4)) for value in centre]
            upper = [min(255, value + generator.randrange(0, 4)) for value in centre]
        else:
            lower = [generator.randrange(256) for _ in range(3)]
            upper = [generator.randrange(256) for _ in range(3)]
        boxes.append(model.child_box(lower, upper))
    if generator.random() < 0.2:
        boxes[generator.randrange(8)] = boxes[generator.randrange(8)]
    child_valid = generator.getrandbits(8) | generator.getrandbits(8) | generator.getrandbits(8)
    node_word = model.node_word(node_origin_bits, exponent, child_valid, boxes)

    # limits near an exact entry or exit make rounding decide the outcome
    tmin_bits, tmax_bits = model.fp32_encode(Fraction(0)), cases.POSITIVE_INF
    limit_draw = generator.random()
    if limit_draw < 0.45:
        ray_word = model.ray_word(ray_origin_bits, reciprocal_bits, tmin_bits, tmax_bits)
        exact = exact_box(ray_word, node_word, generator.randrange(8))
        if exact and exact[1] is not None and not is_inf(exact[1]):
            tmin_bits = cases.NEGATIVE_INF if generator.random() < 0.3 else tmin_bits
            tmax_bits = fp32_bits(exact[1] * (1 + Fraction(generator.randrange(0, 3), 1 << 24)),
                                  generator)
    elif limit_draw < 0.55:
        tmin_bits, tmax_bits = fp32_bits(Fraction(2), generator), fp32_bits(Fraction(1), generator)
    elif limit_draw < 0.65:
        tmin_bits = cases.NEGATIVE_INF
    elif limit_draw < 0.75:
        tmin_bits = fp32_bits(along, generator)
        tmax_bits = tmin_bits
    ray_word = model.ray_word(ray_origin_bits, reciprocal_bits, tmin_bits, tmax_bits)
    return ray_word, node_word


def random_pair(generator):
    if generator.random() < 0.75:
        return constructed_pair(generator)
    ray_word = cases.aimed_ray(generator, 10) if generator.random() < 0.7 else cases.wild_ray(generator)
    node_word = cases.scene_node(generator, [-3, -2, -1]) if generator.random() < 0.7 \
        else cases.wild_node(generator)
    return ray_word, node_word


# ============================================================================
# Unit checks
# ============================================================================

def check_rounding(tally):
    tiny = Fraction(1, 1 << 140)
    smallest = Fraction(1, 1 << 126)
    largest24 = model.fp24_decode(model.FP24_MAX)
    step = Fraction(1, 1 << 15)
    table = [
        # value, RD24, RU24
        (Fraction(0), Fraction(0), Fraction(0)),
        (tiny, Fraction(0), smallest),
        (-tiny, -smallest, Fraction(0)),
        (smallest, smallest, smallest),
        (1 + step / 2, Fraction(1), 1 + step),
        (-(1 + step / 2), -(1 + step), Fraction(-1)),
        (largest24 * 2, largest24, INF),
        (-largest24 * 2, -INF, -largest24),
        (largest24 + step, largest24, INF),
        (INF, INF, INF),
        (-INF, -INF, -INF),
        (Fraction(3, 10), Fraction(39321, 1 << 17), Fraction(39322, 1 << 17)),
    ]
    for value, down, up in table:
        tally.check(model.rd24(value) == down and model.ru24(value) == up,
                    f"RD24/RU24 of {value}: {model.rd24(value)} {model.ru24(value)}")
    tally.check(is_nan(model.rd24(NAN)) and is_nan(model.ru24(NAN)), "RD24/RU24 of NaN")
    tally.check(model.fp24_encode(model.ru24(-tiny)) == 0, "RU24 of a tiny negative is +0")

    subnormal = Fraction(1, 1 << 149)
    tally.check(model.rd32_subtract(subnormal * 3, subnormal) == subnormal * 2, "FP32 subnormal difference")
    tally.check(model.rd32_subtract(Fraction(1), subnormal) == 1 - Fraction(1, 1 << 24)
                and model.ru32_subtract(Fraction(1), subnormal) == 1, "FP32 directed difference")
    largest32 = model.fp32_decode(cases.FP32_MAX)
    tally.check(model.rd32_subtract(largest32, -largest32) == largest32
                and model.ru32_subtract(largest32, -largest32) == INF
                and model.rd32_subtract(-largest32, largest32) == -INF, "FP32 difference overflow")
    tally.check(is_nan(model.rd32_subtract(INF, INF)) and model.ru32_subtract(INF, -INF) == INF,
                "FP32 difference of infinities")

    for bits in (0x000000, 0x800000, 0x000123, 0x807FFF):
        tally.check(model.fp24_decode(bits) == 0, f"FP24 {bits:06x} reads as zero")
    for bits in (0x3F8000, 0xC11000, 0x7F7FFF, 0x008000, 0x7F8000, 0xFF8000):
        tally.check(model.fp24_encode(model.fp24_decode(bits)) == bits, f"FP24 {bits:06x} round trip")


def check_multiply_add(tally):
    two, three = Fraction(2), Fraction(3)
    largest24 = model.fp24_decode(model.FP24_MAX)
    table = [
        # count, scale, offset, down, up
        (5, NAN, three, NAN, NAN),
        (5, two, NAN, NAN, NAN),
        (0, NAN, three, NAN, NAN),
        (0, INF, three, three, three),
        (0, two, -INF, -INF, -INF),
        (0, two, Fraction(0), Fraction(0), Fraction(0)),
        (4, INF, -INF, NAN, NAN),
        (4, -INF, INF, NAN, NAN),
        (4, INF, INF, INF, INF),
        (4, -INF, three, -INF, -INF),
        (4, two, INF, INF, INF),
        (4, two, -INF, -INF, -INF),
        (4, two, three, Fraction(11), Fraction(11)),
        (3, two, -Fraction(6), Fraction(0), Fraction(0)),
        (255, largest24, largest24, largest24, INF),
        (255, -largest24, -largest24, -INF, -largest24),
        (1, Fraction(1, 1 << 125) + Fraction(1, 1 << 140), -Fraction(1, 1 << 125),
         Fraction(0), Fraction(1, 1 << 126)),
        (1, 1 + Fraction(1, 1 << 15), Fraction(1 << 10), Fraction(1025), 1025 + Fraction(1, 1 << 5)),
    ]
    for count, scale, offset, down, up in table:
        got_down = model.multiply_add_down(count, scale, offset)
        got_up = model.multiply_add_up(count, scale, offset)
        same = all((is_nan(want) and is_nan(got)) or want == got
                   for want, got in ((down, got_down), (up, got_up)))
        tally.check(same, f"MAC {count} x {scale} + {offset}: {got_down} {got_up}")

    table = [(NAN, NAN), (Fraction(0), NAN), (Fraction(1, 1 << 126), INF), (-three, -INF),
             (INF, INF), (-INF, -INF)]
    for value, mapped in table:
        got = model.plane_sign_infinity(value)
        tally.check((is_nan(mapped) and is_nan(got)) or got == mapped, f"flag map of {value}")

    keys = [model.sort_key(bits) for bits in (0xFF8000, 0xC11000, 0x808000, 0x000000, 0x008000,
                                                0x411000, 0x7F8000)]
    tally.check(keys == sorted(keys) and len(set(keys)) == len(keys), "sort key order")


# ============================================================================
# Design review cases
# ============================================================================

def nearest32_difference(minuend, subtrahend):
    exact = minuend - subtrahend
    down, up = model.rd32(exact), model.ru32(exact)
    if exact - down != up - exact:
        return down if exact - down < up - exact else up
    return down if (model.fp32_encode(down) & 1) == 0 else up


def check_design_review(tally):
    rays = cases.edge_rays()
    nodes = cases.edge_nodes()

    # R2: zero direction components in x and y, entry on the z = 1 plane at t = 9
    lanes = model.result_lanes(model.request(rays[0], nodes[0], 0))
    tally.check(lanes[0] == (1, 0, model.fp24_encode(Fraction(9)))
                and not any(hit for hit, _, _ in lanes[1:]), f"R2 ray against R2 node: {lanes}")

    # R3: each ray x origin sits a fraction of an FP32 ulp off the difference grid, so a
    # round-to-nearest difference lifts the entry above tmax while the exact entry is below it
    for slot in (1, 2, 3, 4):
        ray_word, node_word = rays[slot], nodes[slot]
        exact = exact_box(ray_word, node_word, 0)
        lanes = model.result_lanes(model.request(ray_word, node_word, slot))
        ray = model.ray_fields(ray_word)
        node = model.node_fields(node_word)
        node_origin = model.fp32_decode(node["origin"][0])
        ray_origin = model.fp32_decode(ray["origin"][0])
        reciprocal = model.fp32_decode(ray["reciprocal"][0])
        count = model.field(node["child_box"][0], 24 if reciprocal < 0 else 0, 8)
        nearest_entry = (nearest32_difference(node_origin, ray_origin)
                         + count * model.power_of_two(node["exponent"][0])) * reciprocal
        tmax = model.fp32_decode(ray["tmax"])
        tally.check(exact == (True, exact[1]) and exact[1] <= tmax < nearest_entry,
                    f"R3 slot {slot}: exact {exact}, nearest-difference entry {nearest_entry}")
        tally.check(lanes[0][0] == 1 and lanes[0][1] == 0
                    and model.fp24_decode(lanes[0][2]) <= exact[1],
                    f"R3 slot {slot}: model lanes {lanes}")


# ============================================================================
# Finite scale overflow
# ============================================================================

# Rays 31 to 35 and nodes 20 to 23 of the edge sets put the x planes at
# n + q x 2^10 with r = ±2^120, so the scale 2^130 overflows FP24 while r is
# finite.  Each entry below is (ray, node, child, distance) of an expected hit.
SCALE_OVERFLOW_HITS = [
    (31, 20, 0, Fraction(1)),
    (31, 20, 2, Fraction(0)),
    (32, 21, 0, Fraction(1)),
    (33, 20, 0, Fraction(1)),
    (34, 20, 0, Fraction(0)),
    (31, 22, 0, Fraction(2)),
    (35, 22, 0, Fraction(2)),
    (31, 23, 2, Fraction(1, 1 << 10)),
]


def check_scale_overflow(tally):
    rays = cases.edge_rays()
    nodes = cases.edge_nodes()
    for ray_slot, node_slot, child, distance in SCALE_OVERFLOW_HITS:
        ray_word, node_word = rays[ray_slot], nodes[node_slot]
        label = f"scale overflow ray {ray_slot} node {node_slot} child {child}"
        reciprocal = model.fp32_decode(model.ray_fields(ray_word)["reciprocal"][0])
        scale = reciprocal * model.power_of_two(model.node_fields(node_word)["exponent"][0])
        bus = model.transform(ray_word, node_word)
        tally.check(not is_inf(reciprocal) and abs(scale) > model.fp24_decode(model.FP24_MAX)
                    and model.bus_axis_fields(bus, 0)["flag"] == 0,
                    f"{label}: finite r {reciprocal} with scale {scale} must overflow unflagged")
        tally.check(exact_box(ray_word, node_word, child) == (True, distance),
                    f"{label}: exact {exact_box(ray_word, node_word, child)}, not a hit at {distance}")
        lanes = {lane_child: (hit, bits) for hit, lane_child, bits
                 in model.result_lanes(model.request(ray_word, node_word, ray_slot))}
        tally.check(lanes[child] == (1, model.fp24_encode(distance)),
                    f"{label}: model lane {lanes[child]}")
        check_pair(tally, ray_word, node_word, label, ray_slot)


# ============================================================================
# Rounding edge cases
# ============================================================================

# Rays 36 to 43 each hold one result of child 0 at a rounding boundary: the
# binade just above 2^-126, tiny exits of either sign, sticky bits under an
# inexact entry or exit, a NaN entry plane and a tmin in the 2^126 binade.
# Each entry is (ray, node, hit, distance).
ROUNDING_EDGE_RESULTS = [
    (36, 24, 1, Fraction(3, 1 << 126)),
    (37, 24, 0, Fraction(0)),
    (38, 24, 1, Fraction(1, 1 << 126)),
    (39, 24, 1, -(1 + Fraction(1, 1 << 6))),
    (40, 1, 0, Fraction(0)),
    (41, 0, 1, Fraction(3 << 125)),
    (42, 25, 1, model.ru24(Fraction(31 * 32799, 1 << 15))),
    (43, 25, 1, 1 + Fraction(0x1001, 1 << 15)),
]


def check_rounding_edges(tally):
    rays = cases.edge_rays()
    nodes = cases.edge_nodes()
    for ray_slot, node_slot, hit, distance in ROUNDING_EDGE_RESULTS:
        label = f"rounding edge ray {ray_slot} node {node_slot}"
        lanes = {child: (lane_hit, bits) for lane_hit, child, bits
                 in model.result_lanes(model.request(rays[ray_slot], nodes[node_slot], ray_slot))}
        tally.check(lanes[0] == (hit, model.fp24_encode(distance) if hit else 0),
                    f"{label}: model lane {lanes[0]}")
        check_pair(tally, rays[ray_slot], nodes[node_slot], label, ray_slot)


# ============================================================================
# Tile 4 exit and near-bound overflow
# ============================================================================

# Node 26 holds child 4 alone, so both cases reach tile 4.  Ray 44 puts tmin
# one FP24 step above the y exit 3 x 1.5, where any exit that comes out high
# turns the miss into a hit.  Ray 45 gives a z entry offset of 2.25 x 2^128,
# which the near bound truncates to the FP24 maximum and the far bound takes
# to +inf.
def check_tile4_cases(tally):
    rays = cases.edge_rays()
    nodes = cases.edge_nodes()
    child_box = model.node_fields(nodes[26])["child_box"][4]

    bus = model.transform(rays[44], nodes[26])
    _, exits = model.tile_planes(bus, child_box)
    tmin_bits = model.field(bus, 294, 24)
    tally.check(exits[1] == Fraction(9, 2)
                and tmin_bits == cases.next_up24(model.fp24_encode(exits[1])),
                f"ray 44 node 26: y exit {exits[1]}, tmin {tmin_bits:06x}")
    result = model.request(rays[44], nodes[26], 44)
    tally.check(not any(hit for hit, _, _ in model.result_lanes(result)),
                f"ray 44 node 26: model lanes {model.result_lanes(result)}")
    check_pair(tally, rays[44], nodes[26], "ray 44 node 26", 44)

    bus = model.transform(rays[45], nodes[26])
    z_fields = model.bus_axis_fields(bus, 2)
    tally.check(z_fields["offset_lo"] == model.FP24_MAX
                and z_fields["offset_hi"] == model.FP24_POSITIVE_INF,
                f"ray 45 node 26: z offsets {z_fields['offset_lo']:06x} {z_fields['offset_hi']:06x}")
    lanes = model.result_lanes(model.request(rays[45], nodes[26], 45))
    tally.check(lanes[0] == (1, 4, model.FP24_MAX) and not any(hit for hit, _, _ in lanes[1:]),
                f"ray 45 node 26: model lanes {lanes}")
    check_pair(tally, rays[45], nodes[26], "ray 45 node 26", 45)


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    tally = Tally()
    check_rounding(tally)
    check_multiply_add(tally)
    check_design_review(tally)
    check_scale_overflow(tally)
    check_rounding_edges(tally)
    check_tile4_cases(tally)

    rays = cases.edge_rays()
    nodes = cases.edge_nodes()
    for ray_slot, ray_word in enumerate(rays):
        for node_slot, node_word in enumerate(nodes):
            check_pair(tally, ray_word, node_word, f"edge ray {ray_slot} node {node_slot}", ray_slot)

    generator = random.Random(arguments.seed)
    for draw in range(arguments.count):
        ray_word, node_word = random_pair(generator)
        check_pair(tally, ray_word, node_word, f"draw {draw} seed {arguments.seed}", draw)

    print(f"{tally.passed} passed, {tally.failed} failed")
    return 1 if tally.failed else 0


if __name__ == "__main__":
    sys.exit(main())
