# The M3 resistance is entered in ohms per micron, where the session takes kilo-ohms.
# LAYERS
set_layer_rc -layer M1 -resistance 7.04175e-02 -capacitance 1.00000e-10   ;# kit, no global route on M1
set_layer_rc -layer M2 -resistance 4.34368e-02 -capacitance 1.77328e-01   ;# kit R x 0.940, C x 0.961
set_layer_rc -layer M3 -resistance 2.80420e+01 -capacitance 1.06345e-01
set_layer_rc -layer M4 -resistance 1.96832e-02 -capacitance 1.62038e-01   ;# kit R x 0.969, C x 0.855
set_layer_rc -layer M5 -resistance 1.92704e-02 -capacitance 1.68944e-01   ;# kit R x 0.998, C x 0.985
set_layer_rc -layer M6 -resistance 1.14311e-02 -capacitance 1.34392e-01   ;# kit R x 0.964, C x 0.763
set_layer_rc -layer M7 -resistance 1.25460e-02 -capacitance 1.41949e-01   ;# kit R x 1.001, C x 0.965
set_layer_rc -layer M8 -resistance 8.44656e-03   ;# extraction rules, supply only
set_layer_rc -layer M9 -resistance 8.89465e-03   ;# extraction rules, supply only

# VIAS
set_layer_rc -via V1 -resistance 1.49244e-02   ;# kit x 0.868
set_layer_rc -via V2 -resistance 1.49244e-02   ;# kit x 0.868
set_layer_rc -via V3 -resistance 1.49244e-02   ;# kit x 0.868
set_layer_rc -via V4 -resistance 1.02388e-02   ;# kit x 0.868
set_layer_rc -via V5 -resistance 1.02388e-02   ;# kit x 0.868
set_layer_rc -via V6 -resistance 7.11513e-03   ;# kit x 0.868
set_layer_rc -via V7 -resistance 7.11513e-03   ;# kit x 0.868
set_layer_rc -via V8 -resistance 6.30000e-03   ;# kit

# PLACEMENT ESTIMATES
set_wire_rc -signal -resistance 2.06390e-02 -capacitance 1.42000e-01
set_wire_rc -clock -resistance 2.37881e-02 -capacitance 1.39563e-01
