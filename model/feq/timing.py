from dataclasses import dataclass

SUBFRAMES = 10
SUBFRAME_SAMPLES = 30720
FRAME_SAMPLES = SUBFRAMES * SUBFRAME_SAMPLES
WINDOW_SAMPLES = 2048
NORMAL_SYMBOLS = 14
EXTENDED_SYMBOLS = 12
EXTENDED_PREFIX = 512
EXTENDED_LENGTH = EXTENDED_PREFIX + WINDOW_SAMPLES
MAX_ADVANCE = 127

RS_NONE = 0
RS_CELL = 1
RS_EVEN = 2
RS_ODD = 3


@dataclass(frozen=True)
class CarrierConfig:
    mbsfn_map: int
    mbsfn_two: bool
    advance: int
    vshift: int


@dataclass(frozen=True)
class Window:
    subframe: int
    symbol: int
    mbsfn: bool
    extended: bool
    first_sample: int
    prefix: int
    deadline: int

    @property
    def end(self):
        return self.first_sample + WINDOW_SAMPLES


def normal_prefix(symbol):
    if symbol % 7 == 0:
        return 160
    return 144


def normal_grid():
    grid = []
    start = 0
    for symbol in range(NORMAL_SYMBOLS):
        prefix = normal_prefix(symbol)
        grid.append((symbol, False, start, prefix))
        start += prefix + WINDOW_SAMPLES
    return grid


def subframe_grid(mbsfn, mbsfn_two):
    if not mbsfn:
        return normal_grid()

    # the samples between the last normal-prefix symbol and the first extended one carry no window
    control_symbols = 2 if mbsfn_two else 1
    grid = normal_grid()[:control_symbols]
    for symbol in range(control_symbols, EXTENDED_SYMBOLS):
        grid.append((symbol, True, symbol * EXTENDED_LENGTH, EXTENDED_PREFIX))
    return grid


def rs_kind(mbsfn, extended, symbol):
    if extended:
        if symbol in (2, 10):
            return RS_EVEN
        if symbol == 6:
            return RS_ODD
        return RS_NONE
    if mbsfn and symbol != 0:
        return RS_NONE
    if symbol in (0, 4, 7, 11):
        return RS_CELL
    return RS_NONE


def frame_windows(config):
    if not 0 <= config.advance <= MAX_ADVANCE:
        raise ValueError(f"advance {config.advance} out of range")

    placed = []
    for subframe in range(SUBFRAMES):
        mbsfn = bool(config.mbsfn_map >> subframe & 1)
        base = subframe * SUBFRAME_SAMPLES
        for symbol, extended, start, prefix in subframe_grid(mbsfn, config.mbsfn_two):
            first = base + start + prefix - config.advance
            placed.append((subframe, symbol, mbsfn, extended, first, prefix))

    # the last window of a frame is followed by the first one of the next frame
    windows = []
    for index, (subframe, symbol, mbsfn, extended, first, prefix) in enumerate(placed):
        if index + 1 < len(placed):
            next_first = placed[index + 1][4]
        else:
            next_first = placed[0][4] + FRAME_SAMPLES
        deadline = next_first - (first + WINDOW_SAMPLES) + WINDOW_SAMPLES // 2
        windows.append(Window(subframe, symbol, mbsfn, extended, first, prefix, deadline))
    return windows


def find_window(windows, subframe, symbol):
    for window in windows:
        if window.subframe == subframe and window.symbol == symbol:
            return window
    raise KeyError(f"no window for subframe {subframe} symbol {symbol}")
