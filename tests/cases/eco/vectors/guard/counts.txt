# made by tests/cases/eco/generate.py
# tag BLOCK_COUNT HEADER_CYCLES (-1 where the model gives none)
 64   1     -1
 65   1   1212
 66   1     -1
 67   1     -1
 68   1      1
 69   1      1
 70   1      1
 71   1     -1
 72   1     -1
 73   1     -1
 74   1     -1
 75   1      1
 76   1      3
 77   2      4
 78   2     -1
 79   1   1200
 80   1     -1
 81   1     -1
 82   1     -1
