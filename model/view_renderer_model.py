from dataclasses import dataclass, field

ROW_PIXELS = 1920
FRAME_ROWS = 1080
PANEL_WIDTH = 2 * ROW_PIXELS
VIEWS = 8
CHANNEL_SHIFTS = (20, 10, 0)


@dataclass
class Settings:
    gain: tuple = field(default_factory=lambda: (0,) * VIEWS)
    depth_zero: int = 128
    shift: int = 4
    phase: int = 0
    view_step: int = 0x2000
    line_step: int = 0x2000

    def __post_init__(self):
        self.gain = tuple(self.gain)
        if len(self.gain) != VIEWS:
            raise ValueError("gain needs one entry per view")
        for gain in self.gain:
            if not -128 <= gain <= 127:
                raise ValueError(f"gain {gain} is not signed 8-bit")
        limits = {"depth_zero": 0xFF, "shift": 0xF, "phase": 0xFFFF, "view_step": 0xFFFF, "line_step": 0xFFFF}
        for name, top in limits.items():
            value = getattr(self, name)
            if not 0 <= value <= top:
                raise ValueError(f"{name} {value} out of range")


def clamp(value, low, high):
    return low if value < low else high if value > high else value


# disparity and target

def disparity(depth, gain, depth_zero, shift):
    product = gain * (depth - depth_zero)
    return clamp(product >> shift, -128, 127)


def target(x, d):
    return x + ((d + 8) >> 4)


# lane warp

def scan_forward(disparities):
    width = len(disparities)
    row = [0] * width
    furthest = -1
    last = None
    for x, d in enumerate(disparities):
        t = target(x, d)
        if t <= furthest:
            continue
        fill = d if furthest == -1 else min(last, d)
        for p in range(max(furthest + 1, 0), min(t, width)):
            row[p] = fill
        if 0 <= t < width:
            row[t] = d

        # a target past the row end writes no value of its own, but it still
        # fills the holes up to the row end and moves the furthest position
        furthest = t
        last = d

    if last is None:
        return [0] * width
    for p in range(max(furthest + 1, 0), width):
        row[p] = last
    return row


def scan_reverse(disparities):
    width = len(disparities)
    row = [0] * width
    furthest = width
    last = None
    for x in range(width - 1, -1, -1):
        d = disparities[x]
        t = target(x, d)
        if t >= furthest:
            continue
        fill = d if furthest == width else max(last, d)
        for p in range(max(t + 1, 0), min(furthest, width)):
            row[p] = fill
        if 0 <= t < width:
            row[t] = d
        furthest = t
        last = d

    if last is None:
        return [0] * width
    for p in range(min(furthest, width)):
        row[p] = last
    return row


def warp_view(depths, gain, depth_zero, shift):
    disparities = [disparity(depth, gain, depth_zero, shift) for depth in depths]
    if gain >= 0:
        return scan_forward(disparities)
    return scan_reverse(disparities)


def warp_row(depths, settings):
    return [warp_view(depths, settings.gain[v], settings.depth_zero, settings.shift) for v in range(VIEWS)]


# view map

def view_of(x, y, subpixel, settings):
    acc = (settings.phase + (3 * x + subpixel) * settings.view_step + y * settings.line_step) & 0xFFFF
    return acc >> 13


# sampling

def channel(rgb, subpixel):
    return (rgb >> CHANNEL_SHIFTS[subpixel]) & 0x3FF


def bilinear(a, b, c, d, fx, fy):
    top = 16 * a + fx * (b - a)
    bottom = 16 * c + fx * (d - c)
    out256 = 16 * top + fy * (bottom - top)
    return (out256 + 128) >> 8


def sample(x, y, d, upper, lower):
    x16 = 8 * x - d
    ix = x16 >> 4
    fx = x16 & 15
    fy = 8 if y & 1 else 0
    last = len(upper) - 1
    a_x = clamp(ix, 0, last)
    b_x = clamp(ix + 1, 0, last)
    return bilinear(upper[a_x], upper[b_x], lower[a_x], lower[b_x], fx, fy)


# row pair

def render_row_pair(row, upper_rgb, lower_rgb, views, settings):
    upper = [[channel(rgb, s) for rgb in upper_rgb] for s in range(3)]
    lower = [[channel(rgb, s) for rgb in lower_rgb] for s in range(3)]
    width = 2 * len(upper_rgb)
    pixels = []
    for y in (2 * row, 2 * row + 1):
        for x in range(width):
            rgb = 0
            for s in range(3):
                d = views[view_of(x, y, s, settings)][x >> 1]
                rgb |= sample(x, y, d, upper[s], lower[s]) << CHANNEL_SHIFTS[s]
            pixels.append((int(x == 0 and y == 0), int(x == 0), rgb))
    return pixels


# rows and frames

# rows after the frame's last row are dropped until the next frame start
def close_row(frame, pixels):
    if pixels and len(frame) < FRAME_ROWS:
        pixels = pixels + [pixels[-1]] * (ROW_PIXELS - len(pixels))
        frame.append(([p[0] for p in pixels], [p[1] for p in pixels]))


def assemble_frames(video_events):
    frames = []
    frame = None
    pixels = None
    for frame_start, line_start, rgb, depth in video_events:

        # frame_start opens a line even without line_start
        if frame_start:
            if frame is not None:
                close_row(frame, pixels)
                frames.append(frame)
            frame = []
            pixels = [(rgb, depth)]
        elif frame is None:
            continue
        elif line_start:
            close_row(frame, pixels)
            pixels = [(rgb, depth)]
        elif pixels is not None:
            pixels.append((rgb, depth))

        if pixels is not None and len(pixels) == ROW_PIXELS:
            close_row(frame, pixels)
            pixels = None
    return frames


# the last entry stays in force for later frames, as the registers do
def settings_for(settings_per_frame, index):
    if not settings_per_frame:
        return Settings()
    chosen = settings_per_frame[min(index, len(settings_per_frame) - 1)]
    if isinstance(chosen, dict):
        return Settings(**chosen)
    return chosen


def render_frame(rows, settings):
    views = [warp_row(depths, settings) for _, depths in rows]
    pixels = []
    for r, (colors, _) in enumerate(rows):
        lower = rows[r + 1][0] if r + 1 < len(rows) else colors
        pixels.extend(render_row_pair(r, colors, lower, views[r], settings))
    return pixels


def render(video_events, settings_per_frame=None):
    frames = assemble_frames(video_events)
    return [render_frame(rows, settings_for(settings_per_frame, f)) for f, rows in enumerate(frames)]
