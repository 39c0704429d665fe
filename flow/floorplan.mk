# Outline sizes, written by scripts/floorplan.py from the first synthesis.
# Slice utilization 58.3%, flat utilization 51.1%.
SLICE_WIDTH           = 74.574
SLICE_HEIGHT          = 91.8
SLICE_CORE_MARGIN_X   = 0.54
SLICE_CORE_MARGIN_Y   = 0.54
SLICE_SRAM_SOUTH_BAND = 4.32
SLICE_PLACE_DENSITY   = 0.7
TOP_WIDTH             = 319.896
TOP_HEIGHT            = 213.3
TOP_STRIP_HEIGHT      = 16.2
TOP_EDGE_MARGIN       = 2.7
TOP_SLICE_CHANNEL     = 5.4
TOP_ROW_CHANNEL       = 10.8
TOP_PLACE_DENSITY     = 0.6
