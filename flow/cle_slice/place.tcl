# The SRAM and its halo take a fifth of the core, so the rows start near 55%
# full and scan adds a few points. A target of 60% spreads the logic over the
# whole core without pulling it away from the north pins.
set place_density 0.60
