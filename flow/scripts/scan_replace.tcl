# Scan flops go in before the power grid, because scan_replace crashes on this kit once the grid exists
scan_replace
