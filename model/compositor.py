"""Compositor, line buffers and raster."""

BLACK = 0x8010

DEFAULT_VIDEO = {
    "h_active": 960,
    "h_total": 1100,
    "h_sync_start": 1004,
    "h_sync_end": 1026,
    "v_active": 1080,
    "v_total": 1125,
    "v_sync_start": 1084,
    "v_sync_end": 1089,
}


def colour_pixel(colour, x):
    """Pixel of a (Y, Cb, Cr) colour at output position x."""
    luma, cb, cr = colour
    return luma | ((cb if x % 2 == 0 else cr) << 8)


def decode_colour(value):
    """(Y, Cb, Cr) from BACKGROUND or W_BORDER bits 23:0."""
    return value & 0xFF, (value >> 8) & 0xFF, (value >> 16) & 0xFF


def decode_layer_order(value):
    return [(value >> (2 * layer)) & 3 for layer in range(4)]


def decode_window(position, alpha, border, image):
    """Window dict for compose_line from W_POSITION, W_ALPHA and W_BORDER."""
    return {
        "x": position & 0x7FF,
        "y": (position >> 16) & 0x7FF,
        "alpha": min(alpha & 0x1FF, 256),
        "visible": bool((alpha >> 16) & 1),
        "border_width": (border >> 24) & 0xF,
        "border": decode_colour(border),
        "image": image,
    }


def compose_line(y, line_width, background, layer_order, windows):
    """Output line y of line_width (2 * H_ACTIVE) pixels.

    The background and border chroma follow the parity of the output x.
    Ww and Hw are taken from the image itself. A window named at more than
    one layer is blended at each of them, and alpha above 256 counts as 256.
    """
    if len(layer_order) != 4 or len(windows) != 4:
        raise ValueError("layer_order and windows must each have four entries")
    line = [colour_pixel(background, x) for x in range(line_width)]
    luma = [p & 0xFF for p in line]
    chroma = [p >> 8 for p in line]

    for index in layer_order:
        window = windows[index]
        if window is None or not window["visible"] or not window["image"]:
            continue
        image = window["image"]
        height = len(image)
        row = y - window["y"]
        if not 0 <= row < height:
            continue
        pixels = image[row]
        width = len(image[0])
        left = window["x"]
        border = window["border_width"]
        alpha = min(window["alpha"], 256)
        edge_row = row < border or height - 1 - row < border

        for x in range(left, min(left + width, line_width)):
            column = x - left
            if edge_row or column < border or width - 1 - column < border:
                p = colour_pixel(window["border"], x)
            else:
                p = pixels[column]
            luma[x] = (alpha * (p & 0xFF) + (256 - alpha) * luma[x] + 128) >> 8
            chroma[x] = (alpha * (p >> 8) + (256 - alpha) * chroma[x] + 128) >> 8

    return [l | (c << 8) for l, c in zip(luma, chroma)]


def requested_line(v, video=DEFAULT_VIDEO):
    """Line requested at cycle H_ACTIVE of raster line v, or None."""
    line = (v + 2) % video["v_total"]
    return line if line < video["v_active"] else None


def line_buffer_slot(y, i):
    """(SRAM, address) of word i (pixels 2i and 2i + 1) of output line y."""
    return 2 * (y % 2) + (1 if i >= 512 else 0), i % 512


def sync_outputs(h, v, video=DEFAULT_VIDEO):
    """(vout_de, vout_hsync, vout_vsync) in cycle h of raster line v."""
    de = h < video["h_active"] and v < video["v_active"]
    hsync = video["h_sync_start"] <= h < video["h_sync_end"]
    vsync = video["v_sync_start"] <= v < video["v_sync_end"]
    return int(de), int(hsync), int(vsync)


def shown_line(v, reported, video=DEFAULT_VIDEO):
    """Pixels sent on active line v.

    reported maps each line number reported for its half to its pixels.
    A line missing from it is sent black.
    """
    line = reported.get(v)
    if line is None:
        return [BLACK] * (2 * video["h_active"])
    return list(line)


def pixel_pair(line, h):
    """(vout_pixel0, vout_pixel1) in cycle h of an active line."""
    return line[2 * h], line[2 * h + 1]
