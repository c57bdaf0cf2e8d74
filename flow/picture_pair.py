# ==============================================================================
# picture_pair.py
# Two layouts side by side at one scale
# ==============================================================================
#
# Usage: picture_pair.py PNG SCALE DEF TITLE [DEF TITLE]...
#
# Each layout is drawn by flow/picture.py with its spares marked, at SCALE
# pixels per um, and the pictures are set side by side, tops aligned, on a
# white canvas.

import os
import subprocess
import sys
import tempfile

import klayout.lay as lay

if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
    sys.exit("usage: picture_pair.py PNG SCALE DEF TITLE [DEF TITLE]...")
png_file, scale = sys.argv[1], sys.argv[2]
layouts = list(zip(sys.argv[3::2], sys.argv[4::2]))
here = os.path.dirname(os.path.abspath(__file__))
GAP = 12
WHITE = 0xffffffff

parts = []
with tempfile.TemporaryDirectory() as work:
    for number, (def_file, title) in enumerate(layouts):
        part = os.path.join(work, f"part{number}.png")
        environment = dict(os.environ, PICTURE_SCALE=scale, PICTURE_TITLE=title, PICTURE_SPARES="1")
        result = subprocess.run([sys.executable, os.path.join(here, "picture.py"), def_file, part],
                                env=environment, capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or not os.path.isfile(part):
            sys.exit(f"picture_pair: picture.py failed on {def_file}:\n{result.stderr[-2000:]}")
        parts.append(lay.PixelBuffer.read_png(part))

width = sum(part.width() for part in parts) + GAP * (len(parts) - 1)
height = max(part.height() for part in parts)
canvas = lay.PixelBuffer(width, height)
canvas.fill(WHITE)
left = 0
for part in parts:
    for y in range(part.height()):
        for x in range(part.width()):
            canvas.set_pixel(left + x, y, part.pixel(x, y))
    left += part.width() + GAP
canvas.write_png(png_file)
print(f"picture_pair: wrote {png_file}, {width} x {height} px")
