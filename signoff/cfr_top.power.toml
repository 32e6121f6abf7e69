# ----------------------------------------------------------------------------
# cfr_top.power.toml : feed points of the top, written by scripts/feed_points.py
# ----------------------------------------------------------------------------

# Generated from the top's floorplan database; do not edit by hand. Each
# bump feeds its rail's M9 strap under it at three points along the pad.

[power]
sources.VDD = [
  ["M9",  31.460,   41.5],
  ["M9",  31.460,   47.5],
  ["M9",  31.460,   53.5],
  ["M9",  56.460,   91.5],
  ["M9",  56.460,   97.5],
  ["M9",  56.460,  103.5],
  ["M9",  81.460,   41.5],
  ["M9",  81.460,   47.5],
  ["M9",  81.460,   53.5],
  ["M9", 106.460,   91.5],
  ["M9", 106.460,   97.5],
  ["M9", 106.460,  103.5],
  ["M9", 131.460,   41.5],
  ["M9", 131.460,   47.5],
  ["M9", 131.460,   53.5],
  ["M9", 156.460,   91.5],
  ["M9", 156.460,   97.5],
  ["M9", 156.460,  103.5],
  ["M9", 181.460,   41.5],
  ["M9", 181.460,   47.5],
  ["M9", 181.460,   53.5],
  ["M9", 206.460,   91.5],
  ["M9", 206.460,   97.5],
  ["M9", 206.460,  103.5],
  ["M9", 231.460,   41.5],
  ["M9", 231.460,   47.5],
  ["M9", 231.460,   53.5],
  ["M9", 256.460,   91.5],
  ["M9", 256.460,   97.5],
  ["M9", 256.460,  103.5],
  ["M9", 281.460,   41.5],
  ["M9", 281.460,   47.5],
  ["M9", 281.460,   53.5],
  ["M9", 306.460,   91.5],
  ["M9", 306.460,   97.5],
  ["M9", 306.460,  103.5],
  ["M9", 331.460,   41.5],
  ["M9", 331.460,   47.5],
  ["M9", 331.460,   53.5],
  ["M9", 356.460,   91.5],
  ["M9", 356.460,   97.5],
  ["M9", 356.460,  103.5],
  ["M9", 381.460,   41.5],
  ["M9", 381.460,   47.5],
  ["M9", 381.460,   53.5],
  ["M9", 406.460,   91.5],
  ["M9", 406.460,   97.5],
  ["M9", 406.460,  103.5],
  ["M9", 431.460,   41.5],
  ["M9", 431.460,   47.5],
  ["M9", 431.460,   53.5],
  ["M9", 456.460,   91.5],
  ["M9", 456.460,   97.5],
  ["M9", 456.460,  103.5],
  ["M9", 481.460,   41.5],
  ["M9", 481.460,   47.5],
  ["M9", 481.460,   53.5],
  ["M9", 506.460,   91.5],
  ["M9", 506.460,   97.5],
  ["M9", 506.460,  103.5],
  ["M9", 531.460,   41.5],
  ["M9", 531.460,   47.5],
  ["M9", 531.460,   53.5],
  ["M9", 556.460,   91.5],
  ["M9", 556.460,   97.5],
  ["M9", 556.460,  103.5],
  ["M9", 581.460,   41.5],
  ["M9", 581.460,   47.5],
  ["M9", 581.460,   53.5],
  ["M9", 606.460,   91.5],
  ["M9", 606.460,   97.5],
  ["M9", 606.460,  103.5],
  ["M9", 631.460,   41.5],
  ["M9", 631.460,   47.5],
  ["M9", 631.460,   53.5],
  ["M9", 656.460,   91.5],
  ["M9", 656.460,   97.5],
  ["M9", 656.460,  103.5],
  ["M9", 681.460,   41.5],
  ["M9", 681.460,   47.5],
  ["M9", 681.460,   53.5],
  ["M9", 706.460,   91.5],
  ["M9", 706.460,   97.5],
  ["M9", 706.460,  103.5],
  ["M9", 731.460,   41.5],
  ["M9", 731.460,   47.5],
  ["M9", 731.460,   53.5],
  ["M9", 756.460,   91.5],
  ["M9", 756.460,   97.5],
  ["M9", 756.460,  103.5],
  ["M9", 781.460,   41.5],
  ["M9", 781.460,   47.5],
  ["M9", 781.460,   53.5],
  ["M9", 806.460,   91.5],
  ["M9", 806.460,   97.5],
  ["M9", 806.460,  103.5],
  ["M9", 831.460,   41.5],
  ["M9", 831.460,   47.5],
  ["M9", 831.460,   53.5],
  ["M9", 856.460,   91.5],
  ["M9", 856.460,   97.5],
  ["M9", 856.460,  103.5],
  ["M9", 881.460,   41.5],
  ["M9", 881.460,   47.5],
  ["M9", 881.460,   53.5],
  ["M9", 906.460,   91.5],
  ["M9", 906.460,   97.5],
  ["M9", 906.460,  103.5],
  ["M9", 931.460,   41.5],
  ["M9", 931.460,   47.5],
  ["M9", 931.460,   53.5],
  ["M9", 956.460,   91.5],
  ["M9", 956.460,   97.5],
  ["M9", 956.460,  103.5],
  ["M9", 981.460,   41.5],
  ["M9", 981.460,   47.5],
  ["M9", 981.460,   53.5]
]
sources.VSS = [
  ["M9",  29.540,   91.5],
  ["M9",  29.540,   97.5],
  ["M9",  29.540,  103.5],
  ["M9",  54.540,   41.5],
  ["M9",  54.540,   47.5],
  ["M9",  54.540,   53.5],
  ["M9",  79.540,   91.5],
  ["M9",  79.540,   97.5],
  ["M9",  79.540,  103.5],
  ["M9", 104.540,   41.5],
  ["M9", 104.540,   47.5],
  ["M9", 104.540,   53.5],
  ["M9", 129.540,   91.5],
  ["M9", 129.540,   97.5],
  ["M9", 129.540,  103.5],
  ["M9", 154.540,   41.5],
  ["M9", 154.540,   47.5],
  ["M9", 154.540,   53.5],
  ["M9", 179.540,   91.5],
  ["M9", 179.540,   97.5],
  ["M9", 179.540,  103.5],
  ["M9", 204.540,   41.5],
  ["M9", 204.540,   47.5],
  ["M9", 204.540,   53.5],
  ["M9", 229.540,   91.5],
  ["M9", 229.540,   97.5],
  ["M9", 229.540,  103.5],
  ["M9", 254.540,   41.5],
  ["M9", 254.540,   47.5],
  ["M9", 254.540,   53.5],
  ["M9", 279.540,   91.5],
  ["M9", 279.540,   97.5],
  ["M9", 279.540,  103.5],
  ["M9", 304.540,   41.5],
  ["M9", 304.540,   47.5],
  ["M9", 304.540,   53.5],
  ["M9", 329.540,   91.5],
  ["M9", 329.540,   97.5],
  ["M9", 329.540,  103.5],
  ["M9", 354.540,   41.5],
  ["M9", 354.540,   47.5],
  ["M9", 354.540,   53.5],
  ["M9", 379.540,   91.5],
  ["M9", 379.540,   97.5],
  ["M9", 379.540,  103.5],
  ["M9", 404.540,   41.5],
  ["M9", 404.540,   47.5],
  ["M9", 404.540,   53.5],
  ["M9", 429.540,   91.5],
  ["M9", 429.540,   97.5],
  ["M9", 429.540,  103.5],
  ["M9", 454.540,   41.5],
  ["M9", 454.540,   47.5],
  ["M9", 454.540,   53.5],
  ["M9", 479.540,   91.5],
  ["M9", 479.540,   97.5],
  ["M9", 479.540,  103.5],
  ["M9", 504.540,   41.5],
  ["M9", 504.540,   47.5],
  ["M9", 504.540,   53.5],
  ["M9", 529.540,   91.5],
  ["M9", 529.540,   97.5],
  ["M9", 529.540,  103.5],
  ["M9", 554.540,   41.5],
  ["M9", 554.540,   47.5],
  ["M9", 554.540,   53.5],
  ["M9", 579.540,   91.5],
  ["M9", 579.540,   97.5],
  ["M9", 579.540,  103.5],
  ["M9", 604.540,   41.5],
  ["M9", 604.540,   47.5],
  ["M9", 604.540,   53.5],
  ["M9", 629.540,   91.5],
  ["M9", 629.540,   97.5],
  ["M9", 629.540,  103.5],
  ["M9", 654.540,   41.5],
  ["M9", 654.540,   47.5],
  ["M9", 654.540,   53.5],
  ["M9", 679.540,   91.5],
  ["M9", 679.540,   97.5],
  ["M9", 679.540,  103.5],
  ["M9", 704.540,   41.5],
  ["M9", 704.540,   47.5],
  ["M9", 704.540,   53.5],
  ["M9", 729.540,   91.5],
  ["M9", 729.540,   97.5],
  ["M9", 729.540,  103.5],
  ["M9", 754.540,   41.5],
  ["M9", 754.540,   47.5],
  ["M9", 754.540,   53.5],
  ["M9", 779.540,   91.5],
  ["M9", 779.540,   97.5],
  ["M9", 779.540,  103.5],
  ["M9", 804.540,   41.5],
  ["M9", 804.540,   47.5],
  ["M9", 804.540,   53.5],
  ["M9", 829.540,   91.5],
  ["M9", 829.540,   97.5],
  ["M9", 829.540,  103.5],
  ["M9", 854.540,   41.5],
  ["M9", 854.540,   47.5],
  ["M9", 854.540,   53.5],
  ["M9", 879.540,   91.5],
  ["M9", 879.540,   97.5],
  ["M9", 879.540,  103.5],
  ["M9", 904.540,   41.5],
  ["M9", 904.540,   47.5],
  ["M9", 904.540,   53.5],
  ["M9", 929.540,   91.5],
  ["M9", 929.540,   97.5],
  ["M9", 929.540,  103.5],
  ["M9", 954.540,   41.5],
  ["M9", 954.540,   47.5],
  ["M9", 954.540,   53.5],
  ["M9", 979.540,   91.5],
  ["M9", 979.540,   97.5],
  ["M9", 979.540,  103.5]
]
