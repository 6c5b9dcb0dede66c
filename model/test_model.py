import json
import pathlib
import random
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
if str(ROOT) not in sys.path:
    sys.path.insert(0, str(ROOT))

from model.chert_cac_model import (  # noqa: E402
    ChertCac,
    GRID_TYPE,
    LINE_WIDTH,
    NODE_COUNT,
    grid_offsets,
    header,
    pack_config,
    pack_grid,
    pack_pixel,
    reset_config,
    unpack_pixel,
)

CASES = ROOT / "tests" / "cases"


def case_nodes(grid):
    nodes = [list(grid.get("all", [0, 0, 0, 0])) for _ in range(NODE_COUNT)]
    for column, values in grid.get("columns", {}).items():
        for j in range(10):
            nodes[16 * j + int(column)] = list(values)
    for index, values in grid.get("nodes", {}).items():
        nodes[int(index)] = list(values)
    return nodes


def frame_stream(lines):
    words = []
    for r, line in enumerate(lines):
        for c, data in enumerate(line):
            last = c == len(line) - 1
            words.append((data, int(r == 0 and c == 0), int(last), int(last and r == len(lines) - 1)))
    return words


def case_lines(runs_by_line):
    lines = []
    for runs in runs_by_line:
        line = []
        for count, red, green, blue in runs:
            line += [pack_pixel(red, green, blue)] * count
        lines.append(line)
    return lines


def run_words(model, words):
    outs = []
    for word in words:
        outs += model.push(*word)
    return outs


def check_markers(outs, height):
    assert len(outs) == height * LINE_WIDTH
    for position, (_, sof, eol, eof) in enumerate(outs):
        column = position % LINE_WIDTH
        assert sof == int(position == 0)
        assert eol == int(column == LINE_WIDTH - 1)
        assert eof == int(position == len(outs) - 1)


def random_nodes(rng, limit=127):
    return [[rng.randint(-limit - 1, limit) for _ in range(4)] for _ in range(NODE_COUNT)]


def random_lines(rng, height, levels=None):
    lines = []
    for _ in range(height):
        if levels is None:
            lines.append([rng.getrandbits(30) for _ in range(LINE_WIDTH)])
        else:
            lines.append([pack_pixel(*(rng.choice(levels) for _ in range(3))) for _ in range(LINE_WIDTH)])
    return lines


# scalar reference, written straight from the arithmetic
def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def clamp(value, low, high):
    return min(max(value, low), high)


def scalar_offset(nodes, x0, range_, r, c, field):
    x = clamp(x0 + c, 0, 3840)
    y = clamp(r, 0, 2304)
    i = min(x >> 8, 14)
    j = min(y >> 8, 8)
    fx = x - 256 * i
    fy = y - 256 * j
    o = [[nodes[16 * (j + b) + i + a][field] for a in (0, 1)] for b in (0, 1)]
    top = o[0][0] * (256 - fx) + o[0][1] * fx
    bottom = o[1][0] * (256 - fx) + o[1][1] * fx
    return clamp(rnd(top * (256 - fy) + bottom * fy, 16), -16 * range_, 16 * range_)


def scalar_pixel(lines, config, nodes, range_, r, c):
    height = len(lines)
    x0 = config["x0"]
    width = config["width"] or 8192
    low_column = max(0, -x0)
    high_column = min(511, width - 1 - x0)
    if not low_column <= c <= high_column:
        return lines[r][c]

    def channel(t, s, shift):
        return (lines[clamp(t, 0, height - 1)][clamp(s, low_column, high_column)] >> shift) & 1023

    def offset(field):
        return 0 if nodes is None else scalar_offset(nodes, x0, range_, r, c, field)

    def patch(shift, dx, dy):
        values = {}
        for u in (-1, 0, 1):
            for v in (-1, 0, 1):
                a = r + (dy >> 4) + u
                b = c + (dx >> 4) + v
                fx = dx & 15
                fy = dy & 15
                values[u, v] = rnd(channel(a, b, shift) * (16 - fx) * (16 - fy)
                                   + channel(a, b + 1, shift) * fx * (16 - fy)
                                   + channel(a + 1, b, shift) * (16 - fx) * fy
                                   + channel(a + 1, b + 1, shift) * fx * fy, 8)
        return values

    binomial = (1, 4, 6, 4, 1)
    low_pass = rnd(sum(binomial[u + 2] * binomial[v + 2] * channel(r + u, c + v, 10)
                       for u in range(-2, 3) for v in range(-2, 3)), 8)
    detail = channel(r, c, 10) - low_pass
    green = {(u, v): channel(r + u, c + v, 10) for u in (-1, 0, 1) for v in (-1, 0, 1)}

    def output(values):
        mismatch = (abs((values[0, 1] - values[0, -1]) - (green[0, 1] - green[0, -1]))
                    + abs((values[1, 0] - values[-1, 0]) - (green[1, 0] - green[-1, 0])))
        weight = config["weights"][min(mismatch >> config["shift"], 15)]
        total = values[0, 0] + rnd(weight * detail, 7)
        low = min(values.values()) - config["margin"]
        high = max(values.values()) + config["margin"]
        return clamp(clamp(total, low, high), 0, 1023)

    red = output(patch(20, offset(0), offset(1)))
    blue = output(patch(0, offset(2), offset(3)))
    return pack_pixel(red, channel(r, c, 10), blue)


# hand-worked cases
def load_cases():
    return sorted(CASES.glob("*.json"))


def run_case(path):
    case = json.loads(path.read_text())
    model = ChertCac()
    words = []
    if "config" in case:
        config = case["config"]
        words += pack_config(config["x0"], config["width"], config["weights"], config["shift"], config["margin"])
    if "grid" in case:
        words += pack_grid(case_nodes(case["grid"]))
    lines = case_lines(case["frame"])
    assert run_words(model, words) == []
    outs = run_words(model, frame_stream(lines))
    check_markers(outs, len(lines))

    for expected in case["expect"]:
        r, c = expected["at"]
        got = list(unpack_pixel(outs[r * LINE_WIDTH + c][0]))
        assert got == expected["rgb"], f"{path.name} {expected['at']}: {got} != {expected['rgb']} ({expected['why']})"


def test_cases():
    paths = load_cases()
    assert len(paths) >= 10
    for path in paths:
        run_case(path)


# properties
def test_pass_through_at_reset():
    rng = random.Random(1)
    lines = random_lines(rng, 6)
    outs = run_words(ChertCac(), frame_stream(lines))
    check_markers(outs, 6)
    assert [word[0] for word in outs] == [pixel for line in lines for pixel in line]


def test_against_scalar_reference():
    rng = random.Random(2)
    for x0, width, range_ in ((0, 512, 3), (-4, 3840, 3), (3524, 3840, 2), (-200, 0, 3), (4000, 0, 3), (4095, 100, 3)):
        model = ChertCac(range_=range_)
        weights = [rng.randint(0, 255) for _ in range(16)]
        shift = rng.randint(0, 6)
        margin = rng.choice((0, 3, 40))
        nodes = random_nodes(rng)
        run_words(model, pack_config(x0, width, weights, shift, margin) + pack_grid(nodes))
        lines = random_lines(rng, 9, levels=(0, 37, 512, 700, 1023))
        outs = run_words(model, frame_stream(lines))
        check_markers(outs, 9)

        config = {"x0": x0, "width": width, "weights": weights, "shift": shift, "margin": margin}
        points = [(r, c) for r in (0, 1, 4, 7, 8) for c in (0, 1, 2, 3, 4, 200, 315, 316, 507, 510, 511)]
        points += [(rng.randrange(9), rng.randrange(LINE_WIDTH)) for _ in range(150)]
        for r, c in points:
            assert outs[r * LINE_WIDTH + c][0] == scalar_pixel(lines, config, nodes, range_, r, c), (x0, r, c)


def test_tall_frame():
    rng = random.Random(9)
    nodes = random_nodes(rng)
    model = ChertCac()
    run_words(model, pack_config(100, 3840, [rng.randint(0, 255) for _ in range(16)], 4, 20) + pack_grid(nodes))
    lines = random_lines(rng, 520, levels=(0, 300, 1023))
    outs = run_words(model, frame_stream(lines))
    check_markers(outs, 520)

    config = dict(model.config)
    for r in (0, 255, 256, 257, 511, 512, 519):
        for c in (0, 155, 156, 157, 411, 412, 511):
            assert outs[r * LINE_WIDTH + c][0] == scalar_pixel(lines, config, nodes, 3, r, c), (r, c)


def test_grid_offsets_full_height():
    rng = random.Random(10)
    nodes = random_nodes(rng)
    for x0, range_ in ((-300, 3), (3500, 2)):
        offsets = grid_offsets(nodes, x0, 2400, range_)
        for r in (0, 1, 255, 256, 1000, 2047, 2303, 2304, 2305, 2399):
            for c in (0, 43, 44, 299, 300, 301, 340, 341, 511):
                for field in range(4):
                    assert offsets[field][r, c] == scalar_offset(nodes, x0, range_, r, c, field), (x0, r, c, field)


def test_speed():
    rng = random.Random(3)
    model = ChertCac()
    run_words(model, pack_config(-4, 3840, list(range(0, 256, 16)), 3, 8) + pack_grid(random_nodes(rng, 60)))
    lines = random_lines(rng, 16)
    start = time.monotonic()
    outs = run_words(model, frame_stream(lines))
    assert len(outs) == 16 * LINE_WIDTH
    assert time.monotonic() - start < 1.0


def test_short_and_long_lines():
    rng = random.Random(4)
    full = random_lines(rng, 4)
    words = []
    for c in range(10):
        words.append((full[0][c], int(c == 0), int(c == 9), 0))
    for c in range(LINE_WIDTH):
        words.append((full[1][c], 0, 0, 0))
    words += [(123, 0, 0, 0), (456, 0, 0, 0), (789, 0, 1, 0)]
    for c in range(LINE_WIDTH):
        words.append((full[2][c], 0, int(c == LINE_WIDTH - 1), 0))
    for c in range(20):
        words.append((full[3][c], 0, 0, int(c == 19)))
    outs = run_words(ChertCac(), words)
    check_markers(outs, 4)

    expected = full[0][:10] + [full[0][9]] * 502 + full[1] + full[2] + full[3][:20] + [full[3][19]] * 492
    assert [word[0] for word in outs] == expected


def test_closing_rules():
    rng = random.Random(5)
    pixels = [rng.getrandbits(30) for _ in range(LINE_WIDTH + 7)]

    # pi_sof in mid-line closes the frame and opens the next
    model = ChertCac()
    for c in range(LINE_WIDTH + 7):
        assert model.push(pixels[c], int(c == 0), int(c == LINE_WIDTH - 1), 0) == []
    outs = model.push(99, 1, 0, 0)
    check_markers(outs, 2)
    assert [word[0] for word in outs] == pixels + [pixels[-1]] * (LINE_WIDTH - 7)
    outs = model.push(98, 0, 0, 1)
    assert [word[0] for word in outs] == [99, 98] + [98] * (LINE_WIDTH - 2)

    # pi_sof right after a line end adds no line
    model = ChertCac()
    for c in range(LINE_WIDTH):
        model.push(pixels[c], int(c == 0), int(c == LINE_WIDTH - 1), 0)
    outs = model.push(header(7, 3), 1, 0, 1)
    check_markers(outs, 1)
    assert model.state == "packet"

    # a discarded word of a long line closes the frame with pi_eof
    model = ChertCac()
    for c in range(LINE_WIDTH):
        assert model.push(pixels[c], int(c == 0), 0, 0) == []
    assert model.push(5, 0, 0, 0) == []
    outs = model.push(6, 0, 0, 1)
    check_markers(outs, 1)
    assert [word[0] for word in outs] == pixels[:LINE_WIDTH]

    # pi_eof on the first column of a new line
    model = ChertCac()
    model.push(11, 1, 1, 0)
    outs = model.push(12, 0, 0, 1)
    assert [word[0] for word in outs] == [11] * LINE_WIDTH + [12] * LINE_WIDTH
    check_markers(outs, 2)


def test_words_outside_frames():
    model = ChertCac()
    assert run_words(model, [(1, 0, 0, 0), (2, 0, 1, 0), (3, 0, 0, 1), (4, 0, 1, 1)]) == []
    assert model.state == "idle"
    outs = run_words(model, [(7, 1, 0, 0), (8, 0, 0, 1)])
    check_markers(outs, 1)
    assert outs[0][0] == 7 and outs[1][0] == 8 and outs[-1][0] == 8


def test_configuration_packets():
    weights = [3 * k + 1 for k in range(16)]
    good = pack_config(-5, 0, weights, 9, 700)
    assert len(good) == 10 and good[0] == (header(1, 9), 1, 0, 1)

    model = ChertCac()
    run_words(model, good)
    assert model.config == {"x0": -5, "width": 0, "weights": weights, "shift": 9, "margin": 700}

    # truncated by pi_eol
    model = ChertCac()
    run_words(model, good[:5] + [(good[5][0], 0, 1, 0)])
    assert model.config == reset_config()

    # truncated by pi_sof, which then starts the next packet
    model = ChertCac()
    run_words(model, good[:7] + good)
    assert model.config["margin"] == 700

    # overlong, and the words up to the next pi_eol are dropped
    model = ChertCac()
    words = good[:9] + [(good[9][0], 0, 0, 0), (0, 0, 0, 0), (0, 0, 1, 0), (5, 0, 0, 0)]
    assert run_words(model, words) == []
    assert model.config == reset_config() and model.state == "idle"

    # overlong ended by pi_sof
    model = ChertCac()
    run_words(model, good[:9] + [(good[9][0], 0, 0, 0), (0, 0, 0, 0)] + good)
    assert model.config["shift"] == 9

    # wrong count, reserved type, count 0
    for head in (header(1, 8), header(1, 10), header(3, 9), header(0, 9), header(15, 9)):
        model = ChertCac()
        run_words(model, [(head, 1, 0, 1)] + good[1:])
        assert model.config == reset_config() and model.state == "idle"
    model = ChertCac()
    run_words(model, [(header(1, 0), 1, 0, 1)] + [(0, 0, 0, 0)] * 12)
    assert model.state == "packet"
    run_words(model, [(0, 0, 1, 0)])
    assert model.state == "idle" and model.config == reset_config()

    # ignored header bits, header pi_eol and payload pi_eof
    model = ChertCac()
    words = [((1 << 26) | (0x1F << 9) | 9, 1, 1, 1)] + [(data, 0, eol, 1) for data, _, eol, _ in good[1:]]
    run_words(model, words)
    assert model.config["margin"] == 700


def test_configuration_applies_to_next_frame():
    rng = random.Random(6)
    lines = random_lines(rng, 2)
    model = ChertCac()
    stream = frame_stream(lines)
    run_words(model, stream[:-1])
    stream_config = pack_config(0, 512, [255] * 16, 0, 1023)
    outs = run_words(model, stream_config)
    assert [word[0] for word in outs] == lines[0] + lines[1][:-1] + [lines[1][-2]]
    assert model.config["weights"] == [255] * 16

    outs = run_words(model, stream)
    config = {"x0": 0, "width": 512, "weights": [255] * 16, "shift": 0, "margin": 1023}
    for c in range(0, LINE_WIDTH, 7):
        assert outs[LINE_WIDTH + c][0] == scalar_pixel(lines, config, None, 3, 1, c)
    assert [word[0] for word in outs] != lines[0] + lines[1]


def test_grid_packets():
    rng = random.Random(7)
    nodes = random_nodes(rng)
    grid = pack_grid(nodes)
    assert len(grid) == 321 and grid[0] == (header(GRID_TYPE, 320), 1, 0, 1)

    model = ChertCac()
    run_words(model, grid)
    assert model.grid_valid
    assert [list(node) for node in model.nodes] == nodes

    # every grid header clears the flag, a partial packet leaves it clear
    run_words(model, grid[:100] + [(0, 0, 1, 0)])
    assert not model.grid_valid
    run_words(model, grid)
    assert model.grid_valid
    run_words(model, [(header(GRID_TYPE, 4), 1, 0, 1)] + grid[1:4] + [(grid[4][0], 0, 1, 0)])
    assert not model.grid_valid

    # no grid means zero offsets
    lines = random_lines(rng, 3)
    outs = run_words(model, frame_stream(lines))
    assert [word[0] for word in outs] == [pixel for line in lines for pixel in line]

    # reset keeps the nodes and clears the flag
    run_words(model, grid)
    run_words(model, pack_config(7, 100, [1] * 16, 1, 1))
    assert model.reset() == []
    assert not model.grid_valid and model.config == reset_config()
    assert [list(node) for node in model.nodes] == nodes


def test_reset_in_frame():
    rng = random.Random(8)
    lines = random_lines(rng, 3)
    stream = frame_stream(lines)
    model = ChertCac()
    run_words(model, pack_config(0, 512, [200] * 16, 2, 5))
    run_words(model, stream[:LINE_WIDTH + 40])
    outs = model.reset()
    check_markers(outs, 2)

    closed = ChertCac()
    run_words(closed, pack_config(0, 512, [200] * 16, 2, 5))
    expected = run_words(closed, stream[:LINE_WIDTH + 39] + [stream[LINE_WIDTH + 39][:3] + (1,)])
    assert outs == expected

    assert model.state == "idle" and model.config == reset_config()
    assert run_words(model, stream[1:20]) == []
    outs = run_words(model, stream)
    assert [word[0] for word in outs] == [pixel for line in lines for pixel in line]


def test_range_two():
    model = ChertCac(range_=2)
    run_words(model, pack_grid([[100, 0, 0, 0]] * NODE_COUNT))
    line = [pack_pixel(10 * (c + 1), 500, 0) for c in range(8)]
    outs = run_words(model, frame_stream([line]))
    assert unpack_pixel(outs[0][0])[0] == 30
    assert unpack_pixel(outs[4][0])[0] == 70


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name, function in tests:
        function()
        print(f"{name}: ok")
    print(f"{len(tests)} tests passed")


if __name__ == "__main__":
    main()
