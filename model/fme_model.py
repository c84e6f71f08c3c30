# windows and source blocks are dicts of planes keyed by component, each a
# list of rows (48x48 for a window, 8x8 for a block)

LUMA = 0
CB = 1
CR = 2
COMPONENTS = (LUMA, CB, CR)

WINDOW_SIZE = 48
BLOCK_SIZE = 8
RING_ENTRIES = 64

LUMA_COEF = (
    (0, 0, 0, 64, 0, 0, 0, 0),
    (-1, 4, -10, 58, 17, -5, 1, 0),
    (-1, 4, -11, 40, 40, -11, 4, -1),
    (0, 1, -5, 17, 58, -10, 4, -1),
)

# indexed by eighth-sample fraction / 2, which is the quarter fraction in 4:4:4
CHROMA_COEF = (
    (0, 64, 0, 0),
    (-4, 54, 16, -2),
    (-4, 36, 36, -4),
    (-2, 16, 54, -4),
)

DEFAULT_WEIGHTS = (4, 2, 2)


def clip(value, low, high):
    return max(low, min(high, value))


def predict_unclipped(plane, chroma, ix, iy, fx, fy):
    """8x8 prediction whose top-left integer sample is (ix, iy), before the clip."""
    if chroma:
        coef_x = CHROMA_COEF[fx]
        coef_y = CHROMA_COEF[fy]
        first = -1
    else:
        coef_x = LUMA_COEF[fx]
        coef_y = LUMA_COEF[fy]
        first = -3
    taps = len(coef_x)

    hrows = []
    for r in range(taps + 7):
        row = plane[iy + first + r]
        hrow = []
        for c in range(BLOCK_SIZE):
            total = 0
            for t in range(taps):
                if coef_x[t]:
                    total += coef_x[t] * row[ix + c + first + t]
            hrow.append(total >> 2)
        hrows.append(hrow)

    pred = []
    for r in range(BLOCK_SIZE):
        out = []
        for c in range(BLOCK_SIZE):
            total = 0
            for t in range(taps):
                total += coef_y[t] * hrows[r + t][c]
            v = total >> 6
            out.append((v + 8) >> 4)
        pred.append(out)
    return pred


def predict_block(plane, chroma, ix, iy, fx, fy):
    raw = predict_unclipped(plane, chroma, ix, iy, fx, fy)
    return [[clip(value, 0, 1023) for value in row] for row in raw]


def hadamard4(d):
    t = []
    for r in d:
        t.append((r[0] + r[1] + r[2] + r[3],
                  r[0] - r[1] + r[2] - r[3],
                  r[0] + r[1] - r[2] - r[3],
                  r[0] - r[1] - r[2] + r[3]))
    m = []
    for c in range(4):
        m.append((t[0][c] + t[1][c] + t[2][c] + t[3][c],
                  t[0][c] - t[1][c] + t[2][c] - t[3][c],
                  t[0][c] + t[1][c] - t[2][c] - t[3][c],
                  t[0][c] - t[1][c] - t[2][c] + t[3][c]))
    return m


def block_satd(source, pred):
    total = 0
    for by in (0, 4):
        for bx in (0, 4):
            d = [[source[by + r][bx + c] - pred[by + r][bx + c] for c in range(4)]
                 for r in range(4)]
            total += sum(abs(x) for row in hadamard4(d) for x in row)
    return total


def weighted_cost(satds, weights):
    return sum(w * s for w, s in zip(weights, satds))


def clamp_position(x0, y0, brow):
    x0c = clip(x0, 4, 36)
    y0c = clip(y0, 8 * brow + 4, 8 * brow + 12)
    return x0c, y0c, (x0c != x0) or (y0c != y0)


NEIGHBOURS = ((-1, -1), (0, -1), (1, -1), (-1, 0), (1, 0), (-1, 1), (0, 1), (1, 1))


def candidate_offset(index, half_offset=(0, 0)):
    ox, oy = NEIGHBOURS[index & 7]
    if index < 8:
        return 2 * ox, 2 * oy
    return half_offset[0] + ox, half_offset[1] + oy


def candidate_prediction(window, x0, y0, dx, dy):
    px = 4 * x0 + dx
    py = 4 * y0 + dy
    return {comp: predict_block(window[comp], comp != LUMA, px >> 2, py >> 2, px & 3, py & 3)
            for comp in COMPONENTS}


def candidate_satds(window, source, x0, y0, dx, dy):
    pred = candidate_prediction(window, x0, y0, dx, dy)
    return tuple(block_satd(source[comp], pred[comp]) for comp in COMPONENTS)


def search(window, source, x0c, y0c, weights):
    """Returns (best, dx, dy, cost, trace); trace lists every candidate."""
    trace = []
    best = None
    half_offset = (0, 0)
    for index in range(16):
        if index == 8:
            half_offset = (best[1], best[2])
        dx, dy = candidate_offset(index, half_offset)
        satds = candidate_satds(window, source, x0c, y0c, dx, dy)
        cost = weighted_cost(satds, weights)
        trace.append((index, dx, dy, satds, cost))
        if best is None or cost < best[3]:
            best = (index, dx, dy, cost)
    return best[0], best[1], best[2], best[3], trace


def run_job(window, source, job, weights):
    """job: dict with tag, gen, brow, x0, y0 as sent in the header."""
    x0c, y0c, clamped = clamp_position(job["x0"], job["y0"], job["brow"])
    best, dx, dy, cost, trace = search(window, source, x0c, y0c, weights)
    result = {
        "tag": job["tag"],
        "engine": 0,
        "clamped": int(clamped),
        "best": best,
        "dx": dx,
        "dy": dy,
        "gen": job["gen"],
        "brow": job["brow"],
        "cost": cost,
    }
    return result, trace


def rows_needed(job):
    x0c, y0c, _ = clamp_position(job["x0"], job["y0"], job["brow"])
    return list(range(y0c - 4, y0c + 12))


def ring_entry(gen, row):
    return (48 * gen + row) % RING_ENTRIES


# beat formats

def pack_header(tag, gen, brow, x0, y0):
    return ((1 << 63) | ((tag & 0xFFFF) << 47) | ((gen & 3) << 45) | ((brow & 3) << 43)
            | ((x0 & 63) << 37) | ((y0 & 63) << 31))


def unpack_header(word):
    return {
        "hdr": (word >> 63) & 1,
        "tag": (word >> 47) & 0xFFFF,
        "gen": (word >> 45) & 3,
        "brow": (word >> 43) & 3,
        "x0": (word >> 37) & 63,
        "y0": (word >> 31) & 63,
    }


def source_samples(source):
    samples = []
    for comp in COMPONENTS:
        for row in source[comp]:
            samples.extend(row)
    return samples


def pack_source_beats(source):
    samples = source_samples(source)
    beats = []
    for b in range(32):
        word = 0
        for i in range(6):
            word |= (samples[6 * b + i] & 1023) << (10 * i)
        beats.append(word)
    return beats


def job_beats(job, source):
    header = pack_header(job["tag"], job["gen"], job["brow"], job["x0"], job["y0"])
    return [header] + pack_source_beats(source)


def pack_fill_beat(plane, comp, bank, row, gen):
    word = 0
    for i in range(24):
        word |= (plane[row][24 * bank + i] & 1023) << (10 * i)
    return word | (comp << 240) | (bank << 242) | (row << 243) | ((gen & 3) << 249)


def unpack_fill_beat(word):
    return {
        "samples": [(word >> (10 * i)) & 1023 for i in range(24)],
        "comp": (word >> 240) & 3,
        "bank": (word >> 242) & 1,
        "row": (word >> 243) & 63,
        "gen": (word >> 249) & 3,
        "zero": (word >> 251) & 31,
    }


def fill_beats(window, gen, rows=range(WINDOW_SIZE)):
    beats = []
    for row in rows:
        for comp in COMPONENTS:
            for bank in (0, 1):
                beats.append(pack_fill_beat(window[comp], comp, bank, row, gen))
    return beats


def pack_result(result):
    return (((result["tag"] & 0xFFFF) << 48) | ((result["engine"] & 3) << 46)
            | (result["clamped"] << 45) | ((result["best"] & 15) << 41)
            | ((result["dx"] & 7) << 38) | ((result["dy"] & 7) << 35)
            | ((result["gen"] & 3) << 33) | ((result["brow"] & 3) << 31)
            | (result["cost"] & ((1 << 30) - 1)))


def signed3(value):
    return value - 8 if value & 4 else value


def unpack_result(word):
    return {
        "tag": (word >> 48) & 0xFFFF,
        "engine": (word >> 46) & 3,
        "clamped": (word >> 45) & 1,
        "best": (word >> 41) & 15,
        "dx": signed3((word >> 38) & 7),
        "dy": signed3((word >> 35) & 7),
        "gen": (word >> 33) & 3,
        "brow": (word >> 31) & 3,
        "zero": (word >> 30) & 1,
        "cost": word & ((1 << 30) - 1),
    }


def pack_weights(weights):
    return (weights[0] & 255) | ((weights[1] & 255) << 8) | ((weights[2] & 255) << 16)


# register ring

SPINE_ID = 0xF3E3
WEIGHT_Y_CB = 0
WEIGHT_CR = 1
RST_N_MIN_CYCLES = 32


def engine_status(loaded, update_pending):
    return (int(update_pending) << 1) | int(loaded)


class WeightSender:
    """Weight registers, sender and clk shadow of one engine node, by ring_clk edge.

    step() takes the write whose data word the node takes on the edge, if any, and
    returns bit 1 of STATUS as a read taken on that edge returns it. The clk side
    runs throughout and takes a request within one ring cycle, so the acknowledge
    of a send started on edge s is seen from edge s + 3 on.
    """

    def __init__(self, weights=DEFAULT_WEIGHTS):
        self.registers = list(weights)
        self.shadow = tuple(weights)
        self.due = False
        self.flight = None
        self.edge = 0

    def step(self, address=None, value=0):
        self.edge += 1
        pending = self.due or (self.flight is not None and self.edge <= self.flight[0] + 2)
        if self.flight is not None and self.edge > self.flight[0]:
            self.shadow = self.flight[1]
        if self.flight is not None and self.edge > self.flight[0] + 2:
            self.flight = None
        start = self.due and self.flight is None
        self.due = address == WEIGHT_CR or (self.due and not start)
        if start:
            self.flight = (self.edge, tuple(self.registers))
        if address == WEIGHT_Y_CB:
            self.registers[0] = value & 255
            self.registers[1] = (value >> 8) & 255
        elif address == WEIGHT_CR:
            self.registers[2] = value & 255
        return pending


def pending_rise_bound_ns(clk_ns, ring_ns):
    """Latest rise of STATUS bit 1 after rst_n falls, with ring_clk running.

    The clk logic clears the shadow status on the fourth clk edge after the fall,
    the node sees it after two ring_clk edges and sets its send due on the third.
    """
    return 4 * clk_ns + 3 * ring_ns
