# bump feed points of mlse_top, written by flow/mlse_top/sources.tcl from build/mlse_top/4_pdn.odb
[power]
sources.VDD = [
  ["M9", 114.425, 114.295],
  ["M9", 114.425, 119.295],
  ["M9", 114.425, 124.295],
  ["M9", 114.425, 129.295],
  ["M9", 114.425, 14.295],
  ["M9", 114.425, 19.295],
  ["M9", 114.425, 24.295],
  ["M9", 114.425, 29.295],
  ["M9", 119.425, 114.295],
  ["M9", 119.425, 119.295],
  ["M9", 119.425, 124.295],
  ["M9", 119.425, 129.295],
  ["M9", 119.425, 14.295],
  ["M9", 119.425, 19.295],
  ["M9", 119.425, 24.295],
  ["M9", 119.425, 29.295],
  ["M9", 124.425, 114.295],
  ["M9", 124.425, 119.295],
  ["M9", 124.425, 124.295],
  ["M9", 124.425, 129.295],
  ["M9", 124.425, 14.295],
  ["M9", 124.425, 19.295],
  ["M9", 124.425, 24.295],
  ["M9", 124.425, 29.295],
  ["M9", 129.425, 114.295],
  ["M9", 129.425, 119.295],
  ["M9", 129.425, 124.295],
  ["M9", 129.425, 129.295],
  ["M9", 129.425, 14.295],
  ["M9", 129.425, 19.295],
  ["M9", 129.425, 24.295],
  ["M9", 129.425, 29.295],
  ["M9", 14.425, 114.295],
  ["M9", 14.425, 119.295],
  ["M9", 14.425, 124.295],
  ["M9", 14.425, 129.295],
  ["M9", 14.425, 14.295],
  ["M9", 14.425, 19.295],
  ["M9", 14.425, 24.295],
  ["M9", 14.425, 29.295],
  ["M9", 164.425, 164.295],
  ["M9", 164.425, 169.295],
  ["M9", 164.425, 174.295],
  ["M9", 164.425, 179.295],
  ["M9", 164.425, 64.295],
  ["M9", 164.425, 69.295],
  ["M9", 164.425, 74.295],
  ["M9", 164.425, 79.295],
  ["M9", 169.425, 164.295],
  ["M9", 169.425, 169.295],
  ["M9", 169.425, 174.295],
  ["M9", 169.425, 179.295],
  ["M9", 169.425, 64.295],
  ["M9", 169.425, 69.295],
  ["M9", 169.425, 74.295],
  ["M9", 169.425, 79.295],
  ["M9", 174.425, 164.295],
  ["M9", 174.425, 169.295],
  ["M9", 174.425, 174.295],
  ["M9", 174.425, 179.295],
  ["M9", 174.425, 64.295],
  ["M9", 174.425, 69.295],
  ["M9", 174.425, 74.295],
  ["M9", 174.425, 79.295],
  ["M9", 179.425, 164.295],
  ["M9", 179.425, 169.295],
  ["M9", 179.425, 174.295],
  ["M9", 179.425, 179.295],
  ["M9", 179.425, 64.295],
  ["M9", 179.425, 69.295],
  ["M9", 179.425, 74.295],
  ["M9", 179.425, 79.295],
  ["M9", 19.425, 114.295],
  ["M9", 19.425, 119.295],
  ["M9", 19.425, 124.295],
  ["M9", 19.425, 129.295],
  ["M9", 19.425, 14.295],
  ["M9", 19.425, 19.295],
  ["M9", 19.425, 24.295],
  ["M9", 19.425, 29.295],
  ["M9", 214.425, 114.295],
  ["M9", 214.425, 119.295],
  ["M9", 214.425, 124.295],
  ["M9", 214.425, 129.295],
  ["M9", 214.425, 14.295],
  ["M9", 214.425, 19.295],
  ["M9", 214.425, 24.295],
  ["M9", 214.425, 29.295],
  ["M9", 219.425, 114.295],
  ["M9", 219.425, 119.295],
  ["M9", 219.425, 124.295],
  ["M9", 219.425, 129.295],
  ["M9", 219.425, 14.295],
  ["M9", 219.425, 19.295],
  ["M9", 219.425, 24.295],
  ["M9", 219.425, 29.295],
  ["M9", 224.425, 114.295],
  ["M9", 224.425, 119.295],
  ["M9", 224.425, 124.295],
  ["M9", 224.425, 129.295],
  ["M9", 224.425, 14.295],
  ["M9", 224.425, 19.295],
  ["M9", 224.425, 24.295],
  ["M9", 224.425, 29.295],
  ["M9", 229.425, 114.295],
  ["M9", 229.425, 119.295],
  ["M9", 229.425, 124.295],
  ["M9", 229.425, 129.295],
  ["M9", 229.425, 14.295],
  ["M9", 229.425, 19.295],
  ["M9", 229.425, 24.295],
  ["M9", 229.425, 29.295],
  ["M9", 24.425, 114.295],
  ["M9", 24.425, 119.295],
  ["M9", 24.425, 124.295],
  ["M9", 24.425, 129.295],
  ["M9", 24.425, 14.295],
  ["M9", 24.425, 19.295],
  ["M9", 24.425, 24.295],
  ["M9", 24.425, 29.295],
  ["M9", 264.425, 164.295],
  ["M9", 264.425, 169.295],
  ["M9", 264.425, 174.295],
  ["M9", 264.425, 179.295],
  ["M9", 264.425, 64.295],
  ["M9", 264.425, 69.295],
  ["M9", 264.425, 74.295],
  ["M9", 264.425, 79.295],
  ["M9", 269.425, 164.295],
  ["M9", 269.425, 169.295],
  ["M9", 269.425, 174.295],
  ["M9", 269.425, 179.295],
  ["M9", 269.425, 64.295],
  ["M9", 269.425, 69.295],
  ["M9", 269.425, 74.295],
  ["M9", 269.425, 79.295],
  ["M9", 274.425, 164.295],
  ["M9", 274.425, 169.295],
  ["M9", 274.425, 174.295],
  ["M9", 274.425, 179.295],
  ["M9", 274.425, 64.295],
  ["M9", 274.425, 69.295],
  ["M9", 274.425, 74.295],
  ["M9", 274.425, 79.295],
  ["M9", 279.425, 164.295],
  ["M9", 279.425, 169.295],
  ["M9", 279.425, 174.295],
  ["M9", 279.425, 179.295],
  ["M9", 279.425, 64.295],
  ["M9", 279.425, 69.295],
  ["M9", 279.425, 74.295],
  ["M9", 279.425, 79.295],
  ["M9", 29.425, 114.295],
  ["M9", 29.425, 119.295],
  ["M9", 29.425, 124.295],
  ["M9", 29.425, 129.295],
  ["M9", 29.425, 14.295],
  ["M9", 29.425, 19.295],
  ["M9", 29.425, 24.295],
  ["M9", 29.425, 29.295],
  ["M9", 314.425, 114.295],
  ["M9", 314.425, 119.295],
  ["M9", 314.425, 124.295],
  ["M9", 314.425, 129.295],
  ["M9", 314.425, 14.295],
  ["M9", 314.425, 19.295],
  ["M9", 314.425, 24.295],
  ["M9", 314.425, 29.295],
  ["M9", 319.425, 114.295],
  ["M9", 319.425, 119.295],
  ["M9", 319.425, 124.295],
  ["M9", 319.425, 129.295],
  ["M9", 319.425, 14.295],
  ["M9", 319.425, 19.295],
  ["M9", 319.425, 24.295],
  ["M9", 319.425, 29.295],
  ["M9", 324.425, 114.295],
  ["M9", 324.425, 119.295],
  ["M9", 324.425, 124.295],
  ["M9", 324.425, 129.295],
  ["M9", 324.425, 14.295],
  ["M9", 324.425, 19.295],
  ["M9", 324.425, 24.295],
  ["M9", 324.425, 29.295],
  ["M9", 329.425, 114.295],
  ["M9", 329.425, 119.295],
  ["M9", 329.425, 124.295],
  ["M9", 329.425, 129.295],
  ["M9", 329.425, 14.295],
  ["M9", 329.425, 19.295],
  ["M9", 329.425, 24.295],
  ["M9", 329.425, 29.295],
  ["M9", 364.425, 164.295],
  ["M9", 364.425, 169.295],
  ["M9", 364.425, 174.295],
  ["M9", 364.425, 179.295],
  ["M9", 364.425, 64.295],
  ["M9", 364.425, 69.295],
  ["M9", 364.425, 74.295],
  ["M9", 364.425, 79.295],
  ["M9", 369.425, 164.295],
  ["M9", 369.425, 169.295],
  ["M9", 369.425, 174.295],
  ["M9", 369.425, 179.295],
  ["M9", 369.425, 64.295],
  ["M9", 369.425, 69.295],
  ["M9", 369.425, 74.295],
  ["M9", 369.425, 79.295],
  ["M9", 374.425, 164.295],
  ["M9", 374.425, 169.295],
  ["M9", 374.425, 174.295],
  ["M9", 374.425, 179.295],
  ["M9", 374.425, 64.295],
  ["M9", 374.425, 69.295],
  ["M9", 374.425, 74.295],
  ["M9", 374.425, 79.295],
  ["M9", 379.425, 164.295],
  ["M9", 379.425, 169.295],
  ["M9", 379.425, 174.295],
  ["M9", 379.425, 179.295],
  ["M9", 379.425, 64.295],
  ["M9", 379.425, 69.295],
  ["M9", 379.425, 74.295],
  ["M9", 379.425, 79.295],
  ["M9", 414.425, 114.295],
  ["M9", 414.425, 119.295],
  ["M9", 414.425, 124.295],
  ["M9", 414.425, 129.295],
  ["M9", 414.425, 14.295],
  ["M9", 414.425, 19.295],
  ["M9", 414.425, 24.295],
  ["M9", 414.425, 29.295],
  ["M9", 419.425, 114.295],
  ["M9", 419.425, 119.295],
  ["M9", 419.425, 124.295],
  ["M9", 419.425, 129.295],
  ["M9", 419.425, 14.295],
  ["M9", 419.425, 19.295],
  ["M9", 419.425, 24.295],
  ["M9", 419.425, 29.295],
  ["M9", 424.425, 114.295],
  ["M9", 424.425, 119.295],
  ["M9", 424.425, 124.295],
  ["M9", 424.425, 129.295],
  ["M9", 424.425, 14.295],
  ["M9", 424.425, 19.295],
  ["M9", 424.425, 24.295],
  ["M9", 424.425, 29.295],
  ["M9", 429.425, 114.295],
  ["M9", 429.425, 119.295],
  ["M9", 429.425, 124.295],
  ["M9", 429.425, 129.295],
  ["M9", 429.425, 14.295],
  ["M9", 429.425, 19.295],
  ["M9", 429.425, 24.295],
  ["M9", 429.425, 29.295],
  ["M9", 464.425, 164.295],
  ["M9", 464.425, 169.295],
  ["M9", 464.425, 174.295],
  ["M9", 464.425, 179.295],
  ["M9", 464.425, 64.295],
  ["M9", 464.425, 69.295],
  ["M9", 464.425, 74.295],
  ["M9", 464.425, 79.295],
  ["M9", 469.425, 164.295],
  ["M9", 469.425, 169.295],
  ["M9", 469.425, 174.295],
  ["M9", 469.425, 179.295],
  ["M9", 469.425, 64.295],
  ["M9", 469.425, 69.295],
  ["M9", 469.425, 74.295],
  ["M9", 469.425, 79.295],
  ["M9", 474.425, 164.295],
  ["M9", 474.425, 169.295],
  ["M9", 474.425, 174.295],
  ["M9", 474.425, 179.295],
  ["M9", 474.425, 64.295],
  ["M9", 474.425, 69.295],
  ["M9", 474.425, 74.295],
  ["M9", 474.425, 79.295],
  ["M9", 479.425, 164.295],
  ["M9", 479.425, 169.295],
  ["M9", 479.425, 174.295],
  ["M9", 479.425, 179.295],
  ["M9", 479.425, 64.295],
  ["M9", 479.425, 69.295],
  ["M9", 479.425, 74.295],
  ["M9", 479.425, 79.295],
  ["M9", 514.425, 114.295],
  ["M9", 514.425, 119.295],
  ["M9", 514.425, 124.295],
  ["M9", 514.425, 129.295],
  ["M9", 514.425, 14.295],
  ["M9", 514.425, 19.295],
  ["M9", 514.425, 24.295],
  ["M9", 514.425, 29.295],
  ["M9", 519.425, 114.295],
  ["M9", 519.425, 119.295],
  ["M9", 519.425, 124.295],
  ["M9", 519.425, 129.295],
  ["M9", 519.425, 14.295],
  ["M9", 519.425, 19.295],
  ["M9", 519.425, 24.295],
  ["M9", 519.425, 29.295],
  ["M9", 524.425, 114.295],
  ["M9", 524.425, 119.295],
  ["M9", 524.425, 124.295],
  ["M9", 524.425, 129.295],
  ["M9", 524.425, 14.295],
  ["M9", 524.425, 19.295],
  ["M9", 524.425, 24.295],
  ["M9", 524.425, 29.295],
  ["M9", 529.425, 114.295],
  ["M9", 529.425, 119.295],
  ["M9", 529.425, 124.295],
  ["M9", 529.425, 129.295],
  ["M9", 529.425, 14.295],
  ["M9", 529.425, 19.295],
  ["M9", 529.425, 24.295],
  ["M9", 529.425, 29.295],
  ["M9", 64.425, 164.295],
  ["M9", 64.425, 169.295],
  ["M9", 64.425, 174.295],
  ["M9", 64.425, 179.295],
  ["M9", 64.425, 64.295],
  ["M9", 64.425, 69.295],
  ["M9", 64.425, 74.295],
  ["M9", 64.425, 79.295],
  ["M9", 69.425, 164.295],
  ["M9", 69.425, 169.295],
  ["M9", 69.425, 174.295],
  ["M9", 69.425, 179.295],
  ["M9", 69.425, 64.295],
  ["M9", 69.425, 69.295],
  ["M9", 69.425, 74.295],
  ["M9", 69.425, 79.295],
  ["M9", 74.425, 164.295],
  ["M9", 74.425, 169.295],
  ["M9", 74.425, 174.295],
  ["M9", 74.425, 179.295],
  ["M9", 74.425, 64.295],
  ["M9", 74.425, 69.295],
  ["M9", 74.425, 74.295],
  ["M9", 74.425, 79.295],
  ["M9", 79.425, 164.295],
  ["M9", 79.425, 169.295],
  ["M9", 79.425, 174.295],
  ["M9", 79.425, 179.295],
  ["M9", 79.425, 64.295],
  ["M9", 79.425, 69.295],
  ["M9", 79.425, 74.295],
  ["M9", 79.425, 79.295],
]
sources.VSS = [
  ["M9", 11.925, 164.295],
  ["M9", 11.925, 169.295],
  ["M9", 11.925, 174.295],
  ["M9", 11.925, 179.295],
  ["M9", 11.925, 64.295],
  ["M9", 11.925, 69.295],
  ["M9", 11.925, 74.295],
  ["M9", 11.925, 79.295],
  ["M9", 111.925, 164.295],
  ["M9", 111.925, 169.295],
  ["M9", 111.925, 174.295],
  ["M9", 111.925, 179.295],
  ["M9", 111.925, 64.295],
  ["M9", 111.925, 69.295],
  ["M9", 111.925, 74.295],
  ["M9", 111.925, 79.295],
  ["M9", 116.925, 164.295],
  ["M9", 116.925, 169.295],
  ["M9", 116.925, 174.295],
  ["M9", 116.925, 179.295],
  ["M9", 116.925, 64.295],
  ["M9", 116.925, 69.295],
  ["M9", 116.925, 74.295],
  ["M9", 116.925, 79.295],
  ["M9", 121.925, 164.295],
  ["M9", 121.925, 169.295],
  ["M9", 121.925, 174.295],
  ["M9", 121.925, 179.295],
  ["M9", 121.925, 64.295],
  ["M9", 121.925, 69.295],
  ["M9", 121.925, 74.295],
  ["M9", 121.925, 79.295],
  ["M9", 126.925, 164.295],
  ["M9", 126.925, 169.295],
  ["M9", 126.925, 174.295],
  ["M9", 126.925, 179.295],
  ["M9", 126.925, 64.295],
  ["M9", 126.925, 69.295],
  ["M9", 126.925, 74.295],
  ["M9", 126.925, 79.295],
  ["M9", 16.925, 164.295],
  ["M9", 16.925, 169.295],
  ["M9", 16.925, 174.295],
  ["M9", 16.925, 179.295],
  ["M9", 16.925, 64.295],
  ["M9", 16.925, 69.295],
  ["M9", 16.925, 74.295],
  ["M9", 16.925, 79.295],
  ["M9", 161.925, 114.295],
  ["M9", 161.925, 119.295],
  ["M9", 161.925, 124.295],
  ["M9", 161.925, 129.295],
  ["M9", 161.925, 14.295],
  ["M9", 161.925, 19.295],
  ["M9", 161.925, 24.295],
  ["M9", 161.925, 29.295],
  ["M9", 166.925, 114.295],
  ["M9", 166.925, 119.295],
  ["M9", 166.925, 124.295],
  ["M9", 166.925, 129.295],
  ["M9", 166.925, 14.295],
  ["M9", 166.925, 19.295],
  ["M9", 166.925, 24.295],
  ["M9", 166.925, 29.295],
  ["M9", 171.925, 114.295],
  ["M9", 171.925, 119.295],
  ["M9", 171.925, 124.295],
  ["M9", 171.925, 129.295],
  ["M9", 171.925, 14.295],
  ["M9", 171.925, 19.295],
  ["M9", 171.925, 24.295],
  ["M9", 171.925, 29.295],
  ["M9", 176.925, 114.295],
  ["M9", 176.925, 119.295],
  ["M9", 176.925, 124.295],
  ["M9", 176.925, 129.295],
  ["M9", 176.925, 14.295],
  ["M9", 176.925, 19.295],
  ["M9", 176.925, 24.295],
  ["M9", 176.925, 29.295],
  ["M9", 21.925, 164.295],
  ["M9", 21.925, 169.295],
  ["M9", 21.925, 174.295],
  ["M9", 21.925, 179.295],
  ["M9", 21.925, 64.295],
  ["M9", 21.925, 69.295],
  ["M9", 21.925, 74.295],
  ["M9", 21.925, 79.295],
  ["M9", 211.925, 164.295],
  ["M9", 211.925, 169.295],
  ["M9", 211.925, 174.295],
  ["M9", 211.925, 179.295],
  ["M9", 211.925, 64.295],
  ["M9", 211.925, 69.295],
  ["M9", 211.925, 74.295],
  ["M9", 211.925, 79.295],
  ["M9", 216.925, 164.295],
  ["M9", 216.925, 169.295],
  ["M9", 216.925, 174.295],
  ["M9", 216.925, 179.295],
  ["M9", 216.925, 64.295],
  ["M9", 216.925, 69.295],
  ["M9", 216.925, 74.295],
  ["M9", 216.925, 79.295],
  ["M9", 221.925, 164.295],
  ["M9", 221.925, 169.295],
  ["M9", 221.925, 174.295],
  ["M9", 221.925, 179.295],
  ["M9", 221.925, 64.295],
  ["M9", 221.925, 69.295],
  ["M9", 221.925, 74.295],
  ["M9", 221.925, 79.295],
  ["M9", 226.925, 164.295],
  ["M9", 226.925, 169.295],
  ["M9", 226.925, 174.295],
  ["M9", 226.925, 179.295],
  ["M9", 226.925, 64.295],
  ["M9", 226.925, 69.295],
  ["M9", 226.925, 74.295],
  ["M9", 226.925, 79.295],
  ["M9", 26.925, 164.295],
  ["M9", 26.925, 169.295],
  ["M9", 26.925, 174.295],
  ["M9", 26.925, 179.295],
  ["M9", 26.925, 64.295],
  ["M9", 26.925, 69.295],
  ["M9", 26.925, 74.295],
  ["M9", 26.925, 79.295],
  ["M9", 261.925, 114.295],
  ["M9", 261.925, 119.295],
  ["M9", 261.925, 124.295],
  ["M9", 261.925, 129.295],
  ["M9", 261.925, 14.295],
  ["M9", 261.925, 19.295],
  ["M9", 261.925, 24.295],
  ["M9", 261.925, 29.295],
  ["M9", 266.925, 114.295],
  ["M9", 266.925, 119.295],
  ["M9", 266.925, 124.295],
  ["M9", 266.925, 129.295],
  ["M9", 266.925, 14.295],
  ["M9", 266.925, 19.295],
  ["M9", 266.925, 24.295],
  ["M9", 266.925, 29.295],
  ["M9", 271.925, 114.295],
  ["M9", 271.925, 119.295],
  ["M9", 271.925, 124.295],
  ["M9", 271.925, 129.295],
  ["M9", 271.925, 14.295],
  ["M9", 271.925, 19.295],
  ["M9", 271.925, 24.295],
  ["M9", 271.925, 29.295],
  ["M9", 276.925, 114.295],
  ["M9", 276.925, 119.295],
  ["M9", 276.925, 124.295],
  ["M9", 276.925, 129.295],
  ["M9", 276.925, 14.295],
  ["M9", 276.925, 19.295],
  ["M9", 276.925, 24.295],
  ["M9", 276.925, 29.295],
  ["M9", 311.925, 164.295],
  ["M9", 311.925, 169.295],
  ["M9", 311.925, 174.295],
  ["M9", 311.925, 179.295],
  ["M9", 311.925, 64.295],
  ["M9", 311.925, 69.295],
  ["M9", 311.925, 74.295],
  ["M9", 311.925, 79.295],
  ["M9", 316.925, 164.295],
  ["M9", 316.925, 169.295],
  ["M9", 316.925, 174.295],
  ["M9", 316.925, 179.295],
  ["M9", 316.925, 64.295],
  ["M9", 316.925, 69.295],
  ["M9", 316.925, 74.295],
  ["M9", 316.925, 79.295],
  ["M9", 321.925, 164.295],
  ["M9", 321.925, 169.295],
  ["M9", 321.925, 174.295],
  ["M9", 321.925, 179.295],
  ["M9", 321.925, 64.295],
  ["M9", 321.925, 69.295],
  ["M9", 321.925, 74.295],
  ["M9", 321.925, 79.295],
  ["M9", 326.925, 164.295],
  ["M9", 326.925, 169.295],
  ["M9", 326.925, 174.295],
  ["M9", 326.925, 179.295],
  ["M9", 326.925, 64.295],
  ["M9", 326.925, 69.295],
  ["M9", 326.925, 74.295],
  ["M9", 326.925, 79.295],
  ["M9", 361.925, 114.295],
  ["M9", 361.925, 119.295],
  ["M9", 361.925, 124.295],
  ["M9", 361.925, 129.295],
  ["M9", 361.925, 14.295],
  ["M9", 361.925, 19.295],
  ["M9", 361.925, 24.295],
  ["M9", 361.925, 29.295],
  ["M9", 366.925, 114.295],
  ["M9", 366.925, 119.295],
  ["M9", 366.925, 124.295],
  ["M9", 366.925, 129.295],
  ["M9", 366.925, 14.295],
  ["M9", 366.925, 19.295],
  ["M9", 366.925, 24.295],
  ["M9", 366.925, 29.295],
  ["M9", 371.925, 114.295],
  ["M9", 371.925, 119.295],
  ["M9", 371.925, 124.295],
  ["M9", 371.925, 129.295],
  ["M9", 371.925, 14.295],
  ["M9", 371.925, 19.295],
  ["M9", 371.925, 24.295],
  ["M9", 371.925, 29.295],
  ["M9", 376.925, 114.295],
  ["M9", 376.925, 119.295],
  ["M9", 376.925, 124.295],
  ["M9", 376.925, 129.295],
  ["M9", 376.925, 14.295],
  ["M9", 376.925, 19.295],
  ["M9", 376.925, 24.295],
  ["M9", 376.925, 29.295],
  ["M9", 411.925, 164.295],
  ["M9", 411.925, 169.295],
  ["M9", 411.925, 174.295],
  ["M9", 411.925, 179.295],
  ["M9", 411.925, 64.295],
  ["M9", 411.925, 69.295],
  ["M9", 411.925, 74.295],
  ["M9", 411.925, 79.295],
  ["M9", 416.925, 164.295],
  ["M9", 416.925, 169.295],
  ["M9", 416.925, 174.295],
  ["M9", 416.925, 179.295],
  ["M9", 416.925, 64.295],
  ["M9", 416.925, 69.295],
  ["M9", 416.925, 74.295],
  ["M9", 416.925, 79.295],
  ["M9", 421.925, 164.295],
  ["M9", 421.925, 169.295],
  ["M9", 421.925, 174.295],
  ["M9", 421.925, 179.295],
  ["M9", 421.925, 64.295],
  ["M9", 421.925, 69.295],
  ["M9", 421.925, 74.295],
  ["M9", 421.925, 79.295],
  ["M9", 426.925, 164.295],
  ["M9", 426.925, 169.295],
  ["M9", 426.925, 174.295],
  ["M9", 426.925, 179.295],
  ["M9", 426.925, 64.295],
  ["M9", 426.925, 69.295],
  ["M9", 426.925, 74.295],
  ["M9", 426.925, 79.295],
  ["M9", 461.925, 114.295],
  ["M9", 461.925, 119.295],
  ["M9", 461.925, 124.295],
  ["M9", 461.925, 129.295],
  ["M9", 461.925, 14.295],
  ["M9", 461.925, 19.295],
  ["M9", 461.925, 24.295],
  ["M9", 461.925, 29.295],
  ["M9", 466.925, 114.295],
  ["M9", 466.925, 119.295],
  ["M9", 466.925, 124.295],
  ["M9", 466.925, 129.295],
  ["M9", 466.925, 14.295],
  ["M9", 466.925, 19.295],
  ["M9", 466.925, 24.295],
  ["M9", 466.925, 29.295],
  ["M9", 471.925, 114.295],
  ["M9", 471.925, 119.295],
  ["M9", 471.925, 124.295],
  ["M9", 471.925, 129.295],
  ["M9", 471.925, 14.295],
  ["M9", 471.925, 19.295],
  ["M9", 471.925, 24.295],
  ["M9", 471.925, 29.295],
  ["M9", 476.925, 114.295],
  ["M9", 476.925, 119.295],
  ["M9", 476.925, 124.295],
  ["M9", 476.925, 129.295],
  ["M9", 476.925, 14.295],
  ["M9", 476.925, 19.295],
  ["M9", 476.925, 24.295],
  ["M9", 476.925, 29.295],
  ["M9", 511.925, 164.295],
  ["M9", 511.925, 169.295],
  ["M9", 511.925, 174.295],
  ["M9", 511.925, 179.295],
  ["M9", 511.925, 64.295],
  ["M9", 511.925, 69.295],
  ["M9", 511.925, 74.295],
  ["M9", 511.925, 79.295],
  ["M9", 516.925, 164.295],
  ["M9", 516.925, 169.295],
  ["M9", 516.925, 174.295],
  ["M9", 516.925, 179.295],
  ["M9", 516.925, 64.295],
  ["M9", 516.925, 69.295],
  ["M9", 516.925, 74.295],
  ["M9", 516.925, 79.295],
  ["M9", 521.925, 164.295],
  ["M9", 521.925, 169.295],
  ["M9", 521.925, 174.295],
  ["M9", 521.925, 179.295],
  ["M9", 521.925, 64.295],
  ["M9", 521.925, 69.295],
  ["M9", 521.925, 74.295],
  ["M9", 521.925, 79.295],
  ["M9", 526.925, 164.295],
  ["M9", 526.925, 169.295],
  ["M9", 526.925, 174.295],
  ["M9", 526.925, 179.295],
  ["M9", 526.925, 64.295],
  ["M9", 526.925, 69.295],
  ["M9", 526.925, 74.295],
  ["M9", 526.925, 79.295],
  ["M9", 61.925, 114.295],
  ["M9", 61.925, 119.295],
  ["M9", 61.925, 124.295],
  ["M9", 61.925, 129.295],
  ["M9", 61.925, 14.295],
  ["M9", 61.925, 19.295],
  ["M9", 61.925, 24.295],
  ["M9", 61.925, 29.295],
  ["M9", 66.925, 114.295],
  ["M9", 66.925, 119.295],
  ["M9", 66.925, 124.295],
  ["M9", 66.925, 129.295],
  ["M9", 66.925, 14.295],
  ["M9", 66.925, 19.295],
  ["M9", 66.925, 24.295],
  ["M9", 66.925, 29.295],
  ["M9", 71.925, 114.295],
  ["M9", 71.925, 119.295],
  ["M9", 71.925, 124.295],
  ["M9", 71.925, 129.295],
  ["M9", 71.925, 14.295],
  ["M9", 71.925, 19.295],
  ["M9", 71.925, 24.295],
  ["M9", 71.925, 29.295],
  ["M9", 76.925, 114.295],
  ["M9", 76.925, 119.295],
  ["M9", 76.925, 124.295],
  ["M9", 76.925, 129.295],
  ["M9", 76.925, 14.295],
  ["M9", 76.925, 19.295],
  ["M9", 76.925, 24.295],
  ["M9", 76.925, 29.295],
]
