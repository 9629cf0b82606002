# fitted by flow/setup/fit_layer_rc.tcl to OpenRCX extraction of build/flow/results/asap7/kittiwake_trq/base/6_final.odb, run runs/r14
# 21950 nets; net capacitance error +3.6% mean, 18.9% rms (previous +5.7%, 20.1%); resistance +0.0%, 1.1% (previous -0.1%, 1.1%)
# kept from flow/setup/layer_rc.tcl: M1 M8 M9
set_layer_rc -layer M1 -resistance 3.1287e-02 -capacitance 1.7176e-01
set_layer_rc -layer M2 -resistance 3.1067e-02 -capacitance 1.9312e-01
set_layer_rc -layer M3 -resistance 3.1986e-02 -capacitance 1.6833e-01
set_layer_rc -layer M4 -resistance 1.8382e-02 -capacitance 2.2283e-01
set_layer_rc -layer M5 -resistance 1.9149e-02 -capacitance 1.8310e-01
set_layer_rc -layer M6 -resistance 1.2146e-02 -capacitance 1.6073e-01
set_layer_rc -layer M7 -resistance 1.2650e-02 -capacitance 2.2736e-01
set_layer_rc -layer M8 -resistance 8.4466e-03 -capacitance 1.8693e-01
set_layer_rc -layer M9 -resistance 8.8947e-03 -capacitance 1.8372e-01
set_layer_rc -via V1 -resistance 1.7200e-02
set_layer_rc -via V2 -resistance 1.7200e-02
set_layer_rc -via V3 -resistance 1.7200e-02
set_layer_rc -via V4 -resistance 1.1800e-02
set_layer_rc -via V5 -resistance 1.1800e-02
set_layer_rc -via V6 -resistance 8.2000e-03
set_layer_rc -via V7 -resistance 8.2000e-03
set_layer_rc -via V8 -resistance 6.3000e-03
set_wire_rc -signal -h_resistance 2.0881e-02 -h_capacitance 1.9812e-01 -v_resistance 2.7797e-02 -v_capacitance 1.7465e-01
set_wire_rc -clock -h_resistance 2.1532e-02 -h_capacitance 1.9991e-01 -v_resistance 2.6548e-02 -v_capacitance 1.7588e-01
