# ============================================================================
# ars_top.sources.toml : supply feed points, written by scripts/power_sources.py
# ============================================================================

# Bumps with 16 um pads on the M9 straps of build/top/final/ars_top.def

[power]
sources.VSS = [
  ["M9", 29.000, 17.470],
  ["M9", 29.000, 19.470],
  ["M9", 29.000, 21.470],
  ["M9", 29.000, 23.470],
  ["M9", 29.000, 25.470],
  ["M9", 29.000, 27.470],
  ["M9", 29.000, 29.470],
  ["M9", 29.000, 31.470],
  ["M9", 23.400, 17.470],
  ["M9", 23.400, 19.470],
  ["M9", 23.400, 21.470],
  ["M9", 23.400, 23.470],
  ["M9", 23.400, 25.470],
  ["M9", 23.400, 27.470],
  ["M9", 23.400, 29.470],
  ["M9", 23.400, 31.470],
  ["M9", 17.800, 17.470],
  ["M9", 17.800, 19.470],
  ["M9", 17.800, 21.470],
  ["M9", 17.800, 23.470],
  ["M9", 17.800, 25.470],
  ["M9", 17.800, 27.470],
  ["M9", 17.800, 29.470],
  ["M9", 17.800, 31.470],
  ["M9", 29.000, 117.470],
  ["M9", 29.000, 119.470],
  ["M9", 29.000, 121.470],
  ["M9", 29.000, 123.470],
  ["M9", 29.000, 125.470],
  ["M9", 29.000, 127.470],
  ["M9", 29.000, 129.470],
  ["M9", 29.000, 131.470],
  ["M9", 23.400, 117.470],
  ["M9", 23.400, 119.470],
  ["M9", 23.400, 121.470],
  ["M9", 23.400, 123.470],
  ["M9", 23.400, 125.470],
  ["M9", 23.400, 127.470],
  ["M9", 23.400, 129.470],
  ["M9", 23.400, 131.470],
  ["M9", 17.800, 117.470],
  ["M9", 17.800, 119.470],
  ["M9", 17.800, 121.470],
  ["M9", 17.800, 123.470],
  ["M9", 17.800, 125.470],
  ["M9", 17.800, 127.470],
  ["M9", 17.800, 129.470],
  ["M9", 17.800, 131.470],
  ["M9", 29.000, 217.470],
  ["M9", 29.000, 219.470],
  ["M9", 29.000, 221.470],
  ["M9", 29.000, 223.470],
  ["M9", 29.000, 225.470],
  ["M9", 29.000, 227.470],
  ["M9", 29.000, 229.470],
  ["M9", 29.000, 231.470],
  ["M9", 23.400, 217.470],
  ["M9", 23.400, 219.470],
  ["M9", 23.400, 221.470],
  ["M9", 23.400, 223.470],
  ["M9", 23.400, 225.470],
  ["M9", 23.400, 227.470],
  ["M9", 23.400, 229.470],
  ["M9", 23.400, 231.470],
  ["M9", 17.800, 217.470],
  ["M9", 17.800, 219.470],
  ["M9", 17.800, 221.470],
  ["M9", 17.800, 223.470],
  ["M9", 17.800, 225.470],
  ["M9", 17.800, 227.470],
  ["M9", 17.800, 229.470],
  ["M9", 17.800, 231.470],
  ["M9", 29.000, 317.470],
  ["M9", 29.000, 319.470],
  ["M9", 29.000, 321.470],
  ["M9", 29.000, 323.470],
  ["M9", 29.000, 325.470],
  ["M9", 29.000, 327.470],
  ["M9", 29.000, 329.470],
  ["M9", 29.000, 331.470],
  ["M9", 23.400, 317.470],
  ["M9", 23.400, 319.470],
  ["M9", 23.400, 321.470],
  ["M9", 23.400, 323.470],
  ["M9", 23.400, 325.470],
  ["M9", 23.400, 327.470],
  ["M9", 23.400, 329.470],
  ["M9", 23.400, 331.470],
  ["M9", 17.800, 317.470],
  ["M9", 17.800, 319.470],
  ["M9", 17.800, 321.470],
  ["M9", 17.800, 323.470],
  ["M9", 17.800, 325.470],
  ["M9", 17.800, 327.470],
  ["M9", 17.800, 329.470],
  ["M9", 17.800, 331.470],
  ["M9", 79.400, 67.470],
  ["M9", 79.400, 69.470],
  ["M9", 79.400, 71.470],
  ["M9", 79.400, 73.470],
  ["M9", 79.400, 75.470],
  ["M9", 79.400, 77.470],
  ["M9", 79.400, 79.470],
  ["M9", 79.400, 81.470],
  ["M9", 73.800, 67.470],
  ["M9", 73.800, 69.470],
  ["M9", 73.800, 71.470],
  ["M9", 73.800, 73.470],
  ["M9", 73.800, 75.470],
  ["M9", 73.800, 77.470],
  ["M9", 73.800, 79.470],
  ["M9", 73.800, 81.470],
  ["M9", 68.200, 67.470],
  ["M9", 68.200, 69.470],
  ["M9", 68.200, 71.470],
  ["M9", 68.200, 73.470],
  ["M9", 68.200, 75.470],
  ["M9", 68.200, 77.470],
  ["M9", 68.200, 79.470],
  ["M9", 68.200, 81.470],
  ["M9", 79.400, 167.470],
  ["M9", 79.400, 169.470],
  ["M9", 79.400, 171.470],
  ["M9", 79.400, 173.470],
  ["M9", 79.400, 175.470],
  ["M9", 79.400, 177.470],
  ["M9", 79.400, 179.470],
  ["M9", 79.400, 181.470],
  ["M9", 73.800, 167.470],
  ["M9", 73.800, 169.470],
  ["M9", 73.800, 171.470],
  ["M9", 73.800, 173.470],
  ["M9", 73.800, 175.470],
  ["M9", 73.800, 177.470],
  ["M9", 73.800, 179.470],
  ["M9", 73.800, 181.470],
  ["M9", 68.200, 167.470],
  ["M9", 68.200, 169.470],
  ["M9", 68.200, 171.470],
  ["M9", 68.200, 173.470],
  ["M9", 68.200, 175.470],
  ["M9", 68.200, 177.470],
  ["M9", 68.200, 179.470],
  ["M9", 68.200, 181.470],
  ["M9", 79.400, 267.470],
  ["M9", 79.400, 269.470],
  ["M9", 79.400, 271.470],
  ["M9", 79.400, 273.470],
  ["M9", 79.400, 275.470],
  ["M9", 79.400, 277.470],
  ["M9", 79.400, 279.470],
  ["M9", 79.400, 281.470],
  ["M9", 73.800, 267.470],
  ["M9", 73.800, 269.470],
  ["M9", 73.800, 271.470],
  ["M9", 73.800, 273.470],
  ["M9", 73.800, 275.470],
  ["M9", 73.800, 277.470],
  ["M9", 73.800, 279.470],
  ["M9", 73.800, 281.470],
  ["M9", 68.200, 267.470],
  ["M9", 68.200, 269.470],
  ["M9", 68.200, 271.470],
  ["M9", 68.200, 273.470],
  ["M9", 68.200, 275.470],
  ["M9", 68.200, 277.470],
  ["M9", 68.200, 279.470],
  ["M9", 68.200, 281.470],
  ["M9", 129.800, 17.470],
  ["M9", 129.800, 19.470],
  ["M9", 129.800, 21.470],
  ["M9", 129.800, 23.470],
  ["M9", 129.800, 25.470],
  ["M9", 129.800, 27.470],
  ["M9", 129.800, 29.470],
  ["M9", 129.800, 31.470],
  ["M9", 124.200, 17.470],
  ["M9", 124.200, 19.470],
  ["M9", 124.200, 21.470],
  ["M9", 124.200, 23.470],
  ["M9", 124.200, 25.470],
  ["M9", 124.200, 27.470],
  ["M9", 124.200, 29.470],
  ["M9", 124.200, 31.470],
  ["M9", 118.600, 17.470],
  ["M9", 118.600, 19.470],
  ["M9", 118.600, 21.470],
  ["M9", 118.600, 23.470],
  ["M9", 118.600, 25.470],
  ["M9", 118.600, 27.470],
  ["M9", 118.600, 29.470],
  ["M9", 118.600, 31.470],
  ["M9", 129.800, 117.470],
  ["M9", 129.800, 119.470],
  ["M9", 129.800, 121.470],
  ["M9", 129.800, 123.470],
  ["M9", 129.800, 125.470],
  ["M9", 129.800, 127.470],
  ["M9", 129.800, 129.470],
  ["M9", 129.800, 131.470],
  ["M9", 124.200, 117.470],
  ["M9", 124.200, 119.470],
  ["M9", 124.200, 121.470],
  ["M9", 124.200, 123.470],
  ["M9", 124.200, 125.470],
  ["M9", 124.200, 127.470],
  ["M9", 124.200, 129.470],
  ["M9", 124.200, 131.470],
  ["M9", 118.600, 117.470],
  ["M9", 118.600, 119.470],
  ["M9", 118.600, 121.470],
  ["M9", 118.600, 123.470],
  ["M9", 118.600, 125.470],
  ["M9", 118.600, 127.470],
  ["M9", 118.600, 129.470],
  ["M9", 118.600, 131.470],
  ["M9", 129.800, 217.470],
  ["M9", 129.800, 219.470],
  ["M9", 129.800, 221.470],
  ["M9", 129.800, 223.470],
  ["M9", 129.800, 225.470],
  ["M9", 129.800, 227.470],
  ["M9", 129.800, 229.470],
  ["M9", 129.800, 231.470],
  ["M9", 124.200, 217.470],
  ["M9", 124.200, 219.470],
  ["M9", 124.200, 221.470],
  ["M9", 124.200, 223.470],
  ["M9", 124.200, 225.470],
  ["M9", 124.200, 227.470],
  ["M9", 124.200, 229.470],
  ["M9", 124.200, 231.470],
  ["M9", 118.600, 217.470],
  ["M9", 118.600, 219.470],
  ["M9", 118.600, 221.470],
  ["M9", 118.600, 223.470],
  ["M9", 118.600, 225.470],
  ["M9", 118.600, 227.470],
  ["M9", 118.600, 229.470],
  ["M9", 118.600, 231.470],
  ["M9", 129.800, 317.470],
  ["M9", 129.800, 319.470],
  ["M9", 129.800, 321.470],
  ["M9", 129.800, 323.470],
  ["M9", 129.800, 325.470],
  ["M9", 129.800, 327.470],
  ["M9", 129.800, 329.470],
  ["M9", 129.800, 331.470],
  ["M9", 124.200, 317.470],
  ["M9", 124.200, 319.470],
  ["M9", 124.200, 321.470],
  ["M9", 124.200, 323.470],
  ["M9", 124.200, 325.470],
  ["M9", 124.200, 327.470],
  ["M9", 124.200, 329.470],
  ["M9", 124.200, 331.470],
  ["M9", 118.600, 317.470],
  ["M9", 118.600, 319.470],
  ["M9", 118.600, 321.470],
  ["M9", 118.600, 323.470],
  ["M9", 118.600, 325.470],
  ["M9", 118.600, 327.470],
  ["M9", 118.600, 329.470],
  ["M9", 118.600, 331.470],
  ["M9", 180.200, 67.470],
  ["M9", 180.200, 69.470],
  ["M9", 180.200, 71.470],
  ["M9", 180.200, 73.470],
  ["M9", 180.200, 75.470],
  ["M9", 180.200, 77.470],
  ["M9", 180.200, 79.470],
  ["M9", 180.200, 81.470],
  ["M9", 174.600, 67.470],
  ["M9", 174.600, 69.470],
  ["M9", 174.600, 71.470],
  ["M9", 174.600, 73.470],
  ["M9", 174.600, 75.470],
  ["M9", 174.600, 77.470],
  ["M9", 174.600, 79.470],
  ["M9", 174.600, 81.470],
  ["M9", 169.000, 67.470],
  ["M9", 169.000, 69.470],
  ["M9", 169.000, 71.470],
  ["M9", 169.000, 73.470],
  ["M9", 169.000, 75.470],
  ["M9", 169.000, 77.470],
  ["M9", 169.000, 79.470],
  ["M9", 169.000, 81.470],
  ["M9", 180.200, 167.470],
  ["M9", 180.200, 169.470],
  ["M9", 180.200, 171.470],
  ["M9", 180.200, 173.470],
  ["M9", 180.200, 175.470],
  ["M9", 180.200, 177.470],
  ["M9", 180.200, 179.470],
  ["M9", 180.200, 181.470],
  ["M9", 174.600, 167.470],
  ["M9", 174.600, 169.470],
  ["M9", 174.600, 171.470],
  ["M9", 174.600, 173.470],
  ["M9", 174.600, 175.470],
  ["M9", 174.600, 177.470],
  ["M9", 174.600, 179.470],
  ["M9", 174.600, 181.470],
  ["M9", 169.000, 167.470],
  ["M9", 169.000, 169.470],
  ["M9", 169.000, 171.470],
  ["M9", 169.000, 173.470],
  ["M9", 169.000, 175.470],
  ["M9", 169.000, 177.470],
  ["M9", 169.000, 179.470],
  ["M9", 169.000, 181.470],
  ["M9", 180.200, 267.470],
  ["M9", 180.200, 269.470],
  ["M9", 180.200, 271.470],
  ["M9", 180.200, 273.470],
  ["M9", 180.200, 275.470],
  ["M9", 180.200, 277.470],
  ["M9", 180.200, 279.470],
  ["M9", 180.200, 281.470],
  ["M9", 174.600, 267.470],
  ["M9", 174.600, 269.470],
  ["M9", 174.600, 271.470],
  ["M9", 174.600, 273.470],
  ["M9", 174.600, 275.470],
  ["M9", 174.600, 277.470],
  ["M9", 174.600, 279.470],
  ["M9", 174.600, 281.470],
  ["M9", 169.000, 267.470],
  ["M9", 169.000, 269.470],
  ["M9", 169.000, 271.470],
  ["M9", 169.000, 273.470],
  ["M9", 169.000, 275.470],
  ["M9", 169.000, 277.470],
  ["M9", 169.000, 279.470],
  ["M9", 169.000, 281.470],
  ["M9", 230.600, 17.470],
  ["M9", 230.600, 19.470],
  ["M9", 230.600, 21.470],
  ["M9", 230.600, 23.470],
  ["M9", 230.600, 25.470],
  ["M9", 230.600, 27.470],
  ["M9", 230.600, 29.470],
  ["M9", 230.600, 31.470],
  ["M9", 225.000, 17.470],
  ["M9", 225.000, 19.470],
  ["M9", 225.000, 21.470],
  ["M9", 225.000, 23.470],
  ["M9", 225.000, 25.470],
  ["M9", 225.000, 27.470],
  ["M9", 225.000, 29.470],
  ["M9", 225.000, 31.470],
  ["M9", 219.400, 17.470],
  ["M9", 219.400, 19.470],
  ["M9", 219.400, 21.470],
  ["M9", 219.400, 23.470],
  ["M9", 219.400, 25.470],
  ["M9", 219.400, 27.470],
  ["M9", 219.400, 29.470],
  ["M9", 219.400, 31.470],
  ["M9", 230.600, 117.470],
  ["M9", 230.600, 119.470],
  ["M9", 230.600, 121.470],
  ["M9", 230.600, 123.470],
  ["M9", 230.600, 125.470],
  ["M9", 230.600, 127.470],
  ["M9", 230.600, 129.470],
  ["M9", 230.600, 131.470],
  ["M9", 225.000, 117.470],
  ["M9", 225.000, 119.470],
  ["M9", 225.000, 121.470],
  ["M9", 225.000, 123.470],
  ["M9", 225.000, 125.470],
  ["M9", 225.000, 127.470],
  ["M9", 225.000, 129.470],
  ["M9", 225.000, 131.470],
  ["M9", 219.400, 117.470],
  ["M9", 219.400, 119.470],
  ["M9", 219.400, 121.470],
  ["M9", 219.400, 123.470],
  ["M9", 219.400, 125.470],
  ["M9", 219.400, 127.470],
  ["M9", 219.400, 129.470],
  ["M9", 219.400, 131.470],
  ["M9", 230.600, 217.470],
  ["M9", 230.600, 219.470],
  ["M9", 230.600, 221.470],
  ["M9", 230.600, 223.470],
  ["M9", 230.600, 225.470],
  ["M9", 230.600, 227.470],
  ["M9", 230.600, 229.470],
  ["M9", 230.600, 231.470],
  ["M9", 225.000, 217.470],
  ["M9", 225.000, 219.470],
  ["M9", 225.000, 221.470],
  ["M9", 225.000, 223.470],
  ["M9", 225.000, 225.470],
  ["M9", 225.000, 227.470],
  ["M9", 225.000, 229.470],
  ["M9", 225.000, 231.470],
  ["M9", 219.400, 217.470],
  ["M9", 219.400, 219.470],
  ["M9", 219.400, 221.470],
  ["M9", 219.400, 223.470],
  ["M9", 219.400, 225.470],
  ["M9", 219.400, 227.470],
  ["M9", 219.400, 229.470],
  ["M9", 219.400, 231.470],
  ["M9", 230.600, 317.470],
  ["M9", 230.600, 319.470],
  ["M9", 230.600, 321.470],
  ["M9", 230.600, 323.470],
  ["M9", 230.600, 325.470],
  ["M9", 230.600, 327.470],
  ["M9", 230.600, 329.470],
  ["M9", 230.600, 331.470],
  ["M9", 225.000, 317.470],
  ["M9", 225.000, 319.470],
  ["M9", 225.000, 321.470],
  ["M9", 225.000, 323.470],
  ["M9", 225.000, 325.470],
  ["M9", 225.000, 327.470],
  ["M9", 225.000, 329.470],
  ["M9", 225.000, 331.470],
  ["M9", 219.400, 317.470],
  ["M9", 219.400, 319.470],
  ["M9", 219.400, 321.470],
  ["M9", 219.400, 323.470],
  ["M9", 219.400, 325.470],
  ["M9", 219.400, 327.470],
  ["M9", 219.400, 329.470],
  ["M9", 219.400, 331.470],
  ["M9", 281.000, 67.470],
  ["M9", 281.000, 69.470],
  ["M9", 281.000, 71.470],
  ["M9", 281.000, 73.470],
  ["M9", 281.000, 75.470],
  ["M9", 281.000, 77.470],
  ["M9", 281.000, 79.470],
  ["M9", 281.000, 81.470],
  ["M9", 275.400, 67.470],
  ["M9", 275.400, 69.470],
  ["M9", 275.400, 71.470],
  ["M9", 275.400, 73.470],
  ["M9", 275.400, 75.470],
  ["M9", 275.400, 77.470],
  ["M9", 275.400, 79.470],
  ["M9", 275.400, 81.470],
  ["M9", 269.800, 67.470],
  ["M9", 269.800, 69.470],
  ["M9", 269.800, 71.470],
  ["M9", 269.800, 73.470],
  ["M9", 269.800, 75.470],
  ["M9", 269.800, 77.470],
  ["M9", 269.800, 79.470],
  ["M9", 269.800, 81.470],
  ["M9", 281.000, 167.470],
  ["M9", 281.000, 169.470],
  ["M9", 281.000, 171.470],
  ["M9", 281.000, 173.470],
  ["M9", 281.000, 175.470],
  ["M9", 281.000, 177.470],
  ["M9", 281.000, 179.470],
  ["M9", 281.000, 181.470],
  ["M9", 275.400, 167.470],
  ["M9", 275.400, 169.470],
  ["M9", 275.400, 171.470],
  ["M9", 275.400, 173.470],
  ["M9", 275.400, 175.470],
  ["M9", 275.400, 177.470],
  ["M9", 275.400, 179.470],
  ["M9", 275.400, 181.470],
  ["M9", 269.800, 167.470],
  ["M9", 269.800, 169.470],
  ["M9", 269.800, 171.470],
  ["M9", 269.800, 173.470],
  ["M9", 269.800, 175.470],
  ["M9", 269.800, 177.470],
  ["M9", 269.800, 179.470],
  ["M9", 269.800, 181.470],
  ["M9", 281.000, 267.470],
  ["M9", 281.000, 269.470],
  ["M9", 281.000, 271.470],
  ["M9", 281.000, 273.470],
  ["M9", 281.000, 275.470],
  ["M9", 281.000, 277.470],
  ["M9", 281.000, 279.470],
  ["M9", 281.000, 281.470],
  ["M9", 275.400, 267.470],
  ["M9", 275.400, 269.470],
  ["M9", 275.400, 271.470],
  ["M9", 275.400, 273.470],
  ["M9", 275.400, 275.470],
  ["M9", 275.400, 277.470],
  ["M9", 275.400, 279.470],
  ["M9", 275.400, 281.470],
  ["M9", 269.800, 267.470],
  ["M9", 269.800, 269.470],
  ["M9", 269.800, 271.470],
  ["M9", 269.800, 273.470],
  ["M9", 269.800, 275.470],
  ["M9", 269.800, 277.470],
  ["M9", 269.800, 279.470],
  ["M9", 269.800, 281.470],
  ["M9", 325.800, 17.470],
  ["M9", 325.800, 19.470],
  ["M9", 325.800, 21.470],
  ["M9", 325.800, 23.470],
  ["M9", 325.800, 25.470],
  ["M9", 325.800, 27.470],
  ["M9", 325.800, 29.470],
  ["M9", 325.800, 31.470],
  ["M9", 320.200, 17.470],
  ["M9", 320.200, 19.470],
  ["M9", 320.200, 21.470],
  ["M9", 320.200, 23.470],
  ["M9", 320.200, 25.470],
  ["M9", 320.200, 27.470],
  ["M9", 320.200, 29.470],
  ["M9", 320.200, 31.470],
  ["M9", 325.800, 117.470],
  ["M9", 325.800, 119.470],
  ["M9", 325.800, 121.470],
  ["M9", 325.800, 123.470],
  ["M9", 325.800, 125.470],
  ["M9", 325.800, 127.470],
  ["M9", 325.800, 129.470],
  ["M9", 325.800, 131.470],
  ["M9", 320.200, 117.470],
  ["M9", 320.200, 119.470],
  ["M9", 320.200, 121.470],
  ["M9", 320.200, 123.470],
  ["M9", 320.200, 125.470],
  ["M9", 320.200, 127.470],
  ["M9", 320.200, 129.470],
  ["M9", 320.200, 131.470],
  ["M9", 325.800, 217.470],
  ["M9", 325.800, 219.470],
  ["M9", 325.800, 221.470],
  ["M9", 325.800, 223.470],
  ["M9", 325.800, 225.470],
  ["M9", 325.800, 227.470],
  ["M9", 325.800, 229.470],
  ["M9", 325.800, 231.470],
  ["M9", 320.200, 217.470],
  ["M9", 320.200, 219.470],
  ["M9", 320.200, 221.470],
  ["M9", 320.200, 223.470],
  ["M9", 320.200, 225.470],
  ["M9", 320.200, 227.470],
  ["M9", 320.200, 229.470],
  ["M9", 320.200, 231.470],
  ["M9", 325.800, 317.470],
  ["M9", 325.800, 319.470],
  ["M9", 325.800, 321.470],
  ["M9", 325.800, 323.470],
  ["M9", 325.800, 325.470],
  ["M9", 325.800, 327.470],
  ["M9", 325.800, 329.470],
  ["M9", 325.800, 331.470],
  ["M9", 320.200, 317.470],
  ["M9", 320.200, 319.470],
  ["M9", 320.200, 321.470],
  ["M9", 320.200, 323.470],
  ["M9", 320.200, 325.470],
  ["M9", 320.200, 327.470],
  ["M9", 320.200, 329.470],
  ["M9", 320.200, 331.470],
]
sources.VDD = [
  ["M9", 26.200, 67.470],
  ["M9", 26.200, 69.470],
  ["M9", 26.200, 71.470],
  ["M9", 26.200, 73.470],
  ["M9", 26.200, 75.470],
  ["M9", 26.200, 77.470],
  ["M9", 26.200, 79.470],
  ["M9", 26.200, 81.470],
  ["M9", 20.600, 67.470],
  ["M9", 20.600, 69.470],
  ["M9", 20.600, 71.470],
  ["M9", 20.600, 73.470],
  ["M9", 20.600, 75.470],
  ["M9", 20.600, 77.470],
  ["M9", 20.600, 79.470],
  ["M9", 20.600, 81.470],
  ["M9", 26.200, 167.470],
  ["M9", 26.200, 169.470],
  ["M9", 26.200, 171.470],
  ["M9", 26.200, 173.470],
  ["M9", 26.200, 175.470],
  ["M9", 26.200, 177.470],
  ["M9", 26.200, 179.470],
  ["M9", 26.200, 181.470],
  ["M9", 20.600, 167.470],
  ["M9", 20.600, 169.470],
  ["M9", 20.600, 171.470],
  ["M9", 20.600, 173.470],
  ["M9", 20.600, 175.470],
  ["M9", 20.600, 177.470],
  ["M9", 20.600, 179.470],
  ["M9", 20.600, 181.470],
  ["M9", 26.200, 267.470],
  ["M9", 26.200, 269.470],
  ["M9", 26.200, 271.470],
  ["M9", 26.200, 273.470],
  ["M9", 26.200, 275.470],
  ["M9", 26.200, 277.470],
  ["M9", 26.200, 279.470],
  ["M9", 26.200, 281.470],
  ["M9", 20.600, 267.470],
  ["M9", 20.600, 269.470],
  ["M9", 20.600, 271.470],
  ["M9", 20.600, 273.470],
  ["M9", 20.600, 275.470],
  ["M9", 20.600, 277.470],
  ["M9", 20.600, 279.470],
  ["M9", 20.600, 281.470],
  ["M9", 76.600, 17.470],
  ["M9", 76.600, 19.470],
  ["M9", 76.600, 21.470],
  ["M9", 76.600, 23.470],
  ["M9", 76.600, 25.470],
  ["M9", 76.600, 27.470],
  ["M9", 76.600, 29.470],
  ["M9", 76.600, 31.470],
  ["M9", 71.000, 17.470],
  ["M9", 71.000, 19.470],
  ["M9", 71.000, 21.470],
  ["M9", 71.000, 23.470],
  ["M9", 71.000, 25.470],
  ["M9", 71.000, 27.470],
  ["M9", 71.000, 29.470],
  ["M9", 71.000, 31.470],
  ["M9", 76.600, 117.470],
  ["M9", 76.600, 119.470],
  ["M9", 76.600, 121.470],
  ["M9", 76.600, 123.470],
  ["M9", 76.600, 125.470],
  ["M9", 76.600, 127.470],
  ["M9", 76.600, 129.470],
  ["M9", 76.600, 131.470],
  ["M9", 71.000, 117.470],
  ["M9", 71.000, 119.470],
  ["M9", 71.000, 121.470],
  ["M9", 71.000, 123.470],
  ["M9", 71.000, 125.470],
  ["M9", 71.000, 127.470],
  ["M9", 71.000, 129.470],
  ["M9", 71.000, 131.470],
  ["M9", 76.600, 217.470],
  ["M9", 76.600, 219.470],
  ["M9", 76.600, 221.470],
  ["M9", 76.600, 223.470],
  ["M9", 76.600, 225.470],
  ["M9", 76.600, 227.470],
  ["M9", 76.600, 229.470],
  ["M9", 76.600, 231.470],
  ["M9", 71.000, 217.470],
  ["M9", 71.000, 219.470],
  ["M9", 71.000, 221.470],
  ["M9", 71.000, 223.470],
  ["M9", 71.000, 225.470],
  ["M9", 71.000, 227.470],
  ["M9", 71.000, 229.470],
  ["M9", 71.000, 231.470],
  ["M9", 76.600, 317.470],
  ["M9", 76.600, 319.470],
  ["M9", 76.600, 321.470],
  ["M9", 76.600, 323.470],
  ["M9", 76.600, 325.470],
  ["M9", 76.600, 327.470],
  ["M9", 76.600, 329.470],
  ["M9", 76.600, 331.470],
  ["M9", 71.000, 317.470],
  ["M9", 71.000, 319.470],
  ["M9", 71.000, 321.470],
  ["M9", 71.000, 323.470],
  ["M9", 71.000, 325.470],
  ["M9", 71.000, 327.470],
  ["M9", 71.000, 329.470],
  ["M9", 71.000, 331.470],
  ["M9", 127.000, 67.470],
  ["M9", 127.000, 69.470],
  ["M9", 127.000, 71.470],
  ["M9", 127.000, 73.470],
  ["M9", 127.000, 75.470],
  ["M9", 127.000, 77.470],
  ["M9", 127.000, 79.470],
  ["M9", 127.000, 81.470],
  ["M9", 121.400, 67.470],
  ["M9", 121.400, 69.470],
  ["M9", 121.400, 71.470],
  ["M9", 121.400, 73.470],
  ["M9", 121.400, 75.470],
  ["M9", 121.400, 77.470],
  ["M9", 121.400, 79.470],
  ["M9", 121.400, 81.470],
  ["M9", 127.000, 167.470],
  ["M9", 127.000, 169.470],
  ["M9", 127.000, 171.470],
  ["M9", 127.000, 173.470],
  ["M9", 127.000, 175.470],
  ["M9", 127.000, 177.470],
  ["M9", 127.000, 179.470],
  ["M9", 127.000, 181.470],
  ["M9", 121.400, 167.470],
  ["M9", 121.400, 169.470],
  ["M9", 121.400, 171.470],
  ["M9", 121.400, 173.470],
  ["M9", 121.400, 175.470],
  ["M9", 121.400, 177.470],
  ["M9", 121.400, 179.470],
  ["M9", 121.400, 181.470],
  ["M9", 127.000, 267.470],
  ["M9", 127.000, 269.470],
  ["M9", 127.000, 271.470],
  ["M9", 127.000, 273.470],
  ["M9", 127.000, 275.470],
  ["M9", 127.000, 277.470],
  ["M9", 127.000, 279.470],
  ["M9", 127.000, 281.470],
  ["M9", 121.400, 267.470],
  ["M9", 121.400, 269.470],
  ["M9", 121.400, 271.470],
  ["M9", 121.400, 273.470],
  ["M9", 121.400, 275.470],
  ["M9", 121.400, 277.470],
  ["M9", 121.400, 279.470],
  ["M9", 121.400, 281.470],
  ["M9", 177.400, 17.470],
  ["M9", 177.400, 19.470],
  ["M9", 177.400, 21.470],
  ["M9", 177.400, 23.470],
  ["M9", 177.400, 25.470],
  ["M9", 177.400, 27.470],
  ["M9", 177.400, 29.470],
  ["M9", 177.400, 31.470],
  ["M9", 171.800, 17.470],
  ["M9", 171.800, 19.470],
  ["M9", 171.800, 21.470],
  ["M9", 171.800, 23.470],
  ["M9", 171.800, 25.470],
  ["M9", 171.800, 27.470],
  ["M9", 171.800, 29.470],
  ["M9", 171.800, 31.470],
  ["M9", 177.400, 117.470],
  ["M9", 177.400, 119.470],
  ["M9", 177.400, 121.470],
  ["M9", 177.400, 123.470],
  ["M9", 177.400, 125.470],
  ["M9", 177.400, 127.470],
  ["M9", 177.400, 129.470],
  ["M9", 177.400, 131.470],
  ["M9", 171.800, 117.470],
  ["M9", 171.800, 119.470],
  ["M9", 171.800, 121.470],
  ["M9", 171.800, 123.470],
  ["M9", 171.800, 125.470],
  ["M9", 171.800, 127.470],
  ["M9", 171.800, 129.470],
  ["M9", 171.800, 131.470],
  ["M9", 177.400, 217.470],
  ["M9", 177.400, 219.470],
  ["M9", 177.400, 221.470],
  ["M9", 177.400, 223.470],
  ["M9", 177.400, 225.470],
  ["M9", 177.400, 227.470],
  ["M9", 177.400, 229.470],
  ["M9", 177.400, 231.470],
  ["M9", 171.800, 217.470],
  ["M9", 171.800, 219.470],
  ["M9", 171.800, 221.470],
  ["M9", 171.800, 223.470],
  ["M9", 171.800, 225.470],
  ["M9", 171.800, 227.470],
  ["M9", 171.800, 229.470],
  ["M9", 171.800, 231.470],
  ["M9", 177.400, 317.470],
  ["M9", 177.400, 319.470],
  ["M9", 177.400, 321.470],
  ["M9", 177.400, 323.470],
  ["M9", 177.400, 325.470],
  ["M9", 177.400, 327.470],
  ["M9", 177.400, 329.470],
  ["M9", 177.400, 331.470],
  ["M9", 171.800, 317.470],
  ["M9", 171.800, 319.470],
  ["M9", 171.800, 321.470],
  ["M9", 171.800, 323.470],
  ["M9", 171.800, 325.470],
  ["M9", 171.800, 327.470],
  ["M9", 171.800, 329.470],
  ["M9", 171.800, 331.470],
  ["M9", 227.800, 67.470],
  ["M9", 227.800, 69.470],
  ["M9", 227.800, 71.470],
  ["M9", 227.800, 73.470],
  ["M9", 227.800, 75.470],
  ["M9", 227.800, 77.470],
  ["M9", 227.800, 79.470],
  ["M9", 227.800, 81.470],
  ["M9", 222.200, 67.470],
  ["M9", 222.200, 69.470],
  ["M9", 222.200, 71.470],
  ["M9", 222.200, 73.470],
  ["M9", 222.200, 75.470],
  ["M9", 222.200, 77.470],
  ["M9", 222.200, 79.470],
  ["M9", 222.200, 81.470],
  ["M9", 227.800, 167.470],
  ["M9", 227.800, 169.470],
  ["M9", 227.800, 171.470],
  ["M9", 227.800, 173.470],
  ["M9", 227.800, 175.470],
  ["M9", 227.800, 177.470],
  ["M9", 227.800, 179.470],
  ["M9", 227.800, 181.470],
  ["M9", 222.200, 167.470],
  ["M9", 222.200, 169.470],
  ["M9", 222.200, 171.470],
  ["M9", 222.200, 173.470],
  ["M9", 222.200, 175.470],
  ["M9", 222.200, 177.470],
  ["M9", 222.200, 179.470],
  ["M9", 222.200, 181.470],
  ["M9", 227.800, 267.470],
  ["M9", 227.800, 269.470],
  ["M9", 227.800, 271.470],
  ["M9", 227.800, 273.470],
  ["M9", 227.800, 275.470],
  ["M9", 227.800, 277.470],
  ["M9", 227.800, 279.470],
  ["M9", 227.800, 281.470],
  ["M9", 222.200, 267.470],
  ["M9", 222.200, 269.470],
  ["M9", 222.200, 271.470],
  ["M9", 222.200, 273.470],
  ["M9", 222.200, 275.470],
  ["M9", 222.200, 277.470],
  ["M9", 222.200, 279.470],
  ["M9", 222.200, 281.470],
  ["M9", 278.200, 17.470],
  ["M9", 278.200, 19.470],
  ["M9", 278.200, 21.470],
  ["M9", 278.200, 23.470],
  ["M9", 278.200, 25.470],
  ["M9", 278.200, 27.470],
  ["M9", 278.200, 29.470],
  ["M9", 278.200, 31.470],
  ["M9", 272.600, 17.470],
  ["M9", 272.600, 19.470],
  ["M9", 272.600, 21.470],
  ["M9", 272.600, 23.470],
  ["M9", 272.600, 25.470],
  ["M9", 272.600, 27.470],
  ["M9", 272.600, 29.470],
  ["M9", 272.600, 31.470],
  ["M9", 278.200, 117.470],
  ["M9", 278.200, 119.470],
  ["M9", 278.200, 121.470],
  ["M9", 278.200, 123.470],
  ["M9", 278.200, 125.470],
  ["M9", 278.200, 127.470],
  ["M9", 278.200, 129.470],
  ["M9", 278.200, 131.470],
  ["M9", 272.600, 117.470],
  ["M9", 272.600, 119.470],
  ["M9", 272.600, 121.470],
  ["M9", 272.600, 123.470],
  ["M9", 272.600, 125.470],
  ["M9", 272.600, 127.470],
  ["M9", 272.600, 129.470],
  ["M9", 272.600, 131.470],
  ["M9", 278.200, 217.470],
  ["M9", 278.200, 219.470],
  ["M9", 278.200, 221.470],
  ["M9", 278.200, 223.470],
  ["M9", 278.200, 225.470],
  ["M9", 278.200, 227.470],
  ["M9", 278.200, 229.470],
  ["M9", 278.200, 231.470],
  ["M9", 272.600, 217.470],
  ["M9", 272.600, 219.470],
  ["M9", 272.600, 221.470],
  ["M9", 272.600, 223.470],
  ["M9", 272.600, 225.470],
  ["M9", 272.600, 227.470],
  ["M9", 272.600, 229.470],
  ["M9", 272.600, 231.470],
  ["M9", 278.200, 317.470],
  ["M9", 278.200, 319.470],
  ["M9", 278.200, 321.470],
  ["M9", 278.200, 323.470],
  ["M9", 278.200, 325.470],
  ["M9", 278.200, 327.470],
  ["M9", 278.200, 329.470],
  ["M9", 278.200, 331.470],
  ["M9", 272.600, 317.470],
  ["M9", 272.600, 319.470],
  ["M9", 272.600, 321.470],
  ["M9", 272.600, 323.470],
  ["M9", 272.600, 325.470],
  ["M9", 272.600, 327.470],
  ["M9", 272.600, 329.470],
  ["M9", 272.600, 331.470],
  ["M9", 328.600, 67.470],
  ["M9", 328.600, 69.470],
  ["M9", 328.600, 71.470],
  ["M9", 328.600, 73.470],
  ["M9", 328.600, 75.470],
  ["M9", 328.600, 77.470],
  ["M9", 328.600, 79.470],
  ["M9", 328.600, 81.470],
  ["M9", 323.000, 67.470],
  ["M9", 323.000, 69.470],
  ["M9", 323.000, 71.470],
  ["M9", 323.000, 73.470],
  ["M9", 323.000, 75.470],
  ["M9", 323.000, 77.470],
  ["M9", 323.000, 79.470],
  ["M9", 323.000, 81.470],
  ["M9", 317.400, 67.470],
  ["M9", 317.400, 69.470],
  ["M9", 317.400, 71.470],
  ["M9", 317.400, 73.470],
  ["M9", 317.400, 75.470],
  ["M9", 317.400, 77.470],
  ["M9", 317.400, 79.470],
  ["M9", 317.400, 81.470],
  ["M9", 328.600, 167.470],
  ["M9", 328.600, 169.470],
  ["M9", 328.600, 171.470],
  ["M9", 328.600, 173.470],
  ["M9", 328.600, 175.470],
  ["M9", 328.600, 177.470],
  ["M9", 328.600, 179.470],
  ["M9", 328.600, 181.470],
  ["M9", 323.000, 167.470],
  ["M9", 323.000, 169.470],
  ["M9", 323.000, 171.470],
  ["M9", 323.000, 173.470],
  ["M9", 323.000, 175.470],
  ["M9", 323.000, 177.470],
  ["M9", 323.000, 179.470],
  ["M9", 323.000, 181.470],
  ["M9", 317.400, 167.470],
  ["M9", 317.400, 169.470],
  ["M9", 317.400, 171.470],
  ["M9", 317.400, 173.470],
  ["M9", 317.400, 175.470],
  ["M9", 317.400, 177.470],
  ["M9", 317.400, 179.470],
  ["M9", 317.400, 181.470],
  ["M9", 328.600, 267.470],
  ["M9", 328.600, 269.470],
  ["M9", 328.600, 271.470],
  ["M9", 328.600, 273.470],
  ["M9", 328.600, 275.470],
  ["M9", 328.600, 277.470],
  ["M9", 328.600, 279.470],
  ["M9", 328.600, 281.470],
  ["M9", 323.000, 267.470],
  ["M9", 323.000, 269.470],
  ["M9", 323.000, 271.470],
  ["M9", 323.000, 273.470],
  ["M9", 323.000, 275.470],
  ["M9", 323.000, 277.470],
  ["M9", 323.000, 279.470],
  ["M9", 323.000, 281.470],
  ["M9", 317.400, 267.470],
  ["M9", 317.400, 269.470],
  ["M9", 317.400, 271.470],
  ["M9", 317.400, 273.470],
  ["M9", 317.400, 275.470],
  ["M9", 317.400, 277.470],
  ["M9", 317.400, 279.470],
  ["M9", 317.400, 281.470],
]
