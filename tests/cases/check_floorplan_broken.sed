# ============================================================================
# check_floorplan_broken.sed: slice DEF broken in four targets
# ============================================================================

# First memory turned by 90 degrees
0,/fakeram_256x64 + \(FIXED\|FIRM\|PLACED\) ( \([-0-9]*\) \([-0-9]*\) ) [A-Z]* ;/s//fakeram_256x64 + \1 ( \2 \3 ) E ;/

# Pin of win_data[0] moved onto the west edge at mid height
/^    - win_data\[0\] + NET/,/\(PLACED\|FIXED\)/s/\(PLACED\|FIXED\) ( [-0-9]* [-0-9]* ) N/\1 ( 18 68580 ) E/

# Pin of win_data[40] moved west among the first window bits, onto an M3
# track of the south edge, so that only its order is wrong
/^    - win_data\[40\] + NET/,/\(PLACED\|FIXED\)/{
  s/LAYER M[35] ( [-0-9]* [-0-9]* ) ( [-0-9]* [-0-9]* )/LAYER M3 ( -9 -19 ) ( 9 19 )/
  s/\(PLACED\|FIXED\) ( [-0-9]* [-0-9]* ) N/\1 ( 20241 19 ) N/
}

# Every RVT cell swapped for its SLVT twin
s/^\(    - [^ ]* [A-Za-z0-9]*_ASAP7_75t_\)R /\1SL /
