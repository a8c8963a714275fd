# ============================================================================
# tile_sources.toml    Feed points of the tile's drop analysis
# ============================================================================
# M7 straps of the top over the tile's M6 pins, in the tile's coordinates,
# written by scripts/tile_sources.py

[power.sources]
VDD = [
  ["M6", 3.3210, 1.9770],
  ["M6", 3.3210, 7.3770],
  ["M6", 3.3210, 12.7770],
  ["M6", 3.3210, 18.1770],
  ["M6", 3.3210, 23.5770],
  ["M6", 3.3210, 28.9770],
  ["M6", 3.3210, 34.3770],
  ["M6", 3.3210, 37.0770],
  ["M6", 3.3210, 39.7770],
  ["M6", 3.3210, 42.4770],
  ["M6", 3.3210, 45.1770],
  ["M6", 3.3210, 47.8770],
  ["M6", 3.3210, 50.5770],
  ["M6", 3.3210, 53.2770],
  ["M6", 3.3210, 55.9770],
  ["M6", 3.3210, 58.6770],
  ["M6", 3.3210, 61.3770],
  ["M6", 3.3210, 64.0770],
  ["M6", 3.3210, 66.7770],
  ["M6", 3.3210, 69.4770],
  ["M6", 3.3210, 72.1770],
  ["M6", 3.3210, 74.8770],
  ["M6", 3.3210, 77.5770],
  ["M6", 3.3210, 80.2770],
  ["M6", 3.3210, 82.9770],
  ["M6", 3.3210, 88.3770],
  ["M6", 3.3210, 93.7770],
  ["M6", 3.3210, 99.1770],
  ["M6", 16.6050, 1.9770],
  ["M6", 16.6050, 7.3770],
  ["M6", 16.6050, 12.7770],
  ["M6", 16.6050, 18.1770],
  ["M6", 16.6050, 23.5770],
  ["M6", 16.6050, 28.9770],
  ["M6", 16.6050, 34.3770],
  ["M6", 16.6050, 37.0770],
  ["M6", 16.6050, 39.7770],
  ["M6", 16.6050, 42.4770],
  ["M6", 16.6050, 45.1770],
  ["M6", 16.6050, 47.8770],
  ["M6", 16.6050, 50.5770],
  ["M6", 16.6050, 53.2770],
  ["M6", 16.6050, 55.9770],
  ["M6", 16.6050, 58.6770],
  ["M6", 16.6050, 61.3770],
  ["M6", 16.6050, 64.0770],
  ["M6", 16.6050, 66.7770],
  ["M6", 16.6050, 69.4770],
  ["M6", 16.6050, 72.1770],
  ["M6", 16.6050, 74.8770],
  ["M6", 16.6050, 77.5770],
  ["M6", 16.6050, 80.2770],
  ["M6", 16.6050, 82.9770],
  ["M6", 16.6050, 88.3770],
  ["M6", 16.6050, 93.7770],
  ["M6", 16.6050, 99.1770],
  ["M6", 29.8890, 1.9770],
  ["M6", 29.8890, 7.3770],
  ["M6", 29.8890, 12.7770],
  ["M6", 29.8890, 18.1770],
  ["M6", 29.8890, 23.5770],
  ["M6", 29.8890, 28.9770],
  ["M6", 29.8890, 34.3770],
  ["M6", 29.8890, 37.0770],
  ["M6", 29.8890, 39.7770],
  ["M6", 29.8890, 42.4770],
  ["M6", 29.8890, 45.1770],
  ["M6", 29.8890, 47.8770],
  ["M6", 29.8890, 50.5770],
  ["M6", 29.8890, 53.2770],
  ["M6", 29.8890, 55.9770],
  ["M6", 29.8890, 58.6770],
  ["M6", 29.8890, 61.3770],
  ["M6", 29.8890, 64.0770],
  ["M6", 29.8890, 66.7770],
  ["M6", 29.8890, 69.4770],
  ["M6", 29.8890, 72.1770],
  ["M6", 29.8890, 74.8770],
  ["M6", 29.8890, 77.5770],
  ["M6", 29.8890, 80.2770],
  ["M6", 29.8890, 82.9770],
  ["M6", 29.8890, 88.3770],
  ["M6", 29.8890, 93.7770],
  ["M6", 29.8890, 99.1770],
  ["M6", 43.1730, 1.9770],
  ["M6", 43.1730, 7.3770],
  ["M6", 43.1730, 12.7770],
  ["M6", 43.1730, 18.1770],
  ["M6", 43.1730, 23.5770],
  ["M6", 43.1730, 28.9770],
  ["M6", 43.1730, 34.3770],
  ["M6", 43.1730, 37.0770],
  ["M6", 43.1730, 39.7770],
  ["M6", 43.1730, 42.4770],
  ["M6", 43.1730, 45.1770],
  ["M6", 43.1730, 47.8770],
  ["M6", 43.1730, 50.5770],
  ["M6", 43.1730, 53.2770],
  ["M6", 43.1730, 55.9770],
  ["M6", 43.1730, 58.6770],
  ["M6", 43.1730, 61.3770],
  ["M6", 43.1730, 64.0770],
  ["M6", 43.1730, 66.7770],
  ["M6", 43.1730, 69.4770],
  ["M6", 43.1730, 72.1770],
  ["M6", 43.1730, 74.8770],
  ["M6", 43.1730, 77.5770],
  ["M6", 43.1730, 80.2770],
  ["M6", 43.1730, 82.9770],
  ["M6", 43.1730, 88.3770],
  ["M6", 43.1730, 93.7770],
  ["M6", 43.1730, 99.1770],
  ["M6", 56.4570, 1.9770],
  ["M6", 56.4570, 7.3770],
  ["M6", 56.4570, 12.7770],
  ["M6", 56.4570, 18.1770],
  ["M6", 56.4570, 23.5770],
  ["M6", 56.4570, 28.9770],
  ["M6", 56.4570, 34.3770],
  ["M6", 56.4570, 37.0770],
  ["M6", 56.4570, 39.7770],
  ["M6", 56.4570, 42.4770],
  ["M6", 56.4570, 45.1770],
  ["M6", 56.4570, 47.8770],
  ["M6", 56.4570, 50.5770],
  ["M6", 56.4570, 53.2770],
  ["M6", 56.4570, 55.9770],
  ["M6", 56.4570, 58.6770],
  ["M6", 56.4570, 61.3770],
  ["M6", 56.4570, 64.0770],
  ["M6", 56.4570, 66.7770],
  ["M6", 56.4570, 69.4770],
  ["M6", 56.4570, 72.1770],
  ["M6", 56.4570, 74.8770],
  ["M6", 56.4570, 77.5770],
  ["M6", 56.4570, 80.2770],
  ["M6", 56.4570, 82.9770],
  ["M6", 56.4570, 88.3770],
  ["M6", 56.4570, 93.7770],
  ["M6", 56.4570, 99.1770],
  ["M6", 69.7410, 1.9770],
  ["M6", 69.7410, 7.3770],
  ["M6", 69.7410, 12.7770],
  ["M6", 69.7410, 18.1770],
  ["M6", 69.7410, 23.5770],
  ["M6", 69.7410, 28.9770],
  ["M6", 69.7410, 34.3770],
  ["M6", 69.7410, 37.0770],
  ["M6", 69.7410, 39.7770],
  ["M6", 69.7410, 42.4770],
  ["M6", 69.7410, 45.1770],
  ["M6", 69.7410, 47.8770],
  ["M6", 69.7410, 50.5770],
  ["M6", 69.7410, 53.2770],
  ["M6", 69.7410, 55.9770],
  ["M6", 69.7410, 58.6770],
  ["M6", 69.7410, 61.3770],
  ["M6", 69.7410, 64.0770],
  ["M6", 69.7410, 66.7770],
  ["M6", 69.7410, 69.4770],
  ["M6", 69.7410, 72.1770],
  ["M6", 69.7410, 74.8770],
  ["M6", 69.7410, 77.5770],
  ["M6", 69.7410, 80.2770],
  ["M6", 69.7410, 82.9770],
  ["M6", 69.7410, 88.3770],
  ["M6", 69.7410, 93.7770],
  ["M6", 69.7410, 99.1770],
  ["M6", 83.0250, 1.9770],
  ["M6", 83.0250, 7.3770],
  ["M6", 83.0250, 12.7770],
  ["M6", 83.0250, 18.1770],
  ["M6", 83.0250, 23.5770],
  ["M6", 83.0250, 28.9770],
  ["M6", 83.0250, 34.3770],
  ["M6", 83.0250, 37.0770],
  ["M6", 83.0250, 39.7770],
  ["M6", 83.0250, 42.4770],
  ["M6", 83.0250, 45.1770],
  ["M6", 83.0250, 47.8770],
  ["M6", 83.0250, 50.5770],
  ["M6", 83.0250, 53.2770],
  ["M6", 83.0250, 55.9770],
  ["M6", 83.0250, 58.6770],
  ["M6", 83.0250, 61.3770],
  ["M6", 83.0250, 64.0770],
  ["M6", 83.0250, 66.7770],
  ["M6", 83.0250, 69.4770],
  ["M6", 83.0250, 72.1770],
  ["M6", 83.0250, 74.8770],
  ["M6", 83.0250, 77.5770],
  ["M6", 83.0250, 80.2770],
  ["M6", 83.0250, 82.9770],
  ["M6", 83.0250, 88.3770],
  ["M6", 83.0250, 93.7770],
  ["M6", 83.0250, 99.1770],
  ["M6", 96.3090, 1.9770],
  ["M6", 96.3090, 7.3770],
  ["M6", 96.3090, 12.7770],
  ["M6", 96.3090, 18.1770],
  ["M6", 96.3090, 23.5770],
  ["M6", 96.3090, 28.9770],
  ["M6", 96.3090, 34.3770],
  ["M6", 96.3090, 37.0770],
  ["M6", 96.3090, 39.7770],
  ["M6", 96.3090, 42.4770],
  ["M6", 96.3090, 45.1770],
  ["M6", 96.3090, 47.8770],
  ["M6", 96.3090, 50.5770],
  ["M6", 96.3090, 53.2770],
  ["M6", 96.3090, 55.9770],
  ["M6", 96.3090, 58.6770],
  ["M6", 96.3090, 61.3770],
  ["M6", 96.3090, 64.0770],
  ["M6", 96.3090, 66.7770],
  ["M6", 96.3090, 69.4770],
  ["M6", 96.3090, 72.1770],
  ["M6", 96.3090, 74.8770],
  ["M6", 96.3090, 77.5770],
  ["M6", 96.3090, 80.2770],
  ["M6", 96.3090, 82.9770],
  ["M6", 96.3090, 88.3770],
  ["M6", 96.3090, 93.7770],
  ["M6", 96.3090, 99.1770],
]
VSS = [
  ["M6", 9.9630, 1.5930],
  ["M6", 9.9630, 6.9930],
  ["M6", 9.9630, 12.3930],
  ["M6", 9.9630, 17.7930],
  ["M6", 9.9630, 23.1930],
  ["M6", 9.9630, 28.5930],
  ["M6", 9.9630, 33.9930],
  ["M6", 9.9630, 36.6930],
  ["M6", 9.9630, 39.3930],
  ["M6", 9.9630, 42.0930],
  ["M6", 9.9630, 44.7930],
  ["M6", 9.9630, 47.4930],
  ["M6", 9.9630, 50.1930],
  ["M6", 9.9630, 52.8930],
  ["M6", 9.9630, 55.5930],
  ["M6", 9.9630, 58.2930],
  ["M6", 9.9630, 60.9930],
  ["M6", 9.9630, 63.6930],
  ["M6", 9.9630, 66.3930],
  ["M6", 9.9630, 69.0930],
  ["M6", 9.9630, 71.7930],
  ["M6", 9.9630, 74.4930],
  ["M6", 9.9630, 77.1930],
  ["M6", 9.9630, 79.8930],
  ["M6", 9.9630, 82.5930],
  ["M6", 9.9630, 87.9930],
  ["M6", 9.9630, 93.3930],
  ["M6", 9.9630, 98.7930],
  ["M6", 23.2470, 1.5930],
  ["M6", 23.2470, 6.9930],
  ["M6", 23.2470, 12.3930],
  ["M6", 23.2470, 17.7930],
  ["M6", 23.2470, 23.1930],
  ["M6", 23.2470, 28.5930],
  ["M6", 23.2470, 33.9930],
  ["M6", 23.2470, 36.6930],
  ["M6", 23.2470, 39.3930],
  ["M6", 23.2470, 42.0930],
  ["M6", 23.2470, 44.7930],
  ["M6", 23.2470, 47.4930],
  ["M6", 23.2470, 50.1930],
  ["M6", 23.2470, 52.8930],
  ["M6", 23.2470, 55.5930],
  ["M6", 23.2470, 58.2930],
  ["M6", 23.2470, 60.9930],
  ["M6", 23.2470, 63.6930],
  ["M6", 23.2470, 66.3930],
  ["M6", 23.2470, 69.0930],
  ["M6", 23.2470, 71.7930],
  ["M6", 23.2470, 74.4930],
  ["M6", 23.2470, 77.1930],
  ["M6", 23.2470, 79.8930],
  ["M6", 23.2470, 82.5930],
  ["M6", 23.2470, 87.9930],
  ["M6", 23.2470, 93.3930],
  ["M6", 23.2470, 98.7930],
  ["M6", 36.5310, 1.5930],
  ["M6", 36.5310, 6.9930],
  ["M6", 36.5310, 12.3930],
  ["M6", 36.5310, 17.7930],
  ["M6", 36.5310, 23.1930],
  ["M6", 36.5310, 28.5930],
  ["M6", 36.5310, 33.9930],
  ["M6", 36.5310, 36.6930],
  ["M6", 36.5310, 39.3930],
  ["M6", 36.5310, 42.0930],
  ["M6", 36.5310, 44.7930],
  ["M6", 36.5310, 47.4930],
  ["M6", 36.5310, 50.1930],
  ["M6", 36.5310, 52.8930],
  ["M6", 36.5310, 55.5930],
  ["M6", 36.5310, 58.2930],
  ["M6", 36.5310, 60.9930],
  ["M6", 36.5310, 63.6930],
  ["M6", 36.5310, 66.3930],
  ["M6", 36.5310, 69.0930],
  ["M6", 36.5310, 71.7930],
  ["M6", 36.5310, 74.4930],
  ["M6", 36.5310, 77.1930],
  ["M6", 36.5310, 79.8930],
  ["M6", 36.5310, 82.5930],
  ["M6", 36.5310, 87.9930],
  ["M6", 36.5310, 93.3930],
  ["M6", 36.5310, 98.7930],
  ["M6", 49.8150, 1.5930],
  ["M6", 49.8150, 6.9930],
  ["M6", 49.8150, 12.3930],
  ["M6", 49.8150, 17.7930],
  ["M6", 49.8150, 23.1930],
  ["M6", 49.8150, 28.5930],
  ["M6", 49.8150, 33.9930],
  ["M6", 49.8150, 36.6930],
  ["M6", 49.8150, 39.3930],
  ["M6", 49.8150, 42.0930],
  ["M6", 49.8150, 44.7930],
  ["M6", 49.8150, 47.4930],
  ["M6", 49.8150, 50.1930],
  ["M6", 49.8150, 52.8930],
  ["M6", 49.8150, 55.5930],
  ["M6", 49.8150, 58.2930],
  ["M6", 49.8150, 60.9930],
  ["M6", 49.8150, 63.6930],
  ["M6", 49.8150, 66.3930],
  ["M6", 49.8150, 69.0930],
  ["M6", 49.8150, 71.7930],
  ["M6", 49.8150, 74.4930],
  ["M6", 49.8150, 77.1930],
  ["M6", 49.8150, 79.8930],
  ["M6", 49.8150, 82.5930],
  ["M6", 49.8150, 87.9930],
  ["M6", 49.8150, 93.3930],
  ["M6", 49.8150, 98.7930],
  ["M6", 63.0990, 1.5930],
  ["M6", 63.0990, 6.9930],
  ["M6", 63.0990, 12.3930],
  ["M6", 63.0990, 17.7930],
  ["M6", 63.0990, 23.1930],
  ["M6", 63.0990, 28.5930],
  ["M6", 63.0990, 33.9930],
  ["M6", 63.0990, 36.6930],
  ["M6", 63.0990, 39.3930],
  ["M6", 63.0990, 42.0930],
  ["M6", 63.0990, 44.7930],
  ["M6", 63.0990, 47.4930],
  ["M6", 63.0990, 50.1930],
  ["M6", 63.0990, 52.8930],
  ["M6", 63.0990, 55.5930],
  ["M6", 63.0990, 58.2930],
  ["M6", 63.0990, 60.9930],
  ["M6", 63.0990, 63.6930],
  ["M6", 63.0990, 66.3930],
  ["M6", 63.0990, 69.0930],
  ["M6", 63.0990, 71.7930],
  ["M6", 63.0990, 74.4930],
  ["M6", 63.0990, 77.1930],
  ["M6", 63.0990, 79.8930],
  ["M6", 63.0990, 82.5930],
  ["M6", 63.0990, 87.9930],
  ["M6", 63.0990, 93.3930],
  ["M6", 63.0990, 98.7930],
  ["M6", 76.3830, 1.5930],
  ["M6", 76.3830, 6.9930],
  ["M6", 76.3830, 12.3930],
  ["M6", 76.3830, 17.7930],
  ["M6", 76.3830, 23.1930],
  ["M6", 76.3830, 28.5930],
  ["M6", 76.3830, 33.9930],
  ["M6", 76.3830, 36.6930],
  ["M6", 76.3830, 39.3930],
  ["M6", 76.3830, 42.0930],
  ["M6", 76.3830, 44.7930],
  ["M6", 76.3830, 47.4930],
  ["M6", 76.3830, 50.1930],
  ["M6", 76.3830, 52.8930],
  ["M6", 76.3830, 55.5930],
  ["M6", 76.3830, 58.2930],
  ["M6", 76.3830, 60.9930],
  ["M6", 76.3830, 63.6930],
  ["M6", 76.3830, 66.3930],
  ["M6", 76.3830, 69.0930],
  ["M6", 76.3830, 71.7930],
  ["M6", 76.3830, 74.4930],
  ["M6", 76.3830, 77.1930],
  ["M6", 76.3830, 79.8930],
  ["M6", 76.3830, 82.5930],
  ["M6", 76.3830, 87.9930],
  ["M6", 76.3830, 93.3930],
  ["M6", 76.3830, 98.7930],
  ["M6", 89.6670, 1.5930],
  ["M6", 89.6670, 6.9930],
  ["M6", 89.6670, 12.3930],
  ["M6", 89.6670, 17.7930],
  ["M6", 89.6670, 23.1930],
  ["M6", 89.6670, 28.5930],
  ["M6", 89.6670, 33.9930],
  ["M6", 89.6670, 36.6930],
  ["M6", 89.6670, 39.3930],
  ["M6", 89.6670, 42.0930],
  ["M6", 89.6670, 44.7930],
  ["M6", 89.6670, 47.4930],
  ["M6", 89.6670, 50.1930],
  ["M6", 89.6670, 52.8930],
  ["M6", 89.6670, 55.5930],
  ["M6", 89.6670, 58.2930],
  ["M6", 89.6670, 60.9930],
  ["M6", 89.6670, 63.6930],
  ["M6", 89.6670, 66.3930],
  ["M6", 89.6670, 69.0930],
  ["M6", 89.6670, 71.7930],
  ["M6", 89.6670, 74.4930],
  ["M6", 89.6670, 77.1930],
  ["M6", 89.6670, 79.8930],
  ["M6", 89.6670, 82.5930],
  ["M6", 89.6670, 87.9930],
  ["M6", 89.6670, 93.3930],
  ["M6", 89.6670, 98.7930],
  ["M6", 102.8015, 1.5930],
  ["M6", 102.8015, 6.9930],
  ["M6", 102.8015, 12.3930],
  ["M6", 102.8015, 17.7930],
  ["M6", 102.8015, 23.1930],
  ["M6", 102.8015, 28.5930],
  ["M6", 102.8015, 33.9930],
  ["M6", 102.8015, 36.6930],
  ["M6", 102.8015, 39.3930],
  ["M6", 102.8015, 42.0930],
  ["M6", 102.8015, 44.7930],
  ["M6", 102.8015, 47.4930],
  ["M6", 102.8015, 50.1930],
  ["M6", 102.8015, 52.8930],
  ["M6", 102.8015, 55.5930],
  ["M6", 102.8015, 58.2930],
  ["M6", 102.8015, 60.9930],
  ["M6", 102.8015, 63.6930],
  ["M6", 102.8015, 66.3930],
  ["M6", 102.8015, 69.0930],
  ["M6", 102.8015, 71.7930],
  ["M6", 102.8015, 74.4930],
  ["M6", 102.8015, 77.1930],
  ["M6", 102.8015, 79.8930],
  ["M6", 102.8015, 82.5930],
  ["M6", 102.8015, 87.9930],
  ["M6", 102.8015, 93.3930],
  ["M6", 102.8015, 98.7930],
]
