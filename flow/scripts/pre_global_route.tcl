# Metal2 and Metal3 hold the cell pins and most short nets. Leaving the global router
# fewer of their tracks moves long nets up to Metal4 and Metal5, which carried 16% and
# 23% of their tracks at the first global route, and eases detailed routing below.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Repair after global route works on the worst tenth of the failing endpoints. The
# repair after the tree went over all 845 of them for more than half an hour while the
# worst path, which sizing cannot fix, stayed where it was.
set ::env(TNS_END_PERCENT) 10
