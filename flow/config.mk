# DESIGN
DESIGN          := saffron_dir
RTL_FILE_LIST   ?= rtl/files.f
FLOW_BUILD      ?= build/$(DESIGN)
THREADS         ?= 8

# KIT
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
ASAP7_USE_VT    := LVT RVT SLVT
DONT_USE_CELLS  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# SYNTHESIS
SLOW_CORNER     := SS
FAST_CORNER     := FF
CLOCK_PERIOD_PS := 1250
SLVT_MAX_PCT    := 28

# FLOORPLAN
# The core holds 13,451 um2 of scan-inserted cells and 19,999 um2 of macros at 53%. The die is 1.6:1.
# Rows and M4 tracks line up every 2.16 um from the die's origin, so the core keeps that margin on the
# west and south edges, and the north margin takes up the difference (0.6 um).
DIE_WIDTH       := 322.368
DIE_HEIGHT      := 201.48
CORE_ORIGIN     := 2.16
CORE_WIDTH      := 317.844
CORE_HEIGHT     := 198.72
M7_TRACK_PITCH  := 0.064
M7_TRACK_OFFSET := 0.016
M7_RESERVE_EVERY := 3
MACRO_HALO      := 2.0
BANK_CHANNEL    := 24.0
NORTH_BAND      := 72.72

# SCAN
SCAN_CHAINS     := 16

# PLACEMENT
PLACE_DENSITY   := 0.62
TARGET_UTIL_PCT := 53
MAX_UTIL_PCT    := 60

# ROUTING
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
MIN_CLOCK_LAYER   := M4
