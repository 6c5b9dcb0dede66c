import numpy as np

LINE_WIDTH = 512
PIXEL_MASK = (1 << 30) - 1

CONFIG_TYPE = 1
GRID_TYPE = 2
CONFIG_COUNT = 9
GRID_COUNT = 320

GRID_COLUMNS = 16
GRID_ROWS = 10
NODE_COUNT = GRID_COLUMNS * GRID_ROWS

BINOMIAL = (1, 4, 6, 4, 1)


def reset_config():
    return {"x0": 0, "width": 512, "weights": [0] * 16, "shift": 0, "margin": 0}


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def rnd(value, bits):
    return (value + (1 << (bits - 1))) >> bits


def pack_pixel(red, green, blue):
    return (red << 20) | (green << 10) | blue


def unpack_pixel(data):
    return (data >> 20) & 1023, (data >> 10) & 1023, data & 1023


def header(packet_type, count):
    return ((packet_type & 15) << 26) | (count & 511)


def packet(packet_type, payload):
    words = [(header(packet_type, len(payload)), 1, 0, 1)]
    for k, data in enumerate(payload):
        words.append((data, 0, int(k == len(payload) - 1), 0))
    return words


def pack_config(x0, width, weights, shift, margin):
    weights = list(weights) + [0] * (18 - len(weights))
    payload = [x0 & 0x1FFF, width & 0x1FFF]
    for k in range(6):
        entries = weights[3 * k:3 * k + 3]
        payload.append((entries[0] & 255) | (entries[1] & 255) << 8 | (entries[2] & 255) << 16)
    payload.append((shift & 15) | (margin & 1023) << 4)
    return packet(CONFIG_TYPE, payload)


def pack_grid(nodes):
    payload = []
    for red_dx, red_dy, blue_dx, blue_dy in nodes:
        payload.append((red_dx & 255) | (red_dy & 255) << 8)
        payload.append((blue_dx & 255) | (blue_dy & 255) << 8)
    return packet(GRID_TYPE, payload)


def unpack_config(payload):
    weights = []
    for word in payload[2:8]:
        weights += [word & 255, (word >> 8) & 255, (word >> 16) & 255]
    return {
        "x0": signed(payload[0], 13),
        "width": payload[1] & 0x1FFF,
        "weights": weights[:16],
        "shift": payload[8] & 15,
        "margin": (payload[8] >> 4) & 1023,
    }


def grid_offsets(nodes, x0, height, range_):
    rows = np.arange(height, dtype=np.int64)[:, None]
    columns = np.arange(LINE_WIDTH, dtype=np.int64)[None, :]

    x = np.clip(x0 + columns, 0, 3840)
    y = np.clip(rows, 0, 2304)
    i = np.minimum(x >> 8, 14)
    j = np.minimum(y >> 8, 8)
    fx = x - 256 * i
    fy = y - 256 * j

    table = np.array(nodes, dtype=np.int64).reshape(GRID_ROWS, GRID_COLUMNS, 4)
    offsets = []
    for field in range(4):
        node = table[:, :, field]
        top = node[j, i] * (256 - fx) + node[j, i + 1] * fx
        bottom = node[j + 1, i] * (256 - fx) + node[j + 1, i + 1] * fx
        value = top * (256 - fy) + bottom * fy
        offsets.append(np.clip(rnd(value, 16), -16 * range_, 16 * range_))
    return offsets


def resample(sample, channel, dy, dx):
    ny, fy = dy >> 4, dy & 15
    nx, fx = dx >> 4, dx & 15
    patch = {}
    for u in (-1, 0, 1):
        for v in (-1, 0, 1):
            a = ny + u
            b = nx + v
            total = (sample(channel, a, b) * (16 - fx) * (16 - fy)
                     + sample(channel, a, b + 1) * fx * (16 - fy)
                     + sample(channel, a + 1, b) * (16 - fx) * fy
                     + sample(channel, a + 1, b + 1) * fx * fy)
            patch[u, v] = rnd(total, 8)
    return patch


def sharpen(patch, green_patch, detail, config):
    gradient_x = (patch[0, 1] - patch[0, -1]) - (green_patch[0, 1] - green_patch[0, -1])
    gradient_y = (patch[1, 0] - patch[-1, 0]) - (green_patch[1, 0] - green_patch[-1, 0])
    mismatch = np.abs(gradient_x) + np.abs(gradient_y)
    index = np.minimum(mismatch >> config["shift"], 15)
    weight = np.array(config["weights"], dtype=np.int64)[index]

    total = patch[0, 0] + rnd(weight * detail, 7)
    low = np.minimum.reduce(list(patch.values())) - config["margin"]
    high = np.maximum.reduce(list(patch.values())) + config["margin"]
    return np.clip(np.minimum(np.maximum(total, low), high), 0, 1023)


def correct_frame(pixels, config, nodes, range_=3):
    pixels = np.asarray(pixels, dtype=np.int64)
    height = pixels.shape[0]
    x0 = config["x0"]
    width = config["width"] or 8192
    low_column = max(0, -x0)
    high_column = min(LINE_WIDTH - 1, width - 1 - x0)
    if low_column > high_column:
        return pixels.copy()

    red = (pixels >> 20) & 1023
    green = (pixels >> 10) & 1023
    blue = pixels & 1023

    rows = np.arange(height, dtype=np.int64)[:, None]
    columns = np.arange(LINE_WIDTH, dtype=np.int64)[None, :]

    def sample(channel, row_offset, column_offset):
        t = np.clip(rows + row_offset, 0, height - 1)
        s = np.clip(columns + column_offset, low_column, high_column)
        return channel[t, s]

    # offsets
    if nodes is None:
        zero = np.zeros((height, LINE_WIDTH), dtype=np.int64)
        red_dx = red_dy = blue_dx = blue_dy = zero
    else:
        red_dx, red_dy, blue_dx, blue_dy = grid_offsets(nodes, x0, height, range_)

    # green detail
    total = 0
    for u in range(-2, 3):
        for v in range(-2, 3):
            total = total + BINOMIAL[u + 2] * BINOMIAL[v + 2] * sample(green, u, v)
    centre = sample(green, 0, 0)
    detail = centre - rnd(total, 8)
    green_patch = {(u, v): sample(green, u, v) for u in (-1, 0, 1) for v in (-1, 0, 1)}

    # red and blue
    red_patch = resample(sample, red, red_dy, red_dx)
    blue_patch = resample(sample, blue, blue_dy, blue_dx)
    red_out = sharpen(red_patch, green_patch, detail, config)
    blue_out = sharpen(blue_patch, green_patch, detail, config)

    corrected = (red_out << 20) | (centre << 10) | blue_out
    inside = (columns >= low_column) & (columns <= high_column)
    return np.where(inside, corrected, pixels)


def frame_words(output):
    height = output.shape[0]
    words = []
    for r, line in enumerate(output.tolist()):
        for c, data in enumerate(line):
            first = r == 0 and c == 0
            last_column = c == LINE_WIDTH - 1
            last = last_column and r == height - 1
            words.append((data, int(first), int(last_column), int(last)))
    return words


class ChertCac:
    def __init__(self, range_=3):
        if range_ not in (2, 3):
            raise ValueError("range_ must be 2 or 3")
        self.range = range_

        # zeros stand in for the unknown contents of the grid memory, which has no reset and is
        # never read before a complete grid packet has rewritten every node
        self.nodes = [[0, 0, 0, 0] for _ in range(NODE_COUNT)]
        self._clear()

    def _clear(self):
        self.config = reset_config()
        self.grid_valid = False
        self.state = "idle"
        self.lines = []
        self.line = []
        self.skip_line = False
        self.frame_config = None
        self.frame_nodes = None
        self.packet_type = 0
        self.packet_count = 0
        self.payload = []

    def reset(self):
        # the hardware can only have delivered a strict prefix of this, so the final po_eof is never
        # compared
        outs = self._close_frame() if self.state == "frame" else []
        self._clear()
        return outs

    def push(self, data, sof, eol, eof):
        data = int(data) & PIXEL_MASK
        sof = bool(sof)
        eol = bool(eol)
        eof = bool(eof)

        outs = []
        if sof:
            if self.state == "frame":
                outs = self._close_frame()
            self.state = "idle"

        if self.state == "idle":
            if sof and eof:
                self._open_packet(data)
            elif sof:
                self._open_frame()
                outs += self._frame_word(data, eol, eof)
        elif self.state == "frame":
            outs += self._frame_word(data, eol, eof)
        elif self.state == "packet":
            self._packet_word(data, eol)
        elif eol:
            self.state = "idle"
        return outs

    # frames
    def _open_frame(self):
        self.state = "frame"
        self.lines = []
        self.line = []
        self.skip_line = False
        self.frame_config = dict(self.config, weights=list(self.config["weights"]))
        self.frame_nodes = [tuple(node) for node in self.nodes] if self.grid_valid else None

    def _frame_word(self, data, eol, eof):
        if self.skip_line:
            if eof:
                return self._close_frame()
            if eol:
                self.skip_line = False
            return []

        self.line.append(data)
        if eof:
            return self._close_frame()
        if eol or len(self.line) == LINE_WIDTH:
            self.skip_line = not eol
            self._end_line()
        return []

    def _end_line(self):
        self.line += [self.line[-1]] * (LINE_WIDTH - len(self.line))
        self.lines.append(self.line)
        self.line = []

    def _close_frame(self):
        if self.line:
            self._end_line()
        self.state = "idle"
        output = correct_frame(self.lines, self.frame_config, self.frame_nodes, self.range)
        self.lines = []
        return frame_words(output)

    # packets
    def _open_packet(self, data):
        self.state = "packet"
        self.packet_type = (data >> 26) & 15
        self.packet_count = data & 511
        self.payload = []
        if self.packet_type == GRID_TYPE:
            self.grid_valid = False

    def _packet_word(self, data, eol):
        index = len(self.payload)
        self.payload.append(data)

        # grid payload goes straight to the memory, whatever the count
        if self.packet_type == GRID_TYPE and index < GRID_COUNT:
            node = self.nodes[index // 2]
            field = 2 * (index % 2)
            node[field] = signed(data, 8)
            node[field + 1] = signed(data >> 8, 8)

        number = index + 1
        if eol:
            self.state = "idle"
            if number == self.packet_count:
                self._apply_packet()
        elif number == self.packet_count:
            self.state = "discard"

    def _apply_packet(self):
        if self.packet_type == CONFIG_TYPE and self.packet_count == CONFIG_COUNT:
            self.config = unpack_config(self.payload)
        elif self.packet_type == GRID_TYPE and self.packet_count == GRID_COUNT:
            self.grid_valid = True
