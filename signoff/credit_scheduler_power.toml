# ============================================================================
# credit_scheduler_power.toml   supply bumps of both revisions
# ============================================================================

# Written by scripts/bump_sources.py. Supply bumps of each rail are on a
# 50 um pitch, in a checkerboard with the other rail's (VSS at x, y =
# 50i, 50j, VDD offset by 25 um in both), and each 16 um pad feeds the
# rail's M9 straps under it.
[power]
mode = "func"
sources.VSS = [
  ["M9", 2.66, 0.9], ["M9", 2.66, 2.45], ["M9", 2.66, 4.0], ["M9", 2.66, 5.55],
  ["M9", 2.66, 7.1], ["M9", 2.66, 42.9], ["M9", 2.66, 44.675], ["M9", 2.66, 46.45],
  ["M9", 2.66, 48.225], ["M9", 2.66, 50.0], ["M9", 2.66, 51.775], ["M9", 2.66, 53.55],
  ["M9", 2.66, 55.325], ["M9", 2.66, 57.1], ["M9", 2.66, 92.9], ["M9", 2.66, 94.675],
  ["M9", 2.66, 96.45], ["M9", 2.66, 98.225], ["M9", 2.66, 100.0], ["M9", 2.66, 101.775],
  ["M9", 2.66, 103.55], ["M9", 2.66, 105.325], ["M9", 2.66, 107.1], ["M9", 47.46, 0.9],
  ["M9", 47.46, 2.45], ["M9", 47.46, 4.0], ["M9", 47.46, 5.55], ["M9", 47.46, 7.1],
  ["M9", 53.06, 0.9], ["M9", 53.06, 2.45], ["M9", 53.06, 4.0], ["M9", 53.06, 5.55],
  ["M9", 53.06, 7.1], ["M9", 47.46, 42.9], ["M9", 47.46, 44.675], ["M9", 47.46, 46.45],
  ["M9", 47.46, 48.225], ["M9", 47.46, 50.0], ["M9", 47.46, 51.775], ["M9", 47.46, 53.55],
  ["M9", 47.46, 55.325], ["M9", 47.46, 57.1], ["M9", 53.06, 42.9], ["M9", 53.06, 44.675],
  ["M9", 53.06, 46.45], ["M9", 53.06, 48.225], ["M9", 53.06, 50.0], ["M9", 53.06, 51.775],
  ["M9", 53.06, 53.55], ["M9", 53.06, 55.325], ["M9", 53.06, 57.1], ["M9", 47.46, 92.9],
  ["M9", 47.46, 94.675], ["M9", 47.46, 96.45], ["M9", 47.46, 98.225], ["M9", 47.46, 100.0],
  ["M9", 47.46, 101.775], ["M9", 47.46, 103.55], ["M9", 47.46, 105.325], ["M9", 47.46, 107.1],
  ["M9", 53.06, 92.9], ["M9", 53.06, 94.675], ["M9", 53.06, 96.45], ["M9", 53.06, 98.225],
  ["M9", 53.06, 100.0], ["M9", 53.06, 101.775], ["M9", 53.06, 103.55], ["M9", 53.06, 105.325],
  ["M9", 53.06, 107.1], ["M9", 92.26, 0.9], ["M9", 92.26, 2.45], ["M9", 92.26, 4.0],
  ["M9", 92.26, 5.55], ["M9", 92.26, 7.1], ["M9", 97.86, 0.9], ["M9", 97.86, 2.45],
  ["M9", 97.86, 4.0], ["M9", 97.86, 5.55], ["M9", 97.86, 7.1], ["M9", 103.46, 0.9],
  ["M9", 103.46, 2.45], ["M9", 103.46, 4.0], ["M9", 103.46, 5.55], ["M9", 103.46, 7.1],
  ["M9", 92.26, 42.9], ["M9", 92.26, 44.675], ["M9", 92.26, 46.45], ["M9", 92.26, 48.225],
  ["M9", 92.26, 50.0], ["M9", 92.26, 51.775], ["M9", 92.26, 53.55], ["M9", 92.26, 55.325],
  ["M9", 92.26, 57.1], ["M9", 97.86, 42.9], ["M9", 97.86, 44.675], ["M9", 97.86, 46.45],
  ["M9", 97.86, 48.225], ["M9", 97.86, 50.0], ["M9", 97.86, 51.775], ["M9", 97.86, 53.55],
  ["M9", 97.86, 55.325], ["M9", 97.86, 57.1], ["M9", 103.46, 42.9], ["M9", 103.46, 44.675],
  ["M9", 103.46, 46.45], ["M9", 103.46, 48.225], ["M9", 103.46, 50.0], ["M9", 103.46, 51.775],
  ["M9", 103.46, 53.55], ["M9", 103.46, 55.325], ["M9", 103.46, 57.1], ["M9", 92.26, 92.9],
  ["M9", 92.26, 94.675], ["M9", 92.26, 96.45], ["M9", 92.26, 98.225], ["M9", 92.26, 100.0],
  ["M9", 92.26, 101.775], ["M9", 92.26, 103.55], ["M9", 92.26, 105.325], ["M9", 92.26, 107.1],
  ["M9", 97.86, 92.9], ["M9", 97.86, 94.675], ["M9", 97.86, 96.45], ["M9", 97.86, 98.225],
  ["M9", 97.86, 100.0], ["M9", 97.86, 101.775], ["M9", 97.86, 103.55], ["M9", 97.86, 105.325],
  ["M9", 97.86, 107.1], ["M9", 103.46, 92.9], ["M9", 103.46, 94.675], ["M9", 103.46, 96.45],
  ["M9", 103.46, 98.225], ["M9", 103.46, 100.0], ["M9", 103.46, 101.775], ["M9", 103.46, 103.55],
  ["M9", 103.46, 105.325], ["M9", 103.46, 107.1], ["M9", 142.66, 0.9], ["M9", 142.66, 2.45],
  ["M9", 142.66, 4.0], ["M9", 142.66, 5.55], ["M9", 142.66, 7.1], ["M9", 148.26, 0.9],
  ["M9", 148.26, 2.45], ["M9", 148.26, 4.0], ["M9", 148.26, 5.55], ["M9", 148.26, 7.1],
  ["M9", 153.86, 0.9], ["M9", 153.86, 2.45], ["M9", 153.86, 4.0], ["M9", 153.86, 5.55],
  ["M9", 153.86, 7.1], ["M9", 142.66, 42.9], ["M9", 142.66, 44.675], ["M9", 142.66, 46.45],
  ["M9", 142.66, 48.225], ["M9", 142.66, 50.0], ["M9", 142.66, 51.775], ["M9", 142.66, 53.55],
  ["M9", 142.66, 55.325], ["M9", 142.66, 57.1], ["M9", 148.26, 42.9], ["M9", 148.26, 44.675],
  ["M9", 148.26, 46.45], ["M9", 148.26, 48.225], ["M9", 148.26, 50.0], ["M9", 148.26, 51.775],
  ["M9", 148.26, 53.55], ["M9", 148.26, 55.325], ["M9", 148.26, 57.1], ["M9", 153.86, 42.9],
  ["M9", 153.86, 44.675], ["M9", 153.86, 46.45], ["M9", 153.86, 48.225], ["M9", 153.86, 50.0],
  ["M9", 153.86, 51.775], ["M9", 153.86, 53.55], ["M9", 153.86, 55.325], ["M9", 153.86, 57.1],
  ["M9", 142.66, 92.9], ["M9", 142.66, 94.675], ["M9", 142.66, 96.45], ["M9", 142.66, 98.225],
  ["M9", 142.66, 100.0], ["M9", 142.66, 101.775], ["M9", 142.66, 103.55], ["M9", 142.66, 105.325],
  ["M9", 142.66, 107.1], ["M9", 148.26, 92.9], ["M9", 148.26, 94.675], ["M9", 148.26, 96.45],
  ["M9", 148.26, 98.225], ["M9", 148.26, 100.0], ["M9", 148.26, 101.775], ["M9", 148.26, 103.55],
  ["M9", 148.26, 105.325], ["M9", 148.26, 107.1], ["M9", 153.86, 92.9], ["M9", 153.86, 94.675],
  ["M9", 153.86, 96.45], ["M9", 153.86, 98.225], ["M9", 153.86, 100.0], ["M9", 153.86, 101.775],
  ["M9", 153.86, 103.55], ["M9", 153.86, 105.325], ["M9", 153.86, 107.1],
]
sources.VDD = [
  ["M9", 22.26, 17.9], ["M9", 22.26, 19.675], ["M9", 22.26, 21.45], ["M9", 22.26, 23.225],
  ["M9", 22.26, 25.0], ["M9", 22.26, 26.775], ["M9", 22.26, 28.55], ["M9", 22.26, 30.325],
  ["M9", 22.26, 32.1], ["M9", 27.86, 17.9], ["M9", 27.86, 19.675], ["M9", 27.86, 21.45],
  ["M9", 27.86, 23.225], ["M9", 27.86, 25.0], ["M9", 27.86, 26.775], ["M9", 27.86, 28.55],
  ["M9", 27.86, 30.325], ["M9", 27.86, 32.1], ["M9", 22.26, 67.9], ["M9", 22.26, 69.675],
  ["M9", 22.26, 71.45], ["M9", 22.26, 73.225], ["M9", 22.26, 75.0], ["M9", 22.26, 76.775],
  ["M9", 22.26, 78.55], ["M9", 22.26, 80.325], ["M9", 22.26, 82.1], ["M9", 27.86, 67.9],
  ["M9", 27.86, 69.675], ["M9", 27.86, 71.45], ["M9", 27.86, 73.225], ["M9", 27.86, 75.0],
  ["M9", 27.86, 76.775], ["M9", 27.86, 78.55], ["M9", 27.86, 80.325], ["M9", 27.86, 82.1],
  ["M9", 22.26, 117.9], ["M9", 22.26, 119.25], ["M9", 22.26, 120.6], ["M9", 27.86, 117.9],
  ["M9", 27.86, 119.25], ["M9", 27.86, 120.6], ["M9", 67.06, 17.9], ["M9", 67.06, 19.675],
  ["M9", 67.06, 21.45], ["M9", 67.06, 23.225], ["M9", 67.06, 25.0], ["M9", 67.06, 26.775],
  ["M9", 67.06, 28.55], ["M9", 67.06, 30.325], ["M9", 67.06, 32.1], ["M9", 72.66, 17.9],
  ["M9", 72.66, 19.675], ["M9", 72.66, 21.45], ["M9", 72.66, 23.225], ["M9", 72.66, 25.0],
  ["M9", 72.66, 26.775], ["M9", 72.66, 28.55], ["M9", 72.66, 30.325], ["M9", 72.66, 32.1],
  ["M9", 78.26, 17.9], ["M9", 78.26, 19.675], ["M9", 78.26, 21.45], ["M9", 78.26, 23.225],
  ["M9", 78.26, 25.0], ["M9", 78.26, 26.775], ["M9", 78.26, 28.55], ["M9", 78.26, 30.325],
  ["M9", 78.26, 32.1], ["M9", 67.06, 67.9], ["M9", 67.06, 69.675], ["M9", 67.06, 71.45],
  ["M9", 67.06, 73.225], ["M9", 67.06, 75.0], ["M9", 67.06, 76.775], ["M9", 67.06, 78.55],
  ["M9", 67.06, 80.325], ["M9", 67.06, 82.1], ["M9", 72.66, 67.9], ["M9", 72.66, 69.675],
  ["M9", 72.66, 71.45], ["M9", 72.66, 73.225], ["M9", 72.66, 75.0], ["M9", 72.66, 76.775],
  ["M9", 72.66, 78.55], ["M9", 72.66, 80.325], ["M9", 72.66, 82.1], ["M9", 78.26, 67.9],
  ["M9", 78.26, 69.675], ["M9", 78.26, 71.45], ["M9", 78.26, 73.225], ["M9", 78.26, 75.0],
  ["M9", 78.26, 76.775], ["M9", 78.26, 78.55], ["M9", 78.26, 80.325], ["M9", 78.26, 82.1],
  ["M9", 67.06, 117.9], ["M9", 67.06, 119.25], ["M9", 67.06, 120.6], ["M9", 72.66, 117.9],
  ["M9", 72.66, 119.25], ["M9", 72.66, 120.6], ["M9", 78.26, 117.9], ["M9", 78.26, 119.25],
  ["M9", 78.26, 120.6], ["M9", 117.46, 17.9], ["M9", 117.46, 19.675], ["M9", 117.46, 21.45],
  ["M9", 117.46, 23.225], ["M9", 117.46, 25.0], ["M9", 117.46, 26.775], ["M9", 117.46, 28.55],
  ["M9", 117.46, 30.325], ["M9", 117.46, 32.1], ["M9", 123.06, 17.9], ["M9", 123.06, 19.675],
  ["M9", 123.06, 21.45], ["M9", 123.06, 23.225], ["M9", 123.06, 25.0], ["M9", 123.06, 26.775],
  ["M9", 123.06, 28.55], ["M9", 123.06, 30.325], ["M9", 123.06, 32.1], ["M9", 128.66, 17.9],
  ["M9", 128.66, 19.675], ["M9", 128.66, 21.45], ["M9", 128.66, 23.225], ["M9", 128.66, 25.0],
  ["M9", 128.66, 26.775], ["M9", 128.66, 28.55], ["M9", 128.66, 30.325], ["M9", 128.66, 32.1],
  ["M9", 117.46, 67.9], ["M9", 117.46, 69.675], ["M9", 117.46, 71.45], ["M9", 117.46, 73.225],
  ["M9", 117.46, 75.0], ["M9", 117.46, 76.775], ["M9", 117.46, 78.55], ["M9", 117.46, 80.325],
  ["M9", 117.46, 82.1], ["M9", 123.06, 67.9], ["M9", 123.06, 69.675], ["M9", 123.06, 71.45],
  ["M9", 123.06, 73.225], ["M9", 123.06, 75.0], ["M9", 123.06, 76.775], ["M9", 123.06, 78.55],
  ["M9", 123.06, 80.325], ["M9", 123.06, 82.1], ["M9", 128.66, 67.9], ["M9", 128.66, 69.675],
  ["M9", 128.66, 71.45], ["M9", 128.66, 73.225], ["M9", 128.66, 75.0], ["M9", 128.66, 76.775],
  ["M9", 128.66, 78.55], ["M9", 128.66, 80.325], ["M9", 128.66, 82.1], ["M9", 117.46, 117.9],
  ["M9", 117.46, 119.25], ["M9", 117.46, 120.6], ["M9", 123.06, 117.9], ["M9", 123.06, 119.25],
  ["M9", 123.06, 120.6], ["M9", 128.66, 117.9], ["M9", 128.66, 119.25], ["M9", 128.66, 120.6],
  ["M9", 167.86, 17.9], ["M9", 167.86, 19.675], ["M9", 167.86, 21.45], ["M9", 167.86, 23.225],
  ["M9", 167.86, 25.0], ["M9", 167.86, 26.775], ["M9", 167.86, 28.55], ["M9", 167.86, 30.325],
  ["M9", 167.86, 32.1], ["M9", 173.46, 17.9], ["M9", 173.46, 19.675], ["M9", 173.46, 21.45],
  ["M9", 173.46, 23.225], ["M9", 173.46, 25.0], ["M9", 173.46, 26.775], ["M9", 173.46, 28.55],
  ["M9", 173.46, 30.325], ["M9", 173.46, 32.1], ["M9", 179.06, 17.9], ["M9", 179.06, 19.675],
  ["M9", 179.06, 21.45], ["M9", 179.06, 23.225], ["M9", 179.06, 25.0], ["M9", 179.06, 26.775],
  ["M9", 179.06, 28.55], ["M9", 179.06, 30.325], ["M9", 179.06, 32.1], ["M9", 167.86, 67.9],
  ["M9", 167.86, 69.675], ["M9", 167.86, 71.45], ["M9", 167.86, 73.225], ["M9", 167.86, 75.0],
  ["M9", 167.86, 76.775], ["M9", 167.86, 78.55], ["M9", 167.86, 80.325], ["M9", 167.86, 82.1],
  ["M9", 173.46, 67.9], ["M9", 173.46, 69.675], ["M9", 173.46, 71.45], ["M9", 173.46, 73.225],
  ["M9", 173.46, 75.0], ["M9", 173.46, 76.775], ["M9", 173.46, 78.55], ["M9", 173.46, 80.325],
  ["M9", 173.46, 82.1], ["M9", 179.06, 67.9], ["M9", 179.06, 69.675], ["M9", 179.06, 71.45],
  ["M9", 179.06, 73.225], ["M9", 179.06, 75.0], ["M9", 179.06, 76.775], ["M9", 179.06, 78.55],
  ["M9", 179.06, 80.325], ["M9", 179.06, 82.1], ["M9", 167.86, 117.9], ["M9", 167.86, 119.25],
  ["M9", 167.86, 120.6], ["M9", 173.46, 117.9], ["M9", 173.46, 119.25], ["M9", 173.46, 120.6],
  ["M9", 179.06, 117.9], ["M9", 179.06, 119.25], ["M9", 179.06, 120.6],
]
