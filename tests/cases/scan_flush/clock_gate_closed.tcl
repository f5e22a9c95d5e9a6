# the test enable of one clock gate tied low, so that its flops shift only when the
# functional enable is high
tie_low $block ICG* SE
