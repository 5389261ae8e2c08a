# written by scripts/rc_correlation.py from run 09's extraction, see runs/10_rc_correlation.rst
# source after setRC.tcl and after any set_wire_rc -layer, which would replace the clock figures
set_layer_rc -layer M2 -resistance 2.73836E-02 -capacitance 2.02843E-01
set_layer_rc -layer M3 -resistance 3.48627E-02 -capacitance 1.78668E-01
set_layer_rc -layer M4 -resistance 2.00718E-02 -capacitance 2.15185E-01
set_layer_rc -layer M5 -resistance 1.91989E-02 -capacitance 1.97212E-01
set_layer_rc -layer M6 -resistance 1.20248E-02 -capacitance 1.87143E-01
set_layer_rc -layer M7 -resistance 1.25294E-02 -capacitance 2.04406E-01
set_wire_rc -signal -resistance 3.87647E-02 -capacitance 2.14078E-01
set_wire_rc -clock -resistance 2.43131E-02 -capacitance 1.56499E-01
