# made by tests/cases/eco/generate.py
# RATIO_LIMIT of lanes 0 to 3: 1 3 6 8
# tag lane format code body_bytes out_bytes IN_BYTES OUT_BYTES zlib name (reason)
 64 0 zlib    11   1224   1423    677   1423 differs  text-zlib (1423 output bytes over 677 input bytes)
 65 1 gzip     0    760   1500    760   1500 same     text-gzip
 66 2 gzip    11     38   1808     27   1808 differs  bomb-gzip (1808 output bytes over 27 input bytes)
 67 3 zlib    11     31   5936     23   5936 differs  bomb-zlib (5936 output bytes over 23 input bytes)
 68 0 raw      0     19     38     19     38 same     equal-raw
 69 1 zlib     0     26    168     26    168 same     equal-zlib
 70 2 gzip     0     56   3008     56   3008 same     equal-gzip
 71 3 raw     11     26   5678     22   5678 differs  bomb-raw (5678 output bytes over 22 input bytes)
 72 0 raw     11     19     39     19     39 differs  past-raw (39 output bytes over 19 input bytes)
 73 1 zlib    11     26    169     21    169 differs  past-zlib (169 output bytes over 21 input bytes)
 74 2 gzip    11     56   3009     47   3009 differs  past-gzip (3009 output bytes over 47 input bytes)
 75 3 raw      0     29   4129     29   4129 same     fixed-runs-raw
 76 0 raw      0    205    200    205    200 same     stored-raw
 77 1 gzip     0    255   1700    255   1700 same     members-counts-run-on
 78 2 gzip    11     77   4404     66   4404 differs  members-second-trips (4404 output bytes over 66 input bytes)
 79 3 raw      0    622   1200    622   1200 same     text-raw
 80 0 raw     11     89     39     18     39 differs  literal-run-raw (39 output bytes over 18 input bytes)
 81 1 gzip    11     32    260     14    260 differs  second-member-alone (260 output bytes over 14 input bytes)
 82 2 raw     11     86    259      3    259 differs  blocks-after-trip (259 output bytes over 3 input bytes)
