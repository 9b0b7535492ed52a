"""Outline of the narrow derivative: lane, channels and band, from the freeze area and a placed top."""
import math
import re
import sys
import tomllib

TRACK = 0.42
SITE = 0.48
ROW = 3.78


def cell_area(def_path, lef_path):
    sizes = {name: float(width) * float(height)
             for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE ([\d.]+) BY ([\d.]+)",
                                                   open(lef_path).read(), re.S | re.M)}
    text = open(def_path).read()
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    area = 0.0
    for master in re.findall(r"^\s*- \S+ (\S+)", components, re.M):
        if master.startswith("sg13g2_fill"):
            continue
        if master.startswith("sg13g2_"):
            if master not in sizes:
                sys.exit(f"outline: no size for {master} in {lef_path}")
            area += sizes[master]
    if area == 0.0:
        sys.exit("outline: no standard cell found in " + def_path)
    return area


def main():
    freeze_area, netlist_area, pitch, channel_max, utilization, strip_rows, placed_max = map(float, sys.argv[1:8])
    top_def, cell_lef, limits = sys.argv[8:11]
    die_goal = next(goal["max"] for goal in tomllib.load(open(limits, "rb"))["goal"]
                    if goal["figure"] == "die_area_um2")

    # Lanes at a whole number of tracks, channels at most channel_max
    tracks = math.floor(pitch / TRACK + 1e-9)
    lane_pitch = round(tracks * TRACK, 2)
    sites = math.ceil((lane_pitch - channel_max) / SITE - 1e-9)
    width = round(sites * SITE, 2)
    channel = round(lane_pitch - width, 2)
    print(f"lane pitch {tracks} tracks, {lane_pitch:.2f} um; lane {sites} sites, {width:.2f} um; channel {channel:.2f} um")

    need = freeze_area / utilization
    rows = math.ceil(need / width / ROW - 1e-9)
    height = round(rows * ROW, 2)
    print(f"lane: {freeze_area:,.0f} um2 at {utilization:.2f} needs {need:,.0f} um2, so {need / width:.2f} um, "
          f"{rows} rows: {width:.2f} x {height:.2f} um, {width * height:,.0f} um2, "
          f"{100 * freeze_area / (width * height):.1f} % at the freeze")
    print(f"lane: the synthesized netlist's {netlist_area:,.0f} um2 fill {netlist_area / (width * height):.3f} of it")

    origin = TRACK
    die_width = math.ceil((origin + 4 * width + 3 * channel) / SITE - 1e-9) * SITE
    strip = strip_rows * ROW
    placed = cell_area(top_def, cell_lef)
    print(f"block: lanes from x = {origin:.2f} um, die {die_width:.2f} um wide; the placed top holds {placed:,.0f} um2")
    chosen = None
    for band_rows in range(50, 62):
        die_height = strip + height + band_rows * ROW
        die_area = die_width * die_height
        own = die_area - 4 * width * height
        fits = die_area <= die_goal
        print(f"band {band_rows} rows ({band_rows * ROW:.2f} um): die {die_width:.2f} x {die_height:.2f} um, "
              f"{die_area:,.0f} um2{'' if fits else ' over the goal'}, "
              f"{placed / own:.3f} of {own:,.0f} um2 of band and channels")
        if fits and placed / own <= placed_max:
            chosen = band_rows
    if chosen is None:
        sys.exit("outline: no band fits the die-area goal and the placed utilization")
    print(f"band: {chosen} rows, the most that the die-area goal of {die_goal:,.0f} um2 allows")


main()
