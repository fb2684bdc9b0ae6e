# Scan flops
# Every flop is swapped for its scan twin before the power grid is built, since scan_replace
# crashes on this kit once the grid exists. The chains are stitched after global placement.
scan_replace
