# ==============================================================
#  eco.tcl   DLU ECO settings on the routed layout
# ==============================================================

# --------------------------------------------------------------
#  Modes and corners
# --------------------------------------------------------------

# Each mode is timed with constraints/<mode>.sdc as it stands when
# the stage runs.
set eco_modes          {func shift capture mbist}
set eco_corners        {slow fast}

# --------------------------------------------------------------
#  Extraction
# --------------------------------------------------------------

# Sign-off extracts once with the kit's rules and these cut
# resistances (ohms), then scales the capacitance by corner: 1.12 for
# the slow corner with maximum RC and 0.88 for the fast one with
# minimum RC. Resistance is not scaled.
set eco_rules          $env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set eco_cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set eco_capacitance    {slow 1.12 fast 0.88}

# --------------------------------------------------------------
#  Margins
# --------------------------------------------------------------

# On run 9's layout this extraction read setup 0.06 to 0.09 ns worse
# than sign-off and hold within 1 ps of it. Setup therefore gets no
# margin, and hold a small one for the gap between the two timers.
set eco_setup_margin   0.0
set eco_hold_margin    0.06

# --------------------------------------------------------------
#  Repairs
# --------------------------------------------------------------

# Only cells are sized and buffers added: a swapped pin or rebuilt
# logic on a routed block costs far more rerouting for the same gain.
set eco_repairs        {setup hold slew capacitance fanout}
set eco_setup_moves    sizeup,buffer
