# Written by flow/bumps.py from the top's power grid. Do not edit.
[power]
# 105 bumps on 15 columns and 7 rows
sources.VDD = [
  ["M9", 8.280, 13.600], ["M9", 8.280, 17.600], ["M9", 8.280, 21.600], ["M9", 8.280, 25.600],
  ["M9", 8.280, 29.600], ["M9", 8.280, 56.800], ["M9", 8.280, 60.800], ["M9", 8.280, 64.800],
  ["M9", 8.280, 68.800], ["M9", 8.280, 72.800], ["M9", 8.280, 100.000], ["M9", 8.280, 104.000],
  ["M9", 8.280, 108.000], ["M9", 8.280, 112.000], ["M9", 8.280, 116.000], ["M9", 8.280, 143.200],
  ["M9", 8.280, 147.200], ["M9", 8.280, 151.200], ["M9", 8.280, 155.200], ["M9", 8.280, 159.200],
  ["M9", 8.280, 186.400], ["M9", 8.280, 190.400], ["M9", 8.280, 194.400], ["M9", 8.280, 198.400],
  ["M9", 8.280, 202.400], ["M9", 8.280, 229.600], ["M9", 8.280, 233.600], ["M9", 8.280, 237.600],
  ["M9", 8.280, 241.600], ["M9", 8.280, 245.600], ["M9", 8.280, 272.800], ["M9", 8.280, 276.800],
  ["M9", 8.280, 280.800], ["M9", 8.280, 284.800], ["M9", 8.280, 288.800], ["M9", 51.480, 13.600],
  ["M9", 51.480, 17.600], ["M9", 51.480, 21.600], ["M9", 51.480, 25.600], ["M9", 51.480, 29.600],
  ["M9", 51.480, 56.800], ["M9", 51.480, 60.800], ["M9", 51.480, 64.800], ["M9", 51.480, 68.800],
  ["M9", 51.480, 72.800], ["M9", 51.480, 100.000], ["M9", 51.480, 104.000], ["M9", 51.480, 108.000],
  ["M9", 51.480, 112.000], ["M9", 51.480, 116.000], ["M9", 51.480, 143.200], ["M9", 51.480, 147.200],
  ["M9", 51.480, 151.200], ["M9", 51.480, 155.200], ["M9", 51.480, 159.200], ["M9", 51.480, 186.400],
  ["M9", 51.480, 190.400], ["M9", 51.480, 194.400], ["M9", 51.480, 198.400], ["M9", 51.480, 202.400],
  ["M9", 51.480, 229.600], ["M9", 51.480, 233.600], ["M9", 51.480, 237.600], ["M9", 51.480, 241.600],
  ["M9", 51.480, 245.600], ["M9", 51.480, 272.800], ["M9", 51.480, 276.800], ["M9", 51.480, 280.800],
  ["M9", 51.480, 284.800], ["M9", 51.480, 288.800], ["M9", 94.680, 13.600], ["M9", 94.680, 17.600],
  ["M9", 94.680, 21.600], ["M9", 94.680, 25.600], ["M9", 94.680, 29.600], ["M9", 94.680, 56.800],
  ["M9", 94.680, 60.800], ["M9", 94.680, 64.800], ["M9", 94.680, 68.800], ["M9", 94.680, 72.800],
  ["M9", 94.680, 100.000], ["M9", 94.680, 104.000], ["M9", 94.680, 108.000], ["M9", 94.680, 112.000],
  ["M9", 94.680, 116.000], ["M9", 94.680, 143.200], ["M9", 94.680, 147.200], ["M9", 94.680, 151.200],
  ["M9", 94.680, 155.200], ["M9", 94.680, 159.200], ["M9", 94.680, 186.400], ["M9", 94.680, 190.400],
  ["M9", 94.680, 194.400], ["M9", 94.680, 198.400], ["M9", 94.680, 202.400], ["M9", 94.680, 229.600],
  ["M9", 94.680, 233.600], ["M9", 94.680, 237.600], ["M9", 94.680, 241.600], ["M9", 94.680, 245.600],
  ["M9", 94.680, 272.800], ["M9", 94.680, 276.800], ["M9", 94.680, 280.800], ["M9", 94.680, 284.800],
  ["M9", 94.680, 288.800], ["M9", 137.880, 13.600], ["M9", 137.880, 17.600], ["M9", 137.880, 21.600],
  ["M9", 137.880, 25.600], ["M9", 137.880, 29.600], ["M9", 137.880, 56.800], ["M9", 137.880, 60.800],
  ["M9", 137.880, 64.800], ["M9", 137.880, 68.800], ["M9", 137.880, 72.800], ["M9", 137.880, 100.000],
  ["M9", 137.880, 104.000], ["M9", 137.880, 108.000], ["M9", 137.880, 112.000], ["M9", 137.880, 116.000],
  ["M9", 137.880, 143.200], ["M9", 137.880, 147.200], ["M9", 137.880, 151.200], ["M9", 137.880, 155.200],
  ["M9", 137.880, 159.200], ["M9", 137.880, 186.400], ["M9", 137.880, 190.400], ["M9", 137.880, 194.400],
  ["M9", 137.880, 198.400], ["M9", 137.880, 202.400], ["M9", 137.880, 229.600], ["M9", 137.880, 233.600],
  ["M9", 137.880, 237.600], ["M9", 137.880, 241.600], ["M9", 137.880, 245.600], ["M9", 137.880, 272.800],
  ["M9", 137.880, 276.800], ["M9", 137.880, 280.800], ["M9", 137.880, 284.800], ["M9", 137.880, 288.800],
  ["M9", 181.080, 13.600], ["M9", 181.080, 17.600], ["M9", 181.080, 21.600], ["M9", 181.080, 25.600],
  ["M9", 181.080, 29.600], ["M9", 181.080, 56.800], ["M9", 181.080, 60.800], ["M9", 181.080, 64.800],
  ["M9", 181.080, 68.800], ["M9", 181.080, 72.800], ["M9", 181.080, 100.000], ["M9", 181.080, 104.000],
  ["M9", 181.080, 108.000], ["M9", 181.080, 112.000], ["M9", 181.080, 116.000], ["M9", 181.080, 143.200],
  ["M9", 181.080, 147.200], ["M9", 181.080, 151.200], ["M9", 181.080, 155.200], ["M9", 181.080, 159.200],
  ["M9", 181.080, 186.400], ["M9", 181.080, 190.400], ["M9", 181.080, 194.400], ["M9", 181.080, 198.400],
  ["M9", 181.080, 202.400], ["M9", 181.080, 229.600], ["M9", 181.080, 233.600], ["M9", 181.080, 237.600],
  ["M9", 181.080, 241.600], ["M9", 181.080, 245.600], ["M9", 181.080, 272.800], ["M9", 181.080, 276.800],
  ["M9", 181.080, 280.800], ["M9", 181.080, 284.800], ["M9", 181.080, 288.800], ["M9", 224.280, 13.600],
  ["M9", 224.280, 17.600], ["M9", 224.280, 21.600], ["M9", 224.280, 25.600], ["M9", 224.280, 29.600],
  ["M9", 224.280, 56.800], ["M9", 224.280, 60.800], ["M9", 224.280, 64.800], ["M9", 224.280, 68.800],
  ["M9", 224.280, 72.800], ["M9", 224.280, 100.000], ["M9", 224.280, 104.000], ["M9", 224.280, 108.000],
  ["M9", 224.280, 112.000], ["M9", 224.280, 116.000], ["M9", 224.280, 143.200], ["M9", 224.280, 147.200],
  ["M9", 224.280, 151.200], ["M9", 224.280, 155.200], ["M9", 224.280, 159.200], ["M9", 224.280, 186.400],
  ["M9", 224.280, 190.400], ["M9", 224.280, 194.400], ["M9", 224.280, 198.400], ["M9", 224.280, 202.400],
  ["M9", 224.280, 229.600], ["M9", 224.280, 233.600], ["M9", 224.280, 237.600], ["M9", 224.280, 241.600],
  ["M9", 224.280, 245.600], ["M9", 224.280, 272.800], ["M9", 224.280, 276.800], ["M9", 224.280, 280.800],
  ["M9", 224.280, 284.800], ["M9", 224.280, 288.800], ["M9", 267.480, 13.600], ["M9", 267.480, 17.600],
  ["M9", 267.480, 21.600], ["M9", 267.480, 25.600], ["M9", 267.480, 29.600], ["M9", 267.480, 56.800],
  ["M9", 267.480, 60.800], ["M9", 267.480, 64.800], ["M9", 267.480, 68.800], ["M9", 267.480, 72.800],
  ["M9", 267.480, 100.000], ["M9", 267.480, 104.000], ["M9", 267.480, 108.000], ["M9", 267.480, 112.000],
  ["M9", 267.480, 116.000], ["M9", 267.480, 143.200], ["M9", 267.480, 147.200], ["M9", 267.480, 151.200],
  ["M9", 267.480, 155.200], ["M9", 267.480, 159.200], ["M9", 267.480, 186.400], ["M9", 267.480, 190.400],
  ["M9", 267.480, 194.400], ["M9", 267.480, 198.400], ["M9", 267.480, 202.400], ["M9", 267.480, 229.600],
  ["M9", 267.480, 233.600], ["M9", 267.480, 237.600], ["M9", 267.480, 241.600], ["M9", 267.480, 245.600],
  ["M9", 267.480, 272.800], ["M9", 267.480, 276.800], ["M9", 267.480, 280.800], ["M9", 267.480, 284.800],
  ["M9", 267.480, 288.800], ["M9", 310.680, 13.600], ["M9", 310.680, 17.600], ["M9", 310.680, 21.600],
  ["M9", 310.680, 25.600], ["M9", 310.680, 29.600], ["M9", 310.680, 56.800], ["M9", 310.680, 60.800],
  ["M9", 310.680, 64.800], ["M9", 310.680, 68.800], ["M9", 310.680, 72.800], ["M9", 310.680, 100.000],
  ["M9", 310.680, 104.000], ["M9", 310.680, 108.000], ["M9", 310.680, 112.000], ["M9", 310.680, 116.000],
  ["M9", 310.680, 143.200], ["M9", 310.680, 147.200], ["M9", 310.680, 151.200], ["M9", 310.680, 155.200],
  ["M9", 310.680, 159.200], ["M9", 310.680, 186.400], ["M9", 310.680, 190.400], ["M9", 310.680, 194.400],
  ["M9", 310.680, 198.400], ["M9", 310.680, 202.400], ["M9", 310.680, 229.600], ["M9", 310.680, 233.600],
  ["M9", 310.680, 237.600], ["M9", 310.680, 241.600], ["M9", 310.680, 245.600], ["M9", 310.680, 272.800],
  ["M9", 310.680, 276.800], ["M9", 310.680, 280.800], ["M9", 310.680, 284.800], ["M9", 310.680, 288.800],
  ["M9", 353.880, 13.600], ["M9", 353.880, 17.600], ["M9", 353.880, 21.600], ["M9", 353.880, 25.600],
  ["M9", 353.880, 29.600], ["M9", 353.880, 56.800], ["M9", 353.880, 60.800], ["M9", 353.880, 64.800],
  ["M9", 353.880, 68.800], ["M9", 353.880, 72.800], ["M9", 353.880, 100.000], ["M9", 353.880, 104.000],
  ["M9", 353.880, 108.000], ["M9", 353.880, 112.000], ["M9", 353.880, 116.000], ["M9", 353.880, 143.200],
  ["M9", 353.880, 147.200], ["M9", 353.880, 151.200], ["M9", 353.880, 155.200], ["M9", 353.880, 159.200],
  ["M9", 353.880, 186.400], ["M9", 353.880, 190.400], ["M9", 353.880, 194.400], ["M9", 353.880, 198.400],
  ["M9", 353.880, 202.400], ["M9", 353.880, 229.600], ["M9", 353.880, 233.600], ["M9", 353.880, 237.600],
  ["M9", 353.880, 241.600], ["M9", 353.880, 245.600], ["M9", 353.880, 272.800], ["M9", 353.880, 276.800],
  ["M9", 353.880, 280.800], ["M9", 353.880, 284.800], ["M9", 353.880, 288.800], ["M9", 397.080, 13.600],
  ["M9", 397.080, 17.600], ["M9", 397.080, 21.600], ["M9", 397.080, 25.600], ["M9", 397.080, 29.600],
  ["M9", 397.080, 56.800], ["M9", 397.080, 60.800], ["M9", 397.080, 64.800], ["M9", 397.080, 68.800],
  ["M9", 397.080, 72.800], ["M9", 397.080, 100.000], ["M9", 397.080, 104.000], ["M9", 397.080, 108.000],
  ["M9", 397.080, 112.000], ["M9", 397.080, 116.000], ["M9", 397.080, 143.200], ["M9", 397.080, 147.200],
  ["M9", 397.080, 151.200], ["M9", 397.080, 155.200], ["M9", 397.080, 159.200], ["M9", 397.080, 186.400],
  ["M9", 397.080, 190.400], ["M9", 397.080, 194.400], ["M9", 397.080, 198.400], ["M9", 397.080, 202.400],
  ["M9", 397.080, 229.600], ["M9", 397.080, 233.600], ["M9", 397.080, 237.600], ["M9", 397.080, 241.600],
  ["M9", 397.080, 245.600], ["M9", 397.080, 272.800], ["M9", 397.080, 276.800], ["M9", 397.080, 280.800],
  ["M9", 397.080, 284.800], ["M9", 397.080, 288.800], ["M9", 440.280, 13.600], ["M9", 440.280, 17.600],
  ["M9", 440.280, 21.600], ["M9", 440.280, 25.600], ["M9", 440.280, 29.600], ["M9", 440.280, 56.800],
  ["M9", 440.280, 60.800], ["M9", 440.280, 64.800], ["M9", 440.280, 68.800], ["M9", 440.280, 72.800],
  ["M9", 440.280, 100.000], ["M9", 440.280, 104.000], ["M9", 440.280, 108.000], ["M9", 440.280, 112.000],
  ["M9", 440.280, 116.000], ["M9", 440.280, 143.200], ["M9", 440.280, 147.200], ["M9", 440.280, 151.200],
  ["M9", 440.280, 155.200], ["M9", 440.280, 159.200], ["M9", 440.280, 186.400], ["M9", 440.280, 190.400],
  ["M9", 440.280, 194.400], ["M9", 440.280, 198.400], ["M9", 440.280, 202.400], ["M9", 440.280, 229.600],
  ["M9", 440.280, 233.600], ["M9", 440.280, 237.600], ["M9", 440.280, 241.600], ["M9", 440.280, 245.600],
  ["M9", 440.280, 272.800], ["M9", 440.280, 276.800], ["M9", 440.280, 280.800], ["M9", 440.280, 284.800],
  ["M9", 440.280, 288.800], ["M9", 483.480, 13.600], ["M9", 483.480, 17.600], ["M9", 483.480, 21.600],
  ["M9", 483.480, 25.600], ["M9", 483.480, 29.600], ["M9", 483.480, 56.800], ["M9", 483.480, 60.800],
  ["M9", 483.480, 64.800], ["M9", 483.480, 68.800], ["M9", 483.480, 72.800], ["M9", 483.480, 100.000],
  ["M9", 483.480, 104.000], ["M9", 483.480, 108.000], ["M9", 483.480, 112.000], ["M9", 483.480, 116.000],
  ["M9", 483.480, 143.200], ["M9", 483.480, 147.200], ["M9", 483.480, 151.200], ["M9", 483.480, 155.200],
  ["M9", 483.480, 159.200], ["M9", 483.480, 186.400], ["M9", 483.480, 190.400], ["M9", 483.480, 194.400],
  ["M9", 483.480, 198.400], ["M9", 483.480, 202.400], ["M9", 483.480, 229.600], ["M9", 483.480, 233.600],
  ["M9", 483.480, 237.600], ["M9", 483.480, 241.600], ["M9", 483.480, 245.600], ["M9", 483.480, 272.800],
  ["M9", 483.480, 276.800], ["M9", 483.480, 280.800], ["M9", 483.480, 284.800], ["M9", 483.480, 288.800],
  ["M9", 526.680, 13.600], ["M9", 526.680, 17.600], ["M9", 526.680, 21.600], ["M9", 526.680, 25.600],
  ["M9", 526.680, 29.600], ["M9", 526.680, 56.800], ["M9", 526.680, 60.800], ["M9", 526.680, 64.800],
  ["M9", 526.680, 68.800], ["M9", 526.680, 72.800], ["M9", 526.680, 100.000], ["M9", 526.680, 104.000],
  ["M9", 526.680, 108.000], ["M9", 526.680, 112.000], ["M9", 526.680, 116.000], ["M9", 526.680, 143.200],
  ["M9", 526.680, 147.200], ["M9", 526.680, 151.200], ["M9", 526.680, 155.200], ["M9", 526.680, 159.200],
  ["M9", 526.680, 186.400], ["M9", 526.680, 190.400], ["M9", 526.680, 194.400], ["M9", 526.680, 198.400],
  ["M9", 526.680, 202.400], ["M9", 526.680, 229.600], ["M9", 526.680, 233.600], ["M9", 526.680, 237.600],
  ["M9", 526.680, 241.600], ["M9", 526.680, 245.600], ["M9", 526.680, 272.800], ["M9", 526.680, 276.800],
  ["M9", 526.680, 280.800], ["M9", 526.680, 284.800], ["M9", 526.680, 288.800], ["M9", 569.880, 13.600],
  ["M9", 569.880, 17.600], ["M9", 569.880, 21.600], ["M9", 569.880, 25.600], ["M9", 569.880, 29.600],
  ["M9", 569.880, 56.800], ["M9", 569.880, 60.800], ["M9", 569.880, 64.800], ["M9", 569.880, 68.800],
  ["M9", 569.880, 72.800], ["M9", 569.880, 100.000], ["M9", 569.880, 104.000], ["M9", 569.880, 108.000],
  ["M9", 569.880, 112.000], ["M9", 569.880, 116.000], ["M9", 569.880, 143.200], ["M9", 569.880, 147.200],
  ["M9", 569.880, 151.200], ["M9", 569.880, 155.200], ["M9", 569.880, 159.200], ["M9", 569.880, 186.400],
  ["M9", 569.880, 190.400], ["M9", 569.880, 194.400], ["M9", 569.880, 198.400], ["M9", 569.880, 202.400],
  ["M9", 569.880, 229.600], ["M9", 569.880, 233.600], ["M9", 569.880, 237.600], ["M9", 569.880, 241.600],
  ["M9", 569.880, 245.600], ["M9", 569.880, 272.800], ["M9", 569.880, 276.800], ["M9", 569.880, 280.800],
  ["M9", 569.880, 284.800], ["M9", 569.880, 288.800], ["M9", 613.080, 13.600], ["M9", 613.080, 17.600],
  ["M9", 613.080, 21.600], ["M9", 613.080, 25.600], ["M9", 613.080, 29.600], ["M9", 613.080, 56.800],
  ["M9", 613.080, 60.800], ["M9", 613.080, 64.800], ["M9", 613.080, 68.800], ["M9", 613.080, 72.800],
  ["M9", 613.080, 100.000], ["M9", 613.080, 104.000], ["M9", 613.080, 108.000], ["M9", 613.080, 112.000],
  ["M9", 613.080, 116.000], ["M9", 613.080, 143.200], ["M9", 613.080, 147.200], ["M9", 613.080, 151.200],
  ["M9", 613.080, 155.200], ["M9", 613.080, 159.200], ["M9", 613.080, 186.400], ["M9", 613.080, 190.400],
  ["M9", 613.080, 194.400], ["M9", 613.080, 198.400], ["M9", 613.080, 202.400], ["M9", 613.080, 229.600],
  ["M9", 613.080, 233.600], ["M9", 613.080, 237.600], ["M9", 613.080, 241.600], ["M9", 613.080, 245.600],
  ["M9", 613.080, 272.800], ["M9", 613.080, 276.800], ["M9", 613.080, 280.800], ["M9", 613.080, 284.800],
  ["M9", 613.080, 288.800],
]
# 105 bumps on 15 columns and 7 rows
sources.VSS = [
  ["M9", 26.680, 35.200], ["M9", 26.680, 39.200], ["M9", 26.680, 43.200], ["M9", 26.680, 47.200],
  ["M9", 26.680, 51.200], ["M9", 26.680, 78.400], ["M9", 26.680, 82.400], ["M9", 26.680, 86.400],
  ["M9", 26.680, 90.400], ["M9", 26.680, 94.400], ["M9", 26.680, 121.600], ["M9", 26.680, 125.600],
  ["M9", 26.680, 129.600], ["M9", 26.680, 133.600], ["M9", 26.680, 137.600], ["M9", 26.680, 164.800],
  ["M9", 26.680, 168.800], ["M9", 26.680, 172.800], ["M9", 26.680, 176.800], ["M9", 26.680, 180.800],
  ["M9", 26.680, 208.000], ["M9", 26.680, 212.000], ["M9", 26.680, 216.000], ["M9", 26.680, 220.000],
  ["M9", 26.680, 224.000], ["M9", 26.680, 251.200], ["M9", 26.680, 255.200], ["M9", 26.680, 259.200],
  ["M9", 26.680, 263.200], ["M9", 26.680, 267.200], ["M9", 26.680, 294.400], ["M9", 26.680, 298.400],
  ["M9", 26.680, 302.400], ["M9", 26.680, 306.400], ["M9", 26.680, 310.400], ["M9", 69.880, 35.200],
  ["M9", 69.880, 39.200], ["M9", 69.880, 43.200], ["M9", 69.880, 47.200], ["M9", 69.880, 51.200],
  ["M9", 69.880, 78.400], ["M9", 69.880, 82.400], ["M9", 69.880, 86.400], ["M9", 69.880, 90.400],
  ["M9", 69.880, 94.400], ["M9", 69.880, 121.600], ["M9", 69.880, 125.600], ["M9", 69.880, 129.600],
  ["M9", 69.880, 133.600], ["M9", 69.880, 137.600], ["M9", 69.880, 164.800], ["M9", 69.880, 168.800],
  ["M9", 69.880, 172.800], ["M9", 69.880, 176.800], ["M9", 69.880, 180.800], ["M9", 69.880, 208.000],
  ["M9", 69.880, 212.000], ["M9", 69.880, 216.000], ["M9", 69.880, 220.000], ["M9", 69.880, 224.000],
  ["M9", 69.880, 251.200], ["M9", 69.880, 255.200], ["M9", 69.880, 259.200], ["M9", 69.880, 263.200],
  ["M9", 69.880, 267.200], ["M9", 69.880, 294.400], ["M9", 69.880, 298.400], ["M9", 69.880, 302.400],
  ["M9", 69.880, 306.400], ["M9", 69.880, 310.400], ["M9", 113.080, 35.200], ["M9", 113.080, 39.200],
  ["M9", 113.080, 43.200], ["M9", 113.080, 47.200], ["M9", 113.080, 51.200], ["M9", 113.080, 78.400],
  ["M9", 113.080, 82.400], ["M9", 113.080, 86.400], ["M9", 113.080, 90.400], ["M9", 113.080, 94.400],
  ["M9", 113.080, 121.600], ["M9", 113.080, 125.600], ["M9", 113.080, 129.600], ["M9", 113.080, 133.600],
  ["M9", 113.080, 137.600], ["M9", 113.080, 164.800], ["M9", 113.080, 168.800], ["M9", 113.080, 172.800],
  ["M9", 113.080, 176.800], ["M9", 113.080, 180.800], ["M9", 113.080, 208.000], ["M9", 113.080, 212.000],
  ["M9", 113.080, 216.000], ["M9", 113.080, 220.000], ["M9", 113.080, 224.000], ["M9", 113.080, 251.200],
  ["M9", 113.080, 255.200], ["M9", 113.080, 259.200], ["M9", 113.080, 263.200], ["M9", 113.080, 267.200],
  ["M9", 113.080, 294.400], ["M9", 113.080, 298.400], ["M9", 113.080, 302.400], ["M9", 113.080, 306.400],
  ["M9", 113.080, 310.400], ["M9", 156.280, 35.200], ["M9", 156.280, 39.200], ["M9", 156.280, 43.200],
  ["M9", 156.280, 47.200], ["M9", 156.280, 51.200], ["M9", 156.280, 78.400], ["M9", 156.280, 82.400],
  ["M9", 156.280, 86.400], ["M9", 156.280, 90.400], ["M9", 156.280, 94.400], ["M9", 156.280, 121.600],
  ["M9", 156.280, 125.600], ["M9", 156.280, 129.600], ["M9", 156.280, 133.600], ["M9", 156.280, 137.600],
  ["M9", 156.280, 164.800], ["M9", 156.280, 168.800], ["M9", 156.280, 172.800], ["M9", 156.280, 176.800],
  ["M9", 156.280, 180.800], ["M9", 156.280, 208.000], ["M9", 156.280, 212.000], ["M9", 156.280, 216.000],
  ["M9", 156.280, 220.000], ["M9", 156.280, 224.000], ["M9", 156.280, 251.200], ["M9", 156.280, 255.200],
  ["M9", 156.280, 259.200], ["M9", 156.280, 263.200], ["M9", 156.280, 267.200], ["M9", 156.280, 294.400],
  ["M9", 156.280, 298.400], ["M9", 156.280, 302.400], ["M9", 156.280, 306.400], ["M9", 156.280, 310.400],
  ["M9", 199.480, 35.200], ["M9", 199.480, 39.200], ["M9", 199.480, 43.200], ["M9", 199.480, 47.200],
  ["M9", 199.480, 51.200], ["M9", 199.480, 78.400], ["M9", 199.480, 82.400], ["M9", 199.480, 86.400],
  ["M9", 199.480, 90.400], ["M9", 199.480, 94.400], ["M9", 199.480, 121.600], ["M9", 199.480, 125.600],
  ["M9", 199.480, 129.600], ["M9", 199.480, 133.600], ["M9", 199.480, 137.600], ["M9", 199.480, 164.800],
  ["M9", 199.480, 168.800], ["M9", 199.480, 172.800], ["M9", 199.480, 176.800], ["M9", 199.480, 180.800],
  ["M9", 199.480, 208.000], ["M9", 199.480, 212.000], ["M9", 199.480, 216.000], ["M9", 199.480, 220.000],
  ["M9", 199.480, 224.000], ["M9", 199.480, 251.200], ["M9", 199.480, 255.200], ["M9", 199.480, 259.200],
  ["M9", 199.480, 263.200], ["M9", 199.480, 267.200], ["M9", 199.480, 294.400], ["M9", 199.480, 298.400],
  ["M9", 199.480, 302.400], ["M9", 199.480, 306.400], ["M9", 199.480, 310.400], ["M9", 242.680, 35.200],
  ["M9", 242.680, 39.200], ["M9", 242.680, 43.200], ["M9", 242.680, 47.200], ["M9", 242.680, 51.200],
  ["M9", 242.680, 78.400], ["M9", 242.680, 82.400], ["M9", 242.680, 86.400], ["M9", 242.680, 90.400],
  ["M9", 242.680, 94.400], ["M9", 242.680, 121.600], ["M9", 242.680, 125.600], ["M9", 242.680, 129.600],
  ["M9", 242.680, 133.600], ["M9", 242.680, 137.600], ["M9", 242.680, 164.800], ["M9", 242.680, 168.800],
  ["M9", 242.680, 172.800], ["M9", 242.680, 176.800], ["M9", 242.680, 180.800], ["M9", 242.680, 208.000],
  ["M9", 242.680, 212.000], ["M9", 242.680, 216.000], ["M9", 242.680, 220.000], ["M9", 242.680, 224.000],
  ["M9", 242.680, 251.200], ["M9", 242.680, 255.200], ["M9", 242.680, 259.200], ["M9", 242.680, 263.200],
  ["M9", 242.680, 267.200], ["M9", 242.680, 294.400], ["M9", 242.680, 298.400], ["M9", 242.680, 302.400],
  ["M9", 242.680, 306.400], ["M9", 242.680, 310.400], ["M9", 285.880, 35.200], ["M9", 285.880, 39.200],
  ["M9", 285.880, 43.200], ["M9", 285.880, 47.200], ["M9", 285.880, 51.200], ["M9", 285.880, 78.400],
  ["M9", 285.880, 82.400], ["M9", 285.880, 86.400], ["M9", 285.880, 90.400], ["M9", 285.880, 94.400],
  ["M9", 285.880, 121.600], ["M9", 285.880, 125.600], ["M9", 285.880, 129.600], ["M9", 285.880, 133.600],
  ["M9", 285.880, 137.600], ["M9", 285.880, 164.800], ["M9", 285.880, 168.800], ["M9", 285.880, 172.800],
  ["M9", 285.880, 176.800], ["M9", 285.880, 180.800], ["M9", 285.880, 208.000], ["M9", 285.880, 212.000],
  ["M9", 285.880, 216.000], ["M9", 285.880, 220.000], ["M9", 285.880, 224.000], ["M9", 285.880, 251.200],
  ["M9", 285.880, 255.200], ["M9", 285.880, 259.200], ["M9", 285.880, 263.200], ["M9", 285.880, 267.200],
  ["M9", 285.880, 294.400], ["M9", 285.880, 298.400], ["M9", 285.880, 302.400], ["M9", 285.880, 306.400],
  ["M9", 285.880, 310.400], ["M9", 329.080, 35.200], ["M9", 329.080, 39.200], ["M9", 329.080, 43.200],
  ["M9", 329.080, 47.200], ["M9", 329.080, 51.200], ["M9", 329.080, 78.400], ["M9", 329.080, 82.400],
  ["M9", 329.080, 86.400], ["M9", 329.080, 90.400], ["M9", 329.080, 94.400], ["M9", 329.080, 121.600],
  ["M9", 329.080, 125.600], ["M9", 329.080, 129.600], ["M9", 329.080, 133.600], ["M9", 329.080, 137.600],
  ["M9", 329.080, 164.800], ["M9", 329.080, 168.800], ["M9", 329.080, 172.800], ["M9", 329.080, 176.800],
  ["M9", 329.080, 180.800], ["M9", 329.080, 208.000], ["M9", 329.080, 212.000], ["M9", 329.080, 216.000],
  ["M9", 329.080, 220.000], ["M9", 329.080, 224.000], ["M9", 329.080, 251.200], ["M9", 329.080, 255.200],
  ["M9", 329.080, 259.200], ["M9", 329.080, 263.200], ["M9", 329.080, 267.200], ["M9", 329.080, 294.400],
  ["M9", 329.080, 298.400], ["M9", 329.080, 302.400], ["M9", 329.080, 306.400], ["M9", 329.080, 310.400],
  ["M9", 372.280, 35.200], ["M9", 372.280, 39.200], ["M9", 372.280, 43.200], ["M9", 372.280, 47.200],
  ["M9", 372.280, 51.200], ["M9", 372.280, 78.400], ["M9", 372.280, 82.400], ["M9", 372.280, 86.400],
  ["M9", 372.280, 90.400], ["M9", 372.280, 94.400], ["M9", 372.280, 121.600], ["M9", 372.280, 125.600],
  ["M9", 372.280, 129.600], ["M9", 372.280, 133.600], ["M9", 372.280, 137.600], ["M9", 372.280, 164.800],
  ["M9", 372.280, 168.800], ["M9", 372.280, 172.800], ["M9", 372.280, 176.800], ["M9", 372.280, 180.800],
  ["M9", 372.280, 208.000], ["M9", 372.280, 212.000], ["M9", 372.280, 216.000], ["M9", 372.280, 220.000],
  ["M9", 372.280, 224.000], ["M9", 372.280, 251.200], ["M9", 372.280, 255.200], ["M9", 372.280, 259.200],
  ["M9", 372.280, 263.200], ["M9", 372.280, 267.200], ["M9", 372.280, 294.400], ["M9", 372.280, 298.400],
  ["M9", 372.280, 302.400], ["M9", 372.280, 306.400], ["M9", 372.280, 310.400], ["M9", 415.480, 35.200],
  ["M9", 415.480, 39.200], ["M9", 415.480, 43.200], ["M9", 415.480, 47.200], ["M9", 415.480, 51.200],
  ["M9", 415.480, 78.400], ["M9", 415.480, 82.400], ["M9", 415.480, 86.400], ["M9", 415.480, 90.400],
  ["M9", 415.480, 94.400], ["M9", 415.480, 121.600], ["M9", 415.480, 125.600], ["M9", 415.480, 129.600],
  ["M9", 415.480, 133.600], ["M9", 415.480, 137.600], ["M9", 415.480, 164.800], ["M9", 415.480, 168.800],
  ["M9", 415.480, 172.800], ["M9", 415.480, 176.800], ["M9", 415.480, 180.800], ["M9", 415.480, 208.000],
  ["M9", 415.480, 212.000], ["M9", 415.480, 216.000], ["M9", 415.480, 220.000], ["M9", 415.480, 224.000],
  ["M9", 415.480, 251.200], ["M9", 415.480, 255.200], ["M9", 415.480, 259.200], ["M9", 415.480, 263.200],
  ["M9", 415.480, 267.200], ["M9", 415.480, 294.400], ["M9", 415.480, 298.400], ["M9", 415.480, 302.400],
  ["M9", 415.480, 306.400], ["M9", 415.480, 310.400], ["M9", 458.680, 35.200], ["M9", 458.680, 39.200],
  ["M9", 458.680, 43.200], ["M9", 458.680, 47.200], ["M9", 458.680, 51.200], ["M9", 458.680, 78.400],
  ["M9", 458.680, 82.400], ["M9", 458.680, 86.400], ["M9", 458.680, 90.400], ["M9", 458.680, 94.400],
  ["M9", 458.680, 121.600], ["M9", 458.680, 125.600], ["M9", 458.680, 129.600], ["M9", 458.680, 133.600],
  ["M9", 458.680, 137.600], ["M9", 458.680, 164.800], ["M9", 458.680, 168.800], ["M9", 458.680, 172.800],
  ["M9", 458.680, 176.800], ["M9", 458.680, 180.800], ["M9", 458.680, 208.000], ["M9", 458.680, 212.000],
  ["M9", 458.680, 216.000], ["M9", 458.680, 220.000], ["M9", 458.680, 224.000], ["M9", 458.680, 251.200],
  ["M9", 458.680, 255.200], ["M9", 458.680, 259.200], ["M9", 458.680, 263.200], ["M9", 458.680, 267.200],
  ["M9", 458.680, 294.400], ["M9", 458.680, 298.400], ["M9", 458.680, 302.400], ["M9", 458.680, 306.400],
  ["M9", 458.680, 310.400], ["M9", 501.880, 35.200], ["M9", 501.880, 39.200], ["M9", 501.880, 43.200],
  ["M9", 501.880, 47.200], ["M9", 501.880, 51.200], ["M9", 501.880, 78.400], ["M9", 501.880, 82.400],
  ["M9", 501.880, 86.400], ["M9", 501.880, 90.400], ["M9", 501.880, 94.400], ["M9", 501.880, 121.600],
  ["M9", 501.880, 125.600], ["M9", 501.880, 129.600], ["M9", 501.880, 133.600], ["M9", 501.880, 137.600],
  ["M9", 501.880, 164.800], ["M9", 501.880, 168.800], ["M9", 501.880, 172.800], ["M9", 501.880, 176.800],
  ["M9", 501.880, 180.800], ["M9", 501.880, 208.000], ["M9", 501.880, 212.000], ["M9", 501.880, 216.000],
  ["M9", 501.880, 220.000], ["M9", 501.880, 224.000], ["M9", 501.880, 251.200], ["M9", 501.880, 255.200],
  ["M9", 501.880, 259.200], ["M9", 501.880, 263.200], ["M9", 501.880, 267.200], ["M9", 501.880, 294.400],
  ["M9", 501.880, 298.400], ["M9", 501.880, 302.400], ["M9", 501.880, 306.400], ["M9", 501.880, 310.400],
  ["M9", 545.080, 35.200], ["M9", 545.080, 39.200], ["M9", 545.080, 43.200], ["M9", 545.080, 47.200],
  ["M9", 545.080, 51.200], ["M9", 545.080, 78.400], ["M9", 545.080, 82.400], ["M9", 545.080, 86.400],
  ["M9", 545.080, 90.400], ["M9", 545.080, 94.400], ["M9", 545.080, 121.600], ["M9", 545.080, 125.600],
  ["M9", 545.080, 129.600], ["M9", 545.080, 133.600], ["M9", 545.080, 137.600], ["M9", 545.080, 164.800],
  ["M9", 545.080, 168.800], ["M9", 545.080, 172.800], ["M9", 545.080, 176.800], ["M9", 545.080, 180.800],
  ["M9", 545.080, 208.000], ["M9", 545.080, 212.000], ["M9", 545.080, 216.000], ["M9", 545.080, 220.000],
  ["M9", 545.080, 224.000], ["M9", 545.080, 251.200], ["M9", 545.080, 255.200], ["M9", 545.080, 259.200],
  ["M9", 545.080, 263.200], ["M9", 545.080, 267.200], ["M9", 545.080, 294.400], ["M9", 545.080, 298.400],
  ["M9", 545.080, 302.400], ["M9", 545.080, 306.400], ["M9", 545.080, 310.400], ["M9", 588.280, 35.200],
  ["M9", 588.280, 39.200], ["M9", 588.280, 43.200], ["M9", 588.280, 47.200], ["M9", 588.280, 51.200],
  ["M9", 588.280, 78.400], ["M9", 588.280, 82.400], ["M9", 588.280, 86.400], ["M9", 588.280, 90.400],
  ["M9", 588.280, 94.400], ["M9", 588.280, 121.600], ["M9", 588.280, 125.600], ["M9", 588.280, 129.600],
  ["M9", 588.280, 133.600], ["M9", 588.280, 137.600], ["M9", 588.280, 164.800], ["M9", 588.280, 168.800],
  ["M9", 588.280, 172.800], ["M9", 588.280, 176.800], ["M9", 588.280, 180.800], ["M9", 588.280, 208.000],
  ["M9", 588.280, 212.000], ["M9", 588.280, 216.000], ["M9", 588.280, 220.000], ["M9", 588.280, 224.000],
  ["M9", 588.280, 251.200], ["M9", 588.280, 255.200], ["M9", 588.280, 259.200], ["M9", 588.280, 263.200],
  ["M9", 588.280, 267.200], ["M9", 588.280, 294.400], ["M9", 588.280, 298.400], ["M9", 588.280, 302.400],
  ["M9", 588.280, 306.400], ["M9", 588.280, 310.400], ["M9", 631.480, 35.200], ["M9", 631.480, 39.200],
  ["M9", 631.480, 43.200], ["M9", 631.480, 47.200], ["M9", 631.480, 51.200], ["M9", 631.480, 78.400],
  ["M9", 631.480, 82.400], ["M9", 631.480, 86.400], ["M9", 631.480, 90.400], ["M9", 631.480, 94.400],
  ["M9", 631.480, 121.600], ["M9", 631.480, 125.600], ["M9", 631.480, 129.600], ["M9", 631.480, 133.600],
  ["M9", 631.480, 137.600], ["M9", 631.480, 164.800], ["M9", 631.480, 168.800], ["M9", 631.480, 172.800],
  ["M9", 631.480, 176.800], ["M9", 631.480, 180.800], ["M9", 631.480, 208.000], ["M9", 631.480, 212.000],
  ["M9", 631.480, 216.000], ["M9", 631.480, 220.000], ["M9", 631.480, 224.000], ["M9", 631.480, 251.200],
  ["M9", 631.480, 255.200], ["M9", 631.480, 259.200], ["M9", 631.480, 263.200], ["M9", 631.480, 267.200],
  ["M9", 631.480, 294.400], ["M9", 631.480, 298.400], ["M9", 631.480, 302.400], ["M9", 631.480, 306.400],
  ["M9", 631.480, 310.400],
]
