# ============================================================================
# common.mk : settings shared by the slice and the top
# ============================================================================

export PLATFORM      = asap7

# Channels of the top between and around the slices, on the site and M5 grid
# across (184 sites, 207 M5 tracks) and on the M4 grid along (208 tracks), so
# that the slices' pins fall on the top's tracks. The mirrored north row needs
# its origin half an M4 pitch off that grid, so the middle channel is 24 nm
# narrower.
export TOP_CHANNEL_X = 9.936
export TOP_CHANNEL_Y = 9.984

# Every threshold that synthesis maps to. The first gives the flops and the
# clock buffers.
export ASAP7_USE_VT ?= LVT RVT SLVT

# Placement is timed at the slow corner, hold at the fast one.
export CORNER        = WC
export CORNERS       = slow fast
