# ============================================================================
# weft_rco.power.toml : feed points, written by scripts/feed_points.py
# ============================================================================

# Generated from flow/config.mk; do not edit by hand
[power]
sources.VDD = [
  ["M9",    32.16,     12.0],
  ["M9",    32.16,     52.0],
  ["M9",    32.16,     92.0],
  ["M9",    32.16,    132.0],
  ["M9",    32.16,    172.0],
  ["M9",    32.16,    212.0],
  ["M9",    72.16,     12.0],
  ["M9",    72.16,     52.0],
  ["M9",    72.16,     92.0],
  ["M9",    72.16,    132.0],
  ["M9",    72.16,    172.0],
  ["M9",    72.16,    212.0],
  ["M9",   112.16,     12.0],
  ["M9",   112.16,     52.0],
  ["M9",   112.16,     92.0],
  ["M9",   112.16,    132.0],
  ["M9",   112.16,    172.0],
  ["M9",   112.16,    212.0],
  ["M9",   152.16,     12.0],
  ["M9",   152.16,     52.0],
  ["M9",   152.16,     92.0],
  ["M9",   192.16,     12.0],
  ["M9",   192.16,     52.0],
  ["M9",   192.16,     92.0],
  ["M9",   232.16,     12.0],
  ["M9",   232.16,     52.0],
  ["M9",   232.16,     92.0],
]
sources.VSS = [
  ["M9",    12.16,     12.0],
  ["M9",    12.16,     52.0],
  ["M9",    12.16,     92.0],
  ["M9",    12.16,    132.0],
  ["M9",    12.16,    172.0],
  ["M9",    12.16,    212.0],
  ["M9",    52.16,     12.0],
  ["M9",    52.16,     52.0],
  ["M9",    52.16,     92.0],
  ["M9",    52.16,    132.0],
  ["M9",    52.16,    172.0],
  ["M9",    52.16,    212.0],
  ["M9",    92.16,     12.0],
  ["M9",    92.16,     52.0],
  ["M9",    92.16,     92.0],
  ["M9",    92.16,    132.0],
  ["M9",    92.16,    172.0],
  ["M9",    92.16,    212.0],
  ["M9",   132.16,     12.0],
  ["M9",   132.16,     52.0],
  ["M9",   132.16,     92.0],
  ["M9",   172.16,     12.0],
  ["M9",   172.16,     52.0],
  ["M9",   172.16,     92.0],
  ["M9",   212.16,     12.0],
  ["M9",   212.16,     52.0],
  ["M9",   212.16,     92.0],
]
