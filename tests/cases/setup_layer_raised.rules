# expect: layer
# Read after flow/platform.rules. Signals are let onto TopMetal1, above the stock Metal5.
max_routing_layer TopMetal1 "Signals may use the supply layer"
