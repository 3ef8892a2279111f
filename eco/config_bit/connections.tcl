# ==============================================================
#  connections.tcl   Release 2.2 ECO connections on release 2.1
# ==============================================================

# Spare cells by kind, each taken from the nearest group with that
# cell free to its anchors (release instances, or cells above), with
# the nets of its pins. Nets are release 2.1's, and names that start
# with eco2_ are new. Each record select takes the copy of its entry's
# reservation select with the most setup slack, since the first copies
# lie on release 2.1's worst paths.
set eco_cells {
    {config_buffer  buf    {u_store.head_copy$_DFFE_PN0P_}    {A u_store.head_copy  X eco2_config}}
    {config_0       mux2   {u_result.record[0][55]$_DFFE_PP_} {A0 u_result.record[0][55]  A1 eco2_config  S net8390  X _27513_}}
    {config_1       mux2   {u_result.record[1][55]$_DFFE_PP_} {A0 u_result.record[1][55]  A1 eco2_config  S net3850  X _27692_}}
    {config_2       mux2   {u_result.record[2][55]$_DFFE_PP_} {A0 u_result.record[2][55]  A1 eco2_config  S _27718_  X _27857_}}
    {config_3       mux2   {u_result.record[3][55]$_DFFE_PP_} {A0 u_result.record[3][55]  A1 eco2_config  S net3838  X _27992_}}
    {idcode_29_n    aoi21  {u_tap.dr[29]$_DFFE_PN0P_}         {A1 _02666_  A2 _02659_  B1 _02836_  Y eco2_idcode_29_n}}
    {idcode_29      inv    idcode_29_n                        {A eco2_idcode_29_n  Y eco2_idcode_29}}
}

# Pins of release cells that leave their net, for another or for none
set eco_pins {
    {_57241_                    X   {}}
    {_57420_                    X   {}}
    {_57585_                    X   {}}
    {_57720_                    X   {}}
    {u_tap.dr[29]$_DFFE_PN0P_   D   eco2_idcode_29}
    {_32540_                    B1  _02667_}
}

# Routing layers of the changed nets, widened only where the router
# cannot finish with every other net held (Gapan-DLU Design Plan,
# section 9.4)
set eco_route_layers {Metal2 Metal3}
