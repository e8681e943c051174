# expect: capacitance
# The fitted table at the kit rules' nominal capacitance, which sign-off's slow corner exceeds by 12%
set_layer_rc -layer Metal1 -resistance 6.87500E-04 -capacitance 1.24012E-04
set_layer_rc -layer Metal2 -resistance 3.67045E-04 -capacitance 1.24012E-04
set_layer_rc -layer Metal3 -resistance 4.33383E-04 -capacitance 1.76672E-04
set_layer_rc -layer Metal4 -resistance 4.37777E-04 -capacitance 1.57559E-04
set_layer_rc -layer Metal5 -resistance 4.39806E-04 -capacitance 1.96787E-04
set_wire_rc -signal -resistance 1.77948E-03 -capacitance 1.65100E-04
set_wire_rc -clock -resistance 2.15035E-03 -capacitance 1.56286E-04

set_layer_rc -via Via1 -resistance 2.00000E-02
set_layer_rc -via Via2 -resistance 2.00000E-02
set_layer_rc -via Via3 -resistance 2.00000E-02
set_layer_rc -via Via4 -resistance 2.00000E-02
set_layer_rc -via TopVia1 -resistance 4.00000E-03
set_layer_rc -via TopVia2 -resistance 2.20000E-03
