# Supply feed points of kpn_top, written by flow/route/top_sources.tcl from the routed
# database: M7 straps 32.4 um apart across the die, points 40 um apart along each

[power]
sources.VDD = [
  ["M7", 4.328, 10.700],
  ["M7", 4.328, 50.700],
  ["M7", 4.328, 90.700],
  ["M7", 4.328, 130.700],
  ["M7", 4.328, 170.700],
  ["M7", 4.328, 210.700],
  ["M7", 36.728, 10.700],
  ["M7", 36.728, 50.700],
  ["M7", 36.728, 90.700],
  ["M7", 36.728, 130.700],
  ["M7", 36.728, 170.700],
  ["M7", 36.728, 210.700],
  ["M7", 69.128, 210.700],
  ["M7", 101.528, 210.700],
  ["M7", 133.928, 10.700],
  ["M7", 133.928, 50.700],
  ["M7", 133.928, 90.700],
  ["M7", 133.928, 130.700],
  ["M7", 133.928, 170.700],
  ["M7", 133.928, 210.700],
  ["M7", 166.328, 10.700],
  ["M7", 166.328, 50.700],
  ["M7", 166.328, 90.700],
  ["M7", 166.328, 130.700],
  ["M7", 166.328, 170.700],
  ["M7", 166.328, 210.700],
  ["M7", 198.728, 10.700],
  ["M7", 198.728, 50.700],
  ["M7", 198.728, 90.700],
  ["M7", 198.728, 130.700],
  ["M7", 198.728, 170.700],
  ["M7", 198.728, 210.700],
  ["M7", 231.128, 10.700],
  ["M7", 231.128, 50.700],
  ["M7", 231.128, 90.700],
  ["M7", 231.128, 130.700],
  ["M7", 231.128, 170.700],
  ["M7", 231.128, 210.700],
  ["M7", 263.528, 10.700],
  ["M7", 263.528, 50.700],
  ["M7", 263.528, 90.700],
  ["M7", 263.528, 130.700],
  ["M7", 263.528, 170.700],
  ["M7", 263.528, 210.700],
  ["M7", 295.928, 10.700],
  ["M7", 295.928, 50.700],
  ["M7", 295.928, 90.700],
  ["M7", 295.928, 130.700],
  ["M7", 295.928, 170.700],
  ["M7", 295.928, 210.700],
  ["M7", 328.328, 10.700],
  ["M7", 328.328, 50.700],
  ["M7", 328.328, 90.700],
  ["M7", 328.328, 130.700],
  ["M7", 328.328, 170.700],
  ["M7", 328.328, 210.700],
  ["M7", 360.728, 210.700],
  ["M7", 393.128, 210.700],
  ["M7", 425.528, 210.700],
  ["M7", 457.928, 10.700],
  ["M7", 457.928, 50.700],
  ["M7", 457.928, 90.700],
  ["M7", 457.928, 130.700],
  ["M7", 457.928, 170.700],
  ["M7", 457.928, 210.700],
]
sources.VSS = [
  ["M7", 3.240, 10.700],
  ["M7", 3.240, 50.700],
  ["M7", 3.240, 90.700],
  ["M7", 3.240, 130.700],
  ["M7", 3.240, 170.700],
  ["M7", 3.240, 210.700],
  ["M7", 35.640, 10.700],
  ["M7", 35.640, 50.700],
  ["M7", 35.640, 90.700],
  ["M7", 35.640, 130.700],
  ["M7", 35.640, 170.700],
  ["M7", 35.640, 210.700],
  ["M7", 68.040, 210.700],
  ["M7", 100.440, 210.700],
  ["M7", 132.840, 10.700],
  ["M7", 132.840, 50.700],
  ["M7", 132.840, 90.700],
  ["M7", 132.840, 130.700],
  ["M7", 132.840, 170.700],
  ["M7", 132.840, 210.700],
  ["M7", 165.240, 10.700],
  ["M7", 165.240, 50.700],
  ["M7", 165.240, 90.700],
  ["M7", 165.240, 130.700],
  ["M7", 165.240, 170.700],
  ["M7", 165.240, 210.700],
  ["M7", 197.640, 10.700],
  ["M7", 197.640, 50.700],
  ["M7", 197.640, 90.700],
  ["M7", 197.640, 130.700],
  ["M7", 197.640, 170.700],
  ["M7", 197.640, 210.700],
  ["M7", 230.040, 10.700],
  ["M7", 230.040, 50.700],
  ["M7", 230.040, 90.700],
  ["M7", 230.040, 130.700],
  ["M7", 230.040, 170.700],
  ["M7", 230.040, 210.700],
  ["M7", 262.440, 10.700],
  ["M7", 262.440, 50.700],
  ["M7", 262.440, 90.700],
  ["M7", 262.440, 130.700],
  ["M7", 262.440, 170.700],
  ["M7", 262.440, 210.700],
  ["M7", 294.840, 10.700],
  ["M7", 294.840, 50.700],
  ["M7", 294.840, 90.700],
  ["M7", 294.840, 130.700],
  ["M7", 294.840, 170.700],
  ["M7", 294.840, 210.700],
  ["M7", 327.240, 10.700],
  ["M7", 327.240, 50.700],
  ["M7", 327.240, 90.700],
  ["M7", 327.240, 130.700],
  ["M7", 327.240, 170.700],
  ["M7", 327.240, 210.700],
  ["M7", 359.640, 210.700],
  ["M7", 392.040, 210.700],
  ["M7", 424.440, 210.700],
  ["M7", 456.840, 10.700],
  ["M7", 456.840, 50.700],
  ["M7", 456.840, 90.700],
  ["M7", 456.840, 130.700],
  ["M7", 456.840, 170.700],
  ["M7", 456.840, 210.700],
]
