# ==============================================================
#  connections.tcl   Release 3.1 ECO connections on release 3.0
# ==============================================================

# Spare cells by kind, each taken from the nearest group with that
# cell free to its anchors (release instances, or cells above), with
# the nets of its pins. Nets are release 3.0's, and names that start
# with eco3_ are new. The clock buffer stands behind the falling-edge
# mux, so that the mux keeps the tdo flop's short load.
set eco_cells {
    {clock_buffer   buf    {u_tap.u_tdo_clock.u_select}      {A _00818_  X eco3_tck_update}}
    {request_hold_n inv    {u_tap.request$_DFFE_PN0P_}       {A _29512_  Y eco3_request_hold_n}}
    {request_clear  aoi21  request_hold_n                    {A1 _03156_  A2 _03157_  B1 eco3_request_hold_n  Y eco3_request_next}}
    {idcode_28_n    nor2   {u_tap.dr[28]$_DFFE_PN0P_}        {A _29504_  B _25570_  Y eco3_idcode_28_n}}
    {idcode_28      inv    idcode_28_n                       {A eco3_idcode_28_n  Y eco3_idcode_28}}
    {scan_ir_0      mux2/19  {u_tap.ir[0]$_DFFE_PN1P_}       {A0 u_tap.ir_shift[3]  X eco3_scan_ir_0}}
    {scan_ir_1      buf/19   {u_tap.ir[1]$_DFFE_PN0P_}       {A u_tap.dr[21]  X eco3_scan_ir_1}}
    {scan_ir_3      mux2/56  {u_tap.ir[3]$_DFFE_PN0P_}       {A0 u_tap.dr[27]  X eco3_scan_ir_3}}
    {scan_request   buf/56   {u_tap.request$_DFFE_PN0P_}     {A u_tap.u_done_sync.stage2  X eco3_scan_request}}
}

# Pins of release cells that leave their net, for another or for none
set eco_pins {
    {u_tap.request$_DFFE_PN0P_  D  eco3_request_next}
    {u_tap.dr[28]$_DFFE_PN0P_   D  eco3_idcode_28}
    {u_tap.ir[0]$_DFFE_PN1P_    SCD  eco3_scan_ir_0}
    {u_tap.ir[1]$_DFFE_PN0P_    SCD  eco3_scan_ir_1}
    {u_tap.ir[3]$_DFFE_PN0P_    SCD  eco3_scan_ir_3}
    {u_tap.request$_DFFE_PN0P_  SCD  eco3_scan_request}
}

# Clock pins moved from their tck leaf onto the falling-edge clock. The
# leaf keeps its wiring but for the branches to these pins, which are
# cut, so that no other sink of tck moves.
set eco_clock_pins {
    {u_tap.ir[0]$_DFFE_PN1P_    CLK  eco3_tck_update}
    {u_tap.ir[1]$_DFFE_PN0P_    CLK  eco3_tck_update}
    {u_tap.ir[2]$_DFFE_PN0P_    CLK  eco3_tck_update}
    {u_tap.ir[3]$_DFFE_PN0P_    CLK  eco3_tck_update}
    {u_tap.request$_DFFE_PN0P_  CLK  eco3_tck_update}
}

# Routing layers of the changed nets. The clock buffer's net runs some
# 700 um from the south edge to the TAP, so it takes the clock layers
# of the release flow (Gapan-DLU Design Plan, section 11.4).
set eco_route_layers {Metal2 Metal3}
set eco_clock_layers {Metal4 Metal5}

# The trunk's rule: the minimum width, and spacing that keeps
# its neighbours a track away (Gapan-DLU Design Plan, section 11.3)
set eco_clock_nets {eco3_tck_update}
set eco_clock_rule {-width {Metal4 0.2 Metal5 0.2} -spacing {Metal4 0.6 Metal5 0.6}}
