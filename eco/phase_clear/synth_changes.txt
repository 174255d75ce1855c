# ----------------------------------------------------------------------
# synth_changes.txt    Setup phase change on the synthesized netlist
# ----------------------------------------------------------------------

# The logic of changes.txt on the release 1.4 synthesis, where _004241_
# is the copy of phase at the inverted input of _092107_. The spare
# buffers of the layout carry render_start unchanged and are left out.

# kind  instance          pin or cell     net
cell    eco_phase_mux     sg13g2_mux2_1
net     eco_phase_held
pin     eco_phase_mux     S               control.render_start
pin     eco_phase_mux     A0              _004241_
pin     eco_phase_mux     A1              1'b0
pin     eco_phase_mux     X               eco_phase_held
pin     _092107_          A_N             eco_phase_held
