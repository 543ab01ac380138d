# ============================================================================
# ars_top.sources.toml : supply feed points, written by scripts/power_sources.py
# ============================================================================

# Bumps on the M9 straps of build/top/final/ars_top.def

[power]
sources.VDD = [
  ["M9", 49.200, 49.470],
  ["M9", 49.200, 99.470],
  ["M9", 49.200, 149.470],
  ["M9", 49.200, 199.470],
  ["M9", 49.200, 249.470],
  ["M9", 49.200, 299.470],
  ["M9", 49.200, 349.470],
  ["M9", 99.200, 49.470],
  ["M9", 99.200, 99.470],
  ["M9", 99.200, 149.470],
  ["M9", 99.200, 199.470],
  ["M9", 99.200, 249.470],
  ["M9", 99.200, 299.470],
  ["M9", 99.200, 349.470],
  ["M9", 149.200, 49.470],
  ["M9", 149.200, 99.470],
  ["M9", 149.200, 149.470],
  ["M9", 149.200, 199.470],
  ["M9", 149.200, 249.470],
  ["M9", 149.200, 299.470],
  ["M9", 149.200, 349.470],
  ["M9", 199.200, 49.470],
  ["M9", 199.200, 99.470],
  ["M9", 199.200, 149.470],
  ["M9", 199.200, 199.470],
  ["M9", 199.200, 249.470],
  ["M9", 199.200, 299.470],
  ["M9", 199.200, 349.470],
  ["M9", 249.200, 49.470],
  ["M9", 249.200, 99.470],
  ["M9", 249.200, 149.470],
  ["M9", 249.200, 199.470],
  ["M9", 249.200, 249.470],
  ["M9", 249.200, 299.470],
  ["M9", 249.200, 349.470],
  ["M9", 299.200, 49.470],
  ["M9", 299.200, 99.470],
  ["M9", 299.200, 149.470],
  ["M9", 299.200, 199.470],
  ["M9", 299.200, 249.470],
  ["M9", 299.200, 299.470],
  ["M9", 299.200, 349.470],
  ["M9", 349.200, 49.470],
  ["M9", 349.200, 99.470],
  ["M9", 349.200, 149.470],
  ["M9", 349.200, 199.470],
  ["M9", 349.200, 249.470],
  ["M9", 349.200, 299.470],
  ["M9", 349.200, 349.470],
]
sources.VSS = [
  ["M9", 24.200, 24.470],
  ["M9", 24.200, 74.470],
  ["M9", 24.200, 124.470],
  ["M9", 24.200, 174.470],
  ["M9", 24.200, 224.470],
  ["M9", 24.200, 274.470],
  ["M9", 24.200, 324.470],
  ["M9", 74.200, 24.470],
  ["M9", 74.200, 74.470],
  ["M9", 74.200, 124.470],
  ["M9", 74.200, 174.470],
  ["M9", 74.200, 224.470],
  ["M9", 74.200, 274.470],
  ["M9", 74.200, 324.470],
  ["M9", 124.200, 24.470],
  ["M9", 124.200, 74.470],
  ["M9", 124.200, 124.470],
  ["M9", 124.200, 174.470],
  ["M9", 124.200, 224.470],
  ["M9", 124.200, 274.470],
  ["M9", 124.200, 324.470],
  ["M9", 174.200, 24.470],
  ["M9", 174.200, 74.470],
  ["M9", 174.200, 124.470],
  ["M9", 174.200, 174.470],
  ["M9", 174.200, 224.470],
  ["M9", 174.200, 274.470],
  ["M9", 174.200, 324.470],
  ["M9", 224.200, 24.470],
  ["M9", 224.200, 74.470],
  ["M9", 224.200, 124.470],
  ["M9", 224.200, 174.470],
  ["M9", 224.200, 224.470],
  ["M9", 224.200, 274.470],
  ["M9", 224.200, 324.470],
  ["M9", 274.200, 24.470],
  ["M9", 274.200, 74.470],
  ["M9", 274.200, 124.470],
  ["M9", 274.200, 174.470],
  ["M9", 274.200, 224.470],
  ["M9", 274.200, 274.470],
  ["M9", 274.200, 324.470],
  ["M9", 324.200, 24.470],
  ["M9", 324.200, 74.470],
  ["M9", 324.200, 124.470],
  ["M9", 324.200, 174.470],
  ["M9", 324.200, 224.470],
  ["M9", 324.200, 274.470],
  ["M9", 324.200, 324.470],
]
