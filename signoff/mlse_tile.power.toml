# feed points of mlse_tile where the top's M7 straps cross its M6 supply pins, the same for all eight tiles,
# written by flow/mlse_top/sources.tcl from build/mlse_top/4_pdn.odb
[power]
sources.VDD = [
  ["M6", 102.336, 13.065],
  ["M6", 102.336, 18.465],
  ["M6", 102.336, 2.265],
  ["M6", 102.336, 23.865],
  ["M6", 102.336, 29.265],
  ["M6", 102.336, 34.665],
  ["M6", 102.336, 40.065],
  ["M6", 102.336, 45.465],
  ["M6", 102.336, 50.865],
  ["M6", 102.336, 56.265],
  ["M6", 102.336, 61.665],
  ["M6", 102.336, 67.065],
  ["M6", 102.336, 7.665],
  ["M6", 102.336, 72.465],
  ["M6", 102.336, 77.865],
  ["M6", 102.336, 83.265],
  ["M6", 112.320, 13.065],
  ["M6", 112.320, 18.465],
  ["M6", 112.320, 2.265],
  ["M6", 112.320, 23.865],
  ["M6", 112.320, 29.265],
  ["M6", 112.320, 34.665],
  ["M6", 112.320, 40.065],
  ["M6", 112.320, 45.465],
  ["M6", 112.320, 50.865],
  ["M6", 112.320, 56.265],
  ["M6", 112.320, 61.665],
  ["M6", 112.320, 67.065],
  ["M6", 112.320, 7.665],
  ["M6", 112.320, 72.465],
  ["M6", 112.320, 77.865],
  ["M6", 112.320, 83.265],
  ["M6", 12.480, 13.065],
  ["M6", 12.480, 18.465],
  ["M6", 12.480, 2.265],
  ["M6", 12.480, 23.865],
  ["M6", 12.480, 29.265],
  ["M6", 12.480, 34.665],
  ["M6", 12.480, 40.065],
  ["M6", 12.480, 45.465],
  ["M6", 12.480, 50.865],
  ["M6", 12.480, 56.265],
  ["M6", 12.480, 61.665],
  ["M6", 12.480, 67.065],
  ["M6", 12.480, 7.665],
  ["M6", 12.480, 72.465],
  ["M6", 12.480, 77.865],
  ["M6", 12.480, 83.265],
  ["M6", 122.304, 13.065],
  ["M6", 122.304, 18.465],
  ["M6", 122.304, 2.265],
  ["M6", 122.304, 23.865],
  ["M6", 122.304, 29.265],
  ["M6", 122.304, 34.665],
  ["M6", 122.304, 40.065],
  ["M6", 122.304, 45.465],
  ["M6", 122.304, 50.865],
  ["M6", 122.304, 56.265],
  ["M6", 122.304, 61.665],
  ["M6", 122.304, 67.065],
  ["M6", 122.304, 7.665],
  ["M6", 122.304, 72.465],
  ["M6", 122.304, 77.865],
  ["M6", 122.304, 83.265],
  ["M6", 2.496, 13.065],
  ["M6", 2.496, 18.465],
  ["M6", 2.496, 2.265],
  ["M6", 2.496, 23.865],
  ["M6", 2.496, 29.265],
  ["M6", 2.496, 34.665],
  ["M6", 2.496, 40.065],
  ["M6", 2.496, 45.465],
  ["M6", 2.496, 50.865],
  ["M6", 2.496, 56.265],
  ["M6", 2.496, 61.665],
  ["M6", 2.496, 67.065],
  ["M6", 2.496, 7.665],
  ["M6", 2.496, 72.465],
  ["M6", 2.496, 77.865],
  ["M6", 2.496, 83.265],
  ["M6", 22.464, 13.065],
  ["M6", 22.464, 18.465],
  ["M6", 22.464, 2.265],
  ["M6", 22.464, 23.865],
  ["M6", 22.464, 29.265],
  ["M6", 22.464, 34.665],
  ["M6", 22.464, 40.065],
  ["M6", 22.464, 45.465],
  ["M6", 22.464, 50.865],
  ["M6", 22.464, 56.265],
  ["M6", 22.464, 61.665],
  ["M6", 22.464, 67.065],
  ["M6", 22.464, 7.665],
  ["M6", 22.464, 72.465],
  ["M6", 22.464, 77.865],
  ["M6", 22.464, 83.265],
  ["M6", 32.448, 13.065],
  ["M6", 32.448, 18.465],
  ["M6", 32.448, 2.265],
  ["M6", 32.448, 23.865],
  ["M6", 32.448, 29.265],
  ["M6", 32.448, 34.665],
  ["M6", 32.448, 40.065],
  ["M6", 32.448, 45.465],
  ["M6", 32.448, 50.865],
  ["M6", 32.448, 56.265],
  ["M6", 32.448, 61.665],
  ["M6", 32.448, 67.065],
  ["M6", 32.448, 7.665],
  ["M6", 32.448, 72.465],
  ["M6", 32.448, 77.865],
  ["M6", 32.448, 83.265],
  ["M6", 42.432, 13.065],
  ["M6", 42.432, 18.465],
  ["M6", 42.432, 2.265],
  ["M6", 42.432, 23.865],
  ["M6", 42.432, 29.265],
  ["M6", 42.432, 34.665],
  ["M6", 42.432, 40.065],
  ["M6", 42.432, 45.465],
  ["M6", 42.432, 50.865],
  ["M6", 42.432, 56.265],
  ["M6", 42.432, 61.665],
  ["M6", 42.432, 67.065],
  ["M6", 42.432, 7.665],
  ["M6", 42.432, 72.465],
  ["M6", 42.432, 77.865],
  ["M6", 42.432, 83.265],
  ["M6", 52.416, 13.065],
  ["M6", 52.416, 18.465],
  ["M6", 52.416, 2.265],
  ["M6", 52.416, 23.865],
  ["M6", 52.416, 29.265],
  ["M6", 52.416, 34.665],
  ["M6", 52.416, 40.065],
  ["M6", 52.416, 45.465],
  ["M6", 52.416, 50.865],
  ["M6", 52.416, 56.265],
  ["M6", 52.416, 61.665],
  ["M6", 52.416, 67.065],
  ["M6", 52.416, 7.665],
  ["M6", 52.416, 72.465],
  ["M6", 52.416, 77.865],
  ["M6", 52.416, 83.265],
  ["M6", 62.400, 13.065],
  ["M6", 62.400, 18.465],
  ["M6", 62.400, 2.265],
  ["M6", 62.400, 23.865],
  ["M6", 62.400, 29.265],
  ["M6", 62.400, 34.665],
  ["M6", 62.400, 40.065],
  ["M6", 62.400, 45.465],
  ["M6", 62.400, 50.865],
  ["M6", 62.400, 56.265],
  ["M6", 62.400, 61.665],
  ["M6", 62.400, 67.065],
  ["M6", 62.400, 7.665],
  ["M6", 62.400, 72.465],
  ["M6", 62.400, 77.865],
  ["M6", 62.400, 83.265],
  ["M6", 72.384, 13.065],
  ["M6", 72.384, 18.465],
  ["M6", 72.384, 2.265],
  ["M6", 72.384, 23.865],
  ["M6", 72.384, 29.265],
  ["M6", 72.384, 34.665],
  ["M6", 72.384, 40.065],
  ["M6", 72.384, 45.465],
  ["M6", 72.384, 50.865],
  ["M6", 72.384, 56.265],
  ["M6", 72.384, 61.665],
  ["M6", 72.384, 67.065],
  ["M6", 72.384, 7.665],
  ["M6", 72.384, 72.465],
  ["M6", 72.384, 77.865],
  ["M6", 72.384, 83.265],
  ["M6", 82.368, 13.065],
  ["M6", 82.368, 18.465],
  ["M6", 82.368, 2.265],
  ["M6", 82.368, 23.865],
  ["M6", 82.368, 29.265],
  ["M6", 82.368, 34.665],
  ["M6", 82.368, 40.065],
  ["M6", 82.368, 45.465],
  ["M6", 82.368, 50.865],
  ["M6", 82.368, 56.265],
  ["M6", 82.368, 61.665],
  ["M6", 82.368, 67.065],
  ["M6", 82.368, 7.665],
  ["M6", 82.368, 72.465],
  ["M6", 82.368, 77.865],
  ["M6", 82.368, 83.265],
  ["M6", 92.352, 13.065],
  ["M6", 92.352, 18.465],
  ["M6", 92.352, 2.265],
  ["M6", 92.352, 23.865],
  ["M6", 92.352, 29.265],
  ["M6", 92.352, 34.665],
  ["M6", 92.352, 40.065],
  ["M6", 92.352, 45.465],
  ["M6", 92.352, 50.865],
  ["M6", 92.352, 56.265],
  ["M6", 92.352, 61.665],
  ["M6", 92.352, 67.065],
  ["M6", 92.352, 7.665],
  ["M6", 92.352, 72.465],
  ["M6", 92.352, 77.865],
  ["M6", 92.352, 83.265],
]
sources.VSS = [
  ["M6", 107.328, 1.593],
  ["M6", 107.328, 12.393],
  ["M6", 107.328, 17.793],
  ["M6", 107.328, 23.193],
  ["M6", 107.328, 28.593],
  ["M6", 107.328, 33.993],
  ["M6", 107.328, 39.393],
  ["M6", 107.328, 44.793],
  ["M6", 107.328, 50.193],
  ["M6", 107.328, 55.593],
  ["M6", 107.328, 6.993],
  ["M6", 107.328, 60.993],
  ["M6", 107.328, 66.393],
  ["M6", 107.328, 71.793],
  ["M6", 107.328, 77.193],
  ["M6", 107.328, 82.593],
  ["M6", 117.312, 1.593],
  ["M6", 117.312, 12.393],
  ["M6", 117.312, 17.793],
  ["M6", 117.312, 23.193],
  ["M6", 117.312, 28.593],
  ["M6", 117.312, 33.993],
  ["M6", 117.312, 39.393],
  ["M6", 117.312, 44.793],
  ["M6", 117.312, 50.193],
  ["M6", 117.312, 55.593],
  ["M6", 117.312, 6.993],
  ["M6", 117.312, 60.993],
  ["M6", 117.312, 66.393],
  ["M6", 117.312, 71.793],
  ["M6", 117.312, 77.193],
  ["M6", 117.312, 82.593],
  ["M6", 17.472, 1.593],
  ["M6", 17.472, 12.393],
  ["M6", 17.472, 17.793],
  ["M6", 17.472, 23.193],
  ["M6", 17.472, 28.593],
  ["M6", 17.472, 33.993],
  ["M6", 17.472, 39.393],
  ["M6", 17.472, 44.793],
  ["M6", 17.472, 50.193],
  ["M6", 17.472, 55.593],
  ["M6", 17.472, 6.993],
  ["M6", 17.472, 60.993],
  ["M6", 17.472, 66.393],
  ["M6", 17.472, 71.793],
  ["M6", 17.472, 77.193],
  ["M6", 17.472, 82.593],
  ["M6", 27.456, 1.593],
  ["M6", 27.456, 12.393],
  ["M6", 27.456, 17.793],
  ["M6", 27.456, 23.193],
  ["M6", 27.456, 28.593],
  ["M6", 27.456, 33.993],
  ["M6", 27.456, 39.393],
  ["M6", 27.456, 44.793],
  ["M6", 27.456, 50.193],
  ["M6", 27.456, 55.593],
  ["M6", 27.456, 6.993],
  ["M6", 27.456, 60.993],
  ["M6", 27.456, 66.393],
  ["M6", 27.456, 71.793],
  ["M6", 27.456, 77.193],
  ["M6", 27.456, 82.593],
  ["M6", 37.440, 1.593],
  ["M6", 37.440, 12.393],
  ["M6", 37.440, 17.793],
  ["M6", 37.440, 23.193],
  ["M6", 37.440, 28.593],
  ["M6", 37.440, 33.993],
  ["M6", 37.440, 39.393],
  ["M6", 37.440, 44.793],
  ["M6", 37.440, 50.193],
  ["M6", 37.440, 55.593],
  ["M6", 37.440, 6.993],
  ["M6", 37.440, 60.993],
  ["M6", 37.440, 66.393],
  ["M6", 37.440, 71.793],
  ["M6", 37.440, 77.193],
  ["M6", 37.440, 82.593],
  ["M6", 47.424, 1.593],
  ["M6", 47.424, 12.393],
  ["M6", 47.424, 17.793],
  ["M6", 47.424, 23.193],
  ["M6", 47.424, 28.593],
  ["M6", 47.424, 33.993],
  ["M6", 47.424, 39.393],
  ["M6", 47.424, 44.793],
  ["M6", 47.424, 50.193],
  ["M6", 47.424, 55.593],
  ["M6", 47.424, 6.993],
  ["M6", 47.424, 60.993],
  ["M6", 47.424, 66.393],
  ["M6", 47.424, 71.793],
  ["M6", 47.424, 77.193],
  ["M6", 47.424, 82.593],
  ["M6", 57.408, 1.593],
  ["M6", 57.408, 12.393],
  ["M6", 57.408, 17.793],
  ["M6", 57.408, 23.193],
  ["M6", 57.408, 28.593],
  ["M6", 57.408, 33.993],
  ["M6", 57.408, 39.393],
  ["M6", 57.408, 44.793],
  ["M6", 57.408, 50.193],
  ["M6", 57.408, 55.593],
  ["M6", 57.408, 6.993],
  ["M6", 57.408, 60.993],
  ["M6", 57.408, 66.393],
  ["M6", 57.408, 71.793],
  ["M6", 57.408, 77.193],
  ["M6", 57.408, 82.593],
  ["M6", 67.392, 1.593],
  ["M6", 67.392, 12.393],
  ["M6", 67.392, 17.793],
  ["M6", 67.392, 23.193],
  ["M6", 67.392, 28.593],
  ["M6", 67.392, 33.993],
  ["M6", 67.392, 39.393],
  ["M6", 67.392, 44.793],
  ["M6", 67.392, 50.193],
  ["M6", 67.392, 55.593],
  ["M6", 67.392, 6.993],
  ["M6", 67.392, 60.993],
  ["M6", 67.392, 66.393],
  ["M6", 67.392, 71.793],
  ["M6", 67.392, 77.193],
  ["M6", 67.392, 82.593],
  ["M6", 7.488, 1.593],
  ["M6", 7.488, 12.393],
  ["M6", 7.488, 17.793],
  ["M6", 7.488, 23.193],
  ["M6", 7.488, 28.593],
  ["M6", 7.488, 33.993],
  ["M6", 7.488, 39.393],
  ["M6", 7.488, 44.793],
  ["M6", 7.488, 50.193],
  ["M6", 7.488, 55.593],
  ["M6", 7.488, 6.993],
  ["M6", 7.488, 60.993],
  ["M6", 7.488, 66.393],
  ["M6", 7.488, 71.793],
  ["M6", 7.488, 77.193],
  ["M6", 7.488, 82.593],
  ["M6", 77.376, 1.593],
  ["M6", 77.376, 12.393],
  ["M6", 77.376, 17.793],
  ["M6", 77.376, 23.193],
  ["M6", 77.376, 28.593],
  ["M6", 77.376, 33.993],
  ["M6", 77.376, 39.393],
  ["M6", 77.376, 44.793],
  ["M6", 77.376, 50.193],
  ["M6", 77.376, 55.593],
  ["M6", 77.376, 6.993],
  ["M6", 77.376, 60.993],
  ["M6", 77.376, 66.393],
  ["M6", 77.376, 71.793],
  ["M6", 77.376, 77.193],
  ["M6", 77.376, 82.593],
  ["M6", 87.360, 1.593],
  ["M6", 87.360, 12.393],
  ["M6", 87.360, 17.793],
  ["M6", 87.360, 23.193],
  ["M6", 87.360, 28.593],
  ["M6", 87.360, 33.993],
  ["M6", 87.360, 39.393],
  ["M6", 87.360, 44.793],
  ["M6", 87.360, 50.193],
  ["M6", 87.360, 55.593],
  ["M6", 87.360, 6.993],
  ["M6", 87.360, 60.993],
  ["M6", 87.360, 66.393],
  ["M6", 87.360, 71.793],
  ["M6", 87.360, 77.193],
  ["M6", 87.360, 82.593],
  ["M6", 97.344, 1.593],
  ["M6", 97.344, 12.393],
  ["M6", 97.344, 17.793],
  ["M6", 97.344, 23.193],
  ["M6", 97.344, 28.593],
  ["M6", 97.344, 33.993],
  ["M6", 97.344, 39.393],
  ["M6", 97.344, 44.793],
  ["M6", 97.344, 50.193],
  ["M6", 97.344, 55.593],
  ["M6", 97.344, 6.993],
  ["M6", 97.344, 60.993],
  ["M6", 97.344, 66.393],
  ["M6", 97.344, 71.793],
  ["M6", 97.344, 77.193],
  ["M6", 97.344, 82.593],
]
