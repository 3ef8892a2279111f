# ==============================================================
#  connections.tcl   Release 3.1 ECO connections on release 3.0
# ==============================================================

# Spare cells by kind, each taken from the nearest group with that
# cell free to its anchors (release instances, or cells above), with
# the nets of its pins. Nets are release 3.0's, and names that start
# with eco3_ are new. The clock buffer stands behind the falling-edge
# mux, so that the mux keeps the tdo flop's short load.
set eco_cells {
    {clock_buffer   buf      {u_tap.u_tdo_clock.u_select}    {A _00818_  X eco3_tck_trunk}}
    {clock_repeater buf/19   {u_tap.request$_DFFE_PN0P_}     {A eco3_tck_trunk  X eco3_tck_update}}
    {request_hold_n inv      {u_tap.request$_DFFE_PN0P_}     {A _29512_  Y eco3_request_hold_n}}
    {request_clear  aoi21    request_hold_n                  {A1 _03156_  A2 _03157_  B1 eco3_request_hold_n  Y eco3_request_clear}}
    {idcode_28_n    nor2     {u_tap.dr[28]$_DFFE_PN0P_}      {A _29504_  B _25570_  Y eco3_idcode_28_n}}
    {idcode_28      inv      idcode_28_n                     {A eco3_idcode_28_n  Y eco3_idcode_28}}
    {hold_ir_0      buf/16   {u_tap.ir[0]$_DFFE_PN1P_}       {A _03168_  X eco3_ir_next_0}}
    {hold_ir_1      mux2/19  {u_tap.ir[1]$_DFFE_PN0P_}       {A0 _03170_  X eco3_ir_next_1}}
    {hold_ir_2_n    aoi21/56 {u_tap.ir[2]$_DFFE_PN0P_}       {B1 _03172_  Y eco3_ir_next_2_n}}
    {hold_ir_2      nor2/56  hold_ir_2_n                     {A eco3_ir_next_2_n  Y eco3_ir_next_2}}
    {hold_ir_3_n    inv/56   {u_tap.ir[3]$_DFFE_PN0P_}       {A _03174_  Y eco3_ir_next_3_n}}
    {hold_ir_3      inv/56   hold_ir_3_n                     {A eco3_ir_next_3_n  Y eco3_ir_next_3}}
    {scan_ir_0_n    inv/16   {u_tap.ir[0]$_DFFE_PN1P_}       {A u_tap.ir_shift[3]  Y eco3_scan_ir_0_n}}
    {scan_ir_0      inv/16   scan_ir_0_n                     {A eco3_scan_ir_0_n  Y eco3_scan_ir_0}}
    {scan_ir_1_n    inv/23   {u_tap.ir[1]$_DFFE_PN0P_}       {A u_tap.dr[21]  Y eco3_scan_ir_1_n}}
    {scan_ir_1      inv/23   scan_ir_1_n                     {A eco3_scan_ir_1_n  Y eco3_scan_ir_1}}
    {scan_ir_3_n    inv/66   {u_tap.ir[3]$_DFFE_PN0P_}       {A u_tap.dr[27]  Y eco3_scan_ir_3_n}}
    {scan_ir_3      inv/66   scan_ir_3_n                     {A eco3_scan_ir_3_n  Y eco3_scan_ir_3}}
    {scan_request   buf/13   {u_tap.request$_DFFE_PN0P_}     {A u_tap.u_done_sync.stage2  X eco3_scan_request}}
    {hold_request   mux2/56  {u_tap.request$_DFFE_PN0P_}     {A0 eco3_request_clear  X eco3_request_next}}
    {hold_enable_n  aoi21/16 {u_tap.request$_DFFE_PN0P_}     {B1 scan_en_slow_0_15_out  Y eco3_scan_enable_n}}
    {hold_enable    nor2/16  hold_enable_n                   {A eco3_scan_enable_n  Y eco3_scan_enable}}
}

# Pins of release cells that leave their net, for another or for none
set eco_pins {
    {u_tap.request$_DFFE_PN0P_  D    eco3_request_next}
    {u_tap.dr[28]$_DFFE_PN0P_   D    eco3_idcode_28}
    {u_tap.ir[0]$_DFFE_PN1P_    D    eco3_ir_next_0}
    {u_tap.ir[1]$_DFFE_PN0P_    D    eco3_ir_next_1}
    {u_tap.ir[2]$_DFFE_PN0P_    D    eco3_ir_next_2}
    {u_tap.ir[3]$_DFFE_PN0P_    D    eco3_ir_next_3}
    {u_tap.ir[0]$_DFFE_PN1P_    SCD  eco3_scan_ir_0}
    {u_tap.ir[0]$_DFFE_PN1P_    SCE  eco3_scan_enable}
    {u_tap.ir[1]$_DFFE_PN0P_    SCE  eco3_scan_enable}
    {u_tap.ir[2]$_DFFE_PN0P_    SCE  eco3_scan_enable}
    {u_tap.ir[3]$_DFFE_PN0P_    SCE  eco3_scan_enable}
    {u_tap.request$_DFFE_PN0P_  SCE  eco3_scan_enable}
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
set eco_clock_nets {eco3_tck_trunk}
set eco_clock_rule {-width {Metal4 0.2 Metal5 0.2} -spacing {Metal4 0.6 Metal5 0.6}}
