"""Checks of the reference model against hand-computed values and properties of the specification."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import fusion_model as fusion
import make_cases

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Unit scale with an exact reciprocal (r1 = 2^15 at this H8), so xq = 256*u
IDENTITY_H8 = 0x7FFF0100
IDENTITY = [1 << 17, 0, 0, 0, 1 << 17, 0, 0, 0, IDENTITY_H8]


def raises(error, function, *arguments):
    try:
        function(*arguments)
    except error as caught:
        return str(caught)
    raise AssertionError(f"{function.__name__} did not raise {error.__name__}")


def random_pixels(count, seed, bits):
    generator = make_cases.Random64(seed)
    return [generator.below(1 << bits) for _ in range(count)]


def make_model(store, strip_blocks=8, frame_count=1, **values):
    """A model after a reset, with its registers written and committed."""
    model = fusion.FusionModel(store, strip_blocks)
    model.reset("both")
    registers = {
        "OUT_SIZE": values["width"] | values["height"] << 16,
        "SRC_SIZE": values["source_width"] | values["source_height"] << 16,
        "SRC_BASE": store.base,
        "SRC_STRIDE": values["stride"],
        "BORDER": values.get("border", 0),
        "FILTER": values.get("damp", 8) | values.get("eps", 16) << 8,
        "FRAME_COUNT": frame_count,
    }
    for k, coefficient in enumerate(values.get("h", IDENTITY)):
        registers[f"H{k}"] = coefficient & fusion.MASK32
    for name, value in registers.items():
        model.write(fusion.REGISTERS[name][0], value)
    assert model.commit() == frame_count
    return model


def run(model, sv, trace=True):
    record = fusion.FrameTrace() if trace else None
    out = model.run_frame(sv, "test", record)
    return out, record


# Warp

def test_seed_table():
    assert len(fusion.SEED) == 64
    assert fusion.SEED[0] == 65027 and fusion.SEED[63] == 32896
    assert all(seed < 1 << 16 for seed in fusion.SEED)


def test_reciprocal_hand():
    # m = 2^30: r0 = 65027, t = 65027, r1 = 65027*66045 >> 16 = 65532
    assert fusion.reciprocal(1 << 30) == (65532, 0)
    assert fusion.reciprocal(1 << 29) == (65532, 1)
    assert fusion.reciprocal(IDENTITY_H8) == (32768, 0)
    # the default identity (H8 = 2^30) does not map u = 1 onto a whole source pixel
    assert fusion.divide(1 << 16, 0, 1 << 30) == (255, 0)


def test_reciprocal_error():
    worst = 0.0
    for m in range(1 << 30, 1 << 31, 1 << 14):
        r1, e = fusion.reciprocal(m)
        worst = max(worst, abs(r1 - 2 ** 46 / m))
    assert worst < 5.0, worst


def test_divide_matches_exact():
    generator = make_cases.Random64(7)
    for _ in range(2000):
        w = generator.between(1 << 29, (1 << 31) - 1)
        x = generator.between(-(1 << 26), 1 << 26)
        xq, _ = fusion.divide(x, 0, w)
        assert abs(xq - fusion.exact(x, w)) <= 2 + abs(fusion.exact(x, w)) // 8192


def test_w_clamp():
    assert fusion.clamp_w(-5) == 1 << 29
    assert fusion.clamp_w(1 << 31) == (1 << 31) - 1
    assert fusion.divide(1 << 16, 1 << 16, 0) == fusion.divide(1 << 16, 1 << 16, 1 << 29)


def test_stepping_equals_products():
    generator = make_cases.Random64(11)
    h = [fusion.signed32(generator.next()) for _ in range(9)]
    for v in (0, 1, 517):
        x, y, w = fusion.projective(h, 160, v)
        for u in range(160, 400):
            assert (x, y, w) == fusion.projective(h, u, v)
            x, y, w = (fusion.signed32(x + h[0]), fusion.signed32(y + h[3]), fusion.signed32(w + h[6]))


def test_row_range_hand():
    # x = u - 5.5, y = v + 2 at w = 1, row v = 3 of a strip from u = 0 to 143
    h = [65536, 0, -360448, 0, 65536, 131072, 0, 0, 1 << 30]
    row = fusion.row_range(h, 3, 0, 143, 100)
    assert row == fusion.RowRange(ylo=1280, yhi=1280, xlo=-1408, rlo=5, rhi=6, x0=-12)
    assert fusion.row_range(h, 3, 0, 143, 6).rhi == 5
    assert fusion.row_range(h, 3, 0, 143, 5).rlo > fusion.row_range(h, 3, 0, 143, 5).rhi
    # x = u - 4.5 and x = u + 13.25
    assert fusion.row_range([65536, 0, -294912, 0, 65536, 0, 0, 0, 1 << 30], 0, 0, 143, 100).x0 == -12
    assert fusion.row_range([65536, 0, 868352, 0, 65536, 0, 0, 0, 1 << 30], 0, 0, 143, 100).x0 == 8


def test_slot_origins():
    ranges = [fusion.RowRange(0, 0, 0, 0, 2, -4), fusion.RowRange(0, 0, 0, 1, 3, 0),
              fusion.RowRange(0, 0, 0, 5, 4, 60), fusion.RowRange(0, 0, 0, 3, 4, 8)]
    assert fusion.slot_origins(ranges) == {0: -4, 1: -4, 2: -4, 3: 0, 4: 8}


def test_bilinear_hand():
    assert fusion.bilinear(100, 200, 300, 400, 64, 128) == 225
    assert fusion.bilinear(16383, 16383, 16383, 16383, 255, 255) == 16383
    assert fusion.bilinear(7, 9000, 11, 13, 0, 0) == 7
    assert fusion.bilinear(3, 0, 0, 0, 128, 128) == 1


def test_identity_samples():
    width, height, stride = 64, 40, 144
    pixels = random_pixels(stride // 2 * height, 3, 16)
    store = fusion.FrameStore(0x2000, pixels)
    model = make_model(store, 8, width=48, height=32, source_width=width, source_height=height, stride=stride)
    _, trace = run(model, [0] * fusion.processed_pixels(48, 32, 8))
    expected = [pixels[v * stride // 2 + u] & 0x3FFF for u, v in fusion.processing_order(48, 32, 8)]
    assert trace.samples == expected


def test_border_taps():
    store = fusion.FrameStore(0x100, [1234] * (16 * 8))
    # x = u - 8, y = v - 4: the 16 x 8 source sits inside a 32 x 16 frame
    h = [1 << 17, 0, -8 << 17, 0, 1 << 17, -4 << 17, 0, 0, IDENTITY_H8]
    model = make_model(store, 8, width=32, height=16, source_width=16, source_height=8, stride=32,
                       h=h, border=77)
    _, trace = run(model, [0] * fusion.processed_pixels(32, 16, 8))
    for (u, v), sample in zip(fusion.processing_order(32, 16, 8), trace.samples):
        inside = 8 <= u < 24 and 4 <= v < 12
        assert sample == (1234 if inside else 77), (u, v, sample)


# Statistics, filter and damping

def block_of(ir, sv):
    sums = fusion.BlockSums()
    for index in range(256):
        sums.add(ir[index % len(ir)], sv[index % len(sv)])
    return fusion.block_statistics(sums)


def test_statistics():
    assert block_of([5000], [20000])[:2] == (78, 32)
    assert block_of([0, 8000], [20000])[1] == 63
    assert block_of([5000], [0, 60000])[1] == 0
    # li 0/2 gives vi = 1, ls 0/4 gives vs = 4, so p = 64/5
    assert block_of([0, 128], [0, 1024]) == (2, 12, 1, 4)


def test_filter_pass1_hand():
    a, b = fusion.filter_pass1([[10, 20, 30]], [[0, 32, 63]], 0)
    assert a == [819, 806, 793]
    assert b == [-8189, -8013, -7665]
    # one grey level apart with p 63 apart clamps a
    a, b = fusion.filter_pass1([[10, 20, 30]], [[0, 32, 63]], 16)
    assert a == [499, 650, 483]
    assert b == [-3389, -4893, 85]
    a, b = fusion.filter_pass1([[10, 11]], [[0, 63]], 0)
    assert a == [4095, 4095] and b == [-34933, -34933]
    a, b = fusion.filter_pass1([[10, 11]], [[63, 0]], 0)
    assert a == [-4095, -4095] and b == [51061, 51061]
    a, b = fusion.filter_pass1([[40, 40], [40, 40]], [[3, 9], [60, 1]], 0)
    assert a == [0, 0] and b == [4672, 4672]


def truncated(numerator, denominator):
    return int(numerator / denominator)


def test_tdiv():
    assert fusion.tdiv(-7, 2) == -3 and fusion.tdiv(7, -2) == -3 and fusion.tdiv(-7, -2) == 3 and fusion.tdiv(7, 2) == 3
    for numerator in range(-50, 51):
        for denominator in (-7, -3, -1, 1, 4, 9):
            assert fusion.tdiv(numerator, denominator) == truncated(numerator, denominator)


def test_filter_pass2_hand():
    q = fusion.filter_pass2([[819, 806, 793]], [[-8189, -8013, -7665]], [10, 20, 30], range(3))
    assert q == {0: 0, 1: 32, 2: 63}
    q = fusion.filter_pass2([[0, 0], [0, 0]], [[-300, -300], [-300, -300]], [9, 9], [1])
    assert q == {1: 0}
    assert fusion.filter_pass2([[0]], [[20000]], [5], [0]) == {0: 63}


def test_damping():
    for wp in range(64):
        for q in range(64):
            assert fusion.damp(q, wp, 16, True) == q
            assert fusion.damp(q, wp, 0, True) == wp
            assert fusion.damp(q, wp, 5, False) == q
            assert min(q, wp) <= fusion.damp(q, wp, 8, True) <= max(q, wp)
    assert fusion.damp(50, 10, 8, True) == 30
    assert fusion.damp(10, 50, 8, True) == 30
    assert fusion.damp(13, 10, 3, True) == 11


# Blend and weight memory

def test_blend_weight_hand():
    wa = {1: 10, 2: 20}
    wb = {1: 30, 2: 40}
    assert fusion.blend_weight(wa, wb, 16 + 8, 0, 4) == 11200
    assert fusion.blend_weight({0: 4, 1: 8}, {0: 12, 1: 16}, 16, 15, 4) == 14208
    flat = {column: 63 for column in range(4)}
    assert {fusion.blend_weight(flat, flat, u, v, 4) for u in range(64) for v in range(16)} == {64512}


def test_blend_hand():
    assert fusion.blend(16383, 54321, 0) == 54321
    assert fusion.blend(1000, 3000, 32768) == 3500
    assert fusion.blend(16383, 65535, 64512) <= 65535


def test_weight_memory():
    memory = fusion.WeightMemory()
    raises(fusion.ModelError, memory.read, 13)
    memory.write(13, 45)
    memory.write(12, 63)
    memory.write(14, 1)
    assert memory.read(13) == 45
    assert (memory.words[1] >> 18) & 63 == 45
    assert memory.words[1] == 63 << 12 | 45 << 18 | 1 << 24
    memory.write(13, 2)
    assert memory.read(12) == 63 and memory.read(13) == 2 and memory.read(14) == 1


# Geometry and frames

def test_geometry():
    strips = fusion.strips(80, 8)
    assert len(strips) == 10
    assert (strips[0].first, strips[0].end) == (0, 9)
    assert all(strip.end - strip.first == 10 for strip in strips[1:9])
    assert (strips[9].first, strips[9].end) == (71, 80)
    assert fusion.processed_pixels(1280, 1024, 8) == 1605632
    assert fusion.processed_pixels(1280, 128, 8) == 200704
    assert [(strip.first, strip.end) for strip in fusion.strips(3, 8)] == [(0, 3)]
    order = list(fusion.output_order(48, 16, 7))
    assert len(order) == 48 * 16 and len(set(order)) == 48 * 16


def test_uniform_frame():
    width, height, stride = 300, 80, 608
    # bits 15:14 are set and must be ignored
    store = fusion.FrameStore(0x8000, [0xC000 | 5000] * (stride // 2 * height))
    model = make_model(store, 8, width=256, height=64, source_width=width, source_height=height, stride=stride)
    out, trace = run(model, [20000] * fusion.processed_pixels(256, 64, 8))
    assert set(trace.samples) == {5000}
    assert {entry[4:] for entry in trace.blocks if entry[3] != "left"} == {(78, 32, 0, 8192, 32, None, 32)}
    assert set(out) == {20000} and len(out) == 256 * 64


def frames_with_damping(damp):
    width, height, stride = 360, 60, 736
    store = fusion.FrameStore(0x8000, random_pixels(stride // 2 * height, 5, 16))
    h = make_cases.homography({"rotate_deg": 2.0, "scale": 1.05, "translate": [6.0, 3.0]})
    model = make_model(store, 7, 2, width=288, height=32, source_width=width, source_height=height, stride=stride,
                       h=h, damp=damp)
    count = fusion.processed_pixels(288, 32, 7)
    first = run(model, random_pixels(count, 21, 16))[1]
    second = run(model, random_pixels(count, 22, 16))[1]
    return first, second


def test_damping_reads_last_frame():
    first, second = frames_with_damping(8)
    own = weights_of(first, "own")
    for strip, r, column, role, g, p, a, b, q, wp, wd in second.blocks:
        if role != "left":
            assert wp == own[(r, column)] and wd == fusion.damp(q, wp, 8, True)


def test_filter_windows_from_trace():
    first, _ = frames_with_damping(8)
    rows = {}
    for strip, r, column, role, g, p, a, b, q, wp, wd in first.blocks:
        rows.setdefault((strip, r), []).append((g, p, a, b, q))
    for (strip, r), blocks in rows.items():
        g_row, p_row, a_row, b_row, q_row = (list(values) for values in zip(*blocks))
        window = [rows[(strip, r - 1)]] if r else []
        g_rows = [[block[0] for block in row] for row in window] + [g_row]
        p_rows = [[block[1] for block in row] for row in window] + [p_row]
        assert fusion.filter_pass1(g_rows, p_rows, 16) == (a_row, b_row)
        a_rows = [[block[2] for block in row] for row in window] + [a_row]
        b_rows = [[block[3] for block in row] for row in window] + [b_row]
        filtered = range(1 if strip else 0, len(g_row))
        q = fusion.filter_pass2(a_rows, b_rows, g_row, filtered)
        assert [q.get(j) for j in range(len(g_row))] == q_row


def test_output_from_trace():
    width, height, stride = 360, 60, 736
    store = fusion.FrameStore(0x8000, random_pixels(stride // 2 * height, 5, 16))
    h = make_cases.homography({"rotate_deg": -1.0, "scale": 0.95, "translate": [6.0, 9.0]})
    model = make_model(store, 7, width=288, height=48, source_width=width, source_height=height, stride=stride, h=h)
    sv = random_pixels(fusion.processed_pixels(288, 48, 7), 23, 16)
    out, trace = run(model, sv)
    weights = {(entry[0], entry[1], entry[2]): entry[10] for entry in trace.blocks}
    # a halo pixel is processed twice, so the strip is part of the key
    order = [(strip.index, u, v) for strip in fusion.strips(18, 7)
             for v in range(48) for u in range(16 * strip.first, 16 * strip.end)]
    position = {key: index for index, key in enumerate(order)}
    expected = []
    for strip in fusion.strips(18, 7):
        columns = range(strip.first, strip.end)
        for v in range(48):
            r = v >> 4
            wa = {column: weights[(strip.index, max(r - 1, 0), column)] for column in columns}
            wb = {column: weights[(strip.index, r, column)] for column in columns}
            for u in range(16 * strip.first_owned, 16 * strip.end_owned):
                index = position[(strip.index, u, v)]
                expected.append(fusion.blend(trace.samples[index], sv[index], fusion.blend_weight(wa, wb, u, v, 18)))
    assert out == expected


def weights_of(trace, role):
    return {(entry[1], entry[2]): entry[10] for entry in trace.blocks if entry[3] == role}


def test_damping_across_frames():
    first, second = frames_with_damping(0)
    assert weights_of(first, "own") == weights_of(second, "own")
    # right halos damp against last frame's value, which D = 0 keeps
    own = weights_of(first, "own")
    assert all(own[key] == weight for key, weight in weights_of(second, "right").items())
    first, second = frames_with_damping(16)
    assert all(entry[8] == entry[10] for entry in second.blocks if entry[3] != "left")
    assert any(entry[9] != entry[10] for entry in second.blocks if entry[3] == "own")


def test_left_halo_from_memory():
    first, _ = frames_with_damping(8)
    own = weights_of(first, "own")
    left = weights_of(first, "left")
    assert len(left) == 2 * 2
    assert all(own[key] == weight for key, weight in left.items())


def test_weights_valid_flag():
    store = fusion.FrameStore(0, [100] * 64 * 32)
    model = make_model(store, 8, width=32, height=16, source_width=64, source_height=32, stride=128)
    assert not model.valid
    run(model, [0] * fusion.processed_pixels(32, 16, 8), trace=False)
    assert model.valid
    assert model.commit() == 1 and model.valid
    model.reset("hresetn")
    assert model.valid and model.live[0x010] == 0 and model.live[0x040] == 0x40000000
    model.reset("rst_n")
    assert not model.valid and model.shadow is None
    model.valid = True
    model.reset("both")
    assert not model.valid and model.live[0x010] == 0
    for offset, value in ((0x010, 32 | 16 << 16), (0x014, 64 | 32 << 16), (0x01C, 128), (0x00C, 1)):
        model.write(offset, value)
    model.commit()
    run(model, [0] * fusion.processed_pixels(32, 16, 8), trace=False)
    model.write(0x010, 48 | 16 << 16)
    model.commit()
    assert not model.valid


def test_register_masks():
    model = fusion.FusionModel(fusion.FrameStore(0, [0] * 4))
    model.write(0x018, 0x12345677)
    model.write(0x01C, 0xFFFFFFFF)
    model.write(0x048, 0xFFFFFFFF)
    model.write(0x008, 0xFFFFFFFF)
    assert model.live[0x018] == 0x12345670 and model.live[0x01C] == 0xFFF8
    assert 0x008 not in model.live
    assert fusion.FrameSet(model.live).damp == 16 and fusion.FrameSet(model.live).eps == 255


def test_illegal_size_starts_nothing():
    model = fusion.FusionModel(fusion.FrameStore(0, [0] * 4))
    for offset, value in ((0x010, 1296 | 16 << 16), (0x014, 1 | 1 << 16), (0x00C, 3)):
        model.write(offset, value)
    assert model.commit() == 0 and model.shadow is None
    model.write(0x010, 1280 | 1024 << 16)
    assert model.commit() == 3


# Ring rule

def ring_frame(strip_blocks, degrees, scale, width=480):
    store = fusion.FrameStore(0, [300] * 640 * 120)
    h = make_cases.homography({"rotate_deg": degrees, "scale": scale, "translate": [10.0, 30.0 if degrees < 0 else 5.0]})
    model = make_model(store, strip_blocks, width=width, height=32, source_width=640, source_height=120,
                       stride=1280, h=h)
    model.run_frame([0] * fusion.processed_pixels(width, 32, strip_blocks), "ring")
    return model.ring


def test_ring_holds_at_specified_geometry():
    for degrees in (3.0, -3.0):
        ring = ring_frame(10, degrees, 1.1)
        assert ring.margin() >= 0 and ring.rows <= fusion.RING_ROWS


def test_ring_check_fails_outside_specification():
    message = raises(fusion.RingError, ring_frame, 10, 0.0, 1.2)
    assert message.startswith("ring: strip 1 pixel") and "outside its slot" in message
    message = raises(fusion.RingError, ring_frame, 10, 10.0, 1.0)
    assert "more than the 18 ring slots" in message


# Case files

def test_cases_deterministic_and_consistent():
    cases = {case["name"]: case for case in make_cases.load_cases(os.path.join(ROOT, "tests", "cases", "cases.json"))}
    files, summary = make_cases.run_case(cases["small_ab"])
    again, _ = make_cases.run_case(cases["small_ab"])
    assert files == again

    def words(name):
        lines = files[name].splitlines()
        assert lines[0] == make_cases.HEADER
        return [int(line, 16) for line in lines[1:]]

    info = words("info.hex")
    phases = info[0]
    assert info[1] == len(words("ir.hex")) and info[2] == cases["small_ab"].get("strip_blocks", 8)
    per_phase = [info[3 + 4 * p:7 + 4 * p] for p in range(phases)]
    assert sum(writes for writes, _, _, _ in per_phase) == len(words("regs.hex"))
    assert sum(frames * sv for _, frames, sv, _ in per_phase) == len(words("sv.hex")) == summary["sv"]
    assert sum(frames * out for _, frames, _, out in per_phase) == len(words("out.hex")) == summary["out"]
    regs = words("regs.hex")
    ends = [sum(writes for writes, _, _, _ in per_phase[:n + 1]) for n in range(phases)]
    assert all(regs[end - 1] >> 32 == fusion.REGISTERS["FRAME_COUNT"][0] for end in ends)


def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
