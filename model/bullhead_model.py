# ============================================================================
# bullhead_model.py : bit-exact reference of the request path
# ============================================================================

from fractions import Fraction

INF = float("inf")
NAN = float("nan")

FP24_CANONICAL_NAN = 0x7FC000
FP24_POSITIVE_INF = 0x7F8000
FP24_NEGATIVE_INF = 0xFF8000
FP24_MAX = 0x7F7FFF

RAY_BUS_BITS = 342
RESULT_BITS = 232
CHILDREN = 8


# ============================================================================
# Value helpers
# ============================================================================

# Finite values are Fractions and specials are Python floats (INF, -INF, NAN).
# Zero carries no sign, because no step after decoding depends on it.

def is_nan(value):
    return isinstance(value, float) and value != value


def is_inf(value):
    return isinstance(value, float) and value in (INF, -INF)


def floor_log2(value):
    numerator = value.numerator
    denominator = value.denominator
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        if numerator < denominator << exponent:
            exponent -= 1
    elif numerator << -exponent < denominator:
        exponent -= 1
    return exponent


def power_of_two(exponent):
    if exponent >= 0:
        return Fraction(1 << exponent)
    return Fraction(1, 1 << -exponent)


def field(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed8(value):
    return value - 256 if value & 0x80 else value


# ============================================================================
# Directed rounding
# ============================================================================

def round_directed(value, fraction_bits, subnormals, upward):
    if is_nan(value) or is_inf(value):
        return value
    if value == 0:
        return Fraction(0)
    if value < 0:
        magnitude = round_directed(-value, fraction_bits, subnormals, not upward)
        return -magnitude if magnitude != 0 else Fraction(0)

    largest = (2 - power_of_two(-fraction_bits)) * power_of_two(127)
    exponent = floor_log2(value)
    if exponent > 127:
        return INF if upward else largest
    if exponent < -126:
        if not subnormals:
            return power_of_two(-126) if upward else Fraction(0)
        exponent = -126

    ulp = power_of_two(exponent - fraction_bits)
    units = value / ulp
    whole = units.numerator // units.denominator
    if upward and whole * units.denominator != units.numerator:
        whole += 1
    rounded = whole * ulp
    if rounded > largest:
        return INF
    return rounded


def rd32(value):
    return round_directed(value, 23, True, False)


def ru32(value):
    return round_directed(value, 23, True, True)


def rd24(value):
    return round_directed(value, 15, False, False)


def ru24(value):
    return round_directed(value, 15, False, True)


# ============================================================================
# FP32 and FP24 formats
# ============================================================================

def fp32_decode(bits):
    sign = -1 if bits >> 31 else 1
    exponent = field(bits, 23, 8)
    fraction = field(bits, 0, 23)
    if exponent == 255:
        return NAN if fraction else sign * INF
    if exponent == 0:
        return sign * fraction * power_of_two(-149)
    return sign * ((1 << 23) | fraction) * power_of_two(exponent - 150)


def fp32_encode(value, negative_zero=False):
    if is_nan(value):
        return 0x7FC00000
    if is_inf(value):
        return 0x7F800000 if value > 0 else 0xFF800000
    if value == 0:
        return 0x80000000 if negative_zero else 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(Fraction(value))
    exponent = max(floor_log2(magnitude), -126)
    units = magnitude / power_of_two(exponent - 23)
    if units.denominator != 1 or exponent > 127:
        raise ValueError(f"{value} is not an FP32 value")
    if units < (1 << 23):
        return sign | units.numerator
    return sign | (exponent + 127) << 23 | (units.numerator - (1 << 23))


def fp24_decode(bits):
    sign = -1 if bits >> 23 else 1
    exponent = field(bits, 15, 8)
    fraction = field(bits, 0, 15)
    if exponent == 0:
        return Fraction(0)
    if exponent == 255:
        return NAN if fraction else sign * INF
    return sign * ((1 << 15) | fraction) * power_of_two(exponent - 142)


def fp24_encode(value):
    if is_nan(value):
        return FP24_CANONICAL_NAN
    if is_inf(value):
        return FP24_POSITIVE_INF if value > 0 else FP24_NEGATIVE_INF
    if value == 0:
        return 0
    sign = 0x800000 if value < 0 else 0
    magnitude = abs(value)
    exponent = floor_log2(magnitude)
    units = magnitude / power_of_two(exponent - 15)
    if units.denominator != 1 or not -126 <= exponent <= 127:
        raise ValueError(f"{value} is not an FP24 value")
    return sign | (exponent + 127) << 15 | (units.numerator - (1 << 15))


# ============================================================================
# IEEE subtraction and product
# ============================================================================

def subtract_directed(minuend, subtrahend, upward):
    if is_nan(minuend) or is_nan(subtrahend):
        return NAN
    if is_inf(minuend) and is_inf(subtrahend):
        return minuend if minuend != subtrahend else NAN
    if is_inf(minuend):
        return minuend
    if is_inf(subtrahend):
        return -subtrahend
    return round_directed(minuend - subtrahend, 23, True, upward)


def rd32_subtract(minuend, subtrahend):
    return subtract_directed(minuend, subtrahend, False)


def ru32_subtract(minuend, subtrahend):
    return subtract_directed(minuend, subtrahend, True)


def multiply(left, right):
    if is_nan(left) or is_nan(right):
        return NAN
    if is_inf(left) or is_inf(right):
        if left == 0 or right == 0:
            return NAN
        return INF if (left > 0) == (right > 0) else -INF
    return left * right


# ============================================================================
# Memory words
# ============================================================================

def ray_fields(ray_word):
    return {
        "origin": [field(ray_word, 32 * axis, 32) for axis in range(3)],
        "reciprocal": [field(ray_word, 96 + 32 * axis, 32) for axis in range(3)],
        "tmin": field(ray_word, 192, 32),
        "tmax": field(ray_word, 224, 32),
    }


def ray_word(origin, reciprocal, tmin, tmax):
    word = 0
    for axis in range(3):
        word |= origin[axis] << (32 * axis)
        word |= reciprocal[axis] << (96 + 32 * axis)
    return word | tmin << 192 | tmax << 224


def node_fields(node_word):
    return {
        "origin": [field(node_word, 32 * axis, 32) for axis in range(3)],
        "exponent": [signed8(field(node_word, 96 + 8 * axis, 8)) for axis in range(3)],
        "child_valid": field(node_word, 120, 8),
        "child_box": [field(node_word, 128 + 48 * child, 48) for child in range(CHILDREN)],
    }


def node_word(origin, exponent, child_valid, child_box, unused=0):
    word = 0
    for axis in range(3):
        word |= origin[axis] << (32 * axis)
        word |= (exponent[axis] & 0xFF) << (96 + 8 * axis)
    word |= child_valid << 120
    for child in range(CHILDREN):
        word |= child_box[child] << (128 + 48 * child)
    return word | unused << 512


def child_box(lower, upper):
    box = 0
    for axis in range(3):
        box |= lower[axis] << (8 * axis)
        box |= upper[axis] << (24 + 8 * axis)
    return box


# ============================================================================
# Transform
# ============================================================================

def transform_axis(node_origin_bits, exponent, ray_origin_bits, reciprocal_bits):
    node_origin = fp32_decode(node_origin_bits)
    ray_origin = fp32_decode(ray_origin_bits)
    reciprocal = fp32_decode(reciprocal_bits)

    flag = is_inf(reciprocal)
    sigma = reciprocal_bits >> 31
    if flag:
        reciprocal = Fraction(-1 if sigma else 1)

    scale = multiply(reciprocal, power_of_two(exponent))
    scale_lo = rd24(scale)
    scale_hi = ru24(scale)

    difference_lo = rd32_subtract(node_origin, ray_origin)
    difference_hi = ru32_subtract(node_origin, ray_origin)
    if sigma:
        product_lo = multiply(difference_hi, reciprocal)
        product_hi = multiply(difference_lo, reciprocal)
    else:
        product_lo = multiply(difference_lo, reciprocal)
        product_hi = multiply(difference_hi, reciprocal)

    # A zero reciprocal direction times a difference that overflowed FP32 would
    # give NaN, but the exact difference of two finite origins is finite, so
    # its product with zero is exactly zero.
    origins_finite = not (is_nan(node_origin) or is_inf(node_origin)
                          or is_nan(ray_origin) or is_inf(ray_origin))
    if reciprocal == 0 and origins_finite:
        product_lo = Fraction(0)
        product_hi = Fraction(0)
    offset_lo = rd24(product_lo)
    offset_hi = ru24(product_hi)

    return {
        "scale_lo": fp24_encode(scale_lo),
        "offset_lo": fp24_encode(offset_lo),
        "scale_hi": fp24_encode(scale_hi),
        "offset_hi": fp24_encode(offset_hi),
        "flag": int(flag),
        "sigma": sigma,
    }


def axis_bus(axis_fields):
    return (axis_fields["scale_lo"]
            | axis_fields["offset_lo"] << 24
            | axis_fields["scale_hi"] << 48
            | axis_fields["offset_hi"] << 72
            | axis_fields["flag"] << 96
            | axis_fields["sigma"] << 97)


def bus_axis_fields(bus, axis):
    base = 98 * axis
    return {
        "scale_lo": field(bus, base, 24),
        "offset_lo": field(bus, base + 24, 24),
        "scale_hi": field(bus, base + 48, 24),
        "offset_hi": field(bus, base + 72, 24),
        "flag": field(bus, base + 96, 1),
        "sigma": field(bus, base + 97, 1),
    }


def transform(ray_word, node_word):
    ray = ray_fields(ray_word)
    node = node_fields(node_word)
    bus = 0
    for axis in range(3):
        axis_fields = transform_axis(node["origin"][axis], node["exponent"][axis],
                                     ray["origin"][axis], ray["reciprocal"][axis])
        bus |= axis_bus(axis_fields) << (98 * axis)

    tmin_lo = rd24(fp32_decode(ray["tmin"]))
    tmax_hi = ru24(fp32_decode(ray["tmax"]))
    return bus | fp24_encode(tmin_lo) << 294 | fp24_encode(tmax_hi) << 318


# ============================================================================
# Box tile
# ============================================================================

def multiply_add(offset_count, scale, offset, upward):
    if is_nan(scale) or is_nan(offset):
        return NAN
    if offset_count == 0:
        return offset
    if is_inf(scale):
        if is_inf(offset) and offset != scale:
            return NAN
        return scale
    if is_inf(offset):
        return offset
    exact = offset_count * scale + offset
    return ru24(exact) if upward else rd24(exact)


def multiply_add_down(offset_count, scale, offset):
    return multiply_add(offset_count, scale, offset, False)


def multiply_add_up(offset_count, scale, offset):
    return multiply_add(offset_count, scale, offset, True)


def plane_sign_infinity(value):
    if is_nan(value) or value == 0:
        return NAN
    return INF if value > 0 else -INF


def tile_planes(bus, child_box):
    entries = []
    exits = []
    for axis in range(3):
        axis_fields = bus_axis_fields(bus, axis)
        lower = field(child_box, 8 * axis, 8)
        upper = field(child_box, 24 + 8 * axis, 8)
        if axis_fields["sigma"]:
            entry_count, exit_count = upper, lower
        else:
            entry_count, exit_count = lower, upper

        entry = multiply_add_down(entry_count, fp24_decode(axis_fields["scale_lo"]),
                                  fp24_decode(axis_fields["offset_lo"]))
        exit = multiply_add_up(exit_count, fp24_decode(axis_fields["scale_hi"]),
                               fp24_decode(axis_fields["offset_hi"]))
        if axis_fields["flag"]:
            entry = plane_sign_infinity(entry)
            exit = plane_sign_infinity(exit)
        entries.append(entry)
        exits.append(exit)
    return entries, exits


def tile(bus, child_valid, child_box):
    entries, exits = tile_planes(bus, child_box)
    tmin_lo = fp24_decode(field(bus, 294, 24))
    tmax_hi = fp24_decode(field(bus, 318, 24))

    if not child_valid:
        return 0, 0
    if any(is_nan(value) for value in entries + exits + [tmin_lo, tmax_hi]):
        return 0, 0

    entry = max(entries + [tmin_lo])
    exit = min(exits + [tmax_hi])
    if entry <= exit:
        return 1, fp24_encode(entry)
    return 0, 0


# ============================================================================
# Sorter and result word
# ============================================================================

def sort_key(distance_bits):
    if distance_bits & 0x800000:
        return ~distance_bits & 0xFFFFFF
    return distance_bits | 0x800000


def result_word(ray_slot, tile_results):
    hits = [(sort_key(distance), child, distance)
            for child, (hit, distance) in enumerate(tile_results) if hit]
    hits.sort()
    misses = [child for child, (hit, _) in enumerate(tile_results) if not hit]

    lanes = [1 << 27 | child << 24 | distance for _, child, distance in hits]
    lanes += [child << 24 for child in misses]

    word = ray_slot & 0xFF
    for lane, value in enumerate(lanes):
        word |= value << (8 + 28 * lane)
    return word


def result_lanes(word):
    lanes = []
    for lane in range(CHILDREN):
        value = field(word, 8 + 28 * lane, 28)
        lanes.append((value >> 27, field(value, 24, 3), field(value, 0, 24)))
    return lanes


# ============================================================================
# Request
# ============================================================================

def request(ray_word, node_word, ray_slot, tile_enable=0xFF):
    bus = transform(ray_word, node_word)
    node = node_fields(node_word)
    tile_results = []
    for child in range(CHILDREN):
        valid = (node["child_valid"] >> child) & (tile_enable >> child) & 1
        tile_results.append(tile(bus, valid, node["child_box"][child]))
    return result_word(ray_slot, tile_results)
