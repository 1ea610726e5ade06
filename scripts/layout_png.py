#!/usr/bin/env python3
"""Draw a placed database as a small PNG: macros, cells coloured by unit, pins.

Fill, tap and decap cells are left out, so that a filled database shows its
logic as a placed one does.
"""

import argparse
import pathlib
import struct
import subprocess
import sys
import tempfile
import zlib

import numpy

DUMP = r"""
read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(LAYOUT_OUT) w]
set die [$block getDieArea]
puts $out "D [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "M" : "C"}]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    set kind F
  }
  puts $out "$kind [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}] [$inst getName]"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $out "P [expr {double([$shape xMin]) / $dbu}] [expr {double([$shape yMin]) / $dbu}] [expr {double([$shape xMax]) / $dbu}] [expr {double([$shape yMax]) / $dbu}] [[$bterm getNet] getSigType]"
    }
  }
}
close $out
"""

# unit name prefixes and their colours; the first match wins
UNITS = [
    ("u_mac_array", (230, 140, 40)),
    ("u_gate_unit", (60, 170, 230)),
    ("u_state_port", (120, 200, 90)),
    ("g_buffer", (200, 200, 60)),
    ("u_bist", (190, 110, 200)),
    ("u_ctrl", (240, 90, 90)),
    ("u_act_broadcast", (230, 140, 40)),
    ("u_tile_fetch", (60, 170, 230)),
    ("u_noc_bridge", (240, 90, 90)),
    ("u_batch_former", (120, 200, 90)),
    ("u_stream_table", (200, 200, 60)),
    ("u_feat_decoder", (190, 110, 200)),
]
OTHER = (170, 170, 170)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height - 1, -1, -1))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b"")
    pathlib.Path(path).write_bytes(png)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--scale", type=float, default=4.0, help="pixels per um")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        script = pathlib.Path(folder) / "dump.tcl"
        listing = pathlib.Path(folder) / "layout.txt"
        script.write_text(DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)],
                                env={"LAYOUT_ODB": args.odb, "LAYOUT_OUT": str(listing),
                                     "PATH": "/usr/local/bin:/usr/bin:/bin"}, capture_output=True, text=True)
        if result.returncode != 0 or not listing.is_file():
            sys.exit(f"layout_png: could not read {args.odb}\n{result.stderr[-2000:]}")
        lines = listing.read_text().splitlines()

    scale = args.scale
    _, die_x, die_y = lines[0].split()
    width = int(float(die_x) * scale) + 1
    height = int(float(die_y) * scale) + 1
    image = numpy.full((height, width, 3), 25, dtype=numpy.uint8)

    def pixels(fields):
        x0, y0, x1, y1 = (float(value) * scale for value in fields[:4])
        return int(x0), int(y0), max(int(x1), int(x0) + 1), max(int(y1), int(y0) + 1)

    for line in lines[1:]:
        kind, *fields = line.split()
        x0, y0, x1, y1 = pixels(fields)
        if kind == "M":
            image[y0:y1, x0:x1] = (90, 90, 110)
            image[y0:y1, [x0, x1 - 1]] = (220, 220, 240)
            image[[y0, y1 - 1], x0:x1] = (220, 220, 240)
        elif kind == "C":
            name = fields[4]
            colour = next((rgb for prefix, rgb in UNITS if name.startswith(prefix)), OTHER)
            image[y0:y1, x0:x1] = colour
    for line in lines[1:]:
        kind, *fields = line.split()
        if kind == "P":
            x0, y0, x1, y1 = pixels(fields)
            if fields[4] in ("POWER", "GROUND"):
                continue
            image[max(y0 - 2, 0):y1 + 2, max(x0 - 1, 0):x1 + 1] = (255, 40, 40)
    write_png(args.png, image)
    print(f"layout_png: {args.png}, {width} x {height} px")


if __name__ == "__main__":
    main()
