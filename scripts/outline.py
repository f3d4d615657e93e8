#!/usr/bin/env python3
"""Outline of the top and the partition from the measured cell areas of both levels."""
import argparse
import json
import math
from pathlib import Path

SITE_X, SITE_Y = 0.48, 3.78
SRAM = {  # width, height in um, from the kit's LEF
    "RM_IHPSG13_2P_256x32_c2_bm_bist": (702.83, 136.97),
    "RM_IHPSG13_2P_512x32_c2_bm_bist": (685.49, 219.77),
    "RM_IHPSG13_1P_512x64_c2_bm_bist": (784.48, 191.34),
    "RM_IHPSG13_2P_512x16_c2_bm_bist": (402.61, 219.77),
}
TOP_UTILIZATION = 0.52
CHAN_UTILIZATION = 0.54
SRAM_HALO = 20.0
BAND_CHANNEL = 50.0
COLUMN_CHANNEL = 70.0
TILE_GAP = 20.0
FOOT_LEAST = 60.0
INSTANCES = 4


def snap(value, step, up=False):
    return (math.ceil if up else math.floor)(value / step - 1e-9) * step


def area(macros):
    return sum(SRAM[name][0] * SRAM[name][1] * count for name, count in macros.items() if name in SRAM)


def outline(chan, top):
    chan_core = chan["cell_area_um2"] / CHAN_UTILIZATION + area(chan["macros"])
    top_fixed = top["cell_area_um2"] / TOP_UTILIZATION + area(top["macros"]) + INSTANCES * chan_core
    # core W x H with W = 4H/3, less the keep-out square of H/3: (4/3 - 1/9) H^2 = 11/9 H^2
    height = snap(math.sqrt(top_fixed * 9 / 11), SITE_Y, up=True)
    width = snap(height * 4 / 3, SITE_X, up=True)
    keepout = snap(height / 3, SITE_X, up=True)
    bank_width, bank_height = SRAM["RM_IHPSG13_2P_256x32_c2_bm_bist"]
    west_column = snap(bank_width + SRAM_HALO, SITE_X, up=True)
    chan_width = snap((width - west_column) / 2, SITE_X)
    chan_height = snap(chan_core / chan_width, SITE_Y, up=True)
    band = height - 2 * chan_height
    band_tile = 2 * bank_height + BAND_CHANNEL + 2 * SRAM_HALO
    column_foot = height - keepout - 3 * (2 * bank_height + COLUMN_CHANNEL) - 2 * TILE_GAP
    return {
        "chan_cell_area_um2": chan["cell_area_um2"],
        "chan_core_area_um2": round(chan_core),
        "top_cell_area_um2": top["cell_area_um2"],
        "top_width": round(width, 2), "top_height": round(height, 2), "keepout": round(keepout, 2),
        "west_column": round(west_column, 2), "chan_width": round(chan_width, 2), "chan_height": round(chan_height, 2),
        "band_height": round(band, 2), "band_tile_height": round(band_tile, 2),
        "band_fits": band >= band_tile,
        "column_foot": round(column_foot, 2),
        "column_fits": column_foot >= FOOT_LEAST,
        "chan_pin_from": round(snap(bank_width + SRAM_HALO, SITE_X, up=True), 2),
        "chan_free_utilization": round(chan["cell_area_um2"] / (chan_width * chan_height - area(chan["macros"])), 4),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("chan_cells")
    parser.add_argument("top_cells")
    parser.add_argument("-o", "--output", required=True, help="Tcl settings; a JSON copy is written beside it")
    args = parser.parse_args()
    found = outline(json.loads(Path(args.chan_cells).read_text()), json.loads(Path(args.top_cells).read_text()))
    out = Path(args.output)
    out.with_suffix(".json").write_text(json.dumps(found, indent=2) + "\n")
    out.write_text("".join(f"set {key} {value if not isinstance(value, bool) else int(value)}\n" for key, value in found.items()))
    print(json.dumps(found, indent=2))
    if not found["column_fits"]:
        raise SystemExit(f"the west column leaves {found['column_foot']} um above the keep-out for the sample pins, under {FOOT_LEAST}")
    if not found["band_fits"]:
        raise SystemExit(f"the middle band ({found['band_height']} um) is lower than a bank tile ({found['band_tile_height']} um)")


if __name__ == "__main__":
    main()
