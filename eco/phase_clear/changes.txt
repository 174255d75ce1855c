# ----------------------------------------------------------------------
# changes.txt    Spare connections of the setup phase ECO
# ----------------------------------------------------------------------

# The flop's data cone is D = !rst & (!phase | tri_valid & !tri_ready),
# with the term !rst & !phase formed by _092107_ (nand2b) from a copy of
# phase on its inverted input. A mux in front of that input gives
# phase & !render_start, so that render_start sets phase's next value to
# 1 below the reset term.

# kind  instance              pin   net
net     eco_render_start_near
net     eco_render_start_far
net     eco_phase_held

# render_start from its register, buffered at c009 and c035
pin     spare_c009_buf4_0     A     control.render_start
pin     spare_c009_buf4_0     X     eco_render_start_near
pin     spare_c035_buf4_0     A     eco_render_start_near
pin     spare_c035_diode_0    A     eco_render_start_near
pin     spare_c035_buf4_0     X     eco_render_start_far

# Mux at c071, 18 um from _092107_: A1 stays on its tie-low net
pin     spare_c071_mux2_0     S     eco_render_start_far
pin     spare_c071_diode_0    A     eco_render_start_far
pin     spare_c071_mux2_0     A0    net13102
pin     spare_c071_mux2_0     X     eco_phase_held
pin     _092107_              A_N   eco_phase_held
