# -----------------------------------------------------------------------------
# mcdi_model.py: bit-exact field processing of the deinterlacer
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

# =============================================================================
# Constants
# =============================================================================

BLOCK_WIDTH = 8
BLOCK_HEIGHT = 4
TILE_BLOCK_COLS = 12
TILE_BLOCK_ROWS = 2

VX_LIMIT = 48
VY_LIMIT = 15

MODE_INTRA = 0
MODE_VIDEO = 1
MODE_FILM = 2
MODE_NAMES = {MODE_INTRA: "intra", MODE_VIDEO: "video", MODE_FILM: "film"}

CAND_ZERO = 0
CAND_LEFT = 1
CAND_ABOVE = 2
CAND_TEMPORAL = 3
CAND_DIAGONAL = 4
CAND_UPDATE = 5
CANDIDATE_NAMES = ("zero", "left", "above", "temporal", "diagonal", "update")

UPDATE_TABLE = ((1, 0), (-1, 0), (0, 1), (0, -1), (3, 0), (-3, 0), (0, 2), (0, -2))

INTRA_OFFSETS = (0, -1, 1, -2, 2, -3, 3)

# =============================================================================
# Clipping and rounding
# =============================================================================


def clip(value, low, high):
    if value < low:
        return low
    if value > high:
        return high
    return value


def signed6(value):
    value &= 0x3F
    return value - 64 if value & 0x20 else value


def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def toward_zero_even(d):
    magnitude = (abs(d) // 2) * 2
    return magnitude if d >= 0 else -magnitude


# =============================================================================
# Processing parameters
# =============================================================================


@dataclass(frozen=True)
class Params:
    sad_thresh: int = 0x0400
    vc_thresh: int = 0x10
    cad_thresh: int = 0x001000
    pen_zero: int = 0x00
    pen_spatial: int = 0x00
    pen_temporal: int = 0x10
    pen_update: int = 0x30
    gst0: tuple = (2, 6, 6)
    gst1: tuple = (9, -1, -1)

    @classmethod
    def from_registers(cls, sad_thresh=0x0400, vc_thresh=0x10, cad_thresh=0x001000,
                       penalty=0x30100000, gst0=0x060602, gst1=0x3F3F09):
        return cls(
            sad_thresh=sad_thresh & 0xFFFF,
            vc_thresh=vc_thresh & 0xFF,
            cad_thresh=cad_thresh & 0xFFFFFF,
            pen_zero=penalty & 0xFF,
            pen_spatial=(penalty >> 8) & 0xFF,
            pen_temporal=(penalty >> 16) & 0xFF,
            pen_update=(penalty >> 24) & 0xFF,
            gst0=(signed6(gst0), signed6(gst0 >> 8), signed6(gst0 >> 16)),
            gst1=(signed6(gst1), signed6(gst1 >> 8), signed6(gst1 >> 16)),
        )

    def penalty_register(self):
        return (self.pen_zero | (self.pen_spatial << 8) | (self.pen_temporal << 16)
                | (self.pen_update << 24))

    def gst_register(self, phase):
        c0, c1, c2 = self.gst(phase)
        return (c0 & 0x3F) | ((c1 & 0x3F) << 8) | ((c2 & 0x3F) << 16)

    def registers(self):
        """Register offsets and values that program these parameters."""
        return {
            0x018: self.sad_thresh,
            0x01C: self.vc_thresh,
            0x020: self.cad_thresh,
            0x024: self.penalty_register(),
            0x028: self.gst_register(0),
            0x02C: self.gst_register(1),
        }

    def penalty(self, index):
        if index == CAND_ZERO:
            return self.pen_zero
        if index in (CAND_LEFT, CAND_ABOVE):
            return self.pen_spatial
        if index in (CAND_TEMPORAL, CAND_DIAGONAL):
            return self.pen_temporal
        return self.pen_update

    def gst(self, phase):
        return self.gst1 if phase else self.gst0


# =============================================================================
# Fields and sample access
# =============================================================================


class Field:
    """Luma and chroma of one field, held as rows of Python ints."""

    def __init__(self, luma, chroma, parity=0):
        luma = np.asarray(luma)
        chroma = np.asarray(chroma)
        if luma.shape != chroma.shape or luma.ndim != 2:
            raise ValueError("luma and chroma must be arrays of the same H x W shape")
        self.height, self.width = luma.shape
        self.parity = parity
        self.y = luma.astype(np.int64).tolist()
        self.c = chroma.astype(np.int64).tolist()

    @classmethod
    def wrap(cls, field, parity=0):
        if isinstance(field, Field):
            return field
        luma, chroma = field
        return cls(luma, chroma, parity)

    def line(self, y):
        return clip(y, 0, self.height - 1)

    def luma(self, x, y):
        return self.y[self.line(y)][x]

    def chroma(self, x, y):
        return self.c[self.line(y)][x]

    @property
    def block_cols(self):
        return self.width // BLOCK_WIDTH

    @property
    def block_rows(self):
        return self.height // BLOCK_HEIGHT


def sample_s(ref, hx, hy):
    """Reference luma at half-pixel column hx and half-line hy."""
    x0 = hx >> 1
    x1 = x0 + (hx & 1)
    y0 = hy >> 1
    y1 = y0 + (hy & 1)
    return (ref.luma(x0, y0) + ref.luma(x1, y0) + ref.luma(x0, y1) + ref.luma(x1, y1) + 2) >> 2


# =============================================================================
# Motion estimation
# =============================================================================


def clamp_candidate(vector, x0, width):
    vx, vy = vector
    vx = clip(vx, max(-VX_LIMIT, 2 * x0 + 16 - 2 * width), min(VX_LIMIT, 2 * x0))
    vy = clip(vy, -VY_LIMIT, VY_LIMIT)
    return (vx, vy)


def block_sad(cur, ref, bx, by, vector):
    """SAD of an already clamped vector for block (bx, by) of cur."""
    vx, vy = vector
    x0 = BLOCK_WIDTH * bx
    y0 = BLOCK_HEIGHT * by
    offset = 2 * cur.parity - 1
    total = 0
    for y in range(y0, y0 + BLOCK_HEIGHT):
        row = cur.y[y]
        for x in range(x0, x0 + BLOCK_WIDTH):
            total += abs(row[x] - sample_s(ref, 2 * x - vx, 2 * y - vy + offset))
    return total


def block_candidates(bx, by, vectors, previous_vectors, block_cols, block_rows):
    """The six raw candidates of block (bx, by), before clamping.

    vectors holds the winners of the current field found so far, indexed
    [by][bx]. previous_vectors is None when the previous field's vectors are
    not valid.
    """
    zero = (0, 0)
    left = tuple(vectors[by][bx - 1]) if bx > 0 else (0, 0)
    above = tuple(vectors[by - 1][bx]) if by > 0 else (0, 0)
    if previous_vectors is None:
        temporal = (0, 0)
        diagonal = (0, 0)
    else:
        temporal = tuple(int(v) for v in previous_vectors[by][bx])
        diagonal_row = min(by + 1, block_rows - 1)
        diagonal_col = min(bx + 1, block_cols - 1)
        diagonal = tuple(int(v) for v in previous_vectors[diagonal_row][diagonal_col])
    step = UPDATE_TABLE[(bx + 3 * by) % 8]
    update = (left[0] + step[0], left[1] + step[1])
    return [zero, left, above, temporal, diagonal, update]


@dataclass
class Judgement:
    index: int
    raw: tuple
    vector: tuple
    sad: int
    cost: int


def judge_block(cur, ref, bx, by, candidates, params):
    """Clamp, match and cost every candidate. Returns the winner and all six."""
    x0 = BLOCK_WIDTH * bx
    judged = []
    for index, raw in enumerate(candidates):
        vector = clamp_candidate(raw, x0, cur.width)
        sad = block_sad(cur, ref, bx, by, vector)
        judged.append(Judgement(index, raw, vector, sad, sad + params.penalty(index)))
    winner = judged[0]
    for judgement in judged[1:]:
        if judgement.cost < winner.cost:
            winner = judgement
    return winner, judged


@dataclass
class Estimate:
    vectors: np.ndarray
    block_sads: np.ndarray
    zero_sads: np.ndarray
    winners: np.ndarray
    cadence_sum: int
    judgements: dict


def estimate_field(cur, ref, mode, params, previous_vectors=None, keep_judgements=False):
    """Vectors, block SADs, zero SADs and cadence sum of a whole field.

    winners holds the winning candidate index of every block in video mode
    and -1 in the other modes.
    """
    cur = Field.wrap(cur)
    block_cols = cur.block_cols
    block_rows = cur.block_rows
    vectors = np.zeros((block_rows, block_cols, 2), dtype=np.int64)
    block_sads = np.zeros((block_rows, block_cols), dtype=np.int64)
    zero_sads = np.zeros((block_rows, block_cols), dtype=np.int64)
    winners = np.full((block_rows, block_cols), -1, dtype=np.int64)
    judgements = {}

    if mode == MODE_INTRA:
        return Estimate(vectors, block_sads, zero_sads, winners, 0, judgements)

    ref = Field.wrap(ref, 1 - cur.parity)
    if (ref.width, ref.height) != (cur.width, cur.height):
        raise ValueError("reference field has another size")

    if mode == MODE_FILM:
        for by in range(block_rows):
            for bx in range(block_cols):
                sad = block_sad(cur, ref, bx, by, (0, 0))
                zero_sads[by][bx] = sad
                block_sads[by][bx] = sad
        return Estimate(vectors, block_sads, zero_sads, winners, int(zero_sads.sum()), judgements)

    found = [[(0, 0)] * block_cols for _ in range(block_rows)]
    for by in range(block_rows):
        for bx in range(block_cols):
            candidates = block_candidates(bx, by, found, previous_vectors, block_cols, block_rows)
            winner, judged = judge_block(cur, ref, bx, by, candidates, params)
            found[by][bx] = winner.vector
            vectors[by][bx] = winner.vector
            block_sads[by][bx] = winner.sad
            zero_sads[by][bx] = judged[CAND_ZERO].sad
            winners[by][bx] = winner.index
            if keep_judgements:
                judgements[(bx, by)] = judged
    return Estimate(vectors, block_sads, zero_sads, winners, int(zero_sads.sum()), judgements)


# =============================================================================
# Missing pixels
# =============================================================================


@dataclass
class LaneResult:
    x: int
    y: int
    frame_line: int
    above_line: int
    below_line: int
    ya: int
    yb: int
    ca: int
    cb: int
    direction: int
    chroma_direction: int
    direction_cost: int
    intra_luma: int
    intra_chroma: int
    vector: tuple
    phase: int
    l0: int
    l1: int
    q0_luma: int
    q1_luma: int
    q0_chroma: int
    q1_chroma: int
    mc_luma: int
    mc_chroma: int
    range_low: int
    range_high: int
    use_intra: bool
    luma: int
    chroma: int
    field_luma: int
    field_chroma: int


def neighbour_lines(cur, y):
    """Field lines A and B around the missing line next to field line y."""
    if cur.parity == 0:
        return cur.line(y), cur.line(y + 1)
    return cur.line(y - 1), cur.line(y)


def intra_direction(cur, above, below, x):
    best_d = 0
    best_cost = None
    for d in INTRA_OFFSETS:
        if x - abs(d) < 0 or x + abs(d) > cur.width - 1:
            continue
        cost = abs(cur.y[above][x + d] - cur.y[below][x - d])
        if best_cost is None or cost < best_cost:
            best_d = d
            best_cost = cost
    return best_d, best_cost


def lane_pixel(cur, ref, mode, params, x, y, vector=(0, 0), block_sad_value=0):
    """The missing pixel at column x beside field line y, with every step.

    vector and block_sad_value are the estimate of the block that holds
    (x, y). ref is the previous field in video mode, the partner in film
    mode, and unused in intra mode.
    """
    above, below = neighbour_lines(cur, y)
    ya = cur.y[above][x]
    yb = cur.y[below][x]
    ca = cur.c[above][x]
    cb = cur.c[below][x]

    # Intra
    d, cost = intra_direction(cur, above, below, x)
    dc = toward_zero_even(d)
    intra_luma = (cur.y[above][x + d] + cur.y[below][x - d] + 1) >> 1
    intra_chroma = (cur.c[above][x + dc] + cur.c[below][x - dc] + 1) >> 1

    # Motion-compensated or weave
    vx, vy = vector
    phase = vy & 1
    l0 = l1 = y
    q0_luma = q1_luma = q0_chroma = q1_chroma = 0
    mc_luma = mc_chroma = 0
    if mode == MODE_VIDEO:
        hy = 2 * y - vy
        l0 = ref.line(hy >> 1)
        l1 = ref.line((hy >> 1) + (hy & 1))
        q0_luma = sample_s(ref, 2 * x - vx, 2 * l0)
        q1_luma = sample_s(ref, 2 * x - vx, 2 * l1)
        xc = x - 2 * (vx >> 2)
        q0_chroma = ref.chroma(xc, l0)
        q1_chroma = ref.chroma(xc, l1)
        c0, c1, c2 = params.gst(phase)
        mc_luma = clip((c0 * (ya + yb) + c1 * q0_luma + c2 * q1_luma + 8) >> 4, 0, 255)
        mc_chroma = clip((c0 * (ca + cb) + c1 * q0_chroma + c2 * q1_chroma + 8) >> 4, 0, 255)
    elif mode == MODE_FILM:
        q0_luma = ref.luma(x, y)
        q0_chroma = ref.chroma(x, y)
        mc_luma = q0_luma
        mc_chroma = q0_chroma

    # Fallback choice
    range_low = min(ya, yb) - params.vc_thresh
    range_high = max(ya, yb) + params.vc_thresh
    outside = mc_luma < range_low or mc_luma > range_high
    if mode == MODE_INTRA:
        use_intra = True
    elif mode == MODE_VIDEO:
        use_intra = block_sad_value > params.sad_thresh or outside
    else:
        use_intra = outside
    luma = intra_luma if use_intra else mc_luma
    chroma = intra_chroma if use_intra else mc_chroma

    return LaneResult(
        x=x, y=y, frame_line=2 * y + 1 - cur.parity, above_line=above, below_line=below,
        ya=ya, yb=yb, ca=ca, cb=cb,
        direction=d, chroma_direction=dc, direction_cost=cost,
        intra_luma=intra_luma, intra_chroma=intra_chroma,
        vector=(vx, vy), phase=phase, l0=l0, l1=l1,
        q0_luma=q0_luma, q1_luma=q1_luma, q0_chroma=q0_chroma, q1_chroma=q1_chroma,
        mc_luma=mc_luma, mc_chroma=mc_chroma,
        range_low=range_low, range_high=range_high, use_intra=use_intra,
        luma=luma, chroma=chroma,
        field_luma=cur.y[y][x], field_chroma=cur.c[y][x],
    )


# =============================================================================
# Whole field
# =============================================================================


@dataclass
class FieldResult:
    frame_luma: np.ndarray
    frame_chroma: np.ndarray
    vectors: np.ndarray
    block_sads: np.ndarray
    zero_sads: np.ndarray
    winners: np.ndarray
    cadence_sum: int
    intra_pixels: int


def process_field(current, reference, mode, parity, params, previous_vectors=None):
    """Frame of W x 2H, vectors and cadence sum of one field.

    current and reference are (Y, C) pairs of uint8 arrays of H x W (or
    Field objects). reference is the previous field in video mode and the
    partner in film mode. previous_vectors is the previous field's vector
    array [BH][BW][2], or None when those vectors are not valid.
    """
    cur = Field.wrap(current, parity)
    cur.parity = parity
    ref = None
    if mode != MODE_INTRA:
        ref = Field.wrap(reference, 1 - parity)

    estimate = estimate_field(cur, ref, mode, params, previous_vectors)

    frame_luma = np.zeros((2 * cur.height, cur.width), dtype=np.uint8)
    frame_chroma = np.zeros((2 * cur.height, cur.width), dtype=np.uint8)
    intra_pixels = 0
    for y in range(cur.height):
        by = y // BLOCK_HEIGHT
        for x in range(cur.width):
            bx = x // BLOCK_WIDTH
            vector = tuple(int(v) for v in estimate.vectors[by][bx])
            sad = int(estimate.block_sads[by][bx])
            result = lane_pixel(cur, ref, mode, params, x, y, vector, sad)
            frame_luma[2 * y + parity][x] = result.field_luma
            frame_chroma[2 * y + parity][x] = result.field_chroma
            frame_luma[result.frame_line][x] = result.luma
            frame_chroma[result.frame_line][x] = result.chroma
            intra_pixels += result.use_intra

    return FieldResult(frame_luma, frame_chroma, estimate.vectors, estimate.block_sads,
                       estimate.zero_sads, estimate.winners, estimate.cadence_sum,
                       intra_pixels)


# =============================================================================
# DRAM formats
# =============================================================================


def pack_lines(luma, chroma):
    """Packed 4:2:2 lines (Y0 C0 Y1 C1 ...) as one bytes object per line."""
    luma = np.asarray(luma, dtype=np.uint8)
    chroma = np.asarray(chroma, dtype=np.uint8)
    packed = np.empty((luma.shape[0], 2 * luma.shape[1]), dtype=np.uint8)
    packed[:, 0::2] = luma
    packed[:, 1::2] = chroma
    return [bytes(row) for row in packed]


def unpack_lines(lines, width):
    packed = np.frombuffer(b"".join(lines), dtype=np.uint8).reshape(len(lines), 2 * width)
    return packed[:, 0::2].copy(), packed[:, 1::2].copy()


def pack_vector_rows(vectors):
    """One bytes object per block row: vx in byte 2 bx, vy in byte 2 bx + 1."""
    rows = []
    for row in vectors:
        data = bytearray()
        for vx, vy in row:
            data.append(int(vx) & 0xFF)
            data.append(int(vy) & 0xFF)
        rows.append(bytes(data))
    return rows


def unpack_vector_rows(rows, block_cols):
    vectors = np.zeros((len(rows), block_cols, 2), dtype=np.int64)
    for by, data in enumerate(rows):
        for bx in range(block_cols):
            vectors[by][bx][0] = signed8(data[2 * bx])
            vectors[by][bx][1] = signed8(data[2 * bx + 1])
    return vectors
