#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# gen_cases.py: writes the testbench cases from the reference model
# -----------------------------------------------------------------------------

import argparse
import sys
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent.parent / "model"))

from mcdi_model import (  # noqa: E402
    BLOCK_HEIGHT, BLOCK_WIDTH, CAND_DIAGONAL, MODE_FILM, MODE_NAMES, MODE_VIDEO, Field, Params, clamp_candidate, clip, estimate_field, sample_s,
)
from mcdi_sequencer import (  # noqa: E402
    CADENCE_22, CADENCE_32, CADENCE_UNLOCKED, CAPTURE_DONE_MIN, ENABLE_BIT,
    ENABLE_SETTLE, EVENT_AXI_ERROR, EVENT_FIELD_DROPPED, EVENT_MAIN_DONE, EVENT_PIP_DONE,
    EVENT_STROBE_OVERRUN, FABRIC_ACCESS_MAX, GLOBAL_MASK, GLOBAL_RESET, INPUT_BASE, INPUT_MASK,
    REG_COMMAND, REG_CTRL, REG_ID, REG_IRQ_ENABLE, REG_IRQ_STATUS, REG_STATUS, Sequencer, replay,
)

GENERATOR = "tests/cases/gen_cases.py"
STROBE_GAP = CAPTURE_DONE_MIN + 20
SETTLE_GAP = ENABLE_SETTLE + 4 * FABRIC_ACCESS_MAX

# =============================================================================
# Buffer layout
# =============================================================================


def align(value, step=16):
    return (value + step - 1) // step * step


class Layout:
    """Buffers of one input for one field size, with guard bytes around lines."""

    def __init__(self, allocator, width, height):
        self.width = width
        self.height = height
        self.in_stride = align(2 * width + 48)
        self.out_stride = align(2 * width + 80)
        self.field_buf = align(height * self.in_stride + 256, 256)
        self.frame_buf = align(2 * height * self.out_stride + 512, 256)
        self.vec_buf = align((height // BLOCK_HEIGHT) * 512 + 512, 256)
        self.field_base = allocator.take(8 * self.field_buf)
        self.frame_base = allocator.take(4 * self.frame_buf)
        self.vec_base = allocator.take(2 * self.vec_buf)

    def registers(self):
        return [
            (0x00, self.width), (0x04, self.height),
            (0x08, self.field_base), (0x0C, self.field_buf), (0x10, self.in_stride),
            (0x14, self.frame_base), (0x18, self.frame_buf), (0x1C, self.out_stride),
            (0x20, self.vec_base), (0x24, self.vec_buf),
        ]

    def field_addr(self, number):
        return self.field_base + (number % 8) * self.field_buf


class Allocator:
    def __init__(self, start=0x10000, guard=0x400):
        self.next = start
        self.guard = guard

    # Later buffers start 0x130 past a 4 KB boundary, so that lines cross
    # 4 KB boundaries at different offsets and bursts must be split there.
    def take(self, size):
        addr = self.next
        self.next = align(addr + size + self.guard, 0x1000) + 0x130
        return addr


# =============================================================================
# Synthetic pictures
# =============================================================================


def smooth(image, passes_x, passes_y):
    kernel = np.array([1.0, 4.0, 6.0, 4.0, 1.0]) / 16.0
    for _ in range(passes_x):
        image = np.apply_along_axis(lambda row: np.convolve(row, kernel, "same"), 1, image)
    for _ in range(passes_y):
        image = np.apply_along_axis(lambda col: np.convolve(col, kernel, "same"), 0, image)
    return image


def texture(rng, rows, cols, passes_x=1, passes_y=1, contrast=3.0):
    """Smoothed noise around mid-grey, on a grid of half pixels by frame lines."""
    image = smooth(rng.normal(0.0, 40.0, (rows, cols)), passes_x, passes_y)
    image = (image - image.mean()) / image.std() * 13.0 * contrast + 128.0
    return np.clip(np.rint(image), 0, 255)


class Scene:
    """A background and a rectangular object, each with its own motion.

    Motion is given per field in half pixels horizontally and frame lines
    vertically, the units of the block's vectors.
    """

    MARGIN = 160

    def __init__(self, rng, width, height, background_motion, object_motion,
                 object_box):
        rows = 2 * height + 2 * self.MARGIN
        cols = 2 * width + 2 * self.MARGIN
        self.luma = [texture(rng, rows, cols), texture(rng, rows, cols, 0, 0, 2.0)]
        self.chroma = [texture(rng, rows, cols, 2, 2, 1.5), texture(rng, rows, cols, 2, 2, 1.5)]
        self.width = width
        self.height = height
        self.motion = [background_motion, object_motion]
        self.object_box = object_box

    def field(self, time, parity):
        luma = np.zeros((self.height, self.width), dtype=np.uint8)
        chroma = np.zeros((self.height, self.width), dtype=np.uint8)
        left, top, right, bottom = self.object_box
        for y in range(self.height):
            line = 2 * y + parity
            for x in range(self.width):
                layer = 0
                ox = 2 * x - self.motion[1][0] * time
                oy = line - self.motion[1][1] * time
                if left <= ox // 2 < right and top <= oy < bottom:
                    layer = 1
                vx, vy = self.motion[layer]
                row = clip(line - vy * time + self.MARGIN, 0, self.luma[layer].shape[0] - 1)
                col = clip(2 * x - vx * time + self.MARGIN, 0, self.luma[layer].shape[1] - 1)
                luma[y][x] = self.luma[layer][row][col]
                chroma[y][x] = self.chroma[x & 1][row][col]
        return luma, chroma


def film_frames(rng, width, height, count, step):
    """Progressive frames of a picture that moves step half pixels a frame."""
    rows = 2 * height + 16
    cols = 2 * width + 2 * step * count + 64
    luma_source = texture(rng, rows, cols, 1, 4, 3.0)
    chroma_source = texture(rng, rows, cols, 2, 4, 1.5)
    frames = []
    for index in range(count):
        offset = 32 + step * index
        luma = luma_source[8:8 + 2 * height, offset:offset + 2 * width:2].astype(np.uint8)
        chroma = chroma_source[8:8 + 2 * height, offset:offset + 2 * width:2].astype(np.uint8)
        frames.append((luma, chroma))
    return frames


def field_of_frame(frame, parity):
    luma, chroma = frame
    return luma[parity::2].copy(), chroma[parity::2].copy()


def displaced_field(ref, parity, vectors, rng, noise=1):
    """A field whose every block is the reference moved by that block's vector."""
    luma = np.zeros((ref.height, ref.width), dtype=np.int64)
    chroma = np.zeros((ref.height, ref.width), dtype=np.int64)
    for y in range(ref.height):
        by = y // BLOCK_HEIGHT
        for x in range(ref.width):
            bx = x // BLOCK_WIDTH
            vx, vy = clamp_candidate(tuple(vectors[by][bx]), BLOCK_WIDTH * bx, ref.width)
            luma[y][x] = sample_s(ref, 2 * x - vx, 2 * y - vy + 2 * parity - 1)
            chroma[y][x] = ref.chroma(x - 2 * (vx >> 2), (2 * y - vy + 2 * parity - 1) >> 1)
    luma += rng.integers(-noise, noise + 1, luma.shape)
    return np.clip(luma, 0, 255).astype(np.uint8), np.clip(chroma, 0, 255).astype(np.uint8)


# =============================================================================
# Case writer
# =============================================================================


class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.model = Sequencer()
        self.lines = []
        self.expect = bytearray()
        self.allocator = Allocator()
        self.layouts = {}

    # Script lines

    def emit(self, text):
        self.lines.append(text)

    def comment(self, text):
        self.emit(f"# {text}")

    def write(self, addr, data):
        self.model.write(addr, data)
        self.emit(f"write {addr:03x} {data:x}")

    def read(self, addr, mask=0xFFFFFFFF):
        value = self.model.read_value(addr) & mask
        self.model.execute(f"read {addr:x} {value:x} {mask:x}")
        self.emit(f"read {addr:03x} {value:x} {mask:x}")

    def poll(self, addr, mask):
        value = self.model.read_value(addr) & mask
        self.model.execute(f"poll {addr:x} {value:x} {mask:x}")
        self.emit(f"poll {addr:03x} {value:x} {mask:x}")

    def cycles(self, count):
        self.model.cycles(count)
        self.emit(f"cycles {count}")

    def strobe(self, name, parity):
        entry = self.model.strobe(name, parity)
        self.emit(f"strobe {name} {parity}")
        return entry

    def wait_done(self, name, count=None, measure=False):
        if count is None:
            count = self.model.inputs[name].done_count + 1
        completed = self.model.wait_done(name, count)
        self.emit(f"wait_done {name} {count}")
        if measure:
            self.measure_start()
        for processed in completed:
            self.check_field(processed)
        return completed

    def wait_beats(self, count):
        self.model.wait_beats(count)
        self.emit(f"wait_beats {count}")

    def events(self, expected=None):
        mask = self.model.events()
        if expected is not None and mask != expected:
            raise AssertionError(f"{self.name}: events {mask:02x}, scenario expects {expected:02x}")
        self.emit(f"events {mask:02x}")
        return mask

    def core_reset(self, count):
        abandoned = self.model.core_reset(count)
        self.emit(f"core_reset {count}")
        return abandoned

    def core_reset_write(self, addr, data, count):
        self.model.core_reset_write(addr, data, count)
        self.emit(f"core_reset_write {addr:03x} {data:x} {count}")

    def fabric_reset(self, count):
        finished = self.model.fabric_reset(count)
        self.emit(f"fabric_reset {count}")
        return finished

    def write_error(self, addr, data):
        self.model.execute(f"write_error {addr:x} {data:x}")
        self.emit(f"write_error {addr:03x} {data:x}")

    def write_size(self, addr, data, size):
        self.model.execute(f"write_size {addr:x} {data:x} {size:x}")
        self.emit(f"write_size {addr:03x} {data:x} {size:x}")

    def read_size(self, addr, size):
        self.model.execute(f"read_size {addr:x} {size:x}")
        self.emit(f"read_size {addr:03x} {size:x}")

    def irq(self):
        level = self.model.irq_level()
        self.model.execute(f"irq {level}")
        self.emit(f"irq {level}")

    def core_reset_assert(self):
        self.model.execute("core_reset_assert")
        self.emit("core_reset_assert")

    def core_reset_release(self):
        self.model.execute("core_reset_release")
        self.emit("core_reset_release")

    def aw_throttle(self, period):
        self.model.execute(f"aw_throttle {period}")
        self.emit(f"aw_throttle {period}")

    def aw_after_data(self, on):
        self.model.execute(f"aw_after_data {int(on)}")
        self.emit(f"aw_after_data {int(on)}")

    def write_response(self, count):
        self.model.execute(f"write_response {count}")
        self.emit(f"write_response {count}")

    def write_pair(self, first_addr, first_data, second_addr, second_data):
        line = f"write_pair {first_addr:03x} {first_data:x} {second_addr:03x} {second_data:x}"
        self.model.execute(line)
        self.emit(line)

    def read_error_next(self):
        self.model.read_error_next()
        self.emit("read_error_next")

    def measure_start(self):
        self.model.measure_start()
        self.emit("measure_start")

    def measure_stop(self):
        self.model.measure_stop()
        self.emit("measure_stop")

    # Set-up

    def layout(self, name, width, height):
        key = (name, width, height)
        if key not in self.layouts:
            self.layouts[key] = Layout(self.allocator, width, height)
        return self.layouts[key]

    def program_input(self, name, layout):
        for offset, value in layout.registers():
            self.write(INPUT_BASE[name] + offset, value)

    def program_params(self, params):
        for addr, value in params.registers().items():
            self.write(addr, value)

    def enable(self, main, pip):
        self.write(REG_CTRL, (ENABLE_BIT["main"] if main else 0) | (ENABLE_BIT["pip"] if pip else 0))
        self.cycles(SETTLE_GAP)

    def start(self, params=None):
        self.read(REG_ID)
        self.write(REG_IRQ_ENABLE, 0x1F)
        self.program_params(params or Params())

    # Data

    def load_field(self, layout, number, luma, chroma):
        index = len(self.model.input_data) // 16
        packed = np.empty((layout.height, 2 * layout.width), dtype=np.uint8)
        packed[:, 0::2] = luma
        packed[:, 1::2] = chroma
        self.model.input_data += packed.tobytes()
        addr = layout.field_addr(number)
        size = 2 * layout.width
        self.model.load(addr, layout.in_stride, size, layout.height, index)
        self.emit(f"load {addr:x} {layout.in_stride:x} {size} {layout.height} {index}")

    def append_expect(self, data):
        index = len(self.expect) // 16
        self.expect += data
        self.expect += bytes(align(len(data)) - len(data))
        return index

    def check_field(self, processed):
        entry = processed.entry
        # A field that the block may start at once must not share a buffer
        # with this one, because the check runs a few cycles after the done.
        if self.model.queue:
            head = self.model.queue[0]
            if head.input == entry.input and (head.number - entry.number) % 2 == 0:
                raise AssertionError(f"{self.name}: {processed.name} may be overwritten by "
                                     f"field {head.number} before its check")
        index = self.append_expect(b"".join(processed.frame))
        self.emit(f"# {entry.input} field {entry.number}: {MODE_NAMES[processed.mode]}"
                  + (f", reference {processed.reference}" if processed.reference is not None else "")
                  + (", temporal vectors" if processed.vectors_valid else ""))
        self.model.expect_data = bytes(self.expect)
        self.model.check(entry.frame_addr, entry.out_stride, 2 * entry.width, 2 * entry.height, index)
        self.emit(f"check {entry.frame_addr:x} {entry.out_stride:x} {2 * entry.width} "
                  f"{2 * entry.height} {index}")
        for (addr, size), data in zip(entry.vector_rows(), processed.vectors):
            index = self.append_expect(data)
            self.model.expect_data = bytes(self.expect)
            self.model.check(addr, 512, size, 1, index)
            self.emit(f"check {addr:x} 200 {size} 1 {index}")

    # Output

    def regions(self):
        spans = {}
        for entry in self.model.entries:
            if not entry.valid and not entry.out_of_range:
                continue
            for addr, size in entry.frame_lines() + entry.vector_rows():
                if size:
                    spans[addr] = max(size, spans.get(addr, 0))
        ordered = sorted(spans.items())
        for (addr, size), (next_addr, _) in zip(ordered, ordered[1:]):
            if addr + size > next_addr:
                raise AssertionError(f"{self.name}: regions overlap at {addr:x}")
        return ordered

    def finish(self, folder):
        self.emit("end")
        header = [f"# Generated by {GENERATOR}, do not edit.", f"# {self.description}"]
        regions = [f"region {addr:x} {size}" for addr, size in self.regions()]
        folder = folder / self.name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "script.txt").write_text("\n".join(header + regions + self.lines) + "\n")
        write_hex(folder / "input.hex", self.model.input_data)
        write_hex(folder / "expect.hex", self.expect)
        return folder


def write_hex(path, data):
    data = bytes(data) + bytes(align(len(data)) - len(data))
    words = [data[i:i + 16][::-1].hex() for i in range(0, len(data), 16)]
    path.write_text("".join(word + "\n" for word in words))


# =============================================================================
# Cases
# =============================================================================


def case_motion(rng):
    case = Case("motion", "Video motion on main and PiP fields in turn, both parities, odd sizes.")
    main = case.layout("main", 200, 36)
    pip = case.layout("pip", 104, 20)
    main_scene = Scene(rng, 200, 36, (3, 1), (-4, 2), (60, 20, 108, 44))
    pip_scene = Scene(rng, 104, 20, (-5, 2), (2, -3), (30, 8, 70, 28))
    case.start()
    case.program_input("main", main)
    case.program_input("pip", pip)
    case.enable(True, True)

    for number in range(7):
        main_parity = (number + 1) % 2
        pip_parity = number % 2
        case.load_field(main, number, *main_scene.field(number, main_parity))
        case.load_field(pip, number, *pip_scene.field(number, pip_parity))
        case.strobe("main", main_parity)
        case.strobe("pip", pip_parity)
        if number >= 2:
            case.wait_done("main")
            case.wait_done("pip")
        else:
            case.cycles(STROBE_GAP)

    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE)
    case.poll(REG_STATUS, 0xFFFF003F)

    # PiP field 5 waits behind main field 5 until PiP field 10 has started,
    # so it is dropped whatever the speed of the block.
    case.comment("PiP field 5 dropped behind main field 5")
    case.load_field(main, 7, *main_scene.field(7, 0))
    case.strobe("main", 0)
    case.wait_beats(8)
    for number in range(7, 11):
        case.load_field(pip, number, *pip_scene.field(number, number % 2))
        case.strobe("pip", number % 2)
        case.cycles(STROBE_GAP)
    case.wait_done("main")
    for _ in range(3):
        case.wait_done("pip")
    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE | EVENT_FIELD_DROPPED)
    return case


def film_case(rng, name, description, counts, width, height, kind):
    case = Case(name, description)
    layout = case.layout("main", width, height)
    total = sum(counts)
    frames = film_frames(rng, width, height, len(counts), 14)
    fields = []
    for frame_index, count in enumerate(counts):
        for _ in range(count):
            parity = len(fields) % 2
            fields.append(field_of_frame(frames[frame_index], parity))

    # Cadence threshold between the sums of same-frame and new-frame pairs
    frame_of = [i for i, count in enumerate(counts) for _ in range(count)]
    same, new = [], []
    for number in range(1, total):
        cur = Field(*fields[number], number % 2)
        ref = Field(*fields[number - 1], (number - 1) % 2)
        estimate = estimate_field(cur, ref, MODE_FILM, Params())
        (same if frame_of[number] == frame_of[number - 1] else new).append(estimate.cadence_sum)
    if 2 * max(same) >= min(new):
        raise AssertionError(f"{name}: cadence sums do not separate {max(same)} {min(new)}")
    threshold = (max(same) + min(new)) // 2
    params = Params(cad_thresh=threshold)

    case.start(params)
    case.program_input("main", layout)
    case.enable(True, False)
    case.comment(f"same-frame sums up to {max(same)}, new-frame sums from {min(new)}")

    modes = []
    reported = CADENCE_UNLOCKED
    for number in range(total):
        case.load_field(layout, number, *fields[number])
        case.strobe("main", number % 2)
        if number >= 2:
            for processed in case.wait_done("main"):
                modes.append((processed.entry.number, processed.mode, processed.cadence_after))
            if case.model.inputs["main"].cadence.state != reported:
                reported = case.model.inputs["main"].cadence.state
                case.poll(REG_STATUS, 0x3)
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)

    film_fields = [number for number, mode, _ in modes if mode == MODE_FILM]
    locks = [number for number, _, state in modes if state == kind]
    return case, modes, film_fields, locks


def case_film32(rng):
    counts = [3, 2] * 7 + [2] + [2, 3, 2, 3, 2]
    case, modes, film_fields, locks = film_case(
        rng, "film32", "3:2 film held locked, then a cadence edit.", counts, 128, 16, CADENCE_32)
    edit_field = sum([3, 2] * 7) + 2
    report_film(case, modes, film_fields, edit_field)
    return case


def case_film22(rng):
    counts = [2] * 9 + [3] + [2] * 5
    case, modes, film_fields, locks = film_case(
        rng, "film22", "2:2 film held locked, then a cadence edit.", counts, 96, 16, CADENCE_22)
    edit_field = 2 * 9 + 2
    report_film(case, modes, film_fields, edit_field)
    return case


def report_film(case, modes, film_fields, edit_field):
    first_film = film_fields[0]
    held = [n for n in film_fields if n < edit_field]
    unlocked = [n for n, mode, state in modes if n >= edit_field and state == CADENCE_UNLOCKED]
    case.summary = (f"film from field {first_film}, {len(held)} film fields before the edit at "
                    f"field {edit_field}, unlocked after field {unlocked[0] if unlocked else None}")
    if not unlocked or unlocked[0] > edit_field + 1:
        raise AssertionError(f"{case.name}: the edit did not unlock within one field")


def out_of_range_fields(case, name, sizes):
    """Strobes one field of each size, all dropped, with no frame data loaded."""
    case.comment(f"{name} fields of " + ", ".join(f"{w} x {h}" for w, h in sizes))
    for number, (width, height) in enumerate(sizes):
        case.program_input(name, case.layout(name, width, height))
        case.strobe(name, number % 2)
        case.cycles(STROBE_GAP)


def legal_fields(case, name, scene, first, count=4):
    """Strobes count legal fields from number first, each waited for once ready."""
    layout = case.layout(name, scene.width, scene.height)
    case.comment(f"{name} fields of {scene.width} x {scene.height} from field {first}, no reset")
    case.program_input(name, layout)
    for number in range(first, first + count):
        case.load_field(layout, number, *scene.field(number, number % 2))
        case.strobe(name, number % 2)
        if number >= first + 2:
            case.wait_done(name)
        else:
            case.cycles(STROBE_GAP)


def case_size_change(rng, extended=False):
    if extended:
        case = Case("size_ranges", "Field size change between fields, strobe overrun, restart "
                    "and re-enable, sizes outside the ranges dropped.")
    else:
        case = Case("size_change", "Field size change between fields, strobe overrun, restart "
                    "and re-enable.")
    large = case.layout("main", 128, 24)
    small = case.layout("main", 64, 16)
    large_scene = Scene(rng, 128, 24, (2, 1), (-3, -2), (40, 10, 80, 30))
    small_scene = Scene(rng, 64, 16, (-2, 3), (1, 0), (20, 8, 40, 24))
    case.start()
    case.program_input("main", large)
    case.enable(True, False)

    case.comment("first fields after enable, with a second strobe while the first is captured")
    for number in range(4):
        case.load_field(large, number, *large_scene.field(number, number % 2))
    case.strobe("main", 0)
    case.strobe("main", 1)
    case.cycles(STROBE_GAP)
    for number in range(1, 4):
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE | EVENT_STROBE_OVERRUN)

    case.comment("smaller fields from field 4 on")
    case.program_input("main", small)
    for number in range(4, 9):
        case.load_field(small, number, *small_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.wait_done("main")
    case.events(EVENT_MAIN_DONE)

    case.comment("restart command, then numbering from 0")
    case.write(REG_COMMAND, 0x1)
    case.cycles(STROBE_GAP)
    for number in range(4):
        case.load_field(small, number, *small_scene.field(10 + number, (number + 1) % 2))
        case.strobe("main", (number + 1) % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)

    case.comment("disable and enable, then numbering from 0 at the large size")
    case.enable(False, False)
    case.program_input("main", large)
    case.enable(True, False)
    for number in range(4):
        case.load_field(large, number, *large_scene.field(20 + number, number % 2))
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)
    case.poll(REG_STATUS, 0x00FF003F)
    if not extended:
        return case

    case.comment("restart of both inputs, then sizes outside the ranges, all dropped")
    case.write(REG_COMMAND, 0x3)
    case.enable(True, True)
    out_of_range_fields(case, "pip", [(16, 0), (40, 0), (7, 8), (0, 8)])
    out_of_range_fields(case, "main", [(100, 8), (100, 8), (17, 8), (16, 1020)])
    legal_fields(case, "pip", Scene(rng, 64, 8, (-2, 1), (3, 0), (20, 2, 44, 12)), 4)
    legal_fields(case, "main", Scene(rng, 64, 16, (2, 1), (-3, 0), (16, 4, 40, 24)), 4)
    case.events(EVENT_FIELD_DROPPED | EVENT_MAIN_DONE | EVENT_PIP_DONE)
    return case


def case_axi_error(rng, extended=False):
    if extended:
        case = Case("axi_order", "A read burst answered with SLVERR, frames unchanged; AWREADY held "
                    "until a write beat waits; writes answered 400 cycles late.")
    else:
        case = Case("axi_error", "A read burst answered with SLVERR, frames unchanged.")
    main = case.layout("main", 96, 16)
    pip = case.layout("pip", 64, 8)
    main_scene = Scene(rng, 96, 16, (1, 2), (-2, 1), (30, 6, 60, 24))
    pip_scene = Scene(rng, 64, 8, (4, 0), (0, 0), (0, 0, 0, 0))
    case.start()
    case.program_input("main", main)
    case.program_input("pip", pip)
    case.enable(True, True)

    for number in range(5):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.load_field(pip, number, *pip_scene.field(number, (number + 1) % 2))
        if number == 2:
            case.read_error_next()
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
            if number == 2:
                case.events(EVENT_MAIN_DONE | EVENT_AXI_ERROR)
        case.cycles(STROBE_GAP)
        case.strobe("pip", (number + 1) % 2)
        if number >= 2:
            case.wait_done("pip")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE)
    if not extended:
        return case

    case.comment("main fields 3 to 5 with AWREADY held until a write beat waits for its address")
    case.aw_after_data(True)
    for number in range(5, 8):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.wait_done("main")
    case.aw_after_data(False)
    case.events(EVENT_MAIN_DONE)

    # Two fields stay queued, so each starts reading the vectors of the one
    # before as soon as its done event is raised
    case.comment("main fields 6 to 11 with writes answered 400 cycles after their last beat")
    case.write_response(400)
    for number in range(8, 10):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    for number in range(10, 14):
        case.wait_done("main")
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    case.wait_done("main", case.model.inputs["main"].done_count + 2)
    case.write_response(4)
    case.events(EVENT_MAIN_DONE)
    return case


def case_core_reset(rng):
    case = Case("core_reset", "Core reset in mid-burst and at a COMMAND write.")
    main = case.layout("main", 96, 16)
    scene = Scene(rng, 96, 16, (-3, 1), (2, 2), (20, 4, 60, 20))
    case.start()
    case.program_input("main", main)
    case.enable(True, False)
    for number in range(6):
        case.load_field(main, number, *scene.field(number, number % 2))

    case.comment("two fields, then a core reset while field 2 writes its frame")
    for number in range(4):
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)
    case.strobe("main", 0)
    case.wait_beats(21)
    case.core_reset(30)

    case.comment("strobe in the first cycle after the reset, numbering from 0 again")
    for number in range(5):
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)

    case.comment("COMMAND write in the first cycle of a core reset")
    case.core_reset_write(REG_COMMAND, 0x1, 40)
    case.cycles(STROBE_GAP)
    for number in range(6):
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)
    return case


def case_fabric_reset(rng):
    case = Case("fabric_reset", "Fabric reset in mid-traffic and during a capture.")
    main = case.layout("main", 96, 16)
    scene = Scene(rng, 96, 16, (5, -1), (-2, 0), (10, 0, 50, 16))
    params = Params(sad_thresh=0x300, vc_thresh=12)
    case.start(params)
    case.program_input("main", main)
    case.enable(True, False)
    for number in range(4):
        case.load_field(main, number, *scene.field(number, number % 2))

    case.comment("field 0 finishes across a fabric reset, then a write in its first cycle")
    for number in range(3):
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    case.wait_beats(40)
    finished = case.fabric_reset(5000)
    case.write(REG_IRQ_ENABLE, 0x1F)
    case.read(REG_IRQ_ENABLE)
    case.poll(REG_STATUS, 0x3F)
    case.check_field(finished)
    case.read(REG_CTRL)
    case.events(0)

    case.comment("fabric reset during the capture of field 1")
    case.cycles(SETTLE_GAP)
    case.program_params(params)
    case.program_input("main", main)
    case.enable(True, False)
    case.strobe("main", 0)
    case.cycles(STROBE_GAP)
    case.strobe("main", 1)
    case.cycles(2)
    case.fabric_reset(20)
    case.write(REG_IRQ_ENABLE, 0x1F)
    case.cycles(SETTLE_GAP)
    case.events(0)

    case.comment("registers programmed again, numbering from 0")
    case.program_params(params)
    case.program_input("main", main)
    case.enable(True, False)
    for number in range(4):
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)
    return case


def case_reset_parity(rng):
    case = Case("reset_parity", "Core and fabric resets after odd and even numbers of fields.")
    main = case.layout("main", 96, 8)
    pip = case.layout("pip", 96, 8)
    main_scene = Scene(rng, 96, 8, (2, 0), (2, 0), (0, 0, 0, 0))
    pip_scene = Scene(rng, 96, 8, (-1, 1), (-1, 1), (0, 0, 0, 0))
    case.start()

    def setup():
        case.program_params(Params())
        case.program_input("main", main)
        case.program_input("pip", pip)
        case.enable(True, True)

    def run(main_fields, pip_fields):
        strobes = max(main_fields, pip_fields) + 2
        for number in range(strobes):
            for name, count, scene, layout in (("main", main_fields, main_scene, main),
                                                ("pip", pip_fields, pip_scene, pip)):
                if number < count + 2:
                    case.load_field(layout, number, *scene.field(number, number % 2))
                    case.strobe(name, number % 2)
            case.cycles(STROBE_GAP)
            for name, count in (("main", main_fields), ("pip", pip_fields)):
                if 2 <= number < count + 2:
                    case.wait_done(name)
        expected = (EVENT_MAIN_DONE if main_fields else 0) | (EVENT_PIP_DONE if pip_fields else 0)
        case.events(expected)

    def quiet():
        case.cycles(200)
        case.events(0)
        case.read(REG_STATUS, 0x3F)

    setup()
    case.comment("core reset after one main field")
    run(1, 0)
    case.core_reset(20)
    quiet()
    case.comment("core reset after two fields of each input")
    run(2, 2)
    case.core_reset(20)
    quiet()
    case.comment("fabric reset after one main field and one PiP field")
    run(1, 1)
    case.fabric_reset(20)
    case.write(REG_IRQ_ENABLE, 0x1F)
    quiet()
    case.cycles(SETTLE_GAP)
    setup()
    case.comment("fabric reset after two main fields and three PiP fields")
    run(2, 3)
    case.fabric_reset(20)
    case.write(REG_IRQ_ENABLE, 0x1F)
    quiet()
    case.cycles(SETTLE_GAP)
    setup()
    run(1, 1)
    case.comment("core reset pulse between clock edges after one field of each input")
    case.core_reset(0)
    quiet()
    run(1, 1)
    case.comment("fabric reset pulse between clock edges after one field of each input")
    case.fabric_reset(0)
    case.write(REG_IRQ_ENABLE, 0x1F)
    quiet()
    case.cycles(SETTLE_GAP)
    setup()
    run(1, 1)
    return case


def case_temporal(rng):
    case = Case("temporal", "Diagonal temporal candidate winning at tile-row boundaries.")
    width, height = 200, 32
    layout = case.layout("main", width, height)
    params = Params()
    case.start(params)
    case.program_input("main", layout)
    case.enable(True, False)

    block_cols = width // BLOCK_WIDTH
    block_rows = height // BLOCK_HEIGHT
    base = Scene(rng, width, height, (0, 0), (0, 0), (0, 0, 0, 0))
    fields = [Field(*base.field(0, 0), 0)]
    varied = np.zeros((block_rows, block_cols, 2), dtype=np.int64)
    for by in range(block_rows):
        for bx in range(block_cols):
            varied[by][bx] = ((bx * 5 + by * 3) % 9 - 4, (bx + 2 * by) % 5 - 2)
    fields.append(Field(*displaced_field(fields[0], 1, varied, rng), 1))

    winners = []
    previous_vectors = None
    total = 9
    for number in range(1, total):
        parity = number % 2
        estimate = estimate_field(fields[number], fields[number - 1], MODE_VIDEO, params,
                                  previous_vectors)
        winners.append(estimate.winners)
        previous_vectors = estimate.vectors
        if len(fields) < total:
            shifted = np.zeros_like(previous_vectors)
            for by in range(block_rows):
                for bx in range(block_cols):
                    shifted[by][bx] = previous_vectors[min(by + 1, block_rows - 1)][
                        min(bx + 1, block_cols - 1)]
            fields.append(Field(*displaced_field(fields[number], 1 - parity, shifted, rng),
                                1 - parity))

    for number in range(total):
        luma = np.array(fields[number].y, dtype=np.uint8)
        chroma = np.array(fields[number].c, dtype=np.uint8)
        case.load_field(layout, number, luma, chroma)
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.events(EVENT_MAIN_DONE)

    boundary = 0
    for processed in case.model.processed:
        found = processed.result.winners
        boundary += int(sum((found[by] == CAND_DIAGONAL).sum() for by in range(1, block_rows, 2)))
    case.summary = f"diagonal wins in the last block row of a tile row: {boundary}"
    if boundary < 20:
        raise AssertionError("temporal: too few diagonal winners at tile-row boundaries")
    return case


def case_workload(rng):
    case = Case("workload", "Sustained workload, main and PiP fields in turn.")
    width, height = 384, 64
    main = case.layout("main", width, height)
    pip = case.layout("pip", width, height)
    main_scene = Scene(rng, width, height, (4, 1), (-6, 2), (100, 20, 220, 100))
    pip_scene = Scene(rng, width, height, (-3, 2), (5, -1), (200, 30, 300, 90))
    case.start()
    case.program_input("main", main)
    case.program_input("pip", pip)
    case.enable(True, True)

    total = 8
    for number in range(4):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.load_field(pip, number, *pip_scene.field(number, (number + 1) % 2))
        case.strobe("main", number % 2)
        case.strobe("pip", (number + 1) % 2)
        case.cycles(STROBE_GAP)
    for number in range(4, total):
        case.wait_done("main")
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.wait_done("pip", measure=(number == 5))
        case.load_field(pip, number, *pip_scene.field(number, (number + 1) % 2))
        case.strobe("pip", (number + 1) % 2)
    case.wait_done("main", total - 2)
    case.wait_done("pip", total - 2)
    case.measure_stop()
    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE)
    return case


def case_registers(rng, extended=False):
    if extended:
        case = Case("command_pair", "Register fields, unlisted addresses, wrong sizes, interrupt masking, "
                    "COMMAND writes while the core is held in reset and COMMAND writes back to back.")
    else:
        case = Case("registers", "Register fields, unlisted addresses, wrong sizes, interrupt masking "
                    "and COMMAND writes while the core is held in reset.")
    main = case.layout("main", 40, 8)
    pip = case.layout("pip", 40, 8)
    main_scene = Scene(rng, 40, 8, (2, 1), (-1, 0), (8, 2, 24, 12))
    pip_scene = Scene(rng, 40, 8, (-3, 0), (1, 1), (16, 0, 32, 10))
    writable = [addr for addr in GLOBAL_MASK if addr != REG_CTRL]
    writable += [INPUT_BASE[name] + offset for name in ("main", "pip") for offset in INPUT_MASK]

    case.comment("reset values")
    case.read(REG_ID)
    case.read(REG_STATUS)
    case.read(REG_IRQ_STATUS)
    for addr in [REG_CTRL] + writable:
        case.read(addr)

    case.comment("every writable bit set and cleared")
    for value in (0xFFFFFFFF, 0):
        for addr in writable:
            case.write(addr, value)
            case.read(addr)
    case.write(REG_CTRL, 0xFFFFFFFF)
    case.read(REG_CTRL)
    case.cycles(SETTLE_GAP)
    case.write(REG_CTRL, 0)
    case.cycles(SETTLE_GAP)

    case.comment("unlisted addresses read 0 and keep nothing")
    unlisted = [0x030, 0x03C, 0x0FC, 0x128, 0x12C, 0x1FC, 0x228, 0x2FC, 0x300, 0x800, 0xFFC]
    for addr in unlisted:
        case.write(addr, 0xFFFFFFFF)
        case.read(addr)
    for addr in [REG_CTRL] + writable:
        case.read(addr)

    case.comment("transfers of other sizes end in ERROR and change nothing")
    for addr, value in GLOBAL_RESET.items():
        case.write(addr, value)
    for size in (0, 1, 3):
        case.write_size(0x018, 0xABCD, size)
        case.write_size(REG_CTRL, 0x3, size)
        case.write_size(INPUT_BASE["pip"], 0x7F8, size)
        case.read_size(REG_ID, size)
        case.read_size(0x024, size)
    case.write_size(REG_COMMAND, 0x3, 0)
    for addr in (0x018, REG_CTRL, INPUT_BASE["pip"], 0x024):
        case.read(addr)

    case.comment("STROBE_OVERRUN with every interrupt disabled, then IRQ_ENABLE and IRQ_STATUS")
    case.program_input("main", main)
    case.program_input("pip", pip)
    for number in range(5):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.load_field(pip, number, *pip_scene.field(number, (number + 1) % 2))
    case.enable(True, True)
    case.strobe("main", 0)
    case.strobe("main", 1)
    case.cycles(STROBE_GAP)
    case.irq()
    case.read(REG_IRQ_STATUS)
    for enable in (0x0F, 0x10):
        case.write(REG_IRQ_ENABLE, enable)
        case.irq()
    case.write_size(REG_IRQ_STATUS, 0x10, 0)
    case.irq()
    case.write(REG_IRQ_STATUS, 0x0F)
    case.irq()
    case.read(REG_IRQ_STATUS)
    case.write(REG_IRQ_STATUS, 0x10)
    case.irq()
    case.read(REG_IRQ_STATUS)
    case.events(EVENT_STROBE_OVERRUN)

    case.comment("fields of both inputs, so that STATUS holds done numbers")
    case.write(REG_IRQ_ENABLE, 0x1F)
    for number in range(5):
        if 1 <= number < 4:
            case.strobe("main", number % 2)
        case.strobe("pip", (number + 1) % 2)
        case.cycles(STROBE_GAP)
        if number >= 2:
            if number < 4:
                case.wait_done("main")
            case.wait_done("pip")
    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE)
    case.poll(REG_STATUS, 0xFFFF003F)

    # Only bit 5 is read in the reset. A snapshot handshake that is under way
    # when the reset falls can still deliver the core's reset state.
    case.comment("core held in reset: STATUS bit 5, COMMAND answered ERROR, strobe ignored")
    case.core_reset_assert()
    case.cycles(40)
    case.read(REG_STATUS, 0x20)
    case.write_error(REG_COMMAND, 0x1)
    case.strobe("main", 0)
    case.cycles(2000)
    case.write_error(REG_COMMAND, 0x3)
    case.read(REG_STATUS, 0x20)
    case.core_reset_release()

    case.comment("the first STATUS after the reset carries the reset state")
    case.poll(REG_STATUS, 0x20)
    case.read(REG_STATUS)
    case.events(0)

    case.comment("numbering from 0 after the reset")
    for number in range(3):
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    case.wait_done("main")
    case.events(EVENT_MAIN_DONE)
    if not extended:
        return case

    # New pictures after each restart, so that a restart not carried out
    # writes a frame buffer that the checks do not expect
    pairs = [
        [(REG_COMMAND, 0x1, REG_COMMAND, 0x0)],
        [(REG_IRQ_ENABLE, 0x1F, REG_COMMAND, 0x1), (REG_COMMAND, 0x1, REG_IRQ_ENABLE, 0x1F)],
    ]
    for step, writes in enumerate(pairs):
        case.comment("COMMAND writes back to back, main numbering from 0 after them")
        for pair in writes:
            case.write_pair(*pair)
        for number in range(3):
            case.load_field(main, number, *main_scene.field(10 * step + 10 + number, number % 2))
            case.strobe("main", number % 2)
            case.cycles(STROBE_GAP)
        case.wait_done("main")
        case.events(EVENT_MAIN_DONE)
    return case


def case_restart(rng):
    case = Case("restart", "Restart and disable with fields queued, numbering from 0 after them, "
                "throttled write addresses.")
    main = case.layout("main", 200, 24)
    pip = case.layout("pip", 104, 32)
    main_scene = Scene(rng, 200, 24, (3, -1), (-2, 2), (60, 4, 120, 30))
    pip_scene = Scene(rng, 104, 32, (-2, 1), (3, 0), (20, 10, 60, 40))
    case.start()
    case.program_input("main", main)
    case.program_input("pip", pip)
    case.enable(True, True)

    # The new PiP fields 0 to 3 are recorded while main field 0 still runs,
    # so an old PiP field that was not dropped would find a new entry of its
    # own number and finish ahead of the new field 0.
    case.comment("PiP fields 0 to 3 queued behind main field 0, then a PiP restart")
    for number in range(3):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    case.wait_beats(8)
    for number in range(6):
        case.load_field(pip, number, *pip_scene.field(number, (number + 1) % 2))
        case.strobe("pip", (number + 1) % 2)
        case.cycles(STROBE_GAP)
    case.write(REG_COMMAND, 0x2)

    case.comment("new PiP fields 0 to 3 recorded before the old ones reach the head")
    for number in range(4):
        case.load_field(pip, number, *pip_scene.field(10 + number, number % 2))
        case.strobe("pip", number % 2)
        case.cycles(STROBE_GAP)
    for _ in range(2):
        case.wait_done("pip")
    case.events(EVENT_MAIN_DONE | EVENT_PIP_DONE | EVENT_FIELD_DROPPED)

    case.comment("main fields 1 and 2 queued behind PiP field 2, then main disabled")
    case.load_field(pip, 4, *pip_scene.field(14, 0))
    case.strobe("pip", 0)
    case.wait_beats(8)
    for number in range(3, 5):
        case.load_field(main, number, *main_scene.field(number, number % 2))
        case.strobe("main", number % 2)
        case.cycles(STROBE_GAP)
    case.enable(False, True)
    case.wait_done("pip")
    case.load_field(pip, 5, *pip_scene.field(15, 1))
    case.strobe("pip", 1)
    case.wait_done("pip")
    case.events(EVENT_PIP_DONE)

    case.comment("main enabled again, numbering from 0, one write address in eight cycles")
    case.aw_throttle(8)
    case.enable(True, True)
    for number in range(4):
        case.load_field(main, number, *main_scene.field(20 + number, number % 2))
        case.strobe("main", number % 2)
        if number >= 2:
            case.wait_done("main")
        else:
            case.cycles(STROBE_GAP)
    case.aw_throttle(1)
    case.events(EVENT_MAIN_DONE)

    case.comment("the first STATUS after a core reset carries the reset state")
    case.poll(REG_STATUS, 0xFFFF003F)
    case.core_reset(20)
    case.poll(REG_STATUS, 0x20)
    case.read(REG_STATUS)
    return case


CASES = {
    "motion": case_motion,
    "film32": case_film32,
    "film22": case_film22,
    "size_change": case_size_change,
    "axi_error": case_axi_error,
    "core_reset": case_core_reset,
    "fabric_reset": case_fabric_reset,
    "reset_parity": case_reset_parity,
    "temporal": case_temporal,
    "workload": case_workload,
    "registers": case_registers,
    "restart": case_restart,
    "axi_order": lambda rng: case_axi_error(rng, extended=True),
    "command_pair": lambda rng: case_registers(rng, extended=True),
    "size_ranges": lambda rng: case_size_change(rng, extended=True),
}

# Each repair case repeats a locked case and continues it, so it draws its
# pictures from that case's seed
SEEDS = {"axi_order": "axi_error", "command_pair": "registers", "size_ranges": "size_change"}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write (all by default)")
    parser.add_argument("--out", default=str(HERE), help="folder for the case folders")
    arguments = parser.parse_args()

    names = arguments.names or list(CASES)
    for name in names:
        rng = np.random.default_rng(sum(map(ord, SEEDS.get(name, name))))
        case = CASES[name](rng)
        folder = case.finish(Path(arguments.out))
        replayed = replay(folder)
        modes = {}
        for processed in case.model.processed:
            modes[processed.mode] = modes.get(processed.mode, 0) + 1
        mode_text = ", ".join(f"{MODE_NAMES[m]} {modes[m]}" for m in sorted(modes))
        print(f"{name:13s} {len(case.model.processed):3d} fields ({mode_text}), "
              f"{replayed.checks} checks, about {case.model.estimated_cycles} core cycles")
        if getattr(case, "summary", None):
            print(f"{'':13s} {case.summary}")


if __name__ == "__main__":
    main()
