#!/usr/bin/env python3
# Usage: scripts/picture_draw.py BOXES PNG --kind block|clock|pair [--title TEXT]
#          [--width 800] [--block-boxes BOXES]
# Draws a box list of scripts/picture_boxes.tcl. Cells are drawn as a raster, each pixel
# in the colour of the group with most cell area in it, so that units stay readable at a
# few pixels per micron. ImageMagick renders the outlines and text.
import argparse
import os
import subprocess
import sys
import tempfile

import numpy

unit_colors = {
    "u_pixel_port": "#000075", "u_slope_unit": "#42d4f4", "u_reciprocal": "#9a6324",
    "u_coef_buffer": "#fabed4", "u_dot_unit": "#f032e6", "u_accumulator": "#e6194b",
    "u_output_unit": "#469990", "u_result_chain": "#808000", "u_table": "#800000",
    "u_gain_estimator": "#4363d8", "u_regs": "#f58231", "u_ring_node": "#911eb4",
    "reset_synchronizers": "#dcbeff",
    "clock_tree": "#202020", "hold_buffers": "#a9a9a9", "port_buffers": "#ffe119",
    "repair_buffers": "#aaffc3", "pair_cells": "#000000"}
other_color = "#bfef45"
legend_width = 230
margin = 12
title_height = 26
font = "DejaVu-Sans"


def read_boxes(path):
    items = []
    for line in open(path):
        fields = line.split()
        if fields:
            items.append(fields)
    return items


def rgb(color):
    return [int(color[index:index + 2], 16) for index in (1, 3, 5)]


def quote(text):
    return "'" + text.replace("'", "") + "'"


class Canvas:
    """Die coordinates in um to pixels, y upwards."""

    def __init__(self, die, width):
        self.x0, self.y0, x1, y1 = die
        self.plot_width = width - legend_width - 2 * margin
        self.scale = self.plot_width / (x1 - self.x0)
        self.plot_height = int(round((y1 - self.y0) * self.scale))
        self.width = width
        self.height = max(self.plot_height + title_height + 2 * margin, 360)
        self.top = title_height + margin
        self.commands = [f"viewbox 0 0 {self.width} {self.height}", "fill white",
                         f"rectangle 0,0 {self.width},{self.height}"]

    def fit(self, bottom):
        """Makes the picture tall enough for a legend that ends at bottom."""
        if bottom + margin > self.height:
            self.height = int(bottom + margin)
            self.commands[0] = f"viewbox 0 0 {self.width} {self.height}"
            self.commands[2] = f"rectangle 0,0 {self.width},{self.height}"

    def point(self, x, y):
        return (margin + (x - self.x0) * self.scale,
                self.top + self.plot_height - (y - self.y0) * self.scale)

    def rectangle(self, box, fill="none", stroke="none", width=1.0, least=0.0):
        left, bottom = self.point(box[0], box[1])
        right, top = self.point(box[2], box[3])
        if right - left < least:
            middle = (left + right) / 2
            left, right = middle - least / 2, middle + least / 2
        if bottom - top < least:
            middle = (top + bottom) / 2
            top, bottom = middle - least / 2, middle + least / 2
        self.commands += [f"fill {quote(fill)}", f"stroke {quote(stroke)}", f"stroke-width {width}",
                          f"rectangle {left:.2f},{top:.2f} {right:.2f},{bottom:.2f}"]

    def line(self, x0, y0, x1, y1, color, width):
        a, b = self.point(x0, y0)
        c, d = self.point(x1, y1)
        self.commands += ["fill none", f"stroke {quote(color)}", f"stroke-width {width}",
                          f"line {a:.2f},{b:.2f} {c:.2f},{d:.2f}"]

    def dot(self, x, y, color, radius):
        a, b = self.point(x, y)
        self.commands += [f"fill {quote(color)}", "stroke none",
                          f"circle {a:.2f},{b:.2f} {a + radius:.2f},{b:.2f}"]

    def text(self, x, y, text, size=12, color="#000000"):
        self.commands += ["stroke none", f"fill {quote(color)}", f"font {quote(font)}",
                          f"font-size {size}", f"text {x:.1f},{y:.1f} {quote(text)}"]

    def swatch(self, x, y, color, label, size=12):
        self.commands += [f"fill {quote(color)}", "stroke '#404040'", "stroke-width 0.5",
                          f"rectangle {x},{y - 10} {x + 12},{y}"]
        self.text(x + 18, y, label, size)

    def raster(self, boxes, group_colors, background="#ffffff"):
        """Each pixel in the colour of the group with most area in it, if a quarter is covered."""
        width, height = self.plot_width, self.plot_height
        groups = list(group_colors)
        area = numpy.zeros((len(groups), height, width))
        for group, (x0, y0, x1, y1) in boxes:
            left, top = self.point(x0, y1)
            right, bottom = self.point(x1, y0)
            left, top = left - margin, top - self.top
            right, bottom = right - margin, bottom - self.top
            columns = numpy.arange(max(int(left), 0), min(int(numpy.ceil(right)), width))
            rows = numpy.arange(max(int(top), 0), min(int(numpy.ceil(bottom)), height))
            if not len(columns) or not len(rows):
                continue
            across = numpy.minimum(columns + 1, right) - numpy.maximum(columns, left)
            down = numpy.minimum(rows + 1, bottom) - numpy.maximum(rows, top)
            area[groups.index(group), rows[0]:rows[-1] + 1, columns[0]:columns[-1] + 1] += numpy.outer(down, across)
        image = numpy.empty((height, width, 3), dtype=numpy.uint8)
        image[:, :] = rgb(background)
        covered = area.sum(axis=0) >= 0.25
        dominant = area.argmax(axis=0)
        for index, group in enumerate(groups):
            image[covered & (dominant == index)] = rgb(group_colors[group])
        handle, path = tempfile.mkstemp(suffix=".ppm")
        with os.fdopen(handle, "wb") as stream:
            stream.write(f"P6 {width} {height} 255\n".encode() + image.tobytes())
        self.commands.append(f"image over {margin},{self.top} {width},{height} {quote(path)}")
        return path

    def save(self, png):
        handle, path = tempfile.mkstemp(suffix=".mvg")
        with os.fdopen(handle, "w") as stream:
            stream.write("\n".join(self.commands) + "\n")
        subprocess.run(["convert", "-size", f"{self.width}x{self.height}", f"mvg:{path}",
                        "-depth", "8", "-strip", png], check=True)
        os.remove(path)


def color_of(group):
    return unit_colors.get(group, other_color)


def label_of(group):
    return group.replace("_", " ") if not group.startswith("u_") else group


def ramp(fraction):
    """Blue through green and yellow to red."""
    stops = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.5, (102, 189, 99)),
             (0.75, (253, 174, 97)), (1.0, (215, 48, 39))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (start, low), (end, high) in zip(stops, stops[1:]):
        if fraction <= end:
            part = (fraction - start) / (end - start)
            return "#" + "".join(f"{round(a + (b - a) * part):02x}" for a, b in zip(low, high))
    return "#d73027"


def place_boxes(items, instance):
    """Boxes of the block's own list, moved into an instance of the pair."""
    x0, y0, x1, y1, orient = float(instance[2]), float(instance[3]), float(instance[4]), float(instance[5]), instance[6]
    die = next(item for item in items if item[0] == "die")
    width, height = float(die[4]) - float(die[2]), float(die[5]) - float(die[3])
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")
    for item in items:
        a, b, c, d = (float(value) for value in item[2:6])
        if flip_x:
            a, c = width - c, width - a
        if flip_y:
            b, d = height - d, height - b
        yield item, (x0 + a, y0 + b, x0 + c, y0 + d)


def draw_block(items, canvas, title):
    cells = [(item[1], tuple(float(value) for value in item[2:6])) for item in items if item[0] == "cell"]
    counts = {}
    for group, _ in cells:
        counts[group] = counts.get(group, 0) + 1
    groups = sorted(counts, key=lambda group: (not group.startswith("u_"), -counts[group]))
    temporary = canvas.raster(cells, {group: color_of(group) for group in groups})
    for item in items:
        if item[0] == "macro":
            canvas.rectangle([float(value) for value in item[2:6]], fill="#ececec", stroke="#202020", width=1.5)
        elif item[0] == "pin":
            canvas.rectangle([float(value) for value in item[2:6]], fill="#000000", least=2.5)
    die = next(item for item in items if item[0] == "die")
    canvas.rectangle([float(value) for value in die[2:6]], stroke="#000000", width=1.5)
    canvas.text(margin, 18, title, 14)
    x = canvas.width - legend_width + 4
    y = canvas.top + 10
    canvas.text(x, y, "cells by unit (count)", 12)
    for group in groups:
        y += 17
        canvas.swatch(x, y, color_of(group), f"{label_of(group)} ({counts[group]})", 11)
    y += 17
    canvas.commands += ["fill '#ececec'", "stroke '#202020'", "stroke-width 1.5", f"rectangle {x},{y - 10} {x + 12},{y}"]
    canvas.text(x + 18, y, "memory macro", 11)
    y += 17
    canvas.swatch(x, y, "#000000", "signal pin", 11)
    y += 20
    canvas.text(x, y, "power grid, taps and fill not drawn", 10, "#404040")
    canvas.fit(y)
    return [temporary]


def draw_clock(items, canvas, title):
    sinks = [item for item in items if item[0] in ("sink", "macro_sink")]
    if not sinks:
        sys.exit("picture_draw: no clock sinks in the box list")
    times = [float(item[6]) for item in sinks]
    low, high = min(times), max(times)
    note = " ".join(next((item[1:] for item in items if item[0] == "note"), []))
    for item in items:
        if item[0] == "macro":
            canvas.rectangle([float(value) for value in item[2:6]], fill="#f2f2f2", stroke="#606060", width=1.0)
    for item in items:
        if item[0] == "flight":
            canvas.line(*(float(value) for value in item[2:6]), "#9a9a9a", 0.4)
    drivers = [item for item in items if item[0] == "driver"]
    for item in drivers:
        canvas.rectangle([float(value) for value in item[2:6]], fill="#000000", least=3.0)
    for item in sorted(sinks, key=lambda item: float(item[6])):
        x = (float(item[2]) + float(item[4])) / 2
        y = (float(item[3]) + float(item[5])) / 2
        color = ramp((float(item[6]) - low) / max(high - low, 1e-9))
        if item[0] == "macro_sink":
            canvas.rectangle([x - 1.2, y - 1.2, x + 1.2, y + 1.2], fill=color, stroke="#000000", width=1.0)
        else:
            canvas.dot(x, y, color, 1.6)
    die = next(item for item in items if item[0] == "die")
    canvas.rectangle([float(value) for value in die[2:6]], stroke="#000000", width=1.5)
    canvas.text(margin, 18, title, 14)
    x = canvas.width - legend_width + 4
    y = canvas.top + 10
    heading, _, source = note.partition(", ")
    canvas.text(x, y, heading, 12)
    canvas.text(x, y + 15, source, 10)
    canvas.text(x, y + 28, "late rising edge from the clock pin, no derate", 10)
    y += 44
    steps = 60
    for step in range(steps):
        canvas.commands += [f"fill {quote(ramp(1 - step / (steps - 1)))}", "stroke none",
                            f"rectangle {x},{y + step * 3} {x + 18},{y + step * 3 + 3}"]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        canvas.text(x + 24, y + (1 - fraction) * (steps - 1) * 3 + 5, f"{low + fraction * (high - low):.0f} ps", 11)
    y += steps * 3 + 22
    registers = sum(1 for item in sinks if item[0] == "sink")
    macros = len(sinks) - registers
    canvas.commands += ["fill '#66bd63'", "stroke none", f"circle {x + 6},{y - 4} {x + 8},{y - 4}"]
    canvas.text(x + 18, y, f"register ({registers})", 11)
    y += 17
    canvas.commands += ["fill '#66bd63'", "stroke '#000000'", "stroke-width 1", f"rectangle {x + 2},{y - 8} {x + 10},{y}"]
    canvas.text(x + 18, y, f"memory clock pin ({macros})", 11)
    y += 17
    canvas.commands += ["fill '#000000'", "stroke none", f"rectangle {x + 4},{y - 6} {x + 8},{y - 2}"]
    canvas.text(x + 18, y, f"buffer or clock gate ({len(drivers)})", 11)
    y += 17
    canvas.commands += ["stroke '#9a9a9a'", "stroke-width 1", f"line {x},{y - 4} {x + 12},{y - 4}"]
    canvas.text(x + 18, y, "driver to load", 11)
    y += 20
    canvas.text(x, y, f"insertion {low:.1f} to {high:.1f} ps", 11)
    canvas.fit(y)
    return []


def draw_pair(items, canvas, title, block_items):
    instances = [item for item in items if item[0] == "macro" and item[1] == "talca_wfs"]
    cells = [(item[1], tuple(float(value) for value in item[2:6])) for item in items if item[0] == "cell"]
    outlines = []
    if block_items:
        for instance in instances:
            for item, box in place_boxes(block_items, instance):
                if item[0] == "cell":
                    cells.append((item[1], box))
                elif item[0] == "macro":
                    outlines.append(box)
    counts = {}
    for group, _ in cells:
        counts[group] = counts.get(group, 0) + 1
    groups = sorted(counts, key=lambda group: (group != "pair_cells", not group.startswith("u_"), -counts[group]))
    temporary = canvas.raster(cells, {group: color_of(group) for group in groups})
    for box in outlines:
        canvas.rectangle(box, fill="#ececec", stroke="#202020", width=1.0)
    # The pair's own cells are few and small, so they are drawn again over the raster.
    for group, box in cells:
        if group == "pair_cells":
            canvas.rectangle(box, fill="#000000", least=2.0)
    for item in items:
        if item[0] == "macro" and item[1] != "talca_wfs":
            canvas.rectangle([float(value) for value in item[2:6]], fill="#ececec", stroke="#202020", width=1.0)
        elif item[0] == "pin":
            canvas.rectangle([float(value) for value in item[2:6]], fill="#d00000", least=2.5)
    for instance in instances:
        box = [float(value) for value in instance[2:6]]
        canvas.rectangle(box, stroke="#000000", width=2.0)
        left, top = canvas.point(box[0], box[3])
        canvas.text(left + 4, top + 14, f"{instance[7]} ({instance[6]})", 12)
    die = next(item for item in items if item[0] == "die")
    canvas.rectangle([float(value) for value in die[2:6]], stroke="#606060", width=1.0)
    canvas.text(margin, 18, title, 14)
    x = canvas.width - legend_width + 4
    y = canvas.top + 10
    canvas.text(x, y, "cells by unit, both instances", 12)
    for group in groups:
        y += 16
        label = "cells of the pair" if group == "pair_cells" else label_of(group)
        count = counts[group] if group == "pair_cells" else counts[group] // max(len(instances), 1)
        canvas.swatch(x, y, color_of(group), f"{label} ({count})", 10)
    y += 16
    canvas.commands += ["fill '#ececec'", "stroke '#202020'", "stroke-width 1", f"rectangle {x},{y - 10} {x + 12},{y}"]
    canvas.text(x + 18, y, "memory macro", 10)
    y += 16
    canvas.commands += ["fill none", "stroke '#000000'", "stroke-width 2", f"rectangle {x},{y - 10} {x + 12},{y}"]
    canvas.text(x + 18, y, "talca_wfs instance", 10)
    y += 16
    canvas.swatch(x, y, "#d00000", "pair pin", 10)
    y += 18
    canvas.text(x, y, "unit counts are for one instance", 9, "#404040")
    canvas.text(x, y + 12, "power grid, taps and fill not drawn", 9, "#404040")
    canvas.fit(y + 12)
    return [temporary]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--kind", choices=["block", "clock", "pair"], required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--block-boxes")
    arguments = parser.parse_args()

    items = read_boxes(arguments.boxes)
    die = next((item for item in items if item[0] == "die"), None)
    if die is None:
        sys.exit(f"picture_draw: no die in {arguments.boxes}")
    canvas = Canvas([float(value) for value in die[2:6]], arguments.width)
    if arguments.kind == "block":
        temporary = draw_block(items, canvas, arguments.title)
    elif arguments.kind == "clock":
        temporary = draw_clock(items, canvas, arguments.title)
    else:
        block_items = read_boxes(arguments.block_boxes) if arguments.block_boxes else []
        temporary = draw_pair(items, canvas, arguments.title, block_items)
    canvas.save(arguments.png)
    for path in temporary:
        os.remove(path)
    print(f"picture_draw: {arguments.png} {canvas.width} x {canvas.height}")


if __name__ == "__main__":
    main()
