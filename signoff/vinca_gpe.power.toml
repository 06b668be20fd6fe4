# ==========================================================================
# vinca_gpe.power.toml    Supply points of the top's bump plan
# ==========================================================================

# Written by flow/bumps.py from the bump plan of the top's power grid
# stage, as power_sources.toml in the stage's folder. Refresh this copy
# with make power-sources rather than by hand, because make
# power-sources-check fails while the two differ.

# 16 um bumps at 50 um for each rail, in columns 50 um apart with one over
# the calibration channel, VDD and VSS alternating 25 um apart along each
# column. Each bump feeds its M9 strap at 9 points under the pad, 2 um
# apart.
[power]
sources.VDD = [
    ["M9",  19.780,  29.750], ["M9",  19.780,  31.750], ["M9",  19.780,  33.750], ["M9",  19.780,  35.750], ["M9",  19.780,  37.750], ["M9",  19.780,  39.750], ["M9",  19.780,  41.750], ["M9",  19.780,  43.750], ["M9",  19.780,  45.750],
    ["M9",  69.780,  29.750], ["M9",  69.780,  31.750], ["M9",  69.780,  33.750], ["M9",  69.780,  35.750], ["M9",  69.780,  37.750], ["M9",  69.780,  39.750], ["M9",  69.780,  41.750], ["M9",  69.780,  43.750], ["M9",  69.780,  45.750],
    ["M9", 119.780,  29.750], ["M9", 119.780,  31.750], ["M9", 119.780,  33.750], ["M9", 119.780,  35.750], ["M9", 119.780,  37.750], ["M9", 119.780,  39.750], ["M9", 119.780,  41.750], ["M9", 119.780,  43.750], ["M9", 119.780,  45.750],
    ["M9", 169.780,  29.750], ["M9", 169.780,  31.750], ["M9", 169.780,  33.750], ["M9", 169.780,  35.750], ["M9", 169.780,  37.750], ["M9", 169.780,  39.750], ["M9", 169.780,  41.750], ["M9", 169.780,  43.750], ["M9", 169.780,  45.750],
    ["M9", 219.780,  29.750], ["M9", 219.780,  31.750], ["M9", 219.780,  33.750], ["M9", 219.780,  35.750], ["M9", 219.780,  37.750], ["M9", 219.780,  39.750], ["M9", 219.780,  41.750], ["M9", 219.780,  43.750], ["M9", 219.780,  45.750],
    ["M9", 269.780,  29.750], ["M9", 269.780,  31.750], ["M9", 269.780,  33.750], ["M9", 269.780,  35.750], ["M9", 269.780,  37.750], ["M9", 269.780,  39.750], ["M9", 269.780,  41.750], ["M9", 269.780,  43.750], ["M9", 269.780,  45.750],
    ["M9", 319.780,  29.750], ["M9", 319.780,  31.750], ["M9", 319.780,  33.750], ["M9", 319.780,  35.750], ["M9", 319.780,  37.750], ["M9", 319.780,  39.750], ["M9", 319.780,  41.750], ["M9", 319.780,  43.750], ["M9", 319.780,  45.750],
    ["M9",  19.780,  79.750], ["M9",  19.780,  81.750], ["M9",  19.780,  83.750], ["M9",  19.780,  85.750], ["M9",  19.780,  87.750], ["M9",  19.780,  89.750], ["M9",  19.780,  91.750], ["M9",  19.780,  93.750], ["M9",  19.780,  95.750],
    ["M9",  69.780,  79.750], ["M9",  69.780,  81.750], ["M9",  69.780,  83.750], ["M9",  69.780,  85.750], ["M9",  69.780,  87.750], ["M9",  69.780,  89.750], ["M9",  69.780,  91.750], ["M9",  69.780,  93.750], ["M9",  69.780,  95.750],
    ["M9", 119.780,  79.750], ["M9", 119.780,  81.750], ["M9", 119.780,  83.750], ["M9", 119.780,  85.750], ["M9", 119.780,  87.750], ["M9", 119.780,  89.750], ["M9", 119.780,  91.750], ["M9", 119.780,  93.750], ["M9", 119.780,  95.750],
    ["M9", 169.780,  79.750], ["M9", 169.780,  81.750], ["M9", 169.780,  83.750], ["M9", 169.780,  85.750], ["M9", 169.780,  87.750], ["M9", 169.780,  89.750], ["M9", 169.780,  91.750], ["M9", 169.780,  93.750], ["M9", 169.780,  95.750],
    ["M9", 219.780,  79.750], ["M9", 219.780,  81.750], ["M9", 219.780,  83.750], ["M9", 219.780,  85.750], ["M9", 219.780,  87.750], ["M9", 219.780,  89.750], ["M9", 219.780,  91.750], ["M9", 219.780,  93.750], ["M9", 219.780,  95.750],
    ["M9", 269.780,  79.750], ["M9", 269.780,  81.750], ["M9", 269.780,  83.750], ["M9", 269.780,  85.750], ["M9", 269.780,  87.750], ["M9", 269.780,  89.750], ["M9", 269.780,  91.750], ["M9", 269.780,  93.750], ["M9", 269.780,  95.750],
    ["M9", 319.780,  79.750], ["M9", 319.780,  81.750], ["M9", 319.780,  83.750], ["M9", 319.780,  85.750], ["M9", 319.780,  87.750], ["M9", 319.780,  89.750], ["M9", 319.780,  91.750], ["M9", 319.780,  93.750], ["M9", 319.780,  95.750],
    ["M9",  19.780, 129.750], ["M9",  19.780, 131.750], ["M9",  19.780, 133.750], ["M9",  19.780, 135.750], ["M9",  19.780, 137.750], ["M9",  19.780, 139.750], ["M9",  19.780, 141.750], ["M9",  19.780, 143.750], ["M9",  19.780, 145.750],
    ["M9",  69.780, 129.750], ["M9",  69.780, 131.750], ["M9",  69.780, 133.750], ["M9",  69.780, 135.750], ["M9",  69.780, 137.750], ["M9",  69.780, 139.750], ["M9",  69.780, 141.750], ["M9",  69.780, 143.750], ["M9",  69.780, 145.750],
    ["M9", 119.780, 129.750], ["M9", 119.780, 131.750], ["M9", 119.780, 133.750], ["M9", 119.780, 135.750], ["M9", 119.780, 137.750], ["M9", 119.780, 139.750], ["M9", 119.780, 141.750], ["M9", 119.780, 143.750], ["M9", 119.780, 145.750],
    ["M9", 169.780, 129.750], ["M9", 169.780, 131.750], ["M9", 169.780, 133.750], ["M9", 169.780, 135.750], ["M9", 169.780, 137.750], ["M9", 169.780, 139.750], ["M9", 169.780, 141.750], ["M9", 169.780, 143.750], ["M9", 169.780, 145.750],
    ["M9", 219.780, 129.750], ["M9", 219.780, 131.750], ["M9", 219.780, 133.750], ["M9", 219.780, 135.750], ["M9", 219.780, 137.750], ["M9", 219.780, 139.750], ["M9", 219.780, 141.750], ["M9", 219.780, 143.750], ["M9", 219.780, 145.750],
    ["M9", 269.780, 129.750], ["M9", 269.780, 131.750], ["M9", 269.780, 133.750], ["M9", 269.780, 135.750], ["M9", 269.780, 137.750], ["M9", 269.780, 139.750], ["M9", 269.780, 141.750], ["M9", 269.780, 143.750], ["M9", 269.780, 145.750],
    ["M9", 319.780, 129.750], ["M9", 319.780, 131.750], ["M9", 319.780, 133.750], ["M9", 319.780, 135.750], ["M9", 319.780, 137.750], ["M9", 319.780, 139.750], ["M9", 319.780, 141.750], ["M9", 319.780, 143.750], ["M9", 319.780, 145.750],
]
sources.VSS = [
    ["M9",  29.080,   4.750], ["M9",  29.080,   6.750], ["M9",  29.080,   8.750], ["M9",  29.080,  10.750], ["M9",  29.080,  12.750], ["M9",  29.080,  14.750], ["M9",  29.080,  16.750], ["M9",  29.080,  18.750], ["M9",  29.080,  20.750],
    ["M9",  79.080,   4.750], ["M9",  79.080,   6.750], ["M9",  79.080,   8.750], ["M9",  79.080,  10.750], ["M9",  79.080,  12.750], ["M9",  79.080,  14.750], ["M9",  79.080,  16.750], ["M9",  79.080,  18.750], ["M9",  79.080,  20.750],
    ["M9", 129.080,   4.750], ["M9", 129.080,   6.750], ["M9", 129.080,   8.750], ["M9", 129.080,  10.750], ["M9", 129.080,  12.750], ["M9", 129.080,  14.750], ["M9", 129.080,  16.750], ["M9", 129.080,  18.750], ["M9", 129.080,  20.750],
    ["M9", 179.080,   4.750], ["M9", 179.080,   6.750], ["M9", 179.080,   8.750], ["M9", 179.080,  10.750], ["M9", 179.080,  12.750], ["M9", 179.080,  14.750], ["M9", 179.080,  16.750], ["M9", 179.080,  18.750], ["M9", 179.080,  20.750],
    ["M9", 229.080,   4.750], ["M9", 229.080,   6.750], ["M9", 229.080,   8.750], ["M9", 229.080,  10.750], ["M9", 229.080,  12.750], ["M9", 229.080,  14.750], ["M9", 229.080,  16.750], ["M9", 229.080,  18.750], ["M9", 229.080,  20.750],
    ["M9", 279.080,   4.750], ["M9", 279.080,   6.750], ["M9", 279.080,   8.750], ["M9", 279.080,  10.750], ["M9", 279.080,  12.750], ["M9", 279.080,  14.750], ["M9", 279.080,  16.750], ["M9", 279.080,  18.750], ["M9", 279.080,  20.750],
    ["M9", 329.080,   4.750], ["M9", 329.080,   6.750], ["M9", 329.080,   8.750], ["M9", 329.080,  10.750], ["M9", 329.080,  12.750], ["M9", 329.080,  14.750], ["M9", 329.080,  16.750], ["M9", 329.080,  18.750], ["M9", 329.080,  20.750],
    ["M9",  29.080,  54.750], ["M9",  29.080,  56.750], ["M9",  29.080,  58.750], ["M9",  29.080,  60.750], ["M9",  29.080,  62.750], ["M9",  29.080,  64.750], ["M9",  29.080,  66.750], ["M9",  29.080,  68.750], ["M9",  29.080,  70.750],
    ["M9",  79.080,  54.750], ["M9",  79.080,  56.750], ["M9",  79.080,  58.750], ["M9",  79.080,  60.750], ["M9",  79.080,  62.750], ["M9",  79.080,  64.750], ["M9",  79.080,  66.750], ["M9",  79.080,  68.750], ["M9",  79.080,  70.750],
    ["M9", 129.080,  54.750], ["M9", 129.080,  56.750], ["M9", 129.080,  58.750], ["M9", 129.080,  60.750], ["M9", 129.080,  62.750], ["M9", 129.080,  64.750], ["M9", 129.080,  66.750], ["M9", 129.080,  68.750], ["M9", 129.080,  70.750],
    ["M9", 179.080,  54.750], ["M9", 179.080,  56.750], ["M9", 179.080,  58.750], ["M9", 179.080,  60.750], ["M9", 179.080,  62.750], ["M9", 179.080,  64.750], ["M9", 179.080,  66.750], ["M9", 179.080,  68.750], ["M9", 179.080,  70.750],
    ["M9", 229.080,  54.750], ["M9", 229.080,  56.750], ["M9", 229.080,  58.750], ["M9", 229.080,  60.750], ["M9", 229.080,  62.750], ["M9", 229.080,  64.750], ["M9", 229.080,  66.750], ["M9", 229.080,  68.750], ["M9", 229.080,  70.750],
    ["M9", 279.080,  54.750], ["M9", 279.080,  56.750], ["M9", 279.080,  58.750], ["M9", 279.080,  60.750], ["M9", 279.080,  62.750], ["M9", 279.080,  64.750], ["M9", 279.080,  66.750], ["M9", 279.080,  68.750], ["M9", 279.080,  70.750],
    ["M9", 329.080,  54.750], ["M9", 329.080,  56.750], ["M9", 329.080,  58.750], ["M9", 329.080,  60.750], ["M9", 329.080,  62.750], ["M9", 329.080,  64.750], ["M9", 329.080,  66.750], ["M9", 329.080,  68.750], ["M9", 329.080,  70.750],
    ["M9",  29.080, 104.750], ["M9",  29.080, 106.750], ["M9",  29.080, 108.750], ["M9",  29.080, 110.750], ["M9",  29.080, 112.750], ["M9",  29.080, 114.750], ["M9",  29.080, 116.750], ["M9",  29.080, 118.750], ["M9",  29.080, 120.750],
    ["M9",  79.080, 104.750], ["M9",  79.080, 106.750], ["M9",  79.080, 108.750], ["M9",  79.080, 110.750], ["M9",  79.080, 112.750], ["M9",  79.080, 114.750], ["M9",  79.080, 116.750], ["M9",  79.080, 118.750], ["M9",  79.080, 120.750],
    ["M9", 129.080, 104.750], ["M9", 129.080, 106.750], ["M9", 129.080, 108.750], ["M9", 129.080, 110.750], ["M9", 129.080, 112.750], ["M9", 129.080, 114.750], ["M9", 129.080, 116.750], ["M9", 129.080, 118.750], ["M9", 129.080, 120.750],
    ["M9", 179.080, 104.750], ["M9", 179.080, 106.750], ["M9", 179.080, 108.750], ["M9", 179.080, 110.750], ["M9", 179.080, 112.750], ["M9", 179.080, 114.750], ["M9", 179.080, 116.750], ["M9", 179.080, 118.750], ["M9", 179.080, 120.750],
    ["M9", 229.080, 104.750], ["M9", 229.080, 106.750], ["M9", 229.080, 108.750], ["M9", 229.080, 110.750], ["M9", 229.080, 112.750], ["M9", 229.080, 114.750], ["M9", 229.080, 116.750], ["M9", 229.080, 118.750], ["M9", 229.080, 120.750],
    ["M9", 279.080, 104.750], ["M9", 279.080, 106.750], ["M9", 279.080, 108.750], ["M9", 279.080, 110.750], ["M9", 279.080, 112.750], ["M9", 279.080, 114.750], ["M9", 279.080, 116.750], ["M9", 279.080, 118.750], ["M9", 279.080, 120.750],
    ["M9", 329.080, 104.750], ["M9", 329.080, 106.750], ["M9", 329.080, 108.750], ["M9", 329.080, 110.750], ["M9", 329.080, 112.750], ["M9", 329.080, 114.750], ["M9", 329.080, 116.750], ["M9", 329.080, 118.750], ["M9", 329.080, 120.750],
    ["M9",  29.080, 154.750], ["M9",  29.080, 156.750], ["M9",  29.080, 158.750], ["M9",  29.080, 160.750], ["M9",  29.080, 162.750], ["M9",  29.080, 164.750], ["M9",  29.080, 166.750], ["M9",  29.080, 168.750], ["M9",  29.080, 170.750],
    ["M9",  79.080, 154.750], ["M9",  79.080, 156.750], ["M9",  79.080, 158.750], ["M9",  79.080, 160.750], ["M9",  79.080, 162.750], ["M9",  79.080, 164.750], ["M9",  79.080, 166.750], ["M9",  79.080, 168.750], ["M9",  79.080, 170.750],
    ["M9", 129.080, 154.750], ["M9", 129.080, 156.750], ["M9", 129.080, 158.750], ["M9", 129.080, 160.750], ["M9", 129.080, 162.750], ["M9", 129.080, 164.750], ["M9", 129.080, 166.750], ["M9", 129.080, 168.750], ["M9", 129.080, 170.750],
    ["M9", 179.080, 154.750], ["M9", 179.080, 156.750], ["M9", 179.080, 158.750], ["M9", 179.080, 160.750], ["M9", 179.080, 162.750], ["M9", 179.080, 164.750], ["M9", 179.080, 166.750], ["M9", 179.080, 168.750], ["M9", 179.080, 170.750],
    ["M9", 229.080, 154.750], ["M9", 229.080, 156.750], ["M9", 229.080, 158.750], ["M9", 229.080, 160.750], ["M9", 229.080, 162.750], ["M9", 229.080, 164.750], ["M9", 229.080, 166.750], ["M9", 229.080, 168.750], ["M9", 229.080, 170.750],
    ["M9", 279.080, 154.750], ["M9", 279.080, 156.750], ["M9", 279.080, 158.750], ["M9", 279.080, 160.750], ["M9", 279.080, 162.750], ["M9", 279.080, 164.750], ["M9", 279.080, 166.750], ["M9", 279.080, 168.750], ["M9", 279.080, 170.750],
    ["M9", 329.080, 154.750], ["M9", 329.080, 156.750], ["M9", 329.080, 158.750], ["M9", 329.080, 160.750], ["M9", 329.080, 162.750], ["M9", 329.080, 164.750], ["M9", 329.080, 166.750], ["M9", 329.080, 168.750], ["M9", 329.080, 170.750],
]
