# made by tests/cases/eco/generate.py
# tag BLOCK_COUNT HEADER_CYCLES (-1 where the model gives none)
 64   1   1244
 65   1   1212
 66   1   1020
 67   1   1021
 68   1      1
 69   1      1
 70   1      1
 71   1   1022
 72   1      1
 73   1      1
 74   1      1
 75   1      1
 76   1      3
 77   2      4
 78   2   1022
 79   1   1200
 80   1   1013
 81   1      1
 82   4      4
