# ==============================================================
#  dlu_eco1.toml   Sign-off of ECO 1 on the DLU release 1.0
# ==============================================================

include  = "signoff/dlu.limits.toml"
design   = "eco/result_sequence/design.json"
patience = 3

[files]
synth = "build/eco1/flow/synth.v"
def   = "build/eco1/flow/final.def"
gds   = "build/eco1/flow/final.gds"

# --------------------------------------------------------------
#  Modes
# --------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc  = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc  = ["constraints/mbist.sdc"]

# --------------------------------------------------------------
#  Macros
# --------------------------------------------------------------

# The bench plants memory faults through its own model of the macro
[[macro]]
name  = "RM_IHPSG13_2P_256x32_c2_bm_bist"
model = ["build/eco1/src/tb/sram_model.sv"]
