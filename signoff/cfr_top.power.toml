# ----------------------------------------------------------------------------
# cfr_top.power.toml : feed points of the top, written by scripts/feed_points.py
# ----------------------------------------------------------------------------

# Generated from the top's floorplan database; do not edit by hand. Each
# bump feeds every M9 strap of its rail under it at three points along the pad.

[power]
sources.VDD = [
  ["M9",  18.540,   41.5],
  ["M9",  18.540,   47.5],
  ["M9",  18.540,   53.5],
  ["M9",  31.460,   41.5],
  ["M9",  31.460,   47.5],
  ["M9",  31.460,   53.5],
  ["M9",  43.540,   91.5],
  ["M9",  43.540,   97.5],
  ["M9",  43.540,  103.5],
  ["M9",  56.460,   91.5],
  ["M9",  56.460,   97.5],
  ["M9",  56.460,  103.5],
  ["M9",  68.540,   41.5],
  ["M9",  68.540,   47.5],
  ["M9",  68.540,   53.5],
  ["M9",  81.460,   41.5],
  ["M9",  81.460,   47.5],
  ["M9",  81.460,   53.5],
  ["M9",  93.540,   91.5],
  ["M9",  93.540,   97.5],
  ["M9",  93.540,  103.5],
  ["M9", 106.460,   91.5],
  ["M9", 106.460,   97.5],
  ["M9", 106.460,  103.5],
  ["M9", 118.540,   41.5],
  ["M9", 118.540,   47.5],
  ["M9", 118.540,   53.5],
  ["M9", 131.460,   41.5],
  ["M9", 131.460,   47.5],
  ["M9", 131.460,   53.5],
  ["M9", 143.540,   91.5],
  ["M9", 143.540,   97.5],
  ["M9", 143.540,  103.5],
  ["M9", 156.460,   91.5],
  ["M9", 156.460,   97.5],
  ["M9", 156.460,  103.5],
  ["M9", 168.540,   41.5],
  ["M9", 168.540,   47.5],
  ["M9", 168.540,   53.5],
  ["M9", 181.460,   41.5],
  ["M9", 181.460,   47.5],
  ["M9", 181.460,   53.5],
  ["M9", 193.540,   91.5],
  ["M9", 193.540,   97.5],
  ["M9", 193.540,  103.5],
  ["M9", 206.460,   91.5],
  ["M9", 206.460,   97.5],
  ["M9", 206.460,  103.5],
  ["M9", 218.540,   41.5],
  ["M9", 218.540,   47.5],
  ["M9", 218.540,   53.5],
  ["M9", 231.460,   41.5],
  ["M9", 231.460,   47.5],
  ["M9", 231.460,   53.5],
  ["M9", 243.540,   91.5],
  ["M9", 243.540,   97.5],
  ["M9", 243.540,  103.5],
  ["M9", 256.460,   91.5],
  ["M9", 256.460,   97.5],
  ["M9", 256.460,  103.5],
  ["M9", 268.540,   41.5],
  ["M9", 268.540,   47.5],
  ["M9", 268.540,   53.5],
  ["M9", 281.460,   41.5],
  ["M9", 281.460,   47.5],
  ["M9", 281.460,   53.5],
  ["M9", 293.540,   91.5],
  ["M9", 293.540,   97.5],
  ["M9", 293.540,  103.5],
  ["M9", 306.460,   91.5],
  ["M9", 306.460,   97.5],
  ["M9", 306.460,  103.5],
  ["M9", 318.540,   41.5],
  ["M9", 318.540,   47.5],
  ["M9", 318.540,   53.5],
  ["M9", 331.460,   41.5],
  ["M9", 331.460,   47.5],
  ["M9", 331.460,   53.5],
  ["M9", 343.540,   91.5],
  ["M9", 343.540,   97.5],
  ["M9", 343.540,  103.5],
  ["M9", 356.460,   91.5],
  ["M9", 356.460,   97.5],
  ["M9", 356.460,  103.5],
  ["M9", 368.540,   41.5],
  ["M9", 368.540,   47.5],
  ["M9", 368.540,   53.5],
  ["M9", 381.460,   41.5],
  ["M9", 381.460,   47.5],
  ["M9", 381.460,   53.5],
  ["M9", 393.540,   91.5],
  ["M9", 393.540,   97.5],
  ["M9", 393.540,  103.5],
  ["M9", 406.460,   91.5],
  ["M9", 406.460,   97.5],
  ["M9", 406.460,  103.5],
  ["M9", 418.540,   41.5],
  ["M9", 418.540,   47.5],
  ["M9", 418.540,   53.5],
  ["M9", 431.460,   41.5],
  ["M9", 431.460,   47.5],
  ["M9", 431.460,   53.5],
  ["M9", 443.540,   91.5],
  ["M9", 443.540,   97.5],
  ["M9", 443.540,  103.5],
  ["M9", 456.460,   91.5],
  ["M9", 456.460,   97.5],
  ["M9", 456.460,  103.5],
  ["M9", 468.540,   41.5],
  ["M9", 468.540,   47.5],
  ["M9", 468.540,   53.5],
  ["M9", 481.460,   41.5],
  ["M9", 481.460,   47.5],
  ["M9", 481.460,   53.5],
  ["M9", 493.540,   91.5],
  ["M9", 493.540,   97.5],
  ["M9", 493.540,  103.5],
  ["M9", 506.460,   91.5],
  ["M9", 506.460,   97.5],
  ["M9", 506.460,  103.5],
  ["M9", 518.540,   41.5],
  ["M9", 518.540,   47.5],
  ["M9", 518.540,   53.5],
  ["M9", 531.460,   41.5],
  ["M9", 531.460,   47.5],
  ["M9", 531.460,   53.5],
  ["M9", 543.540,   91.5],
  ["M9", 543.540,   97.5],
  ["M9", 543.540,  103.5],
  ["M9", 556.460,   91.5],
  ["M9", 556.460,   97.5],
  ["M9", 556.460,  103.5],
  ["M9", 568.540,   41.5],
  ["M9", 568.540,   47.5],
  ["M9", 568.540,   53.5],
  ["M9", 581.460,   41.5],
  ["M9", 581.460,   47.5],
  ["M9", 581.460,   53.5],
  ["M9", 593.540,   91.5],
  ["M9", 593.540,   97.5],
  ["M9", 593.540,  103.5],
  ["M9", 606.460,   91.5],
  ["M9", 606.460,   97.5],
  ["M9", 606.460,  103.5],
  ["M9", 618.540,   41.5],
  ["M9", 618.540,   47.5],
  ["M9", 618.540,   53.5],
  ["M9", 631.460,   41.5],
  ["M9", 631.460,   47.5],
  ["M9", 631.460,   53.5],
  ["M9", 643.540,   91.5],
  ["M9", 643.540,   97.5],
  ["M9", 643.540,  103.5],
  ["M9", 656.460,   91.5],
  ["M9", 656.460,   97.5],
  ["M9", 656.460,  103.5],
  ["M9", 668.540,   41.5],
  ["M9", 668.540,   47.5],
  ["M9", 668.540,   53.5],
  ["M9", 681.460,   41.5],
  ["M9", 681.460,   47.5],
  ["M9", 681.460,   53.5],
  ["M9", 693.540,   91.5],
  ["M9", 693.540,   97.5],
  ["M9", 693.540,  103.5],
  ["M9", 706.460,   91.5],
  ["M9", 706.460,   97.5],
  ["M9", 706.460,  103.5],
  ["M9", 718.540,   41.5],
  ["M9", 718.540,   47.5],
  ["M9", 718.540,   53.5],
  ["M9", 731.460,   41.5],
  ["M9", 731.460,   47.5],
  ["M9", 731.460,   53.5],
  ["M9", 743.540,   91.5],
  ["M9", 743.540,   97.5],
  ["M9", 743.540,  103.5],
  ["M9", 756.460,   91.5],
  ["M9", 756.460,   97.5],
  ["M9", 756.460,  103.5],
  ["M9", 768.540,   41.5],
  ["M9", 768.540,   47.5],
  ["M9", 768.540,   53.5],
  ["M9", 781.460,   41.5],
  ["M9", 781.460,   47.5],
  ["M9", 781.460,   53.5],
  ["M9", 793.540,   91.5],
  ["M9", 793.540,   97.5],
  ["M9", 793.540,  103.5],
  ["M9", 806.460,   91.5],
  ["M9", 806.460,   97.5],
  ["M9", 806.460,  103.5],
  ["M9", 818.540,   41.5],
  ["M9", 818.540,   47.5],
  ["M9", 818.540,   53.5],
  ["M9", 831.460,   41.5],
  ["M9", 831.460,   47.5],
  ["M9", 831.460,   53.5],
  ["M9", 843.540,   91.5],
  ["M9", 843.540,   97.5],
  ["M9", 843.540,  103.5],
  ["M9", 856.460,   91.5],
  ["M9", 856.460,   97.5],
  ["M9", 856.460,  103.5],
  ["M9", 868.540,   41.5],
  ["M9", 868.540,   47.5],
  ["M9", 868.540,   53.5],
  ["M9", 881.460,   41.5],
  ["M9", 881.460,   47.5],
  ["M9", 881.460,   53.5],
  ["M9", 893.540,   91.5],
  ["M9", 893.540,   97.5],
  ["M9", 893.540,  103.5],
  ["M9", 906.460,   91.5],
  ["M9", 906.460,   97.5],
  ["M9", 906.460,  103.5],
  ["M9", 918.540,   41.5],
  ["M9", 918.540,   47.5],
  ["M9", 918.540,   53.5],
  ["M9", 931.460,   41.5],
  ["M9", 931.460,   47.5],
  ["M9", 931.460,   53.5],
  ["M9", 943.540,   91.5],
  ["M9", 943.540,   97.5],
  ["M9", 943.540,  103.5],
  ["M9", 956.460,   91.5],
  ["M9", 956.460,   97.5],
  ["M9", 956.460,  103.5],
  ["M9", 968.540,   41.5],
  ["M9", 968.540,   47.5],
  ["M9", 968.540,   53.5],
  ["M9", 981.460,   41.5],
  ["M9", 981.460,   47.5],
  ["M9", 981.460,   53.5]
]
sources.VSS = [
  ["M9",  20.460,   91.5],
  ["M9",  20.460,   97.5],
  ["M9",  20.460,  103.5],
  ["M9",  29.540,   91.5],
  ["M9",  29.540,   97.5],
  ["M9",  29.540,  103.5],
  ["M9",  45.460,   41.5],
  ["M9",  45.460,   47.5],
  ["M9",  45.460,   53.5],
  ["M9",  54.540,   41.5],
  ["M9",  54.540,   47.5],
  ["M9",  54.540,   53.5],
  ["M9",  70.460,   91.5],
  ["M9",  70.460,   97.5],
  ["M9",  70.460,  103.5],
  ["M9",  79.540,   91.5],
  ["M9",  79.540,   97.5],
  ["M9",  79.540,  103.5],
  ["M9",  95.460,   41.5],
  ["M9",  95.460,   47.5],
  ["M9",  95.460,   53.5],
  ["M9", 104.540,   41.5],
  ["M9", 104.540,   47.5],
  ["M9", 104.540,   53.5],
  ["M9", 120.460,   91.5],
  ["M9", 120.460,   97.5],
  ["M9", 120.460,  103.5],
  ["M9", 129.540,   91.5],
  ["M9", 129.540,   97.5],
  ["M9", 129.540,  103.5],
  ["M9", 145.460,   41.5],
  ["M9", 145.460,   47.5],
  ["M9", 145.460,   53.5],
  ["M9", 154.540,   41.5],
  ["M9", 154.540,   47.5],
  ["M9", 154.540,   53.5],
  ["M9", 170.460,   91.5],
  ["M9", 170.460,   97.5],
  ["M9", 170.460,  103.5],
  ["M9", 179.540,   91.5],
  ["M9", 179.540,   97.5],
  ["M9", 179.540,  103.5],
  ["M9", 195.460,   41.5],
  ["M9", 195.460,   47.5],
  ["M9", 195.460,   53.5],
  ["M9", 204.540,   41.5],
  ["M9", 204.540,   47.5],
  ["M9", 204.540,   53.5],
  ["M9", 220.460,   91.5],
  ["M9", 220.460,   97.5],
  ["M9", 220.460,  103.5],
  ["M9", 229.540,   91.5],
  ["M9", 229.540,   97.5],
  ["M9", 229.540,  103.5],
  ["M9", 245.460,   41.5],
  ["M9", 245.460,   47.5],
  ["M9", 245.460,   53.5],
  ["M9", 254.540,   41.5],
  ["M9", 254.540,   47.5],
  ["M9", 254.540,   53.5],
  ["M9", 270.460,   91.5],
  ["M9", 270.460,   97.5],
  ["M9", 270.460,  103.5],
  ["M9", 279.540,   91.5],
  ["M9", 279.540,   97.5],
  ["M9", 279.540,  103.5],
  ["M9", 295.460,   41.5],
  ["M9", 295.460,   47.5],
  ["M9", 295.460,   53.5],
  ["M9", 304.540,   41.5],
  ["M9", 304.540,   47.5],
  ["M9", 304.540,   53.5],
  ["M9", 320.460,   91.5],
  ["M9", 320.460,   97.5],
  ["M9", 320.460,  103.5],
  ["M9", 329.540,   91.5],
  ["M9", 329.540,   97.5],
  ["M9", 329.540,  103.5],
  ["M9", 345.460,   41.5],
  ["M9", 345.460,   47.5],
  ["M9", 345.460,   53.5],
  ["M9", 354.540,   41.5],
  ["M9", 354.540,   47.5],
  ["M9", 354.540,   53.5],
  ["M9", 370.460,   91.5],
  ["M9", 370.460,   97.5],
  ["M9", 370.460,  103.5],
  ["M9", 379.540,   91.5],
  ["M9", 379.540,   97.5],
  ["M9", 379.540,  103.5],
  ["M9", 395.460,   41.5],
  ["M9", 395.460,   47.5],
  ["M9", 395.460,   53.5],
  ["M9", 404.540,   41.5],
  ["M9", 404.540,   47.5],
  ["M9", 404.540,   53.5],
  ["M9", 420.460,   91.5],
  ["M9", 420.460,   97.5],
  ["M9", 420.460,  103.5],
  ["M9", 429.540,   91.5],
  ["M9", 429.540,   97.5],
  ["M9", 429.540,  103.5],
  ["M9", 445.460,   41.5],
  ["M9", 445.460,   47.5],
  ["M9", 445.460,   53.5],
  ["M9", 454.540,   41.5],
  ["M9", 454.540,   47.5],
  ["M9", 454.540,   53.5],
  ["M9", 470.460,   91.5],
  ["M9", 470.460,   97.5],
  ["M9", 470.460,  103.5],
  ["M9", 479.540,   91.5],
  ["M9", 479.540,   97.5],
  ["M9", 479.540,  103.5],
  ["M9", 495.460,   41.5],
  ["M9", 495.460,   47.5],
  ["M9", 495.460,   53.5],
  ["M9", 504.540,   41.5],
  ["M9", 504.540,   47.5],
  ["M9", 504.540,   53.5],
  ["M9", 520.460,   91.5],
  ["M9", 520.460,   97.5],
  ["M9", 520.460,  103.5],
  ["M9", 529.540,   91.5],
  ["M9", 529.540,   97.5],
  ["M9", 529.540,  103.5],
  ["M9", 545.460,   41.5],
  ["M9", 545.460,   47.5],
  ["M9", 545.460,   53.5],
  ["M9", 554.540,   41.5],
  ["M9", 554.540,   47.5],
  ["M9", 554.540,   53.5],
  ["M9", 570.460,   91.5],
  ["M9", 570.460,   97.5],
  ["M9", 570.460,  103.5],
  ["M9", 579.540,   91.5],
  ["M9", 579.540,   97.5],
  ["M9", 579.540,  103.5],
  ["M9", 595.460,   41.5],
  ["M9", 595.460,   47.5],
  ["M9", 595.460,   53.5],
  ["M9", 604.540,   41.5],
  ["M9", 604.540,   47.5],
  ["M9", 604.540,   53.5],
  ["M9", 620.460,   91.5],
  ["M9", 620.460,   97.5],
  ["M9", 620.460,  103.5],
  ["M9", 629.540,   91.5],
  ["M9", 629.540,   97.5],
  ["M9", 629.540,  103.5],
  ["M9", 645.460,   41.5],
  ["M9", 645.460,   47.5],
  ["M9", 645.460,   53.5],
  ["M9", 654.540,   41.5],
  ["M9", 654.540,   47.5],
  ["M9", 654.540,   53.5],
  ["M9", 670.460,   91.5],
  ["M9", 670.460,   97.5],
  ["M9", 670.460,  103.5],
  ["M9", 679.540,   91.5],
  ["M9", 679.540,   97.5],
  ["M9", 679.540,  103.5],
  ["M9", 695.460,   41.5],
  ["M9", 695.460,   47.5],
  ["M9", 695.460,   53.5],
  ["M9", 704.540,   41.5],
  ["M9", 704.540,   47.5],
  ["M9", 704.540,   53.5],
  ["M9", 720.460,   91.5],
  ["M9", 720.460,   97.5],
  ["M9", 720.460,  103.5],
  ["M9", 729.540,   91.5],
  ["M9", 729.540,   97.5],
  ["M9", 729.540,  103.5],
  ["M9", 745.460,   41.5],
  ["M9", 745.460,   47.5],
  ["M9", 745.460,   53.5],
  ["M9", 754.540,   41.5],
  ["M9", 754.540,   47.5],
  ["M9", 754.540,   53.5],
  ["M9", 770.460,   91.5],
  ["M9", 770.460,   97.5],
  ["M9", 770.460,  103.5],
  ["M9", 779.540,   91.5],
  ["M9", 779.540,   97.5],
  ["M9", 779.540,  103.5],
  ["M9", 795.460,   41.5],
  ["M9", 795.460,   47.5],
  ["M9", 795.460,   53.5],
  ["M9", 804.540,   41.5],
  ["M9", 804.540,   47.5],
  ["M9", 804.540,   53.5],
  ["M9", 820.460,   91.5],
  ["M9", 820.460,   97.5],
  ["M9", 820.460,  103.5],
  ["M9", 829.540,   91.5],
  ["M9", 829.540,   97.5],
  ["M9", 829.540,  103.5],
  ["M9", 845.460,   41.5],
  ["M9", 845.460,   47.5],
  ["M9", 845.460,   53.5],
  ["M9", 854.540,   41.5],
  ["M9", 854.540,   47.5],
  ["M9", 854.540,   53.5],
  ["M9", 870.460,   91.5],
  ["M9", 870.460,   97.5],
  ["M9", 870.460,  103.5],
  ["M9", 879.540,   91.5],
  ["M9", 879.540,   97.5],
  ["M9", 879.540,  103.5],
  ["M9", 895.460,   41.5],
  ["M9", 895.460,   47.5],
  ["M9", 895.460,   53.5],
  ["M9", 904.540,   41.5],
  ["M9", 904.540,   47.5],
  ["M9", 904.540,   53.5],
  ["M9", 920.460,   91.5],
  ["M9", 920.460,   97.5],
  ["M9", 920.460,  103.5],
  ["M9", 929.540,   91.5],
  ["M9", 929.540,   97.5],
  ["M9", 929.540,  103.5],
  ["M9", 945.460,   41.5],
  ["M9", 945.460,   47.5],
  ["M9", 945.460,   53.5],
  ["M9", 954.540,   41.5],
  ["M9", 954.540,   47.5],
  ["M9", 954.540,   53.5],
  ["M9", 970.460,   91.5],
  ["M9", 970.460,   97.5],
  ["M9", 970.460,  103.5],
  ["M9", 979.540,   91.5],
  ["M9", 979.540,   97.5],
  ["M9", 979.540,  103.5]
]
