# -----------------------------------------------------------------------------
# mcdi_sequencer.py: field sequencing and port behaviour of the deinterlacer
# -----------------------------------------------------------------------------

import math
import sys
from dataclasses import dataclass
from pathlib import Path

from mcdi_model import (
    BLOCK_HEIGHT, BLOCK_WIDTH, MODE_FILM, MODE_INTRA, MODE_VIDEO,
    TILE_BLOCK_COLS, TILE_BLOCK_ROWS, Field, Params, pack_lines, pack_vector_rows,
    process_field, unpack_lines, unpack_vector_rows,
)

# =============================================================================
# Registers and events
# =============================================================================

INPUTS = ("main", "pip")
INPUT_BASE = {"main": 0x100, "pip": 0x200}
ENABLE_BIT = {"main": 0x1, "pip": 0x2}

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_IRQ_STATUS = 0x00C
REG_IRQ_ENABLE = 0x010
REG_COMMAND = 0x014

WIDTH = 0x00
HEIGHT = 0x04
FIELD_BASE = 0x08
FIELD_BUF = 0x0C
IN_STRIDE = 0x10
FRAME_BASE = 0x14
FRAME_BUF = 0x18
OUT_STRIDE = 0x1C
VEC_BASE = 0x20
VEC_BUF = 0x24

ID_VALUE = 0x4D434449

EVENT_MAIN_DONE = 0x01
EVENT_PIP_DONE = 0x02
EVENT_FIELD_DROPPED = 0x04
EVENT_AXI_ERROR = 0x08
EVENT_STROBE_OVERRUN = 0x10
DONE_EVENT = {"main": EVENT_MAIN_DONE, "pip": EVENT_PIP_DONE}

GLOBAL_RESET = {
    REG_CTRL: 0,
    REG_IRQ_ENABLE: 0,
    0x018: 0x0400,
    0x01C: 0x10,
    0x020: 0x001000,
    0x024: 0x30100000,
    0x028: 0x060602,
    0x02C: 0x3F3F09,
}
GLOBAL_MASK = {
    REG_CTRL: 0x3,
    REG_IRQ_ENABLE: 0x1F,
    0x018: 0xFFFF,
    0x01C: 0xFF,
    0x020: 0xFFFFFF,
    0x024: 0xFFFFFFFF,
    0x028: 0x3F3F3F,
    0x02C: 0x3F3F3F,
}
INPUT_MASK = {
    WIDTH: 0x7FF,
    HEIGHT: 0x3FF,
    FIELD_BASE: 0xFFFFFFF0,
    FIELD_BUF: 0xFFFFFFF0,
    IN_STRIDE: 0xFFF0,
    FRAME_BASE: 0xFFFFFFF0,
    FRAME_BUF: 0xFFFFFFF0,
    OUT_STRIDE: 0xFFF0,
    VEC_BASE: 0xFFFFFFF0,
    VEC_BUF: 0xFFFFFFF0,
}

DRAM_BYTES = 4 << 20
DRAM_FILL = 0xA5
VECTOR_ROW_STRIDE = 512
HISTORY_DEPTH = 8
QUEUE_DEPTH = 8

# =============================================================================
# Timing bounds
# =============================================================================

# The model has no cycle timing. It keeps a lower and an upper bound of the
# core cycles elapsed and refuses any scenario whose outcome these bounds
# leave open, so that every case it accepts has one correct result.
CAPTURE_PENDING_MAX = 6
CAPTURE_DONE_MIN = 100
ENABLE_SETTLE = 16
CYCLES_PER_TILE = 600
FABRIC_ACCESS_MIN = 4
FABRIC_ACCESS_MAX = 10
EVENT_SETTLE = 64
COMMAND_MAX = 60
WRITE_RESPONSE = 4


class ModelError(Exception):
    """A scenario that is invalid or whose outcome depends on timing."""


# =============================================================================
# History entries and processed fields
# =============================================================================


def size_in_range(width, height):
    return (width % 8 == 0 and 16 <= width <= 1920
            and height % 4 == 0 and 8 <= height <= 540)


@dataclass
class Entry:
    input: str
    number: int
    parity: int
    width: int
    height: int
    field_addr: int
    in_stride: int
    frame_addr: int
    out_stride: int
    vec_addr: int
    params: Params
    valid: bool = True
    out_of_range: bool = False

    @property
    def block_cols(self):
        return self.width // BLOCK_WIDTH

    @property
    def block_rows(self):
        return self.height // BLOCK_HEIGHT

    @property
    def tiles(self):
        tile_cols = math.ceil(self.block_cols / TILE_BLOCK_COLS)
        tile_rows = math.ceil(self.block_rows / TILE_BLOCK_ROWS)
        return tile_cols * tile_rows

    @property
    def frame_beats(self):
        return 2 * self.height * self.width // 8

    def frame_lines(self):
        return [(self.frame_addr + n * self.out_stride, 2 * self.width)
                for n in range(2 * self.height)]

    def vector_rows(self):
        return [(self.vec_addr + n * VECTOR_ROW_STRIDE, 2 * self.block_cols)
                for n in range(self.block_rows)]

    def field_span(self):
        return (self.field_addr, self.field_addr + (self.height - 1) * self.in_stride
                + 2 * self.width)


@dataclass
class Processed:
    entry: Entry
    mode: int
    reference: int
    vectors_valid: bool
    cadence_sum: int
    cadence_after: int
    frame: list
    vectors: list
    result: object

    @property
    def name(self):
        return f"{self.entry.input} field {self.entry.number}"


@dataclass
class Queued:
    input: str
    number: int
    drop_certain: bool = False
    stale: bool = False


# =============================================================================
# Cadence detector
# =============================================================================

SAME = False
NEW = True
PATTERN_32 = (SAME, SAME, NEW, SAME, NEW)

CADENCE_UNLOCKED = 0
CADENCE_22 = 1
CADENCE_32 = 2


class Cadence:
    def __init__(self):
        self.clear()

    def clear(self):
        self.marks = []
        self.state = CADENCE_UNLOCKED
        self.anchor = None
        self.anchor_phase = 0

    def classify(self, is_new, number):
        self.marks.append(is_new)
        self.marks = self.marks[-10:]
        last6 = self.marks[-6:]
        if len(last6) == 6 and all(last6[i] != last6[i + 1] for i in range(5)):
            self.state = CADENCE_22
            self.anchor = number
            self.anchor_phase = 0 if last6[-1] == SAME else 1
            return
        if len(self.marks) == 10:
            for phase in range(5):
                if all(self.marks[i] == PATTERN_32[(phase + i) % 5] for i in range(10)):
                    self.state = CADENCE_32
                    self.anchor = number
                    self.anchor_phase = (phase + 9) % 5
                    return

    def predict(self, number):
        """Predicted transition into field number (SAME or NEW)."""
        steps = number - self.anchor
        if self.state == CADENCE_22:
            return (SAME, NEW)[(self.anchor_phase + steps) % 2]
        return PATTERN_32[(self.anchor_phase + steps) % 5]


# =============================================================================
# Input state
# =============================================================================


class InputState:
    def __init__(self, name):
        self.name = name
        self.enabled = False
        self.done_count = 0
        self.last_done = 0
        self.pending_capture = None
        self.clear()

    def clear(self):
        self.next_number = 0
        self.history = {}
        self.video_fields = set()
        self.cadence = Cadence()

    def entry(self, number):
        if number < 0:
            return None
        entry = self.history.get(number % HISTORY_DEPTH)
        if entry is None or entry.number != number:
            return None
        return entry

    @property
    def newest(self):
        return self.next_number - 1

    def present(self, entry, number):
        """Entry of field number if it may serve entry as previous or partner."""
        other = self.entry(number)
        if other is None or not other.valid:
            return None
        if (other.width, other.height) != (entry.width, entry.height):
            return None
        if other.parity == entry.parity:
            return None
        return other


# =============================================================================
# Sequencer
# =============================================================================


class Sequencer:
    """Runs a case script against the model and keeps the expected state."""

    def __init__(self, input_data=b"", expect_data=b""):
        self.input_data = bytearray(input_data)
        self.expect_data = bytes(expect_data)
        self.dram = bytearray([DRAM_FILL]) * DRAM_BYTES
        self.regs = {}
        self.reset_registers()
        self.inputs = {name: InputState(name) for name in INPUTS}
        self.queue = []
        self.started = None
        self.seen = 0
        self.irq_status = 0
        self.event_mark = None
        self.core_in_reset = False
        self.reset_mark = (0, 0, 0)
        self.reset_bit_known = True
        self.status_held = 0
        self.aw_period = 1
        self.aw_after_data = False
        self.write_response = WRITE_RESPONSE
        self.read_error_pending = False
        self.entries = []
        self.processed = []
        self.regions = []
        self.checks = 0
        self.figures = []

        self.time_lo = 0
        self.time_hi = 0
        self.epoch = 0
        self.settle_until = {name: (0, 0, 0) for name in INPUTS}
        self.estimated_cycles = 0
        self.measure_from = None
        self.measured_pixels = 0

    # -------------------------------------------------------------------------
    # Time
    # -------------------------------------------------------------------------

    def now(self):
        return (self.time_lo, self.time_hi, self.epoch)

    def advance(self, low, high=None, estimate=None):
        self.time_lo += low
        if high is None:
            self.epoch += 1
            self.time_hi = self.time_lo
        else:
            self.time_hi += high
        self.estimated_cycles += low if estimate is None else estimate

    def elapsed(self, mark):
        low, high, epoch = mark
        most = self.time_hi - high if epoch == self.epoch else math.inf
        return self.time_lo - low, most

    # -------------------------------------------------------------------------
    # Events
    # -------------------------------------------------------------------------

    def raise_event(self, bits):
        self.seen |= bits
        if self.irq_status is not None:
            self.irq_status |= bits
        self.event_mark = self.now()

    def require_events_settled(self, what):
        """IRQ_STATUS holds every event raised so far and no other."""
        self.require_settled(what)
        if self.irq_status is None:
            raise ModelError(f"{what} after a wait_done, before events has cleared IRQ_STATUS")
        if self.event_mark is not None:
            low, high = self.elapsed(self.event_mark)
            if low < EVENT_SETTLE:
                raise ModelError(f"{what} while an event may still be on its way")

    def irq_level(self):
        self.require_events_settled("irq check")
        return int(bool(self.irq_status & self.regs[REG_IRQ_ENABLE]))

    # -------------------------------------------------------------------------
    # Registers
    # -------------------------------------------------------------------------

    def reset_registers(self):
        self.regs = dict(GLOBAL_RESET)
        for name in INPUTS:
            for offset in INPUT_MASK:
                self.regs[INPUT_BASE[name] + offset] = 0

    def params(self):
        return Params.from_registers(
            sad_thresh=self.regs[0x018], vc_thresh=self.regs[0x01C],
            cad_thresh=self.regs[0x020], penalty=self.regs[0x024],
            gst0=self.regs[0x028], gst1=self.regs[0x02C])

    def input_reg(self, name, offset):
        return self.regs[INPUT_BASE[name] + offset]

    def capture_pending(self, name):
        mark = self.inputs[name].pending_capture
        if mark is None:
            return False
        low, high = self.elapsed(mark)
        if low >= CAPTURE_DONE_MIN:
            self.inputs[name].pending_capture = None
            return False
        return True

    def require_no_capture(self, names, what):
        for name in names:
            if self.capture_pending(name):
                raise ModelError(f"{what} while the {name} capture may still be pending")

    def write(self, addr, data, least=FABRIC_ACCESS_MIN):
        self.advance(least, FABRIC_ACCESS_MAX)
        if addr == REG_CTRL:
            self.write_ctrl(data)
        elif addr == REG_COMMAND:
            self.command(data)
        elif addr == REG_IRQ_STATUS:
            if self.irq_status is not None:
                self.irq_status &= ~data & 0x1F
        elif addr in GLOBAL_MASK:
            if addr != REG_IRQ_ENABLE:
                self.require_no_capture(INPUTS, f"write to {addr:03x}")
            self.regs[addr] = data & GLOBAL_MASK[addr]
        else:
            for name in INPUTS:
                offset = addr - INPUT_BASE[name]
                if offset in INPUT_MASK:
                    self.require_no_capture([name], f"write to {addr:03x}")
                    self.regs[addr] = data & INPUT_MASK[offset]

    # The second address phase overlaps the first data phase, which saves
    # one fabric cycle
    def write_pair(self, first_addr, first_data, second_addr, second_data):
        self.write(first_addr, first_data)
        self.write(second_addr, second_data, FABRIC_ACCESS_MIN // 2)

    def write_ctrl(self, data):
        old = self.regs[REG_CTRL]
        self.regs[REG_CTRL] = data & 0x3
        for name in INPUTS:
            enable = bool(data & ENABLE_BIT[name])
            if enable == bool(old & ENABLE_BIT[name]):
                continue
            low, high = self.elapsed(self.settle_until[name])
            if low < 0:
                raise ModelError(f"{name} enable changed before the last change settled")
            self.require_no_capture([name], f"{name} enable change")
            if enable and any(item.input == name for item in self.queue):
                raise ModelError(f"{name} enabled with fields of its old numbering queued")
            self.mark_stale(name)
            state = self.inputs[name]
            state.enabled = enable
            state.clear()
            self.settle_until[name] = (self.time_lo + ENABLE_SETTLE, self.time_hi, self.epoch)

    def command(self, data):
        if self.core_in_reset:
            raise ModelError("COMMAND write while the core is in reset, which answers ERROR")
        self.advance(0, COMMAND_MAX)
        for name in INPUTS:
            if not data & ENABLE_BIT[name]:
                continue
            self.require_no_capture([name], f"{name} restart")
            self.mark_stale(name)
            self.inputs[name].clear()
        self.advance(0, None)

    def mark_stale(self, name):
        """Queued fields of a cleared history are dropped when they reach the head."""
        for item in self.queue:
            if item.input != name:
                continue
            if not self.blocked_until_now(item):
                raise ModelError(f"{name} history cleared while {name} field {item.number} "
                                 "may be in progress")
            item.stale = True

    def read_value(self, addr):
        """Value that a read of addr returns once the block has settled."""
        if addr == REG_ID:
            return ID_VALUE
        if addr == REG_STATUS:
            if self.core_in_reset:
                if self.status_held is None:
                    raise ModelError("STATUS read in a core reset that stopped a field")
                return self.status_held | 0x20
            self.require_settled("STATUS read")
            return self.status()
        if addr == REG_IRQ_STATUS:
            self.require_events_settled("IRQ_STATUS read")
            return self.irq_status
        if addr == REG_COMMAND:
            return 0
        return self.regs.get(addr, 0)

    def status(self):
        main = self.inputs["main"]
        pip = self.inputs["pip"]
        return (main.cadence.state | (pip.cadence.state << 2)
                | ((main.last_done & 0xFF) << 16) | ((pip.last_done & 0xFF) << 24))

    def require_settled(self, what):
        if self.queue or self.started:
            raise ModelError(f"{what} while fields are still queued")

    # -------------------------------------------------------------------------
    # Field starts
    # -------------------------------------------------------------------------

    def strobe(self, name, parity):
        self.advance(1, 1)
        state = self.inputs[name]
        low, high = self.elapsed(self.settle_until[name])
        if low < 0:
            raise ModelError(f"{name} strobe before the enable change settled")
        if not state.enabled or self.core_in_reset:
            return None

        if state.pending_capture is not None:
            low, high = self.elapsed(state.pending_capture)
            if high <= CAPTURE_PENDING_MAX:
                self.raise_event(EVENT_STROBE_OVERRUN)
                return None
            if low < CAPTURE_DONE_MIN:
                raise ModelError(f"{name} strobe may or may not overrun the previous capture")
            state.pending_capture = None

        number = state.next_number
        state.next_number += 1
        params = self.params()
        entry = Entry(
            input=name, number=number, parity=parity,
            width=self.input_reg(name, WIDTH), height=self.input_reg(name, HEIGHT),
            field_addr=self.input_reg(name, FIELD_BASE)
            + (number % 8) * self.input_reg(name, FIELD_BUF),
            in_stride=self.input_reg(name, IN_STRIDE),
            frame_addr=self.input_reg(name, FRAME_BASE)
            + (number % 4) * self.input_reg(name, FRAME_BUF),
            out_stride=self.input_reg(name, OUT_STRIDE),
            vec_addr=self.input_reg(name, VEC_BASE)
            + (number % 2) * self.input_reg(name, VEC_BUF),
            params=params)
        if not size_in_range(entry.width, entry.height):
            entry.valid = False
            entry.out_of_range = True
        self.check_entry(entry)
        state.pending_capture = self.now()
        self.record(entry)
        return entry

    def check_entry(self, entry):
        ends = [addr + size for addr, size in entry.frame_lines() + entry.vector_rows()]
        if entry.height:
            ends.append(entry.field_span()[1])
        if max(ends, default=0) > DRAM_BYTES:
            raise ModelError("buffers lie outside the 4 MB DRAM")

    def record(self, entry):
        state = self.inputs[entry.input]
        state.history[entry.number % HISTORY_DEPTH] = entry
        self.entries.append(entry)

        ready = entry.number - 2
        if ready >= 0:
            if len(self.queue) >= QUEUE_DEPTH:
                raise ModelError("the ready queue may be full")
            self.queue.append(Queued(entry.input, ready))

        for item in self.queue:
            if item.input != entry.input or item.drop_certain or item.stale:
                continue
            if state.newest > item.number + 4:
                item.drop_certain = self.blocked_until_now(item)

    def blocked_until_now(self, item):
        """True if a field in progress ahead of item still certainly runs."""
        if self.started is None or self.queue[0] is item:
            return False
        mark, beats_left = self.started
        low, high = self.elapsed(mark)
        return high < beats_left

    # -------------------------------------------------------------------------
    # Processing
    # -------------------------------------------------------------------------

    def read_field(self, entry):
        lines = [bytes(self.dram[entry.field_addr + n * entry.in_stride:
                                 entry.field_addr + n * entry.in_stride + 2 * entry.width])
                 for n in range(entry.height)]
        luma, chroma = unpack_lines(lines, entry.width)
        return Field(luma, chroma, entry.parity)

    def read_vectors(self, entry):
        rows = [bytes(self.dram[addr:addr + size]) for addr, size in entry.vector_rows()]
        return unpack_vector_rows(rows, entry.block_cols)

    def process_head(self):
        item = self.queue.pop(0)
        started = self.started is not None
        self.started = None
        state = self.inputs[item.input]
        entry = state.entry(item.number)

        if item.stale:
            if state.enabled:
                self.raise_event(EVENT_FIELD_DROPPED)
                state.cadence.clear()
            return None
        if entry is None or not entry.valid:
            self.raise_event(EVENT_FIELD_DROPPED)
            state.cadence.clear()
            return None
        if not state.enabled:
            return None
        if state.newest > item.number + 4:
            if not item.drop_certain:
                raise ModelError(f"{item.input} field {item.number} may or may not be dropped")
            self.raise_event(EVENT_FIELD_DROPPED)
            state.cadence.clear()
            return None

        processed = self.process(entry)
        if self.read_error_pending:
            self.read_error_pending = False
            self.raise_event(EVENT_AXI_ERROR)
        self.advance(0 if started else entry.frame_beats, None, CYCLES_PER_TILE * entry.tiles)
        state.done_count += 1
        state.last_done = entry.number
        self.raise_event(DONE_EVENT[entry.input])
        return processed

    def process(self, entry):
        state = self.inputs[entry.input]
        cadence = state.cadence
        mode = None
        reference = None

        if cadence.state != CADENCE_UNLOCKED:
            partner_number = entry.number + (1 if cadence.predict(entry.number) else -1)
            reference = state.present(entry, partner_number)
            if reference is not None:
                mode = MODE_FILM
            else:
                cadence.clear()

        previous = state.present(entry, entry.number - 1)
        vectors_valid = previous is not None and (entry.number - 1) in state.video_fields
        if mode is None:
            if previous is None:
                mode = MODE_INTRA
            else:
                mode = MODE_VIDEO
                reference = previous

        current = self.read_field(entry)
        ref_field = self.read_field(reference) if reference is not None else None
        previous_vectors = None
        if mode == MODE_VIDEO and vectors_valid:
            previous_vectors = self.read_vectors(previous)
        result = process_field(current, ref_field, mode, entry.parity, entry.params,
                               previous_vectors)

        frame = pack_lines(result.frame_luma, result.frame_chroma)
        for (addr, size), data in zip(entry.frame_lines(), frame):
            self.dram[addr:addr + size] = data
        vectors = pack_vector_rows(result.vectors)
        for (addr, size), data in zip(entry.vector_rows(), vectors):
            self.dram[addr:addr + size] = data

        if mode == MODE_VIDEO:
            state.video_fields.add(entry.number)
            cadence.classify(result.cadence_sum > entry.params.cad_thresh, entry.number)
        elif mode == MODE_INTRA:
            cadence.clear()
        elif result.cadence_sum > entry.params.cad_thresh:
            cadence.clear()

        processed = Processed(
            entry=entry, mode=mode,
            reference=reference.number if reference is not None else None,
            vectors_valid=previous_vectors is not None,
            cadence_sum=result.cadence_sum, cadence_after=cadence.state,
            frame=frame, vectors=vectors, result=result)
        self.processed.append(processed)
        if self.measure_from is not None:
            self.measured_pixels += 2 * entry.width * entry.height
        return processed

    # -------------------------------------------------------------------------
    # Script commands
    # -------------------------------------------------------------------------

    def wait_done(self, name, count):
        if not self.regs[REG_IRQ_ENABLE] & DONE_EVENT[name]:
            raise ModelError(f"wait_done {name} with its interrupt disabled")
        completed = []
        while self.inputs[name].done_count < count:
            if not self.queue:
                raise ModelError(f"{name} never reaches {count} done fields")
            processed = self.process_head()
            if processed is not None:
                completed.append(processed)
        self.advance(1, None)
        self.irq_status = None
        return completed

    def wait_beats(self, count):
        if self.started is None:
            if not self.queue:
                raise ModelError("wait_beats with no field to process")
            head = self.queue[0]
            entry = self.inputs[head.input].entry(head.number)
            if entry is None or not entry.valid or head.stale:
                raise ModelError("wait_beats on a field that will be dropped")
            self.started = [self.now(), entry.frame_beats]
        mark, beats_left = self.started
        if count >= beats_left:
            raise ModelError("wait_beats may run past the end of the field")
        self.advance(count, None)
        self.started = [self.now(), beats_left - count]

    def cycles(self, count):
        self.advance(count, count)

    def load(self, addr, stride, size, lines, index):
        for n in range(lines):
            source = 16 * index + n * size
            data = self.input_data[source:source + size]
            if len(data) != size:
                raise ModelError("load reads past the end of input.hex")
            self.check_load(addr + n * stride, size)
            self.dram[addr + n * stride:addr + n * stride + size] = data

    def check_load(self, addr, size):
        busy = list(self.queue)
        for item in busy:
            state = self.inputs[item.input]
            for number in (item.number - 1, item.number, item.number + 1):
                entry = state.entry(number)
                if entry is None:
                    continue
                low, high = entry.field_span()
                if addr < high and addr + size > low:
                    raise ModelError(f"load overwrites {item.input} field {number} while it "
                                     "may still be read")

    def check(self, addr, stride, size, lines, index):
        for n in range(lines):
            source = 16 * index + n * size
            expected = self.expect_data[source:source + size]
            actual = bytes(self.dram[addr + n * stride:addr + n * stride + size])
            if expected != actual:
                raise ModelError(f"check at {addr + n * stride:x} differs from the model")
        self.checks += 1

    def region(self, addr, size):
        self.regions.append((addr, size))

    def events(self):
        self.require_settled("events")
        self.advance(2 * FABRIC_ACCESS_MIN, 2 * FABRIC_ACCESS_MAX)
        mask = self.seen
        self.seen = 0
        self.irq_status = 0
        return mask

    def read_error_next(self):
        if self.started is not None:
            raise ModelError("read_error_next while a field is in progress")
        self.read_error_pending = True

    def core_reset(self, count):
        abandoned = self.core_reset_assert()
        self.advance(count + 1, count + 1)
        self.core_reset_release()
        return abandoned

    def core_reset_assert(self):
        if self.core_in_reset:
            raise ModelError("core reset asserted twice")
        if self.seen:
            raise ModelError("core reset with events not yet checked")
        if self.queue and self.started is None:
            raise ModelError("core reset with queued fields that may have finished")
        if self.read_error_pending:
            raise ModelError("core reset with a read error still armed")
        abandoned = None
        if self.started is not None:
            head = self.queue[0]
            abandoned = self.inputs[head.input].entry(head.number)
        self.status_held = self.status() if not self.queue else None
        self.core_in_reset = True
        self.reset_mark = self.now()
        self.reset_bit_known = False
        self.queue = []
        self.started = None
        for state in self.inputs.values():
            state.clear()
            state.pending_capture = None
            state.last_done = 0
        return abandoned

    def core_reset_release(self):
        if not self.core_in_reset:
            raise ModelError("core reset released while not asserted")
        self.core_in_reset = False
        self.reset_mark = self.now()
        self.reset_bit_known = False

    def core_reset_write(self, addr, data, count):
        abandoned = self.core_reset(count)
        self.advance(0, None)
        return abandoned

    def fabric_reset(self, count):
        if self.seen:
            raise ModelError("fabric reset with events not yet checked")
        if self.queue and self.started is None:
            raise ModelError("fabric reset with queued fields that may or may not run")
        if len(self.queue) > 1:
            raise ModelError("fabric reset with more than one field queued")
        if self.started is not None and (self.aw_period > 1 or self.aw_after_data
                                         or self.write_response > WRITE_RESPONSE):
            raise ModelError("fabric reset timed against a field whose writes are throttled "
                             "or answered late")

        for name in INPUTS:
            state = self.inputs[name]
            if state.pending_capture is None:
                continue
            low, high = self.elapsed(state.pending_capture)
            if high <= CAPTURE_PENDING_MAX:
                newest = state.entry(state.newest)
                newest.valid = False
                if newest.number >= 2:
                    raise ModelError("a discarded capture would make a field ready")
            elif low < CAPTURE_DONE_MIN:
                raise ModelError("fabric reset may or may not hit a capture")
            state.pending_capture = None

        finished = None
        if self.started is not None:
            head = self.queue[0]
            entry = self.inputs[head.input].entry(head.number)
            if count < entry.tiles * CYCLES_PER_TILE + 2000:
                raise ModelError("fabric reset may end before the field in progress")
            self.queue = []
            self.started = None
            finished = self.process(entry)
            self.inputs[entry.input].last_done = entry.number
            if self.read_error_pending:
                raise ModelError("read error armed across a fabric reset")

        self.advance(2 * count, 2 * count + 4)
        self.reset_registers()
        self.irq_status = 0
        for name in INPUTS:
            state = self.inputs[name]
            if state.enabled:
                state.enabled = False
                state.clear()
            self.settle_until[name] = (self.time_lo + ENABLE_SETTLE, self.time_hi, self.epoch)
        return finished

    def measure_start(self):
        self.advance(1, 1)
        self.measure_from = self.time_lo
        self.measured_pixels = 0

    def measure_stop(self):
        self.advance(1, 1)
        self.measure_from = None

    # -------------------------------------------------------------------------
    # Script text
    # -------------------------------------------------------------------------

    def execute(self, line):
        """Carry out one script line. Returns what the line expects, if anything."""
        words = line.split()
        if not words or words[0].startswith("#"):
            return None
        name, args = words[0], words[1:]

        def hexes(values):
            return [int(value, 16) for value in values]

        if name == "write":
            self.write(*hexes(args))
        elif name == "write_error":
            addr = hexes(args)[0]
            if addr == REG_COMMAND and not self.core_in_reset:
                raise ModelError("COMMAND write expected to fail while the core runs")
            self.advance(FABRIC_ACCESS_MIN, FABRIC_ACCESS_MAX)
        elif name in ("write_size", "read_size"):
            self.advance(FABRIC_ACCESS_MIN, FABRIC_ACCESS_MAX)
        elif name == "irq":
            if self.irq_level() != int(args[0], 16):
                raise ModelError(f"irq expects {args[0]}, model has {self.irq_level()}")
        elif name == "aw_throttle":
            self.aw_period = int(args[0])
        elif name == "aw_after_data":
            if args[0] not in ("0", "1"):
                raise ModelError(f"aw_after_data takes 0 or 1, not {args[0]}")
            self.aw_after_data = args[0] == "1"
        elif name == "write_response":
            if int(args[0]) < 1:
                raise ModelError("write_response needs a count of 1 or more")
            self.write_response = int(args[0])
        elif name == "write_pair":
            if len(args) != 4:
                raise ModelError("write_pair takes two addresses and two data words")
            self.write_pair(*hexes(args))
        elif name == "read":
            addr, data, mask = hexes(args)
            if (addr == REG_STATUS and not self.reset_bit_known
                    and self.elapsed(self.reset_mark)[0] < ENABLE_SETTLE):
                raise ModelError("STATUS read before bit 5 has followed the core reset")
            self.advance(FABRIC_ACCESS_MIN, FABRIC_ACCESS_MAX)
            if self.read_value(addr) & mask != data & mask:
                raise ModelError(f"read {addr:03x} expects {data:x}, model has "
                                 f"{self.read_value(addr):x}")
        elif name == "poll":
            addr, data, mask = hexes(args)
            if self.read_value(addr) & mask != data & mask:
                raise ModelError(f"poll {addr:03x} would never end")
            if addr == REG_STATUS and mask & 0x20:
                self.reset_bit_known = True
            self.advance(FABRIC_ACCESS_MIN, None)
        elif name == "load":
            addr, stride = hexes(args[:2])
            self.load(addr, stride, int(args[2]), int(args[3]), int(args[4]))
        elif name == "check":
            addr, stride = hexes(args[:2])
            self.check(addr, stride, int(args[2]), int(args[3]), int(args[4]))
        elif name == "region":
            addr, size = hexes(args[:1])[0], int(args[1])
            self.region(addr, size)
        elif name == "strobe":
            self.strobe(args[0], int(args[1]))
        elif name == "wait_done":
            return self.wait_done(args[0], int(args[1]))
        elif name == "cycles":
            self.cycles(int(args[0]))
        elif name == "wait_beats":
            self.wait_beats(int(args[0]))
        elif name == "core_reset":
            self.core_reset(int(args[0]))
        elif name == "core_reset_assert":
            self.core_reset_assert()
            self.advance(1, 1)
        elif name == "core_reset_release":
            self.core_reset_release()
            self.advance(1, 1)
        elif name == "fabric_reset":
            self.fabric_reset(int(args[0]))
        elif name == "core_reset_write":
            addr, data = hexes(args[:2])
            self.core_reset_write(addr, data, int(args[2]))
        elif name == "read_error_next":
            self.read_error_next()
        elif name == "measure_start":
            self.measure_start()
        elif name == "measure_stop":
            self.measure_stop()
        elif name == "events":
            expected = int(args[0], 16)
            mask = self.events()
            if mask != expected:
                raise ModelError(f"events expects {expected:02x}, model has {mask:02x}")
        elif name == "end":
            pass
        else:
            raise ModelError(f"unknown command {name}")
        return None


# =============================================================================
# Case replay
# =============================================================================


def read_hex(path):
    data = bytearray()
    for line in Path(path).read_text().split():
        data += int(line, 16).to_bytes(16, "little")
    return bytes(data)


def replay(folder):
    folder = Path(folder)
    model = Sequencer(read_hex(folder / "input.hex"), read_hex(folder / "expect.hex"))
    for number, line in enumerate((folder / "script.txt").read_text().splitlines(), 1):
        try:
            model.execute(line)
        except ModelError as error:
            raise ModelError(f"{folder.name} line {number}: {error}") from None
    return model


def main(folders):
    status = 0
    for folder in folders:
        try:
            model = replay(folder)
        except ModelError as error:
            print(f"FAIL {error}")
            status = 1
            continue
        print(f"PASS {Path(folder).name}: {len(model.processed)} fields, "
              f"{model.checks} checks")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
