"""Window pipeline: motion, edge-directed interpolation, blend and scaler."""

EDGE_DIRECTION_CHOICES = (3, 5, 7)
OUTPUT_BUFFERS = 3


def split(line):
    return [p & 0xFF for p in line], [p >> 8 for p in line]


def join(luma, chroma):
    return [y | (c << 8) for y, c in zip(luma, chroma)]


def motion_line(luma_now, luma_before, hist_old, threshold, shift, decay):
    """History h and along-line spread r of one field line.

    Returns (h, r). The saturating max(0, r[x - 1] - 1) reduces to
    r[x - 1] - 1 because h is never negative.
    """
    hist = []
    spread = []
    run = 0
    for now, before, old in zip(luma_now, luma_before, hist_old):
        level = min(15, max(0, abs(now - before) - threshold) >> shift)
        value = max(old - decay, level, 0)
        run = max(value, run - 1)
        hist.append(value)
        spread.append(run)
    return hist, spread


def spread_down(spread, above):
    """u[s] from r of line s and u[s - 1]."""
    return [max(r, u - 1) for r, u in zip(spread, above)]


def direction_order(edge_directions):
    if edge_directions not in EDGE_DIRECTION_CHOICES:
        raise ValueError(f"edge_directions must be one of {EDGE_DIRECTION_CHOICES}")
    order = [0]
    for k in range(1, (edge_directions - 1) // 2 + 1):
        order += [-k, k]
    return order


def chroma_offset(direction):
    if direction % 2 == 0:
        return direction
    return direction - (1 if direction > 0 else -1)


def spatial_line(above, below, edge_directions=5):
    """Edge-directed value of the missing line between field lines A and B.

    Either line may be None, and the spatial value is then the other line.
    """
    if above is None:
        return list(below)
    if below is None:
        return list(above)

    order = direction_order(edge_directions)
    luma_a, chroma_a = split(above)
    luma_b, chroma_b = split(below)
    width = len(above)
    line = []
    for x in range(width):
        best = 0
        best_cost = abs(luma_a[x] - luma_b[x])
        for d in order[1:]:
            reach = abs(d)
            if reach > x or x + reach > width - 1:
                continue
            cost = abs(luma_a[x + d] - luma_b[x - d])
            if cost < best_cost:
                best = d
                best_cost = cost

        e = chroma_offset(best)
        luma = (luma_a[x + best] + luma_b[x - best] + 1) >> 1
        chroma = (chroma_a[x + e] + chroma_b[x - e] + 1) >> 1
        line.append(luma | (chroma << 8))
    return line


def blend_line(spatial, woven, weights):
    """Missing line from the spatial value, the woven F(n-1) line and w."""
    line = []
    for s, t, w in zip(spatial, woven, weights):
        v = w + (w >> 3)
        luma = (v * (s & 0xFF) + (16 - v) * (t & 0xFF) + 8) >> 4
        chroma = (v * (s >> 8) + (16 - v) * (t >> 8) + 8) >> 4
        line.append(luma | (chroma << 8))
    return line


def _check_field(name, field, lines, width, limit):
    if len(field) != lines:
        raise ValueError(f"{name} has {len(field)} lines, expected {lines}")
    for k, line in enumerate(field):
        if len(line) != width:
            raise ValueError(f"{name} line {k} has {len(line)} pixels, expected {width}")
        if min(line) < 0 or max(line) > limit:
            raise ValueError(f"{name} line {k} holds a value outside 0..{limit}")


def frame_lines(fn, fn1, fn2, hist_in, parity, width, lines, threshold, shift,
                decay, edge_directions=5):
    """The 2L deinterlaced frame lines ahead of the scaler, and the new history.

    The model accepts any width of at least one pixel, so small cases can be
    worked by hand; the chip takes multiples of 32 only.
    """
    if parity not in (0, 1):
        raise ValueError("parity must be 0 (top) or 1 (bottom)")
    if lines < 1 or width < 1:
        raise ValueError("a field needs at least one line of one pixel")
    for name, field in (("fn", fn), ("fn1", fn1), ("fn2", fn2)):
        _check_field(name, field, lines, width, 0xFFFF)
    _check_field("hist_in", hist_in, lines, width, 15)
    if not (0 <= threshold <= 255 and 0 <= shift <= 3 and 0 <= decay <= 15):
        raise ValueError("threshold, shift or decay outside its W_MOTION field")
    direction_order(edge_directions)

    frame = []
    hist_out = []
    above_motion = [0] * width
    steps = lines + 1 if parity == 0 else lines
    for s in range(steps):
        above = fn[s - 1] if s >= 1 else None
        below = fn[s] if s <= lines - 1 else None

        # motion of B, spread from the line above
        if below is not None:
            hist, spread = motion_line(split(below)[0], split(fn2[s])[0],
                                       hist_in[s], threshold, shift, decay)
            hist_out.append(hist)
            motion = spread_down(spread, above_motion)
        else:
            motion = above_motion

        # missing line, then the existing line B
        if parity == 1 or s >= 1:
            woven = fn1[s - 1] if parity == 0 else fn1[s]
            spatial = spatial_line(above, below, edge_directions)
            frame.append(blend_line(spatial, woven, motion))
        if below is not None:
            frame.append(list(below))

        above_motion = motion
    return frame, hist_out


def scaler_phase(j, step):
    """Source frame line c_j and phase q_j of output line j."""
    position = j * step
    source = -(-position // 4096)
    return source, (4096 * source - position) >> 8


def scale(frame, height, scale):
    """The H output lines from the frame lines, and whether all were produced.

    Steps below 4,096 are outside W_SCALE's range and raise ValueError,
    because one frame line would then have to give two output lines.
    """
    if scale < 4096:
        raise ValueError("W_SCALE must be at least 4096")
    out_lines = []
    for j in range(height):
        source, phase = scaler_phase(j, scale)
        if source > len(frame) - 1:
            return out_lines, False
        nearer = frame[source]
        if phase == 0:
            out_lines.append(list(nearer))
            continue
        farther = frame[source - 1]
        line = []
        for p, q in zip(farther, nearer):
            luma = (phase * (p & 0xFF) + (16 - phase) * (q & 0xFF) + 8) >> 4
            chroma = (phase * (p >> 8) + (16 - phase) * (q >> 8) + 8) >> 4
            line.append(luma | (chroma << 8))
        out_lines.append(line)
    return out_lines, True


# process_field takes a parameter named scale, which hides the function
_vertical_scale = scale


def process_field(fn, fn1, fn2, hist_in, parity, width, lines, height, scale,
                  threshold, shift, decay, edge_directions=5):
    """One field: output image, new history and the completion flag.

    An incomplete output (c_j > 2L - 1) still writes the whole history,
    because every step runs and writes its line.
    """
    frame, hist_out = frame_lines(fn, fn1, fn2, hist_in, parity, width, lines,
                                  threshold, shift, decay, edge_directions)
    out_lines, complete = _vertical_scale(frame, height, scale)
    return out_lines, hist_out, complete


def next_buffer(newest, latched):
    """Output buffer (0 to 2) for the next field of a window.

    newest is the window's newest completed buffer and latched the one the
    compositor holds, each None when there is none.
    """
    return min(set(range(OUTPUT_BUFFERS)) - {newest, latched})
