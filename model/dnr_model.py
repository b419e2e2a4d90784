import dataclasses
import zlib
from dataclasses import dataclass
from fractions import Fraction


# FORMATS

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


@dataclass(frozen=True)
class Pixel:
    i0: int
    q0: int
    a0: int
    i1: int
    q1: int
    a1: int

    def __post_init__(self):
        for value in (self.i0, self.q0, self.i1, self.q1):
            if not -2048 <= value <= 2047:
                raise ValueError(f"I or Q out of range: {self}")
        for value in (self.a0, self.a1):
            if not 0 <= value <= 255:
                raise ValueError(f"amplitude out of range: {self}")

    def pack(self):
        return ((self.i0 & 0xFFF) | (self.q0 & 0xFFF) << 12 | self.a0 << 24
                | (self.i1 & 0xFFF) << 32 | (self.q1 & 0xFFF) << 44 | self.a1 << 56)

    @classmethod
    def unpack(cls, word):
        return cls(signed(word, 12), signed(word >> 12, 12), (word >> 24) & 0xFF,
                   signed(word >> 32, 12), signed(word >> 44, 12), (word >> 56) & 0xFF)


def pack_result(i0, q0, i1, q1):
    return (i0 & 0xFFF) | (q0 & 0xFFF) << 12 | (i1 & 0xFFF) << 24 | (q1 & 0xFFF) << 36


def unpack_result(word):
    return tuple(signed(word >> shift, 12) for shift in (0, 12, 24, 36))


# TAPS

TAP_OFFSETS = {
    9: tuple((t // 3 - 1, t % 3 - 1) for t in range(9)),
    5: ((-1, 0), (0, -1), (0, 0), (0, 1), (1, 0)),
}
CENTER_TAP = {9: 4, 5: 2}


# REGISTER MAP

ID = 0x00
CONTROL = 0x01
STATUS = 0x02
WIDTH = 0x04
HEIGHT = 0x05
BORDERS = 0x06
THRESHOLD = 0x07
SHIFT = 0x08
WRAP = 0x09
SCALE = 0x0A
RANGE_BASE = 0x10
SPATIAL_BASE = 0x20
UNWRAP_BASE = 0x40

# STATUS bits
COMMIT_ERROR = 1 << 1
EOL_EARLY = 1 << 2
EOL_MISSING = 1 << 3
SOF_MID = 1 << 4
FRAMING_BITS = EOL_EARLY | EOL_MISSING | SOF_MID
ACCESS_ERROR = 1 << 5

# ID bits 7:4: 1 with access_error, 0 without it (the nine-tap derivative)
METAL_REVISION = 1

RANGE_RESET = tuple(63 - 4 * i for i in range(16))
SPATIAL_RESET = {
    9: (16, 32, 16, 32, 63, 32, 16, 32, 16),
    5: (32, 32, 63, 32, 32),
}


def shadow_fields(taps):
    """Map each shadow register address to its (mask, reset value)."""
    fields = {
        WIDTH: (0x1FF, 511),
        HEIGHT: (0x3FF, 959),
        BORDERS: (0x3, 3),
        THRESHOLD: (0xFF, 0),
        SHIFT: (0xF, 0),
        WRAP: (0xFF, 0x11),
        SCALE: (0xFFFF, 0xFFFF),
    }
    for index, value in enumerate(RANGE_RESET):
        fields[RANGE_BASE + index] = (0x3F, value)
    for tap, value in enumerate(SPATIAL_RESET[taps]):
        fields[SPATIAL_BASE + tap] = (0x3F, value)
    for n in range(32):
        fields[UNWRAP_BASE + n] = (0xF, 0)
    return fields


@dataclass(frozen=True)
class Settings:
    width: int = 512
    height: int = 960
    left_border: bool = True
    right_border: bool = True
    threshold: int = 0
    shift: int = 0
    m0: int = 1
    m1: int = 1
    scale: int = 0xFFFF
    range_table: tuple = RANGE_RESET
    spatial: tuple = SPATIAL_RESET[9]
    unwrap: tuple = (0,) * 32

    @property
    def taps(self):
        return len(self.spatial)

    @property
    def c_first(self):
        return 0 if self.left_border else 1

    @property
    def c_last(self):
        return self.width - 1 if self.right_border else self.width - 2

    @classmethod
    def from_registers(cls, values, taps):
        return cls(
            width=values[WIDTH] + 1,
            height=values[HEIGHT] + 1,
            left_border=bool(values[BORDERS] & 1),
            right_border=bool(values[BORDERS] & 2),
            threshold=values[THRESHOLD],
            shift=values[SHIFT],
            m0=values[WRAP] & 0xF,
            m1=values[WRAP] >> 4,
            scale=values[SCALE],
            range_table=tuple(values[RANGE_BASE + i] for i in range(16)),
            spatial=tuple(values[SPATIAL_BASE + t] for t in range(taps)),
            unwrap=tuple(values[UNWRAP_BASE + n] for n in range(32)),
        )

    def registers(self):
        """Register values that set these settings, by address."""
        values = {
            WIDTH: self.width - 1,
            HEIGHT: self.height - 1,
            BORDERS: int(self.left_border) | int(self.right_border) << 1,
            THRESHOLD: self.threshold,
            SHIFT: self.shift,
            WRAP: self.m0 | self.m1 << 4,
            SCALE: self.scale,
        }
        for index, value in enumerate(self.range_table):
            values[RANGE_BASE + index] = value
        for tap, value in enumerate(self.spatial):
            values[SPATIAL_BASE + tap] = value
        for n, value in enumerate(self.unwrap):
            values[UNWRAP_BASE + n] = value
        return values


def reset_settings(taps=9):
    return Settings(spatial=SPATIAL_RESET[taps])


def register_mapped(address, taps):
    """True for an address in the register map, CONTROL and STATUS included."""
    return (ID <= address <= STATUS or WIDTH <= address <= SCALE
            or RANGE_BASE <= address < SPATIAL_BASE + taps
            or UNWRAP_BASE <= address < UNWRAP_BASE + 32)


class RegisterFile:
    """Shadow registers and STATUS on the ring side, and the core's working settings.

    The commit handshake is taken at once here, so pending never reads 1 and
    commit_error is never set by the model. read() and write() are ring
    accesses: an address outside the map, or a write to ID, sets access_error.
    """

    def __init__(self, taps=9, revision=METAL_REVISION):
        if taps not in TAP_OFFSETS:
            raise ValueError(f"TAPS must be 9 or 5, not {taps}")
        self.taps = taps
        self.revision = revision
        self.fields = shadow_fields(taps)
        self.reset_ring()
        self.reset_core()

    def reset_ring(self):
        self.shadow = {address: reset for address, (_, reset) in self.fields.items()}
        self.commit_error = False
        self.framing = 0
        self.access_error = False

    def reset_core(self):
        self.working = reset_settings(self.taps)

    def write(self, address, data, events=0):
        data &= 0xFFFF
        if self.revision >= 1:
            if address == ID or not register_mapped(address, self.taps):
                self.access_error = True
            elif address == STATUS and data & ACCESS_ERROR:
                self.access_error = False
        if address in self.fields:
            self.shadow[address] = data & self.fields[address][0]
        elif address == CONTROL and data & 1:
            self.commit()
        elif address == STATUS:
            if data & COMMIT_ERROR:
                self.commit_error = False
            self.framing &= ~data
        self.framing |= events & FRAMING_BITS

    def raise_events(self, events):
        self.framing |= events & FRAMING_BITS

    def read(self, address):
        if self.revision >= 1 and not register_mapped(address, self.taps):
            self.access_error = True
        if address == ID:
            return 0xD500 | self.revision << 4 | self.taps
        if address == STATUS:
            return int(self.access_error) << 5 | int(self.commit_error) << 1 | self.framing
        return self.shadow.get(address, 0)

    def settings(self):
        return Settings.from_registers(self.shadow, self.taps)

    def commit(self):
        self.working = self.settings()


# PHASE

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)


def cordic_phase(i, q):
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0
    x *= 4
    y *= 4

    for step, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z &= 0xFFFF
        if not (-32768 <= x <= 32767 and -32768 <= y <= 32767):
            raise OverflowError(f"CORDIC overflow at ({i}, {q})")

    return ((z + 32) >> 6) & 1023


# UNWRAP

def unwrap_distance(p0, p1, settings):
    e = settings.m1 * p0 - settings.m0 * p1
    n = (e + 512) >> 10
    k0 = settings.unwrap[n & 31]
    r = k0 * 1024 + p0
    return (r * settings.scale >> 10) & 0xFFFF


def pixel_distance(pixel, settings):
    return unwrap_distance(cordic_phase(pixel.i0, pixel.q0),
                           cordic_phase(pixel.i1, pixel.q1), settings)


def unwrap_table(m0, m1):
    """Software fill of the unwrap table: k0 at n & 31 for every reachable (k0, k1).

    Entries that no pair reaches are left at 0.
    """
    table = [0] * 32
    edges = {Fraction(k, m0) for k in range(m0)} | {Fraction(k, m1) for k in range(m1)}
    for edge in edges:
        k0 = edge.numerator * m0 // edge.denominator
        k1 = edge.numerator * m1 // edge.denominator
        table[(m0 * k1 - m1 * k0) & 31] = k0
    return table


def distance_scale(m0):
    if m0 < 1:
        raise ValueError("m0 must be at least 1")
    return 65535 if m0 == 1 else round(65536 / m0)


# WEIGHT

def tap_weight(tap, distance, center_distance, a0, a1, settings):
    d = signed(distance - center_distance, 16)
    index = min(abs(d) >> settings.shift, 15)
    product = settings.range_table[index] * settings.spatial[tap]
    weight = (product + 8) >> 4
    if min(a0, a1) < settings.threshold:
        weight = 0
    return weight


# NORMALIZE

def rounded_mean(weighted_sum, total):
    if total == 0:
        return 0
    q = (2 * abs(weighted_sum) + total) // (2 * total)
    return clamp(q if weighted_sum >= 0 else -q, -2048, 2047)


def weighted_mean(weights, values):
    return rounded_mean(sum(w * v for w, v in zip(weights, values)), sum(weights))


# STRIPE

@dataclass(frozen=True)
class Result:
    x: int
    y: int
    i0: int
    q0: int
    i1: int
    q1: int
    tuser: int
    tlast: int
    index: int        # completing pixel, -1 for a replica or flush slot
    sums: tuple = ()  # raw weighted sums of I0, Q0, I1, Q1
    total: int = 0

    def word(self):
        return pack_result(self.i0, self.q0, self.i1, self.q1)


def check_geometry(settings):
    if not (3 <= settings.width and 1 <= settings.height):
        raise ValueError(f"geometry outside the specified range: W={settings.width} H={settings.height}")
    if settings.taps not in TAP_OFFSETS:
        raise ValueError(f"TAPS must be 9 or 5, not {settings.taps}")


def filter_stripe(image, settings):
    """Results of one stripe given as rows of Pixel, in output order.

    Result.index counts from the start-of-frame pixel. The width is not
    limited to 512 here, so that a whole frame can serve as a reference.
    """
    check_geometry(settings)
    width, height = settings.width, settings.height
    if len(image) != height or any(len(row) != width for row in image):
        raise ValueError("image does not match the stripe geometry")

    offsets = TAP_OFFSETS[settings.taps]
    center = CENTER_TAP[settings.taps]
    distances = [[pixel_distance(pixel, settings) for pixel in row] for row in image]

    results = []
    for y in range(height):
        for x in range(settings.c_first, settings.c_last + 1):
            window = [(clamp(y + dy, 0, height - 1), clamp(x + dx, 0, width - 1)) for dy, dx in offsets]
            center_distance = distances[y][x]
            weights = []
            for tap, (row, column) in enumerate(window):
                pixel = image[row][column]
                weights.append(tap_weight(tap, distances[row][column], center_distance,
                                          pixel.a0, pixel.a1, settings))
            assert window[center] == (y, x)

            pixels = [image[row][column] for row, column in window]
            sums = tuple(sum(w * getattr(pixel, field) for w, pixel in zip(weights, pixels))
                         for field in ("i0", "q0", "i1", "q1"))
            total = sum(weights)
            outputs = [rounded_mean(value, total) for value in sums]

            completed_by_pixel = x + 1 < width and y + 1 < height
            results.append(Result(
                x=x, y=y, i0=outputs[0], q0=outputs[1], i1=outputs[2], q1=outputs[3],
                tuser=int(x == settings.c_first and y == 0),
                tlast=int(x == settings.c_last),
                index=(y + 1) * width + x + 1 if completed_by_pixel else -1,
                sums=sums, total=total,
            ))
    return results


# STREAM

class IncompleteStripe(ValueError):
    pass


class StripeFraming:
    """Core-side framing: where the next taken pixel falls, and the errors it raises.

    The geometry of the working settings frames every stripe. Pixels taken while
    waiting for a start of frame are discarded and raise nothing.
    """

    def __init__(self, settings):
        self.settings = settings
        self.position = None

    @property
    def waiting(self):
        return self.position is None

    def take(self, tuser, tlast):
        """Events of one taken pixel, and its index in the stripe (None when discarded)."""
        width, height = self.settings.width, self.settings.height
        if self.position is None:
            if not tuser:
                return 0, None
            self.position = 0
            events = 0
        else:
            events = SOF_MID if tuser else 0

        column = self.position % width
        if tlast and column != width - 1:
            events |= EOL_EARLY
        if not tlast and column == width - 1:
            events |= EOL_MISSING

        index = self.position
        self.position += 1
        if self.position == width * height:
            self.position = None
        return events, index


def partial_results(taken, settings):
    """Results of a stripe left open after its first len(taken) pixels.

    A result leaves once the slot that completes its window has passed: its
    bottom-right pixel, or the replica that follows a whole row. No flush row
    comes, so row H - 1 never leaves.
    """
    width, height = settings.width, settings.height
    count = len(taken)
    padding = taken[-1] if taken else Pixel(0, 0, 0, 0, 0, 0)
    filled = list(taken) + [padding] * (width * height - count)
    image = [filled[y * width:(y + 1) * width] for y in range(height)]
    kept = []
    for result in filter_stripe(image, settings):
        if result.index >= 0:
            done = result.index < count
        else:
            done = result.y + 1 < height and (result.y + 2) * width <= count
        if not done:
            break
        kept.append(result)
    return kept


@dataclass
class StreamRun:
    results: list
    events: list        # framing bits raised by each offered pixel
    open_pixels: int    # pixels of a stripe still waiting for the rest of it


def run_stream(offered, settings):
    """Results and framing events of a list of offered (Pixel, tuser, tlast).

    A stripe sent short is completed by whatever pixels follow, its start of
    frame included. If the list ends inside a stripe, the results that have
    left by then are returned. Result.index counts over every offered pixel.
    """
    check_geometry(settings)
    framing = StripeFraming(settings)
    results, events = [], []
    stripe, start = [], 0

    def add(found):
        for result in found:
            index = result.index + start if result.index >= 0 else -1
            results.append(dataclasses.replace(result, index=index))

    for position, (pixel, tuser, tlast) in enumerate(offered):
        raised, index = framing.take(tuser, tlast)
        events.append(raised)
        if index is None:
            continue
        if index == 0:
            stripe, start = [], position
        stripe.append(pixel)
        if framing.waiting:
            image = [stripe[y * settings.width:(y + 1) * settings.width] for y in range(settings.height)]
            add(filter_stripe(image, settings))
            stripe = []

    if stripe:
        add(partial_results(stripe, settings))
    return StreamRun(results, events, len(stripe))


def run_block(offered, settings):
    """Results for a list of offered (Pixel, tuser, tlast) whose every stripe is whole.

    Raises IncompleteStripe if the list ends inside a stripe.
    """
    run = run_stream(offered, settings)
    if run.open_pixels:
        raise IncompleteStripe(f"the last stripe has {run.open_pixels} of "
                               f"{settings.width * settings.height} pixels")
    return run.results


def framing_status(offered, settings, actions, registers=None):
    """Values that STATUS reads at ring accesses placed in the offered stream.

    Each action is (pixels, kind, value) and takes place once the first `pixels`
    offered pixels have been taken and their events have reached the ring:

    * "read" reads STATUS;
    * "clear" writes value to STATUS;
    * "clear_meeting" writes value in the ring cycle in which the events of the
      last pixel before the point arrive, so a bit that both set stays set;
    * "ring_reset" and "core_reset" reset one domain. A core reset ends the
      stripe and brings back the reset geometry.
    """
    registers = registers or RegisterFile(settings.taps)
    framing = StripeFraming(settings)
    reads = []
    position = 0
    arriving = 0
    for pixels, kind, value in actions:
        if pixels < position:
            raise ValueError("actions must follow the stream")
        while position < pixels:
            registers.raise_events(arriving)
            _, tuser, tlast = offered[position]
            arriving, _ = framing.take(tuser, tlast)
            position += 1

        if kind == "clear_meeting":
            registers.write(STATUS, value, events=arriving)
            arriving = 0
            continue
        registers.raise_events(arriving)
        arriving = 0
        if kind == "read":
            reads.append(registers.read(STATUS))
        elif kind == "clear":
            registers.write(STATUS, value)
        elif kind == "ring_reset":
            registers.reset_ring()
        elif kind == "core_reset":
            framing = StripeFraming(reset_settings(settings.taps))
        else:
            raise ValueError(f"unknown action {kind}")
    return reads


# PIXEL GENERATOR

def xorshift(state):
    state ^= (state << 13) & 0xFFFF_FFFF_FFFF_FFFF
    state ^= state >> 7
    state ^= (state << 17) & 0xFFFF_FFFF_FFFF_FFFF
    return state


def generated_stripe(seed, width, height):
    """Pixel words of a stripe made from a xorshift64 sequence, in raster order.

    Each pixel takes two steps, a word and a selector. When the selector's bits
    1:0 are 0 the word takes I0 and Q0 of its left neighbour, else when bits 3:2
    are 0 those of the pixel above, so that some taps match the center's phase.
    """
    state = seed
    words = []
    for y in range(height):
        for x in range(width):
            state = xorshift(state)
            word = state
            state = xorshift(state)
            if x > 0 and state & 3 == 0:
                word = word & ~0xFFFFFF | words[-1] & 0xFFFFFF
            elif y > 0 and (state >> 2) & 3 == 0:
                word = word & ~0xFFFFFF | words[-width] & 0xFFFFFF
            words.append(word)
    return words


def result_crc(results):
    """CRC-32 (as zlib) of the results, each as 7 bytes of {tlast, tuser, tdata}, low byte first."""
    data = b"".join((result.word() | result.tuser << 48 | result.tlast << 49).to_bytes(7, "little")
                    for result in results)
    return zlib.crc32(data)


# FRAME

@dataclass(frozen=True)
class StripePlan:
    start: int
    width: int
    left_border: bool
    right_border: bool

    @property
    def returned(self):
        first = 0 if self.left_border else 1
        last = self.width - 1 if self.right_border else self.width - 2
        return range(self.start + first, self.start + last + 1)


def plan_stripes(image_width, max_width=512):
    """Cut a frame into stripes that share two columns at each interior seam."""
    if image_width < 3 or max_width < 4:
        raise ValueError("frame or stripe too narrow")
    stripes = []
    start = 0
    while True:
        width = min(max_width, image_width - start)
        last = start + width == image_width
        stripes.append(StripePlan(start, width, start == 0, last))
        if last:
            return stripes
        start += width - 2


def check_coverage(stripes, image_width):
    """Raise unless every image column is returned exactly once."""
    counts = [0] * image_width
    for stripe in stripes:
        for column in stripe.returned:
            counts[column] += 1
    missing = [column for column, count in enumerate(counts) if count == 0]
    repeated = [column for column, count in enumerate(counts) if count > 1]
    if missing or repeated:
        raise ValueError(f"columns missing {missing}, returned more than once {repeated}")


def run_frame(image, settings, stripes=None):
    """Filter a frame stripe by stripe and stitch the results into rows."""
    height, image_width = len(image), len(image[0])
    if stripes is None:
        stripes = plan_stripes(image_width)
    check_coverage(stripes, image_width)

    output = [[None] * image_width for _ in range(height)]
    for stripe in stripes:
        stripe_settings = dataclasses.replace(
            settings, width=stripe.width, height=height,
            left_border=stripe.left_border, right_border=stripe.right_border)
        part = [row[stripe.start:stripe.start + stripe.width] for row in image]
        for result in filter_stripe(part, stripe_settings):
            output[result.y][stripe.start + result.x] = result
    return output
