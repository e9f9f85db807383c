from dataclasses import dataclass

import numpy as np

MIN_SIDE = 24
MAX_WIDTH = 256
APRON = 8

EARLY_SOF = 1 << 8
SHORT_LINE = 1 << 9
LONG_LINE = 1 << 10
FRAME_DONE = 1 << 11


@dataclass(frozen=True)
class Beat:
    data: int
    user: int = 0
    last: int = 0


# The upstream holds s_axis_tvalid low for this many cycles.
@dataclass(frozen=True)
class Idle:
    cycles: int


# rst_n is held low for this many cycles while the upstream goes on.
@dataclass(frozen=True)
class CoreReset:
    cycles: int


MAX_EVENT_CYCLES = 0xFFF


def captured_geometry(width, height):
    return min(max(width, MIN_SIDE), MAX_WIDTH), max(height, MIN_SIDE)


class InputFrames:
    def __init__(self, geometry):
        self.geometry = list(geometry)
        self.completed = []
        self.status = 0
        self.frame = None
        self.started = 0
        self.row = 0
        self.column = 0
        self.discarding = False

    def open_frame(self):
        if self.started >= len(self.geometry):
            raise ValueError("frame %d starts but has no geometry" % self.started)
        width, height = captured_geometry(*self.geometry[self.started])
        self.started += 1
        self.frame = np.zeros((height, width), dtype=np.uint16)
        self.row = 0
        self.column = 0

    def end_line(self):
        self.row += 1
        self.column = 0
        if self.row == self.frame.shape[0]:
            self.close_frame()

    # Rows not yet received stay zero, which completes a frame cut short.
    def close_frame(self):
        self.completed.append(self.frame)
        self.frame = None

    # A core reset drops the open frame and clears STATUS. Frames completed before it could still be in the
    # pipeline, and only the timing of a run says whether they left, so a reset after one is refused.
    def core_reset(self):
        if self.completed:
            raise ValueError("core reset after a completed frame")
        self.frame = None
        self.discarding = False
        self.status = 0

    def push(self, beat):
        if isinstance(beat, Idle):
            return
        if isinstance(beat, CoreReset):
            self.core_reset()
            return
        if beat.user:
            if self.frame is not None:
                self.status |= EARLY_SOF
                self.close_frame()
            self.discarding = False
            self.open_frame()
        elif self.frame is None or self.discarding:
            if beat.last:
                self.discarding = False
            return

        width = self.frame.shape[1]
        self.frame[self.row, self.column] = beat.data & 0x3FF
        if self.column == width - 1:
            if not beat.last:
                self.status |= LONG_LINE
                self.discarding = True
            self.end_line()
        elif beat.last:
            self.status |= SHORT_LINE
            self.end_line()
        else:
            self.column += 1


def assemble_frames(beats, geometry):
    """Returns the completed frames, the STATUS bits 11:8 once they are output,
    and whether a frame is still open at the end of the beats."""
    rules = InputFrames(geometry)
    for beat in beats:
        rules.push(beat)
    status = rules.status
    if rules.completed:
        status |= FRAME_DONE
    return rules.completed, status, rules.frame is not None


def frame_beats(image):
    height, width = image.shape
    return [Beat(int(image[y, x]), int(x == 0 and y == 0), int(x == width - 1))
            for y in range(height) for x in range(width)]


def output_beats(frames_out):
    return [beat for image in frames_out for beat in frame_beats(image)]


def encode_beat(beat):
    if isinstance(beat, (Idle, CoreReset)):
        if not 0 < beat.cycles <= MAX_EVENT_CYCLES:
            raise ValueError("%r lasts 1 to %d cycles" % (beat, MAX_EVENT_CYCLES))
        return (0x4000 if isinstance(beat, Idle) else 0x2000) | beat.cycles
    return (beat.user << 11) | (beat.last << 10) | (beat.data & 0x3FF)


def decode_beat(word):
    return Beat(word & 0x3FF, (word >> 11) & 1, (word >> 10) & 1)
