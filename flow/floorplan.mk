# Outline sizes, written by scripts/floorplan.py from the first synthesis.
# Slice 16520 logic cells and 2728 um2, top 27014 logic cells and 4350 um2.
# Slice utilization 55.7%, flat utilization 51.0%.
SLICE_WIDTH           = 77.868
SLICE_HEIGHT          = 96.12
SLICE_CORE_MARGIN_X   = 0.54
SLICE_CORE_MARGIN_Y   = 0.54
SLICE_SRAM_SOUTH_BAND = 4.32
SLICE_SRAM_GAP        = 0.288
SLICE_PLACE_DENSITY   = 0.68
TOP_WIDTH             = 333.072
TOP_HEIGHT            = 221.94
TOP_STRIP_HEIGHT      = 16.2
TOP_EDGE_MARGIN       = 2.7
TOP_SLICE_CHANNEL     = 5.4
TOP_ROW_CHANNEL       = 10.8
TOP_PLACE_DENSITY     = 0.6
