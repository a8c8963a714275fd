# ============================================================================
# bump_sources.toml    Bump feed points of the bin_top power grid
# ============================================================================
# 50 um bumps from (25, 25), 16 um pads, written by scripts/bump_sources.py

[power.sources]
VSS = [
  ["M9", 28.125, 19.667],
  ["M9", 28.125, 25.000],
  ["M9", 28.125, 30.333],
  ["M9", 21.875, 19.667],
  ["M9", 21.875, 25.000],
  ["M9", 21.875, 30.333],
  ["M9", 28.125, 119.667],
  ["M9", 28.125, 125.000],
  ["M9", 28.125, 130.333],
  ["M9", 21.875, 119.667],
  ["M9", 21.875, 125.000],
  ["M9", 21.875, 130.333],
  ["M9", 28.125, 219.667],
  ["M9", 28.125, 225.000],
  ["M9", 28.125, 230.333],
  ["M9", 21.875, 219.667],
  ["M9", 21.875, 225.000],
  ["M9", 21.875, 230.333],
  ["M9", 28.125, 319.667],
  ["M9", 28.125, 325.000],
  ["M9", 28.125, 330.333],
  ["M9", 21.875, 319.667],
  ["M9", 21.875, 325.000],
  ["M9", 21.875, 330.333],
  ["M9", 28.125, 419.667],
  ["M9", 28.125, 425.000],
  ["M9", 28.125, 430.333],
  ["M9", 21.875, 419.667],
  ["M9", 21.875, 425.000],
  ["M9", 21.875, 430.333],
  ["M9", 78.125, 69.667],
  ["M9", 78.125, 75.000],
  ["M9", 78.125, 80.333],
  ["M9", 71.875, 69.667],
  ["M9", 71.875, 75.000],
  ["M9", 71.875, 80.333],
  ["M9", 78.125, 169.667],
  ["M9", 78.125, 175.000],
  ["M9", 78.125, 180.333],
  ["M9", 71.875, 169.667],
  ["M9", 71.875, 175.000],
  ["M9", 71.875, 180.333],
  ["M9", 78.125, 269.667],
  ["M9", 78.125, 275.000],
  ["M9", 78.125, 280.333],
  ["M9", 71.875, 269.667],
  ["M9", 71.875, 275.000],
  ["M9", 71.875, 280.333],
  ["M9", 78.125, 369.667],
  ["M9", 78.125, 375.000],
  ["M9", 78.125, 380.333],
  ["M9", 71.875, 369.667],
  ["M9", 71.875, 375.000],
  ["M9", 71.875, 380.333],
  ["M9", 78.125, 469.667],
  ["M9", 78.125, 475.000],
  ["M9", 78.125, 480.333],
  ["M9", 71.875, 469.667],
  ["M9", 71.875, 475.000],
  ["M9", 71.875, 480.333],
  ["M9", 128.125, 19.667],
  ["M9", 128.125, 25.000],
  ["M9", 128.125, 30.333],
  ["M9", 121.875, 19.667],
  ["M9", 121.875, 25.000],
  ["M9", 121.875, 30.333],
  ["M9", 128.125, 119.667],
  ["M9", 128.125, 125.000],
  ["M9", 128.125, 130.333],
  ["M9", 121.875, 119.667],
  ["M9", 121.875, 125.000],
  ["M9", 121.875, 130.333],
  ["M9", 128.125, 219.667],
  ["M9", 128.125, 225.000],
  ["M9", 128.125, 230.333],
  ["M9", 121.875, 219.667],
  ["M9", 121.875, 225.000],
  ["M9", 121.875, 230.333],
  ["M9", 128.125, 319.667],
  ["M9", 128.125, 325.000],
  ["M9", 128.125, 330.333],
  ["M9", 121.875, 319.667],
  ["M9", 121.875, 325.000],
  ["M9", 121.875, 330.333],
  ["M9", 128.125, 419.667],
  ["M9", 128.125, 425.000],
  ["M9", 128.125, 430.333],
  ["M9", 121.875, 419.667],
  ["M9", 121.875, 425.000],
  ["M9", 121.875, 430.333],
  ["M9", 178.125, 69.667],
  ["M9", 178.125, 75.000],
  ["M9", 178.125, 80.333],
  ["M9", 171.875, 69.667],
  ["M9", 171.875, 75.000],
  ["M9", 171.875, 80.333],
  ["M9", 178.125, 169.667],
  ["M9", 178.125, 175.000],
  ["M9", 178.125, 180.333],
  ["M9", 171.875, 169.667],
  ["M9", 171.875, 175.000],
  ["M9", 171.875, 180.333],
  ["M9", 178.125, 269.667],
  ["M9", 178.125, 275.000],
  ["M9", 178.125, 280.333],
  ["M9", 171.875, 269.667],
  ["M9", 171.875, 275.000],
  ["M9", 171.875, 280.333],
  ["M9", 178.125, 369.667],
  ["M9", 178.125, 375.000],
  ["M9", 178.125, 380.333],
  ["M9", 171.875, 369.667],
  ["M9", 171.875, 375.000],
  ["M9", 171.875, 380.333],
  ["M9", 178.125, 469.667],
  ["M9", 178.125, 475.000],
  ["M9", 178.125, 480.333],
  ["M9", 171.875, 469.667],
  ["M9", 171.875, 475.000],
  ["M9", 171.875, 480.333],
  ["M9", 228.125, 19.667],
  ["M9", 228.125, 25.000],
  ["M9", 228.125, 30.333],
  ["M9", 221.875, 19.667],
  ["M9", 221.875, 25.000],
  ["M9", 221.875, 30.333],
]
VDD = [
  ["M9", 31.250, 69.667],
  ["M9", 31.250, 75.000],
  ["M9", 31.250, 80.333],
  ["M9", 25.000, 69.667],
  ["M9", 25.000, 75.000],
  ["M9", 25.000, 80.333],
  ["M9", 18.750, 69.667],
  ["M9", 18.750, 75.000],
  ["M9", 18.750, 80.333],
  ["M9", 31.250, 169.667],
  ["M9", 31.250, 175.000],
  ["M9", 31.250, 180.333],
  ["M9", 25.000, 169.667],
  ["M9", 25.000, 175.000],
  ["M9", 25.000, 180.333],
  ["M9", 18.750, 169.667],
  ["M9", 18.750, 175.000],
  ["M9", 18.750, 180.333],
  ["M9", 31.250, 269.667],
  ["M9", 31.250, 275.000],
  ["M9", 31.250, 280.333],
  ["M9", 25.000, 269.667],
  ["M9", 25.000, 275.000],
  ["M9", 25.000, 280.333],
  ["M9", 18.750, 269.667],
  ["M9", 18.750, 275.000],
  ["M9", 18.750, 280.333],
  ["M9", 31.250, 369.667],
  ["M9", 31.250, 375.000],
  ["M9", 31.250, 380.333],
  ["M9", 25.000, 369.667],
  ["M9", 25.000, 375.000],
  ["M9", 25.000, 380.333],
  ["M9", 18.750, 369.667],
  ["M9", 18.750, 375.000],
  ["M9", 18.750, 380.333],
  ["M9", 31.250, 469.667],
  ["M9", 31.250, 475.000],
  ["M9", 31.250, 480.333],
  ["M9", 25.000, 469.667],
  ["M9", 25.000, 475.000],
  ["M9", 25.000, 480.333],
  ["M9", 18.750, 469.667],
  ["M9", 18.750, 475.000],
  ["M9", 18.750, 480.333],
  ["M9", 81.250, 19.667],
  ["M9", 81.250, 25.000],
  ["M9", 81.250, 30.333],
  ["M9", 75.000, 19.667],
  ["M9", 75.000, 25.000],
  ["M9", 75.000, 30.333],
  ["M9", 68.750, 19.667],
  ["M9", 68.750, 25.000],
  ["M9", 68.750, 30.333],
  ["M9", 81.250, 119.667],
  ["M9", 81.250, 125.000],
  ["M9", 81.250, 130.333],
  ["M9", 75.000, 119.667],
  ["M9", 75.000, 125.000],
  ["M9", 75.000, 130.333],
  ["M9", 68.750, 119.667],
  ["M9", 68.750, 125.000],
  ["M9", 68.750, 130.333],
  ["M9", 81.250, 219.667],
  ["M9", 81.250, 225.000],
  ["M9", 81.250, 230.333],
  ["M9", 75.000, 219.667],
  ["M9", 75.000, 225.000],
  ["M9", 75.000, 230.333],
  ["M9", 68.750, 219.667],
  ["M9", 68.750, 225.000],
  ["M9", 68.750, 230.333],
  ["M9", 81.250, 319.667],
  ["M9", 81.250, 325.000],
  ["M9", 81.250, 330.333],
  ["M9", 75.000, 319.667],
  ["M9", 75.000, 325.000],
  ["M9", 75.000, 330.333],
  ["M9", 68.750, 319.667],
  ["M9", 68.750, 325.000],
  ["M9", 68.750, 330.333],
  ["M9", 81.250, 419.667],
  ["M9", 81.250, 425.000],
  ["M9", 81.250, 430.333],
  ["M9", 75.000, 419.667],
  ["M9", 75.000, 425.000],
  ["M9", 75.000, 430.333],
  ["M9", 68.750, 419.667],
  ["M9", 68.750, 425.000],
  ["M9", 68.750, 430.333],
  ["M9", 131.250, 69.667],
  ["M9", 131.250, 75.000],
  ["M9", 131.250, 80.333],
  ["M9", 125.000, 69.667],
  ["M9", 125.000, 75.000],
  ["M9", 125.000, 80.333],
  ["M9", 118.750, 69.667],
  ["M9", 118.750, 75.000],
  ["M9", 118.750, 80.333],
  ["M9", 131.250, 169.667],
  ["M9", 131.250, 175.000],
  ["M9", 131.250, 180.333],
  ["M9", 125.000, 169.667],
  ["M9", 125.000, 175.000],
  ["M9", 125.000, 180.333],
  ["M9", 118.750, 169.667],
  ["M9", 118.750, 175.000],
  ["M9", 118.750, 180.333],
  ["M9", 131.250, 269.667],
  ["M9", 131.250, 275.000],
  ["M9", 131.250, 280.333],
  ["M9", 125.000, 269.667],
  ["M9", 125.000, 275.000],
  ["M9", 125.000, 280.333],
  ["M9", 118.750, 269.667],
  ["M9", 118.750, 275.000],
  ["M9", 118.750, 280.333],
  ["M9", 131.250, 369.667],
  ["M9", 131.250, 375.000],
  ["M9", 131.250, 380.333],
  ["M9", 125.000, 369.667],
  ["M9", 125.000, 375.000],
  ["M9", 125.000, 380.333],
  ["M9", 118.750, 369.667],
  ["M9", 118.750, 375.000],
  ["M9", 118.750, 380.333],
  ["M9", 131.250, 469.667],
  ["M9", 131.250, 475.000],
  ["M9", 131.250, 480.333],
  ["M9", 125.000, 469.667],
  ["M9", 125.000, 475.000],
  ["M9", 125.000, 480.333],
  ["M9", 118.750, 469.667],
  ["M9", 118.750, 475.000],
  ["M9", 118.750, 480.333],
  ["M9", 181.250, 19.667],
  ["M9", 181.250, 25.000],
  ["M9", 181.250, 30.333],
  ["M9", 175.000, 19.667],
  ["M9", 175.000, 25.000],
  ["M9", 175.000, 30.333],
  ["M9", 168.750, 19.667],
  ["M9", 168.750, 25.000],
  ["M9", 168.750, 30.333],
  ["M9", 181.250, 119.667],
  ["M9", 181.250, 125.000],
  ["M9", 181.250, 130.333],
  ["M9", 175.000, 119.667],
  ["M9", 175.000, 125.000],
  ["M9", 175.000, 130.333],
  ["M9", 168.750, 119.667],
  ["M9", 168.750, 125.000],
  ["M9", 168.750, 130.333],
  ["M9", 181.250, 219.667],
  ["M9", 181.250, 225.000],
  ["M9", 181.250, 230.333],
  ["M9", 175.000, 219.667],
  ["M9", 175.000, 225.000],
  ["M9", 175.000, 230.333],
  ["M9", 168.750, 219.667],
  ["M9", 168.750, 225.000],
  ["M9", 168.750, 230.333],
  ["M9", 181.250, 319.667],
  ["M9", 181.250, 325.000],
  ["M9", 181.250, 330.333],
  ["M9", 175.000, 319.667],
  ["M9", 175.000, 325.000],
  ["M9", 175.000, 330.333],
  ["M9", 168.750, 319.667],
  ["M9", 168.750, 325.000],
  ["M9", 168.750, 330.333],
  ["M9", 181.250, 419.667],
  ["M9", 181.250, 425.000],
  ["M9", 181.250, 430.333],
  ["M9", 175.000, 419.667],
  ["M9", 175.000, 425.000],
  ["M9", 175.000, 430.333],
  ["M9", 168.750, 419.667],
  ["M9", 168.750, 425.000],
  ["M9", 168.750, 430.333],
  ["M9", 275.000, 19.667],
  ["M9", 275.000, 25.000],
  ["M9", 275.000, 30.333],
  ["M9", 268.750, 19.667],
  ["M9", 268.750, 25.000],
  ["M9", 268.750, 30.333],
]
