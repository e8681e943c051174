# Restrictions that setup_platform.tcl adds to the stock IHP SG13G2 platform.
# One entry a line: kind, cell or layer, and the reason in double quotes.
# Cell kinds add to a list. A layer kind holds one layer, and a later line replaces an earlier one.

# DON'T USE
dont_use sg13g2_ebufn_2 "Tri-state driver. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_ebufn_4 "Tri-state driver. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_ebufn_8 "Tri-state driver. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_einvn_2 "Tri-state inverter. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_einvn_4 "Tri-state inverter. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_einvn_8 "Tri-state inverter. A flat block has no shared bus, and the sizer's buffer model does not hold for it"
dont_use sg13g2_dlhq_1 "Latch. Synthesis must not infer one, and a latch that a script needs is instantiated by that script"
dont_use sg13g2_dlhr_1 "Latch. Synthesis must not infer one, and a latch that a script needs is instantiated by that script"
dont_use sg13g2_dlhrq_1 "Latch. Synthesis must not infer one, and a latch that a script needs is instantiated by that script"
dont_use sg13g2_dllr_1 "Latch. Synthesis must not infer one, and a latch that a script needs is instantiated by that script"
dont_use sg13g2_dllrq_1 "Lockup latch of scan stitching, which places it by name. Synthesis and repair must not use it"
dont_use sg13g2_sdfbbp_1 "Scan flop with set and reset. Scan replacement must take the reset-only scan twin of each register"
dont_use sg13g2_dlygate4sd1_1 "Delay cell, kept for hold repair, which releases it (hold_buffer below). Setup repair would lose time on it"
dont_use sg13g2_dlygate4sd2_1 "Delay cell, kept for hold repair, which releases it (hold_buffer below). Setup repair would lose time on it"
dont_use sg13g2_dlygate4sd3_1 "Delay cell, kept for hold repair, which releases it (hold_buffer below). Setup repair would lose time on it"

# CLOCK TREE
clock_buffer sg13g2_buf_4 "Leaf and branch buffer. With sg13g2_buf_16 allowed the tree builder took it for every stage"
clock_buffer sg13g2_buf_8 "Trunk buffer. The smaller buffers leave too little drive for the 150 ps clock slew limit"

# HOLD REPAIR
# From the shortest delay to the longest
hold_buffer sg13g2_buf_1 "Small steps, where only a few tens of ps are missing"
hold_buffer sg13g2_dlygate4sd1_1 "The shortest delay gate"
hold_buffer sg13g2_dlygate4sd2_1 "The middle delay gate, of the same area as sd1"
hold_buffer sg13g2_dlygate4sd3_1 "The longest delay gate, for shift paths between neighbouring flops"

# FILL
# The stock list also fills with sg13g2_decap_4 and sg13g2_decap_8
fill_cell sg13g2_fill_1 "Filler. Decap cells are clean only when placed ahead of detailed routing, never as filler after it"
fill_cell sg13g2_fill_2 "Filler. Decap cells are clean only when placed ahead of detailed routing, never as filler after it"

# LAYERS
min_routing_layer Metal2 "Metal1 holds the cells' pins and the row rails"
max_routing_layer Metal5 "Signals stay below TopMetal1, which carries the supply straps and pins, and TopMetal2 is left to the level above"
pin_layer_vertical Metal2 "Pins on the south and north edges, the lowest vertical routing layer"
pin_layer_horizontal Metal3 "Pins on the west and east edges, the lowest horizontal routing layer"
