# ============================================================================
# common.mk : settings shared by the slice and the top
# ============================================================================

export PLATFORM      = asap7

# Channels of the top between and around the slices, on the site and M5 grid
# across (184 sites, 207 M5 tracks) and on the row grid along (37 rows).
export TOP_CHANNEL_X = 9.936
export TOP_CHANNEL_Y = 9.990

# Every threshold that synthesis maps to. The first gives the flops and the
# clock buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

# Placement is timed at the slow corner, hold at the fast one.
export CORNER        = WC
export CORNERS       = slow fast
