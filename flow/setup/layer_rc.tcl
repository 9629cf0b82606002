# fitted by flow/setup/fit_layer_rc.tcl to OpenRCX extraction of build/flow/results/asap7/kittiwake_trq/base/6_final.odb, run runs/r7
# 20585 nets; net capacitance error +3.4% mean, 17.6% rms (previous -1.5%, 18.0%); resistance -0.1%, 1.0% (previous -2.2%, 2.5%)
# kept from build/setup/layer_rc.tcl: M1 M8 M9
set_layer_rc -layer M1 -resistance 3.1287e-02 -capacitance 1.7176e-01
set_layer_rc -layer M2 -resistance 3.1326e-02 -capacitance 2.2045e-01
set_layer_rc -layer M3 -resistance 3.1781e-02 -capacitance 1.6390e-01
set_layer_rc -layer M4 -resistance 1.8485e-02 -capacitance 2.1848e-01
set_layer_rc -layer M5 -resistance 1.9058e-02 -capacitance 1.9276e-01
set_layer_rc -layer M6 -resistance 1.2044e-02 -capacitance 1.6484e-01
set_layer_rc -layer M7 -resistance 1.2683e-02 -capacitance 2.1992e-01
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
set_wire_rc -signal -h_resistance 2.0700e-02 -h_capacitance 2.0500e-01 -v_resistance 2.6907e-02 -v_capacitance 1.7567e-01
set_wire_rc -clock -h_resistance 2.1730e-02 -h_capacitance 2.1042e-01 -v_resistance 2.6930e-02 -v_capacitance 1.7519e-01
