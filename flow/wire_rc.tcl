# Wire RC of each routing layer per micron of estimated route, fitted to the extraction of
# run 05 over 21,505 signal nets. M2 and M3 carry the vias that the detailed router adds
# there, so their resistance is above the extraction rules' and stands for the detour.
set_layer_rc -layer M2 -resistance 5.062E-02 -capacitance 2.035E-01
set_layer_rc -layer M3 -resistance 4.188E-02 -capacitance 1.530E-01
set_layer_rc -layer M4 -resistance 2.067E-02 -capacitance 2.083E-01
set_layer_rc -layer M5 -resistance 1.900E-02 -capacitance 1.640E-01
set_layer_rc -layer M6 -resistance 1.188E-02 -capacitance 2.113E-01
set_layer_rc -layer M7 -resistance 1.251E-02 -capacitance 1.783E-01

# placement estimates, signal over all nets and clock over the tree's trunk nets
set_wire_rc -signal -resistance 3.00E-02 -capacitance 2.05E-01
set_wire_rc -clock -resistance 2.30E-02 -capacitance 1.55E-01
