"""Bit-exact reference model of the fusion blender.

The model runs frames as the core does, strip by strip from the register set
taken at a commit, and carries the weight memory and the weights-valid flag
from frame to frame and across resets. Every stage can record its results in a
FrameTrace, so that a mismatch can be traced to the warp, the statistics, the
filter or the blend. While it warps, the model also checks that every tap
inside the source frame lies in the ring slot the hardware would read it from.
"""

from collections import Counter, namedtuple

MASK32 = 0xFFFFFFFF
SLOT_PIXELS = 224
RING_ROWS = 18
WEIGHT_WORDS = 512
WEIGHTS_PER_WORD = 10

SEED = [(1 << 23) // (2 * index + 129) for index in range(64)]

# AHB registers: name -> (offset, implemented bits, reset value)
REGISTERS = {
    "FRAME_COUNT": (0x00C, 0x0000FFFF, 0),
    "OUT_SIZE": (0x010, 0x07FF07FF, 0),
    "SRC_SIZE": (0x014, 0x07FF07FF, 0),
    "SRC_BASE": (0x018, 0xFFFFFFF8, 0),
    "SRC_STRIDE": (0x01C, 0x0000FFF8, 0),
    "H0": (0x020, MASK32, 0x00010000),
    "H1": (0x024, MASK32, 0),
    "H2": (0x028, MASK32, 0),
    "H3": (0x02C, MASK32, 0),
    "H4": (0x030, MASK32, 0x00010000),
    "H5": (0x034, MASK32, 0),
    "H6": (0x038, MASK32, 0),
    "H7": (0x03C, MASK32, 0),
    "H8": (0x040, MASK32, 0x40000000),
    "BORDER": (0x044, 0x00003FFF, 0),
    "FILTER": (0x048, 0x0000FF1F, 0x00001008),
}
REGISTER_BY_OFFSET = {offset: (name, bits, reset) for name, (offset, bits, reset) in REGISTERS.items()}

RowRange = namedtuple("RowRange", "ylo yhi xlo rlo rhi x0")
Strip = namedtuple("Strip", "index first_owned end_owned first end")


class ModelError(Exception):
    pass


class RingError(ModelError):
    pass


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def tdiv(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    return quotient if (numerator < 0) == (denominator < 0) else -quotient


# Frame geometry

def strips(block_columns, strip_blocks):
    count = -(-block_columns // strip_blocks)
    result = []
    for index in range(count):
        first_owned = index * strip_blocks
        end_owned = min(first_owned + strip_blocks, block_columns)
        first = max(0, first_owned - 1)
        end = min(block_columns, first_owned + strip_blocks + 1)
        result.append(Strip(index, first_owned, end_owned, first, end))
    return result


def processing_order(width, height, strip_blocks):
    for strip in strips(width // 16, strip_blocks):
        for v in range(height):
            for u in range(16 * strip.first, 16 * strip.end):
                yield u, v


def output_order(width, height, strip_blocks):
    for strip in strips(width // 16, strip_blocks):
        for v in range(height):
            for u in range(16 * strip.first_owned, 16 * strip.end_owned):
                yield u, v


def processed_pixels(width, height, strip_blocks):
    return 16 * height * sum(strip.end - strip.first for strip in strips(width // 16, strip_blocks))


# Warp

def projective(h, u, v):
    return (signed32(h[2] + u * h[0] + v * h[1]),
            signed32(h[5] + u * h[3] + v * h[4]),
            signed32(h[8] + u * h[6] + v * h[7]))


def clamp_w(w):
    return clamp(w, 1 << 29, (1 << 31) - 1)


def reciprocal(wc):
    if wc >= 1 << 30:
        m, e = wc, 0
    else:
        m, e = 2 * wc, 1
    r0 = SEED[(m >> 24) & 63]
    t = (m * r0) >> 30
    r1 = (r0 * ((1 << 17) - t)) >> 16
    return r1, e


def divide(x, y, w):
    r1, e = reciprocal(clamp_w(w))
    return (x * r1) >> (24 - e), (y * r1) >> (24 - e)


def exact(numerator, wc):
    return (numerator << 22) // wc


def row_range(h, v, first_pixel, last_pixel, source_height):
    x_first, y_first, w_first = projective(h, first_pixel, v)
    _, y_last, w_last = projective(h, last_pixel, v)
    ya = exact(y_first, clamp_w(w_first))
    yb = exact(y_last, clamp_w(w_last))
    ylo, yhi = min(ya, yb), max(ya, yb)
    xlo = exact(x_first, clamp_w(w_first))
    rlo = max(0, ylo >> 8)
    rhi = min(source_height - 1, (yhi >> 8) + 1)
    x0 = ((xlo >> 8) - 4) & ~3
    return RowRange(ylo, yhi, xlo, rlo, rhi, x0)


def slot_origins(ranges):
    """x0 of every source row's slot: that of the first processed row whose range holds the row."""
    origins = {}
    for row in ranges:
        for y in range(row.rlo, row.rhi + 1):
            origins.setdefault(y, row.x0)
    return origins


def bilinear(p00, p10, p01, p11, fx, fy):
    top = p00 * (256 - fx) + p10 * fx
    bottom = p01 * (256 - fx) + p11 * fx
    return (top * (256 - fy) + bottom * fy + 32768) >> 16


# Statistics

class BlockSums:
    __slots__ = ("si", "qi", "ss", "qs")

    def __init__(self):
        self.si = self.qi = self.ss = self.qs = 0

    def add(self, ir, sv):
        li = ir >> 6
        ls = sv >> 8
        self.si += li
        self.qi += li * li
        self.ss += ls
        self.qs += ls * ls


def block_statistics(sums):
    mi = sums.si >> 8
    vi = (sums.qi >> 8) - mi * mi
    ms = sums.ss >> 8
    vs = (sums.qs >> 8) - ms * ms
    p = 32 if vi + vs == 0 else min(63, (64 * vi) // (vi + vs))
    return ms, p, vi, vs


# Guided filter

def window_columns(j, count):
    return range(max(0, j - 1), min(count, j + 2))


def filter_pass1(g_rows, p_rows, eps, coverage=None):
    """g_rows and p_rows hold block row r - 1 (when r > 0) and row r."""
    count = len(g_rows[-1])
    a_row, b_row = [], []
    for j in range(count):
        columns = window_columns(j, count)
        n = len(columns) * len(g_rows)
        sg = sp = sgg = sgp = 0
        for g_row, p_row in zip(g_rows, p_rows):
            for column in columns:
                g, p = g_row[column], p_row[column]
                sg += g
                sp += p
                sgg += g * g
                sgp += g * p
        num = n * sgp - sg * sp
        den = n * sgg - sg * sg + n * n * eps
        if den == 0:
            a = 0
        else:
            raw = tdiv(256 * num, den)
            a = clamp(raw, -4095, 4095)
            if coverage is not None and a != raw:
                coverage["a clamped"] += 1
        if coverage is not None and den == 0:
            coverage["den zero"] += 1
        a_row.append(a)
        b_row.append(tdiv(256 * sp - a * sg, n))
    return a_row, b_row


def filter_pass2(a_rows, b_rows, g_row, filtered, coverage=None):
    count = len(g_row)
    q_row = {}
    for j in filtered:
        columns = window_columns(j, count)
        n = len(columns) * len(a_rows)
        ma = tdiv(sum(a_row[column] for a_row in a_rows for column in columns), n)
        mb = tdiv(sum(b_row[column] for b_row in b_rows for column in columns), n)
        raw = (ma * g_row[j] + mb + 128) >> 8
        q_row[j] = clamp(raw, 0, 63)
        if coverage is not None and raw != q_row[j]:
            coverage["q clamped low" if raw < 0 else "q clamped high"] += 1
    return q_row


def damp(q, wp, d, valid):
    if not valid:
        return q
    return wp + (((q - wp) * d + 8) >> 4)


# Blend

def blend_weight(wa, wb, u, v, block_columns):
    """wa and wb map absolute block columns to the weights of rows r - 1 and r."""
    i = u >> 4
    o = u & 15
    if o < 8:
        jl, jr, fh = i - 1, i, 2 * o + 17
    else:
        jl, jr, fh = i, i + 1, 2 * o - 15
    if jl < 0:
        jl = i
    if jr >= block_columns:
        jr = i
    fv = 2 * (v & 15) + 1
    return ((wa[jl] * (32 - fh) + wa[jr] * fh) * (32 - fv)
            + (wb[jl] * (32 - fh) + wb[jr] * fh) * fv)


def blend(ir, sv, weight):
    return (4 * ir * weight + sv * (65536 - weight) + 32768) >> 16


# Weight memory

class WeightMemory:
    """Ten 6-bit weights a 64-bit word, in frame order. Fields never written read as an error."""

    def __init__(self):
        self.words = [0] * WEIGHT_WORDS
        self.written = [0] * WEIGHT_WORDS

    def read(self, block):
        word, field = divmod(block, WEIGHTS_PER_WORD)
        if not (self.written[word] >> field) & 1:
            raise ModelError(f"weight of block {block} read before any frame wrote it")
        return (self.words[word] >> (6 * field)) & 63

    def write(self, block, weight):
        word, field = divmod(block, WEIGHTS_PER_WORD)
        shift = 6 * field
        self.words[word] = (self.words[word] & ~(63 << shift)) | ((weight & 63) << shift)
        self.written[word] |= 1 << field


# Frame store

class FrameStore:
    """16-bit pixels from byte address base upwards; addresses outside read 0."""

    def __init__(self, base, halfwords):
        if base % 8 or len(halfwords) % 4:
            raise ModelError("frame store must start and end on a 64-bit word")
        self.base = base
        self.halfwords = halfwords

    def read16(self, address):
        index = (address - self.base) >> 1
        return self.halfwords[index] if 0 <= index < len(self.halfwords) else 0

    def words(self):
        data = self.halfwords
        return [data[n] | data[n + 1] << 16 | data[n + 2] << 32 | data[n + 3] << 48
                for n in range(0, len(data), 4)]


# Register sets

class FrameSet:
    """A register set as the core decodes it."""

    def __init__(self, registers):
        out_size = registers[REGISTERS["OUT_SIZE"][0]]
        src_size = registers[REGISTERS["SRC_SIZE"][0]]
        self.width = out_size & 0x7FF
        self.height = (out_size >> 16) & 0x7FF
        self.source_width = src_size & 0x7FF
        self.source_height = (src_size >> 16) & 0x7FF
        self.source_base = registers[REGISTERS["SRC_BASE"][0]]
        self.source_stride = registers[REGISTERS["SRC_STRIDE"][0]]
        self.h = [signed32(registers[REGISTERS[f"H{k}"][0]]) for k in range(9)]
        self.border = registers[REGISTERS["BORDER"][0]]
        filter_word = registers[REGISTERS["FILTER"][0]]
        self.damp = min(filter_word & 31, 16)
        self.eps = (filter_word >> 8) & 255
        self.frame_count = registers[REGISTERS["FRAME_COUNT"][0]]

    def legal(self):
        return (self.width % 16 == 0 and self.height % 16 == 0
                and 16 <= self.width <= 1280 and 16 <= self.height <= 1024
                and self.source_width >= 1 and self.source_height >= 1)


class FrameTrace:
    """Intermediate results of one frame, in processing order."""

    def __init__(self):
        self.samples = []
        self.rows = []      # (strip, v, RowRange)
        self.blocks = []    # (strip, r, column, role, g, p, a, b, q, wp, wd)


class RingReport:
    """Worst slot margins of the taps inside the source frame, and where they were seen."""

    def __init__(self):
        self.left = None
        self.right = None
        self.left_at = None
        self.right_at = None
        self.rows = 0
        self.live_rows = 0

    def margin(self):
        if self.left is None:
            return None
        return min(self.left, self.right)


# Core

class FusionModel:
    def __init__(self, store, strip_blocks=8):
        if not 7 <= strip_blocks <= 10:
            raise ModelError(f"STRIP_BLOCKS {strip_blocks} is outside 7 to 10")
        self.store = store
        self.strip_blocks = strip_blocks
        self.live = {offset: reset for offset, (_, _, reset) in REGISTER_BY_OFFSET.items()}
        self.shadow = None
        self.valid = False
        self.weights = WeightMemory()
        self.ring = RingReport()
        self.coverage = Counter()

    def reset(self, kind):
        if kind not in ("none", "rst_n", "hresetn", "both"):
            raise ModelError(f"unknown reset {kind!r}")
        if kind in ("rst_n", "both"):
            self.shadow = None
            self.valid = False
        if kind in ("hresetn", "both"):
            self.live = {offset: reset for offset, (_, _, reset) in REGISTER_BY_OFFSET.items()}

    def write(self, offset, value):
        if offset in REGISTER_BY_OFFSET:
            self.live[offset] = value & REGISTER_BY_OFFSET[offset][1]

    def commit(self):
        """CTRL.COMMIT and the copy to the core. Returns the frames the core will run."""
        candidate = FrameSet(self.live)
        if not candidate.legal():
            return 0
        if self.shadow is None or (candidate.width, candidate.height) != (self.shadow.width, self.shadow.height):
            self.valid = False
        self.shadow = candidate
        return candidate.frame_count

    def source_rows(self, frame):
        read16 = self.store.read16
        rows = []
        for y in range(frame.source_height):
            address = frame.source_base + y * frame.source_stride
            rows.append([read16(address + 2 * x) & 0x3FFF for x in range(frame.source_width)])
        return rows

    def run_frame(self, sv, label="", trace=None):
        """Runs one frame of the shadow set on the SV stream and returns the fused pixels."""
        frame = self.shadow
        if frame is None:
            raise ModelError(f"{label}: no register set taken")
        expected = processed_pixels(frame.width, frame.height, self.strip_blocks)
        if len(sv) != expected:
            raise ModelError(f"{label}: {len(sv)} SV pixels for {expected} processed pixels")
        source = self.source_rows(frame)
        block_columns = frame.width // 16
        output = []
        position = 0
        for strip in strips(block_columns, self.strip_blocks):
            count = (strip.end - strip.first) * 16 * frame.height
            output.extend(self.run_strip(frame, source, strip, sv[position:position + count], label, trace))
            position += count
        self.valid = True
        return output

    def run_strip(self, frame, source, strip, sv, label, trace):
        h = frame.h
        width = 16 * (strip.end - strip.first)
        first_pixel = 16 * strip.first
        last_pixel = 16 * strip.end - 1
        ranges = [row_range(h, v, first_pixel, last_pixel, frame.source_height) for v in range(frame.height)]
        self.check_row_spans(ranges, strip, label)
        if trace is not None:
            trace.rows.extend((strip.index, v, ranges[v]) for v in range(frame.height))

        fill = slot_origins(ranges)
        samples = self.warp_strip(frame, source, strip, ranges, fill, label)
        if trace is not None:
            for row in samples:
                trace.samples.extend(row)

        block_columns = frame.width // 16
        count = strip.end - strip.first
        left_halo = strip.first < strip.first_owned
        filtered = range(1 if left_halo else 0, count)
        output = []
        previous = None
        for r in range(frame.height // 16):
            # Statistics of block row r
            sums = [BlockSums() for _ in range(count)]
            for v in range(16 * r, 16 * r + 16):
                ir_row = samples[v]
                sv_row = sv[v * width:(v + 1) * width]
                for u in range(width):
                    sums[u >> 4].add(ir_row[u], sv_row[u])
            g_row, p_row = [], []
            for block in sums:
                g, p, vi, vs = block_statistics(block)
                g_row.append(g)
                p_row.append(p)
                if vi + vs == 0:
                    self.coverage["p flat"] += 1
                elif p == 63:
                    self.coverage["p 63"] += 1
                elif p == 0:
                    self.coverage["p 0"] += 1

            # Guided filter and damping
            if previous is None:
                g_rows, p_rows = [g_row], [p_row]
            else:
                g_rows, p_rows = [previous[0], g_row], [previous[1], p_row]
            a_row, b_row = filter_pass1(g_rows, p_rows, frame.eps, self.coverage)
            if previous is None:
                a_rows, b_rows = [a_row], [b_row]
            else:
                a_rows, b_rows = [previous[2], a_row], [previous[3], b_row]
            q_row = filter_pass2(a_rows, b_rows, g_row, filtered, self.coverage)

            row_weights = {}
            for j in range(count):
                column = strip.first + j
                block = r * block_columns + column
                q = wp = None
                if j not in q_row:
                    role = "left"
                    wd = self.weights.read(block)
                else:
                    role = "own" if strip.first_owned <= column < strip.end_owned else "right"
                    q = q_row[j]
                    if self.valid:
                        wp = self.weights.read(block)
                    wd = damp(q, wp, frame.damp, self.valid)
                    if role == "own":
                        self.weights.write(block, wd)
                row_weights[column] = wd
                if trace is not None:
                    trace.blocks.append((strip.index, r, column, role, g_row[j], p_row[j],
                                         a_row[j], b_row[j], q, wp, wd))

            # Blend of block row r
            wa = previous[4] if previous is not None else row_weights
            for v in range(16 * r, 16 * r + 16):
                ir_row = samples[v]
                for u in range(16 * strip.first_owned, 16 * strip.end_owned):
                    local = u - first_pixel
                    weight = blend_weight(wa, row_weights, u, v, block_columns)
                    output.append(blend(ir_row[local], sv[v * width + local], weight))
            previous = (g_row, p_row, a_row, b_row, row_weights)
        return output

    def check_row_spans(self, ranges, strip, label):
        report = self.ring
        for v, row in enumerate(ranges):
            if row.rlo > row.rhi:
                continue
            rows = row.rhi - row.rlo + 1
            if rows > RING_ROWS:
                raise RingError(f"{label}: strip {strip.index} row v={v} needs source rows "
                                f"{row.rlo} to {row.rhi}, more than the {RING_ROWS} ring slots")
            report.rows = max(report.rows, rows)
            if v + 1 < len(ranges) and ranges[v + 1].rlo <= ranges[v + 1].rhi:
                following = ranges[v + 1]
                live = max(row.rhi, following.rhi) - min(row.rlo, following.rlo) + 1
                report.live_rows = max(report.live_rows, live)

    def warp_strip(self, frame, source, strip, ranges, fill, label):
        """IR samples of one strip, a list per output row, with the ring check on every tap."""
        h0, h1, h2, h3, h4, h5, h6, h7, h8 = frame.h
        source_width = frame.source_width
        source_height = frame.source_height
        border = frame.border
        coverage = self.coverage
        reciprocals = {}
        worst_left = worst_right = None
        left_at = right_at = None
        samples = []
        for v, row in enumerate(ranges):
            ylo, yhi, rlo, rhi = row.ylo, row.yhi, row.rlo, row.rhi
            line = []
            for u in range(16 * strip.first, 16 * strip.end):
                x = signed32(h2 + u * h0 + v * h1)
                y = signed32(h5 + u * h3 + v * h4)
                w = signed32(h8 + u * h6 + v * h7)
                wc = clamp_w(w)
                if wc != w:
                    coverage["w clamped"] += 1
                if wc < 1 << 30:
                    coverage["w below one"] += 1
                if wc not in reciprocals:
                    reciprocals[wc] = reciprocal(wc)
                r1, e = reciprocals[wc]
                xq = (x * r1) >> (24 - e)
                yq = clamp((y * r1) >> (24 - e), ylo, yhi)
                xi, fx = xq >> 8, xq & 255
                yi, fy = yq >> 8, yq & 255
                left_inside = 0 <= xi < source_width
                right_inside = 0 <= xi + 1 < source_width
                taps = []
                for tap_row in (yi, yi + 1):
                    if not 0 <= tap_row < source_height or not (left_inside or right_inside):
                        taps += (border, border)
                        coverage["border taps"] += 2
                        continue
                    pixels = source[tap_row]
                    taps.append(pixels[xi] if left_inside else border)
                    taps.append(pixels[xi + 1] if right_inside else border)
                    coverage["border taps"] += (not left_inside) + (not right_inside)

                    # Ring rule for the taps inside the frame
                    if not rlo <= tap_row <= rhi:
                        raise RingError(f"{label}: strip {strip.index} pixel (u={u}, v={v}) "
                                        f"reads source row {tap_row} outside its range {rlo} to {rhi}")
                    origin = fill[tap_row]
                    low = (xi if left_inside else xi + 1) - origin
                    high = (xi + 1 if right_inside else xi) - origin
                    if low < 0 or high >= SLOT_PIXELS:
                        column = xi if low < 0 else xi + 1
                        raise RingError(f"{label}: strip {strip.index} pixel (u={u}, v={v}) "
                                        f"reads source ({column}, {tap_row}) outside its slot, "
                                        f"columns {origin} to {origin + SLOT_PIXELS - 1}")
                    if worst_left is None or low < worst_left:
                        worst_left, left_at = low, (strip.index, u, v)
                    if worst_right is None or SLOT_PIXELS - 1 - high < worst_right:
                        worst_right, right_at = SLOT_PIXELS - 1 - high, (strip.index, u, v)
                line.append(bilinear(taps[0], taps[1], taps[2], taps[3], fx, fy))
            samples.append(line)

        report = self.ring
        if worst_left is not None:
            if report.left is None or worst_left < report.left:
                report.left, report.left_at = worst_left, (label,) + left_at
            if report.right is None or worst_right < report.right:
                report.right, report.right_at = worst_right, (label,) + right_at
        return samples
