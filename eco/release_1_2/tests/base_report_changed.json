{
  "name": "fsr_slice",
  "figures": {
    "synth_cells": 41265,
    "placed_cells": 48556,
    "cell_area_um2": 8611.01,
    "core_area_um2": 29303.5,
    "die_area_um2": 30591.6,
    "wire_length_um": 435307,
    "setup_slack_ns": 0.041912,
    "hold_slack_ns": 0.010841
  }
}
