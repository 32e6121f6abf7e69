# ----------------------------------------------------------------------------
# cfr_top.power.toml : feed points of the top, written by scripts/feed_points.py
# ----------------------------------------------------------------------------

# Generated from the top's floorplan database; do not edit by hand. Each
# bump feeds its rail's M9 strap under it at three points along the pad.

[power]
sources.VDD = [
  ["M9",  31.460,   39.0],
  ["M9",  31.460,   45.0],
  ["M9",  31.460,   51.0],
  ["M9",  56.460,   89.0],
  ["M9",  56.460,   95.0],
  ["M9",  56.460,  101.0],
  ["M9",  81.460,   39.0],
  ["M9",  81.460,   45.0],
  ["M9",  81.460,   51.0],
  ["M9", 106.460,   89.0],
  ["M9", 106.460,   95.0],
  ["M9", 106.460,  101.0],
  ["M9", 131.460,   39.0],
  ["M9", 131.460,   45.0],
  ["M9", 131.460,   51.0],
  ["M9", 156.460,   89.0],
  ["M9", 156.460,   95.0],
  ["M9", 156.460,  101.0],
  ["M9", 181.460,   39.0],
  ["M9", 181.460,   45.0],
  ["M9", 181.460,   51.0],
  ["M9", 206.460,   89.0],
  ["M9", 206.460,   95.0],
  ["M9", 206.460,  101.0],
  ["M9", 231.460,   39.0],
  ["M9", 231.460,   45.0],
  ["M9", 231.460,   51.0],
  ["M9", 256.460,   89.0],
  ["M9", 256.460,   95.0],
  ["M9", 256.460,  101.0],
  ["M9", 281.460,   39.0],
  ["M9", 281.460,   45.0],
  ["M9", 281.460,   51.0],
  ["M9", 306.460,   89.0],
  ["M9", 306.460,   95.0],
  ["M9", 306.460,  101.0],
  ["M9", 331.460,   39.0],
  ["M9", 331.460,   45.0],
  ["M9", 331.460,   51.0],
  ["M9", 356.460,   89.0],
  ["M9", 356.460,   95.0],
  ["M9", 356.460,  101.0],
  ["M9", 381.460,   39.0],
  ["M9", 381.460,   45.0],
  ["M9", 381.460,   51.0],
  ["M9", 406.460,   89.0],
  ["M9", 406.460,   95.0],
  ["M9", 406.460,  101.0],
  ["M9", 431.460,   39.0],
  ["M9", 431.460,   45.0],
  ["M9", 431.460,   51.0],
  ["M9", 456.460,   89.0],
  ["M9", 456.460,   95.0],
  ["M9", 456.460,  101.0],
  ["M9", 481.460,   39.0],
  ["M9", 481.460,   45.0],
  ["M9", 481.460,   51.0],
  ["M9", 506.460,   89.0],
  ["M9", 506.460,   95.0],
  ["M9", 506.460,  101.0],
  ["M9", 531.460,   39.0],
  ["M9", 531.460,   45.0],
  ["M9", 531.460,   51.0],
  ["M9", 556.460,   89.0],
  ["M9", 556.460,   95.0],
  ["M9", 556.460,  101.0],
  ["M9", 581.460,   39.0],
  ["M9", 581.460,   45.0],
  ["M9", 581.460,   51.0],
  ["M9", 606.460,   89.0],
  ["M9", 606.460,   95.0],
  ["M9", 606.460,  101.0],
  ["M9", 631.460,   39.0],
  ["M9", 631.460,   45.0],
  ["M9", 631.460,   51.0],
  ["M9", 656.460,   89.0],
  ["M9", 656.460,   95.0],
  ["M9", 656.460,  101.0],
  ["M9", 681.460,   39.0],
  ["M9", 681.460,   45.0],
  ["M9", 681.460,   51.0],
  ["M9", 706.460,   89.0],
  ["M9", 706.460,   95.0],
  ["M9", 706.460,  101.0],
  ["M9", 731.460,   39.0],
  ["M9", 731.460,   45.0],
  ["M9", 731.460,   51.0],
  ["M9", 756.460,   89.0],
  ["M9", 756.460,   95.0],
  ["M9", 756.460,  101.0],
  ["M9", 781.460,   39.0],
  ["M9", 781.460,   45.0],
  ["M9", 781.460,   51.0],
  ["M9", 806.460,   89.0],
  ["M9", 806.460,   95.0],
  ["M9", 806.460,  101.0],
  ["M9", 831.460,   39.0],
  ["M9", 831.460,   45.0],
  ["M9", 831.460,   51.0],
  ["M9", 856.460,   89.0],
  ["M9", 856.460,   95.0],
  ["M9", 856.460,  101.0],
  ["M9", 881.460,   39.0],
  ["M9", 881.460,   45.0],
  ["M9", 881.460,   51.0],
  ["M9", 906.460,   89.0],
  ["M9", 906.460,   95.0],
  ["M9", 906.460,  101.0],
  ["M9", 931.460,   39.0],
  ["M9", 931.460,   45.0],
  ["M9", 931.460,   51.0],
  ["M9", 956.460,   89.0],
  ["M9", 956.460,   95.0],
  ["M9", 956.460,  101.0],
  ["M9", 981.460,   39.0],
  ["M9", 981.460,   45.0],
  ["M9", 981.460,   51.0]
]
sources.VSS = [
  ["M9",  29.540,   89.0],
  ["M9",  29.540,   95.0],
  ["M9",  29.540,  101.0],
  ["M9",  54.540,   39.0],
  ["M9",  54.540,   45.0],
  ["M9",  54.540,   51.0],
  ["M9",  79.540,   89.0],
  ["M9",  79.540,   95.0],
  ["M9",  79.540,  101.0],
  ["M9", 104.540,   39.0],
  ["M9", 104.540,   45.0],
  ["M9", 104.540,   51.0],
  ["M9", 129.540,   89.0],
  ["M9", 129.540,   95.0],
  ["M9", 129.540,  101.0],
  ["M9", 154.540,   39.0],
  ["M9", 154.540,   45.0],
  ["M9", 154.540,   51.0],
  ["M9", 179.540,   89.0],
  ["M9", 179.540,   95.0],
  ["M9", 179.540,  101.0],
  ["M9", 204.540,   39.0],
  ["M9", 204.540,   45.0],
  ["M9", 204.540,   51.0],
  ["M9", 229.540,   89.0],
  ["M9", 229.540,   95.0],
  ["M9", 229.540,  101.0],
  ["M9", 254.540,   39.0],
  ["M9", 254.540,   45.0],
  ["M9", 254.540,   51.0],
  ["M9", 279.540,   89.0],
  ["M9", 279.540,   95.0],
  ["M9", 279.540,  101.0],
  ["M9", 304.540,   39.0],
  ["M9", 304.540,   45.0],
  ["M9", 304.540,   51.0],
  ["M9", 329.540,   89.0],
  ["M9", 329.540,   95.0],
  ["M9", 329.540,  101.0],
  ["M9", 354.540,   39.0],
  ["M9", 354.540,   45.0],
  ["M9", 354.540,   51.0],
  ["M9", 379.540,   89.0],
  ["M9", 379.540,   95.0],
  ["M9", 379.540,  101.0],
  ["M9", 404.540,   39.0],
  ["M9", 404.540,   45.0],
  ["M9", 404.540,   51.0],
  ["M9", 429.540,   89.0],
  ["M9", 429.540,   95.0],
  ["M9", 429.540,  101.0],
  ["M9", 454.540,   39.0],
  ["M9", 454.540,   45.0],
  ["M9", 454.540,   51.0],
  ["M9", 479.540,   89.0],
  ["M9", 479.540,   95.0],
  ["M9", 479.540,  101.0],
  ["M9", 504.540,   39.0],
  ["M9", 504.540,   45.0],
  ["M9", 504.540,   51.0],
  ["M9", 529.540,   89.0],
  ["M9", 529.540,   95.0],
  ["M9", 529.540,  101.0],
  ["M9", 554.540,   39.0],
  ["M9", 554.540,   45.0],
  ["M9", 554.540,   51.0],
  ["M9", 579.540,   89.0],
  ["M9", 579.540,   95.0],
  ["M9", 579.540,  101.0],
  ["M9", 604.540,   39.0],
  ["M9", 604.540,   45.0],
  ["M9", 604.540,   51.0],
  ["M9", 629.540,   89.0],
  ["M9", 629.540,   95.0],
  ["M9", 629.540,  101.0],
  ["M9", 654.540,   39.0],
  ["M9", 654.540,   45.0],
  ["M9", 654.540,   51.0],
  ["M9", 679.540,   89.0],
  ["M9", 679.540,   95.0],
  ["M9", 679.540,  101.0],
  ["M9", 704.540,   39.0],
  ["M9", 704.540,   45.0],
  ["M9", 704.540,   51.0],
  ["M9", 729.540,   89.0],
  ["M9", 729.540,   95.0],
  ["M9", 729.540,  101.0],
  ["M9", 754.540,   39.0],
  ["M9", 754.540,   45.0],
  ["M9", 754.540,   51.0],
  ["M9", 779.540,   89.0],
  ["M9", 779.540,   95.0],
  ["M9", 779.540,  101.0],
  ["M9", 804.540,   39.0],
  ["M9", 804.540,   45.0],
  ["M9", 804.540,   51.0],
  ["M9", 829.540,   89.0],
  ["M9", 829.540,   95.0],
  ["M9", 829.540,  101.0],
  ["M9", 854.540,   39.0],
  ["M9", 854.540,   45.0],
  ["M9", 854.540,   51.0],
  ["M9", 879.540,   89.0],
  ["M9", 879.540,   95.0],
  ["M9", 879.540,  101.0],
  ["M9", 904.540,   39.0],
  ["M9", 904.540,   45.0],
  ["M9", 904.540,   51.0],
  ["M9", 929.540,   89.0],
  ["M9", 929.540,   95.0],
  ["M9", 929.540,  101.0],
  ["M9", 954.540,   39.0],
  ["M9", 954.540,   45.0],
  ["M9", 954.540,   51.0],
  ["M9", 979.540,   89.0],
  ["M9", 979.540,   95.0],
  ["M9", 979.540,  101.0]
]
