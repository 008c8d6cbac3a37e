# made by tests/cases/eco/generate.py
# RATIO_LIMIT of lanes 0 to 3: 0 0 0 0
# tag lane format code body_bytes out_bytes IN_BYTES OUT_BYTES zlib name (reason)
 64 0 zlib     0   1224   3000   1224   3000 same     text-zlib
 65 1 gzip     0    760   1500    760   1500 same     text-gzip
 66 2 gzip     0     38   4096     38   4096 same     bomb-gzip
 67 3 zlib     0     31   8192     31   8192 same     bomb-zlib
 68 0 raw      0     19     38     19     38 same     equal-raw
 69 1 zlib     0     26    168     26    168 same     equal-zlib
 70 2 gzip     0     56   3008     56   3008 same     equal-gzip
 71 3 raw      0     26   8192     26   8192 same     bomb-raw
 72 0 raw      0     19     39     19     39 same     past-raw
 73 1 zlib     0     26    169     26    169 same     past-zlib
 74 2 gzip     0     56   3009     56   3009 same     past-gzip
 75 3 raw      0     29   4129     29   4129 same     fixed-runs-raw
 76 0 raw      0    205    200    205    200 same     stored-raw
 77 1 gzip     0    255   1700    255   1700 same     members-counts-run-on
 78 2 gzip     0     77   6160     77   6160 same     members-second-trips
 79 3 raw      0    622   1200    622   1200 same     text-raw
 80 0 raw      0     89    601     89    601 same     literal-run-raw
 81 1 gzip     0     32   1500     32   1500 same     second-member-alone
 82 2 raw      0     86   3157     86   3157 same     blocks-after-trip
