# ----------------------------------------------------------------------------
# picture_view.py    KLayout drawing of boxes, text and legends
# ----------------------------------------------------------------------------

import functools

import klayout.db as db
import klayout.lay as lay
import numpy

INK   = 0x000000
PAPER = 0xFFFFFF

# Boxes of about a pixel are drawn at three times the size and averaged,
# so that the draw order of neighbouring colours does not show
OVERSAMPLING = 3


class Picture:
    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.styles = []
        self.texts = []
        self.rasters = []

    def layer(self, fill, frame, pattern=0, width=None):
        """A new layer drawn over every earlier one, its frame width in pixels"""
        number = len(self.styles) + 1
        self.styles.append((number, fill, frame, pattern, width))
        return self.layout.layer(number, 0)

    def box(self, layer, box):
        self.top.shapes(layer).insert(box)

    def text(self, string, x, y):
        """Text with its lower left corner at (x, y)"""
        self.texts.append((string, x, y, False))

    def vertical_label(self, string, x, y):
        """Text reading upwards, centred on (x, y)"""
        self.texts.append((string, x, y, True))

    def raster(self, origin, edges_x, edges_y, colours):
        """Grid of colours on cell edges offset by origin, -1 for none"""
        self.rasters.append((origin, edges_x, edges_y, colours))

    def save(self, path, frame, width):
        height = int(round(width * frame.height() / frame.width()))
        view = new_view(self.layout, self.styles, OVERSAMPLING)
        pixels = view.get_pixels_with_options(width, height, 0, OVERSAMPLING, 0, frame)

        # Rasters fill only what the view left blank, so outlines stay on top
        scale_x = width / frame.width()
        scale_y = height / frame.height()
        for origin, edges_x, edges_y, colours in self.rasters:
            centres_x = frame.left + (numpy.arange(width) + 0.5) / scale_x - origin.x
            centres_y = frame.top - (numpy.arange(height) + 0.5) / scale_y - origin.y
            columns = numpy.searchsorted(edges_x, centres_x, side="right") - 1
            rows = numpy.searchsorted(edges_y, centres_y, side="right") - 1
            inside_x = numpy.nonzero((columns >= 0) & (columns < colours.shape[1]))[0].tolist()
            inside_y = numpy.nonzero((rows >= 0) & (rows < colours.shape[0]))[0].tolist()
            for target_y in inside_y:
                line = colours[rows[target_y]][numpy.clip(columns, 0, colours.shape[1] - 1)].tolist()
                for target_x in inside_x:
                    colour = line[target_x]
                    if colour >= 0 and pixels.pixel(target_x, target_y) & 0xFFFFFF == PAPER:
                        pixels.set_pixel(target_x, target_y, 0xFF000000 | colour)

        # Text is painted into the image, because the view turns no bitmap font
        # and marks every text origin with a dot
        for string, x, y, vertical in self.texts:
            ink = text_pixels(string)
            anchor_x = int(round((x - frame.left) * width / frame.width()))
            anchor_y = int(round((frame.top - y) * height / frame.height()))
            left = min(column for column, row in ink)
            right = max(column for column, row in ink)
            top = min(row for column, row in ink)
            bottom = max(row for column, row in ink)
            for column, row in ink:
                if vertical:
                    target_x = anchor_x + row - (top + bottom) // 2
                    target_y = anchor_y - column + (left + right) // 2
                else:
                    target_x = anchor_x + column
                    target_y = anchor_y + row
                if 0 <= target_x < width and 0 <= target_y < height:
                    pixels.set_pixel(target_x, target_y, 0xFF000000 | INK)
        pixels.write_png(path)
        return height


def new_view(layout, styles, oversampling=1):
    view = lay.LayoutView()
    view.set_config("background-color", f"#{PAPER:06x}")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("text-font", "0")
    view.set_config("default-font-size", "1")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()
    for number, fill, frame, pattern, width in styles:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = pattern
        properties.width = 1 if width is None else width * oversampling
        view.insert_layer(view.end_layers(), properties)
    return view


def text_pixels(string):
    """Ink pixels of one line of text, as (column, row) from its origin"""
    origin = rendered_ink("")
    if len(origin) != 1:
        raise ValueError(f"text origin drawn as {len(origin)} pixels")
    origin_column, origin_row = next(iter(origin))
    ink = rendered_ink(string) - {(origin_column, origin_row)}
    if not ink:
        raise ValueError(f"no pixels for text {string!r}")
    return [(column - origin_column, row - origin_row) for column, row in ink]


@functools.lru_cache(maxsize=None)
def rendered_ink(string):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("label")
    top.shapes(layout.layer(1, 0)).insert(db.DText(string, db.DTrans(db.DVector(0, 0))))
    view = new_view(layout, [(1, INK, INK, 0, 1)])
    width = 12 * len(string) + 16
    pixels = view.get_pixels_with_options(width, 40, 0, 1, 0, db.DBox(-1, -20, width - 1, 20))
    return frozenset((column, row) for row in range(pixels.height()) for column in range(pixels.width())
                     if pixels.pixel(column, row) & 0xFFFFFF != PAPER)
